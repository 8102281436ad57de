Verification
============

The top-level testbench ``sbp_tb`` drives ``sbp_top`` at its ports only and
checks every report beat against a case written by the reference model. It
is built by Verilator (``--binary --timing``) and runs once for every entry
of the bench's plusargs, from the root of the repository. The design stands
once, as ``dut``, with its default ``DOPPLER_LANES``.

Stimulus
--------

``core_clk`` runs at the period given by ``+period_ns``. The four
``smpN_clk`` run at the period of the current phase, 1.136 ns unless the
phase record gives another, and a cycle that is under way when a phase
starts keeps its period. Every clock starts at a random phase drawn from
the seed, so the five clocks keep no fixed relation. The samples flow on
every chain in every cycle, with idle words (zero) where the case has
none. Command words are sent in order, with random idle cycles between them
when the run asks for gaps. In those runs ``cmd_valid`` is also withdrawn
for a cycle, now and then, from a word that waits while ``cmd_ready`` is
low. ``rpt_ready`` is held high unless the run asks for back-pressure or
holds. With back-pressure it is drawn afresh after runs of random length,
low in a given share of the draws, so that long stalls fill the report
buffer. Holds are described under Full-scale flag. ``scan_en`` and
``scan_in`` are 0.

All resets are asserted from time zero and released together after 20 ns.

=====================  ================================================  ==========
plusarg                meaning                                           default
=====================  ================================================  ==========
``+test=NAME``         name printed in the log
``+case=DIR``          case folder, required
``+seed=N``            seed of the clock phases, gaps, back-pressure     1
                       and random reset offsets
``+backpressure=P``    percent of cycles with ``rpt_ready`` low          0
``+stall=N``           longest run of cycles between two draws of        1
                       ``rpt_ready``
``+gaps=N``            most idle cycles between two command words        0
``+hold=N``            cycles of ``rpt_ready`` low on each held beat     0
``+figures``           prints the figures of the first report
``+period_ns=T``       ``core_clk`` period in ns                         0.941
=====================  ================================================  ==========

Checks
------

Every check prints a line beginning ``BENCH FAIL`` with the time and the
phase, and the run ends with ``BENCH PASS`` only when no check failed.

============================================  ==================================================
check                                         rule
============================================  ==================================================
report data                                   every beat taken equals the next beat of the case,
                                              except the LANES field of a header
unexpected beat                               no beat is taken that the case does not expect
header                                        TAG is 0xD5, bit 11 is 0, bit 10 (FULL_SCALE)
                                              follows the beats taken, LANES is 1 to 3 and the
                                              same in every header
last beat                                     ``rpt_last`` is high on beat 4,096 after the header
                                              and on no other beat
held beat                                     ``rpt_valid``, ``rpt_data`` and ``rpt_last`` do not
                                              change while ``rpt_valid`` is high and
                                              ``rpt_ready`` low, unless ``core_rst_n`` falls
reset length                                  every reset is held low for at least 6,200 ps and
                                              for three periods of ``smpN_clk``
reset gate                                    ``cmd_ready`` and ``rpt_valid`` are low 1 ps after
                                              ``core_rst_n`` falls, at every edge while it is low
                                              and at the first three edges after it rises
known outputs                                 ``cmd_ready`` and ``rpt_valid``, and ``rpt_last``
                                              and ``rpt_data`` while ``rpt_valid`` is high, are
                                              never unknown after the reset
case files                                    every file holds exactly the entries that the
                                              phases use
progress                                      every phase completes within its cycle budget
                                              (30,000 core cycles, plus 4 a sample word at
                                              1,136 ps and in proportion at other sample
                                              periods, 8 a beat, and 40 and four times the
                                              gap limit a command word), and the whole run
                                              within 5 ms
============================================  ==================================================

Verilator simulates two states, so the known-outputs check acts only in a
four-state simulator. ``scripts/sim_four_state.sh`` builds the testbench
with Icarus Verilog 13 (``iverilog -g2012 -gsupported-assertions``), the
RTL of the design file, the models in ``tb/models`` (among them a
behavioural model of the ICGx1_ASAP7_75t_R clock gate) and runs the
``workload`` case, or the case folder given as its first argument. It
exits non-zero unless the run ends with ``BENCH PASS``, with no unknown
control output and no assertion error, within 170 s. A second argument
names another RTL folder.

Every check above has been seen to fail on a scratch ``sbp_top`` built to
break it (a ``cmd_ready`` without the reset gate, a reset released one cycle
early, a beat that changes while held, ``rpt_last`` one beat early, a wrong
TAG, a report too many, a report that never starts, an unknown
``cmd_ready``), on case files one entry short or long, and on a case whose
sample clocks run at 2,100 ps with resets of 6,200 ps.

Full-scale flag
^^^^^^^^^^^^^^^

The testbench keeps its own flag by the rule of the interface manual
(Report stream, Full-scale flag), from the beats taken at the port. A data
beat taken with a bin at 65535 sets it, and a header beat taken or a core
reset clears it. Bit 10 of every header taken must equal that flag. Bit 10
is also compared with the case, so the model and the RTL are each held to
the rule. The log gives the number of headers that carry each value.

With ``+hold=N`` the testbench holds ``rpt_ready`` low for N cycles in
which the beat is offered, on three beats of every second report of the
run (the second, the fourth and so on): the header, the first data beat
with a bin at 65535 and data beat 4,094. A held header waits with data
beat 0 in the packer's skid register, and a held beat 4,094 with beat
4,095 there. These are the two states in which the packer must tell a
header from a data beat. A held beat at 65535 must count only when it is
taken.

======================================  ============  ==================================================
case                                    run           what the headers show
======================================  ============  ==================================================
a report reaching 65535 and one below   full_scale    The report at ``MAGNITUDE_SHIFT`` 3 sets the
                                                      flag, and the weak report at shift 0 after it
                                                      leaves 0 in the next header. Three more reports
                                                      reach 65535 in one field only: bits 31:16, bits
                                                      47:32, and bits 63:48 of data beat 0 alone.
65535 only in data beat 4,095           full_scale    The report reaches 65535 in bits 15:0 of data
                                                      beat 4,095 alone, and the next header reads 1.
clear by the reporting header           full_scale    A header with FULL_SCALE 1 is followed by a
                                                      report below 65535, twice, and the next header
                                                      reads 0. The first of those headers carries
                                                      DROPS at 0xFFFF (markers in IDLE), which must
                                                      not count as a bin at 65535.
core reset alone in mid-report          reset_core    Data beats 128 and 334 are taken at 65535, a
                                                      core reset follows in READOUT with no header
                                                      between, and the first header after the
                                                      release reads 0.
``rpt_ready`` low on a beat at 65535    full_scale    ``+hold=200`` holds the first beat at 65535 of
                                                      three reports for 200 cycles, and the next
                                                      header of each reads 1.
======================================  ============  ==================================================

The ``full_scale`` case has nine reports, whose headers read 0, 0, 1, 0,
1, 1, 1, 1 and 0. The checks of the flag were seen to fail on mutants of
the new logic (Results, Full-scale mutants).

Frame cycles
------------

``frame_cycles`` is the frame time of the interface manual (Throughput),
counted in ``core_clk`` cycles from the cycle in which the header beat is
first offered (``rpt_valid`` high) up to and including the cycle in which
the last beat is accepted, with ``rpt_ready`` held high throughout.

With ``+figures`` the testbench prints, for the first report of the run,

::

  FIGURE frame_cycles N
  FIGURE doppler_lanes L

where L is the LANES field of that report's header. The run fails if
``rpt_ready`` was low in any cycle of that report or if no report completed.
The specification's limit applies to N x L.

Case files
----------

A case is a folder ``tests/cases/<case>/`` of seven hex files that the
testbench loads with ``$readmemh``. Every value is hexadecimal, one value to
a whitespace-separated token. ``//`` comments are allowed (for the line that
names the generator), and address records (``@``) are not.

================  ========================  ==============================================
file              one line                  content
================  ========================  ==============================================
``phases.hex``    one phase, 9 words        what the testbench does in each phase
``commands.hex``  32 bits, 8 digits         command words of all phases, in order
``chain0.hex``    {trn, data[63:0]},        sample words of chain 0 of all phases, in
                  17 digits                 order, one a ``smp0_clk`` cycle
``chain1.hex``    as ``chain0.hex``         chain 1
``chain2.hex``    as ``chain0.hex``         chain 2
``chain3.hex``    as ``chain0.hex``         chain 3
``expect.hex``    {last, data[63:0]},       report beats of all phases, in order
                  17 digits
================  ========================  ==============================================

The four chain files hold the same number of words, since every phase plays
the same number of words on each chain. A chain that is meant to be quiet
carries idle words. A case holds at most 1,024 phases, 8,192 command words,
131,072 sample words a chain and 65,536 beats.

