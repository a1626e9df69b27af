Closure of routing, DRC, LVS and the scan-enable slew; hand-off views
=====================================================================

The 4206f7c sign-off run (runs/2026-12-24-swap-eco.rst) left routing, drc, lvs and electrical open. This
record covers where the sign-off routing markers come from, the changes that followed (ECO stage, floorplan,
scan-enable tree, stage stamps, views, clock check) and the release run that rebuilt everything from an
empty build folder.

Where the routing markers appear
--------------------------------

The sign-off routing check was run alone on each stage's database of the 4206f7c build, selected by the
``odb_stage`` variable of signoff/pscch_dec.toml::

    signoff run signoff/pscch_dec.toml --only routing -D odb_stage=8_route --out build/c1/8_route
    signoff run signoff/pscch_dec.toml --only routing -D odb_stage=8_eco --out build/c1/8_eco
    signoff run signoff/pscch_dec.toml --only routing -D odb_stage=9_final --out build/c1/9_final

=============  =======================  ==============================================================
database       markers                  largest classes
=============  =======================  ==============================================================
8_route        587                      the router's own 587, 584 of them in the sort's foot
8_eco          33,547                   25,765 minimum area, 7,189 corner spacing
9_final        33,547                   the same as 8_eco
=============  =======================  ==============================================================

The command's note on the ECO and final databases reads ``no wire has a patch: extract_parasitics drops
them``. The ECO stage extracted parasitics in the session that then wrote 8_eco.odb, and
``extract_parasitics`` removes the router's patch wires (the small M2 and M3 pieces that the router adds to
meet minimum area and end-cap rules). The swaps themselves change no wire.

Fix: the extraction now runs in a session of its own (``ECO_STEP=extract``), which writes 8_eco.spef and
no database; the ECO session reads the routed database and that SPEF (a8d6ffa). The ECO of the same 4206f7c
route, run again with the split stage, made the same 337 swaps with setup +2.58 ps and hold +2.08 ps, and the
routing check on its final database counted 587 markers, the router's own.

V1.M2.EN.2 and the wires missing from the GDS
---------------------------------------------

The M2 layer of the kit's technology LEF has a minimum area of 0.000666 um2, larger than the 28 x 18 nm pad
(504 nm2) that a V1 stacked under V2 leaves on M2. The router therefore draws a patch on M2 at each such
stack, and the patch is what carries M2 beyond the via by the 5 nm end-cap that the deck's V1.M2.EN.2 rule
asks for. With the patches dropped by the extraction, every stack broke the rule (20,476 markers on the 76
windows that the deck ran). On the split-stage ECO database, the deck's first 26 windows of 378 (the run was
stopped there for time) gave 2 to 4 V1.M2.EN.2 markers a window against 289 to 520 before. No router option,
technology file or post-route step was changed; the cause was the ECO stage's database.

The five M2 wires missing from the GDS had the same cause: each ended in a tail that only the dropped patch
had extended. With the patches kept, the sign-off LVS on the split-stage final database passed the GDS
against database wire comparison (6 of its 7 items); the shorts in the sort's foot stayed (45).

The sort's foot beside bank 1
-----------------------------

Bank 1 stood at the column's east edge, and the sort's strip narrowed to 7.1 um beside the bank's 8 um pin
strip, where the leaf's candidate buses and the bank's write data meet. The floorplan (2111c5e) now places
bank 1 against the core's east edge, keeps the sort's strip at one width (12.47 um, room for 0.25 of its
cells' area, against 0.3 before) and steps it west of the bank's pin strip, and extends the register file's
region and the processing region to follow. The register file's region now holds 4,327 um2 for 1,880 um2 of
cells (3,628 um2 before).

Judged at global route on each clock-tree database (one global route without rounds against overflow,
``-allow_congestion``; the sorted netlist of d4584a3 for the new floorplan, the earlier netlist for the
old):

==========================  ==============  ==============
global route                old floorplan   new floorplan
==========================  ==============  ==============
overflow, no rounds         6,797           6,203
overflow after 3 rounds     0               0
sort's foot, x 205-240 um   36              55
worst 10 um bin             2,383 (x 160)   2,655 (x 160)
==========================  ==============  ==============

The overflow of both is mostly in one column of bins at x = 160 to 170 um, y = 50 to 100 um, which the
rounds clear. The global router does not see the pin access that limited the detailed router in the foot,
so its figures in the foot did not decide the change; the width of the strip did. A short detailed route
of three rounds was not run before the release run, for time; the release run's full route judged it. Its
first three rounds read 24,289, 5,444 and 5,023 markers against 24,149, 6,233 and 4,855, and its seventh 13
against 587, none of them in the foot (Release run, below).

Scan-enable tree
----------------

The 4206f7c sign-off read ``u_cfg_regs.write_word[4]_reg/SE`` at 320.9 ps at FF, behind a scan-enable branch
that repair had buffered late. Placement now builds the scan-enable tree itself (9018b0c): leaves of BUFx8
drive at most 32 enable pins within 40 um (width plus height), BUFx12 trunks at most 8 buffers within 80 um,
and one BUFx12 port buffer; the tree is dont_touch, so no later repair adds to it. A trial on the previous
floorplan built 516 leaves and 613 buffers in all (eight levels), and placement's electrical report listed
no violator.

Stage stamps
------------

Each stage now depends on a stamp of the MD5 sums of its input files and the settings it reads; the stamp
is rewritten only when that content changes. In a clone with the stamped makefiles (as committed in 3220a33
but for the temporary file name of the sum): ``make scan`` from empty, then
``make scan`` again (0.4 s, no stage run), then ``touch`` on every script (no stage run), then a comment
added to flow/pdn.tcl (pdn ran again; its database came out byte for byte the same, so the scan stage did
not). CI's placed-design checks no longer ask ``make --question`` (which runs every stamp and always answers
"out of date"); they start after ``make place`` has passed. After d36defc took the thread count out of the
stamps, ``make scan NUM_THREADS=3`` and then ``make scan NUM_THREADS=8`` in the same clone ran no stage.

