// LMS update engine
//
// The engine takes the entry that the queue offers, reads the group's three
// captured rows into the sample register, clears the group's replace flag in
// its fourth capture row, then read-modify-writes the group's eight
// coefficient rows in the bank slots that nobody above it needs. Four slot
// units form a row's products in two passes (slots 0 to 3, then 4 to 6) while
// its read is in flight, so rows are read at most every other cycle. Both
// banks share one write-data register, and a row whose data finds it taken,
// or that is not the next of its bank to be written, is dropped and read
// again. When the group's window opens or is announced mid-update, the
// engine sets the group aside: it drops the rows in flight, leaves the rows
// written so far with the queue entry and goes on with other entries. The
// entry resumes at its first unwritten row, samples reloaded, once the window
// has closed.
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
  input  logic [5:0]   entry_written [3],
  output logic         release_entry,
  output logic [1:0]   release_index,
  output logic         set_aside,
  output logic [5:0]   rows_written,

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
  output logic         capture_clear,
  output logic [8:0]   capture_address,
  input  logic [63:0]  capture_row,

  // coefficient banks
  input  logic [1:0]   bank_available,
  input  logic [1:0]   bank_writable,
  output logic [1:0]   bank_read,
  output logic [1:0]   bank_write,
  output logic [8:0]   bank_address [2],
  input  logic [127:0] bank0_row,
  input  logic [127:0] bank1_row,
  output logic         update_load,
  output logic [125:0] update_row,

  output logic         busy,
  output logic         rows_open
);

  localparam int UNITS = 4;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ROWS
  } state_t;

  state_t       state;
  logic [1:0]   serve_index;
  logic [6:0]   serve_group;
  logic [127:0] error_row;
  logic [1:0]   load_count;
  logic [2:0]   load_pipe;
  logic         flag_cleared;
  logic [2:0]   read_pointer [2];
  logic [2:0]   write_pointer [2];
  logic         data_full;
  logic         data_bank;
  logic         group_blocked;
  logic         rows_done;
  logic [5:0]   resume_rows;
  logic [3:0]   update_shift;

  // The queue has three entries, so index 3 never occurs
  always_comb begin
    case (serve_index)
      2'd1: begin
        serve_group = entry_group[1];
        error_row = entry_data[1];
      end
      2'd2: begin
        serve_group = entry_group[2];
        error_row = entry_data[2];
      end
      default: begin
        serve_group = entry_group[0];
        error_row = entry_data[0];
      end
    endcase
  end

  assign busy = (state != IDLE);
  assign rows_done = (write_pointer[0] == 3'd4) && (write_pointer[1] == 3'd4);
  assign group_blocked = (window_open && window_group == serve_group) ||
                         (announce_vectored && announce_group == serve_group);

  // Set aside

  assign set_aside = group_blocked && (state == LOAD || (state == ROWS && !rows_done));
  assign rows_written = {write_pointer[1], write_pointer[0]};

  always_comb begin
    case (offer_index)
      2'd1: resume_rows = entry_written[1];
      2'd2: resume_rows = entry_written[2];
      default: resume_rows = entry_written[0];
    endcase
  end

  // Capture reads

  assign capture_read = (state == LOAD) && (load_count != 2'd3) && !stop && capture_available;
  assign capture_clear = (state == LOAD) && (load_count == 2'd3) && !flag_cleared && !stop && capture_available;
  assign capture_address = {serve_group, load_count};

  // Row reads, at most every other cycle, and write-backs

  logic [1:0] read_wish;
  logic [1:0] write_wish;
  logic       read_bank;
  logic       issue_valid;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_wish[bank] = (state == ROWS) && data_full && data_bank == 1'(bank) && !group_blocked &&
                         bank_writable[bank];
      read_wish[bank] = (state == ROWS) && !stop && !register_pending && !issue_valid && !group_blocked &&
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

  // Row pipe: first pass, second pass, row update. The victim, bank and error
  // of a read hold through both passes, since the next read comes two cycles
  // later.

  logic              issue_bank;
  logic [2:0]        issue_victim;
  logic [2:0]        read_victim;
  logic signed [7:0] error_i;
  logic signed [7:0] error_q;
  logic              second_pass;
  logic              product_valid;
  logic              product_bank;
  logic [1:0]        product_row;
  logic [UNITS-1:0]  unit_lower;
  logic              issue_clk;

  assign read_victim = bank_read[1] ? {read_pointer[1][1:0], 1'b1} : {read_pointer[0][1:0], 1'b0};

  // The gate opens during the reset, so these registers are reset at clock
  // edges too
  xtc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (!rst_n || (|bank_read)),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bank <= 1'b0;
      issue_victim <= '0;
      error_i <= '0;
      error_q <= '0;
    end else begin
      if (|bank_read) begin
        issue_bank <= bank_read[1];
        issue_victim <= read_victim;
        error_i <= error_row[16*read_victim + 8 +: 8];
        error_q <= error_row[16*read_victim +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      second_pass <= 1'b0;
      product_valid <= 1'b0;
      product_bank <= 1'b0;
      product_row <= '0;
      unit_lower <= '0;
    end else begin
      issue_valid <= |bank_read && !flush;
      // A unit below the victim takes its own slot's port, else the next one
      for (int unit = 0; unit < UNITS; unit++) begin
        if (|bank_read) begin
          unit_lower[unit] <= 3'(unit) < read_victim;
        end else if (issue_valid) begin
          unit_lower[unit] <= 4'(unit + 4) < {1'b0, issue_victim};
        end
      end
      second_pass <= issue_valid && !flush && !set_aside;
      product_valid <= second_pass && !flush && !set_aside;
      product_bank <= issue_bank;
      product_row <= issue_victim[2:1];
    end
  end

  // A dropped row rewinds its bank's read pointer while other reads may still
  // be in flight, so reads in the pipe and a row waiting in the write-data
  // register count as open too.
  assign rows_open = (read_pointer[0] != write_pointer[0]) || (read_pointer[1] != write_pointer[1]) ||
                     issue_valid || second_pass || product_valid || data_full;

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

  logic signed [20:0] round_constant;
  logic signed [20:0] next_product_i [UNITS];
  logic signed [20:0] next_product_q [UNITS];
  logic signed [20:0] product_i [UNITS];
  logic signed [20:0] product_q [UNITS];
  logic               product_clk;

  assign round_constant = (update_shift == 4'd0) ? 21'sd0 : 21'sd1 <<< (update_shift - 4'd1);

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [23:0]        disturber_sample;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    // Slot unit, then unit + 4 in the second pass; slot 7 does not exist
    if (unit < 3) begin : g_second
      always_comb begin
        if (!second_pass) begin
          disturber_sample = unit_lower[unit] ? sample[24*unit +: 24] : sample[24*(unit+1) +: 24];
        end else begin
          disturber_sample = unit_lower[unit] ? sample[24*(unit+4) +: 24] : sample[24*(unit+5) +: 24];
        end
      end
    end else begin : g_first
      assign disturber_sample = unit_lower[unit] ? sample[24*unit +: 24] : sample[24*(unit+1) +: 24];
    end

    assign sample_i = disturber_sample[23:12];
    assign sample_q = disturber_sample[11:0];
    assign next_product_i[unit] = 21'(error_i) * 21'(sample_i) + 21'(error_q) * 21'(sample_q) + round_constant;
    assign next_product_q[unit] = 21'(error_q) * 21'(sample_i) - 21'(error_i) * 21'(sample_q) + round_constant;
  end

  xtc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue_valid || second_pass),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= next_product_i;
    product_q <= next_product_q;
  end

  // Step r, clamped to ten bits; the first pass is kept for the row update

  function automatic logic signed [9:0] clamp(input logic signed [20:0] product, input logic [3:0] shift);
    logic signed [20:0] rounded;
    rounded = product >>> shift;
    if (rounded > 21'sd511) begin
      return 10'sd511;
    end
    if (rounded < -21'sd512) begin
      return -10'sd512;
    end
    return rounded[9:0];
  endfunction

  logic signed [9:0] step_i [UNITS];
  logic signed [9:0] step_q [UNITS];
  logic signed [9:0] first_i [UNITS];
  logic signed [9:0] first_q [UNITS];
  logic              first_clk;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      step_i[unit] = clamp(product_i[unit], update_shift);
      step_q[unit] = clamp(product_q[unit], update_shift);
    end
  end

  xtc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (second_pass),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_i <= step_i;
    first_q <= step_q;
  end

  // Row update c' = sat9(c - r)

  function automatic logic [8:0] subtract(input logic [8:0] coef, input logic signed [9:0] step);
    logic signed [10:0] difference;
    difference = 11'(signed'(coef)) - 11'(step);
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
      if (slot < UNITS) begin
        update_row[18*slot + 9 +: 9] = subtract(current_row[18*slot + 9 +: 9], first_i[slot]);
        update_row[18*slot +: 9] = subtract(current_row[18*slot +: 9], first_q[slot]);
      end else begin
        update_row[18*slot + 9 +: 9] = subtract(current_row[18*slot + 9 +: 9], step_i[slot - UNITS]);
        update_row[18*slot +: 9] = subtract(current_row[18*slot +: 9], step_q[slot - UNITS]);
      end
    end
  end

  // Engine state

  logic [2:0] next_write [2];
  logic [2:0] next_read [2];
  logic       accept;
  logic [1:0] drop;

  // A dropped row is read again from that row, and only if no newer read of
  // it is on its way. Rewinding further back would read a row twice, and the
  // second write-back would leave the read pointer behind the write pointer,
  // where the engine stalls.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      next_write[bank] = write_pointer[bank] + 3'((data_full && data_bank == 1'(bank)) ? 1 : 0);
      next_read[bank] = read_pointer[bank] + 3'(bank_read[bank]);
      if (drop[bank] && {1'b0, product_row} >= next_write[bank] && {1'b0, product_row} < next_read[bank]) begin
        next_read[bank] = {1'b0, product_row};
      end
    end
  end

  assign accept = product_valid && (state == ROWS) && !set_aside && !data_full &&
                  {1'b0, product_row} == write_pointer[product_bank];
  assign drop = {product_valid && !accept && product_bank, product_valid && !accept && !product_bank};
  assign update_load = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      serve_index <= '0;
      update_shift <= '0;
      load_count <= '0;
      load_pipe <= '0;
      flag_cleared <= 1'b0;
      data_full <= 1'b0;
      data_bank <= 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        read_pointer[bank] <= '0;
        write_pointer[bank] <= '0;
      end
    end else if (flush) begin
      state <= IDLE;
      load_count <= '0;
      load_pipe <= '0;
      flag_cleared <= 1'b0;
      data_full <= 1'b0;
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
            // MU may be written at any time, and the rounding constant and the
            // shift of a product are applied a cycle apart, so a start or a
            // resume takes its own copy.
            update_shift <= mu;
            load_count <= '0;
            flag_cleared <= 1'b0;
          end
        end
        LOAD: begin
          if (capture_read) begin
            load_count <= load_count + 2'd1;
          end
          if (capture_clear) begin
            flag_cleared <= 1'b1;
          end
          // The last capture row reaches the sample register before the first pass
          if (load_count == 2'd3 && flag_cleared && !load_pipe[0]) begin
            state <= ROWS;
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
        read_pointer[bank] <= next_read[bank];
        if (bank_write[bank]) begin
          write_pointer[bank] <= write_pointer[bank] + 3'd1;
        end
      end
      if (|bank_write) begin
        data_full <= 1'b0;
      end
      if (accept) begin
        data_full <= 1'b1;
        data_bank <= product_bank;
      end

      // A resumed entry starts at its first unwritten row
      if (state == IDLE) begin
        for (int bank = 0; bank < 2; bank++) begin
          read_pointer[bank] <= resume_rows[3*bank +: 3];
          write_pointer[bank] <= resume_rows[3*bank +: 3];
        end
      end

      // Rows read but not written back are dropped
      if (set_aside) begin
        state <= IDLE;
        data_full <= 1'b0;
        for (int bank = 0; bank < 2; bank++) begin
          read_pointer[bank] <= write_pointer[bank];
        end
      end
    end
  end

  assign release_entry = (state == ROWS) && rows_done;
  assign release_index = serve_index;

endmodule