Phase record
^^^^^^^^^^^^

Each line of ``phases.hex`` holds nine 32-bit words. The case ends with the
last line of the file.

====  ==================  ==========================================================
word  field               meaning
====  ==================  ==========================================================
0     ``commands``        command words sent in this phase
1     ``samples``         sample words played on each chain in this phase
2     ``beats``           report beats taken in this phase
3     ``quiet``           core cycles waited after the phase is complete
4     ``reset_mask``      resets of the phase's event: bit 4 ``core_rst_n``, bit N
                          ``smpN_rst_n``; 0 means no event, and words 5 to 7 are 0
5     ``trigger``         0x80000000 for the start of the phase, else
                          {2'b00, chain[1:0], word[27:0]}, the sample word of the
                          phase (1 or more) before which the event starts
6     ``length_ps``       time all resets of the mask are held low, in ps; 0 gives
                          the minimum of 6,200 ps
7     ``offset_ps``       time from the trigger clock's rising edge to the assertion,
                          in ps, below one period; 0xFFFFFFFF draws it at random
8     ``smp_period_ps``   period of every ``smpN_clk`` from the start of the phase,
                          in ps; 0 gives 1,136 ps
====  ==================  ==========================================================

The trigger clock is ``core_clk`` for an event at the start of the phase and
the named chain's ``smpN_clk`` for an event at a sample word. An assertion
that would fall within 20 ps of a rising edge of any clock is moved by steps
of 25 ps within the same cycle of the trigger clock, and a release is
delayed by steps of 25 ps, so the outcome never depends on the order of
events within one time step. The log gives the time and length of every
reset.

Playing a phase
^^^^^^^^^^^^^^^

A sample word is said to be taken at the rising edge of ``smpN_clk`` at
which it is on the port. The testbench plays the phases in order, one at a
time.

1. An event at the start of the phase asserts its resets at the offset after
   a rising edge of ``core_clk``. From the next rising edge on, the first
   command word of the phase (if any) is offered with ``cmd_valid`` high
   and ``rpt_ready`` is high, through the reset and the first four cycles
   after the release, so that both streams are accessed in the first cycle
   after the release.
2. The command words are sent in order. A word once offered stays on
   ``cmd_data`` until it is taken.
3. Once the last command word of the phase has been taken (or at once, when
   the phase has none), every chain plays the phase's sample words back to
   back from its next rising edge.
4. An event at sample word w asserts its resets within the cycle of the
   trigger chain that follows the edge at which word w - 1 is taken. Word w
   is taken at the first rising edge after the release.
5. The phase is complete when every command word has been taken, every
   sample word has been played and every expected beat has been taken. The
   testbench then waits ``quiet`` core cycles and starts the next phase.

While a reset is asserted, every chain that it clears (all four for
``core_rst_n``) plays idle words and holds its place in its file. At the
release the chain puts its next word on the port, so that the first rising
edge after the release takes it. Between phases every chain plays idle
words, and the number of idle words is not known to the model.

Report beats are compared in order as they are taken. The testbench takes
beats only while the current phase still expects some. When a phase has
taken its beats in the middle of a report, ``rpt_ready`` stays low until the
next phase starts, so a report can be split across phases (a STOP after
beat n, or a reset while a beat is held on the port). Once the last beat of
a report has been taken, and after a core reset, ``rpt_ready`` is high, so a
beat that no phase expects is taken and fails the run. Bits 9:8 (LANES) of a
header beat are not compared, because the lane count is a parameter of the
design that the model does not know. The model writes 0 there.

Model rules
^^^^^^^^^^^

The testbench keeps the order of events within a chain and within the
command stream exactly, but not their timing against each other, because
the five clocks are asynchronous and the gaps are random. The model must
therefore build cases whose result holds for any such timing:

- A burst of a frame is played only after the frame has started. The first
  marker of a phase that starts a frame is at least 64 sample words into the
  phase.
- A marker whose outcome depends on the frame state (ACQUIRE against IDLE
  or READOUT), or on another chain, is at least 64 sample words away from
  the event that changes that state.
- Every burst that is meant to complete has 320 sample words of its own
  phase after its marker, because the model counts only the words of a
  phase. The words that follow the phase make up the 340 cycles of samples
  that the interface manual asks for after a marker (Sample input): the
  bench's sample clocks never stop, and each player drives words without a
  marker until the next phase's words begin.
- A burst that must not complete ends in a reset, an abort, a STOP or a
  frame start, never in the end of its phase alone.
- The word at which a reset event triggers is taken while the sample side is
  still held by its two-stage reset synchronizer, so it is discarded. In the
  reset cases it carries a marker, to show that no burst starts from it. The
  seven words after it carry no marker: the interface manual (Resets) lets
  the first of them be discarded as well, after the release of either
  reset, and the other six are a margin. Nor do the four words before it on
  the trigger chain, or the eight words before it on another chain that the
  reset clears, because a word taken just before the assertion can be lost
  in the FIFO.
- A marker that is meant to be taken is at least 64 sample words after a
  reset that clears its chain. A burst in progress at a reset had its marker
  at least 64 words before the trigger, or at least 5 words on the trigger
  chain. Such a marker has left the FIFO before the assertion, and its burst
  is dropped and counted whether the marker is still in the correlator or
  has reached the window.
- A reset does not drop a burst that does not load if a tap of its window
  lies in a word from 40 words before the trigger to the word after it,
  because the word at which the drop takes effect is not known exactly.
- A marker can drop the youngest burst on any word of that burst's window.
  The groups of four taps that left the window on earlier words have
  updated the background, and the group on the marker's word has not.
  Group g of beam b leaves on the word that carries its last chip, which is
  64 + (o + 2) / 4 + 64b + g words after the burst's marker.
- A phase may run the sample clocks slower than 1.136 ns. Its resets must
  still be held for three of their periods.
- A frame whose report must not start (a STOP in ACQUIRE, a quiet chain) is
  followed by a ``quiet`` of at least 2,000 core cycles, so that a false
  report would be seen.
- The ERRORS and DROPS fields of a header count every event since the
  previous header or core reset, including markers played in IDLE and
  READOUT.

Test plan
---------

Each run names its case, and the cases are described in full beside them
under ``tests/cases``. The runs together simulate in under 40 s, so every
case keeps to the few frames that its checks need.

==================  ==========================================================  ==========
run                 what it checks                                              review
==================  ==========================================================  ==========
``workload``        one burst that loads the backgrounds and a STOP, then one   DR-4
                    frame with a marker every 256 words on every chain,
                    static and moving reflectors with noise and registers
                    away from their reset values. Prints the frame figures
                    and gives the activity for power.
``window_edges``    frames at offsets 0 and 192, one moving reflector at a      DR-1
                    different tap in every beam and reflectors just outside
                    the window, with the second offset and a CLEAR written
                    during the first READOUT. In both frames every chain
                    drops two bursts in a row by a marker on the word of
                    the group of a planted reflector, and two more while
                    the burst before writes its last beam, so that each
                    kind of drop falls in both burst contexts. At offset
                    192 one marker comes 255 words after the burst it
                    drops, the last word to which the interrupt rule
                    applies.
``window_lanes``    the same reflectors at offsets 1, 2, 3 and 191              DR-2
``full_scale``      clipped phasors in Doppler bins 1, 3, 5 and 7 at            DR-3
                    magnitude shifts 4 and 3, and clutter steps from a
                    background of -29,952 to a full-scale CIR and back, whose
                    residues must saturate. Then seven frames at magnitude
                    shift 0 for FULL_SCALE (one weak frame below 65535,
                    tones that reach it in one bin position or one data
                    beat, among them data beat 4,095 alone, and two weak
                    frames that show the clear), after markers in IDLE that
                    saturate DROPS in a header that clears the flag, with
                    ``rpt_ready`` held on the beats of the flag
``commands``        garbage words, truncated, over-long, corrupted and          DR-6
                    out-of-range packets and bad headers, START in ACQUIRE
                    and READOUT, STOP and CLEAR in IDLE, a staged write, and
                    a core reset inside a packet followed by a good WRITE,
                    with random gaps and withdrawn words
``quiet_chain``     chain 2 stops after 9 bursts and a STOP recovers with no    DR-7
                    report, then a frame with chain 2 masked and two markers
                    on it, a marker inside a burst and a first burst dropped
                    part way through its load, then three frames with no
                    chain enabled in continuous mode, the last beat of each
                    report taken at scheduler phase 13, with a STOP in
                    READOUT, a START and a second STOP (release 1.3)
``continuous``      two frames in continuous mode from one START, a write and
                    a CLEAR in the first ACQUIRE that take effect in the
                    second frame, a STOP after beat 100 of the second report,
                    and 16 bursts a chain in IDLE
``backpressure``    the ``continuous`` case with ``rpt_ready`` low in 60% of
                    the cycles, in runs of up to 32 cycles
``reset_core``      core resets in READOUT with a beat held on the port, after  DR-5, DR-8
                    two data beats at 65535 were taken, in ACQUIRE at a
                    sample word inside a packet, in IDLE and in ACQUIRE
                    between bursts, with a command word, a report acceptance
                    or a marker in the first cycle after each release, then
                    a frame from the reset state whose header has
                    FULL_SCALE 0
``reset_sample``    one frame in which eight sample-side resets, two on every   DR-5
                    chain at eight offsets of the sample clock, each drop a
                    burst, the first part way through its load, with a
                    marker in the first cycle after each release. Four
                    more resets, one on every chain, come 5 to 7 words
                    after a marker that is still in the correlator, whose
                    burst must be dropped and counted. With them, every
                    chain sees a marker soon after a dropped burst in both
                    burst contexts. The second round of resets runs the
                    sample clocks at 5,000 ps, with resets of 20 ns, where
                    the core finds each FIFO empty in most of its cycles.
``reset_all``       all five resets together at 6,200 ps, at eight offsets of   DR-5
                    ``smp0_clk`` in ACQUIRE, and in IDLE and READOUT, some
                    inside a packet, then a frame
``reload``          a core reset in IDLE at a marker of chain 0, whose word is
                    discarded and not counted as a drop. Then one burst a
                    chain and a STOP, so that the first burst of the next
                    frame falls in the other burst context than after a
                    reset. In that frame, after a CLEAR, the first burst of
                    chain 0 is dropped once its beam 0 has loaded, and the
                    burst that drops it must load again.
==================  ==========================================================  ==========

The plusargs of the runs, in this order, are:

::

  +test=workload +case=tests/cases/workload +figures
  +test=window_edges +case=tests/cases/window_edges +seed=2
  +test=window_lanes +case=tests/cases/window_lanes +seed=3
  +test=full_scale +case=tests/cases/full_scale +seed=4 +hold=200
  +test=commands +case=tests/cases/commands +gaps=3 +seed=5
  +test=quiet_chain +case=tests/cases/quiet_chain +seed=6 +last_phase=13
  +test=continuous +case=tests/cases/continuous +seed=7
  +test=backpressure +case=tests/cases/continuous +backpressure=60 +stall=32 +seed=8
  +test=reset_core +case=tests/cases/reset_core +seed=9 +hold=200
  +test=reset_sample +case=tests/cases/reset_sample +seed=10
  +test=reset_all +case=tests/cases/reset_all +seed=11
  +test=reload +case=tests/cases/reload +seed=12

The power of the top is taken from the ``workload`` run, the only run whose
name contains that word.

Unit benches
------------

Each unit with rules of its own has a unit bench in ``tb/unit``, which
drives the unit at its ports and checks it against a model of its own.
``scripts/unit_benches.sh`` builds every bench with Verilator, with the RTL
of the design file and the models in ``tb/models``, and runs it for seeds 1
to 3 where the bench takes ``+seed``, and for one, two and three lanes in
the case of the spine. It exits non-zero on a ``UNIT FAIL``, a failed
build, or a run that ends without ``UNIT PASS`` or takes more than 300 s.

=========================  ======================================================
bench                      unit and main stimulus
=========================  ======================================================
``sbp_cmd_decoder_tb``     command decoder, directed packets and random streams
                           against a reference decoder, core resets in a packet
``sbp_golay_corr_tb``      correlator and CIR against direct correlation
``sbp_smp_fifo_tb``        sample FIFO, see below
``sbp_window_tb``          range window, clutter and history against the
                           acceptance rules of the interface manual
``sbp_part_tb``            partition, drop count, full and the read latency, and
                           a marker seven words before a sample-side reset
``sbp_doppler_lane_tb``    Doppler lane against a golden model that is itself
                           held against a floating-point DFT
``sbp_spine_tb``           spine with partition stubs, read order, report beats,
                           FULL_SCALE and credit
=========================  ======================================================

The spine bench keeps its own full-scale flag from the beats taken, as the
top-level testbench does, and compares every header with bit 11 at 0 and
bit 10 at that flag. Its reports clip at 65535 at magnitude shifts 3 and 0,
so two of its nine headers carry the flag at every lane count, and the
bench fails unless it sees both values.

The FIFO bench makes the checks that the ports of ``sbp_top`` cannot make
under the interface's clock rates and reset rules. It resets either side
alone and both together at every phase of both clocks, and checks every
popped word against the words sent, the abort on every loss and exactly one
``reset_abort`` for every sample-side reset. While either reset is
asserted, from the second edge of each clock on, both pointers and both
pointer synchronizers must be zero. The clock rates change in five sections.

=============  ============  ============  ==========================================
section        ``core_clk``  ``smp_clk``   what it reaches
=============  ============  ============  ==========================================
nominal        941 ps        1,136 ps      resets at every pointer value
fast samples   941 ps        700 ps        overflow, resets with the FIFO full
slow core      2,300 ps      700 ps        overflow at a larger ratio
deep overflow  5,000 ps      700 ps        a full FIFO whose reader moves once in
                                           seven writes
slow samples   941 ps        2,000 ps      a reader that often finds the FIFO empty
=============  ============  ============  ==========================================

Results
-------

The figures below come from the sign-off's bench check of ``sbp_top`` at
commit 89904ac (``signoff run signoff/sbp_top.toml --only design,bench -j 4
--out build/signoff/vm_bench``), on the RTL with one Doppler lane and its
assertions enabled. All twelve runs passed, in 11.7 s of simulation
together, and the bench check took 25 s.

==================  =======  =======  ===========  =========
run                 reports  beats    core cycles  wall time
==================  =======  =======  ===========  =========
``workload``        1        4,097    22,227       0.38 s
``window_edges``    2        8,194    44,676       0.75 s
``window_lanes``    4        16,388   87,012       1.50 s
``full_scale``      9        36,873   216,643      3.73 s
``commands``        2        8,194    43,865       0.76 s
``quiet_chain``     4        16,388   82,868       1.56 s
``continuous``      2        8,194    50,535       0.86 s
``backpressure``    2        8,194    67,660       1.15 s
``reset_core``      1        4,597    36,363       0.63 s
``reset_sample``    1        4,097    41,923       0.42 s
``reset_all``       1        4,397    37,180       0.68 s
``reload``          1        4,097    22,829       0.39 s
==================  =======  =======  ===========  =========

The ``workload`` run gives ``frame_cycles`` 16,436 with one lane, against
the specification's 16,640 cycles x lanes.

``scripts/sim_four_state.sh`` passes on the ``workload`` case in 13 s, with
the same cycle count and no unknown control output after the reset, and on
the ``reset_sample`` and ``reload`` cases. On a scratch copy of the RTL in
which the command decoder's count of words to examine again has no reset,
it fails with ``cmd_ready`` unknown at every checked edge.

``scripts/unit_benches.sh`` passes with the spine bench's check of
FULL_SCALE, with 15 runs of the seven benches in 52 s. Before that check
the spine bench failed for one, two and three lanes, on the headers that
carry the flag.

The mutants check of the sign-off passed with its default draw and with
``--seed 2``. The ``--seed 2`` draws of both levels were run again at
commit 32f14e2, with the ``reload`` run in the plan (``signoff run ...
--only mutants --seed 2``; 620 s at the top, 206 s in the partition):

=================  ===========  =============  ======================================
draw               all modules  control logic  survivors
=================  ===========  =============  ======================================
top, default       30 of 30     20 of 20       none
top, seed 2        29 of 30     18 of 20       three in the sample FIFO, listed under
                                               Misses; the same three before and
                                               after the ``reload`` run was added
partition, seed 2  29 of 30     19 of 20       two, listed under Misses
=================  ===========  =============  ======================================

On release 1.2 (run 27, commit 6b35853) both ``--seed 2`` draws were run
once more and left the same survivors (29 of 30 and 18 of 20 at the top in
371 s, 29 of 30 and 19 of 20 in the partition in 189 s). On release 1.3
(run 33, commit 7a41e56, the delivered design) they left the same
survivors again (29 of 30 and 18 of 20 at the top in 450 s, 29 of 30 and
19 of 20 in the partition in 196 s, with 3 threads each beside the release
build).

Both draws had left 27 of 30 and 18 of 20 before the runs of the test plan
took their present form. These survivors are now caught:

==========================================  ==============================================  ================
survivor                                    why no run caught it                            caught by
==========================================  ==============================================  ================
``u_part1.abort_pending_q`` stuck at 0      no sample-side reset came while a marker was    ``reset_sample``
                                            still in the correlator
``u_part3.u_fifo.u_wr_sync``, bit 1 of the  at 1.136 ns the synchronizer delay covers a     ``reset_sample``
first stage stuck at 0                      read pointer up to three entries ahead, so no
                                            entry was read before it was written
``u_part2.u_window``: ``kill[0]`` stuck at  no marker dropped a burst on a word on which    ``window_edges``
0 in the window output, ``youngest_q``      one of its groups leaves the window
stuck at 1 and ``interrupt`` stuck at 0 in
``kill``
``u_part2.u_window`` ``late`` stuck at 1,   no marker dropped a burst on chains 0 and 2     ``window_edges``
``u_part0.u_window`` ``cfg_release`` stuck
at 1 in ``youngest_busy`` (seed 2)
==========================================  ==============================================  ================

The sign-off of ``sbp_part`` draws its own mutants, inside ``u_part0`` of
the same testbench. Its default draw left 29 of 30 and 18 of 20 before the
``reload`` run, and leaves 29 of 30 and 20 of 20 with it. The survivor in
all modules is listed under Misses. These two are now caught:

==========================================  ==============================================  ================
survivor                                    why no run caught it                            caught by
==========================================  ==============================================  ================
``u_fifo.u_core_reset_smp``, first stage    it lets the word of the first ``smp_clk`` edge  ``reload``
stuck at 1                                  after a core reset into the FIFO. The one core
                                            reset at a marker of chain 0, in
                                            ``reset_core``, was followed by two more
                                            before the next header, which cleared the
                                            drop that the marker adds
``u_window``: ``at_last[0]`` inverted in    it clears the load mark at the first group      ``reload``
``fire_last``                               that context 0 writes. Only a marker that
                                            drops a loading burst reads the mark while
                                            that burst loads, and no such marker came
                                            while context 0 of chain 0 held the loading
                                            burst
==========================================  ==============================================  ================

In the sign-off run of ``sbp_part`` (``--only bench,mutants``) both fail
the first header and the first data beat of the ``reload`` report::

  BENCH FAIL 5828764 phase 2: beat 0 (report beat 0): got 0000100000002f1d5 expected 0000100000001f0d5
  BENCH FAIL 5880519 phase 2: beat 1 (report beat 1): got 000070012000c0009 expected 000120017001b0038

The first is a DROPS field of 2 against 1. A scratch copy of the RTL with
the same two changes, in all four partitions, fails the ``reload`` run in
the same way for seeds 1 to 8, and the unchanged RTL passes them.

Full-scale mutants
^^^^^^^^^^^^^^^^^^

``scripts/full_scale_mutants.sh`` applies 69 mutants to the full-scale
logic of ``sbp_report_packer``, each a text replacement from a table in
the script. It builds the top-level testbench as the sign-off does, once
for each mutant on a copy of ``rtl/`` and once on an unmutated copy, four
at a time, and runs ``full_scale`` and then ``reset_core`` with their
plusargs from the design file. A mutant is caught by the first run that fails. The script
exits non-zero when the unmutated copy fails, a build fails or a mutant
survives. It was run once at commit 89904ac, in 370 s with four jobs. The
unmutated copy passed, and 68 of the 69 mutants were caught.

No run within the rules of the interface manual can catch mutant 68, and
``scripts/full_scale_proof.sh`` proves that it changes no output of the
packer (Full-scale proof). When the table holds the line of mutant 68
unchanged, the mutants script starts that proof beside its builds and
reports the mutant as ``proven by full_scale_proof`` if the proof passes.
It exits non-zero when the proof fails. Run again in this form on the RTL
of commit 0ad1b94, it took 396 s with four jobs. The unmutated copy
passed, 68 mutants were caught and mutant 68 was proven.

==============================================  =======  ======  ===================================
mutants                                         count    caught  caught by
==============================================  =======  ======  ===================================
header bit tied, inverted, bit 11 set           4        4       ``full_scale``
flag register stuck, reset value and condition  5        5       ``full_scale``, and ``reset_core``
                                                                 for the reset removed
clear and set conditions and their priority     10       10      ``full_scale``
header detection (count, skid, last beat)       21       21      ``full_scale``
bin detection (each field and their ``||``)     22       22      ``full_scale``
take (``rpt_valid_q && rpt_ready``)             7        6       ``full_scale``, and mutant 68
                                                                 proven by ``full_scale_proof``
==============================================  =======  ======  ===================================

A table line whose text does not occur in the packer stops the script
before any build. With ``&`` for ``&&`` in the line of mutant 2 of a
two-line table it failed as below, with exit status 2::

  ERROR mutant 2 (taken stuck at 0): the text occurs 0 times in rtl/sbp_report_packer.sv: 'assign output_taken = rpt_valid_q & rpt_ready'
  full_scale_mutants: ERROR the mutant table does not match rtl/sbp_report_packer.sv

Full-scale proof
^^^^^^^^^^^^^^^^

Mutant 68 (``output_taken = rpt_valid_q``) counts a data beat when it is
offered rather than when it is taken. Its flag can differ from the
packer's only while a beat waits in the output register, and the flag is
read only when a header is formed, in the first cycle of READOUT. So the
mutant changes no output if no header is formed while a beat is offered
and not yet taken. ``scripts/full_scale_proof.sh`` proves this in two
steps with SymbiYosys, on smtbmc with Z3, at the build's parameters (one
Doppler lane and a lane latency of 43). Both proofs are unbounded, by
k-induction at depth 40 and 10.

