Release 1.4: the 12-bank level before its masks
===============================================

Release 1.4 prepares ``splitter_12bank`` for its masks. Its routed stages now time and extract
as sign-off does, its scan enable tree is built by span, its three mutant survivors are answered,
and the kit's extra DRC rules were run on its GDS. The four 8-bank levels are taped out, so every
flow change is a setting of the 12-bank level or a step that only it takes, and their final DEFs
must stay those of release 1.2.

All five levels were built and judged by one ``make signoff`` on a clean clone of commit
``d67f584`` with an empty home folder (run ``release_1_4``), on 4 threads for each layout, two
layouts side by side, and 8 for each whole run, two runs side by side. The run took 1 hour 30 minutes (5,387 s): about 20 minutes of layouts, then the whole runs
in two lanes and the own checks. The 12-bank whole run did not end in it. The kernel's
out-of-memory killer stopped it at 21:30, four minutes in, because a partial sign-off run that we
had started beside the release on the working build, to renew the level's recorded figures
(``rec14b``), took memory at the same time as the two lanes. We ran ``make judge_splitter_12bank``
again in the same clone at 22:15, beside the last 8-bank lane and the own checks, and it ended
SIGNOFF PASS at 22:45. The two own checks that read its report, ``bank12_current_density`` (which
had failed for want of the report) and ``bank12_correlation``, were then run again in the clone,
and both passed. A first clean run of this release, on commit ``bb8b267``, was stopped after its
12-bank whole run failed the clock slew limit (section Flow against sign-off). The four
8-bank final DEFs came out byte for byte those of release 1.2, and the 12-bank final DEF equal to
that of the working build on which the figures below were read:

============ ========================== ===========================
level        final DEF md5              release 1.2
============ ========================== ===========================
rev A        ``dc5b0bc79391a160``       equal
rev B        ``8ebd1c466560b009``       equal
rev A1       ``02ce033a546a2d45``       equal
rev B1       ``bd5576d1307b1bf2``       equal
12 banks     ``61c2bb9d1dc0be8a``       (new layout)
============ ========================== ===========================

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
                                       (``make judge_splitter_12bank``, see above)
=============== ====================== ============================================================

All 29 own checks passed: on each of the five levels the scan shift of the routed netlist, the
four-state check, the floorplan check, the clock tree check and current density, the spare check
on rev A and on the 12-bank level, and the level's new scan enable tree check and timing
comparison. The scan shift moved all 13,244 flops of the 12-bank level's 8 chains (131 on
``axi_aclk``, 1,866 to 1,879 a chain on ``clk``), and its current density reached at most 13.3% of
a limit (Metal1).

Flow against sign-off
---------------------

``runs/bank12_correlation.rst`` holds the analysis on release 1.3's layout. In short, the flow
read the worst 500 setup paths 366 ps slower than sign-off on average: 298 ps came from the
kit's later Liberty, which the flow read and sign-off does not, and the rest from the router's
own extraction, whose extra coupling outweighed the tenth of the via resistance that the
platform's wire settings give it. The level's routed stages now read sign-off's Liberty and
extract the wires with sign-off's extractor from a DEF. On the new layout, ``make
bank12_correlation`` in the same ``make signoff`` compared the flow's final timing with the whole
run's:

=============================== ====== ==================== ==================
paths                           count  mean                 largest
=============================== ====== ==================== ==================
setup, func slow                500    -0.5 ps              -16.1 ps
  longest net 100 to 500 um     143    -0.5 ps              -1.9 ps
  longest net 500 to 1,500 um   351    -0.6 ps              -16.1 ps
  longest net 1,500 um and over 6      -1.2 ps              -4.0 ps
hold, func slow                 200    -22.4 ps             -147.1 ps
hold, func fast                 200    0.0 ps               -0.4 ps
=============================== ====== ==================== ==================

The flow's SPEF equals sign-off's on every net of the setup paths. The hold paths at the slow
corner agree within 2 ps but for 32 trigger-cell input paths of lane 3, which the flow reads up
to 147 ps below sign-off (``runs/bank12_correlation.rst``).

The slow-corner setup and hold of the flow's final report and of sign-off's whole run:

