Utilization at target for release 1.2
=====================================

Release 1.1 filled 64.95% of the partition's placement rows against the
specification's 64%, and the die (6.999 mm2) fitted only because of it. The
runs below bring the partition under 64% inside the same outline with the
behaviour frozen. Utilization is the layout checks' figure: routed standard
cells, filler and decap left out, over the placement rows.

How the runs were made
----------------------

Every candidate was routed at both levels over placer seeds 1 to 4
(``PLACE_SEED``, the seeds that the area recovery for release 1.1 used; seed
1 is the default and gives release 1.1's layouts). Each run had a build
folder of its own at 4 threads; stages that a candidate does not touch were
taken over from the run it grew from. The flow gave the same layout for the
same settings in separate folders (the final combination's partitions equal
the earlier runs' to the square micron). A band is the lowest and highest
figure over the four seeds, and a candidate was taken only on the top of its
band. Sign-off's slack, electrical and antenna checks ran with ``--only``
and an ``--out`` of their own on the layouts named below, and ``make
flat-timing`` on both levels together.

Outline
-------

The outline stays as in release 1.1: partition 1192.32 x 1236.06 um, spine
101 rows, die 2433.12 x 2876.58 um (6.999 mm2). Partition sites cost 2,761
um2 of die each and only a spine row could pay for them. The spine keeps
101 rows because the top's routed growth over its scan netlist is 18.9 to
21.6% at 101 rows and 21.2 to 21.9% at 100 rows (run r100 below), over the
21.3% that 100 rows allow, and because seed 2 at 100 rows overflowed at the
north channel's mouth. The partition reached its target with its own cells,
so no site was needed.

Where the partition's growth was
--------------------------------

``make layout-growth`` on the release 1.1 databases, by stage (the growth
tool read ``3_3_detail_place``, ``4_1_cts``, ``5_1_grt`` and ``5_2_drt`` as
well as ``final``):

=========================== =========== ======= ======= ======= =======
Class (um2)                 placement   tree    global  routed  final
                                                route
=========================== =========== ======= ======= ======= =======
timing repair, added        27,893      32,726  33,911  33,911  33,911
hold buffers                2,816       6,343   9,596   16,738  16,738
clock tree                  0           10,264  10,264  10,264  10,264
design-rule repair          4,877       3,952   5,490   5,541   5,541
=========================== =========== ======= ======= ======= =======

The timing-repair cells are ``rebuffer`` cells, and on seed 2 3,717 of
them (31,765 um2) already stood after the scan stitch: the timing-driven
global placer keeps the buffers and sizes of its own repair passes (28,374
um2, 8.1% of the cells, in its log on that seed). Traced to the nets at their heads they spread over
1,923 nets: 22,219 um2 on logic nets of the flattened datapath, 3,705 on
SRAM data inputs, 2,654 on ``scan_en``, 829 on ``rst_n``, and no other head
above 706 um2. No one net or module carries them, so they were tried at
their cause, the placer's kept repair (candidate G).

The hold buffers after routing (7,142 um2) came from one step: the repair
on the first extraction padded every endpoint to the 0.1 ns margin. It found
the worst endpoint at +0.040 ns, 42 endpoints under the margin, and added
960 buffers.

The other classes were left as they are. The clock tree (10,264 um2) is
the root tree of ``clk`` (4,003 um2) and the trees under the gated clocks
(6,261 um2), already with buf_4 leaves at the kit's fanout limit of 8.
Design-rule repair (5,541 um2) is slew repair, most of it on the SRAM data
inputs and on logic nets. The port buffers (4,516 um2) are one buf_1 a port
from the port budgets' model, sized up where a port net needs it.

Hold margin
-----------

``make hold-gaps`` times every partition endpoint at or below 0.6 ns at the
fast corner three ways on the same routed layouts: the partition alone on
the flow's extraction, the partition alone on sign-off's parasitics, and
both levels flat with the four copies. On release 1.1:

====================================== ========= ========= =========
Gap (first less second), inside        largest   99%       median
the partition, both modes
====================================== ========= ========= =========
flow less sign-off's parasitics        +0.017    +0.011    +0.001
sign-off's parasitics less flat        +0.013    +0.006    -0.001
flow less flat                         +0.013    +0.000    +0.000
====================================== ========= ========= =========

The scan outputs are the only endpoints with a larger gap (+0.074 ns on
``scan_out[2]``, which has 0.25 ns). The margin after routing is 0.04 ns,
twice the largest gap rounded up, so every endpoint keeps at least 0.023 ns
at sign-off and in flat timing. Before routing the global route's estimate
read hold up to 0.107 ns better than the first extraction at the 1,921
endpoints it put under 0.2 ns (99%: 0.054), so the 0.1 ns of the estimated
stages stays. Flat timing read the fast corner on the flow's nominal
extraction until this release; on the copy scaled as sign-off scales it,
release 1.1's flat fast hold is +0.059 ns rather than +0.033 ns.

Partition candidates
--------------------

============== ============================== ============ ============================ ===========================
Candidate      Change                         Estimate     Routed cells, seeds 1-4      Taken
                                              (um2)        (um2; utilization)
============== ============================== ============ ============================ ===========================
baseline       release 1.1 settings           -            418,319 to 422,131           -
                                                           (64.4 to 65.0%)
H              hold margin after routing      -6,000 to    412,780 to 416,031           yes
               0.04 ns                        -7,100       (63.5 to 64.0%)
G              placer's own repair left       up to        415,117 to 421,821; seed 2   no
               out of the netlist             -28,000      setup -0.093 ns
S              repair gives slack beyond      a few        416,980 to 418,784           yes, for setup
               the target back                thousand     (64.2 to 64.4%)              (below)
T1             scan order by clock net        -2,244       414,549 to 416,267           yes
                                              (SCD hold)   (63.8 to 64.05%); setup
                                                           -0.004 and +0.002 ns in the
                                                           flow on seeds 2 and 3
H + S          -                              -            411,234 to 412,910           -
H + T1         -                              -            411,624 to 413,404; sign-off no
                                                           setup -0.013 ns on seed 3
H + S + T1     release 1.2                    -            411,152 to 413,718           yes
                                                           (63.3 to 63.7%)
============== ============================== ============ ============================ ===========================

H was estimated from the 960 buffers that the margin added after routing.
On each seed it kept 145 to 226 of them. T1 was estimated from the hold
padding on scan links that change clock net (below) and took more than
that, but the partition's setup then fell to +0.001 ns on two seeds. H and
T1 together failed sign-off's setup on seed 3 by 0.013 ns (``tone_data[156]``
into ``u_datapath.tone_sum[6][9]``, a port path with 4 ns of budget). With
S as well, sign-off read +0.132, +0.152, +0.159 and +0.157 ns of setup and
+0.109, +0.078, +0.102 and +0.077 ns of hold on seeds 1 to 4, with the
electrical and antenna checks passing. S's own area gain is inside H's.

Scan order by clock net (T1, both levels)
------------------------------------------

The hold padding on the scan inputs sat almost all on chain links whose two
flops hang on different clock nets:

============================== ============ ============== ===================
Layout                         links that   hold buffers   hold buffers on
                               change net   on those (um2) the others (um2)
============================== ============ ============== ===================
release 1.1 top                4,111        1,736          7
top on release 1.1's netlist,  4,108        9,509          58
partition of candidate H
release 1.1 partition          461          2,244          152
============================== ============ ============== ===================

Placed order ran each chain back and forth between the branches of the
store's 200 gated clocks, and the skew between those branches, which
changes with each tree, decided how much padding the top took: the same
top netlist on the same seed took 12,186 um2 of hold buffers with release
1.1's partition view and 22,990 um2 with candidate H's. With the chains
grouped by clock net a top chain changes clock net 43 to 127 times and a
partition chain 2 to 10 times.

Top candidates
--------------

============== ============================== ============ ============================== =========
Candidate      Change                         Estimate     Routed top cells, seeds 1-4     Taken
                                              (um2)        (um2; utilization)
============== ============================== ============ ============================== =========
baseline       release 1.1 settings and       -            604,810 and 605,670; seed 3    -
               partition                                   failed axi_clk hold at global
                                                           route, seed 4 overflowed
T1             scan order by clock net        -1,700 to    599,249 to 605,075             yes
                                              -9,500       (64.7 to 65.4%), all clean
L              builder's own leaf buffers     -5,600       595,999 to 610,058             no
               on T1
ca             T1 with the release 1.2        -            600,893 to 618,221; seed 2     -
               partition                                   overflowed
K              an output's port buffer        0, for the   599,950 to 609,506             yes
               at its driver, on ca           mouth        (64.8 to 65.9%), all clean
A              no blanket diodes; antenna     -10,723      599,942 on seed 1 with          yes
               figures of the partition's                  release 1.1's partition
               pins, on release 1.1
fin            release 1.2 (T1, K, A),        -            586,869 to 600,062              yes
               101 rows                                    (63.4 to 64.8%), all clean
r100           fin at 100 rows                -9,200 of    598,211 to 601,526 on seeds    no
                                              die          1, 3, 4 (65.3 to 65.6%);
                                                           seed 2 overflowed
hm             fin with the top's hold        +600 to      591,750 to 604,720              yes
               margin after routing 0.12 ns   +5,000       (63.9 to 65.3%), all clean
============== ============================== ============ ============================== =========

The north channel's mouth holds every bus pin, and its 16 rows lose about
a third of their vertical tracks to the supply via stacks. Placement's
repair turns some port buffers into inverter pairs and the tree stage gives
those ports a buffer again; every such buffer went to its pin, so on the
overflowing seed 84 of them (22 of them ``s_axil_rdata`` outputs) stood in
the mouth against 40 on a clean one. K puts an output's new buffer at its
driver, where it drives the wire up the channel.

A: the abstract of the partition already gave each pin's antenna figures
by layer, and all 477 pins' gate and diffusion areas equal those summed
from the cells on each net inside. On release 1.1's partition and seed the
top routed with no diode at all (599,942 um2 against 604,810), and
check_antennas, sign-off's antenna check and a stricter copy of the kit's
GDS antenna deck, which does not count a driver that only a higher metal
joins, each found nothing; with the figures stripped from the abstract,
sign-off's check failed 15 nets and the deck marked 24 gates on 18 nets,
all at partition inputs. On the release 1.2 partition sign-off's check then
failed 1 to 2 nets at partition inputs on three of the four seeds (ratios
205 to 228 on Metal4) that the router had passed: the abstract stated the
gate area for the layer on which the partition reaches the gate (Metal5),
which the router reads and sign-off's check does not. The abstract now
states each input's whole gate area without a layer, and sign-off's check
passes on all four seeds with the same layouts.

The top's utilization band at 101 rows, 63.4 to 64.8% in fin and 63.9 to
65.3% with the hold margin of run hm, reaches under the specification's 64
+/- 2 on seed 2; the release's seed gives 65.3%.
Sign-off's slack check on the four fin tops read setup +0.128, +0.211,
+0.154 and +0.168 ns and hold +0.111, +0.076, +0.095 and +0.103 ns, with the
electrical check passing. Flat timing met every mode and corner on all four
seeds; the worst fast hold (+0.014 to +0.060 ns) is on the top's own input
paths (``tone_in_sos``, ``scan_in[18]``), and inside the partitions it is
+0.103 ns or more.

Flat timing and the top's hold margin
-------------------------------------

The first release build of these settings (bf9c469) stopped in flat timing:
hold -0.001 ns at the slow corner from ``tone_in_sos`` into
``u_admission.beat_sos``, a path that the top alone read at +0.320 ns (slow)
and +0.113 ns (fast). ``make hold-gaps``, extended to the top's endpoints
and both corners, ran on that build:

===================================== ========= ========= =========
Gap, top alone less flat, at the      largest   99%       median
top's endpoints
===================================== ========= ========= =========
fast corner                           +0.097    +0.097    +0.000
slow corner                           +0.308    +0.000    +0.000
===================================== ========= ========= =========

Every endpoint with a gap over 0.02 ns (328) is reached from an input port.
The port budgets count from the clock's mean arrival at the registers; in
flat timing that mean takes in the partitions' 10,140 registers behind
their own trees and falls earlier than the mean over the top's registers
that the top alone sees, so an input arrives earlier against its capture.
The top's hold margin after routing went from 0.02 to 0.12 ns, the fast
gap and the 0.02 ns it had; at the slow corner the top alone reads those
paths 0.25 ns or more, and the padding for the fast corner counts about
twice there. The partition's side of these figures (same build): flow less
sign-off's parasitics at most +0.015 ns (fast) and +0.029 ns (slow, on an
SRAM input at +0.56 ns), flow less flat at most +0.013 ns.

