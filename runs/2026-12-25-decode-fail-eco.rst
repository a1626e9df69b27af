Release 1.2: the DECODE_FAIL interrupt as a functional ECO
==========================================================

Release 1.2 adds IRQ_STATUS[1] and IRQ_ENABLE[1], DECODE_FAIL, set when a result is taken with ``res_crc_ok`` 0
after one to three passes. It is made as an ECO on release 1.1's final database (build/flow/9_final.odb of
c6558ba, built again by ``make``), with the RTL, bench and model changes as patches in eco/ applied to a copy
under build/eco/src. Every ECO stage writes to build/eco/flow (flow/eco.mk).

The figures here come from a development build folder, which holds release 1.1's stages as the
release run of c6558ba built them (the content stamps kept every stage) and built the ECO's stages on the
commits named below. Release 1.2 was signed off by the run of 54e94dc ("Sign-off of 54e94dc"); the first
build of the ECO, on dbc75e1, failed sign-off ("Sign-off of dbc75e1").

ECO synthesis
-------------

Release 1.1's synthesis script maps each module on its own and flattens afterwards, but Yosys numbers its
internal objects with one counter for the whole design and the script sorts them by name ahead of ABC, so a
change in one module moves the mapping of modules mapped after it. Synthesized alone, the patched RTL gave
cones that differ in structure at 2,472 of 11,180 compare points, and the sign-off command's SAT sweep left three
CRC syndrome registers of ``u_path_state`` undecided (1,127 s; the run of dbc75e1 below).

``flow/eco_synth.tcl`` (``make eco-synth``) runs ``flow/synth.tcl`` itself, split at its ``flatten`` command,
and writes the mapped modules between the two parts: on release 1.1's RTL, whose flat netlist equals release
1.1's byte for byte (``cmp`` in the make rule), and on the patched copy. ``flow/eco_hybrid.py`` then takes the
modules of the two changed source files (``cfg_regs`` and the top level) from the patched mapping and the other
170 modules and the Liberty black boxes from release 1.1's, and the second part of the script flattens the
result. That netlist is the ECO's files.synth; ``flow/eco_diff.py --expect-equal`` proves it equal to the flat
synthesis of the patched RTL before the comparison with release 1.1 reads it:

::

    Compare points: 11184 in the old netlist, 11184 in the new one
      equal by structure 8834, equal by SAT 2350, different by SAT 0, undecided 0
    eco_diff: 0 points differ or are new, 0 cells added, 48.4 s

With it, ``signoff run signoff/pscch_dec_eco.toml --only equiv`` on the database of dbc75e1 passed in 38 s.

Netlist comparison
------------------

``flow/eco_diff.py`` cuts both netlists at flops, ports, ties, macro outputs and clock gates, expands the cells
from their Liberty functions into one structurally hashed AIG, and sends the open points to one ABC SAT sweep
and, for what stays open, to ABC ``iprove``. A cone stops at the first net proven equal to the output of a cell
that the database still holds. Against the ECO synthesis, 11,058 points are equal by structure and 120 (in
``cfg_regs`` and the top level) by SAT; the cones, their cells and leaves are the same, file for file, as
against the patched RTL's flat synthesis, which the database of dbc75e1 was built from:

::

    Compare points: 11180 in the old netlist, 11184 in the new one
      register       9577 checked, 1 differs, 4 new
      port            119 checked, 1 differs, 0 new
      macro_pin      1206 checked, 0 differs, 0 new
      gate_enable     282 checked, 0 differs, 0 new
      equal by structure 11058, equal by SAT 120, different by SAT 2, undecided 0

=====================================  ===========  ==================
point                                  cone cells   after reuse
=====================================  ===========  ==================
port ``irq``                           5            2
``u_cfg_regs.axil_rdata[1]_reg``       98           13
``decode_fail_pulse_reg`` (new)        13           5
``decode_fail_stretch_reg`` (new)      11           3
``u_cfg_regs.decode_fail_enable_reg``  82           6
``u_cfg_regs.decode_fail_status_reg``  86           7
=====================================  ===========  ==================

