Outline from the synthesized area
=================================

The current RTL with 8 banks synthesizes to 87,789 cells (10,569 registers) and 1,245,186 um2 of
standard cells, as the floorplan reads it from the netlist, next to 1,370,543 um2 of SRAM. The
plan's outline of 4,400.16 x 979.02 um was sized for 0.70 mm2 of cells. With this netlist it
starts at 60.7% and places at 67.1%, and six of the seven bands end over the 60% that the
floorplan check allows. Both runs below take the same netlist through detailed placement on 4
threads in about 40 s. Timing is the ``func`` mode at slow_1p08V_125C with ideal clocks, as in
the first placement.

Derivation
----------

The floorplan now sizes the core from the cell area that it reads and the macro area, at 48%
and 4.5:1. Until RTL freeze the outline follows the netlist, and at the freeze the cell area
becomes a fixed number in the script.

* The core area is (1,370,543 + 1,245,186) / 0.48 = 5.449 mm2.
* The width is the square root of 5.449 mm2 x 4.5, 4,952.0 um, or 4,952.16 um on the site grid.
* The height is 1,099.98 um, or 291 rows of 3.78 um. The die is 4,961.76 x 1,107.54 um.
* The macro rows and their halos take 595.28 um of the height (the LUT row of 191.34 um with
  its 40 um halo, two bank rows of 136.97 um with 40 um each, and 10 um between them). That
  leaves 504.7 um of rows, against 383.7 um before.
* The rows are shared by register count, 6,304 for the lane band and 3,864 for the channel.
  Once the lower bank row is put on the row grid, the lane band has 314.56 um (238.96 before)
  and the channel 190.14 um (144.78 before).
* Each lane gap is (4,952.16 - 200 - 250 - 4 x 784.48) / 4 = 341.1 um, against 203.1 um before.
  The lanes' pin regions are now 321 to 331 um wide and 20 to 21 um high.
* Bank slots are 1,125.5 um, which leaves 422.7 um between the banks of a row (284.7 um
  before). The channel mouths at 50% density are 402.7 um wide.

Scan adds 153,411 um2 and repair about 119,000 um2, so that 1,517,448 um2 of cells are placed.
With the SRAMs that is 53.0% of the core, under the check's 55%.

Results
-------

``placement_outline_plan`` is the plan's outline on commit ``527ec11``, and
``placement_outline`` the synthesized outline on commit ``1af3a43``. doc/placed.png shows
``placement_outline``.

======================== ======================= =======================
figure                   placement_outline_plan  placement_outline
======================== ======================= =======================
core                     4,400.16 x 979.02 um    4,952.16 x 1,099.98 um
starting utilization     60.7%                   48.0%
placed utilization       67.1%                   53.0%
LUT row                  61.1%                   28.8%
lane band                63.9%                   50.7%
bank row 0               15.4%                   13.3%
channel                  66.2%                   53.8%
bank row 1               60.6%                   25.7%
west zone                61.8%                   20.5%
east zone                61.6%                   15.8%
WNS, TNS after global    -2.42 ns, -26.45 ns     -0.09 ns, -0.09 ns
WNS, TNS after detailed  +0.69 ns, 0.00 ns       +0.68 ns, 0.00 ns
hold after detailed      -0.67 ns                -0.61 ns
over derated capacity    4,155 tracks            69 tracks
placed cells             103,274                 102,993
floorplan check          7 misses                all targets met
======================== ======================= =======================

In the plan's outline the worst path after global placement ran from the crossbar into the
merge queue of bank 7 (``u_xbar.xb_row[143]`` to ``bank[7].u_queue.held_total[0][16]``,
-2.42 ns), and the sizing step of detailed placement recovered it. In the new outline the
worst path after global placement is the split multiply of lane 3 (``u_lane3.lut_word[19]`` to
``u_lane3.split_value[31]``, -0.09 ns), behind a register output that drives 0.15 pF at 0.97 ns
of slew. Sizing clears it.

Lines from the reports of ``placement_outline``::

    TIMING after detailed placement
    worst slack max 0.68
    tns max 0.00
    worst slack min -0.61
    Design area 2887991 um^2 53% utilization.
    Metal2          363923        135108           37.13%             0 /  2 / 17
    Metal3          639534        308433           48.23%             1 /  0 / 31
    Total          3267815       1160630           35.52%             2 /  3 / 69
    PASS lane band 50.7% of 1518017 um2 of rows (at most 60%)
    PASS channel 1 53.8% of 933178 um2 of rows (at most 60%)
    check_floorplan: all targets met

The 69 tracks over the derated capacity lie on 67 gcell edges. The most crowded gcell is at
(2520, 734) um, where the channel mouth between banks 1 and 2 opens into the channel, at 114% of
what detailed routing can fill. 0.1% of the die is above 100%, against 1.8% before.

Worst paths
-----------

The ten worst paths after detailed placement are all inside one unit, and none crosses the
strip:

======================================== ====================================== ========
startpoint                               endpoint                               slack
======================================== ====================================== ========
bank[1].u_queue.entry_take[9][2]         bank[1].u_bank.read_value[23]          +0.68 ns
bank[1].u_queue.held_total[0][0]         bank[1].u_bank.read_value[22]          +0.71 ns
bank[3].u_queue.entry_fresh[2]           bank[3].u_bank.read_value[23]          +0.71 ns
u_xbar.xb_row[33]                        bank[1].u_queue.held_total[1][16]      +0.71 ns
u_lane0.u_table.u_sram                   u_lane0.lut_word[41]                   +0.71 ns
u_lane1.u_table.u_sram                   u_lane1.lut_word[34]                   +0.72 ns
bank[6].u_queue.held_total[3][1]         bank[6].u_bank.read_value[23]          +0.72 ns
bank[1].u_queue.held_total[0][0]         bank[1].u_bank.read_value[21]          +0.72 ns
u_lane1.lut_word[18]                     u_lane1.split_value[31]                +0.73 ns
bank[6].u_queue.held_total[3][1]         bank[6].u_bank.read_value[22]          +0.73 ns
======================================== ====================================== ========

* Six are the merge queue's sum into the bank's read-add register, a 24-bit ripple add of
  about 34 cells with no long wire.
* Two are the LUT reads, where the SRAM's clock-to-output leaves about 0.7 ns.
* One is the crossbar's update into a merge queue entry, and one the split multiply of lane 1.

The paths that the longer strip could have broken all meet. The worst into the drain is the
sequencer's event tag to the output register (``u_sequencer.beat_event[1]`` to
``u_drain.ts_tag[2]``, +1.42 ns). The admission reaches the far pin register at +0.98 ns
(``u_sequencer.returned[7][1]`` to ``u_lane3.tail_word[7]``), the crossbar's refunds into the
sequencer's credits are at +0.88 ns, and the AXI slave's read of a LUT word at +1.49 ns
(``u_axi.access_lane[0]`` to ``u_axi.core_rdata[2]``). The ``ts_*`` outputs have 4.2 ns left.

Not checked
-----------

* Hold is against ideal clocks only, -0.61 ns at the AXI slave's clock gate enable as before,
  and is left to hold repair behind the clock tree.
* The placer gives the same figures on every run of the committed script, so a single draw is
  reported.
* Nothing is routed, so the DRC count is blank, and the grid's IR drop is not analysed.
