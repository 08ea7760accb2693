part-signoff-2: whole sign-off of the partition from part-route-3
=================================================================

The layout of part-route-3 (RTL 3f5db5e, flow ed4a909) was signed off in one
whole run with ``--record``, 46 minutes on 4 jobs beside other work. The
verdict is OPEN: 27 checks pass, and only the mutants, which signoff/pending
lists, stay open. The slow-corner setup miss of part-signoff-1 is closed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 872 s
   PASS  lvs          10 of 10 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 2307 s
   PASS  ir           2 of 2 items passed, 2317 s
   PASS  gatesim      16 of 16 items passed, 2323 s
   OPEN  mutants      1 of 2 items passed, 2679 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 2747 s
   SIGNOFF OPEN xtc_part (not signed off): 27 passed; open: mutants

================================= ================ ================
Figure                            part-signoff-1   part-signoff-2
================================= ================ ================
Setup slack (ns)                  -0.051           +0.023
Hold slack (ns)                   +0.126           +0.129
Static IR drop                    0.053%           0.044%
Lines / branches covered          -                97.0% / 96.3%
Mutants caught (all / control)    24 of 30 / -     24 of 30 / 16 of 20
Cell area (um2)                   506,840          507,980
Power (mW)                        -                40.8
================================= ================ ================

Sign-off's utilization figure (76.6%) counts the cells against the rows that
its own placement check finds. The specification's figure, cell area over the
row area of the core without the macros' halos, is 65.1% (layout check).

The bench ran from the working tree while directed cases were being added,
so this run's bench and mutant figures are not those of a commit. The LANES 3
fix (6a9c889) came after this run. It leaves the LANES = 7 netlist
byte-identical, but it changes the RTL, so the top's check of levels needs a
new whole run of the partition.
