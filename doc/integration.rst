PSCCH decoder integration notes
===============================

``pscch_dec`` is the PSCCH decoder of the NR V2X sidelink modem, delivered to chip integration as one flat hard
block on ASAP7. The automotive telematics SoC carries two instances, one per sidelink carrier, and every figure
here is for one instance. The block is a 270.0 x 135.0 um rectangle, long east to west, with six SRAM macros
inside (three 256x128 and three 64x256 at a list size of four). It runs at 900 MHz at the SS corner (0.63 V,
100 C) with a 450 MHz configuration clock from the same source.

Release 1.2 (commit 54e94dc) is signed off, and release 1.1 (commit c6558ba) with it: one ``make signoff`` run
of 54e94dc ended SIGNOFF PASS for both configurations, with every applicable check passed
(runs/2026-12-25-decode-fail-eco.rst). Release 1.2 adds the DECODE_FAIL interrupt bit as an ECO on release
1.1's database, with no change to ports, pins, pin order, outline, macros or the clock tree's structure: 36
cells added (the new logic and four scan flops), 8 removed, none moved. Integrate release 1.2's views (``make
eco-views``); the figures below are release 1.1's unless a row says otherwise, and release 1.2's differ from
them slightly (setup at TT by 28 ps, at SS by 1 ps; the README's targets table has both). Release 1.0 (3903af3) was not
signed off (routing, LVS and the slew limit were open).

The figures below come from the release 1.1 run (runs/2026-12-25-routing-eco.rst) and from ``make
project-checks`` on its final database, unless a row names the release 1.0 run (runs/2026-12-24-closure.rst),
whose figures the routing ECO may have moved by a few picoseconds; each table names its run in the last column.
Slack, power and IR figures rest on the SRAMs' typical-only views and are estimates (see Estimates and open
figures).

===========  ==============================================  ========================
figure       value                                           run
===========  ==============================================  ========================
die          270.0 x 135.0 um (36,450 um2), core 35,580 um2   release 1.0, 3903af3
utilization  51.5% (fill, decap and taps left out)            release 1.1, c6558ba
cells        64,592 placed (57,540 synthesized)              release 1.1, c6558ba
===========  ==============================================  ========================

Clocks
------

Both clocks come from one source. ``cfg_clk`` is ``clk`` divided by two, and every rising edge of ``cfg_clk``
falls on a rising edge of ``clk`` at the block's pins, so paths between them are ordinary synchronous paths
timed over one core period (the specification, Clocks and resets). There is no asynchronous clock. In scan
shift both pins run at 100 MHz with the same waveform, and the SoC must bypass the divider for it.

===========  =========  ==================  =================  ================  ============
clock        pin        functional period   setup uncertainty  hold uncertainty  shift period
===========  =========  ==================  =================  ================  ============
``clk``      north, M5  1,111 ps (900 MHz)  35 ps              8 ps              10 ns
``cfg_clk``  north, M5  2,222 ps (450 MHz)  67 ps              8 ps              10 ns
===========  =========  ==================  =================  ================  ============

In shift the setup uncertainty is 35 ps on both clocks. Timing uses 5% OCV on cells and nets, and 10% on the
SRAMs.

Inside the block each clock has its own tree from its pin. A chain of buffers at the ``cfg_clk`` root brings the
mean register arrival of ``cfg_clk`` near that of ``clk`` (16.9 ps above it at SS, 9.1 ps at FF). The figures
over all registers come from ``make check-clocks``, which counts every register clock pin of the flat design;
the port register skew is the sign-off command's.

=============================================  ============================================  =============
figure                                         value                                         run
=============================================  ============================================  =============
insertion delay of ``clk``, min / mean / max   SS 282.6 / 343.3 / 391.9 ps,                  release run,
                                               FF 169.9 / 206.2 / 237.8 ps                   3903af3
insertion delay of ``cfg_clk``                 SS 334.5 / 360.2 / 377.3 ps,                  as above
                                               FF 198.7 / 215.2 / 226.0 ps
SRAM clock pins (on ``clk``)                   SS 213.9 / 269.4 / 300.0 ps,                  as above
                                               FF 155.6 / 168.7 / 181.6 ps
