# Sensing burst processor

The sensing burst processor (SBP) of a 60 GHz 802.11ay/bf Wi-Fi chip turns
the beam-training fields of four receive chains into range-Doppler maps. Each
chain feeds a hardened partition (`sbp_part`) that correlates its samples
against the Ga128/Gb128 Golay pair, keeps a 64-tap range window, subtracts a
per-tap clutter background and stores 16 bursts in SRAM. The spine of the top
level (`sbp_top`) decodes the command stream, reads the histories in
beam-interleaved order, runs the 16-point Doppler transform and sends the
range-Doppler magnitudes on the report stream. It is built in ASAP7 for a
1.0625 GHz core clock: four copies of a 24,752-cell partition with 12 SRAMs
each, around a spine of about 18,700 cells with one Doppler lane, some
117,700 cells and 48 memories in all. Release 1.1 added the `FULL_SCALE`
flag in bit 10 of the report header (interface manual, Full-scale flag) as
a functional ECO on the routed top of release 1.0. Release 1.2 is the same
design with that ECO's route held to the nets that it changes. Release 1.3
fixes the readout restart (a frame with no chain enabled in continuous
mode could leave the block in READOUT) as a second functional ECO, on the
top of release 1.2.

![routed top](runs/sbp_top_route.png)

The picture is the routed top of run 33 (release 1.3) from its final GDS,
with the partition's layout merged into each of the four copies and the
fill and the supply layers above M7 hidden. `runs/sbp_part_route.png` is
the partition alone, and `runs/sbp_top_place.png` and
`runs/sbp_part_place.png` show the placement of each level coloured by
unit.

**Release 1.3 is signed off at both levels.** It is run 33, one `make -j 2
signoff` of commit 7a41e56 in a fresh clone with an empty build folder
(2 h 39 min on 15 CPUs, no pull, no step by hand): `SIGNOFF PASS sbp_part`
(28 checks), `SIGNOFF PASS sbp_top_base` (29 checks, the frozen top with
release 1.0's RTL and bench) and `SIGNOFF PASS sbp_top` (30 checks, the
delivered top with both functional ECOs, the frozen check and the goal on
rerouted nets among them), every own check (12 of 12), `--release` on all
three, `make views`, `make clock-reports`, `make images`, and the `--seed
2` mutant and DRC review draws of both levels
(`runs/records/18_release_1_3.rst`). The layout figures below are run
33's. The commits after 7a41e56 change only the CI scripts (the mutant
scripts now delete each compiled bench once it has a verdict), documents
and run records, none of the flow's stage inputs. Memory timing and power rest on the kit's typical-only memory views
and abstracts, so those figures are estimates.

Release 1.3's function was written tests first: the interface manual's
rule for a frame with no chain enabled, the model, the bench and the RTL
fix, each in a commit of its own. The sign-off's bench, coverage and
mutants, the sweep of every scheduler phase (`scripts/readout_sweep.sh`),
the progress proof and the fix's mutants pass in CI on the delivered RTL,
and the bench, the sweep and the proof fail on release 1.2's. The sources
are kept as the frozen design plus two patches (RTL freeze, below), which
changed nothing of the layout up to the clock tree (run 28). The detailed
route now runs in a session of its own, which made it repeat: run 33
reproduced run 32, a development build in another clone, in every
database of both levels but one intermediate file, and in every content
checksum.

## Targets