Hand-off views and their read-back
----------------------------------

``make views`` now writes the SDC of both modes plain (write_sdc on the final database, which resolves the
port budgets' helper into reference-pin delays), and reads the views back: each mode's SDC alone in sta
(no ``source``, no warning, the same commands when written again, a maximum and a minimum delay on every
port), the LEF against the final database (pins, directions, layers, shapes, size, obstructions, keep-out open
on M1 to M4), both Liberty files against the LEF, and two abstracts side by side timed with each Liberty file
against the specification's budgets. On the 4206f7c final database every check line passed (20), and
``make check-views-bad`` failed the read-back, as it should, on a pin moved to M6, a pin removed and a
Liberty file cut short.

A weakness that the read-back found: each Liberty model's port slacks differ from the block's own by more
than 5 ps at every port (at SS, ``axil_arready`` reads 519.2 ps setup and 446.9 ps hold in the pair against
552.4 ps and 145.3 ps in the block). The pair meets the budgets at both corners, but the cause of the
difference was not found; the models' figures are estimates until it is.

Clock trees
-----------

``make check-clocks`` (3903af3) measures insertion delay and skew over every register clock pin and the
SRAMs, and the crossings between the clocks, one session a corner. On the 4206f7c final database:

==================  ==============================  ==============================
clock               SS min / mean / max (skew)      FF min / mean / max (skew)
==================  ==============================  ==============================
clk, 8,932 pins     283.0 / 338.0 / 383.7 (100.7)   165.0 / 196.1 / 225.9 (60.9)
cfg_clk, 646 pins   311.2 / 324.3 / 357.4 (46.2)    177.1 / 187.3 / 215.2 (38.1)
SRAMs, 6 pins       224.4 / 271.7 / 310.4 (86.0)    149.4 / 161.0 / 178.9 (29.4)
==================  ==============================  ==============================

The check fails on a missing SPEF, on a SPEF of another database (2,068 warnings) and on a database
without a clock tree.

SRAM simulation models
----------------------

The two SRAM simulation models in sim/ repeated one body; they now instantiate one shared model
(sim/fakeram_array.v, a4b9b8f). These are simulation models of the kit's macros, not the design's RTL,
which stays frozen. The bench passed 15 of 15 with the shared model, and a 20,000-cycle comparison of the
old and new models gave no mismatch.

Release run
-----------

From a clean clone of 3903af3 with an empty build folder, on fourteen cores::

    make signoff NUM_THREADS=14 SIGNOFF_ARGS=--record          3 h 29 min, exit 2 (the sign-off verdict)

=======================  ========  ==================================================================
stage                    minutes   result
=======================  ========  ==================================================================
synthesis                1         57,540 cells; netlist byte for byte that of the work tree (MD5
                                   badc4650...), so every figure below is of the repeatable synthesis
floorplan, grid, scan    2         sort strip 12.47 um wide; register file region 4,327 um2 for 1,880
placement                12        scan-enable tree of 616 buffers; WNS +0.3 ps after repair
scan stitch              1         8 chains of 1,196 to 1,197 flops
clock trees              9         -3.2 ps setup, +2.3 ps hold after repair
global route             22        0 overflow; -64.7 ps setup, -20.0 ps hold; after two repair rounds
                                   +17.4 ps setup and +15.0 ps hold
detailed route           88        7 rounds: 24,289 / 5,444 / 5,023 / 617 / 285 / 104 / 13 markers
                                   (the previous route: 24,149 / 6,233 / 4,855 / 1,304 / 901 / 699 /
                                   587); peak 32.1 GB
extraction, ECO          5         -27.7 ps to +3.3 ps setup with 218 swaps to SLVT, 2 hold swaps,
                                   15 slew swaps; 241 swaps, no wire changed
final stage              2
views and read-back      5         20 check lines passed
sign-off command         16        SIGNOFF FAIL, see below
project checks           47        17 passed, 0 failed (slowed by a mistaken rebuild beside them,
                                   see below)
=======================  ========  ==================================================================

``SIGNOFF FAIL pscch_dec (not signed off): 23 passed; failed: drc; open: routing, lvs, electrical; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``

* ``drc`` failed only on its pending row: ``nothing fails under the pending row pscch_dec:drc: remove the
  row``. 0 markers beyond a stock block's on the 76 of 378 windows that the deck ran (38,595 in the 17
  rules that stock blocks break too). The row is removed. ``lock`` reads not applicable in a clone,
  where the locked copy is not beside the checkout.
