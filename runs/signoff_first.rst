First sign-off run
==================

The first whole ``signoff run signoff/splitter.toml`` on the routed layout of commit ``a3c0f52``
(the flow of ``route_first`` rebuilt from a clean build), in both modes at the slow, typical and
fast corners, with 6 jobs. It took 24 minutes and gave SIGNOFF FAIL. Most failures were rows of
``signoff/pending`` that had been written before the block was routed and under which nothing
failed any more (routing, antenna, drc, lvs, power, ir, corners, parasitics, clocks, sdc,
constrained, exceptions). Four checks were truly open.

==================================== =========================================================
check                                result
==================================== =========================================================
slack, output_hold (func and shift)  41 of 191 endpoints, every AXI output: -0.379 ns slow,
                                     -0.597 ns typical, -0.722 ns fast
electrical, slew (slow, both modes)  15 pins over Liberty's 2.507 ns, worst 2.676 ns at a
                                     scan enable pin (``u_lane3.lut_word[32]$_DFF_P_/SCE``)
mutants                              25 of 30 caught (83.3%, at least 85%)
record                               no row in ``runs/signoff.csv`` yet
==================================== =========================================================

Everything else passed: DRC and LVS with no error, 0 router markers, 0 antenna violations, the
grid, 38.1 mW at the workload and 0.12% (1.46 mV) of static drop, setup at +0.022 ns in
``func`` at the slow corner, and hold everywhere but at the AXI outputs.

Cause and fix
-------------

AXI output hold. The output budgets count from a register at the mean arrival of ``axi_aclk``
(a reference pin), and sign-off credits no common clock path between the launching register and
that pin::

    -0.2000   -0.2000   clock source latency            (launch, early)
               2.3181   data arrival time
     0.7000    0.7000   clock source latency            (reference pin, late)
               0.0000    2.6970   clock reconvergence pessimism
              -0.3789   slack (VIOLATED)

The flow's own timer removed 1.12 ns of that pessimism on the same path (the 0.9 ns source
latency window and the derate on the shared tree) and saw +0.48 ns. The flow now asks the outputs
timed on ``axi_aclk`` for 1.2 ns more hold than the constraints give, in every stage from the
clock tree on, and in ``shift`` the scan outputs too, since chain 0 ends on ``axi_aclk``.

Slew. ``scan_en`` and ``test_mode`` are held constant by case analysis in both modes, so every
repair passed their nets over, while sign-off still holds them to Liberty's limit. The enable
reached the flops through single-drive inverters over wires of up to 350 fF. The repairs from
the clock tree on now run with the case analysis lifted, so those nets are buffered like any
other.

The mutant survivors are listed in ``signoff/pending`` with their reasons. The sign-off record
gets its row from the first run that is worth recording.
