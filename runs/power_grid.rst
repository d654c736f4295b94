Metal5 straps of the power grid
===============================

The first power grid put horizontal Metal5 straps over the whole core,
2 um wide at a pitch of 36 um, beside the Metal1 rails and the vertical
TopMetal1 straps. The grid generator then stopped with an error, unable to
repair "channels" on Metal1: in every band of about 15.6 um around a Metal5
strap, of either net, no rail reached a TopMetal1 strap.

Rails and Metal5 straps both run east-west, so the rails can join the grid
only by stacked vias up to TopMetal1, and the generator made none where a
Metal5 strap lay across the stack's way. With straps every 18 um, most rails
were cut off.

The fix keeps Metal5 where it is needed. The rails join TopMetal1 directly,
and the Metal5 straps belong to a macro grid over the banks and the log (and
over template 1 if it moves to the south edge), where they cross the
upright Metal4 bars and the TopMetal1 straps. Their pitch of 36 um, VDD and
VSS 18 um apart, still puts a VDD strap into the 38.8 um VDD! band along the
pin edge of each macro. Over the R90 templates the TopMetal1 straps of the
core reach the Metal4 bars through stacked vias, and their offset is set from
the template's position so that a VDD strap lies over the middle of the 47 um
VDD! strip.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result of the connectivity check
   * - Metal5 over the core
     - stopped before the check
   * - Metal5 over the SRAMs only
     - every shape and every supply pin of VDD and VSS connected

This was found on a netlist in which three units not yet written were stand-ins,
with the same seven macros and outline as the design. The grid has not been
through static IR analysis yet.
