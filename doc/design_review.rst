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

Area plan after the first full pass
-----------------------------------

The area plan was read against the measured runs for faults against the
budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - A1
     - The partition is as tall as its macro column with two 24-row channels
       (1169.7 um) plus a 170 um band, so two partitions and the margins take
       2,721 um. At 7 mm2 and aspect 1.3 the die is at most 3,017 um high,
       which leaves a spine of 295 um, and a plan that only cuts area ends at
       about 7.23 mm2.
     - serious
     - The outline is budgeted in height and width. The channels are cut to
       their routing demand and the partition shape is chosen for the die's
       aspect.
     - outline report of each floorplan run (aspect, spine height)
   * - A2
     - A tone store shared by the four partitions saves nine of 28 slots (1,728
       flops) but needs four reads and the output read at once and a five-way
       write select on every bit, about 0.25 mm2.
     - serious
     - Slots stay per partition.
     - per-unit synthesis table
   * - A3
     - At 3 to 6 lanes the merge had eight entries per partition and a pass
       multiplexer, about 0.31 mm2 of top cells, so fewer lanes saved almost no
       die.
     - serious
     - Every tone is held in one of seven slots of its partition from admission
       to release, so the top's storage does not depend on LANES. LANES is 3 by
       the sizing rule.
     - ``slots`` (occupancy against the drop rule), top slot assertions; top
       synthesis at LANES 3 and 7
   * - A4
     - With fewer than four update units the queue fills within a few groups
       once a window wait holds one entry, and legal error beats are dropped.
     - serious
     - Four update units stay.
     - ``errors`` (full-rate error stream with a window wait) at every RTL
       change
   * - A5
     - The top was sized at 70% against its 66% target, which hid 0.05 to 0.1
       mm2 of the gap.
     - minor
     - The top is sized at 66%.
     - layout check's utilization figure

Tone slots at 3 lanes
---------------------

The change to seven tone slots per partition and 3 lanes was read from the
requirements and the specification alone, before its RTL, with cases worked
cycle by cycle at full rate, early ``sos``, dropped beats, mode changes and
resets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - With ADAPT_EN set and VECTOR_EN clear, the text let only vectored tones
       enter a partition, so nothing would be captured and every error beat
       would count as stale.
     - serious
     - A tone at a position that passes through the partition starts there
       whatever VECTOR_EN holds; VECTOR_EN and the clear state at its start
       only decide the correction.
     - ``errors`` with VECTOR_EN clear
   * - T2
     - After an early ``sos`` a tone could be dropped or passed depending on a
       CTRL write between its admission and its start.
     - serious
     - Queueing no longer depends on VECTOR_EN, so the drop rule reads only the
       schedule; VECTOR_EN is read at the start.
     - ``framing``
   * - T3
     - The interface gave no port-level rule for DROP_WAIT, so a bench could
       not predict which beats an early ``sos`` loses.
     - serious
     - The interface states the two drop conditions in edges (seven admitted
       beats in a-37 to a-1; start later than a+31-8R).
     - ``slots``
   * - T4
     - At 3 lanes a bank read in the free cycle after a data-path row would
       reload the read-data register while the lanes still use it.
     - serious
     - The specification states what the RTL does: a row holds its bank for its
       R cycles, and only update writes take the later cycles.
     - ``make test-lanes``, ``registers`` at 3 lanes
   * - T5
     - At 3 lanes the block vectors 512 tones of a symbol against a
       proportional 878.
     - serious
     - Stated as a shortfall of the 3-lane build with its reason (latency at
       full rate); LANES follows the sizing rule.
     - README and specification, Lanes
   * - T6
     - The argument that a quarter is the most at 3 lanes considered tones run
       one after another only.
     - minor
     - Counted in lane products: the group's tones share 36 edges, 108
       products, and two tones need 112.
     - none needed
   * - T7
     - At 4 to 7 lanes, with VECTOR_EN cleared between two positions of a
       group, the text did not say when the group's window closes.
     - minor
     - The window closes at the first unvectored tone (specification, rule
       2). At the built 3 lanes a window holds one tone.
     - none at 3 lanes
   * - T8
     - Beats that break the spacing rule still take tone indices, so a
       partition can get more than seven tones in 38 cycles.
     - minor
     - The slot argument assumes in-order beats two cycles apart; other streams
       drop by the stated rule.
     - ``slots``
   * - T9
     - At 3 lanes a tone never waits behind another, so three start-queue
       entries are two too many.
     - minor
     - The queue has 1 + floor((30-8R)/8R) entries, one at 3 lanes.
     - top synthesis
   * - T10
     - The latency table and the full-rate paragraph described 7 lanes only.
     - minor
     - Labelled as 7 lanes, with the 3-lane figures beside them.
     - none needed
   * - T11
     - The tone bus is now the slots' read port. The top's half of the
       boundary cycle then holds the select tree and the multiplexer, about
       1.9 ns at the slow corner, and the wire from slots far along the spine
       may not fit in the rest.
     - minor
     - The margin is derived in the specification, and each partition's slots
       belong opposite its tone pins; the 768-flop register comes back if
       the routed top misses this path.
     - sign-off setup of the top, flat timing
   * - T12
     - Below 7 lanes the slots share one write bus a partition, and an
       admission that meets a result is written at a+2. At R = 2 a tone whose
       start is a+1 can then be written at S+1, which the text said could not
       happen, and a gated input register could have kept a dropped beat's
       sos if the whole register were gated.
     - minor
     - The text gives a+2 (S+1 at the latest), which the tone bus still
       meets at S+4; only the data field of the input register is gated.
     - ``slots``, ``framing``; a cycle model of the rule with 10,000 random
       streams at R = 2 and 3