skew over all registers                        ``clk`` 109.3 ps SS, 67.9 ps FF;              as above
                                               ``cfg_clk`` 42.8 ps SS, 27.3 ps FF
launch minus capture on the crossing paths     clk to cfg_clk -58.2 to +54.2 ps, cfg_clk     as above
                                               to clk +2.4 to +96.6 ps (SS)
worst crossing slack                           +30.7 ps setup (cfg_clk to clk, SS),          as above
                                               +10.0 ps hold (clk to cfg_clk, FF)
port register skew, SS                         ``clk`` 33.2 ps (limit 55.6 ps),              as above
                                               ``cfg_clk`` 14.2 ps (limit 111.1 ps)
clock-pin slew at TT                           43.1 ps, 0 of 9,577 pins over 60 ps           as above
=============================================  ============================================  =============

The SoC's clock tree must balance three things.

* The two clock pins of an instance. The block's constraints define both clocks at their pins with aligned
  edges and no skew between them. Any skew that the SoC adds between ``clk`` and ``cfg_clk`` comes straight
  off the margin of the paths between the clocks.
* The block's insertion delay against the SoC registers at the other end of each port. Every port budget counts
  from the mean clock arrival at the block's registers, not from the clock pin. A SoC register that launches
  into the block or captures from it must be clocked at about that arrival, and the insertion delay is the
  latency that the SoC's tree builder should give the block's clock pins. The Liberty models carry it in their
  arcs.
* Hold at the ports. Every minimum port delay is 0 ps. A SoC register that launches into the block and is
  clocked earlier than the block's mean arrival takes that time from the block's hold margin. The block's
  worst hold slack is +2.3 ps at FF, and little margin is left to give away at the ports.

No path runs between the two instances, and their trees need not be balanced against each other.

Resets
------

Both resets are synchronous and active low. Each is registered once where it enters, with no synchronizer, and
the SoC must assert and release each one from a register on its own clock. While a domain is in reset, every
ready output of its ports is low and no port accepts a transfer. The effects below are those of one reset alone
(the specification, Clocks and resets).

=============  ===========  =====  ====================  ======  ===========================================
reset          clock        edge   minimum length        budget  effect
=============  ===========  =====  ====================  ======  ===========================================
``rst_n``      ``clk``      north  2 ``clk`` cycles      555 ps  Drops every candidate in the core, empties
                                   (2.2 ns)                      both RE buffers and clears ``res_valid``.
                                                                 The settings, ``ENABLE`` and the sticky
                                                                 status bits stay, so reception resumes
                                                                 after the reset when ``ENABLE`` is 1.
``cfg_rst_n``  ``cfg_clk``  north  2 ``cfg_clk`` cycles  555 ps  Returns the settings to their defaults and
                                   (4.4 ns)                      clears ``ENABLE`` and the status. The core
                                                                 abandons every candidate it receives, holds
                                                                 or decodes, without results, and goes idle.
                                                                 A result already waiting at ``res_valid``
                                                                 still leaves.
=============  ===========  =====  ====================  ======  ===========================================

The core's own reset is the AND of both registered resets, except in the result register, which only ``rst_n``
resets. After either reset the RE stream source must restart at a candidate boundary. The cycles at the ports
around each reset are given in the interface description (PSCCH decoder interface, RE stream and AXI4-Lite) and
the specification (PSCCH decoder specification, Clocks and resets).

Ports and budgets
-----------------

The ports and their meaning are in the interface description (PSCCH decoder interface, Ports). The budgets below
are the external delays of constraints/func.sdc and constraints/shift.sdc, counted from the mean register clock
arrival. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 10 fF, in both modes, and every
minimum delay is 0 ps.

