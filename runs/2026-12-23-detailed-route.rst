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
