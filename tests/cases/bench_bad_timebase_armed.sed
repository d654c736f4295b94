# Bad input for the bench: the timebase counts only while the block is
# armed, so it stands still from the reset until ENABLE
# file: pd_control.sv
# plusargs: +test=ring
# expect: cycles since reset when the snapshot returned
s/timebase <= timebase + 48'd1;/if (armed) timebase <= timebase + 48'd1;/
