Integration
===========

``sbp_top`` is delivered to the chip as one hard block of 341.28 x 285.12 um.
It holds four copies of the partition ``sbp_part``, each fed by one receive
chain, and the spine ``u_spine`` placed flat between them. The block has
five clock inputs, five resets, a sample input for each partition, a command
stream in, a report stream out and 24 scan chains. Release 1.2 is signed off
at both levels in run 27 (one ``make -j 2 signoff`` of commit 6b35853 in a
fresh clone), and every figure below is from that run unless it names
another.

Release 1.3
-----------

Release 1.3 changes no port, register or target. It fixes the readout
restart of release 1.2: with ``CHAIN_ENABLE`` = 0 and ``MODE`` = 1, a
report whose last beat was taken at scheduler phase 13 (which needs
``rpt_ready`` held low on it for 9 cycles, or 9 plus a multiple of 16) was
followed by a header with no data beats, and the block stayed in READOUT
until a core reset, a STOP and a START having no effect. Firmware that
keeps at least one chain enabled, or runs with ``MODE`` = 0, never met it.
A frame with no chain enabled now always sends a whole report of zero
beats, as the interface manual (Frame states) states.

Its views differ from release 1.2's as follows:

- The netlist of the top gains six gates in ``u_spine/u_scheduler``
  (``readout_restart_*``) and no register, so the scan chains keep their
  length and order.
- The detailed route of both levels now runs in a session of its own
  (physical design manual, Repeatability), so the routed views of the
  partition and the top are new files. In the release run (run 33) the
  partition read setup +3.4 ps and hold +8.0 ps at sign-off, and the top
  setup +14.1 ps, hold +4.5 ps, a clock-pin slew of 38.7 ps at TT, 389.5 mW
  and a drop of 1.39%, with about 3,100 more hold buffers than release 1.2
  (the route's hold margin was raised from 10 to 20 ps). The core clock's
  flat insertion at SS is 393.7 to 471.1 ps (skew 77.5 ps), against 389.4
  to 467.7 ps in release 1.2 (run 27).
- The content checksums of the views' layouts are in the release record
  (``runs/checksums_run33.txt``); a rebuild of the release commit on this
  machine gave the same files (runs 32 and 33).
- A second sign-off configuration, ``sbp_top_base``, signs off the frozen
  top that both ECOs start from.

Release 1.2
-----------

Release 1.2 changes nothing at the ports, in the function or in the
targets: it is release 1.1's design, built again by one ``make signoff``
(run 27). Its views differ from release 1.1's as follows:

- The partition's views are release 1.1's: the final DEF, GDS and SPEF
  have the same content checksums, and the netlist, LEF and Liberty views
  are the same bytes.
- The top was laid out again from the same inputs. Up to its clock tree
  it is release 1.1's, but the detailed route of its base came out a
  little different, so every routed view of the top is a new file.
- The functional ECO's route now takes up 732 nets of the top, against
  10,965 in release 1.1, and changes the wires of three clock nets: the
  flag's leaf and two packer clock nets that end a wire on a pin at an
  edge of the router's first pass (physical design manual, A fresh router
  session on the base). The cells, their places and the clock tree's
  sinks are as in release 1.1.
- The top's worst clock-pin slew at TT is 44.8 ps, and its timing, power
  and drop are within a ps or a tenth of a mW of release 1.1's (Clocks and
  Supply below give release 1.2's figures).

Release 1.1
-----------

Release 1.1 changes one thing at the ports: header bit 10 of the report
stream is ``FULL_SCALE`` (interface manual, Full-scale flag), where release
1.0 sends 0. Bit 11 stays 0, and no port, budget, clock or reset changes.

The change was made as a functional ECO on the routed top of release 1.0,
with every cell of that layout left in place (physical design manual,
Functional ECO of release 1.1). No database is kept in the repository, so
the release build laid out release 1.0's design again and applied the ECO
to it. Every view of both levels is therefore a new file:

- The partition was rebuilt from the same inputs as in run 22, and its
  sign-off figures equal run 22's to the last digit. Its LEF and Liberty
  views are the same bytes as those of a second build of the same commit.
- The top's views (database, GDS, LEF, Liberty, netlist, SPEF and flat
  SDC) hold the ECO: 46 cells more (the flag's logic, its register and five
  hold buffers), one more flop on ``core_clk`` and one more flop in one
  spine chain (see Scan).

Ports and budgets
-----------------

