Rev A closure: signoff_fifth
============================

Run ``signoff_fifth`` signs off the final rev A layout, built from commit ``2c2bad0`` by ``make
gds`` on 8 threads, with the whole sign-off command run with ``--record`` on commit ``9164adc``
(the same layout). It ends in SIGNOFF PASS with 29 checks passed, and ``signoff/pending`` is
empty. Rev B's ECO starts from this database.

What changed since signoff_fourth
---------------------------------

- West zone (commit ``e737a7e``, ``runs/west_zone.rst``). The AXI register region was sized for
  plain flops before they became scan flops, so hold repair had no room for its delay cells
  there (RSZ-9481), and the AXI inputs met hold only on extracted wires. The zone is now 220 um
  wide (from 200) and its register region 286 um tall (from 141), sized from what it holds.
- Scan chain ends (commit ``f2406a4``). Each chain ends on the flop of its domain nearest to its
  ``scan_out`` pin, 289 to 355 um away (from 331 to 1,331 um). The extra 1.2 ns of shift hold
  that the flow asks of the scan outputs is now asked only of the chain that ``axi_aclk``
  launches. The hold cells that this window had put on the ``clk`` chains' outputs were what
  set the worst path of ``signoff_fourth`` (bank register to ``scan_out[6]``, +0.149 ns).
- Placement routing target (commit ``f881517``, ``runs/lane_band.rst``). At a target of 1.0
  the placer accepted full gcells where the lane band's crossings meet the insert logic of the
  bank 1 and bank 2 queues, which held 1,310 of the 1,540 tracks of overflow. At 0.9 global
  routing ends 385 tracks over the derated capacity.
- Handshake balance (commit ``2c2bad0``). The wider west zone gave a deeper ``clk`` tree, and
  balancing the ``axi_aclk`` delay chain on the mean of every register left the handshake
  registers 0.110 ns apart at the slow corner, over the clock tree check's 0.100 ns. The
  detailed route stage now balances at the handshake registers: two delay buffers come out in
  place of one, and the handshakes are +0.004 ns apart.

The RTL changed only in its assertions (commit ``2ab7ca0``, ``runs/random_starts.rst``), and the
synthesized netlist is the same file as before.

Before and after
----------------

============================================ ================== ==================
figure                                       signoff_fourth     signoff_fifth
============================================ ================== ==================
AXI input hold at the tree stage (fast)      -0.789 ns          +0.138 ns
worst hold, tree / global route (flow)       -0.789 / -0.815 ns +0.100 / +0.101 ns
setup, tree / global route / final (flow)    +0.001 / +0.263 /  +0.063 / +0.208 /
                                             +0.088 ns          +0.160 ns
global route overflow (derated capacity)     1,470 tracks       385 tracks
west zone width, fill placed                 200 um, 19.0%      220 um, 14.8%
worst scan chain end from its pin            1,331 um           355 um
handshake registers, axi_aclk less clk       +0.008 ns          +0.004 ns
sign-off setup, func slow                    +0.149 ns          +0.250 ns
sign-off hold, func fast                     +0.127 ns          +0.143 ns
routed standard cells                        110,400            111,014
power                                        38.2 mW            38.3 mW
static drop                                  0.06%              0.10% (1.25 mV)
============================================ ================== ==================

Route_first ended at 149 tracks of overflow, on a netlist from before the tag rule change of
``0ba77f2``. The final layout's 385 tracks all have free tracks, and detailed routing ends with
0 markers. The rest of the gap lies in the two lane-band columns where lane 2's products sit
over bank 1's queue (``runs/lane_band.rst``). A region for each lane's products near its own
LUT was not tried.

Sign-off figures
----------------

================= ============ ============ ============ ============ ============ ============
slack (ns)        func slow    func typ     func fast    shift slow   shift typ    shift fast
================= ============ ============ ============ ============ ============ ============
setup             +0.250       +2.189       +2.942       +14.281      +17.531      +19.307
hold              +0.392       +0.250       +0.143       +0.392       +0.250       +0.143
================= ============ ============ ============ ============ ============ ============

The worst setup path runs from lane 1's LUT SRAM to its word register (``u_lane1.lut_word[49]``),
whose SRAM pin is about 1,100 um away. The next is bank 3's queue into the sequencer
(``pending_seen``, +0.279 ns), which is bound by the distance from the east-end banks to the
sequencer in the middle of the strip. The worst hold is inside the crossbar at the fast corner.

Clock slew 121 ps (typical), clock skew 0.320 ns, port skew 0.181 ns, clock arrival at the port
registers 2.270 ns (``clk``) and 2.330 ns (``axi_aclk``) at the slow corner. Mutants 27 of 30
(90%), control mutants 18 of 20, coverage 100% of lines and 99.5% of branches. The goals check
passes on the die area (5,498,537 um2, at most 5,500,000), the event interval (70.26 cycles) and
the latency (44 cycles)::

    PASS  slack        42 of 42 items passed, 384 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on the same layout
-----------------------------

- Clock trees: PASS. SRAM clock pins within 0.084 ns of the register mean at the slow corner,
  handshake registers +0.004 ns apart.
- Current density: PASS, at most 11.3% of a technology-LEF limit (the VDD via stack at
  131.8, 385.6 um, in the west zone).
- Scan shift of the routed netlist through all 8 chains (10,568 flops): PASS.
- Four-state check after reset, RTL and synthesized netlist: PASS.
- Floorplan check: PASS (utilization 52.9%, lane band 51.4%, channel 49.3%).

Not run in this record: the release bars (``--release``), which ``make signoff`` runs.