===========================  ===  ===========  =====  ==========  =====
ports                        dir  clock        edge   functional  shift
===========================  ===  ===========  =====  ==========  =====
``re_*`` inputs              in   ``clk``      west   445 ps      5 ns
``re_tready``                out  ``clk``      west   445 ps      5 ns
``res_ready``                in   ``clk``      east   555 ps      5 ns
``res_*`` outputs            out  ``clk``      east   555 ps      5 ns
``rst_n``                    in   ``clk``      north  555 ps      5 ns
``scan_en``, ``scan_in``     in   ``clk``      south  555 ps      5 ns
``scan_out``                 out  ``clk``      south  555 ps      5 ns
``cfg_rst_n``                in   ``cfg_clk``  north  555 ps      5 ns
``axil_*`` inputs            in   ``cfg_clk``  north  1,111 ps    5 ns
``axil_*`` outputs, ``irq``  out  ``cfg_clk``  north  1,111 ps    5 ns
===========================  ===  ===========  =====  ==========  =====

An input budget is the time that the SoC may take from its launching clock edge to the pin, and an output budget
is the time left to the SoC from the pin to its capturing register. In functional mode ``scan_en`` is held at 0.

======================  =================================================  =======================
figure                  value                                              run
======================  =================================================  =======================
setup, functional mode  SS +4.3 ps, TT +224.5 ps, FF +283.0 ps             release 1.1, c6558ba
setup, shift mode       SS +4.36 ns, TT +4.56 ns, FF +4.63 ns              release 1.1, c6558ba
hold, both modes        SS +3.7 ps, TT +3.6 ps, FF +2.6 ps                 release 1.1, c6558ba
two instances, SS       worst port slack +92.2 ps setup, +11.0 ps hold     views read-back, 1.0
two instances, FF       worst port slack +270.9 ps setup, +2.9 ps hold     views read-back, 1.0
======================  =================================================  =======================

Pins and layers
---------------

Pins are placed by the floorplan stage, which gives each group a span of one edge (flow/setup.tcl lists the
sides). Pins on the west and east edges are on M4, which runs horizontally, and pins on the north and south
edges are on M5, which runs vertically. Neighbouring pins are at least two tracks apart. Coordinates are from
the die's south-west corner, and the core starts 1.08 um inside the die on every side.

==============================================  =====  =====  ====================================================
pins                                            edge   layer  span
==============================================  =====  =====  ====================================================
``re_*``                                        west   M4     from y = 3.08 um to 2 um below the RE buffer macros
``res_*``                                       east   M4     from 2 um above the east SRAM bank to y = 131.92 um
``axil_*``, ``irq``                             north  M5     the east part of the edge, to x = 266.92 um
``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``  north  M5     x = 131.0 to 139.0 um, the middle of the edge
``scan_*``                                      south  M5     x = 3.08 to 243.0 um, moved to the chain ends by the
                                                              scan stitch
``VDD``, ``VSS``                                area   M9     the grid's M9 straps (see Power)
==============================================  =====  =====  ====================================================

The scan pins stay clear of the keep-out. Signals inside the block route on M2 to M7, and M8 and M9 carry power
only.

Keep-out
--------

The south-east corner holds a 25 x 25 um keep-out for the modem's process monitor and thermal sensor, which the
SoC places there (the specification, Floorplan). It spans x = 245.0 to 270.0 um and y = 0 to 25.0 um of the
die and touches the south and east edges.

===============  ====================================================================================
layer or object  rule
===============  ====================================================================================
standard cells   none (placement blockage). Rows end at its west edge, and no tap cell and no M1 or
                 M2 rail enters it.
M1 to M4         no wire of the block (routing obstructions). These layers are left to the sensor and
                 its wires, which reach it across the south or east edge.
M5 and above     the block's own signal wires and power straps may cross it. The SoC must not use M5
                 to M9 there.
===============  ====================================================================================

``make project-checks`` on the release run's database found the keep-out clean (no cell, no M1 to M4 shape).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9. The grid is built by flow/pdn.tcl.

=====  ==========  ===========================  ========  ========  =======  ========
layer  direction   use                          width     spacing   pitch    offset
=====  ==========  ===========================  ========  ========  =======  ========
M1     horizontal  rails on the cell rows       0.018 um  none      0.54 um  0
M2     horizontal  rails on the cell rows       0.018 um  none      0.54 um  0
M5     vertical    straps over cells            0.12 um   0.072 um  5.4 um   0.3 um
M5     vertical    straps over each SRAM        0.12 um   0.072 um  5.4 um   1.0 um
M6     horizontal  straps over cells and SRAMs  0.288 um  0.096 um  5.4 um   0.513 um
M7     vertical    straps                       0.544 um  0.544 um  21.6 um  2.7 um
M8     horizontal  straps                       1.6 um    1.6 um    21.6 um  5.4 um
M9     vertical    straps and the block's pins  1.6 um    1.6 um    21.6 um  5.4 um
=====  ==========  ===========================  ========  ========  =======  ========

