Design review record
====================

The plan was reviewed before any design work by readers who had no part in
it, working concrete cases through it. Each fault they could show is listed
with its failing case, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their ``+test`` argument. Runs marked
as open have not passed yet, and the README lists them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With 4 to 6 lanes a vectored tone takes 16 cycles. With the whole group
       vectored, the fourth tone is ready near cycle 73 against its release
       at 45, and a later tone overwrites a FIFO entry that is still waiting.
     - serious
     - Vector by position (all four at 7 lanes, 0 and 2 at 4 to 6, 0 at 3).
       Other tones bypass the partition through the merge with the same
       latency; the wait budget follows the row length.
     - ``make test-lanes`` (bench at LANES 4 and 3), FIFO assertions in the
       top
   * - R2
     - An early ``sos`` at beat 1,000, or beats one cycle apart, write FIFO
       entries by tone number over tones still waiting, and the partition
       stays out of step until reset.
     - serious
     - True FIFOs with pointers. Admission checks spacing, tone count and the
       wait budget, and drops and counts the rest. ``sos`` restarts the count.
     - ``framing``
   * - R3
     - A symbol stops after 2,046 beats. The last group's window waits for a
       fourth tone that never comes, so a register write hangs the bus.
     - serious
     - The window also closes when another tone instance starts and after
       2,048 cycles.
     - ``window``
   * - R4
     - ``rst_n`` alone during a waiting coefficient write leaves the slave
       waiting forever. ``axi_rst_n`` alone makes the next read take the old
       write's completion.
     - serious
     - The slave completes an open transfer with SLVERR when the clk domain
       enters reset and accepts nothing until it leaves. After ``axi_rst_n``
       it keeps its readies low until the clk side is idle and drops that
       completion.
     - ``resets``
   * - R5
     - A level request from ``axi_clk`` is seen twice by ``clk``, and a
       one-cycle acknowledge is missed, so zero-wait registers are accessed
       twice.
     - serious
     - Request and completion cross as toggles, and the completion data is
       held until the next request.
     - ``handshake``, assertion of one bus request per transfer
   * - R6
     - A two-entry error queue whose head waits on a group in flight fills up
       and loses the beat for group 8 in a legal stream.
     - serious
     - Three entries, served out of order past a blocked group.
     - ``errors``, queue assertion in the partition
   * - R7
     - Capture depended on a sync flag that the tone interface does not have.
     - serious
     - A symbol index with ``SYNC_PERIOD`` and ``SYNC_PHASE`` selects sync
       symbols. Error beats count from the sync symbol's ``sos``.
     - ``errors`` (bench drives only valid, ``sos`` and data)
   * - R8
     - The first area estimate left under 3 um2 per logic cell, and the die
       came out between 7.3 and 7.7 mm2.
     - serious
     - Area rebased on the kit's cell areas and built economically from the
       first RTL. The outline from measured areas is locked at RTL freeze.
     - first synthesis and placement of both levels, die-area goal
   * - R9
     - Handing a tone over only when the partition is free adds a bubble per
       tone, which overruns the FIFO from the fourth group.
     - minor
     - The distributor keeps each partition's schedule and preloads the next
       tone.
     - start-spacing assertion in the top, ``workload`` latency check
   * - R10
     - One tone register is replaced while victims 4 to 7 still need it.
     - minor
     - The partition's tone register loads when row 0 reaches the
       multipliers, and the own sample is piped with its row.
     - ``workload`` with random tones and non-zero coefficients
   * - R11
     - An error set with no fresh capture updates with the previous sync
       symbol's samples.
     - minor
     - A fresh bit per group, cleared when the beat is accepted. Stale beats
       are dropped and counted.
     - ``errors`` (``ERR_STALE`` totals 512)
   * - R12
     - Queue overflow had no outcome.
     - minor
     - A beat that finds the queue full is dropped and counted.
     - ``errors`` (beats every 2 cycles)
   * - R13
     - A clear is undone by an update whose write-back lands after it.
     - minor
     - The clear waits for the open row, stops the update, empties the queue
       and clears the fresh bits.
     - ``clear``
   * - R14
     - Macro data and mask inputs need about 1 ns of hold at the slow corner.
     - minor
     - Hold padding is budgeted in the area and placed in the macro channels.
     - hold at the slow and fast corners after the tree and after routing
   * - R15
     - The macro read leaves about 0.6 ns, not 1 ns.
     - minor
     - Read data is registered at the macro pins.
     - placed timing at the slow corner on every macro read path
   * - R16
     - A Metal2 derate of 0.65 leaves 114 tracks for 126 nets in the north
       channel.
     - minor
     - No derate in the channel beyond what routing needs.
     - global-route congestion map of the top

