Second to fourth sign-off runs
==============================

All three are whole runs of ``signoff run signoff/splitter.toml`` in ``func`` and ``shift`` at the
slow, typical and fast corners, on layouts built from a clean build with the fixes of
``signoff_first``.

=========================== ===================== ===================== =====================
figure                      ``signoff_first``     ``signoff_second``    ``signoff_third``
=========================== ===================== ===================== =====================
layout of commit            ``a3c0f52``           ``03054cd``           ``0cbd965``
verdict                     FAIL                  FAIL                  OPEN
setup, slow (ns)            +0.022                -0.076                +0.149
hold, worst (ns)            -0.722                +0.120                +0.127
slew pins over the limit    15                    0                     0
AXI outputs missing hold    41                    0                     0
DRC, LVS, antenna, routing  pass                  pass                  pass
static drop                 0.12%                 pass                  0.06% (0.71 mV)
power at the workload       38.1 mW               38.2 mW               38.2 mW
mutants caught              25 of 30              25 of 30              25 of 30
=========================== ===================== ===================== =====================

``signoff_second`` ran in a scratch copy of the tree at ``03054cd`` without the lock check,
which has nothing to compare there. ``signoff_third`` ran with ``--record`` and wrote
``runs/signoff.csv``.

Cause and fix
-------------

``signoff_second`` closed the AXI output hold, the slew of the test nets and the handshake
clocks, and missed setup at the slow corner on two endpoints::

    fail setup/func/slow_1p08V_125C: -0.075697 ns (at least 0),
      bank[6].u_queue.entry_event[5][2]$_DFFE_PP_/Q to u_sequencer.pending_seen[5]$_DFF_PP0_/D;
      2 of 21844 endpoints miss, by 0.08794 ns in all

The flow's repair on extracted wires had left that path at +0.27 ns. The kit's extraction
rules are nominal, and sign-off takes the wire capacitance 12% higher at the slow corner and 12%
lower at the fast one. Timed in the flow on the same layout, the nominal wires gave +0.272 ns,
wires with 12% more capacitance -0.201 ns and sign-off's own SPEF -0.177 ns, so the missing
margin was the capacitance and not the extraction. The flow now writes both scaled sets after
each extraction and times each scene on its corner's set. A first try that read the high set for
late and the low one for early timing in every scene counted the difference as skew on every
hold path, left 1,076 hold misses and was dropped.

``signoff_third`` passes every check but the mutants, which are open in ``signoff/pending``.

Notes
-----

- The flow's hold repair at the clock tree and global route stages leaves the AXI inputs at
  -0.8 ns (RSZ-9481: the rows of the west zone are packed where the fixes want their cells). The
  repair on extracted wires closes them, at +0.12 ns. Sign-off, like the flow, credits no common
  clock path to the inputs' reference pin, so their hold buffers carry the whole 0.9 ns window of
  ``axi_aclk``.
- Global routing ends 1,470 tracks over the derated capacity on 1,260 gcell edges, against 149
  in ``route_first``, and every edge still has free tracks. Detailed routing ends with 0 markers.
- The own checks on the layout of ``signoff_third``: the clock tree check passes (SRAM clock pins
  at most 0.093 ns from the register mean, handshake registers of ``axi_aclk`` +0.008 ns from
  those of ``clk`` at the slow corner), current density stays under 9.1% of any limit, and the
  scan shift of the routed netlist passes on all 8 chains (10,568 flops).

Fourth run
----------

``signoff_fourth`` ran on commit ``8b66b5d``, with the layout of ``0cbd965`` and the testbench
sharpened against two mutant survivors (a lane alone on a bank's last credits must admit every
cycle, and a LUT low half written during the bank clear must leave the staged half alone). It
caught 26 of 30 mutants (86.7%) and 18 of 20 control mutants, and every other figure repeated
those of ``signoff_third``. The verdict is SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 1339 s
    PASS  slack        42 of 42 items passed, 386 s
    PASS  drc          3 of 3 items passed, 1164 s
    PASS  lvs          11 of 11 items passed, 1168 s
    SIGNOFF PASS splitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` on a clean checkout of commit ``0b6f178`` then rebuilt everything from
synthesis to the GDS and ran the command and the project's own checks in 29.8 minutes on 4
threads (6 jobs for the command). The command gave SIGNOFF PASS with 30 checks passed, the
record check included, and the scan shift of the routed netlist, the four-state check, the
floorplan check, the clock tree check and the current density check passed::

    SIGNOFF PASS splitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: PASS
