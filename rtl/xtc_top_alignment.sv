// Start queue and start register of one partition.
// A tone whose position passes through the partition waits here, as its slot number, group,
// position and capture flag, until the partition's row schedule allows a start. We keep that
// schedule ourselves: a start is issued the cycle the previous tone's last row has been announced,
// and the slots put the tone on the tone bus one cycle later. The backlog counter is the wait a new
// tone would see, so admission compares it with the budget alone. A tone that was already queued
// when a sync symbol started is marked superseded at its start, so the partition does not count its
// capture as one of the new sync symbol.
module xtc_top_alignment
  import xtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                admit,
  input  logic [6:0]          accept_group,
  input  logic [1:0]          accept_position,
  input  logic [VECTOR_TAG_BITS-1:0] accept_tag,
  input  logic                accept_capture,
  input  logic                vector_enable,
  input  logic                adapt_enable,
  input  logic                sync_start,

  output logic                budget_ok,

  output logic                tone_start,
  output logic [6:0]          tone_group,
  output logic [1:0]          tone_position,
  output logic [TAG_BITS-1:0] tone_tag,
  output logic                tone_vector,
  output logic                tone_capture,
  output logic                tone_superseded
);

  localparam int ENTRIES = START_ENTRIES;
  localparam int POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // A queued tone keeps only the position bits that can differ between
  // vectored tones (none at 3 lanes, bit 1 at 4 to 6) and its slot number
  localparam int POSITION_BITS = (ROW_CYCLES == 1) ? 2 : (ROW_CYCLES == 2) ? 1 : 0;
  localparam int CONTROL_BITS = 7 + POSITION_BITS + VECTOR_TAG_BITS + 1;

  typedef logic [CONTROL_BITS-1:0] control_t;

  function automatic control_t pack(logic [6:0] group, logic [1:0] position,
                                    logic [VECTOR_TAG_BITS-1:0] tag, logic capture);
    control_t value;
    value = CONTROL_BITS'(group) << (POSITION_BITS + VECTOR_TAG_BITS + 1);
    value |= CONTROL_BITS'(position >> (2 - POSITION_BITS)) << (VECTOR_TAG_BITS + 1);
    value |= CONTROL_BITS'(tag) << 1;
    value |= CONTROL_BITS'(capture);
    return value;
  endfunction

  // Schedule state
  logic [4:0]              backlog;
  logic [4:0]              free_count;
  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    start_now;
  logic                    from_queue;
  logic                    pop;
  logic [ENTRIES-1:0]      before_sync;

  assign budget_ok = (backlog <= 5'(WAIT_BUDGET));
  assign from_queue = (count != '0);
  assign start_now = (free_count == 5'd0) && (from_queue || admit);
  assign pop = tone_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= 5'd0;
      free_count <= 5'd0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      before_sync <= '0;
    end else begin
      if (admit) begin
        backlog <= backlog + 5'(TONE_CYCLES - 1);
      end else if (backlog != 5'd0) begin
        backlog <= backlog - 5'd1;
      end

      if (start_now) begin
        free_count <= 5'(TONE_CYCLES - 1);
      end else if (free_count != 5'd0) begin
        free_count <= free_count - 5'd1;
      end

      count <= count + COUNT_BITS'(admit) - COUNT_BITS'(pop);

      if (admit) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end

      // Entries queued before the latest sync start. The tone admitted with
      // the sync start is the sos tone itself, so it is not marked.
      for (int k = 0; k < ENTRIES; k++) begin
        if (admit && write_pointer == POINTER_BITS'(k)) begin
          before_sync[k] <= 1'b0;
        end else if (sync_start) begin
          before_sync[k] <= 1'b1;
        end
      end
    end
  end

  // Queue entries
  wire [ENTRIES-1:0][CONTROL_BITS-1:0] entry_control;
  control_t                            head_control;
  logic                                head_before_sync;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic     write_entry;
    logic     entry_clock;
    control_t control;

    assign write_entry = admit && (write_pointer == POINTER_BITS'(k));
    assign entry_control[k] = control;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      control <= pack(accept_group, accept_position, accept_tag, accept_capture);
    end
  end

  always_comb begin
    head_control = '0;
    head_before_sync = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (read_pointer == POINTER_BITS'(k)) begin
        head_control = head_control | entry_control[k];
        head_before_sync = head_before_sync | before_sync[k];
      end
    end
  end

  // Start register, edge S
  control_t start_control;
  logic     start_capture;

  logic [CONTROL_BITS-1:1] started;
  logic                    start_clock;

  assign start_control = from_queue ? head_control
                                    : pack(accept_group, accept_position, accept_tag, accept_capture);
  assign start_capture = start_control[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_start <= 1'b0;
    end else begin
      tone_start <= start_now;
    end
  end

  // The gate also opens while rst_n is low, because a simulation whose reset
  // starts low sees no falling edge and applies the reset values only at a
  // clock edge.
  xtc_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      tone_vector <= 1'b0;
      tone_capture <= 1'b0;
      tone_superseded <= 1'b0;
    end else begin
      if (start_now) begin
        started <= start_control[CONTROL_BITS-1:1];
        tone_vector <= vector_enable;
        tone_capture <= start_capture && adapt_enable;
        tone_superseded <= from_queue && (head_before_sync || sync_start);
      end
    end
  end

  assign tone_group = 7'(started >> (POSITION_BITS + VECTOR_TAG_BITS));
  assign tone_position = 2'((started >> VECTOR_TAG_BITS) & ((1 << POSITION_BITS) - 1)) << (2 - POSITION_BITS);
  assign tone_tag = TAG_BITS'(started & ((1 << VECTOR_TAG_BITS) - 1));

  // Checks of the schedule
  logic [5:0] since_start;
  logic       first_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '1;
      first_start <= 1'b1;
    end else begin
      if (start_now) begin
        since_start <= 6'd1;
        first_start <= 1'b0;
      end else if (since_start != '1) begin
        since_start <= since_start + 6'd1;
      end
    end
  end

  // The checks wait until the reset has been seen low. Before that the
  // synchronized reset is only the random start state of its flops, and in
  // a gate-level run it can read high while the reset port is low.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_write_when_full : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    admit |-> (count < COUNT_BITS'(ENTRIES)));

  start_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (start_now && !first_start) |-> (since_start >= 6'(TONE_CYCLES)));

  waiting_tone_starts : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (from_queue && !tone_start && !first_start && since_start == 6'(TONE_CYCLES)) |-> start_now);

  backlog_matches_schedule : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    7'(backlog) == 7'(free_count) + 7'(TONE_CYCLES) * (7'(count) - 7'(tone_start)));

endmodule
