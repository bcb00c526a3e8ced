Splitter integration notes
==========================

The splitter is one flat block, ``splitter``, placed in the strip between the
link unpacker and the tower sorter. It is delivered in two revisions from one
design. Rev A has the tower-sum bus on the north edge. Rev B, built by ECO from
the routed rev A database, has it on the east edge for a sorter at the east end
of the strip, with tighter budgets on the lanes and the tower sums. Function,
latency, outline, macros, clock tree and the south and west pins are the same
in both. Each revision also has a metal-only revision, A1 and B1, which differ
from A and B only in the register map (STATUS bit 4 FULL_SCALE and ID bits 3 to
0 at 4'h2) and in wiring on Metal1 to Metal3.

These notes list what the block needs from the chip and what the chip gets.
Ports, registers and their behaviour are in the splitter interface, and the
design itself in the splitter specification.

Outline
-------

The die is 4,964.64 x 1,107.54 um, long axis east-west, with a core of
4,955.04 x 1,099.98 um. It was sized from the synthesized cell area of
1,248,396 um2 at 48% utilization and 4.5:1, and fixed at RTL freeze (commit
dedf7f0) for both revisions. The splitter specification (section Floorplan)
gives the derivation.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 21 21

   * - Edge
     - Ports
     - Count
     - Rev A budget
     - Rev B budget
   * - south
     - ``tcN_data``, ``tcN_valid`` in, N = 0 to 3
     - 132
     - 3.5 ns in
     - 4.35 ns in
   * - south
     - ``tcN_ready`` out
     - 4
     - 3.5 ns out
     - 3.5 ns out, unchanged
   * - north (A), east (B)
     - ``ts_sum``, ``ts_tag``, ``ts_valid``, ``ts_first``, ``ts_last``,
       ``ts_error`` out
     - 138
     - 3.5 ns out
     - 4.35 ns out
   * - west
     - AXI4-Lite on ``axi_aclk``
     - 114
     - 7.8 ns of 17.4 ns, in and out
     - unchanged
   * - west
     - ``clk``, ``rst_n``, ``axi_aclk``, ``axi_aresetn``
     - 4
     -
     -
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - 16 ns in shift
     - unchanged

- Each budget is the external delay against the mean clock arrival at the
  block's port registers. The Liberty views carry the block's clock
  insertion delay, so the top level sees the real figures.
- A lane input or tower-sum output leaves 8.70 - 3.5 - 0.26 = 4.94 ns inside
  the block in rev A and 4.09 ns in rev B, before the 5% derate. With the
  derate, rev B leaves about 3.79 ns for the ``tc*`` inputs and 3.83 ns for
  the ``ts_*`` outputs at the slow corner (design review, row DR21).
- In functional mode the scan outputs carry the last flop of each chain.
  ``scan_out[0]`` ends the chain of the ``axi_aclk`` flops, so it is timed
  on ``axi_aclk`` with the AXI4-Lite budget of 7.8 ns, and the other seven
  on ``clk`` with 3.5 ns.
- Minimum external delays are 0.
- Inputs are assumed driven by ``sg13g2_buf_4`` and clocks by
  ``sg13g2_buf_8``. Outputs are assumed to see 15 fF.
- Lane N's 34 pins sit on the south edge in the 336.8 um gap west of its
  LUT. The tower-sum pins sit in the east zone of 250 um, on the north edge in
  rev A. In rev B they are on the east edge in the sorter's pin order.
- The lane and tower-sum ports connect straight to registers, so the rev B
  budgets are met without moving logic, and the AXI outputs come from
  registers.
- In func, ``scan_en`` and ``test_mode`` must be held at 0.

Pin order
---------

The floorplan places each group of pins in a row at a fixed pitch, in the
dictionary order of the port names, so each bus starts with bit 0 at the west
or south end. The
positions are the pin centres in the final layouts of sign-off runs
``signoff_fifth`` (rev A, layout of commit 2c2bad0) and ``signoff_revb``
(rev B), measured along the edge from the die's south-west corner. The south
and west pins are frozen for rev B and sit at the same places in both.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Edge
     - Layer, pitch
     - Order
     - Position (um)
   * - south
     - Metal2, 1.92 um
     - West to east, per lane: ``tcN_data[0:31]``, ``tcN_ready``,
       ``tcN_valid``, lanes 0 to 3
     - lane 0 361.44 to 424.80, lane 1 1,482.72 to 1,546.08, lane 2
       2,604.00 to 2,667.36, lane 3 3,725.28 to 3,788.64
   * - north, rev A
     - Metal2, 1.44 um
     - West to east: ``ts_error``, ``ts_first``, ``ts_last``,
       ``ts_sum[0:127]``, ``ts_tag[0:5]``, ``ts_valid``
     - 4,736.16 to 4,933.44
   * - east, rev B
     - Metal3, 1.68 um
     - South to north, as in section Rev B pin order
     - 802.62 to 1,032.78, ending at the foot of the drain output region
   * - west
     - Metal3, 2.52 um
     - South to north: ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``,
       ``test_mode``
     - 23.94 to 66.78
   * - west
     - Metal3, 2.52 um
     - South to north: ``axi_aresetn``, ``axi_aclk``, ``clk``, ``rst_n``, at
       the height of the clock trunk
     - 388.50 to 396.06
   * - west
     - Metal3, 2.52 um
     - South to north: ``axi_araddr[0:15]``, ``axi_arready``,
       ``axi_arvalid``, ``axi_awaddr[0:15]``, ``axi_awready``,
       ``axi_awvalid``, ``axi_bready``, ``axi_bresp[0:1]``, ``axi_bvalid``,
       ``axi_rdata[0:31]``, ``axi_rready``, ``axi_rresp[0:1]``,
       ``axi_rvalid``, ``axi_wdata[0:31]``, ``axi_wready``,
       ``axi_wstrb[0:3]``, ``axi_wvalid``
     - 412.44 to 697.20

Rev A's north order is the floorplan's own and not the sorter's. In rev B the
north edge carries no pins.

Rev B pin order
---------------

In rev B the tower-sum pins are placed on the east edge in the order in which
the tower sorter's input interface takes them, numbered from pin 1 at the south
end of the edge northwards, with field k of ``ts_sum`` carrying tower 8b+k of
beat b. The top level must bring the sorter's inputs to the block in exactly
this order, so that the bus crosses between them without a twist.

=====  =====  ================
from   to     ports
=====  =====  ================
1      1      ts_valid
2      2      ts_first
3      3      ts_last
4      4      ts_error
5      10     ts_tag[0:5]
11     26     ts_sum[0:15]
27     42     ts_sum[16:31]
43     58     ts_sum[32:47]
59     74     ts_sum[48:63]
75     90     ts_sum[64:79]
91     106    ts_sum[80:95]
107    122    ts_sum[96:111]
123    138    ts_sum[112:127]
=====  =====  ================

Clocks
------

``axi_aclk`` is ``clk`` divided by two in the chip's clock unit, and the two
are timed as related clocks. The block has no synchronizer between them.

The clock unit must deliver the rising edges of ``axi_aclk`` at the block's
pin within 0.2 ns early to 0.7 ns late against the matching edges of ``clk``.
The divider's delay of 0.13 to 0.6 ns lies inside that window, and the
block's hold fixes assume no more. A top-level clock path that adds skew
between the two pins must stay within the window as well.

The AXI ports are timed against a register at the mean arrival of the block's
``axi_aclk`` tree, with the whole window between launch and capture, since the
AXI master's clock does not share the block's source latency. Their hold
buffers cover the window: the hold of each AXI input and output is met from
the earliest launch edge to the latest capture edge that the window allows.

In shift both clocks run at 25 MHz (40.0 ns). Scan shift runs on eight chains,
and the ``axi_aclk`` flops are on a separate chain.

The clock trees give these arrivals at the port registers' clock pins, in
func, as the clock check of release 1.1's sign-off reports them (rev A, the
run ``release_1_1`` of ``make signoff`` on commit 0318b58). The spread is the
largest distance of one register's arrival from the mean. In shift the means
are the same, over 1,037 ``clk`` and 128 ``axi_aclk`` port registers, and the
``clk`` spread is at most 0.266 ns. The clock gates of release 1.1 put the
``clk`` tree 0.9 ns deeper than release 1.0's at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 16 16 23 23 22

   * - Clock
     - Port registers
     - slow_1p08V_125C (ns)
     - typ_1p20V_25C (ns)
     - fast_1p32V_m40C (ns)
   * - ``clk``
     - 418
     - 3.148, spread 0.266
     - 2.016, spread 0.145
     - 1.353, spread 0.080
   * - ``axi_aclk``
     - 94
     - 3.290, spread 0.118
     - 2.134, spread 0.058
     - 1.495, spread 0.045

