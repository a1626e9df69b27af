Clock tree of the 1 GHz grade
=============================

Release 1.2's ``clk`` tree has a mean insertion delay of 345 ps and 113 ps of skew over all registers at SS
after routing. We looked for the sources of that skew and tried a few changes to the clock tree stage, each
on release 1.1's stitched database (``build/flow/6_stitch.odb``, the same netlist and placement) with the
grade's constraints (``constraints/func_1ghz.sdc``). The grade's stage is now ``flow/1ghz/cts.tcl``: the
released stage with larger register leaves and with the SRAM taps behind buffer chains. Every figure here
uses placement parasitics, and every slack rests on the SRAMs' typical views, so slacks are estimates.

How the trials ran
------------------

The trial scripts were scratch files in ``build/1ghz/cts_trials`` on commit ab60e26 (``flow/cts.tcl`` and
``constraints/func_1ghz.sdc`` as committed there) and are not kept in the repository. Each trial ran the
released stage up to its repair, with one set of settings, in one session with both corners as the stage
does: clock gate sizing, SRAM clock pins off the tree, ``clock_tree_synthesis``, clock wires over 60 um
buffered, the ``cfg_clk`` root chain, the SRAM taps, and the constraints read again with the tree built. No
data repair ran. The figures then came from the written database in two more sessions, one at SS and one at
FF, each with only that corner's libraries, the wire estimates of ``flow/util.tcl`` (clock wires on M5) and
propagated clocks::

    run.sh NAME          trial session, then the SS and FF sessions, 3 threads, 8 to 10 minutes a trial

Insertion delay and skew are the mean and the spread (latest minus earliest) of the register clock pin
arrivals, midway between early and late, as the sign-off helper measures them; the SRAMs and the clock gates
are left out, as in ``make check-clocks``. Register-to-register slack covers every path between two
sequential cells, SRAMs included, and no path from or to a port.

Where the 113 ps come from
--------------------------

Trial T0 (the released settings) rebuilds release 1.1's tree exactly: ``clk`` from 315.0 to 432.0 ps at SS,
mean 374.6 ps (routed, release 1.2 read 345 ps and 113 ps). Its 4,723 registers behind its 74 clock gates
arrive at 397.2 ps on average, its 4,208 ungated ones at 349.1 ps. Four things set the spread, and one that
might does not:

- **The SRAM taps.** Four of the six taps hung wires of 139 to 239 um straight on the tree, one of them on
  ``clknet_0_clk``, the root of the clock gates' tree. Before the taps the registers spread from 301.5 to
  392.7 ps, the gated ones at 367.3 ps on average; after them, from 315.0 to 432.0 ps and 397.2 ps. So the
  taps alone added 26 ps of skew and 30 ps of delay on the gated registers.
- **The builder's latency balance.** The tree builder puts the 74 gates of ``clk`` on their own tree and
  inserts delay buffers to bring each gated branch to the register tree's latency (``CTS-0036 inserted 25
  delay buffers``, two of them at the root of the register tree). It overshoots some: without the taps' load
  (T3 below), the registers of 11 of the 32 ``g_sums_word`` gates (704 registers) arrive at 388 to 391 ps
  behind four delay buffers, their neighbours at 361 to 373 ps behind three.
- **Leaf depth under one gate.** With leaves of up to 16 registers within 30 um, the 512 registers of the
  reencode codeword gate came out a buffer level apart, from 301.5 to 374.0 ps.
- **Wire buffering after the tree.** The builder groups the gates within 168 um (its own default for
  non-register sinks), so the channel estimator's hold gate stands 110 um from its leaf, and the clock wire
  buffering put three buffers on that wire (66 ps of buffer delay). The hold and accumulate gates' 472
  registers are the latest branches without a delay buffer, so they set the balance target.
- **Not the gates themselves.** The LVT gates take 17 to 25 ps at SS, the same for every gate.

The registers of the ungated tree pass ten buffers: a wire buffer after the port, the two delay buffers, the
register tree's root, five H-tree levels and the leaf.

