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

The partition is signed off (SIGNOFF PASS, part-signoff-4). The top's whole
sign-off is OPEN on one item, its die area (7.336 mm2 against the 7.0 mm2
goal), which `signoff/pending` lists with its cause and the attempts made;
the other 28 checks pass (top-signoff-3). The top is therefore not signed
off. This README gives the state at the commit named under the table.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | part-signoff-4 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, DRC, LVS, electrical, slack, levels and mutants among them; only the die-area goal is open | top-signoff-3 | open (die area) |
| core clock, partition | 125 MHz, slow corner, 5% OCV, 3% uncertainty | setup +0.204 ns, hold +0.138 ns (sign-off) | part-signoff-4 | met |
| core clock, top | as above | setup +0.125 ns, hold +0.093 ns (sign-off) | top-signoff-3 | met |
| flat timing | no negative slack, every mode and corner | func slow setup +0.308 ns, fast hold +0.064 ns; shift met | release build (make flat-timing) | met |
| tone latency | 40 cycles on every tone | 40 on every tone: RTL, each level's netlist in sign-off, and both routed netlists together | part-signoff-4 bench and gatesim, make bench-netlist | met |
| symbol rate | 2,048 tones within 4,096 cycles | 4,095 cycles on the RTL and on both routed netlists together | part-signoff-4 bench, make bench-netlist | met |
| tones vectored | proportionally fewer below 7 lanes (3/7) | a quarter (512 of 2,048), limited by the 40-cycle latency | specification, section Lanes | below the share, stated |
| coverage | 90% of lines and branches | partition 99.0% / 98.8% | part-signoff-4 | met |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 17, top 29 / 19 | part-signoff-4, top-signoff-3 | met |
| die area | at most 7.0 mm2 | 7.336 mm2 (2462.88 x 2978.64 um) | release build (top-route-4 outline) | missed, pending |
| aspect ratio | 1.0 to 1.3 | 1.209 | release build | met |
| plain channels | at most 40 um | 39.84 um | release build | met |
| partition utilization | 64% | 63.6% | release build | met (within 2 points) |
| top utilization | 66% | 65.3% | release build | met (within 2 points) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.062% (sign-off), top 0.78% (own script) | part-signoff-4, release build | met |
| equivalence | last netlist equal to the RTL | both levels proved (two proofs each, free golden) | release build (make equivalence-part, equivalence-top) | met |
| scan | every flop on a chain, shift intact | partition 4 chains, top 5 chains, 0 bits wrong | release build (make scan-sim-part, scan-sim-top) | met |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, GDS, databases; checked against the layout | both levels written; pins agree, Liberty within 10 ps of the layout (largest 9.1 ps), pin order equal | release build (make handoff, check-handoff) | met |
| withdrawn macro | in no netlist, DEF or GDS | 231 files read, 15 required, none names it | release build (make check-withdrawn) | met |

The release build is `make signoff` from a clean clone at ddf0459 into an
empty build folder. Every project step passed. Its sign-off runs failed the
record check, because the figures had moved with LANES 3, so both whole
sign-off runs were repeated on the same build with `--record`
(`SIGNOFF_RECORD=--record`). The top's run also failed one capacitance item
(the AXI response net, 344 fF against 300). The top was then rebuilt on the
same build from its detailed route at 15b2715 (load repair with 40% of each
limit in hand), its project steps and hand-off passed again, and its whole
sign-off gave the verdict above (`runs/part-signoff-4.rst`,
`runs/top-signoff-3.rst`). The RTL was frozen at ea30a97; later RTL changes
cite the report, review or failing test that calls for them. This README was
last brought up to date at the commit that follows 15b2715's records.

## What is closed and what is open

Closed: the specification with its size budget (`doc/specification.rst`),
the interface (`doc/interface.rst`), the design review record with the
reviews of the area plan and of the tone slots (`doc/design_review.rst`), the
RTL of both levels at LANES = 3 (frozen at ea30a97), the bench with the
tests the reviews name, coverage and mutants at both levels, the library set
without the withdrawn 1024x64 macro, the constraints of both modes at both
levels, both levels from RTL to GDS in one clean build, flat timing across the
hierarchy, equivalence of both levels' last netlists, scan shift tests, the
bench on both routed netlists together, and the hand-off views with their
checks and the integration notes (`doc/integration.rst`, `doc/pin_order.csv`).

Open:

- The die is 7.336 mm2 against the 7.0 mm2 goal (`signoff/pending`). At the
  partition's height, fixed by its macro column, and the top at 66%, the
  tone slots' 6,116 flops alone exceed the top's share of a 7 mm2 die
  (specification, section Size budget). The steps taken this pass brought
  the die from 7.854 mm2: LANES 3 with seven tone slots per partition, macro
  channels cut from 24 to 18 rows at their measured demand, a shorter band,
  4 um side margins, one write bus per partition's slots and no copy of the
  tone on the tone bus (`runs/part-place-4.rst`, `runs/top-route-4.rst`,
  `runs/area-units.rst`, `runs/layout-growth.rst`). 
- The top's signed-off layout is not from one uninterrupted `make signoff`:
  the release build at ddf0459 was continued from the top's detailed route
  at 15b2715 after the capacitance repair, and both whole sign-off runs were
  repeated there with `--record`. A fresh `make signoff` at the current
  commit has not been run.
- At 3 lanes the block vectors a quarter of the tones, below the
  proportional 3/7, because of the 40-cycle latency (specification, section
  Lanes).
- One control mutant of the top (the LMS rewind compare stuck at 0 for bank
  0 in `u_part1`) survives without a reason shown; the other survivors are
  listed with reasons in the design review record.
- Sign-off's bench runs on the release build did not include the new
  `slots` run, which was added to the sign-off configuration afterwards;
  `make test` in the release build ran it and passed.
- The SDC sets no clock-path transition limit, so the project has no
  clock-path slew script. Sign-off's clocks check holds clock pins to 150 ps
  at the typical corner.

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
job shared the machine; the serial check before it took 39 minutes at 86078cc.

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
