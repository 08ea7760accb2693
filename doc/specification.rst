Hillside-XTC specification
==========================

Hillside-XTC cancels far-end crosstalk between the eight receive ports of a
G.hn access chip. For every tone, each victim port's sample gets the weighted
sum of its seven disturbers' samples added to it, with one complex coefficient
per victim and disturber. Four adjacent tones form a group that shares one
coefficient set. On sync symbols the demappers return one slicer error per
group, and an LMS step adapts that group's coefficients.

The block runs on IHP SG13G2 at 125 MHz. It is a top level, ``xtc_top``, with
four copies of one hardened partition, ``xtc_part`` (``u_part0`` to
``u_part3``). Groups are dealt round-robin to the partitions. Each partition
computes one victim row every three cycles on three complex multiply lanes
and keeps its coefficients in four 512x64 SRAMs and its captured sync samples
in a fifth. The top holds the input registers, the tone store, the tone
distributor, the error distributor, the in-order output merge, the AXI4-Lite
slave and the registers.

Ports, registers and everything seen at them are in the interface
description. This document explains how the block works and derives its
sizes and margins.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - partition
     - ``xtc_part``
     - tone control and row sequencer, three MAC lanes, coefficient store
       (two banks of two macros), capture memory (one macro), LMS update
       engine with its error queue, clear engine, window decode
   * - top
     - ``xtc_top``
     - input registers, admission, tone store and start queues, distributor, error
       distributor, output merge, AXI4-Lite slave, register bridge, top
       registers, reset synchronizers

A global group ``g`` (tones 4g to 4g+3, ``g`` = 0 to 511) belongs to partition
``g mod 4``, where it is local group ``lg = g div 4`` (0 to 127). For tone
index ``n`` of a symbol the partition is ``n[3:2]``, the local group
``n[10:4]`` and the position in the group ``n[1:0]``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 8.0 ns
     - data path, partitions, register bus, clk side of the bridge
   * - ``axi_clk``
     - 16.0 ns
     - AXI4-Lite slave and the AXI side of the bridge

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges
aligned at the boundary. Both clocks enter as ports and are timed together,
so every path between them is an ordinary synchronous path with a 2:1 ratio.
The two trees are balanced against each other at the top. The partitions see
``clk`` only.

Each domain has its own active-low reset (``rst_n``, ``axi_rst_n``). It is
asserted asynchronously and released through a two-stage reset synchronizer
in its own domain, so the domain leaves reset at the second rising edge of its
clock after the reset input rises. In test mode the synchronizer is bypassed
and the reset port drives the flops directly, so scan controls every reset.

The minimum reset length is 4 cycles of the domain's own clock with the clock
running (32 ns for ``rst_n``, 64 ns for ``axi_rst_n``). That covers both
synchronizer stages and lets the other domain see the reset at one of its
edges at least. The 512-cycle coefficient clear after ``rst_n`` is not part
of the reset. It runs afterwards while traffic flows.

What a reset does alone:

* ``rst_n`` resets the whole clk domain, partitions included. Tone and error
  beats are ignored while it is asserted and ``tone_out_valid`` stays low.
  Tones in flight are lost. After the release every register holds its reset
  value, the tone count waits for the next ``tone_in_sos``, and the clear
  engine zeroes every coefficient (vectoring is off until it finishes). On the
  AXI side, an open transfer is completed with SLVERR once the clk domain's
  reset is seen, and no transfer is accepted until the clk domain is out of
  reset. ``rst_n`` also has a two-stage synchronizer on ``axi_clk``, whose
  output resets the slave's ready registers: it asserts with ``rst_n``, so
  the ready outputs fall at once and no ``axi_clk`` edge after the assertion
  completes a handshake, and it releases at the second ``axi_clk`` edge after
  ``rst_n`` rises, after the clk domain has left reset.
* ``axi_rst_n`` resets the AXI slave. A register-bus access already passed to
  the clk side completes there (a write still lands), and its response is
  dropped. After the release the slave keeps its ready outputs low until the
  clk side of the bridge is idle.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and both clock ports carry the 25 MHz scan clock (40 ns). Every flop is
on a scan chain, and every clock gate takes ``scan_en`` on its test enable.
Chains never mix ``clk`` and ``axi_clk`` flops, so no lockup latch is needed.
Within a chain the flops of each clock net follow each other, so that few
links cross between the branches of different clock gates.
The top has 21 chains: chains 4k to 4k+3 run through partition k, chains 16
to 19 hold the top's ``clk`` flops and chain 20 its ``axi_clk`` flops.

Tone path
---------

A beat on ``tone_in`` carries one tone of all eight ports. The top registers
it at the west edge, decides whether to admit it and writes it into the tone
store. A tone that is vectored is held in a slot of its partition and handed
to the partition when the partition's row schedule allows. The partition
computes the eight corrected samples one victim row at a time and returns
them on its result bus, and they replace the tone's samples in its slot.
Every admitted tone, vectored or not, leaves on ``tone_out`` exactly 40
cycles after it came in.

Tone count and admission
~~~~~~~~~~~~~~~~~~~~~~~~

Every valid beat has a tone index. A beat with ``tone_in_sos`` is tone 0, and
each later valid beat adds one, whether or not it is admitted. After reset the
index is past the end of the symbol, so beats are dropped until the first
``sos``. A beat is admitted unless one of these holds, checked in this order,
and a dropped beat increments the named counter and produces no output:

.. list-table::
   :header-rows: 1

   * - condition
     - counter
   * - it comes in the cycle right after the previous valid beat
     - ``DROP_SPACING``
   * - its tone index is 2,048 or more
     - ``DROP_EXCESS``
   * - its partition already holds seven tones, or its position passes
       through the partition and the partition cannot start it within the
       wait budget
     - ``DROP_WAIT``

An early ``sos`` simply restarts the index. Tones already admitted finish
normally, and a beat with ``sos`` that is dropped for spacing still restarts
the index (it is tone 0 and is lost).

Latency budget
~~~~~~~~~~~~~~

Cycle ``a`` is the rising edge at which the input register samples a beat.
The tone leaves the output register at edge ``a+39``, so the downstream
samples it at ``a+40``. For a tone that waits for nothing at ``LANES`` = 7
(one cycle a row):

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - step
   * - a
     - top
     - input register, west edge
   * - a+1
     - top
     - admission, tone slot written, start register (``S``)
   * - a+2
     - top, partition
     - tone bus selects the tone's slot; partition start register
   * - a+3
     - partition
     - row address register, victim 0
   * - a+4
     - partition
     - macro samples the address
   * - a+5
     - partition
     - read-data register at the macro pins; tone register
   * - a+6
     - partition
     - bank select and multiply
   * - a+7
     - partition
     - complex combine and adder tree
   * - a+8
     - partition
     - own sample, round, saturate, result register, victim 0
   * - a+9
     - top
     - tone slot takes result of victim 0
   * - a+16
     - top
     - tone slot takes result of victim 7
   * - a+39
     - top
     - output register, east edge

In general, when the start register loads at edge ``S``, row ``v`` enters the
address register at ``S+2+v``, its result leaves the partition at
``S+7+v`` and the tone slot takes it at ``S+8+v``. The last victim is in the
slot at ``S+15``, which must be no later than ``a+38``. So ``S`` may be at
most ``a+23``. The wait, ``S-(a+1)``, is at most 22 cycles.

At 3 lanes a row takes three cycles, so the tone register holds from
``S+4`` to ``S+28``, the slot takes victim 0 at ``S+10`` and victim 7 at
``S+31``, and ``S`` may be at most ``a+7``. A tone that waits for nothing is
complete in its slot at ``a+32``.

At 7 lanes and full rate a partition gets the four tones of a group at ``a``, ``a+2``,
``a+4`` and ``a+6`` and starts them at ``a+1``, ``a+9``, ``a+17`` and
``a+25``. The fourth tone waits 18 cycles and is in its slot at ``a+40``
against its release at ``a+45``, which leaves 4 cycles of margin. Its next
group arrives at ``a+32`` and starts at ``a+33``, right after the last row of
the fourth tone, so the partition is never idle at full rate. That is 2,048
tones in 4,096 cycles of a symbol's 6,000.