``header_order`` (``tests/formal/header_order.sv``) connects the frame
sequencer, the read scheduler, the Doppler lane, the report packer and the
core reset synchronizer as ``sbp_spine`` does, unchanged. It asserts
``header_output_empty``, that ``readout_start`` is high only while the
packer's output and skid registers are empty (``rpt_valid_q`` and
``skid_valid_q`` low). Its inputs are free but for one assumption, the reset in the first
cycle:

======================  =================================================  ================
input                   treatment                                          interface manual
======================  =================================================  ================
``core_rst_n``          low in the first cycle, then free, so a core       Resets
                        reset of any length can come at any cycle
commands, registers     free in every cycle (``command_start``,            Command stream,
                        ``command_stop``, ``command_clear``, ``mode``,     Frame states
                        ``chain_enable``, ``magnitude_shift``,
                        ``error_count``), since the command decoder and
                        the registers are left out
``rpt_ready``           free                                               Report stream
history, status         free (``hist_rsp_valid``, ``hist_rsp_data``,
                        ``sts_full``, ``sts_drops``)
``scan_en``             free
======================  =================================================  ================

Yosys must find no latch in the logic that reaches the assertions, so no
clock gate takes part and the proof can run on one clock. The RTL's own
assertions are removed, because the history response check needs real
partitions. The property is not inductive alone, and these lemmas are
proved with it:

