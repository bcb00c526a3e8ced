Metal-only ECO: trial on stand-in spares
========================================

The metal-only revisions A1 and B1 are built by ``make reva1`` and ``make revb1`` (eco/metal.mk)
from the routed bases of rev A and rev B. The base with spare cells was not built yet, so we ran
the stages on scratch bases: release 1.1's routed rev A and rev B layouts with 141 stand-in spares
and 61 tie cells put into fill gaps (24 groups: nine at the drain output register, thirteen in a
line down the east zone and along the lane band at y = 430 um, two at the AXI slave's core
registers). The stand-in flop hangs on ``clknet_leaf_34_clk`` with its scan pins tied, and is in
no chain. The stand-in cells, their tie nets and the nets that ran over them were routed on
Metal1 to Metal3 by the ECO's own routing stage. None of this is a deliverable, and every figure
below is a trial figure on those bases. The runs used scratch sign-off configurations outside the
repository, with the [frozen] table below, the patched RTL as the design and its synthesis as
``files.synth``.

.. code-block:: toml

   [frozen]
   start = "build/flow_standin/splitter_final.def"   # build/revb_standin for B1
   keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
   layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

Stages
------

- Map (eco/metal/map.tcl). The spares are found by cell kind, the nearest free one to the mean
  place of what it joins. The detect takes 32 NAND4, 8 NOR4 for the towers, 2 NOR4 for the
  halves and a NAND2. Repeaters are chosen one at a time, the free buffer within 480 um that
  leaves the least distance to the flag. The flag, its clear, the STATUS read of bit 4 and the
  two ID bits take ten more cells. The mapping is written to ``build/LEVEL/mapping.tsv`` (spare,
  cell, pin, net, the net it left).
- Route (eco/metal/route.tcl, two passes). Every other net is held as fixed special shapes, and
  the router works on Metal1 to Metal3. A tower-sum tap is taken from the first copy of the
  register's output (through buffers and hold cells) whose wiring has no Via3 or higher. A net
  with no such copy keeps its whole wiring and gets a branch from its nearest pin, so that its
  held shapes stay exactly. The second pass adds the neighbours of the first pass's markers that
  hold no Via3.
- Splice (eco/metal/def_nets.py). The new wiring goes into the patched DEF, appended for the
  branch nets.
- Finish (eco/metal/finish.tcl). Checks, DEF, netlist, extraction and timing, with no placement
  or fill.

Results
-------

========================================= ========================= =========================
                                          A1                        B1
========================================= ========================= =========================
spares used                               65 of 141                 65 of 141
repeaters                                 12                        12
pins moved                                273                       273
nets routed (touched, with neighbours)    244                       216
of them kept whole with a branch          18                        38
touched nets rerouted with held layers    0                         0
set path setup, func slow (flow timer)    +1.256 ns                 +0.351 ns
set path hold, func fast                  +1.623 ns                 +1.649 ns
changed endpoints, hold, fast             +0.291 ns                 +0.294 ns
tower-sum outputs, setup, func slow       +3.408 ns                 +2.158 ns (2.518 in 1.1)
router markers in the final layout        3                         0
antenna violations (flow check)           0                         1
========================================= ========================= =========================

The flow timer's figures come from the finish stage's reports (``build/LEVEL/9_final.log``). The
trial bases' own routing moved the nets that crossed the stand-in cells, so the tower-sum figures
mix the bases' change with the detect's added load.

Sign-off
--------

Each level ran ``signoff run ... --only frozen,equiv,rtl,routing,antenna,slack`` with its own
``--out`` (build/signoff/reva1_part and revb1_part).

=========================== =============================== ===============================
check                       A1                              B1
=========================== =============================== ===============================
frozen                      pass, 12 of 12                  pass, 12 of 12
equiv                       pass, 6 of 6                    pass, 6 of 6
rtl                         pass, 7 of 7 (284 of 31,854     pass, 7 of 7 (223 of 31,854
                            points on random cycles)        points on random cycles)
