Repair margins at global route, seven router rounds and a swap-only ECO
=======================================================================

The flow was rebuilt from an empty build folder at f775f45 and 40e5f8f (synthesis and placement as in
40c70c3 and 8640252). Placement on eight threads, the clock trees, global routing on thirteen threads and
detailed routing on fourteen::

    make place NUM_THREADS=8                          9 min, WNS +0.2 ps, 57,190 cells
    make global-route NUM_THREADS=13                  clock tree 13 min, global route 14 min
    make route NUM_THREADS=14                         83 min, peak 31.3 GB

Why the route is judged in one pass
-----------------------------------

OpenROAD's detailed router routes every net again from its guides on each call. On the kit's gcd example
(routed by the stock flow, then 19 hold buffers inserted, the fillers taken out and put back, and
``detailed_route`` run again) track assignment laid 1,513 vertical wires against 1,464 in the first route
and the first round ended at 39 markers against 63: the whole design was routed again. The ECO of the
40c70c3 route (runs/2026-12-23-second-route.rst) did the same at full size. A second route costs as much as
the first, so the route stage now runs seven rounds and the ECO stage changes no wire.

Global route with margins
-------------------------

The 40c70c3 route read +0.4 ps setup and +5.0 ps hold at global route and -110.3 ps and -10.2 ps once
extracted. Global-route repair now aims at +25 ps setup and +15 ps hold:

=====================  ==========  ========  =========  ==================
step                   WNS clk     hold      overflow   cells
=====================  ==========  ========  =========  ==================
clock tree             -1.4 ps     +4.6 ps   --         1,613 clock and 2,267 hold buffers
global route           -123.0 ps   -15.1 ps  0          584,530 um of wire
after repair round 1   -11.2 ps    +13.5 ps  0          63,962
after repair round 2   +25.4 ps    +14.9 ps  0          63,968
=====================  ==========  ========  =========  ==================

The first round resized 542 cells (461 of them threshold swaps) and added 25 buffers for setup, and found
2,812 endpoints under the 15 ps hold margin but inserted 13 hold buffers (RSZ-0064, not all repaired within
the margin).

Detailed route
--------------

=============  ==================  ==================
round          40c70c3, 3 rounds   this run, 7 rounds
=============  ==================  ==================
0              23 min, 23,036      15 min, 24,149
1              36 min, 5,259       22 min, 6,233
2              23 min, 3,984       17 min, 4,855
3              --                  11 min, 1,304
4              --                  6 min, 901
5              --                  4 min, 699
6              --                  4 min, 587
=============  ==================  ==================

Of the 587 markers, 258 are M2 to M4 end-of-line keep-outs, 159 shorts, 62 end-of-line spacing, 55 metal
spacing and 51 cut spacing. Counted in 30 um bins, 584 lie at x = 210 to 240 um, y = 30 to 90 um, where
the sort's strip narrows beside bank 1's pin edge; the route is clean elsewhere. No antenna violation.

Extracted, the route reads -87.8 ps setup (109 endpoints, TNS -4.02 ns, worst into the sort's
``stage_keys``) and -7.2 ps hold. The step from global route to extraction is again about 113 ps of setup
and 22 ps of hold, so the margins carried through but did not cover it.

ECO by threshold-voltage swaps
------------------------------

The kit's LEF views of the LVT, RVT and SLVT cells differ only in the implant layers (compared on all 212
cells), so a swap between twins keeps every pin and wire. ``flow/eco.tcl`` now swaps slow SRAM clock leaf
drivers to SLVT, takes every cell of the worst path into each failing setup endpoint to SLVT where hold at
its outputs keeps 5 ps, and slows one cell a pass on short paths for hold, each pass judged after a full
timing update on the extracted parasitics.

* The resizer's own threshold move (``repair_timing -sequence vt_swap``) met setup on the clock-tree database
  (-22.0 to +0.1 ps with 27 swaps, 40 ps of added uncertainty), but on the routed database it stopped with
  signal 11 in the global router's callback on its first swap. The swaps are now made directly.
