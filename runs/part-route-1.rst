part-route-1: clock tree, routing and stream of the partition
=============================================================

The partition went from the synthesized netlist (RTL at 914a79c) to a
routed layout, final.gds and its views in about three minutes on 8 threads.
The stages after placement are the clock tree (4_1_cts), global route with
repair and antenna repair (5_1_grt), detailed route with one round of repair
on extracted wires (5_2_drt), and the final database (6_final).

Channel mouths
--------------

The first global route of the placed partition overflowed on 3,600 gcell
edges, most of them horizontal, at the east mouths of the two macro
channels. Every wire between a channel's two macros and the logic leaves by
that mouth on Metal3 and Metal5, and 235 nets met 220 tracks there. Raising
``CHANNEL_ROWS`` to 20 made it worse (458 nets), because the placer filled
the wider channel with more logic. We now keep each channel's 10 rows of
cells in two halves of 5 rows at the macros' pin edges, and leave 14 rows in
the middle without cells (``CHANNEL_ROUTING_ROWS``). The band keeps its
170 um (``MIN_BAND_HEIGHT``), and the layer adjustments drop to 0.35, 0.1,
0.05 and 0.05 on Metal2 to Metal5.

================================= ============== ==============
Figure                            before         part-route-1
================================= ============== ==============
Die                               1361 x 1244 um 1220 x 1349 um
Gcell edges over the reserve      3,609          103
Gcell edges short of tracks       yes            0
Channel 1 mouth, Metal3 / Metal5  112% / 102%    89% / 87%
Channel 2 mouth, Metal3 / Metal5  106% / 95%     63% / 66%
================================= ============== ==============

The edges over the reserve lie at the macros' east corners, where the
channel wires turn north or south, and all have free tracks. The router
refuses a route with an edge short of tracks, so the stage would stop there.

The Metal5 straps used to end 0.23 um from the via stacks of the rails
below them, which gave 569 spacing markers between VDD and VSS. They now
sit midway between two rails (``PDN_M5_OFFSET`` 9.45).

Timing
------

A whole sign-off of the first routed layout read setup at the slow corner
as -0.56 ns where the flow read -0.15 ns. Sign-off times the slow corner
with the extraction's capacitance times 1.12 and the fast one times 0.88,
so the routed stages now read scaled copies of the SPEF at those corners,
and repair once on them after the first detailed route. The tree's skew
limit went from 150 to 80 ps.

====================== ========= ========= =========
Slack (ns)             slow      typical   fast
====================== ========= ========= =========
Setup WNS              -0.047    +1.618    +2.383
Setup TNS              -0.058    0         0
Hold WNS               +0.407    +0.237    +0.140
Sign-off setup WNS     -0.265
Sign-off hold WNS      +0.099
====================== ========= ========= =========

The worst path is a read of the capture macro into ``capture_row``. The
macro's clock arrives 0.17 ns after the register's, since the tree builder
gives each macro a leaf buffer of its own:

.. code-block:: text

   u_capture.u_sram/A_CLK                     1.709
   u_capture.u_sram/A_DOUT[7]                 8.552
   capture_row[7]$_DFF_P_/D                   8.945
   capture_row[7]$_DFF_P_/CLK                 9.540
   slack                                     -0.047

Hanging the macros' clock pins one stage higher in the tree removed this
path, but the layout that followed missed by 0.35 ns on the multiplier
paths of ``u_datapath``. Results move by about 0.3 ns from one such change
to the next, so we kept the layout above.

Figures
-------

========================== ===================
Cells (no fill)            36,333
Cell area                  493,642 um2
Utilization (of the rows)  64.4%
Clock tree                 68 ps skew, latency 1.46 to 1.53 ns
Wire length                2,217,205 um
Vias                       277,991
Router markers             0
Antenna faults             0
========================== ===================

Checks: ``make check-layout-part`` fails only on the setup slack, the scan
shift passes all four chains (663, 663, 663 and 664 flops), and the equivalence check
proves the final netlist equal to the RTL with ``scan_en`` at 0 in 12
minutes on 4 threads.

Not checked or still open: sign-off's setup slack (-0.265 ns) and one macro
output 0.03 fF over its 64 fF limit (``u_store.u_bank1_low.u_sram/A_DOUT[50]``);
metal density fill; the views for the top were written from final.odb but
not yet read by the top, whose floorplan still has the old outline.
