Top floorplan
=============

The top's own logic is a horizontal spine across the middle of the die. The
four partitions sit two below it and two above it, each with its pin edge
against the spine: ``u_part0`` and ``u_part1`` below in R0, whose pin edge
faces north, and ``u_part2`` and ``u_part3`` above as mirrored copies (MX).
Plain channels separate the two lower and the two upper partitions and carry
the bus, clock, reset and test wires from the die edges to the spine. Tones
enter at the west end of the spine and leave at its east end.

The sizes below come from the first real synthesis of the top and the
partition views written from ``build/xtc_part/3_3_detail_place.odb`` (run
``top-place-2`` in ``runs.csv``). ``flow/top_floorplan.tcl`` computes them
from the netlist and the partition's LEF each time it runs, and prints them
to its log and to ``reports/floorplan.txt``.

Cell area
---------

Synthesis with the partitions as black boxes gives 15,391 cells, 7,704 of
them flops. Without the 943 buffers and the four partitions, the top's own
logic is 14,444 cells. The growth to the placed layout was measured in run
``top-place-1``: the scan twins add 14.5 um2 a flop (sg13g2_sdfrbpq_1 is
3.84 um wider than sg13g2_dfrbpq_1), and port buffers, the scan enable and
reset trees and timing repair added 6.8% on top of that. We keep 10%, which
leaves about 3% for the clock tree of some 7,850 sinks at a fanout of 8.

=============================================== ==================
Item                                            Value
=============================================== ==================
Cell area after synthesis                       452,310 um2
Scan twins, 7,704 flops at 14.5 um2             +111,708 um2
Port buffers, trees, repair and clock tree      +10%
Expected final cell area                        620,420 um2
Free area at 66% top utilization                940,030 um2
=============================================== ==================

Outline
-------

The partition's abstract is 1360.80 x 1243.62 um. Two of them side by side
with the channel between make the core 2 x 1360.80 + 39.84 = 2761.44 um
wide. The spine spans that whole width, so it needs 940,030 / 2761.44 =
340.41 um, plus a 2.0 um row halo against each partition row, which rounds
up to 92 rows (347.76 um). The partitions start on row boundaries, so the
core is 2 x 1243.62 + 347.76 = 2835.00 um high. The die adds a margin of
21 sites (10.08 um) at the west and east and 3 rows (11.34 um) at the south
and north.

=============================================== ==================
Item                                            Value
=============================================== ==================
Core                                            2761.44 x 2835.00 um
Die                                             2781.60 x 2857.68 um
Die area                                        7.949 mm2
Aspect (height over width)                      1.027
Four partitions                                 6.769 mm2
Channels, 39.84 um wide                         2 x 39.84 x 1243.62 um
Free area (core less partitions and channels)   960,318 um2
=============================================== ==================

When the spine alone would make the die taller than 1.3 times its width,
the script widens the core by equal columns west and east of the partitions
and shortens the spine until the aspect is 1.3. With this partition no side
columns are needed.

The die misses the 7.0 mm2 goal by 0.95 mm2. The four partitions alone take
6.77 mm2, so even with the top's cells at 100% and no channels the die would
be about 7.5 mm2. At 66% top utilization and 40 um channels, the die reaches
7.0 mm2 when a partition is about 1.455 mm2 (for example 1262 x 1153 um at
its present shape), 14% less than now. The top has no lever left for this,
so the partition's size decides it.

Channels
--------

A channel is 83 sites (39.84 um) wide, under the 40 um limit. Its rows stay,
but a soft blockage over each keeps the global placer out, so only port
buffers and repair buffers stand there. The north channel brings 126 pins
(the AXI4-Lite bus, ``clk``, ``axi_clk``, ``rst_n`` and ``axi_rst_n``) down
1243.62 um to the spine, with 83 vertical tracks on each of Metal2 and
Metal4. The south channel brings the 44 test pins up.

Spine order and fences
----------------------

Along the spine the placer follows the data flow, which we only fence at
the ports. Measured as the mean x of each module's cells in run
``top-place-2``:

==================================== =========
Module                               Mean x
==================================== =========
``u_admission`` (input registers)    213 um
``g_alignment[0]``, ``[2]``          381 to 385 um
``u_registers``                      934 um
``g_alignment[1]``, ``[3]``          1252 to 1257 um
``u_bridge``, ``u_axi``              1291 to 1354 um
``u_merge``                          2053 um
``u_error``                          2530 um
==================================== =========

The north channel's centre is at x = 1391 um. Each partition's tone pins
lie in the western part of its pin edge, so the FIFOs and tone buses of
partitions 1 and 3 sit just west of the middle, next to those pins, and
the merge collects results from the eastern parts of all four pin edges.
Two inclusive fences hold the port registers, found as the registers that a
port reaches through buffers alone:

=========== ======= ================= ========================================
Fence       Flops   Strip             Ports
=========== ======= ================= ========================================
west_ports  194     core x + 0 to 80  ``tone_in_*``
east_ports  323     last 90 um        ``tone_out_*``, ``err_in_*``
=========== ======= ================= ========================================

Both strips span the spine's rows. With the 10.08 um die margin the farthest
east register stands 99.84 um from the east edge. Other cells may stand in
the fences, so the port buffers sit between the pins and the registers.

Pins
----

============ ====== ================= ========================================
Edge         Pins   Pitch             Ports
============ ====== ================= ========================================
west         194    1.44 um           ``tone_in_valid``, ``tone_in_sos``,
                                      ``tone_in_data``
east         323    0.96 um           ``err_in_*``, then ``tone_out_*``
north        126    0.48 um, pairs    ``s_axil_aw*``, ``w*``, ``b*``, clocks
                                      and resets, ``s_axil_ar*``, ``r*``
south        44     0.48 um, pairs    ``scan_in``, ``test_mode``,
                                      ``scan_en``, ``scan_out``
============ ====== ================= ========================================

West and east pins are centred on the spine and alternate between Metal3
and Metal5. North and south pins stand in pairs, one on Metal2 and one on
Metal4 on each track, so the 126 north pins fit in 30.24 um of the channel's
mouth.

Power grid
----------

============ ========= ========= ==============================================
Layer        Width     Pitch     Where
============ ========= ========= ==============================================
Metal1       0.44 um   3.78 um   rails of every row
TopMetal1    3.0 um    60.0 um   spine and channels, one pair in each channel
TopMetal2    10.0 um   60.0 um   whole die, with the top's supply pins
============ ========= ========= ==============================================

The rails join TopMetal1 through via stacks, and TopMetal1 joins TopMetal2.
The partitions bring their supply pins up on TopMetal1, and a macro grid
puts TopVia2 arrays wherever a TopMetal2 strap of the same net crosses one.
TopMetal1 pairs stand half a pitch apart, offset so that the channel's pair
sits 15 um either side of its centre.

The TopMetal2 straps are wider than 5 um, so the kit asks for 5 um to any
line beside them over more than 50 um. VDD and VSS straps alternate every
30 um, which leaves 20 um between them. ``make tm2-spacing-top`` measures
every TopMetal2 shape of the grid and found no violation (95 shapes).

The static drop of the top's grid under the top's own cells is 0.38% on VDD
and 0.22% on VSS at the slow corner (``make ir-top``), against the top's
share of 1.0%. That run uses the default activity (33.5 mW) and the
analyzer's default sources on TopMetal2. It leaves out the partitions'
currents, since their timing views carry no power, and those currents
cross the top's grid only on TopMetal2 between the sources and the vias.
