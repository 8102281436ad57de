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
117,700 cells and 48 memories in all. Release 1.1 adds the `FULL_SCALE`
flag in bit 10 of the report header (interface manual, Full-scale flag),
made as a functional ECO on the routed top of release 1.0.

![routed top](runs/sbp_top_route.png)

The picture is the routed top of run 25 (release 1.1) from its final GDS,
with the partition's layout merged into each of the four copies and the
fill and the supply layers above M7 hidden. `runs/sbp_part_route.png` is
the partition alone, and `runs/sbp_top_place.png` and
`runs/sbp_part_place.png` show the placement of each level coloured by
unit.

**Release 1.1 is signed off at both levels.** It is run 25, built from a
fresh clone in an empty build folder, with the stage inputs of commit
34ec79f: `SIGNOFF PASS sbp_part` (28 checks) and `SIGNOFF PASS sbp_top`
(30 checks, the frozen check among them), and every own check passed (12
of 12). The sign-off with `--release` on the same layouts (`make release-check`)
gave `SIGNOFF PASS` at both levels (29 and 31 checks), and
`make views` and `make clock-reports` passed (`runs/records/10_release_1_1.rst`).
No database is kept in the repository, so the build laid out release 1.0's
design again (the base, from release 1.0's RTL, which the build gets by
reversing `eco/full_scale.patch` on a copy of `rtl/`) and applied the ECO
to the base's routed top. The base's layouts are new files, equal to run
22's only as far as the flow repeats: the partition gave run 22's sign-off
figures to the last digit, and the base of the top came within a few ps
of run 22 (the release record compares them). The build was not one
`make signoff`: the clone first built the partition (`make part-final
part-views`, while the RTL change was being committed), and then took four
`make -j 2 signoff` calls, pulling the fix between them, because the ECO
stage's detailed route stopped three times (below); each call redid only
the stages whose inputs had changed. Memory timing and power
rest on the kit's typical-only memory views and abstracts, so those
figures are estimates. After the build, the ECO stage's script changed
only in a comment and in a net that its count of rerouted nets entered
twice, so a rebuild from the final commit redoes that stage with the same
edits.

## Targets

Figures are from run 25 in `runs/runs.rst`, release 1.1, with the stage
inputs of commit 34ec79f: the sign-off of each level with `--record` and
the own checks on the same layouts, with the sign-off's netlists and
parasitics. Timing is at SS with 5% OCV and 30 ps setup uncertainty, hold
at FF.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 941 ps | partition +5.5 ps, top +22.7 ps (sign-off, the partition as its Liberty view); flat +20.0 ps (own) | met |
| hold at FF | 10 ps uncertainty | partition +6.4 ps, top +6.1 ps (sign-off); flat +8.0 ps in func and +8.2 ps in shift (own) | met |
| sample clocks, asynchronous | 1,136 ps | both levels pass in every mode (sign-off) | met |
| sample input delay | 620 ps | inside the port budgets with each port's buffer in the path; flat setup into the sample registers +24.5 ps or more at SS | met |
| command in / ready out | 380 / 420 ps | inside the port budgets of the sign-off's timing | met |
| report out / ready in | 470 / 420 ps | inside the port budgets of the sign-off's timing, the flag register among the port registers | met |
| die area | partition 20,156 um2, top 98,000 um2 | 20,155 um2 and 97,306 um2 (sign-off goals) | met |
| partition utilization | 56% | 55.6% placed | met at the floorplan |
| top channels | at most 10 um | 8.664 um largest (own) | met |
| insertion delay | at most 600 ps | 467.4 ps at the latest flop, flat, with 80 ps inside each memory (own) | met |
| skew across the core domain | at most 100 ps | 78.0 ps flat at SS, 389.4 ps (partition) to 467.4 ps (spine) (own); TT and FF in `make clock-reports` | met |
| clock-pin slew | 60 ps at TT | top 45.7 ps, partition 56.6 ps (sign-off); worst at SS 62.3 ps at a partition memory's clock pin (own report) | met |
| static IR drop | 3% per rail, top 2%, partition 1% | partition VDD 0.96%, VSS 0.95%; top VDD 1.38%, VSS 1.39% (sign-off); sums VDD 2.34%, VSS 2.34% | met |
| signal slew | Liberty's 320 ps | worst 278 ps at SS at either level (sign-off) | met |
| port buffers | every switching port | none missing at either level (sign-off) | met |
| hold buffers | under 10% of cell area | partition 5.99%, top 1.17% (own) | met |
| SLVT share | at most 28% of cells | partition 17.6%, top 24.9%, assembly 18.7% (own) | met |
| history read | at most 6 cycles | 6 cycles, assertion held in every bench run, RTL and gate level | met |
| frame cycles x lanes | at most 16,640 | 16,436 x 1 | met |
| coverage | 90% of lines and branches | top 99.5% / 98.8%, partition 99.2% / 98.9% | met |
| mutants | 85% of all, 70% of control | top 100% / 100%, partition 96.7% / 100% | met |

