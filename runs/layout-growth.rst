Layout growth over the scan netlist, partition and top
======================================================

The top's layout holds 21.7% more standard-cell area than its scan netlist,
and the partition's 15.3%. The top's floorplan has to allow for the larger
figure (``TOP_REPAIR_GROWTH``), so we looked for what the top adds and why.

What was read
-------------

For each level we compared the database after the scan swap
(``2_5_scan_swap.odb``) with the final one (``final.odb``). These are the
layouts of ``part-route-3`` and ``top-route-3``: the final databases hold
507,981 and 686,654 um2 of cells, as ``runs.csv`` gives for those runs. The
scan-swapped databases were rebuilt afterwards from the same synthesized
netlists (they hold 30,616 and 15,391 instances, as the flow's synthesis of
those runs gives).

``scripts/layout_growth_dump.tcl`` writes every instance with its master,
place and nets, and ``scripts/layout_growth.py`` sorts the cells that the
layout added, resized or removed into classes by the instance names that the
flow gives them and by master type. It also follows each chain of added
cells back to the original net at its head, which tells what the cells are
on. Both run with ``make layout-growth BUILD=<folder>
GROWTH_SOURCE=build``, which reads the databases and builds nothing. The
script fails when its classes do not add up to the final cell area, or when
a dump holds no instances (tried on an empty file).

Percentages are of the scan netlist's standard-cell area, macros and
partitions excluded. Filler and decap cells do not count towards
utilization and are left out of the total.

Classes
-------

================================ ======== ========= ====== ======== ========= ======
Class                            Part     Part      Part   Top      Top       Top
                                 cells    um2       %      cells    um2       %
================================ ======== ========= ====== ======== ========= ======
Scan netlist                     30,611   440,649          15,387   564,135
Clock tree                       515      11,754    +2.7   1,625    34,831    +6.2
Timing repair, added buffers     5,097    39,882    +9.1   6,788    53,367    +9.5
Timing repair, resized cells     1,109    1,432     +0.3   206      312       +0.1
Timing repair, removed logic     -473     -4,850    -1.1   -12      -116      -0.0
Design-rule repair               428      3,906     +0.9   621      5,100     +0.9
Hold buffers                     1,525    14,002    +3.2   1,554    18,638    +3.3
Port buffers                     436      3,917     +0.9   585      8,578     +1.5
Antenna diodes                   6        33        +0.0   1,958    10,658    +1.9
Tie cells                        783      5,683     +1.3   0        0         +0.0
Tap and well cells               0        0         +0.0   0        0         +0.0
Other                            0        0         +0.0   0        0         +0.0
Synthesis buffers removed        -1,202   -8,426    -1.9   -954     -8,849    -1.6
Total, filler excluded                    67,332    +15.3           122,519   +21.7
Filler and decap (excluded)      34,663   271,951          32,555   289,517
================================ ======== ========= ====== ======== ========= ======

Timing repair counts the ``rebuffer``, ``split`` and ``remap`` cells, the
area change of resized cells and the logic that remapping took out.
Design-rule repair counts ``fanout``, ``load_slew`` and ``wire`` cells, port
buffers the ``input``, ``output`` and ``port_buffer_`` cells, and the clock
tree the ``clkbuf_`` cells and the 20 ``axi_clk_pad`` buffers. The kit needs
no tap cells. The partition's tie cells are the SRAMs' tied BIST pins.

The partition's floorplan keeps 10% for repair and the clock tree and counts
hold padding (2,000 um2 a macro) apart. Less hold and ties, the partition
grew 10.8%, so its allowance holds. The top's 21.7% less hold is 18.4%.

Where the top's cells go
------------------------

All but 2,600 um2 of the top's added cells sit in the spine, the rest at the
mouths of the two channels. By the net at the head of each chain, the three
largest classes break down as follows.

============= =========================================== ======
Class         Net at the head of the chain                um2
============= =========================================== ======
Clock tree    145 gated clocks (alignment, merge entries) 28,403
Clock tree    ``clk`` trunk along the spine               5,704
Clock tree    ``axi_clk``                                 724
Timing repair constant net to 7,269 flop resets           9,732
Timing repair ``scan_en`` to 7,853 pins                   8,317
Timing repair ``err_data`` into the four partitions       6,439
Timing repair logic into the alignment FIFOs              5,866
Timing repair ``res_data`` out of the partitions          4,424
Timing repair ``tone_data`` into the partitions           1,813
Timing repair other logic and buses                       16,776
Hold buffers  ``tone_in_data`` into the input register    3,135
Hold buffers  ``res_data`` into the merge                 2,179
Hold buffers  ``err_in_data`` into the error register     2,090
Hold buffers  other, mostly between flops of the spine    11,234
============= =========================================== ======

Clock tree
~~~~~~~~~~

The top is mostly flops (82.7% of its synthesized area against 34% in the
partition), and the tree costs about the same per sink at both levels (4.5
and 4.2 um2). So the tree is 6.2% at the top and 2.7% in the partition for
one reason alone: the top stores the tones. The 145 clock gates of the
alignment FIFOs and merge entries each drive 190 to 205 flops through about
30 buffers, and 850 of the 1,149 leaf buffers are ``sg13g2_buf_8``. The
``clk`` trunk runs the 2.5 mm of the spine (281 buffers).

Timing repair
~~~~~~~~~~~~~

