Parasitic correlation: wire RC before routing fitted to release 1.1's extraction
=================================================================================

Every route so far read better at global route than once extracted: +0.4 ps to -110.3 ps setup on the route
of 40c70c3, +25.4 ps to -87.8 ps on that of 4206f7c, and on release 1.1's own first route +17.4 ps and +15.0 ps
(setup and hold, after global-route repair) against -27.7 ps and -1.2 ps extracted. Placement, the clock
trees and pre-route repair all optimize against these estimates. This record measures the estimates against
the extraction of release 1.1's first route and fits the per-layer wire RC that the 1 GHz grade's stages use
before routing (flow/1ghz/estimate_rc.tcl, which flow/1ghz/settings.tcl sources in place of the platform's
values). Slack figures rest on the SRAMs' typical-only views and are estimates.

The run, on 0ca64b3 (6 minutes; the Makefile does not include flow/rc_fit.mk yet)::

    make -f Makefile -f flow/rc_fit.mk rc-fit rc-fit-check NUM_THREADS=3

    wrote build/1ghz/rc_fit/slack_extracted.tsv: 20369 endpoints, worst setup -27.7 ps, worst hold -1.2 ps
    wrote build/1ghz/rc_fit/slack_platform_grt.tsv: 20369 endpoints, worst setup 17.4 ps, worst hold 15.0 ps
    wrote build/1ghz/rc_fit/slack_platform_placement.tsv: 20369 endpoints, worst setup -18.3 ps, worst hold 7.5 ps
    held at a bound: none
    wrote flow/1ghz/estimate_rc.tcl
    wrote build/1ghz/rc_fit/slack_fitted_grt.tsv: 20369 endpoints, worst setup -6.7 ps, worst hold 3.6 ps
    wrote build/1ghz/rc_fit/slack_fitted_placement.tsv: 20369 endpoints, worst setup -31.3 ps, worst hold 10.1 ps

How it is measured
------------------

Three timings of one netlist in the flow's two corners (SS libraries for setup, FF for hold) with
constraints/func.sdc and propagated clocks: the global-route estimate from the guides of 8_grt.odb (MD5
a7e02261), the placement estimate on the same database, and 8_route.odb (MD5 1b942405) with its extraction
8_route.spef (MD5 3c867904). The two databases list the same 164,238 instances and 65,449 nets, pin for pin.
Read back from its guides, 8_grt.odb gives exactly the figures that its stage logged (+17.4 ps, +15.0 ps).

The fit needs each net's wire length per layer as the estimator sees it, which differs from both the guides
and the routed wires. ``scripts/fit_rc.tcl`` therefore runs probe estimates: one layer at 1 kohm/um and
1 fF/um with its lower cut layer at 1e6 kohm, every other value zero, so that a net's capacitance reads its
length on that layer and its resistors split into length and vias. Two more probes give the Steiner lengths
of the placement estimate. The estimate predicted from these lengths and the platform's values equals the
estimator's own SPEF to 0.01 ohm and 0.0001 fF on every net.

=======  ==========================  =============  ==========================
layer    estimator's length, um      routed, um     8_route.odb's guides, um
=======  ==========================  =============  ==========================
M2       191,060                     107,471        172,007
M3       169,187                     169,626        197,779
M4       96,302                      114,582        102,862
M5       49,914                      51,607         52,369
M6       47,348                      49,685         48,566
M7       6,721                       7,266          6,904
vias     627,107                     719,305        --
=======  ==========================  =============  ==========================

The estimator counts gcell lengths, so a short net comes out long, mostly on M2. Over all nets the
global-route estimate overstates capacitance (sum 1.109 of the extraction, median 1.51), yet the worst paths
came out 19.4 ps faster than extracted. The nets on those paths are long and high-fanout, where the
estimate falls short: net3836 (33 pins, driven by the placement repair buffer place3837) reads 14.8 fF and a
mean driver-to-sink resistance of 2,200 ohm at global route, 16.3 fF and 2,730 ohm extracted. The routed
trees of such nets reach their sinks by longer paths than the global route's, with more M4 and more vias.

