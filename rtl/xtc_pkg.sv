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

  // Tone slots per partition and the tag that names one
  localparam int SLOTS = 7;
  localparam int TAG_BITS = 3;

  // Start queue entries: the tone itself and those that can still wait ahead of it
  localparam int START_ENTRIES = 1 + WAIT_BUDGET / TONE_CYCLES;

  // Positions that pass through the partition: all at 7 lanes, 0 and 2 at 4 to 6, 0 at 3
  localparam logic [3:0] VECTOR_POSITIONS = (ROW_CYCLES == 1) ? 4'b1111 :
                                            (ROW_CYCLES == 2) ? 4'b0101 : 4'b0001;

  // Latency from the input register edge to the output register edge
  localparam int RELEASE_CYCLES = 39;

  localparam int PORTS = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 9;
  localparam int ERROR_BITS = 8;

endpackage
