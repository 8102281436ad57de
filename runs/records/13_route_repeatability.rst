Route repeatability: run 29
===========================

Runs 25 and 27 were built from fresh clones at 8 threads, and their top
databases are the same bytes up to ``7_cts.odb``, as is the
route stage's own hash of its inputs and command. The two ``8_route.log``
files agree line for line, times and memory aside, until the table at the
end of the detailed router's first pass::

    run 25  EOL M2 270  Metal Spacing M2 130  Short M4 65  wire 125161 um  vias 228785
    run 27  EOL M2 269  Metal Spacing M2 131  Short M4 64  wire 125160 um  vias 228793

The memory printed after track assignment already differs (2,823.67 and
2,892.72 MB), although the design is the same.

Cause
-----

Every probe took run 27's ``7_cts.odb`` and the route stage's inputs into a
scratch clone and ran OpenROAD at 8 threads with a fixed environment
(``runs/probes/route_pass.sh``), on a machine shared with other work.
``runs/probes/route_pass.tcl`` runs ``flow/route.tcl`` as committed, writes
the database and DEF in front of the detailed router and stops the router
after its first pass. ``runs/probes/drt_pass.tcl`` runs the detailed router
alone on such a database. ``runs/probes/route_stages.sh`` runs the top's
two new route stages as ``make -n top-route`` prints them, with the
router's pass limit lowered.

Two runs of the stage in one session, with the same environment and clone
paths of the same length, gave the same DEF in front of the router and
different wires after its first pass (6,782 and 6,788 violations, 4,194 and
4,200 at 100% of the pass). A third outcome beside runs 25 and 27, with the
same conditions twice, rules out the environment and the path as the only
cause. In the router's published source, the nets and pins named by each
violation are queued for rerouting and checking in the order of their
addresses (``std::set<frBlockObject*>`` in its reroute queue). In one
session, its objects for the nets that repair added are made after pin
access and global routing, whose threads split their work differently from
run to run, which would move the addresses and the queue's order with the
load. That path was read, not traced in the tool.
The databases written in front of the router differ in their bytes too
(43,843,080 and 43,843,100), with the same DEF, guides (212,537), preferred
access points and instance pin-access indexes.

The detailed router in a session of its own, which builds its nets and pins
as it reads the database, gave the same DEF from both of those databases.

Fix
---

The route stage is now two stages, ``8_global`` (``flow/route.tcl``, which
ends by writing ``8_global.odb``) and ``8_route``
(``flow/detail_route.tcl``, the detailed router, the antenna check and the
summary line), at both levels. Both start from a fixed environment
(``ROUTE_ENV``), because the caller's holds make's jobserver name and the
shell's variables, whose sizes move the heap. This is a precaution: the
router alone with a 300-byte larger environment (D4) gave the same wires. Nothing up to ``7_cts.odb``
can change, because those stages' commands and inputs are as they were and
their hashes still match.

=================================  ===========================  =========  ==============
probe, from run 27's               session                      first      routed DEF
``7_cts.odb``                                                   pass
=================================  ===========================  =========  ==============
A, route stage as committed        one session                  6,782      (second pass
                                                                           run, 729)
B, as A                            one session                  6,788      ``ec329ee3``
D1, router on A's database         router alone                 6,783      ``a273f5b3``
D3, router on B's database         router alone                 6,783      ``a273f5b3``
D4, as D1, environment 300 bytes   router alone                 6,783      ``a273f5b3``
larger
F1, the two new stages             as make prints them          6,783      ``a273f5b3``
F2, as F1, caller's environment    as make prints them          6,783      ``a273f5b3``
with 300 more bytes and a
jobserver name
=================================  ===========================  =========  ==============

Every probe stopped the router after its first pass to save time (about 9
minutes a pass at 8 threads under the load of the day, 13 to 29 minutes a
probe). A full route of the new stages was not run, so its pass count and
the sign-off of a routed top from it are not known. The partition's route
stages were not run either. A clone at a path of another length, a second
machine and another OpenROAD build were not tried.

A whole route of the new stages followed in run 31. Its build routed the
top by make, and ``runs/probes/route_stages.sh`` routed the same
``7_cts.odb`` (copied with the partition's and memories' views) in a
second clone at a path of the same length, both at once on the loaded
machine. Both took 6,925, 802, 527, 11, 1, 1 and 0 violations over seven
passes, and their ``8_route.odb`` files are the same bytes (``f8b17d8a``),
with the same DEF (``33a9ea84``), while their ``8_global.odb`` files
differ in bytes.
