part-place-4: macro channels cut to their routing demand, at LANES = 3
======================================================================

The partition was synthesized at LANES = 3 (318,385 um2 of cells, 2,535
flops, against 466,647 um2 at 7 lanes) and taken to a routed layout three
times with shorter macro channels. The question was how many rows a channel
needs once it holds only the cells that serve its two macros.

Cause
-----

In part-route-3 each channel had 10 rows of cells and 14 rows kept free for
wires, 24 rows in all. The placer filled the channel's cell rows with logic
of every kind, so 823 and 935 nets crossed the east mouths of the two
channels (counted on part-route-3 from the cells inside each channel and the
pins outside it), against about 260 that the macros themselves need: 64 write
data bits shared by the two macros, 2 x 22 mask nets, 2 x 9 address bits,
enables, and 128 read-data bits from the registers at the pins.

Fix
---

Global placement now sees each channel as a blockage, so no logic is drawn
into it. The blockage is removed right after, and the read-data registers
are put against their pins as before. The tie cells of the macros' test pins
and the hold padding of their inputs land in the channel when they are made.

Figures
-------

The outline follows the netlist, with a band of at least 120 um.

=================================== ========== ========== ==========
Figure                              10 + 8     10 + 4     10 + 6
=================================== ========== ========== ==========
Channel rows (cells + routing)      18         14         16
Macro column height                 1124.34 um 1094.10 um 1109.22 um
Core                                1171.20 x  1180.80 x  1176.00 x
                                    1247.40 um 1217.16 um 1232.28 um
Global route                        no         overflow   no
                                    overflow   at both    overflow
                                               mouths
Routed, router violations           0          --         0
Setup WNS slow (flow)               +0.049 ns  --         +0.064 ns
Hold WNS fast (flow)                +0.137 ns  --         +0.148 ns
Final cell area                     423,612    --         427,745 um2
Utilization                         66.9%      --         67.5%
=================================== ========== ========== ==========

At 14 rows the mouths overflowed by four to five tracks a gcell on Metal3
and Metal5, from the macro nets and the hold padding near the mouth. At 16
rows the global route had no overflow and the layout routed clean, so the
channel is 10 rows of cells and 6 rows for wires (``CHANNEL_ROUTING_ROWS``),
30 um less than before for each channel.

The final cell area came out 6.8% over the floorplan's estimate (400,657
um2), so the utilization is 67.5% against the 64% target. The timing-driven
global placement alone added 41,686 um2 (11.9%) in buffers and sizes for
the limits of slew, load and fanout. ``REPAIR_GROWTH`` goes from 0.10 to
0.17, which sizes the rows for the measured growth.

The runs were made in a scratch build with ``SYNTH_DEFINES=XTC_LANES=3``,
``CHANNEL_ROUTING_ROWS`` 8, 4 and 6 and ``MIN_BAND_HEIGHT`` 120 on make's
command line. Sign-off was not run on them.

Read registers behind buffers (part-route-4)
--------------------------------------------

The first routed partition on the committed settings (16 channel rows)
missed setup by 0.052 ns on a read of ``u_store.u_bank1_low`` into
``u_store.read_row[1][48]``. The register stood 250 um from its pin, behind
two ``max_cap`` buffers (0.51 ns), and only 96 of the 320 read registers
had been put against their pins. With the channels closed, the placer's own
repair of slew and load buffers the long nets from the macro outputs to
registers placed outside the channel, and the move after placement finds a
buffer instead of a register on the net.

The macro output nets are now held untouched while the placer runs, and all
316 registers that the outputs drive directly go to their pins (the other
four outputs drive logic). With every read register in the channel its
clock, scan and output wires crowd the mouth, and 16 rows overflowed the
global route again, so the channel has 8 rows for wires (18 in all).

============================= =========== ===========
Figure                        16 rows     18 rows
============================= =========== ===========
Read registers at their pins  96          316
Global route                  no overflow no overflow
                              (96 moved)  (316 moved)
Setup WNS slow (flow)         -0.052 ns   +0.104 ns
Hold WNS fast (flow)          +0.148 ns   +0.138 ns
Router violations             0           0
Die                           1212.48 x   1207.20 x
                              1239.84 um  1254.96 um
Utilization                   63.3%       63.2%
============================= =========== ===========

These two runs were made on the RTL of 82496f9 (LANES = 3) with the
committed flow, the second with ``CHANNEL_ROUTING_ROWS`` 8. Sign-off was
not run on them.
