First placement
===============

The first full run of the layout stages, from the floorplan through detailed placement, on the
netlist that synthesis gives for the RTL with 8 banks: 88,137 cells (83,944 logic cells, 10,569
registers) and 1.247 mm2 of standard cells next to 1.371 mm2 of SRAM. Every run used 4 threads
and took about 40 s. Timing is the ``func`` mode at slow_1p08V_125C with ideal clocks, 5% OCV,
260 ps setup uncertainty, scan flops and the RTL's clock gates, on wires estimated from the
placement.

Floorplan
---------

The core is 4,400.16 x 979.02 um, set from the first estimate of 0.70 mm2 of cells at 48%
(specification, section Floorplan). The rows left between the macro halos (383.7 um) are shared
by register count: 239.0 um for the lane band (6,304 registers) and 144.8 um for the channel
(3,864 registers). The LUTs sit on the south edge mirrored (pins north), both bank rows face
south, and every halo is 40 um on the pin edge and 10 um elsewhere. The four lane gaps share
the strip between the end zones evenly, 203 um each.

The grid has Metal5 straps over the SRAMs only. Straps of Metal5 in the cell rows run along the
Metal1 rails and cut the rails' via stacks up to TopMetal1, and the grid generator then left
rail sections in the lane gaps and the east zone without a connection.

Cause and fix
-------------

The netlist is 1.8 times the planned cell area, and after scan (+153,000 um2) and repair it
places 1.512 mm2 of cells. In the first outline that is 66.9% utilization, and every band runs
at 60 to 66%, above the 60% that the floorplan check holds each band to. Nothing in the layout
mends this: the outline is set from the synthesized area at RTL freeze (about 4,400 x 1,240 um
at 48% for this netlist), or the RTL comes down toward its estimate. The check fails on it
until then. A trial with the outline taken from the synthesized area (4,400.16 x 1,239.84 um)
passed every floorplan target: 52.8% utilization, the lane band at 50.5%, the channel at 53.0%,
+0.69 ns after detailed placement and 42 tracks over the derated capacity. On that placement
the check ends with ``all targets met``, and given ``tests/cases/floorplan_nine_chains.tcl`` it
fails on one item alone (``FAIL 8 scan chains of 9``) and exits with 1.

In the first draws the registers at the ports went wherever wire length took them: the drain
output register spread over 3.7 mm of the strip, the AXI slave over 2.4 mm, and slack swung by
over 1 ns between draws. Each lane's pin register, the drain output register and the AXI slave
with both reset synchronizers now sit in regions sized to their registers at half density, in
the lane gaps, under the ``ts_*`` pins and in the west zone. The placer keeps all other cells
out of a region, which is why the regions are cut to their registers.

The global route found the gaps between the banks of the south row most crowded (110% of what
detailed routing can fill). Those channel mouths now carry a partial blockage at 50%, which
left them at 15% of their rows and cut the tracks over the derated capacity from 1,477 to 719
on the earlier netlist.

Detailed placement lost up to 2 ns against global placement on some draws, on paths whose gates
synthesis left at their smallest size. The detailed placement stage now sizes the late paths on
the legal places (``repair_timing -setup``) and legalizes again. On the same netlist:

================= ========== ========== ========== ========== =========== ============
run               commit     GP WNS     DP WNS     DP TNS     DP hold     over capacity
================= ========== ========== ========== ========== =========== ============
placement_first_a eac6798    -0.42 ns   -1.57 ns   -9.63 ns   -0.66 ns    2,190 tracks
placement_first_b fe1529a    -0.42 ns   +0.49 ns   0.00 ns    -0.66 ns    2,449 tracks
================= ========== ========== ========== ========== =========== ============

A second placement seed on ``fe1529a`` gave -0.56 ns after global and +0.60 ns after detailed
placement, so the result holds across draws. The target of -0.435 ns is met.

Report lines of ``placement_first_b``::

    TIMING after detailed placement
    worst slack max 0.49
    tns max 0.00
    Design area 2882754 um^2 67% utilization.
    [INFO GRT-9010] 1927 gcell edges exceed the adjusted capacity by 2449 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (3081.6, 417.6) (3110.4, 446.4) um: 123% of what detailed routing can fill; 1.0% of the die is above 100%.
    Metal3          460363        301688           65.53%             4 /  0 / 1513
    Total          2445316       1120932           45.84%             6 /  8 / 2449
    PASS 8 scan chains of 8 hold 10569 of 10569 scan flops, 0 end on a synchronizer
    FAIL lane band 63.5% of 1001588 um2 of rows (at most 60%)
    FAIL channel 1 66.2% of 621442 um2 of rows (at most 60%)

The overflow counts tracks over the capacity after the layer derating (0.65 on Metal2, 0.5 on
Metal3, 0.15 above). Against the full capacity no gcell edge overflows.

Worst paths
-----------

After global placement the worst path is the AXI slave's core-side read of a LUT word
(``u_axi.access_lane`` to ``u_axi.core_rdata``, -0.42 ns): the four LUT words cross the strip
to the west zone and through the lane select in one cycle. After detailed placement the ten
worst paths lie between +0.49 and +0.53 ns and fall in two groups:

* the LUT read (``u_laneN.u_table.u_sram`` to ``u_laneN.lut_word``), where the SRAM's 6.4 ns
  from clock to output leaves about 0.5 ns;
* the merge queue's sum into the bank (``bank[b].u_queue.entry_fresh``, ``entry_take`` or
  ``held_total`` to ``bank[b].u_bank.read_value``), a 24-bit ripple add of about 30 gates,
  which was the path at -1.57 ns before sizing.

One draw also showed the sequencer's admission (``u_sequencer.admitted`` and ``credit`` to
``u_lane0.tail_word``) at -0.86 ns, since the admit decision reaches all four pin registers,
3.1 mm apart, without a register.

Not checked
-----------

Hold is checked against ideal clocks only: -0.66 ns at the AXI slave's clock gate enable and its
outputs, where the ``axi_aclk`` latency window applies, and -0.41 ns at the bank SRAMs' data
inputs, as the design review expects. Both are for hold repair behind the clock tree. Nothing is
routed, so the DRC count is blank, and the IR drop of the grid is not analysed here.