Power on the sign-off's workload at SS is 389.3 mW, 95.2 mW in each
partition (81.3 mW of it in the memories, by their Liberty figures).

## Release 1.1 against release 1.0

| item | release 1.0 (run 22) | release 1.1 (run 25) |
|---|---|---|
| header bit 10 | reserved, 0 | `FULL_SCALE` |
| top setup, hold (sign-off) | +18.6, +6.0 ps | +22.7, +6.1 ps; the base before the ECO +21.8, +6.2 ps (flow's reports) |
| flat skew at SS | 78.1 ps | 78.0 ps |
| top clock-pin slew at TT | 34.3 ps | 45.7 ps |
| top cells, cell area | 21,332, 3,338.5 um2 | 21,377, 3,342.9 um2 |
| partition | run 22's layout | rebuilt, the same sign-off figures to the last digit |

The functional ECO (`flow/sbp_top/full_scale.tcl`) added 46 cells (40
gates, the flag's scan register and five hold buffers) in free sites, where
173 fill cells gave way, and moved and removed no cell of the base; the
frozen check passed with the flag as the clock tree's one new sink. The
detailed route, however, was not limited to the touched nets: 10,965 nets
were rerouted (below). The flag joins the spine chain between `rpt_valid_q`
and `skid_valid_q`, so that chain has one flop more. The flow changes that
came with the release: the tree stage's split-leaf nets now take `net_`
after the last hierarchy separator (no STA-1650 in any log of the release
build's top, its views and flat constraints), the tree stages' mirroring
runs in a session of its own, and every OpenROAD session runs with address
randomization off (physical design manual, Repeatability).

## What is closed and what is open

Closed: the specification, interface, physical design, verification,
integration and design review manuals (`doc/`); the reference model and
its generated cases; the full RTL of both levels, frozen at 97bd219 with
release 1.1's header flag as the one change since (see below); the
testbench of twelve runs with its mutants; constraints of both levels in
both modes; both levels from synthesis to GDS with scan chains, clock
trees, hold repair, routing, fill and a timing ECO stage; release 1.0's
design rebuilt as the base and the functional ECO of release 1.1 on its
routed top; the whole sign-off of both levels, the frozen check of the ECO
among them (run 25); flat timing of the assembly in both modes at SS and
FF; the per-instance clock reports in both modes at SS, TT and FF (`make
clock-reports`); the clock gate, hold buffer, SLVT, channel and scan shift
checks on the routed levels; the hand-off views (`make views`) and the
integration notes (`doc/integration.rst`); the bump array that the package
must provide (interface manual, Integration).

Open: nothing of the sign-off, of the own checks or of the hand-off. Two
rows stand in `signoff/pending`, both the project's own: the survivor of
the mutants of the header flag's logic (`full_scale_mutants`) and the ECO's
route, which rerouted far more nets than the patch touched
(`full_scale_route`), both below. The sign-off with `--release` was run
again with the first row in place and gave `SIGNOFF PASS` at both levels
(29 and 31 checks), since the command judges only its own keys.

Misses and known weaknesses:

- the ECO's detailed route rerouted 10,965 nets of the top, not only the
  770 whose pins changed or lay beside the patch. In a fresh session the
  router stopped on a pin of the base without an access point (DRT-1231,
  at a packer flop 25 um from the patch), and a second route in the same
  session stalled at 1,094 violations. With the access points of every
  pin computed before the route, as the route stage does, it routed clean,
  but it then took up most of the base's wires. The cells, their places
  and the clock tree are kept, which the frozen check passed; the wires
  are not. In run 24, on run 22's top without that step, the route
  touched 357 nets;
- the top's clock-pin slew at TT rose from 34.3 to 45.7 ps with that
  reroute (limit 60 ps), worst at a lane buffer flop of the packer;
- of the 69 mutants of the new flag's logic (`scripts/full_scale_mutants.sh`,
  run by hand), 68 are caught. The survivor counts a beat when it is
  offered instead of when it is taken (`output_taken` without
  `rpt_ready`); by reasoning it changes no header, since no header is
  formed while a data beat is untaken and a core reset clears the flag, but
  no proof was made, and the script stays failing on it (verification
  manual, Full-scale mutants; the row `full_scale_mutants` in
  `signoff/pending`);
- repeatability was shown on one machine only: three runs of the split
  tree stage and a second build of the partition gave the same layout,
  while a build on another machine was not tried
  (`runs/records/09_repeatability.rst`);
- one mutant of the partition's default draw survives (the reset value of
  one read-pointer synchronizer bit in the sample FIFO,
  `rtl/sbp_sync2.sv`); it changes no output, which
  `scripts/rd_sync_equiv.sh` proves in CI, and it stays in the draw (29
  of 30);
- the `--seed 2` draws of release 1.0 leave three FIFO mutants at the top
  (29 of 30, 18 of 20) and two in the partition (29 of 30, 19 of 20). The
  window's `pending_q` reset mutant is proven to change no output
  (`scripts/window_reset_equiv.sh`, in CI); the three FIFO mutants are
  caught only by the FIFO's unit bench, and by reasoning change nothing
  under the interface manual's clock rates and resets (verification
  manual, Misses). These draws were not run again on release 1.1;
