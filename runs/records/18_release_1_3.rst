Release 1.3: run 33
===================

Release 1.3 is release 1.2's design with the readout-restart defect fixed
in the read scheduler, as a second functional ECO on the routed top of
release 1.2 (verification manual, Readout restart; physical design manual,
Functional ECO of release 1.3). It changes no port, register or target.

The build
---------

Commit 7a41e56 was cloned afresh into a new folder, with ``build/`` a link
to an empty folder, and ``make -j 2 signoff`` ran once, from 23:14:43 to
01:54:13 UTC (2 h 39 min 29 s), with no pull and no step by hand; it ended
with status 0. The machine has 15 CPUs (AMD EPYC) and 47 GiB of memory,
every OpenROAD session ran with 8 threads. Beside it ran the ``--seed 2``
mutant draws (3 threads each), a CI run of the test command (23:19 to
23:36), the partition's DRC review draws (from 00:32) and the top's (from
01:24), so the wall time is that of a loaded machine. The clone's path had the length of run 32's, so that the two
builds could be compared byte for byte. Only this machine was used.

=====================================  ===================================
verdict                                run 33
=====================================  ===================================
``sbp_part``                           SIGNOFF PASS, 28 checks
``sbp_top_base`` (the frozen top)      SIGNOFF PASS, 29 checks
``sbp_top`` (the delivered top)        SIGNOFF PASS, 30 checks, frozen and
                                       goals among them
own checks                             12 of 12
``make release-check``                 SIGNOFF PASS for all three (29, 31
                                       and 30 checks), 01:54:41 to 02:35:29
``make views``                         pass, 01:54:44 to 01:56:55
``make clock-reports``                 6 of 6 pass, 01:56:55 to 02:06:12;
                                       core domain skew 77.5 / 73.5 / 74.5
                                       ps at SS, TT, FF
``make images``                        pass, 02:06:12 to 02:06:47; the
                                       partition's placement picture is run
                                       27's bytes
mutants, ``--seed 2``, partition       29 of 30, 19 of 20 (196 s); the
                                       two survivors of release 1.2
mutants, ``--seed 2``, top             29 of 30, 18 of 20 (450 s); the
                                       three FIFO survivors of release 1.2
DRC review draws                       ``--only drc --seed N``, each with its
                                       own ``--out``: partition seeds 2 and
                                       3 pass on 42 of 208 windows each
                                       (500 s, 482 s), top seed 2 passes on
                                       203 of 1,015 (1,594 s)
=====================================  ===================================

Sign-off figures
----------------

==================================  ==============  ==================  ==============
figure                              ``sbp_part``    ``sbp_top_base``    ``sbp_top``
==================================  ==============  ==================  ==============
setup WNS at SS                     +3.4 ps         +14.1 ps            +14.1 ps
hold WNS at FF                      +8.0 ps         +7.2 ps             +4.5 ps
clock-pin slew at TT                56.8 ps         32.7 ps             38.7 ps
power at SS on the workload         95.2 mW         389.5 mW            389.5 mW
static IR drop, VDD / VSS           0.96 / 0.95%    1.38 / 1.39%        1.38 / 1.39%
cells                               30,706          24,468              24,518
cell area                           4,770.9 um2     3,567.0 um2         3,571.9 um2
coverage, lines / branches          99.2 / 98.9%    99.5 / 98.5%        99.5 / 98.8%
mutants, all / control              96.7 / 100%     100 / 100%          100 / 100%
==================================  ==============  ==================  ==============

The top's worst hold path at FF is ``cmd_valid`` into the command decoder,
as in run 32. The partition's figures are run 31's and run 32's.

Flat timing of the assembly (own checks, both netlists with their
parasitics):

============  ===========  ==========
mode, corner  setup WNS    hold WNS
============  ===========  ==========
func, SS      +14.1 ps     +15.2 ps
func, FF                   +8.0 ps
shift, SS     +661.3 ps    +34.4 ps
shift, FF                  +8.2 ps
============  ===========  ==========

Through the readout gates the worst flat setup path at SS runs from
``phase_q[3]`` to ``column_q[0]`` at +143.4 ps, and the worst hold path
reads +128.7 ps at SS and +60.7 ps at FF; through the flag register +595.5
ps of setup and +94.1 ps of hold at SS. The core clock's flat skew at SS is
77.5 ps (393.7 ps to 471.1 ps over 28,492 flops). Hold buffers take 5.99%
of the partition's cell area and 7.37% of the top's, SLVT cells 17.57%,
21.83% and 18.28% of the partition, the top and the assembly, and the
widest channel is 8.664 um. All 24 scan chains shift 64 bits true; the
spine's four keep 948, 948, 949 and 945 flops.

The frozen check and the ECO stages
-----------------------------------

