Recovery baseline: where release 1.0's area and power go
==========================================================

Release 1.1 must take 159,700 um2 of standard-cell area and 6.3 mW of workload power off release
1.0 (commit ``21a4159``, 1,595,696 um2 and 38.30 mW at sign-off). Before any RTL changes we split
both figures by unit and by kind on release 1.0's own layout, so that each lever is sized from
what the layout holds. Every table below is the output of a script in ``scripts/`` that
takes its build as an argument, so the same targets give release 1.1's figures later::

    make recovery THREADS=4 RECOVERY_BUILD=<build of release 1.0>

The build read is the one that ``make signoff`` left on a clean checkout of ``21a4159`` (the run of
``runs/release.rst``): the synthesized netlist, the final DEF, the routed netlist and its
parasitics, and sign-off's ``report.json`` and ``power/instances.tsv``. Nothing in it was rebuilt.
The tables land in ``build/recovery/``. Each script stops with a FAIL line and a non-zero exit on
input that it can't read or class, and ``make recovery_cases`` runs each on its bad case in
``tests/cases`` and passes only when all of them stop, as they did::

    recovery_cases: unit_areas.py stopped: layout_units: FAIL, register u_spare.ts_last$_DFF_PP0_ belongs to no unit
    recovery_cases: repair_paths.py stopped: repair_paths: FAIL, rebuffer1 has no driver
    recovery_cases: power_units.py stopped: power_units: FAIL, unparsed line 3 of tests/cases/recovery_power_unparsed.tsv
    recovery_cases: power_levers.py stopped: power_levers: FAIL, no activity for net clknet

How cells are placed in units and kinds
---------------------------------------

Only registers, clock gates, SRAMs and the placer's ties keep hierarchical names in the flat
netlist, so the other 97,563 cells had to be placed in units by their connections.

* A register, gate, SRAM or tie belongs to the unit at the top of its name (``bank[3].u_queue``,
  ``u_xbar`` and so on). The bank's clock gate is charged to ``bank[i].u_bank``.
* A combinational cell belongs to the unit of the nearest registers, SRAM pins or ports that it
  drives. Where those lie in several units at one depth, the nearest registers that drive it
  decide. The 1,182 cells that stay split are shown as ``shared``. They are mostly the upper
  levels of buffer trees that serve several units, such as the clock trunk.
* Added cells keep the kinds that ``scripts/cell_kinds.py`` gives by the flow's instance names.
  The script now also gives every row its area from the kit's LEF, and the routed total is
  exactly sign-off's ``cell_area_um2``.
* An enable mux is a synthesized gate that drives the D pin of a register with an enable (a
  ``$_DFFE_`` register of synthesis) through buffers and inverters, and that takes the register's
  own output within two gate levels. Of 2,987 such registers, 2,974 have one. The rest merge
  their hold path into other logic and are left as other logic.
* The queue's structures are told apart by the registers at both ends of each cell's paths:
  entry add and take when every path starts at ``held_total``, ``entry_take``, ``entry_value`` or
  ``entry_fresh`` of the same queue, group add when every path ends at ``held_total``, and key
  compare when the paths start only at the entry keys and valids and at the crossbar's
  ``xb_row``, ``xb_event`` and ``xb_valid``. The allocation, issue and credit logic that mixes
  these with ``head``, ``tail`` and the sequencer stays in other logic, so the three rows are a
  lower bound of what the queue's arithmetic takes.

Area by unit and kind
---------------------

``build/recovery/unit_areas.rst`` (``scripts/unit_areas.py``), in um2:

=================== ======= ========= ========= ============ ================== ============== ================== ========== ====== =========== =======
unit                  cells  area um2 registers enable muxes queue add, compare repair buffers slew, wire buffers hold cells   ties clock cells   other
=================== ======= ========= ========= ============ ================== ============== ================== ========== ====== =========== =======
lane[0]               3,625    49,642    19,095        1,083                  0          3,288              1,038      3,690  1,502         802  19,144
lane[1]               3,512    48,786    19,068        1,065                  0          3,979              1,408      2,068  1,502         697  18,999
lane[2]               3,616    49,495    19,080        1,078                  0          3,866              1,845      2,413  1,502         724  18,986
lane[3]               3,536    49,292    19,077        1,078                  0          4,273              1,038      2,150  1,502       1,032  19,142
xbar                  5,535   103,649    63,190            0                  0          8,791              1,735      1,813      0       1,063  27,058
bank[0].u_queue       8,359   118,087    48,778        3,411             42,005          9,001              1,920        394      0       1,210  11,367
bank[0].u_bank        1,934    28,288    12,458        1,250                  0          2,292                764      1,063  1,843         682   7,936
bank[1].u_queue       8,366   118,660    48,778        3,340             41,804          8,457              2,702        626      0       1,228  11,725
bank[1].u_bank        1,896    27,846    12,454        1,294                  0          2,079              1,029        468  1,843         802   7,876
bank[2].u_queue       8,355   118,094    48,777        3,455             41,884          7,811              2,560        980      0       1,116  11,512
bank[2].u_bank        1,963    28,555    12,449        1,252                  0          2,313                833        757  1,843         904   8,205
bank[3].u_queue       8,199   117,217    48,778        3,504             41,882          8,366              1,936        232      7       1,323  11,189
bank[3].u_bank        1,915    28,060    12,450        1,295                  0          2,214                711        740  1,843         789   8,016
bank[4].u_queue       8,257   117,384    48,773        3,455             41,769          8,865              1,582        203      0       1,161  11,576
bank[4].u_bank        1,872    27,771    12,479        1,232                  0          2,206                278      1,007  1,843         729   7,996
bank[5].u_queue       8,254   116,949    48,778        3,455             40,307          8,223              1,564        513      0         951  13,158
bank[5].u_bank        1,830    27,426    12,447        1,230                  0          1,822                328      1,002  1,843         802   7,953
bank[6].u_queue       8,343   118,787    48,789        3,491             40,223          8,598              1,740        405      0       1,129  14,412
bank[6].u_bank        1,907    28,096    12,450        1,288                  0          2,123                388        916  1,843         943   8,143
bank[7].u_queue       8,526   120,033    48,773        3,435             41,655         10,233              1,952        501      7       1,649  11,828
bank[7].u_bank        1,904    28,268    12,449        1,250                  0          2,219                530        929  1,843         971   8,078
sequencer             3,823    47,630    15,194        1,845                  0          3,475              1,022        697      0         125  25,273
drain                 1,242    18,697     8,764            0                  0          2,642                296      1,183      0         379   5,434
axi                   3,004    47,668    18,024        4,378                  0          3,084                704     13,846      0         989   6,643
reset synchronizers      16       396       254            0                  0              0                 38         24      0          80       0
ports                    43       539         0            0                  0              0                  7        474      0           0      58
shared                1,182    10,380         0            0                  0          6,789              1,428        102      0       1,814     247
total               111,014 1,595,696   671,606       48,163            331,529        127,010             31,375     39,195 20,771      24,095 301,952
=================== ======= ========= ========= ============ ================== ============== ================== ========== ====== =========== =======

=================================== ======= ========= =====
kind                                  cells  area um2     %
=================================== ======= ========= =====
registers (scan flops)               10,568   671,606  42.1
enable muxes                          5,722    48,163   3.0
queue entry add and take             21,478   215,890  13.5
queue group add                       4,482    43,324   2.7
queue key compare                     6,879    72,315   4.5
other logic                          30,817   290,064  18.2
restructured gates                      873     8,150   0.5
timing repair buffers                17,688   127,010   8.0
slew, load, fanout and wire buffers   3,657    31,375   2.0
hold and delay cells                  3,723    39,195   2.5
port buffers                            407     3,700   0.2
ties                                  2,862    20,771   1.3
clock cells                           1,851    24,095   1.5
antenna diodes                            7        38   0.0
total                               111,014 1,595,696 100.0
=================================== ======= ========= =====

The eight queues hold 945,211 um2, 59% of the block. Their 768 registers each are 390,224 um2
and their adds and compares 331,529 um2, of which the 128 entry adders with their take selects
are 215,890 (1,687 um2 an entry). The crossbar's 992 registers are 63,190 um2.

Timing repair by path
---------------------

``build/recovery/repair_paths.rst`` (``scripts/repair_paths.py``) charges each of the 17,688 timing
repair buffers and inverters to the unit of the cell that drives its buffer chain and the units of
the cells the chain reaches. The twelve largest paths, with the tie and ``scan_en`` rows summed:

======================================= ====== ========
path (driver to loads)                   cells area um2
======================================= ====== ========
within a queue                           4,691   31,491
crossbar to queue                        2,754   19,675
tie to reset pins held high              2,004   13,863
``scan_en`` to the scan enables          1,906   13,748
within a bank pipeline                   1,015    7,675
within a lane                              940    6,610
queue to bank pipeline                   1,032    6,545
AXI to lane (table writes)                 598    6,029
within the crossbar                        526    3,709
lane to crossbar                           425    3,195
within the AXI slave                       265    2,054
within the drain                           216    1,911
32 other paths                           1,316   10,506
total                                   17,688  127,010
======================================= ====== ========

Three causes account for most of the repair:

* Fanout of the queue's own registers. The held totals, take selects and fresh bits that feed the
  128 entry adders drive 3,050 repair cells (21,249 um2), and the crossbar's row and event keys,
  which fan out to every entry's compare, another 2,366 (16,834 um2).
