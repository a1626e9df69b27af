First detailed route
====================

The first detailed route ran on the global route of d086277 (no overflow, WNS -224.7 ps at global route). It
had not finished when the session's time ran out, so there is no routed database, GDS, view or sign-off run
yet.

::

    make route NUM_THREADS=12 PIN="taskset -c 0-11"     OpenROAD 26Q2, 61,399 cells

The first start stopped at once, because this OpenROAD no longer takes the layers on the command::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes them from ``set_routing_layers``. Pin access took about 10 minutes. The first round of
detailed routing took 42 minutes on 12 threads, with up to 28.9 GB of memory, and left 47,258 violations,
mostly end-of-line keep-outs, shorts and spacing on M2 to M4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   4244    280   2273     86   1921     64    598     25    244      6     21
    eolKeepOut           0      0   9489      0   3478      0   4346      0   1187      0    323      0     39
    Metal Spacing       98      0   1232      0   2616      0   1196      0    484      0    111      0     27
    Total wire length = 565653 um.
    Total number of vias = 758754.

The second round had brought them to 30,074 at 90% of its area after 56 minutes when the run was stopped,
because the global route under it had been replaced (runs/2026-12-23-congestion.rst, de4943e). Whether the
later rounds converge is not known yet. The worst setup path at global route runs from the sort
into the register file through ``AO21x1`` cells that drive 22 to 24 fF after the last reroute (slews of 350 to
388 ps at SS), so a repair of the design after that reroute, or an ECO round on the routed database, is the
next step for timing.

Second detailed route
---------------------

A second start on the global route of de4943e (no overflow, WNS -70.6 ps, TNS -0.47 ns) ran the same way
and was stopped at 40% of its second round, 1 h 20 min in, when it was clear that the whole route would not
end in time for a sign-off run in the same working session::

    make route NUM_THREADS=12 PIN="taskset -c 0-11"
    round 0: 46,922 markers after 42 min
    round 1: 41,172 markers at 40%, 19 min in

The stage now stops after a fixed last round (``ROUTE_LAST_ROUND``, named ``ROUTE_ROUNDS`` at bcf78d5) and writes the database with its
markers counted, so that the ECO stage's incremental router takes them further, and a sign-off run can judge
the routed layout as it stands. The third start::

    make route NUM_THREADS=14 PIN="taskset -c 0-13"      ROUTE_ROUNDS=2, bcf78d5

===========  ========  ========  ======================================================
round        time      markers   largest kinds
===========  ========  ========  ======================================================
pin access   5 min     --        683 unique instance patterns
0            42 min    46,922    eolKeepOut M2 9,120, Short M2 4,434, eolKeepOut M4 4,324
1            63 min    27,366    eolKeepOut M4 4,086, eolKeepOut M2 3,693, Short M2 2,326
2            43 min    26,261    the same kinds; the router wrote 24,684 markers after post-processing
===========  ========  ========  ======================================================

The third round took only 1,105 markers off (27,366 to 26,261), so the route does not converge at this
placement: the markers sit mostly among the register-file and sort cells and the channel-LLR bank wires
(mostly x 165 to 240 um, y 40 to 100 um in the sign-off run's lists). The next step is the placement, not more rounds:
cells there are packed at the region's limit while the layout picture (runs/2026-12-23-routed-layout.png)
shows free rows around them. The database went on, with the ECO stage passing it unrepaired
(``make final NUM_THREADS=14 ECO_REPAIR=0``, 6 minutes), to the sign-off run of runs/2026-12-23-signoff-run.rst.
Extracted at the ECO stage: WNS -138.8 ps on clk, +148.5 ps on cfg_clk, TNS -9.69 ns, hold -23.0 ps.
