// Tone slots, release delay line and east output register.
// Every admitted tone is written whole into the next of its partition's seven slots, and the
// partition's results then replace its samples victim by victim, found by tag. Every tone holds
// its slot for the same 38 cycles, so we take a partition's slots round a circle, and a slot that
// the output register reads at an edge can be written again at that edge. Below 7 lanes the slots
// of a partition share one write bus that carries either the admitted tone or the result, and the
// clock gate of each slot field picks its own writes.
module xtc_top_merge
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     accept,
  input  logic [1:0]               accept_partition,
  input  logic                     accept_sos,
  input  logic [191:0]             accept_data,

  output logic [3:0][TAG_BITS-1:0] allocate_tag,
  output logic [3:0]               slot_free,

  input  logic [3:0]               tone_start,
  input  logic [3:0][TAG_BITS-1:0] tone_tag,
  output logic [3:0][191:0]        tone_data,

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
  logic [STAGES-1:0]               release_valid;
  logic [STAGES-1:0]               release_sos;
  logic [STAGES-1:0][1:0]          release_partition;
  logic [STAGES-1:0][TAG_BITS-1:0] release_tag;
  logic                            last_valid;
  logic                            last_sos;
  logic [1:0]                      last_partition;
  logic [TAG_BITS-1:0]             last_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= {release_valid[STAGES-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    release_sos <= {release_sos[STAGES-2:0], accept_sos};
    release_partition <= {release_partition[STAGES-2:0], accept_partition};
    release_tag <= {release_tag[STAGES-2:0], allocate_tag[accept_partition]};
  end

  assign last_valid = release_valid[STAGES-1];
  assign last_sos = release_sos[STAGES-1];
  assign last_partition = release_partition[STAGES-1];
  assign last_tag = release_tag[STAGES-1];

  // Slot allocation
  logic [3:0][SLOTS-1:0] allocate_slot;
  logic [3:0][SLOTS-1:0] release_slot;
  logic [3:0][SLOTS-1:0] busy;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < SLOTS; t++) begin
        allocate_slot[p][t] = accept && (accept_partition == p[1:0])
                              && (allocate_tag[p] == t[TAG_BITS-1:0]);
        release_slot[p][t] = last_valid && (last_partition == p[1:0])
                             && (last_tag == t[TAG_BITS-1:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_tag <= '0;
      busy <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (accept && (accept_partition == p[1:0])) begin
          allocate_tag[p] <= (allocate_tag[p] == TAG_BITS'(SLOTS - 1)) ? '0 : allocate_tag[p] + 1'b1;
        end
      end
      busy <= (busy & ~release_slot) | allocate_slot;
    end
  end

  // A slot that the output register takes at this edge counts as free, so that a partition
  // drops a tone only when seven of its tones are really held.
  // The next slot is decoded rather than indexed, so that the tag value 7, which no reset
  // leaves, reads no slot past the last.
  for (genvar p = 0; p < 4; p++) begin : g_free
    logic [SLOTS-1:0] next_slot;

    for (genvar t = 0; t < SLOTS; t++) begin : g_slot
      assign next_slot[t] = (allocate_tag[p] == t[TAG_BITS-1:0]);
    end

    assign slot_free[p] = |(next_slot & (~busy[p] | release_slot[p]));
  end

  // Slot write data
  logic [3:0][SLOTS-1:0]        admission_write;
  logic [3:0][SLOTS-1:0][191:0] slot_input;

  if (ROW_CYCLES == 1) begin : g_select
    assign admission_write = allocate_slot;

    for (genvar p = 0; p < 4; p++) begin : g_partition
      for (genvar t = 0; t < SLOTS; t++) begin : g_slot
        for (genvar v = 0; v < 8; v++) begin : g_victim
          assign slot_input[p][t][24*v +: 24] = allocate_slot[p][t] ? accept_data[24*v +: 24]
                                                                     : result_data[p];
        end
      end
    end
  end else begin : g_bus
    logic [3:0]               arrival;
    logic [3:0]               delayed;
    logic [3:0][TAG_BITS-1:0] delayed_tag;
    logic [3:0][191:0]        write_field;

    // An admission that meets a result of its partition is written one edge later, at a+2. That
    // edge is free, because results come R >= 2 cycles apart and admissions at least two, and the
    // input register still holds the admitted beat. The tone bus reads the slot from S+1 >= a+2
    // on, so the later write is always in time.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delayed <= '0;
      end else begin
        delayed <= arrival & result_valid;
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        if (arrival[p]) begin
          delayed_tag[p] <= allocate_tag[p];
        end
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_partition
      assign arrival[p] = accept && (accept_partition == p[1:0]);

      for (genvar v = 0; v < 8; v++) begin : g_field
        assign write_field[p][24*v +: 24] = result_valid[p] ? result_data[p]
                                                            : accept_data[24*v +: 24];
      end

      for (genvar t = 0; t < SLOTS; t++) begin : g_slot
        assign admission_write[p][t] = (allocate_slot[p][t] && !result_valid[p])
                                       || (delayed[p] && (delayed_tag[p] == t[TAG_BITS-1:0]));
        assign slot_input[p][t] = write_field[p];
      end
    end
  end

  // Slots, one clock gate a victim
  wire [3:0][SLOTS-1:0][191:0] slot;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    for (genvar t = 0; t < SLOTS; t++) begin : g_slot
      for (genvar v = 0; v < 8; v++) begin : g_victim
        logic        result_write;
        logic        sample_write;
        logic        sample_clock;
        logic [23:0] sample;

        assign slot[p][t][24*v +: 24] = sample;

        assign result_write = result_valid[p] && (result_tag[p] == t[TAG_BITS-1:0])
                              && (result_victim[p] == v[2:0]);
        assign sample_write = admission_write[p][t] || result_write;

        xtc_clock_gate u_gate (
          .clk         (clk),
          .enable      (sample_write),
          .test_enable (scan_en),
          .gated_clk   (sample_clock)
        );

        always_ff @(posedge sample_clock) begin
          sample <= slot_input[p][t][24*v +: 24];
        end
      end
    end
  end

  // Tone buses. Each is a read port of its partition's slots with no register after the
  // multiplexer, and the partition samples it three cycles after the select loads at S+1. That
  // is safe because the select holds until the next start, 8R cycles later at the earliest, and
  // the tone's first result reaches its slot only at S+7+R.
  // The select is held one-hot, in a copy for each port's 24 bits. A single copy had to drive
  // 192 multiplexers through a buffer tree of about 1.5 ns, which left too little of the top's
  // half of the cycle for the wire to the far partitions.
  logic [3:0][7:0][SLOTS-1:0] bus_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_select <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (tone_start[p]) begin
          for (int v = 0; v < 8; v++) begin
            for (int t = 0; t < SLOTS; t++) begin
              bus_select[p][v][t] <= (tone_tag[p] == t[TAG_BITS-1:0]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tone_data[p] = '0;
      for (int v = 0; v < 8; v++) begin
        for (int t = 0; t < SLOTS; t++) begin
          if (bus_select[p][v][t]) begin
            tone_data[p][24*v +: 24] = tone_data[p][24*v +: 24] | slot[p][t][24*v +: 24];
          end
        end
      end
    end
  end

  // East output register; the select is all zero without a release, so the data then reads 0
  logic [191:0] release_data;

  always_comb begin
    release_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < SLOTS; t++) begin
        if (release_slot[p][t]) begin
          release_data = release_data | slot[p][t];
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

  // Checks of the slots
  logic [3:0][SLOTS-1:0] held;
  logic [3:0][3:0]       tones_held;

  assign held = busy & ~release_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tones_held <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        tones_held[p] <= tones_held[p]
                         + 4'(accept && (accept_partition == p[1:0]))
                         - 4'(last_valid && (last_partition == p[1:0]));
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

  no_write_over_held_tone : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (allocate_slot & held) == '0);

  release_of_held_slot : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (release_slot & ~busy) == '0);

  for (genvar p = 0; p < 4; p++) begin : g_check
    results_into_held_slot : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      result_valid[p] |-> (result_tag[p] < TAG_BITS'(SLOTS)) && held[p][result_tag[p]]);

    tones_held_within_slots : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (tones_held[p] <= 4'(SLOTS)) && (tones_held[p] == 4'($countones(busy[p]))));
  end

  // The delayed admission writes its own slot, and nothing else needs the bus then
  if (ROW_CYCLES > 1) begin : g_bus_check
    no_result_at_delayed_write : assert property (@(posedge clk)
      disable iff (!rst_n || !reset_seen) (g_bus.delayed & result_valid) == '0);

    no_admission_at_delayed_write : assert property (@(posedge clk)
      disable iff (!rst_n || !reset_seen) (|g_bus.delayed) |-> !accept);

    for (genvar p = 0; p < 4; p++) begin : g_partition
      delayed_write_into_own_slot : assert property (@(posedge clk)
        disable iff (!rst_n || !reset_seen) g_bus.delayed[p]
        |-> (g_bus.delayed_tag[p] < TAG_BITS'(SLOTS)) && held[p][g_bus.delayed_tag[p]]);
    end
  end

endmodule
