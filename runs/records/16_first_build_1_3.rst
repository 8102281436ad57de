First whole build of release 1.3's flow: run 31
================================================

Run 31 was ``make -j 2 signoff`` of commit 678dc69 in the clone of run 28,
whose databases up to ``7_cts.odb`` were kept, at 8 threads (19:31 to
21:03, on a machine shared with other work). Its own checks and scripts
came from 321763c, which changed no stage input. It was the first build
with the two-session route and the first whole sign-off of the frozen top
(``signoff/sbp_top_base.toml``).

The new route changed the partition's layout, so its views changed and the
top was laid out again from its floorplan, with 84 early spine leaves
delayed by the tree stage where run 27 delayed 28. Content checksums
against run 27's (``runs/checksums_run27.txt``):

==============================  ==========  ==========
file                            run 27      run 31
==============================  ==========  ==========
``sbp_part/final.def``          8aa14c8c    3b809b73
``sbp_part/final.gds``          37e3e05d    f6ca56cc
``sbp_part/final.spef``         302ce75b    95572d69
``sbp_top/9_eco.def`` (base)    aaca39d6    8056e5e0
``sbp_top/9_eco.spef``          78544605    2484d83d
==============================  ==========  ==========

The differences follow from the removed cause, not from the move (run 28):
the partition's detailed route now runs in its own session.

Results
-------

``SIGNOFF PASS sbp_part`` (28 checks): setup +3.4 ps, hold +8.0 ps, power
95.2 mW (run 27: +5.5 ps, +6.4 ps, 95.2 mW).

``sbp_top_base`` passed 28 checks, release 1.0's bench, gatesim, coverage
and mutants among them, and failed ``slack``::

    hold/func/FF -0.002691 ns (at least 0), cmd_data[30] to u_spine/u_decoder/input_word_q[30]$_DFFE_PP_/D; 14 of 7978 endpoints miss, by 0.02097 ns in all

The flow's own figures show where the margin went: hold read +10.0 ps on
the global route's estimate (the route stage's margin was 10 ps), -0.4 ps
after the detailed route and extraction, and +0.6 ps after the timing ECO's
78 threshold-voltage swaps, which ran out of cells to swap on these paths
(run 27's base: +10.0, +2.2 and +6.2 ps). Setup was +12.6 ps.

The full-scale ECO stage stopped after its route, which was clean::

    Error: full_scale.tcl, 185 full scale: clock net clknet_3_2_0_u_spine\/u_packer\/g_lane_buffer\[0\].g_entry\[14\].entry_gclk changed, where only clknet_leaf_2_core_clk_regs may

That clock net is outside the stage's list; its buffer lies within 1.5 um
of a patch cell, and the router took it up beside the patch (541 base nets
and 45 new ones changed, 10 outside the list). The readout ECO, the
delivered top's sign-off and the own checks did not run.

The top's route was repeated in full from the same ``7_cts.odb`` in a
second clone beside the build, with the same database as result (record
13).

Fixes that followed
-------------------

- The top's hold repair on the global route aims 20 ps high
  (``route_hold_margin`` in ``flow/sbp_top/backend.tcl``), to cover the
  10.4 ps that the decoder's input paths lose to the extraction and the
  3.3 ps by which the sign-off read them below the flow.
- The functional ECO stages accept a changed clock net of a cell within
  1.5 um of a new cell and name each changed clock net with its reason;
  any other clock change still stops them.
