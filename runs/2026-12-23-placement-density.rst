Placement density in the register file
======================================

The first routed layout (runs/2026-12-23-detailed-route.rst) left 24,684 router markers, and 22,000 of them
lay in a 60 x 60 um patch at the register file's south-east corner, beside the sort's block and above the
processing elements. We measured the cell area and signal pins of every 15 um bin on the saved databases::

    openroad (own script): cell area and signal pin count per 15 um bin, 5_place, 7_cts and 8_grt of bcf78d5

In that corner the cells filled 77 to 91% of each bin after placement and 88 to 98% after the clock tree,
with 18 to 22 signal pins per um2, against 55 to 60% and 14 pins per um2 in the front end, which routed with
a few dozen markers a bin. The register file region as a whole held only 34% of its area. The global
placer had crowded the register file into the part of its region next to the sort.

Cause
-----

The placer spreads each region's cells over the region's bounding box, whatever else lies inside it. The
register file's region wrapped round the sort's block, so its cells spread into the block, and legalization
then packed them against the block's edge. Three trials of ``make place`` showed it:

==============================================  ==================================================================
floorplan and target density                    result
==============================================  ==================================================================
bcf78d5: sort block in the register file's      77-91% after placement in the bins beside the sort block,
outline, 0.62                                   88-98% after the clock tree
sort block 1.5 times larger, 0.5                96-97% in two bins at the block's west edge after placement;
                                                the neighbouring bin inside the block 21-28%
sort as a strip, register file region with      1,977 register-file cells over the chllr macro at global
the gap between the west macros, 0.5            placement (the gap put the macro inside the outline)
no sort region, register file over the          sort cells gathered south-east and west of the column, their
column, 0.5                                     mean 0.6 um west of the register file's
==============================================  ==================================================================

The padding of one site on each side that we tried at first for legalization crashed the legalizer
(``dpl::PlacementDRC::checkPadding`` in ``placeGroups``, signal 11), so the flow uses none.

Fix
---

The register file and the sort now have rectangular regions that hold nothing else: the register file from
the west flank's pin strip to 213.8 um over the full height above the processing elements, and the sort the
strip east of it to the column edge, sized for 0.3 of its cells' area. The register file then holds its
cells at 55%, so the placement target is 0.6 (``flow/floorplan.tcl``, ``flow/place.tcl``).

::

    make place NUM_THREADS=8

==========================================  ===============  ===============
figure                                      bcf78d5          this floorplan
==========================================  ===============  ===============
fullest 15 um bin after placement           91%              76% (sort strip)
register file bins after placement          34% to 91%       49% to 60%
most signal pins per um2 in a bin           22.5             19.0
worst setup slack after placement           -14.9 ps         +0.6 ps
sort to register file after placement       --               +146.3 ps
placed cells                                57,281           57,065
==========================================  ===============  ===============

``check-floorplan`` now judges the sort by where its cells are (mean x east of the register file's), since
it has no block of its own. On the global placement of the third trial it failed, as it should (740
member cells outside their region, sort cells at 196.3 um against 196.9 um); on this placement all 9 items
pass (sort at 217.3 um, register file at 192.8 um).
