First whole sign-off runs
=========================

The routed database of run route_balanced (RTL of 4150927, layout stages of
e718225) went through the whole sign-off command twice.

The first run failed on fourteen checks. Twelve of them failed only because
their rows in signoff/pending had nothing left under them: gatesim, equiv, rtl,
structure, crossings, macros, grid, power, drc, lvs, corners and parasitics all
passed their own items. The two real misses were:

::

    OPEN  ir      error drop/VDD: power.sources: ['TopMetal1', 1399.28, 50.0] lies on no wire of VDD
    OPEN  record  error run: runs/signoff.csv has no row for pd_analyzer

The VDD stripe at x = 1399.28 um stops short of the south edge beside the
clk_core pin, so a feed point on the lowest assumed chip strap fell off it.
scripts/power_sources.py now keeps a point only where a stripe of the net runs
(242 VDD and 240 VSS points instead of 248 and 240). The pending list was
emptied, and the second run was made with --record, which wrote
runs/signoff.csv.

::

    PASS  ir           2 of 2 items passed, 728 s
    PASS  lvs          11 of 11 items passed, 918 s
    PASS  drc          3 of 3 items passed, 980 s
    SIGNOFF PASS pd_analyzer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - verdict
     - FAIL (stale pending rows, IR feed point)
     - PASS
   * - static drop, VDD / VSS
     - not computed / 0.051 %
     - 0.053 % / 0.051 %
   * - setup slack, slow / hold slack, fast (ns)
     - +1.033 / +0.066
     - +1.033 / +0.066
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

DRC ran the kit's main deck (590 rules) without the extra rules
(decks.extra_rules = false) and without density; both notes are printed by the
command. The SRAM macros are the kit's and are checked at their edges only.

A third run through ``make signoff`` on the same layout, after the record was
committed, gave the same verdict with the record check compared as well:

::

    verdict: SIGNOFF PASS pd_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    0 of 8 steps failed
