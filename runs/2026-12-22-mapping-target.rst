Gate mapping target and the CI flow's run time
==============================================

ABC maps each path for delay only until it meets the target of ``abc -D``, and then for area. With the
target at the core period (1,111 ps) the estimator kept a chain of fourteen AO32 cells (1,058 ps without
wires), and the leaf and PE adders stayed ripple chains of majority cells. We lowered the target to 800 ps
and then to 650 ps, which leaves room for wires, the 5% derate and the 35 ps of uncertainty. The cell count
did not change (57,396 cells at ``LIST_SIZE`` = 4 for 1,111, 800 and 650 ps on the same RTL); ABC sizes
the gates instead.

=============================  ==========  =========  =========
figure                         1,111 ps    800 ps     650 ps
=============================  ==========  =========  =========
WNS without wires, ``clk``     +16 ps      +130 ps    +155 ps
WNS placed, ``clk``            --          -167.4 ps  -62.9 ps
WNS placed, ``cfg_clk``        --          +127.8 ps  +274.9 ps
TNS placed                     --          -9.4 ns    -2.0 ns
register file, PE, itself      --          -115.4 ps  -47.6 ps
register file through leaf     --          -167.4 ps  -62.9 ps
sort to register file          --          -48.3 ps   -5.8 ps
SLVT share                     --          3.4%       2.5%
=============================  ==========  =========  =========

The 800 ps column is the first placement, and the 650 ps column the run of ``make ci-flow LIST_SIZE=4``
from a clean build. Its timing is within 7 ps of the target for ``clk`` (-56 ps) and well inside the one
for ``cfg_clk`` (-111 ps), and the worst paths are those of the first placement: the register file's read
selects and the sort's copy selects, with hundreds of loads each, and the leaf's logic after the read.

The SDC's derate on the SRAMs' check times was first -early 0.90, which shortens their hold times.
``signoff run --early`` failed it (``the derate helps, by 10%``); both directions now lengthen the checks
by 10%, and the early run passes (``SIGNOFF PARTIAL``, 5 groups passed, 40,702 timed endpoints).

Run time of ``make ci-flow`` at 8 threads, 25 minutes 16 seconds, against the 20 minutes aimed at:

==========================  ========
step                        time
==========================  ========
synthesis                   1.4 min
floorplan                   0.5 min
power grid                  1.4 min
scan replacement            0.4 min
global placement            10.1 min
electrical repair           2.7 min
setup repair                6.5 min
reports                     1.7 min
shift-mode constraints      0.6 min
==========================  ========

Global placement is the largest part: two timing-driven rounds that keep their repairs, and four
routability rounds. Stopping CI at global placement (``build/flow/5_place_global.odb``, which
``place.tcl`` writes) would take about 15 minutes, but the early sign-off check would then judge a design
without port buffers.
