top-signoff-3: release build of the top, one capacitance miss and its repair
============================================================================

The release build (``make signoff`` from a clean clone at ddf0459) built the
top on the signed-off partition of part-signoff-4 and passed every project
step: the layout check (65.2% against 66% +/- 2, die 2462.88 x 2978.64 um,
aspect 1.209, channels 39.84 um), TopMetal2 spacing, the GDS rules, the
top's IR drop (0.78% against its 1.0% share), scan shift of chains 16 to 20,
both equivalence proofs, flat timing, the bench on both routed netlists
together, the withdrawn-macro check, and the hand-off with its view checks.

The whole sign-off of that top, run with ``--record``, failed one check:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 191 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_axi.response[1]$_DFFE_PP0P_/Q 343.8 fF (at most 300)
   PASS  slack        45 of 45 items passed, 195 s
   PASS  lvs          10 of 10 items passed, 1080 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 3081 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.336e+06 (at most 7e+06) [open: ...]
   SIGNOFF FAIL xtc_top (not signed off): 27 passed; failed: electrical; open: goals

The AXI write-response register stands at the north edge, beside its port,
and its output also feeds the AXI slave's logic in the spine, 1,200 um down
the north channel, where no rows hold a repeater. The flow's load repair on
the routed wires had passed the net, but sign-off's extraction reads those
long channel wires about a third higher than the flow's. With 20% of each
capacitance limit kept in hand the net still read 322 fF; with 40% the
repair buffers it beside the register, and ``--only electrical,slack`` on
the rebuilt top passed (19 of 19, 45 of 45).

The top was then rebuilt from its detailed route on the same build (the
stages before it did not change) at 15b2715, and its project steps and
whole sign-off were run again on it.

============================ ============== ==============
Figure                       top-signoff-2  top-signoff-3
                                            (first run)
============================ ============== ==============
Die area (mm2)               7.854          7.336
Cell area (um2)              686,654        714,269
Setup slack (ns)             +0.764         +0.125
Hold slack (ns)              +0.092         +0.093
Power (mW)                   201.1          128.0
Timed endpoints              35,614         34,064
============================ ============== ==============

Run on the repaired top
-----------------------

On the top rebuilt at 15b2715 every project step passed again (layout check
65.3%, TopMetal2 spacing, GDS rules, IR 0.78%, scan shift, both equivalence
proofs, flat timing with func slow setup +0.308 ns and fast hold +0.064 ns,
the bench on both routed netlists together, the withdrawn-macro check over
231 files, and the hand-off with its view checks). The whole sign-off, with
``--record``, took 55 minutes on 8 jobs:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 262 s
   PASS  slack        45 of 45 items passed, 273 s
   PASS  lvs          10 of 10 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 3056 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN xtc_top (not signed off): 28 passed; open: goals

The only open item is the die-area goal (7.336 mm2 against 7.0), which
``signoff/pending`` lists with its cause and the attempts. Setup slack is
+0.125 ns and hold +0.093 ns, and the power is 128.0 mW.