* One tie cell of synthesis holds the RESET_B pins of the 9,718 registers without reset high, and
  repair grew 2,004 buffers on that constant net.
* ``scan_en`` reaches 10,582 scan enables and gate test pins through 1,906 repair buffers and 707
  slew and fanout buffers.

Hold and delay cells by endpoint
--------------------------------

``build/recovery/hold_endpoints.rst`` (``scripts/hold_endpoints.py``) traces each cell's output
forward through buffers and logic to the register, SRAM and port pins that it reaches, and gives
it the first class that one of them has, in the order of the table. AXI holds the ``axi_*`` output
ports, the D pins of ``axi_aclk`` registers and the D pins of ``clk`` registers whose paths start
at ``axi_aclk`` registers or ``axi_*`` inputs (the core side of the handshakes).

============================================================= ===== ========
endpoint                                                      cells area um2
============================================================= ===== ========
SRAM input pins                                                 797    7,920
AXI                                                             934   13,525
  D pins of ``axi_aclk`` registers                              352    5,301
  ``axi_*`` output ports                                        298    4,638
  D pins of ``clk`` registers fed from the ``axi_aclk`` side    284    3,585
shift (scan data pins and ``scan_out``)                       1,306   11,750
other                                                           686    6,000
  D pins of ``clk`` registers                                   510    4,678
  ``ts_*`` and ``tc*_ready`` output ports                       170    1,234
  RESET_B pins                                                    6       89
total                                                         3,723   39,195
============================================================= ===== ========

The SRAM inputs take 797 cells, inside the 700 to 1,200 that the specification (section Timing
budgets) estimates. The AXI ports and handshakes take 934, which stay because the ``axi_aclk``
latency window needs them. Scan shift takes 1,306, and of the chains' 10,560 hops from register to
register, 6,525 cross from one clock leaf to another (``scripts/area_levers.py``).

Power by unit and group
-----------------------

``build/recovery/power_units.rst`` (``scripts/power_units.py``) sums sign-off's
``power/instances.tsv`` by unit. A cell whose output carries a clock is a clock cell, a register is
sequential and the SRAMs are macros, which reproduces sign-off's four groups to the last digit.
The units are summed here by type (rows are rounded), in mW:

===================== ===== ========== ============= ===== =====
units                 clock sequential combinational macro total
===================== ===== ========== ============= ===== =====
lane fronts (4)        1.11       3.26          1.23  0.33  5.93
crossbar               0.98       5.02          0.47  0.00  6.47
queues (8)             2.64       9.87          1.21  0.00 13.71
bank pipelines (8)     1.88       2.96          0.60  1.73  7.17
sequencer              0.11       1.13          0.17  0.00  1.41
drain                  0.08       0.14          0.16  0.00  0.38
AXI slave              0.28       0.87          0.21  0.00  1.36
resets and ports       0.02       0.01          0.00  0.00  0.03
shared (clock trunk)   1.80       0.00          0.02  0.00  1.82
total                  8.89      23.26          4.07  2.07 38.30
sign-off report        8.89      23.26          4.07  2.07 38.30
===================== ===== ========== ============= ===== =====

Power of the event stream
-------------------------

Sign-off's power check took its activity from its own simulation of the workload bench on the
final netlist (``activity/run.log``: 9,099 cycles, 40 events), counted per net over the whole run,
and set it on all 387,833 pins before ``report_power`` at the typical corner. We did the same with
our own run, so that it could be cut to a window.

* ``make recovery_power`` simulates the workload on the routed netlist three times
  (``SIM_ACTIVITY_RUN``, see ``tools/README.rst``), with registers from a random start as in
  sign-off. The first run writes SAIF of the whole run and prints the window, the other two write
  SAIF from the window's start and from its end, and the window's activity is their difference.
  All three runs print the same window, which the script checks before it takes the difference.
* The window is read at the ports by ``scripts/event_window.sv``, bound into the block. It opens at
  the first edge at which a lane takes a trigger cell (``tcN_valid`` and ``tcN_ready`` both high)
  and closes at the edge of the 40th ``ts_last`` beat. Beats before the first admission come from
  the random state before reset and are not counted.
* ``scripts/power_window.tcl`` reads the routed netlist, ``constraints/func.sdc`` and the nominal
  extracted parasitics into OpenSTA with the kit's typical Liberty, gives every pin its net's
  density and duty, and runs ``report_power`` once for the whole run and once for the window.

The run gave ``FIGURE event_interval 69.68`` and ``40 events checked in 9071 cycles``. The window
opens at 51,699.750 ns and closes at 76,094.550 ns, 2,804 cycles:

=================== ===== ========== ============= ===== ======
run, mW             clock sequential combinational macro  total
=================== ===== ========== ============= ===== ======
events window       19.73      51.52         11.67 47.65 130.57
whole run           9.24       23.25          3.96  1.92  38.37
sign-off, whole run 8.89       23.26          4.07  2.07  38.30
=================== ===== ========== ============= ===== ======

