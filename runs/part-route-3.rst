part-route-3: read registers back at the macro pins
====================================================

The partition was rebuilt from synthesis on the RTL at 3f5db5e, which
carries the repeated-row fix of the LMS engine and the pre-add at the tone
register. The whole flow, synthesis to GDS, took 2.5 minutes on 8 threads.

Cause
-----

The first build on this RTL (part-route-2 flow, unchanged) ended at -0.024 ns
of slow-corner setup, and the worst path at global route was again a capture
macro read:

.. code-block:: text

   7    0.113    0.065    0.219    1.879 ^ clkbuf_7_1__f_clk/X (sg13g2_buf_16)
   1    0.012    0.057    0.167    2.047 ^ clkbuf_leaf_17_clk/X (sg13g2_buf_2)
                 0.076    0.001    2.048 ^ u_capture.u_sram/A_CLK
   1    0.007    0.074    6.783    8.831 ^ u_capture.u_sram/A_DOUT[4]
   1    0.257    0.386    0.193    9.090 ^ rebuffer9137/Y (sg13g2_inv_4)
                 0.588    0.243    9.333 ^ capture_row[4]$_DFF_P_/D
                         -0.497    9.235   library setup time
                                  -0.099   slack (VIOLATED)

The register sat at (66, 771) um, 390 um below its pin at (58, 1163), in
the channel where its loads are. Timing-driven placement had pulled 22 of the
64 capture registers there, and after the macro's 6.8 ns access the read has
no room for that wire, nor for the slow edge it gives the register's setup.

The clock is not the cause. With late arrivals on both sides, the capture
macro's clock pin is reached at 1.728 ns after the tree and its 41 read
registers at a mean of 1.750 ns, and the other four macros lie within 43 ps
of their registers too. The 0.2 ns that the path report shows between them
is the 5% derate, late on the launch and early on the capture.

Fix
---

After global placement, every register that a macro data output drives
directly is set against its pin, just outside the pin halo, and detailed
placement legalizes it there (180 registers over the five macros).

Results
-------

====================================== ============== ==============
Figure                                 before         part-route-3
====================================== ============== ==============
Setup WNS, slow, global route (ns)     -0.099         -0.07
Setup WNS, slow, final (ns)            -0.024         +0.010
Setup TNS, slow, final (ns)            -0.024         0
Hold WNS, fast, final (ns)             +0.111         +0.131
Sign-off setup, slow (ns)              -              +0.023
Sign-off hold (ns)                     -              +0.129
Cells                                  38,182         37,726
Utilization                            65.8%          65.1%
Router markers                         0              0
====================================== ============== ==============

The worst path is now the tone bus input into the pre-add of the tone
register (``tone_data[133]`` to ``u_datapath.tone_sum[5][11]``), with 4.0 ns
of input delay, two hold buffers of 0.31 ns together on it, and a capture
clock behind the tone gate 0.15 ns before the mean arrival that the input
delay counts from. Its flow slack is +0.010 ns, and sign-off's +0.023 ns.

The die is 1229.28 x 1349.46 um. The layout check and the scan shift through
all four chains (693 and 3 x 694 flops) pass on this layout.
