West zone and scan chain ends
=============================

Run ``west_zone`` lays out the frozen rev A netlist from the floorplan to the merged GDS with the
scripts of commit ``f2406a4``, on 8 threads, and runs the sign-off command's ``slack``,
``electrical`` and ``clocks`` checks on the result in a scratch copy of the tree. The reference
is the same flow on the scripts of commit ``fe2c695``, the layout of ``signoff_fourth``, which on
8 threads repeats every figure of ``signoff_third``. Two faults of that layout are mended: the
AXI inputs met hold only on extracted wires, and the worst setup path ran into a scan output.

West zone
---------

The registers of the AXI slave and both reset synchronizers were held in a region of the west
zone, 200 x 141 um, sized at half density for the plain flops that the scan swap later replaces.
The scan flops alone filled 66% of it after detailed placement. Hold repair adds a delay cell
that feeds a register of the region to the region, and the region reached 71% after the tree,
83% after global routing and 89% at the end. At the tree the repair stopped beside the AXI
registers::

    [INFO RSZ-9481] The rows are packed where 738 fixes of hold want their cells: those that make
    way cost setup, and pass after pass is undone.
    final |      25 |     582 |            0 |    +0.3% |  -0.789 | -52.928 | u_axi.axi_wready$_DFFE_PP0P_/D

The final layout of ``signoff_fourth`` holds 855 hold cells (13,180 um2) in the fan-in of the
west registers and the AXI outputs: about 320 before the AXI outputs, 240 after the AXI inputs
and 260 on the handshakes between the clocks. With the registers (18,298 um2 as scan flops),
6,027 um2 of the slave's gates, 83 port buffers and the 84 cells of the ``axi_aclk`` tree, the
zone holds 39,414 um2 beside 309 um of clock and AXI pins. The specification's Floorplan section
derives the new sizes from these figures: a zone of 220 um, and a region of the zone's width
that counts its registers as scan flops and keeps 13,200 um2 for hold cells, 286 um tall. The
other regions now count scan flops too, so the lane pin regions grow from 20 to 26 um and the
drain's region from 55 to 71 um.

In ``west_zone`` the tree's hold repair ends without RSZ-9481 and puts in 1,166 delay cells, and
every scene meets hold from the tree on.

Scan chain ends
---------------

The worst setup path of ``signoff_fourth`` ran from ``bank[0].u_bank.forward2_word[4]``,
1,062 um from its pin, through seven hold cells into ``scan_out[6]``::

    bank[0].u_bank.forward2_word[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)  3 135.1356  0.3713  0.6798  2.9574
    hold36831/X (sg13g2_dlygate4sd3_1)                              1   3.6173  0.0620  0.8582  3.8156
    ...
    scan_out[6] (out)                                                                          7.0769
                                        0.1491   slack (MET)

The scan outputs are timed on both clocks in shift mode, and the flow asked every one of them
for the 1.2 ns of extra hold that an output of ``axi_aclk`` needs, because sign-off credits no
common clock path to the reference pin. A chain of ``clk`` has no common path with an
``axi_aclk`` reference pin in either timer, so the extra hold was padding: sign-off left the
seven ``clk`` scan outputs 1.17 to 1.23 ns over their hold at the fast corner, against 0.48 ns
for ``scan_out[0]``. The flow now tightens only the scan output whose chain ``axi_aclk``
launches, and each chain ends on the flop of its domain nearest to its ``scan_out`` pin.

======= ================================= =========== =================================== ===========
chain   last flop, ``signoff_fourth``     distance    last flop, ``west_zone``            distance
======= ================================= =========== =================================== ===========
0       ``u_axi.axi_rvalid``              516 um      ``u_axi.state[2]``                  355 um
1       ``bank[0].u_queue`` entry 10      331 um      ``bank[0].u_queue`` entry 12        292 um
2       ``bank[0].u_queue`` entry 9       386 um      ``bank[0].u_queue`` entry 12        289 um
3       ``u_axi.lut_wdata[7]``            405 um      ``bank[0].u_queue`` entry 12        295 um
4       ``u_axi.event_count[22]``         600 um      ``bank[0].u_queue`` entry 12        305 um
5       ``bank[0].u_bank.add_value[18]``  836 um      ``bank[0].u_queue`` entry 12        347 um
6       ``bank[0].u_bank.forward2_word``  1,062 um    ``bank[0].u_queue`` entry 12        300 um
7       ``bank[4].u_bank.rd_word[0]``     1,331 um    ``bank[0].u_queue`` entry 13        322 um
======= ================================= =========== =================================== ===========

