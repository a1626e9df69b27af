Closing the 1 GHz grade: first attempts
=======================================

The grade's flow (flow/1ghz.mk) was taken from a fresh synthesis of release 1.2's RTL to global routing three
times, each with a different change justified by the run before it, and a fourth time to placement. None meets
1.000 ns at global routing yet. This record gives
the paths, the cause found each time, the fix tried and the figures. Every slack rests on the SRAMs' typical
views and is an estimate. Up to placement the clocks are ideal; from the clock tree on they are propagated.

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

Attempt 4, placed so far: larger regions, with setup repair's buffers joining them
----------------------------------------------------------------------------------

The grade's floorplan now sizes the decoder regions at 0.38 density (flow/1ghz/settings.tcl; the release uses
0.45), which widens the decoder column by 5.5 um to the west and raises the processing elements' region from
40 to 44 um, and the placement stage joins setup repair's buffers to the region they stand in, as in the second
trial (cc1a88e). On the grade's synthesis, 8 threads, through placement (build/1ghz/dev5, scratch copies of
those two files):

* placement reads +1.1 ps and 0 TNS at SS with ideal clocks, 59,867 cells, 8,793.6 um2 of cells, 49.7%, SLVT
  3.9% (2,337); the register file's loops read +26.1 ps (through the leaf) and +26.2 ps (through the
  processing elements);
* setup repair's legalizations moved cells at most 14.2, 3.0 and 0 um (143, 1 and 0 buffers joined), and the
  repair rounds stopped after two with nothing left to gain;
* the picture shows every region filled from its middle (runs/2026-12-25-1ghz-placement-regions.png), and the
  floorplan check passes 9 of 9 (regions abut, no member outside its region).

Its clock tree and global route have not run yet.

What limits the grade
---------------------

Every attempt that reached global routing fails on the same loop: the register file's select registers, the
read crossbar, the leaf logic and the write of the lower stages, in one cycle. Before repair its data path takes about 1,060 ps at SS; the
clock tree's skew is not the cause (at zero skew it reads about -164 ps before repair, and the released tree
helped it by 17 ps). After repair almost every cell on the worst path is SLVT, so threshold swaps are spent
there, and what is left is wire: the selects fan out over the register file's 43 x 93 um region, and the
repair buffers that should shorten those wires were legalized out of it, which attempt 4 addresses.

Not done or not checked
-----------------------

* No attempt was routed in detail, since none came near timing at global route.
* Attempt 4 has not been taken past placement.
* Global-route repair does not converge at 1 GHz: in both attempts that reached it, its rounds cut TNS but left
  the worst path as bad as before repair once the repaired nets were routed again.
* The RTL lever of the plan (one more cycle in the survivor loop, which takes 7 of its 8) was not started: the
  register file's read-through-leaf path is the one that it would split, and the implementation levers above
  are not exhausted.