Run hm, seeds 1 to 4 of fin with the new margin: flat hold at the fast
corner +0.021, +0.103, +0.095 and +0.060 ns, at the slow corner +0.037 ns
or more, setup +0.095 ns or more; seed 1 was timed with sign-off's
partition parasitics as the release reads them, the others with the flow's.
Seed 1 took 656 hold buffers more than fin, 4,658 um2.

What was left
-------------

Of the top's classes named in the plan, the diodes (candidate A) and the
gated-clock leaves (L) were tried. ``scan_en`` still takes 7,085 um2 of
timing repair and 1,753 um2 of design-rule repair in the fin top of seed 1:
with the fanout limit of 8 its tree needs about 930 buffers for its 6,482
flops and gates however it is built, so a tree of its own would save at most
the difference between those sizes and buf_1, and was not tried. The error
bus into the partitions (5,556 um2) and the logic into the tone store
(10,083 um2) are setup repair on the spine's longest wires, and the spine's
hold buffers (10,362 um2) are mostly on the tone and error input ports; none
of these was changed.

What was not run
----------------

DRC, LVS and the other sign-off checks of the new layouts come from the
release run (``runs/release-1.2.rst``). The strict antenna deck ran on the
top of candidate A only, not on the fin tops. The top's candidates were not
each run over all seeds on release 1.1's partition: T1 was, and the others
grew from it.
