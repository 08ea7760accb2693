// Error beat input register and distributor to the partitions.
// Beats are numbered from the sos of each sync symbol, and beat n goes to partition n mod 4 as
// local group n div 4. Beats past group 511, and every beat before the first sync symbol after
// reset, are dropped and counted. Every partition also gets the sync start, in step with the
// beat for group 0 of the new sync symbol.
module xtc_top_error (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         err_in_valid,
  input  logic [127:0] err_in_data,
  input  logic         sync_start,

  output logic [3:0]   err_valid,
  output logic [6:0]   err_group,
  output logic [127:0] err_data,
  output logic         err_sync,

  output logic         err_excess_event
);

  // East input register
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= err_in_valid;
    end
  end

  // The data loads only with a valid beat, so it is stale while beat_valid is
  // low, and the error bus below reads it only with beat_valid
  xtc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (err_in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= err_in_data;
  end

  // Group count, 512 and up is past the end
  logic [9:0] group_count;
  logic [9:0] group;
  logic       excess;
  logic       forward;
  logic       count_clock;

  assign group = sync_start ? 10'd0 : group_count;
  assign excess = group[9];
  assign forward = beat_valid && !excess;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 4'd0;
      err_sync <= 1'b0;
      err_excess_event <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        err_valid[p] <= forward && (group[1:0] == p[1:0]);
      end

      err_sync <= sync_start;

      err_excess_event <= beat_valid && excess;
    end
  end

  // Count and group, clocked only when either can change. The gate also
  // opens while rst_n is low, because a simulation whose reset starts low sees
  // no falling edge and applies the reset values only at a clock edge.
  xtc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (forward || sync_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= 10'd512;
      err_group <= 7'd0;
    end else begin
      if (forward) begin
        group_count <= group + 10'd1;
      end else begin
        group_count <= group;
      end

      if (forward) begin
        err_group <= group[8:2];
      end
    end
  end

  // Error bus, loaded only with a forwarded beat
  logic bus_clock;

  xtc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    err_data <= beat_data;
  end

endmodule
