release-1.1: one clean build of both levels at 385bd0a
======================================================

Release 1.1 is the commit 385bd0a, built by one uninterrupted ``make
signoff`` and then ``make handoff`` in a fresh clone beside the locked
limits, with an empty build folder (``build`` linked to a new folder under
``/var/cache``). Both ran at 8 threads and 8 sign-off jobs
(``THREADS=8 SIGNOFF_CORES=8``), with ``SIGNOFF_RECORD=--record``, on the
15-core machine. Nothing inside the run was resumed or repaired by hand.

==================== ====================================================
Item                 Value
==================== ====================================================
Commit               385bd0ab6d3002896d04f4d4c077c26760eb2895
Started              2026-12-25 11:42:54 UTC
make signoff ended   2026-12-25 13:14:00 UTC (exit 0, 1 h 31 min)
make handoff ended   2026-12-25 13:14:04 UTC (exit 0; every view was already up to date)
Command              ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=8``
==================== ====================================================

Steps
-----

Every step of ``make signoff`` passed. The times are the ends of each step,
read from the files it wrote.

======================= ========= =================================================
Step                    Ended     Result
======================= ========= =================================================
lib                     11:42:55  library set, the withdrawn 1024x64 left out
test                    11:45:42  10 of 10 runs pass
test-lanes              11:51:19  LANES 7 and 4, 3 runs each, all pass
test-store              11:51:32  1,536 tones, 17 held at once (the depth), STORE PASS
xcheck                  11:51:33  BENCH PASS in the four-state simulator
final-part              11:53:37  partition routed, GDS written
check-layout-part       11:53:40  PASS (utilization 65.0%, 0 router markers)
scan-sim-part           11:54:16  PASS, 4 chains, 0 bits wrong
equivalence-part        11:54:36  both proofs pass (RTL to synthesis, synthesis to layout)
signoff-part            12:13:41  SIGNOFF PASS xtc_part, 29 checks
views-part              12:13:57  LEF, netlist, three timing views (one session a corner)
gds-top                 12:15:55  top routed, GDS merged with four partitions
check-layout-top        12:15:59  func and shift passed, die 6.999 mm2, top utilization 65.3%
tm2-spacing-top         12:15:59  0 TopMetal2 pairs closer than 5.0 um
gds-rules-top           12:16:19  PASS
ir-top                  12:16:22  0.59% worst static drop (own script)
scan-sim-top            12:18:17  PASS, chains 16 to 20, 0 bits wrong
equivalence-top         12:18:33  both proofs pass
flat-timing             12:19:01  func slow setup +0.255 ns, fast hold +0.033 ns
bench-netlist           12:23:12  workload and framing pass from start 1 and all ones
check-withdrawn         12:23:13  PASS, 201 files read, 15 required
signoff-top             13:12:58  SIGNOFF PASS xtc_top, 30 checks
handoff                 13:13:43  both levels written
check-handoff           13:13:53  PASS: pins, timing at 3 corners a level (largest gap 8.4 ps), pin order
picture-top-routed      13:13:59  ``runs/xtc_top_routed.png`` written
======================= ========= =================================================

The directed reset run (``make test-reset``) came after the release commit
and is not part of this run.

Partition sign-off
------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 357 s
   PASS  ir           2 of 2 items passed, 475 s
   PASS  lvs          10 of 10 items passed, 558 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  rtl          7 of 7 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The outline measures 1,473,780 um2 (1,192.32 x 1,236.06 um) against the
locked 1,515,000. Setup +0.085 ns and hold +0.120 ns; 23.14 mW on the
workload. Mutants caught 26 of 30 and 17 of 20 in control, the same as in
release 1.0, since the partition's RTL is unchanged. The rtl check proves
the next state of 2,206 of the 2,532 registers and found no difference in 64
random runs of 20,000 cycles; the project's equivalence step proves the
whole final netlist.

Top sign-off
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 170 s
   PASS  slack        45 of 45 items passed, 176 s
   PASS  bench        14 of 14 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  gatesim      20 of 20 items passed, 683 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  lvs          10 of 10 items passed, 1035 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 2969 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The die-area goal passes at 6.9991e+06 um2 (2433.12 x 2876.58 um), 936 um2
inside 7.0 mm2. Setup +0.199 ns and hold +0.095 ns; 121.9 mW on the
workload. Coverage 99.07% of lines and 98.31% of branches. The mutants
caught 29 of 30 (two more proved equivalent) and 18 of 20 in control. The
survivors are the announce compare of ``u_part3`` (as in release 1.0),
``sequence_active`` never reset in ``u_part3``, and the early slot write of
an admission that meets a result; the design review record gives the
reason for each. The whole top sign-off took 50 minutes, DRC 2,969 s of it.

Figures against release 1.0
---------------------------

``runs/signoff.csv`` was written by this run.

================================= ================= ================
Figure                            release-1.0       release-1.1
================================= ================= ================
Partition outline (um2)           1,514,988         1,473,780
Partition cell area (um2)         427,923           422,131
Partition setup / hold (ns)       +0.204 / +0.138   +0.085 / +0.120
Partition power (mW)              23.37             23.14
Top die (mm2)                     7.336             6.999
Top cell area (um2)               714,701           604,810
Top synthesized cells             20,881            15,943
Top setup / hold (ns)             +0.125 / +0.093   +0.199 / +0.095
Top power (mW)                    128.04            121.86
Flat timing setup / hold (ns)     +0.308 / +0.064   +0.255 / +0.033
Top static drop, own script       0.78%             0.59%
Top mutants, all / control        29 of 30 / 20     29 of 30 / 18
================================= ================= ================

Not checked
-----------

The run was not repeated, so its figures stand on one build; the candidate
layouts before it (run records, area recovery for release 1.1) gave the same
flow figures at 7 and 8 threads. The record check wrote rather than compared,
as the run used ``--record``.