* A first direct version walked each path from the wrong end (a path lists its pins from the endpoint back)
  and stopped at once on the clock source: 0 swaps.
* With the paths read from the endpoint back and up to ten passes (``make eco NUM_THREADS=14``, 436fe36):
  setup -87.8 to +2.6 ps in nine passes (317 swaps to SLVT, none undone), hold -7.2 to -1.9 ps from the
  five SRAM clock leaf drivers' swaps and to +2.1 ps by four hold swaps; 326 swaps in all, no cell added or
  moved, SLVT 1,501 of 63,695 core cells (2.4%). One pin read over the slew limit (340.7 ps at SS).

Sign-off run on that ECO
------------------------

``make signoff NUM_THREADS=13 SIGNOFF_ARGS=--record`` (the tree of 436fe36):

    SIGNOFF FAIL pscch_dec (not signed off): 21 passed; failed: rtl, slack, clocks; open: routing, drc, lvs,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``slack``, ``clocks`` and ``rtl`` failed only on their pending rows, under which nothing failed any more:
  setup +2.6 ps and hold +2.5 ps over both modes and every corner, every clock item met, and the RTL items
  passed with the register names kept. The rows are removed.
* ``electrical``: 12 pins over the 320 ps slew limit at SS (worst 340.6 ps, u_front_end.u_re_ingress.cell_2303/A1)
  and one at FF (323.0 ps, a configuration register's scan enable), in both modes.
* ``routing``: 33,695 markers in 35 rule classes from the sign-off command's own check (the router's own
  count was 587), spread over the die; 148 shorts, 842 M2 and 4,795 M3 corner-spacing markers among them.
* ``drc``: 22,722 markers beyond a stock block's in 8 rules, on the 76 of 378 windows that the deck ran on.
  20,476 are M2 enclosure of V1 (V1.M2.EN.2), spread over the die at up to 431 in a 10 um bin; the spacing
  classes (M2.S.6 379, M3.S.6 1,826, M4.S.2 18, V4 5, V5 2) gather most in the sort's foot at x = 210 to
  220 um, y = 50 to 90 um. Five database wires on M2 are missing from the GDS.
* ``lvs``: 43 shorts, all in the sort's foot, and the same 5 missing wires; no open.

The ECO's own extraction read one pin over the slew limit where the sign-off read twelve, so the next ECO
swaps the drivers of every pin over 90% of the limit (22 drivers on this database).

Slew swaps and the second sign-off run
--------------------------------------

The ECO stage of 4206f7c adds a slew pass: with the design's transition limit held at 288 ps (90% of the
kit's 320 ps) in its session only, 117 pins read over it, and the drivers of all but one took their SLVT twin
(11 drivers; the last, a BUFx24 on a scan-enable branch, is SLVT already). 337 swaps in all; setup +2.6 ps
and hold +2.1 ps in the stage's own extraction, unchanged. Then ``make final views`` and, on twelve cores
beside ``make project-checks``::

    signoff run signoff/pscch_dec.toml -j 12 --record                     18 min
    SIGNOFF OPEN pscch_dec (not signed off): 24 passed; open: routing, drc, lvs, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

====================  =========================================================================
item                  figure
====================  =========================================================================
setup, func           SS +2.6 ps (u_scl.u_leaf.sort_cand_metric[26]_reg to u_scl.u_sort.stage_keys[387]_reg),
                      TT +175.1 ps, FF +248.7 ps
