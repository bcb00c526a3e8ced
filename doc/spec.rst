Trigger-cell-to-tower energy splitter
=====================================

The splitter takes the trigger cells of one 30-degree endcap sector from the
link unpacker and splits the energy of each cell over up to four towers, using
a loaded table of area fractions. It sums the towers of each event in SRAM and
sends the 256 tower sums of each event to the tower sorter, eight per cycle.
Each ASIC carries one splitter, in a long strip between the unpacker to the
south and the sorter to the north.

We build it as one flat block, ``splitter``, in IHP SG13G2 at 115 MHz
(8.70 ns). Four lookup SRAMs and eight accumulator banks take about half of
the area. A flat placement of the whole block takes about 40 s on 4 threads
(run placement_outline), so no partition is hardened and there is one sign-off
level. Rev B is the same level changed by ECO, for a sorter at the east end of
the strip. A derivative with 12 banks for faster events, ``splitter_12bank``,
is a level of its own built from the same RTL (section The 12-bank
derivative).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Count
     - Contents
   * - ``lane_front``
     - 4
     - Two-entry pin register, fraction lookup in a 512x64 single-port
       SRAM, split decode, four 16x7 multipliers
   * - ``update_xbar``
     - 1
     - For each bank, the split of each lane that is addressed to it,
       registered at the bank
   * - ``merge_queue``
     - NUM_BANKS
     - Four inserts and one issue per cycle, merge of updates to one tower
   * - ``accum_bank``
     - NUM_BANKS
     - 256x32 two-port SRAM, read-add-write with forwarding, drain read and
       clear
   * - ``drain``
     - 1
     - Saturation to 16 bits, tower-sum output register
   * - ``sequencer``
     - 1
     - Event start and tag alignment, admission credits, event close, drain
       and read-port arbitration, SRAM clear after reset
   * - ``axi_slave``
     - 1
     - AXI4-Lite slave on ``axi_aclk``, registers, LUT access, core-side
       handshake
   * - wrappers
     -
     - ``lut_ram``, ``accum_ram``, ``clock_gate``, ``reset_sync``

The SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` for the lookups and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` for the banks. Their BIST inputs are tied
off, the bit masks are tied to all ones, and the delay inputs are tied to 1.

Sizing
------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Value
     - Source
   * - ``NUM_BANKS``
     - 8
     - Settled, see below
   * - ``QUEUE_DEPTH``
     - 16
     - Settled, see below
   * - Standard cells
     - 87,723
     - Synthesis of release 1.1 (run ``release_1_1``)
   * - Registers
     - 9,352
     - Synthesis of release 1.1
   * - Clock gates
     - 368
     - Synthesis of release 1.1
   * - Standard-cell area, synthesized
     - 1,203,577 um2
     - Synthesis of release 1.1
   * - Standard cells, routed
     - 114,117, of them 2,000 spares
     - Sign-off of the release 1.2 base (run ``whole12c``)
   * - Standard-cell area, routed
     - 1,604,855 um2, of it 23,769 um2 of spares
     - Sign-off of the release 1.2 base (goal at most 1,436,000 um2, open;
       release 1.1: 1,617,400 um2)
   * - Spare cells
     - 100 groups of 20 cells (15 spares and 5 ties)
     - Section Spare cells
   * - Standard-cell area at RTL freeze
     - 1,248,396 um2
     - The netlist of commit 2ab7ca0, which fixed the outline

Nothing else is a parameter of the top.

Release 1.1 changed the sizes below. Its queue has 616 registers in place of
768, since the merges are written at the insert edge (section Queue
structure), and 1,249 hold-mux bits outside the queues became 112 clock gates
(section Clock gating). The synthesized netlist holds 87,723 standard cells
and 1,203,577 um2, against 88,064 and 1,248,396 um2 of release 1.0, and the
routed layout 115,528 cells and 1,617,400 um2 against 111,014 and 1,595,696.
The layout grew although the netlist shrank: the repair rebuilt the queue's
insert path, and the gates brought clock buffers and scan hold cells
(``runs/release_1_1.rst``). The release 1.2 base routes 114,117 cells
and 1,604,855 um2 from the same netlist. The spares take 2,000 cells and
23,769 um2 of it, and are counted apart. Without them the base holds 1,581,086
um2, since local reset ties, planned ``scan_en`` and core reset trees and
chains stitched by clock leaf took repair buffers and hold cells out
(``runs/base_causes.rst``, ``runs/release_1_2.rst``). The unit table below is
release 1.0's (commit 2ab7ca0).

The requirements plan about 31,000 cells, and they call every cell count an
estimate. With 8 banks, the bottom of the accepted range, the netlist has
84,435 standard cells without buffers and ties, about 2.7 times the plan, so
the planned size is now the synthesized one. No function was cut to meet the
plan and nothing was added to the netlist.

The size by unit comes from run ``unit_sizes`` (``scripts/unit_sizes.py`` on
the RTL of commit 2ab7ca0). It synthesizes every instance as a module of its
own, with the SRAMs as black boxes, and counts the mapped cells without ties.
It maps for area with no timing, so it inserts no buffers. The registers are
counted from the project's flat netlist, in which every register keeps its
module path.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 14

   * - Unit
     - Instances
     - Cells each
     - Cells
     - Registers
   * - merge queues (``merge_queue``)
     - 8
     - 7,236
     - 57,888
     - 6,144
   * - lane fronts (``lane_front``)
     - 4
     - 2,892
     - 11,568
     - 1,200
   * - bank pipelines (``accum_bank``)
     - 8
     - 634
     - 5,074
     - 1,568
   * - crossbar (``update_xbar``)
     - 1
     - 3,712
     - 3,712
     - 992
   * - sequencer
     - 1
     - 1,501
     - 1,501
     - 239
   * - AXI slave
     - 1
     - 1,002
     - 1,002
     - 283
   * - drain
     - 1
     - 571
     - 571
     - 138
   * - wrappers and top level
     - 29
     -
     - 51
     - 4
   * - total
     -
     -
     - 81,367
     - 10,568

The eight merge queues hold 71% of the cells. Each 16-entry queue takes four
inserts and one issue per cycle and can add a 24-bit value into any of its
entries, so every entry carries its own compare, select and adder. A
standalone synthesis of one queue with the project's tools gave about 7,600
cells (run ``queue_depth``), against 7,236 here. The total of this run is
3.6% below the 84,435 cells of the project's synthesis, which sizes the cells
for timing on the flattened netlist. That synthesis adds 3,627 buffers and 2
ties, for 88,064 standard cells, or 88,076 instances with the 12 SRAMs (84,447
without buffers and ties).

We keep 8 banks. The splitter requirements (section Function) accept 8 to 12
after trial synthesis, but every bank beyond 8 adds a queue and a bank
pipeline, about 7,900 cells (about 10,700 in the flat synthesis of 12 banks,
section The 12-bank derivative), and takes the block further from the planned
size. Eight banks already hold the 80-cycle interval (section Throughput).

The queue depth follows from the credits (section Credits). An admitted cell
holds a credit in every bank from the cycle of its admission until the
crossbar refunds it at edge 3, which is about four cycles. Four lanes that
admit a cell each per cycle therefore keep 4 x 4 = 16 credits of every bank
in flight before any entry waits in a queue. With fewer entries the lanes
admit fewer than four cells per cycle, and a 128-cell event takes longer to
enter. The testbench's workload run (``test=workload``), built with the depth
changed in a copy of the top, gave these intervals (run ``queue_depth`` in
the run records):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``QUEUE_DEPTH``
     - Mean event interval (cycles)
   * - 8
     - 111.81
   * - 12
     - 83.74
   * - 16
     - 70.26

Only a depth of 16 meets the 80 cycles. The outline is sized
from the synthesized area (section Floorplan).

Formats
-------

Cell word (``tcN_data``):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [8:0]
     - Cell address, which is also the LUT entry
   * - [24:9]
     - Energy E, linear
   * - [30:25]
     - Event tag
   * - [31]
     - Last word of the event on this lane

A LUT word holds four split entries of 16 bits, split k in bits
[16k+15:16k]. Each entry is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [6:0]
     - Area fraction f, in 1/128
   * - [11:7]
     - Row in the bank
   * - [15:12]
     - Bank code

- A bank code below NUM_BANKS names a bank, and any other code disables the
  split. With 8 banks bit 15 therefore acts as an active-low enable. The
  format does not change with the bank count.
- An enabled split with f = 0 has weight 128, so that a cell lying in one
  tower keeps its whole energy. The weights of a cell's splits sum to 128.
- A split with bank b and row r updates tower r x NUM_BANKS + b.
- Two enabled splits of one word that name the same bank break the table's
  rule. The higher-numbered split is dropped and SPLIT_CONFLICT is set.
- An enabled split whose row does not exist in its bank
  (r x NUM_BANKS + b > 255, possible only above 8 banks) is dropped and
  ROW_RANGE is set.
- Both checks look at every enabled split, and neither waits for the other.
  An out-of-range split therefore still counts in the duplicate check, and a
  higher-numbered split in its bank is dropped as the duplicate. The range
  drop by itself does not set SPLIT_CONFLICT.

The product is p = (E x f + 64) >> 7, which rounds to nearest, and p = E for
f = 0. The largest product is (65,535 x 127 + 64) >> 7 = 65,023, so p fits in
16 bits.

An event has 256 towers, fixed by the sector. Tower t lies in bank
t mod NUM_BANKS at row t / NUM_BANKS. With 8 banks each bank holds 32 towers
of an event.

A queue entry holds the event number [7:0], row [4:0] and value [23:0]. The
low three bits of the event number are the slot. Values are 24 bits wide
because merged updates exceed 16 bits.

A bank word holds the sum in [23:0] and a tag in [31:24]. The tag is the
internal number of the event that last wrote the word. A word reads as zero
unless its tag equals the event number of the update or drain beat that reads
it.

The bank address is {slot[2:0], row[4:0]}, with slot = event number mod 8.
Eight slots of 32 rows fill the 256 words.

The internal event number has 8 bits. It is 0 after a core reset and is
incremented at each event start.

Two margins follow from these formats.

- A tower gets at most one split per cell, because the splits of a cell land
  in distinct banks. 128 cells of full energy sum to 8,388,480 and 256 cells
  to 16,776,960, both below 2^24. A sum cannot wrap for events of up to 256
  cells, twice the largest event of the unpacker.
- Each drain reads all words of its slot and writes them back with the drained
  event's number. A word is therefore at most one use of its slot (8 event
  numbers) old, and the 8-bit tag cannot alias.

Pipeline and latency
--------------------

Latency is counted from the clock edge at which the last cell word of an event
transfers on its lane (``tcN_valid`` and ``tcN_ready`` high) to the edge at
which the sorter samples ``ts_last``. The bound is 44 cycles (the splitter
requirements, section Targets). The edges below hold without contention, that
is with credits in all banks, no word waiting in its pin register behind
another word of its lane, no update waiting in its bank queue behind another,
no drain beat on a read port that an update needs, and a free slot. A lane
whose words wait for a later lane's first word can hold its last word behind
its first and admits it one cycle after the start, so an event whose updates
land in distinct banks then ends 45 cycles after its last transfer.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - -1
     - Last word transferred into the pin register
   * - 0
     - Word admitted. The LUT SRAM takes its address on the same edge, because
       the admit decision drives the SRAM's memory enable
   * - 1
     - LUT word registered at the SRAM pins
   * - 2
     - Four products registered (split decode, conflict drop, multiply, round)
   * - 3
     - Crossbar output registered at the bank
   * - 4
     - Update inserted in the merge queue, or merged
   * - 5
     - Issued. The queue head drives the bank's read port, which takes the
       address
   * - 6
     - Read data registered at the SRAM pins
   * - 7
     - Base word selected and added, sum written on port A and loaded into
       forward register 1
   * - 8
     - Pending-slot masks registered, showing no update of the event
   * - 9
     - Drain beat 0 read address taken, decided from the edge-8 masks
   * - 10
     - Beat 0 read data registered at each bank
   * - 11
     - Beat 0 saturated and in the ``ts_*`` output register
   * - 42
     - Beat 31 in the output register, with ``ts_last`` high
   * - 43
     - Sorter samples ``ts_last``

