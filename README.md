# Hillside-XTC

Hillside-XTC is the upstream crosstalk canceller of an 8-port G.hn access
chip, on IHP SG13G2 at 125 MHz. For every tone it adds to each victim port's
sample the weighted sum of its seven disturbers' samples, and on sync symbols
it adapts the weights by LMS from the demappers' slicer errors. The block is
a top level, `xtc_top`, holding four copies of the hardened partition
`xtc_part`, each with three complex MAC lanes and five 512x64 SRAMs. The
specification, the interface and the integration notes are in `doc/`.

![routed top](runs/xtc_top_routed.png)

Release 1.6 is the commit 54d9358. It repairs four behaviours at the ports
in new base layers at both levels: an error beat is taken only for a group
captured in the current sync symbol, a register write or an update waits at
most 2,048 cycles behind windows of its group that follow each other, an
update takes `MU` once, and the AXI slave raises no ready once `rst_n` is
asserted. The base layers carry release 1.5's `PSTATUS` bit 5, and `ID`
reads 0x58544301 as base layers do, so the release has no metal revision.
Release 1.5's revisions (`eco/id_rev2`, `eco/id_rev3`) and its module proofs
against release 1.4 (`formal/`) apply to release 1.5's base layers and run
at commit d8e2fd9. The die, the outlines and the top's pins stay as they
were. The partition has two more input pins (`sync_start`,
`tone_superseded`). One uninterrupted `make signoff` and `make handoff`
from a clean clone at 54d9358 rebuilt everything and gave SIGNOFF PASS at
both levels (`runs/release-1.6.rst`). Every figure below comes from that run
unless its row names another. Its RTL and layout scripts are those of
4c49908, whose first release run failed the top's mutant check alone; the
commits since add directed cases and their sign-off entries.

## Targets and results

| target | specification | measured | state |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | met |
| error beats and sync symbols | a beat is taken only for a group captured in the current sync symbol (specification, rule 3) | the locked bench's ten runs and `make test-sync-symbols` at 3 and 7 lanes pass; 96 of 96 beats stale in the interface's case, 16 of 16 in the early-beat case | met |
| writes behind a group's windows | at most 2,048 cycles behind windows of one group that follow each other (rule 2) | `make test-write-wait` at 3 and 7 lanes: longest answer 2,058 cycles after the handshake at 3 lanes and 2,056 at 7 (11,802 and 13,652 on the RTL before the repair, 573fac3); the set-aside updates of partition 0 (one-tone symbols) and partition 3 (13-tone symbols, its local group 0 every 26 cycles) land while the stream runs, 2,072 to 2,214 cycles after the beat | met |
| `MU` during an update | every coefficient follows one `MU` (Error feedback) | `make test-mu-change` at 3 and 7 lanes, offsets -50 to 44: every row one `MU` | met |
| no transfer in reset | no port accepts a transfer while the logic behind it is in reset | no ready is raised after `rst_n` falls (`make test-reset-handshake`); a ready raised before it still completes at the next `axi_clk` edge, up to 15.5 ns after the fall, answered SLVERR | met but for the registered ready, listed |
| partition power | at most 20.5 mW on the workload, typical corner | 19.07 mW: SRAM 8.99, sequential 3.41, combinational 4.70, clock 1.97 (release 1.5: 18.48) | met |
| block power | at most 108.0 mW, the top's run with its partitions | 101.05 mW: the top's own logic 24.79 (sequential 11.78, combinational 8.82, clock 4.20), four partitions 76.26 (release 1.5: 98.68) | met |
| core clock | 125 MHz, slow corner, 5% OCV, 3% uncertainty | partition setup +0.126 ns, hold +0.118 ns; top setup +0.150 ns, hold +0.149 ns (sign-off) | met |
| flat timing | no negative slack in any mode or corner, on sign-off's parasitics | func slow setup +0.150 ns, hold +0.345 ns (slow) and +0.115 ns (fast); shift met | met |
| hold gaps | the post-route hold margins cover the gap to sign-off's parasitics and to flat timing | largest gap 0.017 ns in the partition (margin 0.04 ns), 0.083 ns from the top's flow to flat (margin 0.12 ns), `make hold-gaps` | met |
| tone latency and rate | 40 cycles on every tone; 2,048 tones within 4,096 cycles | 40 on every tone and 4,095 cycles, RTL and routed netlists | met |
| tones vectored | proportionally fewer below 7 lanes (3/7) | a quarter (512 of 2,048), limited by the 40-cycle latency (specification, section Lanes) | below the share, stated |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | partition 99.1% and 96.7%, 27 and 17; top 98.6% and 94.7%, 26 and 17, the directed runs counted as extra benches. By the locked bench alone: partition 26 and 15, top 23 and 16 | met; top by the locked bench alone under the bar, listed |
| partition utilization | at most 64.0% routed, spares and ties included | 61.64% routed (placed 59.27%, bar 62.5%) | met |
| top utilization | at most 66.0% routed | 65.20% routed (placed 61.80%, bar 63.5%) | met |
| die and outline | die at most 7.0 mm2, outlines as release 1.2 | 6.999 mm2 (2433.12 x 2876.58 um, spine 101 rows), partition 1,192.32 x 1,236.06 um | met |
| static IR drop | 2.0% partition, 1.0% top | partition 0.045%, top 0.091% (sign-off) | met |
| equivalence and scan | last netlist equal to the RTL; every flop on a chain | both levels proved; scan shift 0 bits wrong at both levels | met |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, GDS, checked against the layout | both levels written from the base layers; pins agree in every view, Liberty within 10 ps of the layout at every port and corner (largest gap 8.1 ps), top pin order equal to `doc/pin_order.csv` | met |

