Release 1.0: make signoff on a clean checkout
=============================================

We cloned commit ``21a4159`` into an empty folder and ran ``make signoff`` with an empty HOME and
only the tool paths in the environment. It synthesized the RTL, built rev A from the floorplan to
the merged GDS, built rev B by its ECO on that database, and ran the whole sign-off of both
revisions with the release bars (``signoff run ... --release``) and every own check on both
layouts, in 51 minutes on 8 threads (sign-off on 6)::

    SIGNOFF PASS splitter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS splitter_revb: 31 passed; not applicable: rebuilt, levels, faults
    signoff: PASS

Both layouts came out byte for byte equal to those of the recorded runs ``signoff_fifth`` and
``signoff_revb`` (same DEF checksums), and the record check passed on both (18 and 19 figures
within 2% of ``runs/signoff.csv``). ``signoff/pending`` was empty, so nothing was open.

=================================== ================================ ================================
step                                rev A                            rev B
=================================== ================================ ================================
sign-off command, release bars      PASS, 30 checks                  PASS, 31 checks (frozen included)
setup, func slow                    +0.250 ns                        +0.250 ns
hold, func and shift fast           +0.143 ns                        +0.143 ns
change against rev A                                                 0 added, 301 moved (0.27%),
                                                                     12 macros unchanged
equivalence to the RTL              placed netlist, proved           routed netlist, proved
scan shift of the routed netlist    PASS, 8 chains, 10,568 flops     PASS
four-state check after reset        PASS                             PASS
floorplan check                     PASS, tower sums north           PASS, tower sums east
clock tree check                    PASS, handshakes +0.004 ns       PASS
current density                     PASS, at most 11.3%              PASS, at most 11.3%
=================================== ================================ ================================

The lock check of rev B notes that its configuration includes no locked limits file, since rev B's
limits are its own (the locked ones with the 4.35 ns budgets). Both runs left out the kit's extra
DRC rules, as the command does for a release of over 10,000 cells.

``make views revb_views`` then wrote both hand-off sets in 23 s on the same checkout, and each
abstract passed its pin edge check (tower sums north in rev A and east in rev B), while rev A's
abstract failed rev B's edges on its 138 tower-sum pins as it must.

Not run here: ``make model`` and ``make -C model mutants``, which stay outside ``make signoff``,
and the kit's extra DRC rules.