Distances run from the flop's origin to the pin's centre, Manhattan, on the final layouts.
The nearest registers lie about 290 um (``clk``) and 350 um (``axi_aclk``) from the
pins, which sit at y = 24 to 67 um, so no chain can end closer. The chains still hold all 10,568
flops, none ends on a synchronizer (floorplan check), and the scan shift of the routed netlist
passes on all 8 chains.

Results
-------

=================================== ==================== ====================
figure                              ``signoff_fourth``   ``west_zone``
=================================== ==================== ====================
west zone, region                   200 um, 200 x 141 um 220 um, 220 x 286 um
region fill after detailed place    66%                  29%
region fill after the tree          71%                  38%
region fill after global route      83%                  40%
region fill, final                  89%                  40%
AXI input hold, tree (fast)         -0.789 ns            +0.142 ns
AXI input hold, global route        -0.817 ns            +0.102 ns
hold, every scene: tree             -0.789 ns            +0.100 ns
hold, every scene: global route     -0.815 ns            +0.095 ns
hold, every scene: final            -0.280 ns            +0.110 ns
setup WNS: tree                     +0.001 ns            +0.062 ns
setup WNS: global route             +0.263 ns            +0.169 ns
setup WNS: final                    +0.088 ns            +0.114 ns
``clk`` scan outputs, final setup   +0.088 to +0.199 ns  +1.508 to +1.580 ns
``scan_out[0]``, final setup        +0.133 ns            +0.152 ns
overflow after global route         1,470 tracks         1,540 tracks
of it in the west zone              80 tracks            21 tracks
``clk`` at the port registers       2.177 ns             2.536 ns
``axi_aclk`` at the port registers  2.256 ns             2.658 ns
``clk`` port register spread        0.213 ns             0.137 ns
router markers, antenna violations  0, 0                 0, 0
cell area                           1,594,913 um2        1,593,910 um2
sign-off setup (slow, func)         +0.149 ns            +0.165 ns
sign-off hold                       +0.127 ns            +0.136 ns
=================================== ==================== ====================

Flow figures are the flow's own timing after each stage's repair, in both modes at both corners;
setup is ``func`` at the slow corner. The final rows are on the flow's extracted wires, with
12% more capacitance at the slow corner. The flow of ``signoff_fourth`` ends at -0.280 ns of
hold in ``shift`` on four ``clk`` scan outputs, which sign-off passed by about 0.9 ns, so the
flow's own view was out by the same 1.2 ns, and at -0.24 ns on one input of bank 0's SRAM.

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks pass on ``west_zone``
(``SIGNOFF PARTIAL``, since the other checks were not asked for). Its figures are the row
``signoff_slack`` of ``runs/runs.csv``::

    PASS  electrical   19 of 19 items passed, 255 s
    PASS  slack        42 of 42 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 452 s
    figures: period_ns=8.7 setup_slack_ns=0.16469 hold_slack_ns=0.13607