The steady event stream draws 130.6 mW, 3.4 times the whole-run figure that the goal is set on.
Over the window the registers take 51.5 mW, about 4.9 uW each, as if clocked on nearly every
edge, while the bank gates pass 33.4% of the whole run's edges. Our whole-run figure is 38.37 mW
against sign-off's 38.30, from a different simulator and random start.

The SRAM row is not additive between the runs. The kit's typical Liberty of the bank SRAMs charges
26 to 38 pJ per clocked access, weighted by the duty of the memory enables as if it were independent of the
clock, so the whole run's mean duty and mean clock density give 1.92 mW while the window, where
both are high together, gives 47.65 mW. The standard-cell groups do add up: the window's energy
is 69% of the whole run's in the registers, 66% in the clock cells and 91% in the logic.

Not run or checked
------------------

* Nothing was rebuilt and no RTL was changed. The levers below are estimates from this layout,
  not results. The standalone synthesis of one queue that sizes the queue's lever was not run.
* Timing, hold and fanout after any lever were not checked. The shared ties, local ties and the
  planned ``scan_en`` tree are sized at the Liberty's fanout limit of 8 and placed nowhere.
* Our simulation leaves the SRAM read data and the logic behind it unknown until the first table
  lookups, 7.2% of the whole run's net time and 0.016% of the window's. The 256 unused read
  outputs of the bank SRAMs' write ports are unknown throughout and drive nothing. The simulator
  counts a net once per time step, so zero-delay glitches are not in either figure, as in
  sign-off.
* Eleven enable registers whose enable merges into other logic, and two with no gate at D, have
  no mux counted. The unit of the 1,182 shared cells is not split further.
* Mutant scores and rev B were not looked at.

Levers
------

``build/recovery/area_levers.rst`` and ``power_levers.rst`` (``scripts/area_levers.py``,
``scripts/power_levers.py``) size each lever against the goals. Every area lever other than the
queue must give what it is expected to free, and the queue's add and take structure must give the
rest. A gate's own area (30.8 um2) is charged where it is added. A power lever's saving is its
registers' sign-off power times the share of clock edges that its gate takes away (the bank gates
are open on 33.4% of the whole run's edges, an entry needs at most 3.4%, counting each take and
allocation twice for the edge after it), less the new gates' own clock power. Each power lever
must give the goal's share of what it is expected to free.

================================================ ============== =========== ================= ==============================================================
lever                                            in the layout  must free   expected to free  basis
================================================ ============== =========== ================= ==============================================================
queue add and take structure                     401,084 um2    80,709 um2  by the queue's    adds, takes and compares 331,529 um2 and the queues' repair
                                                                            own synthesis     69,555 um2
enable muxes that a clock gate replaces          48,163 um2     37,495 um2  37,495 um2        332 of 356 register words get one gate
gates of the power levers                                       1,974 um2   1,974 um2         192 gates, of which 128 entry gates replace 256 word gates
repair and wire buffers at their cause           34,904 um2     12,322 um2  12,322 um2        2,043 buffers on the two synthesized ties' 9,746 pins become
                                                                                              1,219 local ties, 2,613 on ``scan_en`` a tree of 1,514
hold cells not at AXI, handshakes or SRAM inputs 17,750 um2     9,144 um2   9,144 um2         chain hops across clock leaves fall from 6,525 to 1,447
shared ties, at most 8 pins of one SRAM each     20,757 um2     18,057 um2  18,057 um2        2,860 ties become 372
area total                                                      159,700 um2
gating of queue entries                          8.50 mW        3.11 mW     7.49 mW           5,376 registers in 128 gates
gating of crossbar stages                        4.68 mW        1.83 mW     4.40 mW           928 registers in 32 gates, ungated now, open 3.6%
gating of held totals                            1.03 mW        0.37 mW     0.88 mW           576 registers in 32 gates
clock tree below the gates                       2.60 mW        0.99 mW     2.39 mW           801 leaf buffers that drive only gated registers
power total (whole run)                                         6.30 mW     15.16 mW
================================================ ============== =========== ================= ==============================================================

The area levers other than the queue give 78,991 um2, so the queue's add and take structure must
free 80,709 um2, a quarter of its adds, takes and compares, with depth 16 and the insert and issue
edges held. The repair that its registers' fanout causes (21,249 um2 from the add and take, 16,834
from the keys) counts toward it. The power levers are expected to free 15.16 mW against 6.3. The
figure rests on two measured shares (a bank gate passes 33.4% of the edges and an entry needs at
most 3.4%) and on an idle clocked register drawing its full power, so the gating of queue entries
alone covers the goal with room for a gate that opens twice as often as estimated.
