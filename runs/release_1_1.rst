Release 1.1: area and power recovery
====================================

Release 1.1 gates the registers of every unit by their write enables, writes merges into the
queue entries at the insert edge, and shares the SRAMs' tie cells. We cloned commit ``0318b58``
into an empty folder and ran ``make signoff`` with an empty HOME and only the tool paths in the
environment (run ``release_1_1``, 55 minutes). It synthesized the RTL, built rev A to the merged
GDS and rev B by its ECO, and ran the whole sign-off of both revisions with the release bars and
every own check.

The figures were then recorded from that build with the sign-off command's ``--record`` and
``--only`` (commits ``7e2e967`` and ``7b327c5``), and a second clone of commit ``7e2e967``, reading
the first clone's build, ran the whole sign-off of each revision again with the release bars
(rev B with the record of ``7b327c5``). The floorplan check, whose script changed, was run again
on the same build, and rev B's current density check on the currents of its final run. Nothing of
the layout was built again.

Verdicts
--------

============================== ============================== ==============================
step                           rev A                          rev B
============================== ============================== ==============================
first run, release bars        FAIL: goals, record            no verdict (stopped)
final run, release bars        FAIL: goals (area, open)       FAIL: goals (area, open)
setup, func slow               +0.089 ns                      +0.089 ns
hold, func and shift fast      +0.129 ns                      +0.129 ns
change against rev A                                          0 added, 329 moved (0.28%)
macros                         12                             12, unchanged
equivalence to the RTL         placed netlist, proved         routed netlist, proved
scan shift, routed netlist     PASS, 8 chains, 9,352 flops    PASS
four-state check after reset   PASS                           PASS
floorplan check                FAIL, then PASS (see below)    PASS, tower sums east
clock tree check               PASS, handshakes +0.049 ns     PASS, handshakes +0.049 ns
current density                PASS, at most 11.9%            PASS, at most 11.9%
============================== ============================== ==============================

The first sign-off run of rev B stopped with no verdict after 11 of its checks had passed, when
the machine ran short of memory with the extra DRC rules running beside it, so rev B's current
density check found no current files.

In the first run of rev A the record check failed because ``runs/signoff.csv`` still held
release 1.0's figures (power 38.30 against 18.07 mW, 45,768 timed endpoints against 41,658, and
the wire length), and the goals check failed on the pending area goal. A release allows nothing
open, so the final runs fail on that goal alone, and the record check passes in them.

The floorplan check failed on rev A's placed database, where five chains end on the lane pin
registers. These sample the lane ports but feed logic, so they are no synchronizer's first stage.
The check had tested for any register that samples a port, broader than the specification's rule
(section Modes and scan), and now tests for a first stage as the stitch does (commit
``7195523``). The case ``tests/cases/floorplan_chain_on_synchronizer.tcl`` moves chain 1's end to
the core reset's first stage, and the check fails on it with "1 end on a synchronizer".

