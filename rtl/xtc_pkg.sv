// Hillside-XTC sizes shared by the top and the partition
package xtc_pkg;

  // MAC lanes per partition (3 to 7); a test build may override it
`ifdef XTC_LANES
  localparam int LANES = `XTC_LANES;
`else
  localparam int LANES = 3;
`endif

  // Cycles per victim row
  localparam int ROW_CYCLES = (7 + LANES - 1) / LANES;

  // Cycles a vectored tone occupies its partition
  localparam int TONE_CYCLES = 8 * ROW_CYCLES;

  // Longest wait from admission to start that still meets 40 cycles
  localparam int WAIT_BUDGET = 30 - TONE_CYCLES;

  // Tones in flight per partition, and the tag that names a vectored slot
  localparam int IN_FLIGHT_TONES = 7;
  localparam int TAG_BITS = 3;

  // Start queue entries: the tone itself and those that can still wait ahead of it
  localparam int START_ENTRIES = 1 + WAIT_BUDGET / TONE_CYCLES;

  // Positions that pass through the partition: all at 7 lanes, 0 and 2 at 4 to 6, 0 at 3
  localparam logic [3:0] VECTOR_POSITIONS = (ROW_CYCLES == 1) ? 4'b1111 :
                                            (ROW_CYCLES == 2) ? 4'b0101 : 4'b0001;

  // Latency from the input register edge to the output register edge
  localparam int RELEASE_CYCLES = 39;

  // Vectored slots per partition. A partition admits its k-th tone at least
  // (k-1) TONE_CYCLES - WAIT_BUDGET cycles after the first, and the first is gone
  // RELEASE_CYCLES - 1 cycles after its own admission.
  localparam int VECTOR_SLOTS = (1 + (RELEASE_CYCLES - 2 + WAIT_BUDGET) / TONE_CYCLES < IN_FLIGHT_TONES)
                                ? 1 + (RELEASE_CYCLES - 2 + WAIT_BUDGET) / TONE_CYCLES : IN_FLIGHT_TONES;
  localparam int VECTOR_TAG_BITS = (VECTOR_SLOTS > 1) ? $clog2(VECTOR_SLOTS) : 1;

  // Entries of the in-order store for the other tones. Admitted beats come at
  // least two cycles apart, and skipping a vectored position costs one more, so
  // n such tones span at least 2(n-1) cycles plus one for each position skipped.
  function automatic int in_order_depth();
    int others;
    int tones;
    others = 0;
    for (int position = 0; position < 4; position++) begin
      if (!VECTOR_POSITIONS[position]) others++;
    end
    tones = 0;
    if (others > 0) begin
      while (2 * tones + tones * (4 - others) / others <= RELEASE_CYCLES - 2) tones++;
    end
    return tones;
  endfunction

  localparam int IN_ORDER_ENTRIES = in_order_depth();

  localparam int PORTS = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 9;
  localparam int ERROR_BITS = 8;

endpackage