routing                     fail, 3 markers                 pass, 6 of 6
antenna                     pass                            fail, 1 net
slack                       pass, setup +0.089, hold +0.117 pass, setup +0.089, hold +0.128
=========================== =============================== ===============================

In both levels [frozen] counts 0 cells added, removed, resized and moved, and no change on
Via3, Metal4, Via4, Metal5, TopVia1 or TopMetal1. It counts 262 nets rerouted in A1 and 253 in
B1, the new nets included. The set path's setup slack, from ``u_drain.ts_sum[16]`` to the
flag's D, is as follows (func mode, sign-off timing).

========== ========== ==========
corner     A1         B1
========== ========== ==========
slow       +1.247 ns  +0.351 ns
typical    +4.054 ns  +3.556 ns
fast       +5.635 ns  +5.358 ns
========== ========== ==========

The flag's D has +0.297 ns (A1) and +0.299 ns (B1) of hold at the fast corner, on its own loop.
The worst tower-sum output in B1 goes from +2.741 ns (ts_sum[1], release 1.1 rev B) to +2.355 ns
against the 4.35 ns budget, and its worst hold from +0.283 to +0.324 ns. In A1 the worst
tower-sum setup goes from +3.755 to +3.632 ns. No repair was needed, so no spare was spent on
timing or hold.

What stays open
---------------

- B1, antenna: net62745, the tower-sum copy between hold76732 and the output cell output39281
  at the east edge, was rerouted whole to its NAND4 240 um away (Manhattan) and reaches a
  Metal2 ratio of 318.83 at output39281/A (at most 200). The tap choice does not weigh the
  distance from the copy to the detect, and a copy nearer the drain will mend it.
- A1, routing: two Via1 cut shorts where a branch meets the Via1 that the held wiring already
  has on its nearest pin (net36079, net36116), and one Metal1 spacing to VSS on net36122, which
  the trial base's own routing had left as well.
- The set path's setup in B1 (+0.351 ns) is far under the 3.4 ns of the budget. Most of the
  difference is the tap taken behind a hold cell on the scan path (0.97 ns), chosen because it is
  off the port's path, and twelve repeaters, against ten or eleven in the plan. Preferring copies
  behind fewer hold cells is the next change, and was not run.
- Both finish stages stop on their markers, so the GDS of each level was merged by the same
  command as the make rule, run by hand.
- Not run: the ECO bench, the scan shift through the spare flop (the stand-in flop is in no
  chain), DRC and LVS on the merged GDS, and the extra DRC rules.

First run on the release 1.2 base
---------------------------------

The base with spares (1,500 spares in 100 groups) was routed at 21:53, and we ran the rev A
stages on a copy of its DEF by hand, with the same commands as eco/metal.mk, into
build/reva1_base. The map needed two changes (commit after the merge of main): the spare flops
sit in scan chains, so a flop whose output feeds only scan data pins counts as free and keeps its
chain net, and this synthesis left no NOR3 for state == DECODE, so two spares decode it.

- Map: 68 spares, 13 repeaters, 282 nets touched, 33 kept whole with a branch, none rerouted with
  held layers.
- Route: 175 and 171 markers in the two routing sessions; 36 neighbours of the markers hold Via3
  or higher and were left.
- Finish: 14 router markers (11 Via1 cut shorts at branch anchors, 3 Metal spacing), 0 antenna
  violations.
- Set path, flow timer: -0.039 ns of setup at the slow corner, +1.707 ns of hold at the fast one.
  The tap register ``u_drain.ts_sum[12]`` drives 0.28 pF in this base (1.03 ns to its Q), and its
  copy behind the output buffer feeds the NAND4. It needs a repair with spares (a spare buffer
  at the register, or a copy with less load), which was not done.
- Sign-off, ``--only frozen,equiv`` (build/signoff/reva1_base_part): frozen passes 12 of 12 with
  0 cells added, removed, resized or moved and 299 nets rerouted, and equiv proves the routed
  netlist equal to the patched synthesis. Routing, antenna, rtl and slack were not run on it.
