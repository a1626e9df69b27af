Release 1.2: the DECODE_FAIL interrupt as a functional ECO
==========================================================

Release 1.2 adds IRQ_STATUS[1] and IRQ_ENABLE[1], DECODE_FAIL, set when a result is taken with ``res_crc_ok`` 0
after one to three passes. It is made as an ECO on release 1.1's final database (build/flow/9_final.odb of
c6558ba, built again by ``make``), with the RTL, bench and model changes as patches in eco/ applied to a copy
under build/eco/src. Every ECO stage writes to build/eco/flow (flow/eco.mk).

The figures here come from the development build of this session, which holds release 1.1's stages as the
release run of c6558ba built them (the content stamps kept every stage) and built the ECO's stages on the
commits named below. The release run of the final commit is in the last section.

Netlist comparison
------------------

The patched RTL was synthesized with release 1.1's unchanged script. Yosys's name counter moves with any change,
so ABC mapped every module a little differently, and 2,472 of 11,180 compare points had cones that differ in
structure. ``flow/eco_diff.py`` cuts both netlists at flops, ports, ties, macro outputs and clock gates,
expands the cells from their Liberty functions into one structurally hashed AIG, and sends the open points to
one ABC SAT sweep and, for what stays open, to ABC ``iprove``. A cone stops at the first net proven equal to the
output of a cell that the database still holds.

::

    Compare points: 11180 in the old netlist, 11184 in the new one
      register       9577 checked, 1 differs, 4 new
      port            119 checked, 1 differs, 0 new
      macro_pin      1206 checked, 0 differs, 0 new
      gate_enable     282 checked, 0 differs, 0 new
      equal by structure 8708, equal by SAT 2470, different by SAT 2, undecided 0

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
outputs and the ``res_ready`` port. The comparison takes 46 s. ``make eco-diff-check`` shows it failing on a
garbled line, an unknown cell, a changed clock and a missing flop, and finding a gate changed in an unrelated
module (12 of 12 checks).

Apply stage
-----------

``flow/eco_apply.tcl`` (stage 2_apply) brings the cones into the database, moves the D pin of
``axil_rdata[1]_reg`` and the driver behind ``irq``'s port buffer to them, and removes the 8 gates left without
a load (``place2726``, ``place4994`` and six ``u_cfg_regs`` cells). Each new cell takes the place of a run of
fill cells on a row within 30 um of the mean of its neighbours, and the rest of the run is filled with
single-site fillers (67 fill cells out, 93 in), so no other cell moves. The new flops sit on the leaf of the
nearest ungated flop of their own clock and join chain 3 between two ungated flops of that clock:

::

    decode_fail_pulse_reg on clock leaf clknet_leaf_136_clk_regs (clk, beside u_scl.u_ctrl.sums_pre_word\[3\]_reg)
    decode_fail_stretch_reg on clock leaf clknet_leaf_136_clk_regs (clk, beside u_scl.u_ctrl.sums_pre_word\[3\]_reg)
    u_cfg_regs.decode_fail_enable_reg on clock leaf net5680 (cfg_clk, beside u_cfg_regs.frame_error_enable_reg)
    u_cfg_regs.decode_fail_status_reg on clock leaf net5680 (cfg_clk, beside u_cfg_regs.frame_error_enable_reg)

The first attempt took the nearest chain place of the right clock, and two of its hops started or ended at a
flop behind a clock gate. OpenROAD's timer found no path through those scan inputs at all (slack INF in both
the functional session with ``scan_en`` at 1 and a shift-mode session), so the hold step could not judge them,
and the stage now keeps new flops between ungated flops.

The hold step reads the release's extraction and estimates the new nets. Two endpoints were under the 15 ps
margin in the functional mode, and one delay cell each took them over:

::

    hold func pass 1: decode_fail_pulse_reg/D 13.1 ps
    hold func pass 1: decode_fail_stretch_reg/D 1.3 ps
    hold func pass 2: decode_fail_pulse_reg/D 54.3 ps
    hold func pass 2: decode_fail_stretch_reg/D 42.9 ps
    hold shift pass 1: decode_fail_pulse_reg/SI 15.0 ps
    hold shift pass 1: u_cfg_regs.decode_fail_status_reg/SI 64.6 ps

Cells added: 38 (32 cone cells, 4 scan flops, 2 delay cells), no lockup latch, since every new flop is in its
own clock's segment. Chain 3 grows by four flops to 1,201; the others stay at 1,196 and 1,197.

Routing
-------

A trial of an incremental route (scripts/route_trial.tcl on release 1.1's final database, the wires of six
nets removed, 7 threads) took all 297,473 vertical wires through track assignment again, ended its first round
after 22 minutes with 896 markers and 27.6 GB, and stopped in its second round with

::

    [ERROR DRT-1231] Pin u_scl.u_sort.stage_keys\[390\]_reg/SE does not have access point

on a flop far from the removed nets (32 minutes, 28.7 GB in all). So the ECO's route stage
(``flow/eco_route.tcl``) removes every signal wire and routes every net from its guides, as the release's
routing ECO does. On 12 threads it reached 0 markers in its thirteenth round, after 101 minutes at a peak of
31.0 GB, much as the release's second route did (24,433 markers after its first round, 0 after its eleventh):

=====  =======  =====  =====  ====  ====  ====  ===  ===  ===  ===  ===  ===
round  0        1      2      3     4     5     6    7    8    9    10   11
=====  =======  =====  =====  ====  ====  ====  ===  ===  ===  ===  ===  ===
marks  24,601   5,357  5,037  495   237   136   101  90   68   12   10   10
=====  =======  =====  =====  ====  ====  ====  ===  ===  ===  ===  ===  ===

Round 12 ended with 0. A first start of this stage was stopped in its first round, when the apply stage was
changed to read the release's extraction (8_fix.spef) rather than the views' SPEF, which is written again, with
a new date line, whenever the view script changes.

Stage times
-----------