=============================== ============ ============
figure                          flow         sign-off
=============================== ============ ============
setup, func slow                +0.056 ns    +0.056 ns
hold, func slow                 +0.327 ns    +0.326 ns
hold, func fast                 +0.114 ns    +0.114 ns
=============================== ============ ============

A few lines of each report on the worst setup path::

    flow (build/bank12/flow/9_final.log)
      func_slow setup worst 0.056
      func_fast hold worst 0.114
    sign-off (timing/func/slow_1p08V_125C/sta.tsv)
      worst  max  0.056324

The repair stage lost two of its three parts. It no longer buffers long nets on paths within
0.15 ns, since that margin stood only for the disagreement, and no longer resizes scan enable
leaves, since the tree is now built by span. It keeps the removal of chained repair buffers from
the core reset tree. It adds one setup repair with 0.05 ns to spare, and the sizing of a clock
leaf whose registers see more than 0.22 ns of slew at the slow corner. The first whole run of
this release (commit ``bb8b267``, stopped) failed the clock slew limit at the typical corner on
six registers of bank 6's queue, at 187 ps against 150: timing repair had moved one of them
370 um from the other five of its leaf, a ``sg13g2_buf_2``. In the released layout the setup
repair found no path below its margin, the leaf became a ``sg13g2_buf_4``, and the chain removal
took 52 of the 55 chained buffers that it found (three are held by the timer as constrained).

========================= ============================ ============================
repair stage              release 1.3                  release 1.4
========================= ============================ ============================
scan enable leaves        6 resized to buf_8           none (tree by span)
long nets                 17 buffered                  none (part removed)
core reset chains         41 buffers removed           52 buffers removed
setup repair              (none)                       no path below 0.05 ns
clock leaves              (none)                       1 sized up to buf_4
========================= ============================ ============================

Scan enable tree
----------------

The tree builder moves clock gates toward their registers, and timing repair moves cells along
late paths in every stage. At release 1.3 the drain gate left its leaf by 2.2 mm in the clock
tree stage; in this release's first layout a leaf's cells spread over 531 um by the end of
detailed placement and 379 um by the end of global routing. The level now clusters the leaves by
place with a bound of 120 um on the half-perimeter of each leaf's cells (``scan_leaf_span``), and
builds the tree three times: at detailed placement, once the clock tree stands, and on the last
placement of the detailed route stage, after the repair on extracted wires, with the port's own
net repaired again. ``make bank12_scan_enable_tree`` reads the final layout, in shift mode at
the slow corner with the case analysis lifted, and fails on a leaf over 150 um or a slew over
Liberty's 2.507 ns; its case holds the same layout to 20 um and 0.5 ns and must fail.

On the released layout, in the release run::

    PASS 1880 scan enable leaves span at most 119.9 um (scan_enable_buffer_0_1337), limit 150.0 um
    PASS scan enable leaf: worst slew 0.575 ns at u_axi.write_word\[13\]$_DFF_P_/SCE, limit 2.507 ns
    PASS scan enable level 1: worst slew 0.756 ns at scan_enable_buffer_0_1534/A, limit 2.507 ns
    PASS scan enable level 2: worst slew 0.790 ns at scan_enable_buffer_1_104/A, limit 2.507 ns
    PASS scan enable level 3: worst slew 0.832 ns at scan_enable_buffer_2_10/A, limit 2.507 ns
    PASS scan enable port: worst slew 0.278 ns at load_slew85241/A, limit 2.507 ns

and its case failed, as it must (``FAIL 1880 scan enable leaves span at most
119.9 um ... limit 20.0 um``, ``FAIL scan enable leaf: worst slew 0.575 ns ... limit 0.500 ns``).
Sign-off's own slew check passed with no scan enable pin over its limit, where release 1.3's
first whole run had nine.

Legalization put one leaf buffer 208 um south of its cells, which span 53 um among the west
zone's AXI write registers, where the rows are full. Its slew shows it, at 0.575 ns the worst
leaf, and the check does not count the buffer itself in the span.

Survivors and the ROW_RANGE meeting
-----------------------------------

The specification's Mutant survivors has the 12-bank rows and the derivation of the merges
run's bound. The release run's mutants check caught 29 of the 30 drawn mutants and all 20 control mutants.
The one survivor is 14, the stale-tag select, which no test can catch.