The union is 32 combinational cells and the four new flops; the cones read 30 nets of database cells, 7 flop
outputs and the ``res_ready`` port. The comparison takes 22 s. ``make eco-diff-check`` shows it failing on a
garbled line, an unknown cell, a changed clock and a missing flop, and finding a gate changed in an unrelated
module; ``--expect-equal`` failing on a pair that differs; ``flow/eco_hybrid.py`` taking the right modules and
failing on a changed port, an unknown module and an unended module; and ``flow/eco_synth.tcl`` stopping on a
script without ``flatten`` (20 of 20 checks).

Apply stage
-----------

``flow/eco_apply.tcl`` (stage 2_apply) brings the cones into the database, moves the D pin of
``axil_rdata[1]_reg`` and the driver behind ``irq``'s port buffer to them, and removes the 8 gates left without
a load (``place2726``, ``place4994`` and six ``u_cfg_regs`` cells). A cone leaf on a port takes the output of
the port's buffer (since 40ea620; on dbc75e1 the event gates read the ``res_ready`` net itself, and the
sign-off command's ``port_buffers`` item failed). Each new cell takes the place of a run of
fill cells on a row within 30 um of the mean of its neighbours, and the rest of the run is filled with
single-site fillers (67 fill cells out, 93 in), so no other cell moves. The new flops sit on the leaf of the
nearest ungated flop of their own clock and join chain 3 between two ungated flops of that clock:

::

    decode_fail_pulse_reg on clock leaf clknet_leaf_136_clk_regs (clk, beside u_scl.u_ctrl.sums_pre_word\[3\]_reg)
    decode_fail_stretch_reg on clock leaf clknet_leaf_136_clk_regs (clk, beside u_scl.u_regfile.sums_read_word\[3\]_reg)
    u_cfg_regs.decode_fail_enable_reg on clock leaf net5680 (cfg_clk, beside u_cfg_regs.frame_error_enable_reg)
    u_cfg_regs.decode_fail_status_reg on clock leaf net5680 (cfg_clk, beside u_cfg_regs.frame_error_enable_reg)

The first attempt took the nearest chain place of the right clock, and two of its hops started or ended at a
flop behind a clock gate. OpenROAD's timer found no path through those scan inputs at all (slack INF in both
the functional session with ``scan_en`` at 1 and a shift-mode session), so the hold step could not judge them,
and the stage now keeps new flops between ungated flops.

The hold step reads the release's extraction and estimates the new nets. On the stage of 54e94dc every new
endpoint met the 15 ps margin in both modes, so no delay cell went in (on dbc75e1, without the port buffer's
delay, ``decode_fail_stretch_reg/D`` read 1.3 ps and ``decode_fail_pulse_reg/D`` 13.1 ps, and two delay cells
were added):

::

    hold func pass 1: decode_fail_pulse_reg/D 26.9 ps
    hold func pass 1: decode_fail_stretch_reg/D 15.1 ps
    hold func pass 1: u_cfg_regs.decode_fail_enable_reg/D 57.5 ps
    hold func pass 1: u_cfg_regs.decode_fail_status_reg/D 37.2 ps
    hold func pass 1: u_cfg_regs.axil_rdata\[1\]_reg/D 49.6 ps
    hold shift pass 1: decode_fail_pulse_reg/SI 15.0 ps
    hold shift pass 1: u_cfg_regs.decode_fail_status_reg/SI 64.6 ps

Cells added: 36 (32 cone cells, 4 scan flops), no lockup latch, since every new flop is in its own clock's
segment; 57 fill cells out. Chain 3 grows by four flops to 1,201; the others stay at 1,196 and 1,197.

Routing
-------

A trial of an incremental route (scripts/route_trial.tcl on release 1.1's final database, the wires of six
nets removed, 7 threads) took all 297,473 vertical wires through track assignment again, ended its first round
after 22 minutes with 896 markers and 27.6 GB, and stopped in its second round with

::

    [ERROR DRT-1231] Pin u_scl.u_sort.stage_keys\[390\]_reg/SE does not have access point

on a flop far from the removed nets (32 minutes, 28.7 GB in all). A second trial, on 133015a with 12 threads,
also removed the wires of that pin's net (``scan_en_tree_0_292_net``, through ``TRIAL_EXTRA_PINS``), seven nets
in all. Its first round took 13.6 minutes and left 927 markers, its second 13.3 minutes and left 899, and its
third stopped with DRT-1231 on another untouched pin, ``u_cfg_regs.cfg_frozen_mask\[395\]_reg/SI`` (31 minutes,
peak 31.7 GB). Each round of the incremental route costs as much as a round of a full one, and the markers
barely fell, so it would not end in a fraction of a full route even if every stop were mended. So the ECO's
route stage
(``flow/eco_route.tcl``) removes every signal wire (65,121 nets) and routes every net from its guides, as the
release's routing ECO does. On the apply stage of 54e94dc, on 12 threads, it reached 0 markers in its twelfth
round after 5,546 s (92 minutes) at a peak of 31.0 GB, much as the release's second route did (24,433 markers
after its first round, 0 after its eleventh):

