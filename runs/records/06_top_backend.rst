Top clock tree, routing and its first sign-off runs
===================================================

Runs 15 to 17 take the top from placement to a routed layout, twice: the
first routed top (run 16) was judged by the sign-off's layout, timing and
deck groups, and its misses were answered before the second (run 17). Flow
figures are the flow's own (estimates at the clock tree and global route,
OpenRCX after routing); sign-off figures are the sign-off command's.

Run 15: clock tree and global route on the committed flow of run 9
------------------------------------------------------------------

The tree met the partitions' mean latency (spine mean 410.8 ps against the
partition pins' 152.6 ps plus 262.5 ps inside), but:

::

  clock core_clk corner ss flops 3684 memory_pins 0 flop_mean 441.9 flop_min 399.7 flop_max 501.5 skew 101.8
  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: rpt_valid (output port clocked by core_clk)
                                -215.65   slack (VIOLATED)

Global routing then did not converge: the run was stopped in its extra
iterations, and a short global route of the same database with congestion
allowed read

::

  Total          2401886        310786           12.94%             5 /  7 / 9105

9,105 overflows, 7,578 of them on M3, all in the west and east edge
channels next to the sample pins, with capacity 0. Diagnosis:

- the 294 port buffers of ports that feed only a partition pin had been
  legalized up to 60 um from their pins (``smp1_data[0]`` at y = 220.9 um,
  its buffer at y = 278.6 um), because the 3 um edge channel has no row, and
  their wires ran along the channel;
- the reset's input delay counted from the mean clock arrival at the port
  registers (about 430 ps after the tree), which left the gate of
  ``cmd_ready`` and ``rpt_valid`` under 50 ps against its 470 ps output
  budget;
- the spine's latest registers were behind x1 clock gates that the placer
  had left by their enable logic, up to 8 fF of wire from their subtree's
  root (69 ps in the gate, against 35 ps near).

Fixes, all in the top's clock tree stage and constraints: buffers of ports
that feed only a partition pin are taken out and the nets kept from repair;
the resets count from the pin; each gate more than 10 um from its subtree's
root is moved beside it.

Run 16: the first routed top
----------------------------

::

  cts: 294 port buffers before partition pins taken out
  cts: 15 clock gates moved beside their subtree's root
  clock core_clk corner ss flops 3684 memory_pins 0 flop_mean 440.2 flop_min 410.2 flop_max 481.1 skew 70.8
  Total          2401841        250549           10.43%             0 /  0 /  0

Global routing had no overflow and detailed routing ended with no violation
(7,617 after the first pass). Setup stayed negative in the Doppler lane:

::

  Startpoint: u_spine/g_lane[0].u_lane/u_stage4/out_re[2]$_DFF_P_
  Endpoint: u_spine/g_lane[0].u_lane/u_magnitude/low_square[21]$_DFF_P_
                                -68.86   slack (VIOLATED)

a data path of 905 ps (the sign fold and a 10 by 10 square with its sums)
in the 941 ps period, with the cells already SLVT. The ECO stage took it to
-33.5 ps with 113 swaps and could not go further. That called for the last
RTL change: the fold is registered ahead of the squares, and the lane's
latency grows from 42 to 43 cycles (commit 97bd219, frame cycles 16,436).

