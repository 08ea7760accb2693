release-1.7: no AXI handshake once rst_n is asserted, new top layout
=====================================================================

The release run of 1.7 is one uninterrupted ``make signoff`` and then
``make handoff``, in a fresh clone beside the locked limits, with an empty
build folder (``build`` linked to a new folder under ``/var/cache``), at 6
layout threads, 4 jobs a sign-off run and 6 steps at once (``THREADS=6
SIGNOFF_CORES=4``), with ``SIGNOFF_RECORD=--record``, on the 15-core
machine, placer seed 1. ``make signoff`` runs the locked bench and the
directed runs, rebuilds both levels with their spares, signs off the base
layers of both levels, and runs the project's layout, scan, equivalence,
flat-timing, hold-gap and power steps. The release has no metal revision.
The landing check (``.ci/run`` from a clean clone with an empty HOME) ran
beside it at the same commit.

Release 1.7 is the commit 7433c0c. It changes the top's RTL alone (the AXI
slave) and the top's flow (an allowance on the data inputs' hold), so the
top has a new layout; the partition's RTL, scripts and placer seed are those
of release 1.6, and its layout came out the same. A first release run at
0a45194 was stopped (see First run below).

==================== ====================================================
Item                 Value
==================== ====================================================
Commit               7433c0c
Started              2026-12-27 14:47:40 UTC
Ended                2026-12-27 16:38:06 UTC (make signoff exit 0), make handoff exit 0 at 16:38:11
Command              ``make signoff THREADS=6 SIGNOFF_CORES=4 SIGNOFF_RECORD=--record``, then ``make handoff THREADS=6``
==================== ====================================================

Result
------

Both levels gave SIGNOFF PASS, and every project step passed, flat timing,
the hold gaps and the power tables included. ``make handoff`` found its
views up to date, written by the run's own hand-off step, and ended with
exit 0.

.. code-block:: text

   SIGNOFF PASS xtc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2564 s     (partition: 27 of 30, 17 of 20)
   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 3783 s     (top: 26 of 30, 17 of 20)
   === every step passed; each sign-off verdict stands above (an OPEN verdict also passes this step)

Flat timing on sign-off's parasitics, by ``make flat-timing`` inside the run:

.. code-block:: text

   func   slow  setup WNS    0.130 ns  TNS      0.000 ns
   func   slow  hold  WNS    0.432 ns  TNS      0.000 ns
   func   fast  setup WNS    1.773 ns  TNS      0.000 ns
   func   fast  hold  WNS    0.111 ns  TNS      0.000 ns
   shift  slow  setup WNS   10.885 ns  TNS      0.000 ns
   shift  slow  hold  WNS    0.432 ns  TNS      0.000 ns
   shift  fast  setup WNS   12.013 ns  TNS      0.000 ns
   shift  fast  hold  WNS    0.111 ns  TNS      0.000 ns

The worst flat setup path is the top's ``u_bridge.u_hold.stage2`` to
``u_axi.s_axil_rdata[3]`` (clk to axi_clk), and the worst flat hold is
``scan_in[18]`` into ``g_alignment[1].u_alignment.tone_vector``.

Hold gaps, by ``make hold-gaps`` inside the run (func mode; shift reads
the same). The top's flow list times the SDC as it stands, without the
flow's allowance on the data inputs.

.. code-block:: text

   func fast: partition: worst flow +0.115, sign-off parasitics +0.117, flat +0.133 ns; top: worst flow +0.139, flat +0.111 ns
     partition flow - partition sign-off: 5174 endpoints in both, max +0.012, 99% +0.009, median +0.001, min -0.012 ns
     partition sign-off - flat: 4289 endpoints in both, max +0.013, 99% +0.000, median +0.000, min -0.471 ns
     top flow - flat: 9814 endpoints in both, max +0.119, 99% +0.108, median +0.001, min -0.188 ns
     worst flat endpoints in the top (flat, top flow):
       +0.111 +0.230  g_alignment[1].u_alignment.tone_vector$_DFFE_PP0P_/SCD
       +0.128 +0.235  u_merge.g_store.g_entry[10].g_victim[4].sample[5]$_DFF_P_/SCD
   func slow: partition: worst flow +0.410, sign-off parasitics +0.408, flat +0.432 ns; top: worst flow +0.416, flat +0.440 ns
     partition flow - partition sign-off: 1717 endpoints in both, max +0.017, 99% +0.011, median +0.002, min -0.020 ns
     top flow - flat: 4715 endpoints in both, max +0.014, 99% +0.009, median +0.003, min -0.051 ns

The gaps that the hold margins after routing stand against stay inside
them: at most 0.017 ns from the partition's flow to its sign-off
parasitics, against the partition's 0.04 ns, and at most 0.119 ns (fast)
from the top's flow to flat, against the top's 0.12 ns, with the data
inputs' 0.1 ns allowance on top. The two worst flat endpoints in the top
are scan inputs (``scan_in[18]`` and a chain's first flop in the tone
store), which read 0.119 and 0.107 ns worse flat than in the top and which
the allowance does not cover; they met by the flow's own slack there.

