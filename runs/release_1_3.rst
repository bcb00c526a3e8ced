Release 1.3: the 12-bank derivative
===================================

Release 1.3 adds a fifth level, ``splitter_12bank``: the RTL of the release 1.1 freeze with
NUM_BANKS = 12 at its top, for a sector whose events come faster, in an outline of its own with
16 SRAMs. The four levels of release 1.2 are left as they are. ``make signoff`` now runs its
whole sign-off runs in lanes that only call the sign-off command, after every layout has been
built, so that no two sub-makes write one checksum stamp (in a clean run of release 1.2's last
commit, two lanes raced on ``build/stamps/synth.md5`` and rev A's whole run never started).

All five levels were built and judged by one ``make signoff`` on a clean clone of commit
``65a3b83`` (run ``release_1_3``), on 4 threads for each layout, two layouts side by side, and 6
for each whole run, two runs side by side. The run took 1 hour 54 minutes: 19 minutes for the five layouts, 1 hour 24 minutes for the five whole runs (rev A, A1
and B1 in one lane, the 12-bank level and rev B in the other) and 11 minutes for the own checks.
The four final DEFs of rev A, B, A1 and B1 came out byte for byte equal to those of release 1.2
(md5 ``dc5b0bc7``, ``8ebd1c46``, ``02ce033a`` and ``bd5576d1``), and the 12-bank final DEF equal
to that of the working build on which its record was written. No stamp was written twice: the
lanes ran only the sign-off command. The later commits add the records and these documents, and
change no layout input.

Verdicts
--------

=============== ====================== ============================================================
level           run                    verdict
=============== ====================== ============================================================
rev A           ``splitter``           SIGNOFF FAIL: 29 passed, failed goals (the open area goal
                                       alone)
rev B           ``splitter_revb``      SIGNOFF FAIL: 30 passed, failed goals (the open area goal
                                       alone)
rev A1          ``splitter_reva1``     SIGNOFF FAIL: 30 passed, failed goals (the open area goal
                                       alone)
rev B1          ``splitter_revb1``     SIGNOFF FAIL: 30 passed, failed goals (the open area goal
                                       alone)
12 banks        ``splitter_12bank``    SIGNOFF PASS: 30 passed, the record among them
=============== ====================== ============================================================

Own checks
----------

All 27 own checks of the same ``make signoff`` passed: on each of the five levels the scan shift
of the routed netlist, the four-state check (no unknown control output in 900 cycles after
reset), the floorplan check, the clock tree check and current density, with the spare check on
rev A and on the 12-bank level. On the 12-bank level they read:

- scan shift: 8 chains, 13,244 flops, 131 on ``axi_aclk`` and 1,865 to 1,881 a chain on ``clk``;
- floorplan: utilization 52.8%, lane band 53.1%, shared channel 52.5% (at most 60%), row M facing
  north, 412 ports on their edges;
- clock trees: ``clk`` skew 0.429 ns slow and 0.176 ns fast over 13,141 registers, 28 SRAM clock
  pins within 0.240 ns of the register mean, the handshakes 0.034 ns apart (at most 0.100);
- current density: at most 7.9% of a limit (Metal1), and at most 6.7% in the vias;
- spares: 120 groups of 20, 600 ties of at most 8 pins, 118 spare flops on ``clk`` and 2 on
  ``axi_aclk``, none at a chain end.

The target ends with the four 8-bank whole runs listed as failed, as the open area goal requires
under the release bars.

The derivative against rev A
----------------------------

Rev A's figures are those of its whole run in the same ``make signoff``; the derivative's are
from its own.

=================================== ============================== ==============================
figure                              rev A                          12 banks
=================================== ============================== ==============================
SRAMs                               12, 1,370,543 um2              16, 1,755,609 um2
synthesized cells                   87,723                         130,568
registers at synthesis              9,352                          13,124
routed cells                        114,117                        159,471
of them spares                      2,000 in 100 groups            2,400 in 120 groups
standard-cell area                  1,604,855 um2                  2,222,584 um2
die                                 4,964.64 x 1,107.54 um         4,964.64 x 1,485.54 um
die area (goal)                     5,498,537 um2 (5,500,000)      7,375,170 um2 (7,500,000)
event interval (goal)               70.26 cycles (80)              52.29 cycles (60)
latency (goal)                      44 cycles (44)                 44 cycles (44)
spread shower interval              96 cycles                      86 cycles
power at the workload (goal 32.0)   19.34 mW                       22.24 mW
clock / sequential / other / SRAM   6.01 / 7.34 / 3.92 / 2.06 mW   7.06 / 8.63 / 4.94 / 1.61 mW
setup, func slow                    +0.166 ns                      +0.175 ns
hold, fast                          +0.138 ns                      +0.111 ns
clock slew (typical)                134.5 ps                       131.4 ps
port skew                           0.238 ns                       0.260 ns
static IR drop                      0.067%                         0.059%
wire length                         9.27 m                         13.01 m
global-route overflow (flow)        569 tracks                     1,452 tracks
scan flops and chain wire           9,452, 565 mm                  13,244, 724 mm
mutants                             28 of 30, 20 of 20             29 of 30, 18 of 20
=================================== ============================== ==============================

The SRAMs draw less at 12 banks, because each bank sees fewer reads and updates per event. The
interval is bound by the read ports, about 43 cycles a bank and event against the 60 allowed, and
the drain's 32 beats and the 40 cells of the longest lane set its floor.

Arrangement
-----------

The level is built with rows M and N facing one shared channel (``runs/bank12_floorplan.rst``).
With every bank row's pins south, the first global route left 2,874 overflow tracks against
1,237, mostly in channel 1 where B5's and B6's queues meet the wires that climb through row M's
gaps to channel 2; the crossbar's entries reached their queues at -0.062 ns against +0.064 ns, and
a fresh global route of each read -0.236 ns against +0.064 ns. The crossbar's first stage, from
the lanes to its entries, was 46 ps better with all rows south, with more than 0.9 ns to spare in
both. Row M now stands 20 um above row S, so the gaps of both rows form one feed column from the
lane band into the shared channel.

Worst setup paths
-----------------

The five worst register and SRAM endpoints at the slow corner, and the worst path of each group
that 12 banks lengthen, read by ``bank12/path_groups.tcl`` on the release run's layout and
slow-corner parasitics (the same lines came from the record run's):

::

    path_groups: crossbar      +0.969 ns u_lane0.split_valid[0]$_DFF_PP0_/Q -> u_xbar.entry[44].row[0]$_DFF_P_/D
    path_groups: queue_entry   +0.249 ns u_xbar.entry[23].row[2]$_DFF_P_/Q -> bank[5].u_queue.entry_value[185]$_DFF_P_/D
    path_groups: pending_or    +0.251 ns bank[1].u_queue.entry_event[96]$_DFF_P_/Q -> u_sequencer.pending_seen[3]$_DFF_PP0_/D
    path_groups: credits       +1.484 ns u_core_reset.second_stage$_DFF_P_/Q -> u_sequencer.credit[11][2]$_DFF_PP0_/RESET_B
    path_groups: lut_enable    +0.555 ns u_sequencer.returned[11][2]$_DFF_PP0_/Q -> u_lane0.u_table.u_sram/A_MEN
    path_groups: drain_output  +1.780 ns bank[5].u_bank.rd_word[17]$_DFF_P_/Q -> u_drain.ts_sum[92]$_DFF_PP0_/D
    path_groups: worst +0.173 ns u_lane3.u_table.u_sram/A_DOUT[19] -> u_lane3.lut_word[19]$_DFF_P_/D
    path_groups: worst +0.206 ns u_lane3.u_table.u_sram/A_DOUT[43] -> u_lane3.lut_word[43]$_DFF_P_/D
    path_groups: worst +0.227 ns u_sequencer.returned[11][2]$_DFF_PP0_/Q -> u_lane0.u_lookup_gate.u_cell/GATE
    path_groups: worst +0.232 ns u_lane3.u_table.u_sram/A_DOUT[18] -> u_lane3.lut_word[18]$_DFF_P_/D
    path_groups: worst +0.246 ns u_lane3.u_table.u_sram/A_DOUT[44] -> u_lane3.lut_word[44]$_DFF_P_/D

The pending OR of DR38 keeps +0.251 ns (+0.237 ns at 8 banks), so the queues keep the
combinational OR. The worst paths are the LUT read data of lane 3 and a credit return into lane
0's lookup gate. Sign-off's own worst, +0.175 ns, is the same LUT path.

Overflow
--------

The flow's global route of the level ends with 1,452 tracks over the adjusted capacity on 1,179
gcell edges, every one with tracks to spare, against 569 for rev A. The tightest area is
(2,476.8, 964.8) um at 121% of what detailed routing can fill, in the shared channel above B6.
Detailed routing ended with no marker, and sign-off's DRC and the router's check found none.

The layout
----------

- The repair stage of the routed layout (``runs/bank12_signoff_first.rst``) resized 6 scan_en
  leaves, buffered 17 long nets and took 41 chained buffers off the core reset tree.
- The tree is balanced at all 28 SRAM clock pins, 2.597 to 2.843 ns at the slow corner, at most
  0.240 ns ahead of the register mean. SRAM hold closes at both corners (+0.298 ns slow and +0.131 ns fast in the flow's
  own timing of the SRAM inputs).
- 120 spare groups, with a line along the lane band and one along the shared channel (rows S and
  M stand back to back, so there is no third band), and one group at each of the 12 queues.
- The hand-off views name the cell ``splitter_12bank`` (``make bank12_views``), and the
  abstract's pin check passes on them.

Extra DRC rules
---------------

``make bank12_extra_drc`` ran the kit's extra rules on the level's GDS from the working build,
whose final DEF equals the release run's, beside the level's other runs (commit ``9a6cf67``).
Eight of its nine parts ended with no marker. The ninth, ``extra0``, the longest at 8 banks (72
minutes there), was still running after 102.7 minutes when the kernel's out-of-memory killer
stopped it, which we had set to take the extra rules' processes first so that the record run and
the release run beside them went on. So the drc check of that run failed, and extra0 is not run
to its end on this level.

=========== ====================== ============
part        time                   markers
=========== ====================== ============
extra0      stopped at 102.7 min   not finished
extra1      13.3 min               0
extra2      29.5 min               0
extra3      29.6 min               0
extra4      64.7 min               0
extra5      17.5 min               0
main        12.9 min               0
back end    13.3 min               0
wells       10.9 min               0
=========== ====================== ============

The times are longer than at 8 banks partly because the parts shared the machine with two whole
runs of the sign-off command. A second run on the otherwise idle machine (from 13:07, commit
``bbd8ade``) again found no marker in every part that ended, and its ``extra0`` was still running
after 69 minutes when this record was written, so that part has not run to its end.

Equivalence to the RTL
----------------------

In every level's whole run, ``equiv`` proved the routed netlist equal to the synthesized one in
full, with ``scan_en`` held low. The ``rtl`` check of the synthesized netlist against the RTL
proved every compare point but the lanes' split products, which it rests on 20,000 random cycles:

=================== ============================
level               points on random cycles
=================== ============================
rev A, rev B        281 of 31,851
rev A1, rev B1      A1 220 of 31,854, B1 220 of 31,854
12 banks            222 of 44,403
=================== ============================

Release 1.2's record and the README called the RTL equivalence proved; it is proved but for
these points.

CI
--

A clean clone of ``65a3b83`` passed all 19 steps of ``.ci/run`` in 19.8 minutes (1,188 s) with an
empty home folder, while the release run built its layouts beside it. The seven new steps are
the level's bench and coverage, its range cases, its layout through detailed placement with the
same stops as rev A's, the equivalence of its placed netlist to its RTL (about a minute), its
early run, its floorplan check and the case that check must fail. The level's mutants take 7
minutes on 6 threads and are left to its whole run in ``make signoff``, which judges them, so
that CI stays near 20 minutes.

Not run
-------

- The all-south arrangement was taken to global route only.
- The level's views are not part of ``make signoff``; ``make bank12_views`` wrote them from the
  working build, whose final DEF equals the release run's.
- ``make set_path_slack`` was not run again, since A1's and B1's layouts are those of release 1.2.
- The extra DRC rules were not run again on the four 8-bank levels, whose GDS come from the same
  DEFs as release 1.2's, where every part was clean.
- ``extra0`` of the extra rules did not finish on the 12-bank GDS (above).
