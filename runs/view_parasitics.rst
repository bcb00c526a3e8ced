Hand-off timing views on each corner's parasitics
=================================================

Every level hands over a Liberty timing model at the slow, typical and fast corners, and a top
level times its paths into and out of the block against them. Sign-off times the slow corner on
its maximum RC extraction and the fast corner on its minimum one, and the flow stands in for
these by scaling the capacitance of its nominal extraction by 1.12 and 0.88
(``read_extracted_corners`` in ``flow/timing.tcl``).

Cause
-----

``flow/views.tcl`` read the finish stage's nominal SPEF for every corner, so the slow model held
about 12% too little wire capacitance and the fast model about 12% too much. Every arc that holds
wire delay was affected: the clock insertion delay along the strip, which enters each
clock-to-output and each setup and hold arc, and the port buffers and wires to the lane and
tower-sum registers. A top level timed on these views saw the block's paths faster than sign-off
at the slow corner and slower at the fast one, which is optimistic for setup and for hold, and no
check of the block showed it. The same script writes the views of all five levels, so all five
were affected.

Check
-----

``scripts/view_timing.tcl`` times the routed DEF in the open timer, one corner a session, with
the views' constraints (no driving cells, ideal inputs, propagated clocks) and that corner's
parasitics. It writes, counted from the block's clock pins, the latest and earliest arrival at
every output with the derates removed and a load of 0.015 pF, and the setup and hold arc of
every input with the constraints' 5% derate and no uncertainty, as the model holds them.
``scripts/check_view_timing.py`` reads the same arcs from each corner's Liberty at zero input
slew and the same load, and fails on an arc that differs by more than 15 ps or that one side
lacks. The two reset pins, which the block bounds by a path delay, are listed and not compared.
The 15 ps cover the interpolation between the model's table points and the two timers: the
views are written by the layout tool's timer and the check runs in OpenROAD's. On rev A's hold
path from ``tc2_data[8]`` at the slow corner, which we timed by hand in both, OpenROAD gave
8.6 ps more data delay, from the slew at one ``sg13g2_a22oi_1`` output (0.096 ns against
0.076 ns).

Every level's views rules now end with the check, and rev A's with a case in which its slow view
is timed on the nominal wires and must fail.

Before and after
----------------

Before the mend, with the check as first committed (latest arrivals, setup and hold; ``make -k
views revb_views reva1_views revb1_views bank12_views`` on commit ``3099c0b``), every level
failed at the slow and fast corners and passed at the typical one. The largest difference of
view less block, in ps:

=========== ========== ========== ========== ========== ========== ========== ========
level       slow       slow       slow       fast       fast       fast       arcs over
            outputs    setup      hold       outputs    setup      hold       15 ps
=========== ========== ========== ========== ========== ========== ========== ========
rev A       -174.4     -87.0      -100.6     +81.5      -49.4      +56.6      562, 481
rev B       -169.3     -87.0      -100.6     +80.1      -49.4      +56.6      562, 481
rev A1      -177.8     -87.1      -100.6     +82.7      -49.4      +56.6      561, 482
rev B1      -169.5     -87.1      -100.6     +80.1      -49.4      +56.6      561, 482
12 banks    -212.0     +141.2     -163.0     +114.2     -79.5      +91.3      570, 487
=========== ========== ========== ========== ========== ========== ========== ========

The worst outputs were ``ts_sum[12]`` (rev A and A1), ``axi_rdata[8]`` and ``tc2_ready`` (rev B
and B1) and ``tc1_ready`` and ``tc0_ready`` (12 banks). At the typical corner, where views and
check read the same wires, the largest difference was 7.1 ps (8.0 ps at 12 banks).

The views script now reads the file that make names for the corner (``VIEW_SPEF``): the nominal
extraction at the typical corner and the scaled copies at the slow and fast ones. The check then
gained the earliest arrivals, because a top level reads each output's fastest arc for hold. The
figures after the mend, from the release run, are in ``runs/release_1_5.rst``.

Not checked
-----------

- The views are written and checked in the func mode only, as before.
- The SPEF of the hand-off set is the nominal extraction alone.
- The 8-bank levels' views are written with the kit's cell Liberty (revision 0.1.4), which reads
  paths slower than the flow platform's revision 0.1.3 that sign-off reads. The check uses the
  same Liberty as the views, so it does not measure that difference.
