Readout-restart ECO on release 1.2's top: run 30
================================================

The stage ``flow/sbp_top/readout_restart.tcl`` was developed on copies of
run 27's routed top (its ``final.odb`` and extraction as ``10_eco``) and
base (``9_eco.odb``) in a scratch folder, at 4 threads, and judged with the
sign-off's ``equiv``, ``frozen``, ``routing``, ``slack``, ``electrical``,
``clocks`` and ``goals`` checks on a scratch copy of
``signoff/sbp_top.toml``, against the synthesis of the patched RTL.

Patch form
----------

The first gate-level form, taken from the RTL by hand, was not exact. It
set ``column_q[0]`` to 1 at ``readout_enter`` with the core reset active,
which a reset at a group boundary in ACQUIRE reaches, and it ignored the
one-hot state bits' case with ``readout_enter`` and ``readout`` both high.
The form that the stage builds covers both: the restart is
``readout_enter`` and ``credit_ok``, it is ORed into ``group_issue`` ahead
of the kept INVx5 that drives it, ``column_q`` is kept only with the reset
released, in READOUT and with no restart, bit 0 is set at a restart out of
reset, and ``group_column_q``'s ten next-state cells take reset-and-no-
restart on their reset pin.

A first build of the patch replaced the ``group_issue`` inverter by a
NAND2x2 and read ``group_boundary``, 60 um away. Its estimate before the
route was 161.6 ps of setup slack at the patch's ends, and on the extracted
wires ``flow/eco.tcl`` read::

    setup -119.3 ps (TNS -1153.9 ps) at column_q[0]
    group_boundary's INVx1 114 ps at 230 ps of slew, the NAND2x2 116 ps

The stage now keeps the inverter with an AND2 ahead of it, leaves
``group_boundary`` out (``readout_enter`` implies it), places the cells
nearest the registers first, and times the patch's ends again on its own
extraction.

Result
------

==============================================  ==================  ==================
figure                                          release 1.2 (run    with the readout
                                                27's sign-off)      ECO (run 30)
==============================================  ==================  ==================
cells added, removed, resized, moved            46, 0, 4, 0         52, 0, 18, 0
``nets_rerouted``                               732                 823
setup, hold (sign-off)                          +21.8, +6.2 ps      +21.4, +6.2 ps
TT clock-pin slew                               44.8 ps             44.8 ps
router violations by pass                                           290, 3, 1, 0
base nets with changed wires (outside list)                         86 (0)
clock nets changed                                                  ``clknet_0`` of
                                                                    ``output_gclk``, an
                                                                    edge net
==============================================  ==================  ==================

``equiv`` compared 3,792 registers' next states and 67 outputs and passed.
``frozen`` passed with only the flag register in ``except``; a run with the
six new gates listed failed on names that match no change. A rerun of the
final script wrote the same ``11_readout.odb`` byte for byte, and a run of
the factored ``full_scale.tcl`` on run 27's base wrote run 27's
``10_full_scale.odb`` byte for byte. Two bad inputs stop the stage with its
message: a ``group_issue`` driver that is not an inverter, and a cut reset
pin on a ``group_column_q`` next-state cell.

Not run on this layout: every other check of the sign-off (among them
``drc``, ``lvs``, ``rtl``, ``bench`` and ``gatesim``), the stream and the
views. The verdict line read ``SIGNOFF FAIL`` only for two goal items whose
figures come from checks that were left out.
