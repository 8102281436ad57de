Release 1.2: run 27
===================

Release 1.2 is release 1.1's design with the functional ECO's route held
to the stage's own nets, the flag's last mutant proven, and the release
built by one ``make signoff`` of its own commit. It changes no function,
RTL or target.

The build
---------

Commit 6b35853 was cloned afresh into a new folder, with ``build/``
a link to an empty folder, and ``make -j 2 signoff`` ran once, from 13:41:56
to 15:43:30 (2 h 02 min), with no pull and no step by hand. The machine
has 15 CPUs (AMD EPYC) and 47 GiB of memory, and every OpenROAD session ran
with 8 threads. Run 25's build folder was still on this machine, so it is
taken to be run 25's machine, and no second machine is claimed.

=====================================  ===================================
verdict                                run 27
=====================================  ===================================
``sbp_part``                           SIGNOFF PASS, 28 checks
``sbp_top``                            SIGNOFF PASS, 30 checks, frozen and
                                       goals among them
own checks                             12 of 12
``make release-check``                 SIGNOFF PASS at both levels (29 and
                                       31 checks), 15:41 to 16:03, started
                                       as the own checks of ``make
                                       signoff`` were ending
``make views``                         pass, 16:03:47 to 16:05:29
``make clock-reports``                 6 of 6 pass, to 16:13; core domain
                                       skew 78.3 / 67.9 / 68.3 ps at SS,
                                       TT, FF
``make images``                        pass, 16:15:02 to 16:15:31; the
                                       placement pictures and the
                                       partition's are run 25's bytes
mutants, ``--seed 2``, partition       29 of 30, 19 of 20, the two
                                       survivors of release 1.0
mutants, ``--seed 2``, top             29 of 30, 18 of 20, the three FIFO
                                       survivors of release 1.0
DRC review draws                       ``--only drc --seed N``, each with its
                                       own ``--out``: partition seeds 2 and
                                       3 pass on 42 of 208 windows each
                                       (525 s, 456 s), top seed 2 passes on
                                       203 of 1,015 (988 s)
=====================================  ===================================

Flat timing of the assembly (own checks, both netlists with their
parasitics):

============  ===========  ==========
mode, corner  setup WNS    hold WNS
============  ===========  ==========
func, SS      +20.0 ps     +15.4 ps
func, FF                   +8.0 ps
shift, SS     +665.1 ps    +34.4 ps
shift, FF                  +8.2 ps
============  ===========  ==========

The core clock's flat skew at SS is 78.3 ps (389.4 ps to 467.7 ps).

The functional ECO
------------------

The stage's list held 700 nets: 132 of the patch, 562 signal nets of the
cells within 1.5 um of a new cell, none with new guides, and six that end
a wire on a pin at a first-pass worker edge (two of them clock nets,
``clknet_0`` of the packer's ``output_gclk`` and ``clknet_3_3_0`` of entry
10's gate). The router's passes ended with no violation.

=========================================  ==============  =============
figure                                     run 25 (1.1)    run 27 (1.2)
=========================================  ==============  =============
cells added, removed, moved, resized       46, 0, 0, 1     46, 0, 0, 4
``nets_rerouted`` (sign-off), goal 985     10,965          732
base nets with changed wires (stage)       10,827          584
of them outside the stage's list           (no list)       15
new nets                                   46              46
clock nets with changed wires (stage)      331             3: the flag's
                                                           leaf and the
                                                           two edge nets
clock-pin slew at TT, base                 43.8 ps         44.8 ps
clock-pin slew at TT, final                45.7 ps         44.8 ps
=========================================  ==============  =============

The stage's own count compares wire paths, vias and the number of the
router's patches; the sign-off's count is its own. The 15 nets outside the
list were taken up by the router beside the patch (``net2319``, twelve
nets of the packer and two of the sequencer).

Against run 25
--------------

Run 25 kept no checksums in the repository. Its build folder was still on
this machine, so its files were hashed with ``scripts/layout_checksums.py``
for this comparison, which therefore covers content as well as figures.

- The partition is run 25's: the final DEF, GDS and SPEF checksums are
  equal, the netlist, LEF and Liberty views are the same bytes, and the
  sign-off's figures are the same to the last digit (setup +5.453 ps, hold
  +6.372 ps, clock-pin slew 56.6 ps).
- The top's base is run 25's up to the tree (``2_floorplan.odb`` to
  ``7_cts.odb`` are the same bytes). The route stage then diverged in the
  detailed router's first pass (714 violations in run 25, 720 here), at
  the same thread count, so ``8_route.odb`` and every later file differ.
  The base's flow figures are the same (setup +21.8 ps, hold +6.2 ps, 21,331
  cells, 3,338.4 um2); its TT clock-pin slew is 44.8 ps, against 43.8 ps.
- The final top: setup +21.8 ps against +22.7 ps, hold +6.2 ps against
  +6.1 ps, the same cell area (3,342.9 um2) and power (389.3 mW), IR drop
  1.39% on the worse rail, and the figures of the ECO above.

The route stage's divergence is a second place, after the tree stage's
mirroring of release 1.1, where the flow does not repeat from one build to
the next; its cause inside the router was not looked for.

Checksums
---------

Content checksums of run 27 (``scripts/layout_checksums.py``: a GDS without
its header times, a SPEF without its date line, a DEF as it is), for a
later build to be held to::

    8aa14c8cd329185af41ddddd765dad3f3ce0ef44b0add2d49a87af0f6872b8f9  build/flow/sbp_part/final.def
    37e3e05d5c5c094244462bee7446139ea4422cc4ff682d7b467b83cfe0b9f61e  build/flow/sbp_part/final.gds
    302ce75b8e12679c8fd6bf24c00d3fa58f328774305180841d4cef7036010d31  build/flow/sbp_part/final.spef
    aaca39d68d4600fc1a9d2e1056f90e193ac22cab8d428d0846e845c4b8f06b9a  build/flow/sbp_top/9_eco.def
    7854460556ab54345296c4f06df0578886284b5b34960286e01d791c47875838  build/flow/sbp_top/9_eco.spef
    b41cb73561fdb693521f3cd6d1a1649779f8cb8c2c448a9375cbd240eed3b152  build/flow/sbp_top/final.def
    04ddee0419dae2caddee14e63c4c7ff504114bf6998c160247f68188ee1607ee  build/flow/sbp_top/final.gds
    e4aa6e938ce46b1ea1ee63b7a4d1287d3b36b47e5e1e9e67913e83f73eb42e6a  build/flow/sbp_top/final.spef

The same lines are in ``runs/checksums_run27.txt``, written in the release
clone by ``python3 scripts/layout_checksums.py`` with those eight paths;
``sha256sum -c`` does not apply to the GDS and SPEF lines, so a later
build is compared by running the script again on its own files.
