1 GHz grade: release 1.2's database at the grade's clocks
=========================================================

Before any stage of the 1 GHz grade runs, we timed release 1.2's final database (build/eco/flow/9_final.odb) with
the grade's functional constraints (constraints/func_1ghz.sdc: ``clk`` 1.000 ns, ``cfg_clk`` 2.000 ns, port
budgets of 400, 500, 1,000 and 500 ps) and the unchanged shift constraints, at SS and FF, to size the job. Nothing
was built. Slack figures rest on the SRAMs' typical-only views and are estimates.

::

    make -f Makefile -f flow/grade_gap.mk grade-gap          e96756e, 3 min 28 s, 3 threads, sessions in turn
    make -f Makefile -f flow/grade_gap.mk grade-gap-bad      the script stopping on bad inputs
    OpenROAD 26Q2, one session per mode and corner (scripts/grade_gap.tcl)

The sessions read the SPEF of the views stage (build/eco/flow/views/pscch_dec.spef), which is extracted from the
final database itself, so every instance and master in it matches the database and it loads without a warning. Its
wiring is that of build/eco/flow/8_fix.spef: the two files differ only in 29 name-map lines of fill cells and 65
connection lines whose cell type the timing ECO's threshold swaps changed, and in no resistance or capacitance. A
fifth session times the same database with release 1.2's own constraints at SS as the reference. It reads +3.3 ps
setup and +3.1 ps hold, the figures of release 1.2's sign-off run, and shift reads +4.34 ns at SS as there.

``make grade-gap-bad`` shows the script stopping with exit 1 and a message on a missing database, a missing SPEF
and a SPEF of another database::

    grade_gap func_1ghz_ss: build/1ghz/gap/bad/missing.odb is missing
    grade_gap func_1ghz_ss: build/1ghz/gap/bad/missing.spef is missing
    grade_gap func_1ghz_ss: cannot load the SS corner: build/flow/views/pscch_dec.spef does not match
    build/eco/flow/9_final.odb, 396 warnings, first: [WARNING STA-1650] ... net u_cfg_regs.cell_48 not found.

Slack by mode and corner
------------------------

===============  ======  =========  =========  =======  ========  ========  =======
constraints      corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
===============  ======  =========  =========  =======  ========  ========  =======
func_1ghz        SS      -107.7 ps  -58.33 ns  1,153    +3.1 ps   0         0
func_1ghz        FF      +208.0 ps  0          0        +2.5 ps   0         0
shift            SS      +4.34 ns   0          0        +3.1 ps   0         0
shift            FF      +4.63 ns   0          0        +2.5 ps   0         0
func (1.111 ns)  SS      +3.3 ps    0          0        +3.1 ps   0         0
===============  ======  =========  =========  =======  ========  ========  =======

Hold does not depend on the period, and every hold figure equals release 1.2's. The job is setup at SS in ``func``
alone.

The period loss by clock pair
-----------------------------

Worst setup slack at SS over every endpoint, by launch and capture clock and kind of path:

==========================  ====================  ============  ============  ===========
clocks                      path                  clk 1.111 ns  clk 1.000 ns  change (ps)
==========================  ====================  ============  ============  ===========
``clk`` to ``clk``          register to register  +3.3 ps       -107.7 ps     -111.0
``clk`` to ``clk``          port to register      +67.3 ps      +11.3 ps      -56.0
``clk`` to ``clk``          register to port      +154.1 ps     +98.1 ps      -56.0
``cfg_clk`` to ``cfg_clk``  register to register  +1,093.9 ps   +871.9 ps     -222.0
``cfg_clk`` to ``cfg_clk``  port to register      +641.8 ps     +530.8 ps     -111.0
``cfg_clk`` to ``cfg_clk``  register to port      +421.2 ps     +310.2 ps     -111.0
``cfg_clk`` to ``clk``      register to register  +36.8 ps      -74.2 ps      -111.0
``cfg_clk`` to ``clk``      register to port      +81.5 ps      +15.5 ps      -66.0
``clk`` to ``cfg_clk``      register to register  +305.5 ps     +243.3 ps     -62.2
==========================  ====================  ============  ============  ===========

Paths inside ``cfg_clk`` lose the full 222 ps, and core paths and the ``cfg_clk`` to ``clk`` crossings 111 ps.
Port paths lose less, because their budgets scale with the period and only the share inside the block shrinks. The
worst ``clk`` to ``cfg_clk`` path at 1.111 ns runs through a scan lockup latch, whose window moves with the half
period, and at 1.000 ns a clock gate enable in ``cfg_regs`` takes its place. Paths inside ``cfg_clk`` keep at
least +310 ps, so nothing in the configuration domain fails.

Failing setup endpoints (func_1ghz, SS)
---------------------------------------

