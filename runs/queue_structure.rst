Merge queue structure
=====================

Release 1.1 has to free about 160,000 um2 of standard cells, and the eight merge queues hold most
of the logic. We sized one queue of depth 16 alone with the project's synthesis, as released and
with four other structures, to choose the one to build. ``make queue_sizes`` applies each patch
``tests/cases/queue_*.patch`` to the queue of release 1.0 (commit ``21a4159``), synthesizes it
with ``scripts/queue_sizes.sdc``, and splits the netlist's area by kind with
``scripts/queue_kinds.py``. The figures below are from that target, the first five rows on
commit ``e13c95d`` and the last two on commit ``c0945ce``.

Constraints
-----------

The queue is timed at the slow corner at 8.70 ns with the block's uncertainty and derates. Its
port delays are taken from the paths that the ports have in the full design, with 0.45 ns from
clock to output and 0.5 ns/mm of repeated wire:

================================ ========= =================================================
port                             delay     path outside the queue
================================ ========= =================================================
``in_*`` (input)                 0.60 ns   crossbar register beside the queue
``issue_block`` (input)          2.30 ns   sequencer's drain decision, 2.5 mm to the far bank
``issue_row``, ``issue_event``   0.60 ns   read address select into the read address register
``issue_valid``                  0.80 ns   read enable OR into the SRAM enable setup
``issue_value``                  0.30 ns   straight into the bank's read stage register
``credit_return``                1.45 ns   2.5 mm to the sequencer's return register
``pending_slots``                2.05 ns   as above, through the OR of every unit's mask
``active``                       0.80 ns   bank gate enable, whose clock leads the queue's
================================ ========= =================================================

Structures
----------

* ``release``: the queue of release 1.0. Inserts and merges land in ``held_total``,
  ``entry_take`` and ``entry_fresh`` (152 flops), and each entry adds them one cycle later. The
  value that issues passes the head select after the 16 entry adders.
* ``merge_at_insert``: the group totals are added into ``entry_value`` at the edge of the compare
  and allocation, so the held registers go and ``entry_value[head]`` issues with no adder behind
  the head select.
* ``merge_at_insert_gated``: the same with a clock gate per entry for the value (open when the
  entry takes a total) and one for event and row (open when the entry is allocated). The hold
  paths go, and an open gate with no write clears what it covers.
* ``lane_adders``: four shared adders, one per lane leader, each reading its entry through a
  16:1 select and writing the sum back.
* ``merge_late_select``: the gated structure with the issue decision and allocation moved after
  the adder, which adds the merge from the key compare alone and lets a load select pick the
  new total.
* ``release_gated``: the release structure with the same entry gates. The value gate opens when
  the entry takes a held total, and the issued head takes its pending total through a select.
* ``current``: the queue of the working tree, here ``merge_at_insert_gated`` as built, with
  packed entry arrays and the merge taken from any matching lane.

Results
-------

Area in um2 by kind, from the synthesized netlist. A cell is sorted by the registers and ports
in its fan-in and fan-out: logic that feeds only ``entry_event`` and ``entry_row`` counts as
enable muxes (lane select and hold), logic into the value that reads ``entry_value`` as entry
adders, and logic into the value that reads no queue state as group adders.

====================== ======== ======== ======== ======== ======== ======== ======== ======== ========
structure              regs     gates    entry    take     group    compares enable   other    total
                                         adders   AND-OR   adders            muxes
====================== ======== ======== ======== ======== ======== ======== ======== ======== ========
release                37,698   0        18,098   10,556   5,142    11,221   9,403    10,822   102,940
merge_at_insert        30,181   0        22,110   9,924    6,492    11,602   9,870    10,909   101,087
merge_at_insert_gated  30,181   987      22,036   9,605    6,374    11,903   7,359    11,769   100,213
lane_adders            30,177   0        33,625   3,928    4,451    11,245   9,720    10,383   103,528
merge_late_select      30,177   987      23,484   16,580   7,937    12,689   7,194    11,395   110,442
release_gated          37,705   987      18,568   11,162   5,180    11,293   7,276    15,357   107,529
current (``342afaf``)  30,177   987      22,119   10,418   6,420    11,754   7,332    10,669   99,876
====================== ======== ======== ======== ======== ======== ======== ======== ======== ========

In the layout every register becomes a scan flop (``sg13g2_sdfrbpq_1``, 63.504 um2), so the
last column adds that difference to the synthesized area.

====================== ======== ========== ============ ============ =============== ============
structure              cells    registers  slack,       slack,       area (um2)      with scan
                                           estimate     fan-out                      flops
====================== ======== ========== ============ ============ =============== ============
release                7,660    768        +0.011 ns    -0.277 ns    102,940         114,013
merge_at_insert        8,276    616        +0.021 ns    -0.537 ns    101,087         110,025
merge_at_insert_gated  8,077    616        +0.005 ns    -1.009 ns    100,213         109,151
lane_adders            8,505    616        +0.038 ns    -0.180 ns    103,528         112,469
merge_late_select      9,072    616        +0.087 ns    -0.670 ns    110,442         119,384
release_gated          7,934    768        +0.066 ns    -0.439 ns    107,529         118,595
current (``342afaf``)  7,982    616        +0.068 ns    -0.828 ns    99,876          108,818
====================== ======== ========== ============ ============ =============== ============

The estimate slack is synthesis' own, with its layout estimate of wires, clock tree and port
buffers, and every structure meets it. Synthesis trades spare time for area, so each lands close
to zero, and by its own guess a build for speed would leave 2.1 to 2.5 ns in every structure. The
fan-out slack is the worst path with ideal clocks and wires by fan-out, before any repair.

