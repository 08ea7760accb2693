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
``make signoff`` judges. The top handed off is the release's last metal
revision (see Metal-only changes), built on the base layers. It reads each level's layout as it stands and rebuilds
no stage of it, so a stale or missing layout stops it rather than being
replaced. ``make signoff`` runs it after both whole sign-off runs, followed by
``make check-handoff``. Nothing in ``build/handoff`` is committed.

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

A change is made in four steps:

#. Write the RTL change as a patch against ``rtl/`` and any testbench change
   as a patch against ``tb/``, in ``eco/NAME/rtl.patch`` and
   ``eco/NAME/tb.patch``, with paths from the repository's root.
#. Write ``eco/NAME/top.tcl`` (or ``part.tcl``), which rewires spares and
   ties on the routed database through ``eco_connect``, ``eco_spare`` and
   ``eco_net``, so that every net it touches is named. ``eco/id_rev2`` is
   the example.
#. ``make eco-top ECO=NAME`` applies the patches to copies, synthesizes the
   patched RTL, runs the script on the released database, reroutes only the
   named nets and writes the variant under ``build/eco/NAME/xtc_top/``. It
   refuses any change that creates, removes, moves or resizes a cell
   (``make check-eco-refusal`` shows it refusing one at each level).
#. Give the change a sign-off configuration like
   ``signoff/xtc_top_id_rev2.toml``: the same limits, a design description
   naming the patched copies, the patched RTL's netlist as the synthesized
   one, and ``[frozen]`` from the release's final DEF keeping the base
   layers, ports, pins, pin order and outline. Run it whole, then flat
   timing of the variant (``make flat-timing-eco-NAME``), and add the name
   to ``RELEASE_ECOS`` so that ``make signoff`` and ``make handoff`` take it.

A partition change is a variant at both levels: the partition's views and
its abstract's antenna figures come again from the variant, the partition's
configuration runs whole, and a top configuration of the same change names
the new partition RTL, views and GDS. ``make eco-part`` writes the
partition variant's database and GDS, and ``make eco-top`` merges that GDS
where the change has a ``part.tcl``; the views and the two configurations
are still to be written for the first such change. In this release the
partition's stage has run only on the refused change. Every metal revision
changes the low byte of ``ID`` (interface description, registers).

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
