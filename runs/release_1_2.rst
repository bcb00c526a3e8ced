Release 1.2: spare cells and a metal-only change
================================================

Release 1.2 lays out the base once more, with 100 groups of spare cells and the three area causes
of release 1.1 fixed, and builds two metal-only revisions from the routed bases: A1 from rev A and
B1 from rev B, which add STATUS bit 4 FULL_SCALE and read 4'h2 in ID bits 3 to 0. The RTL of the
base is release 1.1's freeze (``8a8a8fa``), unchanged.

The base and rev B were built by ``make gds revb`` at commit ``6b71cc4`` on 4 threads, and A1 by
``make reva1`` at ``3f1fab1`` on the same build. Later commits change no layout input. The one
``make signoff`` on a clean checkout that builds all four levels has not been run: the verdicts
below are whole sign-off runs on that build, one level at a time (two side by side), with the
run's folder named.

Verdicts
--------

============ ================= ===================================================================
level        run               verdict
============ ================= ===================================================================
``splitter`` ``whole12c``      SIGNOFF FAIL: 28 passed, failed record (release 1.1's figures), open
                               the area goal. The figures were then recorded (``rec_a``)
rev B        ``whole12d``      SIGNOFF FAIL: 29 passed, failed record, open the area goal. The
                               figures were then recorded (``rec_b``)
rev A1       ``whole_a1``      SIGNOFF FAIL: 29 passed, failed the area goal alone, which the
                               run read before its pending row was written (open since); the
                               figures were recorded by the same run (``--record``)
rev B1       ``whole_b1``      SIGNOFF FAIL on a GDS merged by hand from the DEF that the
                               finish stage wrote before it stopped: routing and drc (one
                               Metal2 notch) and parasitics (one open branch), see below
============ ================= ===================================================================

The own checks of rev A passed on the same build: scan shift of the routed netlist, unknown
outputs after reset, the floorplan check, clock trees, the spare check and current density.

Before and after
----------------

=================================== ==================== ====================
figure (rev A, sign-off)            release 1.1          release 1.2
=================================== ==================== ====================
routed standard cells               115,528              114,117 (2,000 spares)
standard-cell area                  1,617,400 um2        1,604,855 um2
of it spares                        none                 23,769 um2 (1.48%)
area without spares                 1,617,400 um2        1,581,086 um2
power at the workload, typical      18.07 mW             19.34 mW
clock / sequential / other / SRAM   5.08 / 6.82 / 4.11 / 2.06 mW  6.01 / 7.34 / 3.92 / 2.06 mW
setup, func slow                    +0.089 ns            +0.166 ns
hold, fast                          +0.129 ns            +0.138 ns
global-route overflow (flow)        946 tracks           569 tracks
IR drop                             0.047%               0.067%
clock slew (typical)                132 ps               134.5 ps
port skew                           0.266 ns             0.238 ns
rev B cells changed (limit)         329 (4,512)          322 (4,484)
rev B setup / hold                  +0.089 / +0.129 ns   +0.094 / +0.131 ns
=================================== ==================== ====================

The area goal of at most 1,436,000 um2 stays open. The three causes freed about 36,000 um2 at
global routing (``runs/base_causes.rst``), and the spares add 23,769 um2, which the
specification's plan charges to the goal. The power rose by 1.27 mW, 0.93 mW of it in the clock
group and 0.52 mW in the registers. The 100 spare flops on the ungated ``clk`` tree, which the plan
put at about 0.5 mW, are part of it, and we did not split the rest by cause. It stays
within the goal of 32.0 mW.

Spare cells
-----------

100 groups of 15 spares and 5 ties, 2,000 cells and 23,769 um2 (``runs/spares_base.rst``): 41 in
the lane band, 29 in the bank channel, 22 in the east zone (19 at the drain) and 8 in the west
zone (4 at the AXI core registers on ``clk``, 2 among the ``axi_aclk`` registers). The line groups
stand 420 to 442 um apart in both bands. ``make check_spares`` passed on the clock tree and final
databases: every group whole, 500 ties of at most 8 pins, 98 flops on ``clk`` and 2 on
``axi_aclk``, every spare flop a sink of its tree and none a chain end.

The three causes
----------------

From ``runs/base_causes.rst``, at global routing against release 1.1's build:

- Local reset ties: 1,063 ties of at most 8 pins in place of one tie and 1,762 buffers, 699 cells
  and 4,344 um2 fewer.
- A planned ``scan_en`` tree: 1,396 cells (10,861 um2) in place of 2,455 (19,224 um2).
- Chains by clock leaf: hold cells at the final stage 2,846 against 5,125, setup closed at
  +0.101 ns against -0.097 ns; the chain wire rose from 318 to 565 mm and the area at global
  routing by 20,013 um2, which we could not separate from the repair's spread.

Besides these, the dead buffers that repair leaves are removed by query (49 in release 1.1,
``rebuffer59`` and ``rebuffer60`` among them), and the row-N banks' crossbar entries are held in
a strip under their bank, which took the overflow over bank row N from 946 to 399 tracks in that
run and balanced bank 6's crossbar clock against its queue entries (DR27: 0.06 ns apart, against
0.49 ns, and the flow reads ``bank[6].u_queue.entry_value[43]`` at +0.493 ns against -0.04 ns).

The core reset tree
-------------------