Rev B keeps the clock trees, and the project's clock tree check of its layout
gives the same handshake balance (``axi_aclk`` +0.049 ns from ``clk`` at the
slow corner).

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and may be asserted and released
at any time, in either order. The block synchronizes each to the clock of its
domain.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Core cleared, events in progress lost, LUT contents kept. The banks
       are then cleared for 256 cycles
   * - ``axi_aresetn``
     - 4 ``axi_aclk`` cycles (8 ``clk`` cycles)
     - AXI transaction in progress lost, staged LUT half cleared, traffic
       unaffected

The reasons for these lengths are given in the splitter specification,
section Resets. The AXI master and interconnect must be reset together with
``axi_aresetn``, because a transaction cut by the reset gets no response.

Unpacker
--------

- On each lane the unpacker sends the words of an event in order, at least
  one word per event, with the last flag on the final word.
- A lane with no cells in an event must carry one padding word of energy 0
  with the last flag set. Any cell address can be used, since a product of
  energy 0 adds nothing. Without it, the block takes the next event's tag as
  a skipped event on that lane and flags the event with ``ts_error``.
- Consecutive events should carry consecutive tags. The block orders events
  by tag modulo 64, and a lane more than 31 events ahead or behind the others
  cannot be ordered.
- After a core reset each lane drops its words up to and including its first
  last word. The first event that a lane sees after a core reset is therefore
  lost, even when its first word arrives on an event boundary.