The sign-off of its layout, timing and decks (a configuration of the same
limits on a copy of run 16's files) found:

::

  fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
  fail port_buffers: 294 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
  fail slew/func/SS: 6 pins over; worst u_spine/u_config/_129_/Y 0.3952 ns (at most 0.32), ...
  fail hold/shift/FF: -0.008453 ns (at least 0), scan_in[9] to u_part1/scan_in[4]; 2 of 7787 endpoints miss
  fail gds/cells: 6 cells differ between the GDS and the database: u_part1 (sbp_part) is not at its place in the GDS, ...

Answers:

- The grid is fed at the bumps of the physical design manual: 50 um apart on
  each rail, each a pad of 10 um square with three points on every M9 strap
  of its rail under it (``flow/power_sources.tcl`` writes them into the
  configuration).
- The stream had read the partition's LEF by a relative path, which KLayout
  takes from the DEF's folder; missing it, the macro got an empty outline
  and the three mirrored copies were placed by the DEF point alone, a width
  or a height off. The stream now names the partition's LEF and GDS by
  absolute path. LVS on the restreamed layout:

  ::

    PASS-equivalent: lvs 7 of 8 items passed (the one left is the stale pending row)
    note: traced to their pins, and not checked inside: sbp_part

- The scan ports sit at the north edge beside the spine, not in the edge
  channels, so they keep their top buffers and the hold repair pads them.
  Only the sample ports at the west and east edges (264) lose theirs.
- The sample ports still read as unbuffered at the top, since the sign-off
  sees the partition as an abstract: a pending row with a 'tool:' reason,
  and the own check ``scripts/port_buffers.tcl`` stands in. On run 16 it
  read

  ::

    ports: 415 switching, 121 buffered at the top, 294 buffered inside the partition behind its pin
    PASS port_buffers

  and on the partition's database before its port buffers it failed on all
  294.
- IR drop, fed at the bumps: VDD 2.95% (18.6 mV at ``u_part3``), VSS 3.35%
  (21.1 mV at ``u_part0``), against the top's 2% share. With one point a
  bump it had read 4.1% and 4.3%, so the drop is mostly the spreading from
  the bump into the M9 straps. Not answered in this pass; the grid's M8 and
  M9 straps or the bump's size would have to change, which rebuilds the top
  from its power grid.
- The six slew misses are configuration nets from one INVx2 to the four
  partitions; the flow's repair at global route saw them under the limit.
  Not answered in this pass.

Run 17: the second routed top
-----------------------------

The netlist of the frozen RTL (97bd219), with the scan ports keeping their
top buffers:

::

  cts: 264 port buffers before partition pins taken out
  cts: 14 clock gates moved beside their subtree's root
  setup wns 1.4 tns 0.0        (after the tree)
  setup wns -1.5 tns -1.8      (global route)
  hold wns 10.1 tns 0.0        (global route)
  Total          2401186        235897            9.82%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.
  eco: 23 swaps in all
  setup wns 15.0 tns 0.0
  hold wns 2.4 tns 0.0
  clock core_clk corner ss flops 3791 memory_pins 0 flop_mean 426.0 flop_min 382.2 flop_max 472.4 skew 90.2

The whole sign-off of the top (``signoff run signoff/sbp_top.toml -j 8
--record``):

::

  PASS  slack        36 of 36 items passed, 76 s
  PASS  grid         7 of 7 items passed, 113 s
  FAIL  clocks       8 of 10 items passed, 203 s
          fail slew/func/TT: 70.291 ps (at most 60), u_spine/u_decoder/check_q[19]$_SDFFE_PN1P_/CLK; 14 of 3791 pins over
  FAIL  crossings    1 of 3 items passed, 207 s
          fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[14] (asynchronous) to u_part2.scan_in[4] (smp2_clk), ...
          fail reset/core_rst_n: core_rst_n reaches u_part0.core_rst_n, which is no flip-flop, ...
  OPEN  electrical   10 of 13 items passed, 76 s
          fail slew/func/SS: 6 pins over; worst u_spine/u_sequencer/_378_/Y 0.3911 ns (at most 0.32), u_spine/u_config/_129_/Y 0.3729 ns (at most 0.32)
          fail port_buffers: 264 ports meet logic with no buffer or pad between: smp0_data[0], ...
  OPEN  ir           0 of 2 items passed, 430 s
          fail drop/VDD: 2.9503 % (at most 2), 18.6 mV at u_part3 (259.031, 70.873)
          fail drop/VSS: 3.3467 % (at most 2), 21.1 mV at u_part0 (82.248, 213.996)
  PASS  lvs          7 of 7 items passed, 322 s
  PASS  gatesim      22 of 22 items passed, 413 s
  PASS  mutants      2 of 2 items passed, 849 s
  PASS  drc          3 of 3 items passed, 1132 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF FAIL sbp_top (not signed off): 25 passed; failed: crossings, clocks; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC ran on 203 of the die's 1,015 windows and found no marker outside the 21
rules that stock blocks break too. Power of the workload: 389 mW, the four
partitions at the 95.2 mW of their own run. Coverage 99.5% of lines and
98.5% of branches; mutants 100% killed.

The crossings were answered in the configuration: the reset pins of the
partition take an entry of their own (inside, each reset meets only its
synchronizers, which the partition's run checks), the sample resets leave
the spine's reset entry, and the scan inputs into the partitions are static
in func. ``--only crossings`` on the same layout then read
``PASS  crossings    5 of 5 items passed``. The clock-pin slew and the six
signal nets went to run 18 (clusters of 20 sinks within 30 um, electrical
repair 30% under the limits after the tree).

The project's own checks on this layout and the sign-off's netlists and
parasitics (``scripts/own_checks.sh``):

::

  flat timing func SS setup: WNS +15.0 ps, TNS 0.0 ps, limit WNS >= 0.0 ps: PASS
  flat timing func SS hold: WNS +14.9 ps, TNS 0.0 ps, limit WNS >= 0.0 ps: PASS
  flat timing func FF hold: WNS +2.4 ps, TNS 0.0 ps, limit WNS >= 0.0 ps: PASS
  clock SS core_clk all: 28555 sinks, insertion 382.2 to 472.4 ps, skew 90.2 ps, limit insertion 600 ps, skew 100 ps: PASS
  hold buffers sbp_part: 3922 cells, 285.9 of 4771.1 um2, 5.99%, limit under 10.0%: PASS
  hold buffers sbp_top: 814 cells, 59.3 of 3330.7 um2, 1.78%, limit under 10.0%: PASS
  slvt share assembly: 26806 of 144118 cells, 18.60%, limit 28.0%: PASS
  ports: 415 switching, 151 buffered at the top, 264 buffered inside the partition behind its pin
  ir drop VSS u_part3: top 12.28 mV (1.95%), partition 6.19 mV (0.98%), sum 18.47 mV (2.93%), limit 18.90 mV (3.0%): PASS

The clock report first read 142.7 ps of skew: it took each memory's clock
pins twice, once as a register pin without the 80 ps inside the memory. The
script now takes them once, with the 80 ps, and reads 90.2 ps. The own drop
sum passes, but it models M8 and M9 with the extraction rules' resistance,
and reads the top at 1.5% to 2.0% where the sign-off reads 2.95% and 3.35%:
with the sign-off's figures the sum is 3.9% (VDD) and 4.3% (VSS), over the
3% limit. The own sum does not stand until its resistances match the kit's.

Run 18: the top's tree again
----------------------------

Clusters of 20 sinks within 30 um (from 30 within 60) and electrical repair
30% under the limits after the tree:

::

  clock core_clk corner ss flops 3791 memory_pins 0 flop_mean 418.4 flop_min 362.2 flop_max 457.1 skew 94.9
  setup wns 16.8 tns 0.0
  hold wns 8.6 tns 0.0

The sign-off of run 18 no longer found a signal net over the slew limit
(electrical failed only on the port buffer item), but the clock-pin slew
grew:

::

  fail slew/func/TT: 108.28 ps (at most 60), u_spine/u_scheduler/hist_req_addr[14]$_SDFFE_PN0P_/CLK; 9 of 3791 pins over

and the own clock report read the flat skew over its limit:

::

  clock SS core_clk u_spine: 3791 sinks, insertion 362.2 to 457.1 ps, skew 94.9 ps, limit insertion 600 ps: PASS
  clock SS core_clk all: 28555 sinks, insertion 362.2 to 465.4 ps, skew 103.2 ps, limit insertion 600 ps, skew 100 ps: FAIL

The smaller clusters are dropped again; the 30% repair margin stays (run 19).

Run 19: the tree of run 17 with the repair margin of run 18
-----------------------------------------------------------

Clusters of 30 within 60 um again, with the 30% electrical repair margin
after the tree. The flow's figures after the ECO stage (16 swaps):

::

  setup wns 11.2 tns 0.0
  hold wns 8.0 tns 0.0
  clock core_clk corner ss flops 3791 memory_pins 0 flop_mean 417.7 flop_min 373.5 flop_max 458.7 skew 85.1

The whole sign-off (``signoff run signoff/sbp_top.toml -j 8 --record``):

::

  OPEN  electrical   12 of 13 items passed, 67 s
          fail port_buffers: 264 ports meet logic with no buffer or pad between: smp0_data[0], ...
  PASS  slack        36 of 36 items passed, 67 s
  OPEN  clocks       8 of 10 items passed, 209 s
          fail slew/func/TT: 66.801 ps (at most 60), u_spine/u_decoder/check_q[24]$_SDFFE_PN1P_/CLK; 12 of 3791 pins over
  PASS  crossings    5 of 5 items passed, 218 s
  PASS  gatesim      22 of 22 items passed, 338 s
  PASS  lvs          7 of 7 items passed, 350 s
  OPEN  ir           0 of 2 items passed, 455 s
          fail drop/VDD: 2.9503 % (at most 2), 18.6 mV at u_part3 (259.031, 70.873)
          fail drop/VSS: 3.3467 % (at most 2), 21.1 mV at u_part0 (82.248, 213.996)
  PASS  routing      6 of 6 items passed, 461 s
  PASS  mutants      2 of 2 items passed, 896 s
  PASS  drc          3 of 3 items passed, 1230 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF OPEN sbp_top (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.2 ps and hold +8.0 ps at sign-off; no signal net is over its slew
limit now; the clock-pin slew at TT is 66.8 ps on 12 pins of the register
leaf of ``u_decoder``, against 70.3 ps on 14 pins in run 17. Power 389 mW,
coverage 99.5% of lines and 98.5% of branches, mutants 100%. Every open
item stands in ``signoff/pending``, so the verdict is OPEN.

The project's own checks on run 19:

::

  flat timing func SS setup: WNS +11.2 ps, TNS 0.0 ps, limit WNS >= 0.0 ps: PASS
  flat timing func FF hold: WNS +8.0 ps, TNS 0.0 ps, limit WNS >= 0.0 ps: PASS
  flat timing shift FF hold: WNS +9.4 ps, TNS 0.0 ps, limit WNS >= 0.0 ps: PASS
  clock SS core_clk all: 28555 sinks, insertion 373.5 to 468.9 ps, skew 95.4 ps, limit insertion 600 ps, skew 100 ps: PASS
  hold buffers sbp_top: 794 cells, 57.9 of 3329.7 um2, 1.74%, limit under 10.0%: PASS
  ports: 415 switching, 151 buffered at the top, 264 buffered inside the partition behind its pin

The summary lines of all own checks are in ``runs/reports/own_checks_run19.txt``.
Every own check passes; the summed IR check's pass does not stand, as run
17's section says.
