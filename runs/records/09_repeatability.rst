Repeatability of the tree stage
===============================

Runs 21 and 22 were built from identical stage inputs, and their partition
placements (``6_place.odb``) are equal byte for byte. From the tree stage
on they differ: the mirroring step at the end of the partition's tree stage
flipped 9,258 cells in run 21 and 9,257 in run 22, and every later stage
followed. A third build of the same commit, from a fresh clone on another
machine, gave run 21's figures to the last digit. The flow therefore falls
one of at least two ways from one set of inputs.

Experiments
-----------

Every run below took run 22's ``6_place.odb`` and the committed scripts of
commit ef57918, with 8 threads, in a folder of its own. The databases were
compared by checksum and, where they differed, by their DEF.

========================================  ====  ================  ================================
tree stage (``flow/sbp_part/cts.tcl``)    runs  load              ``7_cts.odb``
========================================  ====  ================  ================================
address randomization off (setarch -R)    2     two runs at once  both as run 22 (9,257 mirrored)
address randomization on                  2     two runs at once  one as run 22, one new
address randomization off                 3     three runs and    one as run 21 (9,258 mirrored),
                                                a routing job     two as the new one above
========================================  ====  ================  ================================

The logs of all seven runs are the same line for line up to the mirroring
step, whose ``DPL-0020`` line gives 9,257 or 9,258. The DEFs differ only in
the orientation of two cells, one inverter and one flop of the partition's
last Golay stage (``u_corr.u_stage6``), which lie side by side. Address
randomization alone is therefore not the cause: with it off, the outcome
still changed with the load on the machine.

The stage was then cut in front of its last ``optimize_mirroring`` and the
database written there. From that database, ``optimize_mirroring`` alone
gave the same DEF in 6 of 6 runs, three with 1 thread and three with 8, all
at once (9,258 mirrored). The mirroring step's choice thus rests on the
state that the tree stage leaves in memory, and not on the placement that
it writes.

Fix
---

The tree stage of each level now ends with its legalized database
(``7_cts_legal.odb``), and ``flow/mirror.tcl`` runs the mirroring, the
supply connection, the placement check and the stage reports in a session
of its own, from the written database. Three runs of the partition's two
sessions at once, under load, gave the same ``7_cts_legal.odb`` and the
same ``7_cts.odb`` (9,258 mirrored) in each. Every OpenROAD session of the
flow also runs with address randomization off (``setarch -R``), which
removes one more source of order from run to run, although it did not cure
this step on its own.

The mirroring in the placement stage (``flow/detail_place.tcl``) stays in
its session: its database was the same in runs 21 and 22 and in every
other build of that commit.

Check on the release build
--------------------------

The partition of release 1.1's build (run 25, commit 3cb851a for the
partition's stages) was built a second time at once, in another build
folder of the same machine, with the same thread count and at a lower
priority, while the release build's top was routed beside it. Stage by
stage:

=====================================  ==========================================
output                                 second build against the release build
=====================================  ==========================================
``2_floorplan.odb`` to ``7_cts.odb``   the same bytes (7 databases)
``8_route.odb``, ``9_finish.odb``,     different bytes; the final DEF, which holds
``final.odb``                          every cell and wire, is the same
``final.def``, ``final.v``             the same bytes
``final.spef``                         the same but for its date line
``final.gds``                          no difference (``strmcmp``); the bytes
                                       differ only in the stream's time stamps
LEF, Liberty at SS, TT and FF,         the same bytes
clock arrival files
=====================================  ==========================================

The synthesized netlist of the second build came from an earlier session
of that build folder (its stage was up to date) and differs from the
release build's only in the source paths that Yosys writes into it; every
database from the floorplan on is the same. The partition's sign-off on
the release build gave the figures of run 22 to the last digit (setup
+5.453 ps, hold +6.372 ps, power 95.161 mW, wire length 184,265 um), with
9,258 cells mirrored in the tree stage against run 22's 9,257. Only one
machine was used, so a build on another machine is not covered.
