12-bank level: the flow's timing against sign-off's
===================================================

Release 1.3's repair stage buffered long nets on paths that the flow saw within 0.15 ns, because
sign-off had read the drain gate's enable path 0.12 ns slower than the flow. We took the routed
12-bank layout of that release's clean run (commit ``65a3b83``, run ``release_1_3``) and timed its
worst paths with the flow's timer and with the sign-off run's own figures, to find where the two
part.

Method
------

``bank12/correlation.tcl`` opens the final database as the flow's stages do, with both modes and
both corners loaded. With the flow's own parasitics it picks the 500 worst setup endpoints at the
slow corner and the 200 worst hold endpoints at each corner, in mode func. It then times the worst
path to each of those endpoints again on other parasitics, and ``bank12/correlation.py`` sets each
slack against the slack that the sign-off run reported at that endpoint (its timing facts), and
sums the nets of the setup paths from both SPEF files and the routed DEF. ``make
bank12_correlation`` runs both for the flow's extraction and the whole run's SPEF, after ``make
signoff``. The other rows of the first table come from the same script with the settings and
extraction named there.

Causes
------

Three things differed, and the largest was not the wires.

- The Liberty. The flow reads the cells' Liberty from the kit (revision 0.1.4), and sign-off the
  flow platform's copy (revision 0.1.3). Their delay tables agree within 0.2% where we compared
  them, and the later revision gives each input pin a range of capacitance, whose upper end lies
  up to about 10% above the one value of the earlier. With sign-off's SPEF in both, the kit's Liberty read the
  worst setup paths 0.30 ns slower on average than sign-off. With the platform's Liberty and
  sign-off's SPEF, the flow's timer agreed with sign-off within 2.3 ps on every path, so the
  timers themselves do not differ.
- The via resistance. The flow platform's wire settings, which every stage reads for its
  estimates, write a resistance of 2 ohms into each of Via1 to Via4 in the database, and the
  router's extraction takes a via's resistance from there. The technology LEF gives 20 ohms, and
  sign-off's extraction uses the LEF's values. Over the nets of the 500 setup paths, the flow's
  resistance was 18.1 ohms lower for each via, in every length class. This alone made the flow
  optimistic, by 26 ps on average.
- The capacitance. The router's own extraction reads about three times the coupling and half the
  ground capacitance of sign-off's extraction with the same rules, and a few percent more in all.
  With sign-off's Liberty and the LEF's via resistance it still read the worst setup paths 95 ps
  slower on average than sign-off, and its older engines 33 ps.

Slack of the flow's timer less sign-off's own slack at each endpoint, in ps, on release 1.3's
layout (mean, and the difference of largest size):

============================= ============================== ============= ============ ============
cell Liberty                  parasitics                     setup (500)   hold, slow   hold, fast
============================= ============================== ============= ============ ============
kit                           the flow's, as released        -366 / -516   -25 / -104   -14 / -33
kit                           sign-off's SPEF                -299 / -396   -34 / -116   -16 / -31
sign-off's                    the flow's, as released        -68 / -185    +9 / +39     +1 / +18
sign-off's                    the router's, LEF vias         -95 / -142    +8 / +38     +1 / +8
sign-off's                    the router's older engine,     -33 / -79     +5 / +38     0 / +5
                              LEF vias
sign-off's                    sign-off's SPEF                -0.6 / -2.3   +0.1 / +1.3  0.0 / +0.3
============================= ============================== ============= ============ ============

By the longest net on each setup path, as released and with both causes removed:

============================= ====== ==================== ====================
longest net on the path       paths  as released          sign-off's Liberty
                                                          and SPEF
============================= ====== ==================== ====================
100 to 500 um                 308    -367 / -516          -0.6 / -1.9
500 to 1,500 um               173    -365 / -455          -0.6 / -2.3
1,500 um and over             19     -364 / -423          0.0 / -1.1
============================= ====== ==================== ====================

