Hillside-XTC interface
======================

This is what the block shows at its ports and registers. How it works inside
is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 125 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - reset of the clk domain, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the AXI side, active low
   * - ``tone_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a tone beat is present
   * - ``tone_in_sos``
     - in
     - 1
     - ``clk``
     - west
     - the beat is tone 0 of a symbol
   * - ``tone_in_data``
     - in
     - 192
     - ``clk``
     - west
     - port ``p`` at bits ``24p+23:24p``, I in the upper 12 bits, Q in the
       lower 12, two's complement
   * - ``tone_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - a corrected tone beat is present
   * - ``tone_out_sos``
     - out
     - 1
     - ``clk``
     - east
     - copy of the input beat's ``sos``
   * - ``tone_out_data``
     - out
     - 192
     - ``clk``
     - east
     - same format as ``tone_in_data``
   * - ``err_in_valid``
     - in
     - 1
     - ``clk``
     - east
     - an error beat is present
   * - ``err_in_data``
     - in
     - 128
     - ``clk``
     - east
     - port ``p`` at bits ``16p+15:16p``, 8-bit I in the upper byte, Q in the
       lower, two's complement
   * - ``s_axil_aw*``, ``w*``, ``b*``, ``ar*``, ``r*``
     - in/out
     -
     - ``axi_clk``
     - north
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[19:0]``,
       ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``,
       ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
       ``araddr[19:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``,
       ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - both
     - south
     - scan chains, 0 to 15 through the partitions, 16 to 19 top ``clk``
       flops, 20 top ``axi_clk`` flops

The AXI4-Lite slave has no ``awprot`` or ``arprot``, since it makes no use of
them. Address bits 1:0 are ignored.

Tone interface
--------------

A beat is sampled at every rising ``clk`` edge with ``tone_in_valid`` high.
Beats must be at least two cycles apart, a symbol has at most 2,048 of them
and the first carries ``tone_in_sos``. For each admitted beat sampled at edge
``a``, ``tone_out_valid`` is high at edge ``a+40`` with the corrected tone and
the same ``sos``, for every tone and whether or not it is vectored. A beat
that is dropped (see the counters) produces no output beat. Output beats keep
the input order.

A beat sampled at edge ``a`` that is not dropped for spacing or for its index
is dropped and counted in ``DROP_WAIT`` when either holds:

1. seven beats of its partition sampled at edges ``a-37`` to ``a-1`` were
   admitted (its partition has no free tone slot);
2. its position passes through the partition (see below) and its start
   ``S = max(a+1, P+8R)`` is later than ``a+31-8R``, where ``P`` is the start
   of the last admitted beat of its partition at such a position and
   ``R = ceil(7/LANES)``. The start of an admitted beat is ``S``. At the built
   3 lanes ``R`` is 3 and the start may be at most ``a+7``.

A stream with beats at least two cycles apart and no early ``sos`` is never
dropped for either reason.

Tone and error beats count from the third rising ``clk`` edge after
``rst_n`` rises. One at the second edge is ignored.

Port ``v`` of the output beat is

.. code-block:: text

   yI(v) = sat12( xI(v) + ((accI(v) + 128) >>> 8) )
   yQ(v) = sat12( xQ(v) + ((accQ(v) + 128) >>> 8) )

with ``acc`` as given in the specification's Arithmetic section, taken with
the coefficients of the tone's group and 0 when the tone is not vectored. A
tone is vectored when its position in the group passes through the
partition at the block's ``LANES`` (position 0 at 3 lanes, the built value;
positions 0 and 2 at 4 to 6; all at 7), ``VECTOR_EN`` is set, and no clear is
running in its partition when it starts. A tone at such a position starts in
its partition whatever ``VECTOR_EN`` holds, so it can be captured on a sync
symbol; ``VECTOR_EN`` is read at its start.

