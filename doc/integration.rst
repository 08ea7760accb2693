Hillside-XTC integration notes
==============================

Hillside-XTC reaches the chip as one hardened block, ``xtc_top``, with its four
partitions (``xtc_part``, instances ``u_part0`` to ``u_part3``) inside it. The
chip places ``xtc_top`` as a black box with its abstract, times it with its
timing models and streams its GDS in. The partition's own views are handed off
too, for anyone who needs to look inside the top, for example for flat timing
or a partition-level ECO. The ports, registers and protocols are in the
interface description, and the design itself in the specification.

Hand-off files
--------------

``make handoff`` writes both levels into ``build/handoff/xtc_part/`` and
``build/handoff/xtc_top/`` from the routed databases of the same build that
``make signoff`` judges. Both levels are handed off as the release's last
metal revision (see Metal-only changes), built on the base layers. Where a
revision changed a level, that level's layout, netlist, parasitics and
partition views come from the revision's folder under ``build/eco/`` instead
of the targets named in the table. ``make handoff`` reads each level's layout
as it stands and rebuilds no stage of it, so a stale or missing layout stops
it rather than being replaced. ``make signoff`` runs it after the whole
sign-off runs, followed by ``make check-handoff``. Nothing in
``build/handoff`` is committed.

In the table, ``L`` is ``xtc_part`` or ``xtc_top``, and the corners are
``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V,
-40 C, with the SRAM macros at -55 C, the kit's nearest view).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
     - written by
   * - ``L.gds``
     - final layout. The top's is the merged stream, with the partitions'
       own GDS, the standard cells and the SRAM macros in it
     - all
     - ``make final-part``, ``make gds-top`` (copied by ``make handoff``)
   * - ``L.lef``
     - abstract: outline, signal pins, supply pins, every routing layer
       blocked over the whole outline. Each signal pin carries its antenna
       figures: the gate area on its net inside the level, stated without a
       layer, and by layer the diffusion area, the partial metal, side and
       cut areas and the largest cumulative ratios. The gate and diffusion
       areas are checked against the routed layout when the LEF is written,
       and an input that reaches no cell inside states a gate area of 0.
     - all
     - ``make views-part`` (partition), ``make handoff`` (top)
   * - ``L_slow.lib``, ``L_typ.lib``, ``L_fast.lib``
     - timing model at the ports, one file a corner, each written in a session
       that had only that corner loaded. The clock tree's insertion delay is
       inside the arcs.
     - one corner each
     - ``make views-part`` (partition), ``make handoff`` (top)
   * - ``L.v``
     - final netlist, without supply pins
     - all
     - ``make final-part``, ``make final-top`` (copied by ``make handoff``)
   * - ``L_pg.v``
     - final netlist with the ``VDD`` and ``VSS`` ports and every cell's
       supply pins, for LVS and power-aware simulation
     - all
     - ``make handoff``
   * - ``L_slow.spef``, ``L_typ.spef``, ``L_fast.spef``
     - parasitics of the routed level. The typical file is the nominal
       extraction, and the slow and fast files scale its capacitance by 1.12
       and 0.88, as sign-off does. The top's SPEF holds the top's nets only,
       the partitions being timed by their models.
     - one corner each
     - ``make final-part``, ``make final-top`` (copied by ``make handoff``)
   * - ``L.func.sdc``, ``L.shift.sdc``
     - the level's constraints in one mode, written out after reading them on
       the routed layout, so the port budgets stand as plain numbers against a
       named reference pin and nothing is sourced
     - ``func`` or ``shift``
     - ``make handoff``
   * - ``L.odb``
     - the routed database, for an ECO
     - all
     - ``make final-part``, ``make final-top`` (copied by ``make handoff``)
   * - ``doc/spares.csv``
     - every spare cell of both levels: level, instance, cell, place, site,
       and the metal revisions that use it
     - all
     - ``make spare-list`` (committed)
   * - ``xtc_top.pins.csv``
     - every top pin in order along its edge, with layer, centre and width
       (committed as ``doc/pin_order.csv``)
     - all
     - ``make handoff``, and ``make pin-order-doc`` for the committed copy

The partition's timing models are written from its functional SDC without the
``set_driving_cell`` lines, because the model would otherwise count the
driver of the clock port into every arc. The top's models are made the same
way from the top's functional SDC. In both, ``scan_en`` is left free, as it is
in the flow, so the models keep its hold arcs.