The partition's layout is release 1.6's: the same utilization (61.64%
routed, 59.27% placed), slacks, power and IR drop. The top's:

============================== ================ ================
Figure                         top 1.6          top 1.7
============================== ================ ================
sign-off                       PASS (30)        PASS (30)
setup, slow (ns)               +0.150           +0.133
hold, fast (ns)                +0.149           +0.147
power (mW)                     101.05 (block)   100.87 (block)
top cells                      26,667           27,160
utilization, routed            65.20%           65.5% (check-layout-top)
utilization, placed            61.80%           62.11%
coverage, lines and branches   98.6%, 94.7%     98.6%, 94.7%
mutants, all and control       26, 17           26, 17
IR drop                        0.091%           0.108%
============================== ================ ================

The hand-off views agree with the layout within 7.4 ps at every port and
corner (``scan_out[3]``, slow setup), and the top's pin order equals
``doc/pin_order.csv``. The landing check (``.ci/run`` from a clean clone
with an empty HOME) passed at 7433c0c in 2,341 s, its flat timing on the
flow's parasitics at fast hold +0.121 ns and slow setup +0.059 ns.

What changed
------------

- Locked bench (48ccd0f): its master and protocol monitor take every AXI
  handshake at the rising ``axi_clk`` edge, from the lines a quarter clk
  period before it, and the monitor fails a handshake at an edge at which
  ``rst_n`` is asserted. On the RTL of release 1.6 its ``resets`` run fails
  ("transfer taken while rst_n is asserted", four times in its reset sweep)
  and the other nine pass.
- ``make test-reset-handshake`` (957ce80) fails on any handshake at an
  ``axi_clk`` edge from the ``rst_n`` fall until the clk domain is out of
  reset, where it printed the handshake of a ready raised before the fall as
  a miss, and runs at 3 and 7 lanes. On the RTL of release 1.6: 72 of 324
  ``rst_n`` trials complete a handshake, the latest 15.5 ns after the fall.
- AXI slave (fba25cf): the ready registers are reset by the ``axi_clk``
  synchronizer of ``rst_n`` beside the AXI side's own reset, so ``awready``,
  ``wready`` and ``arready`` fall as soon as ``rst_n`` is asserted. The
  locked ``resets`` run passes and its pending row is gone; the directed run
  counts 0 of 324 trials with a handshake in reset, and transfers open at
  the fall are still answered SLVERR.