Skew is the capture clock latency minus the launch latency, as each endpoint's worst path takes them, and the
zero-skew slack is the slack minus that skew, with the common-path credit left as it is.

================  =========  =========  ==========  =========  ===============  ================
unit              endpoints  worst      TNS         mean skew  pass at 0 skew   WNS at 0 skew
================  =========  =========  ==========  =========  ===============  ================
scl_regfile       704        -107.7 ps  -38.99 ns   -23.2 ps   48               -79.3 ps
pm_sort           135        -105.1 ps  -7.64 ns    -66.7 ps   94               -41.5 ps
scl_leaf          47         -101.2 ps  -2.33 ns    -44.2 ps   19               -58.6 ps
reencode          62         -95.4 ps   -2.67 ns    -35.7 ps   28               -68.3 ps
rate_recover      170        -69.4 ps   -6.01 ns    -74.5 ps   170              +7.4 ps
chan_est          31         -47.5 ps   -0.58 ns    -27.7 ps   22               -52.6 ps
eq_demap          4          -35.6 ps   -0.11 ns    -44.1 ps   4                +9.6 ps
all               1,153      -107.7 ps  -58.33 ns   -37.6 ps   385              -79.3 ps
================  =========  =========  ==========  =========  ===============  ================

By startpoint unit, 694 of the register file's endpoints start in the register file (``xbar_select``,
``low_source`` and ``low_select`` to ``stage16_llr``, ``g_stage8``, ``stage4`` and ``stage2``), 93 of the sort's
start in the leaf (``sort_cand_metric`` to ``stage_keys``) and 42 in the sort itself, the leaf's 47 start in the
register file, and the 170 of ``rate_recover`` and 5 of ``reencode`` start in ``cfg_regs``. By clock pair, 981
endpoints fail from ``clk`` (worst -107.7 ps, TNS -52.24 ns) and 178 from ``cfg_clk`` to ``clk`` (-74.2 ps, -6.38
ns); six fail from both. Every failing path runs register to register. None starts or ends at an SRAM pin; the
SRAMs' worst setup slack is +270.4 ps into ``u_front_end.u_re_ingress.u_rebuf_a`` and +536.8 ps out of
``u_scl.u_chllr``. By slack, 15 endpoints lie below -100 ps, 163 between -100 and -75 ps, 398 between -75 and -50
ps, 406 between -50 and -25 ps and 171 above.

Skew works against setup on 1,135 of the 1,153 (mean -37.6 ps, from -81.4 to +17.8 ps) and makes up 33.2 of the
58.3 ns TNS::

      share of the miss from skew: 33158.2 of 58326.0 ps TNS
      at zero skew: 385 of 1153 pass, WNS -79.3 ps, TNS -25439.3 ps
      at half the skew: 158 of 1153 pass, WNS -93.0 ps, TNS -38530.7 ps

Taken away on every register-to-register path within 220.2 ps of failing (3,540 endpoints, so that paths that lean
on their skew count too), 775 endpoints still fail with a WNS of -79.3 ps and a TNS of -25.5 ns. With half the
skew, 997 fail at -93.0 ps and -38.5 ns.

The 20 worst setup paths
------------------------

Arrival counts from the launch edge, depth counts the cells after the launch register, and the largest wire delay
is the largest step into a cell input. Instance names drop ``u_scl.``:

