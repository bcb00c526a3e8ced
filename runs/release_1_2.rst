Release 1.2: spare cells and a metal-only change
================================================

Release 1.2 lays out the base once more, with 100 groups of spare cells and the three area causes
of release 1.1 fixed, and builds two metal-only revisions from the routed bases: A1 from rev A and
B1 from rev B, which add STATUS bit 4 FULL_SCALE and read 4'h2 in ID bits 3 to 0. The RTL of the
base is release 1.1's freeze (``8a8a8fa``), unchanged.

All four levels were built and judged by one ``make signoff`` on a clean clone of commit
``775125b`` (runs ``splitter``, ``splitter_revb``, ``splitter_reva1`` and ``splitter_revb1``), on
4 threads for the layout and 6 for each sign-off run, two runs side by side. The four final
DEFs came out byte for byte equal to those of the working build, so the layout repeats exactly.
The verdicts use the release bars, under which the open area goal fails. The later commits add
a timing report (``make set_path_slack``), the records and these documents, and change no
layout input.

Verdicts
--------

=========== ==================== ================================================================
level       run                  verdict
=========== ==================== ================================================================
rev A       ``splitter``         SIGNOFF FAIL: 29 passed, failed goals (the open area goal alone)
rev B       ``splitter_revb``    SIGNOFF FAIL: 29 passed, failed goals (area) and record, which
                                 held 329 changed cells from release 1.1 against 322. Run
                                 ``rec12_b`` then wrote the record and
                                 ended SIGNOFF OPEN, 29 passed, the area goal open
rev A1      ``splitter_reva1``   SIGNOFF FAIL: 30 passed, failed goals (the open area goal alone)
rev B1      ``splitter_revb1``   SIGNOFF FAIL: 29 passed, failed goals (area) and record, since
                                 B1 had no row in ``runs/signoff.csv``. Run ``rec12_b1`` then
                                 wrote it and ended SIGNOFF OPEN, 29 passed, the area goal
                                 open
=========== ==================== ================================================================

The 20 own checks of the same ``make signoff`` passed on all four levels: the scan shift of each
routed netlist (8 chains, 9,452 flops with the spares), the unknown-output check (no unknown
control output in 900 cycles after reset, on the patched RTL and netlists for A1 and B1), the
floorplan check, the clock tree check (``clk`` skew 0.137 ns over 9,341 registers at the fast
corner), current density on each run's segment currents, and the spare check on rev A. The target
ends with the four whole runs listed as failed, as the open area goal requires under the release
bars.

Before and after
----------------

=================================== ============================== ==============================
figure (rev A, sign-off)            release 1.1                    release 1.2
=================================== ============================== ==============================
routed standard cells               115,528                        114,117 (2,000 spares)
standard-cell area                  1,617,400 um2                  1,604,855 um2
of it spares                        none                           23,769 um2 (1.48%)
area without spares                 1,617,400 um2                  1,581,086 um2
power at the workload, typical      18.07 mW                       19.34 mW
clock / sequential / other / SRAM   5.08 / 6.82 / 4.11 / 2.06 mW   6.01 / 7.34 / 3.92 / 2.06 mW
setup, func slow                    +0.089 ns                      +0.166 ns
hold, fast                          +0.129 ns                      +0.138 ns
global-route overflow (flow)        946 tracks                     569 tracks
IR drop                             0.047%                         0.067%
clock slew (typical)                132 ps                         134.5 ps
port skew                           0.266 ns                       0.238 ns
rev B cells changed (limit)         329 (4,512)                    322 (4,484)
rev B setup / hold                  +0.089 / +0.129 ns             +0.094 / +0.131 ns
=================================== ============================== ==============================

The area goal of at most 1,436,000 um2 stays open. The three causes freed about 36,000 um2 at
global routing (``runs/base_causes.rst``), and the spares add 23,769 um2, which the
specification's plan charges to the goal. The power rose by 1.27 mW, 0.93 mW of it in the clock
group and 0.52 mW in the registers. The 100 spare flops on the ungated ``clk`` tree, which the plan
put at about 0.5 mW, are part of it, and we did not split the rest by cause. It stays
within the goal of 32.0 mW.

Spare cells
-----------