The latency is 43 - (-1) = 44 cycles, on the bound with no cycle to spare.
Putting admission and the LUT address on one edge is what brings it there, and
a stage can't be added without removing another. The isolated-event run of the
testbench (``test=isolated``) measures this definition, from the edge at which
the last word transfers on its lane to the edge that samples ``ts_last``. It
gives 44 cycles (figure ``bench_latency``) in the sign-off bench run of commit
83c4e23.

The add at edge 7 takes its base word from forward register 1 if that
register's address matches, else from forward register 2 if its address
matches, else from the registered read data. A base whose tag differs from the
update's event number counts as zero. The forward registers hold the last two
writes on port A, whatever wrote them (update, drain clear or reset clear).
Two are needed because the SRAM does not handle a read of an address written
on the same edge. A read taken at edge k misses the writes of edges k and k+1,
and at the add those two writes are the ones held in the forward registers.

Events
------

In normal operation the lanes and the sequencer work as follows.

- Each lane has a two-entry pin register. ``tcN_ready`` comes from a flop and
  is high when an entry will be free after the coming edge, so a word offered
  while ready is high always finds room. A word leaves the register only when
  it is admitted or dropped.
- Each lane sends the words of an event in order, at least one per event, and
  sets the last flag on the final word. A lane with no cells sends one padding
  word of energy 0 (the splitter integration notes, section Unpacker).
- An event starts when all four lanes present the first word of an event and
  the slot of the next event number is free, that is drained and its clear
  writes done. The tag rules below decide which lanes take part.
- A lane that takes part admits one word per cycle as credits allow, up to and
  including its last word. The event is then closed on that lane. A lane that
  sits the event out contributes nothing, keeps its words, and counts as
  closed.
- Event n+1 starts only when all four lanes have closed event n.
- An event is complete when it is closed on all lanes and no lane stage,
  crossbar register, queue entry or bank stage holds an update of its slot.
  Events complete and drain in the order in which they started.
- ``tcN_ready`` stays low during a core reset, while the bank clear runs and
  while CTRL.ENABLE is 0.
- After a core reset each lane drops its words without a lookup, up to and
  including its first last word, so that it starts on an event boundary. The first event after a
  core reset is therefore lost on each lane.

Tag alignment
-------------

Tags are 6 bits and compared modulo 64. Tag a is newer than tag b when
(a - b) mod 64 lies in 1 to 31. Only the tag of the first word of an event on
a lane is used. LAST is the tag of the last started event and is undefined
from a core reset until the first start. At each start the sequencer applies
these rules to the four head tags.

1. While ALIGNED is set, a lane whose tag is not newer than LAST is
   discarded. Its words up to and including its next last word are consumed
   without a lookup. TAG_ERROR is set and the next event to start carries
   ``ts_error``. The start is evaluated again after the discard.
2. Otherwise the event takes the oldest of the four tags, T, and sends it on
   ``ts_tag``. Lanes with tag T take part. A lane with a newer tag sits the
   event out. If any lane sits out, the event carries ``ts_error`` and
   TAG_ERROR is set.
3. While ALIGNED is set, a lane that sat out the previous event and would sit
   out again has its held event discarded as in rule 1. Its sat-out mark and
   ALIGNED are cleared.
4. Four tags without an oldest one (a cycle of newer tags, or two tags 32
   apart) come only from corrupted words. Every lane is discarded as in
   rule 1.

The rules apply in this order, and a start at which one of them discards a
lane is evaluated again once the discards end.

ALIGNED is cleared by a core reset and by a discard under rule 3, and it is set
by the next start at which all four tags are equal. While it is clear, the
lanes realign by tag order alone, and rules 1 and 3 do not act. Rule 1 waits
for ALIGNED because LAST can come from a corrupted word before the lanes
first agree. A good lane would then find its tags not newer than LAST and
discard until they wrap, while the other lanes wait. The oldest tag goes first, a lane with a
newer tag sits out each event until the others reach it, and each of those
events carries ``ts_error``. Rule 3 waits for ALIGNED because a lane that is
truly ahead, after a reset or after rule 3 has acted once, must be allowed to
sit out more than one event.

Some cases, with the lanes aligned:

- A lane that skips one event (no padding word) presents the next tag. It sits
  that event out, which is flagged, and joins the following one.
- A lane that skips two events presents a tag two ahead. It sits out the first
  event, and at the second rule 3 discards its held event and clears ALIGNED.
  It then sits out by tag order until the other lanes reach its next tag, and
  joins there. The lane loses one event of its own, every event that it sits
  out is flagged, and ALIGNED is set again at the first start with four equal
  tags. A lane further ahead is handled the same way.
- A first-word tag is corrupted to a newer value. Lanes 0 to 2 present tag 5
  and lane 3 presents 21 for its event 5. Event 5 starts without lane 3 and is
  flagged. At event 6 lane 3 would sit out again, so its held event is
  discarded, and lane 3 then presents 6. Event 6 starts with all four lanes
  and is flagged by the discard. The fault costs lane 3's cells of event 5 and
  flags two events, and no event is sent twice.
- A first-word tag is corrupted to an older value, or an event is repeated on
  one lane. The tag is not newer than LAST, so that event is discarded under
  rule 1 and the next event is flagged.

Some cases before the lanes first agree after a core reset:

- The first tag of one lane is corrupted to an older value (lanes 0, 2 and 3
  present 1 and lane 1 presents 34). An event with tag 34 starts with lane 1
  alone and is flagged. Lane 1 then presents 2 and sits out event 1, which is
  flagged, and all four lanes agree at event 2.
- The first tag of lane 0 is corrupted by 32 (bit 5). No tag is oldest, so
  all four lanes are discarded under rule 4, the next event to start is
  flagged, and the lanes agree at the following tag.

A lane that drifts 32 or more events from the others can't be ordered by tag,
and only a core reset realigns it.

Credits
-------

Admission credits keep the queues from overflowing with the updates still in
the lane pipelines. The rule below is the one built in the sequencer.

- The sequencer holds one counter per bank, reset to QUEUE_DEPTH.
- An admitted cell takes one credit from every bank. At the crossbar register
  (edge 3) every bank in which none of the cell's kept splits lands gets its
  credit back. A split dropped as a duplicate or by the range check is not
  kept, so its bank's credit comes back there too. These refunds count toward
  admission in the same cycle.
- An entry that issues returns its credit, and so does an incoming update that
  is merged away, into a queued entry or into another incoming update. These
  queue returns are registered and count one cycle late, because they depend
  on the drain reads of the far banks in the same cycle. A late return is
  always safe.
- The lanes still admitting the open event, or all four at a start, are ranked
  from 0 in an order that starts at a lane that rotates every cycle. A lane of
  rank r may admit while every bank holds at least r + 1 credits. Four lanes
  therefore admit together only when every bank holds 4 credits.
- When credits are short the rotation shares them between the lanes, so that
  lanes of equal length end an event within 32 cycles of each other. A fixed
  order would let lane 0 run ahead and leave the event open on the other
  lanes.
- A queue therefore never receives an insert that it cannot hold, and an
  admitted cell does not stall before its queue. The RTL asserts that no
  count exceeds QUEUE_DEPTH and none falls below the cells admitted against
  it.

A cell holds a credit in every bank for about four cycles, and in its named
banks until its entry issues or merges. The depth of 16 that this requires for
full-rate admission is derived in section Sizing.

Merge queues and banks
----------------------

- A queue holds QUEUE_DEPTH entries in arrival order and takes up to four
  inserts and one issue per cycle.
- An incoming update whose {slot, row} matches a queued entry that is not
  issuing in this cycle is added into that entry. Incoming updates with equal
  {slot, row} that match no entry are added together into one new entry. The
  rest are inserted at the tail in lane order.
- The head issues whenever the bank's read port is not taken by a drain beat
  in that cycle.
- A drain beat at edge k takes the bank's read port, so nothing issues at k.
  At edge k+2 port A writes the drained word back as {tag = drained event
  number, sum = 0}, in the write slot that the beat left empty.
- After a core reset the sequencer writes all 256 words of each bank on port A,
  one word of each bank per cycle for 256 cycles. A word of slot s is written
  as {tag = (s - 8) mod 256, sum = 0}, so that no event number from 0 to 7
  matches it.

Queue structure
~~~~~~~~~~~~~~~

A merge is written into its entry at the edge of its insert. At that edge
the entry's value register loads the group's total plus a kept value, which
is the entry's own value when a lane merges into it and 0 when the entry is
allocated. The head's value register drives ``issue_value`` through the head
select alone. An entry allocated or merged at edge t therefore issues its
updated sum from edge t+1 on, as it did in release 1.0, which held the group
totals in registers and added them one edge later behind the head select.
The insert and issue edges and the function at the queue's ports are
unchanged, and each queue has 152 registers fewer (run queue_structure).

Each entry has two clock gates of its own, behind the bank's gate, so a queue
has 32 and eight banks 256. The gates take ``test_enable``, which the top
drives from ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Registers
     - Bits
     - Clock
     - Loaded at an edge where
   * - ``entry_valid``, ``head``, ``tail``
     - 24
     - bank gate
     - every edge
   * - ``entry_value[e]``
     - 24
     - value gate of entry e
     - entry e is allocated, or a lane merges into it while it does not
       issue
   * - ``entry_event[e]``, ``entry_row[e]``
     - 13
     - key gate of entry e
     - entry e is allocated

The gated registers have no hold path. With its gate open and no write, an
entry's value loads 0, because the kept value is ANDed with the merge, and
its event and row load 0, because they are the OR of the allocating lanes'
fields. A gate held open therefore changes the entry. The cases
``queue_value_gate_open`` and ``queue_key_gate_open`` in ``tests/cases`` hold
one gate of entry 3 open in every queue, and with either of them 11 of the 12
testbench runs fail on the drained sums (sign-off bench check on commit
``342afaf``).

Drain and output
----------------

- Beat b (0 to 31) carries towers 8b to 8b+7, tower 8b+k in
  ``ts_sum[16k+15:16k]``. The tower is read from bank (8b+k) mod NUM_BANKS at
  row (8b+k) / NUM_BANKS. With 8 banks beat b reads row b of all eight banks.
- A sum above 65,535 is sent as 65,535. A word whose tag is not the drained
  event's number is sent as 0.
- The 32 beats of an event are consecutive, because a drain beat has the read
  port before any update. ``ts_first`` marks beat 0 and ``ts_last`` beat 31.
  ``ts_tag`` and ``ts_error`` are constant over the event.
- While ``ts_valid`` is low, all ``ts_*`` outputs are 0.
- The slot is free again after the clear write of beat 31. The drain of the
  next complete event can follow without a gap.

Throughput
----------

Per bank and event the read port serves 256 / NUM_BANKS drain reads and the
issues left after merging. With 8 banks and an interval of 80 cycles that
leaves 80 - 32 = 48 issue slots per bank and event. An average event of 128
cells touching two towers each brings 256 / 8 = 32 updates per bank, 16 below
the limit. Merging helps only when repeats of a tower meet in a queue, so the
bound has to come from the input. One event per 80 cycles is held over this
shower profile, which the sustained workload uses:

- At most 128 cells per event.
- At most 40 cells on any one lane, since a lane admits one word per cycle.
- At most 40 updates issued to any one bank per event after merging, 8 slots
  under the 48.
- Words presented back to back by the unpacker.
- Neighbouring towers in different banks, as a sector map has them.
- Each lane's cells in random order, or a shower's cells one after another on
  neighbouring towers. Lanes that all begin with one bank's updates on
  distinct towers are outside the profile.

Outside the profile the interval stretches. For example, 64 cells that touch
the 32 towers of bank 0 in turn do not merge, and need 64 issues and 32 drain
reads, 96 cycles of that read port. The testbench runs this case and reports
its interval without holding it to 80.

The sign-off bench run of commit 83c4e23 measured the following, as the mean
cycles between the last beats of successive events.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Events
     - Figure
     - Cycles
   * - ``test=workload``
     - 128 cells in 32 per lane, at most 40 updates per bank
     - ``bench_event_interval``
     - 70.26
   * - ``test=showers``
     - 64 cells over the 32 towers of bank 0 in turn
     - ``bench_spread_interval``
     - 96

An event holds its slot from its start to the clear write of its last beat.
With a 40-cell lane and no contention that is about 82 cycles, so two slots
are busy at the 80-cycle interval. The other six take up bursts of short
events, which arrive faster than the 32 cycles that a drain needs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.70 ns
     - Everything but the bus side of the AXI slave
   * - ``axi_aclk``
     - 17.40 ns
     - Bus side of the AXI slave, divided by two from ``clk`` in the chip's
       clock unit
   * - both, in shift
     - 40.0 ns
     - Scan shift at 25 MHz

- The two clocks are related. Transfers between them are level handshakes
  timed as synchronous paths, with no synchronizer, and the sign-off
  configuration declares the clocks related.
- The divider delays ``axi_aclk`` by 0.13 to 0.6 ns. The constraints give
  ``axi_aclk`` a source latency window of 0.2 ns early to 0.7 ns late against
  ``clk``, which covers it, and hold is fixed against that window. A path from
  ``clk`` into an ``axi_aclk`` flop needs up to 0.75 ns of data delay for hold
  (the 0.7 ns window and 50 ps of uncertainty). A path the other way loses up
  to 0.7 ns of setup.
- Both trees are built to the same insertion delay at the handshake registers.
- Setup uncertainty is 260 ps and hold uncertainty 50 ps, with 5% OCV
  derating. Setup is signed off at the slow corner (1.08 V, 125 C), hold at the
  slow and fast corners.

An access from the AXI side to a core register or LUT crosses on a four-phase
handshake. The AXI side raises ``req`` with the address, data and write flag,
which stay stable while ``req`` is high, and raises it only while the core
side is idle. The core captures the access on the first edge at which it sees
``req`` while ``core_busy`` is low, performs it, and raises ``ack`` with any
read data. The AXI side drops ``req`` on seeing ``ack``, and the core drops
``ack`` on seeing ``req`` low.

Resets
------

``rst_n`` resets the core and ``axi_aresetn`` the bus side of the AXI slave.
Both are active low and asynchronous at the pins, and each passes through a
two-stage ``reset_sync`` on the clock of its domain. The stages have no reset,
so assertion and release both take effect on clock edges, 2 to 3 edges
after the pin changes, and a reset cannot move a handshake signal between the
other domain's edges. In ``test_mode`` the pin drives the reset directly.

The core sends the AXI side an in-reset level from a flop, ``core_busy``,
which is high while the core is in reset or clearing its banks.

A core reset alone does the following.

- It clears all core flops, which include the pin registers, lane pipelines,
  crossbar, queues, bank pipelines, credits (to QUEUE_DEPTH), the event
  number, LAST, ALIGNED, CTRL, the STATUS flags and EVENTS.
- ``tcN_ready`` is low. Words in the pin registers and events in progress are
  lost. An event being drained stops where it is, and ``ts_valid`` falls
  without a ``ts_last``.
- The LUTs keep their contents.
- After the release the sequencer clears the banks (256 cycles) with
  ``core_busy`` high. The lanes stay not ready until the clear is done and
  CTRL.ENABLE is set, and each lane then drops its words through its first
  last word.
- The AXI side keeps running. While ``core_busy`` is high, an access to a
  core register or LUT answers SLVERR and has no effect. An access already
  waiting for the core when ``core_busy`` rises answers SLVERR and may or may
  not have taken effect. The ID register answers normally.

An AXI reset alone does the following.

- It clears the bus side. ``axi_awready``, ``axi_wready``, ``axi_arready``,
  ``axi_bvalid`` and ``axi_rvalid`` are low, a transaction in progress ends
  without a response, ``req`` falls and the staged low half of the LUT is
  cleared.
- The core keeps running and keeps CTRL, STATUS and EVENTS. An access that the
  core had captured completes (a LUT write reaches the SRAM whole), and the
  core drops ``ack`` when it sees ``req`` low.
- After the release a new access waits until the core side is idle.

When both resets are applied, each acts as above, and the bank clear starts at
the release of ``rst_n``.

Minimum lengths:

- ``rst_n`` must stay low for at least 4 ``clk`` cycles. The first
  synchronizer stage can resolve late at either end of the pulse, so the
  internal reset lasts at least 3 cycles. One cycle clears the core flops,
  which are cleared asynchronously from the synchronized reset. The rest
  spans a whole ``axi_aclk`` cycle, so that the AXI side samples the handshake
  at one of its edges with the core side already cleared.
- ``axi_aresetn`` must stay low for at least 4 ``axi_aclk`` cycles
  (8 ``clk`` cycles). For the same reason the internal reset lasts at least
  3 ``axi_aclk`` cycles, 6 ``clk`` cycles. That covers the longest core-side
  access, a LUT read, which raises ``ack`` 3 cycles after its capture and
  drops it one cycle after ``req`` falls. The core side is then idle before
  the AXI side leaves reset, and the first access after the release starts on
  a clean handshake.

Both resets are tested at these lengths, alone and together, from a random
state and in each cycle of a transfer between the clocks.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Timing
   * - func
     - 0
     - 0
     - ``clk`` 8.70 ns, ``axi_aclk`` 17.40 ns
   * - shift
     - 1
     - 1
     - Both clocks 40.0 ns, all ports 16 ns

Each mode has a separate constraint set, and the pins are held by case analysis.

- Full scan uses 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. The RTL
  leaves ``scan_in`` unused and ties ``scan_out`` to 0, and scan flops are in
  from the first placement.
- The chains are stitched by location after the first global placement. A
  chain keeps to one clock domain, so the ``axi_aclk`` flops have a separate
  chain and the ``clk`` flops share the other seven evenly.
- No chain ends on the first stage of a synchronizer. That stage samples
  an asynchronous pin in capture, and a further flop gives a late-resolving
  value a cycle to settle before it reaches ``scan_out``.
- A chain's last flop drives its ``scan_out`` pin in both modes, so each chain
  ends on the flop of its domain nearest to that pin, at the south end of the
  west edge. In run west_zone the last flops lie 289 to 355 um from their pins.

Clock gating
------------

Clock gates are instantiated in the RTL through ``clock_gate``
(``sg13g2_slgcp_1``), with the test enable on ``scan_en``, so every gate is
open in shift and the chains see a free clock. Each lane, bank, the drain and
the AXI slave have a unit gate, and the lane's LUT and the bank's SRAM take
their clocks from it. The tree is balanced to the SRAM clock pins as well.
Inside and beside the unit gates, the registers outside the queues are gated
by their write enables, 112 gates with 8 banks. Each queue entry has two gates
of its own (section Queue structure), 256 in all, so the design holds 368.

We keep to these rules.

- A gate's enable is high in every cycle in which a flop or SRAM behind it
  must take a new value. A register behind a gate has no hold mux and loads
  on every edge that the gate lets through.
- A gate behind a unit gate takes its clock from it and opens only while the
  unit gate is open.
- A stage gate opens for a new entry and for the cycle after the last one,
  which clears the stage's valid bit. The valid bit loads 1 on an edge that
  its gate should shut out, so a gate that fails open makes a false entry,
  which the testbench sees. The crossbar's slot mask and the table request
  load all ones in the same way. The bank clear, the drain counters, the
  event number and EVENTS change on such an edge anyway.
- A gate whose flops keep a reset value also opens while the core or AXI
  reset is asserted. The flops are reset asynchronously, but a simulation
  from a random start can hold the reset low with no falling edge, and then
  only a clock edge clears them. A gate that its own valid bits open needs
  no reset term, and neither do registers that are written before any read
  (LAST and the slot tags and errors).
- The pin register's gates take no lane input in their enables, so that the
  lane inputs reach registers alone.
- Each added gate serves at least six register bits, since a gate takes about
  31 um2 of area.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Gate
     - Count
     - Registers
     - Opens when
   * - Lane, ``u_gate``
     - 4
     - Table SRAM clock, ``read_pending``, the stage gates below
     - Head full, table access, read pending, word or product stage valid,
       reset
   * - Lane head word
     - 4
     - ``head_word`` (32)
     - Head empty or consumed, and tail full or ``tcN_ready`` high
   * - Lane tail word
     - 4
     - ``tail_word`` (32)
     - ``tcN_ready`` high
   * - Lane lookup stage
     - 4
     - ``lookup_valid``, ``lookup_event``, ``lookup_energy`` (25)
     - Admit, or lookup stage valid
   * - Lane word stage
     - 4
     - ``word_valid``, ``word_event``, ``word_energy``, ``lut_word`` (89)
     - SRAM read pending (a lookup or a table read), or word stage valid
   * - Lane product stage
     - 4
     - ``cell_valid``, ``split_*``, ``split_conflict``, ``row_range`` (115)
     - Word or product stage valid, reset
   * - Crossbar entry
     - 32
     - Valid, row, value and event of one bank and lane (30)
     - A split of the lane names the bank, or the entry is valid
   * - Crossbar refunds
     - 1
     - ``xb_refund``, ``xb_slots`` (32)
     - A cell in any product stage, a refund held, reset
   * - Bank, ``u_gate``
     - 8
     - The queue, bank SRAM clock, the bank's stage gates below
     - Crossbar entry valid, queue or bank active, drain read, bank clear,
       reset
   * - Bank read stage
     - 8
     - ``read_update``, ``read_drain``, ``read_addr``, ``read_event``,
       ``read_value`` (42)
     - Read port enabled, or read stage valid
   * - Bank add stage
     - 8
     - ``add_update``, ``add_drain``, ``add_addr``, ``add_event``,
       ``add_value``, ``rd_word`` (74)
     - Read or add stage valid
   * - Bank forward registers
     - 8
     - ``forward1_*``, ``forward2_*`` (80)
     - Port A write
   * - Sequencer bank clear
     - 1
     - ``clearing``, ``clear_addr`` (9)
     - Clearing, reset
   * - Sequencer event number
     - 1
     - ``event_number`` (8)
     - Event closes, reset
   * - Sequencer LAST
     - 1
     - ``last_tag`` (6)
     - Event starts
   * - Sequencer slot
     - 8
     - Tag and error of one slot (7)
     - Event starts in the slot
   * - Sequencer drain
     - 1
     - ``beat``, ``draining``, ``drain_number`` (14)
     - Drain beat, reset
   * - Sequencer beat read
     - 1
     - ``read_valid``, ``read_beat``, ``read_event`` (14)
     - Drain beat, or read stage valid
   * - Sequencer beat output
     - 1
     - ``beat_valid``, ``beat_index``, ``beat_event`` (14)
     - Read or beat stage valid
   * - Drain
     - 1
     - Tower-sum output register (138)
     - Beat valid, ``ts_valid``, reset
   * - AXI, ``u_gate``
     - 1
     - AXI side, the AXI gates below
     - Not idle, address valid, AXI reset
   * - AXI address
     - 1
     - ``address``, ``write`` (17)
     - Read or write address taken
   * - AXI write data
     - 1
     - ``write_word``, ``full_strobe`` (33)
     - Write data taken
   * - AXI staged half
     - 1
     - ``staged_low`` (32)
     - Low half staged, AXI reset
   * - AXI read response
     - 1
     - ``axi_rvalid``, ``axi_rresp``, ``axi_rdata`` (35)
     - Read ends, read handshake, AXI reset
   * - Core capture
     - 1
     - ``lut_req``, captured access, ``lut_we``, ``lut_addr``, ``lut_wdata``
       (84)
     - Capture, or a table request held
   * - Core read data
     - 1
     - ``core_rdata`` (32)
     - Access completes
   * - EVENTS
     - 1
     - ``event_count`` (32)
     - Event sent, reset