Tone slots
~~~~~~~~~~

Every admitted tone is held in the top from its admission to the output
register, for the same 38 cycles: it is written at edge ``a+1`` (below 7
lanes sometimes at ``a+2``, as described below) and read by the output
register at ``a+39``, which can write the same entry again. Where it is held
depends on its position. A tone whose position passes through the partition
goes into one of that partition's vectored slots, and its results replace
its samples victim by victim. Every other tone goes into the in-order store,
which only the output reads, so it leaves the block unchanged. Both are used
round a circle, because tones of one kind leave in the order they came.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - vectored slots per partition
     - in-order store entries
     - entries in all
   * - 3
     - 2
     - 17
     - 25
   * - 4 to 6
     - 4
     - 13
     - 29
   * - 7
     - 7
     - none
     - 28

Admission counts each partition's tones in flight, vectored or not, and
drops a tone (``DROP_WAIT``) when seven are held, as the rule table says. A
tone that the output register takes at the admission edge counts as gone.
The release line keeps the partition of every tone, so the count also falls
for tones of the in-order store.

A partition starts a tone at most every ``8R`` cycles, and a tone waits at
most ``30-8R`` cycles for its start, so the k-th vectored tone of a
partition is admitted at least ``8R(k-1) - (30-8R)`` cycles after the first.
At 3 lanes the second comes 18 cycles later at the earliest (after an early
``sos``, or a burst of beats dropped for spacing, and 32 cycles at full
rate) and the third 42 cycles later, when the first has left at 38. Two
slots are therefore enough, and the package gives ``1 + (37 + 30 - 8R) /
8R`` in general, at most seven.

The in-order store is written only from the input register at ``a+1``.
Admitted beats come at least two cycles apart with consecutive indices, or
with an ``sos`` that makes the next one position 0. Every four consecutive
indices hold one position 0, and skipping it costs at least one more cycle,
since the skipped beat still arrives and breaks the spacing of the next. So
``n`` tones that are not vectored span at least ``2(n-1) + floor((n-1)/3)``
cycles at 3 lanes, and at most 17 of them can be held at once (18 would need
39 cycles against the 37 in which they overlap). For example, tones 1, 2
and 3 at ``t``, ``t+2`` and ``t+4``, tone 4 at ``t+5`` (dropped for
spacing), tones 5, 6 and 7 at ``t+7``, ``t+9`` and ``t+11``, and so on,
hold 17 at ``t+38``, at most six of them in any one partition. At 4 to 6
lanes every step skips a position and the store holds 13. An assertion
checks the store's occupancy against its depth in every simulation, and
``make test-store`` sends that densest input over a whole symbol.

Below 7 lanes the vectored slots of a partition share one write bus. Each
24-bit field of the bus carries either the admitted tone's sample of that
port or the partition's result, and each slot field's clock gate picks the
writes meant for it, so a slot flop needs no multiplexer of its own. A
result always has the bus at its edge, because the last result of a tone
lands at ``a+38`` at the latest. An admission that meets a result of the
same partition is written one edge later instead, at ``a+2``. Results come
``R`` cycles apart and admissions at least two, so the next edge is always
free. The data field of the input register loads only when the beat is
valid and does not come right after another valid beat, so a beat that will
be dropped for spacing never overwrites it, and it still holds the admitted
beat at ``a+2``. The valid and ``sos`` bits are registered every cycle. The
later write is still in time for the tone bus, whose select loads at
``S+1``, and for the release at ``a+39``. At 7 lanes a partition returns a
result every cycle while it runs, so each slot field keeps its own choice
between admission and result. The in-order store's entries take the input
register alone, with one clock gate for each entry's 24-bit field.

A tone whose position passes through the partition waits for its start in
its partition's start queue, which holds its slot number, group, position
and capture flag. The tone bus to the partition is a read port of the
partition's vectored slots (a 2-to-1 select at 3 lanes), selected by the
slot number of the tone that started last. It carries
the tone's samples from ``S+1`` until the partition's tone register has
loaded them at ``S+4``. The select register loads at ``S+1``, and the slot
was written at ``a+1``, or at ``a+2`` when its write met a result (see
below), so at ``S+1`` at the latest. Nothing else changes the
selected slot before ``S+4``: the tone's first result replaces a sample at
``S+7+R``, the next start comes ``8R`` cycles later at the earliest, and the
slot is released at ``a+39``. The top keeps no copy of the tone beside its
slot.
When a tone is admitted at ``a+1`` with its start at ``S``, the tones still
waiting ahead of it start at ``S-8R``, ``S-16R`` and so on, and none of them
before ``a+1``. Since ``S <= a+31-8R``, that is at most
``floor((30-8R)/8R)`` tones, so the queue has ``1 + floor((30-8R)/8R)``
entries: three at 7 lanes and one at 3, where a tone never waits behind
another.
The slot number is the tag that the tone carries through the partition and
back with each result.

The release of admitted tones runs through a delay line from admission to the
output register, which holds the valid bit, ``sos``, partition and kind
(vectored or not) of each cycle. A dropped beat leaves an empty stage in it.
The output register reads the head of the in-order store, or the vectored
slot that a pointer of the partition names, since a partition's vectored
tones also leave in order.

The slots stay with their partition rather than being shared, because all
four partitions can start at the same edge while the output reads, so a
shared store would need four read ports and a five-way write select on every
bit. The in-order store has one write port and one read port.

Lanes
~~~~~

``LANES`` (3 to 7) is a package parameter that both levels read. It is 3, the
value whose partition comes nearest to the size estimate of about 24,000
cells (28,705 cells at 3 lanes, run ``lanes`` in the run records). Every
accepted value is above the estimate, and the excess lies in the roughly
22,000 cells that do not depend on ``LANES``, so the estimate of the
requirements is taken as too low rather than met by padding or cutting.

A row takes ``R = ceil(7/LANES)`` cycles, so a vectored tone takes ``8R``
cycles in the partition. Row ``v`` of a tone started at ``S`` leaves the
partition at ``S+6+(v+1)R``, and the last victim is in its slot at
``S+7+8R``. The wait budget is then ``30-8R`` cycles: 22 at R = 1, 14 at
R = 2 and 6 at R = 3.

Only the positions that can finish within 40 cycles pass through the
partition: all four at ``LANES`` = 7, positions 0 and 2 at 4 to 6, and
position 0 at 3. A tone at such a position is queued and started whether or
not ``VECTOR_EN`` is set, so that its samples can be captured on a sync
symbol. ``VECTOR_EN`` and the clear state at its start decide whether its
correction uses the coefficients or is zero. Tones at the other positions
never enter a partition and leave their slot unchanged.

