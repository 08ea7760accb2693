// Error beat registers, fresh bits and the three-entry error queue
//
// An error beat is accepted only for a group captured in the current sync
// symbol and not yet paired (fresh), and only while an entry is free. A sync
// start clears every fresh bit. Entries stay valid until the update engine
// releases them, and the engine is offered the oldest entry whose group has
// no open or announced window, so a blocked group never holds up the rest. An
// entry that the engine sets aside keeps the rows it has written.
module xtc_part_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // error bus at the boundary
  input  logic         err_valid,
  input  logic [6:0]   err_group,
  input  logic [127:0] err_data,
  input  logic         sync_start,

  // capture of a tone into the capture memory
  input  logic         capture_begin,
  input  logic         capture_end,
  input  logic [6:0]   capture_group,
  input  logic         start_superseded,

  // clear engine
  input  logic         clear_busy,
  input  logic         flush,

  // groups that must not be updated now
  input  logic         window_open,
  input  logic [6:0]   window_group,
  input  logic         announce_vectored,
  input  logic [6:0]   announce_group,

  // update engine
  input  logic         release_entry,
  input  logic [1:0]   release_index,
  input  logic         set_aside,
  input  logic [5:0]   rows_written,
  output logic         offer_valid,
  output logic [1:0]   offer_index,

  output logic [2:0]   entry_valid,
  output logic [6:0]   entry_group [3],
  output logic [127:0] entry_data [3],
  output logic [5:0]   entry_written [3],
  output logic [1:0]   occupancy,
  output logic         push,
  output logic [6:0]   push_group,

  output logic         stale_event,
  output logic         overflow_event
);

  // Boundary registers

  logic         beat_valid;
  logic [6:0]   beat_group;
  logic         sync_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_group <= '0;
      sync_pulse <= 1'b0;
    end else begin
      beat_valid <= err_valid;
      sync_pulse <= sync_start;
      if (err_valid) begin
        beat_group <= err_group;
      end
    end
  end

  // Acceptance

  logic [127:0] fresh;
  logic         beat_fresh;
  logic         queue_full;
  logic [1:0]   push_index;

  // The sync start clears the fresh bits only at the next edge, so the beat
  // for group 0 of the new symbol, which comes with it, must not see them
  assign beat_fresh = fresh[beat_group] && !sync_pulse;
  assign queue_full = &entry_valid;
  assign push = beat_valid && beat_fresh && !queue_full && !flush;
  assign push_group = beat_group;
  assign stale_event = beat_valid && !beat_fresh;
  assign overflow_event = beat_valid && beat_fresh && queue_full;

  always_comb begin
    push_index = 2'd0;
    if (entry_valid[0]) begin
      push_index = entry_valid[1] ? 2'd2 : 2'd1;
    end
  end

  // Fresh bits. The gates here open during the reset, so the
  // registers behind them are reset at clock edges too.
  //
  // A sync start in admission cycle C comes here as sync_pulse in C + 2,
  // with the beat for group 0 of the new symbol and after every beat of the
  // old one. A tone started before C begins its capture by C + 1, so the
  // pulse clears either its fresh bit or capture_current. A tone started
  // from C on begins at C + 2 or later, and one admitted before C comes
  // marked superseded.
  //
  // A sync symbol captures a group once and numbers one beat for it, so a
  // fresh bit needs no clearing at a capture's start or at a taken beat: the
  // next sync start clears it before either can happen again.
  logic fresh_clk;
  logic capture_current;

  xtc_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (!rst_n || flush || sync_pulse || capture_begin || capture_end || push),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_current <= 1'b0;
    end else if (capture_begin) begin
      capture_current <= !start_superseded;
    end else if (sync_pulse) begin
      capture_current <= 1'b0;
    end
  end

  always_ff @(posedge fresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int group = 0; group < 128; group++) begin
        if (flush || sync_pulse) begin
          fresh[group] <= 1'b0;
        end else if (capture_end && capture_current && !clear_busy && capture_group == 7'(group)) begin
          fresh[group] <= 1'b1;
        end
      end
    end
  end

  // Entries

  logic [2:0] older [3];
  logic       order_clk;

  xtc_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (!rst_n || flush || push || release_entry || set_aside),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int entry = 0; entry < 3; entry++) begin
        older[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        if (flush) begin
          entry_valid[entry] <= 1'b0;
        end else if (push && push_index == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (release_entry && release_index == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (push) begin
        for (int entry = 0; entry < 3; entry++) begin
          older[entry][push_index] <= (2'(entry) != push_index);
          older[push_index][entry] <= 1'b0;
        end
      end
    end
  end

  // Rows written before the entry was set aside, per bank

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 3; entry++) begin
        entry_written[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        if (push && push_index == 2'(entry)) begin
          entry_written[entry] <= '0;
        end else if (set_aside && release_index == 2'(entry)) begin
          entry_written[entry] <= rows_written;
        end
      end
    end
  end

  // The error data has no boundary register. A beat's data goes straight
  // into the entry that the push of the next cycle will take, which is free
  // then whatever that push decides, so an entry that stays free may be
  // written for nothing but a valid one never is.
  logic [2:0] next_valid;
  logic [1:0] next_index;
  logic       next_full;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      if (flush) begin
        next_valid[entry] = 1'b0;
      end else if (push && push_index == 2'(entry)) begin
        next_valid[entry] = 1'b1;
      end else if (release_entry && release_index == 2'(entry)) begin
        next_valid[entry] = 1'b0;
      end else begin
        next_valid[entry] = entry_valid[entry];
      end
    end
    next_index = 2'd0;
    if (next_valid[0]) begin
      next_index = next_valid[1] ? 2'd2 : 2'd1;
    end
    next_full = &next_valid;
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic entry_clk;
    logic data_clk;

    xtc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && push_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    xtc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (err_valid && !next_full && next_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [6:0]   group_register;
    logic [127:0] data_register;

    always_ff @(posedge entry_clk) begin
      group_register <= beat_group;
    end

    always_ff @(posedge data_clk) begin
      data_register <= err_data;
    end

    assign entry_group[entry] = group_register;
    assign entry_data[entry] = data_register;
  end

  assign occupancy = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);

  // Oldest entry whose group may be updated

  logic [2:0] eligible;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      eligible[entry] = entry_valid[entry] &&
        !(window_open && window_group == entry_group[entry]) &&
        !(announce_vectored && announce_group == entry_group[entry]);
    end
    offer_valid = 1'b0;
    offer_index = 2'd0;
    for (int entry = 0; entry < 3; entry++) begin
      logic oldest;
      oldest = eligible[entry];
      for (int other = 0; other < 3; other++) begin
        if (other != entry && eligible[other] && older[other][entry]) begin
          oldest = 1'b0;
        end
      end
      if (oldest && !offer_valid) begin
        offer_valid = 1'b1;
        offer_index = 2'(entry);
      end
    end
  end

  // Rule checks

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

  push_not_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && queue_full));

  push_data_loaded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> ($past(err_valid) && !$past(next_full) && $past(next_index) == push_index));

endmodule