The nets of the 500 setup paths, the flow's extraction against sign-off's, both at the slow
corner (resistance summed over each net's resistors, capacitance in pF):

============== ===== ====== ============ ============ ======== ======== ======== ========
net length     nets  vias   R flow       R sign-off   Cg flow  Cg s-o   Cc flow  Cc s-o
============== ===== ====== ============ ============ ======== ======== ======== ========
under 100 um   4,797 28,618 98,870       616,701      9.97     13.27    8.30     3.64
100 to 500 um  503   8,594  56,889       212,531      6.51     13.12    8.81     1.96
500 to 1,500   52    1,062  19,126       38,398       2.29     5.43     3.54     0.35
1,500 and over 5     140    3,841        6,384        0.50     1.05     0.62     0.06
============== ===== ====== ============ ============ ======== ======== ======== ========

The routed length of those nets was 31,856 um on Metal2, 54,294 on Metal3, 47,019 on Metal4 and
100,629 on Metal5, with 17,460 vias on Via1, 14,711 on Via2, 3,509 on Via3 and 2,734 on Via4.

So the flow was not blind to a slower net. It read most paths far slower than sign-off, through
the Liberty and the coupling, and a long net with many vias a little faster. The drain gate's
enable path of the first whole run was one where the vias outweighed the rest.

Fix
---

- The 12-bank level's routed stages, from detailed routing on, time the cells with sign-off's
  Liberty (``routed_liberty_dir``). Placement and the clock tree keep the kit's later revision,
  which reads slower. A trial with sign-off's Liberty from the floorplan on spread the clock
  arrivals at the registers over 0.64 ns in place of 0.38, and left -1.51 ns at global route
  against +0.31.
- Its routed wires are extracted as sign-off extracts them (``signoff_extraction``): the stage
  writes a DEF, and OpenROAD's extractor reads it with the technology LEF and the kit's rules
  (``flow/extract.tcl``). The tools page says why the router's own extraction is not used here.
- The repair stage no longer buffers long nets on a 0.15 ns margin, and no longer resizes scan
  enable leaves, whose tree is now built by span (specification, section Timing views and
  extraction at 12 banks). It keeps the removal of chained repair buffers from the core reset
  tree, whose reason does not depend on the extraction. In place of the margin it repairs setup
  once more with 0.05 ns to spare, on timing that now agrees with sign-off's, because the repair
  on extracted wires left the pending OR from bank 8's queue at -0.012 ns in the first layout
  with these settings. It also sizes up a clock leaf whose registers see more than 0.22 ns of
  slew at the slow corner, which timing repair can cause by moving a register away from its leaf.

The 8-bank levels keep their settings, since their layouts are frozen.

After
-----

``make bank12_correlation`` on release 1.4's routed layout, against that release run's whole run
of the level (run ``release_1_4``):

============================= ============================== ============= ============ ============
cell Liberty                  parasitics                     setup (500)   hold, slow   hold, fast
============================= ============================== ============= ============ ============
sign-off's, routed stages     the flow's, as released        -0.5 / -16.1  -22.4 / -147 0.0 / -0.4
============================= ============================== ============= ============ ============

============================= ====== ====================
longest net on the path       paths  flow less sign-off
============================= ====== ====================
100 to 500 um                 143    -0.5 / -1.9
500 to 1,500 um               351    -0.6 / -16.1
1,500 um and over             6      -1.2 / -4.0
============================= ====== ====================

The flow's SPEF now equals sign-off's net by net: over the nets of the 500 setup paths the
resistance, ground and coupling capacitance agree in every length class.

Every setup path agrees within 20 ps, and the mean within 1 ps. The hold paths at the slow corner
agree within 2 ps, but for 32 of the 200, all from the trigger-cell inputs ``tc3_data`` to lane
3's head and tail words, which the flow reads 138 to 147 ps below sign-off. Their minimum input
delay counts from the mean clock arrival at the port registers, which the flow reads in one
session with both corners loaded and sign-off with one corner alone. We did not trace it further
or change it: the flow errs on the safe side there, and hold at the slow corner keeps +0.33 ns
against +0.11 ns at the fast one.

From the flow's final report and the whole run's timing facts::

    flow, build/bank12/flow/9_final.log
      func_slow setup worst 0.056
      func_slow hold worst 0.327
      func_fast hold worst 0.114
    sign-off, timing/func/slow_1p08V_125C/sta.tsv and fast_1p32V_m40C/sta.tsv
      worst  max  0.056324
      worst  min  0.326311
      worst  min  0.113971
