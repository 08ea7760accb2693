top-route-1 and top-route-2: the top through clock tree, routing and GDS
=========================================================================

The top went from detailed placement through the clock trees, global and
detailed route to ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
and ``final.gds`` in about two minutes on 8 threads (``make final-top
gds-top``). Run ``top-route-1`` used the partition views written from the
placed partition; ``top-route-2`` those from the routed one
(``build/xtc_part/final.odb``), whose clock pins carry 1.3 to 2.1 ns of
insertion delay at the slow corner.

North channel
-------------

The first global route left 1,955 gcell edges over capacity, 1,120 of them
vertical in the north channel. A gcell of the channel offered about 20
vertical tracks against the 126 nets of the bus, clocks and resets. Two
things took them. The placement's layer adjustments (0.65 on Metal2) hold
back two thirds of Metal2, and the channel's rows had rails with via stacks
up to the TopMetal1 pair on every row, which closed the tracks under both
straps (capacity 14 and 16 in those gcells against 31 and 33 beside them).

The channels now keep rows only within 12 rows of the die edge, for the
port buffers. The power grid stage removes the other channel rows with
their rails and supply vias, and keeps the TopMetal1 pair, which joins the
TopMetal2 straps of the two halves (removing the rows before the grid was
built left the upper half of VSS cut off). Global route takes its own
adjustments (``TOP_GRT_LAYER_ADJUSTMENTS``), close to none.

.. code-block:: text

   north channel Metal2      51 nets on   83 tracks
   north channel Metal4      59 nets on   83 tracks
   north channel TopMetal1    2 nets on   12 tracks

Port buffers
------------

With the routed views one congested edge stayed, on the net of
``s_axil_wdata[12]``, which ran from its pin straight to a gate in the spine.
The placement's repair had removed the buffers of 32 AXI write inputs, and
the port buffers skip ``test_mode``, which is under case analysis. The tree
stage now adds the missing buffers beside their pins and every later stage
keeps them. The first version moved the port onto the new net, which the
netlist writer undoes, so sign-off's structure check found 30 open buffer
inputs. The port now keeps its net and the loads move.

Clock trees
-----------

The tree of ``clk`` reaches its 7,601 registers at 2.34 to 2.45 ns (slow),
and the partitions' clock pins about 1.5 ns earlier, so that their own
trees end with it. ``axi_clk`` has 103 registers and a tree of 0.85 ns;
nine buffers at its root bring its mean to 2.425 ns against 2.414 ns for
``clk``. Every port register stays within 60 ps of its clock's mean.

Results
-------

=================================== ============== ==============
Figure                              top-route-1    top-route-2
=================================== ============== ==============
Partition views                     placed         routed
Die                                 2518.56 x      2504.16 x
                                    3103.38 um     3107.16 um
Global route overflow               0 edges        0 edges
Router violations                   (not routed)   0
clk setup WNS, slow                 +1.010 ns      +0.713 ns
Hold WNS, fast                      +0.090 ns      -0.004 ns
axi_clk setup WNS, slow             +3.336 ns      +3.731 ns
Top utilization                     67.4%          67.1%
Partition diodes                    2,260          2,248
=================================== ============== ==============

Slack of ``top-route-2`` is read on the flow's extraction scaled to each
corner, with ``scan_en`` held low as in functional sign-off.

Flat timing (``make flat-timing``, on the routed top as it was before the
port buffer fix) met everywhere but inside one partition: functional setup
at the slow corner is -0.034 ns, from ``u_part3/u_capture.u_sram/A_DOUT[21]``
to ``capture_row[21]``. The top's own worst path has +0.577 ns, the worst
across a partition edge +0.328 ns, and hold +0.022 ns at the fast corner.

Open
----

- ``make scan-sim-top`` fails: about half the bits of every chain come out
  wrong, while ``make check-layout-top`` traces all five chains.
- Hold at the fast corner is 4 ps short on one path.
- Sign-off (first whole run): 23 pins over the slew limit at the slow corner
  (worst ``u_error.u_bus_gate.u_cell/GATE``, 2.698 ns against 2.507), the
  partition view's minimum period at ``u_partN/clk`` (-0.516 ns), 232
  registers whose next states differ from the RTL (``u_merge.release_valid``
  and others), and the four unread byte-offset address inputs.
- The die is 7.781 mm2, over the 7.0 mm2 goal, because the partitions take
  6.60 mm2.