Metal-only changes
------------------

Both levels carry spare gate clusters and spare scan flops in their base
layers (specification, Spare cells). ``doc/spares.csv`` lists each with its
place, so that a change can be planned without the databases. The top's 16
clusters lie on a grid over the spine, and the partition's 10 in its macro
channels, its pin-edge band and its east column. A spare gate has every
input on a shared tie-low net and no output net, and is dont_touch. A spare
flop is clocked by the ungated ``clk`` net and sits on a scan chain with D
tied low and its reset tied off.

A change is a folder ``eco/NAME/``. A change can follow an earlier one of
the same release, and each level of it then starts where that change left
the level, so the revisions form one chain and each of them holds every
change before it. ``eco/id_rev2`` changes the top only, and ``eco/id_rev3``
follows it and changes both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file or target
     - contents or effect
   * - ``eco/NAME/follows``
     - the name of the change it follows, on one line (absent for the
       first)
   * - ``eco/NAME/rtl.patch``, ``tb.patch``
     - unified diffs from the project's root, applied after the patches of
       the changes it follows, to copies under ``build/eco/NAME/``
   * - ``eco/NAME/part.tcl``, ``top.tcl``
     - the layout edits of each level it changes, through the stage's procs
       (``eco_spare``, ``eco_connect``, ``eco_disconnect``, ``eco_release`` and
       so on), so that every net touched is named
   * - ``eco/NAME/xtc_part.json``, ``xtc_top.json``
     - design descriptions naming the patched copies of the RTL and bench
   * - ``signoff/xtc_part_NAME.toml``, ``signoff/xtc_top_NAME.toml``
     - the change's sign-off configuration at each level (below)
   * - ``make eco-part ECO=NAME``
     - starts from the partition's database of the change it follows, or
       the base build's if no earlier change touched the partition, and
       writes ``build/eco/NAME/xtc_part/``: ``final.odb``, ``final.def``,
       ``final.v``, ``final.spef`` and its corner copies, ``final.gds``, and
       ``views/`` (``xtc_part.lef`` with its antenna figures read again from
       the variant, ``xtc_part.v`` and the three timing models, one session a
       corner)
   * - ``make eco-top ECO=NAME``
     - builds the followed change's top first and starts from its routed
       database, then reads the partition's views and merges its GDS: the
       change's own partition variant, else that of the change it follows,
       else the base build's
   * - ``make signoff-eco-part ECO=NAME``, ``make signoff-eco-top ECO=NAME``
     - the change's whole sign-off runs, partition first
   * - ``make flat-timing-eco-NAME``, ``make bench-netlist-eco-NAME``,
       ``make scan-sim-eco-part-NAME`` and ``-top-NAME``, ``make equivalence-eco-part-NAME`` and ``-top-NAME``
     - flat timing, the bench on the routed netlists, scan shift and
       equivalence of the revision at both levels

The layout script rewires only spares and ties. ``make eco-part`` and
``make eco-top`` apply the chain's patches to the copies, synthesize the
patched RTL, run the script, reroute only the named nets and write the
variant. The stage refuses any change that creates, removes, moves or
resizes a cell, and ``make check-eco-refusal`` shows it refusing one at each
level.

A partition change is a variant at both levels. ``make eco-part`` runs
first, and ``make eco-top`` for the same change then reads the partition
variant's views and merges its GDS. Both levels are signed off whole with
their own configurations:

* ``signoff/xtc_part_NAME.toml`` includes ``signoff/xtc_part.limits.toml``
  and ``signoff/xtc_part.shared.toml``, names the patched RTL and bench
  through the change's design description, takes the change's
  netlist-mode synthesis (``build/eco/NAME/xtc_part/eco_synth.v``) as its
  synthesized netlist, and has a ``[frozen]`` table
  against the partition's final DEF of the base build keeping
  ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``.
* ``signoff/xtc_top_NAME.toml`` includes the top's limits and shared
  settings, has its own ``[[macro]]`` entry for ``xtc_part`` naming the
  variant's views, GDS and sign-off report, and has a ``[frozen]`` table
  against the top's final DEF of the base build.