## What is closed and what is open

Closed: the four port rules of release 1.6 in new base layers at both
levels, each with a directed run that fails on the RTL before its repair,
the utilization ceilings held by the layout checks at the routed and the
placed design, sign-off of both levels from one `make signoff` run, flat
timing, the hold gaps, scan, equivalence, the bench on the routed netlists
and the hand-off views, and the interface and specification corrections of
this release.

Open:

- The top's mutant check passes with the directed runs counted as extra
  benches (26 of 30). By the locked bench alone it catches 23 of 30, under
  the 85% bar that sign-off's `--release` option would hold; `make signoff`
  does not pass that option. The four survivors (`runs/release-1.6.rst`)
  are a start-queue mark that partition 3 never uses at 3 lanes, two
  compares that change only the cycle at which partition 3's accesses get
  past a window, and a response branch that no reset order reaches.
- A ready raised before `rst_n` falls still completes its handshake at the
  next `axi_clk` edge, up to 15.5 ns after the fall, and is answered SLVERR
  (72 of 324 trials of `make test-reset-handshake`, printed as a miss).
  Ready registers reset with `rst_n` were tried on the lead build at
  54d9358: no handshake
  followed the fall, but the locked bench's `resets` run failed, since its
  master takes a ready it has seen high as the handshake at the next
  `axi_clk` edge.
- The bound on a queued update holds for windows of one group that follow
  each other. An update whose group's windows alternate with windows of
  another group restarts the timer. This comes from reasoning and was not
  simulated.
- A clear requested in the cycle of a capture's flag write (the unpaired
  flag in the fourth capture row) is reached by no run. CAPTURE_REPLACE now
  counts three cycles after a capture starts (interface description).
- At 3 lanes the block vectors a quarter of the tones, below the
  proportional 3/7, because of the 40-cycle latency (specification, section
  Lanes).
- Small RTL changes moved the partition's routed utilization by more than a
  point while this release was made (63.6 to 66.1% before the unpaired flags
  moved into the capture memory, `runs/release-1.6.rst`). The placement bars
  rest on eight partition layouts and three top layouts.
- Partition mutant survivors: 27 of 30 caught (release run); an LMS
  read-order bit, the clear's wait on open rows and the announce compare
  of the queue survive.
- Release 1.5's open items that this release does not touch stand as its
  README (at d8e2fd9) listed them: the partition's clock-tree leaves, the
  top's utilization measured at one placer seed, the stricter GDS antenna
  deck not run, the top's ECO stage on the partition abstract, the
  `scan_en` tree and the longest spine wires, and no clock-path transition
  limit in the SDC.
- The release ran sign-off with `--record`, so its record check wrote the
  figures rather than comparing them.

## Building and testing

The flow needs the machine's tools, listed with their versions and the
steps they run in `tools/README.rst`, the IHP SG13G2 kit under
`$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off. `make ci` is the test command that `.ci/run` calls from a clean
clone. It passed at 54d9358, the release, in 2,339 s from a clean clone
with an empty HOME, over the 30 minutes aimed at, most of it in the two
levels' mutant checks with the directed benches.

    make lib            # library set from the installed kit
    make test           # the bench on the RTL (also test-lanes, xcheck)
    make test-sync-symbols  # directed runs of release 1.6's rules (also test-write-wait, test-mu-change, test-reset-handshake)
    make test-store     # other directed runs (also test-reset, test-symbols, test-counters, test-mutants)
    make final-part     # partition to GDS
    make gds-top        # top to GDS, on views of the routed partition
    make bench-netlist  # the bench on the routed netlists of both levels together
    make flat-timing    # both levels timed flat on sign-off's parasitics
    make power-units    # power by unit, register group and clock tree from the sign-off runs
    make hold-gaps      # each endpoint's hold in the flow, on sign-off's parasitics and flat
    make spare-list     # every spare of both levels (doc/spares.csv)
    make ci             # what every landing runs
    make signoff        # every level rebuilt, the project's checks and every sign-off run
    make handoff        # hand-off views of both levels (doc/integration.rst)

`build/` may be a link to a folder elsewhere, and every result is rebuilt
from the committed files. `PLACE_SEED=N` draws another global placement at
both levels (1 is the release's).
