part-signoff-3: the partition signed off
========================================

The layout of part-route-3 was signed off whole, with ``--record``, on the
RTL of a010189 (the LANES 3 fix, which leaves the LANES = 7 netlist
byte-identical) and the bench of 0e9dd21. The run took 44 minutes on 4 jobs.
The verdict is SIGNOFF PASS, with 28 checks passed and frozen, rebuilt,
levels, goals, faults and record not applicable.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 552 s
   PASS  lvs          10 of 10 items passed, 766 s
   PASS  coverage     3 of 3 items passed, 1112 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  gatesim      16 of 16 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 2123 s
   PASS  rtl          7 of 7 items passed, 2633 s
   SIGNOFF PASS xtc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================= ================ ================
Figure                            part-signoff-2   part-signoff-3
================================= ================ ================
Setup slack (ns)                  +0.023           +0.023
Hold slack (ns)                   +0.129           +0.129
Static IR drop                    0.044%           0.044%
Lines / branches covered          97.0% / 96.3%    99.0% / 98.7%
Mutants caught (all)              24 of 30         26 of 30
Mutants caught (control)          16 of 20         19 of 20
Power (mW)                        40.8             40.8
================================= ================ ================

The layout figures equal those of part-signoff-2, since the layout is the
same. The bench gained directed cases for groups set aside with rows written,
rereads of bank 1 rows, windows that open again, coefficient reads during an
update and a full queue with an entry set aside.

Four partition mutants survive, each with a reason in the design review
record: the result tag loading while ``res_valid`` is low, a pointer bit that
never reaches the bank choice, a clear that ends a few cycles early, and an
announce compare that only delays an update. A fifth (``A_REN`` stuck at 1 in
the SRAM wrapper) changes nothing at LANES = 7 and is caught by
``make test-lanes`` at LANES 4 and 3.
