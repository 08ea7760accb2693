release-1.2: one clean build of both levels at 97bc85d
======================================================

Release 1.2 is the commit 97bc85d, built by one uninterrupted ``make
signoff`` and then ``make handoff`` in a fresh clone beside the locked
limits, with an empty build folder (``build`` linked to a new folder under
``/var/cache``). Both ran at 8 threads and 8 sign-off jobs
(``THREADS=8 SIGNOFF_CORES=8``), with ``SIGNOFF_RECORD=--record``, on the
15-core machine, placer seed 1 (the default). Nothing inside the run was
resumed or repaired by hand.

==================== ====================================================
Item                 Value
==================== ====================================================
Commit               97bc85d
Started              2026-12-25 17:57:53 UTC
make signoff ended   2026-12-25 19:50:26 UTC (exit 0, 6,753 s)
make handoff ended   2026-12-25 19:50:29 UTC (exit 0; every view was already up to date)
Command              ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=8``
==================== ====================================================

Two earlier clean builds of this work did not become the release. The first,
of bf9c469, was stopped by hand once its flat timing read -0.001 ns of hold
at the slow corner (run records, utilization for release 1.2: flat timing
and the top's hold margin); its partition had passed sign-off. The second,
of 4358ca0, was stopped after its first step to take in a corrected note in
the top's settings, which changes no figure.

Steps
-----

Every step of ``make signoff`` passed.

======================= =================================================
Step                    Result
======================= =================================================
lib                     library set, the withdrawn 1024x64 left out
test                    10 of 10 runs pass
test-lanes              LANES 7 and 4, 3 runs each, all pass
test-store              1,536 tones, 17 held at once (the depth), STORE PASS
test-reset              RESET PASS
xcheck                  BENCH PASS in the four-state simulator
final-part              partition routed, GDS written
check-layout-part       PASS (utilization 63.7%, 0 router markers, 4 chains)
scan-sim-part           PASS, 4 chains, 0 bits wrong
equivalence-part        both proofs pass (RTL to synthesis, synthesis to layout)
signoff-part            SIGNOFF PASS xtc_part, 29 checks
views-part              LEF with antenna figures checked against the layout, netlist, three timing views (one session a corner)
gds-top                 top routed, GDS merged with four partitions
check-layout-top        func and shift passed, die 6.999 mm2, top utilization 65.3%, 0 diodes
tm2-spacing-top         0 TopMetal2 pairs closer than 5.0 um
gds-rules-top           PASS
ir-top                  0.83% worst static drop (own script)
scan-sim-top            PASS, chains 16 to 20, 0 bits wrong
equivalence-top         both proofs pass
flat-timing             func slow setup +0.112 ns, hold +0.037 ns (slow) and +0.021 ns (fast); shift met
bench-netlist           workload and framing pass from start 1 and all ones
check-withdrawn         PASS, 201 files read, 15 required
signoff-top             SIGNOFF PASS xtc_top, 30 checks
handoff, check-handoff  both levels written; PASS: pins, timing at 3 corners a level (largest gap 7.3 ps), pin order
picture-top-routed      ``runs/xtc_top_routed.png`` written
======================= =================================================

Partition sign-off
------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  slack        42 of 42 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  lvs          10 of 10 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1354 s
   PASS  rtl          7 of 7 items passed, 1536 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The outline is release 1.1's, 1,473,780 um2 (1,192.32 x 1,236.06 um). The
routed cells are 413,718 um2, 63.66% of the 649,907 um2 of placement rows
(the layout check prints 63.7%). Setup +0.132 ns and hold +0.109 ns; 22.67
mW on the workload. Mutants caught 26 of 30 and 17 of 20 in control, the
same survivors as before, since the RTL is unchanged. Coverage 99.02% of
lines and 98.76% of branches. The rtl check rests 325 of its 9,082 compare
points on 20,000 random cycles; the project's equivalence step proves the
whole final netlist.

Top sign-off
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  bench        14 of 14 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        45 of 45 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  gatesim      20 of 20 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  lvs          10 of 10 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 3614 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The die-area goal passes at 6.9991e+06 um2 (2433.12 x 2876.58 um), 936 um2
inside 7.0 mm2. The top's routed cells are 604,720 um2, 65.3% of its spine,
with no antenna diode. Setup +0.130 ns and hold +0.124 ns; 120.1 mW on the
workload. Coverage 99.07% of lines and 98.31% of branches. The mutants
caught 29 of 30 and 18 of 20 in control, with release 1.1's survivors: the
announce compare of ``u_part3``, ``sequence_active`` never reset in
``u_part3`` (caught by ``make test-reset``, which sign-off's draw does not
run) and the early slot write of an admission that meets a result.

Outside sign-off, on the release's top GDS: the kit's GDS antenna deck,
made stricter so that a driver joined only by a higher metal does not
count, found nothing in its 31 categories (run by hand, 28 minutes; not
part of ``make signoff``).

Figures against release 1.1
---------------------------

``runs/signoff.csv`` was written by this run.

================================= ================= ================
Figure                            release-1.1       release-1.2
================================= ================= ================
Partition outline (um2)           1,473,780         1,473,780
Partition cell area (um2)         422,131           413,718
Partition utilization             64.95%            63.66%
Partition setup / hold (ns)       +0.085 / +0.120   +0.132 / +0.109
Partition power (mW)              23.14             22.67
Top die (mm2)                     6.999             6.999
Top cell area (um2)               604,810           604,720
Top utilization                   65.3%             65.3%
Top antenna diodes                1,970             0
Top setup / hold (ns)             +0.199 / +0.095   +0.130 / +0.124
Top power (mW)                    121.86            120.11
Flat timing setup / hold (ns)     +0.255 / +0.033   +0.112 / +0.021
Top static drop, own script       0.59%             0.83%
Top mutants, all / control        29 of 30 / 18     29 of 30 / 18
================================= ================= ================

Release 1.1's flat hold of +0.033 ns was read on the flow's nominal
extraction at the fast corner; on the scaled copy that flat timing now
reads, the same layouts give +0.059 ns.

Not checked
-----------

The run was not repeated, so its figures stand on one build; the same
settings in separate folders (the partition at 4 threads, run hst1, and the
top at 8 threads on the first release build's partition, run hm) gave the
same cell areas to the square micron. The record check wrote
rather than compared, as the run used ``--record``.
