Release 1.0: run 22
===================

Release 1.0 is run 22: one ``make -j 2 signoff`` on a fresh clone of commit
32f14e2, with ``build`` linked to an empty folder, then the sign-off with
``--release`` at both levels (``make release-check``), ``make views``,
``make clock-reports`` and ``make images`` on the same build folder.
Commit 32f14e2 holds every input of the flow and of the sign-off as at
commit 6849188 (run 21); what changed after 6849188 is the own clock check
(now ``scripts/clock_instances.tcl`` at SS in both modes), the hand-off
targets and ``make release-check``. Before the three later targets the
clone was brought to commit 97fef5b, which adds a proof script, CI and
documents and changes no input of a stage: ``make views`` found all 29
stages up to date.

Steps
-----

==============================  ===============  =========  ===========================================
step                            commit           wall time  result
==============================  ===============  =========  ===========================================
``make -j 2 signoff``           32f14e2          108 min    exit 0: both levels to GDS and views, the
                                                            hand-off folder, ``SIGNOFF PASS sbp_part``
                                                            (28 checks), ``SIGNOFF PASS sbp_top``
                                                            (29 checks), own checks 12 of 12
``make release-check``          32f14e2          17.5 min   ``SIGNOFF PASS sbp_part`` (29 checks),
                                                            ``SIGNOFF PASS sbp_top`` (30 checks), both
                                                            with ``--release``, the record check among
                                                            them
``make views``                  97fef5b          1.6 min    exit 0, every stage up to date, the hand-off
                                                            folder written again
``make clock-reports``          97fef5b          7.4 min    exit 0: all six mode and corner pairs pass;
                                                            ``shift`` gives the figures of ``func``
``make images``                 97fef5b          0.5 min    exit 0: the four pictures in ``runs/``
==============================  ===============  =========  ===========================================

The peak memory of ``make -j 2 signoff`` was 13.8 GB. The sign-off's
summary lines are in ``runs/reports/signoff_run22.txt``, the own checks' in
``runs/reports/own_checks_run22.txt``, those of ``--release`` in
``runs/reports/release_check_run22.txt`` and the clock reports' in
``runs/reports/clock_instances_run22.txt``. ``runs/signoff.csv`` is the one
that run 22 recorded.

Flat timing
-----------

The own checks time the whole assembly in one session with the sign-off's
netlists and parasitics of both levels (worst slack, ps):

======  ======  =========  =========  ====================================
mode    corner  setup      hold       worst sample input, setup
======  ======  =========  =========  ====================================
func    SS      +18.6      +15.4      +24.5 (``smp3_data[22]``)
func    FF      --         +8.0       --
shift   SS      +662.5     +34.4      --
shift   FF      --         +8.2       --
======  ======  =========  =========  ====================================

Setup in ``shift`` is judged against the 10 ns shift period, and the
crossings keep the functional 941 ps bound. The sign-off of the top, with
the partition as its Liberty view, reads +18.6 ps setup at SS and +6.0 ps
hold at FF (``shift``; +8.0 ps in ``func``); the partition alone reads
+5.5 ps and +6.4 ps. Hold at the partitions' sample pins in the top's FF
timing is +60.9 ps (``smp0_data[58]``).

Against the README of run 21
----------------------------

The README gave run 21's figures. Run 22 was built from the same stage
inputs, but its layouts are not the same:

==============================  ================  ================
figure                          run 21            run 22
==============================  ================  ================
partition setup, hold           +6.2, +6.5 ps     +5.5, +6.4 ps
top setup, hold                 +9.0, +8.2 ps     +18.6, +6.0 ps
flat setup SS, hold FF func     +9.0, +8.0 ps     +18.6, +8.0 ps
flat hold FF shift              +9.4 ps           +8.2 ps
flat skew, latest sink          84.3, 465.6 ps    78.1, 467.8 ps
clock-pin slew TT, top, part    34.0, 56.6 ps     34.3, 56.6 ps
static drop top VDD, VSS        1.38%, 1.39%      1.38%, 1.39%
static drop part VDD, VSS       0.96%, 0.95%      0.96%, 0.95%
power                           389.3 mW          389.3 mW
cell area part, top             4,771.1, 3,345.0  4,770.9, 3,338.5
hold buffers part, top          5.99%, 1.22%      5.99%, 1.17%
SLVT part, top, assembly        17.6, 24.7, 18.6  17.6, 24.9, 18.7
wire length part, top (um)      184,271, 124,085  184,265, 124,408
==============================  ================  ================

The stages' databases were compared with those of run 21. The partition's
synthesis, floorplan, grid, scan, global and detailed placement came out
the same; its clock tree stage did not. The two logs agree line for line up
to the detailed placer's mirroring after the hold repair, which mirrored
9,257 cells in run 22 and 9,258 in run 21 from the same placement, and
every later stage of both levels differs from there. So the flow does not
repeat exactly, even at a fixed thread count; the step that diverged is
the detailed placer's mirroring, whose cause inside the tool was not found.
Every target is met in both runs. The README now gives run 22's figures.

Review draws
------------

After the release check, the sign-off's sampled checks were run again on
the layouts of run 22 with other draws (``--only drc --seed N``, its own
``--out``):

- DRC of the partition with seeds 2 and 3: pass, each on 42 of 208
  windows (355 s and 326 s). With the release run's own draw they covered
  81 different windows of 208.
- DRC of the top with seed 2: pass on 203 of 1,015 windows (957 s). With
  the release run's own draw they covered 305 different windows of 1,015.

The counts of different windows come from comparing the windows' contents
(the extent and shape count of each layer) across the draws; that is a
count for this record, not a check.

The mutant draws with ``--seed 2`` are given in the verification manual
(Testbench results).

Hand-off
--------

``make views`` wrote both levels' final databases, GDS (the top with the
partition merged), LEF, Liberty at SS, TT and FF, the netlists, the
parasitics once for each corner and the constraints of ``func`` and
``shift`` under ``build/handoff``. The hand-off parasitics of both levels
equal the sign-off's extraction but for the escaping of hierarchy
separators in net names.

One weakness was found here: the top's views and flat constraints read the
flow's parasitics, in which the net
``net_u_spine/u_scheduler/delaybuf_12_core_clk_split_0`` is written with
its slashes unescaped. OpenROAD then takes it for a hierarchical path and
does not find it (STA-1650, five lines in each view's log), so that net of
the top's clock tree has no parasitics in the top's Liberty views, in the
flat SDC's computed budgets or in the ECO stage's timing. The tree stage
names the nets of split leaves ``net_`` followed by the buffer's full name;
run 21 had the same with ``delaybuf_14``. The sign-off and the own checks
read their own extraction and the sign-off's netlist, in which the net is
found. To measure its effect, the top's view session was run again at SS
and at FF on run 22's final database with that net renamed to
``u_spine/u_scheduler/net_delaybuf_12_core_clk_split_0`` in the database
and in a copy of the parasitics, so that it was found (no STA-1650); and so
was the flat SDC session of each mode. The Liberty views and both SDCs came
out the same as the released files, number for number. The ECO stage was
not run again that way. The cure is a net name with ``net_`` after the
last separator, a change to the tree stage that calls for a new run, so it
is left for the next release.