Figures are from run 33 in `runs/runs.rst`, release 1.3, commit 7a41e56:
the sign-off of each level with `--record` and the own checks on the same
layouts, with the sign-off's netlists and parasitics. Timing is at SS with
5% OCV and 30 ps setup uncertainty, hold at FF. The top's figures are the
delivered top's (`sbp_top`); the frozen top (`sbp_top_base`) read setup
+14.1 ps and hold +7.2 ps.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 941 ps | partition +3.4 ps, top +14.1 ps (sign-off, the partition as its Liberty view); flat +14.1 ps (own) | met |
| hold at FF | 10 ps uncertainty | partition +8.0 ps, top +4.5 ps (sign-off); flat +8.0 ps in func and +8.2 ps in shift (own) | met |
| sample clocks, asynchronous | 1,136 ps | both levels pass in every mode (sign-off) | met |
| sample input delay | 620 ps | inside the port budgets with each port's buffer in the path; flat setup into the sample registers +22.9 ps or more at SS | met |
| command in / ready out | 380 / 420 ps | inside the port budgets of the sign-off's timing | met |
| report out / ready in | 470 / 420 ps | inside the port budgets of the sign-off's timing, the flag register among the port registers | met |
| die area | partition 20,156 um2, top 98,000 um2 | 20,155 um2 and 97,306 um2 (sign-off goals) | met |
| partition utilization | 56% | 55.6% placed | met at the floorplan |
| top channels | at most 10 um | 8.664 um largest (own) | met |
| insertion delay | at most 600 ps | 471.1 ps at the latest flop, flat, with 80 ps inside each memory (own) | met |
| skew across the core domain | at most 100 ps | 77.5 ps flat at SS, 393.7 ps (spine) to 471.1 ps (partition) (own); TT and FF in `make clock-reports` | met |
| clock-pin slew | 60 ps at TT | top 38.7 ps, partition 56.8 ps (sign-off); worst at SS 62.3 ps at a partition memory's clock pin (own report) | met |
| static IR drop | 3% per rail, top 2%, partition 1% | partition VDD 0.96%, VSS 0.95%; top VDD 1.38%, VSS 1.39% (sign-off); sums VDD 2.34%, VSS 2.34% | met |
| signal slew | Liberty's 320 ps | worst 267 ps at SS at either level (sign-off) | met |
| port buffers | every switching port | none missing at either level (sign-off) | met |
| hold buffers | under 10% of cell area | partition 5.99%, top 7.37% (own) | met |
| SLVT share | at most 28% of cells | partition 17.6%, top 21.8%, assembly 18.3% (own) | met |
| history read | at most 6 cycles | 6 cycles, assertion held in every bench run, RTL and gate level | met |
| frame cycles x lanes | at most 16,640 | 16,436 x 1 | met |
| coverage | 90% of lines and branches | top 99.5% / 98.8%, partition 99.2% / 98.9% | met |
| mutants | 85% of all, 70% of control | top 100% / 100%, partition 96.7% / 100% | met |

Power on the sign-off's workload at SS is 389.5 mW, 95.2 mW in each
partition (81.3 mW of it in the memories, by their Liberty figures).

## Release 1.3 against release 1.2

| item | release 1.2 (run 27) | release 1.3 (run 33) |
|---|---|---|
| function | hangs in READOUT with no chain enabled in continuous mode when a report's last beat is taken at scheduler phase 13 | the scheduler's column count restarts on entry to READOUT; the sweep of all 384 cases, the bench's `quiet_chain` run and the progress proof pass |
| ports, registers, targets | as release 1.1 | the same |
| sources | `rtl/` held the flagged design, the base by a reversed patch | `rtl/` holds the frozen design; `eco/` holds the flag's and the fix's patches, applied in order to a copy |
| sign-off configurations | `sbp_part`, `sbp_top` (the flagged top) | `sbp_part`, `sbp_top_base` (the frozen top), `sbp_top` (the delivered top) |
| detailed route | in the session of the global route; did not repeat | in a session of its own; run 33 repeats run 32 |
| partition setup, hold (sign-off) | +5.5, +6.4 ps | +3.4, +8.0 ps |
| top setup, hold (sign-off) | +21.8, +6.2 ps | +14.1, +4.5 ps |
| top clock-pin slew at TT, base and final | 44.8, 44.8 ps | 32.7, 38.7 ps |
| top cells, cell area | 21,377, 3,342.9 um2 | 24,518, 3,571.9 um2 |
| top hold buffers (own count) | 1.17% of cell area | 7.37% of cell area |
| frozen check: cells added, removed, moved, resized | 46, 0, 0, 4 | 50, 0, 0, 0 |
| nets rerouted by the ECOs (sign-off) | 732, under a goal of 985 | 970, under a goal of 1,147 |
| flat setup, skew at SS | +20.0 ps, 78.3 ps | +14.1 ps, 77.5 ps |
| power, IR drop | 389.3 mW, 1.39% | 389.5 mW, 1.39% |

The partition, the base and the release 1.2 top that the readout ECO
starts from differ from run 27's by checksum. The two-session route
changed the partition's layout (run 31), so its views changed and the top
was laid out again from its floorplan, and the top's hold repair on the
global route was raised from a 10 ps to a 20 ps margin to close the
command ports' hold after extraction, which added about 3,100 hold
buffers. The readout ECO lies on this build's release 1.2 top, which the
release record names by its checksum. Release 1.2 against release 1.1 is
in `runs/records/12_release_1_2.rst`.

## What is closed and what is open

