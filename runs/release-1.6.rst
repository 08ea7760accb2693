release-1.6: four port rules in new base layers
===============================================

The release run of 1.6 is one uninterrupted ``make signoff`` and then
``make handoff``, in a fresh clone beside the locked limits, with an empty
build folder (``build`` linked to a new folder under ``/var/cache``), at 6
layout threads, 4 jobs a sign-off run and 6 steps at once (``THREADS=6
SIGNOFF_CORES=4``), with ``SIGNOFF_RECORD=--record``, on the 15-core
machine, placer seed 1. ``make signoff`` runs the locked bench and the
directed runs, rebuilds both levels with their spares, signs off the base
layers of both levels, and runs the project's layout, scan, equivalence,
flat-timing, hold-gap and power steps. The release has no metal revision.

Release 1.6 is the commit 4c49908.

==================== ====================================================
Item                 Value
==================== ====================================================
Commit               4c49908
Started              2026-12-27 04:40:23 UTC
Ended                2026-12-27 06:59:32 UTC (make signoff exit 2), make handoff exit 0
Command              ``make signoff THREADS=6 SIGNOFF_CORES=4 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=6``
==================== ====================================================

An earlier start at 7cf3bf1 (04:36) was stopped after four minutes by hand,
when the top's mutant check on the lead build caught only 23 of 30 with the
locked bench alone. The directed benches were added to sign-off's coverage
and mutant checks (4c49908) and the run was started again from a new clone.

Result
------

The partition's sign-off passed whole, and the top's failed the mutant
check alone. Every layout, function, scan, equivalence and hand-off step
passed. Flat timing, the hold gaps and the power tables need the top's run
to pass, so ``make signoff`` did not run them and ended with exit 2.

.. code-block:: text

   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 4567 s
           fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF FAIL xtc_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
   === failed: signoff-top flat-timing hold-gaps power-units-release

After the run, ``make flat-timing`` and ``make power-units-release`` were run
by hand in the same clone on its sign-off outputs, both with exit 0. The
hold gaps were not run.

.. code-block:: text

   func   slow  setup WNS    0.150 ns  TNS      0.000 ns
   func   slow  hold  WNS    0.345 ns  TNS      0.000 ns
   func   fast  hold  WNS    0.115 ns  TNS      0.000 ns
   shift  slow  setup WNS   11.034 ns  TNS      0.000 ns

============================== ================ ================ ================ ================
Figure                         partition 1.5    partition 1.6    top 1.5          top 1.6
============================== ================ ================ ================ ================
sign-off                       PASS (29)        PASS (29)        PASS (30)        FAIL, mutants
setup, slow (ns)               +0.163           +0.126           +0.142           +0.150
hold, fast (ns)                +0.089           +0.118           +0.149           +0.149
power (mW)                     18.48            19.07            98.68 (block)    101.05 (block)
utilization, routed            63.27%           61.64%           65.10%           65.20%
coverage, lines and branches   99.0%, 96.4%     99.1%, 96.7%     99.1%, 95.2%     98.6%, 94.7%
mutants, all and control       27, 15           26, 17           27, 17           24, 16
IR drop                        0.038%           0.045%           0.104%           0.091%
============================== ================ ================ ================ ================

The top's mutant survivors are listed with their reasons in
``signoff/pending``. The locked bench alone caught 23 of 30 on the lead
build, and the directed benches, added to sign-off's coverage and mutant
checks as extra benches, brought it to 24. Two more directed cases came
after the run (d0cdb97): beats sampled while their group's capture is
written (case D of ``make test-sync-symbols``) and a write to partition 2
behind its windows (``make test-write-wait``). The second catches partition
2's ``write_waiting`` stuck at 0, and the top's check on the lead build then
caught 25 of 30. Case D fails on the same change of the fresh bits made in
every partition, but sign-off's mutant of that term in partition 2 alone
passes it, and we did not find why.

What changed
------------

- Error beats (fd97967, 84a25d4, de6156d): the sync start reaches each
  partition beside the error bus, tones admitted before it are marked
  superseded, fresh bits clear at the sync start, and the unpaired flag
  behind ``CAPTURE_REPLACE`` lives in each group's fourth capture row.
  Before: 24 of 96 beats stale in the interface's case; after: 96.
- Writes behind windows (429d8d7): the window timer runs across windows of
  one group while an access of the group waits, and at 2,048 cycles the
  access is held. A write in the 3-lane one-tone stream was answered after
  11,802 cycles and now after at most 2,050.
- ``MU`` (80b3d57) is taken when an update starts or resumes.
- AXI reset (16409d1): ``rst_n`` reaches a synchronizer on ``axi_clk``, and
  the slave raises no ready once it is low.
- Layout checks (e1556c6, 43cd011, 8a9909b): ceilings of 64.0% and 66.0% on
  the routed layout, placement bars of 62.5% and 63.5%.
