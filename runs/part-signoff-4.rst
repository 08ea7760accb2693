part-signoff-4: release build of the partition at LANES = 3
===========================================================

The release run (``make signoff`` from a clean clone at ddf0459, build folder
empty) built the partition from synthesis to GDS and ran its whole sign-off.
That first run failed only the record check, because the main figures had
moved with the new design (LANES 3, shorter channels) against
``runs/signoff.csv``. The whole sign-off was then run again on the same
build with ``--record`` (28 checks, about 25 minutes on 8 jobs), and the
recorded figures are committed.

The release run before this one, at 8166de6, had failed the antenna check on
one net: an address into ``u_store.u_bank1_high`` ended at a ratio of 200.21
against 200 on Metal3, which the router's own check had passed. Every net
into an SRAM input now gets a diode against the pin before global routing
(ddf0459, 428 diodes, about 2,300 um2), and the run at ddf0459 passed the
antenna check.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 57 s
   PASS  slack        42 of 42 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  lvs          10 of 10 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 1064 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

============================ ============== ==============
Figure                       part-signoff-3 part-signoff-4
============================ ============== ==============
LANES                        7              3
Die (um)                     1229.28 x      1207.20 x
                             1349.46        1254.96
Cell area (um2)              507,981        427,920
Cells after synthesis        30,611         22,970
Setup slack (ns)             +0.023         +0.204
Hold slack (ns)              +0.129         +0.138
Power (mW)                   40.8           23.4
Static IR drop               0.044%         0.062%
Lines / branches covered     99.0% / 98.7%  99.0% / 98.8%
Mutants caught (all/control) 26/30, 19/20   26/30, 17/20
============================ ============== ==============

The survivors are listed with their reasons in the design review record.
The project's own checks of the same build passed: the layout check (63.6%
against 64% +/- 2), scan shift through all four chains, and both
equivalence proofs (``make check-layout-part scan-sim-part equivalence-part``).
