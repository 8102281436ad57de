Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, independently of its writing. Each finding below was shown with
a failing case, and the plan was fixed before the RTL was written. A second reading of the plan against the requirements added the
cases R-1 to R-5. The last column names the testbench run or the flow run
that covers each finding, and its state.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A reflector at lag 10 with offset 0. The window was timed from the
       marker in each beam's own 256-chip slot, but lag t of beam b leaves
       the CIR stage at chip 256b + 255 + t, so beam 0's peak fell into
       beam 1's window and beam 3's peak was never written.
     - high
     - The window is timed from the CIR output, with the marker carried
       beside the data through the correlator. Lags o to o + 63 are kept,
       and a burst completes up to 1,278 chips after its marker.
     - bench run ``offsets`` (offsets 0 and 192, one reflector at a
       distinct lag in each beam)
   * - DR-2
     - Offset 2 gives taps 2 to 65 over 17 cycles, and tap pair 32 wraps the
       pair field onto taps 0 to 3. Offset 0 has the same fault once DR-1 is
       fixed, because lag 0 falls on lane 3.
     - medium
     - A holding register ahead of the clutter stage rotates the lanes by
       (o + 255) mod 4, so every window cycle carries taps 4g to 4g + 3.
     - bench run ``offsets`` (offsets 1, 2, 3 and 191)
   * - DR-3
     - A clipped phasor in Doppler bin 1 gives a real part of 658,923, over
       the 20-bit maximum, so the bin read 41% low. A residue of 32,767
       against a background of -30,000 wraps a 16-bit tap.
     - medium
     - 21-bit FFT output and magnitude path, and the residue saturated to
       16 bits before the history write.
     - bench run ``fullscale``, lane unit bench
   * - DR-4
     - With one lane a frame takes 16,384 cycles against a fixed limit of
       8,320, although one to three lanes are allowed.
     - medium
     - The header beat carries the lane count, and the limit is frame
       cycles times lanes at most 16,640.
     - bench run ``workload`` (``FIGURE frame_cycles``,
       ``FIGURE doppler_lanes``), judged by the sign-off goal
   * - DR-5
     - The sample side resets with both pointers at 11. The core sees the
       write pointer at 0 and pops five stale entries. A core reset alone
       lets the reader run up to 15 entries ahead of the ring.
     - high
     - Both pointers and their synchronizers are held at zero while either
       reset is asserted, each reset reaches the other domain through its
       own synchronizer, the core treats a sample-side reset as an abort,
       and an overflow sets the abort bit of the next word.
     - bench runs ``reset_each`` and ``reset_all``, FIFO unit bench
   * - DR-6
     - A WRITE with a count of 2 and one data word. The next header is
       written as data and every later packet is misread.
     - high
     - Sync field, count limit, check word, writes committed only on a good
       check, and a search that resumes after the failed header.
     - bench run ``commands``, decoder unit bench
   * - DR-7
     - Chain 2 stops after 9 bursts and ACQUIRE waits for ever.
     - medium
     - STOP in every state, a chain-enable mask, and a marker inside a burst
       drops that burst.
     - bench run ``chains``
   * - DR-8
     - ``core_rst_n`` falls 0.3 ns before an edge with ``cmd_valid`` high and
       a registered ``cmd_ready`` high, and the word is lost.
     - medium
     - ``cmd_ready`` and ``rpt_valid`` are gated by the raw reset, and the
       gate is timed within the port budgets.
     - bench run ``reset_each``, sign-off timing of the ports
   * - DR-9
     - 6,554 um2 of macros and 4,200 um2 of cells over 150 x 140 um is 51%,
       not 56%, and neither side is on the 8.64 um grid.
     - medium
     - First outline 146.88 x 129.6 um, the final outline fixed from the
       measured area.
     - floorplan check in CI
   * - DR-10
     - An MX copy's M4 pin at 4.812 um lands at 133.428 um, half a track
       off, when the height is a multiple of 48 nm and the origin is on the
       8.64 um grid.
     - high
     - Signal pins on M4 only, M6 for power, MX and R180 copies placed 24 nm
       off the grid in y.
     - floorplan check in CI (pins of every instance on the top's tracks)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - Offset 0 and a marker every 256 valid cycles. The last tap of a burst
       leaves the CIR stage 271 cycles after its marker, so under "a marker
       inside a burst drops it" every burst was dropped, and if a burst were
       taken to end after 256 cycles the 17th marker would write slot 0
       during readout.
     - high
     - Only a marker within the first 256 valid cycles of the youngest
       burst interrupts it. An older burst finishes its tail beside the new
       one, slots are reserved at the marker, and the 17th marker is refused
       and counted.
     - window unit bench (16 back-to-back bursts, 17th refused), bench run
       ``workload`` (a marker every 256 words on every chain)
   * - R-2
     - Flop clocks at T and SRAM clock pins at T - 80 ps put the memory's
       internal clock at T, but the abstract omits that delay, so analysis
       credits every SRAM input with 80 ps of hold slack and every read with
       80 ps of setup slack that silicon lacks.
     - high
     - Every timing and repair run at both levels, and the sign-off, read
       memory views generated from the kit's with the internal 80 ps added
       to each clock-to-output arc and hold requirement and taken from each
       setup requirement.
     - the partition's clock tree and routing (runs 6 and 7) and the early
       sign-off of both levels, all on those views; the sign-off timing of
       the routed layout is not run yet
   * - R-3
     - With 520 ps of insertion to the partition flops and 100 ps of skew,
       the report registers are clocked at 420 ps or later and the 470 ps
       output budget leaves nothing for the register and the buffer.
     - medium
     - The port budgets are referenced to the mean clock arrival at the
       registers on each port's paths, so the insertion delay is not charged
       against the 470 ps. The spine's port registers are clocked near the
       top of the tree in any case.
     - closed: the sign-off timing of the routed top (run 17) reads every
       report output with at least 233 ps of setup slack at SS
       (``rpt_valid``), and ``cmd_ready`` with 296 ps from its register and
       208 ps through the reset gate, after the clock tree.
   * - R-4
     - STOP after beat 2,000 of a report. If the packer stopped, ``rpt_last``
       was never sent. If it finished, the scheduler read histories that had
       been released, and a new start could mix two frames in one report.
     - medium
     - STOP is accepted at once, but in READOUT it takes effect after the
       last beat is taken, and the histories are held until then.
     - bench run ``continuous`` (STOP after beat 100 of the second report),
       spine unit bench
   * - R-5
     - After a clear an abort lands after beam 0's window. The replacement
       burst is the second after the clear and subtracts an unloaded
       background in beams 1 to 3.
     - medium
     - The backgrounds stay marked for loading until a loading burst
       completes all four beams.
     - bench runs ``quiet_chain`` and ``reset_sample`` (first burst dropped
       part way through its load), window unit bench

Release 1.1 plan
----------------

The plan for release 1.1 (header bit 10 becomes ``FULL_SCALE``, added by a
functional ECO on the routed top of release 1.0) was read in the same way
before its RTL and scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - No database is committed, so the release run lays out release 1.0's
       design again. The flow did not repeat (runs 21 and 22), so the ECO's
       start is not run 22's layout, and both levels' views are new files.
     - medium
     - The documents say so. The ECO starts from the run's own base
       (``9_eco.odb`` of the top), and its figures are compared with run 22.
     - closed: the release record (``runs/records/10_release_1_1.rst``)
       compares the base and release 1.1 with run 22 (run 25)
   * - E-2
     - A base rebuilt from an older commit read from git history fails in a
       shallow clone, and the RTL freeze commit predates the released flow
       scripts, so a base built from it is not the released design.
     - high
     - Release 1.0's RTL is rebuilt from committed content:
       ``eco/full_scale.patch`` reversed on a copy of ``rtl/``, stopping on
       a missing or non-applying patch. The base is laid out by the current
       flow.
     - closed: CI from a shallow clone of commit 34ec79f built the base's
       synthesis and passed (``make ci``)
   * - E-3
     - The nearest clock leaf to the new register is a gated leaf of the
       packer's output registers. On it, a 65535 in beat 4,095 of a report
       never sets the flag, equivalence fails, and a register whose input
       holds ``rpt_ready`` falls outside the port registers' clock window.
     - high
     - The register hangs on the ungated leaf that clocks ``rpt_valid_q``
       and the skid register's valid bit, found by query.
     - closed: bench run ``full_scale`` (65535 in beat 4,095 only) passed on
       the RTL and on the final netlist, and the sign-off's timing of the
       report ports passed (run 25)
   * - E-4
     - The rule "no STA-1650 in any log" contradicts a base built with the
       released tree stage, which names one net with slashes.
     - medium
     - The tree stage's naming is fixed in this release's flow, which lays
       out the base.
     - closed: no log of run 25's build folder holds STA-1650
   * - E-5
     - The patch removes start cells (fill, and any logic or constant that
       it replaces), which the frozen placement check counts, and with the
       clock tree not kept nothing checks what the ECO adds to it. A timing
       repair after fill has no free site.
     - medium
     - The patch removes no cell of the logic: header bit 10 is fed into
       its two registers through one added gate each, and there is no
       constant cell on that bit to take out. The fill that gives way is
       not counted by the placement check, so the ECO's summary lists it.
       The clock tree is kept with the new sink excepted, and repair comes
       before detailed placement, with only same-footprint swaps after
       routing.
     - closed: the frozen check of run 25 passed with the flag as the one
       exception (46 cells added, 0 removed, 0 moved, 1 resized)

Release 1.3 plan
----------------

Release 1.3 fixes the readout restart as a second functional ECO on release
1.2's top, and keeps the frozen design and its two late changes apart. The
plan was read before the tests, the proof and the stage were written, and
each case below is answered by a test or a run. The ids are this plan's
own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The sweep as regular runs of the sign-off's bench breaks its
       twelve-run limit and 40-second budget, grows gatesim and mutants
       past CI's aim and the release run's time, and the old case read the
       scheduler inside ``dut``.
     - medium
     - The failing frames go into the existing ``quiet_chain`` run, with the
       phase found at the ports from the header (``+last_phase=13``); the
       sweep of 384 cases is a project script in CI
       (``scripts/readout_sweep.sh``).
     - closed: twelve runs in 13.6 s; ``quiet_chain`` fails on release
       1.2's RTL and passes on the fix; the sweep fails 2 of 384 on release
       1.2 and none on the fix
   * - S-2
     - A safety property "one header, then exactly 4,096 beats" holds on a
       report that hangs after its header, so it cannot fail on release
       1.2.
     - high
     - The property counts progress from the header with ``rpt_ready``
       high: beat j by report cycle 55 + 4j, the last by 16,435, no second
       header.
     - closed: ``scripts/readout_proof.sh`` passes by k-induction on the
       fix and finds the hang on release 1.2 (verification manual,
       Progress proof)
   * - S-3
     - Giving ``signoff/sbp_top.toml`` to the frozen base would point the
       own checks and clock reports at release 1.0's top, so neither ECO is
       timed flat and new flops are never shifted.
     - high
     - ``sbp_top`` stays the delivered top; the frozen top is
       ``sbp_top_base``. The readout patch adds no flop, so the scan chains
       keep their length.
     - closed: the own flat timing of runs 32 and 33 found the worst setup
       path through the readout gates at +143.4 ps (``phase_q[3]`` to
       ``column_q[0]``) and hold at +128.7 ps, and fails on a layout without
       them (run 27)
   * - S-4
     - The RTL freeze commit (97bd219) lacks release 1.0's ``reload`` run
       and case, so a bench taken from it fails at both levels.
     - medium
     - The frozen sources are taken from 32f14e2.
     - closed: ``git diff 32f14e2`` of the five folders is empty, and the
       full-scale patch on a copy gives 6b35853's files byte for byte
       (run 28)
   * - S-5
     - With a detailed route that does not repeat, routed checksums cannot
       show that the move changed nothing, and two agreeing builds do not
       show the cause removed.
     - high
     - The move is held to byte equality up to ``7_cts.odb``; the route's
       cause is shown by a pair of routes of one database that disagree in
       one session and agree in the two-session flow.
     - closed: run 28 (netlists and databases to ``7_cts.odb`` byte for
       byte run 27's) and run 29 (6,782 against 6,788 in one session, the
       same DEF from both in the new flow); the release run (run 33)
       repeated run 32's databases and checksums

Release 1.2 plan
----------------

Release 1.2 keeps release 1.1's design and settles its functional ECO's
route, the flag's last mutant and the release build. The plan was read
before the stage and the proofs were written, and each case below is
answered by a test or a run. The ids are this plan's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - The neighbour list took up the clock leaves of the packer's flops
       beside the patch, so a bound taken from it would pass clock
       reroutes.
     - high
     - The neighbour list takes signal nets only, and the stage compares
       every net's wires with the base and names the clock nets that
       changed, failing on any but the flag's leaf and the nets that end a
       wire on a pin at a first-pass worker edge.
     - closed: run 27's stage named three changed clock nets, the
       flag's leaf and the two edge nets, as run 26 did
   * - R-2
     - A bound copied from one build's count fails a correct rebuild or is
       loose.
     - medium
     - The goal on ``nets_rerouted`` is the patch's 127 nets, 8 for the
       most hold buffers that the stage adds, and an allowance of 850 for
       the nets that the router must take up, set from run 25's base (602)
       with room for a base that places the patch elsewhere: 985.
     - closed: run 27's sign-off passed the goal with 732 (run 26:
       734)
   * - R-3
     - The packer proof alone would assume what the frame sequencer must
       show (no readout while a beat is untaken).
     - high
     - An assume-guarantee pair: ``header_order`` proves the property on
       the sequencer, scheduler, lane and packer with free commands,
       ``rpt_ready`` and resets, and ``flag_miter`` assumes only that
       property.
     - closed: ``scripts/full_scale_proof.sh`` in CI: both pass by
       induction, and each fails on its bad input (CI of commit a057fe7)
   * - R-4
     - A fix in the route stage changes both levels' base.
     - high
     - The route stage keeps every rule of the kit (the spacing that a
       fresh session reads is the tree's net rule on vias made without
       it), so it stays as it is; the release record compares layouts
       with run 25.
     - closed: the release record compares run 27 with run 25 by
       content checksums and figures; the top's base matched up to the
       tree and diverged in the detailed router
   * - R-5
     - Run 25 kept no checksums.
     - medium
     - The release record keeps content checksums from now on
       (``scripts/layout_checksums.py``) and states how it compares with
       run 25.
     - closed: the release record keeps run 27's checksums, and run
       25's were computed from its build folder for the comparison