The tree of ``clk`` came out one level deeper (11 against 10) and 0.36 ns later at the port
registers (sign-off's clock check, slow corner), and the ``axi_aclk`` delay chain took 15
buffers against 12 to match it. The budgets count from the mean arrival, so timing is not
hurt, but the arrivals that the splitter integration notes give for ``signoff_fourth`` do not
hold for this layout. Slew (128.7 ps at most) and the spread at the port registers (0.247 ns
at most, in shift) stay inside sign-off's limits. The project's clock tree check passes, with
the handshake registers of ``axi_aclk`` 0.024 ns before those of ``clk`` at the slow corner.

On 8 threads the stages took 2.3 minutes from the floorplan to global routing, 1.3 minutes more
to the final database and 18 s for the GDS merge, 4.2 minutes in all. The rebuild from a clean
checkout of ``f2406a4`` repeated every figure.

Worst paths
-----------

The worst sign-off setup path is now the LUT read of lane 1
(``u_lane1.u_table.u_sram/A_DOUT[52]`` to ``u_lane1.lut_word[52]``, +0.165 ns), and the next
is the same SRAM's ``A_DOUT[35]`` (+0.194 ns). The word register lies at x = 1,238 um, 1,095 um
west of its output pin, and two inverters drive 222 fF into it. The specification puts the LUT
word registers along the LUT's pin edge, but no region holds them there, and the placer draws
them towards the multipliers. A region for them mends these paths but gained nothing overall
(below).

The bank queues at the east end reach ``u_sequencer`` at +0.894 ns (``bank[4].u_bank.add_addr``
to ``pending_seen[5]``) and +1.123 ns (``bank[3].u_queue.entry_valid[13]`` to
``pending_seen[4]``), against +0.384 ns for the second path in ``signoff_fourth``. Their cause
is length. The sequencer sits at x = 2,290 um, and the queues of banks 3 and 7 at 4,070 and
4,730 um, so the event close spans 1.8 to 2.4 mm in one cycle. The midpoint between the queues
of banks 0 and 7 lies about 270 um further east, which would gain about 0.1 ns on these paths
and lose as much on those from the west banks, the lanes and the AXI slave. The outline fixes
the length of the strip, and a register stage beside each bank is an RTL change that the freeze
and the 44-cycle latency bound rule out. Neither placement nor the floorplan was changed for them.

Overflow
--------

The overflow is not the west zone's. Of the 1,470 tracks of ``signoff_fourth``, 1,310 lie in
two columns of the lane band, x = 1,500 to 1,800 um and 2,600 to 2,900 um from y = 100 to
600 um, mostly horizontal edges on Metal3. Both are present after detailed placement, before
any hold cell (1,127 tracks there). They sit where the lane gaps of LUT1 and LUT2 open into the
lane band, over dense insert logic of the merge queues of banks 1 and 2 (the cells feed
``entry_take``, ``entry_event``, ``entry_row``, ``tail`` and ``entry_fresh``). In ``west_zone``
those columns hold 1,472 of 1,540 tracks, and the west zone 21 against 80. The detailed router
cleared both layouts with 0 markers. Bringing the overflow back to the 149 tracks of
``route_first`` needs a change in the lane band, which was out of this run's reach.

Tried and dropped
-----------------

Both trials ran on the scripts of ``f2406a4`` with one change each, and their rows in
``runs/runs.csv`` are ``west_zone_end_load`` and ``west_zone_lut_word``.

A rule that the last flop drive at most two other pins, to keep fanout buffers off
``scan_out[0]``, moved the end of chain 0 back to ``u_axi.axi_rvalid``. It left
``scan_out[0]`` at +0.09 ns after global routing against +0.17 ns, with 2,079 tracks of
overflow and RSZ-9481 back at the tree on 657 fixes, so it was reverted. It also moved the end
of chain 4 by 6 um. ``scan_out[0]`` stays bound by its hold: its chain carries the full 1.2 ns
of extra hold in shift, which sign-off showed to be 0.48 ns more than it needs.

A region for each lane's 64 word registers along its LUT's pin edge, 784 x 11 um beyond the
halo, took the LUT reads at sign-off from +0.165 to +0.342 ns. The worst path then became the
east-end queue of bank 3 into the sequencer (``bank[3].u_queue.entry_event[13][1]`` to
``u_sequencer.pending_seen[0]``, +0.168 ns), which sat at +1.12 ns in ``west_zone``, so the
worst setup slack gained 0.003 ns while hold lost 0.018 ns (+0.118 ns) and the overflow rose to
1,639 tracks. With no gain shown, the region was taken out again, and the build was made once
more from ``f2406a4``, to the same DEF. The swing of that sequencer path between the two
layouts, from +0.17 to +1.12 ns with no change near it, is the length problem described above.

Checks
------

The equivalence check proves the placed netlist equal to the RTL (EQUIVALENT, exit 0), the
floorplan check passes with the new width (west zone 14.8% full before the tree, lane band
52.1%), and the scan shift of the routed netlist passes. These were not run on this layout:

- the other sign-off checks (DRC, LVS, antennas, the grid and drop, the bench), where the
  router's own check and ``check_antennas`` found nothing,
- the four-state check and the current density check.