=====  =======  =====  =====  ====  ====  ====  ===  ===  ===  ===  ===  ===
round  0        1      2      3     4     5     6    7    8    9    10   11
=====  =======  =====  =====  ====  ====  ====  ===  ===  ===  ===  ===  ===
marks  25,039   5,742  4,743  622   288   107   45   31   31   1    1    0
=====  =======  =====  =====  ====  ====  ====  ===  ===  ===  ===  ===  ===

The route of dbc75e1 took 13 rounds and 101 minutes (24,601 markers after the first, 0 after the thirteenth).

Timing ECO
----------

The release's timing ECO (flow/eco.tcl, threshold-voltage swaps only) read the ECO's extracted route at -9.6 ps
setup and +1.3 ps hold and ended at +3.3 ps and +2.2 ps after 19 swaps (16 for setup, 1 for hold, 2 for slew),
with no clock leaf driver swapped (on dbc75e1: -13.7 to +2.5 ps setup, -0.7 to +2.2 ps hold, 33 swaps).

Sign-off of 54e94dc
-------------------

``make signoff NUM_THREADS=11 SIGNOFF_ARGS=--record`` ran on a clean clone of 54e94dc with a copy of the
development build folder. The content stamps found every stage's inputs equal to 54e94dc's, so no stage ran
again; the ECO's stages had been built in the development build: the ECO synthesis and netlist comparison on
75f4039, the apply stage and route on the scripts of 1ac2625 (unchanged since), extraction, timing ECO, final
stage and views on 4cd543c, and the frozen table written on 54e94dc. The run took 49 minutes and exited 0:

::

    SIGNOFF PASS pscch_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    project checks: 17 passed, 0 failed
    SIGNOFF PASS pscch_dec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    project checks: 17 passed, 0 failed

