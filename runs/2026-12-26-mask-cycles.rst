Pass cycles under other frozen masks
====================================

The pass and candidate figures of the sign-off runs (2,919 and 8,419 cycles) come from the ``single`` and
``workload`` sets, which all use the workload's mask: the 88 most reliable positions of N = 512 by polarization
weight, most of them at high positions, where information bits sit next to each other. The leaf schedule of
``scl_ctrl`` takes two frozen leaves in one cycle only when both bits of a pair are frozen, so a mask whose
information bits stand next to frozen bits should take longer. We measured how much.

How it was run
--------------

``python3 scripts/mask_cycles.py`` (commit of this record, on release 1.2's RTL as ``make eco-sources`` writes it
to build/eco/src) regenerates the ``single``, ``workload`` and ``levels`` sets in scratch folders under
build/mask_cycles with the same seeds and candidates as model/gen_cases.py, the mask alone replaced, builds the
testbench with Verilator for LIST_SIZE 4 (the RTL's) and 8, and runs ``+test=single`` and ``+test=workload`` at
``+period_ns=1.111``. Every run ended in BENCH PASS, so every result matched the model for its mask. The
committed case sets and the bench are not changed. The run took 3 min 20 s on two cores.

Masks, each with 88 ones below 512:

* workload, as the committed sets. At LIST_SIZE 4 the regenerated sets equal tests/cases line for line.
* odd: positions 1, 3, ..., 175, so every information bit has a frozen partner.
* last: positions 424 to 511.
* even-spread: position floor(512 k / 88) + 5 for k = 0 to 87 (5, 10, 16, ..., 505, 511), again every information bit
  beside a frozen one.

Results
-------

=========  ===========  ===========  ================  =====================
LIST_SIZE  mask         pass cycles  candidate cycles  three-pass candidates
=========  ===========  ===========  ================  =====================
4          workload     2,919        8,419             10 of 12
4          odd          2,954        8,524             12 of 12
4          last         2,910        8,392             12 of 12
4          even-spread  2,954        8,524             12 of 12
8          workload     2,923        8,431             8 of 12
8          odd          2,958        8,536             12 of 12
8          last         2,914        8,404             12 of 12
8          even-spread  2,958        8,536             12 of 12
=========  ===========  ===========  ================  =====================

Breaking every frozen pair costs 35 cycles a pass and 105 a three-pass candidate at either list size, and the
last 88 positions are 9 cycles faster than the workload's mask. Eight paths add 4 cycles a pass over four. Every
figure stays within 3,200 a pass and 9,600 a candidate. The odd and even-spread masks give the same counts, since both
leave each of the 88 information bits beside a frozen bit.

With the three new masks every ``workload`` candidate fails all three passes, so the set no longer has the two
candidates that pass only after re-estimation (model/gen_cases.py prints NOT MET for its own check). That does not
change the cycle count of a three-pass candidate. The LIST_SIZE 8 bench was seen to fail on the LIST_SIZE 4
control sets (9 results differ), so the build does run at eight paths.

Not covered
-----------

Only these four masks, at N = 512 and 12 x 3, were run, so the worst mask is not proven. Masks at N = 128 and
256, and the 1 GHz period, were not run (the counts are in cycles, so the period does not change them).
