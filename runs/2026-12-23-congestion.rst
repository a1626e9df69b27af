Global routing congestion at the bank pins
==========================================

The global route stage on the first clock tree ran 87 minutes without converging and was stopped. Between its
rounds against overflow it took the non-default rules off clock nets one by one::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_scl.u_regfile.g_sums_word\[16\].gated_clk
    [INFO GRT-0102] Start extra iteration 43/50
    Terminated

To see where, we routed the trial trees with ``-allow_congestion`` and ten rounds (``global_route`` only, layer
adjustment 0.25 on M2 to M7 as in the flow) and counted the congestion markers in 10 um bins.

::

    NUM_THREADS=4 openroad ... global_route -allow_congestion -congestion_iterations 10

==============================  =======  =======  =======  =======  =======  =======  ========
run                             M2       M3       M4       M5       M6       M7       total
==============================  =======  =======  =======  =======  =======  =======  ========
6570dd3 placement               2,345    242      2,821    334      1,614    322      7,678
same, adjustment 0.10           730      44       600      82       463      78       1,997
7f12369 placement (3 rounds)    718      182      315      164      170      84       1,633
==============================  =======  =======  =======  =======  =======  =======  ========

Overall usage was 22%, so the overflow was local. On the 6570dd3 placement every marker lay in a 20 um strip
from x = 160 to 180 um over the full height: the pin edges of the channel LLR macro and bank 0, and the first
10 um of the register file and processing element regions beside them. The register file region held
3,601 um2 for 4,205 um2 at its density of 0.5. The nets named in the markers were the banks' read data
(``chllr_rdata``), the leaf inputs (``low_a``, ``low_b``) and the partial sums.

Commit 7f12369 set the region density to 0.45, let the regions take the gap between the west macros, and gave
each bank an 8 um cell-free strip on its pin edge. The register file region then held 4,465 um2 for 4,673 um2.
The overflow fell to 1,633 and moved to x = 160 to 190 um, y = 0 to 30 um: the 20 um slot between bank 0 and the
single east bank, whose pins faced each other there across the processing elements.

Commit 0299d52 moved the single east bank out of the column, east of it and just above the keep-out, so that
its pins face the whole column width, with the result pins above it on the east edge. Three rounds then left
125 (M2 31, M4 56, M6 28), around the register file's part of the west flank gap and the sort. M4 to M7 carried
under a third of their tracks, so the route stage now keeps 0.15 of them in reserve instead of 0.25 (M2 and M3
stay at 0.25), stops after 30 rounds instead of running on through the rule removals, and counts what is left.
On that placement the route stage converged with no overflow::

    [INFO GRT-0096] Final congestion report:
    M2              702353        222954           31.74%             0 /  0 /  0
    M4              798949        185899           23.27%             0 /  0 /  0
    M6              674675        115146           17.07%             0 /  0 /  0
    Total          4729618        955899           20.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 669121 um

Repair after global routing
---------------------------

The setup repair at global route reached +0.2 ps, and the incremental reroute after it gave back -132.0 ps, a
second round -224.7 ps (TNS -5.05 ns). The reroute was started after the repair had changed the netlist, so the
router kept stale routes of the repaired nets: the worst path ran through ``AO21x1`` cells 25 um apart whose
nets read 22 to 24 fF. The stage now starts the incremental mode before each repair round and runs two rounds.
On the same clock tree database (3 threads, 49 minutes):

==============================  ===========================  ===========================
figure                          repair, then reroute         repair inside incremental
==============================  ===========================  ===========================
WNS ``clk``, first round        -132.0 ps                    -227.7 ps
WNS ``clk``, second round       -224.7 ps                    -70.6 ps
TNS, second round               -5.05 ns                     -0.47 ns
hold, second round              -4.5 ps                      -7.0 ps
==============================  ===========================  ===========================

The detailed route of the next session starts from this global route.
