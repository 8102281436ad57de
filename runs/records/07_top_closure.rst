Top closure: power grid, clock leaves and sample port buffers
=============================================================

Run 19 left the top OPEN on three items: the static drop at the bumps
(VDD 2.95%, VSS 3.35% against the top's 2% share), the clock-pin slew at
TT (66.8 ps against 60 ps on 12 spine pins) and the sample port buffers,
which had been taken out of the top. Run 20 is the closing run of both
levels from one ``make -j 2 signoff`` in a clean checkout.

Where the drop occurs
---------------------

The run 19 record took the drop to be mostly the spreading from each bump
into the M9 straps. ``scripts/ir_split.tcl`` solved each rail of the run 19
layout again with the sign-off's layer resistances, power and feed points,
once as it stands (18.59 mV VDD at ``u_part3``, 21.08 mV VSS at
``u_part0``, the sign-off's figures) and once for each path with its
resistance taken down to a thousandth. Worst drop in mV:

=========================================  ======  ======
path taken out                             VDD     VSS
=========================================  ======  ======
none                                       18.6    21.1
bumps (every M9 strap fed every 5 um)      9.6     12.0
M9                                         14.2    16.7
M8                                         10.5    13.0
M8 and M9                                  9.2     11.6
V7 and V8                                  16.4    18.4
M7 and V6                                  4.9     13.0
M6                                         2.5     2.9
M1 to M6 with their vias                   2.5     2.9
=========================================  ======  ======

The spreading in M8 and M9 is about half of the drop. The rest lies on the
way into the partitions. The top's analysis draws a partition's current
from its abstract's M6 supply pins, and the current map of run 19 shows
that current running along each 0.288 um pin to the middle of the strap,
where the M6 segments carry up to 4.2 mA (``u_part3``, x = 259.8 to
260.5 um). The top reaches those pins only from M7 straps 4.352 um apart.
VSS had 30 bumps against 42 for VDD, its array being offset by half a pitch
and losing a row and a column at the edges, and its bumps stood 19 to
31 um off the middle of ``u_part0``, where a VDD column stood 6 um off it,
so VSS was worst there. VDD was worst at ``u_part3``, with its nearest
column 15 um off the middle.

Grid trials
-----------

Each trial ran the top's power grid stage on the floorplan of run 19 with
one change and solved both rails with the partitions' power alone
(380.6 mW), which reproduced run 19's 18.58 mV and 21.06 mV on the old
grid. Worst drop in mV:

====================================================================  ======  ======
grid                                                                  VDD     VSS
====================================================================  ======  ======
run 19: bumps 50 um apart, 10 um square, M8/M9 1.6 um at 5.12 um      18.6    21.1
bumps 40 um apart, 20 um round                                        12.4    14.3
and M8/M9 2.0 um at 6.0 um                                            11.8    15.2
and M7 at 2.176 um over the whole die                                 9.8     9.7
and M7 at 2.176 um over the partitions only                           9.2     10.5
and M7 0.64 um at 2.176 um over the partitions                        8.9     10.7
and M7 at 1.632 um over the partitions (taken)                        8.7     8.8
====================================================================  ======  ======

The grid taken keeps M7 over the spine at 4.352 um for its routing. Split
in the same way it reads 6.6 mV VDD and 5.2 mV VSS fed at every strap,
6.1 and 4.9 mV without M8 and M9, 1.8 and 1.4 mV without M7 and V6, and
0.5 mV without M6.

Clock-pin slew and skew
-----------------------

The 12 pins over 60 ps in run 19 were on ``clknet_leaf_3_core_clk_regs``, a
BUFx16f leaf of 30 registers at (162, 255): 14 check registers of
``u_decoder`` by the command ports at (132 to 143, 279 to 284) and 16
decoder and packer registers at (161 to 163, 226 to 238), with 15.9 fF of
wire and 27 to 31 fF in all. No clock gate drove sinks directly there. Two
more leaves reached 62.3 ps and 57.7 ps, with sinks 157 um and 105 um
apart. The tree stage now cuts every leaf whose sinks span more than 50 um
in two along its longer side and drives the far half from a copy of its
buffer on the same parent net. It added 19 buffers.

The flat skew of run 19 ran from 373.5 ps at the earliest spine registers
(leaves 12 to 14 of the lane's gated tree, 30 registers each, behind
``u_spine/g_lane[0].u_lane/u_clock_gate``) to 468.9 ps at the latest
partition register, behind the gate of 2,032 registers in
``u_corr.u_stage7``. The spine itself spread from 373.5 to 458.7 ps. The
tree stage now delays every leaf whose first register comes more than 12 ps
ahead of the spine's mean at SS by a BUFx4 ahead of its buffer. It delayed
93 leaves, and the stage's estimate of the spine's spread at SS went from
85 ps to 57 ps.

Sample port buffers
-------------------

The partitions keep a halo of 1 um to the west and east, so each edge
channel has a row segment of 1.48 um. The floorplan puts each sample port
on the M4 track of its partition pin (268 ports, none off track), and the
placement stage moves each of the 264 buffers into the channel row at its
port, fixed and kept from repair. The tree stage no longer takes them out.

Run 20: the first closing run
-----------------------------

``make -j 2 signoff`` on a clean checkout in an empty build folder. The
partition's stages were built by ``make -j 2 signoff-part`` at e9cb2cf and
found up to date at 82d5c81, whose partition inputs are the same, and the
top was built from its synthesis at 82d5c81. ``SIGNOFF PASS sbp_part``
(28 checks). The top passed every check but one::

  FAIL  clocks       8 of 10 items passed, 186 s
  slew/func/TT: 117.48 ps (at most 60), u_spine/g_lane[0].u_lane/u_stage2/delay_im[1][0]$_DFF_P_/CLK; 1 of 3791 pins over

The tree builder had hung that register on
``clknet_2_0__leaf_u_spine/g_lane[0].u_lane/gclk``, an inner net of the
lane's gated tree that feeds 16 BUFx16f leaf buffers over 76 um (21.3 fF of
wire, 52 to 62 fF in all), whose edge reached the leaf buffers' inputs at
73 to 140 ps at TT. Every other register clock pin was at 34 ps or less.
The static drop was 1.38% VDD at ``u_part0`` and 1.39% VSS at ``u_part3``,
the port buffer item passed, and the flat skew was 76.0 ps. The tree stage
now moves any register on an inner clock net to the nearest leaf buffer on
that net (one register).

Run 21: the closing run
-----------------------

``make -j 2 signoff`` on a clean checkout of 6849188 in an empty build
folder: every stage of both levels from the RTL, the sign-off of each level
with ``--record`` and the own checks on the same layouts.

==============================  ================  ================  ================
figure                          run 19            run 20            run 21
==============================  ================  ================  ================
verdict, top                    OPEN, 26 pass     FAIL on clocks    PASS, 29 checks
setup at SS, top                +11.2 ps          +6.8 ps           +9.0 ps
hold at FF, top                 +8.0 ps           +8.6 ps           +8.2 ps
static drop VDD, VSS            2.95%, 3.35%      1.38%, 1.39%      1.38%, 1.39%
clock-pin slew at TT, top       66.8 ps           117.5 ps          34.0 ps
port buffer item                open (tool row)   pass              pass
flat skew at SS (own)           95.4 ps           76.0 ps           84.3 ps
spine spread at SS (own)        85.1 ps           54.8 ps           63.4 ps
top cell area                   3,330 um2         3,350 um2         3,345 um2
==============================  ================  ================  ================

The earliest sink of run 21 is a spine register of the lane
(``u_stage4/delay_im[0][19]``, 381.3 ps) and the latest a partition register
(``u_part2/u_clutter/read_taps_q[89]``, 465.6 ps). The partition spreads
73.8 ps by itself. The worst clock pin at SS is a memory clock pin of the
partition (62.3 ps at ``u_part0/u_clutter/u_background_high/u_mem/rclk``),
where the sign-off judges the partition at TT (56.6 ps). The sample inputs
with their port buffers in the path: flat setup at SS +25.3 ps or more into
the FIFO's sample registers, hold at FF +59.5 ps at the partitions' sample
pins (``smp2_data[58]``), from the top's timing with the partition's FF
view.

Not checked: the sign-off's DRC ran its deck on 203 of the top's 1,015
windows, its default draw, and on 42 of the partition's 208.

After the run, the sign-off was run again with ``--release`` on run 21's
layouts, in the same build folder with its output elsewhere: ``SIGNOFF PASS
sbp_part`` (29 checks, the record check among them) and ``SIGNOFF PASS
sbp_top`` (30 checks). That is no release run, which builds from a fresh
clone.
