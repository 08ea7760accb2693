part-place-1 and part-place-2: outline from the measured growth
================================================================

The full partition went from the synthesized netlist through floorplan,
macro column, pins, grid, scan swap, global placement, scan stitching and
repair to detailed placement in under a minute on 8 threads. Timing is read
at the slow corner with ideal clocks, 5% derates and 3% setup uncertainty,
and hold at the slow and fast corners.

The first run sized the outline with generous allowances for scan, repair
and hold padding, and the placed cells filled only 57.5% of the rows
against the 64% target. The growth it measured was 14.5 um2 a flop for the
scan twins, 7% for port buffers, tie cells and repair, and 1,830 um2 of hold
padding a macro. The second run sizes the outline from these, with 3% kept
for the clock tree and repair after routing.

================================ ============== ==============
Figure                           part-place-1   part-place-2
================================ ============== ==============
Die                              1387 x 1266 um 1361 x 1244 um
Row area                         960,761 um2    896,776 um2
Cell area                        552,528 um2    556,203 um2
Cells (macros not counted)       42,042         42,747
Utilization                      57.5%          62.0%
Setup WNS, slow                  +0.171 ns      +0.178 ns
Setup TNS, slow                  0              0
Hold WNS, fast                   +0.095 ns      +0.093 ns
Global placement overflow        0.099          0.100
================================ ============== ==============

The worst setup path in both runs is a macro read. The read data leaves the
macro 6.75 ns after the edge with derate, and a repair buffer brings it to
the read-data register in the channel:

.. code-block:: text

   u_store.u_bank0_low.u_sram/A_DOUT[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.750
   max_cap8254/X (sg13g2_buf_2)                                                7.012
   endpoint u_store.read_row[0][38]                                  slack    0.178

Hold repair put 692 delay cells (9,148 um2) mostly on the macros' data and
mask inputs, where the macro asks about 1 ns at the slow corner. The four
scan chains hold 701 or 702 flops each. The port buffers, and the tie cells
of the 700 or so tied-off BIST pins (785 tie cells in all), add 1,243
cells.

Not checked in these runs: the clock tree, routing and its congestion in
the channels (85% and 82% full), the static drop of the grid, and hold
with a real clock tree, which will move the padding.