What was fitted
---------------

* Per-layer capacitance of M2 to M7: least squares in fF over the estimator's lengths (not the routed
  lengths) on the 2,667 data nets of the worst 1,000 extracted setup paths, each net counted once a path.
  Over every net, the short nets that the gcell lengths overstate set the values: a trial of the same
  scripts fitted over all nets lowered M2 to 0.155 fF/um, and its worst 1,000 endpoints read 29.8 ps
  faster than extracted on average, worse than the platform's 19.4 ps.
* Per-layer resistance of M2 to M7: least squares over the same nets' mean driver-to-sink resistance, each
  net weighted by its extracted capacitance, so that the error is one of wire delay.
* Vias keep the platform's values, which the extraction uses too: its most frequent resistors are 17.2 ohm
  (97,943, one V1 to V3 via) and 34.4 ohm (21,838, two). In a trial with free vias, V2 and V3 went to
  49 ohm, standing in for routed length, which is no via's value.
* M1 keeps the platform's values. The estimate lays no wire on it, and its resistance sets the 13.2 ohm
  resistor by which the placement estimate joins each pin.
* Placement estimate: horizontal and vertical capacitance and one resistance for signal wires, on the same
  nets. The estimator gives the clock values to only 441 nets, mostly the upper levels of the trees, while
  932 clock nets that drive register or SRAM clock pins take the signal values. The clock values are
  fitted over those 441 nets.
* Every value is held within a quarter and four times the platform's; none reached a bound.

======  ============  ============  ==============  ==============
layer   R platform    R fitted      C platform      C fitted
        ohm/um        ohm/um        fF/um           fF/um
======  ============  ============  ==============  ==============
M2      46.23         56.41         0.1845          0.1832
M3      36.33         39.19         0.1540          0.1690
M4      20.31         21.52         0.1894          0.2085
M5      19.30         17.13         0.1716          0.1709
M6      11.86         12.20         0.1761          0.1950
M7      12.53         13.03         0.1470          0.1731
signal  32.32         27.62         0.1733          0.2217 h, 0.1688 v
clock   19.30 (M5)    22.17         0.1716 (M5)     0.1495 h, 0.1211 v
======  ============  ============  ==============  ==============

Before and after
----------------

Estimated minus extracted slack in ps, from build/1ghz/rc_fit/comparison.txt. The first three columns are
at the worst 1,000 extracted endpoints of each check. Selecting on extracted slack favours endpoints where
the extraction came out slow, so the neutral mean ranks endpoints by the sum of both slacks instead, and the
last column is over all 20,369 endpoints.

=====================  ======  =========  ======  ==========  ============  ========  ==========
check, estimate        mean    deviation  worst   clock part  neutral mean  all mean  worst, est
=====================  ======  =========  ======  ==========  ============  ========  ==========
setup SS, global       +19.4   21.9       +95.0   +6.7        +16.3         -5.2      +17.4
setup SS, global fit   +0.4    19.4       +70.1   +7.5        -3.2          -12.2     -6.7
setup SS, placement    +53.3   33.7       +171.5  +5.4        +41.9         +6.3      -18.3
setup SS, placed fit   +25.6   27.5       +122.9  +2.4        +20.1         -4.0      -31.3
hold FF, global        +3.1    4.0        +33.8   +1.8        +2.8          +2.8      +15.0
hold FF, global fit    +3.2    4.2        +41.5   +1.9        +2.8          +3.7      +3.6
hold FF, placement     +2.1    2.5        +26.4   +1.1        +1.7          +1.6      +7.5
hold FF, placed fit    +2.6    3.0        +28.3   +1.0        +2.2          +3.5      +10.1
=====================  ======  =========  ======  ==========  ============  ========  ==========

