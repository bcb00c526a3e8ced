12-bank floorplan: outline and bank-row arrangement
===================================================

The 12-bank level (``splitter_12bank``) was synthesized once from the sources of commit
``3f7993f``: 130,584 instances, of them 16 SRAMs and 13,124 registers, and 1,755,645 um2 of
standard cells next to 1,755,609 um2 of SRAM. That synthesis fixed the outline, and two
arrangements of the bank rows were then taken through global route on the same netlist, each on
4 threads.

Outline
-------

The die keeps rev A's length and grows north to 48% of the synthesized cells and SRAMs.

* The core area is (1,755,609 + 1,755,645) / 0.48 = 7,315,113 um2.
* At rev A's core width of 4,955.04 um that is 1,476.3 um, or 391 rows of 3.78 um, 1,477.98 um.
* The die is 4,964.64 x 1,485.54 um, 7,375,171 um2, against the goal of at most 7,500,000.
* The macro rows and their halos take 782.25 um of the height in either arrangement, which
  leaves 695.73 um of rows for the bands.
* The west pins stand at rev A's heights (``trunk_pin_y`` 396.18 um in ``bank12/settings.tcl``),
  and the ``tc*`` and ``ts_*`` pins at rev A's x positions. We compared the placed DEF's pins
  with rev A's: only the 138 ``ts_*`` pins moved, north with the edge, at their x.

Arrangements
------------

``bank12_south`` has every bank row's pins south, with a channel under row M for B4 to B7 and
one under row N for B8 to B11 (341.0, 179.7 and 175.0 um of rows for the lane band and the two
channels). ``bank12_facing`` turns row M north, so that rows M and N face one shared channel of
354.7 um for B4 to B11, and row M stands 20 um above row S. Both took the same netlist at commit
``3f7993f``, the facing rows from a settings file that commit ``f9d2157`` then made the level's
own (``bank12/settings.tcl``), and the other from the settings now in ``bank12/rows_south.tcl``.
We read them with ``bank12/arrangement.tcl`` (the worst slow-corner setup path of each group,
on a fresh global route of the stage's database) and ``bank12/overflow_areas.py`` (the overflow
of the stage's first global route, by area), run by hand with the commands that ``make
bank12_arrangements`` now holds.

=============================== ================ ================
figure                          all rows south   facing rows
=============================== ================ ================
setup after repair on routes    +0.034 ns        +0.016 ns
hold after repair on routes     +0.132 ns        +0.189 ns
overflow after repair           3,528 tracks     1,452 tracks
first route: row S gaps         113 tracks       7 tracks
first route: row M gaps         88 tracks        188 tracks
first route: total              2,874 tracks     1,237 tracks
crossbar, lanes to entries      +1.321 ns        +1.275 ns
crossbar, entries to queues     -0.062 ns        +0.064 ns
pending OR to the sequencer     +0.896 ns        +0.917 ns
LUT memory enable               +0.946 ns        +0.523 ns
drain to the output register    +2.219 ns        +2.623 ns
worst setup, fresh route        -0.236 ns        +0.064 ns
cell area at global route       2,284,687 um2    2,211,373 um2
=============================== ================ ================

With all rows south the overflow sat in channel 1 between x = 2,000 and 3,500 um (y = 700 to
1,000 um), where B5's and B6's queues meet the wires that climb through row M's gaps to
channel 2, and in bank 9's slot at the north edge. The tightest area was (1,497.6, 763.2) um,
116% of what detailed routing can fill, at the mouth of row S's second gap. The facing rows
take the second channel's wires out of channel 1 altogether: row S's gaps lead straight on into
row M's, and then into the shared channel. Their overflow is less than half, the crossbar's
entries reach their queues with slack, and the worst fresh route is met, so the level is built
with the facing rows. The crossbar's first stage is 46 ps better with all rows south, and the
LUT memory enable path 0.42 ns better, both with more than 0.9 ns to spare.

The pending OR (design review, row DR38) had +0.917 ns at global route with the facing rows, so
the queues keep the combinational OR of 8 banks and no branch for more banks was needed.

Placed timing and the rest of the flow
--------------------------------------

After detailed placement the facing rows read +0.22 ns setup at the slow corner with ideal
clocks (5% of the period is 0.435 ns), and +0.054 ns for all rows south after the tree's
repair. The facing rows were then routed on 4 threads (``make bank12_gds``, about 10 minutes
from global route to GDS): 0 router markers, 0 antenna violations, and -0.035 ns of setup
(TNS -0.12 ns) and +0.101 ns of hold on the flow's own extracted timing. Sign-off's figures are
in the release record.

The floorplan check passes on the placed database with ``bank12/check_floorplan.tcl``
(utilization 52.8%, lane band 53.1%, shared channel 52.5%, at most 60%), and fails on its four
row-M banks when held to rows that all face south (``make bank12_check_case``).

Not run
-------

The all-south arrangement was not taken past global route, so its detailed routing and
sign-off figures are unknown.
