part-synth-1: first synthesis of the partition
==============================================

The first complete partition RTL (LANES = 7) was synthesized against the
slow corner with the functional constraints, with registers kept as written
and the instantiated clock gates held.

========================== ===============
Figure                     Value
========================== ===============
Cells, with buffers        37,095
Buffers                    439
Cells without buffers      36,656
Flops                      2,807
Clock gates                12
Cell area                  466,647 um2
Macros                     5 (750,512 um2)
Slack at 8.0 ns, estimate  +0.12 ns
========================== ===============

That is about 1.5 times the 24,000 cells that the plan gives a partition,
and well under the ceiling of 48,000 in the partition limits. By area the
flops take 30% (137,537 um2), and 4,829 ``a22oi`` and 2,878 ``xnor2`` cells
show the weight of the MAC lanes and the LMS arithmetic.

The latest path runs from the LMS step shift register (``step_shift[3]``)
to a write-data register of bank 1 (``u_store.g_bank[1].data_register[5]``),
with 0.12 ns to spare by the estimate:

.. code-block:: text

   Path from step_shift[3]$_DFF_PN0_/Q to u_store.g_bank[1].data_register[5]$_DFF_P_/D:
   starts at 0.000, arrives at 7.451, is needed at 7.574, slack 0.123

The tool warned of two reads that can pass the end of a three-entry array
(``entry_group`` and ``entry_data`` in ``rtl/xtc_part_lms.sv``) and of a
capture address without a reset that leaves the capture memory's inputs
unknown after power-up. Both are for the RTL to settle, and neither changed
the cell count.