The extracted worst is -27.7 ps setup and -1.2 ps hold. The clock part is the change of capture minus launch
arrival, averaged over the endpoints with a clock pin at both ends (958 for setup, 996 for hold).

=====================  ==============  ==============  ===================  ===================
nets, estimate         C sum, all      C sum, paths    R x C, all           R x C, paths
=====================  ==============  ==============  ===================  ===================
global route           1.109           0.973           0.997                0.938
global route, fitted   1.167           1.028           1.073                1.002
placement              0.948           0.867           1.048                0.984
placement, fitted      1.082           0.987           0.900                0.845
=====================  ==============  ==============  ===================  ===================

Ratios of estimate to extraction over the 63,800 signal nets and the 2,667 nets of the worst paths. R x C is
the mean driver-to-sink resistance summed with each net's extracted capacitance as weight. The clock arrival
at the register and SRAM clock pins moves from +44.4 ps to +51.0 ps against the extraction at global route
(SS), and from +30.0 ps to +6.5 ps in the placement estimate, which the clock tree stage uses.

What remains
------------

* Scatter. A deviation of 19 ps at global route and 27 ps at placement is left at the worst endpoints. One
  value a layer cannot follow a net's topology: with the platform's values, the placement estimate gives
  nets of 17 or more sinks 0.67 of their extracted R x C (0.91 at global route), and single-sink nets 1.25.
* Bias away from the worst paths. Fitted on the nets that set the slack, the global-route estimate reads
  12.2 ps slower than extracted over all endpoints (5.2 ps with the platform's values), so global-route
  repair will work on more paths than need it. The grade's area report per stage shows the cost.
* The clock at global route. Clock and signal nets share the per-layer values there, and the clock nets'
  capacitance stays 25% over the extraction: the trees arrive 51 ps late, and capture minus launch keeps
  +7.5 ps of the setup gap. The placement estimate has its own clock values, which do correct it.
* Placement. The estimator gives most of the trees' leaf nets the signal values, and its Steiner trees stay
  short of the routed ones on high-fanout nets, so the placement estimate remains 20 to 26 ps optimistic at
  the worst endpoints.
* Coupling. The extraction's coupling capacitance is grounded at full value, as in sign-off, and the fit
  takes its average into each layer's capacitance; a net's neighbours are not modelled.
* Hold is not fitted. At the worst endpoints it differs by +3 ps before and after, and the global-route
  worst reads +3.6 ps against -1.2 ps extracted, where it read +15.0 ps.
* One database. The values are fitted and checked on the same route. The second route (8_fix) keeps no
  database from before its detailed route, so it cannot serve as an independent check; the grade's own
  first route will be one.

Missing inputs
--------------

Each run below stops with exit status 2 and the message shown (the last, a SPEF of the second route read on
the first route's database)::

    make -f Makefile -f flow/rc_fit.mk rc-fit RC_FIT_SPEF=build/1ghz/rc_fit/bad/8_route.spef
    rc fit: extraction build/1ghz/rc_fit/bad/8_route.spef is missing
    make -f Makefile -f flow/rc_fit.mk rc-fit RC_FIT_ROUTE_ODB=build/1ghz/rc_fit/bad/8_route.odb
    rc fit: routed database build/1ghz/rc_fit/bad/8_route.odb is missing
    make -f Makefile -f flow/rc_fit.mk rc-fit-check RC_FIT_GRT_ODB=build/1ghz/rc_fit/bad/8_grt.odb
    rc fit: global-route database build/1ghz/rc_fit/bad/8_grt.odb is missing
    make -f Makefile -f flow/rc_fit.mk rc-fit RC_FIT_SPEF=build/flow/8_fix.spef
    rc fit: 1015 warnings while reading build/flow/8_fix.spef, first: [WARNING STA-1650] ... net fix_slew_5_net
    not found.