* ``routing``: the router's 13 markers, all M2, at four spots at x = 203 to 209 um, y = 43 to 62 um in the
  register file's region: 9 end-of-line keep-out, 2 end-of-line spacing, 1 spacing, 1 short (net5071 to
  net5077). The sort's foot has none.
* ``lvs``: that one short; no open, and every database wire is in the GDS.
* ``electrical``: 20 pins over 320 ps at FF (13 at SS, 8 at TT), worst
  ``u_scl.u_pe_array.cell_9406/A1`` at 335.4 ps. 13 are loads of net4111 (50 loads at x = 195 to 213 um),
  whose driver, the placement repair buffer ``place4115`` (BUFx5, SLVT), stands at the east edge at x =
  235.7 um; 6 are on one net in ``u_scl.u_leaf`` at up to 322.3 ps. No scan-enable pin is among them.
* ``slack``: setup +3.3 ps at SS, +224.9 ps at TT, +281.9 ps at FF in func; shift +4.36 ns; hold SS +3.4 ps,
  TT +3.3 ps, FF +2.3 ps in both modes. ``clocks``: port register skew 33.2 ps of 55.6 ps (clk, SS), 14.2 ps
  of 111.1 ps (cfg_clk); clock-pin slew at TT 43.1 ps.
* ``power`` 47.0 mW at the workload at TT, 36.4 mW of it in the macros; ``ir`` VDD 1.45%, VSS 1.33%
  (estimates).
* ``placement`` 64,585 cells, 51.8%; ``goals`` die 36,450 um2, aspect 2.0.

``make project-checks``: scan shift through 8 chains (2,402 cycles, 86,235 checks, 0 errors), four-state
reset (no unknown control output), survivor loop 7 cycles per information bit, utilization 51.5%, keep-out,
pin sides, macros, routing layers, SLVT 1,066 of 64,585 cells (1.7%), register file path +4.5 ps at SS, and
the clock trees:

==================  ==============================  ==============================
clock               SS min / mean / max (skew)      FF min / mean / max (skew)
==================  ==============================  ==============================
clk, 8,931 pins     282.6 / 343.3 / 391.9 (109.3)   169.9 / 206.2 / 237.8 (67.9)
cfg_clk, 646 pins   334.5 / 360.2 / 377.3 (42.8)    198.7 / 215.2 / 226.0 (27.3)
SRAMs, 6 pins       213.9 / 269.4 / 300.0 (86.1)    155.6 / 168.7 / 181.6 (26.0)
==================  ==============================  ==============================

The mean insertion delay of ``cfg_clk`` stands 16.9 ps above that of ``clk`` at SS and 9.1 ps at FF. The
crossing paths see launch minus capture from -58.2 to +54.2 ps (clk to cfg_clk) and +2.4 to +96.6 ps
(cfg_clk to clk) at SS; their worst slacks are +30.7 ps setup (cfg_clk to clk, SS) and +10.0 ps hold
(clk to cfg_clk, FF).

A mistake during the project checks: ``make final-image`` at the default eight threads found the stamps
from placement on changed, since they held the thread count, and placed, stitched and began the clock tree
again in the release build folder while the project checks ran (it was stopped at the clock tree). The
final database, the views and the sign-off run's outputs were written before and were not touched; the scan
shift simulation read the chains file before it was rewritten. The stamps no longer hold the thread count
(d36defc). The layout picture was drawn from the release's final shapes file directly.


CI time
-------

``scripts/ci.sh`` now runs the function run (``signoff run --only lock,design,bench,coverage,mutants``) beside
the flow, and the placed-design checks together once placement is written. Rehearsals from a clean clone
with an empty HOME (``HOME=/tmp/ci_home CI=true bash .ci/run``):

=====================================  ==========  ==================  ============  ============
tree, threads (function / flow)        .ci/run     flow to placement   function run  verdict
=====================================  ==========  ==================  ============  ============
3903af3, 7 / 8, beside other runs      1,290 s     1,221 s             253 s         6 passed
d36defc, 7 / 8                         1,200 s     1,133 s             228 s         6 passed
d36defc with 3 / 12                    1,367 s     1,294 s             373 s         6 passed
=====================================  ==========  ==================  ============  ============

The shares stay at 7 and 8: more threads for the flow made placement slower, not faster. At 1,200 s the
target of under 20 minutes is not met; placement on eight threads sets the time.
