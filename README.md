# Hillside-XTC

Hillside-XTC is the upstream crosstalk canceller of an 8-port G.hn access chip,
on IHP SG13G2 at 125 MHz. For every tone it adds to each victim port's sample
the weighted sum of its seven disturbers' samples, and on sync symbols it adapts
the weights by LMS from the demappers' slicer errors. The block is a top level,
`xtc_top`, with four copies of the hardened partition `xtc_part`, each with
three complex MAC lanes (`LANES` = 3) and five 512x64 SRAMs. At 3 lanes a
quarter of the tones are vectored (position 0 of each group, 512 of a symbol's
2,048), below the proportional 3/7, because a group's four tones arrive within
8 cycles and must all leave 40 cycles after they came in. A partition
pipeline two cycles shorter would raise that to 3/8 at most: a partition
gets a group every 32 cycles, three lanes give it 96 products a group
against the 112 of two tones, and two neighbouring groups with two tones
each would need 224 products in 70 edges (210). The whole 3/7 would need a
window of at least 48 edges, more than the 45 that the latency allows
(specification, section Lanes).

![routed top](runs/xtc_top_routed.png)

Release 1.3 is the commit 33ce2f1. It puts spare cells into the base
layers of both levels (10 gate clusters and 2 spare flops in the
partition, 16 clusters and 4 flops at the top), scripts the metal-only ECO
stage that uses them (`make eco-top ECO=NAME`, `make eco-part ECO=NAME`),
and takes the block's first metal revision through it: the top's `ID`
reads 0x58544302 instead of 0x58544301, wired through four spare gates
(specification, sections Spare cells and Metal-only changes; integration
notes, Metal-only changes). The RTL, the bench, every limit, the outlines
and the die (6.999 mm2, 2433.12 x 2876.58 um) stay as in release 1.2. One
uninterrupted `make signoff` and then `make handoff`, from a clean clone
into an empty build folder at 8 threads, built both levels with spares, ran
every check, made the metal revision and signed it off whole
(`runs/release-1.3.rst`). The base layers are signed off at both levels
(SIGNOFF PASS, 29 and 30 checks), and so is the metal revision
(SIGNOFF PASS, 31 checks, its frozen check among them). The released top is the metal revision: the hand-off
views, the flat timing of the released top and the picture come from it.
Every figure in the table comes from that run unless its row names another.
Releases 1.2 (97bc85d), 1.1 (385bd0a) and 1.0 (fea8d7a) keep their records
in `runs/release-1.2.rst`, `runs/release-1.1.rst` and
`runs/release-1.0.rst`.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, the locked limits and the outline goal among them | release-1.3 | met |
| top sign-off, base layers | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC, LVS, antenna, electrical, slack, levels, mutants and the die-area goal among them | release-1.3 | met |
| top sign-off, first metal revision | SIGNOFF PASS, whole, with the frozen check | SIGNOFF PASS, 31 checks: frozen (0 changes to base layers, ports, pins, pin order and outline; 0 cells added, removed, resized or moved), equiv and rtl against the patched RTL, bench and gatesim with the patched bench, DRC, LVS and antenna among them | release-1.3 | met |
| core clock, partition | 125 MHz, slow corner, 5% OCV, 3% uncertainty | setup +0.083 ns, hold +0.076 ns (sign-off) | release-1.3 | met |
| core clock, top | as above | base: setup +0.148 ns, hold +0.147 ns; metal revision: setup +0.148 ns, hold +0.146 ns (sign-off) | release-1.3 | met |
| flat timing | no negative slack, every mode and corner | base: func slow setup +0.112 ns, hold +0.212 ns (slow), +0.074 ns (fast); metal revision: func slow setup +0.147 ns, hold +0.219 ns (slow), +0.077 ns (fast); shift met | release-1.3 (make flat-timing, flat-timing-eco-id_rev2) | met |
| tone latency | 40 cycles on every tone | 40 on every tone: RTL, each level's netlist in sign-off, and both routed netlists together | release-1.3 (bench, gatesim, make bench-netlist) | met |
| symbol rate | 2,048 tones within 4,096 cycles | 4,095 cycles on the RTL and on both routed netlists together | release-1.3 (bench, make bench-netlist) | met |
| tones vectored | proportionally fewer below 7 lanes (3/7) | a quarter (512 of 2,048), limited by the 40-cycle latency | specification, section Lanes | below the share, stated |
| coverage | 90% of lines and branches | partition 99.0% lines, 98.8% branches; top 99.1% lines, 98.3% branches | release-1.3 | met |
| mutants | 26 of 30, 14 of 20 in control | partition 26 / 17, top 29 / 18 | release-1.3 | met |
| partition outline | at most 1,515,000 um2 | 1,473,780 um2 (1,192.32 x 1,236.06 um) | release-1.3 | met |
| die area | at most 7.0 mm2 | 6.999 mm2 (2433.12 x 2876.58 um) | release-1.3 | met |
| aspect ratio | 1.0 to 1.3 | 1.182 | release-1.3 | met |
| plain channels | at most 40 um | 39.84 um | release-1.3 | met |
| partition utilization | 64% (at most 64.0% for this release), spares and their ties included | 63.51% (412,749 um2 on 649,907 um2 of rows); 63.30 to 63.51% over placer seeds 1 to 4 | release-1.3; run records (spare cells) | met |
| top utilization | 66% +/- 2, at most 66.0% | 65.2% (603,832 um2 on 925,618 um2); 64.66 to 65.42% over seeds 1 to 4 | release-1.3; run records (spare cells) | met |
| spare cells | as many as fit under both targets over seeds 1 to 4 | partition 10 gate clusters and 2 flops (1,299 um2), top 16 and 4 (2,134 um2); every top spine cell within 188 um of a cluster, partition cells within 304 um | release-1.3 (make spare-list, `doc/spares.csv`) | met, reach stated |
| metal-only ECO stage | refuses a change that creates, removes or moves a cell | refused one change at each level (a created cell in the partition, a moved flop at the top) | release-1.3 (make check-eco-refusal) | met |
| static IR drop | 2.0% partition, 1.0% top | partition 0.058% (sign-off), top 0.78% (own script: the top's own cells on its placed grid at the slow corner; sign-off's ir check reads 0.136%) | release-1.3 | met |
| antennas | no violation | sign-off's antenna check passes at both levels and on the metal revision, with no diode at the top; a stricter copy of the kit's GDS antenna deck found nothing on the released top's GDS (the metal revision, partitions merged) | release-1.3; deck run by hand | met |
| equivalence | last netlist equal to the RTL | both levels proved (two proofs each, free golden); the metal revision proved against its patched RTL in its sign-off | release-1.3 (make equivalence-part, equivalence-top; sign-off equiv) | met |
| scan | every flop on a chain, shift intact | partition 4 chains (the 2 spare flops among them), top 5 chains (the 4 spare flops among them), 0 bits wrong | release-1.3 (make scan-sim-part, scan-sim-top) | met |
| in-order store | 17 entries hold the densest legal input | 1,536 tones, 17 held at once, all out whole after 40 cycles | release-1.3 (make test-store) | met |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, GDS, databases; checked against the layout | both levels written, the top from the metal revision, the LEFs with each pin's antenna figures; pins agree in every view, Liberty within 10 ps of the layout at every port and corner (largest gap 8.4 ps), pin order equal to doc/pin_order.csv | release-1.3 (make handoff, check-handoff) | met |
| withdrawn macro | in no netlist, DEF or GDS | 201 files read, 15 required, none names it | release-1.3 (make check-withdrawn) | met |