The layers connect M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9, and each SRAM's M4 supply
stripes connect to its own M5 straps. M8 and M9 meet with vias at every crossing, 21.6 um apart in both
directions. The SoC grid connects to the M9 pins. The LEF abstract also shows the M8 straps as pin shapes, and
the SoC may drop its vias on either layer.

=============================  ======================================  ===========================
figure                         value                                   run
=============================  ======================================  ===========================
power at the workload, TT      47.0 mW (estimate); macros 36.4 mW      release 1.1, c6558ba
                               in the release 1.0 run
two instances at the workload  94.0 mW (estimate)                      from the row above
static IR drop, ``VDD``        1.45% (10.1 mV) (estimate)              release 1.1, c6558ba
static IR drop, ``VSS``        1.33% (9.3 mV) (estimate)               release 1.1, c6558ba
supply pin shapes              13 per rail on M9                       release 1.0, 3903af3
=============================  ======================================  ===========================

The workload is the bench's sustained three-pass run, one candidate per 9,600 cycles. The macros' share rests on
the specification's 4 mW per 256x128 macro and 3 mW per 64x256 macro and on their typical views. The grid script
has not changed since the bcf78d5 run.

The specification allows a static IR drop of at most 3% per rail. The block's analysis holds its M9 pins at the
ideal supply and was judged against the whole 3%, which is right for the block alone. In the SoC the drops of
the two levels add, so the limit is shared out between them. If the chip's budget per rail is the same 3%, the
SoC's grid may drop at most 1.55% on ``VDD`` and 1.67% on ``VSS`` from its supply to the block's pins. The
recorded millivolts put the rail at 0.70 V, which makes these shares about 10.9 mV and 11.7 mV. Both instances
draw through the SoC grid at once, while each was analysed alone.

Scan and interrupt
------------------

Every flip-flop is a scan flip-flop. The scan stitch (flow/stitch.tcl) links them after placement into eight
balanced chains, from ``scan_in[i]`` to ``scan_out[i]`` for i = 0 to 7. A chain first passes the ``clk`` flops
and then the ``cfg_clk`` flops, with a lockup latch between the two. ``scan_en`` is also the test enable of
the clock gates, and all registers shift while it is high. In the shift mode both clock pins run at 100 MHz with
the same waveform. The constraints have no capture mode of its own.

=====================  ===============================================  =======================
figure                 value                                            run
=====================  ===============================================  =======================
scan shift simulation  8 chains, 2,402 cycles, 86,235 checks, 0 errors  ``make project-checks``,
                                                                        release run
chain lengths          1,196 to 1,197 flops, 9,573 in all, 4 lockup     as above
                       latches
release 1.2            chain 3 at 1,201 flops (the four new flops),     ``make eco-project-checks``,
                       9,577 in all; 2,410 cycles, 86,327 checks, 0     run of 54e94dc
                       errors
=====================  ===============================================  =======================

In functional mode the SoC must hold ``scan_en`` low. ``scan_out`` is low in the RTL and driven by the chains
only after the stitch. A simulation of the RTL sees it low.

``irq`` is a level output on ``cfg_clk`` at the north edge with a budget of 1,111 ps. It is high while
IRQ_STATUS AND IRQ_ENABLE is not zero. In release 1.1 its only source is FRAME_ERROR, set by a candidate whose
beat count differs from the expected one. Release 1.2 adds DECODE_FAIL (bit 1), set when a result is taken with
``res_crc_ok`` 0 after one to three passes, so firmware can count candidates that failed every pass without
watching the result port (the interface description, Registers). Software clears a bit by writing 1 to it.
``cfg_rst_n`` clears both, and ``rst_n`` leaves them set. The SoC samples ``irq`` on ``cfg_clk`` or through its
interrupt controller's synchronizer.

Two instances
-------------

