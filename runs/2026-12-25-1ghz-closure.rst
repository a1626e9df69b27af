Closing the 1 GHz grade: four attempts
======================================

The grade's flow (flow/1ghz.mk) was taken from a fresh synthesis of release 1.2's RTL to global routing three
times, each with a different change justified by the run before it, and a fourth time through detailed routing,
the timing ECO and a sign-off run. The first three miss 1.000 ns at global routing. The fourth meets setup after
routing and the timing ECO, but its route is not clean. This record gives the paths, the cause found each time,
the fix tried and the figures. Every slack rests on the SRAMs' typical views and is an estimate. Up to placement
the clocks are ideal; from the clock tree on they are propagated.

The synthesis is the same for all of them: ``make 1ghz-synth`` (585 ps mapping target) gives 57,672 cells and
16,474 um2 with the macros, 9,580 of them flip-flops (register file 10,517 cells, processing elements 5,023,
leaf 3,058, sort 1,894).

Attempt 1: the release's stages at the grade's clocks
-----------------------------------------------------

The released stage scripts ran unchanged through flow/1ghz/stage.tcl with the grade's constraints and the
platform's wire RC (``make 1ghz-global-route NUM_THREADS=6`` on 79926a1, databases kept in build/1ghz/baseline):

===============  ========  ============  ===========  ===================  =============
stage            cells     cell area     utilization  setup SS, WNS / TNS  hold FF
===============  ========  ============  ===========  ===================  =============
placement        59,131    8,718.6 um2   49.5%        -56.2 ps / -0.62 ns  not repaired
clock tree       63,462    9,315.2 um2   51.1%        -8.3 ps / -0.04 ns   +4.7 ps
global route     66,764    9,668.6 um2   52.1%        -81.9 ps / -5.41 ns  +14.6 ps
===============  ========  ============  ===========  ===================  =============

Global routing left no congestion marker. Its first repair round reached -11.2 ps inside the router's
incremental mode and read -83.7 ps once the repaired nets were routed again, and the second round did not
gain. A new session on the global-route database reads -113.3 ps with 287 failing endpoints, 273 of them in
the register file, from the ``low_source`` and ``xbar_select`` registers through the read crossbar and the leaf
logic to the ``stage4``, ``g_stage8`` and ``stage16_llr`` registers::

    -56.2  u_scl.u_regfile.low_source[3]_reg/QN -> u_scl.u_regfile.stage4[31]_reg/D     (placement)
           20 cells, 985 ps of data, select fanout through BUFx6f and BUFx5 (23 and 29 loads)

Cause: at placement, the legalization after the second repair round took back 56 ps of the 56 ps that the
round had gained (repair ended at +0.2 ps). The repair buffers are not members of the decoder regions, and the
legalizer moves every cell that is not a member out of a region, so the buffers landed at the regions' west
and east edges (x = 169 to 172 um and 227 to 229 um against a register file at x = 172 to 215 um), up to 33 um
from their loads. The estimates were also optimistic: the platform's wire RC reads the worst paths of release
1.1 19 ps faster at global route and 53 ps faster at placement than its extraction
(runs/2026-12-25-rc-correlation.rst).

Attempt 2: fitted wire RC, and repair buffers kept in their regions
-------------------------------------------------------------------