Area recovery after release 1.0
-------------------------------

The plan to bring the die from 7.336 mm2 to 7.0 (specification, Size budget)
was read against the requirements, the specification, the merge and
admission RTL, the model and the run records. No input under the frozen
rules was found that overflows, loses, reorders or misdirects a tone in the
split store, or drops differently. Two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - The in-order store was planned at 19 entries. Tones 1, 2, 3 at t, t+2,
       t+4, tone 4 at t+5 dropped for spacing, tones 5, 6, 7 at t+7, t+9,
       t+11 and so on hold 17 tones that are not vectored at t+38, at most
       six in a partition. Eighteen need 39 cycles against the 37 in which
       they overlap, and 19 counted the position-0 tones twice.
     - serious
     - 17 entries at 3 lanes (25 in all against 28), 13 at 4 to 6 lanes,
       both derived from LANES in the package.
     - the store's occupancy assertion in every simulation; ``make
       test-store`` sends that input over a whole symbol and reaches 17
       (with 16 entries in a copy of the RTL the assertion stops it)
   * - B2
     - The layout growth that the plan counted on (constant reset net, clock
       tree under the gated clocks, the spine's hold buffers) was measured on
       the 7-lane top, whose slots were gated differently.
     - serious
     - The growth classes are measured again on the release-1.0 databases
       and on the first placement of the new store before they count.
     - ``make layout-growth`` on both, in the run records

Utilization at target after release 1.1
---------------------------------------

The plan to bring the partition to 64% and keep the top within its band
inside 7.0 mm2 (specification, Size budget) was read against the
requirements, the run records of release 1.1, the floorplan scripts and the
layout checks. Five faults were found, all serious. The runs that settle
them are in the run records (utilization for release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - C1
     - The spine is sized from the synthesized area times the top's repair
       allowance, so a cut in the top's routed growth lowers its
       utilization without shrinking the die, and can take it under the
       band's 64%.
     - A spine row comes out only when the allowance, derived again from
       routed layouts, permits it and the top stays within its band.
     - fin and r100: growth 18.9 to 21.6% at 101 rows, 21.2 to 21.9% at 100
       rows against the 21.3% that 100 rows allow, and an overflow at 100
       rows; the spine keeps 101 rows and the allowance 0.22
   * - C2
     - One layout a candidate lies inside the scatter: the same partition
       netlist gave 416,978 and 422,131 um2 on outlines two sites apart.
     - Sites and rows settled first; every candidate routed at both levels
       over placer seeds 1 to 4 and taken on the top of its band, with
       sign-off's slack and antenna checks and flat timing before
       combining.
     - the candidate tables of the run records, with the band of each;
       H + T1 fails sign-off's setup on seed 3 and was not taken
   * - C3
     - A hold margin cut from 0.1 ns guarded only by each level's sign-off
       could break flat hold, which read +0.033 ns.
     - The margin after routing is derived from the gaps between the
       flow's hold, sign-off's parasitics and flat timing at every
       partition endpoint, and flat timing stays met with room for them.
     - ``make hold-gaps`` on release 1.1 (largest gap 0.017 ns, margin 0.04
       ns) and on the first release 1.2 build, which also set the top's
       margin after routing to 0.12 ns (gap 0.097 ns on paths from input
       ports, where flat hold had read -0.001 ns); ``make flat-timing`` on
       all four seeds of the final settings
   * - C4
     - The plan's utilization left out the macros and halos but not the
       channels' routing rows, and could be read as counting filler.
     - The plan states the layout checks' definition: routed standard cells,
       filler and decap left out, over the placement rows.
     - the layout checks as they stand, unchanged
   * - C5
     - Two partition sites widen the die by 1.92 um over its whole height,
       5,523 um2, and give 0.12 points.
     - 2,761 um2 of die a site; sites only against a spine row.
     - the outline kept: the partition reached 63.3 to 63.7% with its own
       cells and no row came out

Spare cells and metal-only changes after release 1.2
----------------------------------------------------

The plan to put spare cells into the base layers of both levels and to make
metal-only changes through a scripted stage (specification, Spare cells and
Metal-only changes) was read against the requirements, the released design's
specification, flow and sign-off configuration, and the sign-off command's
notes on ECOs and the frozen check. Five faults were found, all serious. The
runs that settle them are in the run records (spare cells and release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - D1
     - Eight clusters spread evenly cannot reach every partition register
       within 200 um: ten registers lie at least 453 um from each other,
       the best eight sites leave rows about 284 um away, and a spread in
       proportion to logic gives the channels 0.7 of eight clusters where
       they need four. Each cluster also needs about 25 um2 of ties.
     - Sites by the floorplan's regions (each channel's own rows, the band,
       the east column; the spine at the top), clusters without a flop,
       spare flops apart and fewer, and as many sites as fit under each
       target at the top of the band over seeds 1 to 4, ties included.
     - the spare candidates over placer seeds 1 to 4 at both levels (10
       clusters and 2 flops in the partition, 16 and 4 at the top), with
       the reach from ``make spare-list``
   * - D2
     - A partition change moves neighbouring wires and clock trunks, so the
       partition's port timing views and its abstract's antenna figures
       change, and the top's levels check needs a whole partition run on
       the same GDS and RTL.
     - A partition change is a variant at both levels: views and abstract
       from its database, its own whole run, and a top configuration of
       the same change.
     - none is called for; the partition's stage ran only on the refused
       change (``make check-eco-refusal``), as the run records say
   * - D3
     - A spare flop with a tied clock fails the top's check of
       unconstrained endpoints, one on a gated leaf is clocked wrongly, and
       a used one off every chain breaks full scan.
     - Each spare flop is a sink of the ungated ``clk`` net, balanced by
       the tree builder, spliced into that net's chain with D tied.
     - the layout and scan checks of both levels on the base with spares;
       the scan shift runs count the spare flops in their chains
   * - D4
     - Detailed placement regroups every tie load and marks the new tie
       nets dont_touch, so a dont_touch spare made before it stops the
       step and one made after cannot join a tie net; a ninth load breaks
       the fanout limit of 8.
     - Spares made after the stitch without dont_touch; the tie step
       groups their inputs; dont_touch on the spare gates right after it;
       the ECO script lifts and restores it on exactly what it rewires.
     - the base build through detailed placement at both levels, and
       sign-off's electrical check
   * - D5
     - With only ``files.synth`` changed, the rtl check compares the
       change's netlist with the released RTL, the locked bench reads
       ``ID`` in its resets test, and an ``--only`` run gives PARTIAL at
       best; ``[frozen]`` cannot start from the router's database.
     - Each change has its own design description naming the patched RTL
       and bench, starts ``[frozen]`` from the release's final DEF and runs
       whole; the ``ID`` change is released as the first metal revision.
     - the first metal revision's own whole sign-off in the release run

Second metal revision after release 1.3
---------------------------------------

The plan for the second metal revision, which adds ``PSTATUS`` bit 5 (error
beats dropped) in the partition and sets ``ID`` to 0x58544303 (specification,
Metal-only changes), was read against the interface description, the
specification, the ECO stage and the sign-off configurations of release
1.3. Three faults were found. The runs that cover them are in the run record
release-1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A bit that clears when ``PSTATUS`` is read loses drops. A poll of
       the register's live bits between a drop and software's check clears
       it, and so does a read whose response is lost to ``axi_rst_n``. A
       clear that wins over a drop in the same cycle loses that drop too.
     - high
     - A read of ``PSTATUS`` has no side effect. The bit is cleared by any
       write to ``ERR_STALE`` or ``ERR_OVERFLOW``, and a drop in the
       clearing cycle is kept, as the counters keep theirs.
     - the patched bench's cases of a drop between two polls and of a drop
       in the clearing cycle, at RTL (the bench check of both sign-off
       configurations of the revision) and on the revision's routed
       netlists (``make bench-netlist-eco-id_rev3``)
   * - E2
     - The partition's ``[[macro]]`` entry sits in the top's shared
       settings, and sign-off adds up ``[[macro]]`` tables rather than
       overriding one, so a revision's top cannot name the variant alone.
       Flat timing and the netlist bench read ``build/xtc_part``. The
       revised top would then be signed off, timed and simulated with the
       base partition.
     - high
     - The partition's entry is in each top configuration, naming the
       variant's views, GDS and sign-off report, and the partition's
       configuration is split into shared settings and its own files. The
       partition is signed off first. Flat timing and the netlist bench take
       the partition's folder and sign-off run as settings.
     - the second revision's top sign-off, whose check of levels finds the
       variant's run, and its flat timing and netlist bench reading the
       variant
   * - E3
     - Every change started from the base build's databases and patched the
       released RTL. The second revision's RTL patch then does not apply,
       since its context is the first revision's ``ID``, and its top would
       lose the first revision's wiring of bit 1.
     - medium
     - A change names the one it follows. Its patches are applied after
       those of the chain, each level starts from the followed change's
       database (the base build's if no change touched that level), and
       ``make eco-top`` depends on the followed change's top.
     - the second revision built from a clean checkout

Power recovery in new base layers after release 1.4
---------------------------------------------------

The plan to recover power in new base layers at both levels with the
behaviour frozen (specification, Power on the workload) was read against the
requirements, the plan, the project at release 1.4 and sign-off's
per-instance power lists of release 1.4's partition and top. Five faults
were found. The runs that cover them are in the run record release-1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The release line's valid bits loaded only on a valid beat. A tone
       accepted at edge a sets ``release_valid[0]``. At a+1 no beat is
       accepted, so stage 0 keeps its 1 and every later stage loads it.
       From a+38 ``tone_out_valid`` stays high and the in-flight count loses
       a tone every cycle.
     - medium
     - The valid bits keep their clock. The sos, vector and partition
       fields of stage k are gated on the valid of stage k-1, which saves
       about 0.6 mW rather than 1.57 mW.
     - the locked bench's workload and framing runs on the new RTL and on
       the routed netlists, and the proof of the merge against its release
       1.4 version
   * - F2
     - About 230 of the partition's 881 idle flops (product and accumulator
       registers, 1.17 mW) and 176 of the top's 554 (input register data)
       already sit behind gates that open in most cycles, so a new gate
       cannot lower them. A partition can recover about 3.3 mW against the
       2.2 mW that 20.5 mW needs, and the top about 4.4 mW against 3.6 mW,
       only with its clock tree cut.
     - medium
     - The plan's figures leave out flops on gated nets and say that the
       block's goal needs the top's tree cut as well as its registers
       gated.
     - the power check's figures and the clock tree's power before and
       after, per level, in the run record
   * - F3
     - With ``u_error.beat_data`` loaded only on a valid beat, valid with
       data A in cycle n and not valid with data B in n+1 leave A after n+2
       where release 1.4 holds B. Sign-off's equivalence compares the
       layout with the new RTL and the locked bench sees ports only, so a
       gate whose enable misses a load would pass both. Gating the store's
       read registers also relies on the SRAM holding its read data between
       reads, which no equivalence check sees.
     - medium
     - The frozen behaviour is every output port in every cycle. Registers
       that may differ are listed with the valid signal that qualifies
       them, and each changed module is proved against its release 1.4
       version at its ports, with the SRAM's model where needed.
     - those proofs (``make frozen-proofs``, an undecided one standing as a
       listed miss), the locked bench and the netlist bench
   * - F4
     - The leaf cluster of 8 is the kit's fanout limit, which sign-off's
       electrical check holds on clock nets too, so a leaf driving twelve
       read data flops fails sign-off whatever the SDC says. The trees are
       big because leaves are under-filled (3.9 flops a leaf at the top,
       6.2 in the partition), not because of the cluster size.
     - medium
     - The cluster stays at 8. The tree is cut by fuller leaves, gates that
       drive up to eight flops directly and leaf buffers sized to their
       load.
     - sign-off's electrical and clocks checks at both levels, and the
       tree's buffer count and power in the run record
   * - F5
     - The plan keeps the IDs, so a release 1.4 layout and a release 1.5
       layout of the same revision read the same ``ID`` although their
       power differs by a tenth, while the interface said that ``ID`` tells
       the layout revisions apart.
     - medium
     - The locked bench stays, and the base keeps 0x58544301, as it did
       through the new base layers of releases 1.1 and 1.2. The interface
       and integration notes say that ``ID`` tells apart the metal
       revisions of one set of base layers, and that block releases before
       the chip's tape-out share it.
     - the interface description and integration notes

Port rules in new base layers after release 1.5
-----------------------------------------------

Release 1.5 was read against the requirements, the interface description
and the specification, and its repairs were then read against the same
documents before layout. The faults and the cases they bring are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A beat for a group captured only in an earlier sync symbol is taken
       with the older samples, and a partition that captures nothing in a
       sync symbol never learns that one started.
     - serious
     - The sync start reaches every partition beside the error bus and clears
       the fresh bits; tones admitted before it come marked superseded
       (specification, rule 3).
     - ``errors``, ``registers``, ``make test-sync-symbols``
   * - P2
     - A coefficient write waits as long as a stream keeps reopening its
       group's window (one-tone symbols), and so does a set-aside update.
     - serious
     - The window timer runs across windows of one group while an access
       waits, and at 2,048 cycles the access is held (rule 2).
     - ``make test-write-wait``
   * - P3
     - ``MU`` written while an update runs mixes one value's rounding with
       the other's shift.
     - minor
     - An update takes ``MU`` when it starts or resumes (Error feedback).
     - ``make test-mu-change``
   * - P4
     - The AXI slave completes a handshake at an ``axi_clk`` edge after
       ``rst_n`` is asserted, also where the ready was raised before the
       assertion.
     - medium
     - ``rst_n`` reaches a synchronizer on ``axi_clk`` whose output resets
       the ready registers, so the ready outputs fall as soon as ``rst_n`` is
       asserted, a ready raised before the assertion included, and no edge
       completes a handshake until the clk domain is out of reset.
     - ``make test-reset-handshake`` and the bench's ``resets`` run
   * - P5
     - The unpaired bits of P1 cost 128 flops in a partition already near
       its utilization bar.
     - medium
     - The flag lives in the group's unused fourth capture row. A capture
       reads it and writes it, the update engine and the clear zero it.
     - ``errors``, ``registers``, ``make test-counters``,
       ``make test-replace-read``; a clear request in the cycle of a
       capture's flag write is not reached by any run

Mutant survivors
----------------

Sign-off's mutant draws at LANES = 7 and at LANES = 3 leave these
survivors. Each was rebuilt by hand and run through the bench, and none can
be caught by a testbench that sees only the ports and stays within the
bench's limits. At LANES = 3 the draws
caught 26 of 30 (17 of 20 in control) in the partition and 29 of 30 (19 of
20) in the top, on the RTL of 5d545f2 and the bench of f642c98.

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
     - At LANES = 7 no held cycle exists (a survivor of the 7-lane draw).
       Below 7 lanes it is a real fault, and the bench failed on it at 4
       and 3 lanes when it was rebuilt by hand.
   * - ``request_address[9]`` stuck at 1 in the announce compare of
       ``u_part3`` (top)
     - A write that it lets through lands in bank 1 before any read of its
       row, and one that it holds waits one cycle.
   * - ``window_timer`` bit 4 stuck at 0, its count enable stuck at 0, and
       the restart term ``start_valid && !window_continues`` of the count
       enable stuck at 0 (partition, LANES = 3)
     - All three change only the 2,048-cycle time-out. At 3 lanes a window
       holds one tone and closes after that tone's last row, 21 cycles after
       it opens, and the next start comes 24 cycles after the one before at
       the earliest. The window is therefore closed at every start, so the
       restart term never matters, and the timer never passes 21.
   * - ``window_open`` inverted in ``window_continues`` (partition, LANES = 3)
     - At 3 lanes only position 0 starts, so a later position of the same
       group never continues a window.
   * - ``!result_valid`` stuck at 1 in the vectored slot's admission write
       (top, release 1.1)
     - An admission that meets a result of its partition then also writes
       its slot at a+1, with the result's samples on the shared write bus.
       The delayed write at a+2 overwrites the slot before anything reads
       it: the tone bus reads from S+1 >= a+2, and the slot's previous tone
       left at an edge that samples the old contents. No port shows it.
   * - ``sequence_active`` never reset in ``u_part3`` (top, release 1.1)
     - After a reset in the middle of partition 3's rows the partition would
       go on returning results for a tone that the reset dropped. The locked
       bench's ``resets`` run does not reset the block while partition 3's
       rows run, so the draw keeps it. ``make test-reset`` does, and fails
       on the mutant built into a copy of the RTL (the merge's
       held-slot assertion stops it). Sign-off's draw runs only the bench,
       which this job may not change.
   * - ``capture_read_valid`` stuck at 1, and ``capture_write_q`` stuck at
       0 in it (partition, and ``u_part2`` at the top, release 1.5)
     - The capture row then loads in every cycle, or also in the cycle
       after a write, as it did in release 1.4. The capture memory's output
       changes only after a read, so the row reloads the value it holds and
       no port can show it. The mutant check's prover cuts the macro out and
       takes its output as free, so it cannot see this.
   * - ``symbol_index`` bit 6 stuck at 0 in the admission (top, release
       1.5)
     - The bench's runs use sync periods of 1 to 3 symbols, and none of its
       reads sees bit 6 set. ``make test-symbols`` sets ``SYNC_PERIOD`` to 100
       and reads the index at 63, 64, 99, 100 and 130 symbols.
   * - bit 5 of ``u_part0.count_replace`` stuck at 0 where the counter
       holds (top, release 1.5)
     - Behind its clock gate the counter holds only in a cycle where the
       gate opens for another counter, and it must be at 32 or more then.
       ``make test-counters`` takes ``CAPTURE_REPLACE`` of partition 0 to 40
       with sync symbols and no error beats, writes ``CAPTURE_SKIP``,
       ``ERR_STALE`` and ``ERR_OVERFLOW``, and reads 40 again.

One survivor of the top's draw on the bench of f642c98, the LMS rewind
compare stuck at 0 for bank 0 in ``u_part1``, is caught by the ``rewind``
run, added in fea8d7a. The update engine reaches its row state 10 cycles
after the partition sees the error beat, and two of its bank-0 reads then
come two cycles apart. When the last error beat comes 17 cycles ahead of the
first tone of group p + 4, the write-back of row 1 of bank 0 meets that
tone's first row read, which holds the bank for a cycle. Row 2 then arrives
with the write-data register still full, so it is dropped and read again.
Without the rewind the engine stalls with rows open. Clear writes and
register accesses cannot hold a write-back, because both wait until the
engine has no rows open, and the earlier sweeps of the beat's offset never
hit the one offset that lines up. We rebuilt the bench on sign-off's mutated
model: with this mutant on, the run fails (partition 1 still updating, then
the register reads time out), and with the same compare in ``u_part3`` it
fails the same way on partition 3. In the sign-off of release 1.0 the top's
draw caught 29 of 30 and all 20 in control, this mutant by ``rewind``, and the
partition's draw 26 of 30 and 17 of 20, with the survivors listed above.

In the sign-off of release 1.1 (385bd0a) the top's draw, on the split tone
store, caught 29 of 30 (two more proved equivalent) and 18 of 20 in control,
and the partition's draw 26 of 30 and 17 of 20. The top's survivors are the
announce compare of ``u_part3`` and the two release-1.1 rows above.

On the power RTL of release 1.5 the draws moved with the new text. The first
top draw caught only 23 of 30: the store's per-bank registers, written on
two bank clocks, were read as memories that the check's prover cannot
model, so three mutants that release 1.4 had proved or set aside stayed
survivors, and the SRAM read enable stuck at 1, which the gated read rows
now make harmless, could not be set aside. With those registers packed
(5dd02c4) the release 1.5 sign-off caught 27 of 30 and 17 of 20 at the top
and 27 of 30 and 15 of 20 in the partition. The new survivors are the
release-1.5 rows above: ``symbol_index`` bit 6 and ``count_replace`` bit 5,
which ``make test-symbols`` and ``make test-counters`` catch outside
sign-off's draw, the capture row's read-valid pair, which no port can show,
and the window timer's restart term, which cannot matter at 3 lanes.

Faults outside the draws
------------------------

``capture_replace_event`` taken at ``capture_step`` 4 instead of 3, in
every partition: the locked bench's runs pass on it (``make test`` and
``make test-lanes`` on a copy of the RTL with the fault). The flag read in
a capture's start cycle reaches the partition's row register at step 3.
The row register reloads at step 4 only when a capture memory read was
served in the cycle after the start, so only such a read changes the count.
A register read of a capture row is served there when it waits in the
start cycle or arrives in the next one, because the flag read holds the
memory in the start cycle and the three sample writes hold it from step 2.
An update engine's sample read in that cycle would change the count too;
no directed run aims at one.

``make test-replace-read`` sweeps a register read of local group 0's first
sample row a clk cycle at a time across the capture of that group in each
partition, 25 offsets, in two cases: the flag at 1 with bit 0 of the row at
0, where the capture must count one replace, and after a clear the flag at
0 with bit 0 of the row at 1, where it must count none. It checks
``CAPTURE_REPLACE`` before and after every capture, the row's value and
``CAPTURE_SKIP`` at the ports. Built on the RTL it also probes each
partition and fails when no read of a case was served in the cycle after
the capture start; at 3 and 7 lanes two reads of each partition and case
are served there. Sign-off runs it as an extra bench on its own netlists,
where the probe is left out and the run prints a note saying so. ``make
test-mutants`` builds the fault into a copy of the RTL, where 16 of the 200
trials count wrong at each lane count, each of them a read served in the
cycle after the start.