- ``make test-write-wait`` (3c2899d) checks rule 2 at the window's opening.
  The AXI change redrew the top's mutants, and the first sign-off check of
  the lead build caught 25 of 30 (83.3%, under the 85% bar). Its new
  survivors were the order bit ``older[1][2]`` of partition 1's error queue
  and, as before, partition 3's ``request_address[9]`` stuck at 1 in the
  announce compare of a coefficient write. The latter lets a write to bank 1
  of a group whose local index has bit 1 clear be issued in the cycle its
  group's window is announced. The new case writes one coefficient of
  victim 0 (bank 0) or victim 1 (bank 1) of partition 3's local group 0 at
  one ``axi_clk`` edge, shifts the symbol that starts the group by one cycle
  a trial over 57 shifts, and asks that both victims read the new
  coefficient from the same shift. The design reads it from shift 4 for
  both, at 3 and 7 lanes; the mutant lets bank 1 read it at shift 3. Sign-off
  runs the case as the write-wait bench's third run, and ``make
  test-mutants`` builds the same fault into a copy of the RTL (with the
  design's window assertion made a cover) and the AXI slave before the
  mend, and sees both caught at 3 and 7 lanes.
- Documents (fba25cf, 0a45194): the interface, the specification's resets
  paragraph and design review row P4 state that the ready outputs fall as
  soon as ``rst_n`` is asserted.
- Top flow (7433c0c): the hold of ``tone_in_*`` and ``err_in_*`` is
  repaired against a minimum input delay 0.1 ns below the SDC's, in the
  flow alone. Flat timing counts the port budgets from the mean arrival over
  every register, partitions included; its reference register sat at 1.237
  ns on the fast corner where the top's own sat at 1.457. On the layout of
  0a45194 the top met hold at ``tone_in_data[39]`` by 0.132 ns on the flow's
  parasitics and flat timing missed it by 0.003 ns, both at the fast corner,
  in the landing check and on the lead build alike. With the allowance the
  lead build read flat fast hold +0.121 ns (flow's parasitics), at 27,160
  top cells, 65.5% routed and 62.11% placed, where it read 26,379 cells and
  64.5% before.

Mutants
-------

The directed runs count in sign-off's coverage and mutant checks as extra
benches. By the locked bench alone the top catches 23 of 30 (76.7%, under
the 85% bar that ``--release`` would hold) and 16 of 20 in control, and the
partition 26 of 30 and 15 of 20; ``make signoff`` does not pass
``--release``. Coverage by the locked bench alone is 98.4% of lines and
94.5% of branches at the top, 98.8% and 96.3% in the partition.

The AXI change redrew the top's mutants. Of the 30 drawn for all, the
top's four survivors, as read in the RTL at the built 3 lanes:

- ``u_part1.u_queue.older[5]`` stuck at 0, which is ``older[1][2]``, "entry
  1 is older than entry 2". The offer takes, in index order, the first
  eligible entry that no other eligible entry is older than, and the bit is
  read only there. With it at 0 entry 2 can count as oldest while entry 1,
  eligible, is older; entry 1 is then oldest itself, since an eligible
  entry older than entry 1 was pushed before entry 2 as well and keeps
  entry 2 back too, and entry 1 comes first in index order. The offer is
  the same in every state, so the mutant is equivalent by this reasoning;
  sign-off's proof did not decide it, and it counts as a survivor.
- ``g_alignment[3]`` ``head_before_sync`` inverted: no tone of partition 3
  waits in its start queue at 3 lanes (its tones come at least 26 cycles
  apart and a start takes 24), so the mark is never read.
- ``entry_group == window_group`` stuck at 1 in ``u_part3.window_waiting``:
  any queued entry that is not held runs the window timer and stops it
  restarting at a new window of the same group. It changes behaviour only
  when an entry of another group stays queued for 2,048 cycles across one
  group's windows, and then only the cycle at which that group's next
  access is held and served. No run keeps an entry queued that long.
- The response constant of the AXI slave's ``taken && clk_hold`` branch:
  a ready is raised only while ``clk_hold`` is low and ``rst_n`` high, and
  now falls at once when ``rst_n`` is asserted, while ``clk_hold`` rises two
  clk edges after the assertion, so the branch is unreachable. It was kept;
  a transfer open when the clk domain enters reset ends with SLVERR through
  the branch of the waiting state.

The control draw's survivors are partition 2's ``capture_read_valid`` stuck
at 1, partition 3's ``sequence_active`` never reset and partition 1's
``res_valid`` stuck at 0 in the merge's admission write. The partition's
survivors are those of release 1.6: an LMS read-order bit, the clear's wait
on open rows and the announce compare in the queue's eligibility.

First run
---------

The first release run started at 0a45194 at 13:44, with the landing check
beside it at the same commit. Every step up to the top's sign-off passed,
and the partition's sign-off gave SIGNOFF PASS. The landing check then
failed its flat timing on the flow's parasitics (fast hold -0.003 ns at
``tone_in_data[39]``, in both modes), and the release run's layout, which
is the same at 6 threads as at 8, read the same. The release run was
stopped by hand at 14:47, during the top's sign-off, and started again at
7433c0c with the allowance above; the landing check passed there (2,341 s).

Steps
-----

Run at 7433c0c:

==================== ======== ======== ======= ====
Step                 Started  Ended    Seconds Exit
==================== ======== ======== ======= ====
lib                  14:47:40
test                 14:47:41 14:50:13 152     0
final-part           14:47:41 14:48:59 78      0
check-layout-part    14:48:59 14:49:01 2       0
signoff-part         14:48:59 15:34:02 2703    0
views-part           14:49:01 14:49:10 9       0
gds-top              14:49:10 14:52:41 211     0
test-lanes           14:50:13 14:52:52 159     0
scan-sim-part        14:52:41 14:53:09 28      0
test-store           14:52:52 14:53:04 12      0
test-reset           14:53:04 14:53:17 13      0
equivalence-part     14:53:09 14:53:26 17      0
test-symbols         14:53:17 14:53:30 13      0
check-layout-top     14:53:26 14:53:30 4       0
tm2-spacing-top      14:53:30 14:53:31 1       0
test-counters        14:53:30 14:53:42 12      0
gds-rules-top        14:53:31 14:53:52 21      0
test-sync-symbols    14:53:42 14:54:16 34      0
ir-top               14:53:52 14:53:54 2       0
scan-sim-top         14:53:54 14:57:37 223     0
test-mu-change       14:54:16 14:54:58 42      0
test-write-wait      14:56:26 14:58:11 105     0
equivalence-top      14:57:37 14:57:44 7       0
bench-netlist        14:57:44 15:03:04 320     0
test-reset-handshake 14:58:11 14:58:47 36      0
test-mutants         14:58:47 15:01:33 166     0
xcheck               15:01:33 15:01:34 1       0
check-withdrawn      15:03:04 15:03:19 15      0
check-eco-refusal    15:03:19 15:03:29 10      0
spare-list           15:03:29 15:03:33 4       0
handoff              15:03:33 15:04:08 35      0
check-handoff        15:04:08 15:04:13 5       0
picture-top-routed   15:04:13 15:04:20 7       0
signoff-top          15:34:02 16:37:12 3790    0
flat-timing          16:37:12 16:37:21 9       0
power-units-release  16:37:12 16:37:18 6       0
hold-gaps            16:37:21 16:38:06 45      0
==================== ======== ======== ======= ====

The first run at 0a45194 (13:44 to 14:47) passed every step up to the
partition's sign-off (13:45:51 to 14:29:34, exit 0) and was stopped during
the top's.