The fitted wire RC (flow/1ghz/estimate_rc.tcl), a placement repair that aims 25 ps above zero (the fitted
placement estimate's remaining optimism at the worst paths), short repair rounds after legalization, and every
cell that stood inside a region joined to the region's group before each legalization, so that it could stay.
The released clock-tree and routing stages followed (build/1ghz/dev2, 6 threads).

Placement reached +4.6 ps and 0 TNS, with SLVT at 7.2% (4,305 cells), and the clock tree -6.5 ps. The picture
of the placement showed why it could not stand: with the new members, the legalizer's region placement packed
every region's cells against the region's edges and left a diamond-shaped hole in its middle. The same
legalization of the grade's global placement alone, with 695 cells joined, gave the same picture, and without
them a normal one. Global routing then needed over 24 extra rounds against overflow (attempt 1 needed 5), and
was stopped after 40 minutes. The joining was taken out again (f25005f).

With the fitted RC and the released placement stage, placement read -61.6 ps and the clock tree -7.0 ps, so
the fit alone does not change where the grade stands, only how close the estimate is to extraction.

Attempt 3: fitted RC, repair rounds, and the grade's clock tree
---------------------------------------------------------------

The grade's placement stage (flow/1ghz/place.tcl: the margin and the short rounds, without joining) and its
clock-tree stage (flow/1ghz/cts.tcl: leaves of up to 30 registers within 50 um, and the SRAM taps behind
buffer chains, runs/2026-12-25-1ghz-clock-tree.rst), with the fitted RC: ``make 1ghz-global-route
NUM_THREADS=8`` on f25005f with 17d51ad's clock-tree stage.

===============  ========  ============  ===========  ====================  =============
stage            cells     cell area     utilization  setup SS, WNS / TNS   hold FF
===============  ========  ============  ===========  ====================  =============
placement        59,674    8,776.3 um2   49.6%        -41.6 ps / -0.96 ns   not repaired
clock tree       63,240    9,276.4 um2   51.0%        -19.0 ps / -0.07 ns   +4.5 ps
global route     66,326    9,609.7 um2   52.0%        -156.3 ps / -15.7 ns  +9.6 ps
===============  ========  ============  ===========  ====================  =============

The repair rounds after legalization read -44.1, -23.4 and -41.6 ps: each round gains 60 to 70 ps and its
legalization gives most of it back, for the reason found in attempt 1. SLVT is 4.2% of the cells after
placement (2,489). The clock tree's ``clk`` arrives at 344.0 ps on average at SS, from 309.0 to 381.5 ps
(202.1 ps, 180.3 to 225.0 ps at FF), against 376.9 ps and 293.2 to 450.8 ps in attempt 1, with 1,933 hold
buffers against 2,344.

Global routing read -161.0 ps and -64.3 ns TNS before repair, with no congestion marker. Its first repair round
ended at -187.1 ps and -29.9 ns once the repaired nets were routed again, and the second at -156.3 ps and -15.7 ns:
the rounds halve the TNS each time, and the worst path does not move. Against attempt 1 the clock tree took away
the 17 ps that the released tree's skew happened to give this loop (runs/2026-12-25-1ghz-clock-tree.rst), and
the fitted wire RC reads the worst paths as extraction would, where the platform's read them 19 ps fast; attempt
1's stage figure of -81.9 ps was -113.3 ps in a fresh session.

Two placement trials after attempt 3
------------------------------------

Both ran the grade's placement stage on the same scan database with one change, at 6 threads, and stopped after
placement (scratch copies of flow/1ghz/place.tcl in build/1ghz/dev3 and dev4).

* Only cells that repair created (port, electrical and setup repair buffers) join the region they stand in,
  before every legalization: 948 joined at the first one, and the picture showed the same hole in all three
  regions. Placement read +25.1 ps, 0 TNS, SLVT 6.8%.
* The same, but nothing joins at the first legalization (after the port buffers and electrical repair), so only
  setup repair's buffers join (130, 258, 96, 88 and 4 cells in the five legalizations): the register file and
  sort regions came out as in attempt 3, the processing elements' region still got the hole
  (runs/2026-12-25-1ghz-joined-late.png). The legalizations moved cells at most 28.0, 21.9, 17.9, 9.2 and 2.2 um,
  against 33 um in every round of attempt 3, and placement read +5.6 ps, 0 TNS, SLVT 7.0% (-123.2, -56.7, -12.4
  and +5.6 ps after the four rounds).

So the legalizer's region placement changes over to packing against the edges once a region takes in enough
new members: 40 joined cells left the picture as it was, 948 did not, and the processing elements' region
(8,081 member cells in 63 x 40 um) is the first to tip. Attempt 2's picture is
runs/2026-12-25-1ghz-joined-regions.png, attempt 3's runs/2026-12-25-1ghz-placement.png.

Attempt 4: larger regions, an early clock for the lower read selects, a resistance-aware global route
-----------------------------------------------------------------------------------------------------

Placement. The grade's floorplan now sizes the decoder regions at 0.38 density (flow/1ghz/settings.tcl; the
release uses 0.45), which widens the decoder column by 5.5 um to the west and raises the processing elements'
region from 40 to 44 um, and the placement stage joins setup repair's buffers to the region they stand in, as in
the second trial (cc1a88e). ``make 1ghz-global-route`` on eae1f6f and 6385f08 (8 threads) rebuilt the same
placement as the scratch run in build/1ghz/dev5, byte for byte in its figures:

