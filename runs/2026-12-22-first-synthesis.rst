First synthesis and the choice of LIST_SIZE
===========================================

The first synthesis of the whole RTL ran at the planned ``LIST_SIZE`` = 8, and two more runs at 6 and 4
gave the totals that choose the list size. The plan asks for the size that comes nearest 50,000 cells.

::

    yosys -c flow/synth.tcl                  Yosys 0.69+post, read_slang, LVT and RVT at SS
    LIST_SIZE=6 yosys -c flow/synth.tcl      the same with -G LIST_SIZE=6, likewise 4

Cells per unit at ``LIST_SIZE`` = 8, counted per module before flattening (``build/flow/1_synth.units.txt``).
The area column includes the macros inside a unit (1,404 um2 for each 256x128, 1,556 um2 for each 64x256).

=================  =============  ========  =======  ==========
instance           module         estimate  cells    flops
=================  =============  ========  =======  ==========
u_front_end        front_end      20,200    44,134   4,940
  u_chan_est       chan_est       1,800     12,707   1,350
  u_cmac_array     cmac_array     10,000    12,751   1,019
  u_eq_demap       eq_demap       1,200     2,624    263
  u_rate_recover   rate_recover   2,000     5,918    1,014
  u_re_ingress     re_ingress     1,000     1,740    340
  u_reencode       reencode       3,000     6,592    699
  u_seq_gen        seq_gen        1,200     1,263    232
u_scl              scl_decoder    38,900    61,266   9,747
  u_regfile        scl_regfile    18,000    28,265   6,447
  u_pe_array       scl_pe_array   10,000    15,081   960
  u_leaf           scl_leaf       2,400     5,914    317
  u_sort           pm_sort        4,000     5,780    676
  u_path_state     path_state     4,500     4,582    1,140
  u_ctrl           scl_ctrl       2,000     1,618    206
u_cfg_regs         cfg_regs       2,500     2,214    645
u_pass_ctrl        pass_ctrl      (above)   151      17
u_res_egress       res_egress     300       217      68
total              pscch_dec      64,000    108,010  15,425
=================  =============  ========  =======  ==========

================  ===============  ================  =========
``LIST_SIZE``     cells, per unit  cells, flattened  flops
================  ===============  ================  =========
8                 108,010          107,937           15,390
6                 89,984           89,911            13,073
4                 72,863           72,790            10,663
================  ===============  ================  =========

``LIST_SIZE`` = 4 comes nearest 50,000, so the block is planned at 4, with two upper-stage banks and six
macros. Even so it is 46% over the 50,000 that the plan aims at. The list-dependent part scales as
expected (the register file from 28,265 cells to 10,650), but the front end, which does not depend on the
list, came out at 44,134 cells against an estimate of 20,200. The channel estimator (12,707 against 1,800),
the rate recovery (5,918 against 2,000) and the re-encoder (6,592 against 3,000) are the largest misses.
At 8 the block would also pass the locked ceiling of 100,000 cells.

The front end has shrunk since, while its RTL is being finished: a synthesis of the same day at
``LIST_SIZE`` = 4 gave 61,113 cells (front end 32,391, of which the CMAC array 6,457 and the estimator
9,398), and with the mapping target at 800 ps (see the placement record) 57,396. The counts in this
record are those of the first full RTL, which decided the list size.

Two faults of the synthesis script showed on the units before the full RTL existed, and both are fixed in
``flow/synth.tcl``:

* ``scl_regfile`` stopped in ``write_verilog`` (``Assert `port.en == State::S1' failed``) because
  yosys-slang infers a memory from every unpacked array, and ``memory_map`` refused the arrays that are
  written under two gated clocks (``write clock 2 is incompatible with other clocks``). ``read_slang
  --no-implicit-memories`` keeps every array as flip-flops, which is what the register file is.
* The RTL's SVA properties stopped elaboration (``unsupported SVA feature``); ``--ignore-assertions`` leaves
  them to simulation.

Flattening renames the cells that ABC creates unless they carry public names, so ``rename -enumerate``
gives every cell a public name per module before ``flatten``, and the instance path survives
(``u_scl.u_regfile.cell_123``). The floorplan finds the register file and its neighbours by these paths.