The symbol index advances at every valid beat with ``sos``: from
``SYNC_PERIOD - 1`` it goes to 0, otherwise it adds one (a ``SYNC_PERIOD`` of
0 counts to 65,535). The symbol is a sync symbol when the new index equals
``SYNC_PHASE``.

Error interface
---------------

An error beat is sampled at every rising ``clk`` edge with ``err_in_valid``
high. The first beat after the ``sos`` of a sync symbol belongs to group 0,
the next to group 1, and so on, whatever the spacing. At most one beat every
8 cycles is served without loss. Faster beats are accepted but can overflow
the partition's queue (``ERR_OVERFLOW``). A beat for a group that was not
captured in the current sync symbol, or whose beat was already taken, is
dropped (``ERR_STALE``). Beats after group
511 of a sync symbol, or before the first sync symbol after reset, are dropped
(``ERR_EXCESS``).

AXI4-Lite slave
---------------

The slave serves one transfer at a time. When it is idle it takes a write if
``awvalid`` and ``wvalid`` are both high, and otherwise a read if
``arvalid`` is high, so a write and a read presented together are served
write first, and the read returns the written value. Ready outputs are
registered: ``awready`` and ``wready`` rise together, and ``arready`` rises,
in the cycle after the slave decides to take the transfer. ``bvalid`` and
``rvalid`` stay high until ``bready`` or ``rready``.

Responses: OKAY; SLVERR for an unmapped offset inside a window, a write to a
read-only location, or a transfer open while the clk domain enters reset;
DECERR for address bits 19:16 outside the map. A transfer with SLVERR or
DECERR changes nothing and reads 0.

While ``rst_n`` is asserted, and until the clk domain is out of reset, the
slave accepts nothing. The ready outputs fall as soon as ``rst_n`` is
asserted. A transfer open when the clk domain enters reset is completed with
SLVERR. While ``axi_rst_n`` is asserted the ready and valid outputs are low. After it ends, the slave keeps its ready outputs low until
the clk side of the bridge is idle, and the response of any access that was
in progress is dropped (a write in progress still lands).

Address map
-----------

.. list-table::
   :header-rows: 1

   * - ``addr[19:16]``
     - target
   * - 0x0
     - top registers
   * - 0x4 to 0x7
     - partition 0 to 3
   * - others
     - DECERR

Top registers
~~~~~~~~~~~~~

Offsets from 0x00000. Any other offset in the window answers SLVERR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x585443\ *nn*, see below
     - block identifier; the low byte is the layout revision
   * - 0x04
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``VECTOR_EN``, bit 1 ``ADAPT_EN``
   * - 0x08
     - ``STATUS``
     - RO
     - 0xF
     - bits 3:0 clear running in partition 3 to 0
   * - 0x0C
     - ``CLEAR``
     - WO
     - 0
     - writing 1 to bit 0 starts a clear in every partition; reads 0
   * - 0x10
     - ``MU``
     - RW
     - 0x8
     - bits 3:0 LMS step shift. An update takes ``MU`` when it starts, and
       again when it resumes after being set aside. A write to ``MU``
       applies from the next update
   * - 0x14
     - ``SYNC_PERIOD``
     - RW
     - 0x1
     - bits 15:0 symbols per sync period
   * - 0x18
     - ``SYNC_PHASE``
     - RW
     - 0x0
     - bits 15:0 index of the sync symbol in the period
   * - 0x1C
     - ``SYMBOL_INDEX``
     - RO
     - 0x0
     - bits 15:0 index of the current symbol
   * - 0x20
     - ``DROP_SPACING``
     - RC
     - 0
     - beats dropped for coming right after another
   * - 0x24
     - ``DROP_WAIT``
     - RC
     - 0
     - beats dropped because their partition had no free tone slot or could
       not start the tone in time (rules in the tone interface)
   * - 0x28
     - ``DROP_EXCESS``
     - RC
     - 0
     - beats dropped past tone 2,047 or before the first ``sos``
   * - 0x2C
     - ``ERR_EXCESS``
     - RC
     - 0
     - error beats dropped past group 511 or before the first sync symbol

