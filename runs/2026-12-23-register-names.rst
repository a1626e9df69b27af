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

The remaining registers
-----------------------

The 19 registers fall into three groups, found from the RTL, the synthesis log and a dump of the design
just after the rename.

- ``u_scl.u_ctrl.decoding``, ``core_idle_last`` and ``core_idle``. In ``scl_ctrl`` the registers
  ``scl_busy`` and ``decoding`` both take ``busy_next`` and both reset to 0, so ``opt_merge`` kept one of
  them. The dropped ``scl_busy`` has no partner in the netlist, and it feeds ``decoding`` (through the
  default of ``busy_next``) and ``core_idle_now`` at the top, and through it the two idle registers.
- ``u_scl.u_path_state.syndrome[0..23]`` (undecided). The last group's row pointers are fixed, so
  ``read_rows`` of that group and ``reading_slot`` have one next state and were merged the same way.
- ``u_eq_demap.above[0..1]``, ``below[0..1]`` and ``llr_values[0..11]``. ``above`` and ``below`` are
  unpacked arrays of single bits (``logic above [2]``), which flatten with element 0 as the top bit, so the
  flip-flop named ``above[1]_reg`` holds element 0. ``llr_values`` differ only because these two are in
  their fan-in. These are the only single-bit unpacked array registers in the RTL.

The synthesis script (8640252) now sets ``keep`` on both registers of each merged pair (one side alone is
still merged) and leaves the ``above`` and ``below`` flip-flops unnamed, which the check then pairs by
structure. On a trial scan database of that script::

    signoff run <copy of signoff/pscch_dec.toml on the trial> --only rtl -j 4     492 s

    PASS  rtl          7 of 7 items passed
        registers: 9613 of 9624 registers' next states proved equal to the RTL
        random: 0 differences from the RTL in 64 random runs of 20000 cycles
        note: not a full proof: 11 of 30069 compare points rest on 20000 random cycles
              (u_scl.u_path_state.syndrome[...])

===========================  ==========  ==========
figure                       before      after
===========================  ==========  ==========
synthesized cells            57,338      57,398
flip-flops                   9,570       9,573
cell area                    16,440.4    16,443.1 um2
registers differing          19          0
registers undecided          24          11 (random runs only)
===========================  ==========  ==========

Eleven syndrome bits (``syndrome[0, 1, 3, 4, 6, 7, 9, 12, 14, 21, 22]``) are not proved. They rest on the
check's random runs, and the cause was not found. A future single-bit unpacked array register would take the
wrong name the same way unless it is declared packed or added to the script's hide list.
