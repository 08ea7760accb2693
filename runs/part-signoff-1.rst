part-signoff-1: first whole sign-off of the routed partition
============================================================

The partition was rebuilt from synthesis on the RTL at 20b9192 with the
flow at 91ce35d, and signed off in one whole run with ``--record`` (38
minutes on 6 jobs). The verdict is FAIL on two checks: setup at the slow
corner misses by 51 ps on two capture macro reads, and the mutants catch
24 of 30 (80%, the bar is 85%). The other 26 checks pass, DRC and LVS
among them.

Timing correlation
------------------

An earlier routed layout read setup at the slow corner as -0.069 ns in the
flow and -0.158 ns at sign-off. Timing sign-off's own SPEF in the flow's
timer gave -0.170 ns on the same path, so the timers agreed and the
extraction did not. The capacitance of the long macro read net was the same
in both (0.37 pF), but its resistance was 1,124 ohm in the flow and 1,671
at sign-off. The platform's RC script sets every via to 2 ohm, a tenth of
the technology LEF's 20 ohm, and sign-off extracts with the kit's values.
The flow now gives the cut layers the LEF's values back after that script,
for the estimates and for extraction. On the same layout the flow then read
-0.160 ns, 2 ps from sign-off.

Two smaller faults went with it. The corner scaling of the SPEF put braces
around macro bus pins such as ``A_DOUT[0]``, which dropped those nodes at
the slow and fast corners. The flow also timed setup from ``scan_en``,
which every sign-off mode holds constant, and those paths (-0.27 ns) were
the flow's worst.

Slew limit
----------

With the kit's via resistances the repair after global route saw the true
wires, and the first layout came out at -0.78 ns at sign-off. The worst
path ran through a rebuilt ``xor2_1`` that drove 0.18 pF at a slew of
2.25 ns, which the kit's limit of 2.5 ns allows:

.. code-block:: text

   4  176.5697  2.2543  1.8332  5.2869 ^ remap9516/X (sg13g2_xor2_1)

The flow's repair now holds every net to 0.75 ns (``FLOW_MAX_SLEW``).
Sign-off's SDC and limits are unchanged.

=============================== ============ ============ ============
Slow-corner setup (ns)          before       kit vias     slew limit
=============================== ============ ============ ============
Flow, global route              -            -1.527       -0.386
Flow, final                     -0.069       -0.833       -0.086
Sign-off                        -0.158       -0.777       -0.051
Sign-off, endpoints missing     12           147          2
=============================== ============ ============ ============

The flow now reads slightly worse than sign-off (35 ps on this layout), and
the router left 0 markers.

Results
-------

================ =========== ============ =========== ============
Mode, corner     Setup WNS   Setup TNS    Hold WNS    Hold TNS
================ =========== ============ =========== ============
func, slow       -0.051      -0.065       +0.420      0
func, typical    +1.512      0            +0.237      0
func, fast       +2.297      0            +0.126      0
shift, slow      +15.183     0            +0.420      0
shift, typical   +16.552     0            +0.237      0
shift, fast      +17.337     0            +0.126      0
================ =========== ============ =========== ============

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 299 s
           fail setup/func/slow_1p08V_125C: -0.050546 ns (at least 0), u_capture.u_sram/A_DOUT[19]
           to capture_row[19]$_DFF_P_/D; 2 of 5986 endpoints miss, by 0.06532 ns in all
   FAIL  mutants      1 of 2 items passed, 1814 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL xtc_part (not signed off): 26 passed; failed: mutants, slack

========================== ============================
Figure                     Value
========================== ============================
Die                        1222.1 x 1349.5 um
Cells (placed, no fill)    37,952
Cell area                  506,840 um2
Utilization of the rows    65.8%
Clock latency, skew        1.55 ns, 0.29 ns
Wire length, vias          2,149,776 um, 284,484
Router and DRC markers     0, 0
Static drop                0.053%
Power (workload, typical)  41.1 mW
========================== ============================

The final netlist is proved equal to the RTL by ``make equivalence-part``
(EQUIVALENT, exit 0, with ``scan_en`` at 0). ``make scan-sim-part`` shifts
all four chains clean (667, 668, 668 and 668 flops), ``make
check-layout-part`` passes with the slack listed as pending, and the views
for the top are written from ``final.odb``.

Open
----

The two missing endpoints are capture macro reads. The macro's clock
arrives at 1.72 ns and that of ``capture_row`` at 1.49 ns, so the read
loses 0.24 ns to skew. The repair after routing stops
there, since further steps cost more area than they gain. A macro clock
or useful-skew step is still to be done. The row for this item in
``signoff/pending`` still quotes -0.158 ns.

The RTL moved during the run. fca90cd (LMS engine) landed 28 minutes in,
and uncommitted edits to ``xtc_part.sv`` and ``xtc_part_queue.sv`` followed
7 minutes later, so the input hashes in the report are those of the edited
files and not of the RTL that the layout was built from. A new whole run
is needed once the RTL is committed again, after a rebuild from synthesis.
