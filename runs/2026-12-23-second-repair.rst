Scan enable buffering and a second setup repair
===============================================

Two faults showed after the mapping-target run, and both are fixed in ``flow/place.tcl``.

::

    taskset -c 0-7 make ci-flow LIST_SIZE=4       Yosys 0.69+post, OpenROAD 26Q2

Scan enable
-----------

A trial global route of the placed design stopped us at::

    [WARNING GRT-0281] Net scan_en has a large fanout of 9712 terminals.

Both modes hold ``scan_en`` by case analysis, and ``buffer_ports`` and ``repair_design`` leave a constant
net alone, so the enable of every scan flip-flop and clock gate hung on the port. The case analysis is now
released while they run; the electrical repair inserted 491 buffers instead of 303, and the enable has a
tree. The global route was stopped after 14 extra rounds against overflow with that net in place, and has
not been run since.

Legalization after repair
-------------------------

With the enable buffered, the setup repair reached -38.1 ps, and the legalization after it gave the worst
setup slack back to -103.7 ps. The resized cells sit in the full register-file and leaf regions, and the
legalizer moved them far (the repair's new buffers over the RE buffers need up to 400 rows). A second,
shorter repair after the first legalization recovers it. A legalization with the default displacement
failed there (``DPL-0036`` on 60 ``rebuffer`` cells), so both keep ``-max_displacement {1000 400}``.

==============================  ==============  ===============  =============
figure                          mapping target  enable buffered  second repair
==============================  ==============  ===============  =============
WNS ``clk``                     -62.9 ps        -103.7 ps        -5.9 ps
WNS ``cfg_clk``                 +274.9 ps       +274.9 ps        +274.9 ps
TNS                             -2.0 ns         -7.0 ns          -0.04 ns
register file, PE, itself       -47.6 ps        -49.2 ps         +0.2 ps
register file through the leaf  -62.9 ps        -103.7 ps        -5.9 ps
leaf into the sort              +12.1 ps        +12.3 ps         +12.3 ps
sort to the register file       -5.8 ps         -4.0 ps          +1.0 ps
sort to the path state          +269.6 ps       +270.1 ps        +270.1 ps
cells                           57,336          57,560           57,576
SLVT share                      2.5%            2.1%             2.2%
utilization                     49%             49%              49.5%
==============================  ==============  ===============  =============

Both clocks are inside the placement targets (-56 ps on ``clk``, -111 ps on ``cfg_clk``). The register
file's read-through-PE-to-write path is positive by 0.2 ps, which leaves nothing for the clock tree; the
worst path is still the register file's read into the leaf (``u_scl.u_regfile`` to ``u_scl.u_leaf``),
through the read selects' buffer tree. ``scripts/check_floorplan.tcl`` passes its nine items (49.5%
utilization, die 270.0 x 135.0 um), and ``signoff run --early`` gives ``SIGNOFF PARTIAL`` with lock,
placement, exceptions, constrained and sdc passed.

Run time of the placement stage 19.9 minutes (global placement 9.4, electrical repair 3.2, first setup
repair 4.7, second 1.2, reports 1.4), so ``make ci-flow`` from a clean build takes about 24 minutes, over
the 20 aimed at.

.. image:: 2026-12-23-placement.png
