# Sensing burst processor

The sensing burst processor (SBP) of a 60 GHz 802.11ay/bf Wi-Fi chip turns
the beam-training fields of four receive chains into range-Doppler maps. Each
chain feeds a hardened partition (`sbp_part`) that correlates its samples
against the Ga128/Gb128 Golay pair, keeps a 64-tap range window, subtracts a
per-tap clutter background and stores 16 bursts in SRAM. The spine of the top
level (`sbp_top`) decodes the command stream, reads the histories in
beam-interleaved order, runs the 16-point Doppler transform and sends the
range-Doppler magnitudes on the report stream. It is built in ASAP7 for a
1.0625 GHz core clock: four copies of a 26,000-cell partition with 12 SRAMs
each, around a spine of 20,000 cells with one Doppler lane, 117,752 cells
and 48 memories in all.

![routed top](runs/sbp_top_route.png)

The picture is the routed top of run 22 from its final GDS, with the
partition's layout merged into each of the four copies and the fill and the
supply layers above M7 hidden. `runs/sbp_part_route.png` is the partition
alone, and `runs/sbp_top_place.png` and `runs/sbp_part_place.png` show the
placement of each level coloured by unit.

**Release 1.0 is signed off at both levels.** It is run 22: one `make -j 2
signoff` on a fresh clone of commit 32f14e2 in an empty build folder gave
`SIGNOFF PASS sbp_part` (28 checks) and `SIGNOFF PASS sbp_top` (29 checks),
and every own check passed (12 of 12). The sign-off with `--release` on the
same layouts (`make release-check`) gave `SIGNOFF PASS` at both levels (29
and 30 checks), and `make views` wrote the hand-off views
(`runs/records/08_release.rst`). Memory timing and power rest on the kit's
typical-only memory views and abstracts, so those figures are estimates.

## Targets

Figures are from run 22 in `runs/runs.rst`, release 1.0: one `make -j 2
signoff` on a fresh clone of commit 32f14e2 in an empty build folder, which
built both levels from their RTL (frozen at 97bd219), ran the sign-off of
each level with `--record` and the own checks on the same layouts, with the
sign-off's netlists and parasitics. Timing is at SS with 5% OCV and 30 ps
setup uncertainty, hold at FF.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS | 941 ps | partition +5.5 ps, top +18.6 ps (sign-off, the partition as its Liberty view); flat +18.6 ps (own) | met |
| hold at FF | 10 ps uncertainty | partition +6.4 ps, top +6.0 ps (sign-off); flat +8.0 ps in func and +8.2 ps in shift (own) | met |
| sample clocks, asynchronous | 1,136 ps | both levels pass in every mode (sign-off) | met |
| sample input delay | 620 ps | inside the port budgets with each port's buffer in the path; flat setup into the sample registers +24.5 ps or more at SS, hold at the partitions' sample pins +60.9 ps at FF | met |
| command in / ready out | 380 / 420 ps | inside the port budgets of the sign-off's timing | met |
| report out / ready in | 470 / 420 ps | inside the port budgets of the sign-off's timing | met |
| die area | partition 20,156 um2, top 98,000 um2 | 20,155 um2 and 97,306 um2 (sign-off goals) | met |
| partition utilization | 56% | 55.6% placed | met at the floorplan |
| top channels | at most 10 um | 8.664 um largest (own) | met |
| insertion delay | at most 600 ps | 467.8 ps at the latest flop, flat, with 80 ps inside each memory (own) | met |
| skew across the core domain | at most 100 ps | 78.1 ps flat at SS, 389.7 ps (partition) to 467.8 ps (spine) (own); TT and FF in `make clock-reports` | met |
| clock-pin slew | 60 ps at TT | top 34.3 ps, partition 56.6 ps (sign-off); worst at SS 62.3 ps at a partition memory's clock pin (own report) | met |
| static IR drop | 3% per rail, top 2%, partition 1% | partition VDD 0.96%, VSS 0.95%; top VDD 1.38%, VSS 1.39% (sign-off); sums VDD 2.34%, VSS 2.34% | met |
| signal slew | Liberty's 320 ps | worst 273 ps at SS at either level (sign-off) | met |
| port buffers | every switching port | none missing at either level (sign-off) | met |
| hold buffers | under 10% of cell area | partition 5.99%, top 1.17% (own) | met |
| SLVT share | at most 28% of cells | partition 17.6%, top 24.9%, assembly 18.7% (own) | met |
| history read | at most 6 cycles | 6 cycles, assertion held in every bench run, RTL and gate level | met |
| frame cycles x lanes | at most 16,640 | 16,436 x 1 | met |
| coverage | 90% of lines and branches | top 99.5% / 98.5%, partition 99.2% / 98.9% | met |
| mutants | 85% of all, 70% of control | top 100% / 100%, partition 96.7% / 100% | met |