Sign-off adds up the ``[[macro]]`` tables that a configuration includes and
never lets one override another. The partition's entry is therefore written
in each top configuration and kept out of the top's shared settings, and
the partition's configuration is split into shared settings and its own
files in the same way as the top's. ``make signoff-eco-part ECO=NAME`` runs
before ``make signoff-eco-top ECO=NAME``, so that the top's check of levels
finds the variant's run.

Flat timing and the bench on the routed netlists take the partition's
folder and sign-off run as settings (``FLAT_PART_DIR`` and
``FLAT_PART_SIGNOFF``, ``NETLIST_PART``), and the targets of a revision set
them to its own partition, so a revision is never timed or simulated with
the base partition. How flat timing reads each level is in the
specification (Partition boundary).

A change enters the release through ``RELEASE_ECOS``, in the order of the
chain. Release 1.7 has none: ``make signoff`` signs off the base layers of
the partition and the top, and the hand-off files and the routed picture
come from them. Release 1.5's revisions (``eco/id_rev2``, ``eco/id_rev3``)
apply to release 1.5's base layers and run at commit d8e2fd9, where
``RELEASE_ECOS`` names them. Runs that do not depend on each other go side
by side within the machine's cores.
Every metal revision changes the low byte of ``ID`` (interface description,
Top registers). ``ID`` tells apart the metal revisions of one set of base
layers only. The base layers keep 0x58544301, as they have since release
1.0, and release 1.5's new base layers number their revisions from it again,
so the block releases before the chip's tape-out share these values. A
release 1.4 layout and a release 1.5 layout of the same revision read the
same ``ID`` although their power differs, and the chip's release notes, not
``ID``, must say which block release a tape-out carries.

Placing the block
-----------------

The outline is a rectangle, 2433.12 um by 2876.58 um (6.999 mm2), the same in
releases 1.1 and 1.2. The LEF and the pin order file of release 1.2 are what
to place against.

The pins sit on the four edges by interface. Each pin is 0.2 um by 0.8 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - ports
     - layers
   * - west
     - 194
     - tone input (``tone_in_*``), spread over the spine between the
       partitions
     - Metal3 and Metal5, alternating
   * - east
     - 323
     - demapper interface (``err_in_*`` and ``tone_out_*``), spread over the
       spine
     - Metal3 and Metal5, alternating
   * - north
     - 126
     - AXI4-Lite (``s_axil_*``), clocks and resets, in the mouth of the north
       channel
     - Metal2 and Metal4, in pairs on each 0.48 um track
   * - south
     - 44
     - test (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``), in the
       mouth of the south channel
     - Metal2 and Metal4, in pairs on each 0.48 um track

Pin counts are those of release 1.1, the same as in release 1.0. The neighbours take the exact order and
coordinates from ``doc/pin_order.csv``, which ``make check-handoff`` compares
with the routed top.

The block is routed on Metal1 to TopMetal2 and its abstract blocks every
layer over the whole outline, so the chip routes around it, not across it.

Power
~~~~~

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``, and no
power domains or switches. At the top, both are horizontal TopMetal2 straps,
10 um wide at a 60 um pitch, with ``VDD`` and ``VSS`` half a pitch apart. They
run to 4.32 um from the west and east edges, and those straps are the
block's supply pins. The chip's grid is joined by carrying TopMetal2 across
that margin to its own straps or ring at the west and east edges.

Inside, each partition brings its supply up on vertical TopMetal1 straps,
3 um wide at a 60 um pitch, and the top's TopMetal2 straps cross them with
vias. A partition placed by anyone else needs TopMetal2 straps across it in
the same way.

Power on the workload
^^^^^^^^^^^^^^^^^^^^^

