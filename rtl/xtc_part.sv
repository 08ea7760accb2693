// Hillside-XTC partition
//
// The partition corrects one victim row per cycle (per ROW_CYCLES cycles below
// 7 lanes) from coefficients in two banks, victims 0 to 7 in order. The start
// register announces each tone a cycle ahead, so the bank arbiter always
// serves the data path first and hands the slots it leaves to the clear
// engine, the register bus and the LMS update engine, in that order. Group
// windows, the fresh bits and the clear sequence keep the coefficients of one
// group instance constant while its tones read them. A write or update that
// has waited 2,048 cycles behind one group's windows holds that group's
// windows off until it is served.
module xtc_part
  import xtc_pkg::*;
(
  input  logic                clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,
  input  logic                tone_start,
  input  logic [6:0]          tone_group,
  input  logic [1:0]          tone_position,
  input  logic [TAG_BITS-1:0] tone_tag,
  input  logic                tone_vector,
  input  logic                tone_capture,
  input  logic                tone_superseded,
  input  logic [191:0]        tone_data,
  output logic                res_valid,
  output logic [2:0]          res_victim,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [23:0]         res_data,
  input  logic                err_valid,
  input  logic [6:0]          err_group,
  input  logic [127:0]        err_data,
  input  logic                sync_start,
  input  logic [3:0]          mu,
  input  logic                clear_start,
  output logic                clear_busy,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:2]         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]          reg_wstrb,
  output logic                reg_ack,
  output logic                reg_error,
  output logic [31:0]         reg_rdata
);

  localparam int LAST_CHUNK = ROW_CYCLES - 1;
  localparam logic [1:0] LAST_POSITION = VECTOR_POSITIONS[3] ? 2'd3 :
                                         VECTOR_POSITIONS[2] ? 2'd2 :
                                         VECTOR_POSITIONS[1] ? 2'd1 : 2'd0;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Start register

  logic                start_valid;
  logic [6:0]          start_group;
  logic [1:0]          start_position;
  logic [TAG_BITS-1:0] start_tag;
  logic                start_vector;
  logic                start_capture;
  logic                start_superseded;
  logic                start_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= tone_start;
    end
  end

  // Every gate in front of registers with a reset also opens during the
  // reset, so they take their reset values at the clock edges as before,
  // even in a simulation whose reset starts low and never falls.
  xtc_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (!rst_n || tone_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_group <= '0;
      start_position <= '0;
      start_tag <= '0;
      start_vector <= 1'b0;
      start_capture <= 1'b0;
      start_superseded <= 1'b0;
    end else begin
      if (tone_start) begin
        start_group <= tone_group;
        start_position <= tone_position;
        start_tag <= tone_tag;
        start_vector <= tone_vector;
        start_capture <= tone_capture;
        start_superseded <= tone_superseded;
      end
    end
  end

  // Static and single-bit inputs

  logic [3:0] step_shift;
  logic       clear_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_shift <= '0;
      clear_request <= 1'b0;
    end else begin
      step_shift <= mu;
      clear_request <= clear_start;
    end
  end

  // Request register

  logic         request_valid;
  logic         request_write;
  logic [15:2]  request_address;
  logic [17:0]  request_word;
  logic [3:0]   request_strobe;
  logic         request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req;
    end
  end

  xtc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_word <= {reg_wdata[24:16], reg_wdata[8:0]};
    request_strobe <= reg_wstrb;
  end

  // Row sequencer

  logic       announce_vectored;
  logic       sequence_active;
  logic [2:0] sequence_victim;
  logic [1:0] sequence_chunk;
  logic       sequence_vectored;
  logic       row_issue;
  logic [2:0] row_victim;
  logic       row_vectored;
  logic [1:0] row_read;
  logic [1:0] row_claim;
  logic       rows_pending;

  assign announce_vectored = start_valid && start_vector && !clear_busy;
  assign row_issue = start_valid ||
                     (sequence_active && int'(sequence_chunk) == LAST_CHUNK && sequence_victim != 3'd7);
  assign row_victim = start_valid ? 3'd0 : sequence_victim + 3'd1;
  assign row_vectored = start_valid ? announce_vectored : sequence_vectored;
  assign rows_pending = announce_vectored || (sequence_active && sequence_vectored);

  // A bank stays claimed for the whole row so its read data holds at the pins.
  // Only the first cycle of a row reads, and a plain write leaves the macro's
  // output as it is, so an update write may take the later cycles of a row.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      row_read[bank] = row_issue && row_vectored && row_victim[0] == 1'(bank);
      row_claim[bank] = row_read[bank] ||
                        (sequence_active && sequence_vectored && int'(sequence_chunk) != LAST_CHUNK &&
                         sequence_victim[0] == 1'(bank));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_victim <= '0;
      sequence_vectored <= 1'b0;
    end else begin
      if (start_valid) begin
        sequence_active <= 1'b1;
        sequence_victim <= '0;
        sequence_vectored <= announce_vectored;
      end else if (sequence_active && int'(sequence_chunk) == LAST_CHUNK) begin
        sequence_victim <= sequence_victim + 3'd1;
        if (sequence_victim == 3'd7) begin
          sequence_active <= 1'b0;
        end
      end
    end
  end

  // At 7 lanes a row is one cycle, and the chunk needs no register
  if (ROW_CYCLES > 1) begin : g_chunk
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_chunk <= '0;
      end else if (start_valid || (sequence_active && int'(sequence_chunk) == LAST_CHUNK)) begin
        sequence_chunk <= '0;
      end else if (sequence_active) begin
        sequence_chunk <= sequence_chunk + 2'd1;
      end
    end
  end else begin : g_single_chunk
    assign sequence_chunk = '0;
  end

  // Tone register loads three cycles after the start register
  logic [1:0] tone_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_delay <= '0;
    end else begin
      tone_delay <= {tone_delay[0], start_valid};
    end
  end

  // Window

  logic        window_open;
  logic [6:0]  window_group;
  logic [1:0]  window_position;
  logic [10:0] window_timer;
  logic        window_continues;
  logic        window_last_row;
  logic        window_expired;
  logic        window_waiting;
  logic        hold_begin;
  logic        start_held;
  logic        announce_window;
  logic        clear_draining;
  logic        clear_ready;
  logic        window_clk;

  // A held group's tones are still vectored, but open no window
  assign announce_window = announce_vectored && !start_held;
  assign window_expired = (window_timer == 11'd2047);
  assign hold_begin = window_expired && window_waiting;
  assign window_continues = announce_window && window_open && start_group == window_group &&
                            start_position > window_position && !hold_begin;
  assign window_last_row = row_issue && row_vectored && row_victim == 3'd7 && !start_valid &&
                           window_position == LAST_POSITION;

  // A closed window with no start and nothing waiting changes nothing
  xtc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (!rst_n || start_valid || window_open || window_waiting || window_timer != 11'd0),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_group <= '0;
      window_position <= '0;
      window_timer <= '0;
    end else begin
      if (start_valid && !window_continues) begin
        window_open <= announce_window && !(hold_begin && start_group == window_group);
        window_group <= start_group;
        window_position <= start_position;
      end else if (start_valid) begin
        window_position <= start_position;
      end else if (window_last_row || window_expired || (clear_draining && clear_ready)) begin
        window_open <= 1'b0;
      end

      // The timer is the window's age. While a write or queue entry of the
      // group waits, it also runs between the group's windows and on into
      // the next one, so the time-out bounds that wait as well.
      if (start_valid && !window_continues && !(start_group == window_group && window_waiting)) begin
        window_timer <= '0;
      end else if (window_open || window_waiting) begin
        window_timer <= window_timer + 11'd1;
      end else begin
        window_timer <= '0;
      end
    end
  end

  // Every input is an argument, so simulation sees each change
  function automatic logic window_blocks(input logic [6:0] group, input logic open, input logic [6:0] open_group,
                                         input logic announce, input logic [6:0] announce_group);
    return (open && open_group == group) || (announce && announce_group == group);
  endfunction

  // Error queue

  logic         capture_begin;
  logic         capture_end;
  logic         flush;
  logic         offer_valid;
  logic [1:0]   offer_index;
  logic         release_entry;
  logic [1:0]   release_index;
  logic [2:0]   entry_valid;
  logic [6:0]   entry_group [3];
  logic [127:0] entry_data [3];
  logic [5:0]   entry_written [3];
  logic         set_aside;
  logic [5:0]   rows_written;
  logic [1:0]   occupancy;
  logic         push;
  logic [6:0]   push_group;
  logic         stale_event;
  logic         overflow_event;

  xtc_part_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .err_valid         (err_valid),
    .err_group         (err_group),
    .err_data          (err_data),
    .sync_start        (sync_start),
    .capture_begin     (capture_begin),
    .capture_end       (capture_end),
    .capture_group     (start_group),
    .start_superseded  (start_superseded),
    .clear_busy        (clear_busy),
    .flush             (flush),
    .window_open       (window_open),
    .window_group      (window_group),
    .announce_vectored (announce_window),
    .announce_group    (start_group),
    .release_entry     (release_entry),
    .release_index     (release_index),
    .set_aside         (set_aside),
    .rows_written      (rows_written),
    .offer_valid       (offer_valid),
    .offer_index       (offer_index),
    .entry_valid       (entry_valid),
    .entry_group       (entry_group),
    .entry_data        (entry_data),
    .entry_written     (entry_written),
    .occupancy         (occupancy),
    .push              (push),
    .push_group        (push_group),
    .stale_event       (stale_event),
    .overflow_event    (overflow_event)
  );

  // Capture decision

  logic       capture_queued;
  logic       capture_skip_event;
  logic       capture_replace_event;
  logic       capture_flag_read;
  logic       capture_flag_write;
  logic [2:0] capture_step;

  always_comb begin
    capture_queued = push && push_group == start_group;
    for (int entry = 0; entry < 3; entry++) begin
      if (entry_valid[entry] && entry_group[entry] == start_group) begin
        capture_queued = 1'b1;
      end
    end
  end

  assign capture_begin = start_valid && start_capture && !capture_queued && !clear_busy;
  assign capture_skip_event = start_valid && start_capture && (capture_queued || clear_busy);
  assign capture_end = (capture_step == 3'd4);

  // Replace flag in row 4g+3 of the capture memory. It is read in the start
  // cycle of every tone that may be captured, before the capture is decided,
  // and set after the three sample rows. The clear engine and the update
  // engine write it back to 0.
  assign capture_flag_read = start_valid && start_capture && !clear_busy;
  assign capture_flag_write = (capture_step == 3'd5) && !clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_step <= '0;
    end else if (capture_begin) begin
      capture_step <= 3'd1;
    end else if (capture_step == 3'd5) begin
      capture_step <= '0;
    end else if (capture_step != 3'd0) begin
      capture_step <= capture_step + 3'd1;
    end
  end

  // Clear engine

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_WRITE
  } clear_state_t;

  clear_state_t clear_state;
  logic [8:0]   clear_row;
  logic         clear_writing;
  logic         clear_flag_write;
  logic         lms_rows_open;
  logic         clear_clk;

  assign clear_draining = (clear_state == CLEAR_DRAIN);
  assign clear_ready = !rows_pending && !lms_rows_open;
  assign flush = clear_draining && clear_ready;
  assign clear_writing = (clear_state == CLEAR_WRITE);

  // The clear engine cannot wait for the capture memory. Its first flag write
  // comes five cycles after the clear request at the earliest, when a capture
  // begun before the request has written its samples and skips its flag.
  assign clear_flag_write = clear_writing && clear_row[1:0] == 2'd3;

  // Idle, the engine waits only for a request
  xtc_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (!rst_n || clear_request || clear_state != CLEAR_IDLE),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= CLEAR_DRAIN;
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_request) begin
            clear_state <= CLEAR_DRAIN;
            clear_busy <= 1'b1;
          end
        end
        CLEAR_DRAIN: begin
          if (clear_ready) begin
            clear_state <= CLEAR_WRITE;
            clear_row <= '0;
          end
        end
        CLEAR_WRITE: begin
          clear_row <= clear_row + 9'd1;
          if (clear_row == 9'd511) begin
            clear_state <= CLEAR_IDLE;
            clear_busy <= 1'b0;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // Register decode

  logic       target_coef;
  logic       target_capture;
  logic       target_register;
  logic [2:0] register_index;
  logic       request_error;
  logic       request_immediate;
  logic [6:0] request_group;
  logic       request_bank;
  logic [8:0] request_row;
  logic [2:0] request_slot;

  assign target_coef = !request_address[15] && request_address[4:2] != 3'd7;
  assign target_capture = request_address[15:12] == 4'b1000 && !request_write;
  assign register_index = request_address[4:2];
  assign target_register = request_address[15:5] == 11'b1100_0000_000 && register_index <= 3'd4 &&
                           !(request_write && register_index == 3'd0);
  assign request_error = !(target_coef || target_capture || target_register);
  assign request_immediate = request_error || target_register;
  assign request_group = request_address[14:8];
  assign request_bank = request_address[5];
  assign request_row = {request_group, request_address[7:6]};
  assign request_slot = request_address[4:2];

  // Counters

  logic [15:0] count_stale;
  logic [15:0] count_overflow;
  logic [15:0] count_skip;
  logic [15:0] count_replace;
  logic [3:0]  count_clear;
  logic        count_clk;

  always_comb begin
    for (int counter = 0; counter < 4; counter++) begin
      count_clear[counter] = request_valid && request_write && target_register &&
                             register_index == 3'(counter + 1);
    end
  end

  function automatic logic [15:0] count(input logic [15:0] value, input logic clear, input logic event_seen);
    if (clear) begin
      return {15'd0, event_seen};
    end
    if (event_seen && value != 16'hFFFF) begin
      return value + 16'd1;
    end
    return value;
  endfunction

  xtc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || (|count_clear) || stale_event || overflow_event || capture_skip_event ||
                  capture_replace_event),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_stale <= '0;
      count_overflow <= '0;
      count_skip <= '0;
      count_replace <= '0;
    end else begin
      count_stale <= count(count_stale, count_clear[0], stale_event);
      count_overflow <= count(count_overflow, count_clear[1], overflow_event);
      count_skip <= count(count_skip, count_clear[2], capture_skip_event);
      count_replace <= count(count_replace, count_clear[3], capture_replace_event);
    end
  end

  // Error beats dropped (PSTATUS bit 5): set by every beat counted in
  // ERR_STALE or ERR_OVERFLOW, cleared by a write that clears either of them,
  // with an event in the clearing cycle kept, as the counters keep theirs.
  // A read has no side effect, and CLEAR leaves the bit as it leaves the
  // counters.
  logic drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= stale_event || overflow_event || (drop_seen && !count_clear[0] && !count_clear[1]);
    end
  end

  // Register access

  logic        request_pending;
  logic        coef_issue;
  logic        capture_register_read;
  logic [2:0]  read_delay;
  logic        read_from_capture;
  logic [31:0] register_value;
  logic        lms_busy;
  logic [1:0]  lms_bank_read;
  logic [1:0]  lms_bank_write;
  logic [8:0]  lms_bank_address [2];
  logic [1:0]  lms_available;
  logic [1:0]  lms_writable;
  logic        lms_capture_read;
  logic        lms_capture_clear;
  logic [8:0]  lms_capture_address;
  logic        capture_write;
  logic        capture_claim;
  logic [127:0] bank0_row;
  logic [127:0] bank1_row;
  logic [63:0]  capture_row;
  logic         access_clk;

  assign coef_issue = request_pending && target_coef && !clear_busy && !lms_rows_open &&
                      !row_claim[request_bank] &&
                      !(request_write && window_blocks(request_group, window_open, window_group,
                                                       announce_window, start_group));
  assign capture_register_read = request_pending && target_capture && !capture_claim && !lms_capture_read &&
                                 !lms_capture_clear;

  always_comb begin
    case (register_index)
      3'd0: register_value = {26'd0, drop_seen, window_open, lms_busy, occupancy, clear_busy};
      3'd1: register_value = {16'd0, count_stale};
      3'd2: register_value = {16'd0, count_overflow};
      3'd3: register_value = {16'd0, count_skip};
      default: register_value = {16'd0, count_replace};
    endcase
  end

  function automatic logic [31:0] coef_word(input logic [127:0] row, input logic [2:0] slot);
    logic [17:0] field;
    field = '0;
    for (int s = 0; s < 7; s++) begin
      if (slot == 3'(s)) begin
        field = row[18*s +: 18];
      end
    end
    return {{7{field[17]}}, field[17:9], {7{field[8]}}, field[8:0]};
  endfunction

  // Between requests every register below holds, the acknowledge included
  xtc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (!rst_n || request_valid || coef_issue || capture_register_read || (|read_delay) || reg_ack ||
                  reg_error),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      read_delay <= '0;
      read_from_capture <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      read_delay <= {read_delay[1:0], (coef_issue && !request_write) || capture_register_read};
      if (request_valid) begin
        if (request_immediate) begin
          reg_ack <= 1'b1;
          reg_error <= request_error;
          reg_rdata <= (request_error || request_write) ? 32'd0 : register_value;
        end else begin
          request_pending <= 1'b1;
        end
      end
      if (coef_issue || capture_register_read) begin
        request_pending <= 1'b0;
        read_from_capture <= target_capture;
        if (request_write) begin
          reg_ack <= 1'b1;
          reg_rdata <= '0;
        end
      end
      if (read_delay[2]) begin
        reg_ack <= 1'b1;
        if (read_from_capture) begin
          reg_rdata <= request_address[2] ? capture_row[63:32] : capture_row[31:0];
        end else begin
          reg_rdata <= coef_word(request_bank ? bank1_row : bank0_row, request_slot);
        end
      end
    end
  end

  // Held accesses

  // A write or queue entry of the group that is still waiting when the
  // timer expires is held until it has been served. Each access keeps its
  // own flag, so groups held earlier stay held while the timer runs for the
  // next group.
  logic       write_waiting;
  logic       write_held;
  logic [2:0] entry_held;

  assign write_waiting = request_pending && target_coef && request_write;

  always_comb begin
    window_waiting = write_waiting && !write_held && request_group == window_group;
    start_held = write_held && request_group == start_group;
    for (int entry = 0; entry < 3; entry++) begin
      if (entry_valid[entry] && !entry_held[entry] && entry_group[entry] == window_group) begin
        window_waiting = 1'b1;
      end
      if (entry_held[entry] && entry_group[entry] == start_group) begin
        start_held = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      entry_held <= '0;
    end else begin
      write_held <= write_waiting && !coef_issue &&
                    (write_held || (hold_begin && request_group == window_group));
      for (int entry = 0; entry < 3; entry++) begin
        entry_held[entry] <= entry_valid[entry] && !flush && !(release_entry && release_index == 2'(entry)) &&
                             (entry_held[entry] || (hold_begin && entry_group[entry] == window_group));
      end
    end
  end

  // Capture memory: captures and the clear engine, then the update engine,
  // then register reads

  logic       capture_enable;
  logic       capture_write_q;
  logic       capture_read_valid;
  logic       capture_address_clk;
  logic       capture_row_clk;
  logic [8:0] capture_address;
  logic       capture_flag;
  logic [63:0] capture_data;
  logic [63:0] capture_read_data;
  logic [191:0] tone_register;

  assign capture_write = (capture_step >= 3'd2) && (capture_step <= 3'd4);
  assign capture_claim = capture_flag_read || capture_write || capture_flag_write || clear_flag_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      capture_write_q <= 1'b0;
      capture_read_valid <= 1'b0;
    end else begin
      capture_enable <= capture_claim || lms_capture_read || lms_capture_clear || capture_register_read;
      capture_write_q <= capture_write || capture_flag_write || clear_flag_write || lms_capture_clear;
      capture_read_valid <= capture_enable && !capture_write_q;
    end
  end

  xtc_clock_gate u_capture_address_gate (
    .clk         (clk),
    .enable      (!rst_n || capture_claim || lms_capture_read || lms_capture_clear || capture_register_read),
    .test_enable (scan_en),
    .gated_clk   (capture_address_clk)
  );

  // The address has a reset, so the macro never samples an unknown address
  always_ff @(posedge capture_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_address <= '0;
      capture_flag <= 1'b0;
    end else begin
      capture_flag <= capture_flag_write;
      if (capture_flag_read || capture_flag_write) begin
        capture_address <= {start_group, 2'd3};
      end else if (capture_write) begin
        capture_address <= {start_group, 2'(capture_step - 3'd2)};
      end else if (clear_flag_write) begin
        capture_address <= clear_row;
      end else if (lms_capture_read || lms_capture_clear) begin
        capture_address <= lms_capture_address;
      end else if (capture_register_read) begin
        capture_address <= request_address[11:3];
      end
    end
  end

  always_comb begin
    case (capture_address[1:0])
      2'd0: capture_data = tone_register[63:0];
      2'd1: capture_data = tone_register[127:64];
      2'd2: capture_data = tone_register[191:128];
      default: capture_data = {63'd0, capture_flag};
    endcase
  end

  xtc_sram u_capture (
    .clk        (clk),
    .enable     (capture_enable),
    .write      (capture_write_q),
    .address    (capture_address),
    .write_data (capture_data),
    .write_mask ({64{1'b1}}),
    .read_data  (capture_read_data)
  );

  // As at the banks, the macro's output changes only after a read, so the
  // row register loads only in the cycle after one
  xtc_clock_gate u_capture_row_gate (
    .clk         (clk),
    .enable      (capture_read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_row_clk)
  );

  always_ff @(posedge capture_row_clk) begin
    capture_row <= capture_read_data;
  end

  // The flag read in the start cycle reaches the row register three cycles
  // on. The macro's output comes too late in the cycle to count from it.
  assign capture_replace_event = (capture_step == 3'd3) && capture_row[0];

  // Bank arbiter: data path, clear engine, register bus, update engine

  logic [1:0] access_enable;
  logic [1:0] access_write;
  logic [8:0] access_address [2];
  logic [1:0] access_full_mask;
  logic [1:0] word_load;
  logic       update_load;
  logic [125:0] update_row;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      lms_available[bank] = !row_claim[bank] && !clear_writing && !(coef_issue && request_bank == 1'(bank));
      lms_writable[bank] = !row_read[bank] && !clear_writing && !(coef_issue && request_bank == 1'(bank));
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic register_here;
      register_here = coef_issue && request_bank == 1'(bank);
      access_enable[bank] = 1'b0;
      access_write[bank] = 1'b0;
      access_full_mask[bank] = 1'b0;
      access_address[bank] = {start_group, row_victim[2:1]};
      word_load[bank] = 1'b0;
      if (row_read[bank]) begin
        access_enable[bank] = 1'b1;
      end else if (row_claim[bank] && !lms_bank_write[bank]) begin
        access_enable[bank] = 1'b0;
      end else if (clear_writing) begin
        access_enable[bank] = 1'b1;
        access_write[bank] = 1'b1;
        access_full_mask[bank] = 1'b1;
        access_address[bank] = clear_row;
      end else if (register_here) begin
        access_enable[bank] = 1'b1;
        access_write[bank] = request_write;
        access_address[bank] = request_row;
        word_load[bank] = request_write;
      end else if (lms_bank_read[bank] || lms_bank_write[bank]) begin
        access_enable[bank] = 1'b1;
        access_write[bank] = lms_bank_write[bank];
        access_full_mask[bank] = 1'b1;
        access_address[bank] = lms_bank_address[bank];
      end
    end
  end

  xtc_part_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .access_enable    (access_enable),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_full_mask (access_full_mask),
    .access_slot      (request_slot),
    .access_strobe    (request_strobe),
    .clear_load       (flush),
    .word_load        (|word_load),
    .word             (request_word),
    .update_load      (update_load),
    .update_row       (update_row),
    .bank0_row        (bank0_row),
    .bank1_row        (bank1_row)
  );

  // Update engine

  xtc_part_lms u_lms (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mu                (step_shift),
    .offer_valid       (offer_valid),
    .offer_index       (offer_index),
    .entry_group       (entry_group),
    .entry_data        (entry_data),
    .entry_written     (entry_written),
    .release_entry     (release_entry),
    .release_index     (release_index),
    .set_aside         (set_aside),
    .rows_written      (rows_written),
    .stop              (clear_busy),
    .flush             (flush),
    .register_pending  (request_pending && target_coef),
    .window_open       (window_open),
    .window_group      (window_group),
    .announce_vectored (announce_window),
    .announce_group    (start_group),
    .capture_available (!capture_claim),
    .capture_read      (lms_capture_read),
    .capture_clear     (lms_capture_clear),
    .capture_address   (lms_capture_address),
    .capture_row       (capture_row),
    .bank_available    (lms_available),
    .bank_writable     (lms_writable),
    .bank_read         (lms_bank_read),
    .bank_write        (lms_bank_write),
    .bank_address      (lms_bank_address),
    .bank0_row         (bank0_row),
    .bank1_row         (bank1_row),
    .update_load       (update_load),
    .update_row        (update_row),
    .busy              (lms_busy),
    .rows_open         (lms_rows_open)
  );

  // Data path

  xtc_part_datapath u_datapath (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tone_load     (tone_delay[1]),
    .tone_data     (tone_data),
    .tone_register (tone_register),
    .row_valid     (sequence_active),
    .row_victim    (sequence_victim),
    .row_chunk     (sequence_chunk),
    .row_vectored  (sequence_vectored),
    .row_tag       (start_tag),
    .bank0_row     (bank0_row),
    .bank1_row     (bank1_row),
    .res_valid     (res_valid),
    .res_victim    (res_victim),
    .res_tag       (res_tag),
    .res_data      (res_data)
  );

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

  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    window_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(access_enable[bank] && access_write[bank] &&
        window_blocks(access_address[bank][8:2], window_open, window_group, announce_window, start_group)));
    claimed_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(row_read[bank] && (clear_writing || (coef_issue && request_bank == 1'(bank)))));
    held_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(row_claim[bank] && !row_read[bank] && access_enable[bank] && !access_write[bank]));
  end

  held_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(window_open && ((write_held && request_group == window_group) ||
                      (entry_held[0] && entry_group[0] == window_group) ||
                      (entry_held[1] && entry_group[1] == window_group) ||
                      (entry_held[2] && entry_group[2] == window_group))));

  start_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !start_valid || !sequence_active || (sequence_victim == 3'd7 && int'(sequence_chunk) == LAST_CHUNK));

endmodule
