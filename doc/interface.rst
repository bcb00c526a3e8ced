Splitter interface
==================

The splitter has 410 signal ports. Four trigger-cell lanes come in on the
south edge, the tower-sum bus leaves on the north edge (east in rev B), and the
AXI4-Lite slave, clocks, resets and scan pins are on the west edge. The lane
and tower-sum ports connect straight to registers, and the AXI outputs come
from registers. The cell word, LUT word and tower formats, the latency and the
event rules are those of the splitter specification. The 12-bank derivative
has the same ports and register map, and section 12 banks lists what differs.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 8.70 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, related
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``tc0_data`` .. ``tc3_data``
     - in
     - 32
     - ``clk``
     - Cell word of lane N
   * - ``tc0_valid`` .. ``tc3_valid``
     - in
     - 1
     - ``clk``
     - Word valid on lane N
   * - ``tc0_ready`` .. ``tc3_ready``
     - out
     - 1
     - ``clk``
     - Lane N can take a word, from a flop
   * - ``ts_sum``
     - out
     - 128
     - ``clk``
     - Tower 8b+k of beat b in ``[16k+15:16k]``
   * - ``ts_tag``
     - out
     - 6
     - ``clk``
     - Tag of the event
   * - ``ts_valid``
     - out
     - 1
     - ``clk``
     - Beat valid
   * - ``ts_first``
     - out
     - 1
     - ``clk``
     - Beat 0
   * - ``ts_last``
     - out
     - 1
     - ``clk``
     - Beat 31
   * - ``ts_error``
     - out
     - 1
     - ``clk``
     - The event broke the tag rules, held on all 32 beats
   * - ``axi_awaddr``
     - in
     - 16
     - ``axi_aclk``
     - Write address, bytes
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``axi_aclk``
     - Write address handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_aclk``
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_aclk``
     - Write strobes, all four required
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``axi_aclk``
     - Write data handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_aclk``
     - Write response, OKAY (00) or SLVERR (10)
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``axi_aclk``
     - Write response handshake
   * - ``axi_araddr``
     - in
     - 16
     - ``axi_aclk``
     - Read address, bytes
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``axi_aclk``
     - Read address handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_aclk``
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - ``axi_aclk``
     - Read response, OKAY (00) or SLVERR (10)
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``axi_aclk``
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable and clock gates' test enable, 0 in func
   * - ``test_mode``
     - in
     - 1
     -
     - Reset synchronizer bypass, 0 in func
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, tied to 0 until the chains are stitched

The counts are 4 clocks and resets, 136 lane ports, 138 tower-sum ports,
114 AXI ports and 18 scan ports.

Trigger-cell lanes
------------------

A word transfers at a rising edge of ``clk`` at which ``tcN_valid`` and
``tcN_ready`` are both high. ``tcN_ready`` is a flop and does not depend on
``tcN_valid`` in the same cycle. A word that is offered while ready is high is
always taken, so the unpacker may hold ``tcN_valid`` high with a new word
each cycle. Ready stays high while the lane keeps up, and falls when the pin
register holds two words that the sequencer has not taken, for example while
the lane waits for credits, for its event to start, or for the other lanes.

Each lane carries a separate sequence of events. The words of an event come in
order, at least one per event, and the last one has bit 31 set. Only the tag
of an event's first word is used.

``tcN_ready`` is low during a core reset, while the banks are cleared after
it, and while CTRL.ENABLE is 0. Clearing ENABLE during traffic only stops new
transfers. The words already taken are processed as usual.

Tower sums
----------

An event leaves as 32 beats on consecutive cycles with ``ts_valid`` high,
beat b carrying towers 8b to 8b+7. ``ts_first`` is high on beat 0 and
``ts_last`` on beat 31. ``ts_tag`` and ``ts_error`` hold their value over the
event. Between events all ``ts_*`` outputs are 0. The bus has no ready, so the
sorter must take each beat. Events leave in the order in which they started,
which is the order of their tags as the tag rules resolve them. While the
lanes are not aligned, after a core reset or after a lane has sat out twice, an
event's tag can be older than the one before it. Such an event carries
``ts_error`` unless all four lanes took part in it.

