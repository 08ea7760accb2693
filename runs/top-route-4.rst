top-route-4: the top on tone slots at LANES = 3, and the die area
==================================================================

The top was rebuilt on the partition of part-route-4 (LANES = 3, channels of
18 rows) and on the RTL with seven tone slots per partition. These runs are
the measured steps of the area plan. Each went from synthesis to a routed
layout in a scratch build on 8 threads. Sign-off was not run on them; the
release run records its own figures.

Steps and figures
-----------------

=============================== ============ ========== ============ =========
Step                            Top cells at Die        Top          Setup WNS
                                synthesis               utilization  slow (flow)
=============================== ============ ========== ============ =========
top-route-3 (LANES 7, old       452,207 um2  7.854 mm2  69.2%        +0.650 ns
merge, 24-row channels)
LANES 3, seven slots, tone bus  530,264 um2  7.392 mm2  -- (global   --
from the slots                                          route over)
Shared write bus below 7 lanes  475,661 um2  7.289 mm2  69.3%        -0.137 ns
One-hot tone bus select per     488,554 um2  7.401 mm2  61.4%        +0.014 ns
port, north margin of 3 rows,
growth allowance 0.28
Growth allowance 0.20, 16 rows  488,554 um2  7.336 mm2  65.8%        +0.118 ns
at each channel mouth, setup
repair with 0.1 ns in hand
=============================== ============ ========== ============ =========

The last row is the outline that the release run builds (2462.88 x 2978.64
um, aspect 1.209). Its routed layout had no router violations and hold
+0.099 ns at the fast corner.

The partition went from 1229.28 x 1349.46 um (part-route-3) to 1207.20 x
1254.96 um (part-route-4), which takes 0.575 mm2 off the four. The top's
seven slots per partition hold the same 5,376 flops as the alignment FIFOs
and the merge held at 7 lanes, but each slot flop first needed a choice
between the admitted sample and the partition's result. Below 7 lanes one
write bus per partition serves all seven slots instead, which took 57,000
um2 off the top's synthesis (runs/area-units.rst), and taking the top's copy
of the tone off the tone bus took another 39,000 um2.

Tone bus setup
--------------

With a single 3-bit select, the bus to ``u_part2`` missed by 0.137 ns. The
select register's clock arrives 3.42 ns into the cycle (the top's tree is
balanced to the partitions' inner latency), and its fanout to 192
multiplexers took 1.5 ns of inverters before the multiplexer and 1.2 ns of
wire to the partition:

.. code-block:: text

   u_merge.bus_select[7]$_DFFE_PP0P_/CLK      3.424
   rebuffer17422/Y (sg13g2_inv_1)             5.353
   _15846_/Y (sg13g2_nand4_1)                 5.788
   u_part2/tone_data[121] (xtc_part)          7.140
   slack                                     -0.137

The select is now one-hot in a copy for each port's 24 bits (212 flops more
in all), and the same path meets timing in the next run.

Global route
------------

The first routes on the new RTL overflowed in the spine (806 to 1,116 gcell
edges at placement densities of 0.60 to 0.72), among the slots' clock-gated
nets and the multiplexers. The shared write bus brought that to 42 edges,
one track over each, east of the north channel. The top's global route now
keeps no reserve on Metal3 and Metal5, and those layouts detail-route with
no violations. A die margin of 4 um at the north edge left 14 edges over at
the north channel's mouth, where the AXI and clock pins fan in, so the
north and south margins are three rows (``TOP_MARGIN_Y``) and the west and
east ones 4 um.

Utilization
-----------

The top is sized for its growth from the scan netlist to the routed layout
(``TOP_REPAIR_GROWTH``). That growth follows the room the placer is given
and the timing it has to repair: it was 28% on the run that missed setup,
sized for 21% (69.3%), and 19.5% to 22.5% on the runs that met it (61.4%
when sized for 28%). Sized for 20% the top came out at 65.8%.

North channel
-------------

At 12 rows of cells at each end of a channel, the global route of the runs
sized for 20% to 25% overflowed by one or two tracks on 3 to 8 gcell edges
at the north channel's mouth, where the 126 AXI, clock and reset wires meet
their port buffers and repeaters. With 16 rows there, the repeaters spread
over a longer stretch, the channel's middle carries 130 nets on 166 tracks
(it carried 184 before), and the route has no overflow.

The die
-------

The die stays above 7 mm2. The size budget in the specification gives the
reason. At the partition's height (1,254.96 um, fixed by its macro column
and band) and width (1,207.20 um, fixed by its row area at 64%), a 7 mm2 die
leaves a spine of 317 um with 507,300 um2 of the top's final cells at 66%,
and the 5,904 flops of the tone slots and release line alone take 289,000
um2 at synthesis, about 410,000 um2 as scan flops with their clock tree.
Cutting the slots below 28, or sharing them between partitions, was ruled
out in the review of the area plan (A2).

Not done
--------

No whole sign-off was run on these layouts. The flow's figures above come
from the final stage's own timing on scaled extraction.