At 3 lanes that is a quarter of the tones (512 of a symbol's 2,048), below
the proportional share of 3/7 (about 878). The limit is the latency. A tone
sampled at edge ``t`` can use the multipliers at edges ``t+6`` to ``t+35``
at most, so the tones of one group, sampled at ``a`` to ``a+6``, share the
36 edges from ``a+6`` to ``a+41``, which hold 108 lane products at 3 lanes.
Two tones need 112 products (8 rows of 7), so no packing of the products
onto the lanes vectors a second tone of a group at full rate. Four lanes
give 144 products in that window and 128 in the 32 cycles between a
partition's groups, which is enough for two tones in every group.

A shorter partition pipeline would not give two tones to every group at 3
lanes, because the lanes themselves run short. At full rate a partition gets
a group every 32 cycles, and three lanes give it 96 products in that time
against the 112 of two tones. With a pipeline two cycles shorter, a group's
window grows to 38 edges (114 products) and a single group has room for two
tones. Two neighbouring groups that both take two tones need 224 products,
though, and their windows cover 70 edges together (210 products). At most
every other group could then vector a second tone, which is 3/8 of the tones
(768 of 2,048).

Within the 40-cycle latency a tone sampled at ``t`` has at most the edges
``t+1`` to ``t+39`` for its products, whatever the pipeline. A group's window
is then 45 edges (135 products) at most, and no group can take three tones
(168 products). The whole share of 3/7 is 12/7 tones per group on average.
With runs of at most two neighbouring groups taking two tones, the average
is 5/3 at best, so the share needs runs of three. Such a run needs 336
products, which three lanes give in 112 edges, and three groups span 64
cycles plus one group's window. The window would have to be 48 edges at
least, which no pipeline fits in the latency. The share therefore stands as
a stated shortfall of the 3-lane build.

Partition data path
-------------------

The partition issues one victim row every ``R`` cycles (three at 3 lanes), victims 0 to 7 in order. Row ``v`` holds the seven coefficients of
victim ``v``, one per disturber slot ``s`` = 0 to 6, where slot ``s`` is
disturber ``d = s`` for ``s < v`` and ``d = s+1`` otherwise.

Coefficient rows are banked by victim parity. Bank 0 holds even victims and
bank 1 odd victims, and the row address inside a bank is ``{lg, v[2:1]}``
(9 bits). Each bank is a pair of 512x64 macros holding the low and high 64
bits of the 128-bit row. Slot ``s`` sits at row bits ``18s+17`` to ``18s``,
with I in the upper nine bits and Q in the lower nine, and bits 127:126 are
zero.

The macros' read data arrives 6.42 ns after the clock at the slow corner.
After 5% derate, 0.24 ns of uncertainty and setup, about 0.6 ns is left of
the cycle, so each macro's read data is registered right at its pins. The
bank select is a 2:1 mux at the input of the multiplier stage in the next
cycle, which costs no cycle.

Arithmetic
~~~~~~~~~~

Samples are 12-bit signed I and Q, coefficients 9-bit signed I and Q with a
weight of 2^-8. For victim ``v`` of tone ``x``:

.. code-block:: text

   accI = sum over s of ( cI(v,s) * xI(d) - cQ(v,s) * xQ(d) )
   accQ = sum over s of ( cI(v,s) * xQ(d) + cQ(v,s) * xI(d) )
   yI   = sat12( xI(v) + ((accI + 128) >>> 8) )
   yQ   = sat12( xQ(v) + ((accQ + 128) >>> 8) )

``>>>`` is an arithmetic shift and ``sat12`` clamps to -2048 to 2047. A product
is at most 2^20 in magnitude and the sum of seven fits 24 bits. A tone that is
not vectored (``VECTOR_EN`` clear, or a clear running when it starts) reads no
coefficients and uses ``acc = 0``, so it leaves the block unchanged.

Each lane forms its complex product with three multipliers
(``k1 = c_I (x_I + x_Q)``, ``k2 = x_I (c_Q - c_I)``, ``k3 = x_Q (c_I + c_Q)``,
real ``k1 - k3``, imaginary ``k1 + k2``), which is exact. The stage after the
multipliers combines them and sums the seven lanes. The last stage adds the
victim's own sample, rounds and saturates.

The tone stays in the partition until its last row has passed the multiplier
stage. The partition's tone register loads at ``S+4`` from the tone bus and
holds for ``8R`` cycles, and the victim's own sample is piped on with its row
to the last stage. The partition reads the tone bus at ``S+4`` only, so the
top keeps it stable from ``S+1`` to ``S+4``.

Bank slots
~~~~~~~~~~

Consecutive rows alternate banks, so at 7 lanes each bank is free every
other cycle while the data path runs. Below 7 lanes a row keeps its bank for
all ``R`` cycles, so that its read data holds at the macro pins while the
lanes work through it. Only the first cycle of a row reads, and an update
write may take the row's later cycles, since a write leaves the macro's
output unchanged. The partition's start register announces a tone one
cycle before its first row, so the slot arbiter knows every data-path slot
ahead. Each bank's address register is loaded by, in order of priority:

1. the data path (its rows are never delayed);
2. the clear engine;
3. the register bus (one access at a time);
4. the LMS update engine.

A register write and a clear write use the macro's bit mask, so they need no
read.

Sync symbols and the LMS update
-------------------------------

Sync symbols are not flagged on the tone interface. A symbol index advances
at every valid beat with ``sos`` and wraps at ``SYNC_PERIOD``, and the symbol
whose index equals ``SYNC_PHASE`` is a sync symbol. Software reads
``SYMBOL_INDEX`` and aligns the block to the line's schedule once. With
``ADAPT_EN`` set, the first tone (position 0) of every group of a sync symbol
is captured.

Capture
~~~~~~~

The partition writes the 192 bits of a captured tone into three 64-bit rows
of its capture memory, at address ``4 lg + k`` for bits ``64k+63`` to ``64k``,
while the tone is in its tone register. It then sets the group's fresh bit,
unless a sync symbol has started since the tone was admitted.

The fourth row of each group, ``4 lg + 3``, holds whether the group's
samples still wait for their error. A capture reads it as it starts, counts
``CAPTURE_REPLACE`` three cycles later when it reads 1, and writes 1 after the
samples. The update engine writes 0 when it loads the group's samples, which
is equivalent to clearing it when the beat is taken, since every capture of
the group is skipped while its update is queued or running. The clear
engine writes 0 into the fourth row of every group during its 512 cycles.
Keeping the flag in the macro saves 128 flops.

The start of a sync symbol reaches each partition in the order of its own
schedule, in two ways. The top sends it to every partition on
``sync_start``, registered beside the error bus, so it arrives in the cycle
of the beat for group 0 of the new symbol, after every beat of the old one,
and clears the fresh bits. A tone admitted before the sync start that still
waits in its start queue, or starts in the cycle of the sync start, comes to
the partition with ``tone_superseded`` set, and a capture still running
when ``sync_start`` arrives is marked the same way. Neither sets a fresh
bit, so the capture of group 511, which ends a few cycles after the next
``sos`` when symbols follow each other, belongs to the earlier symbol.

Error feedback
~~~~~~~~~~~~~~

Error beats are counted from the ``sos`` of each sync symbol, so the n-th beat
is global group ``n``. The top forwards it to partition ``n mod 4`` with local
group ``n div 4``. Beats past group 511, and beats before the first sync
symbol after reset, are dropped and counted in ``ERR_EXCESS``. A beat
registered in the same cycle as the sync symbol's ``sos`` is group 0 of that
symbol. The demappers must deliver a sync symbol's errors before the next sync
symbol starts. An update takes ``MU`` when it starts, and again when it
resumes after being set aside, so the rounding constant and the shift of
every row come from one value. A write to ``MU`` applies from the next
update.

In the partition the beat goes through a three-entry error queue to the
update engine, which rewrites the group's eight rows:

.. code-block:: text

   p_I = e_I(v) x_I(d) + e_Q(v) x_Q(d)        e times conj(x)
   p_Q = e_Q(v) x_I(d) - e_I(v) x_Q(d)
   r   = p                              when MU = 0
   r   = (p + 2^(MU-1)) >>> MU          otherwise
   c'  = sat9( c - r )                  for I and Q apart

Here ``e`` is the 8-bit error of port ``v``, ``x`` the captured 12-bit
samples and ``sat9`` clamps to -256 to 255. One row is read, all seven
coefficients are updated and the row is written back. A group needs 8 reads
and 8 writes, four of each per bank, which fit in about 16 free bank slots
while the data path runs. Error beats reach a partition at most every 32
cycles at the rated 8-cycle beat spacing.

``PSTATUS`` bit 5 records that the
partition has dropped an error beat as stale or on a full queue (rules 3
and 4 below) since the last write to either of the two counters, so
software reads the counters only when they hold something (interface
description, Partition window).

Rules
~~~~~

These rules keep the coefficients consistent. Each is tested by the case
named in the design review record.

1. A row's read-modify-write is atomic. A register write or a clear write to a
   row whose update is open (read, not yet written back) waits until the row
   is written back.
2. No coefficient write (update, register or clear) is sampled by a macro
   between the first and the last coefficient read of one group instance (the
   vectored tones of one group in one symbol). The group's window opens when
   the partition's start register announces the first vectored tone of the
   group and closes at the first of:

   * the last row of the group's last vectored position (3 at 7 lanes, 2 at 4
     to 6, 0 at 3) has been read;
   * the partition starts any tone other than the next vectored tone of the
     same group instance (another group, or a lower or equal position after an
     early ``sos``, or a tone that is not vectored);
   * the window's timer reaches 2,048 cycles;
   * a clear starts, once the rows already announced have been read.

   The timer starts at 0 when the window opens. While a coefficient write or
   a queued update of the group waits, it goes on counting after the window
   closes and into the next window of the same group. A start of another
   group, or a new window with nothing of the group waiting, restarts it. A
   write or update of the group that still waits when the timer reaches
   2,048 cycles is held until it is served (the write issued, the update's
   queue entry released). Until then a start of its group opens no window
   and its announce blocks nothing. The tones are still vectored with the
   same latency, so later tones of the instance may read a newer set, as
   after a time-out. A coefficient write behind its group's windows is
   therefore issued at most 2,049 + ``ROW_CYCLES`` cycles after it enters the
   partition's request register (2,052 at 3 lanes), and an update waits at
   most 2,048 cycles for windows of its group that follow each other. Full
   symbols never reach the time-out.

   Because the partition learns of a new symbol only through its own start
   register, in schedule order, a window is never closed while earlier tones
   of the group are still reading. A stream that stops or pauses inside a
   group reaches the time-out, and the group's later tones can then use a
   newer set. At 4 to 7 lanes, clearing ``VECTOR_EN`` between two positions
   of a group closes the window at the first unvectored tone. At 3 lanes a
   window holds one tone and closes after its last row.