- A bin at position k of the path from the scheduler's slot delay through
  the lane's valid tags belongs to slot (phase - 1 - k) mod 16 of its
  column, the bins of a column travel together, and the lane's slot count
  and the packer's bin count agree with that slot.
- 16 times ``column_q`` equals the bins still to enter the slot delay, those
  on the path and in the staging register, and four for every beat in the
  buffer or popped (``data_beat_q`` wraps at 4,096). Four times
  ``reserved_q`` equals the bins not yet popped, so the buffer never holds
  more than 18 beats.
- Outside READOUT the path, the buffer, and the output and skid registers
  are empty, and ``column_q`` is 0 or 1,024.
- A beat with ``rpt_last`` in the output or skid register, and
  ``frame_done``, come only after the 4,096th pop, with nothing behind them.

``flag_miter`` (``tests/formal/flag_miter.sv``) places the packer and
mutant 68 side by side on the same free inputs, with ``scan_en`` low
(interface manual, Ports of ``sbp_top``). Both copies start in the same
state and in reset. After the first cycle its only assumption is
``header_output_empty`` on the packer, and it asserts that ``rpt_valid``,
``rpt_data``, ``rpt_last``, ``credit_ok`` and ``frame_done`` of the two
copies are equal in every cycle. Its lemmas state that every register but
``full_scale_q`` is equal, and that the two flags are equal unless a beat
waits in the output register. A data beat at 65535 may have set the
mutant's flag already. A header may have cleared it, because a header
stays a header until it is taken and its take clears both flags.

The two copies are made from the packer and the line of mutant 68 in the
table of ``scripts/full_scale_mutants.sh``. In these copies each clock
gate becomes an enable (``enable | scan_en``) of the register processes
on its clock, as in the window reset proof under Misses. The gate's latch
passes that value as it stands before the rising edge, and every enable
there is a register or input of the same clock. A version that kept the
latch model of the gates, under the multiclock mode of SymbiYosys, also
passed, but its base case of three steps alone took 118 s.