Closed: the specification, interface, physical design, verification,
integration and design review manuals (`doc/`); the reference model and
its generated cases; the full RTL of both levels, frozen at 97bd219 with
release 1.1's header flag and release 1.3's readout-restart fix as the two
changes since, kept as patches (see below); the testbench of twelve runs
with its mutants; constraints of both levels in both modes; both levels
from synthesis to GDS with scan chains, clock trees, hold repair, routing,
fill and a timing ECO stage; release 1.0's design rebuilt as the base, and
the two functional ECOs on its routed top, each held to its own nets; the
whole sign-off of the partition, the frozen top and the delivered top, the
frozen check and the goal on the ECOs' rerouted nets among them (run 33);
the proofs that the flag's last mutant changes no output
(`scripts/full_scale_proof.sh`, in CI); release 1.3's function with its
sweep, progress proof and mutants (in CI); the detailed route's
repeatability (runs 29, 31 and 33); flat timing of the assembly in both
modes at SS and FF, with paths through both ECOs' cells; the per-instance
clock reports in both modes at SS, TT and FF (`make clock-reports`); the
clock gate, hold buffer, SLVT, channel and scan shift checks on the routed
levels; the hand-off views (`make views`) and the integration notes
(`doc/integration.rst`); the bump array that the package must provide
(interface manual, Integration); the release run of release 1.3 with its
release checks, review draws and content checksums (run 33).

Open: nothing of release 1.3's plan; `signoff/pending` is empty. No build
was made on a second machine.

Misses and known weaknesses:

- release 1.2 hangs with `CHAIN_ENABLE` = 0 and `MODE` = 1 when a
  report's last beat is taken at scheduler phase 13: the next report is a
  header with no data beats and the block stays in READOUT until a core
  reset. Release 1.3 fixes it in the read scheduler (verification manual,
  Readout restart);
- the sweep and the bench find the scheduler's phase at the ports from the
  RTL's timing, which the interface manual does not state; the progress
  proof is unbounded only in its k-induction, fails on release 1.2 through
  a bounded search from a simulated first report, claims no bound under
  back-pressure after the header, and three of the fix's five proven
  mutants also rest on a reasoned, unproven argument (verification manual,
  Progress proof);
- the readout ECO's gates equal the RTL only because `readout_enter`
  implies a group boundary; the sign-off's flat equivalence shows it, a
  check cut at the scheduler's ports does not;
- the detailed router's nondeterminism lies in the tool; the flow avoids it
  by routing in a session of its own, and the functional ECO stages still
  route in the session that edits the database;
- the top's hold repair on the global route now aims 20 ps high to close
  the command ports' hold after extraction (run 31 read -2.7 ps), which
  added about 3,100 hold buffers over the whole top (6.9% of its cell area
  in the flow's count), where only 14 endpoints needed them; a repair
  aimed at those paths alone was not written;
- the full-scale ECO's router took up two clock nets beside its patch in
  runs 32 and 33 (an entry clock of the packer and a leaf of its output
  clock), which the stage accepts by name because a cell on each lies
  within 1.5 um of a new cell;
- the full-scale ECO's route changes the wires of 10 base nets outside the
  stage's list (run 33), which the router takes up beside the patch; the
  stage names them, and the frozen check passes. The readout ECO's route
  changes none outside its list;
- the stages' own counts of changed wires (645 base nets and 44 new ones
  for the flag, 107 and 6 for the readout fix) compare wire paths, vias and
  the number of the router's patches, and differ from the sign-off's 970,
  whose way of counting is its own;
- release 1.2's top came out of the detailed router different from run
  25's at the same thread count (714 against 720 violations after its
  second pass). The cause is the router's order by address after other
  multi-threaded work in one session (run 29); the two-session route has
  repeated in a pair of whole routes of one database (run 31) and from one
  build to the next (runs 32 and 33), on this one machine only and from
  clones at paths of one length;
- the flag's last mutant is proven on a copy of the packer whose clock
  gates are turned into enables, and the proofs rest on invariants written
  for one lane and a lane latency of 43, which the script checks (verification
  manual, Full-scale proof);
- one mutant of the partition's default draw survives (the reset value of
  one read-pointer synchronizer bit in the sample FIFO,
  `rtl/sbp_sync2.sv`); it changes no output, which
  `scripts/rd_sync_equiv.sh` proves in CI, and it stays in the draw (29
  of 30);
- the `--seed 2` draws, run again on release 1.3 (run 33), leave the same
  three FIFO mutants at the top (29 of 30, 18 of 20) and two in the
  partition (29 of 30, 19 of 20) as release 1.0. The window's `pending_q` reset mutant is
  proven to change no output (`scripts/window_reset_equiv.sh`, in CI); the
  three FIFO mutants are caught only by the FIFO's unit bench, and by
  reasoning change nothing under the interface manual's clock rates and
  resets (verification manual, Misses);
- the memories have no layout in the kit, so DRC takes them as their LEF
  pins, and their timing and power rest on typical-only views; the
  sign-off's DRC runs on a draw of windows (203 of the top's 1,015 and 42
  of the partition's 208); the review draws with other seeds passed on
  release 1.3 (run 33: partition seeds 2 and 3, top seed 2), so at most 406
  of the top's windows and 126 of the partition's have been checked on
  these layouts, fewer where the draws overlap;
