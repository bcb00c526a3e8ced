12-bank level: first whole run and the repair of the routed layout
==================================================================

The facing-rows layout of ``runs/bank12_floorplan.rst`` (commit ``b76fcee``) went through one
whole run of the sign-off command without the release bars (``bank12_first``). It ended SIGNOFF
FAIL with 23 checks passed, and failed bench, coverage, mutants, gatesim, slack, electrical and
record. The figures that it did give met every goal of the level.

=========================== ==================== ====================
figure                      goal                 bank12_first
=========================== ==================== ====================
bench_event_interval        at most 60 cycles    52.29 cycles
bench_latency               at most 44 cycles    44 cycles
die_area_um2                at most 7,500,000    7,375,171
power_mw                    at most 32.0         22.24 mW
setup, func slow                                 -0.029 ns
hold                                             +0.111 ns
=========================== ==================== ====================

DRC, LVS, antennas, the grid and static IR drop passed. The record failed only because
``runs/signoff.csv`` had no row for the level yet.

Bench
-----

The three ``test=resets`` runs of the locked testbench failed, in the bench and in both gate
simulations::

    BENCH FAIL: ID reads 53501041 while the core clears (cycle 29, test resets)

The ID is right for 12 banks. The bench reads the bank count from ID only in its bring-up, and
the reset run has none, so it still expected the 8-bank ID. Coverage and mutants failed on the
same runs. The level's bench now reads ID in that run first (``bank12/id_read_bench.patch``,
applied to a copy like the range run's patch), and its bench passes 16 of 16 runs, with 29 of 30
and 18 of 20 mutants. The locked testbench itself is left as it is.

Slew and setup
--------------

::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_sequencer.u_drain_gate.u_cell/SCE
         3.678 ns (at most 2.507), bank[8].u_bank.read_update$_DFF_PP0_/SCE 3.472 ns
    fail setup/func/slow_1p08V_125C: -0.029202 ns (at least 0), u_core_reset.second_stage$_DFF_P_/Q
         to u_sequencer.u_drain_gate.u_cell/GATE; 2 of 27825 endpoints miss, by 0.05259 ns in all

- The scan_en tree cuts its sinks into clusters of 8 by count. One leaf, a ``sg13g2_buf_1`` at
  (571, 1100) um among bank 8's registers, also drove the sequencer's drain gate at (2529, 983)
  um. scan_en is held by case analysis in both modes, so the flow's timer saw no slew there, and
  the tree is kept from the repairs.
- The drain gate's enable, the OR of ``drain_on`` and the core reset, was placed at (576, 1074)
  um beside a leaf of the reset tree, and its ``sg13g2_or2_2`` drove 364 fF to the gate at
  1.13 ns of slew. The flow's extraction read that path at +0.095 ns, and sign-off's at
  -0.029 ns.
- The next miss behind it was bank 2's clock gate enable, also opened by the core reset. Its
  reset reached the gate through 35 buffers, 9 of them between two levels of the reset tree,
  strung by the design repair on the tree's long nets, some of them ``sg13g2_buf_1`` driving
  under 5 fF.

Repair
------

A stage on the routed database, ``bank12/route_repair.tcl``, now runs between the detailed route
and the finish of the level only (``FLOW_ROUTE_REPAIR``). It gives the scan_en leaves whose loads
see more than 1.5 ns the tree's ``sg13g2_buf_8`` (6 leaves), buffers the slowest net of each path
that the flow sees within 0.15 ns, where that net's slew exceeds 1.0 ns (17 nets, the drain
gate's enable among them), takes off the repair buffers of the reset tree that drive only one
other buffer within 30 um (41 of 476), and routes the 174 changed nets again. It was tried on a
copy of the routed database and finished there with the flow's own finish, and sign-off's slack
and electrical checks then read:

=============================== ============== ==============
figure                          before         after
=============================== ============== ==============
setup, func slow                -0.029 ns      +0.175 ns
endpoints missing setup         2              0
pins over the slew limit        9              0
hold                            +0.111 ns      +0.111 ns
router markers                  0              0
=============================== ============== ==============

The first repair of the trial, the scan_en leaves and long nets on paths under 0.05 ns, fixed
the slew but left bank 2's gate at -0.023 ns, since that path had no slow net. Taking the chains
off the reset tree gained the rest.

The level's own checks passed on the first layout: scan shift of the routed netlist (8 chains,
13,244 flops), the four-state check on the level's RTL and routed netlist, the floorplan check,
the clock trees (28 SRAM clock pins at 2.599 to 2.845 ns at the slow corner, 0.239 ns at most
ahead of the register mean against 0.500) and the spare check (120 groups). Their figures on the
repaired layout are in the release record.