In the final runs rev A passed 29 checks and rev B 30, each with the record check passing (18 and
19 figures within 2%), and each failed only the goals check, on the area goal:

    SIGNOFF FAIL splitter (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL splitter_revb (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Rev B's slew at the clock pins is 132 ps, its port skew 0.278 ns and its worst drop 0.047%.

The area goal is missed, so neither revision passes. It stays in ``signoff/pending`` with its
figure, and the power goal is met.

Before and after
----------------

Figures of release 1.0 are from its release run (``runs/release.rst``) and
``runs/recovery_baseline.rst``, those of release 1.1 from run ``release_1_1``. The areas by kind
come from ``make recovery_areas`` on each build (``RECOVERY_BUILD``).

================================ ====================== ======================
figure                           release 1.0            release 1.1
================================ ====================== ======================
synthesized cells                88,064                 87,723
registers                        10,568                 9,352
clock gates                      14                     368
routed standard cells            111,014                115,528
standard-cell area               1,595,696 um2          1,617,400 um2
  registers                      671,606                595,081
  enable muxes                   48,163                 1,225
  queue adds and compares        331,529                under other logic
  other logic                    290,064                656,660
  restructured gates, port       11,888                 88,869
  buffers, diodes
  timing repair buffers          127,010                137,225
  slew, load and wire buffers    31,375                 25,748
  hold and delay cells           39,195                 58,322
  ties                           20,771                 2,714
  clock cells (buffers, gates)   24,095                 51,554
power, whole workload (typical)  38.30 mW               18.07 mW
  clock                          8.89                   5.08
  sequential                     23.26                  6.82
  combinational                  4.07                   4.11
  SRAMs                          2.07                   2.06
steady event stream (window)     130.57 mW              89.17 mW
  standard cells alone           82.92                  41.53
setup, func slow                 +0.250 ns              +0.089 ns
hold, fast                       +0.143 ns              +0.129 ns
global route overflow            385 tracks             946 tracks
hold and delay cells             3,723                  5,806
  at SRAM inputs                 797                    751
  AXI ports and handshakes       934                    986
  scan shift                     1,306                  2,634
  other                          686                    1,435
mutants, drawn and control       27 of 30, 18 of 20     28 of 30, 20 of 20
coverage, lines and branches     100%, 99.5%            100%, 99.5%
IR drop, worst rail              0.104%                 0.047%
================================ ====================== ======================

The kinds come from ``scripts/unit_areas.py``. Its split of the queue logic follows release 1.0's
register names (held totals, take and fresh bits), which release 1.1 no longer has, so there
its queue adds and compares fall under other logic. The window runs from
the first cell accepted at a lane to the 40th ``ts_last`` beat, 2,804 cycles, and its figure is
ours (``make recovery_power``), from OpenSTA with the SAIF of three simulator runs on the routed
netlist. Its SRAM part rests on the SRAMs' Liberty power, which OpenSTA weights by the memory
enable's duty, so only the standard-cell part compares between the window and the whole run.

Cause
-----

Power fell by half. The registers' clock power went from 23.26 to 6.82 mW: the crossbar's 992
registers now open only for a matching split, the queue entries only when they take a total or a
new key, and the bank, lane, sequencer and AXI registers by their write enables. The clock tree
below the gates toggles with them, and the clock group fell from 8.89 to 5.08 mW although the tree
grew.

Area rose by 21,700 um2. What the registers and ties freed came back elsewhere:

- The queue lost 1,216 registers (76,500 um2 of registers in all), but merging at the insert edge
  puts the 24-bit entry add behind the key compare and allocation, and the repair rebuilt that
  path as 8,885 restructured gates. The logic, restructured gates and port buffers grew by
  65,100 um2, and the timing repair buffers by 10,200 um2.
- 368 gates and their subtrees add 27,500 um2 of clock cells (gates and clock buffers). The
  ``clk`` tree is 0.9 ns deeper at the slow corner.
- Hold cells grew by 2,083 (19,100 um2), almost all at scan data pins (1,306 to 2,634). The chains are stitched
  by place and cross the gated leaves, whose clocks now differ, so consecutive flops of a chain
  need hold padding in shift.
- Shared ties took 2,488 cells and 18,100 um2 off, and the slew and wire buffers 5,600 um2.

Three different attempts were made at the area (``runs/queue_structure.rst`` and
``runs/recovery_baseline.rst`` size the levers):

1. Queue structure. The standalone sizing chose the merge at insert with gated entries, 4,862 um2
   smaller per queue with scan flops. Laid out alone it grew the block by 6,933 um2.
2. Clock gates in place of hold muxes in every unit, 1,249 mux bits, which took 29,652 um2 off
   the synthesized netlist.
3. The flow: shared ties (20,300 um2 less at global route on release 1.0's netlist), repairs kept
   out of global placement (9,400 um2 less at global route, with setup 0.08 ns lower), and power
   recovery by the repair on the global routes, which the repair took back as no gain.

The best figure is this run's 1,617,400 um2 against 1,436,000. What limits it is the insert path
of the merge queue and the gated clock tree. The next steps are to stitch the chains within the
gated leaves, which would take most of the 1,328 added shift hold cells off, and to move the four
lanes' group add ahead of the crossbar register, which adds no stage.

Timing
------

The five worst setup paths of rev A at the slow corner, from the slack check of the first run:

===================================== ========================================== ========
start                                 end                                        slack ns
===================================== ========================================== ========
``u_lane3.u_table.u_sram``            ``u_lane3.lut_word[0]``                    +0.089
``u_lane3.u_table.u_sram``            ``u_lane3.lut_word[20]``                   +0.158
``u_core_reset.second_stage``         ``bank[5].u_gate.u_cell`` (gate enable)    +0.176
``u_sequencer.drain_number[2]``       ``u_sequencer.returned[6][1]``             +0.185
``u_lane0.u_table.u_sram``            ``u_lane0.lut_word[15]``                   +0.187
===================================== ========================================== ========

Setup and hold by mode and corner (ns), rev A:

======= ========== ========= ========== ========== ========= ==========
        func slow  func typ  func fast  shift slow shift typ shift fast
======= ========== ========= ========== ========== ========= ==========
setup   +0.089     +1.986    +2.900     +12.253    +16.275   +18.479
hold    +0.390     +0.227    +0.129     +0.390     +0.227    +0.129
======= ========== ========= ========== ========== ========= ==========

The flow's own timing of the routed database reads the crossbar-to-entry add of bank 6 at
-0.04 ns (design review, row DR27), on its own extraction. The ``axi_aclk`` delay chain is sized
at the tree stage and two of its eighteen buffers come out on extracted wires, as in release 1.0:
the gated ``clk`` tree ends 0.26 ns later at the handshake registers on extracted wires than the
placement estimate says, so the chain cannot be final at the tree stage yet.

The global route ends 946 tracks over the derated capacity on 605 gcells, with no edge short
of tracks, and detailed routing ends with 0 markers. The lane-band crossings of
``runs/lane_band.rst`` are gone at x = 1,500 to 1,800 um (232 tracks in 1.0, none now) and down
from 65 to 17 tracks at x = 2,500 to 3,000 um. The new overflow lies over bank row N at
x = 3,000 to 3,500 um (542 tracks), where the crossbar entries' nets and their gated clock nets
cross to the far queues.

Extra DRC rules
---------------

We ran the kit's extra rules on rev A's GDS of run ``release_1_1`` with ``make extra_drc``, a
configuration of their own whose only difference is ``extra_rules = true``, from 14:55 on the
same machine as the sign-off runs. Five of the six parts of the extra rules ended with no marker
(``extra1`` to ``extra5``, 2 to 16 minutes each), as did the main, back-end and well decks that
the run repeats. The sixth part, ``extra0``, was still running on one core after 66 minutes when
the run was stopped, because the machine ran short of memory for the sign-off runs of rev B.
So the extra rules are not complete on rev A, and were not run on rev B: its run was stopped
for the same reason before it read the GDS. Both stay open, and ``make extra_drc`` and
``make revb_extra_drc`` run them on their own.

Not run
-------

- The kit's extra DRC rules are not complete on rev A and were not run on rev B (section Extra
  DRC rules).
- ``make -C model mutants mutant_cases`` ran on commit ``8a8a8fa``, where every proof and every
  case passed, and the bank model on commit ``20db5dd``. Both stay outside ``make signoff``.
- The standalone queue proof (``make -C model queue``) ran on yices only; z3 did not finish in 20
  minutes, and its sums are 24 bits wide.
- The hand-off views of both revisions were built on the first clone with ``make views
  revb_views``, each corner's timing view in a session of its own (the fast view gives 1.61 ns of
  clock to output on ``ts_sum[0]`` against 3.60 ns in the slow one).
