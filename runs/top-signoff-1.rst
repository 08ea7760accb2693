top-signoff-1: first whole sign-off of the rebuilt top
=====================================================

The top of ``top-route-3`` was signed off whole (``signoff run
signoff/xtc_top.toml -j 6 --out build/signoff/top-whole``) once the
partition had passed its own whole run on the same ``final.gds`` that the
top merges. Sign-off then takes ``xtc_part`` as a black box:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1076 s
           note: black boxes, not checked inside: xtc_part (passed in /var/cache/xtc-build/signoff/xtc_part/report.json)

The earlier whole run of ``top-route-2`` had failed rtl (232 registers),
electrical (23 pins), slack (the partition views' minimum period) and LVS
(no proof that the partition was clean), and its DRC had found 20,480
off-grid Metal1 pins inside the partitions' SRAMs.

============ ==================== ==========================================
Check        top-route-2          top-route-3
============ ==================== ==========================================
rtl          232 registers differ pass (stages of ``release_valid`` retimed)
electrical   23 pins over         pass
slack        min period -0.516 ns pass, but for a pending row that no longer
                                  has a failure under it
lvs          error                pass, partition as a black box
structure    4 unread inputs      pass, byte offsets listed
============ ==================== ==========================================

Every other check that had finished when this record was written passed:
lock, design, size, structure, antenna, placement, grid, crossings, macros,
parasitics, equiv, electrical, corners, bench, exceptions, constrained,
clocks, sdc, rtl, gatesim, routing, coverage, power (37.7 mW), ir and
mutants. The off-grid Metal1 pins are gone: the back-end deck found
nothing.

The extra deck found 23 minimum-area markers (M3.d 3, M4.d 20), all 2.8 to
3.5 um inside the partitions' pin edges, in mirrored pairs between the
lower and upper partitions. In the merged top GDS the same Metal4 pieces
are 0.1449 um2, over the 0.144 um2 limit, and the Metal3 ones 0.162 and
0.537 um2:

.. code-block:: text

   50 413.94 1357.6 area um2 0.1449 (413.835,1357.295;414.045,1358.005)
   30 1095.36 1360.1 area um2 0.1619 (1095.215,1359.86;1095.505,1360.485)

They lie inside the black box, whose own run passed DRC on the same GDS,
so the markers most likely come from the shapes that sign-off keeps of a black box
near its edge, which leave a few rectangles of a wire behind. The deck's
latch-up group had not ended when this record was written.

The slack check fails only on the pending row
``xtc_top:slack:setup/func/slow_1p08V_125C``, under which nothing fails,
since functional setup at the slow corner is +0.764 ns. That row must go.
