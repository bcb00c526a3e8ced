Rev B by ECO
============

Rev B moves the 138 tower-sum pins from the north edge to the east edge in the sorter's pin
order and times the lane inputs and the tower-sum outputs at 4.35 ns. We built it with
``make revb`` on the routed rev A database of commit ``0cbd965``, the layout that
``signoff_fourth`` passed, copied out of the flow's folder. Two rounds ran, each on a clean
checkout of its commit with 4 threads, in about three minutes.

Before the edit
---------------

Rev A under rev B's constraints, on its own extracted wires scaled as sign-off scales them,
misses no endpoint in func or shift at either corner. The new budgets take 0.85 ns from the
lane input and tower-sum paths, and those paths had that much to spare:

============================ =================== ===================
port class                   setup, slow (ns)    hold, fast (ns)
============================ =================== ===================
``tcN_data``, ``tcN_valid``  +1.427              +0.154
``tcN_ready``                +3.441              +0.170
``ts_*`` (north pins)        +2.643              +0.202
============================ =================== ===================

In the first round (commit ``b2b8c99``) the flow's timing still asked every scan output for
1.2 ns of extra hold in shift, and seven of them missed it by up to 0.28 ns, as they do in rev A's
own final timing. Sign-off asks for no such window, and rev A passed it there at +0.127 ns. Since
commit ``f2406a4`` the flow asks it only of the scan output that ``axi_aclk`` launches, and the
second round's report lists no endpoint at all.

Pin move
--------

The pins are read from the table in the splitter integration notes (section Rev B pin order),
pin 1 at the south, and placed on Metal3 at a pitch of 1.68 um from 818.58 to 1,048.74 um, so that
the bus ends at the foot of the drain output region. Each port's chain of buffers, the output
buffer and the hold buffers behind it, 362 cells in all, is set beside its pin, so the output
register drives the wire across the east zone. The 500 nets of those cells lose their wires and
are routed again. Timed with the global routes on those nets and extracted wires elsewhere, the
pin move misses no endpoint either. The worst tower-sum output is now a register that drives
60 fF::

    u_drain.ts_error$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.06 pF  slew 0.41  delay 0.65
    output33950/X (sg13g2_dlygate4sd3_1)              0.02 pF  slew 0.13  delay 0.84
    ts_error (out)                                    slack 2.51 (MET), func_slow

No net breaks a slew, capacitance or fanout limit, so the repair has nothing to buffer.

Repair
------

The repair holds every clock net and every cell that drives one (1,874 cells) with dont_touch,
repairs load and slew with the flow's 15% margins, and repairs setup and hold only where some end
other than the scan outputs falls under 0.1 ns. In the first round the setup repair ran on two
scan outputs under 0.1 ns and resized a flop of the AXI event counter, which legalization then
shifted, for +0.011 ns of setup and 0.05 ns less hold on a scan output. The second round
(commit ``a108b2a`` onwards) leaves those paths as rev A has them, and the repair stage changes
no cell. The router added one antenna diode in the first round and none in the second, with
0 markers and 0 antenna violations in both.

Change against rev A
--------------------

``scripts/compare_def.py`` on the final DEFs, fill left out:

=============== =============== ================
figure          first round     second round
=============== =============== ================
macros          12 unchanged    12 unchanged
added           1 (diode)       0
moved           363             362
resized         1               0
removed         0               0
added and moved 364 (0.33%)     362 (0.33%)
=============== =============== ================

The limit is 4% of rev A's 110,400 standard cells, 4,416. Sign-off's frozen check agrees with the
second round: ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=362``.

Figures
-------

Flow timing on extracted wires, scaled by 1.12 at the slow corner and 0.88 at the fast one:

========================= =========== =========== ===========
figure                    before      first round second round
========================= =========== =========== ===========
setup, func slow (ns)     +0.088      +0.099      +0.088
hold, func fast (ns)      +0.120      +0.121      +0.120
hold, shift fast (ns)     +0.120      -0.329      +0.120
``ts_*`` setup, slow      +2.643      not kept    +2.468
``ts_*`` hold, fast       +0.202      not kept    +0.193
lane input setup, slow    +1.427      not kept    +1.427
lane input hold, fast     +0.154      not kept    +0.154
========================= =========== =========== ===========

The "before" column is the second round's report. The first round's shift hold is against the
flow's extra window on the scan outputs, which the second round no longer asks of them.

The sign-off run ``revb_signoff`` on the second round's layout (commit ``f654927``) was
``signoff run signoff/splitter_revb.toml --only frozen,slack,electrical,clocks`` in a scratch
checkout whose build held the rev A files of ``0cbd965``. All four checks passed (SIGNOFF PARTIAL)::

    PASS  frozen       7 of 7 items passed, 172 s
    PASS  electrical   19 of 19 items passed, 296 s
    PASS  slack        42 of 42 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 482 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=362 nets_rerouted=500

================================ ============= ================================
figure                           rev B         at
================================ ============= ================================
setup, func slow                 +0.149 ns     bank register to ``scan_out[6]``
hold, func and shift fast        +0.127 ns     queue entry to scan input
``ts_*`` setup, slow             +2.603 ns     ``ts_error``
``ts_*`` hold, fast              +0.311 ns     ``ts_sum[119]``
``tcN_ready`` setup, slow        +3.589 ns     ``tc3_ready``
``tcN_ready`` hold, fast         +0.282 ns     ``tc0_ready``
lane inputs hold, fast           +0.147 ns     ``tc0_data[14]``
lane inputs setup, fast          +3.166 ns     ``tc1_valid``
skew at the port registers, slow 0.213 ns
clock slew, typical              125.84 ps
================================ ============= ================================