Power on the sign-off's workload at SS is 389.3 mW, 95.2 mW in each
partition (81.3 mW of it in the memories, by their Liberty figures).

The figures of run 21, which the README gave before, come from the same
stage inputs but not the same layouts: the flow does not repeat exactly
(below). Setup and hold moved by up to 9.6 ps and every target is met in
both; `runs/records/08_release.rst` compares the two.

## What is closed and what is open

Closed: the specification, interface, physical design, verification,
integration and design review manuals (`doc/`); the reference model and
its generated cases; the full RTL of both levels, frozen at 97bd219 (see
below); the testbench of twelve runs with its mutants; constraints of both
levels in both modes; both levels from synthesis to GDS with scan chains,
clock trees, hold repair, routing, fill and an ECO stage; the whole
sign-off of both levels from one `make -j 2 signoff` and with `--release`
(run 22); flat timing of the assembly in both modes at SS and FF; the
per-instance clock reports in both modes at SS, TT and FF (`make
clock-reports`); the clock gate, hold buffer, SLVT, channel and scan shift
checks on the routed levels; the hand-off views (`make views`) and the
integration notes (`doc/integration.rst`); the bump array that the package
must provide (interface manual, Integration).

Open: nothing of the sign-off, of the own checks or of the hand-off.

Known weaknesses:

- the flow does not repeat exactly at a fixed thread count: from the same
  placement, the partition's tree stage mirrored 9,257 cells in run 22
  and 9,258 in run 21 in the detailed placer's mirroring step, and every
  later stage differs (cause inside the tool not found);
- the top's views, its flat constraints and the ECO stage read the flow's
  parasitics, in which one net of the top's clock tree
  (`net_u_spine/u_scheduler/delaybuf_12_core_clk_split_0`, named by the
  tree stage with the buffer's full path) is not found, so it has no
  parasitics there; the sign-off and the own checks read their own
  extraction and find it. With the net renamed in a scratch session so
  that its parasitics are read, the top's SS and FF Liberty views and both
  flat SDCs came out the same as the released files, number for number;
  the ECO stage was not run again that way. The cure (a net name with
  `net_` after the last separator) changes the tree stage and is left for
  the next release;
- one mutant of the partition's default draw survives (the reset value of
  one read-pointer synchronizer bit in the sample FIFO,
  `rtl/sbp_sync2.sv`); it changes no output, which
  `scripts/rd_sync_equiv.sh` proves in CI, and it stays in the draw (29
  of 30);
- the `--seed 2` draws, run again with the `reload` run in the plan, leave
  three FIFO mutants at the top (29 of 30, 18 of 20) and two in the
  partition (29 of 30, 19 of 20). The window's `pending_q` reset mutant is
  proven to change no output (`scripts/window_reset_equiv.sh`, in CI);
  the three FIFO mutants are caught only by the FIFO's unit bench, and by
  reasoning change nothing under the interface manual's clock rates and
  resets (verification manual, Misses);
- the memories have no layout in the kit, so DRC takes them as their LEF
  pins, and their timing and power rest on typical-only views; the
  sign-off's DRC runs on a draw of windows (203 of the top's 1,015 and 42
  of the partition's 208). Review draws on run 22 (`--seed 2` and `3` in the
  partition, `--seed 2` at the top) passed and brought the checked windows to 81 of the partition's 208 and
  305 of the top's 1,015;
- the top's drop is set mostly by the way the analysis reaches a partition
  through the M6 pins of its abstract (physical design manual, Power
  grid), so a change of the partition's supply pins calls for the top's
  analysis again;
- the top's tree delays early leaves by a BUFx4 each to bring the spine's
  earliest registers up to the partitions' (28 leaves in run 22, 85 in
  run 21), which costs clock power.

Each rebuilt partition writes its timing views with their groups in a fixed
order, so the top's stages stay up to date when the partition's layout does
not change.

## RTL freeze

The RTL is frozen at commit 97bd219 (the magnitude's fold registered ahead
of its squares, the last change that the runs called for). From then on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and CI runs coverage.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, physical design, verification and design review |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | top-level testbench, memory models, unit benches |
| `model/` | bit-accurate reference model and the case generator |
| `tests/cases/` | generated testbench cases |
| `flow/` | constraints, ORFS settings and the project's own Tcl stages |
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
both levels. It ends with a line `ci: N passed, N failed`.
