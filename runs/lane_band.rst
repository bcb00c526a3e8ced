Lane band crossings
===================

Global routing of run ``west_zone`` (commit ``f2406a4``) ends 1,540 tracks over the derated
capacity, against 149 in ``route_first``. We looked for the cause in the placed layout and tried
two changes to placement, each on the scripts of ``f2406a4`` with one change, on 8 threads and
the frozen rev A netlist. Neither brought the overflow near 149, so the flow is unchanged and
this record keeps the diagnosis and both results.

Cause
-----

The overflow is horizontal (1,359 of 1,540 tracks after global routing, 1,288 of 1,412 after
detailed placement), and 1,404 of the 1,412 tracks after detailed placement lie in the two
columns x = 1,500 to 1,800 um and 2,600 to 2,900 um. Each column runs the full height of the
lane band, from the LUT row (y = 150 um) up to the halo of bank row S (y = 600 um), with 130 to
200 tracks in every 50 um of height. The columns lie where the west edges of LUT1 and LUT2
(x = 1,683 and 2,804 um) and of banks 1 and 2 (x = 1,555 and 2,677 um) nearly meet.

Density alone does not explain it. The cells fill 57 to 65% of the lane band in the columns,
and as much at x = 1,200 to 1,500 um (60 to 65%) and over the queue of bank 3 at x = 3,700 to
4,000 um (51 to 61%), which route without overflow. What differs is the logic that meets there:

- Lane 2's 64 product registers (``u_lane2.split_value``) sit at x = 1,479 to 1,725 um, over the
  queue of bank 1 and 1,100 um west of LUT2, and lane 2's LUT word registers spread from
  x = 1,592 to 3,600 um. Each lane's products lie about one lane west of its LUT (lane 1 at
  965 to 1,145 um, lane 3 at 3,398 to 3,640 um).
- Bank 1's queue registers (``entry_event``, ``entry_row``, ``entry_valid``, ``tail``) are
  centred at x = 1,630 to 1,640 um, and bank 2's at 2,730 to 2,800 um. Their insert logic takes
  the crossbar's fan-in from all four lanes.
- The nets named in the column of bank 1 are mostly unnamed gates, then ``u_xbar``, ``u_lane2``,
  ``bank[1].u_queue``, ``u_lane1`` and ``u_lane0``; half of them span 500 um or more.

The crossbar traffic between the lanes and the banks crosses the middle of the strip, and in
these two columns it runs through a lane's multiplier stacked on a queue's insert logic. The
placer saw this. Its routing estimate ended with the top 1% of gcells at 1.025 of its target
of 1.0, that is, at capacity, before the repair after placement added 1,884 buffers, the setup
repair of detailed placement resized 8,631 cells and rebuilt 666 cones, and the tree added
1,166 hold cells. The placement of ``route_first`` was not kept, so it could not be compared
cell by cell.

Attempts
--------

``lane_band_a``. A placement blockage at 40% over each inner lane's crossing, 300 um wide and
centred between the west edges of LUT k and bank k, from the top of the LUT row to bank row S
(x = 1,469 to 1,769 um and 2,591 to 2,891 um). The placer holds a partial blockage to its
density, but legalization treats it as full: the column held 1,510 cells after global
placement and none after detailed placement, against 4,253 and 4,578 in ``west_zone``. The
cells were pushed to the edges of the columns, which filled 97% of the lane band at x = 1,400
to 1,450 um and 87% at 1,800 to 1,850 um. The overflow moved there::

    [INFO GRT-9010] 449 gcell edges exceed the adjusted capacity by 496 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1800.0, 345.6) (1828.8, 374.4) um: 121% of what detailed routing can fill; 0.3% of the die is above 100%.

Column 2 cleared (4 tracks), column 1 moved 100 um east (312 tracks at x = 1,700 to 1,900 um),
and the hold repair on the global routes stopped on 45 fixes (RSZ-9481).