The lane gates of the table were the unit gates before, and with the stage
gates in they cover only the table SRAM's clock and ``read_pending``. A lane
gate held open then changes nothing. Proof ``lane_gate`` (``make -C model
mutants``) shows by k-induction that whenever the lane gate's enable is low,
the stage gates are shut, the SRAM is idle and ``read_pending`` is clear. It
assumes that the sequencer admits only an offered head, and uses two facts
that hold from reset: an offered head is full, and a lookup in flight has its
read pending. The case ``lane_gate_no_word_stage`` drops the word stage from
the enable and gives a counterexample.

Each gate added to the unit gates was held open in a copy of the RTL (in
every lane or bank at once for the lane and bank stage gates), and each copy
fails the testbench but one. The core read data gate, held open, reloads the
read data while the AXI side waits to see ``ack``. The data changes then only
if its register or the lane's word register changes in those one or two
cycles, which the testbench does not provoke.

The gates replace 1,249 hold-mux bits (640 in the banks' forward registers,
256 in the lane pin registers, 260 in the AXI slave and 93 in the sequencer)
and the 256 zeroing bits of the crossbar's event select. Synthesis of commit
``080ad3b`` gives 83,928 standard cells and 1,218,103 um2 of cell area,
against 88,064 cells and 1,247,755 um2 for release 1.0 with the same script.
No register is added (10,568 in both).

Timing budgets
--------------

A path inside ``clk`` has 8.70 - 0.26 = 8.44 ns, and we keep 0.05 ns for the
derated part of the clock that launch and capture do not share, leaving
8.39 ns. The SRAM figures below come from the slow-corner Liberty views. The
logic and wire figures are planning estimates, with repeated wires at about
0.5 ns/mm, and the placed figures follow the table. All paths carry the 5%
derate.

.. list-table::
   :header-rows: 1
   :widths: 28 48 12 12

   * - Path
     - Delays (ns)
     - Total
     - Slack
   * - LUT read to word register
     - SRAM clock to output 6.45, wire 0.10, setup 0.20
     - 7.08
     - 1.31
   * - Bank read to read-data register
     - SRAM clock to output 5.30, wire 0.10, setup 0.20
     - 5.87
     - 2.52
   * - Bypass loop
     - Clock to output 0.45, address compare 0.70, select 0.60, tag compare
       and zero 0.70, 24-bit add 2.00, fanout to 32 SRAM data pins and forward
       register 0.50, setup 0.20
     - 5.40
     - 2.99
   * - Admission to LUT enable
     - Clock to output 0.45, credit and start logic 2.00, wire from the middle
       of the strip to lane 0 0.90, enable and address select 0.30, SRAM
       enable setup 0.37
     - 4.20
     - 4.19
   * - Farthest bank to output register
     - Clock to output 0.45, 4 mm of wire 2.00, tag compare and saturation
       1.00, setup 0.20
     - 3.82
     - 4.57
   * - Lane to farthest bank
     - Clock to output 0.45, 4 mm of wire 2.00, split select 0.60, setup 0.20
     - 3.40
     - 4.99

The LUT read is the tightest path, and nothing but a register may follow the
SRAM outputs. The bypass loop runs from the registered read data and the
forward registers back to the SRAM write pins and forward register 1. The
address compares use registered addresses, so only the select, the tag
compare and the add follow the read data. The SRAM's data setup is about
-0.9 ns at the slow corner, so the forward register's setup binds.

Port paths are short by design, because the lane and tower-sum ports connect
straight to registers. The tightest is a tower-sum output in rev B, with
8.70 - 4.35 - 0.26 = 4.09 ns against about 1.3 ns from the east-zone register
to an east-edge pin.

The SRAM inputs need 0.85 to 1.03 ns of hold at the slow corner, against
about 0.45 ns from a flop's clock to its output. The driven inputs are 76 nets
per LUT (address, data and three enables) and 50 per bank, 704 nets with
8 banks. One ``sg13g2_dlygate4sd3_1`` of about 0.6 ns covers most of them,
which gives about 700 to 1,200 delay cells and 0.012 to 0.020 mm2.

Placed timing with ideal clocks (run placement_outline, release 1.0) left
+0.68 ns of setup slack in func at the slow corner, with the merge queue's
deferred entry add among the worst paths. In release 1.1 the add is written at
the insert edge. Sign-off of the release 1.1 layout gives +0.089 ns, and its
five worst paths at the slow corner are three LUT reads into the lane's word
register, the core reset into bank 5's gate and the drain count into the
credit return register (``runs/release_1_1.rst``). The flow's own timing of
the routed database reads the crossbar-to-entry add of bank 6 at -0.04 ns,
where the crossbar entry's gated clock arrives 0.49 ns after the queue entry's
(design review, row DR27). Paths that cross the strip keep at least 0.88 ns
(the crossbar refunds into the credit counters).

Floorplan
---------

The plan sized a first outline from an estimate of 0.7 mm2 of cells and the
SRAM area of 8 banks:

- The four LUTs take 4 x 784.48 x 191.34 um2 = 0.600 mm2.
- The eight banks take 8 x 702.83 x 136.97 um2 = 0.770 mm2.
- The SRAMs total 1.371 mm2, and 2.071 mm2 with the cells.
- At 48% utilization the core is 2.071 / 0.48 = 4.31 mm2.
- At 4.5:1 that is about 4,400 x 980 um.

The netlist holds 1.8 times the estimated cell area. In that outline it placed
at 67% utilization, and both cell bands ended over the 60% that the floorplan
check allows (lane band 63.5%, channel 66.2%, run placement_first). The
outline therefore follows the synthesized cell area, at the same 48% and 4.5:1.
It was fixed at RTL freeze on the cell area that synthesis gave then,
1,248,396 um2, which the floorplan script now holds as a number:

- The core is (1,370,543 + 1,248,396) / 0.48 = 5.456 mm2 of SRAM and cells.
- The width is the square root of 5.456 mm2 x 4.5, 4,955.0 um, which is
  4,955.04 um on the site grid. The height is 1,099.98 um (291 rows).
- The die is 4,964.64 x 1,107.54 um.

The rows run east-west. From south to north the bands are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Band
     - Height
     - Contents
   * - LUT row
     - 191.34 um
     - L0 to L3, mirrored so that their pins face north. Lane N's pins and
       pin register sit in the gap west of LN
   * - lane band
     - 314.56 um
     - LUT word registers along each LUT's pin edge, multipliers, crossbar,
       sequencer in the middle, queues and bank logic of B0 to B3
   * - bank row S
     - 136.97 um
     - B0 to B3, pins facing south into the lane band
   * - channel
     - 190.14 um
     - Queues and bank logic of B4 to B7, fed through the gaps of row S
   * - bank row N
     - 136.97 um
     - B4 to B7 at the north edge, pins facing south into the channel

- Each SRAM has its signal pins on one long edge (Metal2), the south edge in
  the library's orientation. The LUTs are mirrored about the x axis and the
  banks are not.
- Halos are 40 um on the pin edges and 10 um on the other edges that face
  cells. The macros at the core's north and south edges need none there.
- The height left for the two cell bands is
  1,099.98 - 191.34 - 2 x 136.97 - 3 x 40 - 10 = 504.7 um. It is shared by
  register count, 6,304 for the lane band and 3,864 for the channel, which
  gives the lane band 314.56 um and the channel 190.14 um once bank row S is
  put on the row grid. The plan's outline left 383.7 um.
- The CI floorplan check holds each band to at most 60% before the clock
  tree, so that the 48% average is not met only by empty end zones.
- A west zone of 220 um, sized below, holds the AXI slave, the reset
  synchronizers, the clock entry and the scan pins. An east zone of 250 um
  holds the ``drain`` output register and the ``ts_*`` pins, on the north edge
  in rev A and on the east edge beside it in rev B. The long paths from the
  far banks end inside the block in both revisions, and the ECO only moves
  pins and port buffers.
- The four lane gaps share the strip between the zones evenly, each
  (4,955.04 - 220 - 250 - 4 x 784.48) / 4 = 336.8 um wide, including the
  LUTs' side halos.
- The banks of each row sit in slots of (4,955.04 - 220 - 250) / 4 =
  1,121.3 um, centred in their slot, with B(k+4) above Bk. That leaves
  418.4 um between the banks of a row. The gaps of row S carry the crossbar
  to the channel, and cells there are held to 50% density, because the
  global route found them the most crowded part of the strip (run
  placement_first).
- The clock enters at the west, runs on a trunk to the middle of the strip,
  and then along it.

The west zone is sized from what it holds in the final layout of
signoff_fourth, as counted in run west_zone:

- the 287 flops of the AXI slave and both reset synchronizers, with the
  slave's clock gate, 18,298 um2 as scan flops,
- 6,027 um2 of the slave's gates,
- 855 hold cells (13,180 um2) at the AXI inputs, at the AXI outputs and on the
  handshakes between the clocks, which the 0.9 ns source latency window of
  ``axi_aclk`` asks for,
- 83 port buffers and the 84 cells of the ``axi_aclk`` tree and its delay
  chain, 1,909 um2.

That is 39,414 um2, and it lies beside the clock and AXI pins, which span
309 um of the west edge (y = 388.6 to 697.2 um). At the 60% that the floorplan
check allows a band, it needs 39,414 / (0.6 x 309) = 213 um, so the zone is
220 um wide.

The registers of the zone are kept in a region of its full width that grows
north from the clock pins. Hold repair puts its delay cells beside the
registers that they feed, so the region is sized at half density for the
registers and the 13,200 um2 of hold cells together:
(18,298 + 13,200) / 0.5 / 220 = 286 um, which reaches y = 678 um, close to the
top AXI pin. The layout of signoff_fourth sized this region for the registers
alone, counted as the plain flops that the scan swap replaces, so it was
141 um tall and the scan flops filled 65% of it before the tree and 89% at the
end. Hold repair at the tree found no room beside the AXI registers and left
the AXI inputs at -0.79 ns. Every region now counts its registers as scan
flops, which makes the lane pin regions 26 to 27 um and the drain's region
71 um tall. In run west_zone the west region is 40% full after global routing,
and the AXI inputs meet hold from the tree on (+0.142 ns at the fast corner).

With scan and repair, 1,517,448 um2 of cells are placed, 53.0% of the core.
Every band stays under the 60% limit (lane band 50.7%, channel 53.8%), and the
floorplan check passes (run placement_outline, commit 1af3a43).

