Release 1.5: hand-off timing views on each corner's parasitics
==============================================================

Release 1.5 writes every level's Liberty views on the parasitics of their corner and holds them
to the routed block (run record "Hand-off timing views on each corner's parasitics"). No layout
changed. The ECO and metal-only stages ran again from their scripts and patches and gave the
released databases, so every one of them is still in use.

All five levels were built and judged by one ``make signoff`` on a clean clone of commit
``8fc5bd3`` with an empty home folder (run ``release_1_5``), on 4 threads for each layout, two
layouts side by side, and 8 for each whole run, two runs side by side. It took 3 hours 34
minutes: 27 minutes of layouts, 2 hours 35 minutes of whole runs in two lanes, 16 minutes of own
checks and 15 minutes of views. For its first 24 minutes a run of ``make ci`` on another clone
of the same tree shared the machine. The five final DEFs came out byte for byte those of release
1.4:

============ ========================== ===========================
level        final DEF md5              release 1.4
============ ========================== ===========================
rev A        ``dc5b0bc79391a160``       equal
rev B        ``8ebd1c466560b009``       equal
rev A1       ``02ce033a546a2d45``       equal
rev B1       ``bd5576d1307b1bf2``       equal
12 banks     ``61c2bb9d1dc0be8a``       equal
============ ========================== ===========================

Verdicts
--------

=============== ====================== ============================================================
level           run                    verdict
=============== ====================== ============================================================
rev A           ``splitter``           SIGNOFF FAIL: 28 passed, failed goals (the open area goal
                                       alone)
rev B           ``splitter_revb``      SIGNOFF FAIL: 29 passed, failed goals (the open area goal
                                       alone)
rev A1          ``splitter_reva1``     SIGNOFF FAIL: 29 passed, failed goals (the open area goal
                                       alone)
rev B1          ``splitter_revb1``     SIGNOFF FAIL: 29 passed, failed goals (the open area goal
                                       alone)
12 banks        ``splitter_12bank``    SIGNOFF PASS: 29 passed
=============== ====================== ============================================================

Each whole run counts one check less than in release 1.4, because the clone had no locked copies
of the limits and the testbench beside it to compare, and its lock check was not applicable. We
ran the lock check alone on each of the five configurations in the working tree at commit
``4297a11``, whose configurations, limits and testbench equal those of ``8fc5bd3``, and it passed
on all five. The whole runs' figures equal release 1.4's on every level: setup +0.166 ns (rev
A), +0.094 ns (rev B), +0.158 ns (A1), +0.086 ns (B1) and +0.056 ns (12 banks), hold at the fast
corner +0.138, +0.131, +0.138, +0.138 and +0.114 ns, and power 19.34, 19.34, 19.34, 19.34 and
21.92 mW.

All 29 own checks passed, as in release 1.4, and the views step passed on all five levels. The
run printed 31 passed steps (the 12-bank whole run, the 29 own checks and the views) and failed
on the four 8-bank whole runs, each on the area goal alone.

Hand-off views
--------------

The views of all five levels were written from their routed databases within the run, and every
corner's Liberty passed ``scripts/check_view_timing.py``. The largest differences of view less
block, in ps, over 191 latest and 191 earliest clock-to-output arcs, 215 setup and 213 hold arcs
at each corner:

=========== ======== ========== ============ ========== ==========
level       corner   latest     earliest     setup      hold
                     output     output
=========== ======== ========== ============ ========== ==========
rev A, B    slow     +8.6       -5.7         +1.3       +10.0
            typical  +7.1       -3.8         +1.6       +5.2
            fast     +3.6       -2.5         +2.0       +2.1
rev A1, B1  slow     +8.6       -5.7         +1.3       +10.0
            typical  +7.1       -3.8         +1.6       +5.2
            fast     +3.6       -2.5         +2.0       +2.1
12 banks    slow     +14.0      -5.8         -2.4       +10.3
            typical  +8.0       -4.2         +0.5       +5.7
            fast     +3.1       -3.0         +1.7       +2.7
=========== ======== ========== ============ ========== ==========

The closest arc to the 15 ps limit is the 12-bank level's ``axi_wready`` at the slow corner
(view 8.549 ns, block 8.535 ns). A few lines of the check on rev A::

    slow_1p08V_125C: 191 output, 191 output_early, 215 setup, 213 hold arcs in build/flow/views/splitter_slow_1p08V_125C.lib
      not compared, since the block bounds them by a path delay and not at a register: setup axi_aresetn, setup rst_n
      hold         largest difference +10.0 ps at tc2_data[8] (view 0.6482 ns, block 0.6382 ns)
      output       largest difference +8.6 ps at scan_out[0] (view 7.8789 ns, block 7.8704 ns)
    check_view_timing: PASS, every arc within 15 ps

Rev A's case, its slow view timed on the nominal wires, failed the check as it must (outputs +184.0 ps and earliest outputs +185.5 ps at ``axi_rdata[8]``, hold +100.2 ps, setup
+87.7 ps).
Before the mend the slow views read the block's clock-to-output up to 174 ps (rev A) and 212 ps
(12 banks) fast, and the fast views up to 82 ps and 114 ps slow.

Not run
-------

The kit's extra DRC rules were not run again, since the layouts did not change. The views are
written and checked in the func mode only.