``lane_band_b``. The placer's routing target at 0.9 of capacity in place of 1.0
(``-routability_target_rc_metric 0.9``), so that it swells cells in crowded gcells until 10%
is left for the repairs after it. Its estimate ended at 1.077 of the new target (0.97 of
capacity). Detailed placement ended at 248 tracks and global routing at 385::

    [INFO GRT-9010] 358 gcell edges exceed the adjusted capacity by 385 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2289.6, 734.4) (2318.4, 763.2) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest gcell is again the exit of the channel mouth between banks 1 and 2, as in
``route_first``, but 325 tracks still lie in the two columns (246 and 79), since lane 2's
products stay over bank 1's queue (54 of its registers in the column) and the columns fill 51
to 57% instead of 57 to 65%. We routed it to the end and ran sign-off's ``slack``,
``electrical`` and ``clocks`` checks on it in a scratch copy of the tree. All three pass
(``SIGNOFF PARTIAL``, the other checks not asked for)::

    figures: period_ns=8.7 setup_slack_ns=0.25036 hold_slack_ns=0.14102
    setup/func/slow_1p08V_125C: 0.25036 ns, u_lane1.u_table.u_sram/A_DOUT[49] to u_lane1.lut_word[49]
    hold/func/fast_1p32V_m40C: 0.14102 ns, axi_wdata[10] to u_axi.write_word[10]

Its timing is better than that of ``west_zone`` at every stage from global routing on, but its
overflow is still 2.6 times that of ``route_first``, so it is recorded and not taken into the
flow.

Results
-------

==================================== =============== =============== ===============
figure                               ``west_zone``   ``lane_band_a`` ``lane_band_b``
==================================== =============== =============== ===============
overflow, detailed placement         1,412           479             248
overflow, global route before repair 1,487           524             312
overflow, global route               1,540           496             385
of it in the two columns             1,472           136             325
setup WNS, detailed placement        +0.63 ns        +0.38 ns        +0.58 ns
setup WNS, tree                      +0.062 ns       +0.066 ns       +0.063 ns
setup WNS, global route              +0.169 ns       +0.320 ns       +0.208 ns
setup TNS, every stage               0               0               0
hold, every scene: tree              +0.100 ns       +0.100 ns       +0.100 ns
hold, every scene: global route      +0.095 ns       +0.092 ns       +0.101 ns
AXI input hold, tree (fast)          +0.142 ns       +0.140 ns       +0.138 ns
AXI input hold, global route (fast)  +0.102 ns       +0.105 ns       +0.115 ns
setup WNS, final                     +0.114 ns                       +0.151 ns
hold, every scene: final             +0.110 ns                       +0.101 ns
router markers, antenna violations   0, 0                            0, 0
cell area, global route              1,584,784 um2   1,595,697 um2   1,587,736 um2
cell area, final                     1,593,910 um2                   1,595,835 um2
sign-off setup (slow, func)          +0.165 ns                       +0.250 ns
sign-off hold                        +0.136 ns                       +0.141 ns
==================================== =============== =============== ===============

Flow figures are the flow's own timing after each stage's repair, setup in ``func`` at the slow
corner and hold the worst of both modes at both corners. The AXI input hold is the worst hold
path from an AXI input at the fast corner in ``func``, read by a scratch query on each stage's
database, which gives +0.142 ns on the database of ``west_zone`` as that record does.
``lane_band_a`` was not routed further, since it missed the overflow by more.

Not done
--------

- A third change was not tried. The data point to a full blockage over each crossing (which
  the legalizer and the placer would then treat alike) or a region that keeps each lane's
  products near its own LUT, each possibly with the routing target of ``lane_band_b``.
- The channel-mouth blockages of bank row S, which the specification's Floorplan section holds
  to 50%, hold no cell after detailed placement in ``west_zone`` either (1,043 after global
  placement, none after), for the same reason as in ``lane_band_a``. The layout and the
  specification were left as they are.
- The DRC, LVS, antenna, grid and bench checks of sign-off were not run on either layout.