Sorter
------

- The tower-sum bus has no ready. The sorter must accept each beat.
- An event is 32 consecutive beats from ``ts_first`` to ``ts_last``. A core
  reset during a drain ends the event without ``ts_last``, and the sorter must
  drop an event that a new ``ts_first`` interrupts.
- ``ts_error`` marks an event in which a lane sat out, or the first event
  after a lane's event was discarded. Its sums can lack the cells of a lane.

Software
--------

After the resets, software brings the block up in this order:

1. Read CTRL until it answers OKAY, which shows that the bank clear is done
   (about 256 ``clk`` cycles after ``rst_n`` is released).
2. Write all LUT entries that the unpacker can address, low half then high
   half, on each lane.
3. Clear the STATUS flags and set CTRL.ENABLE.

Software tells the register maps apart by ID bits 3 to 0: 4'h1 in A and B, and
4'h2 in A1 and B1, where STATUS bit 4 FULL_SCALE flags a tower sum at full
scale.

TAG_ERROR is set with every flagged event. After a skipped event or a
corrupted tag the block realigns its lanes by tag order, and software need
not act. A lane that drifts 32 or more events from the others can't be ordered
by tag, and only a core reset realigns it.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. Its supply
pins are the TopMetal1 straps, which run north-south over the whole height of
the core, 2.2 um wide and 75.6 um apart for each net, with ``VDD`` and
``VSS`` alternating every 37.8 um (65 ``VDD`` and 66 ``VSS`` straps).
TopMetal2 belongs to the top level, and the block places nothing on it.