=======  =======  =====  ======  =======  ==================  =====  ============================  ==============================
slack    arrival  depth  launch  capture  largest cell (ps)   wire   startpoint                    endpoint
=======  =======  =====  ======  =======  ==================  =====  ============================  ==============================
-107.7   1381.7   17     352.9   323.6    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[177]
-107.6   1381.4   17     352.9   323.1    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[176]
-106.9   1368.3   16     345.6   312.0    84.4 OA22x2_R       53.4   u_regfile.low_source[3]       u_regfile.stage4[1]
-105.9   1380.2   17     352.9   323.4    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[175]
-105.9   1381.7   17     352.9   326.3    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[129]
-105.1   1379.1   17     352.9   323.1    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[178]
-105.1   1346.4   18     381.2   304.0    81.2 BUFx2_R        8.0    u_leaf.sort_cand_metric[62]   u_sort.stage_keys[426]
-104.6   1368.2   16     345.6   313.5    84.4 OA22x2_R       53.4   u_regfile.low_source[3]       u_regfile.g_stage8[0].value[1]
-102.8   1368.4   16     345.6   315.4    84.4 OA22x2_R       53.4   u_regfile.low_source[3]       u_regfile.g_stage8[1].value[1]
-101.8   1381.4   17     352.9   328.8    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[128]
-101.7   1342.8   18     381.2   302.9    81.2 BUFx2_R        7.7    u_leaf.sort_cand_metric[62]   u_sort.stage_keys[429]
-101.2   1377.5   15     345.6   303.0    130.6 OAI21x1_R     15.4   u_regfile.low_source[0]       u_leaf.pair_leaf_llr[10]
-100.9   1342.9   18     381.2   304.1    81.2 BUFx2_R        6.8    u_leaf.sort_cand_metric[62]   u_sort.stage_keys[428]
-100.5   1342.8   18     381.2   304.0    81.2 BUFx2_R        8.2    u_leaf.sort_cand_metric[62]   u_sort.stage_keys[424]
-100.2   1380.2   17     352.9   329.0    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[127]
-99.1    1358.8   18     345.6   312.0    82.1 SDFHx1_SL      30.8   u_regfile.low_source[3]       u_regfile.g_stage8[1].value[6]
-98.7    1358.7   18     345.6   311.7    82.1 SDFHx1_SL      30.8   u_regfile.low_source[3]       u_regfile.stage4[6]
-98.6    1379.1   17     352.9   329.5    87.0 XNOR2x2_R      16.6   u_regfile.xbar_select[6]      u_regfile.stage16_llr[130]
-98.1    1361.8   15     345.6   312.7    130.6 OAI21x1_R     15.4   u_regfile.low_source[0]       u_regfile.stage4[34]
-98.1    1339.6   18     381.2   302.9    88.8 BUFx2_R        9.2    u_leaf.sort_cand_metric[62]   u_sort.stage_keys[420]
=======  =======  =====  ======  =======  ==================  =====  ============================  ==============================

The worst path is the register file's read through the processing elements back to the register file, the path
that the specification wants positive on its own (+3.3 ps in release 1.2). Its cells are RVT and LVT, with no
SLVT, and its wires are short (16.6 ps at most), so the time is in the 17 cells.

Clock trees and area
--------------------

=============  ===========  =====================  ======================
clock          registers    SS mean and skew       FF mean and skew
=============  ===========  =====================  ======================
``clk``        8,933        344.6 ps, 113.4 ps     207.0 ps, 70.9 ps
``cfg_clk``    648          360.9 ps, 42.9 ps      215.7 ps, 28.1 ps
=============  ===========  =====================  ======================

Standard cells take 9,446 um2 (64,620 cells, fill, decap and tap cells left out) and the six macros 8,882 um2 of
the 35,580 um2 core, 51.5%. The band of 52% plus or minus 3% leaves about 1,240 um2 (13% of the cell area) for
growth. SLVT is 1,080 of 64,620 cells (1.7%) against 28%.

What sizes the job
------------------

The job is setup at SS in the functional mode: 1,153 endpoints, all register to register, none at an SRAM. Two
kinds of path make it up. The 170 ``cfg_regs`` to ``rate_recover`` paths (and 5 into ``reencode``) are ``cfg_clk``
to ``clk`` crossings whose launch registers sit about 75 ps later on their tree than the core registers that
capture them, and all of them pass at zero skew. A tree that brings ``cfg_clk``'s registers to ``clk``'s arrival
recovers them without touching the logic.

The rest are logic: the register file's own paths (694 endpoints, WNS -107.7 ps, the worst of them through the
processing elements), the leaf into the sort (93) and the sort itself (42), the register file into the leaf (47),
and ``reencode`` and ``chan_est`` inside their own units. Skew costs these paths 23 to 67 ps on average, but
taking it away entirely still leaves the register file at -79.3 ps, the sort at -41.5 ps and 768 endpoints
failing. The worst paths carry about 1,030 ps of data delay from the launch clock pin and are short of it by about
80 ps once skew is gone, so they need their cells about 8% faster. The threshold-voltage lever has room (1.7% SLVT
against 28%, and no SLVT on the worst path), and the parasitic correlation of the grade's flow aims at the
estimate-to-extraction loss that each release route paid. Neither is measured here. The register-file loop is the
path most likely to need more than an implementation: it carries 704 of the failures and the worst of them, and it
is the one path that must close with positive slack on its own. If threshold swaps and the tree leave it short,
the fallback is the plan's last lever, an RTL change on release 1.2's function with its own review.

Not covered: the TT corner, the sign-off command on the grade's configuration, and the zero-skew figures beyond
each endpoint's worst path. The kit's clock gate model also needed a workaround in these sessions: its falling CLK
to GCLK arc carries the condition ``ENA + !ENA * SE``, and with ``scan_en`` at 1 the timer disables the gate's
unconditional CLK to GCLK arc too (``report_edges``: "Disabled by constant"), so in shift mode only 4,210 of 8,933
``clk`` registers saw a clock and hold read -11.5 ps at FF on 25 endpoints fed from input ports. The script reads
the sequential libraries with that condition dropped, which gives the sign-off run's shift figures (+2.5 ps hold
at FF, +4.63 ns setup).