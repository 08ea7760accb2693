# Hillside-XTC

Hillside-XTC is the upstream crosstalk canceller of an 8-port G.hn access chip,
on IHP SG13G2 at 125 MHz. For every tone it adds to each victim port's sample
the weighted sum of its seven disturbers' samples, and on sync symbols it adapts
the weights by LMS from the demappers' slicer errors. The block is a top level,
`xtc_top`, with four copies of the hardened partition `xtc_part`, each with
three complex MAC lanes (`LANES` = 3) and five 512x64 SRAMs. At 3 lanes a
quarter of the tones are vectored (position 0 of each group, 512 of a symbol's
2,048), below the proportional 3/7, because a group's four tones arrive within
8 cycles and must all leave 40 cycles after they came in (specification,
section Lanes).

![routed top](runs/xtc_top_routed.png)

Release 1.2 is the commit 97bc85d. It brings the partition's routed cells
from 64.95% to 63.66% of its placement rows on the same outline and die
(6.999 mm2, 2433.12 x 2876.58 um), with the behaviour, the RTL, the bench and
every limit unchanged: the partition's hold margin after routing comes down
from 0.1 to 0.04 ns, derived from the measured gaps between the flow, sign-off
and flat timing; scan chains keep each clock net's flops together, which
removes most hold padding on scan links; the top places no blanket antenna
diodes, reading the partition's pins through the antenna figures of its
abstract; and a few layout fixes keep the top routable and flat timing met
over four placer seeds (run records, utilization for release 1.2;
specification, section Size budget). One uninterrupted `make signoff` and
then `make handoff`, from a clean clone into an empty build folder at 8
threads, built both levels and ran every check (`runs/release-1.2.rst`).
Both levels are signed off: SIGNOFF PASS for the partition and for the top,
29 and 30 checks. Every figure in the table comes from that run. Release 1.1
(385bd0a) and release 1.0 (fea8d7a) keep their records in
`runs/release-1.1.rst` and `runs/release-1.0.rst`.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the locked limits and the outline goal among them | release-1.2 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC, LVS, antenna, electrical, slack, levels, mutants and the die-area goal among them | release-1.2 | met |
| core clock, partition | 125 MHz, slow corner, 5% OCV, 3% uncertainty | setup +0.132 ns, hold +0.109 ns (sign-off) | release-1.2 | met |
| core clock, top | as above | setup +0.130 ns, hold +0.124 ns (sign-off) | release-1.2 | met |
| flat timing | no negative slack, every mode and corner | func slow setup +0.112 ns; hold +0.037 ns (slow), +0.021 ns (fast); shift met | release-1.2 (make flat-timing) | met |
| tone latency | 40 cycles on every tone | 40 on every tone: RTL, each level's netlist in sign-off, and both routed netlists together | release-1.2 (bench, gatesim, make bench-netlist) | met |
| symbol rate | 2,048 tones within 4,096 cycles | 4,095 cycles on the RTL and on both routed netlists together | release-1.2 (bench, make bench-netlist) | met |
| tones vectored | proportionally fewer below 7 lanes (3/7) | a quarter (512 of 2,048), limited by the 40-cycle latency | specification, section Lanes | below the share, stated |
| coverage | 90% of lines and branches | partition 99.0% lines, 98.8% branches; top 99.1% lines, 98.3% branches | release-1.2 | met |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 17, top 29 / 18 | release-1.2 | met |
| partition outline | at most 1,515,000 um2 | 1,473,780 um2 (1,192.32 x 1,236.06 um) | release-1.2 | met |
| die area | at most 7.0 mm2 | 6.999 mm2 (2433.12 x 2876.58 um) | release-1.2 | met |
| aspect ratio | 1.0 to 1.3 | 1.182 | release-1.2 | met |
| plain channels | at most 40 um | 39.84 um | release-1.2 | met |
| partition utilization | 64% (at most 64.0% for this release) | 63.66% (413,718 um2 on 649,907 um2 of rows; the layout check prints 63.7%); 63.3 to 63.7% over placer seeds 1 to 4 | release-1.2; run records | met |
| top utilization | 66% +/- 2, at most 66.0% | 65.3% (604,720 um2 on 925,618 um2); 63.9 to 65.3% over seeds 1 to 4 | release-1.2; run records | met on the release; seed 2 at 63.9% |
| static IR drop | 2.0% partition, 1.0% top | partition 0.043% (sign-off), top 0.83% (own script: the top's own cells on its placed grid at the slow corner; sign-off's ir check reads 0.102%) | release-1.2 | met |
| antennas | no violation | sign-off's antenna check passes at both levels with no diode at the top; a stricter copy of the kit's GDS antenna deck found nothing on the top's GDS | release-1.2; deck run by hand | met |
| equivalence | last netlist equal to the RTL | both levels proved (two proofs each, free golden) | release-1.2 (make equivalence-part, equivalence-top) | met |
| scan | every flop on a chain, shift intact | partition 4 chains, top 5 chains, 0 bits wrong | release-1.2 (make scan-sim-part, scan-sim-top) | met |
| in-order store | 17 entries hold the densest legal input | 1,536 tones, 17 held at once, all out whole after 40 cycles | release-1.2 (make test-store) | met |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, GDS, databases; checked against the layout | both levels written, the LEFs with each pin's antenna figures; pins agree in every view, Liberty within 10 ps of the layout at every port and corner (largest gap 7.3 ps), pin order equal to doc/pin_order.csv | release-1.2 (make handoff, check-handoff) | met |
| withdrawn macro | in no netlist, DEF or GDS | 201 files read, 15 required, none names it | release-1.2 (make check-withdrawn) | met |

