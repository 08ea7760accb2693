release-1.0: one clean build of both levels at fea8d7a
======================================================

Release 1.0 is the commit fea8d7a, built by one uninterrupted ``make
signoff`` and then ``make handoff`` in a fresh clone with an empty build
folder (``build`` linked to a new folder under ``/var/cache``). Both ran at 8
threads and 8 sign-off jobs (``THREADS=8 SIGNOFF_CORES=8``), with
``SIGNOFF_RECORD=--record``, on the 15-core machine. Nothing inside the run
was resumed or repaired by hand.

==================== ====================================================
Item                 Value
==================== ====================================================
Commit               fea8d7aa7d3a9b1e6152cbbd1c81fa7056f84588
Started              2026-12-25 05:22:49 UTC
make signoff ended   2026-12-25 07:10:06 UTC (exit 0, 1 h 47 min)
make handoff ended   2026-12-25 07:10:11 UTC (exit 0; every view was already up to date)
Command              ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=8``
==================== ====================================================

Steps
-----

Every step of ``make signoff`` passed. The times are the ends of each step,
read from the files it wrote.

======================= ========= =================================================
Step                    Ended     Result
======================= ========= =================================================
lib                     05:22:51  27 SRAM shapes, the withdrawn 1024x64 left out
test                    05:26:00  10 of 10 runs pass, ``rewind`` among them
test-lanes              05:31:21  LANES 7 and 4, 3 runs each, all pass
xcheck                  05:31:21  BENCH PASS in the four-state simulator
final-part              05:33:56  partition routed, GDS written
check-layout-part       05:33:59  PASS (utilization 63.6%, 0 router markers)
scan-sim-part           05:34:30  PASS, 4 chains of 633 to 634 flops, 0 bits wrong
equivalence-part        05:34:51  both proofs pass (RTL to synthesis, synthesis to layout)
signoff-part            05:59:38  SIGNOFF PASS xtc_part, 29 checks
views-part              06:00:07  LEF, netlist, three timing views (one session a corner)
gds-top                 06:03:36  top routed, GDS merged with four partitions
check-layout-top        06:03:43  func and shift passed, the die area excused by its pending row
tm2-spacing-top         06:03:44  0 TopMetal2 pairs closer than 5.0 um
gds-rules-top           06:04:16  PASS
ir-top                  06:04:19  0.78% worst static drop (own script)
scan-sim-top            06:07:01  PASS, chains 16 to 20, 0 bits wrong
equivalence-top         06:07:07  both proofs pass
flat-timing             06:07:28  func slow setup +0.308 ns, fast hold +0.064 ns
bench-netlist           06:11:51  workload and framing pass from start 1 and all ones
check-withdrawn         06:11:52  PASS, 201 files read, 15 required
signoff-top             07:08:45  SIGNOFF OPEN xtc_top, 29 checks pass, the die-area goal open
handoff                 07:09:47  both levels written
check-handoff           07:09:57  PASS: pins, timing at 3 corners a level (largest gap 9.1 ps), pin order
picture-top-routed      07:10:06  ``runs/xtc_top_routed.png`` written
======================= ========= =================================================

Partition sign-off
------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  lvs          10 of 10 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1382 s
   PASS  rtl          7 of 7 items passed, 1486 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check now compares the project's copy of the locked limits, and the
goals check holds the partition's outline to the locked 1,515,000 um2. The
die measures 1,514,988 um2 (1,207.20 x 1,254.96 um). Mutants caught 26 of 30
and 17 of 20 in control, with the seven survivors listed in the design
review record. The rtl check notes that 325 of its 9,082 compare points rest
on 20,000 random cycles rather than a proof. The project's own equivalence
step proves the whole final netlist against the RTL.

Top sign-off
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 211 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        45 of 45 items passed, 243 s
   PASS  gatesim      20 of 20 items passed, 660 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  lvs          10 of 10 items passed, 1221 s
   PASS  mutants      2 of 2 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 3398 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.336e+06 (at most 7e+06) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The die-area goal is the one open item, listed in ``signoff/pending`` with
its cause (the tone slots held in flops) and the attempts made. The top's
mutants caught 29 of 30 and all 20 in control. The LMS rewind compare of
``u_part1`` (number 101 in the draw), which survived top-signoff-3, is
caught by the new ``rewind`` run. The one survivor left is the announce
compare of ``u_part3``, listed with its reason in the design review record.
The top's whole sign-off took 57 minutes, and DRC alone 3,398 s of it.

Figures against the README before this release
----------------------------------------------

The README before this release took its figures from part-signoff-4 (the
build at ddf0459) and top-signoff-3 (that build, continued from the top's
detailed route at 15b2715).

================================= ================= ================
Figure                            README before     release-1.0
================================= ================= ================
Partition setup / hold (ns)       +0.204 / +0.138   +0.204 / +0.138
Partition power (mW)              23.37             23.37
Partition cell area (um2)         427,923           427,923
Partition die (um2)               1,514,988         1,514,988
Top setup / hold (ns)             +0.125 / +0.093   +0.125 / +0.093
Top power (mW)                    128.04            128.04
Top cell area (um2)               714,701           714,701
Top die (mm2)                     7.336             7.336
Top mutants, control              19 of 20          20 of 20
Flat timing setup / hold (ns)     +0.308 / +0.064   +0.308 / +0.064
Top utilization (own check)       65.3%             65.3%
Top IR drop (own script)          0.78%             0.78%
Withdrawn-macro check, files      231               201
================================= ================= ================

Differences
-----------

Every sign-off figure of both levels equals the earlier record. With
``--record`` the run wrote ``runs/signoff.csv`` again, and the file came out
unchanged, so the layouts of both levels were rebuilt exactly. The top of
top-signoff-3 had been continued from its detailed route at 15b2715, and the
clean build at fea8d7a runs the same stages from the start, so the two
match. The routed picture drawn by the run is byte for byte the committed
one.

Three figures differ. The top's control mutants rose from 19 to 20 of 20,
because the ``rewind`` run catches the rewind mutant of ``u_part1``. The
withdrawn-macro check read 201 files against 231. It reads every netlist,
DEF and GDS below the build folder, and in the continued build it ran after
the top's sign-off had written its own 30 such files; here it ran before.
The simulation time that sign-off records (``rtl_simulation_s``) moved by
about a second.

The ``rewind`` run was not in the earlier sign-off runs. Here both bench
configurations list all ten runs, ``slots`` among them, which the earlier
release's sign-off bench had missed.

``make handoff`` found every view up to date from ``make signoff`` and
rebuilt nothing. ``make pin-order-doc``, run in the release clone after the
run, left ``doc/pin_order.csv`` unchanged, as the hand-off's pin-order check
had found.

Two lines of the run's output said less than they should. The project's
layout check of the top passed with the die area excused by its row in
``signoff/pending``, but printed no line for it; it now prints an OPEN line
with the figure, and with the row removed it fails, as seen on a scratch
build at 10f465f. The run's closing line read "every level built and signed
off", which overstates the top's verdict, since the make step passes an OPEN
sign-off. It now says that every step passed and that the verdicts stand
above it. Neither change touches the layout or a check's result.