The port functions and protocols are given in the interface manual (Ports of
``sbp_top``). Budgets below are the maximum input or output delay in each
mode, with a minimum of 0 ps on every port. Every budget counts from the
mean arrival of its clock at the block's registers on that port's paths, not
from the clock pin. The block's clock insertion (see Clocks) is therefore not
charged against the budgets, and the chip's clock tree must deliver each
clock to its pin so that the block's registers meet that mean arrival.

==================================  =========  ============  ==============  ==============
ports                               direction  clock         ``func``        ``shift``
==================================  =========  ============  ==============  ==============
``smpN_data[63:0]``, ``smpN_trn``   in         ``smpN_clk``  620 ps          2,000 ps
``cmd_valid``, ``cmd_data[31:0]``   in         ``core_clk``  380 ps          2,000 ps
``cmd_ready``                       out        ``core_clk``  420 ps          2,000 ps
``rpt_valid``, ``rpt_data[63:0]``,  out        ``core_clk``  470 ps          2,000 ps
``rpt_last``
``rpt_ready``                       in         ``core_clk``  420 ps          2,000 ps
``core_rst_n``                      in         async         941 ps bound    941 ps bound
``smpN_rst_n``                      in         async         941 ps bound    941 ps bound
``scan_en``                         in                       held at 0       held at 1
``scan_in``, ``scan_out`` bits      in, out    ``smpN_clk``  not timed       2,000 ps
5N+4
``scan_in``, ``scan_out``, other    in, out    ``core_clk``  not timed       2,000 ps
bits
==================================  =========  ============  ==============  ==============

N runs from 0 to 3, and the sample budget applies to each partition's
interface alike. A reset is asynchronous to every clock, so its bound counts
from the pin with no clock latency ahead of it, applies to every endpoint of
the reset net and carries no removal check. ``cmd_ready`` and ``rpt_valid``
are gated by the raw ``core_rst_n``, so that gate lies inside their output
budgets in ``func``. In ``shift`` the path from ``core_rst_n`` to those two
outputs is bounded by the shift period instead, because the 2,000 ps output
budget would leave the 941 ps bound negative. ``scan_en`` is a constant in
both modes, so no setup path starts at it. In ``func`` the scan data ports
are cut from timing.

The block was timed with these drivers and loads on its ports:

==================================================  ======================================
ports                                               driver or load
==================================================  ======================================
``core_clk``, ``smp0_clk`` to ``smp3_clk``          BUFx4_ASAP7_75t_R
every other input                                   BUFx2_ASAP7_75t_R
every output                                        5 fF
==================================================  ======================================

Every switching port has a buffer of its own inside the block. The
sign-off of run 27 met every budget above with those buffers in the path,
and flat timing of the assembly put the worst sample input 24.5 ps inside
its setup at SS.

Clocks
------

The five clocks are asynchronous to each other. Every crossing between a
sample domain and the core domain lies inside a partition, where the sample
FIFO's Gray pointers and the resets pass two-stage synchronizers. Those
crossings are bounded to 941 ps without clock latency in every mode and have
no hold check. The spine runs on ``core_clk`` alone, and every scan chain
stays on one clock.

==================  ==============  ===========  ====================================================
clock               ``func``        ``shift``    enters
==================  ==============  ===========  ====================================================
``core_clk``        941 ps          10 ns        south edge, within the spine strip (x 158.544 to
                    (1.0625 GHz)                 182.736 um), on M5
``smpN_clk``        1,136 ps        10 ns        outer die edge beside ``u_partN`` (west for 0 and
                    (880 MHz)                    2, east for 1 and 3), on M4
==================  ==============  ===========  ====================================================

A BUFx16f at the ``core_clk`` pin drives a trunk up the spine to a hub at
the die centre, which drives four equal branches, one to each partition's
``core_clk`` pin. The spine's own tree is delayed to the partitions' mean
arrival. Each ``smpN_clk`` runs from its pin to the partition's ``smp_clk``
pin beside it, where a small tree serves the sample register and the FIFO
write side. The clock report of run 27 gives these figures at SS, from the
pin:

==================  ====================  =========  ===========
clock               insertion             skew       limits
==================  ====================  =========  ===========
``core_clk``        389.4 to 467.7 ps     78.3 ps    600 ps,
                                                     100 ps
``smpN_clk``        101.2 to 118.2 ps     17.0 ps    600 ps
==================  ====================  =========  ===========

Insertion to a memory counts its pin arrival plus the 80 ps inside it.
The sign-off read a worst clock-pin slew of 44.8 ps at TT at the top, at a
lane buffer flop of the packer, against a limit of 60 ps (45.7 ps in
release 1.1, 34.3 ps in release 1.0).

