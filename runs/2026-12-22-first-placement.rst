First placement of the whole RTL
================================

The whole RTL went through synthesis, floorplan, grid, scan replacement and placement at
``LIST_SIZE`` = 4 (passed with ``-G``, since the RTL's default is still 8), on 8 threads.

::

    taskset -c 0-7 make place LIST_SIZE=4        Yosys 0.69+post, OpenROAD 26Q2

Outline and cells
-----------------

The floorplan sized the core from the netlist: 8,456 um2 of cells after scan replacement plus 12%, and
8,882 um2 of macros, at 52%. The die is 270.0 x 135.0 um (core 267.84 x 132.84 um). Placement added 345
cells, and the design stands at 57,741 cells and 49.3% utilization, with the clock tree and hold repair
still to come. 9,570 flip-flops became scan flip-flops (8,924 on ``clk``, 646 on ``cfg_clk``; the lists are
in ``build/flow/4_scan_flops.tsv``).

Failures on the way
-------------------

* ``[ERROR GPL-0301] Utilization 115.850 % exceeds 100%`` and, once the regions were larger,
  ``[ERROR GPL-0305] RePlAce diverged``. The global placer counts every placement blockage as fixed area
  inside every region (the same 1,024.8 um2 in all three, and -70% utilization for the sort region). The
  partial blockages in front of the SRAM pins are gone, and the keep-out's blockage is lifted while global
  placement runs; the keep-out has no rows, and the blockage is back before legalization.
* ``[ERROR DPL-0036] Detailed placement failed`` on 271 repair buffers (``wire*``, ``load_slew*``) that
  ``repair_design`` had put over the 84 um RE buffers, more than 100 rows from a free row.
  ``detailed_placement -max_displacement {1000 400}`` legalizes them.
* A region that overlapped a macro was counted by the placer as free area. Regions are now cut around
  the macros and their halos.

Timing at SS
------------

Slow corner, 5% OCV, the SRAMs derated by 10%, 35 ps and 67 ps of setup uncertainty, ideal clocks and
placement parasitics:

============================================  =========  =========
figure                                        after GPL  placed
============================================  =========  =========
worst setup slack, ``clk``                    -894 ps    -167.4 ps
worst setup slack, ``cfg_clk``                +123 ps    +127.8 ps
total negative slack                                     -9,445 ps
register file through the PE array to itself             -115.4 ps
register file through the leaf                           -167.4 ps
leaf into the path-metric sort                           +0.1 ps
path-metric sort to the register file                    -48.3 ps
path-metric sort to the path state                       +165.6 ps
SLVT share                                               3.4%
============================================  =========  =========

The synthesized netlist met 130 ps of slack without wires, so nearly all of the miss comes from wires and
fanout inside the decoder column. The worst paths, all in the survivor loop and the register file, are:

* Register file read into the leaf, -167 ps. A register of the register file drives the read crossbar's
  select through a tree of four buffers (26, 18 and more loads, 250 ps), then five levels of crossbar
  selection (OA22, OA211, OA21, OA222, OAI21, 240 ps), and the leaf adds fourteen levels before its
  register (600 ps).
* Register file through the processing elements back to the register file, -115 ps. A pointer register
  fans out through an inverter and three buffers (310 ps), then the PE crossbar (AO222), the g function's
  add as a ripple of four majority cells, the saturation and the write select (830 ps).
* Path-metric sort to the register file, -48 ps. A survivor index of the sort drives 23, 37 and 36 loads
  through a buffer tree (650 ps before the first gate of the register file) to the copy selects of every
  entry.

These are RTL paths that one cycle cannot carry once placed: the read and copy selects are single
registers with hundreds of loads across the register file and the PE array. Copies of those registers
per path (or per bank), a decoded one-hot select registered ahead, and the leaf's LLR logic split from
the read would each give back 150 to 300 ps. The placement picture shows the regions as planned (the
register file above the PE array and leaf, the sort at its east side), so the distances are set by the
area of the register file itself.

Congestion from the placer's estimate: the top 2% of routing tiles at 1.06 of capacity, the top 5% at
0.96, a total overflow of 193. Global routing has not been run.

Run time
--------

32 minutes from synthesis to the placed database, against the 20 minutes aimed at for CI: synthesis
2 minutes, floorplan 1, grid 1.5, scan 0.5, global placement about 17 (timing-driven with two non-virtual
repair rounds, and four routability rounds), electrical repair and legalization 5, setup repair 4.

.. image:: 2026-12-22-first-placement.png

The picture (``make image``) colours the cells by unit: front end orange, CMAC array green, processing
elements purple, leaf cyan, register file yellow, sort brown, path state pink, settings and pass control
dark green, buffers blue; macros are grey, the regions are framed and the keep-out hatched.
