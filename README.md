# Hillside-XTC

Hillside-XTC is the upstream crosstalk canceller of an 8-port G.hn access chip,
on IHP SG13G2 at 125 MHz. For every tone it adds to each victim port's sample
the weighted sum of its seven disturbers' samples, and on sync symbols it adapts
the weights by LMS from the demappers' slicer errors. The block is a top level,
`xtc_top`, with four copies of the hardened partition `xtc_part`, each with
seven complex MAC lanes and five 512x64 SRAMs.

![placed top](runs/xtc_top_placed.png)

The design is not signed off. This README gives the state at the commit named
below.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 125 MHz, slow corner, 5% OCV | partition placed WNS +0.178 ns; top placed WNS -0.611 ns | part-place-2, top-place-2 | open (top) |
| tone latency | 40 cycles on every tone | not yet measured by the bench | | open |
| symbol rate | 2,048 tones within 4,096 cycles | not yet measured by the bench | | open |
| die area | at most 7.0 mm2 | 7.949 mm2 (placed top) | top-place-2 | open |
| partition utilization | 64% | 62.0% at placement | part-place-2 | open until routed |
| aspect ratio | 1.0 to 1.3 | 1.027 | top-place-2 | met at placement |
| plain channels | at most 40 um | 39.84 um | top-place-2 | met at placement |
| static IR drop | 2.0% partition, 1.0% top | not yet measured | | open |
| sign-off | SIGNOFF PASS at both levels | not run whole yet | | open |

Figures come from the runs named in `runs/runs.csv`, at commit 21f2b79 and
later commits recorded there.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review record (`doc/design_review.rst`), the
RTL of both levels, the library set without the withdrawn 1024x64 macro, the
constraints of both modes at both levels, and placement of both levels.

Open: the bench and its figures, the clock trees, routing, GDS, the sign-off
runs, and the die area (see `runs/floorplan_top.rst`).

## Building

The flow needs the machine's tools, listed with their versions and the steps
they run in `tools/README.rst`, the IHP SG13G2 kit under `$PDK_ROOT`, and the
sign-off command `signoff`, which is the project's sign-off.

    make lib            # library set from the installed kit
    make test           # the bench on the RTL
    make place-part     # partition through detailed placement
    make place-top      # top through detailed placement
    make ci             # what every landing runs (the test command)

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