The block's static IR drop is analysed with ideal feed points where the top's
TopMetal2 straps cross the block's TopMetal1 straps. We assume east-west
TopMetal2 straps at a pitch of 100 um, the first 50 um above the die's south
edge, to be confirmed by the top level. That gives 11 rows of feed points,
715 on ``VDD`` and 726 on ``VSS``, which ``scripts/power_sources.py`` writes
into ``signoff/power_sources.toml`` from the routed DEF. The block holds its
drop within 3% of the supply per rail, measured from those feed points. The
IR limit is shared between the levels because their drops add, so the top
level's budget for its grid down to these straps must leave the block its
share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Rev A, ``release_1_1``
     - Rev B, ``release_1_1``
   * - Power at the workload, typical corner (estimate)
     - 18.07 mW
     - 18.07 mW
   * - Worst static drop, ``VDD`` (estimate)
     - 0.046% (0.549 mV)
     - 0.046% (0.549 mV)
   * - Worst static drop, ``VSS`` (estimate)
     - 0.047% (0.563 mV)
     - 0.047% (0.563 mV)

The power and drop figures are estimates. They are taken at the typical
corner only, and the SRAMs enter them through their Liberty power tables and
the pins of their LEF abstracts, not through their layout.

What the top level provides
---------------------------

- ``clk`` at 115 MHz and ``axi_aclk`` at half that from the chip's clock
  unit, with the ``axi_aclk`` edges inside the window of section Clocks, and
  both at 25 MHz in shift.
- Input drivers no weaker than ``sg13g2_buf_4``, clock drivers no weaker than
  ``sg13g2_buf_8``, and at most 15 fF on each output, as the budgets assume.
- Arrival and required times inside the budgets of section Pins and budgets
  for the revision that is built.
- ``scan_en`` and ``test_mode`` held at 0 in func, and the resets of section
  Resets at their minimum lengths.
- The unpacker on the south edge, behaving as in section Unpacker, and the
  sorter on the north edge in rev A or the east edge in rev B, accepting every
  beat. In rev B the sorter's inputs must be in the order of section Rev B pin
  order.
- East-west TopMetal2 straps at a pitch of 100 um over the block, each with a
  TopVia2 to every TopMetal1 strap of its net that it crosses, where section
  Power assumes the feed points. A different pitch or offset needs the drop
  analysis run again on the new points.
- No routing over the block below TopMetal2.

Hand-off views
--------------

Both revisions are delivered with the same set of views, built from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout of the block, SRAMs merged
   * - LEF
     - Abstract with pins, obstructions and the TopMetal1 supply pins
   * - Liberty
     - Timing model at the slow, typical and fast corners
   * - Netlist
     - Verilog of the routed design, with the scan chains
   * - SPEF
     - Parasitics extracted from the routed design
   * - SDC
     - Constraints for func and shift, with the ``axi_aclk`` window

``make views`` writes rev A's set into ``build/flow/views`` and ``make
revb_views`` rev B's into ``build/revb/views``: ``splitter.gds``,
``splitter.lef``, ``splitter.v``, ``splitter.spef``, ``splitter_func.sdc``,
``splitter_shift.sdc`` and one Liberty file per corner. The corners are
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the
SRAMs' view at -55 C stands in at the fast one. Each Liberty file is written
in a session of its own with only that corner loaded, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses at the top level. The timing model is written from the func
constraints with the ``set_driving_cell`` lines left out and the inputs driven
ideally, since a driving cell would be counted into every arc. The top level
times its own drivers of the block's inputs and clocks.

Each corner's model is built on the parasitics of that corner. The typical
model uses the nominal extraction of the routed design, which is the SPEF of
the set. The slow model uses the same wires with every capacitance 12% higher
and the fast model with every capacitance 12% lower, which is how the flow
stands in for the maximum and minimum RC extractions that sign-off times at
those corners. The views rules time the routed block on the same parasitics
in the open timer and compare every clock-to-output arc and every setup and
hold arc of an input with the model, within 15 ps
(``scripts/check_view_timing.py``). The bounds of the two reset pins are path
delays and are not compared.

The LEF is an abstract of the routed block. In rev A the pins on the south
and north edges are on Metal2 and those on the west edge on Metal3. In rev B
the tower-sum pins are on Metal3 on the east edge. ``scripts/check_abstract.py``
holds each abstract's pins to its revision's edges when the views are
written, and rev A's abstract fails rev B's edges. ``VDD``
and ``VSS`` are pins on the TopMetal1 straps. Metal1 to TopMetal1 are
obstructed over the whole outline, so the top level routes across the block on
TopMetal2 only and reaches the supply straps with TopVia2. The clock-to-output
arcs of the timing model carry no derate, so the top level's cell derate
applies to them. The setup and hold arcs of the inputs already carry the
block's 5% derate.