Every edge of the block carries pins, and two instances cannot abut on any edge. The gap between them must hold
the wires of the facing ports. The south edge has the fewest pins (``scan_en``, eight ``scan_in`` and eight
``scan_out``), which makes the narrowest gap one between two south edges.

The sign-off covers the upright orientation (R0) only. Mirroring does not change the block's own wiring, but it
moves the pins, the keep-out and the supply pins.

===========  ====================================================  ==============================================
orientation  what moves                                            notes
===========  ====================================================  ==============================================
R0           nothing, as signed off                                keep-out at the south-east corner
MX           north and south edges swap. The clocks, resets and    keep-out at the north-east corner. The M4 pins
             AXI4-Lite face south and the scan pins north.         stay on the 48 nm M4 track grid.
MY           west and east edges swap. The RE port faces east and  keep-out at the south-west corner. The M5 pins
             the result port west.                                 land half a pitch (24 nm) off the M5 tracks of
                                                                   an upright instance, and the SoC must place it
                                                                   24 nm off the upright instances' x grid.
R180         both of the above                                     keep-out at the north-west corner
===========  ====================================================  ==============================================

Two arrangements suit the port edges.

* One above the other, the lower instance mirrored (MX), so that the two south edges face each other across a
  narrow gap for the scan wires. Both RE ports then face west, towards the FFTs, and both result ports face east.
  Both keep-outs sit beside the gap at the east end.
* Side by side, the eastern instance mirrored (MY), so that both result ports face one gap towards the PSSCH
  scheduler and each RE port faces outward to its own FFT. Both keep-outs sit beside the gap at the south end.

The LEF abstract obstructs M1 to M4 over the whole outline except the keep-out, and M5 to M7 over the whole
outline, the keep-out included. M8 and M9 carry only the supply pins. The SoC can therefore route no signal over
an instance, and every connection reaches a pin from outside the outline. The keep-out is open on M1 to M4 for
the sensor and its wires alone. The abstract's outline is the full rectangle, and the SoC flow must accept the
sensor placed inside it.

Hand-off views
--------------

``make views`` builds release 1.1's views from its final database into ``build/flow/views`` and reads them back
in fresh sessions. ``make eco-views`` does the same for release 1.2 from the ECO's final database, into
``build/eco/flow/views``. In a clean build folder each runs the whole flow first.

===============  =======================  ===============================================================
view             file                     notes
===============  =======================  ===============================================================
GDS              ``pscch_dec.gds``        copy of the final stage's GDS
LEF abstract     ``pscch_dec.lef``        pins, the M8 supply straps and the obstructions described above
Liberty, SS      ``pscch_dec_SS.lib``     timing model at SS, written without the input driving cell
Liberty, FF      ``pscch_dec_FF.lib``     timing model at FF, written without the input driving cell
netlist          ``pscch_dec.v``          includes the scan chains, leaves out tap, fill and decap cells
SPEF             ``pscch_dec.spef``       extracted from the final database, one RC corner for SS and FF
SDC, functional  ``pscch_dec.func.sdc``   stands alone
SDC, shift       ``pscch_dec.shift.sdc``  stands alone
===============  =======================  ===============================================================

The block's own flow and sign-off read constraints/func.sdc and constraints/shift.sdc, which place each port
budget with a helper of the sign-off installation. Integration does not have that helper. The views stage
therefore reads each mode's constraints on the final database with propagated clocks and writes them back as
plain commands, with every port budget on the register clock pin that the helper chose. The written SDC sources
no file and is the one to use in the SoC.

The release run built this set and read it back: each SDC alone in sta, the LEF's pins, layers, sides,
size and obstructions against the final database, both Liberty files against the LEF, and two abstracts side by
side timed with each Liberty file against the budgets. Integration should know three limits of the Liberty
models, found by comparing the pair's port slacks with the block's own:

* ``write_timing_model`` leaves the timing derates out of the arcs, so the models are nominal and carry no OCV.
  At SS the derates take up to about 56 ps of the block's slack at the RE inputs. The SoC must apply its own
  OCV to the block's arcs.
