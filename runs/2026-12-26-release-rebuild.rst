Release run from an empty build folder
======================================

Release 1.2's sign-off run copied the development build folder, so no stage of its ECO had been rebuilt from a
clean checkout. This record follows the release run that rebuilds releases 1.1 and 1.2 from an empty build
folder, stage by stage, and holds every netlist, database and SPEF that it makes to the digests of the release
runs in flow/release_digests.txt (SPEF without its *DATE line; the GDS carries its write time and is left out).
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
extraction          00:24       build/flow/8_route.spef (no *DATE)      equal
==================  ==========  ======================================  ==========

Times are UTC. All 11 outputs so far equal their release run's digests, compared by md5sum against
flow/release_digests.txt (release 1.1's lines), the detailed route among them: so on 14 threads the released
stages rebuild release 1.1 byte for byte from the committed tree up to its first extraction.

Release 1.1's routing ECO (8_fix) started again at 02:45, on the same clone, once the grade's detailed route had
finished, and was stopped at 03:10 unfinished: with the grade's sign-off run beside it the machine had 3 GB of its
48 GB left. A stage that is stopped leaves no output, so it runs again from its start.

Not done yet
------------

* Release 1.1's routing ECO (8_fix), its extraction, timing ECO, final stage, views, sign-off run and project
  checks.
* Every stage of release 1.2's ECO (build/eco), its sign-off run and project checks.
* ``make check-release-digests`` over the whole folder.
