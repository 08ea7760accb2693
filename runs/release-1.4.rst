release-1.4: the second metal revision, a partition change through both levels, at 0add67e
==========================================================================================

Release 1.4 is the commit 0add67e, built by one uninterrupted ``make
signoff`` and then ``make handoff`` in a fresh clone beside the locked
limits, with an empty build folder (``build`` linked to a new folder under
``/var/cache``), at 6 layout threads, 4 jobs a sign-off run and 6 steps at
once (``THREADS=6 SIGNOFF_CORES=4``, ``RELEASE_JOBS`` at its default of 6),
with ``SIGNOFF_RECORD=--record``, on the 15-core machine, placer seed 1.
``make signoff`` rebuilt both levels with their spares, signed off the base
layers, showed the ECO stage refusing a bad change at each level, built the
first metal revision (``eco/id_rev2``, top only) and the second
(``eco/id_rev3``, both levels, following the first) from the clean
checkout, signed off all five configurations whole, timed the three layouts
flat on sign-off's parasitics, and measured the hold gaps on the released
layouts. Nothing inside the run was resumed or repaired by hand.

==================== ====================================================
Item                 Value
==================== ====================================================
Commit               0add67e
Started              2026-12-26 07:41:52 UTC
make signoff ended   2026-12-26 09:27:32 UTC (exit 0, 6,340 s)
make handoff ended   2026-12-26 09:27:36 UTC (exit 0; every view was already up to date)
Command              ``make signoff THREADS=6 SIGNOFF_CORES=4 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=6``
==================== ====================================================

While it ran, the landing check ran from a clean clone of 175aded at
lowered priority (08:11 to 08:37), and the stricter antenna deck ran by hand
on the released top's GDS, so the steps' times are longer than on an idle
machine.

The second metal revision
-------------------------

``PSTATUS`` bit 5 (error beats dropped) is ``spare_flop_1`` of the
partition, and the top's ``ID`` reads 0x58544303 (specification, section
Metal-only changes; interface description, Partition window). The
partition's script took the nearest spare flop and one cluster next to
the read data flop, and the buf_4 of the cluster halfway between them for
the flop's output. The flop's reset moved from its tie to the reset leaf
nearest to it.

.. code-block:: text

   eco: reset leaf net5761, a sink 458.1 um from spare_flop_1
   eco: spare spare_8_nand2_0 for reg_rdata[5]$_DFFE_PN0P_, 25.9 um away
   eco: spare spare_8_nor2_0 for reg_rdata[5]$_DFFE_PN0P_, 29.7 um away
   eco: spare spare_3_buf4 for spare_3_buf4, 0.0 um away
   eco: spare spare_8_nand2_1 for reg_rdata[5]$_DFFE_PN0P_, 27.8 um away
   eco: spare spare_8_oai21 for reg_rdata[5]$_DFFE_PN0P_, 37.1 um away
   eco: spare spare_8_buf4 for reg_rdata[5]$_DFFE_PN0P_, 38.3 um away
   eco: spare spare_8_aoi21 for reg_rdata[5]$_DFFE_PN0P_, 34.7 um away
   eco: spare spare_8_inv for reg_rdata[5]$_DFFE_PN0P_, 24.2 um away
   eco: 22 nets and 10 instances touched, 0 router violations, 0 unrouted nets
   eco: netlist of 16 nets and 10 instances touched written to build/eco/id_rev3/xtc_part/eco_synth.v

The top's script started from the first revision's routed database, gave
bit 0's read data flop its released D net back and returned the AOI21 that
had cleared the bit to its ties:

.. code-block:: text

   eco: net eco_id_data0 left without pins, removed
   eco: 6 nets and 2 instances touched, 0 router violations, 0 unrouted nets

The partition variant's abstract came out equal to the base's (no port's
net gained a gate), so the top's database, which holds the base abstract,
was used as it stands; the stage stops when the two differ.

A first trial of the partition's sign-off on the same change, with the
fresh synthesis of the patched RTL as the synthesized netlist, failed
equiv: five product bits of ``u_datapath.product_k1[0]`` were left
undecided, since that synthesis maps the multipliers differently from the
release's. The stage's netlist mode now runs the change's script on the
release's synthesized netlist, and that netlist (``eco_synth.v``) is the
configuration's synthesized netlist; equiv then passed (139 s in this run). The
project's own equivalence step proves the layout against the fresh
synthesis of the patched RTL, and sign-off's rtl check against the
patched RTL.

Steps
-----