* placement reads +1.1 ps and 0 TNS at SS with ideal clocks, 59,867 cells, 8,793.6 um2 of cells, 49.7%, SLVT
  3.9% (2,337); the register file's loops read +26.1 ps (through the leaf) and +26.2 ps (through the
  processing elements);
* setup repair's legalizations moved cells at most 14.2, 3.0 and 0 um (143, 1 and 0 buffers joined), and the
  repair rounds stopped after two with nothing left to gain;
* the picture shows every region filled from its middle (runs/2026-12-25-1ghz-placement-regions.png), and the
  floorplan check passes 9 of 9 (regions abut, no member outside its region).

Clock tree. On attempt 3's global-route database, 272 of the 397 failing endpoints started at the five
``u_scl.u_regfile.low_source`` flip-flops, the lower read crossbar's source selects (the RTL keeps one copy a
path, and synthesis merges the eight equal copies). They were clocked at 432 ps while the stage registers that
they feed were clocked at 352 ps, so the worst path (-156.4 ps, ``low_source[3]`` to
``g_stage8[0].value[29]``) lost 80 ps to skew, and their own inputs had 587 ps to spare. The grade's clock-tree
stage (flow/1ghz/cts.tcl) now takes their clock pins off the tree builder and hangs them on a leaf buffer of
their own, fed by a chain of BUFx8 from the tree net whose arrival brings them 120 ps ahead of the register mean
at SS, measured and moved as the SRAM taps are. On attempt 3's placement (build/1ghz/dev6, 6 threads) this took
the clock-tree stage from -19.0 to -0.2 ps at SS, hold +4.5 ps.

In attempt 4 the early registers came out 118.9 ps ahead of the mean at SS (71.7 ps at FF), and the clock-tree
stage read -0.7 ps and -1.07 ps TNS at SS, hold +4.8 ps, with ``clk`` at 348.2 ps mean, 230.2 to 420.8 ps at
SS (201.1 ps, 129.7 to 246.7 ps at FF; the low ends are the early registers), 1,456 clock buffers and 2,114 hold
buffers, 63,576 cells, 9,308.1 um2, 51.1%.

Global route, first with the release's stage. It read -205.1 ps and -64.2 ns TNS before repair, no overflow,
and -120.9 and -83.3 ps after its two repair rounds (hold +12.5 ps). A probe on attempt 3's placement with the
early tap (build/1ghz/dev6) found the cause: at -225.6 ps before repair, the worst paths went through
high-fanout select and crossbar nets whose drivers stood 30 to 40 um east of their loads, routed on M2 and M3
(56 and 39 ohm/um in the fitted RC). One such net (``place8387``, 39 pins) took 185 ps of wire delay to its
farthest load where the placement estimate read 28 ps; ``wire9062`` (60 pins, the ``xbar_select`` broadcast
to the processing elements) 130 ps where it read 40.

* With ``global_route -resistance_aware`` the same database read -42.0 ps and -2.26 ns TNS before repair, with
  no overflow (-38.9 ps with 20% critical nets as well). The grade's global-route stage (flow/1ghz/route.tcl)
  gives every call the flag.
* The release's repair rounds, on the resistance-aware route of attempt 4 (-52.5 ps, -6.02 ns), ended at -131.7
  and -126.8 ps: their hold repair to a 15 ps margin added 1.4% of cell area in buffers on the D pins that the
  setup paths end on. Trials of one round (build/1ghz/dev8a, dev8b): with a 5 ps hold margin -20.5 ps; with no
  hold repair +3.0 ps and 0 TNS, hold -4.3 ps. Routing every net again after the repair, instead of the repaired
  nets alone, read -126 to -148 ps in both.