setup, shift          SS +4.37 ns, TT +4.52 ns, FF +4.60 ns
hold, both modes      SS +22.7 ps, TT +11.4 ps, FF +2.5 ps (axil_wdata[22] to u_cfg_regs.write_data[22]_reg)
clocks                clock-pin slew at TT 33.7 ps, port skew 41.0 ps of 55.6 ps at SS
electrical            u_cfg_regs.write_word[4]_reg/SE 320.9 ps at FF, in both modes (limit 320 ps)
routing               33,695 markers in 35 classes, the same as the first run
drc                   22,722 beyond a stock block's, the same as the first run
lvs                   43 shorts, 5 database wires missing from the GDS, no open
power, IR drop        46.92 mW at TT (36.36 mW in the macros); VDD 1.45%, VSS 1.29% (estimates)
size, utilization     57,392 synthesized cells, 63,968 placed; 51.7%
====================  =========================================================================

``make project-checks`` on the same final database: 13 passed, 0 failed. Scan shift through 8 chains (2,402
cycles, 86,235 checks, 0 errors), four-state reset in Icarus (no unknown control output), survivor loop 7
cycles per information bit, utilization 51.4%, keep-out, pin sides, macro orientation, routing layers, SLVT
1,512 of 63,968 cells (2.4%), and the register file's read-through-PE-to-write path +14.2 ps at SS.

What is left
------------

* The sort's foot beside bank 1's pin edge holds 584 of the router's 587 markers, the 43 shorts and most
  spacing faults: it needs more room at that pin edge before the next route.
* The DRC deck's 20,476 V1.M2.EN.2 markers come from stacked vias: in 300 markers drawn at random from the
  run's list and looked up in the GDS with KLayout, every V1 had a V2 straight above it and no M2 wire, only
  the two vias' 28 x 18 nm M2 pads. Their M2 end-cap is exactly 5 nm, and the deck's rule
  (``m2 & v1.sized(5 nm + 2 dbu) - v1``, opened by 2.5 nm) keeps only end-caps wider than that, which a wire
  running on gives. The router does not flag them. A V1 to M3 escape without an M2 segment is what to take
  away next, for example by a VIA12 with a wider M2 end-cap in a run-time copy of the technology LEF, or by
  keeping more M2 free for pin escapes.
* The sign-off routing check's corner-spacing markers on M2 and M3 (842 and 4,795, among them M3 wires
  against the VSS rails) are not reported by the router either; their cause is not found yet.
* The scan-enable branch over the slew limit at FF needs another buffer, which costs a route.

CI rehearsal and repeatability
------------------------------

``.ci/run`` on a fresh clone in another folder (with ``CI=true`` and an empty HOME) failed on one item:
``check utilization: FAIL 49.0%`` of the floorplan check, with the band at 49% to 55%. The clone's placement
covered 48.998% of the core against 49.049% for the placement of this record: the two flows started from
different netlists. Synthesis is not repeatable from run to run: three runs of ``make synth`` on one tree (two
in the same folder) gave three different netlists, with structural differences across the front end, not
only in cell names; the synthesized cell count has read 57,390 to 57,398 across sessions. The figures of this
record come from one such draw. Written out at steps of the synthesis script, two runs were identical up to
``splitnets`` and the register renames and differed after them, in the order of the design's objects only;
ABC then mapped different netlists. d4584a3 sorts the design (``sort``) after the renames: two runs then gave
byte-identical netlists of 57,546 cells in Yosys's count. From that commit on a rebuild repeats, but the
physical figures above come from the unsorted netlist and have not been made again on the sorted one.

The floorplan check held the placement to the band of the final block, although the clock tree, its hold
buffers and global-route repair still had to come (49.0% to 51.4% in this record). Until the clock tree is
built, its lower edge now stands 2.5 points lower (46.5%); the final database is held to 49% to 55% by
check-final as before. On the placement of this record the item reads 49.05% and passes; on a copy with every
fourth standard cell removed it reads 43.04% and fails; on the clock-tree database it takes the full band
(50.60%, pass).

``.ci/run`` on a fresh clone of d4584a3 in another folder: ``ci: 6 passed, 0 failed`` in about 21 minutes;
its synthesis gave the same netlist, byte for byte, as the two sorted runs in the work tree, and its
placement read 49.04% in the floorplan check.
