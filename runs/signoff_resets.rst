Sign-off of the reset and dump changes
======================================

The RTL of commit 74f21ea (resets kept in their own domains, at most 48 records
between dump segments) was taken from synthesis to GDS with the flow of 4316f98
and put through the whole sign-off command with --record, and through the
project's own checks. The bench at that point still expected the first ring frame
after rst_ring_n on the third ring_clk edge, which the change moved to the fifth.

::

    FAIL  bench        16 of 18 items passed, 151 s
            fail run/test=reset_alone: BENCH FAIL, after: ERROR at 45887.0 ns: write with
            byte 0 on the third ring_clk edge after rst_ring_n not accepted, status 90
    FAIL  electrical   18 of 19 items passed, 250 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[7]
    PASS  slack        42 of 42 items passed, 261 s
    PASS  lvs          11 of 11 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 1276 s
    SIGNOFF FAIL pd_analyzer (not signed off): 24 passed; failed: bench, coverage, mutants,
    gatesim, electrical

Coverage, mutants and gatesim failed on the same bench runs. The bench's
expectation was brought to the interface's table of first accesses (a frame whose
byte 0 arrives on the fifth ring_clk edge is always served, on the fourth it may
be), in the bench's own change.

The port buffer miss was in the flow. The stitch stage connected each scan_in
port straight to its chain's first flop, and the earlier layouts passed only
because hold repair had happened to put a delay cell on every scan input. Here
chains 0 and 7 needed none. The stitch stage now puts a buffer beside each
scan_in pin (commit 2608a67). On that layout (run route_scan_in) electrical
passed 19 of 19 and slack 42 of 42 in a partial run.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_pass (e718225)
     - signoff_resets (74f21ea)
     - route_scan_in (2608a67)
   * - synthesized instances
     - 37,624
     - 38,141
     - 38,141
   * - setup slack, slow (ns)
     - +1.033
     - +1.052
     - +0.988 (flow's report)
   * - hold slack, worst mode and corner (ns)
     - +0.066
     - +0.053 (shift, fast)
     - +0.082 (func, fast, flow's report)
   * - clk_core leaves, slow, max RC, OCV (ns)
     - 2.335 to 2.712
     - 2.231 to 2.616
     - 2.247 to 2.616
   * - leaf skew (ns)
     - 0.377
     - 0.385
     - 0.369
   * - idle to full power
     - 4.7 %
     - 5.16 %
     -
   * - utilisation
     - 52.05 %
     - 52.22 %
     - 52.22 %
   * - power, workload (mW)
     - 61.1
     - 55.1
     -
   * - static drop, VDD (%)
     - 0.053
     - 0.051
     -

The clock figures of signoff_pass are those of its layout read with sign-off's
slow parasitics (runs/clock_max_rc.rst). The workload's window ends earlier since
the dump change (164,585 ns against 169,472 ns), because the dump in that run no
longer waits for an empty log before each header; the throughput figures stay at
2.000 samples per cycle and 1.651 cycles per pulse. This run's figures in
runs/signoff.csv were not kept, because the bench failed in it.
