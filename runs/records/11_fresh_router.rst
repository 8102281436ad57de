Run 26: a fresh router session on the routed base
=================================================

Release 1.1's functional ECO took up 10,965 nets of the top (run 25), once
it had computed every pin's access points again to get past DRT-1231. The
cause was traced on run 25's base, in fresh sessions that read a routed
top, set the ECO stage's layers and adjustment, run an empty incremental
global route and one pass of the detailed router, and change nothing
(``runs/probes/fresh_pass.tcl``). The other probes in ``runs/probes`` read
the databases only.

=====  =======================  ==========================  ====================
probe  database                 session                     first pass
=====  =======================  ==========================  ====================
b1     ``9_eco.odb`` (filled)   as the ECO stage            185 violations at
                                                            60%, then DRT-1231
b3     ``8_route.odb``          as the ECO stage            185 at 60%, then
                                                            DRT-1231
b2     ``8_route.odb``          rule off the 103 clock      0 at 60%, then
                                nets                        DRT-1231
b4     ``8_route.odb``          ``-no_pin_access``          185 at 60%, then
                                                            DRT-1231
b5     ``8_route.odb``          both                        0 at 60%, then
                                                            DRT-1231
=====  =======================  ==========================  ====================

The spacing violations come from the clock tree's non-default rule (double
spacing, 36 nm on M1 to M3) applied to access vias that the route stage
made to the default rule. ``runs/probes/rule_gaps.py`` on ``9_eco.odb``::

    nets with a rule: 103
    M1 kit met, rule not: gap 0.0250 um: 180 shapes
    M2 kit met, rule not: gap 0.0270 um: 224 shapes
    clknet_pin_core_clk2011 CTS_NDR_0 M2 via VIA12 (159.7270 1.8360) (159.7550 1.8540)
      to VDD rail 1.8810..1.8990: gap 0.0270 um, rule 0.0360, kit 0.0180

The database writes those vias on wire paths with no rule
(``clknet_pin_core_clk2011``: VIA12 and VIA23 on paths without a rule,
VIA34 and up with ``CTS_NDR_0``). No shape is under the kit's spacing, so
the base keeps the kit's rules and the route stage was left as it is.

DRT-1231 stops every fresh pass at the same pin, also with no rule on the
clock nets and with the database's access points. ``runs/probes/pin_wires.py``
on ``8_route.odb``::

    inst SDFHx1_ASAP7_75t_L R0 167.292 255.420 pin access idx 3
    net net1024 sigtype SIGNAL rule None
    preferred access point (cell) 0.405 0.117 M1
    pin shapes (cell) [('M2', '0.284', '0.108', '0.436', '0.126'), ('M1', '0.396', '0.106', '0.414', '0.164'), ...]
      wire M2 166.716 255.528 167.580 255.546
      wire via VIA23 167.575 255.523 167.603 255.551
    gcell x lines near [... '167.010', '167.580', '168.150', ...]

The M2 segment ends on the pin at x = 167.580, the edge of global-routing
cell 294, which is an edge of the first pass's workers (7 cells, no
offset). The pin's access points lie east of it, so the western worker
finds the pin through the segment and no access point inside its box.
``runs/probes/pin_access.tcl``: a fresh ``pin_access`` gives the pin the
database's preferred point (0.405, 0.117, M1), and every signal pin keeps
one (76,796).

What the sessions hold (``runs/probes/session_items.py``)::

    7_cts.odb  | min/max routing layer 2 7 | block NDRs 40 | nets with NDR 103 | obstructions 0 blockages 0 | track grids 10 block vias 29 tech vias 9 | insts 27643 fill 0 | routed nets 0 | pins with preferred access point 0
    8_route.odb| min/max routing layer 2 7 | block NDRs 40 | nets with NDR 103 | obstructions 0 blockages 0 | track grids 10 block vias 29 tech vias 9 | insts 27836 fill 0 | routed nets 21944 | pins with preferred access point 76796
    9_eco.odb  | min/max routing layer 2 7 | block NDRs 40 | nets with NDR 103 | obstructions 0 blockages 0 | track grids 10 block vias 29 tech vias 9 | insts 330915 fill 303079 | routed nets 21944 | pins with preferred access point 76796

Two stages were tried on run 25's base, in a scratch build with the
committed script of each attempt.

- Every net outside the stage's list held as special wiring for the route,
  its own wire detached and attached again afterwards. With the wires left
  attached the router's write-back removed them (``net1024`` had no wire
  after it), and with the route stage's catalog of access points in place
  the session crashed after the route in ``dbITerm::setAccessPoint``, so
  the stage clears the catalog. The route then ended with no violation by
  the router's count, 529 base nets changed and only the flag's clock leaf
  among the clock nets, but the sign-off's routing check found 86
  violations between new wires and held ones (corner spacing on M2 to M4,
  end-of-line rules on M4, and two shorts on M2, ``net2319`` against
  ``u_spine/u_packer/_0008_`` and a hold buffer's net). Dropped.
- With no neighbour list at all (held nets as above), the route stalled at
  5 shorts between new nets and held neighbours over 17 passes and was
  stopped.
- The stage as committed: the rule off every net that keeps its wires,
  the catalog cleared, and the six nets that end a wire on a pin at a
  first-pass worker edge routed again.

=====================================  ==============  ==================
figure, run 25's base                  release 1.1     stage as committed
=====================================  ==============  ==================
nets in the stage's list               770             699 (132 + 562 +
                                                       0 + 5)
router passes, violations              see run 25      1,447, 98, 29, 1,
                                                       1, 0
base nets with changed wires           10,827          586
of them outside the stage's list       (no list)       14
new nets                               46              46
clock nets with changed wires          331             3 (the flag's leaf
                                                       and two edge nets)
=====================================  ==============  ==================

The sign-off's frozen, routing and clocks checks were run on the result
after ``flow/eco.tcl``'s swaps (one swap), and its clocks check on the base
alone (``9_eco.odb`` as the final layout):

=====================================  ==============  ==================
sign-off figure                        release 1.1     stage as committed
=====================================  ==============  ==================
frozen, routing, clocks                PASS            PASS
``nets_rerouted``                      10,965          734
cells added, removed, moved, resized   46, 0, 0, 1     46, 0, 0, 1
clock-pin slew at TT, the base 43.8    45.7 ps         43.8 ps (+0.006)
clock skew                             63.5 ps         62.8 ps
=====================================  ==============  ==================

So run 25's base already had 43.8 ps of clock-pin slew at TT, against run
22's 34.3 ps, and release 1.1's route added 1.9 ps to it. The base differs
from run 22's top because the tree stage's mirroring moved to a session of
its own in release 1.1. The stage's own count (``flow/wire_changes.py``,
586 base nets and 46 new ones) compares wire paths, vias and the number of
the router's patches, and is lower than the sign-off's 734, whose way of
counting is its own.

A last probe took the rule off the clock nets and the wires off the six
edge nets, with no other edit, on ``9_eco.odb``: the first pass ended
with 63 violations and the second with none, and the route stopped on
nothing.

Left open: the stage's list and the sign-off's count are not the same
measure, and the probe does not name the nets of the 63 violations.