The plan kept a third bank row for 10 to 12 banks, which two rows can't hold.
With 8 banks it is not built. The 12-bank derivative builds it (section The
12-bank derivative).

Spare cells
~~~~~~~~~~~

Spare cells let a late function change be made in metal alone. They are
placed in groups near the rows' supply rails, each with its own ties. A group
holds the fifteen spares below and five ties, 20 cells and 237.7 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Per group
     - Note
   * - Scan flop (``sdfrbpq``)
     - 1
     - D and reset tied inactive, stitched into a chain
   * - NAND2, NOR2
     - 2 each
     -
   * - NAND4
     - 2
     -
   * - NOR4
     - 1
     -
   * - Inverter
     - 2
     -
   * - MUX2, AOI21, OAI21, XOR2
     - 1 each
     -
   * - Buffer (``buf_4``)
     - 1
     - Drives 500 um of Metal3 and the next buffer, about 0.1 pF, in 0.3 ns
       with 0.17 ns of slew at the slow corner
   * - Tie cells
     - 5
     - At most 8 pins each, the Liberty fanout limit

A group ties 36 pins, so it needs five ties. Every spare is named
``spare_gNNN_KIND_N`` after its group and kind, so that an ECO script finds
the nearest spare of a kind by query. The gates and
ties are dont_touch. The flop is not, because a dont_touch flop stops the
clock tree builder. Its scan connections keep it, and it is never the first or
last flop of a chain. Its clock pin hangs on the ungated ``clk`` tree, or on
``axi_aclk`` only in groups among the AXI side's own ``axi_aclk`` registers.
The groups at the AXI slave's core registers run on ``clk``. After the tree
a check shows every spare flop as a sink of its clock.

100 groups (2,000 cells and 23,769 um2, within 1.5% of the routed
standard-cell area) are placed from the data flow after global placement by
``flow/spares.tcl``, which finds the regions and registers by query:

- in each region in proportion to its cells;
- at least twenty groups at the drain output register, whose full-scale
  detect alone needs 32 NAND4, 10 NOR4 and a NAND2;
- at least four at the AXI slave's core registers and four at the sequencer;
- at least one at each lane front and at each bank's queue;
- a line of groups along each cell band, no more than 500 um apart, so that a
  signal can cross the strip on spare buffers. The lane band's line carries
  the crossing from the drain in the east zone to the west zone, away from
  the routing demand over bank row N.

The spares are counted apart in the section Sizing and in the area figures.

Power
-----

- Metal1 rails run along the rows and connect to the TopMetal1 straps through
  via stacks.
- Metal5 straps run east-west over the SRAMs only, where they join the SRAMs'
  Metal4 power pins. In the cell rows a Metal5 strap would lie along a rail
  and cut its via stack up to TopMetal1. The SRAMs' array supply is tied to
  VDD.
- TopMetal1 straps run north-south and carry the block's supply pins.
  TopMetal2 belongs to the top level.
- Static IR drop must stay within 3% of the supply on each rail. It is judged
  with feed points where the top's TopMetal2 straps are assumed to land, at
  the pitch given in the splitter integration notes (section Power). The
  limit is the block's share, because the drops of the levels add.
- The current check reads the drop analysis' segment currents against the DC
  limits of the technology LEF.

Rev B
-----

The chip's revised floorplan puts the sorter at the east end of the strip.
Rev B moves the whole tower-sum bus to the east edge, in the sorter's pin
order, and raises the input delay of ``tcN_data`` and ``tcN_valid`` and the
output delay of ``ts_*`` to 4.35 ns. The AXI budget is unchanged.

- The clock tree (no clock cell added, moved or resized), macros, outline,
  south and west pins, function and latency are frozen, and no flop is added.
- At most 4% of the standard cells of the routed rev A database are added or
  moved. The limit is taken from the rev A database that the ECO starts from.
  The release 1.2 base routes 114,117 standard cells, 2,000 of them spares
  that rev B leaves unused, so the limit is 4% of the other 112,117, or 4,484
  (release 1.1: 4,512; release 1.0: 4,440). ``scripts/compare_def.py`` holds
  rev B to 4% of every standard cell in the rev A DEF that it reads, which is
  looser by 80 cells.
- The ECO is a script on the routed rev A database. It has a separate sign-off
  configuration, ``splitter_revb``, whose limits equal rev A's but for those
  budgets, with a table of the frozen items and separate targets.
- The rev B netlist is proved equal to the rev A RTL by equivalence checking.

Because the output register already sits in the east zone, the long paths from
the far banks do not change, and the ECO moves pins and port buffers only.

The ECO runs in three steps on rev A's final database (``eco/``, ``make revb``):

- Rev A is timed under rev B's constraints on its extracted wires, before any
  edit, and the missing endpoints are listed.
- The 138 ``ts_*`` pins are placed on the east edge on Metal3, at a pitch of
  1.68 um, from the foot of the drain output region southwards, in the order
  that the integration notes' table Rev B pin order gives. The script reads
  that table and stops on a port that is missing or repeated. The buffers
  between each output register and its pin move beside the new pin, every
  other cell is locked during legalization, and the moved nets are routed
  again. The design is timed again, since the east-edge nets exist only now.
- Setup and hold are repaired only where an endpoint other than a scan output
  is under 0.1 ns, with sizing, buffers and delay cells and the clock tree held.
  The changed nets are routed, and the flow's finish stage writes the DEF,
  netlist, SPEF and GDS.

``scripts/compare_def.py`` compares rev B's DEF with rev A's. Every macro must
keep its place and orientation, and standard cells added plus moved must stay
within 4% of rev A's (a resized cell that legalization shifts counts as moved).
The sign-off configuration keeps the clock tree, logic, outline, ports, pins and
pin order frozen against rev A's DEF, with the 138 ``ts_*`` ports excepted
from the pin kinds, because no frozen kind can be narrowed to one edge.

Revisions A1 and B1
-------------------

A1 and B1 are metal-only changes of the routed A and B databases. They add
STATUS bit 4, FULL_SCALE, and read 4'h2 in ID bits 3 to 0 (Splitter interface,
section Registers). Ports, clocks, modes, budgets, latency and the event
interval are those of A and B, and the event path is untouched.

The change is the RTL patch ``eco/full_scale.patch``, which make applies to a
copy of the RTL. Its set term is the OR of the eight tower compares on the
output register, with no ``ts_valid`` term. The register is zero without
``ts_valid``, so at the ports this is every beat with a full-scale tower, and
the metal netlist and the patched RTL agree in every state, which equivalence
needs. The ECO's bench patch asserts that ``ts_sum`` is zero whenever
``ts_valid`` is low.

The flag sits among the AXI slave's core registers on ``clk``, with the core
reset like bits 1 to 3. A flop on ``axi_aclk`` there would sample only every
second ``clk`` edge, and miss a single full-scale beat or a single-cycle clear
pulse in the other phase.

The metal-only rules are:

- No cell is added, removed, moved, resized or swapped, fill included. The
  sign-off configurations ``splitter_reva1`` and ``splitter_revb1`` keep the
  base layers, clock tree, ports, pins, pin order and outline frozen against
  the routed base.
- Only Metal1, Via1, Metal2, Via2 and Metal3 may change. Via3, Metal4, Via4,
  Metal5, TopVia1 and TopMetal1 are held as frozen layers.
- The patch's logic is mapped onto spare cells, and timing and hold are
  repaired with spares alone.
- A1 and B1 keep the limits of A and B and the power goal, and their routed
  netlists are proved equal to the patched RTL.

The set path runs from the ``ts_sum`` register in the east zone to the flag
in the west zone in one ``clk`` cycle, 8.70 ns less 0.26 ns of uncertainty
and 5% OCV. Its route is about 5.2 mm, ten or eleven Metal3 segments of at most
500 um on spare buffers along the lane band. Clock to output (0.45 ns), the
detect (four NAND4 and a NOR4 per tower, then an eight-input OR, about
1.0 ns), the segments (about 2.6 ns) and the flag's logic (0.3 ns) come to
4.6 ns with OCV, which leaves about 3.4 ns. The detect loads the output
register's Q pins, which also drive the ports, so the port timing is checked
again after the change.

A 500 um Metal3 segment on a buffer's input gives an antenna ratio near 320.
The driver's diffusion joins the segment on Metal3 itself, so the kit's limit
with that protection applies. The antenna check of the ECO's nets decides,
and a segment that fails it is shortened with another spare.

The 12-bank derivative
----------------------

The derivative serves a sector whose events come faster. It is the RTL of the
release 1.1 freeze with NUM_BANKS = 12, the top of the range that the
splitter requirements accept (section Function), and it must send an event
every 60 cycles or less. It is the level ``splitter_12bank``, with its own
outline, floorplan, power grid, clock tree, spares and sign-off. Ports,
clocks, modes, budgets, register map and LUT format are those of rev A, and the
four levels of release 1.2 are left as they are.

The level's sources are copies of the RTL with NUM_BANKS = 12 patched in at
the top (``bank12/num_banks.patch``), so ``rtl/`` keeps 8. The locked
testbench instantiates the top without a parameter override, reads the bank
count from ID and runs unchanged. A fault that only 12 banks show is fixed
without changing the 8-bank synthesized netlist, if need be in a branch that
only NUM_BANKS > 8 elaborates, as the range check in ``lane_front`` is.

Towers and beats
~~~~~~~~~~~~~~~~

Tower t lies in bank t mod 12 at row t / 12. Banks 0 to 3 hold 22 rows of an
event (0 to 21) and banks 4 to 11 hold 21 (0 to 20). No update writes the
rows above, and the bank address keeps its {slot, row} form.

Beat b still carries towers 8b to 8b+7. Tower 8b+k is read from bank
(8b+k) mod 12 at row (8b+k) / 12. Since 8b mod 12 is 0, 8 or 4, output
position k takes bank k, k+8 or k+4 (mod 12), and the drain has a 3:1 select
in front of each tower's saturation.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - b mod 3
     - Banks read, for positions 0 to 7
     - Banks left to updates
   * - 0
     - 0 to 7
     - 8 to 11
   * - 1
     - 8 to 11, then 0 to 3
     - 4 to 7
   * - 2
     - 4 to 11
     - 0 to 3

A bank is read in two of every three beats, so an event reads banks 0 to 3
22 times and banks 4 to 11 21 times. The three banks of an output position
stand in one slot column of the floorplan. The beats of an event stay
consecutive, because a beat takes its eight read ports ahead of any update,
and each clear write follows its read by two edges as at 8 banks.

Dropped splits and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Codes 0 to 11 name a bank and codes 12 to 15 disable the split. An enabled
split with r x 12 + b > 255, that is rows 22 to 31 of banks 0 to 3 or rows 21
to 31 of banks 4 to 11, is dropped by the range check and sets ROW_RANGE. The
range check and the duplicate check work as section Formats gives them. The
cases below are the four splits of one LUT word.

- Split 0 is {bank 5, row 21}, tower 257. It is dropped and ROW_RANGE is set.
- Split 2 of the same word is {bank 5, row 3}, tower 41, in range. Split 0 is
  enabled and names bank 5, so split 2 is dropped as the duplicate and
  SPLIT_CONFLICT is set as well. Bank 5 gets nothing from the cell, and the
  energy of both splits is lost.
- Split 1 is {bank 2, row 3} and split 3 is {bank 2, row 25}. Split 3 is both
  a duplicate and out of range, and sets both flags.