The frozen check holds the delivered top against the base
(``build/flow/sbp_top/9_eco.odb``): 50 cells added (the flag stage's 41
cells with the flag register and its 3 hold buffers, and the readout
stage's 6 gates), 0 removed, 0 resized, 0 moved; no change of ports, pins, pin order, outline or clock
tree beyond the flag register that ``except`` allows. ``nets_rerouted`` is
970, under the goal of 1,147.

==============================================  =====================  =====================
stage summary                                   full-scale flag        readout restart
                                                (``10_full_scale``)    (``11_readout``)
==============================================  =====================  =====================
cells added, removed, resized                   41 and 3 hold          6, 0, 0
                                                buffers, 0, 0
nets in the stage's list (patch, beside,        801 (131, 667, 0, 3)   141 (13, 126, 0, 2)
new guides, worker edges)
router violations at the end                    0                      0
base nets with changed wires (outside list)     645 (10)               107 (0)
new nets                                        44                     6
clock nets changed                              3: the flag's leaf,    0
                                                two beside the patch
threshold-voltage swaps after the stage         0                      0
==============================================  =====================  =====================

The readout patch's ends read +143.4 ps of setup and +24.3 ps of hold on
the stage's own extraction. Every stage log of the top from ``9_eco`` to
``11_eco`` equals run 32's line for line once times and memory are left
out.

Against run 32 and run 27
-------------------------

Content checksums (``scripts/layout_checksums.py``: a GDS without its
header times, a SPEF without its date line, a DEF as it is), in
``runs/checksums_run33.txt``:

============================================  ==========  ==========  ==========
file                                          run 27      run 32      run 33
============================================  ==========  ==========  ==========
``sbp_part/final.def``                        8aa14c8c    3b809b73    3b809b73
``sbp_part/final.gds``                        37e3e05d    f6ca56cc    f6ca56cc
``sbp_part/final.spef``                       302ce75b    95572d69    95572d69
``sbp_top/9_eco.def`` (base)                  aaca39d6    f66c2c60    f66c2c60
``sbp_top/9_eco.spef``                        78544605    8101a66a    8101a66a
``sbp_top/10_eco.def`` (release 1.2 top;      b41cb735    ccce8290    ccce8290
run 27: its ``final.def``)
``sbp_top/final.def``                         \-          f21ca664    f21ca664
``sbp_top/final.gds``                         \-          6a1c3313    6a1c3313
``sbp_top/final.spef``                        \-          c1a02ff3    c1a02ff3
============================================  ==========  ==========  ==========

Run 33 repeats run 32, a development build in another clone (its
partition's stages from run 31 at commit 678dc69, its top's from commit
2c72e2a, each with the release commit's stage inputs), in every one of
these files. Every database of both levels, from
``2_floorplan.odb`` to ``final.odb``, is also the same bytes as run 32's,
except the top's ``8_global.odb``, whose bytes differed between two routes
of one database in run 31 as well; the detailed route that reads it wrote
the same ``8_route.odb``.

Against run 27 the partition, the base and the release 1.2 top all differ.
The cause is the removed cause of part 4 (record 13): the partition's
detailed route now runs in a session of its own, which changed its layout
(run 31), so its views changed and the top was laid out again from its
floorplan with 84 early spine leaves delayed by the tree stage where run 27
delayed 28, and with the route's hold margin raised from 10 to 20 ps (run
31's fix). Run 28 showed that the move of the sources to the frozen design
and its patches changed nothing up to ``7_cts.odb``. By figures:

=========================================  =================  =================
release 1.2 top (the readout ECO's start)  run 27, final      run 33, ``10_eco``
=========================================  =================  =================
setup, hold (flow, extracted)              +21.8, +6.2 ps     +14.1, +13.1 ps
setup, hold (sign-off)                     +21.8, +6.2 ps     not signed off
                                                              alone
cells, cell area                           21,377, 3,342.9    24,512, 3,571.4
                                           um2                um2
hold buffers                               402 (29.3 um2)     3,382 (246.5 um2)
clock buffers                              441                494
=========================================  =================  =================

=========================================  =================  =================
final top                                  run 27 (1.2)       run 33 (1.3)
=========================================  =================  =================
setup, hold (sign-off)                     +21.8, +6.2 ps     +14.1, +4.5 ps
clock-pin slew at TT, base and final       44.8, 44.8 ps      32.7, 38.7 ps
cells added, removed, moved, resized       46, 0, 0, 4        50, 0, 0, 0
``nets_rerouted``, goal                    732, 985           970, 1,147
power, IR drop (worse rail)                389.3 mW, 1.39%    389.5 mW, 1.39%
flat skew at SS                            78.3 ps            77.5 ps
=========================================  =================  =================

The release 1.2 top that the readout ECO starts from is therefore this
build's, not run 27's layout; the frozen check and this record name it by
its checksum above.

Not done in this run: a build on a second machine; a sign-off of the
release 1.2 top (``10_eco``) by itself, which no configuration holds.

Excerpts: ``runs/reports/signoff_run33.txt`` (the three sign-offs' check
and verdict lines and the own checks), ``runs/reports/own_checks_run33.txt``
(the own checks' figure lines), ``runs/reports/release_check_run33.txt``,
``runs/reports/clock_instances_run33.txt`` and
``runs/reports/review_draws_run33.txt``. The ECO stages' summaries are
``runs/reports/eco_stages_run32.txt``, whose stage logs run 33 repeated.
``runs/signoff.csv`` holds run 33's recorded figures.
