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

Release 1.0 is the commit fea8d7a. One uninterrupted `make signoff` and then
`make handoff`, from a clean clone into an empty build folder at 8 threads,
built both levels and ran every check (`runs/release-1.0.rst`). The
partition is signed off (SIGNOFF PASS, 29 checks). The top's whole sign-off
is OPEN on one item, its die area (7.336 mm2 against the 7.0 mm2 goal),
which `signoff/pending` lists with its cause and the attempts made; the other
29 checks pass. The top is therefore not signed off. Every figure in the
table comes from that run, and this README was last brought up to date at
the commit that records it.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the locked limits and the outline goal among them | release-1.0 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, DRC, LVS, electrical, slack, levels and mutants among them; only the die-area goal is open | release-1.0 | open (die area) |
| core clock, partition | 125 MHz, slow corner, 5% OCV, 3% uncertainty | setup +0.204 ns, hold +0.138 ns (sign-off) | release-1.0 | met |
| core clock, top | as above | setup +0.125 ns, hold +0.093 ns (sign-off) | release-1.0 | met |
| flat timing | no negative slack, every mode and corner | func slow setup +0.308 ns, fast hold +0.064 ns; shift met | release-1.0 (make flat-timing) | met |
| tone latency | 40 cycles on every tone | 40 on every tone: RTL, each level's netlist in sign-off, and both routed netlists together | release-1.0 (bench, gatesim, make bench-netlist) | met |
| symbol rate | 2,048 tones within 4,096 cycles | 4,095 cycles on the RTL and on both routed netlists together | release-1.0 (bench, make bench-netlist) | met |
| tones vectored | proportionally fewer below 7 lanes (3/7) | a quarter (512 of 2,048), limited by the 40-cycle latency | specification, section Lanes | below the share, stated |
| coverage | 90% of lines and branches | partition 99.0% lines, 98.8% branches; top 99.0% lines, 98.3% branches | release-1.0 | met |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 17, top 29 / 20 | release-1.0 | met |
| partition outline | at most 1,515,000 um2 (1,207.20 x 1,254.96 um) | 1,514,988 um2 | release-1.0 | met |
| die area | at most 7.0 mm2 | 7.336 mm2 (2462.88 x 2978.64 um) | release-1.0 | missed, pending |
| aspect ratio | 1.0 to 1.3 | 1.209 | release-1.0 | met |
| plain channels | at most 40 um | 39.84 um | release-1.0 | met |
| partition utilization | 64% | 63.6% | release-1.0 | met (within 2 points) |
| top utilization | 66% | 65.3% | release-1.0 | met (within 2 points) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.062% (sign-off), top 0.78% (own script: the top's own cells on its placed grid at the slow corner; sign-off's ir check reads 0.074%) | release-1.0 | met |
| equivalence | last netlist equal to the RTL | both levels proved (two proofs each, free golden) | release-1.0 (make equivalence-part, equivalence-top) | met |
| scan | every flop on a chain, shift intact | partition 4 chains, top 5 chains, 0 bits wrong | release-1.0 (make scan-sim-part, scan-sim-top) | met |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, GDS, databases; checked against the layout | both levels written; pins agree in every view, Liberty within 10 ps of the layout at every port and corner (largest gap 9.1 ps), pin order equal to doc/pin_order.csv | release-1.0 (make handoff, check-handoff) | met |
| withdrawn macro | in no netlist, DEF or GDS | 201 files read, 15 required, none names it | release-1.0 (make check-withdrawn) | met |

## What is closed and what is open

Closed: the specification with its size budget (`doc/specification.rst`),
the interface (`doc/interface.rst`), the design review record with the
reviews of the area plan and of the tone slots and the mutant survivors with
their reasons (`doc/design_review.rst`), the RTL of both levels at LANES = 3
(frozen at ea30a97), the bench with the tests the reviews name (the
`rewind` run catches the LMS rewind mutant that survived before), coverage
and mutants at both levels, the library set without the withdrawn 1024x64
macro, the constraints of both modes at both levels, both levels from RTL to
GDS in one clean build, flat timing across the hierarchy, equivalence of both
levels' last netlists, scan shift tests, the bench on both routed netlists
together, and the hand-off views with their checks and the integration notes
(`doc/integration.rst`, `doc/pin_order.csv`).

Open:

- The die is 7.336 mm2 against the 7.0 mm2 goal (`signoff/pending`). At the
  partition's height, fixed by its macro column, and the top at 66%, the
  tone slots' 6,116 flops alone exceed the top's share of a 7 mm2 die
  (specification, section Size budget). The steps taken so far brought the
  die from 7.854 mm2: LANES 3 with seven tone slots per partition, macro
  channels cut from 24 to 18 rows at their measured demand, a shorter band,
  4 um side margins, one write bus per partition's slots and no copy of the
  tone on the tone bus (`runs/part-place-4.rst`, `runs/top-route-4.rst`,
  `runs/area-units.rst`, `runs/layout-growth.rst`). Work on the tone storage
  itself follows as a separate job.
- At 3 lanes the block vectors a quarter of the tones, below the
  proportional 3/7, because of the 40-cycle latency (specification, section
  Lanes).
- Sign-off's rtl check of the partition proves 8,757 of its 9,082 compare
  points and rests the other 325 (accumulator bits of the datapath among
  them) on 20,000 random cycles. The project's equivalence step proves the
  whole netlist.
- The SDC sets no clock-path transition limit, so the project has no
  clock-path slew script. Sign-off's clocks check holds clock pins to 150 ps
  at the typical corner.
- The release ran sign-off with `--record`, so its record check wrote the
  figures rather than comparing them; `runs/release-1.0.rst` compares them
  with the earlier record by hand.

## Landing check

`.ci/run` installs the Debian packages the checks call (`scripts/install_packages.sh`,
whose absence fails the run) and runs `make ci`: the bench and mutants at both
levels, the LANES 7 and 4 runs, the four-state reset check, both levels built
through detailed routing to GDS, the layout, scan shift, GDS rules,
equivalence and flat-timing checks, the bench on both routed netlists
together, and the early sign-off runs. The steps run in two lanes side by
side, each with its own log in `build/ci/`: the function lane (bench, LANES
runs, reset check, bench and mutant runs of sign-off) on 7 cores
(`CI_FUNCTION_CORES`) and the layout lane on 8 threads (`CI_LAYOUT_THREADS`),
15 cores in all. The function lane is the longer one, and the mutant runs are
most of it. From a clean clone with an empty HOME the check passed at b0a1b00
in 1,481 s (25 minutes) with the lanes at 5 and 6 threads while a 4-thread
job shared the machine, and at 10f465f in 1,744 s (29 minutes) with the lanes
at 3 and 4 threads beside the release's 8-job top sign-off. The serial check
before took 39 minutes at 86078cc. At the full 7 and 8 on an otherwise idle
machine it passed at 809e55b in 1,202 s (20 minutes); the layout lane ended
about two minutes before the function lane.

## Building

The flow needs the machine's tools, listed with their versions and the steps
they run in `tools/README.rst`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off.

    make lib            # library set from the installed kit
    make test           # the bench on the RTL (also test-lanes, test-random, xcheck)
    make final-part     # partition to GDS
    make gds-top        # top to GDS, on views of the routed partition
    make bench-netlist  # the bench on the routed netlists of both levels together
    make area-units     # area of each unit at LANES 7 and 3 (runs/area-units.rst)
    make ci             # what every landing runs (the test command)
    make signoff        # every level rebuilt, the project's checks, both whole sign-off runs
    make handoff        # hand-off views of both levels (doc/integration.rst)

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