* The grade's stage therefore repairs setup alone in the first round and setup then hold to a 2 ps margin in
  the second: +3.0 ps and 0 TNS after the first round; -4.7 ps, -7.6 ps TNS and hold +2.0 ps (17 hold buffers)
  after the second, no overflow, 63,745 cells, 9,328.7 um2 of cells, 51.2%.

A placement trial that joined the electrical repair buffers to their regions as well (969 at the first
legalization, build/1ghz/dev7) read +1.1 ps with SLVT at 6.9%, but the legalizer again packed every region
against its edges around a diamond-shaped hole (runs/2026-12-25-1ghz-joined-electrical.png), even at 0.38
density, so it was not taken further.

Detailed route. ``make 1ghz-signoff`` on 6385f08 routed attempt 4 in detail on 14 threads (the router 1 h 37 min,
peak 33.1 GB). Its seven rounds left 30,472, 12,561, 11,825, 6,596, 6,242, 5,744 and 5,561 markers,
where release 1.1's route (rebuilt this session, runs/2026-12-26-release-rebuild.rst) left 24,289, 5,444,
5,023, 617, 285, 104 and 13. 5,044 of the 5,561
lie in one 30 x 30 um window, x 210 to 240 um and y 30 to 60 um, where the register file, the processing
elements and the sort regions meet; by layer M2 1,745, M3 1,263, M4 1,437, M5 475, cuts V2 to V6 481. Against
release 1.1's route the wire is longer (574,089 against 499,568 um) and much more of it is on M6 and M7 (78,150
and 30,054 um against 49,681 and 7,265), as the resistance-aware global route put it there; there are 8% more
vias (777,501 against 719,305).

Extracted, the first route reads -34.0 ps and -1.84 ns TNS setup and -4.0 ps hold, with 105 sink pins over the
routing ECO's 290 ps slew target. The routing ECO's second route, which would clear markers and buffer those
slews, was not run: the release's stage stops on a port among the slow pins (``slow pin scan_out[0] is not an
instance pin``, a trial in build/1ghz/r2), and it routes every net again, two hours or more. So the first route
went on unchanged (``make 1ghz-signoff FIX_REROUTE=0`` on bda31d9) to the timing ECO, which read the extraction
and swapped thresholds only, no wire changed:

* setup: 226 cells to SLVT in two passes, -34.0 ps to +3.1 ps, 0 TNS;
* hold: 20 cells to slower twins, -4.0 ps to -2.9 ps, one endpoint left;
* slew: 21 drivers to SLVT, one pin left over the 320 ps limit (``u_front_end.u_reencode.cell_5484/A``, 328.4
  ps), and 15 clock leaf drivers to SLVT;
* 282 swaps in all, SLVT 5.4% of the core cells (3,396 of 63,472).

These figures are on a route with 5,561 markers, some of them shorts, so they are estimates of the routed timing
and not sign-off figures.

Sign-off run. ``make 1ghz-signoff NUM_THREADS=6 FIX_REROUTE=0`` on bda31d9 then wrote the final database and the
views and ran the sign-off command and the project checks on them, and ``signoff run signoff/pscch_dec_1ghz.toml
-j 8`` ran once more with the pending list below:

* 24 checks pass: lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
  frozen, placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions and goals
  (in the first run most of them failed only on their stale pending rows; those rows were removed and the run of
  the same tree again read SIGNOFF OPEN with these 24 passing, the six below open, and antenna not applicable,
  since the kit has no antenna rules);
* setup +3.1 ps at SS in both modes (+163.8 ps TT, +220.5 ps FF), 0 TNS; hold +7.7 ps SS, -0.5 ps TT and -3.1 ps
  FF, one endpoint: the scan hop ``u_scl.u_regfile.low_select[13]_reg/QN`` to
  ``g_llr_pointer[7].value[0]_reg/SI``, which has no cell for the ECO's swaps (slack);