Every step of ``make signoff`` passed. The times are the step's start and
end as the run printed them.

============================ ======== ======== ======= =======
Step                         Started  Ended    Seconds Exit   
============================ ======== ======== ======= =======
lib                          07:41:53                         
test                         07:41:53 07:45:13 200     0      
final-part                   07:41:53 07:44:18 145     0      
check-layout-part            07:44:18 07:44:21 3       0      
signoff-part                 07:44:18 08:22:06 2268    0      
views-part                   07:44:21 07:44:31 10      0      
eco-part-id_rev3             07:44:31 07:44:59 28      0      
gds-top                      07:44:59 07:49:08 249     0      
signoff-eco-part-id_rev3     07:44:59 08:18:02 1983    0      
test-lanes                   07:45:13 07:48:48 215     0      
test-store                   07:48:48 07:49:06 18      0      
test-reset                   07:49:06 07:49:25 19      0      
eco-top-id_rev2              07:49:08 07:49:38 30      0      
xcheck                       07:49:25 07:49:25 0       0      
eco-top-id_rev3              07:49:38 07:50:05 27      0      
scan-sim-part                07:50:05 07:50:37 32      0      
equivalence-part             07:50:37 07:50:58 21      0      
check-layout-top             07:50:58 07:51:01 3       0      
tm2-spacing-top              07:51:01 07:51:02 1       0      
gds-rules-top                07:51:02 07:51:27 25      0      
ir-top                       07:51:27 07:51:29 2       0      
scan-sim-top                 07:51:29 07:54:38 189     0      
equivalence-top              07:54:38 07:54:46 8       0      
bench-netlist                07:54:46 07:59:17 271     0      
check-withdrawn              07:59:17 07:59:34 17      0      
check-eco-refusal            07:59:34 07:59:38 4       0      
scan-sim-eco-top-id_rev2     07:59:38 08:03:07 209     0      
equivalence-eco-top-id_rev2  08:03:07 08:03:13 6       0      
bench-netlist-eco-id_rev2    08:03:13 08:07:53 280     0      
scan-sim-eco-part-id_rev3    08:07:53 08:08:22 29      0      
equivalence-eco-part-id_rev3 08:08:22 08:08:42 20      0      
scan-sim-eco-top-id_rev3     08:08:42 08:12:27 225     0      
equivalence-eco-top-id_rev3  08:12:27 08:12:36 9       0      
bench-netlist-eco-id_rev3    08:12:36 08:21:02 506     0      
signoff-eco-top-id_rev3      08:18:02 09:20:51 3769    0      
spare-list                   08:21:02 08:21:10 8       0      
handoff                      08:21:10 08:21:37 27      0      
check-handoff                08:21:37 08:21:42 5       0      
picture-top-routed           08:21:42 08:21:46 4       0      
signoff-top                  08:22:06 09:21:39 3573    0      
signoff-eco-top-id_rev2      08:22:06 09:26:39 3873    0      
flat-timing-eco-id_rev3      09:20:51 09:21:00 9       0      
flat-timing                  09:21:39 09:21:48 9       0      
flat-timing-eco-id_rev2      09:26:39 09:26:49 10      0      
hold-gaps                    09:26:49 09:27:32 43      0      
============================ ======== ======== ======= =======

The layout lane took 40 minutes (07:41 to 08:21), with the function lane
beside it until 07:49. The two partition runs began at 07:44 and 07:45,
each top run as soon as the partition that it holds had passed, and the
three top runs (60 to 65 minutes each, most of it DRC) overlapped from
08:22 to 09:26. Flat timing of each layout and the hold gaps came last.


The refusals, as the stage printed them:

.. code-block:: text

   eco: refused: instance eco_buffer was created
   check-eco-refusal: PASS, refused-part was refused
   eco: refused: instance u_registers.bus_rdata\[0\]$_DFFE_PP0P_ moved from 2100000 1564920 to 2100480 1564920
   check-eco-refusal: PASS, refused-top was refused

Sign-off
--------

Main figures, from each run's report (mutants caught of 30 in all and of
20 in control):

====================== ========== ========== ========== ========== ==========
Figure                 partition  partition  top        top        top
                       base       id_rev3    base       id_rev2    id_rev3
