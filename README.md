# Hillside-XTC

Hillside-XTC is the upstream crosstalk canceller of an 8-port G.hn access chip,
on IHP SG13G2 at 125 MHz. For every tone it adds to each victim port's sample
the weighted sum of its seven disturbers' samples, and on sync symbols it adapts
the weights by LMS from the demappers' slicer errors. The block is a top level,
`xtc_top`, with four copies of the hardened partition `xtc_part`, each with
seven complex MAC lanes and five 512x64 SRAMs.

![placed top](runs/xtc_top_placed.png)

The partition is signed off (SIGNOFF PASS). The top's whole sign-off is OPEN
on one item, its die area, which misses the 7.0 mm2 goal. This
README gives the state at the commit named under the table.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | part-signoff-3 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, DRC and LVS among them; only the die-area goal is open | top-signoff-2 | open (die area) |
| core clock, partition | 125 MHz, slow corner, 5% OCV, 3% uncertainty | setup +0.023 ns, hold +0.129 ns (sign-off) | part-signoff-3 | met |
| core clock, top | as above | setup +0.764 ns, hold +0.092 ns, partition clock pins +0.059 ns (sign-off) | top-signoff-2 | met |
| flat timing | no negative slack, every mode and corner | func slow setup +0.113 ns, fast hold +0.028 ns | top-route-3 | met |
| tone latency | 40 cycles on every tone | 40 on every tone, every run | part-signoff-3 bench | met |
| symbol rate | 2,048 tones within 4,096 cycles | 4,095 cycles | part-signoff-3 bench | met |
| coverage | 90% of lines and branches | partition 99.0% / 98.7%, top 99.0% / 98.9% | part-signoff-3, mutant runs of c9d8cdd | met |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 19, top 28 / 19 | part-signoff-3, mutant runs of c9d8cdd | met |
| die area | at most 7.0 mm2 | 7.854 mm2 (2518.56 x 3118.50 um) | top-route-3 | missed, pending |
| aspect ratio | 1.0 to 1.3 | 1.238 | top-route-3 | met |
| plain channels | at most 40 um | 39.84 um | top-route-3 | met |
| partition utilization | 64% | 65.1% | part-route-3 | met (within 2 points) |
| top utilization | 66% | 69.2% | top-route-3 | missed, pending |
| static IR drop | 2.0% partition, 1.0% top | partition 0.044% (sign-off), top 0.29% (own script) | part-signoff-3, top-route-3 | met |
| equivalence | last netlist equal to the RTL | both levels proved (two proofs each) | make eqcheck-part, eqcheck-top | met |
| scan | every flop on a chain, shift intact | partition 4 chains, top 5 chains, 0 bits wrong | make scan-sim-part, scan-sim-top | met |

Figures come from the runs named in `runs/runs.csv` and the records in
`runs/`. The partition's layout and sign-off come from the RTL of a010189 and
the flow of ed4a909; the top's from the flow of 86ac818 on that partition (top-signoff-2 ran on
that layout at cd29241).
The README was last brought up to date at the commit that follows cd29241.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review record (`doc/design_review.rst`), the
RTL of both levels (ready to freeze), the bench with coverage and mutants at
both levels, the library set without the withdrawn 1024x64 macro, the
constraints of both modes at both levels, the partition from RTL to a GDS that
passes sign-off whole, the top routed to GDS on the final partition, flat
timing across the hierarchy, equivalence of both levels' last netlists, and
the scan shift tests.

Open:

- The die is 7.854 mm2 against the 7.0 mm2 goal. The four partitions alone
  take 6.64 mm2 (`runs/floorplan_top.rst`, `signoff/pending`).
- Top utilization is 69.2% against the 66% target. The floorplan is sized for
  70% so that the die grows no further past its goal (`signoff/pending`).
- The top's rtl check lists the 38 stages of `u_merge.release_valid` under
  `[[retimed]]`: synthesis and sign-off's reader number the elements of that
  unpacked array in opposite orders. The equivalence check proves the top's
  netlist equal to its RTL.
- The direct equivalence proof of the routed partition against its RTL did
  not end within 3,000 s. The check runs as two proofs instead, RTL to the
  synthesized netlist and that netlist to the routed one (`tools/README.rst`).
- Mutant survivors that no port-level test can catch are listed with reasons
  in the design review record. The bench runs only at LANES = 7 in sign-off,
  so the `A_REN` survivor is caught only by `make test-lanes`.
- The SDC sets no clock-path transition limit, so the project has no
  clock-path slew script. Sign-off's clocks check holds clock pins to 150 ps
  at the typical corner.

## Landing check

`.ci/run` runs `make ci`: the bench and mutants at both levels, the LANES 4
and 3 runs, the four-state reset check, both levels built through detailed
routing to GDS, the layout, scan shift, GDS rules, equivalence and
flat-timing checks, and the early sign-off runs. From a clean clone with an
empty HOME it passed in 31 minutes at 4 threads (a564741) and in 36 minutes, with the
GDS rules check added, at 51fb125.

## Building

The flow needs the machine's tools, listed with their versions and the steps
they run in `tools/README.rst`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off.

    make lib            # library set from the installed kit
    make test           # the bench on the RTL (also test-lanes, test-random, xcheck)
    make final-part     # partition to GDS
    make gds-top        # top to GDS, on views of the routed partition
    make ci             # what every landing runs (the test command)
    make signoff        # every level rebuilt, the project's checks, both whole sign-off runs

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
