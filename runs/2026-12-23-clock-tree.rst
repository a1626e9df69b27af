Clock tree: clock gate strength and the placement regions
==========================================================

The first clock tree on the stitched placement of 6570dd3 left the design at -326.5 ps. Two causes were found
and fixed in the scan and clock tree stages; a third idea was tried and dropped.

::

    make -f flow/backend.mk build/flow/7_cts.odb NUM_THREADS=4     OpenROAD 26Q2
    trial trees: clock_tree_synthesis alone on build/flow/6_stitch.odb, no repair, 4 threads each

First tree
----------

The register arrivals of ``clk`` spread from 351.8 to 541.9 ps at SS, and the tool's own skew report read::

     363.83 source latency u_scl.u_ctrl.cell_3024/CLK ^
    -578.78 target latency u_scl.u_regfile.cell_19823/CLK ^
    -222.95 hold skew

Hold repair then added 2,886 buffers, and legalization failed on 843 of them in the full placement regions::

    [INFO DPL-0034] Detailed placement failed on the following 843 instances:
    [ERROR DPL-0036] Detailed placement failed.

The retry with an 80 um window moved cells up to 63.8 um and added 13% to the wire length, which gave the
-326.5 ps.

Clock gates
-----------

Grouping the register arrivals by the gate in front of them showed the cause. The RTL's clock gate wrapper
instantiates ``ICGx1_ASAP7_75t_R``. In the register file each gate drives a subtree of 64 to 192 registers,
and the gate alone took 55 to 72 ps at SS, its subtree another 100 to 120 ps. Those registers arrived at about
530 ps against 430 ps for the ungated ones. The clock tree stage now swaps every gate to the LVT ICG, ``ICGx4``
for more than 16 loads and ``ICGx2`` for fewer, before the tree is built. The gate delay fell to 28 to 36 ps.

===========================================  ======================  ====================
trial tree (SS, both clocks)                 ``clk`` register range  largest gated group
===========================================  ======================  ====================
T1, as before                                296.8 to 556.1 ps       523.7 ps (480 regs)
T2, gates swapped                            243.9 to 485.2 ps       449.1 ps (160 regs)
T3, gates swapped, ``-balance_levels``       243.9 to 514.2 ps       455.2 ps (160 regs)
===========================================  ======================  ====================

The low ends of T2 and T3 are ``cfg_clk`` registers before its root delay. ``-balance_levels`` with the tool's own
clustering gave nothing, so the stage keeps its clustering settings.

Placement regions
-----------------

The register file, processing element and sort regions keep every non-member out, so each buffer of the scan
stitch, the tree and the hold repair either joined a region or had to stand outside it. The stitch stage now
releases the regions once the placement has put their cells in place. The cells stay where they are.

Gate taps, dropped
------------------

We also moved each gate's clock pin to the level of the tree that brings its registers to the ungated mean.
On T2 it narrowed the range to 321.8 to 427.1 ps. With the regions released, the tree alone already gave 310.2
to 374.5 ps, and moving the gates widened it to 327.6 to 427.1 ps (``cfg_clk`` to 241.9 to 403.7 ps), because
gates that crowd onto one upper net slow everything below it. The step is not in the flow.

Result
------

===================================  ===============  ===================  =================  =================
figure                               first tree       gates and regions    regions at 0.45    east bank moved
===================================  ===============  ===================  =================  =================
placement (floorplan)                6570dd3          6570dd3              7f12369            next commit
``clk`` arrival at SS, after tree    351.8 to 541.9   310.2 to 374.5 ps    313.7 to 381.7 ps  353.1 to 469.6 ps
``clk`` arrival at SS, SRAM taps     --               310.2 to 390.0 ps    327.3 to 408.1 ps  354.0 to 470.2 ps
setup WNS before repair              -175.2 ps        -79.7 ps             -84.2 ps           -104.9 ps
hold WNS before repair               -132.1 ps        -60.9 ps             -64.9 ps           -80.8 ps
hold buffers                         2,886            1,560                1,655              1,802
largest legalization move            63.8 um          11.5 um              --                 --
setup WNS after repair               -326.5 ps        -4.5 ps              -16.9 ps           -5.2 ps
hold WNS after repair                +2.1 ps          +4.2 ps              +4.0 ps            +4.3 ps
===================================  ===============  ===================  =================  =================

The spread of the last tree is wider again (117 ps against 64 ps), with the same settings on a different
placement; we have not yet found why.

The figures use placement parasitics and both corners in one session. The SRAM clock pins of the RE buffers
stood 60 and 31 um from their leaf buffers, because the 12 um channels between those macros had no rows, and
the first one's clock slew reached 116.3 ps at SS. Widening the channels to 15 um did not help, because rows
are cut where less than 14 um remains beside the 2 um macro halos: the leaf stood 66 um away and the slew was
128.4 ps.