3. A group is fresh from the end of its capture in the current sync symbol
   (the one from whose ``sos`` the beats are numbered). The start of the next
   sync symbol clears every fresh bit. A beat for a group that was not
   captured in the current sync symbol, or whose beat was already taken, is
   dropped and counted (``ERR_STALE``). A sync symbol numbers one beat for
   each group, so a taken beat needs no bit of its own. A capture into a
   group whose error is queued or being processed is skipped and counted
   (``CAPTURE_SKIP``), since the update is still reading those samples. A
   capture that replaces samples whose error never came, from this or an
   earlier sync symbol, is counted (``CAPTURE_REPLACE``). So a beat never
   pairs one symbol's error with another symbol's samples.
4. An error beat that finds the queue full is dropped and counted
   (``ERR_OVERFLOW``). Its group stays fresh until the next sync symbol
   starts, and the group's next capture replaces its samples and is counted
   (``CAPTURE_REPLACE``).
5. After ``rst_n``, and on a write of 1 to ``CLEAR``, the clear engine writes
   zeros to every coefficient row, both banks in parallel (512 cycles).
   Tones that start while it runs are not vectored and pass with the same
   latency, and captures are skipped and counted. Before it writes, the update
   engine finishes the row it has open and stops, the error queue is emptied
   and every fresh bit is cleared, so no update can follow the clear with old
   data. Register accesses to coefficients wait until the clear has finished,
   so a coefficient written after a clear was accepted is never erased by it.
   A clear request while a clear runs is ignored.

The update engine takes the oldest queued beat whose group has no open or
announced window, so one blocked group never stops the others. A window can
also open while its group is being updated, since a tone may arrive at any
time. The engine then sets that group aside. Rows already written stay
written, and every tone of the instance reads them. A row that was read but
not yet written back is dropped. The queue entry stays, with the number of
rows done, and the engine serves other groups. Once the window has closed it
resumes the group at its first unwritten row, after reading the captured
samples again. An error stream at the rated spacing is therefore never lost
behind a group that is being read.

Register access
---------------

The AXI4-Lite slave runs on ``axi_clk`` and turns each transfer into exactly
one request on the register bus in the clk domain. The bus selects the top's
own registers or one partition by address bits 19:16, and each partition
decodes its own 64 KiB window. A coefficient access waits for a free bank
slot and for the rules above, so the bus has a request and acknowledge
handshake and no fixed latency.

The request and its completion cross the 2:1 boundary as toggles. The AXI
side flips its request toggle when it has a transfer, and the clk side flips
its completion toggle when the target has answered. The completion data stays
in clk-side registers until the next request, so the AXI side reads it at its
own next edge and neither clock phase loses or repeats an access.

The toggles and their reference copies have no asynchronous reset, so no
asynchronous reset ever changes a signal that the other domain samples. Each
domain keeps a hold flag that is set while its synchronized reset is low. A
domain's own toggle is cleared synchronously while its hold flag is set, and
each side reloads its copy of the other side's toggle while either hold flag
is set. The flags are sampled by the other domain as ordinary synchronous
signals one cycle ahead of any toggle change they cause, so a reset on either
side can neither create nor replay an access.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per partition
     - total
     - use
   * - coefficient bank 0
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 8
     - even victims, low and high halves of a row
   * - coefficient bank 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 8
     - odd victims, low and high halves of a row
   * - capture memory
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - 4
     - sync sample sets, three rows per group

Each macro is 784.48 x 191.34 um (0.150 mm2), and twenty make 3.00 mm2. Every
macro sits behind one wrapper module with ``A_DLY`` tied high and the BIST
ports tied off inside it. At the slow corner the data and mask inputs need
about 1 ns of hold, so about 700 inputs per partition get hold padding, which
sits in the macro channels. The 1024x64 shape is withdrawn in this release.
The library set is derived by a build script from the installed kit without
it, and a project check fails on any netlist, DEF or GDS that names it.

Partition boundary
------------------

Every partition port is registered on both sides of the boundary, so each
crossing has a whole cycle for the wire along the spine and into the
partition. The cycle is split evenly. The error data is registered inside
the partition by the queue entry that takes the beat, not by a boundary
register of its own. The tone bus is the exception on the
top's side: it leaves the vectored slots' flops through their read
multiplexer. At the slow corner the select register, its buffer tree to 192
multiplexers and the multiplexer took about 1.9 ns with derating at seven
slots, which left about 1.9 ns of the top's 3.76 ns for the wire to the
partition's pins, and the 2:1 select at 3 lanes takes less. So each
partition's slots belong on the spine opposite its tone pins, and the output
register's read of the slots and the in-order store, which has a whole
cycle inside the top, takes the long wire instead.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget at the partition (against ``clk``)
   * - tone bus with ``tone_superseded``, error bus with ``sync_start``,
       register request, ``mu``, ``clear_start``, ``rst_n``
     - in
     - input delay 0.0 to 4.0 ns
   * - results, register response, ``clear_busy``
     - out
     - output delay 0.0 to 4.0 ns

The tone bus is sampled at ``S+4``, three cycles after its select register
loads, but it is timed as an ordinary single-cycle path. ``rst_n`` of the partition is the top's
synchronized reset.

Flat timing checks these crossings with both levels' routed netlists linked
together, in both modes at the slow and fast corners. Every flat timing run
reads each level's netlist and parasitics from that level's sign-off run,
which made its own extraction, and fails when that run did not judge the
layout as it stands. The landing check, which has no sign-off runs, reads
the flow's own extraction at both levels instead. In release 1.3 the base's flat timing read the flow's
extraction and the metal revision's read sign-off's, so their setup slacks
(+0.112 and +0.147 ns) did not compare.

Timing budgets at the block ports
---------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``tone_in_*``
     - ``clk``
     - 0.0 to 3.6 ns
     -
   * - ``tone_out_*``
     - ``clk``
     -
     - 0.0 to 5.2 ns
   * - ``err_in_*``
     - ``clk``
     - 0.0 to 5.2 ns
     -
   * - ``s_axil_*``
     - ``axi_clk``
     - 0.0 to 8.0 ns
     - 0.0 to 8.0 ns

Delays count from the clock's mean arrival at the registers. Inputs are driven
by ``sg13g2_buf_2`` and every port is loaded with 20 fF. Setup uncertainty is
3% of each period and hold uncertainty 50 ps, with 5% OCV, at the slow
(1.08 V, 125 C) and fast corners. The east-edge ports leave 8.0 - 5.2 -
0.24 = 2.56 ns inside the block, so their registers sit within about 100 um of
the east edge and nothing else is on those paths. Every block port is
registered right at the edge.

