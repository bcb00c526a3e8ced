Reset and tag cases from random start states
============================================

Run by hand on the RTL of the commit that adds this record, with the bench built as the sign-off
bench check builds it (Verilator, ``--x-initial unique``) and each run started as::

  bench +verilator+seed+N +seed=N +test=CASE +verilator+rand+reset+2 +period_ns=8.7

``+verilator+rand+reset+2`` gives every register and memory bit a random start value from the
Verilator seed, and ``+seed`` reseeds the bench's own random choices (start tags, reset cycles).

Before the fix
--------------

``test=resets`` failed with seeds 4 and 6, and so did ``test=tags`` once it was started from a
random state, all on the same line::

  [4000] %Error: sequencer.sv:292: Assertion failed in splitter_tb.dut.u_sequencer.unnamedblk16: 'assert' failed.

The first edge came at 4 ns, before the bench's reset had passed the two stages of the core's
reset synchronizer. The synchronizer's stages start from random values too, so with some seeds
the core saw its reset released and the assertions judged the power-up state of the credit
counters. The logic itself was not at fault: the first two edges after power-up are lost to
every register, and the reset then clears them. The cause was in the assertions, which judged
state that no reset had yet reached.

Fix
---

The assertions of ``sequencer``, ``merge_queue`` and ``accum_bank`` now start at the first edge
that sees the synchronized reset (``reset_seen``, a simulation-only bit with no load in the
logic). The synthesized netlist is unchanged by the edit (same checksum as before).

The sign-off bench now runs ``test=resets`` from three random starts (seeds 1, 4 and 6) and
``test=tags`` from two (seeds 4 and 6), in 12 runs that take 26 s with the build.

Hand runs
---------

========= ======= ======================
case      seeds   result
========= ======= ======================
resets    1 to 24 24 of 24 BENCH PASS
tags      1 to 24 24 of 24 BENCH PASS
========= ======= ======================

No seed failed, so no seed stands in the bench as a listed miss.