* two pins over the 320 ps slew limit at SS, ``u_front_end.u_reencode.cell_5484/A`` 328.4 ps and ``cell_6156/A1``
  326.3 ps (electrical);
* 5,552 router markers (routing), 390 deck markers beyond a stock block's (drc) and 123 shorts (lvs), nearly all in
  the window above;
* 63,745 cells, 9,328.7 um2 of cells, 51.4% in the sign-off command's count (51.2% in the project check's), power
  at the workload 52.3 mW at TT (40.7 mW of it the macros' stated figures), static IR drop 1.99% (13.9 mV);
* ``clk`` 341.9 ps mean at SS and 197.6 ps at FF, spread over all registers 197.9 ps at SS and 120.6 ps at FF,
  about 120 ps of it the early tap of the five ``low_source`` registers, put there on purpose; ``cfg_clk`` 340.5 ps
  mean, 58.1 ps spread at SS; the crossings' worst setup 79.3 ps (``cfg_clk`` to ``clk``) at SS;
* the 17 project checks pass, the register file's path among them at +7.9 ps at SS (``xbar_select[14]`` to
  ``stage16_llr[317]``), SLVT 5.3% (3,396 of 63,745 cells), the survivor loop at 7 cycles a bit.

signoff/pending lists routing, drc, lvs and record for the grade as whole checks, and slack and electrical by the
items that miss, so that any other miss of the grade fails its run: ``hold/*/FF`` and ``hold/*/TT`` for the scan
hop, which misses in both modes, and ``slew/*/SS`` for the two slews, which are under the limit at TT (313.5 ps)
and FF (312.8 ps at another pin, ``u_cfg_regs.cell_2952/B1``). The item names and states are those of the run
below.

Rebuild and sign-off run (2026-12-26, on the tree of 6ae6a3d). The grade was rebuilt from an empty folder on a new
machine: ``make 1ghz-place``, then ``make 1ghz-global-route``, ``make 1ghz-route`` and ``make 1ghz-final
FIX_REROUTE=0``, each with ``GRADE_RELEASE_ODB=build/flow/6_stitch.odb``. The grade's stitch stage reads only the
pin boxes of release 1.1's database. Release 1.1's stitched database was rebuilt beside it, with the digest that
flow/release_digests.txt gives, and no release stage after the stitch places a pin (only flow/floorplan.tcl and
flow/stitch.tcl do), so its pins are those of release 1.1's final database; the whole run below compares the two
stitches. The rebuild repeated attempt 4's figures: global route -4.66 ps, -7.59 ps TNS, hold +2.02 ps; the
detailed route's seven rounds 30,472 down to 5,561 markers; the timing ECO 282 swaps, +3.1 ps setup and -2.9 ps
hold.

``signoff run signoff/pscch_dec_1ghz.toml -v -j 14 --only`` with every check but frozen read, in 15 minutes::

  SIGNOFF PARTIAL pscch_dec_1ghz (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical, record;
  not applicable: antenna, rebuilt, levels, faults; not run: frozen

No check failed, and the figures of the bda31d9 run above came out the same where this run reports them (setup
+3.106 ps, hold -3.126 ps at FF, 5,552 router markers, 390 deck markers, 123 shorts, 63,745 cells, 51.443%,
52.286 mW, 1.9924%). 32 of the 36 slack items and 11 of the 13 electrical items passed (capacitance at most
15.31 fF against 23.04). The items open were exactly the rows' items::

  fail hold/func/TT:   -0.00049 ns,  low_select[13]_reg/QN to g_llr_pointer[7].value[0]_reg/SI, 1 endpoint
  fail hold/func/FF:   -0.003126 ns, the same path
  fail hold/shift/TT:  -0.00049 ns,  the same path
  fail hold/shift/FF:  -0.003126 ns, the same path
  fail slew/func/SS:   2 pins over, cell_5484/A 0.3284 ns, cell_6156/A1 0.3263 ns (at most 0.32)
  fail slew/shift/SS:  2 pins over, the same pins

That run still had the slew row keyed ``slew/*/*``. With the row keyed ``slew/*/SS``, ``--only slack,electrical
-v`` on the same database read the same six items open and nothing failed or stale.

The same rows on the routed database before the timing ECO (``-D odb_stage=8_fix --only slack,electrical``) read
SIGNOFF FAIL: setup/func/SS at -32.0 ps (96 endpoints) and slew at TT in both modes (2 pins) failed with no row
over them, and the ``hold/*/TT`` row was named stale, since nothing fails under it there. So a miss beside the scan
hop and the two slews fails the grade's run.

