release-1.3: the base layers with spares and the first metal revision at 33ce2f1
================================================================================

Release 1.3 is the commit 33ce2f1, built by one uninterrupted ``make
signoff`` and then ``make handoff`` in a fresh clone beside the locked
limits, with an empty build folder (``build`` linked to a new folder under
``/var/cache``). Both ran at 8 threads and 8 sign-off jobs
(``THREADS=8 SIGNOFF_CORES=8``), with ``SIGNOFF_RECORD=--record``, on the
15-core machine, placer seed 1 (the default). ``make signoff`` built both
levels with spare cells, signed off the base layers, showed the ECO stage
refusing a bad change at each level, made the first metal revision
(``eco/id_rev2``), signed it off whole and timed it flat. Nothing inside
the run was resumed or repaired by hand. A first start of the same commit
was stopped by hand after 16 seconds, in its first bench build, to start it
again detached from the shell; its build folder was emptied.

==================== ====================================================
Item                 Value
==================== ====================================================
Commit               33ce2f1
Started              2026-12-25 23:49:08 UTC
make signoff ended   2026-12-26 02:59:03 UTC (exit 0, 11,395 s)
make handoff ended   2026-12-26 02:59:09 UTC (exit 0; every view was already up to date)
Command              ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=8``
==================== ====================================================

While it ran, sign-off also ran on a copy of the same layouts in the lead
build folder (partition whole, the top and the metal revision with
``--only``), and the landing check ran from 01:57 at lowered priority, so
the run's times are longer than on an idle machine.

Steps
-----

Every step of ``make signoff`` passed.

========================== =================================================
Step                       Result
========================== =================================================
lib                        library set, the withdrawn 1024x64 left out
test                       10 of 10 runs pass
test-lanes                 LANES 7 and 4, 3 runs each, all pass
test-store                 STORE PASS
test-reset                 RESET PASS
xcheck                     BENCH PASS in the four-state simulator
final-part                 partition routed with 10 spare clusters and 2 spare flops, GDS written
check-layout-part          PASS (utilization 63.5%, 0 router markers, 4 chains)
scan-sim-part              PASS, 4 chains of 635, 634, 634 and 634 flops, 0 bits wrong
equivalence-part           both proofs pass (RTL to synthesis, synthesis to layout)
signoff-part               SIGNOFF PASS xtc_part, 29 checks
views-part                 LEF with antenna figures checked against the layout, netlist, three timing views (one session a corner)
gds-top                    top routed with 16 spare clusters and 4 spare flops, GDS merged with four partitions
check-layout-top           func and shift passed, die 6.999 mm2, top utilization 65.2%, 0 diodes
tm2-spacing-top            0 TopMetal2 pairs closer than 5.0 um
gds-rules-top              PASS
ir-top                     0.78% worst static drop (own script)
scan-sim-top               PASS, chains 16 to 20, 0 bits wrong
equivalence-top            both proofs pass
flat-timing                base: func slow setup +0.112 ns, hold +0.212 ns (slow) and +0.074 ns (fast); shift met
bench-netlist              workload and framing pass from start 1 and all ones
check-withdrawn            PASS, 201 files read, 15 required
signoff-top                SIGNOFF PASS xtc_top, 30 checks
check-eco-refusal          PASS: the partition's change that creates a cell and the top's change that moves a flop were both refused
eco-top-id_rev2            14 nets and 6 instances touched, 0 router violations, 0 unrouted nets
signoff-eco-top-id_rev2    SIGNOFF PASS xtc_top_id_rev2, 31 checks, frozen among them
flat-timing-eco-id_rev2    func slow setup +0.147 ns, hold +0.219 ns (slow) and +0.077 ns (fast); shift met
spare-list                 ``doc/spares.csv``: partition 10 clusters and 2 flops, top 16 and 4, four top spares used by id_rev2
handoff, check-handoff     both levels written, the top from the metal revision; PASS: pins, timing at 3 corners a level (largest gap 8.4 ps), pin order
picture-top-routed         ``runs/xtc_top_routed.png`` written from the metal revision
========================== =================================================

The refusals, as the stage printed them:

.. code-block:: text

   eco: refused: instance eco_buffer was created
   check-eco-refusal: PASS, refused-part was refused
   eco: refused: instance u_registers.bus_rdata\[0\]$_DFFE_PP0P_ moved from 2100000 1564920 to 2100480 1564920
   check-eco-refusal: PASS, refused-top was refused

The metal revision took four spares of the two clusters nearest to the read
data flops:

.. code-block:: text

   eco: spare spare_14_nor2_1 for u_registers.bus_rdata[0]$_DFFE_PP0P_, 149.0 um away
   eco: spare spare_14_aoi21 for u_registers.bus_rdata[0]$_DFFE_PP0P_, 168.5 um away
   eco: spare spare_15_nand2_1 for u_registers.bus_rdata[1]$_DFFE_PP0P_, 187.2 um away
   eco: spare spare_14_nand2_0 for u_registers.bus_rdata[1]$_DFFE_PP0P_, 194.5 um away
   eco: 14 nets and 6 instances touched, 0 router violations, 0 unrouted nets

The partition's ECO stage ran only on the refused change: no partition
change is called for in this release.

Partition sign-off
------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  slack        42 of 42 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  lvs          10 of 10 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  rtl          7 of 7 items passed, 1733 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top sign-off, base layers
-------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 179 s
   PASS  electrical   19 of 19 items passed, 261 s
   PASS  slack        45 of 45 items passed, 271 s
   PASS  gatesim      20 of 20 items passed, 772 s
   PASS  lvs          10 of 10 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 4250 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

First metal revision's sign-off
-------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 187 s
   PASS  bench        14 of 14 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 297 s
   PASS  slack        45 of 45 items passed, 305 s
   PASS  rtl          6 of 6 items passed, 374 s
   PASS  gatesim      20 of 20 items passed, 598 s
   PASS  frozen       5 of 5 items passed, 602 s
   PASS  lvs          10 of 10 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 3638 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xtc_top_id_rev2: 31 passed; not applicable: rebuilt, faults, record

The frozen check compared the revision's DEF with the release's final DEF:
0 changes in the base layers, the ports, the pins, the pin order and the
outline, and 0 cells added, removed, resized or moved. It counts 16 nets
rerouted, where the change named 14. The equiv and rtl checks compared the
revision with the patched RTL and its synthesis, and the bench and gatesim
ran the patched bench, which expects 0x58544302. The lock check has two
items here, not three: its item on included limits is judged only for a
configuration named after a locked limits file, and this one includes
``xtc_top.limits.toml`` under its own name.

Figures
-------

==================================== ============== ============== ==============
figure                               partition      top, base      top, revision
==================================== ============== ============== ==============
routed cells (um2)                   412,749        603,832        603,832
utilization                          63.51%         65.24%         65.24%
setup slack, slow corner (ns)        +0.083         +0.148         +0.148
hold slack, fast corner (ns)         +0.076         +0.147         +0.146
power (mW)                           22.7           120.3          120.3
static IR drop (sign-off)            0.058%         0.136%         0.136%
coverage, lines / branches           99.0 / 98.8%   99.1 / 98.3%   99.1 / 98.3%
mutants caught, all / control        26/30, 17/20   29/30, 18/20   29/30, 18/20
==================================== ============== ============== ==============

Against release 1.2, the partition's sign-off setup slack came down from
+0.132 to +0.083 ns and its hold from +0.109 to +0.076 ns, with the same
margins in the flow; the spares changed the placement from the stitch on.
Flat hold at the fast corner rose from +0.021 to +0.074 ns. The base's flat
timing ran before the top's sign-off and so read the top's own extraction;
the metal revision's ran after its sign-off and read sign-off's parasitics.
The setup slacks (+0.112 and +0.147 ns) are therefore not a comparison of
the two layouts.

Not run
-------

``make hold-gaps`` was not run on these layouts. The stricter GDS antenna
deck (the kit's antenna deck made stricter so that a driver joined only by
a higher metal does not count) ran by hand on the released
top's GDS, the metal revision's with the four partitions merged, copied out
of the run's build folder: nothing found in its 31 categories, in 1,715 s. It is not part of ``make
signoff``.
