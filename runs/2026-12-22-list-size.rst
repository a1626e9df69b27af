Trial synthesis and the list size
=================================

The first synthesis of the whole RTL (``make synth``, flow/synth.tcl on the SS Liberty, LVT and RVT, hierarchy
kept) was run at each list size the requirements accept, from the same RTL, to choose ``LIST_SIZE``. Counts are
mapped cells including the inverters that come with the kit's flip-flops, before scan, tree and repair.

==========  ========  ==========  ============  ========
LIST_SIZE   cells     flip-flops  cell area     macros
==========  ========  ==========  ============  ========
8           108,010   15,425      25,941 um2    8
6            89,984   13,108      22,118 um2    7
4            72,863   10,663      18,376 um2    6
==========  ========  ==========  ============  ========

Cells per unit at LIST_SIZE = 8:

==================  ========  ==========
unit                cells     flip-flops
==================  ========  ==========
``scl_regfile``     28,265    6,447
``scl_pe_array``    15,081      960
``cmac_array``      12,751    1,019
``chan_est``        12,707    1,350
``reencode``         6,592      699
``rate_recover``     5,918    1,014
``scl_leaf``         5,914      317
``pm_sort``          5,780      676
``path_state``       4,582    1,140
``eq_demap``         2,624      263
``cfg_regs``         2,214      645
``re_ingress``       1,740      340
``scl_ctrl``         1,618      206
``seq_gen``          1,263      232
==================  ========  ==========

The units that scale with the list (register file, PE array, leaf, sort and path state) take 61,266 cells at 8
paths and 26,138 at 4. The front end is 44,100 cells against about 20,000 planned, mostly in ``chan_est`` and
``cmac_array``, and is being reduced without a change of function.

``LIST_SIZE`` = 4 comes nearest 50,000 cells, and stays nearest after any front-end reduction, since each step of
two paths adds about 17,000 cells. So the block has four paths, two upper-stage banks and six SRAM macros instead
of eight. The case sets in tests/cases were generated again at four paths.