``make clock-reports`` gives these figures for each instance (``u_part0`` to
``u_part3`` and ``u_spine``) and each clock, in ``func`` and ``shift`` at SS,
TT and FF, from the final layouts with the sign-off's netlists and
parasitics: the arrival at the partition's clock pin, the count and the
minimum, mean and maximum insertion to flops and to memory clock pins, the
skew within the instance and the worst clock-pin slew, then the flat figures
across the core domain against the 600 ps and 100 ps limits. It writes a
table for each mode and corner under ``build/checks/final/clock_instances``;
the verification manual (Clock reports) gives the method. The clocks do not
change with the mode, so ``shift`` gives the figures of ``func``. Across the
core domain, run 27 reads:

======  ==========================  ========  ==================================
corner  insertion, flops and        skew      worst clock-pin slew
        memory pins
======  ==========================  ========  ==================================
SS      389.4 to 467.7 ps           78.3 ps   62.3 ps, a memory clock pin
TT      312.3 to 380.2 ps           67.9 ps   56.6 ps, ``u_fifo/smp_live_prev``
FF      271.4 to 339.7 ps           68.3 ps   56.5 ps, ``u_fifo/smp_live_prev``
======  ==========================  ========  ==================================

In ``shift`` every clock, the sample clocks included, runs at a period of
10 ns (100 MHz). The crossing bound
keeps the functional 941 ps in ``shift``. The scan testbench drives all five
clocks from one 10 ns source, which the chains allow because none of them
changes clock.

Resets
------

Every reset asserts asynchronously and is released through a two-stage
synchronizer in each domain that it clears. ``core_rst_n`` is synchronized
again inside each partition. No flip-flop other than the synchronizers has
an asynchronous reset.

==================  ===============================  ==============================================
reset               clears                           seen elsewhere
==================  ===============================  ==============================================
``core_rst_n``      the spine and the core side of   every sample FIFO is held empty and its
                    every partition, as the          incoming samples are discarded, and
                    interface manual (Resets) lists  ``cmd_ready`` and ``rpt_valid`` fall at once
``smpN_rst_n``      the write side of chain N's      partition N drops its bursts in progress as on
                    FIFO                             an abort and counts them, and the other chains
                                                     and the spine carry on
==================  ===============================  ==============================================

Every reset must be held low for at least 6.2 ns and for at least three
edges of ``core_clk`` and of every ``smpN_clk`` whose FIFO it clears (all
four for ``core_rst_n``). A sample clock may stop only while its
``smpN_rst_n`` is low. A core reset then needs no edges of that clock, and
``smpN_rst_n`` is released only after three edges of the running clock. Both
ends of every FIFO are then cleared before either restarts. After
``core_rst_n`` rises, ``cmd_ready`` and ``rpt_valid`` stay low for at least
three ``core_clk`` cycles. The sample word of the first ``smpN_clk`` cycle
after ``smpN_rst_n`` rises is discarded, and that of the second may be, and
the release of ``core_rst_n`` acts on every chain in the same way. A report
in progress is lost with a core reset.

Scan
----

Every scan flop is an ``SDFHx1`` with SE on ``scan_en``, and every clock
gate (ICGx1) takes ``scan_en`` on its SE, so no clock is gated in shift. The
reset synchronizers' flops and the first stage of every synchronizer are
left out of the chains. ``SDFHx1`` has only QN, so every stage inverts the
shifted data. Each chain's polarity at ``scan_out`` is given below with its
length.

===================  ==========================  ============  ============  ===========
top bits             chain                       clock         flops         at
                                                                             ``scan_out``
===================  ==========================  ============  ============  ===========
5N to 5N+2           ``u_partN`` chains 0 to 2   ``core_clk``  1,542 each    true
5N+3                 ``u_partN`` chain 3         ``core_clk``  1,541         inverted
5N+4                 ``u_partN`` chain 4         ``smpN_clk``  605           inverted
20, 21               spine                       ``core_clk``  948 each      true
22                   spine                       ``core_clk``  949           inverted
23                   spine                       ``core_clk``  945           inverted
===================  ==========================  ============  ============  ===========

The lengths are those traced from the netlists of run 27, as the
verification manual (Scan shift) describes. The ECO of release 1.1 put the
flag register into chain 22 between ``rpt_valid_q`` and ``skid_valid_q``,
so that chain grew from 948 to 949 flops and its polarity at ``scan_out``
turned from true to inverted; the other chains are as in run 22. In run 27
the shift check passed 64 bits through all 24 chains in 1,606 cycles, the
longest chain plus 64.