Each proof is run on a bad input beside it, which must fail with a
counterexample from the initial state on the named assertion:

=============  =====================================  ================================================
proof          bad input                              result
=============  =====================================  ================================================
header_order   a sequencer in which a STOP in         ``header_output_empty`` fails at step 35. The
               READOUT goes to IDLE at once           first readout starts at step 19 with
                                                      ``rpt_ready`` low, a STOP ends it, a START
                                                      begins the next, and its ``readout_start``
                                                      finds the first header still offered.
flag_miter     mutant 56 (``lane 0 constant           ``same_rpt_data`` fails at step 8. A data beat
               16'hFFFE``), a flag set by a bin of    with a bin of 65534 is taken, and the next
               65534                                  header carries FULL_SCALE 1 against 0.
=============  =====================================  ================================================

The script runs the four at once and exits non-zero unless both proofs
pass by induction and both bad inputs fail as above. Its outputs go to
``build/full_scale_proof``. On the RTL of commit 0ad1b94:

=========================  ===================  =========
run                        result               wall time
=========================  ===================  =========
header_order, RTL          pass by induction    46 s
header_order, bad input    fails at step 35     65 s
flag_miter, mutant 68      pass by induction    30 s
flag_miter, mutant 56      fails at step 8      2 s
=========================  ===================  =========

The four took 66 s together.

Readout restart
---------------

Cause
^^^^^

The sequencer enters READOUT from ACQUIRE with ``readout_enter``, which is
high in a cycle of ACQUIRE at a group boundary (scheduler phase 15) once
every enabled chain holds 16 bursts. The read scheduler walks the 1,024
columns with ``column_q``, which it increments on each issued group and
clears only in a cycle in which neither ``readout`` nor ``readout_enter`` is
high. At the end of a report ``column_q`` holds 1,024.

With ``MODE`` = 1 the packer raises ``frame_done`` in the cycle after the
last beat is taken, and the sequencer goes from READOUT to ACQUIRE in the
next cycle. With at least one chain enabled, ACQUIRE lasts at least the 15
cycles of the settle window, in which ``column_q`` is cleared. With
``CHAIN_ENABLE`` = 0 the settle window does not apply, so ``readout_enter``
rises at the first group boundary of ACQUIRE. When the last beat is taken at
phase 13, ``frame_done`` is high at phase 14 and the first cycle of ACQUIRE
is at phase 15, so ``readout_enter`` is high in the only cycle that could
have cleared the count. ``group_issue`` then compares 1,024 with 1,024 and
never issues a group, the packer sends the header and waits for data beats
that never come, ``frame_done`` never rises, and a STOP stays pending in
READOUT until a core reset. At phase 12 the first ACQUIRE cycle is at phase
14 and clears the count, and at phase 14 it is at phase 0. With
``rpt_ready`` held high the last beat of a report is always taken at phase 4,
because every group is issued at a group boundary and the lane and packer
latencies are fixed, so only a stall of 9 cycles (or 9 plus a multiple of
16) on the last beat reaches phase 13.

The sequencer's early READOUT follows the interface manual (Frame states):
with no chain enabled nothing is waited for. The fault lies in the read
scheduler, whose column walk relies on a cycle outside READOUT between two
readouts, and the fix is there: a readout's walk starts at column 0 in its
``readout_enter`` cycle, whatever ``column_q`` holds.

Class
^^^^^

The defect is one of a class: a state entered before a unit that it
depends on has finished the previous frame. Each transition that can occur
within the first cycles after a frame start or the end of a report is
listed below with the units that it assumes idle. The cycles were read from
the RTL of the sequencer, scheduler, lane and packer.

=====================================  ===========================  ===========================================================
transition                             assumes idle or cleared      holds because
=====================================  ===========================  ===========================================================
START in IDLE, then READOUT            scheduler column count,      the IDLE cycle between the previous READOUT and the START
                                       packer, lane                 clears the count; the packer ended on ``frame_done``
MODE 1 restart, one chain or all       scheduler column count       the settle window keeps ACQUIRE for 15 cycles or more
MODE 1 restart, ``CHAIN_ENABLE`` 0     scheduler column count       fails when the first ACQUIRE cycle is at phase 15
STOP in ACQUIRE                        history, sample FIFOs        ``cfg_release`` empties the histories, IDLE next cycle
STOP in READOUT, or with               packer, scheduler            the report ends on ``frame_done``; ``restart`` is low, so
``frame_done``                                                      IDLE follows, then the START case above
CLEAR                                  histories                    marks backgrounds at the next frame start only
``MODE`` or ``CHAIN_ENABLE`` written   configuration                staged values take effect at the frame start, and the
                                                                    header's CHAINS is the frame's value
settle window                          partition status             ``sts_full`` is ignored for 15 cycles after a frame start
``group_boundary``                     scheduler phase              the phase counter free-runs from core reset
``frame_done``                         packer credit, beat count    the credit clears on ``frame_done``, the beat count on
                                                                    ``readout_start``
core reset                             every unit                   every register of the spine is reset
=====================================  ===========================  ===========================================================

Only the MODE 1 restart with no chain enabled fails, at one phase of the
last beat in 16. The packer's output and skid registers are empty at
``readout_start`` in every case (Full-scale proof), and the lane's input is
idle, since its last column was fed before the last beat was taken.

Tests
^^^^^

The scheduler's phase counts ``core_clk`` cycles modulo 16 from the core
reset, and a frame enters READOUT at a group boundary (phase 15), so the
header of every report is first offered at phase 1. With ``+last_phase=N``
the testbench counts phases from that cycle and takes the last beat of every
report whose header has CHAINS 0 in a cycle of phase N, holding
``rpt_ready`` low until then. The run fails if no such report completes.
The ``quiet_chain`` run takes ``+last_phase=13``, and its case ends with
three frames with no chain enabled in continuous mode: one that restarts, a
STOP after the header of the next, then a START in IDLE and a STOP after
the third header. Each later report begins in a phase of its own, so every
STOP lands in READOUT. The model reads out a frame with no chain enabled as
soon as it starts, and refuses a command in the phase of such a START,
because that frame waits in ACQUIRE for up to 16 cycles.

``scripts/readout_sweep.sh`` builds ``tests/readout/sbp_readout_sweep_tb.sv``
with Verilator, with the RTL's assertions enabled, and runs one simulation
for each case, four at a time. A case writes ``MODE`` and ``CHAIN_ENABLE``,
starts frame 0 and takes its last beat at phase N, with one of four stimuli
around the end of that report:

===============  ==============================================================
stimulus         commands
===============  ==============================================================
``restart``      none; in continuous mode the next frame restarts and a STOP
                 follows its header
``stop_during``  STOP after data beat 1,000
``stop_beat``    STOP whose check word is taken with the last beat, then START
``stop_next``    as ``stop_beat``, one cycle later
===============  ==============================================================

Every stimulus runs at each of the 16 phases, with ``CHAIN_ENABLE`` at 0, 0x1
(chain 0 alone) and 0xF, and with ``MODE`` at 0 and 1, which gives 384 cases.
Every enabled chain receives 16 bursts of small random samples for each
frame. Each report must be complete, with 4,096 data beats and ``rpt_last``
on the last one only, and its header must carry the expected TAG, FRAME,
ERRORS, DROPS, CHAINS, LANES and FULL_SCALE. Data beats of the chains that
are left out must be zero, and no other data beat is compared. The block
must then be in IDLE, which is shown by a window without any report beat in
which every enabled chain receives a frame's bursts; the next header must
count them as drops. A STOP at the last beat can end frame 0, stop the
restarted frame 1 in ACQUIRE or land in its READOUT, so in continuous mode
``stop_beat`` and ``stop_next`` accept frame 1 or 2 for the next report.

The script exits 1 if a case failed and 2 if the check could not run (a
missing tool or file, a build error, a case over 120 s or without a
verdict, or a header not offered at phase 1). Its argument names a folder
that holds ``designs/sbp_top.json``, ``rtl/`` and ``tb/models``; by default
it is the delivered design.

===================================  ====================================  =========
RTL                                  cases failed                          wall time
===================================  ====================================  =========
release 1.2                          2 of 384: ``CHAIN_ENABLE`` 0,         68 s
                                     ``MODE`` 1, phase 13, ``restart``
                                     and ``stop_next``
release 1.3                          0 of 384                              101 s
a sequencer that ignores a STOP in   192 of 384, every case in ``MODE`` 1  68 s
READOUT (bad input)
===================================  ====================================  =========

The sweep's weaknesses: the phase is inferred at the ports from the RTL's
timing, which the interface manual does not state; ``stop_beat`` does not
reach the defect; the branch in which a START is lost never occurred, so its
drop count is untested; and it runs with one Doppler lane, fixed clock
offsets and ``RANGE_OFFSET`` 0.

Progress proof
^^^^^^^^^^^^^^

A report that hangs after its header still meets the rule of one header and
4,096 data beats, since no beat ever breaks it, so the readout restart is
proved as progress. ``readout_progress`` (``tests/formal/readout_progress.sv``)
connects the frame sequencer, the read scheduler, the Doppler lane, the
report packer and the core reset synchronizer as ``sbp_spine`` does, at one
Doppler lane and a lane latency of 43. Any header may be the watched one.
Until it is offered, commands, register values and ``rpt_ready`` are free,
and from then on ``rpt_ready`` is high. Unless a core reset comes, data beat
j must then be taken by report cycle 55 + 4j, where report cycle 0 is the
cycle in which the header is offered. The 4,096th data beat must be taken
with ``rpt_last``, by report cycle N = 16,435, and no header may be formed
before it. The schedule gives N exactly. Group m is issued at report cycle
16m - 2, and its slot s enters the slot delay at 16m + s and leaves the
lane 50 cycles later (7 of slot delay and 43 of lane). Beat j = 4m + r is
written with slot 4r + 3, at 53 + 4j, and is popped and taken in the two
cycles after. N lies within the 16,640 cycles that the interface manual
(Throughput) allows one lane.

======================  =================================================  ================
input                   treatment                                          interface manual
======================  =================================================  ================
``core_rst_n``          low in the first cycle, then free. A reset ends    Resets
                        the watch, because it loses the report
commands, registers     free in every cycle, as in ``header_order``        Command stream,
                                                                           Frame states
``rpt_ready``           free until the watched header is offered, then     Ports of
                        high until its last beat is taken                  ``sbp_top``,
                                                                           Throughput
history, status,        free
``scan_en``
======================  =================================================  ================

``scripts/readout_proof.sh`` runs four checks on each of two trees,
``SBP_BASE_TREE`` (release 1.2, which must fail) and ``SBP_TREE`` (which must
pass). The proof is k-induction on smtbmc with Z3, with the lemmas of
``header_order`` and a second set that gives every register of the slot
path, the buffer and the output as a function of the report cycle while the
report is watched. Any trace of the defect starts with a whole report of
16,455 cycles, which no solver unrolls from reset. A watched first report
is therefore simulated from reset in Yosys (``MODE`` = 1, ``CHAIN_ENABLE`` =
0, START in cycle 4) with the proof's assertions, and a second simulation
stops 12 cycles before that report's last beat. From there a bounded check
(abc ``bmc3``, 100 cycles) leaves the inputs free, with the registers held
and no further command. A third check is bounded from reset (80 cycles).
On release 1.2 the proof is undecided, because its induction step fails on
the column lemmas. The restart check then fails ``beats_due``. The solver
holds ``rpt_ready`` low until the last beat is taken at phase 13. The next
header is offered with ``column_q`` at 1,024, and no data beat follows.
The same trace, held on in simulation, breaks ``report_deadline`` at report
cycle 16,436.

======================  ==============================  ==============================  =========
check                   release 1.2                     with the fix                    wall time
======================  ==============================  ==============================  =========
proof                   undecided                       pass, induction over 3 steps,   73 s
                                                        base case 30 steps
first report replayed   pass, last beat at 16,435       pass, last beat at 16,435       8 s
restart, 100 cycles     ``beats_due`` at step 81        no counterexample               17 s, 25 s
reset, 80 cycles        no counterexample               no counterexample               2 s
======================  ==============================  ==============================  =========

The two trees run side by side on two threads each, in 148 s.

Mutants of the fix
^^^^^^^^^^^^^^^^^^

``scripts/readout_mutants.sh`` applies 36 mutants to the lines of
``sbp_read_sched`` that the fix changed. It runs the bounded checks and the
replay first, then the top-level testbench (``workload``, ``backpressure``,
``continuous``) on the rest. A mutant whose change is shown harmless by an
expression that holds in every state is settled by one run of the proof,
with each such expression asserted on the unmutated tree. Of the 36, 18
fail the readout checks, 13 fail the testbench (12 by their data and one
by buffer overflow) and 5 are proven. The script took 411 s with four jobs. Three of the five
(28, 31 and 32) rest on the proven expression that every ``readout_enter``
issues a group together with the argument that ``column_q`` is not read
outside READOUT, which is reasoned from the RTL and not proven. The proof's
other weaknesses: only its k-induction is unbounded, and the restart check
explores restarts after one simulated first report; it runs with one lane
at a latency of 43, with the decoder, register bank and partitions as free
inputs and the RTL's own assertions removed; it checks no data value; it
claims no bound under back-pressure after the header; and N is the exact
schedule, so a change that is one cycle slower needs N and the lemmas
again.

Misses
------

The readout-restart defect of release 1.2 (Readout restart) was found
during the work on the full-scale proof, after the RTL freeze. On release
1.2's RTL it fails the ``quiet_chain`` run (``phase not complete after
62848 cycles``, with beat 0 of 4,096 after report 2's last beat at phase
13) and the ``restart`` and ``stop_next`` cases of the sweep at phase 13
with no chain enabled in continuous mode. Release 1.3 fixes it.

