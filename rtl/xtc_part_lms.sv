// LMS update engine
//
// The engine takes the entry that the queue offers, reads the group's three
// captured rows into the sample register, then read-modify-writes the group's
// eight coefficient rows in the bank slots that nobody above it needs. Each
// bank keeps up to two rows in flight against one write-data register, so a
// row read whose data finds that register still waiting for its write-back is
// dropped and read again. Write-backs wait while the group has an open or
// announced window.
module xtc_part_lms (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   mu,

  // queue
  input  logic         offer_valid,
  input  logic [1:0]   offer_index,
  input  logic [6:0]   entry_group [3],
  input  logic [127:0] entry_data [3],
  output logic         release_entry,
  output logic [1:0]   release_index,

  // clear engine and register bus
  input  logic         stop,
  input  logic         flush,
  input  logic         register_pending,

  // windows
  input  logic         window_open,
  input  logic [6:0]   window_group,
  input  logic         announce_vectored,
  input  logic [6:0]   announce_group,

  // capture memory
  input  logic         capture_available,
  output logic         capture_read,
  output logic [8:0]   capture_address,
  input  logic [63:0]  capture_row,

  // coefficient banks
  input  logic [1:0]   bank_available,
  output logic [1:0]   bank_read,
  output logic [1:0]   bank_write,
  output logic [8:0]   bank_address [2],
  input  logic [127:0] bank0_row,
  input  logic [127:0] bank1_row,
  output logic [1:0]   update_load,
  output logic [125:0] update_row,

  output logic         busy,
  output logic         rows_open
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ROWS
  } state_t;

  state_t     state;
  logic [1:0] serve_index;
  logic [6:0] serve_group;
  logic [1:0] load_count;
  logic [1:0] shift_count;
  logic [2:0] load_pipe;
  logic [2:0] read_pointer [2];
  logic [2:0] write_pointer [2];
  logic [1:0] data_full;
  logic       group_blocked;
  logic       rows_done;

  assign serve_group = entry_group[serve_index];
  assign busy = (state != IDLE);
  assign rows_open = (read_pointer[0] != write_pointer[0]) || (read_pointer[1] != write_pointer[1]);
  assign rows_done = (write_pointer[0] == 3'd4) && (write_pointer[1] == 3'd4);
  assign group_blocked = (window_open && window_group == serve_group) ||
                         (announce_vectored && announce_group == serve_group);

  // Capture reads

  assign capture_read = (state == LOAD) && (load_count != 2'd3) && !stop && capture_available;
  assign capture_address = {serve_group, load_count};

  // Row reads, one per cycle, and write-backs

  logic [1:0] read_wish;
  logic [1:0] write_wish;
  logic       read_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_wish[bank] = (state == ROWS) && data_full[bank] && !group_blocked &&
                         bank_available[bank];
      read_wish[bank] = (state == ROWS) && !stop && !register_pending &&
                        (read_pointer[bank] != 3'd4) &&
                        (read_pointer[bank] - write_pointer[bank] < 3'd2) &&
                        bank_available[bank] && !write_wish[bank];
    end
    read_bank = 1'b0;
    if (read_wish[1] && (!read_wish[0] || read_pointer[1] < read_pointer[0])) begin
      read_bank = 1'b1;
    end
    bank_read = '0;
    bank_write = write_wish;
    if (|read_wish) begin
      bank_read[read_bank] = 1'b1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      bank_address[bank] = {serve_group, write_wish[bank] ? write_pointer[bank][1:0] : read_pointer[bank][1:0]};
    end
  end

  // Product pipe: row read issued, operands fetched, products, row update

  logic       issue_valid;
  logic       issue_bank;
  logic [2:0] issue_victim;
  logic       fetch_valid;
  logic       fetch_bank;
  logic [2:0] fetch_victim;
  logic       product_valid;
  logic       product_bank;
  logic [1:0] product_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_bank <= 1'b0;
      issue_victim <= '0;
      fetch_valid <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_victim <= '0;
      product_valid <= 1'b0;
      product_bank <= 1'b0;
      product_row <= '0;
    end else begin
      issue_valid <= |bank_read && !flush;
      issue_bank <= bank_read[1];
      issue_victim <= bank_read[1] ? {read_pointer[1][1:0], 1'b1} : {read_pointer[0][1:0], 1'b0};
      fetch_valid <= issue_valid && !flush;
      fetch_bank <= issue_bank;
      fetch_victim <= issue_victim;
      product_valid <= fetch_valid && !flush;
      product_bank <= fetch_bank;
      product_row <= fetch_victim[2:1];
    end
  end

  // Sample register, filled from the capture memory three rows at a time

  logic [191:0] sample;
  logic         sample_clk;

  xtc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (load_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= {capture_row, sample[191:64]};
  end

  // Products e times conj(x) with the rounding constant of the step

  logic [127:0]       error_row;
  logic signed [7:0]  error_i;
  logic signed [7:0]  error_q;
  logic signed [20:0] round_constant;
  logic signed [20:0] product_i [7];
  logic signed [20:0] product_q [7];
  logic signed [20:0] next_product_i [7];
  logic signed [20:0] next_product_q [7];
  logic               product_clk;

  assign error_row = entry_data[serve_index];
  assign error_i = error_row[16*fetch_victim + 8 +: 8];
  assign error_q = error_row[16*fetch_victim +: 8];
  assign round_constant = (mu == 4'd0) ? 21'sd0 : 21'sd1 <<< (mu - 4'd1);

  for (genvar slot = 0; slot < 7; slot++) begin : g_product
    logic [23:0]        disturber_sample;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    assign disturber_sample = (3'(slot) < fetch_victim) ? sample[24*slot +: 24] : sample[24*(slot+1) +: 24];
    assign sample_i = disturber_sample[23:12];
    assign sample_q = disturber_sample[11:0];
    assign next_product_i[slot] = 21'(error_i) * 21'(sample_i) + 21'(error_q) * 21'(sample_q) + round_constant;
    assign next_product_q[slot] = 21'(error_q) * 21'(sample_i) - 21'(error_i) * 21'(sample_q) + round_constant;
  end

  xtc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= next_product_i;
    product_q <= next_product_q;
  end

  // Row update c' = sat9(c - r)

  function automatic logic [8:0] step(input logic [8:0] coef, input logic signed [20:0] product, input logic [3:0] shift);
    logic signed [20:0] rounded;
    logic signed [9:0]  clamped;
    logic signed [10:0] difference;
    rounded = product >>> shift;
    if (rounded > 21'sd511) begin
      clamped = 10'sd511;
    end else if (rounded < -21'sd512) begin
      clamped = -10'sd512;
    end else begin
      clamped = rounded[9:0];
    end
    difference = 11'(signed'(coef)) - 11'(clamped);
    if (difference > 11'sd255) begin
      return 9'h0FF;
    end
    if (difference < -11'sd256) begin
      return 9'h100;
    end
    return difference[8:0];
  endfunction

  logic [127:0] current_row;

  assign current_row = product_bank ? bank1_row : bank0_row;

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      update_row[18*slot + 9 +: 9] = step(current_row[18*slot + 9 +: 9], product_i[slot], mu);
      update_row[18*slot +: 9] = step(current_row[18*slot +: 9], product_q[slot], mu);
    end
  end


  // Engine state

  logic [1:0] arrival;
  logic [1:0] drop;

  assign arrival = {product_valid && product_bank, product_valid && !product_bank};
  assign drop = arrival & data_full;
  assign update_load = arrival & ~data_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      serve_index <= '0;
      load_count <= '0;
      shift_count <= '0;
      load_pipe <= '0;
      data_full <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        read_pointer[bank] <= '0;
        write_pointer[bank] <= '0;
      end
    end else if (flush) begin
      state <= IDLE;
      load_count <= '0;
      shift_count <= '0;
      load_pipe <= '0;
      data_full <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        read_pointer[bank] <= '0;
        write_pointer[bank] <= '0;
      end
    end else begin
      load_pipe <= {load_pipe[1:0], capture_read};

      case (state)
        IDLE: begin
          if (offer_valid && !stop) begin
            state <= LOAD;
            serve_index <= offer_index;
            load_count <= '0;
            shift_count <= '0;
          end
        end
        LOAD: begin
          if (capture_read) begin
            load_count <= load_count + 2'd1;
          end
          if (load_pipe[2]) begin
            shift_count <= shift_count + 2'd1;
            if (shift_count == 2'd2) begin
              state <= ROWS;
              for (int bank = 0; bank < 2; bank++) begin
                read_pointer[bank] <= '0;
                write_pointer[bank] <= '0;
              end
            end
          end
        end
        ROWS: begin
          if (rows_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      for (int bank = 0; bank < 2; bank++) begin
        if (bank_read[bank]) begin
          read_pointer[bank] <= read_pointer[bank] + 3'd1;
        end
        if (drop[bank]) begin
          read_pointer[bank] <= {1'b0, product_row};
        end
        if (bank_write[bank]) begin
          write_pointer[bank] <= write_pointer[bank] + 3'd1;
          data_full[bank] <= 1'b0;
        end
        if (arrival[bank] && !drop[bank]) begin
          data_full[bank] <= 1'b1;
        end
      end
    end
  end

  assign release_entry = (state == ROWS) && rows_done;
  assign release_index = serve_index;

endmodule