- Top layout (181e0f3): the spine keeps whole rows within the 7 mm2 die,
  and a second round of repair after routing where the second route
  misses.
- The release builds no metal revision and runs no module proofs against
  release 1.4 (611bc10); both belong to release 1.5's base layers.

Steps
-----

==================== ======== ======== ======= ====
Step                 Started  Ended    Seconds Exit
==================== ======== ======== ======= ====
lib                  04:40:23                  
final-part           04:40:24 04:42:25 121     0
test                 04:40:24 04:44:03 219     0
check-layout-part    04:42:25 04:42:28 3       0
signoff-part         04:42:25 05:38:58 3393    0
views-part           04:42:28 04:42:40 12      0
gds-top              04:42:40 04:47:20 280     0
test-lanes           04:44:03 04:48:27 264     0
scan-sim-part        04:47:20 04:48:00 40      0
equivalence-part     04:48:00 04:48:23 23      0
check-layout-top     04:48:23 04:48:27 4       0
test-store           04:48:27 04:48:44 17      0
tm2-spacing-top      04:48:27 04:48:28 1       0
gds-rules-top        04:48:28 04:48:59 31      0
test-reset           04:48:44 04:48:59 15      0
ir-top               04:48:59 04:49:01 2       0
test-symbols         04:48:59 04:49:16 17      0
scan-sim-top         04:49:01 04:54:52 351     0
test-counters        04:49:16 04:49:32 16      0
test-sync-symbols    04:49:32 04:50:37 65      0
test-mu-change       04:50:37 04:53:13 156     0
test-write-wait      04:53:24 04:55:03 99      0
equivalence-top      04:54:52 04:55:04 12      0
test-reset-handshake 04:55:03 04:55:29 26      0
bench-netlist        04:55:04 05:04:41 577     0
test-mutants         04:55:29 04:56:13 44      0
xcheck               04:56:13 04:56:14 1       0
check-withdrawn      05:04:42 05:04:59 17      0
check-eco-refusal    05:04:59 05:05:14 15      0
spare-list           05:05:14 05:05:19 5       0
handoff              05:05:19 05:06:01 42      0
check-handoff        05:06:01 05:06:10 9       0
picture-top-routed   05:06:10 05:06:24 14      0
signoff-top          05:38:58 06:59:32 4834    2
==================== ======== ======== ======= ====

Partition utilization on the way
--------------------------------

The release's base layers came after eight partition layouts and three top
layouts of the changes as they were made, all at placer seed 1. Small RTL
changes moved the partition's routed utilization by more than a point, and
most of the spread comes from the repairs on the global routes. The table
gives each layout's placed and routed utilization, the points that the flow
added after placement and the flow's final setup slack at the slow corner.

================================================ ======= ====== ====== ===== ========
Partition layout                                 threads placed routed added setup ns
================================================ ======= ====== ====== ===== ========
release 1.5's RTL (d8e2fd9), rebuilt             6       60.76  63.27  2.51  -
PSTATUS bit 5 in the RTL (573fac3)               4, 6    60.63  63.98  3.35  +0.111
rules of items 1 and 2 (429d8d7)                 6       64.29  66.14  1.85  +0.106
those with the error data unregistered           4       63.47  64.72  1.25  +0.102
the same                                         6       61.44  63.61  2.17  +0.119
all four rules and the queue (84a25d4)           6       61.62  64.91  3.29  -0.078
unpaired flags in the capture memory (de6156d)   6       59.27  61.64  2.37  +0.100
================================================ ======= ====== ====== ===== ========

The 128 unpaired bits that the sync-start rule needs put the partition over
its 64.0% ceiling, and the first two area steps (the error data written
straight into the queue entry that takes it, which drops a 128-bit boundary
register, and fresh bits set and cleared only as the rule needs) were not
enough against that spread. Keeping the unpaired flag in the unused fourth
capture row of each group took 128 flops out and left 2.4 points in hand.
The placement bars of the layout checks come from the smallest growth in
this table (62.5% for the partition) and from three top layouts: 61.67 to
64.12% with the partition of 573fac3 at 101 rows, 61.44 to 65.42% at de6156d
and 61.24 to 63.63% at de6156d without the AXI change, both at 102 rows
(2.39 to 3.98 points added, 63.5% for the top). The release's top went from
61.80% placed to 65.20% routed.

The top's floorplan sized its spine from the synthesized area and asked for
102 rows, which made the die 7.008 mm2. The spine now keeps whole rows
within the 7 mm2 limit (101 rows, 6.999 mm2, as the specification budgets),
and at 101 rows the second detailed route left the top at -0.028 ns. A
second round of repair and routing, which runs only after such a miss, took
it to +0.103 ns in the flow.
