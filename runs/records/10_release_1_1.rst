Release 1.1: runs 24 and 25
===========================

Release 1.1 is release 1.0's design with one functional ECO on the routed
top: header bit 10 of the report becomes ``FULL_SCALE`` (interface manual,
Full-scale flag). No database is kept in the repository, so the release
build lays out release 1.0's design again (the base), from release 1.0's
RTL rebuilt by reversing ``eco/full_scale.patch`` on a copy of ``rtl/``,
and applies the ECO to that base's routed top. The base's layouts are new
files: they equal run 22's only as far as the flow repeats, and their
figures are compared with run 22's below.

Run 24: the ECO on run 22's top
-------------------------------

``flow/sbp_top/full_scale.tcl`` was first run in a scratch folder on run
22's final top, which holds release 1.0's RTL, with the sign-off's frozen,
equivalence and timing checks on the result. What those runs showed:

- The nearest chain link to the flag ran between two skid data flops on a
  gated leaf, which arrives after the flag's ungated leaf: the shift path
  missed hold by 27.3 ps. The flag now joins a link between flops of its
  own leaf (``rpt_valid_q`` to ``skid_valid_q``).
- Hold at the patch's ends (the flag's D, bit 10 of the output and skid
  registers) was 5.1 ps short of the 10 ps margin on the base's wires and
  the new nets unwired; five BUFx2 cells ahead of those pins mended it.
  ``repair_timing`` was tried first with the base's cells held, and stopped
  (RSZ-3009), since the ends' own registers were held too.
- A fresh router session reads 303 spacing violations (87 on M1, 216 on
  M2) on the untouched base, at clock wires next to the rails, which the
  route stage had ended without. With the fill lifted for the route, the
  ECO's first iteration found the same 619 violations as with the fill in
  place. The router takes them in hand once it may rip up routed nets (from
  its fourth iteration) and ended with none (619, 383, 352, 18, 2, 2, 0).
- A net and a cell of the patch shared a name (``full_scale_clear``), and
  the sign-off's Yosys read of the netlist stopped; the patch's nets now end
  in ``_net``.
- The frozen check does not count removed fill, and failed on the
  ``FILLER_*`` exception as a name that matches no change.

On the result, with the nets renamed in a scratch copy: ``frozen`` passed
(46 cells added, 0 removed, 0 moved, 6 resized, 357 nets rerouted),
``equiv`` proved all 3,792 registers and 67 outputs against the changed
RTL's synthesis, and ``rtl``, ``slack`` (+18.6 ps setup, +6.0 ps hold),
``clocks``, ``structure`` and ``electrical`` passed.

Run 25: the release build
-------------------------

============================  =========  =========  ==================================================
step                          commit     wall time  result
============================  =========  =========  ==================================================
fresh clone, empty build      3cb851a    34 min     ``make part-final part-views``: the partition to
folder                                              GDS and its views
``make -j 2 signoff`` (1)     53b7faf    55 min     the base of the top to ``9_eco.odb``, the changed
                                                    RTL's synthesis, ``SIGNOFF PASS sbp_part`` (28
                                                    checks); the ECO stage stopped in detailed route
                                                    on DRT-1231
``make -j 2 signoff`` (2)     87e4013    16 min     stopped again on DRT-1231; the retry did not find
                                                    the pin's name in the unflushed log
``make -j 2 signoff`` (3)     f7cefcb    36 min     the retry ran, and the second detailed route in
                                                    the session stalled at 1,094 violations
``make -j 2 signoff`` (4)     34ec79f    71 min     exit 0: the ECO stage, the second
                                                    threshold-voltage ECO, stream, views and hand-off
                                                    folder; ``SIGNOFF PASS sbp_part`` (28 checks),
                                                    ``SIGNOFF PASS sbp_top`` (30 checks), own checks
                                                    12 of 12
``make release-check``        34ec79f    22.5 min   ``SIGNOFF PASS sbp_part`` (29 checks),
                                                    ``SIGNOFF PASS sbp_top`` (31 checks), both
                                                    with ``--release``, the record check among
                                                    them
``make clock-reports``        34ec79f    10.9 min   exit 0: all six mode and corner pairs pass
``make views``                34ec79f    1.8 min    exit 0, every stage up to date, the hand-off
                                                    folder written again
``make images``               34ec79f    0.5 min    exit 0: the four pictures in ``runs/``
``make release-check``        5fe1e04    22 min     with the row ``full_scale_mutants`` in
again                                               ``signoff/pending``: ``SIGNOFF PASS`` at both
                                                    levels (29, 31 checks), into
                                                    ``build/release_pending``
============================  =========  =========  ==================================================

The clone was pulled between the steps, and each ``make`` redid only the
stages whose inputs had changed. The partition's stages were up to date in
every step after the first, and its sign-off ran again in each.

