Detailed route on the rectangular regions
=========================================

The placement of 40c70c3 (runs/2026-12-23-placement-density.rst) went through scan stitching, the clock
trees and global routing with no overflow, and the detailed route stopped after its third round as before::

    make global-route NUM_THREADS=13
    make route NUM_THREADS=14                       87 min, peak 31.2 GB

=============  ==================  ==================
round          bcf78d5             40c70c3
=============  ==================  ==================
pin access     5 min               3 min
0              42 min, 46,922      23 min, 23,036
1              63 min, 27,366      36 min, 5,259
2              43 min, 26,261      23 min, 3,984
=============  ==================  ==================

The route now converges, with four to six times fewer markers after each round. The global route before
it had 571,962 um of wire against 669,121 um and met setup after its two repair rounds (+0.4 ps at SS, hold
+5.0 ps), where bcf78d5 reached -70.6 ps.

The 3,984 markers left are mostly M2 end-of-line keep-outs (987), M3 spacing (466) and M4 end-of-line
keep-outs (402). Counted in 30 um bins, 2,040 of them lie at x = 210 to 240 um, y = 30 to 90 um, where the
sort's strip is only 7 um wide beside bank 1's pin strip and the processing elements meet bank 1's pins,
and 442 at the west flank's pin edges (x = 150 to 180 um, y = 60 to 90 um). The sort strip's narrow foot is
the next place to relieve.

ECO on this route
-----------------

``make eco NUM_THREADS=14 ECO_ROUTE_LAST_ROUND=1`` extracted the route at -110.3 ps setup (TNS -5.32 ns) and
-10.2 ps hold. Five SRAM clock leaf drivers read over 60 ps of slew and were resized; no register clock pin
did. The repair inserted 3 buffers for slew, resized 74 cells and inserted 14 buffers for setup (+0.019 ps in
the resizer's estimate) and 144 hold buffers, with 245 cells changed and 372 nets unrouted. The router then
assigned tracks to every net again (283,991 vertical wires) instead of the unrouted ones and reported 854,297
markers at 30% of its first round, so the run was stopped. The ECO's incremental reroute does not yet keep
the routed wires, and there is no final database, GDS or sign-off run of this route.