Only split 1 is kept. Credits are refunded by kept split (section Credits),
so bank 5 gets its credit back at edge 3, as every bank that the word does not
name does, and bank 2's credit stays with split 1's update. Had the refund
gone by named bank, 16 such cells would take every credit of bank 5, every
``tcN_ready`` would stay low, and no event would close until a core reset
(design review, row DR37). With 8 banks no
tower lies beyond 255, so the released levels never ran this path, and the
locked testbench makes no such split.

The level's bench patch adds ``test=range``. It sends more than 16
out-of-range cells in a row on each lane and checks that ready comes back and
that the events close. It also sends the mixed case above, every row from 22
to 31, codes 12 to 15, and checks that ROW_RANGE is set, cleared by a write
of 1 and cleared by a core reset. The mutants of the range check must be
caught by it.

A split can set ROW_RANGE on the edge on which a write of 1 clears it, and
the set wins (Splitter interface, section Registers). Without contention
the split sets the flag on the fourth edge after its cell transfers, and the
write clears it on the fourth edge after its last handshake, so the two meet
when the cell transfers on the edge of that handshake. ``test=range`` starts
a write of 1 to ROW_RANGE at an ``axi_aclk`` edge and presents a one-cell
event with a split beyond tower 255 three to seven edges later, on each lane
in turn. The clear then reaches the flag from 2 edges before the set to 2
edges after it. After each trial the bench reads STATUS and expects the flag
set unless the clear came after the set. It prints how many trials met on
one edge, 4 of 20 on the RTL, and fails unless every lane met once and both
other orders occurred. The case ``bank12_range_clear_wins`` lets the clear
win and fails the run at the first meeting.

Size at 12 banks
~~~~~~~~~~~~~~~~

The plan estimated the level from the table in section Sizing: four more
queues and bank pipelines of about 7,900 cells each (7,236 and 634 there),
the crossbar by 12/8, and a larger sequencer and drain. That came to about
121,000 synthesized cells and 1.66 mm2, against 87,723 cells and 1.20 mm2 at
8 banks. The first synthesis of the level, from the sources of commit
``3f7993f``, gives more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 8 banks, release 1.1
     - 12 banks
   * - Standard cells
     - 87,723
     - 130,568
   * - Of them buffers
     - 2,591
     - 4,468
   * - Of them ties
     - 2
     - 2
   * - Registers
     - 9,352
     - 13,124
   * - Clock gates
     - 368
     - 528
   * - SRAMs
     - 12
     - 16
   * - Standard-cell area
     - 1,203,577 um2
     - 1,755,645 um2
   * - SRAM area
     - 1,370,543 um2
     - 1,755,609 um2
   * - Area with the SRAMs
     - 2,574,119 um2
     - 3,511,254 um2

The netlist holds 130,584 instances with the SRAMs. It has 7.9% more cells
than the plan and 5.8% more area. The requirements call every cell count an
estimate, so the planned size of the level is now the synthesized one,
130,568 standard cells and 1,755,645 um2. No function was cut and nothing was
added. The locked limits scale rev A's planned 62,000 cells by 12/8 to
93,000, and sign-off takes a synthesized netlist of up to 1.5 times that,
139,500 cells. The level's netlist is 6.4% under it.

Laid out, the level holds 159,471 cells and 2,222,584 um2 of standard cells,
of them 2,400 spare cells in 120 groups, and 13,244 scan flops (release 1.3
record). Scan, the trees, the spares and the repairs add 22% to the cell
count and 27% to the area, against 30% and 33% for rev A.

The size by unit comes from ``scripts/unit_sizes.py``, run as for the Sizing
table on the level's sources of commit ``3f7993f`` and, for comparison, on
the 8-bank sources of the same commit. The registers are counted from the
level's flat netlist, by module path. The
8-bank table in section Sizing is release 1.0's, whose queue had 152 more
registers, so the comparison is made on the same RTL here.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 16 16 14

   * - Unit
     - Instances
     - Cells each
     - Cells
     - Cells, 8 banks
     - Registers
   * - merge queues (``merge_queue``)
     - 12
     - 7,708
     - 92,495
     - 60,539
     - 7,392
   * - lane fronts (``lane_front``)
     - 4
     - 2,785
     - 11,140
     - 11,037
     - 1,200
   * - bank pipelines (``accum_bank``)
     - 12
     - 552
     - 6,628
     - 4,416
     - 2,352
   * - crossbar (``update_xbar``)
     - 1
     - 5,223
     - 5,223
     - 3,495
     - 1,484
   * - sequencer
     - 1
     - 1,749
     - 1,749
     - 1,376
     - 271
   * - drain
     - 1
     - 1,004
     - 1,004
     - 571
     - 138
   * - AXI slave
     - 1
     - 688
     - 688
     - 682
     - 283
   * - wrappers and top level
     - 547
     -
     - 576
     - 405
     - 4
   * - total
     -
     -
     - 119,503
     - 82,521
     - 13,124

The plan added counts of this kind, mapped for area with no buffers, to the
count of the flat synthesis. Between the two flat syntheses the netlist grows
by 42,845 cells, about 10,700 for each bank added. The unit counts account for
36,982 of them: 31,956 in the queues, 2,212 in the bank pipelines, 1,728 in
the crossbar, 433 in the drain, whose 3:1 select nearly doubles it, and 373
in the sequencer. Buffers add 1,877, and the flat synthesis's sizing for
timing the other 3,986. The queue's RTL does not depend on the bank count,
and its mapped size differs by up to 2% between the two runs (7,708 a queue
here, 7,549 to 7,696 at 8 banks).

Outline at 12 banks
~~~~~~~~~~~~~~~~~~~

The 4.5:1 of the splitter requirements (section Targets) is rev A's, and this
derivative is asked for in another outline. The die keeps rev A's length, so
that the block stays in the same strip and its ``tc*`` and ``ts_*`` pins line
up with the unpacker and the sorter as in rev A. It grows north to 48%
starting utilization of the synthesized cells and SRAMs, which makes it about
3.34:1 (design review, row DR39).

- The core is 4,955.04 um wide, rev A's width, and the die 4,964.64 um.
- The core area is (1,755,609 + 1,755,645) / 0.48 = 7,315,113 um2.
- The height is 7,315,113 / 4,955.04 = 1,476.3 um, which is 391 rows of
  3.78 um, or 1,477.98 um.
- The die is 4,964.64 x 1,485.54 um, 7,375,171 um2, against a goal of at most
  7,500,000 um2.

The outline was fixed from this synthesis and is held as a number in the
level's flow settings (``bank12/settings.tcl``), so that a later netlist does
not move it. The goal leaves room for 6 more rows (22.68 um).

The pins keep rev A's sides and their places along each edge.

- The ``tc*`` pins are on the south edge at rev A's x positions, each lane's
  in the gap west of its LUT.
- The ``ts_*`` pins are on the north edge at rev A's x positions, above the
  east zone.
- The west pins keep rev A's heights. The clock and reset group lies at
  y = 392.28 to 399.84 um as in rev A, and the clock trunk leaves from there,
  below the middle of the taller lane band.

Floorplan at 12 banks
~~~~~~~~~~~~~~~~~~~~~

The plan's first version put B4 to B7 (row M) and B8 to B11 (row N) over
channels of their own, every bank row with its pins south. We took both that
and a second arrangement to global route, in which row M is turned to face
north and rows M and N face one shared channel between them. The facing rows
left 1,237 overflow tracks against 2,874 and a worst setup of +0.064 ns
against -0.236 ns, and the crossbar's two stages came out at +1.275 and
+0.064 ns against +1.321 and -0.062 ns, so the level is built with them
(``runs/bank12_floorplan.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 13 69

   * - Band
     - Height
     - Contents
   * - LUT row
     - 191.34 um
     - L0 to L3 at rev A's positions, pins north, each lane's pins and pin
       register in the gap west of its LUT
   * - lane band
     - 341.02 um
     - LUT word registers, multipliers, crossbar, sequencer in the middle,
       queues and bank logic of B0 to B3
   * - bank row S
     - 136.97 um
     - B0 to B3, pins south
   * - bank row M
     - 136.97 um
     - B4 to B7, pins north, 20 um above row S
   * - shared channel
     - 354.71 um
     - Queues and bank logic of B4 to B11, with the crossbar entries of each
       bank beside its pin edge
   * - bank row N
     - 136.97 um
     - B8 to B11 at the north edge, pins south

- The height left for the bands is
  1,477.98 - 191.34 - 3 x 136.97 - 4 x 40 - 2 x 10 = 695.73 um, the same in
  both arrangements. It is shared by register count as at 8 banks, 6,442 for
  the lane band and 6,792 for the shared channel, and each bank row is then
  put on the row grid.
- That is 0.0526 um of band height per register, against 0.0496 um at
  8 banks (504.7 um for 10,168), so the bands have about 6% more room for
  their registers than in rev A. The plan expected them about 9% more
  crowded, from a height of about 655 um and release 1.0's queue registers.
  After placement the lane band holds 53.1% and the shared channel 52.5%.
- The banks stand in rev A's four slots of 1,121.3 um, B(k+4) above Bk and
  B(k+8) above B(k+4), so the gaps between them line up as feed columns. The
  gaps of rows S and M carry the crossbar into the shared channel. The
  crossbar entries of row M's banks are kept in a region on its pin edge,
  and those of row N's banks on theirs.
- The west zone (AXI slave, reset synchronizers, clock entry, scan pins) and
  the east zone (drain output register under the ``ts_*`` pins) are rev A's.
- Every band is held to at most 60% density before the clock tree by the
  floorplan check, which takes row M facing north for this level.
- The clock enters at the west, runs on a trunk to the middle of the strip,
  and then along each band. The tree is balanced at all 28 SRAM clock pins
  (``CLK`` of each LUT, ``A_CLK`` and ``B_CLK`` of each bank), which the
  scripts find by query (design review, row DR40).
- The power grid is rev A's, with Metal5 straps over all 16 SRAMs.
- The 8 chains are stitched by clock leaf, and within a leaf by place. The
  netlist has 12,995 registers on ``clk`` and 129 on ``axi_aclk``, so with
  the spare flops the seven ``clk`` chains take about 1,870 flops each. The
  chain wire is reported against the 565 mm of the release 1.2 base.
- 120 spare groups (2,400 cells, 28,522 um2) follow the rules of section
  Spare cells, with a line along each of the two cell bands, the lane band
  and the shared channel, and at least one group at each of the 12 queues.
  Rows S and M stand back to back, so there is no third band to line.

Throughput and latency at 12 banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline edges of section Pipeline and latency do not change. The 3:1
select lies between the read data registers at edge 10 and the output
register at edge 11, and the pending-slot masks at edge 8 now take 12 queues.
The latency is 44 cycles, on the bound, with a goal of at most 44.

Per bank and event the read port serves 22 or 21 drain reads and the updates
left after merging. A 128-cell event touching two towers a cell brings
256 / 12 = 21.3 updates per bank, so a bank needs about 43 read-port cycles an
event, against 64 at 8 banks. The output bus needs 32 beats an event, and a
lane needs a cycle for each of its cells (32 in the workload, 40 on the
profile's longest lane), so neither binds before the read ports. The goal is
an interval of at most 60 cycles, which leaves 60 - 22 = 38 issue slots per
bank and event.

The shower profile of section Throughput holds at 12 banks with at most 34
updates to any one bank per event. With 38 the mean interval reaches 62
cycles. The locked testbench's workload run keeps
its own bound of 40, so one event at that bound can take 62 cycles of a read
port. The figure is the mean interval over the run, and that mean is held to
60. The queue depth stays 16, because the credits in flight do not depend on
the bank count (section Sizing). An event holds its slot for about 82 cycles
with a 40-cell lane, so two slots are busy at the 60-cycle interval.

Timing at 12 banks
~~~~~~~~~~~~~~~~~~

Budgets, uncertainty and derate are rev A's (sections Clocks and Timing
budgets). The design review recomputed the long paths with the planning
figures of that section: the crossbar from lane 0 to B11 about 4.1 ns, the
drain from B0 about 4.1 ns, and a refund to admission about 4.4 ns, of
8.44 ns. The risks that the layout has to show are these.

- Crossbar to row N. The product registers in the lane band reach B8 to
  B11's crossbar registers at the top of the shared channel, across rows S
  and M, about 800 um further north than the lane band's own banks and up to
  about 4,500 um east-west.
- The pending OR. The one-cycle OR of every queue's pending flags into the
  sequencer had +0.237 ns at 8 banks (``bank[7].u_queue.entry_valid[4]`` to
  ``u_sequencer.pending_seen[4]``). It now takes 192 entry flags per slot in
  place of 128, one more gate level, from queues up to about 330 um further
  away, and the review estimates +0.09 to -0.01 ns. It ends at edge 8 of the
  latency path, where no register can be added. If its placed slack is short,
  each queue registers its own per-slot pending flag from its entries' next
  state, and the sequencer ORs the twelve registered flags at the same edge,
  in a branch that only NUM_BANKS > 8 elaborates (design review, row DR38).
- Credits meeting admission. The counts and refunds of 12 banks reach the
  admission decision, which drives each LUT's memory enable in the same
  cycle.
- The drain's 3:1 select. The registered read data of 12 banks pass the
  select, the tag compare and the saturation to the output register in the
  north-east corner, from banks up to the length of the strip away.
- SRAM hold. The SRAM's hold is worst at the slow corner (DIN and BM
  1.03 ns, ADDR 0.85 ns, against 0.40 and 0.34 ns at the fast corner). One
  ``sg13g2_dlygate4sd3_1`` gives about 0.71 ns slow and 0.32 ns fast, so one
  delay cell per driven input covers both corners. The driven inputs are
  76 nets per LUT and 50 per bank, 904 nets, and the review counts about 930
  cells. Hold at the SRAM inputs is repaired and checked at both corners
  (design review, row DR41).
