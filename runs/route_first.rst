First route
===========

The first run of the stages behind detailed placement: clock tree, global route, detailed
route, finishing and the GDS merge, on the placement of ``placement_outline`` (102,993 cells, 12
SRAMs, 53.0%). The figures are from commit ``b1f42aa`` on 4 threads, where ``make gds`` takes
2.3 minutes from the placed database and up to 4 GB. Timing covers both modes, ``func`` and
``shift``, at slow_1p08V_125C and at the fast corner (cells at fast_1p32V_m40C, SRAMs at
fast_1p32V_m55C, the fast view that the kit gives them), with propagated clocks, 5% OCV and the
flow's extraction rules after detailed routing.

Clock trees
-----------

The tree builder runs with leaves of 8 sinks (Liberty's fanout limit), a ``sg13g2_buf_16``
root, and 200 ps as the limit of skew and of slew at the register pins. The ``clk`` trunk leaves
the west pin and reaches x = 2,246 um, near the middle of the strip, in three buffers before it
branches east and west. The tree balances the SRAM clock pins with the registers, so no SRAM
needed a hand fix.

================================ ===================== =====================
after detailed routing           slow                  fast
================================ ===================== =====================
clk registers (10,460)           2.020 to 2.254 ns     0.826 to 0.907 ns
clk mean                         2.130 ns              0.866 ns
SRAM clock pins (20)             2.045 to 2.186 ns     0.837 to 0.880 ns
clk port registers (410)         -0.103 to +0.054 ns   -0.028 to +0.002 ns
axi_aclk registers (129)         2.144 to 2.165 ns     0.808 to 0.818 ns
axi_aclk port registers (127)    -0.009 to +0.013 ns   -0.005 to +0.006 ns
================================ ===================== =====================

Latencies are from the clock's pin, late at the slow corner and early at the fast one, and the
port registers are given against their clock's mean. The skew of ``clk`` is 234 ps at the slow
corner and 81 ps at the fast one. The worst slew at a register clock pin is 123 ps at the
typical corner, against the 150 ps that sign-off allows.

Cause and fix
-------------

The tree of ``axi_aclk`` (129 sinks, all in the west zone) ended at 0.82 ns and that of ``clk``
at 2.02 ns, while the handshakes between them are timed as synchronous paths. The clock tree
stage now puts ``sg13g2_buf_2`` cells after the ``axi_aclk`` pin, one at a time, until both
trees end at the same mean at the slow corner. Twelve were needed (1.995 against 2.021 ns). At
the fast corner the chain ends 0.16 ns before ``clk``, since the long wires of the ``clk`` tree
scale less with the corner than cells do, and hold repair covers that.

342 of the 408 data ports met logic directly, and the sign-off electrical check wants a buffer
or pad at every port. ``buffer_ports`` now runs ahead of the tree and gives each data port one,
``scan_en`` and ``test_mode`` included (408 cells). After hold repair, 55 ports see a delay cell
first, which is a buffer by its Liberty function.

With only the functional constraints loaded, the routed layout failed hold in ``shift`` by up
to 0.92 ns: ``axi_aresetn`` into the first synchronizer stage, the test-mode resets at the AXI
registers, the scan outputs and some ``SCD`` pins. Both modes are now scenes of every stage
from the tree on, at both corners, and every repair sees all four. A check of the ``func``-only
run's final database showed that a single hold repair over all four scenes closes it with 49
cells.

The extracted wires took the fast hold to -0.10 ns (``scan_out[7]`` in ``shift``), and in one
trial left setup at -0.002 ns, which the repair gave up for its area. The detailed route stage
now repairs load, slew, setup (aiming 0.1 ns past zero) and hold on the extracted wires, drops
the wire of every net whose pins or cells changed, and routes those nets again, which takes
under a second.

Slack at this stage moves by up to 0.4 ns with small changes upstream. The repair of load and
slew on the global routes cost 0.43 ns at global route in one configuration and gained 0.20 ns
after routing in the next, so it stays. The numbers in this record come from one run of the
committed scripts, which repeats exactly.

Global route
------------

Global routing is judged against the derated capacity (0.65 on Metal2, 0.5 on Metal3, 0.15
above), and it ends 132 tracks over it on 127 gcell edges, or 149 after the repairs. Every one
of those edges still has free tracks. 98 of the 133 listed edges lie in the lane band, in the
west zone under the AXI pins and around the sequencer and crossbar between x = 2,000 and
2,500 um. The tightest gcell, at (2506, 749) um, is the exit of the channel mouth between banks
1 and 2, just north of the mouth's 50% blockage, at 112% of what detailed routing can fill.
On an earlier tree, lower derates (0.4 to 0.5 on Metal2, 0.3 on Metal3, 0.1 above) left 2 to 5
tracks over and the same exit at 114 to 117%, so the count follows the derating and the hot
spot follows the floorplan. The detailed router cleared the layout in 20 s, so we route with
this overflow. Extending the mouth blockage about 30 um into the channel is the fix that
remains.

Results
-------

=================== ========== ========== ========== ========== ========== ================
stage               setup WNS  setup TNS  hold slow  hold fast  overflow   router markers
=================== ========== ========== ========== ========== ========== ================
detail_place        +0.68 ns   0.00 ns    -0.61 ns              69
clock_tree          +0.27 ns   0.00 ns    +0.16 ns   +0.10 ns
global_route        +0.56 ns   0.00 ns    +0.18 ns   +0.10 ns   149
detail_route        +0.48 ns   0.00 ns    +0.26 ns   +0.11 ns              0
final               +0.48 ns   0.00 ns    +0.26 ns   +0.11 ns              0
=================== ========== ========== ========== ========== ========== ================

Setup is ``func`` at the slow corner, hold the worse of both modes. The placement row has ideal
clocks and the functional mode alone. Right after detailed routing, before the repair on
extracted wires, setup was +0.49 ns and hold -0.10 ns. Hold into the SRAMs ends at +0.255 ns at
the slow corner and +0.109 ns at the fast one, in both modes. The worst setup paths are the
bank's bypass (``bank[5].u_bank.forward1_addr[3]`` to ``forward1_word[23]``, +0.48 ns), the LUT
read of lane 2 (``u_lane2.u_table.u_sram`` to ``u_lane2.lut_word[10]``, +0.53 ns) and the
crossbar into a merge queue (``u_xbar.xb_row[73]`` to ``bank[3].u_queue.held_total[1][16]``,
+0.61 ns).

The final layout holds 108,894 cells and 1,579,787 um2 of them (54.2% with the SRAMs): 1,819
clock buffers, 12 delay buffers on ``axi_aclk``, 408 port buffers, 1,078 delay cells and 8
antenna diodes. The stages took 51 s (tree), 30 s (global route), 35 s (detailed route and the
repair on extracted wires), 12 s (fill and checks) and 8 s (GDS merge).

Lines from the logs::

    [INFO CTS-0901]  Latency 1978.1 - 2108.7 ps, skew 130.6 ps, largest slew at a register 196.5 ps, wire 257671 um
    clock tree: 12 buffers after axi_aclk, which now ends at 1.995 ns
    [INFO GRT-9010] 127 gcell edges exceed the adjusted capacity by 132 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2505.6, 748.8) (2534.4, 777.6) um: 112% of what detailed routing can fill; 0.2% of the die is above 100%.
    [INFO RSZ-0032] Inserted 1287 hold buffers.
    repair: 2754 nets routed again
    detailed route: 0 markers
    final: 0 router markers, 0 antenna violations
      func_slow setup worst 0.479
      shift_fast hold worst 0.109
      func_fast hold into the SRAMs worst 0.109
    merge_gds: splitter, 63 masters (2 SRAM), 389 cells, written to build/flow/splitter.gds

The finishing stage was seen to stop on a Metal4 bar laid across signal wires in a copy of the
routed database (``FAIL: the routed layout breaks its rules``, 2 markers), and the GDS merge on
a copy of the kit whose cell library lacked ``sg13g2_fill_1``
(``merge_gds: FAIL 1 masters without a layout``).

Not checked
-----------

* The sign-off command was not run on this layout: its configuration points ``files.def`` at
  the placed DEF and has no variable to redirect it. It needs ``def =
  "build/flow/splitter_final.def"`` and ``gds = "build/flow/splitter.gds"``.
* Timing uses the flow's single extraction model. Sign-off reads the slow corner with maximum
  and the fast one with minimum RC, about 11% from nominal each. The 0.1 ns of hold kept in hand
  is meant for that and is not yet confirmed.
* The kit's DRC and LVS decks, the strict antenna deck, IR drop and power were not run. The
  router's own check and ``check_antennas`` found nothing.
* The slew at the typical corner was read by a scratch script, not by the flow.