- the memories have no layout in the kit, so DRC takes them as their LEF
  pins, and their timing and power rest on typical-only views; the
  sign-off's DRC runs on a draw of windows (203 of the top's 1,015 and 42
  of the partition's 208). The review draws of run 22 were not repeated on
  release 1.1;
- the top's drop is set mostly by the way the analysis reaches a partition
  through the M6 pins of its abstract (physical design manual, Power
  grid), so a change of the partition's supply pins calls for the top's
  analysis again;
- the top's tree delays early leaves by a BUFx4 each to bring the spine's
  earliest registers up to the partitions' (28 leaves in run 25, as in
  run 22), which costs clock power.

Each rebuilt partition writes its timing views with their groups in a fixed
order, so the top's stages stay up to date when the partition's layout does
not change.

## RTL freeze

The RTL is frozen at commit 97bd219 (the magnitude's fold registered ahead
of its squares, the last change that the runs called for). From then on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and CI runs coverage. The one change since then is
release 1.1's header flag, asked for by the chip's firmware: the interface
manual, the model, the testbench and the RTL each took it in a commit of
its own, in that order. The change is kept as `eco/full_scale.patch`,
which the build reverses on a copy of `rtl/` to lay out release 1.0's
design as the ECO's base.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, physical design, verification and design review |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | top-level testbench, memory models, unit benches |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | generated testbench cases |
| `flow/` | constraints, ORFS settings and the project's own Tcl stages, the functional ECO among them (`flow/sbp_top/full_scale.tcl`) |
| `eco/` | release 1.1's RTL change as a patch, which the build reverses to lay out release 1.0's design as the ECO's base |
| `designs/`, `signoff/` | design files and sign-off configurations of both levels |
| `scripts/` | floorplan check, own sign-off scripts, simulation scripts and CI script |
| `runs/` | run table, run records, sign-off figures and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout, jq and the ASAP7 platform.

## Building

    make part-final part-views    # partition to GDS and its timing views
    make top-final top-views      # top to GDS with the partition merged
    make views                    # every hand-off view of both levels under build/handoff
    make -j 2 signoff             # all of the above, then signoff --record on both levels and the own checks
    make own-checks               # the project's own checks on the final layouts
    make top-eco                  # the top's routed base, then release 1.1's functional ECO on it
    make release-check            # signoff --release on both levels' final layouts, each with its own --out
    make clock-reports            # per-instance clock figures in both modes at SS, TT and FF

`make handoff-gds`, `handoff-lef`, `handoff-lib`, `handoff-netlist`,
`handoff-spef`, `handoff-sdc` and `handoff-odb` write one kind of view each, and `make
images` the pictures in `runs/`. Stages are redone when the content of their
inputs changes. `make signoff` fails unless both sign-off logs end in
`SIGNOFF PASS` and the own checks pass; under `-j 2` the partition's
sign-off runs beside the top's flow.

## Test command

    scripts/ci.sh

It runs the model's self-test and the case check, every unit bench, the
four-state run of the top bench under Icarus, the proofs that the FIFO's
read-pointer synchronizer reset value and the window's pending bit reset
value change no output, the testbench with coverage
and mutants under `signoff`, the partition's coverage, the partition through
global placement, the floorplan and scan check, and the early sign-off of
both levels. It ends with a line `ci: N passed, N failed`. The base's
synthesis is part of it, so a shallow clone rebuilds release 1.0's RTL from
`eco/full_scale.patch`.

`scripts/full_scale_mutants.sh` runs the 69 mutants of the header flag's
logic on a copy of the RTL (about six minutes with four jobs). It is run
by hand and not in CI, since it ends failing on its one survivor (see the
misses above).