## What is closed and what is open

Closed: the specification with its size budget, spare cells and
metal-only changes (`doc/specification.rst`), the interface with the `ID`
of each layout (`doc/interface.rst`), the design review record with the
reviews of the area plan, of the tone slots, of the area recovery, of the
utilization plan (C1 to C5) and of the spare-cell and ECO plan (D1 to D5),
and the mutant survivors with their reasons (`doc/design_review.rst`), the
RTL of both levels at LANES = 3, the bench (locked, as released at fea8d7a)
and the project's directed runs (`make test-store`, `make test-reset`),
coverage and mutants at both levels, the library set without the withdrawn
1024x64 macro, the constraints of both modes at both levels, both levels
from RTL to GDS with spare cells in one clean build within the 7.0 mm2
outline, the partition under 64% and the top inside its band on every seed,
the metal-only ECO stage and the first metal revision with its own whole
sign-off, flat timing across the hierarchy for the base and the metal
revision, the hold gaps behind both levels' margins (`make hold-gaps`, run
on release 1.2's layouts), equivalence of both levels' last netlists, scan
shift tests, the bench on both routed netlists together, the spare list
(`doc/spares.csv`) and the hand-off views with their checks and the
integration notes (`doc/integration.rst`, `doc/pin_order.csv`).

Open:

- At 3 lanes the block vectors a quarter of the tones, below the
  proportional 3/7, because of the 40-cycle latency; a shorter partition
  pipeline would give 3/8 at most (specification, section Lanes).
- Spare reach: in the partition the farthest logic cell lies 304 um from a
  cluster and 2,878 cells lie beyond 200 um. At the top the 161 cells in
  the two channel mouths (port buffers and the clock roots at the north and
  south edges) lie up to 1,353 um from a cluster. The top takes 16
  clusters, not 20, because 20 overflowed global routing on seed 1 in the
  north channel's mouth.
- A partition change is a variant at both levels. `make eco-part` writes
  the partition variant's database and GDS and the top's stream merges it,
  but the views, the abstract's antenna figures and the two sign-off
  configurations of such a change are still to be scripted; this release
  has run the partition's stage only on the refused change.
- The metal revision's configuration includes the locked limits, but
  sign-off's lock check judges the item on included limits only for a
  configuration named after a locked limits file, so for
  `xtc_top_id_rev2` it compares the locked files alone.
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
- Sign-off's rtl check of the partition rests 324 of its 9,082 compare
  points on 20,000 random cycles. The project's equivalence step proves the
  whole netlist.
- The SDC sets no clock-path transition limit, so the project has no
  clock-path slew script. Sign-off's clocks check holds clock pins to 150 ps
  at the typical corner.
- The stricter GDS antenna deck is run by hand (1,715 s on the released top's GDS), not by `make signoff`.
- The release ran sign-off with `--record`, so its record check wrote the
  figures rather than comparing them; `runs/release-1.3.rst` lists them.
- `make hold-gaps` was not run again on the release 1.3 layouts; the
  margins stay as derived on release 1.2's.

## Landing check

`.ci/run` installs the Debian packages the checks call (`scripts/install_packages.sh`,
whose absence fails the run) and runs `make ci`: the bench and mutants at both
levels, the LANES 7 and 4 runs, the directed store and reset runs, the
four-state reset check, both levels built through detailed routing to GDS,
the ECO stage's refusals and the release's metal revision, the layout, scan
shift, GDS rules, equivalence and flat-timing checks, the bench on both
routed netlists together, and the early sign-off runs. The steps run in two
lanes side by side, each with its own log in `build/ci/`: the function lane
(bench, LANES runs, directed runs, reset check, bench and mutant runs of
sign-off) on 7 cores (`CI_FUNCTION_CORES`) and the layout lane on 8 threads
(`CI_LAYOUT_THREADS`), 15 cores in all. From a clean clone with an empty
HOME on an otherwise idle machine the check passed at b3b887a (release
1.3's code with its sign-off record and this README's figures) in 1,289 s
(21 minutes). At 066bdb2 it had passed in 1,445 s at lowered priority while
the release run shared the machine.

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
    make eco-top ECO=id_rev2  # a metal-only change on the routed top (also eco-part)
    make spare-list     # every spare of both levels (doc/spares.csv)
    make signoff        # every level rebuilt, the project's checks, the whole sign-off runs, the ECOs
    make handoff        # hand-off views of both levels (doc/integration.rst)

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files. `PLACE_SEED=N` draws another global placement at both levels
(1 is the default and the release's), as the run records' seed bands do.