``scan_en`` selects the mode and must be low in functional operation. In
``func`` it is held at 0 by case analysis and the scan data ports are cut.
In ``shift`` it is held at 1, and the scan ports take 2,000 ps against the
clock of their chain.

Physical
--------

The die is 341.28 x 285.12 um. The partition outline is 155.52 x 129.6 um,
drawn with its inner edge east as the R0 copy, and each copy is turned so
that its inner edge faces the spine strip.

==============  ======  ======================  ==============
instance        orient  lower left (um)         quadrant
==============  ======  ======================  ==============
``u_part0``     R0      3.024, 146.88           north-west
``u_part1``     MY      182.736, 146.88         north-east
``u_part2``     MX      3.024, 8.664            south-west
``u_part3``     R180    182.736, 8.664          south-east
==============  ======  ======================  ==============

=========================================  ======================  =====  =====================
ports                                      edge                    layer  place
=========================================  ======================  =====  =====================
``smpN_clk``, ``smpN_rst_n``,              west (N = 0, 2),        M4     on the track of the
``smpN_trn``, ``smpN_data``                east (N = 1, 3)                partition pin fed
``core_clk``, ``core_rst_n``               south                   M5     within the spine
                                                                          strip
``cmd_*``, ``rpt_*``, ``scan_en``,         north                   M5     within 48 um of the
``scan_in``, ``scan_out``                                                 die centre
supply bumps                               whole area              M9     see Supply
=========================================  ======================  =====  =====================

The top routes signals on M2 to M7, and the partitions block M1 to M6
under their outlines. M8 and M9 carry only the supply.

The partition is timed once, and its one constraint set holds in all four
placements. Each budget was taken from the worst copy and the worst clock
arrival, every inner edge meets the spine at the same distance, and the
four clock branches are equal by symmetry, so the copies differ only by the
tree's skew. Mirroring changes no electrical view, and the MX and R180
copies sit 24 nm above the 8.64 um grid, so their mirrored M4 pins land on
the top's tracks as the R0 and MY copies' do. The floorplan check tests
every pin in every orientation, as the physical design manual (Partition
pins) gives. In run 27 flat timing of the assembly put the
worst sample inputs of the four copies between 24.5 and 24.9 ps of setup
slack at SS, and the sign-off of the top, with the partition as its Liberty
view, met setup by 21.8 ps and hold by 6.2 ps.

Supply
------

The block is fed from a bump array over its whole area, which the package
must provide:

===================================  ===============================================
item                                 requirement
===================================  ===============================================
pitch, each rail                     40 um or more in both axes
pad                                  round, at most 20 um across, on M9
VSS array                            offset from VDD by half a pitch in both axes,
                                     28.3 um to the nearest bump of the other rail
lattice                              20 um, centred on the die, first VDD column
                                     at x = 10.64 um, first VDD row at y = 12.56 um
bumps                                63 VDD, 56 VSS
===================================  ===============================================

The static drop limit of 3% a rail is shared as 1% for the partition and 2%
for the top. The drop of each level was measured by the sign-off of run 27
(within 0.01 mV of runs 22 and 25):

==================  ======  ======================  ======================
level               share   VDD                     VSS
==================  ======  ======================  ======================
partition           1%      0.96%                   0.95%
top                 2%      1.38% (8.69 mV)         1.39% (8.77 mV)
sum                 3%      2.34%                   2.34%
==================  ======  ======================  ======================

The top's grid was aimed at 1.7%, and run 27 leaves 0.6 points of its share
for later changes. The figures rest on the array above. A sparser array or
smaller pads call for the analysis again, as the physical design manual
(Power grid) derives.

The sign-off takes its power at SS (0.63 V) on its workload:

=======================================  ============
part                                     power
=======================================  ============
each partition                           95.2 mW
of which its 12 memories (Liberty)       81.3 mW
spine                                    8.6 mW
block                                    389.3 mW
=======================================  ============

Each partition draws 151 mA a rail, and the partitions set the drop.

Hand-off views
--------------

``make views`` builds every stage that the views need from a clean
checkout and writes them under ``build/handoff``, a folder for each level
(``sbp_part``, ``sbp_top``). ``make -j 2 signoff`` builds the same and then
runs the sign-off of both levels and the project's own checks. Each kind of
view has a target of its own, and ``HANDOFF`` names another output folder.