The one mutant of the full-scale logic that no run catches is proven to
change no output of the packer, as given under Full-scale proof. Three mutants of the sample FIFO survive
the ``--seed 2`` draw, because under the clock rates and reset rules of the
interface manual they change nothing at the ports of ``sbp_top``:

- bit 0 of the read pointer synchronizer of ``u_part2`` stuck at 0, which
  moves the full flag by one entry. Only a reader slower than its writer
  fills the FIFO.
- ``smp_live_prev`` inverted in ``u_part1``, which stretches ``reset_abort``
  over the whole sample-side reset and adds a pulse after a core reset.
  No valid word reaches the window while the pulse lasts.
- the reset of the write pointer synchronizer of ``u_part3`` stuck off.
  The pointer that it samples is cleared within one sample cycle of the
  assertion, so the synchronizer is zero well before the shortest reset ends.

Each of the three fails the FIFO unit bench (deep overflow, the
``reset_abort`` count, and the pointers held at zero in reset), as seen on
a scratch copy of ``sbp_smp_fifo`` with the same change. The unit benches
do not count in the sign-off's mutants check.

The partition's ``--seed 2`` draw leaves two survivors:

- ``u_fifo.smp_live_prev`` inverted, the second of the three above.
- the reset value of ``u_window.pending_q`` set to 1
  (``rtl/sbp_range_window.sv``, line 159). The bit marks a last group of a
  burst whose history write has not ended; ``complete_q`` counts a written
  burst when ``write_last`` comes while it is set. ``write_last`` is the
  history's registered ``in_valid & in_last``, and the valid bits from the
  window to the history (``read_valid_q``, ``filter_valid_q``,
  ``out_valid`` in the clutter filter, ``write_last_q`` in the history) are
  all cleared by the same core reset. So after a reset no ``write_last``
  comes before the window has fired a last group, which sets the bit in
  both designs, and ``cfg_release`` clears it in both.

``scripts/window_reset_equiv.sh`` proves the second with Yosys, in CI. It
flattens ``sbp_part`` as written and with the window's ``pending_q``
resetting to 1, and matches every signal by name but that register. The
window's inputs from the correlator and the sample FIFO's
``reset_abort`` are cut to free inputs, so the proof holds for any input
words and leaves the sample side out. The memories are black boxes whose
read data are cut to free inputs shared by both designs; their addresses,
enables and write data are matched and proved like any other signal.
Yosys's equivalence takes every register to step at once, so in proof
copies of the window, the clutter filter and the history each clock gate
becomes an enable (``enable | scan_en``) of the register processes on its
clock: the gate's latch passes that value as it stands before the rising
edge, and every enable there is a register or logic of the same clock.
``equiv_simple`` and ``equiv_induct`` prove all 846 matched signals, among
them ``full``, the status and history response registers, in 2 s::

  pass  pending_q=1'b1: Of those cells 846 are proven and 0 are unproven.

With ``complete_q`` resetting to 1 instead, the full flag comes one burst
early, and the script fails::

  FAIL  complete_q=5'd1: Of those cells 840 are proven and 2 are unproven.
        Unproven $equiv ...: \full_gold \full_gate
        Unproven $equiv ...: \u_window.full_gold \u_window.full_gate

A first attempt that kept the clock gates as their latch model under
``clk2fflogic`` left 19 of 888 signals unproven, the gated clocks among
them, since their latches have no reset.

