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
| core clock | 125 MHz, slow corner, 5% OCV | partition routed: sign-off setup -0.051 ns on 2 endpoints (capture macro read); top routed: flow setup +0.713 ns, fast hold -0.004 ns | part-route-1, top final of 10:54 | open |
| tone latency | 40 cycles on every tone | 40 on every tone, every run | sign-off bench, 20b9192 | met |
| symbol rate | 2,048 tones within 4,096 cycles | 4,095 cycles | sign-off bench, 20b9192 | met |
| die area | at most 7.0 mm2 | 7.781 mm2 (routed top) | top final of 10:54 | open |
| partition utilization | 64% | 64.4% routed | part-route-1 | met |
| aspect ratio | 1.0 to 1.3 | 1.241 | top final of 10:54 | met |
| plain channels | at most 40 um | 39.84 um | top-place-2 | met at placement |
| static IR drop | 2.0% partition, 1.0% top | partition 0.053% (sign-off); top not measured by sign-off | runs/part-signoff-1.rst | open (top) |
| sign-off | SIGNOFF PASS at both levels | partition FAIL on slack and mutants (24 of 30 caught); the other 26 checks passed, DRC, LVS, gatesim, coverage and equivalence among them; top not completed | runs/part-signoff-1.rst | open |

Figures come from the runs named in `runs/runs.csv` and the sign-off reports
under build/signoff. The layouts were built from the RTL of 20b9192. Three
RTL commits came after them (fca90cd, a repeated-row deadlock in the LMS
engine; a72a82a, assertions idle until a reset; b8749bf, the pre-add moved
to the tone register): the bench passes on them, but no layout or sign-off
run has been made from them yet.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review record (`doc/design_review.rst`), the
RTL of both levels, the library set without the withdrawn 1024x64 macro, the
constraints of both modes at both levels, and placement of both levels.

Open: setup at the slow corner on the partition's capture-macro read, the
top's fast-corner hold (-0.004 ns) and four router markers, gate-level runs,
coverage and mutants not yet run on the final RTL, LANES 3 overflowing its
error queue at the rated spacing (make test-lanes), the die area (see
`runs/floorplan_top.rst` and signoff/pending), and whole sign-off runs of both
levels on the final layouts.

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