==========  ===================  ======================================================
view        target               contents for each level
==========  ===================  ======================================================
database    ``handoff-odb``      the final OpenROAD database after the ECO stage
GDS         ``handoff-gds``      the routed layout with fill, at the top with the
                                 partition's layout merged into each copy
LEF         ``handoff-lef``      the abstract, from the routed layout
Liberty     ``handoff-lib``      one view at each of SS, TT and FF
netlist     ``handoff-netlist``  the final netlist, scan chains and hold buffers
                                 included
SPEF        ``handoff-spef``     the parasitics extracted from the final database, one
                                 file for each of SS, TT and FF (``LEVEL_ss.spef`` and
                                 so on); the kit has one set of RC rules, so the three
                                 hold the same extraction. On run 22 the files of
                                 both levels equalled the sign-off's but for the
                                 escaping of hierarchy separators in net names
SDC         ``handoff-sdc``      the constraints of ``func`` and of ``shift``, written
                                 flat from the final layout with the tree built at SS,
                                 beside the level's source constraints and
                                 ``sbp_common.sdc``, which those read
==========  ===================  ======================================================

The views leave these things out:

- The memories have typical-only timing views, which the constraints derate
  by 10% at every corner, with the 80 ps inside each memory put back as the
  specification (Memory clock timing) gives. The kit has no layout for
  them, so the GDS holds them as empty cells and DRC takes them as their
  LEF pins. Their timing and power are therefore estimates.
- The Liberty views and the LEF are written from the constraints without
  the port drivers, because the timing model would count the clock driver
  into every arc, so the chip's drivers must be added when the views are
  used. No mode is set when they are written, so they carry the flow's
  constraints, in which ``scan_en`` is free, not those of ``func`` or
  ``shift``.
- Each Liberty view is written in a session with its corner alone loaded,
  and the LEF in the SS session (``flow/views.tcl``).
- A Liberty view holds the arcs at the block's ports and the clock latency
  inside it, but no path inside the block. Those paths are signed off at
  their own level and in the flat timing of the assembly.
- The flat SDC of each mode holds the port budgets as numbers for this
  layout at SS. The source constraints compute them from the clock
  arrivals with ``at_mean_arrival``, which ``sbp_common.sdc`` reads from
  the sign-off's installation, so another timer needs that procedure or
  the flat files.

Open items
----------

Nothing of the sign-off or of the hand-off is open. Release 1.2 is run 27:
one ``make -j 2 signoff`` of commit 6b35853 in a fresh clone with an empty
build folder ended in ``SIGNOFF PASS`` for ``sbp_part`` (28 checks) and
``sbp_top`` (30 checks, the frozen check and the goal on the ECO's
rerouted nets among them), every own check passed (12 of 12), and the
sign-off with ``--release`` passed at both levels. The one row in
``signoff/pending`` is the project's own. These weaknesses are known:

- With ``CHAIN_ENABLE`` = 0 and ``MODE`` = 1, a report whose last beat is
  taken at scheduler phase 13 is followed by a report of a header and no
  data beats, and the block stays in READOUT until a core reset
  (verification manual, Misses). Firmware that enables at least one chain
  does not meet it; the RTL is unchanged in this release.
- The ECO's route changed the wires of 15 base nets beside the patch that
  are not in the stage's list, and of two packer clock nets besides the
  flag's leaf, which end a wire on a pin at an edge of the router's first
  pass and are routed again. The cells, their places and the clock tree's
  sinks are release 1.0's.
- The flow repeated the partition exactly, but the top's detailed route
  came out different from release 1.1's at the same thread count, so the
  top's routed views are new files. Only one machine was used.
- One mutant of the partition's draw survives. It changes the reset value
  of one bit of the read-pointer synchronizer in the sample FIFO, and CI
  proves that it changes no output.
- The ``--seed 2`` draws leave three mutants of the sample FIFO at the top
  and one in the partition (besides the window's ``pending_q`` reset
  mutant, which CI proves to change no output), the same on release 1.2
  as on release 1.0. The FIFO's unit bench catches all three.
- The memories have no layout and only typical views, as the hand-off
  views above leave them. The sign-off's DRC runs on a draw of windows,
  203 of the top's 1,015 and 42 of the partition's 208.
- The top's drop is set mostly by the way the analysis reaches each
  partition through the M6 pins of its abstract, so a change of those pins
  calls for the top's analysis again.
- The top's tree delays early leaves of the spine by a BUFx4 each (28 in
  run 27), which costs clock power.