* The output arcs are latest-path arcs only, so hold at the block's outputs timed from the models is optimistic
  (the latest path stands for the earliest), by up to about 390 ps at SS. The block meets its own output hold
  budget (minimum output delay 0) in its sign-off, and the SoC should take hold at these outputs from that
  budget rather than from the models.
* The output arcs take the load at the driver, so the resistance of a long port wire in front of the load is
  missing. ``scan_out[2]`` and ``scan_out[7]`` read up to 10 ps (SS) and 14 ps (FF) optimistic in setup.

The views are written without the 10 fF budget load on the outputs, which the model writer would otherwise
count once in the arc and again at the SoC's load. With that, the derates taken out of the block's figures and
the pair's clocks counting from the reference pin as the block does, every input slack and every output setup
slack of the pair agrees with the block's within 5 ps, except the two scan outputs above.

1 GHz grade
-----------

Release 1.3 adds a 1 GHz grade of the block (the specification, 1 GHz grade). It is the same footprint and
function as release 1.2, with ``clk`` at 1.000 ns and ``cfg_clk`` at 2.000 ns, and sustains 26 candidates per
250 us slot where release 1.2 sustains 23. The grade is not signed off: its fourth attempt is routed and meets
setup after the timing ECO, but its route still has router markers and shorts, one scan hop misses hold by 3.1 ps
at FF and two pins miss the slew limit (runs/2026-12-25-1ghz-closure.rst). ``make 1ghz-views`` has written its
views from that database into ``build/1ghz/flow/views``, with the same files and read-back as release 1.2's, and
the written functional SDC carries the grade's clocks and budgets. They serve floorplanning and early timing of a
SoC; integrate release 1.2 for tape-out until the grade signs off.

======================================  ===============================  ===============================================
figure                                  release 1.2, 900 MHz             1 GHz grade, attempt 4 (route not clean)
======================================  ===============================  ===============================================
``clk``, ``cfg_clk`` periods            1,111 ps, 2,222 ps               1,000 ps, 2,000 ps
uncertainty                             35, 67 ps setup, 8 ps hold       the same
budgets ``re_*``, ``res_*``             445 ps, 555 ps                   400 ps, 500 ps
budgets ``axil_*`` and ``irq``, other   1,111 ps, 555 ps                 1,000 ps, 500 ps
``clk`` insertion delay, mean at SS     344.6 ps (routed)                341.9 ps (routed)
``clk`` insertion delay, mean at FF     207.0 ps (routed)                197.6 ps (routed)
``clk`` spread over all registers, SS   113.4 ps (routed)                197.9 ps, about 120 ps of it the five
                                                                         ``low_source`` registers' early tap
macro power for the IR analysis         4.0 and 3.0 mW                   4.5 and 3.4 mW
power at the workload, TT               47.0 mW                          52.3 mW (40.7 mW of it the macros' figures)
static IR drop                          1.45%, 1.33%                     1.99% (13.9 mV)
======================================  ===============================  ===============================================

The grade's figures are those of the sign-off run on the tree of bda31d9. The views' own sessions, which time the
model SDC one corner at a time, read the ``clk`` register arrival at 291.1 ps mean at SS and 177.6 ps at FF
(release 1.2's read 328.0 and 199.9 ps).

The grade's insertion delay is a hand-off figure of its own. Every port budget counts from the block's mean
register clock arrival, so the SoC's tree must be balanced to the figure in the grade's Liberty models and in
this table, not to release 1.2's. A SoC tree balanced for 345 ps against a grade whose registers are clocked
earlier takes the difference from hold at ``res_*`` and ``re_tready``, while the grade's own sign-off, counted
from its own mean arrival, still passes. The read-back of the grade's views holds this case: with the SoC clock
85 ps later than the block's, the Liberty pair fails hold at FF (-64.8 ps on a trial copy). The figure in the
table is that of attempt 4's route; a clean route will move it, and the grade's signed-off database gives the one
to use.

Estimates and open figures
--------------------------

The SRAMs have typical views only, also in the SS and FF sessions. These figures rest on them and are estimates:

* every slack, in both modes and at every corner, and the timing of the Liberty models
* the power at the workload, whose macro share is the specification's figure per macro
* the static IR drop on both rails, and the SoC's share derived from it

The Liberty models carry no derates and no early output arcs (see Hand-off views).
