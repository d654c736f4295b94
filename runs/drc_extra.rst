DRC with the kit's extra rules
==============================

make signoff runs the kit's main DRC deck without its extra rules
(decks.extra_rules = false), as the command's own release run does above 10,000
cells, because the extra rules run on one core each and take about an hour at
this area. ``make drc-extra`` runs the drc check once with them, from a copy of
the configuration that differs only in that key, with its own output folder.

The first attempt, on the GDS of e718225, was stopped with the session's other
runs before the extra rules had finished, and gave no verdict.

The second ran on the GDS of the reset and dump changes (RTL of 74f21ea, flow of
4316f98), which differs from the released layout only by the eight scan_in port
buffers of 2608a67:

::

    PASS  drc          3 of 3 items passed, 3563 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The main tables took 507 s, and the six parts of the maximum rule set 675 to
3,083 s each, every one with "Number of DRC errors for maximum rule set: 0".

The third ran through ``make drc-extra`` on the release layout (commit a801318,
the same DEF as the release run):

::

    PASS  drc          3 of 3 items passed, 3027 s
            note: density was not checked

Every report of the main and the extra rules held no marker, the six parts of the
extra rules taking 463 to 2,631 s. No marker was found in either run, so nothing
needed fixing. Density was not checked, because the
block has no fill of its own; metal and active fill belong to the chip.

The fourth ran through ``make ECO=1 drc-extra`` on the GDS of release 1.1, the
ECO's layout (commit 62a3999, the same DEF as its sign-off runs):

::

    PASS  drc          3 of 3 items passed, 3801 s
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside two sign-off runs, which is why it took
longer.

The fifth ran through ``make GRADE=130 drc-extra`` on the GDS of the 130 MHz
grade, built in the working tree before the release run (final DEF SHA-256
5705370d..., which the release run named in the README reproduced):

::

    PASS  drc          3 of 3 items passed, 3493 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside other sign-off runs and CI.

The sixth ran through ``make GRADE=130lp drc-extra`` on the GDS of release 1.3,
built in the working tree from dde67f5 (final DEF SHA-256 acb461b8..., which the
release run named in the README reproduced):

::

    PASS  drc          3 of 3 items passed, 3121 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside sign-off runs, CI and the release run.

The seventh ran on the GDS of release 1.4's second layout, built in a second
build folder of the working tree from the files of c196d19 (final DEF SHA-256
7e8baab5...). It ran the commands of ``make GRADE=130sp drc-extra`` by hand,
the configuration copied with ``extra_rules = true`` and ``-D layout`` pointed
at that folder:

::

    PASS  drc          3 of 3 items passed, 3085 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside sign-off runs, CI and the release run.

The eighth ran on the GDS of release 1.5's first layout, built in the working
tree from the files of 3ccef21 (final DEF SHA-256 22a37150...). It ran the
commands of ``make GRADE=130ar drc-extra`` by hand on a copy of that final
folder, the configuration copied with ``extra_rules = true`` and ``-D
layout`` pointed at the copy:

::

    PASS  drc          3 of 3 items passed, 3467 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside the record run, CI and the release run.

The ninth ran on the GDS of release 1.6's recorded layout, built in the
working tree from the files of e1f1147 (final DEF SHA-256 fdbe2599...). It
ran the commands of ``make GRADE=130sq drc-extra`` by hand on a copy of that
final folder, the configuration copied with ``extra_rules = true`` and ``-D
layout`` pointed at the copy:

::

    PASS  drc          3 of 3 items passed, 2545 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside the start of the release run.

The tenth ran on the GDS of release 1.7's recorded layout, built in the
working tree from the files of d0547af (final DEF SHA-256 03fe3214..., which
the release run of 5e75943 reproduced), with ``make GRADE=130sq_metal
drc-extra``:

::

    PASS  drc          3 of 3 items passed, 2591 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0", so the new Via1, Via2 and the Metal2 and Metal3 of the
joint keep the extra rules too. It ran beside the release run.

The eleventh ran on the GDS of release 1.8's layout, built in the working
tree from the files of d570b4d (final DEF SHA-256 43528416..., which the
release run of 50d894c reproduced), with ``make GRADE=130sq drc-extra``:

::

    PASS  drc          3 of 3 items passed, 2516 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside the release run.

The twelfth ran on the GDS of release 1.9's layout in the checkout of the
release run (0b59477, final DEF SHA-256 cfc7243c...), with ``make
GRADE=130sq drc-extra``:

::

    PASS  drc          3 of 3 items passed, 2233 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Each of the six parts of the extra rules reported "Number of DRC errors for
maximum rule set: 0". It ran beside the release checks and a CI run.