Trials
------

Each row changes the one before it, except T5 to T7, which each change T4. Clock buffers are every buffer and
inverter driven from the clock ports, behind the gates too, with the builder's dummy loads after the plus
sign. Hold is at FF, between registers, before any hold repair.

===  =============================================  ============  ===========  ===========  ===========  ===================  =================  ===============
run  change                                         clk SS        clk FF       cfg_clk SS   cfg_clk FF   clock buffers, area  reg2reg setup SS   reg2reg hold FF
                                                    mean, skew    mean, skew   mean, skew   mean, skew                        WNS, TNS           WNS, TNS
===  =============================================  ============  ===========  ===========  ===========  ===================  =================  ===============
T0   released settings                              374.6, 117.0  221.7, 78.6  372.0, 41.8  221.2, 28.2  1,230 + 442, 316     -146.8, -89.1 ns   -67.9, -19.2 ns
T1   SRAM taps weighted 0.5 ps per um, not 0.05     371.0, 106.9  218.6, 53.1  372.0, 41.8  221.2, 28.2  1,230 + 442, 316     -175.6, -114.0 ns  -31.3, -8.0 ns
T2   SRAM taps behind a BUFx4, wire buffered by     371.1, 124.3  219.8, 72.3  384.9, 41.8  226.2, 28.3  1,253 + 442, 320     -152.8, -76.3 ns   -57.6, -17.6 ns
     ``repair_clock_nets``
T3   SRAM taps behind a BUFx8 every 60 um           360.1, 91.9   213.3, 50.7  372.0, 41.8  221.2, 28.2  1,244 + 442, 318     -162.5, -105.0 ns  -48.8, -13.2 ns
T4   T3, leaves of up to 30 registers within 50 um  362.1, 55.9   214.4, 32.7  371.7, 41.9  221.1, 28.4  1,072 + 419, 283     -163.5, -105.3 ns  -35.7, -7.7 ns
T5   T4, gates clustered within 30 um               370.4, 71.1   213.3, 45.2  367.1, 42.1  220.4, 28.0  1,064 + 420, 282     -180.3, -117.8 ns  -34.7, -8.2 ns
T6   T4, skew trim                                  375.6, 55.6   221.8, 36.4  377.2, 25.6  224.2, 18.4  1,345 + 419, 310     -174.8, -116.8 ns  -30.1, -6.4 ns
T7   T4, useful skew                                373.5, 125.0  220.9, 72.6  372.0, 41.8  221.2, 28.2  1,242 + 419, 300     -162.2, -82.5 ns   -71.1, -17.7 ns
===  =============================================  ============  ===========  ===========  ===========  ===================  =================  ===============

All figures are in ps unless marked, areas in um2.

T1 moved the taps onto the register tree's upper nets, four of them still 73 to 195 um away, and the ungated
registers became 24 ps later instead. T2 took the wires off the tree, but the second ``repair_clock_nets`` also buffered
nets that the first had left alone, the ``cfg_clk`` root chain among them (``cfg_clk`` 13 ps later). T3
builds the chain itself: a BUFx8 beside the tap net's driver and one every 60 um to the leaf, and nothing
else changes. The registers then arrive within 2 ps of the tree without taps (360.1 ps, 301.5 to 393.4 ps). The tap
search needed two more changes, which came with T6: the chain runs to where the leaf buffer was legalized,
not to the pin (the leaves of the two RE buffers land 34 and 66 um from their pins, and chains aimed at the
pins were pushed around the macros, up to 250 ps at FF), and each SRAM's measured chain delay is carried
over to nearby candidates, keeping the best tap of five rounds. The SRAM clocks then stand 21 to 39 ps ahead
of the register mean at FF in T6, T7 and the stage.

T4 takes leaves of up to 30 registers within 50 um. The codeword gate's registers no longer split across
levels, the earliest register moves from 301.5 to 337.5 ps, and the skew falls to 55.9 ps at SS and 32.7 ps at
FF, with 172 fewer buffers and 23 fewer dummy loads. T5 clustered the gates within 30 um to shorten their
wires: the gates' tree grew a level, the balance target rose and the ungated registers came 20 ps later.

