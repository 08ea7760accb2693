top-place-1 and top-place-2: the top placed with the partition's views
======================================================================

The top went from its synthesized netlist through floorplan, pins, grid,
scan swap and fences, global placement, scan stitching and repair to
detailed placement in about 25 seconds on 8 threads. The partitions are the
abstract LEF and the slow, typical and fast timing views that
``make views-part`` writes from ``build/xtc_part/3_3_detail_place.odb``, so
their clocks are ideal and their wires estimated from placement. Timing is
read at the slow corner with ideal clocks, 5% derates and 3% setup
uncertainty, and hold at the slow and fast corners.

Outline
-------

Run ``top-place-1`` sized the free area with the allowances first taken for
the partition, 16.3 um2 a flop for scan and 15% for repair and tree. The
placed cells then filled 58.9% of the core less partitions and channels.
The measured growth was 14.5 um2 a flop and 6.8%, so ``top-place-2`` uses
14.5 um2 and 10%, which keeps about 3% for the clock tree. The spine went
from 370.44 to 347.76 um and the die from 8.012 to 7.949 mm2.

==================================== ============== ==============
Figure                               top-place-1    top-place-2
==================================== ============== ==============
Die                                  2781.6 x       2781.6 x
                                     2880.36 um     2857.68 um
Die area                             8.012 mm2      7.949 mm2
Top utilization                      58.9%          62.8%
Cells (buffers)                      20,626 (5,240) 20,741 (5,231)
clk WNS, functional                  +0.149 ns      +0.371 ns
axi_clk WNS, functional              +3.364 ns      +3.325 ns
Hold WNS, fast corner                +0.107 ns      +0.105 ns
Global placement overflow            0.0955         0.0992
==================================== ============== ==============

The die stays over the 7.0 mm2 goal, because the four partitions take
6.77 mm2 of it (see ``floorplan_top.rst``).

Functional slack and the scan enable
------------------------------------

The ``wns_ns`` column of ``runs.csv`` reads -0.611 ns for ``top-place-2``.
That is the flow's view, which leaves ``scan_en`` free so that shift paths
get hold repair. Every failing end in it is a partition's ``scan_en`` pin:

.. code-block:: text

   u_part2/scan_en (xtc_part)              4.67    5.17   -0.50 (VIOLATED)
   u_part0/scan_en (xtc_part)              4.68    5.14   -0.46 (VIOLATED)
   u_part3/scan_en (xtc_part)              4.69    4.92   -0.23 (VIOLATED)
   u_part1/scan_en (xtc_part)              4.73    4.86   -0.14 (VIOLATED)

The port's input delay is 4.0 ns and the partition's view asks for the
enable about 3.1 ns before the clock, which leaves under 1 ns for a tree
across the die. Functional mode holds ``scan_en`` low and shift mode runs at
40 ns, so neither mode of sign-off times this path at 8 ns. The top's
figures (``reports/3_3_detail_place.top.metrics``) therefore hold
``scan_en`` low, as functional sign-off does. A ``set_false_path -setup
-from [get_ports scan_en]`` where the flow frees the enable would keep
repair from spending effort on these paths.

The worst functional path of ``top-place-2`` is in the admission logic,
from ``u_admission.beat_valid`` to ``u_admission.upcoming_sync``, 27 cells
deep (the symbol index count and its compare with ``SYNC_PHASE``):

.. code-block:: text

   u_admission.upcoming_sync$_DFF_PP1_/D (sg13g2_sdfrbpq_1)    7.34    6.97    0.37 (MET)
   u_part2/scan_in[3] (xtc_part)           6.38    5.92    0.45 (MET)
   u_part2/scan_in[2] (xtc_part)           6.43    5.86    0.57 (MET)

It meets at placement, but setup usually reads worse at global route than
here, so it is the first path to watch.

Scan
----

``reports/scan_chains.txt`` lists the chains. Chains 16 to 19 hold 1,900 or
1,901 clk flops each and chain 20 the 103 axi_clk flops; no chain ends on a
synchronizer's first stage. The scan enable reaches its 7,853 pins (flops,
clock gates and the four partitions) through 1,433 buffers at a fanout of 8
at most.

Not checked
-----------

The clock tree, routing, extraction and the sign-off checks have not run on
the top. The partition views come from a placed partition, so the top's
timing against the partitions will move once they come from the routed
one. The drop analysis leaves out the partitions' currents.