- The tree has 28 SRAM clock pins to balance, not 16.
- Flop count. The review counted about 15,000 to 15,500 flops with the
  spares, about 1,900 a chain, from release 1.0's queue registers. The
  synthesis has 13,124 registers before the scan swap and the spares, which
  gives the chain lengths above (design review, row DR42).

Timing views and extraction at 12 banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads the cells' Liberty of the flow platform (revision 0.1.3) and
extracts the routed wires with OpenROAD's extractor and the technology LEF.
The kit's own Liberty (revision 0.1.4) gives each input pin a range of
capacitance and reads the worst paths about 0.3 ns slower, and the router's
extraction reads more coupling and a tenth of the LEF's via resistance. The
level's routed stages therefore time the cells with sign-off's Liberty and
extract their wires as sign-off does, so that the repairs on the routed
layout aim at sign-off's slack. Placement and the clock tree keep the kit's
Liberty, which leaves them a margin. The run record "12-bank level: the
flow's timing against sign-off's" gives the figures.

The tree builder moves clock gates toward their registers, and at 12 banks
it took the drain gate 2.2 mm away from the scan enable leaf that it shared
with seven bank 8 registers, and timing repair moves cells along late paths
in every stage. The level clusters its scan enable leaves so that each
leaf's cells lie within a half-perimeter of 120 um (``scan_leaf_span``), and
builds the tree again after the clock tree and on the last placement of the
detailed route stage, after the repair on extracted wires.
``make bank12_scan_enable_tree`` holds the final layout's leaves to 150 um,
which leaves room for legalization, and reads the tree's slews in shift mode
at the slow corner.

Sign-off of the level
~~~~~~~~~~~~~~~~~~~~~

``signoff/splitter_12bank.toml`` includes the locked limits of the level,
which are rev A's with 93,000 planned cells and the goals below. There is no
cell area goal, since the outline bounds the area. The project's own checks
of rev A run on the level too, and ``make signoff`` builds and judges it with
the other four.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Goal
     - Planned
   * - ``bench_event_interval``
     - at most 60 cycles
     - Bound by the read ports, about 43 cycles per bank and event
   * - ``bench_latency``
     - at most 44 cycles
     - 44, with the edges unchanged
   * - ``die_area_um2``
     - at most 7,500,000
     - 7,375,171, fixed
   * - ``power_mw``
     - at most 32.0
     - About 25 to 27 mW (design review)

The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC)
name the cell ``splitter_12bank``: the GDS top cell, LEF macro, Liberty cell
and netlist module. They are renamed from the signed-off ``splitter`` when
they are written, because the locked testbench instantiates ``splitter`` and
a library that held both blocks under one name would keep only the one it
read last (design review, row DR43).

RTL freeze
----------

The RTL is frozen as of commit ``0ba77f2``, whose sequencer applies the tag
rules one at a time. From then on an RTL change needs a reason from a report,
a review or a failing test, and it is listed here with that reason. The
outline was fixed at the freeze (section Floorplan).

Release 1.1 reopened the freeze for area and power, and the RTL is frozen
again as of commit ``8a8a8fa``. Its netlist is proved equal to the RTL in CI,
as before.

Changes since the freeze:

- Commit ``2ab7ca0``: the assertions of ``sequencer``, ``merge_queue`` and
  ``accum_bank`` start at the first edge that sees the reset. From a random
  start state the reset synchronizer lets two edges reach the registers before
  the reset does, and ``test=resets`` failed with seeds 4 and 6 on the
  power-up state of the credit counters (``runs/random_starts.rst``). The logic
  and the synthesized netlist are unchanged.
- Commits ``de48c9c``, ``8d6ca14``, ``8ee8dfd``, ``8cd62cf``, ``643fe5d``
  and ``c963756``: clock gates on the crossbar, bank, lane, sequencer and AXI
  registers by their write enables, in place of 1,249 hold-mux bits
  (section Clock gating). The reason is the power of release 1.0, whose
  ungated crossbar alone took 5.0 mW of 38.3 (``runs/recovery_baseline.rst``).
- Commits ``427c34f`` and ``342afaf``: merges are written into the queue
  entries at the insert edge, behind two gates per entry, and the 152 held
  flops of each queue go (section Queue structure). The reasons are the
  queue's area in the standalone sizing of ``runs/queue_structure.rst`` and
  the queue registers' 9.9 mW. The second commit also removed a redundant
  term that a mutant run showed.
- Commit ``deedf77``: the queue's gates take ``scan_en`` as test enable.

Models
------

The event protocol and the bank pipeline are model-checked in Murphi. The
message model is ``model/events.m`` and the bank model ``model/bank.m``, and
``make model`` runs both outside CI.

- The message model covers the lanes with their pin-register heads, the
  sequencer with the tag rules, ALIGNED, credits and refunds, the queues with
  insert, merge and issue, the bank writes with the stale-tag rule, the
  pending-slot masks, in-order drain and the slot release after the clear. It
  runs at four lanes, two banks of one row, two slots, a queue and credit
  depth of two, event numbers modulo 4, tags modulo 8, at most two words per
  lane and event, and one fault per run (a corrupted tag or a skipped event).
  It checks credits against the queue depth, inserts into a full queue,
  slot use, drain order, drained sums against the updates of each event,
  unflagged events that mix two crossings, tags that repeat or go back while
  aligned, deadlock, and that every lane takes part in an event again after
  a fault.
- The bank model follows one bank cycle by cycle, with the queue, issue, the
  read with no read-during-write, the add with both forward registers and the
  stale-tag select, and the drain read and its clear two edges later. Updates
  of one edge with equal {slot, row} form a group, and the group's total is
  written into its entry at the insert edge, so that the head issues it at
  the next edge (section Queue structure). It runs
  at two rows, two slots and a queue of two, and checks sums, order, tag
  aliasing and deadlock, and that a word whose tag is not its slot's event
  holds sum 0 unless a clear wrote it. Its drain reads one row per edge, as
  a bank is read at 8 banks. With the switch DRAIN_GAPS the drain may leave
  the read port to the queue for single edges, as a bank of the 12-bank
  level is read in two beats of three, and ``make -C model bank`` runs it
  both ways.

The message model's crossbar decodes table words of two splits with the
lane front's range and duplicate checks. Split 0 names bank 0 at a row field
in range or beyond the last tower, or is disabled, and split 1 names a tower
in range or is disabled. The banks are alike, so these nine words give every
route of a cell, an out-of-range split alone, and an out-of-range split with
a higher split in range in its bank, which is dropped as the duplicate
because both checks look at enabled splits. A bank's credit comes back at
the crossbar unless a kept split lands in it. The model checks that no two
kept splits of a cell land in one bank and that every credit comes back.
With the refund made by named bank, the credit count fails at the first
dropped split, and without that invariant the model deadlocks with bank 0
out of credits. A dropped split is refunded like a bank that the word does
not name, so the words add transitions but no states. The two message runs
of ``make -C model events`` keep the state counts in the table below and now
take 113 s and 146 s. The order of the two checks decides which energy
lands but moves no credit, so no model property depends on it, and the
12-bank level's bench checks it at the ports. The model leaves out the
row-range and conflict status bits, the third and fourth split, and the 22
and 21 rows of the 12-bank banks.

Both models leave out the data widths, the lookup and its AXI access, the
multipliers, saturation and the handshake between the clocks. The testbench
covers those.

Sums are kept modulo 2, which still tells a lost or doubled update from a
correct one. The lanes form a scalarset, and tags and event numbers are kept
relative to the last event, which removes copies of every state. Each model
carries deliberate bug switches, and ``make -C model bugs`` checks that each
one breaks a property.

========================= ============ ========== ==========================
run                       states       time       result
========================= ============ ========== ==========================
message, two-word events  1,089,473    76 s       no error
message, one tag fault    1,024,314    100 s      no error
bank                      190,538      70 s       no error
bank, gaps in the drain   275,182      179 s      no error
========================= ============ ========== ==========================

The figures are from ``make model``, the bank run on commit ``20db5dd``, the
run with gaps from ``make -C model bank`` on the commit that added its switch
(where the bank run took 128 s for the same states on a loaded machine), and
the others on the commit that added this table. The bank model's bug switches
include a merge that is written one edge after its insert and a group that
keeps only its leader's update. Each gives a drained sum that differs from
the updates.

What the models found:

- With rule 1 acting whenever LAST was defined, one first tag corrupted to an
  older value at the first start after a core reset became LAST. The good
  lane then found its own tags not newer than LAST and discarded about half
  the tag range while the other lanes waited, after which it was more than 31
  events from them. Rule 1 now waits for ALIGNED.
- Rule 4 kept the lanes with lane 0's tag. A first tag of lane 0 corrupted
  by 32 was then kept, the other lanes were discarded, and lane 0's event
  later joined an event 32 tags away without ``ts_error``. Rule 4 now
  discards every lane.
- Writing the message model's start as one rule after another showed that
  the sequencer applied rules 1, 3 and 4 in the same cycle. While aligned, a
  lane 32 tags away was then both stale and unordered, and the good lanes
  were discarded with it. The sequencer now applies one rule at a time, in
  the order given in section Tag alignment.

The bank model found no error at its size. The counterexamples above are
directed cases of ``test=tags``.

Mutant survivors
~~~~~~~~~~~~~~~~

