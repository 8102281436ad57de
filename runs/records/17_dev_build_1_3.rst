Release 1.3 proven on a build: run 32
=====================================

Run 32 was ``make -j 2 signoff`` of commit 2c72e2a in run 31's clone
(21:07 to about 22:45, 8 threads, on a machine shared with other work),
after the two fixes of run 31. The partition's stages were up to date. The
top's stages reran from ``7_cts_legal``, whose database came out the same
bytes as run 31's, then the route with the larger hold margin, the base's
timing ECO, both functional ECOs and the three sign-offs. It is a
development build, not the release run: the clone held run 28's to 31's
databases, and its own checks and scripts came from later commits that
change no stage input.

Route and base
--------------

Hold repair on the global route at a margin of 20 ps added 3,098 hold
buffers to run 31's 284 (3,382 in all, 246.5 um2, 6.9% of the top's cell
area in the flow's count). The detailed router took 7,086, 887, 592, 12, 3,
2 and 0 violations. On the extracted base the flow read setup +14.1 ps and
hold +12.5 ps, and the timing ECO made no swap. ``SIGNOFF PASS
sbp_top_base`` (29 checks): setup +14.1 ps, hold +7.2 ps, power 389.5 mW,
drop 1.39%, DRC 0 on its windows, release 1.0's bench, gatesim, coverage
(99.5% lines, 98.5% branches) and mutants (100%, 100%).

Functional ECOs
---------------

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

The two clock nets beside the full-scale patch are the clock of the
packer's entry 8 (``clknet_3_2_0`` of ``g_entry[8].entry_gclk``) and a leaf
of ``output_gclk``; each has a cell within 1.5 um of a new cell, and the
stage names them with that reason. The readout patch's ends read +143.4 ps
of setup and +24.3 ps of hold on the stage's extraction.

``SIGNOFF PASS sbp_top`` (30 checks, the frozen check and the goals among
them): setup +14.1 ps, hold +4.5 ps (FF, ``cmd_valid`` into the decoder),
clock-pin slew at TT 38.7 ps, power 389.5 mW, drop 1.39%, DRC 0 on its
windows, coverage 99.5% and 98.8%, mutants 100% and 100%. The frozen figures
against the base: 50 cells added, 0 removed, 0 resized, 0 moved, no change of
ports, pins, pin order, outline or clock tree, and ``nets_rerouted`` 970
under the goal of 1,147. The partition's sign-off ran again on its
unchanged layout and gave ``SIGNOFF PASS sbp_part`` (28 checks) with run
31's figures.

Own checks
----------

All twelve passed, and ``make signoff`` ended with status 0. The flat
timing read func SS setup +14.1 ps and hold +15.2 ps and passed at
FF and in shift. Through the readout gates its worst setup path ran from
``phase_q[3]`` to ``column_q[0]`` at +143.4 ps and its worst hold path at
+128.7 ps; through the flag register +595.5 ps and +94.1 ps. The flat clock
figures at SS: 28,492 flops at 393.7 to 471.1 ps, skew 77.5 ps. Hold buffers
take 7.37% of the top's cell area (3,613 cells, limit under 10%), SLVT
18.28% of the assembly, the widest channel 8.664 um. The scan chains keep
release 1.2's lengths (the spine's 948, 948, 949 and 945 flops, 3,790 scan
flops at the top), since the readout patch adds no flop.

Excerpts: ``runs/reports/signoff_run32.txt`` (the three sign-offs' verdict
lines and the own checks) and ``runs/reports/eco_stages_run32.txt`` (both
ECO stages' summaries).

Not run on this build: ``make release-check``, ``make views``, ``make
clock-reports``, ``make images`` and the ``--seed 2`` and DRC review draws.