Writes honour ``wstrb`` by byte. Bits outside a register's fields read 0
and ignore writes. ``STATUS`` reads 0xF just after ``rst_n``,
because every partition starts its clear.

``ID`` tells apart the metal revisions of one set of base layers. Every
metal revision changes its low byte along with the wiring, so software can
read which one it runs on. The base layers read 0x58544301, as they have
since release 1.0. A block release that brings new base layers (releases
1.1, 1.2, 1.5, 1.6 and 1.7) keeps that value and numbers its metal revisions from it
again, so the block releases before the chip's tape-out share the values
below. Only the chip's base layers, fixed at tape-out, make them unique.

.. list-table::
   :header-rows: 1

   * - layout
     - ``ID``
   * - base layers
     - 0x58544301
   * - first metal revision
     - 0x58544302
   * - second metal revision
     - 0x58544303

Partition window
~~~~~~~~~~~~~~~~

Offsets from 0x40000 + 0x10000 x partition. Any other offset answers SLVERR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x0000 to 0x7FFF
     - coefficients
     - RW
     - bits 14:8 local group, 7:5 victim, 4:2 disturber slot 0 to 6 (slot 7
       answers SLVERR)
   * - 0x8000 to 0x8FFF
     - capture memory
     - RO
     - bits 11:3 row, bit 2 selects row bits 63:32 (1) or 31:0 (0)
   * - 0xC000
     - ``PSTATUS``
     - RO
     - bit 0 clear running, bits 2:1 error queue entries, the beat under
       update and any set aside included, bit 3 update
       running, bit 4 window open, bit 5 error beats dropped
   * - 0xC004
     - ``ERR_STALE``
     - RC
     - error beats dropped for a group that was not fresh
   * - 0xC008
     - ``ERR_OVERFLOW``
     - RC
     - error beats dropped on a full queue. A beat for a group that is not
       fresh counts in ``ERR_STALE``, even when the queue is full
   * - 0xC00C
     - ``CAPTURE_SKIP``
     - RC
     - captures skipped for a group whose update was queued or running, or
       during a clear
   * - 0xC010
     - ``CAPTURE_REPLACE``
     - RC
     - captures that replaced samples still waiting for their error

A coefficient word holds the 9-bit signed I in bits 24:16 and Q in bits 8:0.
Reads return both sign-extended (bits 31:25 copy bit 24, bits 15:9 copy
bit 8). A write takes Q bits 7:0 with ``wstrb[0]``, Q bit 8 with ``wstrb[1]``,
I bits 7:0 with ``wstrb[2]`` and I bit 8 with ``wstrb[3]``, and ignores the
sign-extension bits. Disturber slot ``s`` of victim ``v`` is disturber port
``s`` for ``s < v`` and ``s+1`` otherwise.

Capture rows ``4 lg`` to ``4 lg + 2`` hold the last captured tone of local
group ``lg`` (row ``4 lg + k`` holds tone bits ``64k+63:64k``), and rows never
captured read whatever the memory holds. Row ``4 lg + 3`` holds in bit 0
whether the group's samples still wait for their error, the flag behind
``CAPTURE_REPLACE``, and 0 in bits 63:1. A capture writes it to 1 after the
samples, the update engine writes 0 when it loads them, and a clear writes
0 into every group's row.

Counters (RC) are 16 bits and stop at 0xFFFF. Any write clears the counter,
whatever ``wstrb`` holds. A read leaves it unchanged. A read returns the count
as of the cycle the target serves it. An event in the same cycle as a clearing
write is kept, so the counter reads 1 afterwards.
``rst_n`` clears every counter and ``CLEAR`` leaves them as they are.

