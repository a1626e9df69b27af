Register names and the RTL comparison
=====================================

The sign-off check ``rtl`` compares the final netlist with the RTL register by register. It was run early on a
copy of the global-routed database of d086277 (the clock-tree stage's SRAM clock nets renamed apart from their
buffers, see below) and failed::

    signoff run <copy of signoff/pscch_dec.toml, odb = the copy> --only structure,rtl,sdc,constrained,exceptions -j 3

    FAIL  rtl          3 of 6 items passed, 429 s
        fail outputs: 3 of 111 outputs differ from the RTL: res_passes[0], res_passes[1], res_valid
        fail registers: 984 of 6842 registers' next states differ from the RTL: ...
        fail macros: 8 of 1212 macro inputs differ from the RTL: u_scl.u_chllr.u_macro/addr_in[0], ...
        note: 2897 registers of the RTL have no partner: u_scl.u_sort.stage_keys[0][118], ...
        note: 2831 registers of the final netlist have no partner: cell_37, cell_40, ...

Cause: the synthesis script names every cell ``cell_N`` (``rename -enumerate``, so that instance paths survive
flattening), flip-flops included, and the register names are lost. Where the checker cannot pair a register by
its output net either, the register's next state is compared against free inputs and fails. ``equiv`` (final
netlist against the synthesized one) proves all 9,570 registers on the same copy, because both netlists carry
the same ``cell_N`` names, and the gate-level bench passes on the synthesized netlist (11 of 11 runs,
0299d52).

Trial: two lines ahead of ``dfflibmap`` in the synthesis script name each flip-flop after the register bit it
holds::

    splitnets
    yosys rename -wire -suffix _reg t:*DFF*

The netlist then has 9,570 flip-flops, none named ``cell_N`` (57,338 cells against 57,396). Taken through
floorplan, power grid and scan flops (``make scan FLOW_BUILD=<trial folder>``) and compared by ``rtl`` on that
database::

    FAIL  rtl          5 of 6 items passed, 412 s
        pass outputs: 111 of 111 outputs proved equal to the RTL
        fail registers: 19 of 9619 registers' next states differ from the RTL: core_idle_last, core_idle,
             u_front_end.u_eq_demap.above[0], u_front_end.u_eq_demap.above[1], u_front_end.u_eq_demap.below[0]
             and 14 more
        pass clocks: 9556 of 9556 registers' clocks and edges proved equal to the RTL
        pass resets: 9556 of 9556 registers' resets and sets proved equal to the RTL
        pass macros: 1212 of 1212 macro inputs proved equal to the RTL

The remaining 19 registers (``core_idle``, ``core_idle_last``, ``u_scl.u_ctrl.decoding`` and 16 in
``u_eq_demap``: ``above``, ``below``, ``llr_values``) have not been analysed yet, and 24 syndrome registers of
``u_path_state`` are undecided. The change is not in the committed synthesis script, because the routed
database of this session was built without it and would no longer rebuild from the scripts; it goes in with
the next full build, and ``rtl`` stands in signoff/pending until then.

Clashing names
--------------

The first try of ``structure``, ``crossings`` and ``equiv`` on the global-routed copy stopped in Yosys::

    final.v:76231: ERROR: Cannot add cell `\sram_clock_u_front_end_u_chan_est_u_est_u_macro' because a signal
    with the same name was already created

The clock-tree stage gives each SRAM clock leaf buffer and its output net one name (six such pairs). The ECO
stage (``flow/eco.tcl``) now renames such nets with a suffix ``_net`` before anything else. On the renamed
copy: ``equiv`` 6 of 6 (9,570 registers, 111 outputs, 1,212 macro inputs), ``crossings`` 2 of 2, and
``structure`` 3 of 6, then 7 of 7 once the lockup latches, the constant response bit and the ignored address
bits were listed under ``[[allow]]`` with their reasons (d452cf0).
