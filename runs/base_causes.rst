Area causes of the release 1.2 base
===================================

Runs ``base_r0`` to ``base_r3`` lay out the release 1.1 netlist, without spare cells, to judge
the three area causes named in the recovery baseline and the global-route overflow over bank
row N. Each idea was judged at global routing on 4 threads, and kept only with its figure. Run
``base_r0`` is the flow of commit ``cfb8e1a``, whose congestion report and timing equal run
``release_1_1``, so release 1.1's figures are the reference.

================ ============================================ ======= ======= ======== ======== =========
run              scripts                                      stage   WNS ns  hold ns  overflow area um2
================ ============================================ ======= ======= ======== ======== =========
base_r0          ``cfb8e1a``, as release 1.1                  groute  +0.364  +0.100   946      1,596,843
base_r1          reset ties, scan_en tree, dead buffers       groute  +0.300  +0.100   670      1,578,276
base_r2a         as r1, tree nets kept from repair            groute  +0.401  +0.099   662      1,572,343
base_r2b         r2a and stitching by clock leaf              groute  +0.261  +0.100   1,253    1,574,957
base_r3v         ``4837e5f`` with the old stitch              groute  +0.269  +0.088   228      1,541,004
base_r3v         same                                         final   -0.097  +0.100            1,560,108
base_r3          ``71b196d``                                  groute  +0.334  +0.084   399      1,561,017
base_r3          same                                         final   +0.101  +0.131            1,567,262
================ ============================================ ======= ======= ======== ======== =========

Hold is the worst of both modes at the fast corner, and the area counts standard cells alone.
TNS was zero in every row but ``base_r3v`` final (-1.53 ns).

Reset ties
----------

Flops with no reset in the RTL held 8,502 RESET_B pins on the one tie of synthesis, which the
placer's repair buffered with 1,762 cells (12,059 um2). After global placement the pins are cut
by place into clusters of at most 8, the Liberty fanout limit, each held high by its own tie at
its centre on a net kept from repair. They hang on 1,063 ties (7,715 um2) with no buffer, 699
cells and 4,344 um2 fewer. Kept.

Scan enable tree
----------------

Release 1.1 left ``scan_en`` to the repairs, which gave it 2,455 cells (19,224 um2) up to 27
deep. The pins now leave the net during global placement and get a tree by place after
stitching: clusters of at most 8 under a buffer at their centre, clustered again level by level
up to the port. It has 1,389 buffers in 4 levels, with 7 repair buffers on the port's own net,
1,396 cells and 10,861 um2. In ``base_r1`` the timing repair deleted 220 of the tree's buffers and
the fanout repair put others back (2,002 cells). In ``base_r2a`` the nets were still open to the
repair at global routing, which buffered 1,077 leaf nets against switching neighbours that a
constant net does not have. The tree and its nets are now kept from repair. Kept.

Chains by clock leaf
--------------------

The chains were stitched by place alone, so a chain hopped between gated clock leaves at 4,856
of its links and needed hold cells where the leaves' arrivals differ. The stitch now groups the
flops by the clock net at their CLK pin, orders the groups by place, and cuts them into chains of
equal length. The same layout with the old and the new stitch:

=========================================== ============ ============
figure                                      old stitch   new stitch
=========================================== ============ ============
links that change clock leaf (groute)       4,856        398
hold cells on scan data paths (groute)      789          67
hold cells in all (groute)                  2,652        2,074
overflow (groute, tracks)                   228          399
scan chain wire (mm)                        318          565
standard-cell area (groute, um2)            1,541,004    1,561,017
hold cells (final)                          5,125        2,846
setup (final, ns)                           -0.097       +0.101
standard-cell area (final, um2)             1,560,108    1,567,262
=========================================== ============ ============

The hold cells fall as planned, but the area at global routing rises by 20,013 um2, most of it in
gates that the timing repair rebuilt. We could not separate how much of that the longer chain
wires cause and how much is the spread between repair runs; between ``base_r2a`` and
``base_r2b`` the stitch cost only 2,600 um2. It is kept, because only the layout with it closes
setup after routing, and the chain wire is listed as the next lever.

Dead buffers
------------

Release 1.1 held 49 buffers and inverters whose output drives nothing (278 um2) at global
routing, among them the pair ``rebuffer59`` and ``rebuffer60``. All came from the timing repair
of detailed placement. A query after each repair removes them until none is left: 44 to 48 a run
after detailed placement, and none after the later repairs.

Overflow over bank row N
------------------------

The congestion report of release 1.1 put 527 of its 946 overflowed tracks into one column at
x = 3,330 to 3,390 um, at bank 6's east edge. Bank 7's crossbar entries were placed between the
lanes at x = 2,400 to 3,000 um, and its queue stretched from them to its SRAM through the channel
under bank 6, which pushed bank 6's queue into the gap east of its own SRAM. Its wires back to the
SRAM, its entries and the sequencer then crossed that column. Each row-N bank's crossbar entries
(124 registers) are now held in a 23 um strip at the south edge of the channel under their bank,
where the pipeline puts that register. Overflow fell from 662 to 228 tracks with the old stitch
and from 1,253 to 399 with the new one, and about 60 remain in that column. The floorplan check
passes with the channel at 50.9% against its 60% limit.

Placing the entries under their bank also balanced their clock. On the extracted final layout
bank 6's crossbar clocks arrive 0.06 ns after its queue entries on average, against 0.49 ns in
release 1.1, and the flow reads ``bank[6].u_queue.entry_value[43]`` at +0.493 ns (-0.04 ns in
release 1.1). The largest spread left is bank 3's, up to 0.22 ns from its latest crossbar
register to its earliest queue entry.

Not done
--------

- Strips for the row-S banks' crossbar entries, whose overflow is small.
- Shorter scan chains, whose wire grew from 318 to 565 mm.
- The repair at global routing still buffers nets against crosstalk, 1,889 buffers on 1,588 nets
  in ``base_r2b``, which no limit asks for.
- One ``scan_en`` leaf reaches 1.84 ns of slew in shift mode, against the Liberty default of
  2.5 ns, because the buffers are sized by level and not by the spread of their cluster.
- None of these runs had sign-off, equivalence or the four-state check. ``base_r3``'s routed
  netlist passed the scan shift simulation (8 chains, 9,352 flops).
