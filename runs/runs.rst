Runs
====

Every run that decided something, in order. Figures are at the SS corner
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, hold at FF, in ps.
Before the clock tree the clocks are ideal, so hold figures there are before
any hold repair and only show what the repair will face. Memory timing rests
on the kit's typical-only views with a 10% derate, so every timing figure
here is an estimate. Overflow is the placer's routability estimate until
global routing has run. The pictures in this folder are written by
``make images`` from the databases and GDS of run 33: the placement of each
level coloured by unit (``sbp_part_place.png``, ``sbp_top_place.png``,
by ``flow/place_image.tcl`` and ``flow/place_image.py``) and the routed
layout of each level from its final GDS, with the partition's layout merged
into the top and the fill and the supply layers above M7 hidden
(``sbp_part_route.png``, ``sbp_top_route.png``, by ``flow/route_image.py``).
From run 9 on, WNS and hold WNS are
the flow's on extracted wires after routing, or the sign-off's where the
stage is a sign-off run; sign-off runs are listed in ``signoff.csv`` with
their figures.

RTL freeze: the RTL is frozen at commit 97bd219, after runs 16 and 17
called for the magnitude's fold to be registered ahead of its squares. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message, and CI runs coverage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 283c07f
     - both
     - synthesis, two lanes
     -
     -
     -
     -
     -
     - partition 26,039 cells, spine 39,296 cells
     - `first synthesis <records/01_first_synthesis.rst>`_
   * - 2
     - eb958f2
     - top
     - synthesis, one lane
     -
     -
     -
     -
     -
     - spine 20,852 cells
     - `first synthesis <records/01_first_synthesis.rst>`_
   * - 3
     - b81dafc
     - partition
     - detailed placement, outline 146.88 x 129.6 um
     -
     -
     -
     -
     -
     - utilization 59.1%
     - `placement <records/02_placement.rst>`_
   * - 4
     - dad8884
     - partition
     - detailed placement, outline 155.52 x 129.6 um
     - +171
     - 0
     - -41
     - 0.96% of tiles
     - not run
     - 4,474 (cells and taps), utilization 55.6%
     - `placement <records/02_placement.rst>`_
   * - 5
     - dad8884
     - top
     - detailed placement
     - -26
     - -105
     - -18
     - 23% of tiles, top 5% at 1.03
     - not run
     - utilization 87.0% with partitions
     - `placement <records/02_placement.rst>`_
   * - 6
     - c035fb1
     - partition
     - clock tree and hold repair
     - +32
     - 0
     - -4.9 (18 endpoints)
     -
     - not run
     - 4,804, hold buffers 4.5% by the flow's count
     - `partition clock tree and routing <records/03_partition_backend.rst>`_
   * - 7
     - c035fb1
     - partition
     - detailed routing, fill, GDS
     - +1.3
     - 0
     - +6.1
     - none after global routing
     - 0 router violations
     - 4,954, hold buffers 6.8%, utilization 58.6%
     - `partition clock tree and routing <records/03_partition_backend.rst>`_
   * - 8
     - 22e1fab
     - partition
     - sign-off, layout and timing groups, on run 7
     - -59
     - -330
     - -7.7
     -
     - 0 router violations
     - 4,954, utilization 58.6%
     - `partition sign-off <records/04_partition_signoff.rst>`_
   * - 9
     - e49d5f2
     - partition
     - clock tree, routing, fill, GDS (second pass)
     - +0.3
     - 0
     - -0.3
     - none after global routing
     - 0 router violations
     - 4,771, hold buffers 2.1%, utilization 57.7%
     - `partition closure <records/05_partition_closure.rst>`_
   * - 10
     - e49d5f2
     - partition
     - sign-off, layout and timing groups, on run 9
     - -3.2
     - -3.9
     - -0.3
     -
     - 0 router violations
     - 4,771
     - `partition closure <records/05_partition_closure.rst>`_
   * - 11
     - e49d5f2
     - partition
     - sign-off, drc and lvs, on run 9
     -
     -
     -
     -
     - none judged (42 of 208 windows)
     -
     - `partition closure <records/05_partition_closure.rst>`_
   * - 12
     - 65e9c09
     - partition
     - ECO by threshold-voltage swaps (145)
     - +9.7
     - 0
     - +8.0
     -
     -
     - 4,771
     - `partition closure <records/05_partition_closure.rst>`_
   * - 13
     - 65e9c09
     - partition
     - whole sign-off on the ECO's first layout
     - +6.2
     - 0
     - +6.5
     -
     - routing and drc fail: stream lost via enclosures
     - 4,771
     - `partition closure <records/05_partition_closure.rst>`_
   * - 14
     - 65e9c09
     - partition
     - whole sign-off: SIGNOFF PASS
     - +6.2
     - 0
     - +6.5
     -
     - none judged (42 of 208 windows)
     - 4,771
     - `partition closure <records/05_partition_closure.rst>`_
   * - 15
     - e49d5f2
     - top
     - clock tree; global route stopped on overflow
     - -216
     - -562
     - +3.3
     - 9,105 (edge channels, M3)
     - not routed
     - 3,467, spine spread 102 ps
     - `top back end <records/06_top_backend.rst>`_
   * - 16
     - 66280d9
     - top
     - routing, fill, ECO; sign-off of layout, timing and decks
     - -33.5
     - -126
     - -8.5
     - 0
     - 0 router violations; lvs cells misplaced (stream)
     - 3,455, utilization 87.2%
     - `top back end <records/06_top_backend.rst>`_
   * - 17
     - 0c55a18
     - top
     - RTL freeze netlist to GDS; whole sign-off: 25 pass, clocks, crossings, electrical, ir miss
     - +15.0
     - 0
     - +2.4
     - 0
     - 0 router violations; none judged (203 of 1,015 windows)
     - 3,331, utilization 87.1%
     - `top back end <records/06_top_backend.rst>`_
   * - 18
     - c03f863 with clusters of 20 within 30 um and a 30% repair margin, not committed
     - top
     - tree with clusters of 20 within 30 um; whole sign-off: OPEN, 26 pass
     - +16.8
     - 0
     - +8.6
     - 0
     - 0 router violations; none judged
     - 3,355
     - `top back end <records/06_top_backend.rst>`_
   * - 19
     - a460559
     - top
     - tree of run 17, repair margin 30%; whole sign-off: OPEN, ir, clocks, electrical (tool)
     - +11.2
     - 0
     - +8.0
     - 0
     - 0 router violations; none judged
     - 3,330, utilization 87.1%
     - `top back end <records/06_top_backend.rst>`_
   * - 20
     - 82d5c81
     - both
     - clean checkout, make -j 2 signoff: partition SIGNOFF PASS (28); top SIGNOFF FAIL on clocks only (one register on an inner clock net, 117.5 ps at TT)
     - +6.8
     - 0
     - +8.6
     - 0
     - 0 router violations; DRC 0 on 203 of 1,015 windows
     - 3,350; IR 1.38% VDD, 1.39% VSS; flat skew 76.0 ps
     - `top closure <records/07_top_closure.rst>`_
   * - 21
     - 6849188
     - both
     - clean checkout, empty build folder, make -j 2 signoff: SIGNOFF PASS sbp_part (28 checks), SIGNOFF PASS sbp_top (29 checks), own checks 11 of 11
     - +9.0
     - 0
     - +8.2
     - 0
     - 0 router violations; DRC 0 on 203 of 1,015 windows
     - 3,345; IR 1.38% VDD, 1.39% VSS; clock-pin slew 34.0 ps at TT; flat skew 84.3 ps
     - `top closure <records/07_top_closure.rst>`_
   * - 22
     - 32f14e2
     - both
     - release 1.0: fresh clone, empty build folder, make -j 2 signoff: SIGNOFF PASS sbp_part (28 checks), SIGNOFF PASS sbp_top (29 checks), own checks 12 of 12; --release at both levels PASS (29, 30); make views, make clock-reports
     - +18.6
     - 0
     - +6.0
     - 0
     - 0 router violations; DRC 0 on 203 of 1,015 windows
     - 3,339; IR 1.38% VDD, 1.39% VSS; clock-pin slew 34.3 ps at TT; flat skew 78.1 ps
     - `release <records/08_release.rst>`_
   * - 23
     - ef57918
     - partition
     - tree stage only, seven runs from run 22's placement with address randomization on and off, then the mirroring from a written database (6 runs) and the split stage (3 runs)
     -
     -
     -
     -
     -
     - three different mirrorings in-session; the same from the written database
     - `repeatability <records/09_repeatability.rst>`_
   * - 24
     - 18f00a5
     - top
     - functional ECO on run 22's final top in a scratch folder, then the sign-off's frozen, equiv, rtl, slack, clocks, structure and electrical checks: all pass
     - +18.6
     - 0
     - +6.0
     - 0
     - 0 router violations (619 after the first iteration)
     - 3,342 (46 cells added, 357 nets rerouted)
     - `release 1.1 <records/10_release_1_1.rst>`_
   * - 25
     - 34ec79f
     - both
     - release 1.1: fresh clone, empty build folder, four make -j 2 signoff calls (the ECO stage's route stopped three times); SIGNOFF PASS sbp_part (28 checks), SIGNOFF PASS sbp_top (30 checks, frozen among them), own checks 12 of 12; --release at both levels PASS (29, 31); make views, make clock-reports
     - +22.7
     - 0
     - +6.1
     - 0
     - 0 router violations; DRC 0 on 203 of 1,015 windows
     - 3,343 (46 cells added, 10,965 nets rerouted); IR 1.38% VDD, 1.39% VSS; clock-pin slew 45.7 ps at TT; flat skew 78.0 ps
     - `release 1.1 <records/10_release_1_1.rst>`_
   * - 26
     - a52fce5
     - top
     - fresh router sessions on run 25's base (no edit), then the new functional ECO stage on that base in a scratch folder, with the sign-off's frozen, routing and clocks checks: all pass
     -
     -
     -
     - 0
     - 0 router violations (1,447 after the first pass)
     - 3,343 (46 cells added, 734 nets rerouted, 3 clock nets changed); clock-pin slew 43.8 ps at TT, the base's 43.8
     - `fresh router <records/11_fresh_router.rst>`_
   * - 27
     - 6b35853
     - both
     - release 1.2: fresh clone, empty build folder, one make -j 2 signoff (2 h 02 min); SIGNOFF PASS sbp_part (28 checks), SIGNOFF PASS sbp_top (30 checks, frozen and goals among them), own checks 12 of 12; --release at both levels PASS (29, 31); make views, make clock-reports, make images; --seed 2 mutants and DRC review draws of both levels
     - +21.8
     - 0
     - +6.2
     - 0
     - 0 router violations; DRC 0 on 203 of 1,015 windows
     - 3,343 (46 cells added, 732 nets rerouted under a goal of 985, 3 clock nets changed); IR 1.38% VDD, 1.39% VSS; clock-pin slew 44.8 ps at TT; flat skew 78.3 ps
     - `release 1.2 <records/12_release_1_2.rst>`_
   * - 28
     - f7ed176
     - both
     - the frozen sources with eco/'s patches: fresh clone, empty build folder, make -j 2 top-cts; then the top's route stage in one session, as before
     -
     -
     -
     -
     - 0 router violations (6,784 after the first pass, 707 after the second)
     - every database from the floorplan to 7_cts.odb of both levels byte for byte run 27's; netlists byte for byte at run 27's paths
     - `late changes <records/14_late_changes.rst>`_
   * - 29
     - 0c40f25
     - top
     - route probes from run 27's 7_cts.odb at 8 threads, the router stopped after its first pass: the route stage in one session twice, the detailed router alone on each database and under a larger environment, the two new route stages
     -
     -
     -
     -
     - one session 6,782 and 6,788; router alone 6,783 with one DEF in every case
     -
     - `route repeatability <records/13_route_repeatability.rst>`_
   * - 30
     - 678dc69
     - top
     - readout-restart ECO stage on run 27's top (scratch folder, 4 threads), then flow/eco.tcl; the sign-off's equiv, frozen, routing, slack, electrical and clocks checks: all pass
     - +21.4
     - 0
     - +6.2
     - 0
     - 0 router violations (290 after the first pass)
     - 6 cells added, 0 removed; nets_rerouted 823 for both ECOs under a goal of 1,147; clock-pin slew 44.8 ps at TT
     - `readout ECO <records/15_readout_eco.rst>`_
   * - 31
     - 678dc69
     - both
     - first whole build of the two-session route in run 28's clone, make -j 2 signoff: SIGNOFF PASS sbp_part (28 checks); sbp_top_base failed slack only (hold -2.7 at FF on the command ports); the full-scale ECO stage stopped on a clock net that the router took up beside the patch
     - +12.6
     - 0
     - -2.7
     - 0
     - 0 router violations (6,925 after the first pass, the same in a second route of one 7_cts.odb)
     - 3,336.7 (base)
     - `first build of 1.3 <records/16_first_build_1_3.rst>`_
   * - 32
     - 2c72e2a
     - both
     - development build of release 1.3 in run 31's clone after its fixes, make -j 2 signoff: SIGNOFF PASS sbp_part (28 checks), sbp_top_base (29 checks) and sbp_top (30 checks, frozen and goals among them); own checks 12 of 12
     - +14.1
     - 0
     - +4.5
     - 0
     - 0 router violations (7,086 after the first pass); DRC 0 on the sign-off's windows
     - 3,571.9 (50 cells added, 970 nets rerouted under a goal of 1,147, 3 clock nets changed); IR 1.39%; clock-pin slew 38.7 ps at TT
     - `release 1.3 proven on a build <records/17_dev_build_1_3.rst>`_
   * - 33
     - 7a41e56
     - both
     - release 1.3: fresh clone, empty build folder, one make -j 2 signoff (2 h 39 min); SIGNOFF PASS sbp_part (28 checks), sbp_top_base (29 checks) and sbp_top (30 checks, frozen and goals among them); own checks 12 of 12; --release PASS for all three (29, 31, 30 checks); make views, make clock-reports, make images; --seed 2 mutants and DRC review draws of both levels; every database and checksum equal to run 32's but the top's 8_global.odb
     - +14.1
     - 0
     - +4.5
     - 0
     - 0 router violations; DRC 0 on the sign-off's windows and on the review draws
     - 3,571.9 (50 cells added, 970 nets rerouted under a goal of 1,147); IR 1.39%; clock-pin slew 38.7 ps at TT
     - `release 1.3 <records/18_release_1_3.rst>`_