``lock`` is not applicable outside the project folder, and ``record`` wrote its figures (15 rows of
pscch_dec_eco, now in runs/signoff.csv) without comparing them. The frozen check passed every item, every
except name matching a change (8 removed cone cells under placement, 4 flops under the clock tree), and the
goals held: 36 cells added (at most 36), 0 moved; 8 removed, 18 resized (the timing ECO's swaps), 34,002 nets
rerouted. ``equiv`` proved all 9,577 registers, 111 outputs and 1,212 macro inputs equal to the ECO's synthesis.
``rtl`` proved 30,070 of 30,081 compare points equal to the patched RTL and rests 11 CRC syndrome bits of
``u_path_state`` on 64 random runs of 20,000 cycles, as it does for release 1.1 (11 of 30,069).
``electrical`` passed with every port buffered; the worst slew is 308.3 ps at FF (``place4185/A``, limit 320).

ECO figures against release 1.1 (sign-off command; slacks rest on the SRAMs' typical views and are estimates):

====================================  ================================  ================================
figure                                release 1.2, 54e94dc              release 1.1, c6558ba
====================================  ================================  ================================
setup func SS / TT / FF               +3.3 / +196.1 / +264.0 ps         +4.3 / +224.5 / +283.0 ps
setup shift SS / TT / FF              +4.34 / +4.54 / +4.63 ns          +4.36 / +4.56 / +4.63 ns
hold SS / TT / FF, both modes         +3.1 / +3.2 / +2.5 ps             +3.7 / +3.6 / +2.6 ps
routing, DRC, LVS                     0 markers, pass, pass             0 markers, pass, pass
synthesized / placed cells            57,586 / 64,620                   57,540 / 64,592
wire length                           500,738 um                        499,568 um
power at TT (estimate)                47.0 mW                           47.0 mW
IR drop VDD / VSS (estimate)          1.45% / 1.33%                     1.45% / 1.33%
clock pin slew at TT                  43.1 ps                           43.1 ps
====================================  ================================  ================================

``make eco-project-checks`` in the run passed 17 of 17: 8 chains of 1,196 to 1,201 flops and 4 lockup latches,
2,410 shift cycles with 86,327 checks and 0 errors, no unknown control output after reset in the netlist or the
RTL, a survivor loop of 7 cycles, utilization 51.5%, SLVT 1.7% (1,080 of 64,620 cells), the register file path
+3.3 ps at SS (release 1.1: +8.3 ps), clk at SS 344.6 ps mean with 113.4 ps skew and cfg_clk 360.9 ps with 42.9
ps, and the crossings' worst slack +36.8 ps setup (SS) and +10.9 ps hold (FF). The release 1.1 part of the same
run passed 17 of 17 on its own database.

Sign-off of dbc75e1
-------------------

The first build of the ECO was judged on dbc75e1: ``make signoff NUM_THREADS=14 SIGNOFF_ARGS=--record`` on a
clean clone with a copy of the development build folder signed release 1.1 off again (SIGNOFF PASS, 27 passed,
17 of 17 project checks), and ``signoff run signoff/pscch_dec_eco.toml -j 4`` on the same ECO database in the
development build gave:

::

    SIGNOFF FAIL pscch_dec_eco (not signed off): 27 passed; failed: equiv, electrical, record;
      not applicable: antenna, rebuilt, levels, faults
    ERROR equiv   error registers: 3 of 9577 registers' next states are undecided: u_scl.u_path_state.syndrome[21]_reg,
                  u_scl.u_path_state.syndrome[22]_reg, u_scl.u_path_state.syndrome[7]_reg
    FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
    ERROR record  runs/signoff.csv has no row for pscch_dec_eco: run once with --record, and commit it

* ``port_buffers``: the apply stage wired the event gates straight to the ``res_ready`` port net. Since 40ea620 a
  port leaf takes the port buffer's output, and the buffer's delay also made the two delay cells unnecessary.
* ``equiv``: the three syndrome registers are not touched by the ECO. The patched RTL's own synthesis mapped
  ``u_path_state`` differently, and the check's SAT sweep gave up on these XOR cones after 1,127 s
  (``patience = 4`` in a trial copy of the configuration left the same three). The ECO synthesis above removes
  the cause: on the same database it proved every register in 38 s.
* ``record``: that run of the ECO's configuration did not record; the run of 54e94dc did.

Its figures (setup +2.5 ps and hold +3.1 ps at SS and FF, 38 cells added, 32 resized, 33,676 nets rerouted,
SLVT 1,094 of 64,622, register file path +2.5 ps) are superseded by the run of 54e94dc.

Stage times
-----------

On the development build, 12 to 14 threads: release 1.1's synthesis again, for its mapped modules, 49 s; the
patched RTL's synthesis and the ECO synthesis 53 s; their equality proof 48 s; the netlist comparison 22 s; apply
stage 2 minutes; detailed route 92 minutes (5,546 s) on 12 threads; extraction 2 minutes; timing ECO 4 minutes;
final stage 1 minute; views 6 minutes. The run of 54e94dc in the clone took 49 minutes on 11 threads, with
``signoff run --only frozen,goals,electrical,equiv,routing`` on 4 threads beside its first part.

CI
--

A rehearsal of ``.ci/run`` on 516e8ba from a clean clone with an empty HOME and environment passed 7 of 7 steps
in 917 s: the flow to placement 876 s, and beside it the release's function checks (184 s) and then the ECO's
(182 s). An earlier rehearsal, of f650992, took 1,342 s. A
rehearsal of e8873db had failed ``cases_reproduce``, whose comparison with the generated case sets met
tests/cases/eco_diff; the comparison now leaves that folder out.

Not done or not checked
-----------------------

* No stage of either release ran in the clone of 54e94dc: it judged the stages that the development build had
  made, whose inputs the content stamps found equal to 54e94dc's. A run from an empty build folder was not made
  for release 1.2; release 1.1's last one took 4 h 11 min at 14 threads, and the ECO's stages and sign-off add
  about two and a half hours by the stage times above.
* The ``rtl`` check rests 11 CRC syndrome bits on random runs rather than a proof, for both releases.
* The ECO synthesis rests on release 1.1's synthesis being reproduced exactly. Make compares the split
  script's netlist of release 1.1's RTL with release 1.1's byte for byte on every run, so a tool change that
  mapped a release module differently would stop the stage there.
