First whole sign-off run
========================

The first whole run of the sign-off command, on the routed database of bcf78d5 after three rounds of detailed
routing (24,684 router markers left) and no ECO repair. The SRAMs have typical views only, so every slack,
power and IR figure below is an estimate::

    make route NUM_THREADS=14 PIN="taskset -c 0-13"           2 h 42 min
    make final NUM_THREADS=14 ECO_REPAIR=0                     6 min
    signoff run signoff/pscch_dec.toml --record -j 13          25 min (signoff 1.6d)
    make views NUM_THREADS=2; make project-checks              beside it

Verdict::

    SIGNOFF FAIL pscch_dec (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing check stands in signoff/pending with its figure; a second run of clocks, electrical and slack
with those rows read them as OPEN.

Passed: lock, design, bench (15 of 15), coverage (lines and branches 100%), mutants (30 of 30, 19 of 20 in
control; survivor 104), gatesim (22 of 22: the bench on the synthesized and the final netlist), size, equiv,
structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions,
goals.

Slack per mode and corner (ns)
------------------------------

=====  ======  ========  ========
mode   corner  setup     hold
=====  ======  ========  ========
func   SS      -0.1388   +0.0028
func   TT      +0.0649   -0.0047
func   FF      +0.1246   -0.0197
shift  SS      +4.3207   +0.0028
shift  TT      +4.5046   -0.0047
shift  FF      +4.5686   -0.0197
=====  ======  ========  ========

Setup misses at SS on 361 of 20,248 endpoints (9.716 ns in all). Hold misses at FF on 100 endpoints
(0.761 ns in all), the worst into the channel-LLR SRAM's write data; at TT on 7. The worst setup path runs
from the sort's select registers into the register file, through two buffers with fanouts of 27 and 25::

    u_scl.u_sort.cell_3114/CLK (SDFHx1_ASAP7_75t_L)                 0.4183
    u_scl.u_sort.cell_3114/QN                          1.59 fF      0.4866
    u_scl.u_sort.cell_2979/Y (INVx1_ASAP7_75t_R)                     0.5252
    place4215/Y (BUFx5_ASAP7_75t_R)          fanout 27  68.49 fF      0.6058
    u_scl.u_regfile.cell_9636/Y (NAND2x1_ASAP7_75t_R)   slew 260 ps  0.8946
    place3502/Y (BUFx5_ASAP7_75t_R)          fanout 25  34.97 fF      1.0172
    ... NOR2x1, OR4x1, AO32x1, NOR2x1, AND3x1
    u_scl.u_regfile.cell_18472/D (SDFHx1_ASAP7_75t_L)                1.5791  required 1.4403, slack -0.1388

This is the path that the plan's known risk names (the read crossbar fans every path's storage out to eight
consumers). It is the report that justifies the RTL step held back at freeze: copies of the sort's select
registers near their consumers, or a pre-decoded select.

Other figures
-------------

- Power 47.28 mW at the workload (107.2 us): internal 22.02, switching 3.42, leakage 0.84, clock 4.07,
  sequential 5.07, combinational 1.78, macros 36.37 mW (the macros' figure rests on the specification's
  4 and 3 mW per macro and the typical views). Energy 5,069 nJ.
- Static IR drop: VDD 1.82% (12.8 mV), VSS 1.32% (9.2 mV), limit 3%, both worst at the chan_est SRAM clock
  leaf buffer at (83.5, 133.6) um, fed over the 13 M9 pin shapes of each rail.
- Clocks: insertion 0.402 ns at SS, skew 121.6 ps, port skew 64.8 ps (within the limits); clock-pin slew at TT
  92.7 ps on u_cfg_regs.cell_3440/CLK, 10 of 9,576 pins over 60 ps.
- Electrical: 458 pins over the 320 ps slew limit at SS (worst 572 ps), one output at 23.33 fF of 23.04 fF.
- Routing: 61,862 router violations by the sign-off count, 565,098 um of wire, 751,844 vias.
- DRC: 24,335 markers beyond a stock block's on 76 of 378 windows, and 42,522 in 19 rules that stock blocks
  break too; 15 database wires missing from the GDS.
- LVS: 354 shorts, no open, all 273 ports labelled.
- Area: die 270.0 x 135.0 um (36,450 um2), core 35,580 um2, 61,449 placed cells, 9,186.8 um2 of cells and
  8,881.7 um2 of macros, utilization 51.0% (the sign-off count) or 50.8% (``check-final``, fill, decap and
  taps left out); synthesized 57,390 cells.
- Bench: 8,419 cycles a three-pass candidate, 2,919 a pass.

The project's own checks (``make project-checks``, on the same database and the views): 12 passed, 1 failed.
Scan shift through all 8 chains (2,402 cycles, 86,214 checks, 0 errors), 141 clock gates with SE on
``scan_en``, four-state reset on the netlist (128 samples) and the RTL (868 samples) with no unknown control
output, survivor loop 7 cycles per information bit (target 8), utilization 50.8%, keep-out clean, pin sides,
macro orientation, routing layers (nothing above M7 but supply), SLVT 1,465 of 61,449 cells (2.4%); the
register file's read-through-PE-to-write path failed at -48.3 ps at SS (u_scl.u_regfile.cell_18412 to
cell_18854, extracted parasitics).

The views (``make views``): Liberty at SS and FF and the TT report, one corner a session. Worst setup at SS
-138.8 ps, hold at FF -20.1 ps, register clock arrival 356.5 ps mean at SS (311.9 to 433.4), and the worst
clock-pin slew on the RE buffer rebuf_a's SRAM clock pin: 116.5 ps at SS, 110.5 at TT, 107.2 at FF, its leaf
buffer 66 um away, since the 15 um channel between the RE buffers has no row.