T6 removed the builder's delay buffers wherever every register below was late by more than half a buffer,
and put a BUFx4 in front of each leaf whose registers were early. The rule aimed at the mean, and each added
buffer raised the mean, so three rounds pushed the whole tree 13 ps later for no less skew; only two delay
buffers qualified. On ``cfg_clk`` the same rule halved the skew (41.8 to 25.6 ps at SS).

Register-to-register slack and useful skew
------------------------------------------

The smaller skew costs register-to-register slack before repair: -163.5 ps in T4 against -146.8 ps. The worst
paths run from the register file's select registers (``low_select``, ``low_source``, ``xbar_select``, all
ungated) through the read crossbar and the leaf logic into the write registers (``stage4``, ``g_stage8``,
``stage16_llr``, all gated), 519 of the 1,200 failing endpoints in T0. There the gated write registers caught
29 ps later than the select registers launched; with launch equal to capture the worst path would read
-163.7 ps in T0 and -166.3 ps in T4. So the released tree helped this path by 17 ps by chance, and the data
path itself (1,060 ps before repair) is what fails::

    -163.5 u_scl.u_regfile.low_select[7]_reg/QN -> u_scl.u_regfile.stage4[47]_reg/D          (T4)
    -161.1 u_scl.u_regfile.xbar_select[12]_reg/QN -> u_scl.u_regfile.stage16_llr[290]_reg/D

T7 scheduled skew on purpose: a BUFx4 in front of each leaf whose registers' worst slack in was more than two
buffer delays below their worst slack out, in up to three rounds. It delayed 169 leaves (1,826 registers in
the first round), cut TNS from -105.3 to -82.5 ns and the failing endpoints from 1,234 to 1,051, but left the worst
path at -162.2 ps: the write registers also launch the read paths of the same loop (their slack out goes
down to -81 ps), so no delay helps both. It also gave back the hold that T4 had gained, and the slacks it worked
from are the ones before repair, which repair changes. It is not in the stage.

The stage
---------

``flow/1ghz/cts.tcl`` is ``flow/cts.tcl`` with three changes: leaves of up to 30 registers within 50 um, the
SRAM taps of T3 with the search of T6, and a stop when ``clk`` does not have the grade's 1,000 ps period
(``Error: cts.tcl, 10 clk has a period of 1111.000000 ps: the grade's functional constraints are not loaded``
when run without the grade's settings). It ran whole, repair included, on the same database beside the
released stage, both with the grade's constraints and the wire estimates of ``flow/util.tcl`` (scratch
runner, 3 threads)::

    FLOW_BUILD=build/1ghz/cts_trials/stage_grade STAGE=flow/1ghz/cts.tcl openroad -exit wrapper.tcl    (17d51ad)
    FLOW_BUILD=build/1ghz/cts_trials/stage_release STAGE=flow/cts.tcl openroad -exit wrapper.tcl

