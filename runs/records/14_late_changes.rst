Late changes as patches: run 28
===============================

Commit f7ed176 put ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
``designs/`` back to release 1.0's (commit 32f14e2, whose ``rtl/`` equals
the RTL freeze 97bd219 and whose bench has the ``reload`` run) and made
``eco/full_scale.patch`` the forward change of all five, applied to a copy
by ``flow/eco_tree.sh``. Two facts were to be shown: the patch gives
release 1.2's files, and the layout does not move because files moved.

``git diff 32f14e2 -- rtl tb model tests/cases designs`` is empty. The
patch applied to a copy of those folders gave 6b35853's files byte for byte
(``diff -r`` against ``git archive 6b35853``).

The routed top does not repeat from build to build (run 29), so the
comparison stops at the clock tree. A fresh clone of f7ed176 with an empty
build folder ran ``make -j 2 top-cts`` at 8 threads (17:46 to 18:40, on a
machine shared with other work), and its databases were compared with run
27's by ``cmp``:

========================================================  =========================
file                                                      against run 27
========================================================  =========================
``sbp_part``: 2_floorplan to 7_cts (7 databases)          byte for byte
``sbp_part``: final.def, sbp_part.lef, sbp_part_ss.lib    byte for byte
``sbp_top``: 2_floorplan to 7_cts (7 databases)           byte for byte
``1_synth.v`` of both levels                              byte for byte, from a
                                                          synthesis at run 27's
                                                          paths (below)
========================================================  =========================

The netlists name their sources by path in ``src`` attributes (run 25's and
run 27's differ in those alone). A second clone of f7ed176 therefore ran
``make part-synth top-synth`` in a mount namespace in which the clone and
its build folder were bound at run 27's paths, and both netlists had run
27's checksums (``5faa5b1f`` partition, ``23ef635e`` top).

The same build then routed the top with the flow of that commit, still one
session for the whole route stage, and gave a third outcome from one
``7_cts.odb``: 6,784 violations after the router's first pass and 707
after its second, where run 25 read 6,782 and 714 and run 27 6,782 and
720. It ended with none. Run 29 gives the cause.