100 groups of 15 spares and 5 ties, 2,000 cells and 23,769 um2. In the release layout (the
spare stage's report and ``flow/spares.csv`` of the clean run) 45 groups stand in the lane band,
26 in the bank channel, 22 in the east zone (19 of the 20 drain groups) and 7 in the west zone.
Four groups serve the AXI core registers on ``clk``, three in the west zone and one just inside
the lane band, and two stand among the ``axi_aclk`` registers. The trial layout of
``runs/spares_base.rst`` split them 41, 29, 22 and 8. The line groups stand 420 to 442 um apart in
both bands. ``make check_spares`` passed in the clean run: every group whole, ties of at most 8
pins, 98 flops on ``clk`` and 2 on ``axi_aclk``, every spare flop a sink of its tree and none a
chain end.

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

Sign-off run ``whole12c`` on the same layout, func mode at the slow corner, the worst path of each
group (the clean run ``splitter`` reads the same worst slack, +0.166 ns):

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
base layers, clock tree, ports      unchanged            unchanged
=================================== ==================== ====================

The held layers are Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, so only Metal1, Via1,
Metal2, Via2 and Metal3 changed. Both routed netlists are proved equal to the patched RTL's
synthesis (equiv), and both layouts pass DRC, LVS, routing and parasitics. ``make reva1_views``
and ``make revb1_views`` wrote the hand-off sets on the working build of the same layouts, and
the abstracts' pin edges passed (tower sums north in A1, east in B1).

The set path runs from ``u_drain.ts_sum[12]`` to the flag. ``make set_path_slack`` timed it on
the layout, parasitics and Liberty files of the clean runs, one session a corner:

=============== ========= ========= ========= ========= ========= =========
func mode       A1 slow   A1 typ    A1 fast   B1 slow   B1 typ    B1 fast
=============== ========= ========= ========= ========= ========= =========
setup (ns)      +0.391    +3.689    +5.514    +0.666    +3.827    +5.575
hold (ns)       +4.937    +2.900    +1.781    +4.949    +2.901    +1.780
=============== ========= ========= ========= ========= ========= =========

The set path has far less margin than the plan's 3.4 ns: the tap's register sits behind port
buffers, and the 12 repeaters on ``buf_4`` take more than the planned 2.6 ns. The whole runs read
A1's worst setup at +0.158 ns and B1's at +0.086 ns, both on paths of the base.

Rev B1's two faults
-------------------

The first B1 (run ``whole_b1``, on a GDS merged by hand) failed drc, routing and parasitics.
Both faults came from the splice of a branch into its net's held wiring
(``eco/metal/def_nets.py``):

- Open branch. On ``net35284`` the router landed its Via1 one track above the held Via1 on the
  anchor pin, on the held Metal2 itself, and joined the two on Metal1. Bridge, via and held
  Metal2 closed a loop through the pin. Sign-off's extractor broke the loop so that the branch
  to ``spare_g082_nand4_1/D`` stood apart, while the flow's extractor kept it whole and LVS,
  which traces the drawn shapes, passed. The splice now drops such a bridge with its via and the
  Metal1 patches along it, since the held Metal2 already joins the branch there. It also refuses
  any branch that still meets its held wiring at two places. ``make splice_cases`` shows the
  first rule on B1's routed branch and the second failing on a case with a second joint. A1 had
  the same kind of bridge on ``net35338``, where the extractor happened to keep the net whole, and
  it is gone too.
- Metal2 notch. The jog onto ``_015641_``'s held Via1 ended 0.175 um above the held Via2 pad,
  which is 0.21 um wide against the wire's 0.20, and left a 5 nm notch (M2.b). The splice now
  widens the held wire to the pad's width between the jog and that pad.

The ECO's finish now also sets the block's routing layers, which the DEF does not carry, so the
floorplan check runs to its end on A1 and B1. With these fixes the finish stages read 0 router
markers and 0 antenna violations on both levels, and the ``--only`` runs ``a1_fix`` and
``b1_fix`` passed routing, drc and parasitics before the clean run.

Extra DRC rules
---------------

We ran the kit's extra rules with ``make reva1_extra_drc`` on A1's GDS of the clean run from
03:11, and on B1's from 03:16 with the same sign-off command as ``make revb1_extra_drc``. The two
ran side by side with nothing else until 04:00. Rev A's run (the command of ``make extra_drc``)
then started beside their last part, once memory allowed it. Each run holds the GDS to its
database, then runs the six extra parts and the main, back-end and well decks, several at a time.

============ ========== ========== ========== ========== ==============================
part         A1         B1         rev A      rev B      markers
============ ========== ========== ========== ========== ==============================
extra0       73.3 min   72.1 min   71.6 min   72.3 min   0 on each
extra1       8.8 min    8.9 min    8.9 min    8.5 min    0 on each
extra2       16.4 min   16.5 min   16.7 min   17.2 min   0 on each
extra3       16.3 min   16.3 min   15.9 min   17.1 min   0 on each
extra4       38.2 min   38.3 min   36.1 min   39.4 min   0 on each
extra5       10.5 min   11.2 min   10.2 min   11.8 min   0 on each
main         9.2 min    9.0 min    7.4 min    8.3 min    0 on each
back end     9.3 min    8.8 min    8.0 min    8.9 min    0 on each
wells        6.6 min    6.9 min    6.1 min    7.1 min    0 on each
whole run    78.9 min   77.6 min   78.1 min   77.6 min   drc passed, 3 of 3 items
============ ========== ========== ========== ========== ==============================

All four runs passed drc with no marker in any part. The parts ran side by side in each run, so
a part's time includes its share of the machine, and extra0 alone sets the run's length. Rev B's
run started at 04:53, after A1's and B1's had ended, beside rev A's extra0 until 05:18.

Not run, and open
-----------------

- The area goal stays open in ``signoff/pending`` on all four levels, with its best figure and
  what limits it.
- ``make signoff`` was not run a second time after rev B's and rev B1's records were written.
  Their record runs ``rec12_b`` and ``rec12_b1`` judged the same layouts without the release
  bars, and every check but the open area goal passed there.
- The splice's loop check reads joints in the DEF wiring only. A branch that meets its held
  wiring once in wiring and once more through the anchor pin's own Metal1 would not be seen.
- The set path's slack comes from ``make set_path_slack``, our own timing of sign-off's views,
  not from a check of the sign-off command.
