Metal-only ECO on the release 1.2 bases
=======================================

Rev A1 and rev B1 were built by ``make reva1`` and ``make revb1`` at commit ``21c7dea`` from copies
of the release 1.2 routed bases in build/flow and build/revb (rev A with 285,208 components, and
rev B built from it by its ECO), on 4 threads. Both bases were clean before the change: their
router and antenna reports are empty. The first run on this base (runs/metal_eco_trial.rst,
section First run on the release 1.2 base) had left 14 router markers and a set path 0.039 ns
short at the slow corner.

Causes and fixes
----------------

- Cut shorts at branch anchors. Eleven of the 14 markers were Via1 cut shorts on tap nets that
  keep their held wiring and take a branch. The router lands the branch on the anchor pin with a
  via at exactly the point where the held wiring already has one, and the two equal cuts read as
  a short. The splice now drops a branch's via that the held wiring already holds at the same
  point.
- Port buffers as anchors. On main's base a branch via on a port buffer's input came within
  Metal1 spacing of the next buffer's output (``ts_sum[25]``, the third kind of marker). The port
  buffers stand side by side along the north edge, so a branch now anchors on another pin of its
  net where there is one.
- Metal1 bridges. Where the router lands one track away from the held via and bridges to it on
  Metal1, the bridge met a rail or a neighbouring branch in rev B1 (two markers). Such a via and
  bridge give way to a Metal2 jog onto the held via.
- Set path. The tap of ``u_drain.ts_sum[12]`` was the copy behind a hold cell (0.96 ns), chosen
  because the Q net holds Metal4. Taps now come behind the fewest hold cells and buffers, and a
  net with held layers is tapped by a branch rather than through a hold cell. The repeaters were
  chosen one greedy step at a time (13). They are now the shortest chain of free buffers within
  480 um of each other that takes the fewest (12). No spare buffer was needed at a tap.
- Antenna of rev B1. The copy that failed in the trial (a hold cell's output rerouted whole to a
  NAND4 240 um away) is no longer a tap, since every tap now comes before its hold cells. The
  antenna checks of the finish stage and of sign-off decide, and no distance term was added.

Results
-------

Flow timer figures are from ``build/LEVEL/9_final.log``.

=========================================== =============== =============== ===============
                                            first run, A1   A1              B1
=========================================== =============== =============== ===============
spares used                                 68              67              67
repeaters                                   13              12              12
nets touched                                282             279             279
of them keeping their wiring, with a branch 33              80              119
router markers after the finish             14              0               1
antenna violations (flow check)             0               0               0
set path setup, func slow                   -0.039 ns       +0.317 ns       +0.628 ns
set path hold, func fast                    +1.707 ns       +1.689 ns       +1.686 ns
tower-sum outputs setup, func slow          not read        +2.961 ns       +2.067 ns
tower-sum outputs hold, func fast           not read        +0.219 ns       +0.201 ns
worst setup of the layout, func slow        not read        +0.051 ns       +0.100 ns
=========================================== =============== =============== ===============

The spares are 35 NAND4 (32 for the towers, the clear, the STATUS read and the DECODE term), 10
NOR4, 3 NAND2, 12 buffers, 4 inverters, an AOI21, a MUX2 and the FULL_SCALE flop. The worst setup
of each layout equals its base's, so the change costs the rest of the design nothing that the
flow timer sees.

Sign-off
--------

Each level ran ``signoff run signoff/splitter_LEVEL.toml --only
frozen,equiv,routing,antenna,slack,electrical`` with its own ``--out``
(build/signoff/reva1_part and revb1_part), A1 with ``-j 4`` and B1 with ``-j 3``.

=========================== =================================== ===================================
check                       A1                                  B1
=========================== =================================== ===================================
frozen                      pass, 12 of 12                      pass, 12 of 12
equiv                       pass, 6 of 6                        pass, 6 of 6
routing                     pass, 6 of 6, 0 violations          fail, 5 of 6, 1 Metal2 spacing
antenna                     pass, 0 nets                        pass, 0 nets
slack                       pass, setup +0.158, hold +0.138     pass, setup +0.086, hold +0.138
electrical                  pass, 19 of 19                      pass, 19 of 19
verdict                     SIGNOFF PARTIAL                     SIGNOFF FAIL (routing)
=========================== =================================== ===================================

In both levels [frozen] counts 0 cells added, removed, resized and moved, no change to the base
layers, clock tree, ports, pins, pin order or outline, and none on Via3, Metal4, Via4, Metal5,
TopVia1 or TopMetal1. It counts 285 nets rerouted in A1 and 282 in B1, the new ones and the
branch nets included.

We timed the set path and the tower-sum ports by hand on sign-off's own layout and parasitics
(``layout/final.odb`` and ``parasitics/CORNER.spef`` of each run) with the mode's SDC, in one
session a corner, with the same Liberty files as sign-off. The set path starts at
``u_drain.ts_sum[12]`` in both levels. The port figures cover every ``ts_*`` output against the
output budget of the level (3.5 ns in A1, 4.35 ns in B1), with the detect's load on the taps.

============================== ============ ============ ============ ============ ============ ============
figure (func mode)             A1 slow      A1 typical   A1 fast      B1 slow      B1 typical   B1 fast
============================== ============ ============ ============ ============ ============ ============
set path setup                 +0.391 ns    +3.690 ns    +5.516 ns    +0.664 ns    +3.828 ns    +5.576 ns
set path hold                  +4.938 ns    +2.898 ns    +1.780 ns    +4.948 ns    +2.900 ns    +1.779 ns
``ts_*`` outputs setup         +3.359 ns    +4.020 ns    +4.353 ns    +2.415 ns    +3.109 ns    +3.481 ns
``ts_*`` outputs hold          +0.958 ns    +0.543 ns    +0.322 ns    +0.940 ns    +0.536 ns    +0.303 ns
============================== ============ ============ ============ ============ ============ ============

What stays open
---------------

- Rev B1 keeps one router marker, a Metal2 spacing on ``_015641_`` itself at (174.7, 387.5) um
  (fixed later with B1's open branch, see ``runs/release_1_2.rst``, section Rev B1's two faults),
  which sign-off's routing check finds as well (its only failure in B1).
  The new Metal2 jog meets the held Via2 enclosure below it and leaves a notch. The finish stage
  stops on it, as it must, so the GDS of B1 was merged by hand with the make rule's command for
  sign-off.
- About 350 (A1) and 510 (B1) markers remain in each routing session, most of them between a
  branch net's held shapes and the pins that the session leaves off it. The router spends its
  passes on them, which is why it cannot clear the few real ones near the anchors.
- The bases must be copied into build/flow and build/revb and make run with ``-o`` on their DEF
  (``make reva1 -o build/flow/splitter_final.def``), or make rebuilds the base first.
- The tower-sum port slacks of the two bases were not timed the same way, so the cost of the
  detect's load on the taps is not given as a difference. The flow timer reads the worst setup
  of both layouts equal to their bases'.
- Not run: the ECO bench on the routed netlists, DRC and LVS of the merged GDS, the extra rules,
  and the rtl check.