============================================  ========================  ========================
after the stage, SS and FF in own sessions    released stage            grade's stage
============================================  ========================  ========================
``clk`` at SS, mean and skew                  374.6, 117.0 ps           362.6, 56.5 ps
``clk`` at FF                                 221.7, 78.6 ps            214.6, 33.8 ps
``cfg_clk`` at SS                             372.9, 41.8 ps            372.9, 41.8 ps
``cfg_clk`` at FF                             221.6, 28.2 ps            221.6, 28.2 ps
``cfg_clk`` mean minus ``clk`` mean, SS, FF   -1.7, 0.0 ps              +10.2, +7.0 ps
SRAM clocks against the register mean, FF     -6.5 to -28.5 ps          -21.4 to -32.5 ps
setup before repair                           -146.8 ps                 -161.2 ps
setup after repair, TNS                       -1.1 ps, -1.75 ps         -2.9 ps, -17.5 ps
hold after repair                             -8.5 ps (RSZ-0064)        +2.3 ps
hold buffers                                  2,393                     2,095
clock buffers and loads (stage's count)       1,611                     1,414
============================================  ========================  ========================

Repair closes setup from either tree with placement estimates, so the tree is judged here by its skew,
insertion delay, hold buffers and area. The grade's tree needs 298 fewer hold buffers and 197 fewer clock
cells, and its insertion delay is 12 ps lower at SS and 7 ps at FF.

Both stages also ran through the grade's own runner, which lays ``flow/1ghz/settings.tcl`` over
``flow/util.tcl`` and with it the fitted wire RC of ``flow/1ghz/estimate_rc.tcl`` (3 threads, 14 and 12
minutes). The figures below are the stages' own lines, both corners in one session::

    FLOW_BUILD=build/1ghz/cts_trials/runner_grade STAGE_SCRIPT=flow/1ghz/cts.tcl openroad -exit flow/1ghz/stage.tcl
    FLOW_BUILD=build/1ghz/cts_trials/runner_release STAGE_SCRIPT=flow/cts.tcl openroad -exit flow/1ghz/stage.tcl

============================================  ========================  ========================
grade's runner, fitted wire RC                released stage            grade's stage (17d51ad)
============================================  ========================  ========================
``clk`` at SS, mean and range                 361.6, 290.8 to 438.3     346.4, 327.5 to 379.5
``clk`` at FF                                 211.3, 173.4 to 256.7     203.5, 192.0 to 224.8
``cfg_clk`` at SS                             339.3, 314.8 to 363.7     339.3, 314.8 to 363.7
SRAM clocks against the register mean, FF     -72.2 to +9.5 ps          -32.6 to -16.2 ps
setup before repair                           -207.5 ps                 -213.4 ps
setup after repair, TNS                       -3.1 ps, -8.5 ps          -2.6 ps, -19.9 ps
hold after repair                             +4.5 ps                   +4.4 ps
hold buffers, area added by hold repair       2,279, 1.3%               1,889, 1.1%
============================================  ========================  ========================

With the fitted RC the released tree spreads over 147.5 ps at SS and the grade's over 52.0 ps (83.3 and 32.8 ps
at FF). Bank 1's SRAM clock came 9.5 ps after the register mean at FF in the released stage, because its
taps rest on the old wire estimate. In the grade's stage the three west SRAMs (the channel estimate and the
two RE buffers) reach only 16 to 24 ps of lead: their earliest taps lie near the root, and the chains from
there are longer with the fitted RC. ``cfg_clk`` stands 7.1 ps ahead of ``clk`` at SS in the grade's stage
and 22.3 ps in the released one.

Not tried, and open
-------------------

- The wire estimate layer: the grade's fitted wire RC (``flow/1ghz/estimate_rc.tcl``) replaces it, and the
  trials kept the release's M5 estimate.
- The root buffer, the buffer list, the distance between buffers and the gate sizes. The gates' own delay
  does not differ between gates, and the root and buffer choices did not appear among the causes.
- ``-balance_levels`` is a no-op in this OpenROAD (``CTS-0132``), and ``-delay_buffer_derate`` scales every
  delay buffer alike, while the overshoot is on 11 gates.
- The threshold of the wire buffering after the tree stays at 60 um; the SRAM chains use the same hop.
- ``cfg_clk``'s root chain steps by 24 ps (a BUFx4), so its mean lands up to 12 ps from ``clk``'s (10.2 ps
  late with the release's wire values, 7.1 ps early with the fitted ones). A finer last step, and the skew
  trim on ``cfg_clk`` alone (T6), were not tried in the stage.
- The west SRAMs' lead with the fitted RC (16 to 24 ps against about 30): a tap on the port's own net, or a
  faster first hop, was not tried.
- Useful skew after repair, on the slacks that routing will see.
- Nothing here is routed or extracted. With the platform's wire values, the release's clock arrivals came
  out 30 ps later extracted than estimated at placement (parasitic correlation run record).