Cause
-----

Merging at insert removes the 152 held flops, but it puts the entry adder behind the key
compare and the allocation. The worst path then runs from ``issue_block`` through the issue
decision, the match, the allocation and the take select into the 24-bit add, and synthesis
spends about 4,000 um2 of larger and faster adder cells on it. With ``issue_block`` at 0.60 ns
instead of 2.30 ns (by hand, in a copy of the constraints) the gated structure gives 99,656 um2,
so the late drain decision costs only about 560 um2 of that. The chain of group add, take select and entry add is the main cost.

Gating removes the hold path of event and row, about 2,500 um2 against ``merge_at_insert``,
for 987 um2 of 32 gates.

The shared lane adders save adders but need four 24-bit 16:1 reads, which cost more than the 12
adders they replace. Moving allocation behind the adder needs a second take select and a load
select on 24 bits per entry, which cost far more than the time they save.

Full design
-----------

We built the gated structure (commit ``342afaf``) and release 1.0's RTL on the same flow, the
latter from an export of commit ``f8e85c2``, whose RTL and scripts are those of release 1.0.
Both ran ``make synth`` and ``make final`` on 4 threads, about 4 minutes each. The release
rebuilds exactly: 111,014 routed cells and 1,595,695 um2, as signed off.

============================== ================ ================ ============
figure                         release 1.0      gated queue      change
============================== ================ ================ ============
synthesized standard cells     88,064           89,906           +1,842
registers                      10,568           9,352            -1,216
synthesized cell area          1,247,755 um2    1,220,284 um2    -27,471
synthesis slack, estimate      +0.17 ns         +0.05 ns
placed cell area               1,515,368 um2    1,505,928 um2    -9,440
placed setup slack             +0.58 ns         +0.51 ns
routed standard cells          111,014          116,639          +5,625
routed cell area               1,595,695 um2    1,602,628 um2    +6,933
final setup slack (slow)       +0.160 ns        +0.100 ns
final hold slack (fast)        +0.101 ns        +0.129 ns
============================== ================ ================ ============

The routed cells by kind (``scripts/cell_kinds.py`` on both final DEFs, areas from the slow
Liberty):

============================== ============ ============ ============
kind                           release 1.0  gated queue  change (um2)
============================== ============ ============ ============
registers (scan flops)         673,587      597,917      -75,670
clock gates                    432          8,328        +7,896
clock buffers                  23,564       34,027       +10,463
hold and delay cells           39,195       43,912       +4,717
gates restructured by repair   8,149        64,224       +56,075
timing repair buffers          127,010      125,214      -1,796
synthesized logic and buffers  669,117      675,542      +6,425
other (ties, port and slew     55,984       56,210       +226
buffers, diodes)
total                          1,597,037    1,605,375    +8,338
============================== ============ ============ ============

The Liberty areas sum to 8,338 um2 more, and the layout's own count, which the table above
uses, to 6,933 um2 more.

The gated queue is 6,933 um2 larger in the layout, although it has 1,216 registers fewer. The
standalone sizing put the crossbar registers beside the queue (0.60 ns). In the layout they
are not: in release 1.0 the crossbar's path into the far queues was the worst after global
placement (run placement_outline, ``u_xbar.xb_row[143]`` to ``bank[7].u_queue.held_total``,
-2.42 ns). Merging at insert appends the take select and the 24-bit entry add to that path,
and the placer's repair rebuilds those cones, 6,793 restructured gates against 873. The 256
entry gates add their own area, 387 clock buffers and 501 hold cells.

Power
-----

The sign-off power check (``signoff run --only power``, the workload run at the typical corner)
on both final layouts gave 38.297 mW for release 1.0, as signed off, and 26.463 mW for the gated
queue. Split by instance name from the check's ``instances.tsv``:

============================== ============ ============
group                          release 1.0  gated queue
============================== ============ ============
queue registers                9.87 mW      0.73 mW
bank registers                 2.96 mW      2.95 mW
other registers                10.43 mW     10.36 mW
clock buffers                  8.85 mW      5.95 mW
clock gates                    0.05 mW      0.23 mW
other logic                    4.07 mW      4.17 mW
SRAMs                          2.07 mW      2.07 mW
total                          38.30 mW     26.46 mW
============================== ============ ============

An entry's registers are clocked only at the edges where it takes an update, and the tree below
the bank gate drives 32 entry gates in place of about 750 flops. The queue registers take
9.14 mW less and the clock buffers 2.90 mW less.

Decision
--------

We built ``merge_at_insert_gated``, the smallest structure in the standalone sizing, with
timing met at every stage. It keeps the function at the queue's ports (proof
``make -C model queue``), the insert and issue edges, depth 16 and latency 44. It does not
free area in the layout: the routed standard cells grow by 6,933 um2 (0.4%), so the queue
structure is not the area lever that the sizing promised. It meets the power goal on its own,
26.46 mW against at most 32.0 mW, and the area goal must come from elsewhere, with these
6,933 um2 added to what is to be freed.

Not tried or not checked
------------------------

* The port delays of the standalone runs are planning figures. The crossbar's real path into
  the far queues was not in them, and that is what the layout charged for.
* ``release_gated`` gave 4,589 um2 over the release in the standalone sizing and was not laid
  out.
* A queue that keeps the slot instead of the whole event number in each entry (5 flops fewer per
  entry) changes the queue's ports and the bank, and was not tried.
* A structure that keeps the crossbar's long wire off the add, without adding a stage, was not
  found.
