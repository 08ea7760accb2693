# Hillside-XTC

Hillside-XTC is the upstream crosstalk canceller of an 8-port G.hn access
chip, on IHP SG13G2 at 125 MHz. For every tone it adds to each victim port's
sample the weighted sum of its seven disturbers' samples, and on sync symbols
it adapts the weights by LMS from the demappers' slicer errors. The block is
a top level, `xtc_top`, holding four copies of the hardened partition
`xtc_part`, each with three complex MAC lanes and five 512x64 SRAMs. The
specification, the interface and the integration notes are in `doc/`.

![routed top](runs/xtc_top_routed.png)

Release 1.7 is the commit 7433c0c. Its AXI slave accepts no transfer once
`rst_n` is asserted: the `axi_clk` synchronizer of `rst_n` resets the ready
registers, so `awready`, `wready` and `arready` fall as soon as `rst_n` is
asserted, a ready raised before the assertion included. The change is in
the top's RTL alone, so the top has new base layers, whose flow also
repairs the data inputs' hold with an allowance for flat timing's port
budgets; the partition's RTL, scripts and layout are those of release 1.6.
`ID` reads 0x58544301 as base layers do, and the release has no metal
revision. Release 1.5's revisions
(`eco/id_rev2`, `eco/id_rev3`) and its module proofs against release 1.4
(`formal/`) apply to release 1.5's base layers and run at commit d8e2fd9.
The die, the outlines and the pins stay as they were. One uninterrupted
`make signoff` and `make handoff` from a clean clone at 7433c0c rebuilt
everything and gave SIGNOFF PASS at both levels (`runs/release-1.7.rst`).
Every figure below comes from that run unless its row names another.
The commits after it, from 25c3120 on, add a directed run of the replace
count (`make test-replace-read`), also as an extra bench in both levels'
sign-off configurations, and change no RTL, constraint or layout script.
Sign-off's bench, coverage and mutant checks ran again at 25c3120 and
passed; the whole sign-off was not run again.

## Targets and results

| target | specification | measured | state |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks) | met |
| no transfer in reset | no port accepts a transfer while the logic behind it is in reset; the slave accepts nothing while `rst_n` is asserted and until the clk domain is out of reset (interface) | no handshake at any `axi_clk` edge from the `rst_n` fall until the clk domain is out of reset: the locked bench's `resets` run, and `make test-reset-handshake` at 3 and 7 lanes (0 of 324 `rst_n` trials; transfers open at the fall answered SLVERR). `make test-mutants` runs it on the slave without the mend, where 72 of 324 trials complete a handshake, up to 15.5 ns after the fall | met |
| error beats and sync symbols | a beat is taken only for a group captured in the current sync symbol (specification, rule 3) | the locked bench's ten runs and `make test-sync-symbols` at 3 and 7 lanes pass | met |
| writes behind a group's windows | at most 2,048 cycles behind windows of one group that follow each other; no write sampled from the window's opening (rule 2) | `make test-write-wait` at 3 and 7 lanes: longest answer 2,058 cycles after the handshake at 3 lanes and 2,056 at 7; the set-aside updates of partition 0 (one-tone symbols) and partition 3 (its local group 0 every 26 cycles) land while the stream runs, 2,039 to 2,214 cycles after the beat; writes to bank 0 and to bank 1 of partition 3's local group 0, swept a cycle at a time across its window's opening, take effect from the same shift at both lane counts | met |
| replace count beside register reads | a capture counts `CAPTURE_REPLACE` from its own flag alone, whatever else reads the capture memory (specification, Capture and rule 3) | `make test-replace-read` at 3 and 7 lanes (at 25c3120): a register read of each partition's first capture row swept over 25 offsets across the capture, with the flag kept and after a clear; 0 of 200 trials count wrong, two reads of each partition and case served in the cycle after the capture start. With the count taken a cycle late (`make test-mutants`) 16 of 200 count wrong at each lane count. Sign-off's bench, coverage and mutant checks with the run as an extra bench, at 25c3120: both levels pass, top 26 of 30 and 17 of 20, partition 27 of 30 and 17 of 20, as in the release | met |
| `MU` during an update | every coefficient follows one `MU` (Error feedback) | `make test-mu-change` at 3 and 7 lanes: every row one `MU` | met |
| partition power | at most 20.5 mW on the workload, typical corner | 19.07 mW: SRAM 8.99, sequential 3.41, combinational 4.70, clock 1.97 | met |
| block power | at most 108.0 mW, the top's run with its partitions | 100.87 mW: the top's own logic 24.61 (sequential 11.73, combinational 8.71, clock 4.16), four partitions 76.26 (release 1.6: 101.05) | met |
| core clock | 125 MHz, slow corner, 5% OCV, 3% uncertainty | partition setup +0.126 ns, hold +0.118 ns; top setup +0.133 ns, hold +0.147 ns (sign-off) | met |
| flat timing | no negative slack in any mode or corner, on sign-off's parasitics | func slow setup +0.130 ns, hold +0.432 ns (slow) and +0.111 ns (fast); shift met | met |
| hold gaps | the post-route hold margins cover the gap to sign-off's parasitics and to flat timing | largest gap 0.017 ns in the partition (margin 0.04 ns), 0.119 ns from the top's flow to flat (margin 0.12 ns, and 0.1 ns more on the data inputs in the flow), `make hold-gaps` | met |
| tone latency and rate | 40 cycles on every tone; 2,048 tones within 4,096 cycles | 40 on every tone and 4,095 cycles, RTL and routed netlists | met |
| tones vectored | proportionally fewer below 7 lanes (3/7) | a quarter (512 of 2,048), limited by the 40-cycle latency (specification, section Lanes) | below the share, stated |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | partition 99.1% and 96.7%, 27 and 17; top 98.6% and 94.7%, 26 and 17, the directed runs counted as extra benches. By the locked bench alone: partition 26 and 15, top 23 and 16 | met; top by the locked bench alone under the bar, listed |
| partition utilization | at most 64.0% routed, spares and ties included | 61.64% routed (placed 59.27%, bar 62.5%) | met |
| top utilization | at most 66.0% routed | 65.5% routed (placed 62.11%, bar 63.5%) | met |
| die and outline | die at most 7.0 mm2, outlines as release 1.2 | 6.999 mm2 (2433.12 x 2876.58 um, spine 101 rows), partition 1,192.32 x 1,236.06 um | met |
| static IR drop | 2.0% partition, 1.0% top | partition 0.045%, top 0.108% (sign-off) | met |
| equivalence and scan | last netlist equal to the RTL; every flop on a chain | both levels proved; scan shift 0 bits wrong at both levels | met |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, GDS, checked against the layout | both levels written from the base layers; pins agree in every view, Liberty within 10 ps of the layout at every port and corner (largest gap 7.4 ps), top pin order equal to `doc/pin_order.csv` | met |