With the spares in place, the layout routed at -0.048 ns in the flow (TNS -0.75 ns) and sign-off
read -0.015 ns on ``bank[0].u_queue.entry_event[113]`` to ``u_sequencer.pending_seen[4]``, a
one-cycle OR of every queue's pending flags across the strip. The core reset then reached its 773
pins through a daisy chain of up to 47 repair buffers across the strip. It now gets a tree by
place after stitching (115 buffers in 4 levels, dont_touch, with the repair free to add repeaters
on its upper wires), and the layout closes at +0.051 ns in the flow and +0.166 ns in sign-off. We
ran no test to separate the tree's share of that from the repair's spread between layouts. A
variant with the tree open to repair closed at +0.108 ns with 16,000 um2 less, but its reset
recovery fell to +0.510 ns, and was not kept. The layout is pinned to 4 threads from this run on.

Five worst setup paths
----------------------

Sign-off run ``whole12c``, func mode at the slow corner, the worst path of each group:

======== ================================================ ============================================
slack    from                                             to
======== ================================================ ============================================
+0.166   ``u_core_reset.second_stage``                    ``bank[7].u_gate`` (gate enable)
+0.231   ``u_lane2.u_table.u_sram``                       ``u_lane2.lut_word[51]``
+0.237   ``bank[7].u_queue.entry_valid[4]``               ``u_sequencer.pending_seen[4]``
+0.278   ``u_xbar.entry[10].event_number[0]``             ``bank[2].u_queue.entry[0].u_value_gate``
+0.284   ``u_xbar.entry[7].row[0]``                       ``bank[1].u_queue.entry[4].u_value_gate``
======== ================================================ ============================================

The metal-only change
---------------------

``runs/metal_eco_base.rst`` holds the stages and their fixes. Both levels use 67 spares (35 NAND4,
10 NOR4, 3 NAND2, 12 buffers, 4 inverters, an AOI21, a MUX2 and the FULL_SCALE flop).

=================================== ==================== ====================
frozen figure (sign-off)            A1                   B1
=================================== ==================== ====================
cells added, removed, moved         0, 0, 0              0, 0, 0
cells resized                       0                    0
nets rerouted                       285                  282
held layers changed                 none                 none
=================================== ==================== ====================

The held layers are Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, so only Metal1, Via1,
Metal2, Via2 and Metal3 changed. Both routed netlists are proved equal to the patched RTL's
synthesis (equiv).

The set path, from ``u_drain.ts_sum[12]`` to the flag, timed on sign-off's layout and parasitics
one corner at a time:

=============== ========= ========= ========= ========= ========= =========
func mode       A1 slow   A1 typ    A1 fast   B1 slow   B1 typ    B1 fast
=============== ========= ========= ========= ========= ========= =========
setup (ns)      +0.391    +3.690    +5.516    +0.664    +3.828    +5.576
hold (ns)       +4.938    +2.898    +1.780    +4.948    +2.900    +1.779
=============== ========= ========= ========= ========= ========= =========

The set path has far less margin than the plan's 3.4 ns: the tap's register sits behind port
buffers, and the 12 repeaters on ``buf_4`` take more than the planned 2.6 ns. The ``ts_*``
outputs keep +3.359 ns (A1) and +2.415 ns (B1, against its 4.35 ns budget) with the detect's load.

Rev A1's and rev B1's whole runs
--------------------------------

Rev A1 passes every check but the area goal: frozen (0 cells changed, 285 nets rerouted, no
held layer touched), equiv and rtl against the patched RTL, DRC, LVS, routing (0 violations),
antenna, slack (setup +0.158 ns, hold +0.138 ns), power (19.34 mW), IR drop (0.067%), bench,
coverage and mutants on the patched bench (28 of 30 and 20 of 20). Its current density passed on
the run's segment currents, and of its own checks the scan shift of the routed netlist (9,452
flops, the FULL_SCALE flop among them), the unknown-output check on the patched RTL and netlist
and the clock tree check passed. The floorplan check (``make reva1_check``) passed every item up
to the chains and then stopped at the routing-layer item, because the database that the ECO
writes from its DEF carries no routing-layer setting of the block. That item did not run.

Rev B1's run found two faults, both of the ECO's branches:

- ``drc`` and ``routing``: M2.b, a Metal2 notch of less than 0.21 um at (174.56, 387.47) um on
  ``_015641_``, where the ECO's Metal2 jog onto a held via meets that net's Via2 enclosure.
- ``parasitics``: ``net35284`` (the copy of ``u_drain.ts_sum[51]`` to the next flop's scan input)
  keeps its held wiring and takes a branch to ``spare_g082_nand4_1/D``, and the branch does not
  reach the pin, so the net is open. The finish stage counts router markers and antennas, and no
  check of the ECO's own finds an open branch. A1's parasitics pass.

Both stand in ``signoff/pending``. The run ends SIGNOFF FAIL with 26 checks passed, LVS among
them, failed drc and parasitics and open routing and the area goal. Its figures are not
recorded, since they come from a layout with an open net.

Not run, and open
-----------------

- The clean ``make signoff`` of all four levels.
- Rev B1's own checks, and a B1 built by make to its GDS, since its finish stage stops on the
  router marker.
- The kit's extra DRC rules on any GDS of this release. They need over an hour on one core for
  their sixth part alone, with nothing beside them, and did not fit.
- The area goal (``signoff/pending``), and rev B1's Metal2 notch and open branch.
