Splitter design review
======================

The plan of the splitter was reviewed before any design work, by reviewers who
had only the requirements and the plan. They worked concrete cases through it
and recomputed its budgets, and rows DR1 to DR15 are the faults they showed. A
second review of the revised plan found the cases in rows DR16 to DR18. The
plan for rev B, the ECO that moves the tower-sum bus, had its own review,
which gave rows DR19 to DR21. The plan of release 1.1, which recovers area and
power, gave rows DR22 to DR26, and the new merge queue and clock gates had a
review of their own, by a reviewer who wrote none of them, which gave rows DR27
to DR32. The plan of release 1.2, spare cells in the base and a metal-only
change of both revisions, was reviewed by one reviewer who wrote none of it
and gave rows DR33 to DR36. The fixes below are part of the splitter specification.

Release 1.3 adds a derivative with 12 banks in an outline of its own, the
level ``splitter_12bank``. Its plan was reviewed by one reviewer who wrote
none of it, working cases through it and recomputing its budgets. That gave
one serious fault and six minor ones, rows DR37 to DR43. The reviewer found
the SRAM area, the tower map and the drain's beats, the latency of 44 cycles,
the long-path budgets and the count of hold cells to hold. The results below
come from the level's whole runs and own checks of release 1.3.

A serious fault gives wrong results, a stall or a missed target in ordinary
use. A minor one needs an unusual input or only costs margin. A checked row
is a budget that the reviewer recomputed and found to hold. The last two
columns name the testbench run (``test=``), the layout run or the Murphi model
that covers each case, and its result. The testbench runs and the layout
figures are those of sign-off run ``signoff_fifth`` (rev A, layout of commit 2c2bad0) and
``signoff_revb`` (rev B, its ECO). The
findings of the models are listed in the Models section of the splitter
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR1
     - Lane 0 sends one-word events while slot 0 drains event 0. Ready was
       computed before the last flag of the word just taken was seen, so
       event 8 is admitted into slot 0 during the drain, and the clear then
       erases its update
     - serious
     - Two-entry pin register with a registered ready, and an event start
       that waits for its slot's clear writes
     - ``test=drain_burst``
     - passed in ``test=drain_burst``
   * - DR2
     - Queue level reached ready through two registers, so one bank could get
       32 inserts during a 32-beat drain against 16 entries
     - serious
     - Per-bank admission credits at the sequencer, refunded at the crossbar
       for the banks that none of a cell's kept splits lands in (row DR37)
     - ``test=showers`` (bank 0 rows admitted while the event ahead
       drains, with the RTL's assertions on queue inserts and credit
       counts), message model
     - passed in ``test=showers`` and in the message model
   * - DR3
     - ``rst_n`` pulses with lane 0 in tag 21 and lane 1 in tag 19. Matched by
       position, all later events mix two crossings
     - serious
     - Each lane drops words through its first last word after reset, and
       events start on a tag comparison in which the oldest tag goes first
     - ``test=core_reset``
     - passed in ``test=core_reset``
   * - DR4
     - ``axi_aresetn`` clears a pending LUT write's request and address at a
       time unrelated to ``clk``, and the SRAM writes a partly cleared
       address. The core's reset likewise clears its ack between
       ``axi_aclk`` edges
     - serious
     - Resets asserted and released on the clock of their domain, in-reset
       levels passed between the domains, and no core access taken while the
       core is in reset or clearing
     - ``test=resets`` (each reset alone and both, at minimum length, in
       each cycle of a LUT write and a register read, with an access in the
       first cycle after)
     - passed in ``test=resets``
   * - DR5
     - The clock unit's divider delays ``axi_aclk`` by 0.13 to 0.6 ns against
       50 ps of hold uncertainty, and the block was timed with aligned edges
     - serious
     - Source latency window of 0.2 ns early to 0.7 ns late on ``axi_aclk``,
       hold fixed against it, and the window stated for the clock unit
     - sign-off timing in func and shift at every corner, after routing
     - passed in ``signoff_fifth`` (hold +0.143 ns) and ``signoff_revb``
   * - DR6
     - The strip between a 500 um west and a 700 um east zone was 3,200 um,
       and the four LUTs alone take 3,138 um, which left 62 um for four lane
       gaps and the halos
     - serious
     - End zones of 200 and 250 um. The lane gaps share the rest of the
       strip, 203 um each in the plan's outline and 336.8 um in the frozen
       outline with its 220 um west zone
     - placement_first, placement_outline
     - passed in placement_first and placement_outline
   * - DR7
     - After halos the lane band had 180 um of rows and the channel 100 um.
       With about 600 scan flops and the merge logic per bank, the channel
       reached about 100% after the clock tree
     - serious
     - The freed length and the unused height go to the bands, and the CI
       floorplan check holds each band to 60% before the tree. The outline
       follows the synthesized cell area, which gives the bands 504.7 um
     - placement_first, placement_outline (band densities)
     - failed in placement_first (63.5% and 66.2%), passed in
       placement_outline (50.7% and 53.8%) and in the frozen outline of
       ``signoff_fifth`` (51.4% and 49.3%)
   * - DR8
     - An update of event 5 writes at the edge at which event 4's beat 0
       reads, and the drain's clear had been given the write slot of that
       cycle, which puts two writes on one port
     - minor
     - The clear goes two edges after its read, in the write slot that the
       beat left empty
     - bank model, ``test=drain_burst``
     - passed in ``test=drain_burst`` and in the bank model
   * - DR9
     - Lane 0 in event 7 and lane 3 in event 6. A second event-7 update of a
       tower reads a word tagged 7, which looked stale against a single
       current event 6, so the first update was lost
     - minor
     - A word counts as zero unless its tag equals the event number of the
       update or drain beat that reads it
     - bank model, ``test=workload``
     - passed in ``test=workload`` and in the bank model
   * - DR10
     - Four full-weight cells of energy 40,000 in one tower merge to 160,000,
       which wraps a 16-bit queue entry
     - minor
     - 24-bit queue entries
     - ``test=showers`` (full-weight cells in one tower)
     - passed in ``test=showers``
   * - DR11
     - An unpacker that sends nothing on an empty lane leaves the event open,
       and the block stops behind it. The padding word is not in the
       requirements
     - minor
     - The padding word is a stated requirement on the unpacker, and a lane
       whose next tag is newer sits the event out
     - ``test=tags`` (padded empty lanes, and a lane that skips an event)
     - passed in ``test=tags``
   * - DR12
     - Rewriting an entry's banks from {0,1,2,3} to {4,5,0,1} high half first
       leaves {0,1,0,1} between the two writes, and a lookup then sends two
       splits to bank 0. Unloaded tables were used once the clear ended
     - minor
     - Whole-entry writes from a staged low half, a reserved lookup cycle,
       the ENABLE bit, and SPLIT_CONFLICT for two splits in one bank
     - ``test=lut_rewrite``
     - passed in ``test=lut_rewrite``
   * - DR13
     - 12 banks in two rows need 4,617 um of a 4,400 um core
     - minor
     - Three bank rows of four above 8 banks. With 8 banks chosen, the banks
       stand in two rows of four in slots of 1,125.5 um, and the third row is
       not built
     - placement_first, placement_outline
     - passed in placement_outline, three rows not built
   * - DR14
     - 64 cells touching the 32 towers of bank 0 in turn do not merge, and
       need 64 issues and 32 drain reads, 96 cycles
     - minor
     - The specification states the shower profile over which the 80-cycle
       interval holds. The case itself is run and its interval reported
     - ``test=workload`` (profile, 70.26 cycles), ``test=showers`` (this
       case, 96 cycles)
     - passed in ``test=workload`` and ``test=showers``
   * - DR15
     - SRAM address and data inputs need 0.85 to 1.03 ns of hold at the slow
       corner
     - minor
     - About one delay cell per driven SRAM input, 700 to 1,200 cells, and
       hold repair for those inputs, with 100 ps kept in hand
     - sign-off hold at every corner, after routing
     - passed in ``signoff_fifth`` (hold +0.143 ns overall) and
       ``signoff_revb``
   * - DR16
     - A LUT access was to reserve its cycle by dropping ready a cycle ahead.
       With lane 0 stalled on credits, ready is already low and the pin
       register is full. A credit returns in the reserved cycle, the cell is
       admitted, and its lookup and the AXI access need the one SRAM port on
       the same edge
     - serious
     - The reserved cycle withholds the lane's head from the sequencer,
       whatever the pin register holds, and ready follows occupancy as usual
     - ``test=lut_rewrite`` (table accesses to lane 0 while its pin
       register waits for credits)
     - passed in ``test=lut_rewrite``
   * - DR17
     - The latency table started when the cell left the pin register and
       ended when beat 31 entered the output register. From the port
       transfer to the sorter's sample it was 45 cycles against 44, while the
       test would have reported 43
     - serious
     - Latency defined from the lane transfer edge to the edge at which the
       sorter samples ``ts_last``, and admission and the LUT address put on
       one edge, which gives 44
     - ``test=isolated`` (measures 44 cycles)
     - passed in ``test=isolated``
   * - DR18
     - Lane 3's tag 5 arrives as 21. Lane 3 is held through events 5 to 20,
       its event 5 cells join event 21 without ``ts_error``, and events 6 to
       21 are then sent again with lane 3's cells alone
     - serious
     - While the lanes are aligned, a lane not newer than the last event is
       discarded, and a lane that would sit out twice in a row has its held
       event discarded and clears the alignment, after which the lanes
       realign by tag order. Four tags without an oldest one discard every
       lane. One bad tag then costs at most two flagged events and repeats
       none, also at the first start after a core reset
     - ``test=tags`` (lane 1's first-word tag flipped newer and older, a
       flipped one-word event on lane 3, and a first tag 31 older or 32
       away after a core reset and while aligned), message model with one
       tag fault
     - passed in ``test=tags`` and in the message model
   * - DR19
     - The rev B ``[frozen]`` table keeps ``pins`` for the south and west
       pins, but its kinds can't be narrowed to an edge, so all 138 moved
       ``ts_*`` ports fail it and no rev B run can pass. No kind proves the
       macros unmoved while standard cells may move
     - serious
     - The table keeps ``clock_tree``, ``logic``, ``outline``, ``ports``,
       ``pins`` and ``pin_order`` with the 138 ``ts_*`` ports under
       ``except``. The project's own DEF comparison,
       ``scripts/compare_def.py``, proves every macro unmoved and counts the
       cells added, moved, resized and removed against the 4% limit
     - frozen check of the rev B sign-off run, ``scripts/compare_def.py``
       (seen to fail on its cases in ``tests/cases/``)
     - passed in ``signoff_revb`` (frozen 7 of 7, 0 added, 301 moved, 12
       macros unchanged)
   * - DR20
     - Timing rev A's database under rev B's constraints still times the
       nets to the north pins, so the paths to the east edge are not seen
     - minor
     - The first timing report of the ECO follows the pin and port buffer
       move and an incremental global route, and the repair is designed
       from it
     - ``runs/revb_eco.rst``
     - passed (no endpoint missed before the move, after it or after
       repair)
   * - DR21
     - Rev B budgets recomputed at the slow corner with 260 ps of
       uncertainty and 5% OCV leave about 3.79 ns inside the block for the
       ``tc*`` inputs and 3.83 ns for the ``ts_*`` outputs. Hold is
       unchanged, because the minimum external delays stay 0
     - checked, holds
     - None needed. Every ``ts_*`` port comes from the drain output register
       in the east zone, so the length of the strip is not on a port path
     - setup and hold slack of the rev B sign-off run
     - passed in ``signoff_revb`` (``tc*`` inputs +1.481 ns, ``ts_*``
       +2.842 ns of setup at the slow corner)
   * - DR22
     - The area goal needs 159,700 um2 freed. Gating frees area only where an
       enable mux goes (about 2,800 bits, at most 51,000 um2), shared ties
       give about 20,600 um2 and hold cells at most 20,000, so these levers
       reach at most about 85,000 um2
     - serious
     - The queue's add and take structure and the timing repair cells are
       named as the main levers, sized by a standalone synthesis of one queue
       before the RTL changed, with depth 16 and the insert and issue edges
       held
     - ``runs/queue_structure.rst``, ``runs/release_1_1.rst``
     - open: no lever freed the area. The new queue freed 1,216 registers in
       synthesis but its layout grew, and release 1.1 routes 1,617,400 um2
       against 1,436,000 (``signoff/pending``)
   * - DR23
     - The power goal averages the whole workload run, about 9,100 cycles of
       which only about 2,900 carry events, so gating queue entries saves
       less than the registers' share suggests
     - serious
     - The goal is read as the whole-run figure that sign-off measures, and
       the steady event stream's power is reported beside it from a windowed
       run, before and after
     - power check of the release run, ``runs/release_1_1.rst``
     - passed (18.07 mW against at most 32.0; release 1.0 38.30 mW)
   * - DR24
     - A gate added in front of registers that still hold through an enable
       mux hides a stuck-open enable from the ports, and the testbench is
       locked for this release
     - serious
     - Where a gate replaces an enable mux, the mux goes, and a gated
       register loads a value on an edge that its gate should shut out that
       shows a gate held open (specification, section Clock gating)
     - mutants check of the release run, stuck-open cases in ``tests/cases``
     - passed (28 of 30 and 20 of 20; release 1.0 27 of 30 and 18 of 20)
   * - DR25
     - About 855 of release 1.0's 3,723 hold and delay cells hold the AXI
       ports and handshakes, and cutting them brings back the AXI hold miss
     - serious
     - The hold cells are split by endpoint before any of them is named a
       lever, and the AXI hold window is kept
     - ``runs/recovery_baseline.rst``, hold of the release run
     - passed (hold +0.129 ns at the fast corner, window kept)
   * - DR26
     - Rev B's change limit stays at 4% of release 1.0's 111,014 cells, so an
       ECO on a smaller rev A could pass while changing over 4%
     - minor
     - The limit is derived from the new rev A's routed count in the
       specification's Rev B section
     - goals check of the rev B run
     - passed (limit 4,512, under 4% of 115,528; 329 cells moved)
   * - DR27
     - The merge-at-insert path runs from a crossbar register through the
       group add, the take select and the 24-bit entry add, and the crossbar
       entry's gated clock arrives 0.49 ns after the queue entry's. The
       flow's own timing of the routed database reads -0.04 ns on
       ``bank[6].u_queue.entry_value[43]``
     - serious
     - None in this release. Sign-off's extraction gives the path positive
       slack, and its worst setup path is a table read at +0.089 ns. A tree
       that balances the crossbar leaves against the queue entry leaves, or
       the group add moved ahead of the crossbar register, is the next step
     - slack check of the release run; in release 1.2 the base's layout
     - passed in sign-off (+0.089 ns). In release 1.2 the row-N crossbar
       entries are held under their bank, which brings bank 6's crossbar
       clock to 0.06 ns from its queue entries', and the flow reads the
       path at +0.493 ns (``runs/base_causes.rst``)
   * - DR28
     - The figures of an earlier layout of the same RTL (112,816 cells) were
       quoted before the release layout existed, and it routes 115,528
     - minor
     - The release record and the specification take their figures from the
       release run. Rev B's limit of 4,512 stays, since it is tighter than 4%
       of 115,528 (4,621)
     - ``runs/release_1_1.rst``
     - passed
   * - DR29
     - The specification called lane 2's gate held open unproved in one place
       and proved in another
     - minor
     - Proof ``lane_gate`` is named in the section Mutant survivors
     - ``make -C model mutants``
     - passed
   * - DR30
     - The core read-data gate held open passes the testbench: the word read
       over AXI changes only if the lane's table word changes during the one
       or two cycles of the handshake
     - minor
     - Listed under Mutant survivors, since the testbench is locked. The
       bench patch ``tests/cases/table_reads.patch`` reads table entries
       while every lane keeps taking showers, with both clocks rising in the
       same step, and catches the gate held open
       (``tests/cases/read_gate_open.sed``) on seeds 1 to 6
     - ``make read_gate_case``
     - caught by the patch, open in the locked testbench
   * - DR31
     - The timing budget notes still named the deferred entry add among the
       worst paths, and the integration notes gave release 1.0's clock
       arrivals at the port registers
     - minor
     - Both are restated from the release run
     - slack and clocks checks of the release run
     - passed
   * - DR32
     - The LAST gate and the eight slot gates have flops with a reset value
       and no reset term, against the gating rule
     - minor
     - The rule now excepts registers that are written before any read, as
       these are
     - four-state check
     - passed
   * - DR33
     - The west zone's register region holds the AXI side and the core-side
       registers together, so the spare groups at the core registers got
       ``axi_aclk`` flops. A FULL_SCALE flag on such a flop samples every
       second ``clk`` edge, so a one-cycle full-scale beat or W1C pulse in
       the other phase is missed, and sign-off, which times the two clocks
       as synchronous, can't see it
     - serious
     - ``clk`` flops at the core registers, ``axi_aclk`` flops only among
       the AXI side's own registers
     - ECO bench ``test=full_scale_towers``, a single full-scale beat at
       each tower in each phase of ``axi_aclk`` (``make eco_bench``)
     - passed
   * - DR34
     - Equivalence compares next states with the registers as free inputs.
       With ``ts_valid`` low, a tower at 16'hFFFF and the flag at 0, an RTL
       set term qualified by ``ts_valid`` gives 0 where the metal netlist
       gives 1, a difference found only after the route
     - serious
     - The patch's set term is the OR of the eight tower compares, as the
       metal builds it. The ECO bench asserts that ``ts_sum`` is zero
       whenever ``ts_valid`` is low
     - equivalence of A1 and B1 (sign-off equiv), ECO bench assertion;
       the mutant with the ``ts_valid`` term passes the bench, as expected
     - passed
   * - DR35
     - Every spare was dont_touch, and the spare flops hang on the ungated
       ``clk`` tree. The tree builder stops on a dont_touch flop, so no base
       builds
     - serious
     - Only gates and ties are dont_touch. The flops are kept by their scan
       connections, and a check after the tree shows every spare flop as a
       sink of its clock
     - clock tree stage of the base and ``make check_spares``
     - passed, 98 spare flops on ``clk`` and 2 on ``axi_aclk``
   * - DR36
     - A group ties 36 pins, and Liberty's fanout limit is 8. One tie a
       group gives 100 failing nets, or about 500 repair buffers that are not
       spares
     - serious
     - Five ties a group, so 21 cells a group, about 2,100 cells and
       23,800 um2, within 1.5% of the area
     - fanout check of the base at sign-off (electrical)
     - passed, 500 ties of at most 8 pins
   * - DR37
     - At 12 banks a LUT word with split 0 = {bank 5, row 21} names tower
       257, and the split is dropped. The plan refunded credits to the banks
       that the word does not name, and this word names bank 5, so the
       credit would stay taken while the split never issues. After 16 such
       cells bank 5 has no credit, every ``tcN_ready`` stays low and no event
       closes until a core reset. The order of the range check and the
       duplicate check was not stated either
     - serious
     - The RTL already refunds by kept split, so the plan's text was wrong
       and the design was not. The specification states the refund by kept
       split (section Credits) and that both checks look at every enabled
       split, so a split in range that shares its bank with a lower,
       out-of-range split is dropped as the duplicate (section Formats)
     - ``test=range`` of the level's bench patch (more than 16 out-of-range
       cells in a row on each lane, the mixed case, rows 22 to 31, codes 12
       to 15, and ROW_RANGE's set, clear and core reset), and the mutants of
       the range check
     - passed in the level's whole runs, 29 of 30 and 18 of 20 mutants;
       ``make bank12_cases`` shows the range run failing on a refund by
       named bank, a range bound of 256 and a duplicate check that skips
       out-of-range splits
   * - DR38
     - The pending OR's worst path at 8 banks,
       ``bank[7].u_queue.entry_valid[4]`` to
       ``u_sequencer.pending_seen[4]``, has +0.237 ns. At 12 banks bank 11's
       queue is about 330 um further from the sequencer and the OR takes 192
       entry flags per slot in place of 128, which leaves about +0.09 to
       -0.01 ns at edge 8 of the latency path, where no register can be added
     - minor
     - Judged at placement. If the slack is short, each queue registers its
       own per-slot pending flag from its entries' next state and the
       sequencer ORs the twelve registered flags at the same edge, in a
       branch that only NUM_BANKS > 8 elaborates
     - Placed and signed-off slack of that path, and the level's latency
       figure
     - +0.917 ns at global route and +0.251 ns on sign-off's parasitics
       (``make bank12_path_groups``), latency 44, so no branch was needed
   * - DR39
     - The die is 4,964.64 um long and about 1,444 um tall, 3.4:1 against
       the 4.5:1 of the requirements
     - minor
     - None to the shape. The 4.5:1 is rev A's, and this derivative is asked
       for in another outline. The strip's length is kept so that the
       ``tc*`` and ``ts_*`` pins line up with the unpacker and the sorter as
       in rev A. The specification derives the outline, fixed at
       4,964.64 x 1,485.54 um (3.34:1) from the first synthesis
     - Goals check on ``die_area_um2`` (at most 7,500,000 um2) and the
       floorplan check of the level
     - passed, 7,375,170 um2, every band at most 53.1%
   * - DR40
     - Each 256x32 two-port SRAM has ``A_CLK`` and ``B_CLK``, so the tree
       has 12 x 2 + 4 = 28 SRAM clock pins to balance, not 16
     - minor
     - The tree is balanced at all 28, which the scripts find by query
     - Latency at each SRAM clock pin in the clock tree check
     - passed, 28 pins at 2.597 to 2.843 ns at the slow corner, at most
       0.240 ns ahead of the register mean (limit 0.500)
   * - DR41
     - The SRAMs need more hold at the slow corner than at the fast one
       (DIN and BM 1.03 against 0.40 ns, ADDR 0.85 against 0.34 ns), so a
       repair closed at the fast corner alone fails at the slow one
     - minor
     - Hold at the SRAM inputs is repaired and checked at both corners. One
       ``sg13g2_dlygate4sd3_1`` (about 0.71 ns slow, 0.32 ns fast) covers
       both, about 930 cells for the 904 driven inputs
     - Hold in both modes at both corners in sign-off
     - passed, +0.111 ns fast and +0.347 ns slow
   * - DR42
     - Bank units 11,568, crossbar 1,488 and lanes 1,200 flops come to
       14,256 before the sequencer, drain, AXI slave and about 120 spare
       flops, about 15,000 to 15,500 and 1,900 a chain, not the plan's
       13,500
     - minor
     - The figure is corrected in the plan. The review took release 1.0's
       queue registers, and the level's synthesis has 13,124 registers
       before the scan swap and the spares, 12,995 of them on ``clk``, so
       the seven ``clk`` chains take about 1,870 flops each
     - Scan shift of the routed netlist
     - passed, 13,244 flops in 8 chains (1,865 to 1,881 on ``clk``)
   * - DR43
     - The locked testbench instantiates ``splitter``, so the 12-bank GDS,
       LEF and Liberty would also be ``splitter``, and a library that holds
       both blocks keeps whichever it read last
     - minor
     - The hand-off views name the cell ``splitter_12bank`` (GDS top cell,
       LEF macro, Liberty cell, netlist module), renamed from the signed-off
       database when they are written. The integration notes say so
     - The abstract's pin check on the renamed views
     - passed on ``splitter_12bank.lef``, and an abstract still named
       ``splitter`` fails it
