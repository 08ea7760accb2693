Partition floorplan
===================

The partition is drawn in its lower orientation, with the pin edge to the
north. The main logic is a band along the pin edge, the five SRAM macros form
one column against the west edge below it, and the rest of the logic fills
the column east of the macros. The upper partitions of the top are the same
layout mirrored about the x axis.

The sizes below come from the first synthesis of the full partition (LANES =
7) and its placement, run ``part-place-2`` in ``runs.csv``. They follow the
netlist, since ``flow/floorplan.tcl`` computes the outline from the
synthesized cell area each time it runs. Once the outline is locked,
``DIE_WIDTH`` and ``DIE_HEIGHT`` hold it fixed.

Outline
-------

We size the core so that the standard cells of the final layout fill 64% of
the rows, which is the core less the macros and their halos. The growth from
synthesis to the final layout is taken from the first placement, with a few
percent kept for the clock tree and for repair after routing.

=============================================== ==================
Item                                            Value
=============================================== ==================
Cell area after synthesis                       466,647 um2
Flops                                           2,807
Scan twins, 14.5 um2 a flop                     +40,702 um2
Port buffers, tie cells, repair, clock tree     +10%
Hold padding, 2,000 um2 a macro                 +10,000 um2
Expected final cell area                        568,084 um2
Row area at 64%                                 887,631 um2
Macro column with halos, less channel rows      783,176 um2
Core at an aspect ratio (width over height) 1.1 1356.00 x 1236.06 um
Die, with margins of 5 sites and one row        1360.80 x 1243.62 um
=============================================== ==================

The core height is rounded up to whole rows (327 rows of 3.78 um) and the
width to whole sites (0.48 um). The first placement, sized with the earlier
allowances of 16.3 um2 a flop, 15% and 4,200 um2 a macro, came out at 57.5%,
so the allowances were set to the measured growth.

Macro column
------------

Each macro is 784.48 x 191.34 um with all its signal pins on the bottom edge
in R0, so a macro with its pins facing up is placed MX. From the south edge
up the column is built as follows.

================================ =========== ============= =============
Instance                         Orientation Pins face     Lower edge y
================================ =========== ============= =============
``u_store.u_bank1_high.u_sram``  MX          channel 2     3.78 um
channel 2                                                  195.12 um
``u_store.u_bank0_high.u_sram``  R0          channel 2     242.14 um
``u_store.u_bank1_low.u_sram``   MX          channel 1     435.48 um
channel 1                                                  626.82 um
``u_store.u_bank0_low.u_sram``   R0          channel 1     673.06 um
``u_capture.u_sram``             MX          band          866.40 um
================================ =========== ============= =============

The macros are found by their master and by the instance names in
``MACRO_COLUMN``, so a renamed wrapper only needs that list changed.

The column is 5 x 191.34 + 2 x 49.58 + 2 x 2.0 + 4.0 = 1063.86 um high.
A channel is 10 rows (37.8 um) between two pin halos of 4.0 um, and the
placement adds up to one row more to bring the rows onto the row grid. Two
macros that meet back to back keep 2.0 um apart with no rows between them.
East of the column the halo is 8.0 um.

Channels
--------

Each channel faces the pin edges of one low and one high half, so it holds
the read-data registers of both banks for the same 64 bits, their select
muxes, the address and data drivers and the hold padding of both macros.
Counted per channel, that is 128 read-data scan flops (8,130 um2), 64 select
muxes (1,160 um2) and the hold padding of two macros (3,660 um2 at the first
placement), about 13,000 um2. Each macro edge has 206 functional pins and
140 tied-off BIST pins, whose tie cells sit in the channel too. Ten rows
give 29,650 um2 of row area, and the 784 um of channel length offer about
1,630 vertical tracks on each of Metal2 and Metal4.

In the placement, the placer filled channel 1 with 25,316 um2 and channel 2
with 24,239 um2 (85% and 82%), because it also drew the bank-side store
logic there. If routing congests in the channels, ``CHANNEL_ROWS`` is the
first setting to raise.

Band and east column
--------------------

With the column fixed, the band along the north edge is 172.2 um high and
the east column 563.5 um wide. The placer puts the registers that the pins
feed in the band, next to their pins, and the rest of the logic, the lanes
and the LMS engine among it, in the east column.

Pins
----

All 475 signal pins sit on the north edge, where the top's spine runs, at a
pitch of 2.40 um. Neighbouring pins alternate between Metal2 and Metal4, and
four empty pitches separate the groups. From west to east:

========== ====== ====================================================
Group      Pins   Ports
========== ====== ====================================================
control    12     ``rst_n``, ``scan_en``, ``scan_in``, ``mu``,
                  ``clear_start``, ``clear_busy``
tone       206    ``tone_start``, ``tone_group``, ``tone_position``,
                  ``tone_tag``, ``tone_vector``, ``tone_capture``,
                  ``tone_data``
clock      1      ``clk``, at x = 630.0 um of 1360.8 um
error      136    ``err_valid``, ``err_group``, ``err_data``
register   86     ``reg_*``
result     34     ``res_*``, ``scan_out``
========== ====== ====================================================

Power grid
----------

The cells' Metal1 rails join TopMetal1 straps through via stacks, since
Metal1 and Metal5 both run east to west in this kit. Metal5 straps cross
the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join
the same TopMetal1 straps, which carry the partition's supply pins.

========== ========= ========= ======================================
Layer      Width     Pitch     Where
========== ========= ========= ======================================
Metal1     0.44 um   3.78 um   rails of every row
Metal5     1.6 um    45.36 um  over the cells (12 rows)
Metal5     1.6 um    20.0 um   over each macro
TopMetal1  3.0 um    60.0 um   whole partition, with the supply pins
========== ========= ========= ======================================

The static drop of this grid has not been analyzed yet. The partition's
share is 2% of the supply.