Second review
-------------

A second reading of the plan found five more cases. Each is settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - An error beat is lost, so its group stays fresh. The next sync
       symbol's capture is skipped and its error is applied to the older
       samples.
     - serious
     - A capture replaces samples that are still fresh (counted), and is
       skipped only while the group's error is queued or being processed,
       when the fresh bit is already clear, so that symbol's beat is dropped.
     - ``errors``
   * - S2
     - A toggle reset by one domain's reset creates or replays an access, and
       the other side can sample a toggle that falls asynchronously.
     - serious
     - Toggles have no asynchronous reset. Each domain raises a hold flag
       through a synchronizer, clears its own toggle synchronously behind it,
       and both sides reload their copies while either flag is set.
     - ``resets``
   * - S3
     - The next ``sos`` closes group 511's window while its tones are still
       reading, so a held register write lands between them.
     - serious
     - Windows close only on events in the partition's own schedule (its
       start register), never on the raw ``sos``.
     - ``window``
   * - S4
     - The savings named for the die area were already in the estimate, so
       the outline stays over 7 mm2.
     - serious
     - The tone register copies are cut to one per partition, the top keeps
       one tone-bus register per partition, and the merge is sized exactly.
       The die area is measured at the first placement.
     - die-area goal at placement
   * - S5
     - A coefficient written during a clear is acknowledged and then erased
       when the clear reaches its row.
     - minor
     - Coefficient accesses wait until the clear has finished.
     - ``clear``

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The R6 stream with the sync symbol's first error beat two cycles
       ahead of the next ``sos``. The update of group 0 starts just before
       its window opens, then holds its write-backs for the whole window,
       and the beats for groups 12, 20 and 36 overflow the queue behind it.
     - serious
     - The engine sets a group aside when its window opens mid-update and
       resumes it at its first unwritten row after the window closes.
     - ``errors``
   * - V2
     - LANES = 3. The data path holds a bank for the three cycles of a
       row, and the update engine waited for a free bank before each
       write-back. Its rows were dropped and read again, updates took up to
       50 cycles against a spacing of 32, the queue overflowed and group
       48's update was lost.
     - serious (below 7 lanes)
     - Only the first cycle of a row reads the macro, and update writes use
       the held cycles. At LANES = 7 the netlist is unchanged.
     - ``make test-lanes`` (workload and framing at 4 and 3 lanes)

Mutant survivors
----------------

Sign-off's mutant draw leaves these survivors at LANES = 7. Each was
rebuilt by hand and run through the bench, and none can be caught by a
testbench that sees only the ports and stays within the bench's limits.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - mutant
     - why no port shows it
   * - ``res_tag`` loads without ``combine_valid`` (partition datapath)
     - The tag then changes only while ``res_valid`` is low, and the merge
       reads it with ``res_valid`` alone.
   * - bit 2 of ``read_pointer[1]`` stuck at 0 in the LMS bank choice
     - The compare matters only while bank 1 has rows left to read
       (pointers 0 to 3), where that bit is already 0. The mutant is
       equivalent, but the proof does not end.
   * - ``clear_ready`` ignores the update engine's open rows
     - The flush ends the rows in flight, which the clear then zeroes. Only
       the end of the clear comes a few cycles earlier, and a clear has no
       fixed length.
   * - announce compare inverted in the queue's ``eligible``
     - An update starts one or two cycles later, or is set aside at once.
       Error streams with beats from 6 cycles after to 32 cycles before the
       ``sos`` gave no overflow and no mismatch in any partition.
   * - ``A_REN`` stuck at 1 in the SRAM wrapper (both levels)
     - At LANES = 7 no held cycle exists. Below 7 lanes it is a real fault,
       and ``make test-lanes`` fails on it at 4 and 3 lanes.
   * - ``request_address[9]`` stuck at 1 in the announce compare of
       ``u_part3`` (top)
     - A write that it lets through lands in bank 1 before any read of its
       row, and one that it holds waits one cycle.
   * - ``u_part3.sequence_active`` never reset (top)
     - Rows left by a reset mid-tone land in merge entry 0, which the first
       tone overwrites before any release. The merge's assertion catches it
       from an all-ones start, but the mutant runs leave assertions out.