## What is closed and what is open

Closed: the AXI slave's ready outputs fall as soon as `rst_n` is asserted,
in new base layers of the top, with the locked bench's `resets` run and a
directed run that fail on the slave without the mend; sign-off of both
levels from one `make signoff` run, flat timing, the hold gaps, scan,
equivalence, the bench on the routed netlists and the hand-off views; and
the interface, specification and design review stating the rule as it now
holds. After the release, with no RTL changed: a directed run of the
replace count while the register bus reads the capture memory, in the
landing check and in sign-off's extra benches, which fails on the count
taken a cycle late that the locked bench's runs let through. No limit was found to misstate the requirements, and nothing
`tool:` is pending.

Open:

- The top's mutant check passes with the directed runs counted as extra
  benches (26 of 30). By the locked bench alone it catches 23 of 30, under
  the 85% bar that sign-off's `--release` option would hold; `make signoff`
  does not pass that option. The four survivors (`runs/release-1.7.rst`):
  an order bit of partition 1's error queue whose value never changes the
  entry offered (equivalent by reasoning; sign-off's proof left it
  undecided), a start-queue mark that partition 3 never uses at 3 lanes, a
  compare that changes only the cycle at which partition 3's accesses get
  past a window, and the response of a transfer taken while `clk_hold` is
  high, which the mend leaves unreachable.
- The bound on a queued update holds for windows of one group that follow
  each other. An update whose group's windows alternate with windows of
  another group restarts the timer. This comes from reasoning and was not
  simulated.
- A clear requested in the cycle of a capture's flag write (the unpaired
  flag in the fourth capture row) is reached by no run. CAPTURE_REPLACE
  counts three cycles after a capture starts (interface description).
- `make test-replace-read` reaches the replace count beside a register
  read of the capture memory in the cycle after a capture start. An update
  engine's sample read in that cycle would show the same fault, and no run
  aims at one. In sign-off's extra benches the run is built on sign-off's
  netlists without its probe of the partitions, so there it does not check
  that its sweep reaches that cycle (design review, Faults outside the
  draws).
- At 3 lanes the block vectors a quarter of the tones, below the
  proportional 3/7, because of the 40-cycle latency (specification, section
  Lanes).
- The top's flow covers the gap between its own hold at the data inputs and
  flat timing's with a fixed 0.1 ns allowance (specification, Timing
  budgets at the block ports). It was set from one layout's gap (0.135 ns at
  `tone_in_data[39]`, at 0a45194); a layout whose gap grows past the
  allowance and the route margin together would show only in flat timing.
  The scan inputs have the same gap and no allowance: the release's two
  worst flat hold endpoints in the top are scan inputs' first flops, 0.119
  and 0.107 ns worse flat than in the top, met at +0.111 and +0.128 ns.
- Small RTL changes moved the partition's routed utilization by more than a
  point while release 1.6 was made. The placement bars rest on the eight
  partition layouts and three top layouts of release 1.6's run record.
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
clone. It passed at a12d544, which adds `make test-replace-read`, in
1,454 s from a clean clone with an empty HOME, within the 30 minutes aimed
at, and at 7433c0c, the release, in 2,341 s, over them; most of the time
goes to the two levels' mutant checks with the directed benches.

    make lib            # library set from the installed kit
    make test           # the bench on the RTL (also test-lanes, xcheck)
    make test-reset-handshake  # directed runs of the port rules (also test-sync-symbols, test-write-wait, test-mu-change)
    make test-store     # other directed runs (also test-reset, test-symbols, test-counters, test-replace-read, test-mutants)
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