The block takes 98.7 mW on the locked testbench's sustained workload at the
typical corner (1.20 V, 25 C), with extracted parasitics and activity from
a run without cell delays, so glitch power is left out. The figures come
from sign-off's power check in the release 1.5 run
(``runs/release-1.5.rst``), on the base layers. The block's figure counts
each partition with its own run's figure.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - partition
     - block
   * - clock tree and clock gates
     - 1.83
     - 4.08 at the top, 11.41 with the partitions'
   * - sequential
     - 3.36
     - 11.71 at the top, 25.17 with the partitions'
   * - combinational
     - 4.60
     - 8.96 at the top, 27.37 with the partitions'
   * - SRAM
     - 8.68
     - 34.72, all in the partitions
   * - total
     - 18.48
     - 98.68 (the top's own logic 24.75, four partitions 73.93)

Release 1.4 took 22.69 mW a partition and 120.30 mW for the block on the
same workload. Power follows the activity, so a chip budget for other
traffic can be set from the tables by unit and register group in
``runs/power-units.rst``.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - shift
     - reaches
   * - ``clk``
     - 8.0 ns (125 MHz)
     - 40 ns
     - the top's ``clk`` flops and all four partitions
   * - ``axi_clk``
     - 16.0 ns, ``clk`` divided by two
     - 40 ns
     - the AXI4-Lite slave and the AXI side of the bridge

The chip must divide ``axi_clk`` from ``clk`` with their rising edges aligned
at the block's pins. The block times every path between the two clocks as a
synchronous path with a 2:1 ratio, and its two trees are balanced against each
other. Its SDC allows 0.24 ns (``clk``) and 0.48 ns (``axi_clk``) of setup
uncertainty and 0.05 ns of hold uncertainty, and any skew that the chip adds
between the two pins must be covered by those. Clock insertion delay inside
the block is in the timing models, at every corner.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean arrival of each clock at the block's
registers, which the hand-off SDC names as a reference pin. The chip has the
rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - block's share, functional
     - block's share, shift
   * - ``tone_in_*``
     - ``clk``
     - 4.4 ns (input delay 3.6 ns)
     - 22 ns (input delay 18 ns)
   * - ``tone_out_*``
     - ``clk``
     - 2.8 ns (output delay 5.2 ns)
     - 14 ns (output delay 26 ns)
   * - ``err_in_*``
     - ``clk``
     - 2.8 ns (input delay 5.2 ns)
     - 14 ns (input delay 26 ns)
   * - ``s_axil_*``
     - ``axi_clk``
     - 8.0 ns of 16.0
     - 20 ns of 40
   * - ``scan_in[0:19]``, ``scan_out[0:19]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 4.0 ns of 8.0
     - 20 ns of 40
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``axi_clk``
     - 8.0 ns of 16.0
     - 20 ns of 40

Every port is driven by a ``sg13g2_buf_2`` and loaded with 20 fF in the
block's SDC, and the chip's drivers and loads must not be weaker or heavier.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain, partitions included, and ``axi_rst_n``
the AXI side. Both are active low, may be asserted at any time and are
released through a two-stage synchronizer in their own domain. A reset must
last at least 4 cycles of its domain's clock with the clock running (32 ns for
``rst_n``, 64 ns for ``axi_rst_n``). The chip's reset wire to the pin has one
period of the domain's clock (8 ns and 16 ns) to reach the synchronizers, and
has no hold check.

Test
~~~~

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. In shift
mode both are 1, both clock pins carry the 25 MHz scan clock, and
``test_mode`` bypasses the reset synchronizers so the reset pins drive the
flops directly. The block has 21 scan chains, ``scan_in[k]`` to
``scan_out[k]``. Chains 4k to 4k+3 run through partition k, chains 16 to 19
hold the top's ``clk`` flops and chain 20 its ``axi_clk`` flops, so chain 20
must be shifted by the clock on ``axi_clk``. No chain mixes the two clocks.

Checks of the hand-off
----------------------

``make check-handoff`` runs three checks on what ``make handoff`` wrote. A
missing file fails each of them.

Pins
  For each level, the LEF's signal pins and every corner's Liberty pins must
  equal the final netlist's ports bit for bit, with the same directions, and
  each Liberty bus must have the netlist's range (``reg_addr[15:2]`` of the
  partition, for example). The netlist with supply pins must have the same
  ports plus the LEF's supply pins.

Timing
  For each level and corner, the routed layout is timed with the flow's SPEF
  of that corner, and the level's timing model alone in a wrapper, both under
  the SDC the model was written from. Each port budget is then set to zero,
  because the layout counts its budgets from the tree's mean arrival and the
  model from its clock pin. The worst setup and hold slack at every port must
  agree within **10 ps**. Ports without a budget (the clocks, the supplies and
  the top's resets, which have a maximum delay only) are listed and not
  compared. A model written with another corner loaded fails by far more
  than that.

Pin order
  The top's pin order, written again from the routed ``final.odb``, must equal
  ``doc/pin_order.csv``. When the top is rebuilt, ``make pin-order-doc``
  writes the committed copy again from the new layout.