The mean arrival of ``clk`` over every register, the partitions' deeper
trees included, comes earlier than over the top's registers alone, so flat
timing reads the hold of paths from ``tone_in_*`` and ``err_in_*`` later
than the top's own timing does (0.135 ns at ``tone_in_data[39]`` on the
flow's parasitics, in the layout of release 1.7's RTL at 0a45194, before the
allowance below). The top's layout flow therefore repairs those
inputs' hold against a minimum input delay 0.1 ns below the SDC's, on top
of its hold margin after routing; sign-off, flat timing and the hand-off SDC
read the SDC as it stands.

Floorplan
---------

Data enters at the west, leaves at the east, and control comes from the
north. The top's own logic is a horizontal spine across the middle of the
die. The four partitions sit two above it and two below, each with its pin
edge against the spine, and the upper two are mirrored copies (MX) of the
lower two. The plain channels between the two upper and the two lower
partitions are 40 um at most and carry the AXI, clock and reset wires from the
north edge down to the spine.

Along the spine, from west to east: input registers, admission and start
queues, distributor, register block (under the north channel), error distributor, tone
store, and the east-edge output and error registers.

Inside a partition (lower orientation, pin edge north) the main logic is a
band along the pin edge. Below it the five macros form one column against the
west edge, pins facing logic. From north: capture memory (pins up), bank 0
low (pins down), a logic channel, bank 1 low (pins up), bank 0 high (pins
down), a logic channel, bank 1 high (pins up). Each channel holds the
read-data registers, input drivers, tie cells and hold padding of the two
halves facing it, so both banks' bit ``i`` meet at the same x. A channel is
16 rows: five rows of cells against each pin edge and six rows in the middle
for the wires, which all leave by the channel's east mouth on Metal3 and
Metal5. The placer sees the channels blocked, so no other logic is drawn
into them, and the read registers are then put against their pins. Each
constant goes to the macros' tied pins through tie cells shared by up to
eight pins that stand together. The rest of the logic fills the column east
of the macros and the band along the pin edge, which is at least 119 um
high.

The sizes of the outline are derived from measured cell areas in the run
records and join the locked limits at RTL freeze. Partition utilization is
the standard-cell area over the partition core less its macros and their
halos, and top utilization is the top's own standard-cell area over the die
core less the partitions and the channels. The routed partition may hold at
most 64.0% and the routed top at most 66.0%, and the layout checks fail above
either. They also fail a placed design that
leaves too little room for what the flow adds after placement (the bars and
their reasons are in the flow settings). The die is a rectangle of aspect 1.0 to 1.3 and at most 7 mm2.

Size budget
~~~~~~~~~~~

The outline is budgeted in height and width, because the macro column fixes
a partition's height before any logic is counted. The partition's core is as
tall as its column and band:

.. list-table::
   :header-rows: 1

   * - item
     - height
   * - five macros, 191.34 um each
     - 956.70 um
   * - two channels of 16 rows with their pin halos
     - 2 x 72.26 um
   * - halos and gaps
     - 8.00 um
   * - macro column
     - 1,109.22 um
   * - band along the pin edge
     - 119.28 um
   * - partition core, 325 rows
     - 1,228.50 um
   * - partition with its margins
     - 1,236.06 um

Two partitions, the spine and the die margins (11.34 um top and bottom) make
the die's height, and two partitions, the 39.84 um channel and the margins
(4.32 um each side) its width. The partition's width follows from its row
area at 64%, 1,192.32 um, which gives a die 2,433.12 um wide. At 7 mm2 the
die may then be 2,877.0 um high, which leaves a spine of 382.2 um. The top's
floorplan gives the spine 101 rows (381.78 um) for its cells at 66% with a
growth of 22% over the scan netlist, so the die is 2,433.12 x 2,876.58 um,
6.999 mm2, with an aspect of 1.18.

Synthesis gives the cells of each unit, and the layout adds scan twins, the
clock tree, repair, hold padding, port buffers and diodes. The growth from
synthesis to the routed layout was measured as 1.33 in the partition and
1.50 in the top (area-4 in the run records). The partition's rows hold
415,900 um2 at 64% and the top's spine 610,900 um2 at 66%, so the budgets at
synthesis are 313,700 um2 for the partition and 406,500 um2 for the top.
Each unit's budget is its share of its level's budget. The figures are from
the table of each unit in the run records (LANES = 3).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area at synthesis (um2)
     - budget (um2)
   * - ``u_lms``, LMS update engine
     - 10,413
     - 493
     - 118,250
     - 115,970
   * - ``u_datapath`` with three lanes
     - 8,060
     - 649
     - 103,771
     - 101,770
   * - ``u_queue``, error queue
     - 1,981
     - 696
     - 45,731
     - 44,850
   * - ``u_store``, control and the rest
     - 2,613
     - 697
     - 52,110
     - 51,110
   * - partition
     - 23,067
     - 2,535
     - 319,862
     - 313,700
   * - ``u_merge``, tone store and release line
     - 13,748
     - 5,278
     - 341,247
     - 340,860
   * - start queues, admission, error distributor
     - 1,228
     - 655
     - 37,418
     - 37,418
   * - registers, bridge, AXI slave, synchronizers, own buffers
     - 1,640
     - 343
     - 28,222
     - 28,222
   * - top
     - 16,616
     - 6,276
     - 406,887
     - 406,500

The top meets its budget within 0.1% with every module kept, and the flow's
flat synthesis (402,401 um2) is inside it. The partition is 2% over, which
is why its routed cells filled 64.9% of the rows in release 1.1; release 1.2
takes the difference out of the layout's growth instead (below).