The DRT-1231 pin was the D pin of a lane buffer flop of the packer
(``g_entry[1].entry_q[56]``), 25 um from the nearest new cell, so the
rerouted nets of the patch's neighbours (638 nets of the cells within
1.5 um of a new cell) did not reach it. In the fourth step the stage
computes the access points of every pin before the incremental global
route, as the route stage does; the detailed route then ran without
DRT-1231, from 6,754 violations after its first iteration (the new access
points moved pins' ends under many of the base's wires) to none after its
fifth (6,754, 404, 15, 0).

The ECO
-------

======================================  ==========================  ==========================
figure (flow's reports, SS and FF)      base (``9_eco.odb``)        after the ECO (``final``)
======================================  ==========================  ==========================
setup WNS at SS                         +21.8 ps                    +22.7 ps
hold WNS at FF                          +6.2 ps                     +6.1 ps
cells, cell area                        21,331, 3,338.4 um2         21,377, 3,342.9 um2
flops on ``core_clk``                   3,791                       3,792
``core_clk`` sinks at SS                401.2 to 467.6 ps (66.4)    400.2 to 467.4 ps (67.2)
``core_clk`` sinks at FF                271.4 to 319.9 ps (48.5)    271.1 to 319.6 ps (48.5)
======================================  ==========================  ==========================

The patch is 41 cells (40 gates and the ``SDFHx1`` flag register) and five
BUFx2 hold buffers. 173 fill cells gave way, and their names are in the
stage's summary. The flag hangs on ``clknet_leaf_2_core_clk_regs`` with
``rpt_valid_q`` and joins the spine chain between ``rpt_valid_q`` and
``skid_valid_q``. The stage took up the wires of 770 nets (132 of the
patch and 638 of its neighbours; its summary reads 771, since one net of
the patch was entered twice, under its name and under its object, which
the stage no longer does), and the threshold-voltage ECO that
follows swapped one cell.

The sign-off's frozen check on the final top against ``9_eco.odb``:

================  ======  ============================================
figure            value   note
================  ======  ============================================
cells added       46      the patch's 41 cells and five hold buffers
cells removed     0       removed fill is not counted
cells moved       0
cells resized     1       the second threshold-voltage ECO's one swap
nets rerouted     10,965  of the top's 21,999 nets
================  ======  ============================================

Every kept item passed (ports, placement, pins, pin order, outline, clock
tree), with the flag as the clock tree's one new sink. ``equiv`` proved the
final netlist against the changed RTL's synthesis and ``rtl`` against the
changed RTL, and the gate-level bench passed all twelve runs on both
netlists. The full-scale bench runs thus ran on the ECO's netlist too.

The base and release 1.1 against run 22
---------------------------------------

=================================  ================  ================  ================
figure                             run 22            base, run 25      release 1.1
=================================  ================  ================  ================
partition setup, hold (sign-off)   +5.453, +6.372    the same          the same
top setup, hold (flow's reports)   +18.6, +6.0       +21.8, +6.2       +22.7, +6.1
top setup, hold (sign-off)         +18.6, +6.0       not signed off    +22.7, +6.1
flat setup SS, hold FF func        +18.6, +8.0       not run           +20.0, +8.0
flat hold FF shift, setup SS       +8.2, +662.5      not run           +8.2, +662.4
flat skew at SS, latest sink       78.1, 467.8 ps    not run           78.0, 467.4 ps
top clock-pin slew at TT           34.3 ps           not run           45.7 ps
top IR drop VDD, VSS               1.38, 1.39%       not run           1.38, 1.39%
top cells, cell area               21,332, 3,338.5   21,331, 3,338.4   21,377, 3,342.9
power at SS                        389.3 mW          not run           389.3 mW
early spine leaves delayed         28                28                28
=================================  ================  ================  ================

The partition's layout gave run 22's sign-off figures to the last digit,
although its tree stage mirrored 9,258 cells where run 22 mirrored 9,257
(``runs/records/09_repeatability.rst`` compares it with a second build).
The top's base differs from run 22's by its tree stage (the renamed
split-leaf net and the mirroring in a session of its own) and everything
after it; it came within 3.2 ps of run 22 in setup and 0.2 ps in hold.

Other checks
------------

- No log of the release build folder holds STA-1650: the top's stages,
  its views, the hand-off's flat constraints and parasitics, the sign-off
  and the own checks all find every net of the flow's parasitics.
- The scan shift check traced chain 22 at 949 flops, inverted at
  ``scan_out[22]`` (948 and true in run 22), and passed 64 bits through
  all 24 chains in 1,606 cycles.
- The sign-off's mutant draw at the top held no mutant of the new lines;
  ``scripts/full_scale_mutants.sh`` (69 mutants of them, run apart on the
  RTL) catches 68, and its survivor is listed in the README.
- The sign-off's summaries are in ``runs/reports/signoff_run25.txt``, the
  own checks' in ``runs/reports/own_checks_run25.txt``, those of
  ``--release`` in ``runs/reports/release_check_run25.txt`` and the clock
  reports' in ``runs/reports/clock_instances_run25.txt``.
  ``runs/signoff.csv`` is the one that run 25 recorded.
- Not run on release 1.1: the ``--seed`` review draws of DRC and mutants,
  and a build on another machine.