Sign-off keeps the worst path of each endpoint, and at the slow corner the registers behind the
lane inputs have worse paths from inside, so the lane inputs' own setup at that corner is the
flow's +1.427 ns. Setup and hold equal rev A's ``signoff_fourth`` (+0.149 and +0.127 ns), since
the ECO touches none of those paths. A partial run on a first-round layout built from a working
tree passed the same four checks with one cell resized.

The second round's ``make revb_views`` wrote the abstract (412 pins, the 138 tower-sum pins on
Metal3 at the east edge, supplies on TopMetal1) and the three Liberty views in 16 s, and
``make revb_equivalence`` proved its routed netlist equal to the RTL (EQUIVALENT, exit 0, the
12 SRAMs compared at their pins).

Whole sign-off run
------------------

The whole run ``revb_signoff_whole``, ``signoff run signoff/splitter_revb.toml`` on the same
layout and checkout, took 34 minutes on 4 threads and ended in SIGNOFF FAIL on the record check
alone::

    PASS  lvs          11 of 11 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 1829 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for splitter_revb: run once with --record, and commit it
    SIGNOFF FAIL splitter_revb (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every other check passed: design, size, structure, placement, bench, crossings, antenna, grid,
equiv, coverage, parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc,
frozen, routing, lvs, macros, power, gatesim, rtl, ir, drc, mutants and goals. The goals read
``cells_changed=362`` (at most 4,416), an event interval of 70.26 cycles and a latency of
44 cycles. The lock check had nothing to compare in the scratch checkout, which has no locked
files beside it.

Final round: signoff_revb
-------------------------

The rounds above ran on the layout of ``0cbd965``. Rev A was then closed with a wider west zone,
new chain ends, a lower placement routing target and the handshake balance (``runs/signoff_fifth.rst``),
and ``make revb`` ran again, unchanged, on that final database (layout of commit ``2c2bad0``,
111,014 standard cells), in 3.6 minutes on 8 threads.

Rev A under rev B's constraints again missed no endpoint, nor did the pin move or the repair,
which found no end under its 0.1 ns margin and changed no cell. Port slacks from the flow's
timing, slow corner setup and fast corner hold, in ns:

============================ ================ ================ ================
port class                   before           pin move         final
============================ ================ ================ ================
``tcN_data``, ``tcN_valid``  +1.486 / +0.173  +1.486 / +0.173  +1.486 / +0.173
``tcN_ready``                +3.363 / +0.165  +3.363 / +0.165  +3.363 / +0.165
``ts_*``                     +2.804 / +0.175  +2.743 / +0.164  +2.606 / +0.166
============================ ================ ================ ================

The worst setup and hold of the whole design stay at rev A's (+0.160 and +0.101 ns in the flow),
since the ECO touches none of those paths. ``compare_def.py`` finds the 12 macros unchanged and
301 cells moved (the port buffers and the hold buffers behind them), none added, resized or
removed: 301 of 111,014 cells, 0.27% against the 4% limit of 4,440. 439 nets lost their wires
and were routed again, with 0 router markers and 0 antenna violations. The equivalence check
proved the routed netlist equal to the RTL (EQUIVALENT, exit 0).

The whole run ``signoff_revb``, ``signoff run signoff/splitter_revb.toml --record`` on commit
``2c1641b`` with this layout, ended in SIGNOFF PASS with 30 checks passed::

    PASS  lock         1 of 1 items passed, 0 s
            note: this configuration includes no locked *.limits.toml, so its limits are its own
    PASS  frozen       7 of 7 items passed, 506 s
    PASS  slack        42 of 42 items passed, 356 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS splitter_revb: 30 passed; not applicable: rebuilt, levels, faults, record

================= ============ ============ ============ ============ ============ ============
slack (ns)        func slow    func typ     func fast    shift slow   shift typ    shift fast
================= ============ ============ ============ ============ ============ ============
setup             +0.250       +2.189       +2.942       +14.281      +17.531      +19.307
hold              +0.392       +0.250       +0.143       +0.392       +0.250       +0.143
================= ============ ============ ============ ============ ============ ============

Port slacks at sign-off, the worst path to or from each port class:

============================ ================ ================
port class                   setup, slow (ns) hold, fast (ns)
============================ ================ ================
``tcN_data``, ``tcN_valid``  +1.481           +0.200
``tcN_ready``                +3.649           +0.230
``ts_*`` (east pins)         +2.842           +0.210
============================ ================ ================

The frozen figures are ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=301
nets_rerouted=439``, and the goals read 301 changed cells (at most 4,440), an event interval of
70.26 cycles and a latency of 44 cycles. The sign-off checks ``equiv`` and ``rtl`` proved the
netlist against rev A's synthesized netlist and the RTL. The project's own checks passed on the
rev B layout: the floorplan check with the tower sums on the east edge (``make revb_check``, and
``make revb_check_case`` fails rev A's database on all 138 pins), the clock tree check (handshake
registers +0.004 ns apart, as in rev A), scan shift through all 8 chains of the routed netlist
and the four-state check, and the current density check on the whole run's drop analysis (at
most 11.3% of a technology-LEF limit, as in rev A).

What was not run
----------------

- The rounds on ``0cbd965`` were superseded by the final round and are kept for their findings.