The default draw of the ``sbp_part`` sign-off leaves one survivor, the
reset value of bit 4 of ``u_fifo.u_rd_sync.sync_stage`` set to 1 (the
sign-off names it ``sync_stage[0]``). Bit 4 is the low bit of the second
stage, which drives bit 0 of ``rd_gray_smp``, and only the full flag reads
it. The synchronizer and the write pointer are cleared by the same
``wr_clear_n`` at the same edge, so in the first ``smp_clk`` cycle after
the write side leaves reset the write pointer is zero and the full flag
compares it with 4'b1101 instead of 4'b1100. Both differ from zero, so the
flag is low either way. From the next edge on, the second stage holds what
the first stage held, which is zero in both designs. The argument needs
neither the reset length nor the clock rates, so the mutant changes no
output of ``sbp_part`` or ``sbp_top`` under any inputs. The sign-off's own
proof does not decide it, so it stays a survivor. The FIFO unit bench fails
on it, because it wants the synchronizer at zero in reset.

``scripts/rd_sync_equiv.sh`` proves it with Yosys. It flattens
``sbp_smp_fifo`` as written and a scratch copy in which ``u_rd_sync`` takes
another reset value, models the asynchronous resets with ``async2sync``,
and cuts the read pointer ``rd_gray`` to a free input, so that the write
side is proved on ``smp_clk`` alone and for any read pointer. ``equiv_make``
matches every signal by name except the changed register and its output,
and ``equiv_simple`` and ``equiv_induct`` must prove every matched signal,
among them ``full``, ``wr_gray`` and ``entry``. The proof is inductive: two
copies that start alike and have agreed on every matched signal at the last
five edges agree at the next one. The core side reads only ``wr_gray`` and ``entry`` of the write side, so its
outputs agree whatever the core clock does. By default the script proves
the value 8'h10 of this mutant and 8'h01, the same bit of the first stage,
which is the other reading of the sign-off's name. Both pass in 17 s::

  pass  reset value 8'h10: Of those cells 802 are proven and 0 are unproven.
  pass  reset value 8'h01: Of those cells 802 are proven and 0 are unproven.

With 8'hC0 the full flag is set in the first cycle after the reset, so a
word is lost and the next one carries the abort bit, and the script fails::

  FAIL  reset value 8'hc0: Of those cells 801 are proven and 1 are unproven.
        Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$865: \full_gold \full_gate

Own sign-off scripts
--------------------

The sign-off times and measures each level alone, against the partition's
abstract at the top. The assembly targets that it does not measure are held
by the project's own scripts under ``scripts/``, which ``scripts/own_checks.sh``
runs one after the other. Each script prints its figures, the limit and
PASS or FAIL, and exits non-zero on a miss. A missing file, a missing report
section or a line that cannot be read is a failure, never a pass.

==============================  =================================================  ===============================
script                          target                                             limit
==============================  =================================================  ===============================
``flat_timing.tcl``             setup at SS, hold at SS and FF, ``func`` and       slack 0 ps
                                ``shift``, flat with both levels' parasitics
``clock_instances.tcl``         each clock per instance, at SS in ``func`` and     600 ps, skew 100 ps
                                ``shift``: arrival at the partition's clock pin,
                                insertion to flops and to memory clock pins,
                                skew and worst clock-pin slew, and skew across
                                the core domain
``hold_buffers.tcl``            hold buffer area over standard-cell area, per      under 10%
                                level
``vt_share.tcl``                SLVT cells over all standard cells, per level and  28%
                                for the assembly
``channels.tcl``                gaps between partitions and to the die edge        10 um
``scan_shift.sh``               a pattern through each of the 24 chains of the     every bit
                                final netlists
``clock_gates.tcl``             each clock gate of a level's final database, with  a gate that clocks nothing
                                the registers behind it, through the tree          fails
==============================  =================================================  ===============================

The clock gate report is a listing rather than a limit: one line a gate with
its register count, then the registers grouped by name without their bit.
It fails when a level holds no gate or a gate whose output reaches no
register. It was seen to fail on a copy of the partition's final database in
which the output of ``u_cir/u_clock_gate.u_icg`` was disconnected::

  14 clock gates, 5569 registers behind them (/tmp/cg/broken.txt)
  FAIL clock_gates: 1 clock gates clock nothing: u_cir/u_clock_gate.u_icg

The static drop of each rail is judged by the sign-off alone, at each
level within its share (1% in the partition, 2% at the top), and the
README gives the sum of the two sign-off figures for each rail. An own
summed estimate was dropped, because its M8 and M9 resistances and its
power were lower than the sign-off's, so it read a lower drop. Where the
top's drop occurs is shown by ``scripts/ir_split.tcl``, a diagnostic that
is no check (its use is given in the physical design manual, Power grid).
Every port has its buffer at its own level, so the sign-off's port buffer
item judges the top as it stands.

The clock report was found to count each memory's clock pins twice, once as
a register pin without the 80 ps inside the memory, which read 142.7 ps of
skew on the routed assembly of run 17; it now takes them once, and reads
90.2 ps.

Inputs
^^^^^^

By default the scripts read the final databases ``build/flow/LEVEL/final.odb``
and what a sign-off run of each level writes under ``build/signoff/LEVEL``:
the netlist ``layout/final.v`` and the extracted parasitics
``parasitics/SS.spef`` and ``parasitics/FF.spef``. The memories take the
flow's timing views in ``build/flow/views``, which count the 80 ps of
insertion inside each macro into every arc from its clock pin.

``scripts/own_checks.sh --placed`` runs the same scripts on the placed
databases ``6_place.odb``. ``scripts/placed_views.tcl`` then writes each
level's netlist and its parasitics from the placement estimate (the
platform's layer values, clock nets on M5) under ``build/checks/placed``,
and the slack is taken with ideal clocks. Every output goes under
``build/checks/final`` or ``build/checks/placed``, with one log a check in
``logs``. The script prints one line a check and ends with
``N passed, N failed``.

Limits can be tightened for a test by environment variables:
``CHECK_SLACK_PS``, ``CHECK_INSERTION_PS``, ``CHECK_SKEW_PS``,
``CHECK_HOLD_PCT``, ``CHECK_SLVT_PCT`` and ``CHECK_CHANNEL_UM``.

Flat timing
^^^^^^^^^^^

One OpenSTA session is run for each mode and corner, on 8 threads. It reads
the partition's netlist and the top's, links ``sbp_top`` with the partition
under each of ``u_part0`` to ``u_part3``, reads the top's SPEF and the
partition's SPEF once for each instance with ``-path``, and then
``flow/sbp_top.sdc`` with ``SIGNOFF_MODE`` set and the clocks propagated.
The top's constraints see the partition as a macro, so two parts of the
partition's own constraints are added. The memories take 10% of derate,
and the crossings between each ``smpN_clk`` and ``core_clk`` are bounded
at 941 ps without clock latency and have no hold check, as inside the
partition.

The session fails before timing when a partition instance is not linked to
the netlist, when a SPEF names an object that the netlist lacks, when a
driver with a load has no parasitics (tie cells and unused memory outputs
have none) and when a constraint matches nothing. It then fails on a slack
below the limit or on a check with no constrained path. Besides WNS and TNS,
it reports the worst path into and out of each partition instance, through
that instance's pins. In the func mode it also reports the worst setup and
hold path through the outputs of each functional ECO's cells (the flag
register ``u_spine/u_packer/full_scale_q*`` and the readout gates
``u_spine/u_scheduler/readout_restart_*``), and fails when a pattern
matches no cell or no path, so the check shows that it times the delivered
top. On release 1.2's layout (run 27) it found the flag's paths and failed
on the readout gates, which that layout lacks. Full reports are written to
``timing/MODE_CORNER``.

Clock reports
^^^^^^^^^^^^^

``scripts/clock_instances.tcl`` takes the clock figures flat, always with
propagated clocks, for one mode and one corner a session. The own checks run
it at SS in ``func`` and in ``shift``; ``make clock-reports`` runs it in both
modes at SS, TT and FF on the final layouts and writes its tables to
``build/checks/final/clock_instances``.

The sinks are the clock pins of every edge-triggered register and the clock
pins of all 48 memories, each memory pin taken once. A sink's insertion is
the late arrival of the rising edge there, with the constraints' derates,
less that at the clock port (the port driver's delay). Each memory pin
counts 80 ps more, for the insertion inside the macro that its abstract
omits. Skew is the latest minus the earliest insertion.

For each clock in each partition instance and in ``u_spine`` the report
gives the arrival at the partition's clock pin (read at the port buffer
behind it, since a hierarchical pin has no timing node), the count and the
minimum, mean and maximum insertion to flops and to memory clock pins, the
skew and the worst clock-pin slew of either edge; then the same across the
whole core domain, where the skew limit applies. The insertion limit applies
to every row. It also names the earliest and the latest ``core_clk`` sink.
Clock-pin slew is given without a limit, since the sign-off judges it at TT.
A sink reached by no clock or by two fails the report.
``MODE_CORNER.tsv`` holds the rows and ``MODE_CORNER_arrivals.tsv`` every
sink with its clock and insertion. With the skew limit set to 50 ps
(``CHECK_SKEW_PS=50``) it fails on the 84.3 ps across the core domain of
run 21 at SS.