====================== ========== ========== ========== ========== ==========
checks passed          29         30         30         31         31
setup slack (ns)       +0.083     +0.083     +0.148     +0.148     +0.148
hold slack (ns)        +0.076     +0.076     +0.147     +0.146     +0.146
cell area (um2)        412,749    412,749    603,832    603,832    603,832
cells added / moved    .          0 / 0      .          0 / 0      0 / 0
nets rerouted          .          25         .          16         13
lines / branches (%)   99.0/98.8  99.0/98.8  99.1/98.3  99.1/98.3  99.1/98.3
mutants caught         26 / 17    26 / 17    29 / 18    29 / 18    29 / 18
bench cycles           24,035     24,103     24,035     24,035     24,103
====================== ========== ========== ========== ========== ==========

The frozen checks compare each revision with the level's final DEF of the
base build (5 of 5 items, 0 changes to base layers, ports, pins, pin order
and outline). The top's check of levels found the partition's base run for
the base and the first revision, and the variant's run for the second
(``build/signoff/xtc_part_id_rev3/report.json says PASS``), which is the
case of E2. The partition revision's lock check has 2 items, as the first
revision's had: the item on included limits is judged only for a
configuration named after a locked limits file.

Partition, base layers
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  slack        42 of 42 items passed, 860 s
   PASS  lvs          10 of 10 items passed, 887 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 1924 s
   PASS  rtl          7 of 7 items passed, 2262 s
   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Partition, second metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  frozen       5 of 5 items passed, 227 s
   PASS  slack        42 of 42 items passed, 416 s
   PASS  lvs          10 of 10 items passed, 725 s
   PASS  drc          3 of 3 items passed, 1583 s
   PASS  rtl          7 of 7 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 1976 s
   SIGNOFF PASS xtc_part_id_rev3: 30 passed; not applicable: rebuilt, levels, faults, record

Top, base layers
~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 241 s
   PASS  rtl          6 of 6 items passed, 551 s
   PASS  equiv        6 of 6 items passed, 918 s
   PASS  slack        45 of 45 items passed, 1076 s
   PASS  lvs          10 of 10 items passed, 1512 s
   PASS  mutants      2 of 2 items passed, 3519 s
   PASS  drc          3 of 3 items passed, 3568 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Top, first metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  frozen       5 of 5 items passed, 609 s
   PASS  rtl          6 of 6 items passed, 960 s
   PASS  slack        45 of 45 items passed, 1129 s
   PASS  lvs          10 of 10 items passed, 1366 s
   PASS  mutants      2 of 2 items passed, 3455 s
   PASS  drc          3 of 3 items passed, 3866 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xtc_top_id_rev2: 31 passed; not applicable: rebuilt, faults, record

Top, second metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  frozen       5 of 5 items passed, 566 s
   PASS  rtl          6 of 6 items passed, 922 s
   PASS  slack        45 of 45 items passed, 1134 s
   PASS  lvs          10 of 10 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 3495 s
   PASS  drc          3 of 3 items passed, 3763 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xtc_top_id_rev3: 31 passed; not applicable: rebuilt, faults, record


Flat timing
-----------

Every flat timing run read both levels' netlists and parasitics from their
sign-off runs (specification, Partition boundary), so the three layouts
compare. In release 1.3 the base read the flow's own extraction.

============== ====================== ====================== ======================
Layout         func slow setup        func slow hold         func fast hold
============== ====================== ====================== ======================
base           +0.165 ns (crossing)   +0.219 ns (top)        +0.077 ns (top)
id_rev2        +0.147 ns (top)        +0.219 ns (top)        +0.077 ns (top)
id_rev3        +0.149 ns (top)        +0.219 ns (top)        +0.077 ns (top)
============== ====================== ====================== ======================

Shift met on all three (setup above +11 ns, hold +0.219 / +0.077 ns). The
revisions' worst top path runs from ``u_bridge.bus_address[2]``, whose net
gained the first revision's NOR2 input, to ``u_registers.counter[28]``:
+0.147 ns after id_rev2 and +0.149 ns after id_rev3, against +0.175 ns for
the base's worst top path. Each run printed where it read its levels, for
the second revision:

.. code-block:: text

   flat_timing: partition from sign-off, build/signoff/xtc_part_id_rev3/layout/final.v, build/signoff/xtc_part_id_rev3/parasitics/slow_1p08V_125C.spef
   flat_timing: top from sign-off, build/signoff/xtc_top_id_rev3/layout/final.v, build/signoff/xtc_top_id_rev3/parasitics/slow_1p08V_125C.spef