Release 1.0 met the partition's budget and missed the top's by 49%, all of
it in the 28 tone slots, which left the die at 7.336 mm2. Release 1.1 takes
the die below 7 mm2 with the behaviour unchanged. Each candidate was
estimated first and then measured at synthesis and at placement, and global
route judged the ones that touch routing. The run records give every run
behind these figures (area recovery for release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 22 8

   * - candidate
     - estimate
     - at synthesis
     - at placement or global route
     - taken
   * - tone store split by position: two vectored slots a partition and a
       17-entry in-order store
     - 0.145 mm2 of die
     - top 488,885 to 409,237 um2 (7,146 to 6,364 flops)
     - top cells 680,966 to 574,842 um2, die 7.336 to 7.168 mm2
     - yes
   * - start queues and tone bus select keep only the slot and position bits
       that can differ
     - about 50 flops
     - top 409,237 to 402,401 um2 (6,276 flops)
     - spine two rows shorter at the same allowance
     - yes
   * - shared tie cells, eight loads each
     - 6,400 um2 of partition cells
     - none
     - partition cells 396,987 to 391,511 um2, routing reserve 222 to 28
       gcell edges
     - yes
   * - macro channels with 6 routing rows instead of 8
     - 11,982 um2 of outline
     - none
     - 11,707 um2 of outline, no overflow (5 rows overflowed in three of
       five placements, 4 in all)
     - yes
   * - macro side halo 4 um instead of 8
     - 4,195 um2 of outline
     - none
     - 4,166 um2, no overflow
     - yes
   * - macro pin halo 2 um instead of 4
     - 3,170 um2 of outline
     - none
     - 39 gcell edges over at the pin edge
     - no
   * - east margin of one site, south margin none
     - 6,890 um2 of outline
     - none
     - 6,944 um2, but the TopMetal1 straps then end 0.63 um outside the
       outline
     - east only
   * - band one row shorter (123.06 to 119.28 um)
     - 4,510 um2 of outline
     - none
     - routed with no router violation
     - yes
   * - clock leaves driven by buf_4 instead of buf_8
     - 3,000 to 6,000 um2 of outline
     - none
     - clock-tree stage 4,400 to 5,300 um2 smaller, skew 62.6 ps
     - yes
   * - no north and west margins either
     - 7,484 um2 of outline
     - none
     - clean at global route, but the pin routes use the north margin
     - no
   * - placement density 0.80 instead of 0.70
     - small
     - none
     - 2,971 um2 fewer cells at global route, one of four placements at
       -0.047 ns setup
     - no
   * - repair allowances at the measured growth (partition 0.14, top 0.22)
     - none
     - none
     - utilizations 64.9% and 65.3% routed
     - yes

Two changes to the top's layout came with the smaller spine. Global
placement pulled AXI slave logic into the north channel, which then carried
170 nets against 132, so the channels are closed to it for that step. The
buffers that pad axi_clk's root stood at its pin in the channel's mouth and
now stand evenly down the channel as repeaters of the root wire.

The partitions are 1,192.32 x 1,236.06 um (1,473,780 um2 against
1,514,988) and the die is 2,433.12 x 2,876.58 um, 6.999 mm2. The layout
growth over the scan netlist was measured again on the release-1.0
databases and on the new store's first placement before it entered the
budget, since the earlier figures came from the 7-lane top.

Release 1.1 left the partition's routed cells at 64.95% of its rows. Release
1.2 brings them under 64% on the same outline. Utilization is the layout
checks' figure: routed standard cells, filler and decap left out, over the
placement rows, which leave out the macros, their halos and the channels'
routing rows in the partition and the partitions and channels in the top.
At release 1.1's rows the partition holds 415,936 um2 of routed cells at
64.0%. A partition site costs 2,761 um2 of die and a spine row 9,200 um2, so
the outline was settled first: the spine keeps 101 rows, because the top's
routed growth (18.9 to 21.6% at 101 rows, 21.2 to 21.9% at 100) is above
the 21.3% that 100 rows allow, and the partition needed no site. Each
candidate was estimated, then routed at both levels over four placer seeds
and taken on the top of its band (run records, utilization for release
1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 18 34 8

   * - candidate
     - estimate
     - routed over four seeds
     - taken
   * - partition: hold margin after routing 0.04 ns, derived from the gaps
       between the flow, sign-off's parasitics and flat timing (largest
       0.017 ns)
     - 6,000 to 7,100 um2 of partition cells
     - 412,780 to 416,031 um2 (63.5 to 64.0%)
     - yes
   * - partition: the timing-driven placer's own repair left out of the
       netlist
     - up to 28,000 um2
     - 415,117 to 421,821 um2; one seed at -0.093 ns setup
     - no
   * - partition: repair gives slack beyond the target back
     - a few thousand um2
     - 416,980 to 418,784 um2; with the others, sign-off setup +0.13 to
       +0.16 ns where it read -0.013 ns without
     - yes
   * - both levels: scan chains keep each clock net's flops together
     - 2,244 um2 of partition and 1,700 to 9,500 um2 of top hold padding
     - partition 414,549 to 416,267 um2; top 599,249 to 605,075 um2 with
       every seed clean, where two of four had failed
     - yes
   * - top: builder's own clock leaves
     - 5,600 um2
     - top 595,999 to 610,058 um2, band top 5,000 um2 higher
     - no
   * - top: an output's port buffer at its driver, not in the north
       channel's mouth
     - no area; the mouth overflowed on one seed in four
     - top 599,950 to 609,506 um2, every seed clean
     - yes
   * - top: no blanket diodes; the partition's abstract states each pin's
       gate and diffusion areas, measured from its layout
     - 10,723 um2 of top cells
     - no diode needed; with the rest, top 586,869 to 600,062 um2 (63.4 to
       64.8%)
     - yes
   * - top: spine of 100 rows
     - 9,200 um2 of die
     - growth 21.2 to 21.9%, one seed overflowed
     - no
   * - top: hold margin after routing 0.12 ns instead of 0.02, from the
       gap between the top alone and flat timing on paths from input ports
       (0.097 ns)
     - 600 to 5,000 um2 more top cells
     - top 591,750 to 604,720 um2 (63.9 to 65.3%); flat hold +0.021 ns or
       more, where it read -0.001 ns
     - yes
   * - partition sites
     - 2,761 um2 of die each
     - not needed
     - no

With the candidates taken, the partition's routed cells are 411,152 to
413,718 um2 over the four seeds, 63.3 to 63.7% of its rows, and the top's
591,750 to 604,720 um2, 63.9 to 65.3% of its spine, on the same 6.999 mm2
die. The top's band reaches under 64% on one seed; the release's seed gives
65.3%.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found
after the base layers are frozen can be made in metal. A gate cluster holds
what a small fix needs: an inverter, two NAND2, two NOR2, an AOI21, an
OAI21, a MUX2, an XOR2, a buf_4 and a delay cell (dlygate4sd3, because hold
at the fast corner is the thinnest margin). That is 116 um2 of cells, and
its 22 inputs take about 25 um2 of tie cells. Spare flops (sdfrbp_1, 69
um2) stand apart from the clusters and are fewer.

The sites come from the floorplan's regions. The partition has two
clusters in each macro channel's own rows (the channels' read-data
registers lie along 763 um, and no other row is within 200 um of a
channel's west end), two in the band along the pin edge and four in the east
column, each set spread evenly along its region, and one flop in each
channel. The top has 16 clusters on a grid of 8 by 2 over the spine and 4
flops along its centre line.

Spares and their ties count in utilization like any other routed cell.
Each level takes as many sites as fit under its target at the top of its
band over placer seeds 1 to 4, all routed (run records, spare cells for
release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - candidate
     - routed cells over seeds 1 to 4
     - taken
   * - partition: 9 clusters (3 in the east column), 2 flops
     - 411,713 to 415,196 um2 (63.35 to 63.89%)
     - no, 10 fit
   * - partition: 10 clusters, 2 flops
     - 411,413 to 412,749 um2 (63.30 to 63.51%)
     - yes
   * - partition: 11 clusters (3 in the band), 2 flops
     - 416,274 um2 (64.05%) on seed 4
     - no
   * - top: 20 clusters (10 by 2), 4 flops
     - global route overflowed on seed 1 (13 edges in the north channel's
       mouth); 598,364 to 607,483 um2 on seeds 2 to 4
     - no
   * - top: 16 clusters (8 by 2), 4 flops
     - 598,531 to 605,540 um2 (64.66 to 65.42%)
     - yes
   * - top: 12 clusters (6 by 2), 4 flops
     - 596,992 to 598,033 um2 (64.50 to 64.61%)
     - no, 16 fit

The scatter between seeds is larger than the spares themselves (1,299 um2
of spare cells in the partition and 2,134 um2 at the top), so a candidate is
judged only on its band. The reach that results is the straight-line
distance from a logic cell to the nearest cluster. In the partition it is
304 um at most, at the input buffers in the pin edge's west corner, and
2,878 cells lie beyond 200 um. At the top every spine cell lies within 188
um of a cluster. The 161 cells in the two channel mouths (port buffers and
the clock roots at the north and south edges) lie up to 1,353 um away, so a
fix there needs longer wires. ``make spare-list`` writes every spare with
its place and the changes that use it (``doc/spares.csv``).

Spares are made after the scan stitch and before detailed placement. Their
inputs join the design's tie nets without dont_touch, so that the tie step
of detailed placement shares them out within the fanout limit of 8 as it
does every other constant input. The spare gates are set dont_touch right
after that step. Each spare flop is an ordinary sink of the ungated ``clk``
net, which the tree builder balances like any other register, and it is
spliced into the chain after the nearest flop on that net, with D tied low
and its reset tied off. A change that uses it moves only D and the reset in
metal, and it stays on its chain. The reset pin then joins the level's
reset net, at its nearest leaf or, where that leaf is far, ahead of the
leaves through a spare buf_4. The flops stand apart from the logic, so a
change that uses one can need a cluster's buf_4 on its longer wires.

Metal-only changes
------------------

A metal-only change (an ECO) is kept under ``eco/NAME/``: the RTL change as
a patch, any testbench change as a patch, and a script for each level that
it rewires. A change can follow an earlier one, named in
``eco/NAME/follows``, so the metal revisions of a release form one chain and
each of them holds every change before it. ``make eco-part ECO=NAME`` and
``make eco-top ECO=NAME`` copy ``rtl/`` and ``tb/``, which stay as released,
apply the patches of the chain to the copies in order and synthesize the
patched RTL again. Each level starts from the routed database that the
followed change left at that level, or from the base build's where no
earlier change touched it. The script rewires spares and ties on that
database, the router reroutes only the nets that the script names, and the
database, DEF, netlist, parasitics and GDS of the variant are written under
``build/eco/NAME/``. The script lifts dont_touch on exactly the cells and
tie nets that it rewires, and sets it again after the route. The stage
refuses a change that creates, removes, moves or resizes any cell, or that
changes a net that the script did not name.

A script finds what it rewires from the registers, ports and spare cells
that the signals connect, and from the gates of the synthesized netlist
between them, which it follows through buffers, delay cells and inverters.
It never names a net or cell that placement or repair made, because the
base layout can change under a revision, and the layout's repair can even
leave a synthesized net name on the inverse of its signal. Where a gate it
expects is missing or takes other inputs, the script stops.

Each change has its own sign-off configuration at every level it changes
(both, for a change in the partition), with the same limits. Its design
description names the patched copies of the RTL and the testbench, and its
``[frozen]`` table starts from the level's final DEF of the base build and
keeps the base layers, ports, pins, pin order and outline. It is run whole,
after the base and the revisions before it, and a revision's partition is
run before its top.

Sign-off's equivalence check compares the layout's netlist with the
configuration's synthesized netlist. At the top that is a fresh synthesis
of the patched RTL. In the partition it is the release's synthesized netlist
with the change's script run on it in netlist mode, where each spare it
takes is a new cell of the same kind (``eco_synth.v``). A fresh synthesis of
the patched partition maps the multipliers differently from the release's,
and against it the check left five product bits of ``u_datapath``
undecided (a trial of the second revision). Sign-off's rtl check still
compares the layout with the patched RTL, and the project's equivalence
step proves it equal to the fresh synthesis.

A change in the partition is a variant at both levels. The router moves
neighbouring wires and clock trunks, so the partition's views are written
again from the variant's database: the abstract with its antenna figures
read again (a pin that gains a gate loses its zero gate area), the netlist,
and the timing models, one session a corner. The partition's configuration
of the change runs whole first. The top of the same change then reads the
variant's views and merges its GDS, and the top's configuration names them
and the partition run's sign-off report, so that its check of levels finds
the variant's run. A change that leaves the partition as it is takes the
partition of the change it follows, or the base's. Flat timing, the bench
on the routed netlists, scan shift and equivalence are run on every revision
with its own partition, never with the base partition under a revised top.

Release 1.5 had two metal revisions on its base layers, described below.
Releases 1.6 and 1.7 carry what they changed in their RTL and base layers
(``ID`` reads 0x58544301 again, and ``PSTATUS`` bit 5 is built in), so their
builds run no revision. The two changes apply to release 1.5's base layers only, and
their scripts run at commit d8e2fd9.

The first metal revision (``eco/id_rev2``) changes the top's ``ID`` from
0x58544301 to 0x58544302, and every later revision changes its low byte
again. On a read of offset 0 the read data flops of bits 0 and 1 take a 0
and a 1 through three spare gates nearest to them (an AOI21 and two NAND2),
which read the base layers' own decode of offset 0, and every other read is
left as it was. It changes the top only.

The second metal revision (``eco/id_rev3``) follows the first. It adds
``PSTATUS`` bit 5 (error beats dropped) to the partition, so to all four
copies, and sets ``ID`` to 0x58544303. In the partition the bit is held in
one of the two spare flops (sg13g2_sdfrbp_1). Spare gates form its D input
from the two drop events, its own output and the clearing writes of the two
error counters, and its output enters bit 5 of the register read data when
``PSTATUS`` is read. Its reset pin moves from its tie to the partition's
reset net, and it stays on its scan chain. The reset is taken four buffers
below the reset port, through the spare buf_4 nearest that net's buffer,
because the nearest leaf lies about 450 um away at the end of 15 buffers,
and from there the flop's recovery path became the partition's longest and
the top missed the reset input by 0.11 ns. The nearest
spare flop stands about 600 um from the error queue and from the register
read-data flops, so spare buf_4 cells drive the long wires. At the top, bit
0 of ``ID`` is set again. The first revision's AOI21 that cleared it leaves
the function and returns to its ties with its output unloaded, and the D pin
of bit 0's read data flop takes back the net it had in the base layers. Bit
1 keeps the first revision's wiring.

Power and layers
----------------

Partitions route signals on Metal1 to Metal5 and put their grid on Metal5 and
TopMetal1, with supply pins on TopMetal1. Metal5 straps cross the macros'
Metal4 supply pins. The top uses Metal1 to TopMetal2 and joins each partition
from TopMetal2 straps. Static IR drop is shared out as 2.0% to the partition
and 1.0% to the top, since the two add up to the 3% limit. TopMetal2 lines
wider than 5 um keep 5 um from a neighbour they run beside for over 50 um,
straps and rings included.

Power on the workload
---------------------

Power is measured by sign-off's power check, which runs the locked
testbench's sustained workload on the final netlist and takes the typical
corner with extracted parasitics. At the top the four partitions count with
their own runs' figures. Release 1.4 read 22.69 mW for the partition (SRAM
8.68, sequential 6.30, combinational 4.54, clock tree 3.17) and 120.30 mW
for the block, of which 29.5 mW was the top's own logic.

The goals stand a tenth below those figures, as ``power_mw`` goals in each
level's shared sign-off settings, so every layout of that level carries
them.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.4
     - goal
   * - partition
     - 22.69 mW
     - at most 20.5 mW
   * - block (top run, partitions included)
     - 120.30 mW
     - at most 108.0 mW

The partition must lose 2.2 mW. Its flops that are clocked in every cycle
and mostly hold cost 4.5 to 6 uW each from the clock pin alone, and behind a
closed gate about 1 uW. Those on ungated clock nets, with a tenth off the
clock tree, are worth about 3.3 mW after the gates' own power. Flops behind
the product and accumulator gates, which open in 24 of every 32 cycles, are
not counted, because a new gate cannot lower them. With four partitions at
20.5 mW the top's own logic may take 26.0 mW, so the top must lose 3.5 mW.
Its idle flops, the error beat register and the release line's fields are
worth about 4.4 mW, and only with the top's clock tree cut as well.

Clock gates
~~~~~~~~~~~

Register groups whose load is sparse sit behind a clock gate, made through
the clock gate wrapper from a condition that the RTL already computes. Every
gate takes ``scan_en`` on its test enable, so in shift every gated flop is
clocked and stays on the chain of its clock net. A gate over registers with
a reset also opens while the reset is asserted. The flops reset without a
clock, but a simulation whose reset is low from time zero sees no reset edge
and would leave them unknown behind a closed gate.

The groups were chosen from release 1.4's per-instance power list
(``runs/power-units-1.4.rst``). In the partition 15 new gates put 711 more flops
behind a gate, and at the top 62 new gates cover 739 flops.

.. list-table:: Partition
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
   * - ``u_store.g_bank[b].u_read_gate``
     - ``read_row[b]``
     - 126 each
     - ``read_valid[b]``, a read of bank b in the cycle before
   * - ``u_store.g_bank[b].u_command_gate``
     - ``command_address``, ``command_full_mask``, ``command_slot``,
       ``command_strobe`` of bank b
     - 17 each
     - ``access_enable[b]``
   * - ``u_queue.u_fresh_gate``
     - ``fresh``, ``capture_current``
     - 129
     - flush, sync start, capture start or end, push
   * - ``u_queue.u_order_gate``
     - ``entry_valid``, ``older``, ``entry_written``
     - 27
     - flush, push, release or set-aside of an entry
   * - ``u_capture_row_gate``
     - ``capture_row``
     - 64
     - ``capture_read_valid``, a capture memory read in the cycle before
   * - ``u_capture_address_gate``
     - ``capture_address``
     - 9
     - capture write, update engine or register read of the capture memory
   * - ``u_count_gate``
     - ``count_stale``, ``count_overflow``, ``count_skip``,
       ``count_replace``
     - 64
     - a clearing write or an event of any counter
   * - ``u_access_gate``
     - ``reg_rdata``, ``reg_ack``, ``reg_error``, ``request_pending``,
       ``read_delay``, ``read_from_capture``
     - 39
     - a request, a coefficient issue, a capture read, a read in flight or
       an answer
   * - ``u_datapath.u_result_gate``
     - ``res_victim``, ``res_tag``, ``res_data``
     - 30
     - ``combine_valid``
   * - ``u_lms.u_issue_gate``
     - ``issue_bank``, ``issue_victim``, ``error_i``, ``error_q``
     - 20
     - a bank read of the update engine
   * - ``u_window_gate``
     - ``window_open``, ``window_group``, ``window_position``,
       ``window_timer``
     - 21
     - ``start_valid``, an open window, a running timer or an access of
       the window's group waiting
   * - ``u_start_gate``
     - ``start_group``, ``start_position``, ``start_tag``, ``start_vector``,
       ``start_capture``, ``start_superseded``
     - 15
     - ``tone_start``
   * - ``u_clear_gate``
     - ``clear_state``, ``clear_busy``, ``clear_row``
     - 12
     - a clear request or a clear in progress

.. list-table:: Top
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
   * - ``u_error.u_beat_gate``
     - ``beat_data``
     - 128
     - ``err_in_valid``
   * - ``u_error.u_count_gate``
     - ``group_count``, ``err_group``
     - 17
     - a forwarded beat or a sync start
   * - ``u_merge.g_stage[k].u_gate`` (k = 0 to 37)
     - ``release_sos[k]``, ``release_vector[k]``,
       ``release_partition[k]``
     - 4 each
     - ``accept`` for stage 0, ``release_valid[k-1]`` for the others
   * - ``u_merge.g_tone_bus[p].u_gate`` (p = 0 to 3)
     - ``bus_select[p]``
     - 8 each
     - ``tone_start[p]``
   * - ``u_merge.g_store.u_write_gate``, ``u_read_gate``
     - ``write_entry``, ``read_entry``
     - 17 each
     - a store write, a store read
   * - ``u_admission.u_index_gate``
     - ``next_index``
     - 12
     - ``beat_valid``
   * - ``u_admission.u_symbol_gate``
     - ``symbol_index``, ``symbol_sync``
     - 17
     - a sync symbol's beat
   * - ``g_alignment[p].u_alignment.u_start_gate``
     - ``started``, ``tone_vector``, ``tone_capture``, ``tone_superseded``
     - 11 each
     - ``start_now``
   * - ``u_registers.g_counter[k].u_gate`` (k = 0 to 3)
     - ``counter[k]``
     - 16 each
     - a clearing write or an event of that counter
   * - ``u_registers.u_control_gate``
     - ``vector_enable``, ``adapt_enable``, ``mu``, ``sync_period``,
       ``sync_phase``
     - 38
     - a register write
   * - ``u_registers.u_answer_gate``
     - ``bus_rdata``, ``bus_error``
     - 33
     - a bus request
   * - ``u_bridge.u_bus_gate``
     - ``bus_write``, ``bus_address``, ``bus_wdata``, ``bus_wstrb``
     - 51
     - a request taken
   * - ``u_bridge.u_response_gate``
     - ``response_code``, ``response_data``
     - 34
     - a response finished
   * - ``u_axi.u_request_gate`` (``axi_clk``)
     - ``request_write``, ``request_address``, ``request_wdata``,
       ``request_wstrb``
     - 55
     - the write or read accept state
   * - ``u_axi.u_read_gate`` (``axi_clk``)
     - ``s_axil_rdata``
     - 32
     - the read accept or response wait state

The release line's valid bits keep their clock and shift in every cycle,
because a stage that held its valid would repeat a tone. One gate a stage
pays, since each valid is high in 43% of cycles for one cycle at a time, and
a gate over two stages would be open most of the time. ``tone_out_data``
stays on the free clock, since it clears in the cycle after each release.

Registers that may hold another value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output port of the block and of the partition has release 1.4's
value in every cycle. Inside, a gated register that used to load in every
cycle now loads only when its value is used, so these registers may hold
another value than in release 1.4, and only while the signal in the last
column marks them unused. Every other register has release 1.4's value in
every cycle.

.. list-table::
   :header-rows: 1

   * - register
     - may differ while
     - read only with
   * - ``u_store.read_row[b]`` (partition)
     - no read of bank b since power-up (both versions hold unknown data),
       and after a reset that falls in the cycle after a read of bank b,
       until the next read of bank b
     - ``select_valid`` and ``select_vectored`` in the data path,
       ``product_valid`` in the update engine, ``read_delay[2]`` in a
       register read
   * - ``capture_row`` (partition)
     - no capture memory read since power-up, and after a reset that falls
       in the cycle after a capture memory read, until the next read
     - ``u_lms.load_pipe[2]``, ``read_delay[2]`` with ``read_from_capture``
   * - ``u_error.beat_data`` (top)
     - ``u_error.beat_valid`` is 0
     - ``err_data`` loads only on a forwarded beat, ``beat_valid`` and not
       excess
   * - ``u_merge.release_sos[k]``, ``release_vector[k]``,
       ``release_partition[k]`` (top)
     - ``release_valid[k]`` is 0
     - only stage 37 is read, and ``tone_out_sos``, the departures and the
       store read all take ``last_valid``

The read rows rely on the macro, whose output changes only after a read
(the wrapper drives a write with the read enable low), so they reload
exactly what they hold.

Clock trees
~~~~~~~~~~~

Both levels build their trees for power within the kit's fanout limit of 8,
which sign-off's electrical check holds on clock nets too. A leaf therefore
never drives more than eight sinks, and the trees are cut by filling the
leaves and by shortening the branches below the clock gates.

Before the tree is built, every clock gate is moved to the median of the
registers it drives and the placement is legalized. Global placement leaves
the gates near their enable logic, up to 590 um from their registers in the
partition and about 200 um on average at the top, and each gate then drove a
long branch of its own. Among its registers, a gate's branch starts where its
sinks are.

.. list-table::
   :header-rows: 1

   * - setting
     - partition
     - top
   * - sinks a leaf
     - at most 8
     - at most 8
   * - leaf cluster span
     - 250 um
     - 200 um
   * - leaf buffer
     - sg13g2_buf_4
     - sg13g2_buf_2, _4 or _8 by the cluster's load
   * - slew aimed at the clock pins
     - the builder's own
     - 150 ps (sign-off's limit at the typical corner)
   * - skew bound
     - 80 ps, tree built balanced
     - 150 ps

At the top most registers sit behind gates, and the 200 gates of the tone
store hold one 24-bit entry each. The wider span and the slew aim let these
leaves fill (5.2 sinks a leaf against 3.9) and let the 38 gates of the release
line drive their four registers directly. The slew aim takes the top's
clock pins to about 117 ps at the typical corner. In the partition no gate
drives eight registers or fewer, so each gate feeds leaf buffers. The
partition's tree is built balanced because a tree that spent its skew bound
on timing made whole gate branches late after global routing, and the paths
from the input ports into them then took hold padding.

In the partition each SRAM's clock pin is then brought ahead of the
registers that write into it. The builder hangs every macro at the end of a
long branch, and after global routing the macro saw the clock up to 0.25 ns
after its write data and command registers, against a hold time of 0.37 ns
at the fast corner. The macro's leaf buffer moves up its branch until the
clock pin leads the earliest launching register by 0.1 ns on placement
estimates, which is what global routing later added to the macros' branches.
A move that makes another sink under the new net more than 0.02 ns later is
not made. Setup on the macros' read paths stays met with this lead.

The registers of one gate are not kept together in placement. The tone
store's placement lines its registers up by bit, because each bit is written
from one tone bus and read through one multiplexer, so an entry's 24
registers span some 450 um of the spine. In the partition every read-row
bit stands at its macro's pin. Keeping a gate's registers together would
undo the data path's order in both, so the tree reaches across it. The run
records of the two trees (``runs/top-clock-tree.rst``, ``runs/part-cts-1.rst``,
``runs/part-area-1.rst``) give the steps and their figures.
