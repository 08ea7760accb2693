// Output merge, release delay line and east output register.
// Every admitted tone takes the next entry of its partition's merge in admission order, and the
// partition writes its eight results there by tag and victim. A delay line carries each admission
// to the output register, which loads the entry exactly RELEASE_CYCLES after the beat came in.
// Below 7 lanes the tones that no partition computes are written whole at admission instead.
module xtc_top_merge
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     accept,
  input  logic [1:0]               accept_partition,
  input  logic                     accept_sos,
  // Pass-through tones exist only below 7 lanes
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     accept_pass,
  input  logic [191:0]             accept_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [3:0][TAG_BITS-1:0] allocate_tag,
  output logic [3:0]               entry_free,

  input  logic [3:0]               result_valid,
  input  logic [3:0][2:0]          result_victim,
  input  logic [3:0][TAG_BITS-1:0] result_tag,
  input  logic [3:0][23:0]         result_data,

  output logic                     tone_out_valid,
  output logic                     tone_out_sos,
  output logic [191:0]             tone_out_data
);

  localparam int STAGES = RELEASE_CYCLES - 1;

  // Release delay line
  logic                release_valid [STAGES];
  logic                release_sos [STAGES];
  logic [1:0]          release_partition [STAGES];
  logic [TAG_BITS-1:0] release_tag [STAGES];
  logic                last_valid;
  logic                last_sos;
  logic [1:0]          last_partition;
  logic [TAG_BITS-1:0] last_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        release_valid[k] <= 1'b0;
      end
    end else begin
      release_valid[0] <= accept;
      for (int k = 1; k < STAGES; k++) begin
        release_valid[k] <= release_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    release_sos[0] <= accept_sos;
    release_partition[0] <= accept_partition;
    release_tag[0] <= allocate_tag[accept_partition];
    for (int k = 1; k < STAGES; k++) begin
      release_sos[k] <= release_sos[k-1];
      release_partition[k] <= release_partition[k-1];
      release_tag[k] <= release_tag[k-1];
    end
  end

  assign last_valid = release_valid[STAGES-1];
  assign last_sos = release_sos[STAGES-1];
  assign last_partition = release_partition[STAGES-1];
  assign last_tag = release_tag[STAGES-1];

  // Entry allocation
  logic [3:0][MERGE_DEPTH-1:0] allocate_entry;
  logic [3:0][MERGE_DEPTH-1:0] release_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < MERGE_DEPTH; t++) begin
        allocate_entry[p][t] = accept && (accept_partition == p[1:0])
                               && (allocate_tag[p] == t[TAG_BITS-1:0]);
        release_entry[p][t] = last_valid && (last_partition == p[1:0])
                              && (last_tag == t[TAG_BITS-1:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_tag <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (accept && (accept_partition == p[1:0])) begin
          allocate_tag[p] <= allocate_tag[p] + 1'b1;
        end
      end
    end
  end

  // At 7 lanes the schedule alone keeps a partition's tones n and n+4 apart in the merge. Below
  // 7 lanes a pass-through tone holds its entry from admission, so an entry is busy from its
  // allocation to its release, and a tone whose entry is still busy is dropped.
  if (ROW_CYCLES == 1) begin : g_schedule_only
    assign entry_free = '1;
  end else begin : g_occupancy
    logic [3:0][MERGE_DEPTH-1:0] busy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= '0;
      end else begin
        busy <= (busy & ~release_entry) | allocate_entry;
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_partition
      assign entry_free[p] = !busy[p][allocate_tag[p]];
    end
  end

  // Merge entries, one clock gate a victim slot
  wire [3:0][MERGE_DEPTH-1:0][191:0] entry;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    for (genvar t = 0; t < MERGE_DEPTH; t++) begin : g_entry
      for (genvar v = 0; v < 8; v++) begin : g_victim
        logic        result_write;
        logic        slot_write;
        logic        slot_clock;
        logic [23:0] slot;

        assign entry[p][t][24*v +: 24] = slot;

        assign result_write = result_valid[p] && (result_tag[p] == t[TAG_BITS-1:0])
                              && (result_victim[p] == v[2:0]);

        if (ROW_CYCLES == 1) begin : g_result
          assign slot_write = result_write;

          always_ff @(posedge slot_clock) begin
            slot <= result_data[p];
          end
        end else begin : g_result_or_pass
          logic pass_write;

          assign pass_write = allocate_entry[p][t] && accept_pass;
          assign slot_write = result_write || pass_write;

          always_ff @(posedge slot_clock) begin
            slot <= pass_write ? accept_data[24*v +: 24] : result_data[p];
          end
        end

        xtc_clock_gate u_gate (
          .clk         (clk),
          .enable      (slot_write),
          .test_enable (scan_en),
          .gated_clk   (slot_clock)
        );
      end
    end
  end

  // East output register; the select is all zero without a release, so the data then reads 0
  logic [191:0] release_data;

  always_comb begin
    release_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < MERGE_DEPTH; t++) begin
        if (release_entry[p][t]) begin
          release_data = release_data | entry[p][t];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_out_valid <= 1'b0;
      tone_out_sos <= 1'b0;
    end else begin
      tone_out_valid <= last_valid;
      tone_out_sos <= last_valid && last_sos;
    end
  end

  always_ff @(posedge clk) begin
    tone_out_data <= release_data;
  end

  // Checks of the entries
  logic [3:0][MERGE_DEPTH-1:0] first_write;
  logic [3:0][MERGE_DEPTH-1:0] later_write;
  logic [3:0][MERGE_DEPTH-1:0] held;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < MERGE_DEPTH; t++) begin
        first_write[p][t] = (result_valid[p] && result_tag[p] == t[TAG_BITS-1:0]
                             && result_victim[p] == 3'd0)
                            || (ROW_CYCLES > 1 && allocate_entry[p][t] && accept_pass);
        later_write[p][t] = result_valid[p] && result_tag[p] == t[TAG_BITS-1:0]
                            && result_victim[p] != 3'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= (held & ~release_entry) | first_write;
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

  no_write_over_unreleased_tone : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (first_write & held & ~release_entry) == '0);

  results_follow_first_victim : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (later_write & ~held) == '0);

  release_of_written_entry : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (release_entry & ~held) == '0);

endmodule
