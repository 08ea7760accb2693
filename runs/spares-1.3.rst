Spare cells for release 1.3
===========================

Release 1.2 had no spare cells. These runs put gate clusters and spare flops
into the base layers of both levels and found how many fit under each
level's utilization target (partition at most 64.0%, top within its band and
at most 66.0%) at the top of the band over placer seeds 1 to 4. Utilization
is the layout checks' figure, spares and their ties included.

How the runs were made
----------------------

Each candidate was routed over seeds 1 to 4, each seed in a build folder of
its own at 2 or 3 threads. The partition's synthesis and floorplan (stages
up to the scan swap) were taken over from release 1.2, since the spares
come in at the scan stitch. The top's candidates all used the partition
taken below and its views, and the top's own stages up to the scan swap from
release 1.2. The flow gave the same layout in separate folders and at other
thread counts: the partition of 10 clusters on seed 1 came out at
412,748.8 um2 in both its candidate folder (3 threads) and the lead build (6
threads). The rows are in ``runs.csv`` (``spares13-*``).

Partition
---------

Two clusters in each macro channel and two in the pin-edge band stayed
fixed, and the east column took three or four more. The spare flops
are one in each channel.

============================  =====================  ================  =====
candidate                     routed cells (um2)     utilization       taken
============================  =====================  ================  =====
release 1.2, no spares        411,152 to 413,718     63.26 to 63.66%
9 clusters (east 3)           411,713 to 415,196     63.35 to 63.89%   no
10 clusters (east 4)          411,413 to 412,749     63.30 to 63.51%   yes
11 clusters (band 3, east 4)  416,274 on seed 4      64.05%            no
============================  =====================  ================  =====

The spares add 1,299 um2 of cells. Their 224 tied inputs (220 of the
clusters, 2 of each flop) joined the design's two constant nets, which the
tie step then shared out on 392 tie cells on seed 1 against release 1.2's
364, so the ties add 203 um2. The scatter over the seeds is
two to three times that, so the bands overlap: 10 clusters came out lower
than 9. The 11-cluster candidate failed on its seed 4 run, and its other
three runs were stopped. With 10 clusters the flow's own setup slack reads
+0.042 to +0.102 ns and hold +0.072 to +0.110 ns; sign-off's figures for the
release are in its run record.

Top
---

The clusters lie on a grid over the spine, with 4 spare flops on its centre
line.

==========================  =============================================  =====
candidate                   routed cells (um2)                             taken
==========================  =============================================  =====
20 clusters (10 by 2)       seed 1 overflowed at global route (13 edges
                            in the north channel's mouth); seeds 2 to 4
                            598,364 to 607,483 (64.64 to 65.63%)           no
16 clusters (8 by 2)        598,531 to 605,540 (64.66 to 65.42%)           yes
12 clusters (6 by 2)        596,992 to 598,033 (64.50 to 64.61%)           no
==========================  =============================================  =====

The overflow on seed 1 of the 20-cluster candidate lay in the north
channel's mouth, among the AXI4-Lite port nets, where release 1.1 had seen
the same kind of overflow on one seed. No cluster stands there, so the cause
is the scatter of placement, but seed 1 is the release's seed and the
candidate cannot be released. Sixteen clusters routed on every seed with 0
router violations, setup +0.100 to +0.179 ns on ``clk`` and hold +0.120 to
+0.155 ns in the flow.

The top's floorplan database stores the partition's abstract, antenna
figures included, so the 16-cluster runs were made again from the floorplan
with the new partition's LEF (its input buffers, and so its pins' gate
areas, changed with the spares). They came out within 4 um2 and 2 ps of the
first runs, which had kept release 1.2's floorplan; the table gives the
second runs. On the first runs sign-off's antenna check had failed 8 Metal4
nets into partition pins whose gate area had halved, which the router had
judged by the old figures.

A first top run with 20 clusters kept release 1.2's global placement,
which had been made with the views of the partition without spares, and
came to 616,702 um2 (66.6%). Every candidate above was placed again with the
new partition's views, and that run is not counted. The top's 360 tied
inputs took 773 shared tie cells against release 1.2's 727 (334 um2).

Reach
-----

``make spare-list`` on the seed 1 layouts: in the partition the farthest
logic cell (an input buffer in the pin edge's west corner) lies 304 um from
the nearest cluster, and 2,878 cells lie beyond 200 um. At the top every
spine cell lies within 188 um of a cluster (26,139 cells, counted by hand
from the DEF with the same distance), and the 161 cells in the two channel
mouths lie up to 1,353 um away.

What was not run
----------------

Sign-off ran on the seed 1 layouts only, before the release (partition
whole; the top and the first metal revision with ``--only`` and without
DRC, LVS, coverage, mutants and the record). Flat timing and the hold-gap
comparison were not run on the candidates.
