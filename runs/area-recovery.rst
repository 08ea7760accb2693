Area recovery for release 1.1
=============================

Release 1.0 left the top open on its outline alone, 7.336 mm2 against 7.0.
The die is about four partition outlines, plus the top's placed cells over
its utilization, plus 0.18 mm2 of channels and margins, so 0.336 mm2 had to
come out of the first two terms with the behaviour frozen. The runs below
were each a full build of both levels from the netlists, at a fixed thread
count, in a build folder of their own. Every stage of the flow is
deterministic: the last candidate gave the same figures at 7 and at 8
threads.

Top: the tone store
-------------------

The tone store was split by position (specification, Tone slots): two
vectored slots a partition and one in-order store of 17 entries, 25 entries
in all against 28, with one write port and one read port on the in-order
store. Over the release-1.0 partition it gave:

=============================== =========== ===========
Figure                          release 1.0 split store
=============================== =========== ===========
top cells at synthesis (um2)    488,885     409,237
flops at synthesis              7,146       6,364
top cells placed (um2)          680,966     574,842
die (mm2)                       7.336       7.168
routed top: setup / hold (ns)   +0.099 / +0.090 +0.097 / +0.093
top utilization, routed         65.3%       66.2%
=============================== =========== ===========

The first route of the smaller spine ended with 19 congested gcell edges at
the north channel's mouth. The channel is closed to logic by a soft blockage
only, and global placement had pulled the AXI slave's read-data and
handshake logic up to its pins at the north edge. 170 nets then crossed the
middle of the channel against 132 in release 1.0, with 89 of them on Metal4's
83 tracks:

::

    north channel Metal2      76 nets on   83 tracks
    north channel Metal4      89 nets on   83 tracks
    north channel TopMetal1    5 nets on   12 tracks

The soft blockages are now made hard for the global placement step alone,
so that port and repair buffers still go there later. The next route had no
overflow and 126 nets in the channel.

Partition: placement and routing rows
-------------------------------------

The partition's candidates were each estimated, then measured at placement
and, where they touch routing, at global route. They are listed with the
figures in the specification's size budget. The ones kept are the shared tie
cells (2,864 loads on 364 ties instead of 783 ties and a 439-cell buffer
tree on the unused resets), 6 routing rows in each macro channel, a 4 um
side halo, an east margin of one site, the clock leaves on buf_4, and the
repair allowance at the measured growth.

Four placements with different seeds of the placer, in a scratch copy of
the flow, showed how far one run can be trusted. With release 1.0's settings
setup at global route ranged over +0.126 to +0.312 ns and hold over +0.007
to +0.055 ns; with the kept candidates the placed cells fell from a mean of
about 398,000 to 391,600 um2, and the gcell edges in the routing reserve from
145 to 222 down to 47 to 76.

Dropping the south margin saved a row as well, but then the TopMetal1
straps end 0.63 um below the outline, where the top's wires could meet them.
The margins stay a row at north and south, as in release 1.0, and the row
comes from the band instead (123.06 to 119.28 um).

Both levels together
--------------------

================ ============================================ ========== ======= ======= ===== =======
Run              Change                                       Partition  Part    Top     Top   Die
                                                              width (um) util    util    spine (mm2)
================ ============================================ ========== ======= ======= ===== =======
top-store-1      split store, release-1.0 partition           1207.20    63.6%   66.2%   100   7.168
area-1           kept partition candidates, allowance 0.15,   1198.08    63.3%   65.9%   101   7.032
                 south margin none, axi_clk padding spread
area-2           allowance 0.14                               1193.28    64.1%   -       -     -
area-3           margins a row, 325 rows; top bits trimmed    1193.28    64.0%   68.1%   99    6.986
area-4           two sites narrower, top allowance 0.22       1192.32    64.9%   65.3%   101   6.999
area-5           builder's own leaves at the top, allowance   1192.32    64.9%   66.7%   100   6.990
                 0.21 (not taken)
================ ============================================ ========== ======= ======= ===== =======

In area-1 the narrower partitions crowded the north channel's mouth again
(9 congested gcell edges). The buffers that pad axi_clk's root up to clk's
mean arrival were stacked at the axi_clk pin, in the mouth where every bus
pin enters. They now stand evenly down the channel as repeaters of the root
wire. Nine buffers instead of about twenty then reached the same mean
arrival, and the route had no overflow at any pass.

In area-3 the start queues kept only the slot and position bits that can
differ, and the tone bus select became a binary slot number in each copy
(top synthesis 409,237 to 402,401 um2). At the same allowance the spine came
out at 99 rows, where the top's cells filled 68.1% of it and grew 25.2% over
the scan netlist, against 22.2% at 101 rows (the repair of a denser spine
added 5,400 um2 of design-rule buffers and 2,800 um2 of hold buffers more).
The top's allowance was therefore set to the 22% measured at 101 rows, and
two sites off each partition (1,187 um2 of outline) took the die below
7 mm2.

area-4, the candidate for release 1.1, as the flow reports it:

::

    partition  1192.32 x 1236.06 um  cells 422,131 um2  utilization 64.9%
               setup +0.049 ns  hold +0.122 ns  router violations 0
    top        2433.12 x 2876.58 um  6.999 mm2  aspect 1.182
               cells 604,810 um2  utilization 65.3%
               clk setup +0.164 ns  hold +0.095 ns  router violations 0

Sign-off's slack and electrical checks on that layout (run with --only):
partition setup +0.085 ns and hold +0.120 ns; top setup +0.200 ns and hold
+0.089 ns in area-3.

The buf_4 clock leaves serve the partition, whose tree stage came out 4,400
to 5,300 um2 smaller, but not the top. Measured on the final databases, the
top's tree under its 200 gated clocks took 16,313 um2 with the builder's own
leaf buffers (top-store-1) and 21,943 um2 with buf_4 leaves (area-4). A run
with the builder's leaves at the top and the spine at 100 rows (area-5)
routed clean at 6.990 mm2, setup +0.178 ns and hold +0.089 ns, but with the
top's cells at 66.7% of the spine, since the denser spine took more repair.
At 101 rows it would land near area-4's 6.999 mm2. The release was already
running on area-4's settings and keeps them; the top's leaf buffers are left
for a later change.

What was not checked here
-------------------------

The runs above stopped at the routed layout and the checks named. DRC, LVS
and the other sign-off checks of the new layout come from the release run
(runs/release-1.1.rst). The partition at 64.9% sits nine tenths of a point
above its target: the outline was narrowed by two sites for the die, which
moved the measured figure by about 0.15 points, and the rest is the scatter
of the repair, which took the same netlist from 417,000 to 422,000 um2 of
cells between neighbouring outlines.