- Survivor 100 (bank 6's key compare, lane 3 and entry 12) and survivor 107 (bank 10's valid
  term, lane 1 and entry 1): ``test=merges`` sends 24 events that repeat towers in every queue
  from every lane, and fails an event over 64 cycles. ``make bank12_cases`` fails it on the
  cases ``bank12_merge_key_bank6`` (event 4, 65 cycles) and ``bank12_merge_valid_bank10``
  (event 2, 66 cycles), and the RTL gives 64 in all 24 events.
- Survivor 14 (bank 1's stale-tag select): redundant, by the bank model's invariant that stale
  words hold no sum, which now also holds with gaps in the drain (275,182 states, 179 s).
- The range run starts a software clear of ROW_RANGE 3 to 7 ``axi_aclk`` edges before a dropped
  split on each lane, so the clear reaches the flag from 2 edges before the set to 2 edges after
  it. They met on one edge in 4 of 20 trials, and the set won each time; the case
  ``bank12_range_clear_wins`` fails the run.
- ``test=merges`` takes the place of the third seed of ``test=resets`` in the level's runs,
  since the bench allows twelve; seeds 1 and 4 stay.

Extra DRC rules
---------------

``make bank12_extra_drc`` ran on the release run's GDS in its clone from 22:52 to 00:28, with
nothing else running on the machine, and every part ended with no marker (``PASS drc 3 of 3
items passed, 5774 s``). The parts run four at a time on one core each, with the peak resident
memory that a monitor read every 30 seconds:

=========== ========================= ======== ===========
part        ran                       markers  peak memory
=========== ========================= ======== ===========
extra0      22:57:42 to 00:28:07      0        8.2 GB
extra1      22:57:42 to 23:07:53      0        3.4 GB
extra2      22:57:42 to 23:18:41      0        5.8 GB
extra3      23:07:54 to 23:28:03      0        6.3 GB
extra4      22:57:42 to 23:41:30      0        4.6 GB
extra5      23:18:43 to 23:31:38      0        5.6 GB
wells       to 23:36:18               0
main        to 23:41:57               0
back end    to 23:47:17               0
=========== ========================= ======== ===========

``extra0`` reported ``Number of DRC errors for maximum rule set: 0`` after 5,422.6 s. The
memory of the last three parts was not read, and density is not part of the check. In release
1.3, ``extra0`` had not ended after 102.7 minutes beside two whole runs, when the out-of-memory
killer stopped it.

The derivative against release 1.3
----------------------------------

From the whole runs of release 1.3 and 1.4, and the flow's logs for the stages:

=================================== ============================== ==============================
figure                              release 1.3                    release 1.4
=================================== ============================== ==============================
setup, func slow                    +0.175 ns                      +0.056 ns
hold, fast / slow                   +0.111 / +0.347 ns             +0.114 / +0.326 ns
power at the workload               22.24 mW                       21.92 mW
clock / sequential / other / SRAM   7.06 / 8.63 / 4.94 / 1.61 mW   6.65 / 8.64 / 5.02 / 1.61 mW
standard-cell area                  2,222,584 um2                  2,248,136 um2
routed cells                        159,471                        160,722
scan enable buffers                 1,969, 6 resized after route   2,149, none resized
repair stage                        64 cells                       52 buffers removed, 1 sized
worst scan enable leaf slew         3.678 ns before the resize     0.575 ns
clock slew (typical)                131.4 ps                       134.9 ps
port skew                           0.260 ns                       0.281 ns
static IR drop                      0.059%                         0.083%
global-route overflow (flow)        1,452 tracks                   1,375 tracks, 0 edges short
wire length                         13.01 m                        12.99 m
mutants                             29 of 30, 18 of 20             29 of 30, 20 of 20
=================================== ============================== ==============================

The area grew by 25,552 um2 (1.1%), most of it in the scan enable tree's 180 more buffers and in
the repairs of a layout that the flow now reads as sign-off does. Power fell by 0.33 mW, with
0.41 mW less in the clock tree.

Worst setup paths
-----------------

By ``bank12/path_groups.tcl`` with the slow-corner SPEF of a partial sign-off run (``rec14``) on
the layout before the clock leaf's sizing, which differs from the released one in that buffer
alone (the released layout's worst setup is +0.056 ns, on the same path)::

    path_groups: crossbar      +0.482 ns u_lane0.split_valid[3]$_DFF_PP0_/Q -> u_xbar.entry[44].row[0]$_DFF_P_/D
    path_groups: queue_entry   +0.058 ns u_xbar.entry[26].value[6]$_DFF_P_/Q -> bank[6].u_queue.entry_value[90]$_DFF_P_/D
    path_groups: pending_or    +0.082 ns bank[8].u_queue.entry_valid[15]$_DFF_PP0_/Q -> u_sequencer.pending_seen[4]$_DFF_PP0_/D
    path_groups: credits       +1.934 ns u_core_reset.second_stage$_DFF_P_/Q -> u_sequencer.credit[11][2]$_DFF_PP0_/RESET_B
    path_groups: lut_enable    +0.338 ns u_sequencer.returned[8][0]$_DFF_PP0_/Q -> u_lane3.u_table.u_sram/A_MEN
    path_groups: drain_output  +1.454 ns bank[2].u_bank.rd_word[21]$_DFF_P_/Q -> u_drain.ts_sum[97]$_DFF_PP0_/D

Setup fell from +0.175 to +0.058 ns. The old flow read its layout 0.37 ns slower than sign-off
and its repairs aimed at that, so the layout kept a margin that the flow could not see. The new
flow reads sign-off's figures, and its repair on extracted wires, which aims at 0.1 ns, stopped
at +0.057 ns. The queue entries behind the crossbar of bank 6 and the pending OR from bank 8 are
the nearest paths.

Trial layouts
-------------

The settings were chosen on these layouts of the working tree, each from the synthesized netlist
of the release:

=================================== ================ ================ ===============================
layout                              global route     final            what it showed
=================================== ================ ================ ===============================
sign-off's Liberty from the         -1.508 ns        -0.656 ns        clock arrivals spread over
floorplan on, leaves by span                                          0.64 ns in place of 0.38
sign-off's Liberty from the         -0.375 ns        not routed       the Liberty alone spoils the
floorplan on, leaves by count                                         tree and global route
the kit's Liberty, leaves by span   +0.308 ns        not routed       kept for placement and tree
routed stages on sign-off's views,  +0.308 ns        +0.071 ns flow,  sign-off within 3 ps; drain
leaves by span at placement only                     +0.074 sign-off  gate's leaf 3.679 ns of slew
tree built again after the tree     +0.307 ns        -0.012 ns        leaves stretched 379 um by
and at global route only                                              global route's repair
tree built again after the last     +0.307 ns        +0.051 ns        port net unrepaired, 4.763 ns
repair, no port repair
leaves rebuilt twice, port net      +0.307 ns        +0.058 ns        a clock leaf at 187 ps
repaired (``bb8b267``)                                                typical, against 150
release settings                    +0.307 ns        +0.056 ns        every check passed
=================================== ================ ================ ===============================

Records
-------

The 12-bank rows of ``runs/signoff.csv`` were renewed by a sign-off run with ``--record`` and
``--only placement,routing,power,slack`` (``rec14b``) on the working build, whose final DEF is the
release run's; the release bars and ``--record`` do not go together. The release run's record
check compared its figures with the rows of release 1.3 and passed, every figure within 2%. The
floorplan picture was drawn from the working build before the clock leaf's sizing, which it
does not show.

What was not run
----------------

- The hand-off views of the 12-bank level (``make bank12_views``) were not written again from
  this layout.
- ``make -C model bugs``, ``events`` and ``mutants`` were not run again. The bank model ran in
  both forms (section Survivors).
- CI ran on a clean clone of ``bb8b267`` (19 of 19 steps, 17.7 minutes beside the release
  runs' layouts). ``d67f584`` changes only the repair stage of the 12-bank level, which CI does
  not run.
- The trial layouts were judged at global route and by the flow; only the routed-views trial
  went through a sign-off run, of slack and electrical alone.
- The 12-bank whole run of the release was repeated alone in the same clone, as said above,
  not within the single ``make signoff``.