Whole sign-off run (2026-12-27, the same machine and build folder). Release 1.1's routing ECO, timing ECO and
final stage were rebuilt on their 14 threads on the tree of f62eca1 (``make fix final``, 02:28 to 04:42), and its
8_fix.odb, 8_fix.spef (without its ``*DATE`` line), 8_eco.odb and 9_final.odb equal the release run's digests in
flow/release_digests.txt. ``make 1ghz-stitch`` then ran the grade's stitch stage again from that final database,
the one the make file names: the stage's stamp changed and the stage ran, and its database came out byte for byte
the one stitched from release 1.1's stitched database (md5 4cf3fbbd...), with the same chains file. So the pins
agree, and the grade's later databases, built on the first stitch, stand as they are: each stage's stamp holds
its inputs' content, which did not change.
``signoff run signoff/pscch_dec_1ghz.toml -v -j 14`` then ran every check on the tree of d485e3e (f62eca1 and a
README row), in 20 minutes::

  SIGNOFF OPEN pscch_dec_1ghz (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical, record;
  not applicable: antenna, rebuilt, levels, faults

frozen passed 4 of 4 items. No check failed. The items open were the six above, and routing, drc, lvs and record
as whole checks under their rows; the figures listed above came out the same.

What limits the grade
---------------------

Attempts 1 to 3 failed at global route on the register file's loop: the select registers, the read crossbar,
the leaf logic and the write of the lower stages in one cycle. Skew was part of it (the ``low_source`` selects
were clocked 80 ps late against the registers they feed), and the rest was wire that the placement estimate did
not see: high-fanout select and crossbar nets whose drivers the legalizer had put outside the regions, routed on
the two high-resistance layers. The early tap and the resistance-aware route take those away without touching
the RTL, the global-route repair converges once its hold buffers no longer land on the setup paths, and after
detailed routing the timing ECO's threshold swaps bring setup to +3.1 ps. What limits attempt 4 is now
routability: the markers gather where the four decoder regions meet and the loop's wires cross.

Not done or not checked
-----------------------

* Attempt 4's route is not clean, and the routing ECO's second route was not run on it (it stops on a port
  among the slow pins; its script is the release's and stays as it is).
* A trial that cut the global router's capacity by half on M2 to M5 over the marker window (build/1ghz/dev11)
  could not remove the overflow in 30 rounds and went on to take the clock nets' rules off; it was stopped. The
  window's demand, not only its capacity, has to come down: the next step is the placement where the regions meet
  beside the east bank.
* The cause of the markers is not settled, but the window carries more routing than release 1.1's did. Guide
  area over the window from the global routes written by write_guides (build/1ghz/probe): release 1.1's 8_grt.odb
  38,373 um2, attempt 4's 49,789 um2 (+30%; M2 and M3 the same, M4 +38%, M5 +53%, M6 +92%, M7 5.7 times), where
  the whole die's grows by 12%. On attempt 4's clock-tree database before repair, -resistance_aware accounts for
  3.7% of it (46,107 um2 without, 47,791 with), so most of the growth comes with the grade's netlist and
  placement, where the regions meet beside the east bank's pins. That placement is the next thing to change.
* The hold miss and the two slews need cells (a delay cell, two buffers), which only a routing ECO can add.
* The RTL lever of the plan (one more cycle in the survivor loop, which takes 7 of its 8) was not started.
* Attempts 1 to 3 were not routed in detail.
* The early tap's lead (120 ps) and the hold margin at global route (2 ps) were each set from one trial, not
  from a sweep.