## What is closed and what is open

Closed: the specification with its size budget (`doc/specification.rst`),
the interface (`doc/interface.rst`), the design review record with the
reviews of the area plan, of the tone slots, of the area recovery and of the
utilization plan (C1 to C5), and the mutant survivors with their reasons
(`doc/design_review.rst`), the RTL of both levels at LANES = 3, the bench
(locked, as released at fea8d7a) and the project's directed runs (`make
test-store`, `make test-reset`), coverage and mutants at both levels, the
library set without the withdrawn 1024x64 macro, the constraints of both
modes at both levels, both levels from RTL to GDS in one clean build within
the 7.0 mm2 outline with the partition under 64%, flat timing across the
hierarchy, the hold gaps behind both levels' margins (`make hold-gaps`),
equivalence of both levels' last netlists, scan shift tests, the bench on
both routed netlists together, and the hand-off views with their checks and
the integration notes (`doc/integration.rst`, `doc/pin_order.csv`).

Open:

- At 3 lanes the block vectors a quarter of the tones, below the
  proportional 3/7, because of the 40-cycle latency (specification, section
  Lanes).
- The top's utilization scatters over 63.9 to 65.3% across placer seeds 1
  to 4; on seed 2 it lies under the 64% edge of its band. The spine keeps
  101 rows: 100 rows would need a routed growth of at most 21.3%, and at 100
  rows it was 21.2 to 21.9% with one seed overflowing the north channel's
  mouth. The die is 936 um2 inside the goal.
- Flat hold is +0.021 ns at the fast corner, on a path from an input port
  (`tone_in_data[65]`). Flat timing counts the port budgets from the clock's
  mean arrival over all registers, which comes earlier than the mean over
  the top's own registers that the top alone and its sign-off see; the
  top's hold margin of 0.12 ns covers the measured gap (0.097 ns at the fast
  corner) with 0.02 ns.
- The top's mutant draw leaves two survivors in control: `sequence_active`
  never reset in `u_part3`, which the locked bench's resets run does not
  reach and `make test-reset` catches (it runs outside sign-off's mutant
  check, which runs only the bench), and the early slot write of an
  admission that meets a result, which the delayed write overwrites before
  any read (design review record).
- The top's classes of layout growth that the plan named and that were not
  changed: the `scan_en` tree (about 8,800 um2, bounded by the fanout limit
  of 8), the error bus and the logic into the tone store (setup repair on
  the spine's longest wires), the spine's hold buffers on the input ports.
  The builder's own clock leaves at the top were measured and not taken.
- Sign-off's rtl check of the partition rests 325 of its 9,082 compare
  points on 20,000 random cycles. The project's equivalence step proves the
  whole netlist.
- The SDC sets no clock-path transition limit, so the project has no
  clock-path slew script. Sign-off's clocks check holds clock pins to 150 ps
  at the typical corner.
- The stricter GDS antenna deck is run by hand, not by `make signoff`.
- The release ran sign-off with `--record`, so its record check wrote the
  figures rather than comparing them; `runs/release-1.2.rst` lists them.

## Landing check

`.ci/run` installs the Debian packages the checks call (`scripts/install_packages.sh`,
whose absence fails the run) and runs `make ci`: the bench and mutants at both
levels, the LANES 7 and 4 runs, the directed store and reset runs, the
four-state reset check, both levels built through detailed routing to GDS,
the layout, scan shift, GDS rules, equivalence and flat-timing checks, the
bench on both routed netlists together, and the early sign-off runs. The
steps run in two lanes side by side, each with its own log in `build/ci/`:
the function lane (bench, LANES runs, directed runs, reset check, bench and
mutant runs of sign-off) on 7 cores (`CI_FUNCTION_CORES`) and the layout
lane on 8 threads (`CI_LAYOUT_THREADS`), 15 cores in all. From a clean clone with an empty HOME on an otherwise idle
machine the check passed at 363b371 (release 1.2's code with its sign-off
record) in 1,353 s (23 minutes). At release 1.1 it took 1,098 s at 8091996
under the same conditions; the longer time was not traced.

## Building

The flow needs the machine's tools, listed with their versions and the steps
they run in `tools/README.rst`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off.

    make lib            # library set from the installed kit
    make test           # the bench on the RTL (also test-lanes, test-random, xcheck)
    make test-store     # the in-order tone store filled to its depth (also test-reset)
    make final-part     # partition to GDS
    make gds-top        # top to GDS, on views of the routed partition
    make bench-netlist  # the bench on the routed netlists of both levels together
    make area-units     # area of each unit at LANES 7 and 3 (runs/area-units.rst)
    make hold-gaps      # each endpoint's hold in the flow, on sign-off's parasitics and flat
    make ci             # what every landing runs (the test command)
    make signoff        # every level rebuilt, the project's checks, both whole sign-off runs
    make handoff        # hand-off views of both levels (doc/integration.rst)

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files. `PLACE_SEED=N` draws another global placement at both levels
(1 is the default and the release's), as the run records' seed bands do.