AXI4-Lite
---------

The slave handles one transaction at a time. A write needs both its address
and its data, which may come in either order, and ends with the write
response. Reads are served one at a time. There are no protection or ID
signals.

- An address with bit 1 or bit 0 set answers SLVERR and has no effect.
- An address outside the map answers SLVERR, and a read of it returns 0.
- A write with any strobe low answers SLVERR and has no effect.
- A write to a read-only register or field answers OKAY and has no effect.
- While ``core_busy`` is high, every access but one to ID answers SLVERR and
  has no effect, including a write of a LUT low half.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - {16'h5350, QUEUE_DEPTH[7:0], NUM_BANKS - 8 [3:0], REVISION[3:0]},
       which is 0x5350_1001 in revisions A and B and 0x5350_1002 in A1 and
       B1 with 8 banks, and 0x5350_1041 with 12 banks. Served by the AXI
       side, so it answers during a core reset
   * - 0x0004
     - CTRL
     - RW
     - Bit 0 ENABLE, 0 after a core reset. The lanes take words only while it
       is 1. Bits 31 to 1 read 0, and writing them has no effect
   * - 0x0008
     - STATUS
     - RO, W1C
     - Flags in the table below
   * - 0x000C
     - EVENTS
     - RO
     - Number of events sent since the core reset, 32 bits, wraps. An event
       is counted on the ``clk`` edge that samples its ``ts_last``

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - STATUS bit
     - Name
     - Access
     - Set when
   * - 0
     - READY
     - RO
     - The bank clear after a core reset is done
   * - 1
     - TAG_ERROR
     - W1C
     - An event is started with a lane sitting out, or a lane's event is
       discarded
   * - 2
     - SPLIT_CONFLICT
     - W1C
     - A LUT word names one bank in two enabled splits
   * - 3
     - ROW_RANGE
     - W1C
     - An enabled split names a row that its bank does not have, which
       only more than 8 banks allow (section 12 banks)
   * - 4
     - FULL_SCALE
     - W1C in A1 and B1, reads 0 in A and B
     - A beat leaves with a tower at 16'hFFFF, whether clipped or exactly
       65,535

STATUS can only be read while ``core_busy`` is low, so a read that answers
OKAY always shows READY = 1. Software detects the end of the bank clear by the
first core register access that answers OKAY. The sticky flags are cleared by
writing 1 to them and by a core reset. A read shows STATUS and EVENTS as they
stood after the third ``clk`` edge after its read-address handshake. A write
of 1 clears a flag on the fourth ``clk`` edge after its last handshake (the
later of the address and data handshakes), and a flag set on that edge stays
set. A handshake counts at the ``clk`` edge on which its ``axi_aclk`` edge
rises. Bits 31 to 5 read 0, and bit 4 reads 0 in revisions A and B and with 12
banks, where a write to it has no effect.

Revisions A1 and B1 are metal-only changes of A and B, and differ from them in
the register map alone, in ID bits 3 to 0 and STATUS bit 4. FULL_SCALE is set
by every ``clk`` edge at which the output register holds 16'hFFFF in any of
its eight towers. Because ``ts_sum`` is 0 between beats, every beat with a
full-scale tower sets it, and nothing else does. The flag is set on the beat's
edge, the one at which ``ts_valid`` is sampled high with a full-scale tower.

LUT entries
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Address
     - Access
     - Contents
   * - 0x8000 + N x 0x1000 + 8i
     - RW
     - Entry i (0 to 511) of lane N, bits [31:0]. A write only stages the
       half
   * - 0x8004 + N x 0x1000 + 8i
     - RW
     - Entry i of lane N, bits [63:32]. A write writes the whole entry as
       {this word, staged low half}

The staged low half is one register on the AXI side, shared by all lanes and
entries. It keeps its value after use and is cleared by an AXI reset. An entry
is therefore written with its low half first and then its high half, with no
other low-half write in between. A read performs one SRAM read of the entry
and returns the requested half.

An access to a LUT takes the lane's SRAM port for one cycle, which the lane
reserves (see below). The SRAM contents after power-up are undefined, so all
entries that the unpacker can address must be written before ENABLE is set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI access to lane N's LUT and a lookup on lane N
     - The access gets a reserved cycle, in which lane N offers no word to the
       sequencer, so nothing is admitted from it. The SRAM serves the access
       and the lookup waits one cycle. This holds whatever the pin register
       holds, including a lane that is stalled on credits and gets a credit
       back in that cycle. ``tcN_ready`` follows the register's occupancy as
       usual
   * - Drain beat and an update issue on one bank's read port
     - The drain beat takes the port and the queue head waits. The clear
       write two edges later uses the port A slot that the beat left empty
   * - Drain and an update of the event being drained
     - Cannot meet. A drain starts only when no update of its event is left in
       a lane, crossbar register, queue or bank stage
   * - Reset clear and updates
     - Cannot meet. The lanes are closed until the clear is done
   * - Incoming update and the queued entry for the same tower that issues in
       the same cycle
     - The update is not merged into the issuing entry. It becomes a new
       entry, and the forward registers give it the issued entry's sum when
       it reaches the add stage
   * - Incoming update and a queued entry for the same tower that does not
       issue
     - The update is added into the entry and its credit returns
   * - Several incoming updates for one tower that match no entry
     - They are added together into one new entry
   * - Two enabled splits of one cell naming the same bank
     - The higher-numbered split is dropped and SPLIT_CONFLICT is set. The
       other splits are used unchanged, so the dropped energy is lost
   * - Split naming a row that its bank does not have
     - The split is dropped and ROW_RANGE is set. It still counts in the
       duplicate check, so a higher-numbered split in its bank is dropped as
       well and sets SPLIT_CONFLICT. The lanes do not stall on dropped
       splits, however many come in a row
   * - Lanes presenting different tags at an event start
     - Resolved by the tag rules of the splitter specification (section Tag
       alignment). The event takes the oldest tag and a lane with a newer tag
       sits out. While the lanes are aligned, a lane with a tag not newer
       than the last event's is discarded, and a lane that sat out the last
       event and would sit out again has its held event discarded, after
       which the lanes realign by tag order until all four tags agree. Four
       tags without an oldest one discard every lane. The event
       that starts after a discard, and every event that a lane sits out,
       carries ``ts_error`` and sets TAG_ERROR
   * - Next event and a slot that is still draining or clearing
     - The event waits until the clear write of the slot's beat 31
   * - AXI write and AXI read arriving together
     - The order is free. Either may be served first, and the other follows
       when the first has ended
   * - LUT lookup and a rewrite of the same entry
     - An entry changes as a whole, at the high-half write. A lookup sees the
       old or the new entry and never a mix of the two
   * - AXI read of the two halves of an entry and a rewrite between them
     - Each half is a separate SRAM read, so the halves can come from
       different versions. A consistent read needs no rewrite in between
   * - Low-half writes to two entries before a high-half write
     - The later low half is staged and the earlier one is lost. The high-half
       write puts the later low half into the entry that it addresses,
       whichever lane or entry the low half was written for
   * - STATUS write-1-to-clear and a new event setting the same flag
     - The new event wins and the flag stays set. For FULL_SCALE the event is
       a full-scale beat at the ``ts_*`` ports in the cycle of the clear
   * - AXI access and a rising ``core_busy``
     - An access waiting for the core answers SLVERR and may or may not have
       taken effect. An access whose last handshake comes 7 or more ``clk``
       edges before the first ``clk`` edge after ``rst_n`` falls is not
       waiting, and answers as usual

Resets at the ports
-------------------

The reset pins are asynchronous. The logic behind them enters and leaves reset
2 to 3 edges of the domain's clock after the pin changes. Transfers in those
edges after the pin falls may still be taken and are then lost with the rest
of the state.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - First cycle after the release
   * - ``rst_n``
     - ``tcN_ready`` and all ``ts_*`` outputs are 0. A drain in progress
       stops without ``ts_last``. Core registers and LUTs answer SLVERR, ID
       answers OKAY
     - ``tcN_ready`` stays 0 and core accesses answer SLVERR for the
       256 cycles of the bank clear, and ready then waits for CTRL.ENABLE.
       A core access whose last handshake comes on the 256th ``clk`` edge
       after ``rst_n`` rises or earlier answers SLVERR, and one on the 258th
       or later answers as usual. The first words after that are dropped
       through each lane's first last word
   * - ``axi_aresetn``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` are 0. A transaction in progress gets no response. The
       lanes and the tower-sum bus run on
     - An access is taken as usual, once the core side has finished an access
       that it had captured before the reset. A high-half write with nothing
       staged writes a low half of 0
   * - both
     - As for each alone
     - ID answers, other accesses answer SLVERR until the bank clear is done

The minimum reset lengths and their reasons are given in the splitter
specification, section Resets.

12 banks
--------

The 12-bank derivative (``splitter_12bank``) differs from the 8-bank levels
only in the points below. Its hand-off views name the cell
``splitter_12bank``, and its ports, budgets and register map are those of
rev A.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 8 banks
     - 12 banks
   * - ID bits [7:4]
     - 0
     - 4
   * - ID bits [3:0]
     - 4'h1 in A and B, 4'h2 in A1 and B1
     - 4'h1
   * - Bank codes that name a bank
     - 0 to 7
     - 0 to 11
   * - Bank codes that disable a split
     - 8 to 15
     - 12 to 15
   * - Tower of a split with bank b and row r
     - r x 8 + b
     - r x 12 + b
   * - Bank and row of tower t
     - t mod 8, t / 8
     - t mod 12, t / 12
   * - Rows of a bank
     - 32
     - 22 in banks 0 to 3, 21 in banks 4 to 11
   * - STATUS bit 3, ROW_RANGE
     - Reads 0
     - Set by a split beyond tower 255
   * - STATUS bit 4
     - FULL_SCALE in A1 and B1, 0 in A and B
     - Reads 0

An enabled split whose tower r x 12 + b is above 255 (rows 22 to 31 of banks
0 to 3, rows 21 to 31 of banks 4 to 11) is dropped, and its energy is lost.

- ROW_RANGE is set three ``clk`` edges after the cell is admitted, at the
  edge at which a duplicate in the same word sets SPLIT_CONFLICT. A split on
  any lane sets it. Without contention a cell is admitted on the edge after
  it transfers, so the bit is set on the fourth edge after the transfer.
- It stays set until software writes 1 to STATUS bit 3 or the core is reset.
- An AXI reset alone leaves it as it is.

With 8 banks the range check is not built, because every row that the 5-bit
field can name exists. ROW_RANGE then reads 0, and writing 1 to it has no
effect.

The tower-sum bus is the same at both bank counts. Beat b carries towers 8b
to 8b+7, which the drain reads from banks (8b+k) mod 12, so the order at the
ports does not change.

Requirements on the chip
------------------------

Two properties of the ports depend on the chip, and are stated as requirements
in the splitter integration notes.

- The unpacker sends one padding word of energy 0, with the last flag set, for
  each event in which a lane has no cells (section Unpacker).
- The chip's clock unit delivers ``axi_aclk`` at the block's pin within 0.2 ns
  early to 0.7 ns late against ``clk`` (section Clocks).