A sign-off run of the design, bench and mutants checks on commit ``2ab7ca0``
left 4 of the 30 drawn mutants and 2 of the 20 control mutants alive. One of
them showed a gap in the testbench, which now catches it. The others change
nothing that the ports can show, and a proof or a model check below shows that
for every main-draw survivor and for one of the control survivors. The
sign-off command still counts them, because its own proofs look at the whole
design and stop undecided after about a minute.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off run
     - Drawn mutants caught
     - Control mutants caught
   * - Commit ``2ab7ca0``
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
   * - Commit ``78737b9``
     - 27 of 30 (90%)
     - 18 of 20 (90%)
   * - Commit ``342afaf``, gated queue entries
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)

The run of commit ``342afaf`` left the stale-tag select of bank 1, bank code
bit 2 of lane 3 and the lane 2 clock gate (control), all of kinds in the
table below.

``make -C model mutants`` runs the equivalence proofs, and
``make -C model mutant_cases`` runs each of them on a mutation from
``tests/cases`` that is not equivalent, which must give a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Survivor
     - Change
     - Result
   * - AXI request hold, ``axi_slave.sv`` in WAIT_CORE
     - ``req`` falls one AXI cycle after it rises
     - Caught by ``test=registers`` and ``test=resets``
   * - Bank 4 clock gate, ``splitter.sv``
     - Gate enable stuck at 1
     - Equivalent, proof ``bank_gate``
   * - Stale-tag select, ``accum_bank.sv``
     - Base sum taken whatever its tag
     - Redundant, bank model invariant
   * - Bank code bit 2, ``lane_front.sv``
     - Bit forced to 1 ahead of the compare with NUM_BANKS
     - Equivalent, proof ``lane_code``
   * - Bank 7 active output (control)
     - OR of its first three terms inverted
     - Equivalent, proof ``bank_active``
   * - Lane 2 clock gate (control)
     - Gate enable stuck at 1
     - Equivalent, proof ``lane_gate``
   * - Core read data gate, ``axi_slave.sv``
     - Gate enable stuck at 1
     - Not caught and not proved, listed below

The AXI request hold. The AXI side raises ``req`` and holds it until it sees
``ack``. The mutant drops it after one AXI cycle unless the access has
already finished. The testbench ran ``axi_aclk`` 0.4 ns behind ``clk``, so in
the simulation the AXI side saw ``ack`` on the edge just after the ``clk``
edge that raised it, and the access always finished in time. In the layout
hold repair makes every path from ``clk`` into an ``axi_aclk`` flop longer
than the 0.7 ns window, so the AXI side sees ``ack`` one AXI cycle later. The
mutant then drops ``req`` as ``ack`` rises, the core clears ``ack``, and the
access never ends. ``test=registers`` now runs with both clocks rising in
the same simulation step, where each side samples the other as before the
edge, and ``test=resets`` repeats its reset trials at both phases. Both runs
pass on the RTL and fail on the mutant with no response to an access.

The bank clock gate. The mutant holds bank 4's gate open in every cycle.
Proof ``bank_gate`` copies the bank section of the top twice for bank 4, once
as written and once with the mutation, and proves by k-induction (SBY with
smtbmc and Yices, depth 2) that both copies give the same credit returns,
pending-slot masks, drain read data and SRAM port operations in every cycle,
for any inputs and from any start state that the two copies share. Each flop
behind the gate becomes a flop with the gate's enable, as the latch-based gate
behaves with ``scan_en`` at 0. The queue's entry gates sit behind the bank's
gate, so an entry's flops get the AND of both enables. The bank SRAM is a
model whose read register loads one free value in both copies, which stands
for any content because the proof also shows both copies driving the same
reads and writes. Registers that an edge with the gate shut changes in the
free-running copy are compared only while they are read: queue entries while
valid and pipeline stage registers while their stage is valid. The proof
passes in 129 s. The case ``bank_gate_no_stage`` takes ``bank_active`` out of
the enable and gives a counterexample at the first step.

The stale-tag select. The mutant adds the base word's sum whatever its tag.
That changes a sum only if an update reads a word that holds another event's
tag and a sum other than 0. An update writes its own event number as the tag.
The reset clear writes sum 0 into every word, and a slot takes its next event
only after the drain has written each of its words back with sum 0. A word
with another event's tag was therefore last written by a clear, and the
select never drops a sum. The bank model checks this. Each word carries a
flag for being written by a clear, because the model keeps sums modulo 2. The
invariant "stale words hold no sum" holds it for every word and both forward
registers, and the add stage raises an error on reading a stale word that no
clear wrote. The bank run keeps its 190,538 states (70 s). The bug switch
BUG_STALE_SUMS, a reset clear that leaves sum 1 behind its stale tags, breaks
the invariant in the start state while every older check of the model passes,
since the select hides such sums.

The bank code bit. The mutant forces bit 2 of one split's bank code to 1 in
the compare with NUM_BANKS. With 8 banks the compare depends on bit 3 alone.
Proof ``lane_code`` shows with EQY (SAT strategy) that ``lane_front`` with the
bit forced is equivalent to the RTL, for each of the four splits in turn,
with the table SRAM and the clock gate cell as black boxes. Each split takes
about 10 s. The case ``lane_code_bit3`` forces bit 3 instead and fails on the
split's enable.

The control survivors. Mutant 108 makes bank 7's ``active`` output high in
idle cycles and low in some busy ones, where the gate's other terms keep the
gate open. Proof ``bank_active`` is proof ``bank_gate`` for bank 7 with the
mutation in a copy of ``accum_bank``. It passes in 141 s, and the case
``bank_active_no_clear_stage``, which leaves the clear stage out of
``active``, gives a counterexample. Mutant 105 holds lane 2's gate open in
every cycle. With the stage gates of release 1.1 the lane gate covers only the
table SRAM's clock and ``read_pending``, and proof ``lane_gate`` shows that
whenever its enable is low the stage gates are shut, the SRAM is idle and
``read_pending`` is clear. The case ``lane_gate_no_word_stage`` gives a
counterexample.

The core read data gate of the AXI slave, held open, passes the testbench.
The word that a table or EVENTS read returns changes only if its source
changes in the one or two cycles of the handshake, which no run does. The
bench patch ``tests/cases/table_reads.patch`` reads table entries while every
lane keeps taking showers, with both clocks rising in the same step, and
catches it on seeds 1 to 6 (``make read_gate_case``). With the locked
testbench's lag of 0.4 ns of ``axi_aclk`` behind ``clk`` the mutant passes,
and the locked testbench still lets it through.

The proof times are from ``make -C model mutants`` on commit ``8cdfa82``,
which ran all proofs in under 5 minutes on 3 threads, and the bank model
figure is from ``make -C model bank`` on commit ``20db5dd``.

The 12-bank level's mutants check in the whole run of commit ``65a3b83``
(run ``release_1_3``) caught 29 of the 30 drawn mutants and 18 of the 20
control mutants. We read each survivor's place in that run's mutated design.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Survivor
     - Change
     - Result
   * - 14, stale-tag select, ``accum_bank.sv`` line 170, bank 1
     - Base sum taken whatever its tag
     - Redundant, bank model invariant, also with gaps in the drain
   * - 100 (control), key compare, ``merge_queue.sv`` line 102, bank 6
     - Lane 3 never matches entry 12
     - Caught by ``test=merges``, case ``bank12_merge_key_bank6``
   * - 107 (control), valid term, ``merge_queue.sv`` line 101, bank 10
     - Lane 1 never matches entry 1
     - Caught by ``test=merges``, case ``bank12_merge_valid_bank10``

The lost merges. Mutants 100 and 107 each clear one term of ``entry_match``
for one lane and one entry of one queue. An update from that lane then takes
a new entry instead of merging into the waiting one, and the tower issues
twice. Where only that lane repeats the tower the sum is still right, and the
ports see one more issue and so one more cycle. A lower lane that repeats the
tower while both entries wait adds its update into both. A trial bench
outside the repository, with the lanes sending shared towers one edge apart
in the order 0, 3, 1, 2, showed that as a wrong sum in bank 6 and in bank 10.
The existing runs seldom repeat a tower while its entry waits, so neither
effect showed.

``test=merges`` sends 24 events. Event i loads the four banks of group
g = i mod 3 (banks 4g to 4g+3) from all four lanes, with every cell naming the
same row in each of the four banks. A lane owns five rows of each bank and
one lane, turning with the events, a sixth, so each bank gets 21 towers, and
no tower is sent by two lanes. Each lane sends each of its towers in two
cells in a row, except lane 0's first tower, which is sent once. The first
cells of all four lanes transfer on one edge, edge -1 of section Pipeline and
latency. The bound follows from the queue rules.

- The 16 cells of the first four edges put 16 updates into each queue of the
  group, and the bank's credits then come back only as it issues or merges,
  so the lanes are held to the queue's pace and it keeps a backlog. A bank
  retires one update per cycle from edge 5 and is never idle before its last
  issue.
- A repeat follows its first copy by one or a few cycles, while that copy's
  entry waits behind the backlog, so it merges. Lane 0's first tower heads
  every queue and issues on the edge at which its repeat would arrive, where
  the repeat would take a new entry (Splitter interface, section Where
  requests meet), so it is sent once.
- Each bank therefore issues exactly 21 updates, on edges 5 to 25. The
  pending masks clear at edge 28, beat 0 is read at edge 29, and the sorter
  samples ``ts_last`` at edge 63.

The run measures each event from the edge on which its first cells transfer
to the edge that samples ``ts_last``, and fails any event over 21 + 43 = 64
cycles. A merge lost in any bank of the group adds an issue there and a cycle
to the event. The queue tails move by 21 entries an event and the sixth row
turns over the lanes, so every lane merges into every entry of every queue
in the run. A count in simulation, with a probe outside the bench, found all
64 lane and entry pairs in each of the 12 queues. The RTL gives 64 cycles in
all 24 events. ``make bank12_cases`` fails the run on ``bank12_merge_key_bank6``
at event 4 with 65 cycles and on ``bank12_merge_valid_bank10`` at event 2 with
66. Built with the patched bench as the sign-off's bench check builds it, that
run's mutated design fails ``test=merges`` at the same events with mutants 100 and
107, and passes it and ``test=range`` with mutant 14 and with none. The
level's mutants check in the whole run of release 1.4 (commit ``d67f584``)
then caught 29 of the 30 drawn mutants and all 20 control mutants, and left
survivor 14 alone. The bench allows twelve runs, so ``test=merges`` takes the place of the
third seed of ``test=resets`` in the level's runs (``bank12/runs.txt``), and
seeds 1 and 4 stay. In the sign-off bench check it runs 37 us of simulated
time in under 0.2 s, and the set and clear trials lengthen ``test=range`` from
204 to 222 us, under 1 s.

The stale-tag select at 12 banks. ``accum_bank`` and ``merge_queue`` take no
bank count, so each bank of the level is the logic of the 8-bank row above,
and that row's argument holds. Two things differ around a bank. Rows 22 to 31
of banks 0 to 3 and rows 21 to 31 of banks 4 to 11 are never drained, but the
range check drops every split that names them, so they keep the reset
clear's words with sum 0. And a bank is read in two beats of three, so an
update of another slot can issue between two drain reads of one event. The
bank model read one row per edge and did not hold that case, so we added the
switch DRAIN_GAPS (section Models). With it, the invariant "stale words hold
no sum" holds in 275,182 states, and BUG_STALE_SUMS still breaks it. No test
can fail on the mutant, because no reachable state holds a stale word with a
sum. We ran ``make -C model bank`` and that bug alone, and did not run
``make -C model bugs``, ``events`` or ``mutants`` again.
