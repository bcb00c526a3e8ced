Bench of the metal-only revisions
=================================

We ran the sign-off checks lock, design, bench, coverage and mutants of ``splitter_reva1`` with
``make eco_bench`` on the patched RTL and bench of commit ``6271e7f``, on 3 threads. The previous
run of this step came before the last changes to the bench patch in commit ``e907820``. The locked
bench on the unpatched RTL (``make bench``) ran on the same commit and threads.

Sign-off
--------

Both runs end in SIGNOFF PARTIAL with every check that was run passing.

========================== ================================ ================================
figure                     ``splitter_reva1`` (patched)     ``splitter`` (locked bench)
========================== ================================ ================================
bench runs                 12 of 12 pass                    12 of 12 pass
lines covered              100% (583 of 583)                100% (577 of 577)
branches covered           99.49% (195 of 196)              99.49% (195 of 196)
drawn mutants caught       28 of 30 (93.3%, at least 85%)   28 of 30 (93.3%, at least 85%)
control mutants caught     20 of 20 (100%, at least 70%)    20 of 20 (100%, at least 70%)
full_scale_read_cycles     -3                               no full-scale test
full_scale_clear_cycles    4                                no full-scale test
event interval, latency    70.26, 44 cycles                 70.26, 44 cycles
check times                bench 202 s, coverage 207 s,     bench 90 s, coverage 92 s,
                           mutants 509 s                    mutants 389 s
wall time of the make step 8 min 31 s                       6 min 30 s
========================== ================================ ================================

The branch left out in both runs is the same ``else`` of the AXI side's idle state
(``axi_slave.sv`` line 144, 145 after the patch), which the change does not touch. The two drawn
survivors are the same in both runs, mutant 4 (stale-tag select of bank 1, ``accum_bank.sv`` line
170) and mutant 14 (bank code bit 2 of lane 3, ``lane_front.sv`` line 256). Both lie outside the
patch and are explained in the specification, section Mutant survivors. Five mutants fell in the
patched ``axi_slave.sv`` (3, 26, 28, 92 and 106), among them the full-scale compare stuck at 1,
and all five were caught. The patched RTL therefore left no survivor that needed a new test.

The checks of one sign-off run go side by side, so the wall time of the step is about that of the
mutants. CI runs the step on 8 threads, which was not measured here. On 3 threads it adds 8.5
minutes to the present 8 of CI, within the 20 that CI aims at.

Full-scale cases
----------------

``make eco_cases`` breaks a copy of the patched RTL with each ``tests/cases/full_scale_*.sed``
and runs the part of the full-scale test that must catch it in the simulator, which takes about
15 s for all runs on 1 thread.

============================== ============================ ================================================
case                           run                          outcome
============================== ============================ ================================================
``full_scale_axi_clock``       ``full_scale_towers``        STATUS reads 0x01 where 0x11 is expected
``full_scale_clear_wins``      ``full_scale_timing``        a beat survives a clear from 5 cycles, not 4
``full_scale_id``              ``full_scale_id``            ID reads 0x5350_1001
``full_scale_late``            ``full_scale_timing``        a read shows the flag from -2 cycles, not -3
``full_scale_low_bits``        ``full_scale_none``          flag set by towers just below full scale
``full_scale_no_clear``        ``full_scale_clear``         flag still set after a write of 1 to bit 4
``full_scale_no_core_reset``   ``full_scale_core_reset``    first STATUS after a core reset reads 0x11
``full_scale_sum_held``        ``full_scale_core_reset``    ``ts_sum`` not zero between beats
``full_scale_tower_missing``   ``full_scale_towers``        STATUS reads 0x01 where 0x11 is expected
``full_scale_valid_term``      ``full_scale_towers``        passes, as it must at the ports
unpatched RTL                  ``full_scale_towers``        ID reads 0x5350_1001
patched RTL                    the six parts                all pass
============================== ============================ ================================================

The set term qualified by ``ts_valid`` differs from the patch only while ``ts_valid`` is low,
where the bench asserts that ``ts_sum`` is zero. No run at the ports can fail on it, and the
equivalence of A1 and B1 with the patched RTL is the check that catches it. The held ``ts_sum`` is
caught by the locked bench's own check between beats after a core reset in mid-drain. That check
already fails on any non-zero ``ts_sum`` without ``ts_valid`` once the first core reset has acted,
so the bench patch's assertion repeats it. The unpatched RTL fails on its first ID read, before
any full-scale beat.

Read-data gate
--------------

``make read_gate_case`` applies ``tests/cases/table_reads.patch`` to a copy of the locked bench.
Its run ``table_reads`` reads random entries while every lane takes showers, with both clocks
rising in one step, so that the AXI side takes the read data one ``clk`` cycle after the core
captured it. The design passes, with 35 reads during which the lane took cells. With the core
read-data gate held open (``read_gate_open.sed``) the run fails on seeds 1 to 6, for example "lane
0 entry 038 reads c84ad08f4b809a97, expected 81c7080d77c6272d". Built by hand with the sign-off
bench's simulator options, the same run passes on seeds 1 to 4 and fails on the mutant on each of
them. A first form of the run with ``axi_aclk`` 0.4 ns behind ``clk``, the bench's default, passed
on the mutant, because the AXI side then takes the data on the edge at which the core captures it.
The locked bench is unchanged and still lets the mutant through.

Synthesis
---------

``make synth`` and ``make eco_synth`` on 3 threads, commit ``6271e7f``:

==================================== ============ ============ ==========
figure                               base RTL     patched RTL  change
==================================== ============ ============ ==========
cells                                87,735       88,520       +785
logic cells (no buffers or ties)     85,142       85,678       +536
buffers                              2,591        2,840        +249
registers                            9,352        9,353        +1
standard-cell area (um2)             1,203,577    1,212,398    +8,821
area with the 12 SRAMs (um2)         2,574,119    2,582,940    +8,821
worst slack, ideal clocks (ns)       -1.725       -1.503
==================================== ============ ============ ==========

The one register added is ``full_scale_seen``. Synthesis maps the whole design again, so the
difference of 785 cells holds restructuring and sizing elsewhere (191 flops move from drive 1 to
drive 2, for example) and is no estimate of the metal fix, whose full-scale detect alone takes 32
NAND4, 10 NOR4 and a NAND2 from the spares (specification, section Spare cells). The slack figures
come before any repair and are not timing results.

Not run
-------

- The equivalence of A1 and B1, the only check that catches ``full_scale_valid_term``.
- ``eco_bench`` on 8 threads, CI's setting.
- ``eco_cases`` in the sign-off simulator. ``read_gate_case`` ran there by hand only.
- The design review's row DR30 does not yet name this case.
