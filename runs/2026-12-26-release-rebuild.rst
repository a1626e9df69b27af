Release run from an empty build folder
======================================

Release 1.2's sign-off run copied the development build folder, so no stage of its ECO had been rebuilt from a
clean checkout. This record follows the release run that rebuilds releases 1.1 and 1.2 from an empty build
folder, stage by stage, and holds every netlist, database and SPEF that it makes to the digests of the release
runs in flow/release_digests.txt (SPEF without its \*DATE line; the GDS carries its write time and is left out).
The released stages run on the thread counts fixed in the make files (14 for release 1.1's stages), whatever
NUM_THREADS says. The run may span sessions: each stage's content stamp tells make what is left.

The checkout and its build folder
---------------------------------

A clone of main at 35e66ea, with build/ a link to an empty folder outside the checkout. The run is a script of
make targets in order: ``make views``, the sign-off command on signoff/pscch_dec.toml, ``make project-checks``,
``make eco-signoff`` and ``make check-release-digests``. It ran at the lowest CPU priority beside the 1 GHz
grade's stages, and was stopped when release 1.1's routing ECO stage (8_fix) began, so that the grade's detailed
route could have the machine's memory (each detailed route takes about 30 GB).

Session of 2026-12-25/26, commit 35e66ea
----------------------------------------

==================  ==========  ======================================  ==========
stage               finished    output                                  digest
==================  ==========  ======================================  ==========
synthesis           22:42       build/flow/1_synth.v                    equal
floorplan           22:42       build/flow/2_floorplan.odb              equal
power grid          22:43       build/flow/3_pdn.odb                    equal
scan                22:44       build/flow/4_scan.odb                   equal
global placement    22:51       build/flow/5_place_global.odb           equal
placement           22:54       build/flow/5_place.odb                  equal
scan stitch         22:55       build/flow/6_stitch.odb                 equal
clock tree          23:01       build/flow/7_cts.odb                    equal
global route        23:15       build/flow/8_grt.odb                    equal
detailed route      00:24       build/flow/8_route.odb                  equal
extraction          00:24       build/flow/8_route.spef (no \*DATE)     equal
==================  ==========  ======================================  ==========

Times are UTC. All 11 outputs so far equal their release run's digests, compared by md5sum against
flow/release_digests.txt (release 1.1's lines), the detailed route among them: so on 14 threads the released
stages rebuild release 1.1 byte for byte from the committed tree up to its first extraction.

Release 1.1's routing ECO (8_fix) started again at 02:45, on the same clone, once the grade's detailed route had
finished, and was stopped at 03:10 unfinished: with the grade's sign-off run beside it the machine had 3 GB of its
48 GB left. A stage that is stopped leaves no output, so it runs again from its start.

The routing ECO then ran alone from 03:49 to 05:03, and extraction, the timing ECO, the final stage and the views
followed by 05:13. ``make check-release-digests`` then found all 18 of release 1.1's digested outputs equal (the
11 above, 8_fix.odb, 8_fix.spef, 8_eco.odb, 9_final.odb, 9_final.def and the views' netlist and SPEF). The
sign-off command on signoff/pscch_dec.toml read SIGNOFF PASS with 28 checks passed (05:37), and ``make
project-checks`` passed 17 of 17 (05:46). Release 1.2's ECO stages (``make eco-signoff``) had just started when the
session ended and were not rebuilt.

Session of 2026-12-26, commit 1db559c, a new machine
-----------------------------------------------------

The machine had been replaced and /var/cache was empty, so release 1.1 was built again from nothing on a checkout
of main, with build/ a link to an empty folder. The run was ``make global-route``, ``make route``, ``make fix``
and ``make final views``, on the pinned 14 threads, beside the 1 GHz grade's stages up to placement for the first
40 minutes and alone after that.

==================  ==========  ==========
stage               finished    time
==================  ==========  ==========
synthesis           13:10       1 min
placement           13:24       13 min
clock tree          13:32       8 min
global route        13:52       20 min
detailed route      14:59       67 min
routing ECO         16:21       82 min
timing ECO, final   16:27       6 min
views               16:33       6 min
==================  ==========  ==========

``make check-release-digests`` (16:37) found all 18 of release 1.1's digested outputs equal to the release run's,
and passed the stamp line of every release 1.1 stage. It read 39 passed and 24 failed: the 24 are release 1.2's
ECO outputs and stamps (9 digests, 15 stamps), missing since build/eco/flow was not built. ``signoff run
signoff/pscch_dec.toml --only slack,electrical -v`` on this database passed all 36 slack and 13 electrical items:
setup +4.3 ps at SS, hold +2.6 ps at FF, worst slew 290.5 ps at SS.

Sessions of 2026-12-26/27, commits 6ae6a3d to d485e3e, a third machine
-----------------------------------------------------------------------

The machine had been replaced again, and release 1.1 was built from an empty folder on a checkout of main beside
the 1 GHz grade's rebuild, on the pinned 14 threads. The build folder outlived the first session, so the second
went on from the stages it held.

====================  ================  ==========
stage                 finished          time
====================  ================  ==========
synthesis to stitch   12-26 19:54       20 min
clock tree            12-26 20:04       10 min
global route          12-26 20:29       25 min
detailed route        12-27 00:41       91 min
extraction            12-27 02:29       1 min
routing ECO           12-27 04:33       123 min
timing ECO, final     12-27 04:42       9 min
views                 12-27 05:12       6 min
====================  ================  ==========

The detailed route waited for the grade's route and its sign-off items, and the routing ECO for the next
session; both then ran alone. The routing ECO took 123 minutes here against 82 on the second machine, with an
equal output, and a CI rehearsal took 2,041 s here against 1,074 s on an earlier machine: this machine is slower.

``make check-release-digests`` (05:13) found all 18 of release 1.1's digested outputs equal to the release run's,
and read 35 passed and 28 failed. 24 of the failures are release 1.2's ECO outputs and stamps, missing since
build/eco/flow was not built. The other 4 are release 1.1's own: the stamps of the Liberty views at SS, FF and TT
and of the views check, whose inputs pscch_dec.model.sdc, pscch_dec.func.sdc and pscch_dec.shift.sdc differ from
the release run's, though the final database they are written from is equal. These files are write_sdc's output of
constraints/func.sdc and constraints/shift.sdc, which source the sign-off installation's /opt/signoff/sdc.tcl, and
that helper picks each port's reference register (``-reference_pin``, the register nearest the mean clock arrival
at every corner). The helper is not among the stamps' inputs. The SDC written here names
``u_cfg_regs.read_response_error_reg/CLK`` and ``u_scl.u_regfile.sums_rdata[10]_reg/CLK``; the release run's files
are not kept, only their digests, so what differs in them was not found. The second machine's rebuild had these
four stamps equal.

Release 1.2's ECO stages (``make eco-views``) started at 05:13. The ECO's synthesis netlist and its apply stage's
database (build/eco/flow/1_synth.v, 2_apply.odb) equal their digests, by md5sum against flow/release_digests.txt,
and the ECO's detailed route left 25,039 markers after its first round (22 minutes), as in release 1.2's run. The
route was stopped at 05:48 in its second round: it took 92 minutes in release 1.2's run, and at this machine's
speed it and the stages after it could not end inside the session.

Not done
--------

* Release 1.2's ECO from its detailed route on (route, extraction, timing ECO, final stage, views), its sign-off
  run and project checks, on any of the three machines.
* The whole sign-off run and the project checks of release 1.1 on the second and third machines.
* The cause of the views' SDC that differ on the third machine.