The flops have a reset pin whether or not the RTL resets them, and
synthesis ties the unused ones to one ``sg13g2_tiehi`` (``_15477_``) whose
net reaches 7,269 ``RESET_B`` pins. The layout buffers that constant net
like any other, with about 1,290 cells. ``scan_en`` reaches every flop and clock
gate and takes 1,383 cells with its design-rule repair.

The buses along the spine come next. ``u_error`` sits at the east end
(its ``err_data`` flops at x = 2008 to 2400 um), and each of the 136 error
bits runs to all four partitions, whose error pins lie in the middle of
their pin edges. ``u_error.err_data[5]`` drives from (2334, 1391) um and
its 10 buffers stand from x = 617 to 2242 um. Each ``res_data`` bit leaves a
partition and feeds 32 merge flops (eight victims in four entries), which
the placer spread from x = 1431 to 2401 um, with about 11 buffers a bit.
The 192-bit tone buses cost less (1,813 um2), since the alignment FIFOs
sit next to the partitions' tone pins.

Hold
~~~~

Hold is 3.3% at the top and 3.2% in the partition. At the top it is spread
over the input registers (one delay cell a bit of ``tone_in_data`` and
``err_in_data``), the results coming out of the partitions, and flop pairs
inside the spine. The partitions' own inputs need almost none (73 um2 on
``tone_data``). Inside the partition the tone bus is padded instead
(3,638 um2), together with the SRAM data inputs (5,066 um2).

Antenna diodes and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout puts a diode at every partition input and at every gate that a
partition drives, because the partition's abstract was taken to carry no
antenna figures: 1,623 diodes sit on nets into the partitions and 331 on
nets out of them. (Correction for release 1.2: the abstract did carry each
pin's gate and diffusion areas by layer, equal to those of the cells on the
net inside, and the top needs none of these diodes; run records,
utilization for release 1.2.) All but two of the 585 port buffers are ``sg13g2_buf_4`` or larger,
since the tree stage brings them all up to the size that the bus outputs
need.

What would cut each class
-------------------------

================================ ========== ======================================================
Class                            um2        Change
================================ ========== ======================================================
Clock tree                       34,831     fewer flops in the merge and FIFOs, then larger
                                            clusters or ``sg13g2_buf_4`` leaves under each gate
Constant net to unused resets    9,732      a tie cell per group of flops in synthesis, or keep
                                            repair off constant nets
``scan_en``                      9,239      one buffer tree of larger cells built once, before
                                            repair
Error and result buses           ~13,800    the error distributor and merge nearer the partitions'
                                            pins, or one register stage at the middle of the spine
Antenna diodes                   10,658     antenna figures in the partition's LEF, so that only
                                            nets that break the rule get a diode
Port buffers                     8,578      ``sg13g2_buf_4`` only on the bus outputs, smaller ones
                                            at the west and east ports beside their registers
================================ ========== ======================================================

Less storage at the top cuts the largest class and most of the tree's share
with it. The figures come from one layout, so the buffers that each change
saves are estimates, and none of these changes has been run.

Not checked
-----------

The chains are followed through added cells only, so a buffer whose chain
starts at unnamed logic is counted as other logic (16,776 um2 of timing
repair). The regions are the spine between the partitions' rows and the two
channels between them.

Measured again for release 1.1
------------------------------

The classes above came from the 7-lane top (top-route-3), whose slots were
gated differently, so before the area recovery counted on them they were
measured again with ``make layout-growth`` on the release-1.0 databases, on
the first placement of the split tone store (``GROWTH_STAGE=3_3_detail_place``)
and on the routed layouts of area-4, the settings of release 1.1 (run
records, area recovery for release 1.1). Areas in um2; percentages are of the
scan netlist.

================================ ============== ============== ============== ==============
Class                            Top, release   Top, area-4    Partition,     Partition,
                                 1.0            (6.999 mm2)    release 1.0    area-4
================================ ============== ============== ============== ==============
Scan netlist                     592,610        493,626        355,182        355,182
Clock tree                       19,826         28,853         11,088         10,264
Timing repair, added             82,464         47,782         39,494         33,911
Timing repair, resized           591            1,236          2,148          2,524
Timing repair, removed logic     -835           -526           -5,409         -3,620
Design-rule repair               9,796          8,620          5,042          5,541
Hold buffers                     8,582          12,186         16,096         16,738
Port buffers                     8,673          8,860          4,344          4,516
Antenna diodes                   10,854         10,723         2,341          2,313
Tie cells                        0              5,276          5,683          2,642
Synthesis buffers removed        -17,861        -11,824        -8,085         -7,880
Total, fill excluded             122,091 +20.6% 111,185 +22.5% 72,741 +20.5%  66,950 +18.8%
================================ ============== ============== ============== ==============

The three classes that the plan took from the 7-lane top came out as
follows. The buffer tree on the constant that holds unused resets high took
8,974 um2 of timing repair in release 1.0's top and 8,377 um2 at the split
store's first placement; shared tie cells replace it (727 ties, 5,276 um2 in
the top, 364 ties in the partition). The tree under the gated clocks took
13,107 um2 in release 1.0's top, 16,313 um2 with the split store, and 21,943
um2 with buf_4 leaves, which serve the partition but not the top. The
spine's hold buffers took 8,582 um2 in release 1.0 and 12,186 um2 in area-4,
most of it on the tone and error input ports and inside the denser spine.
At placement the top's growth over its scan netlist was 14.9% in release 1.0
and 15.3% with the split store, so the store itself changed it little; the
routed growth rose to 22.5% because of the larger gated-clock tree and the
denser spine.
