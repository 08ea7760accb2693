top-signoff-2: whole sign-off of the top on the signed-off partition
====================================================================

The top of top-route-3 was signed off whole with ``--record`` (55 minutes on
8 jobs, most of it DRC), after the partition had passed its own whole run
(part-signoff-3) on the GDS that the top merges. The verdict is SIGNOFF
OPEN: 29 checks pass, and the only open item is the die-area goal, which
signoff/pending lists.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  lvs          10 of 10 items passed, 972 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 3299 s
           note: black boxes, not checked inside: xtc_part (passed in .../signoff/xtc_part/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.8541e+06 (at most 7e+06)
   SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: goals

============================ ==================
Figure                       top-signoff-2
============================ ==================
Setup slack (ns)             +0.764
Hold slack (ns)              +0.092
Die area (mm2)               7.854
Cell area (um2)              686,650
Power (mW)                   201.1
Timed endpoints              35,614
============================ ==================

The deck found none of the 23 minimum-area markers that the interrupted run
of top-signoff-1 had reported from its extra rules inside the partitions'
edges, so the tool row added for them was removed. The project's own check of
the merged GDS (``make gds-rules-top``) also finds no Metal3 or Metal4 piece
under 0.144 um2 and no TopMetal2 spacing fault.
