Routing ECO: slew buffers on the extracted route and a second detailed route
============================================================================

The release run of 3903af3 (runs/2026-12-24-closure.rst) left three classes open: routing (13 router
markers, all M2 in the register file's region), lvs (one short among them) and electrical (20 pins over the
320 ps slew limit at FF). This record covers the cause of the slew misses, the routing ECO stage that
followed (459d431) and the run of that commit from an empty build folder.

Why global-route repair missed the slew
---------------------------------------

The 3903af3 global-route database (byte for byte the same as that of the release run) was read with
global-route parasitics, and the release's detailed route with its extraction:

=====================================  ==============  ==========  =========================
pin                                    global route    extracted   sign-off check (FF)
=====================================  ==============  ==========  =========================
``u_scl.u_pe_array.cell_9406/A1``      250.3 ps        331.1 ps    335.4 ps
``u_scl.u_leaf.cell_3884/B``           288.3 ps        314.6 ps    under 320 ps
``u_scl.u_regfile.cell_11012/B``       260.5 ps        302.1 ps    under 320 ps
``u_scl.u_regfile.cell_13867/B``       314.6 ps        under 290   under 320 ps
=====================================  ==============  ==========  =========================

The extracted figures are the ECO session's after its swaps. A ``repair_design -slew_margin 15`` at global
route (a trial on that database) buffered 25 nets but not net4111, which read 250 ps there. The global-route
estimate is up to 81 ps under the extraction on some nets and over it on others, so no global-route margin
picks out the nets that fail once routed. The four nets with a sink over 290 ps after the swaps are
high-fanout nets (41 to 52 sinks), each driven by a placement repair buffer at x = 228 to 244 um, at or
beyond the east end of sinks that reach west to x = 177 to 205 um.

A new session's detailed route starts again from the guides
-----------------------------------------------------------

A trial on the release's routed database removed the wires of the five nets in the router's 13 markers and
ran ``global_route -start_incremental`` / ``-end_incremental`` and ``detailed_route``: track assignment took
all 297,442 vertical wires again, and the first round ran at the memory and pace of a full route (9.4 GB at
10%), so the trial was stopped. The router keeps no incremental state between sessions, and an earlier
attempt that kept the old wires read 854,297 markers (runs/2026-12-23-second-route.rst). An ECO that adds
cells therefore costs a second full detailed route.

The routing ECO stage
---------------------

``flow/fix.tcl`` (stage 8_fix, 459d431) runs between the detailed route and the timing ECO:

1. the first route is extracted in a session that writes no database (``flow/extract.tcl``, shared with the
   second extraction; the SPEF equals the release's byte for byte but for its date line);
2. every net with a sink over 290 ps is read again with its driver's SLVT twin, as the timing ECO would swap
   it, and only the nets still over 290 ps get buffers: one BUFx6f (SLVT) per cluster of the sinks over
   261 ps (at most 32 sinks within 30 um), at the cluster's centroid, or halfway to the driver for fewer
   than four sinks;
3. the buffers are legalized with every other cell locked, fill goes in again, and the global router's
   incremental mode gives the changed nets their guides;
4. every signal wire is removed and the router runs up to 21 rounds (``FIX_LAST_ROUND``, default 20) from
   the guides.

On the release's route, step 2 read 204 pins over 290 ps (54 over 320 ps) before any swap; the drivers of
16 of their nets took their SLVT twin for the judgement, after which 4 nets stayed over 290 ps, and 7
buffers went on them (net4111, net3338, net4105, net4078), which hold every pin that the release's sign-off
check read over 320 ps. The legalizer moved them 4.5 um in all.

The run of 459d431
------------------

One clean clone of a796b92 with an empty build folder (``NUM_THREADS=14`` throughout):

1. ``make route``: synthesis to the first detailed route. The global-route database and the routed database
   are byte for byte those of the 3903af3 release run (MD5 a7e02261... and 1b942405...), and the router
   again left 13 markers after seven rounds.
2. ``git pull`` to 459d431 and ``make signoff SIGNOFF_ARGS=--record``: the stamps kept every stage up to the
   route, and the routing ECO and all later stages ran. The sign-off command ended ``SIGNOFF FAIL pscch_dec
   (not signed off): 24 passed; failed: routing, lvs, electrical``, each only as ``nothing fails under the
   pending row ...: remove the row``. The run was stopped during its project checks.
3. c6558ba removes the three rows (signoff/pending is empty). ``git pull`` to it and ``make signoff
   SIGNOFF_ARGS=--record``: no stage was rebuilt, and the sign-off command and the project checks ran again.

``SIGNOFF PASS pscch_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``

=======================  ========  ==================================================================
stage                    minutes   result
=======================  ========  ==================================================================
synthesis                6         57,540 cells, MD5 badc4650... as in the release run (slowed by
                                   trials beside it)
floorplan, grid, scan    2
placement                18
scan stitch              1
clock trees              11
global route             25        0 overflow
detailed route           104       24,289 / 5,444 / 5,023 / 617 / 285 / 104 / 13 markers, as in the
                                   release run
first extraction         1
routing ECO              119       7 slew buffers on 4 nets, moved 4.5 um in all by legalization;
                                   second route 24,433 / 5,388 / 5,104 / 844 / 260 / 104 / 58 / 48 /
                                   48 / 5 / 0 markers, stopped at 0 after round 10; peak 34.3 GB
second extraction        1
timing ECO               5         -27.0 ps to +4.3 ps setup: 208 swaps to SLVT, 1 hold swap, 6 clock
                                   leaf drivers and 14 slew drivers to SLVT (229 swaps); worst slew
                                   290.5 ps
final stage and views    8         read-back passed
sign-off command         15        (second make) SIGNOFF PASS
=======================  ========  ==================================================================

Sign-off figures (second make, c6558ba): setup func SS +4.3 ps, TT +224.5 ps, FF +283.0 ps; shift SS
+4.36 ns, TT +4.56 ns, FF +4.63 ns; hold SS +3.7 ps, TT +3.6 ps, FF +2.6 ps in both modes; routing, lvs and
electrical pass; drc passes (the deck's 76 of 378 windows, 38,788 markers in the 17 rules that stock blocks
break too, not judged); power 47.0 mW (46.995) at the workload at TT; IR VDD 1.45% (10.1 mV), VSS 1.33%
(9.3 mV); die 36,450 um2, aspect 2.0; wire 499,568 um. Slack, power and IR rest on the SRAMs' typical-only
views and are estimates. The stage times come from the log files' dates.

``make project-checks`` (second make): 17 passed, 0 failed; utilization 51.5%; SLVT 1,062 of 64,592 cells
(1.6%); clk mean insertion 343.1 ps, skew 109.6 ps at SS (206.1 ps, 68.6 ps at FF); cfg_clk 361.0 ps, 43.3
ps at SS (215.9 ps, 27.4 ps at FF); crossing worst slacks +37.2 ps setup (cfg_clk to clk, SS) and +11.0 ps
hold (clk to cfg_clk, FF). ``make signoff`` exited 0.