- the top's drop is set mostly by the way the analysis reaches a partition
  through the M6 pins of its abstract (physical design manual, Power
  grid), so a change of the partition's supply pins calls for the top's
  analysis again;
- the top's tree delays early leaves by a BUFx4 each to bring the spine's
  earliest registers up to the partitions' (84 leaves in run 33, against
  28 in runs 22 to 27, since the partition's views changed), which costs
  clock power.

Each rebuilt partition writes its timing views with their groups in a fixed
order, so the top's stages stay up to date when the partition's layout does
not change.

## RTL freeze

The RTL is frozen at commit 97bd219 (the magnitude's fold registered ahead
of its squares, the last change that the runs called for). From then on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and CI runs coverage.

`rtl/`, `tb/`, `model/`, `tests/cases/` and `designs/` hold the frozen
design as release 1.0 built it (commit 32f14e2: the freeze's RTL and the
bench with its `reload` run), and make lays out the top's base from them.
The two changes since are patches of RTL, model, bench, cases and design
files in `eco/`, each made of commits in the order interface manual, model,
testbench, RTL: release 1.1's header flag (`eco/full_scale.patch`, asked
for by the chip's firmware) and release 1.3's readout-restart fix
(`eco/readout_restart.patch`, from a failing run). `flow/eco_tree.sh`
applies them in that order to a copy under `build/eco/` (`make
eco-trees`), and a patch that does not apply stops the build. The
delivered design is `build/eco/delivered`, which the sign-off of
`sbp_top` and `sbp_part` and the function checks in CI read; each change is
a functional ECO stage on the routed top. `signoff/sbp_top_base.toml` signs
off the frozen top itself.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, physical design, verification and design review |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | top-level testbench, memory models and unit benches of the frozen design |
| `tests/formal/` | the two proofs of the header flag's last mutant and the readout progress proof |
| `tests/readout/` | the bench of the readout-restart sweep |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | generated testbench cases |
| `flow/` | constraints, ORFS settings and the project's own Tcl stages, the functional ECOs among them (`flow/sbp_top/full_scale.tcl`, `flow/sbp_top/readout_restart.tcl`) |
| `eco/` | the two late changes as patches, applied in order to a copy of the frozen sources |
| `designs/`, `signoff/` | design files of the frozen design, and sign-off configurations of the partition, the frozen top (`sbp_top_base`) and the delivered top |
| `scripts/` | floorplan check, own sign-off scripts, simulation scripts and CI script |
| `runs/` | run table, run records, sign-off figures, layout pictures and the probes of runs 26 and 29 (`runs/probes/`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, jq and the ASAP7
platform.

## Building

    make part-final part-views    # partition to GDS and its timing views
    make top-final top-views      # top to GDS with the partition merged
    make views                    # every hand-off view of both levels under build/handoff
    make -j 2 signoff             # all of the above, then signoff --record on the partition, the frozen top and the delivered top, and the own checks
    make own-checks               # the project's own checks on the final layouts
    make eco-trees                # the frozen sources with eco/'s patches, under build/eco
    make top-eco                  # the top's routed base, then both functional ECOs on it
    make base-final               # the base's GDS, for the frozen top's sign-off
    make release-check            # signoff --release on the three layouts, each with its own --out
    make clock-reports            # per-instance clock figures in both modes at SS, TT and FF

`make handoff-gds`, `handoff-lef`, `handoff-lib`, `handoff-netlist`,
`handoff-spef`, `handoff-sdc` and `handoff-odb` write one kind of view each, and `make
images` the pictures in `runs/`. Stages are redone when the content of their
inputs changes. `make signoff` fails unless all three sign-off logs end in
`SIGNOFF PASS` and the own checks pass; under `-j 2` the partition's
sign-off runs beside the top's flow.

## Test command

    scripts/ci.sh

It writes the delivered design's sources (`make eco-trees`) and runs, on
them, the model's self-test and the case check, every unit bench, the
four-state run of the top bench under Icarus and the readout-restart sweep
(384 cases, about 1.5 minutes); the proofs that the FIFO's read-pointer
synchronizer reset value and the window's pending bit reset value change no
output; side by side, the header flag's two proofs and 69 mutants and the
readout progress proof and 36 mutants (`scripts/full_scale_proof.sh`,
`scripts/full_scale_mutants.sh`, `scripts/readout_proof.sh`,
`scripts/readout_mutants.sh`, about 7 minutes together); the testbench
with coverage and mutants under `signoff`, the partition's coverage, the
partition through global placement, the floorplan and scan check, and the
early sign-off of the partition and of the frozen top. It ends with a line
`ci: N passed, N failed`, and prints each step's time.

`scripts/layout_checksums.py` writes the content checksums that the
release records keep.