``PSTATUS`` bit 5 tells software whether there is anything to collect from
the two error counters. Every error beat counted in ``ERR_STALE`` or
``ERR_OVERFLOW`` sets it, also when the counter has stopped at 0xFFFF. Any
write to either of the two counters clears it, and an event in the clearing
cycle is kept, so the bit then reads 1 just as the counter does. A read of
``PSTATUS`` has no side effect, because software and the testbench poll the
register for its live bits and a read can be lost to ``axi_rst_n``. Like the
counters, the bit is cleared by ``rst_n`` and left alone by ``CLEAR``.

After each sync period, software reads ``PSTATUS`` once per partition and
reads and clears ``ERR_STALE`` and ``ERR_OVERFLOW`` only where bit 5 is set.
The bit is in the base layers from release 1.6 on. Release 1.5 brought it
with its second metal revision, and its base layers and first revision read
it as 0.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tone reads of a group and a register write to one of its rows
     - the write waits until the group's window closes, so all vectored tones
       of the group instance use one coefficient set unless the window times
       out (2,048 cycles). Behind windows of its group that follow each other
       the write waits at most 2,048 cycles and is then issued within
       ``ROW_CYCLES`` more (specification, Rules, rule 2)
   * - tone reads and an LMS update of the same group
     - the update's write-backs wait until the window closes; rows it wrote
       before the window opened are seen by every tone of that instance, and
       the rest are written after the window closes while other groups'
       updates go on. Behind windows of its group that follow each other the
       update waits at most 2,048 cycles
   * - register write and LMS update of the same row
     - a write to a row whose update is open waits for the write-back; a
       write before the update's read is the base of the update; a write after
       its write-back replaces the updated value
   * - register read and LMS update of the same row
     - the read returns the row as it is in the cycle it is served, the value
       before the write-back while the update is open; the order is free
   * - clear and LMS update
     - the update's open row completes, then the update stops, queued beats
       are discarded (not counted) and fresh bits clear; every row reads 0
       after the clear
   * - clear and register accesses to coefficients
     - accesses wait until the clear has finished, so a write issued after a
       clear was accepted survives it
   * - clear request while a clear runs
     - ignored
   * - capture and LMS update of the same group
     - the capture is skipped and counted (``CAPTURE_SKIP``)
   * - capture into a group whose samples still wait for their error
     - the samples are replaced and counted (``CAPTURE_REPLACE``)
   * - error beat and capture of the same group in one symbol
     - the beat belongs to the capture of the current sync symbol; a beat
       whose group has not been captured yet is stale. The capture is still
       being written for a beat sampled up to four ``clk`` edges after the
       group's first tone, so that beat is stale too
   * - register read of a capture row and a capture of the same group
     - the word as it is in the cycle the read is served, old or new. The
       order is free
   * - two AXI transfers to one register
     - served one at a time, in acceptance order; a write and a read offered in
       the same idle cycle are served write first
   * - counter read while it counts
     - the value in the cycle the read is served; events in that cycle show in
       the next read
   * - counter clear while it counts
     - the event in the clearing cycle is kept (reads 1)
   * - error beat dropped in the same cycle as a write to ``ERR_STALE`` or
       ``ERR_OVERFLOW``
     - the drop is kept, so ``PSTATUS`` bit 5 reads 1 afterwards, as the
       counter does
   * - drops counted in ``ERR_STALE`` and ``ERR_OVERFLOW`` in one cycle
     - cannot happen in one partition, which takes at most one error beat a
       cycle and counts a beat in one of the two counters at most. Bit 5 is
       set once either way
   * - error beat dropped between two reads of ``PSTATUS``
     - every read after the drop returns bit 5 set until a counter is
       written, since a read does not clear it
   * - write to one error counter while the other is not zero
     - bit 5 clears although the other counter still holds drops. Software
       that polls only bit 5 must clear both counters together, or read the
       other one again
   * - ``CTRL`` write and tones in flight
     - takes effect for tones that start in their partition after the write;
       a group instance can mix vectored and unvectored tones, and its window
       closes at the first unvectored tone
