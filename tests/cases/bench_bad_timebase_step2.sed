# Bad input for the bench: the timebase steps by two in each core cycle
# file: pd_control.sv
# plusargs: +test=ring
# expect: timebase moved
s/timebase <= timebase + 48'd1;/timebase <= timebase + 48'd2;/
