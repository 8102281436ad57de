Physical design
===============

The sensing burst processor is laid out in ASAP7 as two levels. The
partition ``sbp_part`` is hardened once, with its own floorplan, power grid,
scan chains and clock trees, and its abstract (LEF and Liberty) is placed
four times at the top. The top ``sbp_top`` places the four copies around a
vertical spine strip and places the spine logic (``u_spine``) flat in that
strip. Both levels are synthesized by OpenROAD-flow-scripts and then taken
through the project's own stages, each of which saves a database under
``build/flow/LEVEL``.

Stages
------

Every stage is a make target that reruns only when the content of one of its
inputs or its command line changes. Each stage keeps a hash of its inputs
beside its database, so that a build folder restored from a cache with new
dates is not rebuilt.

=====================  ========================  ==============================================
target                 database                  work
=====================  ========================  ==============================================
``part-synth``         ``1_synth.v``             ORFS synthesis, hierarchy kept
``part-floorplan``     ``2_floorplan.odb``       outline, memories, pins, taps
``part-pdn``           ``3_pdn.odb``             power grid
``part-scan``          ``4_scan.odb``            scan flop swap
``part-gpl``           ``5_gpl.odb``             global placement, chain stitching, stage checks
``part-place``         ``6_place.odb``           electrical and setup repair, legal placement
``part-abstract``      ``place_views/``          early views from placement, not read by the top
``memory-views``       ``../views/*.lib``        memory timing views
``part-cts``           ``7_cts_legal.odb``,      clock trees, timing repair, legal placement;
                       ``7_cts.odb``             then cell mirroring in a session of its own
``part-route``         ``8_global.odb``,         global route and repair, the detailed route
                       ``8_route.odb``,          in a session of its own, then fill,
                       ``final.odb``             netlist, constraints and parasitics
``part-final``         ``final.gds``             layout stream
``part-views``         ``sbp_part.lef``,         abstract LEF and one Liberty view a corner,
                       ``sbp_part_*.lib``        from the routed layout
``base-rtl``           ``base_rtl/``             a copy of ``rtl/``, the frozen design's RTL
``eco-trees``          ``build/eco/``            the frozen sources with ``eco/``'s patches:
                                                 ``full_scale/`` (release 1.2's function) and
                                                 ``delivered/`` (every patch)
``top-synth``          ``1_synth.v``             ORFS synthesis of the base RTL, ``sbp_part``
                                                 as a black box
``top-eco-synth``      ``eco_synth.v``           the same synthesis of the delivered RTL, the
                                                 sign-off's equivalence reference, never laid
                                                 out
``top-floorplan``      ``2_floorplan.odb``       outline, partitions, pins, taps
``top-pdn``            ``3_pdn.odb``             power grid
``top-scan``           ``4_scan.odb``            scan flop swap in the spine
``top-gpl``            ``5_gpl.odb``             global placement, chain stitching, stage checks
``top-place``          ``6_place.odb``           repair, legal placement, sample port buffers
                                                 fixed in the edge channels
``top-cts``            ``7_cts_legal.odb``,      trunk, spine tree, leaf repair, timing repair,
                       ``7_cts.odb``             then mirroring as in the partition
``top-route``          ``8_route.odb``,          as for the partition; ``9_eco.odb`` is the
                       ``9_eco.odb``             frozen design's routed top, the base
``base-final``         ``9_eco.gds``             layout stream of the base
``top-eco``            ``10_full_scale.odb``,    functional ECO of release 1.1 on the base and
                       ``10_eco.odb``,           threshold-voltage swaps (release 1.2's top),
                       ``11_readout.odb``,       then the readout-restart ECO of release 1.3
                       ``final.odb``             and swaps again
``top-final``          ``final.gds``             layout stream with the partition's layout
``top-views``          ``sbp_top.lef``,          views of the top
                       ``sbp_top_*.lib``
``views``                                        hand-off views of both levels in
                                                 ``build/handoff``
``signoff-flow``                                 both levels to their final layout
``early``                                        early sign-off of both levels' constraints
``check-floorplan``                              floorplan and scan check
``ci``                                           ``part-gpl``, ``check-floorplan``, ``early``
``signoff``                                      every level, then the sign-off of the
                                                 partition, the base and the delivered top
                                                 (``--record``) and the own checks
``release-check``                                the sign-off with ``--release`` on the same
                                                 three layouts, each with its own output
                                                 folder under ``build/release``
``clock-reports``                                per-instance clock figures of the final
                                                 layouts in both modes at SS, TT and FF
``images``                                       placement by unit and routed layout of both
                                                 levels
=====================  ========================  ==============================================

The RTL file list of each level is read from its design file
(``designs/sbp_part.json``, ``designs/sbp_top.json``). ``PART_JSON`` and
``TOP_JSON`` name another design file, and ``BUILD`` another build folder.

Late changes
------------

The sources in ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
``designs/`` are the frozen design as release 1.0 built it, and make lays
out its top from them up to ``9_eco.odb``, the base. Each late change is one
patch of RTL, model, bench, cases and design files in ``eco/``, applied by
``flow/eco_tree.sh`` in this order to a copy under ``build/eco/``:

=============================  =======  ===============================================
patch                          release  change
=============================  =======  ===============================================
``eco/full_scale.patch``       1.1      ``FULL_SCALE`` in bit 10 of the report header
``eco/readout_restart.patch``  1.3      the read scheduler's column walk restarts in
                                        the cycle of ``readout_enter``
=============================  =======  ===============================================

A patch that does not apply exactly stops the build. ``build/eco/delivered``
takes both and is the function that is delivered; its design files, with
paths from the project's root, are what ``signoff/sbp_top.toml`` and
``signoff/sbp_part.toml`` read, and the function checks in CI run on it.
``build/eco/full_scale`` takes the first alone, release 1.2's function,
on which the readout proof must fail. Each change is a stage on the routed
top, as release 1.1's was: the layout of the delivered top is the base with
the two functional ECOs, and ``signoff/sbp_top_base.toml`` signs off the
base itself, with release 1.0's RTL and bench and the same locked limits.

The base's RTL is a plain copy of ``rtl/`` in the build folder that
releases 1.0 to 1.2 synthesized from, so the move to this layout changed no
stage of the base. The synthesized netlists name their sources by path
in their ``src`` attributes, so they were compared from a synthesis whose
clone and build folder had run 27's paths (bound there in a mount namespace
of their own): both levels' netlists were byte for byte run 27's. A build
in other folders gave every database from the floorplan to ``7_cts.odb`` of
both levels byte for byte as run 27's (run 28).

The global placement stage fails on an unconstrained endpoint, on a
constraint that names nothing, on a macro that is not fixed, off the
manufacturing grid, outside the core, overlapping another or in an
orientation that the floorplan does not use, and on an unconnected supply
pin or a supply net that fails ``check_power_grid``. Every stage that reads
the constraints fails on a name that matches nothing.

Synthesis
---------

Both levels are synthesized at the WC corner (SS, 0.63 V, 100 C) for a
941 ps clock, with hierarchy kept. The stock adder map and the ABC run inside
``synth`` are left out (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``),
so that the final ABC run maps the adders for delay. The threshold voltages are
LVT, RVT and SLVT, with LVT first, so that flip-flops and clock buffers are
LVT. ``DFFHQx4`` is kept out of mapping, because it has no scan equivalent,
and flip-flops are mapped to ``DFFHQNx1``. The partition keeps every module
above 200 NAND2 equivalents. The top keeps every module, because a size
threshold needs an area for the black box.

Partition floorplan
-------------------

The partition is drawn with its inner edge (spine side) east, as the R0
copy ``u_part0``. Width and height are multiples of 8.64 um, the common
multiple of the row height (0.27 um) and the M4 to M7 pitches.

=============================  ==================  =========================================
item                           value               derivation
=============================  ==================  =========================================
outline                        155.52 x 129.6 um   18 and 15 steps of 8.64 um
core                           154.44 x 128.52 um  0.54 um inset on every side
core area                      19,849 um2
memories                       6,554 um2           8 x 702.24 + 4 x 234.08
cells and taps, placed         4,474 um2           full-size netlist, scan included
utilization                    55.6%               (6,554 + 4,474) / 19,849
=============================  ==================  =========================================

The first outline of 146.88 x 129.6 um gave 59.1% with the first full-size
netlist (cells and taps 4,519 um2 over a core of 18,738 um2). One step of
8.64 um in width moves the utilization by about 3 points, so the outline was
widened by one step. The core is inset by two
rows on every side, so that no rail reaches the outline, where pdngen would
turn it into a pin.

The eight history banks (fakeram_256x64, 16.72 x 42.0 um) sit in two rows
of four in the south-east. A bank has all its pins on its west edge (M4), so
each row holds two facing pairs. The western bank of a pair is mirrored (MY)
and looks east across a channel at the eastern bank (R0). The bank request
and read-select registers are placed in these channels. The delay and
background memories (fakeregfile_64x64, 8.36 x 28.0 um) sit in one row above
the banks, in R0 with their pins towards the correlator, delay memories
west. Memory origins lie on the 0.048 um M4 pitch in y, so their pins are on
track.

=============================  =========  =======================  ============
memory                         orient     lower left (um)          size (um)
=============================  =========  =======================  ============
``u_history`` bank 0 and 4     MY         32.400, 0.576 / 45.936   16.72 x 42.0
``u_history`` bank 1 and 5     R0         68.128, 0.576 / 45.936   16.72 x 42.0
``u_history`` bank 2 and 6     MY         85.712, 0.576 / 45.936   16.72 x 42.0
``u_history`` bank 3 and 7     R0         121.440, 0.576 / 45.936  16.72 x 42.0
``u_cir`` delay high           R0         43.200, 93.456           8.36 x 28.0
``u_cir`` delay low            R0         70.848, 93.456           8.36 x 28.0
``u_clutter`` background high  R0         98.496, 93.456           8.36 x 28.0
``u_clutter`` background low   R0         126.144, 93.456          8.36 x 28.0
=============================  =========  =======================  ============

=============================  ==========  ===============================================
spacing                        value       reason
=============================  ==========  ===============================================
halo around every memory       2.0 um      no rows inside it
bank channel                   19.008 um   leaves rows of 15 um, enough for taps
pair back to back              0.864 um    under two halos, so no rows
bank row gap                   3.36 um     under two halos, so no rows
strip east of the banks        17.36 um    inner-edge port registers beside their pins
gap below the register files   5.52 um     full-width rows between the halos
=============================  ==========  ===============================================

Taps (TAPCELL_ASAP7_75t_L) are placed every 25 um and at both ends of every
row. Rows shorter than about 14 um get no tap, so every gap between memories
is either under two halos or wider than 18 um.

Partition pins
--------------

Signal pins are on M4 alone, on the east and west edges. The outer (west)
edge carries the sample interface. The inner (east) edge carries the history
request and response and ``core_clk`` in its southern third, and the other
inner-edge ports in its middle third. The history and sample groups keep
their bit order. Pins are at least four M4 tracks apart.

====================================================  ======  ===================
pins                                                  edge    y range (um)
====================================================  ======  ===================
``smp_clk``, ``smp_rst_n``, ``smp_trn``,              west    0 to 129.6
``smp_data[63:0]``
``hist_req_valid``, ``hist_req_addr[10:0]``,          east    0 to 43.2
``core_clk``, ``hist_rsp_valid``,
``hist_rsp_data[63:0]``
``core_rst_n``, ``cfg_*``, ``sts_*``, ``scan_en``,    east    43.2 to 86.4
``scan_in[4:0]``, ``scan_out[4:0]``
``VDD``, ``VSS`` (M6 straps)                          all     whole outline
====================================================  ======  ===================

M4 tracks lie at 12 nm + 48 nm n in both levels. The partition height is a
multiple of 48 nm, so a pin at y in the master lands at Y + y in the R0 and
MY copies and at Y + 129.6 - y in the MX and R180 copies (Y is the copy's
origin). With Y on the 8.64 um grid the mirrored pins fall 24 nm between
tracks, so the MX and R180 copies are placed 24 nm above the grid. The
floorplan check tests every pin in all four orientations.

Top floorplan
-------------

The west and east pairs of partitions lie either side of the spine strip,
each copy turned so that its inner edge faces the spine. The master's
south-east corner lies next to the die centre in every copy, so the four
history pin groups and ``core_clk`` pins meet in the middle of the spine.

=========================  ==================  ================================================
item                       value               derivation
=========================  ==================  ================================================
die                        341.28 x 285.12 um  2 x 155.52 + 24.192 + 2 x 3.024 by 33 x 8.64
spine strip                24.192 um           x from 158.544 to 182.736
edge gap, west and east    3.024 um            one row of sample port buffers, halo 1 um
edge gap, south            8.664 um            under the 10 um channel limit
gap, north and south rows  8.616 um            under the 10 um channel limit
edge gap, north            8.64 um             under the 10 um channel limit
=========================  ==================  ================================================

==============  ======  =====================
instance        orient  lower left (um)
==============  ======  =====================
``u_part0``     R0      3.024, 146.88
``u_part1``     MY      182.736, 146.88
``u_part2``     MX      3.024, 8.664
``u_part3``     R180    182.736, 8.664
==============  ======  =====================

The top routes on M2 to M7, and the partitions block M1 to M6 under their
outlines. The sample ports of partition N lie on its outer die edge beside
it (west for 0 and 2, east for 1 and 3), on M4, each on the track of the
partition pin that it feeds. The partitions keep a halo of 2 um to the
north and south and of 1 um to the west and east, which leaves the edge
channels a row segment 1.48 um long between the core edge and the halo.
Placement buffers every port, and the top's placement stage then moves the
buffer of each sample port into the channel row at its port, next to the
row's end cap, fixed and kept from repair. Port, buffer and partition pin
thus share one straight M4 track, and no wire runs along the channel. A
row holds up to four such buffers, and the 0.192 um pin pitch puts at most
two in one row. ``core_clk`` and
``core_rst_n`` lie on the south edge within the spine strip, and the
command, report and scan ports on the north edge within 48 um of the centre,
on M5.

Power grid
----------

=========  =========  =========  =========  ==========================================
level      layer      width      pitch      use
=========  =========  =========  =========  ==========================================
both       M1, M2     0.018 um   0.54 um    rails on the rows
both       M5         0.12 um    5.4 um     straps
both       M6         0.288 um   5.4 um     straps and the partition's supply pins
partition  M5         0.12 um    2.7 um     over each memory, to its M4 supply bars
top        M7         0.544 um   4.352 um   over the spine and the channels
top        M7         0.544 um   1.632 um   over each partition, to its M6 pins
top        M8, M9     2.0 um     6.0 um     over the whole die, bump connection
=========  =========  =========  =========  ==========================================

Pitches are for one net. V6 arrays are given a cut pitch of 0.34 x 0.08 um
and V8 arrays 0.114 um, because pdngen's default arrays break the cut
spacing rules. The IR limit of 3% is shared as 2% for the top and 1% for
the partition, and the top's grid aims at 1.7% so that later ECOs keep it.

Bumps
~~~~~

The die is fed from a bump array over its whole area. Each rail has bumps
40 um apart in both axes, and the VSS array is offset from the VDD array by
half a pitch in both axes, so that the two interleave on a 20 um lattice
centred on the die (63 VDD and 56 VSS bumps). Each bump is taken as a round
pad of 20 um on M9. These are requirements on the package: a pitch of
40 um or more on each rail and a pad of at most 20 um, with the nearest
bump of the other rail 28.3 um away. ``flow/power_sources.tcl`` writes the
bumps as the sign-off's feed points, 2 um apart along every M9 strap of the
rail that crosses the pad.

Derivation
~~~~~~~~~~

The sign-off takes the workload's power at SS, 389.2 mW at 0.63 V, of which
the four partitions draw 95.2 mW each (151 mA a rail over 20,155 um2,
7.5 uA/um2) and the spine 8.6 mW. The drop is set by the partitions.

======================================  ==============  ==============
item                                    before          now
======================================  ==============  ==============
bump pitch, each rail                   50 um           40 um
pad                                     10 um, square   20 um, round
VDD and VSS bumps                       42 and 30       63 and 56
current a bump over a partition         18.9 mA         12.1 mA
M8, M9 width and spacing                1.6, 0.96 um    2.0, 1.0 um
M8, M9 sheet resistance of one net      1.28 ohm/sq     1.20 ohm/sq
M7 over a partition, pitch              4.352 um        1.632 um
M7 sheet resistance of one net          3.21 ohm/sq     1.20 ohm/sq
======================================  ==============  ==============

The sheet resistance of one net is the layer's 0.401 ohm/sq times its pitch
over its width. M8 and M9 take the widest straps (2 um) at the spacing that
the rules ask of long wires (1 um), which is 33% of each layer a net. The
spreading from a bump into a sheet Rs that it feeds over a round cell of
radius R (half the pitch times 1.13) from a pad of radius a, with current I
drawn evenly over the cell, drops (I Rs / 2 pi) (R2 ln(R / a) - (R2 - a2) / 2)
/ (R2 - a2) to the cell's edge. That is 5.0 mV for the old bumps and 1.2 mV
for the new ones, the smaller part of the drop, as the split below shows.

The drop was split on the top of run 19 with ``scripts/ir_split.tcl``, a
diagnostic that solves one rail with the sign-off's layer resistances,
power and feed points and with the resistance of chosen layers taken down
to a thousandth. Its baseline equals the sign-off's figure (18.59 mV VDD,
21.08 mV VSS). The worst drop, in mV:

==========================================  ============  ============  ============  ============
path taken out                              run 19 VDD    run 19 VSS    grid now VDD  grid now VSS
==========================================  ============  ============  ============  ============
none                                        18.6          21.1          8.7           8.8
bumps (every M9 strap fed every 5 um)       9.6           12.0          6.6           5.2
M8 and M9                                   9.2           11.6          6.1           4.9
V7 and V8                                   16.4          18.4          7.6           7.1
M7 and V6                                   4.9           13.0          1.8           1.4
M6 (the partition's supply pins)            2.5           2.9           0.5           0.5
==========================================  ============  ============  ============  ============

The paths overlap, so the drops do not add. The spreading from the bumps
into M8 and M9 is about half of the run 19 figure, not most of it. The rest
lies on the way into the partitions: the analysis draws each partition's
current from its abstract's M6 pins, and that current runs along each
0.288 um pin (1.32 ohm/um) to the middle of the strap, where the current
map of run 19 shows the largest M6 currents (4.2 mA). With M6 taken out the
drop falls to 2.5 mV. The top reaches those pins only from M7, so the M7
straps over the partitions, 4.352 um apart, and their V6 cuts set how far
the current runs along M6. VSS was worse than VDD because its array had 30
bumps against 42, so 40% more current a bump, and worst at ``u_part0``
because its bumps stood 19 to 31 um off the middle of that partition, where
a VDD column stood 6 um off it; VDD was worst at ``u_part3``, where its
nearest column stood 15 um off.

The grid now feeds the M6 pins from M7 straps 1.632 um apart over each
partition, which leaves the spine's M7 at 4.352 um for signal routing (the
top routed 1,302 um of M7 in run 19). With the new bumps and M8 and M9, the
trial on the floorplan, partitions only, gave 8.7 mV (1.39%) on VDD and
8.8 mV (1.40%) on VSS, against 12.4 mV and 14.3 mV with the new bumps on
the old grid. The sign-off read 8.70 mV (1.38%) on VDD and 8.78 mV (1.39%)
on VSS on the routed top of run 21, and again in run 22, with the spine's cells, which leaves
0.6 points of the top's share for later changes.

Clock trees
-----------

The partition builds its ``core_clk`` tree from its inner-edge pin, with the
memory clock pins 80 ps ahead of the flip-flops, because each memory's
abstract omits its 80 ps of internal insertion. A small ``smp_clk`` tree
serves the sample register and FIFO write side at the outer edge. The top
drives a buffered trunk from the ``core_clk`` pin at the south end of the
spine to the die centre, four equal branches to the partition pins, and a
tree for the spine balanced to the latency of the partition views. The
insertion budget is 250 ps at the top and 270 ps in the partition, against a
limit of 600 ps, and skew across the core domain, timed flat, must stay
within 100 ps. The tree is planned on M5, so parasitics before the tree take
the M5 wire value for clock nets.

Partition tree
~~~~~~~~~~~~~~

The memory clock pins are taken off ``core_clk`` before
``clock_tree_synthesis`` builds the register trees, because the tree builder
would give them a macro tree of their own. The trees use SLVT buffers
(BUFx8, BUFx12 and BUFx16f), clusters of at most 30 sinks within 60 um and
buffers every 80 um. A BUFx16f is then put beside each clock pin, since the
tree's root lies among its sinks and the port driver alone would charge the
whole wire from the edge.

The memories hang on a tree of their own: a root buffer among them and a
BUFx8 beside each memory's clock pin. The root is connected to the register
tree net, ahead of every clock gate, whose arrival brings the memory pins
closest to the flip-flops' mean less 80 ps. The four nearest nets are tried
with five root sizes (BUFx4 to BUFx16f), and the error taken is the worse of
SS and FF, because the 80 ps are one figure while the tree scales with the
corner. The stage fails if that error exceeds 15 ps.

Timing is then repaired with the constraints read again (port budgets follow
the tree): setup first, then hold with a margin of 5 ps, and the cells are
legalized.

Top tree
~~~~~~~~

The four partition clock pins are taken off ``core_clk``, and the spine's
trees are built by ``clock_tree_synthesis`` with the partition's settings. A
BUFx16f at the south pin drives a trunk of BUFx16f buffers every 45 um up
the spine to a hub at the die centre, and the hub drives four BUFx12 branch
buffers, one beside each partition pin. The four branches are equal by
symmetry.

The spine's mean register arrival must equal the mean arrival at the
partition pins plus the latency inside the partition, which the views stage
writes beside each Liberty view (``sbp_part_CORNER.clock``). The early side
of the pin's net is delayed: first a BUFx16f, which drives the wire to its
tree's root, then BUFx4 delay stages ahead of it, counted from the measured
delay of one stage. The stage fails if the error exceeds 15 ps at SS.

After the tree is built, each clock gate whose output runs to one tree
buffer more than 10 um away is moved beside it, since an x1 gate driving
that wire took 69 ps against 35 ps and its registers came last; the enable,
a data path, takes the wire instead. That took the spine's own spread from
102 ps to 83 ps on the placement of run 15, in a trial of the stage.

Sink clustering still left leaves whose registers lay 90 to 190 um apart,
and a leaf of 30 registers, half of them by the command ports and half
50 um away, saw 66.8 ps of clock slew at TT against the limit of 60 ps
(run 19). Every leaf whose sinks span more than 50 um is therefore cut in
two along its longer side, and the half further from its buffer gets a
copy of that buffer at its centre, on the same parent net. The tree builder
can also hang a register directly on an inner net that feeds leaf buffers,
where it shares that net's slow edge (117 ps at TT on a net of 16 BUFx16f
inputs, run 20), so such a register moves to the nearest leaf buffer on
the same net. Clock gates and memories stay where the tree put them.

Once the spine's delay stages are set, every leaf whose first register
comes more than 12 ps ahead of the spine's mean at SS gets a BUFx4 delay
buffer ahead of its own. In run 19 three leaves of the lane's gated tree
came 25 ps ahead of that mean, and their first register set the flat skew
against the latest partition register, behind the clock gate of 2,032
registers in ``u_corr.u_stage7``.

Routing and fill
----------------

Both levels route with the same two scripts, global routing and repair in
one session and the detailed router in another (Repeatability). Global
routing takes M2 up to the
level's top layer (M6 in the partition, M7 at the top, whose M8 and M9 carry
power only), clock nets from M4, with every layer's capacity reduced by a
quarter. The router stops on any overflow. Timing is then repaired twice on
the routed estimate, setup first and then hold with a margin of 10 ps in
the partition and 20 ps at the top, where the command ports' paths lost
10.4 ps from the estimate to the extraction (run 31),
each round followed by legalization and an incremental global route,
because the first round's rerouting moves the memory clock wires enough to
open new hold misses. Antennas are checked (the kit's LEF has no rules),
and detailed routing must end with no violation. The finish stage fills
every row with FILLER cells of all three threshold voltages, keeps the
taps, connects the supplies, writes the database, and then extracts
parasitics with the platform's RCX rules, one set read for both corners. The
ECO stage below writes the final database, DEF, netlist, flattened SDC and
parasitics.

ECO by threshold-voltage swaps
------------------------------

The last timing misses are mended on the filled database by a scripted
stage (``flow/eco.tcl``) that swaps cells between the three threshold-voltage
flavours of the kit, which share a footprint and pin shapes, so that no cell
moves and no wire changes. It reads the finish stage's extraction at both
corners in the flow mode, whose paths are those of func and shift together.
Each round reads the endpoints under their target first: a setup endpoint
under 5 ps at SS swaps one cell of its worst path to the next faster flavour
(R, L, SL), the one with the most hold slack at FF, if that stays above
8 ps; a hold endpoint under 8 ps at FF swaps one cell to the next slower
flavour, the one with the most setup slack, if that stays above 5 ps. A
swap that takes the other side under its guard is undone. Cells that drive
a clock net (tree buffers and clock gates) keep their flavour. Setup runs
first, then hold, then setup again, each for up to four rounds. The 8 ps of
hold leave room for the few ps that flat timing reads worse than a block
alone. The stage writes the final database, DEF, netlist and SDC, and the
extraction is copied as the final parasitics.

The finish stage writes its database before it extracts: an extraction in
the same session reorders the wires in memory, and a layout written after
it lost via enclosures and corner patches across the die (run 13).

Functional ECO of release 1.1
-----------------------------

Release 1.1 adds the ``FULL_SCALE`` flag to the report header (interface
manual, Full-scale flag) as a functional ECO on the routed top of release
1.0, with every cell of that layout left where it is. No database is kept
in the repository, so each build lays out the base again from ``rtl/``
(Late changes).

``flow/sbp_top/full_scale.tcl`` edits the routed base:

- It finds the packer's registers by their RTL names and the nets that
  the patch reads: the 64 output data bits, the data beat count, the output
  and skid valid bits, ``rpt_last``, ``rpt_ready`` after its hold buffers,
  the synchronized core reset and ``readout_start``. Every flop has only
  QN, so the patch reads each register inverted.
- It adds the flag's logic as 40 cells of the kit and one ``SDFHx1``
  register, named ``full_scale_q`` as the changed RTL's synthesis names it,
  and feeds header bit 10 into the output and skid registers of that bit
  through one gate each.
- The register holds ``rpt_ready`` in its input cone, so it is clocked as
  a port register, on the ungated leaf that clocks ``rpt_valid_q`` and the
  skid register's valid bit. The stage fails if that leaf is driven by
  anything but a clock buffer. The nearer leaves of the packer's data
  registers are gated and arrive later.
- The register joins the spine chain whose link passes nearest among the
  links between flops of that same leaf, so the shift path sees no skew.
- Each cell takes the free site nearest the mean of the pins that it
  connects, and the fill there gives way. Hold at the patch's ends below
  10 ps gets BUFx2 cells ahead of the pin, placed the same way; nothing of
  the base is under that margin, so ``repair_timing`` is not run.
- Every base cell is locked for the legalization, which moves no cell.
- The patch's nets lose their wires: those of its cells, the two registers
  of bit 10, the chain link and the flag's clock leaf. So do the signal nets
  of the cells within 1.5 um of a new cell, whose pins may lie under the
  patch's access, any signal net whose guides the incremental global route
  changed, and every net whose wire ends on a pin at an edge of the
  router's first pass (see below). Other clock nets keep their wires.
- The tree's non-default rule is taken off the nets that keep their wires
  for the route and put back after it, and the route stage's catalog of
  access points is cleared, since the router computes its own at its start
  and writing it over the old one crashed the session
  (``dbITerm::setAccessPoint``).
- New fill closes the gaps, and ``flow/wire_changes.py`` compares every
  net's wire paths, vias and number of the router's patches with the
  base's. The summary gives the count, the nets
  outside the stage's list whose wires changed, and the clock nets that
  changed. The stage fails on a count that it cannot read and on a changed
  clock net other than the flag's leaf and the edge nets.
- The database is written and then extracted, and ``flow/eco.tcl`` runs
  again on that extraction, with threshold-voltage swaps only, to write the
  final database.

Functional ECO of release 1.3
-----------------------------

The second functional ECO corrects the readout restart of the read
scheduler (verification manual, Readout restart) on the routed top of
release 1.2. In the corrected RTL a readout starts at column 0 in its
``readout_enter`` cycle: ``group_issue`` compares that column with
``COLUMNS`` in place of ``column_q``, ``column_q`` takes the column plus
``LANES`` on an issue and is cleared out of readout, and
``group_column_q`` takes the column. At gate level, with ``LANES`` = 1, a
restart is ``readout_enter`` with ``credit_ok``. It is added to
``group_issue``, it sets ``column_q`` to 1 and clears ``group_column_q``,
and the term that keeps ``column_q`` changes from ``srst_n`` and
(``readout_enter`` or ``readout``) to ``srst_n``, ``readout`` and no
restart. ``readout_enter`` holds only at a group boundary, so the restart
does not read ``group_boundary``. The patch gives the corrected next state
for every value of ``readout_enter`` and ``readout``, which the synthesis
decodes from one-hot state bits. No register is added and no cell of the
base is removed or moved.

=====================================  ==========  =============================================
cell (``u_spine/u_scheduler/``)         master      function
=====================================  ==========  =============================================
``readout_restart_start_n``            NAND2x1     no restart: ``readout_enter`` and ``credit_ok``
``readout_restart_start``              INVx1       restart
``readout_restart_issue_n``            AND2x2      old inverted issue and no restart, into the
                                                   inverter that drives ``group_issue``
``readout_restart_column_clear``       NAND2x1     not in readout, or a restart: replaces the
                                                   NOR of ``readout_enter`` and ``readout`` in
                                                   the three cells that keep ``column_q``
``readout_restart_column0``            AO21x1      sets ``column_q[0]`` at a restart out of
                                                   reset
``readout_restart_group_keep``         AND2x2      reset and no restart, in place of the reset
                                                   at the ten next-state cells of
                                                   ``group_column_q``
=====================================  ==========  =============================================

``flow/sbp_top/readout_restart.tcl`` reads ``10_eco.odb`` and its
extraction and writes ``11_readout.odb``, after which ``flow/eco.tcl``
writes the final database. It finds the scheduler's registers by their RTL
names and the lane count from the spine's lanes. The cells that keep
``column_q`` are those that read both the inverted core reset and the NOR
of ``readout_enter`` and ``readout``, through the buffers on either. The
reset pin of each ``group_column_q`` next-state cell is its one input on
the core reset's buffer tree, and ``group_issue`` must be driven by an
inverter. The stage fails when any of these is missing or ambiguous. Each
moved pin puts its old and new net on the route list, and a cell that then
drives nothing is removed with the cells that fed only it (none in this
build). Placement, hold repair at the patch's ends, legalization, the
route of the stage's own list, the wire comparison with the input and the
extraction are shared with the full-scale stage (``flow/functional_eco.tcl``
and ``flow/functional_eco_route.tcl``). No clock net may change beyond the
nets that end a wire on a pin at a worker edge. After the extraction the
stage times the patch's ends again and writes that slack into its summary.

On release 1.2's top of run 27, with the stage at 4 threads (run 30):

=============================================  ================
figure                                         readout restart
=============================================  ================
cells added, removed, resized by the stage     6, 0, 0
pins moved                                     15
nets in the stage's list                       115
of them the patch's (new, base)                14 (6, 8)
beside the patch, new guides, worker edges     97, 0, 4
router violations by pass                      290, 3, 1, 0
base nets with changed wires (outside list)    86 (0)
clock nets changed                             ``clknet_0`` of ``output_gclk``
patch setup and hold slack, estimate            135.2 and 24.4 ps
patch setup and hold slack, routed              105.4 and 24.2 ps
threshold-voltage swaps after the stage         14
sign-off ``nets_rerouted`` (both ECOs)          823 (release 1.2: 732)
sign-off setup and hold slack                  21.4 and 6.2 ps
TT clock-pin slew                              44.8 ps
=============================================  ================

The stage's slack before routing is read without wires on the new nets.
A first form of the patch replaced the ``group_issue`` inverter (INVx5) by
a NAND2x2 and read ``group_boundary`` into the restart, placed 60 um from
its inverter. It estimated 161.6 ps of setup slack and routed to -119.3 ps
at ``column_q[0]``, so the inverter is kept with a gate ahead of it, the
restart reads no ``group_boundary``, and the cells nearest the registers
are placed first. Note that the patch is equal to the RTL only with
``readout_enter`` implying ``group_boundary``. A check that cuts the design
at the scheduler's ports fails, and the flat comparison of the sign-off
(``equiv``) passes.

A fresh router session on the base
----------------------------------

Release 1.1 recomputed the access points of every pin before its route,
and its router then took up 10,965 nets of the top. Without that step the
router stopped on DRT-1231, and before that it read some 300 spacing
violations at the base's own clock wires. Both were traced on run 25's
base with one pass of the detailed router in a fresh session that reads
the routed top and changes nothing (``runs/records/11_fresh_router.rst``).
The pass stops in the same way on ``8_route.odb``, the route stage's own
output before fill, so neither the finish stage nor the fill is the cause.

The spacing violations lie on M1 and M2, between the access vias at the
pins of the clock nets that carry the tree's non-default rule and the
followpin rails. The tree gives 103 clock nets one of 40 equal rules, each
doubling the spacing on every layer (36 nm on M1 to M3). The route stage
makes the vias at a pin to the default rule, and the database keeps them
on wire paths without a rule, while the rest of each net is written with
its rule. A fresh router applies the net's rule to every shape of the net.

================================  =====  ==========  =========  ========
access via, base                  layer  to rail     kit rule   net rule
================================  =====  ==========  =========  ========
``clknet_pin_core_clk2011``       M2     27 nm, VDD  18 nm      36 nm
at (159.741, 1.845)               M1     25 nm, VDD  18 nm      36 nm
``clknet_pin_core_clk2011``       M1     25 nm, VSS  18 nm      36 nm
at (161.649, 35.685)
``u_spine/g_lane[0].u_lane/``     M1     25 nm, VSS  18 nm      36 nm
``gclk`` at (175.437, 149.085)
================================  =====  ==========  =========  ========

Of the access vias of those 103 nets, 404 shapes lie closer to a rail than
the net's rule (180 on M1 at 25 nm, 224 on M2 at 27 nm) and none closer
than the kit's 18 nm. With the rule taken off the 103 nets, the same pass
reads no violation over the 60% of the die that it covers before it stops
on DRT-1231. The base therefore keeps every rule of the kit, and
breaks only the net rule that a fresh session applies to vias that the
route stage made without it. The route stage stays as it is, and releases
1.0 and 1.1 carry no defect from it.

DRT-1231 names the data input of
``u_spine/u_packer/g_lane_buffer[0].g_entry[1].entry_q[56]``, an
``SDFHx1_ASAP7_75t_L`` in orientation R0 at (167.292, 255.420), on net
``net1024``. The pin is an M2 bar from x = 167.576 to 167.728 at
y = 255.528 to 255.546, on the M2 track at 255.537, with an M1 stub and a
V1 at its right end. The route stage's preferred access point, which the
database keeps, is on the stub at (167.697, 255.537), and the wire reaches
the pin with a VIA23 at x = 167.589 on an M3 track and with an M2 segment
from the west that ends on the bar at x = 167.580. That x is the edge of
global-routing cell 294 (0.57 um cells), an edge of the router's first
pass, whose workers are 7 cells wide with no offset. The route stage's
first pass had no wires to read and routed this net in two workers that
meet there. A fresh session's first pass reads the routed net in each
worker, finds the segment that ends on the pin in the western worker, and
none of the pin's access points inside it. A fresh ``pin_access`` gives
the pin the same preferred point as the database, and the router stops in
the same place when it takes the database's access points instead of its
own (``-no_pin_access``), with or without the rule on the clock nets.

==============================  =======================  ==========================
item                            route stage's session    fresh session on the base
==============================  =======================  ==========================
routing layers                  M2 to M7, clock M4 to    M2 to M7 kept in the
                                M7, set by the stage     database, clock range set
                                                         again by the ECO stage
layer adjustment                0.25 on every layer      the same, set again
non-default rules               40 rules on 103 clock    the same rules and nets,
                                nets, access vias made   applied to every shape,
                                to the default rule      the access vias too
vias and via rules              38 vias, 11 via rules,   the same
                                29 vias of the grid
tracks                          10 grids                 the same
obstructions and blockages      none                     none
fill                            none                     303,079 cells, no effect
access points                   computed in the session  the route stage's catalog
                                                         and 76,796 preferred
                                                         points kept, computed
                                                         again by the router
first pass                      routes from guides, no   reads the routed nets cut
                                wire in place            at the same worker edges
==============================  =======================  ==========================

The ECO stage acts on both causes. The rule comes off every net that keeps
its wires, so the router reads the base as the route stage left it, with
no violation. Of the whole base, six nets end a wire on one of their own
pins exactly at a first-pass worker edge (four signal nets, ``net1024``
among them, and two clock nets of the packer, ``clknet_0`` of
``output_gclk`` and ``clknet_3_3_0`` of entry 10's gate). The stage finds
them from the global-routing cells and the pins' bounding boxes and routes
them again, so that the first pass routes them rather than reads them.
Every other net keeps its wire, and no step recomputes access points
beyond the router's own start. An attempt that held every other net as
special wiring routed clean by the router's count, but the sign-off's
routing check then found 86 violations of the kit's rules between the new
wires and held ones, two of them shorts, so the router does not check new
wires against special signal wiring and that attempt was dropped.

On run 25's base the stage's list held 699 nets (132 of the patch, 562
beside it, none with new guides and five at worker edges, the sixth being
a neighbour already), the router's passes read 1,447, 98, 29, 1, 1 and 0
violations, the wires of 586 base nets changed and 46 nets are new. Of the
base nets, 14 lie outside the list (counted on paths and vias), taken up
by the router beside the patch, and three are clock nets: the flag's leaf
(``clknet_leaf_2_core_clk_regs``) and the two edge nets. The sign-off's
frozen check counted 734 nets rerouted, against 10,965 for release 1.1,
and the top's clock-pin slew at TT stayed at the base's 43.8 ps. Release
1.2's own build (run 27), on a base whose detailed route came out a little
different, listed 700 nets (six at worker edges), changed the wires of 584
base nets (15 outside the list) and the same three clock nets, and its
sign-off counted 732 against the goal of 985.

The top's sign-off holds the layout to the base under ``[frozen]`` (ports,
placement, pins, pin order, outline, clock tree), with the flag's clock
sink as its only exception; the check does not count the fill that gave
way, which the stage's summary lists. It compares the layout with
``eco_synth.v`` (``equiv``) and with the changed RTL (``rtl``).

Repeatability
-------------

The flow runs every OpenROAD session with address randomization off
(``setarch -R``), and the tree stage of each level ends with a legalized
database, whose cell mirroring runs in a session of its own
(``flow/mirror.tcl``). Run in the session that built and repaired the
tree, ``optimize_mirroring`` flipped a different few cells of one placement
from run to run, with randomization on or off, depending on the load on the
machine; from the written database it flipped the same cells in every run
(``runs/records/09_repeatability.rst``).

Repeatability of the detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage of each level runs in two OpenROAD sessions. The first
(``flow/route.tcl``, stage ``8_global``) computes pin access, routes
globally, repairs timing twice with an incremental global route, checks
antennas and writes ``8_global.odb``, which keeps the global routes as
guides. The second (``flow/detail_route.tcl``, stage ``8_route``) reads that
database, runs the detailed router for up to 64 passes, checks antennas and
writes ``8_route.odb``. Both sessions run with 8 threads and address
randomization off, like every other session, and start from a fixed
environment (``ROUTE_ENV`` in the Makefile) that holds only ``PATH``,
``LANG``, ``TMPDIR`` and ``FLOW_HOME`` besides the stage's ``LEVEL`` and
``BUILD_DIR``.

Two runs of the detailed router from one ``8_global.odb`` give the same
wires. The global session can write a database whose bytes differ from run
to run, with the same DEF and guides, and the detailed router gives the
same wires from either.

The detailed router queues the nets and pins named by each violation that
it finds for rerouting and checking, and several of its queues are ordered
by the objects' addresses. With address randomization off, the addresses
follow from what the session allocated before. In a session that has
already run pin access, global routing and repair, the router's objects for
the nets and cells that repair added are made after multi-threaded steps,
whose division of work among the threads changes from run to run. The
order of the queue, and with it the wires, then changed from one run of the
stage to the next with every input the same. A session that only reads the
database builds all of the router's objects before its first
multi-threaded step. The route stages take none of the caller's
environment, whose size moves the heap and differs from build to build
(make's jobserver name among it), although a router session with a
300-byte larger environment gave the same wires.

The flow does not fix the working folder, so two builds can be compared
only from clones at paths of the same length, on one machine and with one
OpenROAD build. The memory that the router prints after track assignment
varies from run to run by up to 140 MB also when the wires are the same,
and is no sign of a diverging route.

=============================================  ================  ==============
from run 27's ``7_cts.odb``, 8 threads, the    violations after  routed DEF
router stopped after its first pass            the first pass
=============================================  ================  ==============
route stage in one session, run A              6,782             (not written)
route stage in one session, run B              6,788             ``ec329ee3``
detailed router alone, on A's database         6,783             ``a273f5b3``
detailed router alone, on B's database         6,783             ``a273f5b3``
detailed router alone, on A's database, with   6,783             ``a273f5b3``
a 300-byte larger environment
both route stages as make runs them            6,783             ``a273f5b3``
as above, caller's environment 300 bytes       6,783             ``a273f5b3``
larger and with a jobserver name
=============================================  ================  ==============

The probes (run 29) stopped the router after its first pass. The whole
route was then run twice from one ``7_cts.odb`` of the new flow's build
(run 31), by make in the build and by ``runs/probes/route_stages.sh`` in a
second clone at a path of the same length, side by side: both took 6,925,
802, 527, 11, 1, 1 and 0 violations over their seven passes and wrote the
same ``8_route.odb`` byte for byte, from ``8_global.odb`` files whose bytes
differed. A third route
of the same ``7_cts.odb`` in one session (run 28, on a loaded machine) gave
a third outcome, 6,784 violations after the first pass and 707 after the
second (run 25: 6,782 and 714; run 27: 6,782 and 720). The cause lies in the
tool, and the flow avoids it rather than removing it: the functional ECO
stages still run the detailed router in the session that edits the
database (one rerun of the readout stage on run 27's top gave the same
database). A second machine and another OpenROAD build were not tried.

A whole build from a fresh start also agreed with an earlier one: the
release run (run 33, commit 7a41e56 in a new clone and an empty build
folder) wrote every database of both levels, from ``2_floorplan.odb`` to
``final.odb``, with the same bytes as the development build of runs 31 and
32 (the partition's stages from run 31 at commit 678dc69, the top's from
run 32 at commit 2c72e2a, each with the release commit's stage inputs, in
another clone at a path of the same length), except the top's
``8_global.odb``, and the final DEF, GDS and SPEF of both levels have run
32's content checksums. The functional ECO stages, which still route
in their editing session, gave the same databases in both builds too.

Layout stream and views
-----------------------

``flow/stream.py`` streams each level with KLayout, using the platform's
layer map and its LEFs by absolute path, so that vias keep their shapes. It
replaces every cell with the kit's standard-cell layout, and at the top the
partition with its own stream, keeping one copy of each cell. The memories
have no layout in the kit and stay as empty cells, and the stream fails on
any other cell without layout.

The views stage writes the abstract LEF and one Liberty view a corner from
the routed database with its extracted parasitics, each in a session with
one corner loaded and without port drivers. Beside each view it writes the
mean clock arrival inside the level at that corner (``LEVEL_CORNER.clock``),
which the top's tree is balanced to. The top is built on these views.
``make views`` copies the layout, LEF, Liberty, netlist, parasitics and
constraints of both levels into ``build/handoff``.

Scan
----

Every ``DFFHQNx1`` is replaced by ``SDFHx1`` of the same threshold voltage
after the power grid, with SE on ``scan_en``. The swap keeps out the
asynchronous reset flops of the reset synchronizers and the first stage of
every synchronizer (a register fed from another clock through at most two
cells). After global placement each clock's scan flops are ordered along
5.4 um bands, alternately west to east and east to west, and cut into that
clock's chains. ``SDFHx1`` has only QN, so each stage
inverts the shifted data. The RTL ties the scan outputs low, and stitching
replaces the tie.

===========================  ===================  ==========
chains                       ports                clock
===========================  ===================  ==========
partition, 0 to 3            ``scan_in[3:0]``     core_clk
partition, 4                 ``scan_in[4]``       smp_clk
spine, 20 to 23 at the top   ``scan_in[23:20]``   core_clk
===========================  ===================  ==========

Constraints
-----------

Each level has one constraint file (``flow/sbp_part.sdc``,
``flow/sbp_top.sdc``), sharing ``flow/sbp_common.sdc``. The mode comes from
``SIGNOFF_MODE``. In ``func`` ``scan_en`` is held at 0, and in ``shift`` it
is held at 1 with every clock at 10 ns. The flow reads the file without a mode and leaves
``scan_en`` free at the functional periods, so that shift paths get hold
repair. Scan port setup is cut there, because it is budgeted in ``shift``.
Times are in ps and loads in fF. Port delays count from the mean clock
arrival at the registers (``at_mean_arrival``), and the file is read again
once the clock tree is built.

All cells and nets take 5% of on-chip variation, early and late, and the
memories, which have only a typical view, take 10%. Uncertainty is 30 ps
for setup and 10 ps for hold. Crossings between ``smp_clk`` and ``core_clk``
are bounded at 941 ps without clock latency and have no hold check. Both
resets are bounded alike from their ports. In ``func`` the scan inputs and
outputs are cut.

Memory timing views
-------------------

Each memory's clock pin is clocked 80 ps ahead of the flip-flops, so that
its internal clock, which its abstract leaves out, arrives with theirs.
Timing must not credit those 80 ps, so every timing and repair run of both
levels, and the partition's timing views, read the memories through views
that count each arc from the pin. ``flow/memory_views.py`` writes them from
the kit's ``fakeram_256x64.lib`` and ``fakeregfile_64x64.lib`` into
``build/flow/views`` (target ``memory-views``).

=========================  ==========  ==========
arc, from the clock pin    kit         view
=========================  ==========  ==========
clock to output            218 ps      298 ps
setup                      50 ps       -30 ps
hold                       50 ps       130 ps
=========================  ==========  ==========

Transition tables are left as they are. The generator stops on a library
that is not in ns, on a timing type other than an edge, setup or hold arc,
and on a library that lacks any of the three. Synthesis still reads the
kit's views.

Partition port budgets
----------------------

One constraint set serves all four copies, so each budget is taken from the
worst copy and the worst clock arrival. The history request and
configuration inputs are launched by spine registers that face the
partition, and the history response and status outputs are captured by
spine registers likewise. Each channel crossing has one cycle. The four
copies meet the spine at the same distance, because every inner edge faces
it, and the top's four clock branches are equal, so the worst copy differs
from the others only by the tree's skew.

===============================================  ========  =========
inner-edge input, launched in the spine          setup     hold
===============================================  ========  =========
spine register clock to output (SDFHx1)          70 ps     30 ps
top wire, at most 30 um with one buffer          40 ps     5 ps
spine clock against the partition's mean         +40 ps    -40 ps
on-chip variation of the unshared clock path     +40 ps    -24 ps
arrival at the partition pin                     190 ps    -29 ps
margin for the top                               110 ps    1 ps
**input delay** (``hist_req_*``, ``cfg_*``)      **300**   **-30**
===============================================  ========  =========

The partition then has 941 - 30 - 300 = 611 ps from its pin to the register
beside it, which needs about 130 ps.

===============================================  ========  =========
inner-edge output, captured in the spine         setup     hold
===============================================  ========  =========
top wire to the spine register                   40 ps     -5 ps
spine register setup or hold (SDFHx1)            45 ps     0 ps
spine clock against the partition's mean         +40 ps    +40 ps
on-chip variation of the unshared clock path     +40 ps    +24 ps
required at the partition pin                    165 ps    59 ps
margin for the top                               85 ps     1 ps
**output delay** (``hist_rsp_*``, ``sts_*``)     **250**   **-60**
===============================================  ========  =========

The hold column of the output is the time after the mean clock edge before
which the data must not change at the pin, so hold repair after the clock
tree pads the partition's outputs by about 60 ps at the fast corner. The setup margins leave the top room for a
buffer more on the channel and for a tree less balanced than planned.

The top budgets the sample inputs at 620 ps against the mean ``smpN_clk``
arrival at the partition's sample registers. The partition's own budget
counts from the same registers, so the top's clock latency cancels, and
only the top wire from the die-edge port to the partition pin is added. That
wire holds the port buffer (about 25 ps at SS) and at most 15 um of metal,
40 ps in all.

Hold is another matter. The top cannot see the sample registers inside the
partition views, so it holds its sample inputs from the clock edge at the
die port, while the partition captures them at its own insertion, 90 ps
later at SS (62 ps at FF). Padded at the top, that took four to five hold
buffers a bit in the 3 um edge channels, and global routing overflowed
there (8,370 overflows, nearly all within 20 um of the west and east die
edges). The partition therefore takes a minimum input delay of -90 ps on
its sample inputs and pads them itself.

=====================================  =============  ========  ========
ports                                  clock          max       min
=====================================  =============  ========  ========
``smp_data[63:0]``, ``smp_trn``        smp_clk        660 ps    -90 ps
``hist_req_*``, ``cfg_*`` (in)         core_clk       300 ps    -30 ps
``hist_rsp_*``, ``sts_*`` (out)        core_clk       250 ps    -60 ps
``scan_en``, ``scan_in[3:0]``          core_clk       2500 ps   0 ps
``scan_in[4]``                         smp_clk        2500 ps   0 ps
``scan_out[3:0]`` (out)                core_clk       2500 ps   0 ps
``scan_out[4]`` (out)                  smp_clk        2500 ps   0 ps
``core_rst_n``, ``smp_rst_n``          own clock      941 ps    no hold
=====================================  =============  ========  ========

In ``shift`` every port takes 2,500 ps, which covers the top's 2 ns and up
to about 300 um of buffered wire from the die edge to the partition pin. Port drivers
are BUFx4_ASAP7_75t_R on clocks and BUFx2_ASAP7_75t_R on other inputs, and
outputs drive 5 fF. The abstract views are written without drivers, because
``write_timing_model`` counts the clock driver into every arc.

Top port budgets
----------------

======================================  ========  ========  ========
ports                                   clock     func      shift
======================================  ========  ========  ========
``smpN_data[63:0]``, ``smpN_trn`` (in)  smpN_clk  620 ps    2000 ps
``cmd_valid``, ``cmd_data[31:0]`` (in)  core_clk  380 ps    2000 ps
``cmd_ready`` (out)                     core_clk  420 ps    2000 ps
``rpt_valid``, ``rpt_data``,            core_clk  470 ps    2000 ps
``rpt_last`` (out)
``rpt_ready`` (in)                      core_clk  420 ps    2000 ps
``scan_en``, ``scan_in``,               chain     cut       2000 ps
``scan_out``
======================================  ========  ========  ========

Minimum delays are 0 ps. ``cmd_ready`` and ``rpt_valid`` are gated by the
raw ``core_rst_n``, so the gate lies inside their output budget, and the
reset's path through it is held to the 941 ps reset bound less the output
delay. The resets' input delay counts from the pin, not from the mean clock
arrival at the port registers: a reset is asynchronous to every clock, and
with that arrival (about 430 ps at SS after the tree) ahead of it the reset
gate had under 50 ps and missed by 216 ps (run 15). In shift the gate
answers to the shift period.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds a level's placed database and the
flow's settings to these targets and exits non-zero on any miss.

=========================  ===========================================================
item                       target
=========================  ===========================================================
utilization                partition 56% within 2 points (cells, taps and memories
                           over the core), about half the step of one 8.64 um
                           change of the outline
halos                      no row and, once legalized, no cell within 2 um of a macro
macro orientation          banks R0 or MY, each with a partner across a channel,
                           register files R0, partitions R0, MY, MX, R180 as planned
pins                       partition signal pins on M4 alone, sample pins west and
                           the others east, history and ``core_clk`` in the
                           southern third, all on the top's M4 tracks in every
                           orientation, supply pins on M6 alone, and at the top
                           every partition pin on the top's M4 tracks
channels                   at the top at most 10 um between rows and to the die edge,
                           spine 20 to 28 um, every inner edge facing the spine
routing layers             partition up to M6, top up to M7, in the settings and in
                           any wire
scan                       partition 4 chains on core_clk and 1 on smp_clk, spine 4
                           on core_clk, one clock a chain, every scan flop on exactly
                           one chain, no asynchronous flop on a chain, no chain ending
                           on a synchronizer's first stage, and at the top every
                           partition chain joined from port to pin
=========================  ===========================================================

Placed results
--------------

Both levels were taken through placement on the RTL of this revision, with
ideal clocks, scan flops, clock gates, 5% on-chip variation and 30 ps of
setup uncertainty. Setup is read at SS and hold at FF. Hold is repaired
after the clock tree, so its figures here only show what is left to do. The
top is timed against the partition's abstract written from its placement,
before its clock tree, and the memories have a typical view only, so every
figure is an estimate.

===============================  ====================  ========================
figure                           ``sbp_part``          ``sbp_top``
===============================  ====================  ========================
cells after synthesis            25,616 (12 macros)    20,852 (4 blocks)
cells after placement            26,235                21,801
SLVT share of cells              19.1%                 25.2%
utilization                      55.6%                 87.0% (blocks included)
setup WNS, SS                    +171 ps               -26 ps
setup TNS, SS                    0 ps                  -105 ps
hold WNS, FF, before the tree    -41 ps                -18 ps
===============================  ====================  ========================

Utilization counts cells, taps and macros over the core. The worst top path
runs inside a Doppler lane (FFT output to the magnitude's squares), within
the placement target of -47 ps. The partition's cell count
by module after synthesis is below.

=========================  ======  =========
module                     cells   area um2
=========================  ======  =========
``sbp_golay_stage`` (7)    14,803  2,245
``sbp_clutter``            3,483   467
``sbp_smp_fifo``           3,368   459
``sbp_range_window``       1,489   190
``sbp_cir``                1,240   177
``sbp_history``            935     134
``sbp_part`` (own logic)   282     44
=========================  ======  =========

The spine, synthesized with one Doppler lane, holds ``sbp_magnitude``
(6,018 cells), ``sbp_fft_stage`` (4 stages, 4,496), ``sbp_fft_twiddle``
(3,414), ``sbp_report_packer`` (2,815), ``sbp_cmd_decoder`` (1,532),
``sbp_read_sched`` (1,345) and smaller units.

Routed results
--------------

The partition was taken to its final layout on the RTL of this revision.
Timing is by the flow's own extraction (OpenRCX with the platform's rules)
with both corners loaded, setup read at SS and hold at FF. Insertion is the
late arrival at SS from the clock port, with the port's BUFx4 driver, and a
memory counts its pin's arrival plus 80 ps.

=====================================  =====================
figure                                 ``sbp_part``
=====================================  =====================
cells, fill and taps aside             30,709
cell area                              4,771 um2
utilization                            57.7%
hold buffers                           1,407 (103 um2, 2.1%)
clock buffers                          379 (120 um2)
global route overflow                  0 (16.7% of capacity)
router violations                      0
setup WNS, TNS                         +0.3 ps, 0 ps
hold WNS                               -0.3 ps (one path)
``core_clk`` insertion, flip-flops     mean 295 ps, max 320 ps
``core_clk`` insertion, memories       mean 283 ps, max 299 ps
``core_clk`` skew                      74 ps (65 ps at FF)
``smp_clk`` insertion and skew         mean 109 ps, max 117 ps, 16 ps
=====================================  =====================

The timing views carry these latencies inside the partition, timed from the
pin without a driver, midway between early and late.

==========  ==========  ==========
corner      core_clk    smp_clk
==========  ==========  ==========
SS          262.5 ps    90.7 ps
TT          211.5 ps    72.1 ps
FF          186.2 ps    62.6 ps
==========  ==========  ==========

The worst setup path is a sample input (``smp_data[22]``), whose slack went
from about 300 ps to nothing when the partition took over the hold padding
of its sample inputs (-90 ps), because the padding that covers the hold at FF
is more than twice as slow at SS. The one hold miss is a history write data
bit at a bank input. The skew comes from the 358 ungated registers, whose
tree reaches from the inner edge to the correlator with leaves 280 to 361 ps
late, while every gated group stays within 36 ps.

Routed top
~~~~~~~~~~

The top of the frozen RTL was routed in runs 17 to 19; run 19 is the last.
Flow figures on extracted wires after the ECO stage; insertion and skew are
the own clock report's, flat across both levels.

=====================================  =====================
figure                                 ``sbp_top``, run 19
=====================================  =====================
cells, fill and taps aside             21,262
cell area                              3,330 um2
utilization, partitions included       87.1%
hold buffers (own count)               794 (58 um2, 1.7%)
global route overflow                  0
router violations                      0
setup WNS, sign-off and flat           +11.2 ps
hold WNS at FF, sign-off and flat      +8.0 ps
``core_clk`` insertion, flat           374 to 469 ps
``core_clk`` skew, flat                95.4 ps
clock-pin slew at TT (sign-off)        66.8 ps, limit 60 ps
power of the workload (sign-off)       389 mW
IR drop (sign-off, top alone)          VDD 2.95%, VSS 3.35%
=====================================  =====================

The spine's registers reach their clock between 374 and 459 ps and the
partitions' between 393 and 469 ps with the 80 ps inside each memory, so the
trunk and the spine's delay stages put both levels on one mean.

Run record
----------

The partition's clock tree first took the tree builder's defaults with LVT
buffers. Insertion at SS was 435 ps on average, with nine buffer levels and
78 ps in the port stage alone, where the BUFx4 driver charged 28 fF of wire
to the root in the middle of the block. SLVT buffers, clusters of 30 within
60 um and the root buffer at the pin brought it to 313 ps.

The memory tap first searched nets alone and stalled 11.5 ps off, because
the tree's arrivals come in steps of about 20 ps. Trying five root sizes at
each of the four nearest taps, and judging the worse of SS and FF, brought
the error to -9.6 ps at SS and +9.5 ps at FF.

Hold repair after the tree with a margin of 15 ps found 6,000 endpoints and
stopped at the buffer limit (RSZ-0060) after 6,171 buffers. Four in five were
shift paths (QN to SI) between flops on different clock leaves, where the
tree's skew and 5% on-chip variation on the unshared branch exceed the clock
to output. With a margin of 5 ps the tree stage took 2,926 buffers and the
routed partition 4,589 (6.8% of the cell area). Cutting the chains again
along the clock leaves after the tree, so that neighbours share a leaf,
brought that to 1,407 (2.1%), and the failing endpoints before repair fell
from 2,003 to 974.

A single repair round at global route left hold at -22.5 ps once the
incremental reroute had moved the memory clock wires, so the route stage
repairs twice. A margin of 15 ps there took the hold buffers to 11.4% of the
cell area, over the limit of 10%, and was set back to 10 ps. An ECO round on
extracted wires, with the touched nets' wires destroyed and routed again,
made the detailed router see 650,000 violations on a database read back
without its global routes, and was dropped. Fill first stopped on SLVT rows
(DPL-0050) until fillers of all three threshold voltages were given.

=============================  =============  ==============  ==============
partition                      LVT tree       first route     final
=============================  =============  ==============  ==============
``core_clk`` mean insertion    435 ps         295 ps          295 ps
hold buffers                   (not routed)   4,589 (6.8%)    1,407 (2.1%)
setup WNS, extracted           (not routed)   +20.9 ps        +0.3 ps
hold WNS, extracted            (not routed)   -21.9 ps        -0.3 ps
router violations              (not routed)   0               0
=============================  =============  ==============  ==============

Sign-off of the partition's layout and timing (``--only layout,timing``)
passes placement, macros, grid, routing, parasitics, corners, clocks,
electrical, constraints, exceptions, power and IR, and fails slack: setup
-3.2 ps on two sample inputs at SS and hold -0.3 ps on the history write
data bit at FF. The decks pass on the partition's stream: ``lvs`` traces its
metal and vias to every pin with the memories as black boxes, and ``drc``
finds no marker outside the rules that stock blocks break too, on 42 of the
die's 208 windows of 10 um.
