Spare cells in the base
=======================

Run ``spares_base`` lays out the release 1.1 netlist with the spare-cell stage of commit
``a3a3a3c`` (``flow/spares.tcl``, after global placement) to the final database, on 4 threads.
The reference is the same flow without that stage, run to global routing in a folder of its own.
Its figures equal run ``release_1_1`` at every stage it reached, since the netlist and the
scripts are the same.

Groups
------

A group holds the flop, 14 gates and 5 ties, 20 cells and 237.7 um2. The specification's list
of kinds names 15 spares, not the 16 that it counts, so a group has 20 cells and not 21. The 36
tied pins and the area of about 23,800 um2 agree with the list. The buffer is ``sg13g2_buf_4``. A segment of 500 um of
Metal3 with the next buffer's input loads it with about 0.1 pF, where the slow corner gives it
0.3 ns and a slew of 0.17 ns. The drive 2 gives 0.43 ns and 0.33 ns, and the drive 8 saves about
0.1 ns a segment but would take 100 groups to the 1.5% limit.

=================== ======= =========================================================
area                groups  placed at
=================== ======= =========================================================
lane band           41      10 of its line, sequencer 2, lane fronts 4, queues 0 to 3, 21 by cell count
bank channel        29      10 of its line, sequencer 2, queues 4 to 7, 1 drain, 12 by cell count
east zone           22      19 drain, the two lines' east ends, 1 between them
west zone           8       4 at the AXI core registers (clk), 2 among the axi_aclk registers, the two lines' west ends
total               100     2,000 cells, 23,769 um2
=================== ======= =========================================================

The lane band holds 60% of the cells and the channel 38%, and their groups split 41 to 29. The
line groups stand 420 to 442 um apart in both bands, from x = 104 um in the west zone to
x = 4,829 um in the east zone, and counting every group in a band the widest gap is 309 um in
the lane band and 375 um in the channel. The change's crossing runs from the drain groups
(y = 1,017 to 1,081 um) down the east zone through groups at y = 843, 714 and 389 um, then west
along the lane band's line (y = 352 to 397 um) to the AXI core groups (y = 434 to 559 um).

The spares take 1.54% of the standard-cell area after the tree (1,547,161 um2 with them) and
1.47% in the final database (1,612,544 um2).

Results
-------

=============================== ================= =================
figure                          without spares    with spares
=============================== ================= =================
setup after detailed placement  +0.23 ns          -0.08 ns (-0.18)
overflow at detailed placement  234 tracks        386 tracks
setup after the tree's repair   +0.184 ns         -1.062 ns
setup after global route        +0.229 ns         -0.995 ns
overflow, first global route    788 tracks        904 tracks
overflow after repair           946 tracks        899 tracks
setup after repair              +0.364 ns         +0.308 ns
hold after repair, fast         +0.100 ns         +0.046 ns
setup after detailed route      -0.040 ns         +0.023 ns
router and antenna faults       0, 0              0, 0
=============================== ================= =================

Setup after detailed route is the flow's estimate, not sign-off's. The worst path before repair
is the core reset's recovery path across the strip into the drain output register, whose region
now also holds most of the drain groups. The timing repair on global routes closes it. The
reset's buffered net is one of the area causes that the new base replaces.

An earlier version of the stage aimed the groups placed by cell count at the densest 60 um
square of their cells. The global route then overflowed by 1,058 tracks (1,337 after repair)
and repair ended at -0.148 ns. Those groups now aim at the middle of their clusters.

Checks
------

``make check_spares`` passes on the tree's database and on the final one: 100 groups whole,
3,600 inputs on 500 ties with at most 8 pins each, 98 flops on ``clk`` trees and 2 on the
``axi_aclk`` tree with no clock gate on the way, every flop stitched and none at a chain end.
The cases ``tests/cases/spares_flop_unclocked.tcl`` and ``tests/cases/spares_gate_resized.tcl``
make it fail. The floorplan check passes, with the lane band at 50.3% and the channel at 53.8%.

The stitch took the 98 ``clk`` flops into chains 1 to 7 (1,331 and 1,332 flops in place of 1,317
and 1,318) and the 2 ``axi_aclk`` flops into chain 0, and every chain ends on the flop it ended
on before. The sign-off command's early run on the placed DEF passes its four checks, with
41,858 timed endpoints against 41,658 in release 1.1, two for each spare flop. Not run: the
sign-off command's other checks, rev B's ECO on this base, and equivalence of the placed netlist.