In ``shift`` the constraints hold ``scan_en`` at 1, and OpenSTA passes no
rising edge through a clock gate whose SE is held at 1: the first version
of the script stopped at the first register behind a gate, which had only
a falling arrival. The script now reads the arrivals with ``scan_en`` free,
after showing that its fanout ends, through buffers, only at the SE pins of
scan flops and clock gates. Those pins have timing checks and no arc to an
output, so the value of ``scan_en`` changes no delay on a clock path, and
the shift figures equal those of ``func``. On run 21 the fanout held 95
clock-gate SE pins (39 at the top, 14 in each partition) and 30,877
scan-flop SE pins. The proof was seen to fail on a copy of run 21's top
netlist and SS parasitics in which the clock buffer
``clkbuf_leaf_7_core_clk`` was made an AND gate with ``scan_en`` on its
second input::

  clock instances: FAIL (scan_en reaches clkbuf_leaf_7_core_clk/B of AND2x6_ASAP7_75t_SL,
  which is neither a buffer nor the SE pin of a scan flop or clock gate)

The own clock check and ``make clock-reports`` were two scripts with the
same sink collection until they were folded into this one.

Cell counts
^^^^^^^^^^^

Standard cells are all instances except macros and cells without a signal
pin (taps, fill and decap). ``repair_timing -hold`` names each buffer that
it inserts ``hold`` and a number, under the module path where there is one
(``u_history/hold2609``), so a hold buffer is an instance whose last name
element matches ``hold[0-9]+``. Registers such as
``u_window/hold_q[0]$_DFF_P_`` do not match, and a match that is not a
buffer or delay cell fails the check. A cell is SLVT when its master's name
ends in ``_ASAP7_75t_SL``, and a master of no known flavour fails the check.
The assembly counts the partition's cells four times and the top's once.

Channels
^^^^^^^^

Each side of each partition in the top database faces the nearest partition
that overlaps it along that side, or else the die edge, and the distance
between them is a channel. The two gaps in which two inner edges face each
other (the partition's east edge, west in the ``MY`` and ``R180`` copies)
bound the spine strip, which holds the spine logic and is reported without
a limit. Any other count of such gaps fails the check.

Scan shift
^^^^^^^^^^

``scan_shift.sh`` takes both final netlists and simulates the whole
assembly in Icarus Verilog 13 with ``scan_en`` at 1. ``scan_chains.py
trace`` follows each of the 24 top chains from its ``scan_in`` port through
buffers and inverters from flop to flop (SI to QN) to its ``scan_out``
port. Chain N of a partition is joined at the top as bits 5N to 5N+4 of
``u_partN`` and must run through exactly that chain, and bits 20 to 23 run
through the spine. The trace gives each chain's length and polarity, since
``SDFHx1`` has only QN and every stage inverts. It fails on a chain that
does not reach its own ``scan_out``, on a flop reached twice and on a scan
flop that lies on no chain.

The cell models are the kit's, read at run time from
``$FLOW_HOME/platforms/asap7/verilog``. The kit ships them for RVT only, so
``scan_chains.py models`` writes copies renamed for LVT and SLVT under the
output folder. The copies replace the kit's ICGx1_ASAP7_75t_R with the
model in ``tb/models`` and give each flop output 10 ps, so that in the
zero-delay simulation no data launched at a clock edge reaches a flop whose
clock comes later through the tree's buffers. The memories take the models
in ``tb/models``.

``tb/scan/scan_shift_tb.sv`` drives all five clocks from one 10 ns source,
because no chain changes clock, and changes ``scan_in`` and reads
``scan_out`` at the falling edge. Each chain gets 64 random bits and shifts
for its length plus 64 cycles. Each of the 64 bits must leave the chain
after as many cycles as the chain has flops, inverted when the chain's
polarity is odd, and a bit that is wrong or unknown fails the chain. The run
ends with ``SCAN PASS`` or ``SCAN FAIL``.

Results on placement
^^^^^^^^^^^^^^^^^^^^

No routed database, final netlist or extracted SPEF exists yet, so no
script has run on routed data. Every figure below is from
``scripts/own_checks.sh --placed`` on the placed databases, with estimated
parasitics and ideal clocks for the slack, and the memories' typical views,
so each is an estimate. The run took 17 minutes, of which the scan
simulation took 10 and each timing session under a minute.

========================================  =====================================  ======
check                                     figure                                 result
========================================  =====================================  ======
flat timing ``func`` SS setup             WNS -25.5 ps, TNS -105.1 ps            FAIL
flat timing ``func`` SS hold              WNS -53.6 ps, TNS -40,256 ps           FAIL
flat timing ``func`` FF hold              WNS -94.0 ps, TNS -211,032 ps          FAIL
flat timing ``shift`` SS setup            WNS -1,464.7 ps, TNS -2,861.7 ps       FAIL
flat timing ``shift`` SS hold             WNS -53.6 ps, TNS -1,585.0 ps          FAIL
flat timing ``shift`` FF hold             WNS -93.2 ps, TNS -22,805.7 ps         FAIL
clock report                              no tree, insertion 10.7 to 44.5 ns     FAIL
hold buffers ``sbp_part``, ``sbp_top``    0 cells, 0.00% (no hold repair yet)    PASS
SLVT share ``sbp_part``                   5,011 of 26,235 cells, 19.10%          PASS
SLVT share ``sbp_top``                    5,497 of 21,801 cells, 25.21%          PASS
SLVT share, assembly                      25,541 of 126,741 cells, 20.15%        PASS
channels                                  widest 8.664 um (south edge), spine    PASS
                                          strip 24.192 um
IR drop VDD, worst sum (``u_part3``)      top 8.45 mV, partition 8.89 mV,        PASS
                                          17.34 mV (2.75%)
IR drop VSS, worst sum (``u_part3``)      top 9.62 mV, partition 5.96 mV,        PASS
                                          15.58 mV (2.47%)
scan shift                                24 chains, 605 to 1,542 flops, every   PASS
                                          bit through
========================================  =====================================  ======

The worst setup path in ``func`` is the one that the top's own placement
reports, within a Doppler lane. The hold figures are those of ideal clocks,
in which the memory views put their 80 ps of internal insertion against
hold at every memory input (``u_part0/u_cir/u_delay_low/u_mem`` is the
worst), before the tree brings the memory clocks forward and before hold
repair. The ``shift`` setup miss comes from the top's constraints, not from the
layout. The reset's bound of 941 ps from ``core_rst_n`` to ``cmd_ready``
and ``rpt_valid`` is taken less the ``shift`` output delay of 2,000 ps,
which leaves -1,059 ps of required time for a path of 406 ps. The partition's own
VDD drop of 1.41% is over its share of 1%, while the sums are within the
limit.

The partition's database after its clock tree and hold repair
(``7_cts.odb``, not yet routed) holds 4,546 hold buffers, 1,589 of them
under a module path, with 331.4 of 4,804.1 um2 (6.90%), which passes.

The chain lengths are those that ``scan_chains.py`` traced on those placed
databases (the routed layouts of release 1.1 are given in the integration
notes, Scan):

===================  ===========  ======================
chains               flops        polarity at scan_out
===================  ===========  ======================
partition 0 to 2     1,542 each   true
partition 3          1,541        inverted
partition 4          605          inverted
spine 20 to 22       921 each     inverted
spine 23             919          inverted
===================  ===========  ======================

Seen to fail
^^^^^^^^^^^^

Each script was run once on a bad input and failed, as below. The flat
timing and the clock report also fail on the placed databases themselves.

=================  ===================================================================  ==========================================
script             bad input                                                            result
=================  ===================================================================  ==========================================
flat timing        the top's SPEF given as the partition's                              fails on the first name the netlist lacks
flat timing        no partition SPEF                                                    fails before timing
clock report       the placed databases, which have no tree                             insertion 10.7 to 44.5 ns, FAIL
hold buffers       a scratch copy of ``sbp_part`` repaired for hold at a 100 ps margin  18,280 buffers, 23.45%, FAIL
SLVT share         ``CHECK_SLVT_PCT=20``                                                top and assembly FAIL
channels           a scratch top with ``u_part2`` and ``u_part3`` 4 um further south    two channels of 12.616 um, FAIL
scan shift         a scratch partition netlist with the SI pin of                       trace stops after 217 flops, chains 2, 7,
                   ``u_corr.u_stage6/out_a[68]$_DFF_P_`` tied to 0                      12 and 17 wrong in all 64 bits, FAIL
=================  ===================================================================  ==========================================
