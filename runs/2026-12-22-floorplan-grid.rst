Floorplan and power grid on the empty block
===========================================

Before the RTL was complete we tried the floorplan and the grid on the block's planned outline with the
eight real macros and no logic: a netlist of the ports and the macro instances under their RTL paths, kept
in /tmp and never in the repository, and the outline fixed at 302.4 x 151.2 um of core (``CORE_SIZE``).

::

    openroad -exit flow/floorplan.tcl        OpenROAD 26Q2
    openroad -exit flow/pdn.tcl

Macros
------

``place_macro -exact`` takes the origins that the script computes: x on the site grid from the core's edge,
y on the M4 track pitch (0.048 um), so that every macro pin sits on an M4 track. A macro flush with the
north edge then ends up to 0.024 um below it (84.0 um is no multiple of the track pitch), and one flush with
the south edge first came out 0.024 um below the core (``MPL-0034 ... outside of the core``); the script now
rounds such an origin up. The three 256x128 macros stand 11.95 um apart, so their rows are shorter than
14 um and are removed (``tapcell -row_min_width 14``), and the channels carry wires only.

Grid
----

The first grid had M5 and M6 straps and an M8 and M9 mesh joined to the M5 straps by stacked vias. VDD
connected and VSS did not::

    [ERROR PSM-0069] Check connectivity failed on VSS.

M6 and M8 both run horizontally, so only M5 to M8 stacks could join the mesh; pdngen made them for VDD
(392 vias on each of V5, V6 and V7) and made none for VSS. Sparse M7 straps (0.544 um, 21.6 um pitch) now join M6 to M8, with
the cut pitches that the deck needs on V6 (0.08 um) and V8 (0.114 um), and both nets connect::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

On the first full netlist the check failed again, on 354 pins of tie cells that ``repair_tie_fanout`` had
placed beside the macro pins, off the rows, in the floorplan stage. Tie cells are now made at the start of
placement and legalized with the rest. The macros also get M5 straps of their own (a macro grid over the
whole instance), so that every M4 supply stripe of a macro flush with the north edge meets an M5 strap.

Keep-out
--------

The keep-out at the south-east die corner has a hard placement blockage, routing obstructions on M1 to M4,
and no rows: the rows that reach into it are shortened, so neither taps nor M1 and M2 rails enter it. The
floorplan check counted 126 supply shapes on M1 to M4 in the keep-out of the empty block, all of them in the
bottom bank of the east flank, which the zero-area netlist had pushed into the corner. The east flank now
stops a channel short of the keep-out.

What failed and is open
-----------------------

* Partial blockages that kept room for hold buffers in front of the SRAM pins (about five buffers per input,
  at half density) broke global placement on the real netlist: the placer counts every placement blockage
  as fixed area inside every region (``GPL-0019`` gave the sort region a utilization of -70%), and then
  diverged (``GPL-0305``). They are gone; the room for hold buffers now rests on the placement density near
  the pins and is unchecked until hold repair.
* OpenROAD's ``save_image`` fails in this image (``GUI-0078 Failed to write image``), so the placement
  picture is drawn by KLayout from a table of boxes (``flow/image.py``).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed all nine items on the first placed database, and failed as it
should on a copy of it in which the estimate SRAM was moved 5.013 um east and turned to R0 (exit code 1)::

    macro fault: u_front_end.u_chan_est.u_est.u_macro is off the grid at 63.495 49.92
    macro fault: u_front_end.u_chan_est.u_est.u_macro is R0, expected MY
    FAIL macros                 3 + 3 macros, u_front_end.u_chan_est.u_est.u_macro is off the grid at 63.495 49.92
    check_floorplan: 8 passed, 1 failed on /tmp/pd/broken.odb

It does not yet see a moved macro that overlaps placed cells; the placement check of signoff covers that.