Each level hands over the views of its own routed database:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Level
     - Database
     - Views
   * - Rev A
     - ``build/flow``, the base with its spare cells
     - ``make views``, ``build/flow/views``
   * - Rev B
     - ``build/revb``, rev A's database after the bus move
     - ``make revb_views``, ``build/revb/views``
   * - Rev A1
     - ``build/reva1``, rev A's database with the metal-only change
     - ``make reva1_views``, ``build/reva1/views``
   * - Rev B1
     - ``build/revb1``, rev B's database with the metal-only change
     - ``make revb1_views``, ``build/revb1/views``
   * - 12 banks
     - ``build/bank12/flow``, the derivative's own layout
     - ``make bank12_views``, ``build/bank12/flow/views``, cell
       ``splitter_12bank``

A1's and B1's cells, places, pins and masks from Via3 up equal those of A and
B, so a top level that has placed A or B takes A1 or B1 in the same place with
the same abstract. Their Liberty files differ in the arcs of the ``ts_*``
outputs, whose registers now also drive the full-scale detect.

Each level is signed off separately, B and B1 under rev B's budgets. None of
the four is signed off in this release (README, section Status).

12-bank derivative
------------------

The level ``splitter_12bank`` is the same block with 12 accumulator banks, for
a sector whose events come faster. Its ports, clocks, modes and budgets are
those of rev A. It keeps rev A's length in the strip and is 378 um taller, so
the sorter's pins sit 378 um further north. We compared the pins of the two
routed DEFs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Rev A
     - 12 banks
   * - Die
     - 4,964.64 x 1,107.54 um
     - 4,964.64 x 1,485.54 um
   * - ``tc*`` (136 pins, south edge)
     - as placed
     - same x, same edge
   * - ``ts_*`` (138 pins, north edge)
     - y = 1,107.54 um
     - same x, y = 1,485.54 um
   * - West pins (136: AXI, clocks, resets, scan)
     - as placed
     - same y, same edge
   * - Supply pins
     - TopMetal1 straps
     - TopMetal1 straps over the taller die

The SRAMs are 16 (4 LUTs, 12 banks), and the power grid, the supply pins on
TopMetal1 and the layers that the block uses are rev A's. Power on the
workload and the drop are in the release record (``runs/release_1_4.rst``).

Its top module is still ``splitter``, because the locked testbench
instantiates the block under that name. A library that holds both blocks under
one name keeps whichever it read last, so every view of the 12-bank level
names the cell ``splitter_12bank``:

- the GDS top cell, and the LEF macro with its ``FOREIGN`` structure
- the Liberty cell, in libraries named ``splitter_12bank_<corner>``
- the top module of the netlist, and the design name of the SPEF

The names change as the views are written. The routed database keeps
``splitter``, and the cells and SRAMs below the top keep the kit's names.

The level's timing views are written with the cells' Liberty that sign-off
reads (the flow platform's revision 0.1.3), on wires extracted by the
extractor that sign-off runs. The kit's own revision 0.1.4 reads the block's
worst paths about 0.3 ns slower, and a top that times the block's neighbours
with it should expect that much less margin at the ports (run record "12-bank
level: the flow's timing against sign-off's").

``make bank12_views`` writes the set into ``build/bank12/flow/views``:
``splitter_12bank.gds``, ``splitter_12bank.lef``, ``splitter_12bank.v``,
``splitter_12bank.spef``, ``splitter_12bank_func.sdc``,
``splitter_12bank_shift.sdc`` and ``splitter_12bank_<corner>.lib`` for each
of the three corners. ``scripts/check_abstract.py`` holds the
abstract's pins to rev A's edges and its macro to the name
``splitter_12bank``, and an abstract whose macro is still ``splitter`` fails
that check.