The base read 0.053 ns more setup slack here (+0.165 ns) than in release
1.3 (+0.112 ns on the flow's own extraction); release 1.3's +0.147 ns of
the first revision was already on sign-off's parasitics and is repeated.


Hold gaps
---------

``make hold-gaps`` ran on the released layouts, the second revision at
both levels.

================================ ============= ============= ==========================
Gap, largest (fast corner)       func          shift         margin in the flow
================================ ============= ============= ==========================
partition flow - sign-off        +0.014 ns     +0.014 ns     ROUTE_HOLD_MARGIN 0.04 ns
partition sign-off - flat        +0.013 ns     +0.013 ns     (same)
partition flow - flat            +0.015 ns     +0.015 ns     (same)
top flow - flat                  +0.071 ns     +0.071 ns     TOP_ROUTE_HOLD_MARGIN 0.12 ns
================================ ============= ============= ==========================

At the slow corner the largest partition gap is +0.045 ns, on an SRAM
data input with +0.547 ns of slack, and the top's +0.249 ns is on input
port paths with at least +0.35 ns flat. Flat hold is +0.077 ns (fast) and
+0.219 ns (slow), with the partition's worst at +0.103 ns flat. The gaps
stay within both margins, twice the partition's largest fast gap (0.030)
under 0.04 and the top's plus its 0.02 (0.091) under 0.12, so the margins
stay as they are. ``HOLD_SLACK_MARGIN`` (before routing) is not measured by
this target.


Spares
------

``make spare-list`` wrote ``doc/spares.csv`` with ``used_by`` and
``released_by`` for each revision:

.. code-block:: text

   spare_list: xtc_part: gate clusters 10, flops 2, area 1299.11 um2, reach 303.8 um (input5070 to cluster 4), 2878 logic cells beyond 200 um, in use after the last revision 9, released by a revision 0
   spare_list: xtc_top: gate clusters 16, flops 4, area 2133.73 um2, reach 1353.2 um (input7988 to cluster 4), 161 logic cells beyond 200 um, in use after the last revision 3, released by a revision 1

The partition's nine are ``spare_flop_1``, ``spare_3_buf4`` and seven
gates of cluster 8 (id_rev3). At the top, ``spare_14_aoi21`` was used by
id_rev2 and released by id_rev3, and the other three gates of id_rev2 stay
in use.

Hand-off
--------

Both levels were handed off from the second revision, the partition's LEF,
Liberty, netlist and SPEF from the variant:

.. code-block:: text

   check_views: PASS, xtc_part: 477 signal pins in 30 ports (16 buses) and 2 supply pins agree in the netlists, the LEF and 3 Liberty views
   check_views: PASS, xtc_part slow: 476 ports, largest gap setup 3.2 ps (tone_data[12]), hold 2.0 ps (reg_rdata[29]), tolerance 10 ps
   check_views: PASS, xtc_top: 687 signal pins in 33 ports (12 buses) and 2 supply pins agree in the netlists, the LEF and 3 Liberty views
   check_views: PASS, xtc_top slow: 683 ports, largest gap setup 8.4 ps (scan_out[2]), hold 2.5 ps (scan_out[2]), tolerance 10 ps
   check-pin-order: PASS, doc/pin_order.csv equals the routed top's pin order

The picture ``runs/xtc_top_routed.png`` was drawn from the second
revision's top.

Review findings
---------------

The three findings on the plan of this revision (design review record) are
covered in this run:

- E1: the patched bench's registers run (a drop between two polls of
  ``PSTATUS``, a drop in the cycle of the clearing write, a clear of the
  other counter, ``CLEAR`` and ``rst_n``) and errors run passed at RTL in
  the bench check of both revision configurations (13 of 13 and 14 of 14
  items), and on the revision's routed netlists of both levels from two
  starts (``make bench-netlist-eco-id_rev3``: workload, framing, registers
  and errors, 4 of 4 from start 1 and from all ones).
- E2: the second revision's top sign-off took the variant's views and GDS
  from its own ``[[macro]]`` entry, and its check of levels read the
  variant's run; its flat timing read the variant's netlist and
  parasitics and its netlist bench the variant's netlist, as the lines
  above show.
- E3: the second revision was built from the clean checkout on the first
  (``eco-top-id_rev3`` after ``eco-top-id_rev2``, both revisions' patches
  applied in order to the copies), and its top started from the first
  revision's routed database.

By hand, and not run
--------------------

The stricter copy of the kit's GDS antenna deck ran by hand on the
released top's GDS (``build/eco/id_rev3/xtc_top/final.gds``, partitions
merged) in 1,591 s and found nothing. Sign-off's ``--record`` wrote the
figures of every configuration to ``runs/signoff.csv`` rather than
comparing them.
