`timescale 1ns/1ps

// Self-checking testbench of xtc_top
module xtc_tb;

  import xtc_pkg::*;
  import xtc_model_pkg::*;

  // Register addresses
  localparam bit [19:0] ID = 20'h00000;
  localparam bit [19:0] CTRL = 20'h00004;
  localparam bit [19:0] STATUS = 20'h00008;
  localparam bit [19:0] CLEAR = 20'h0000C;
  localparam bit [19:0] MU = 20'h00010;
  localparam bit [19:0] SYNC_PERIOD = 20'h00014;
  localparam bit [19:0] SYNC_PHASE = 20'h00018;
  localparam bit [19:0] SYMBOL_INDEX = 20'h0001C;
  localparam bit [19:0] DROP_SPACING = 20'h00020;
  localparam bit [19:0] DROP_WAIT = 20'h00024;
  localparam bit [19:0] DROP_EXCESS = 20'h00028;
  localparam bit [19:0] ERR_EXCESS = 20'h0002C;
  localparam bit [15:0] PSTATUS = 16'hC000;
  localparam bit [15:0] ERR_STALE = 16'hC004;
  localparam bit [15:0] ERR_OVERFLOW = 16'hC008;
  localparam bit [15:0] CAPTURE_SKIP = 16'hC00C;
  localparam bit [15:0] CAPTURE_REPLACE = 16'hC010;

  localparam int AXI_TIMEOUT = 2400;
  localparam int LATE_LIMIT = 8;
  localparam int SYMBOL = 4600;

  // Clocks: axi_clk is clk divided by two with rising edges aligned
  real period_ns;
  logic clk;
  logic axi_clk;
  longint cyc;

  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    cyc = 0;
    forever begin
      #(period_ns / 2);
      cyc = cyc + 1;
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2);
      clk = 0;
    end
  end

  // Design under test
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic tone_in_valid;
  logic tone_in_sos;
  logic [191:0] tone_in_data;
  logic tone_out_valid;
  logic tone_out_sos;
  logic [191:0] tone_out_data;
  logic err_in_valid;
  logic [127:0] err_in_data;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [19:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [19:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [20:0] scan_out;

  xtc_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (21'd0),
    .scan_out       (scan_out),
    .tone_in_valid  (tone_in_valid),
    .tone_in_sos    (tone_in_sos),
    .tone_in_data   (tone_in_data),
    .tone_out_valid (tone_out_valid),
    .tone_out_sos   (tone_out_sos),
    .tone_out_data  (tone_out_data),
    .err_in_valid   (err_in_valid),
    .err_in_data    (err_in_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  xtc_model model;

  // Failures and figures
  int failures;
  int failure_limit;
  int min_latency;
  int max_latency;
  int latency_count;
  int max_symbol_cycles;
  bit print_cycles;
  string test_name;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at edge %0d: %s", cyc, text);
    if (failures >= failure_limit) finish_run();
  endfunction

  // Sign-off's latency and symbol-rate goals read these lines. The latency
  // is measured on every output beat, from the edge that sampled its input
  // beat to the edge that samples it. The symbol span runs from the output
  // beat with sos to the 2,048th output beat of that symbol, both counted.
  function automatic void finish_run();
    if (latency_count > 0) $display("FIGURE latency_cycles %0d", max_latency);
    if (print_cycles) begin
      $display("FIGURE symbol_cycles %0d", max_symbol_cycles);
      $display("FIGURE cycles %0d", cyc);
    end
    failures += model.faults;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches in %s", failures, test_name);
    $finish;
  endfunction

  // Random stimulus
  function automatic tone_t random_tone();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic error_t random_error();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Reset state of each domain as the model sees it
  int clk_edges_out;
  int clk_reset_edges;
  int axi_reset_edges;
  bit judge_tone;
  bit judge_axi;

  // Planned tone and error beats, by the edge that samples them
  typedef struct {
    longint at_edge;
    bit     sos;
    tone_t  data;
  } beat_t;

  typedef struct {
    longint at_edge;
    error_t data;
  } error_beat_t;

  beat_t tone_plan[$];
  error_beat_t error_plan[$];

  function automatic void plan_beat(longint target, bit sos, tone_t data);
    beat_t beat;
    if (tone_plan.size() > 0 && tone_plan[$].at_edge >= target) fail("tone plan out of order");
    beat.at_edge = target;
    beat.sos = sos;
    beat.data = data;
    tone_plan.push_back(beat);
  endfunction

  // Returns the edge of the last beat
  function automatic longint plan_symbol(longint first, int beats, int spacing, bit sos);
    for (int n = 0; n < beats; n++) plan_beat(first + n * spacing, sos && n == 0, random_tone());
    return first + (beats - 1) * spacing;
  endfunction

  function automatic longint plan_errors(longint first, int count, int spacing);
    error_beat_t beat;
    for (int n = 0; n < count; n++) begin
      beat.at_edge = first + n * spacing;
      beat.data = random_error();
      error_plan.push_back(beat);
    end
    return first + (count - 1) * spacing;
  endfunction

  // Drive inputs at the falling edge for the next rising edge
  always @(negedge clk) begin
    longint next;
    next = cyc + 1;
    if (tone_plan.size() > 0 && tone_plan[0].at_edge < next) begin
      fail($sformatf("tone beat planned for edge %0d came too late", tone_plan[0].at_edge));
      tone_plan.delete();
    end
    if (error_plan.size() > 0 && error_plan[0].at_edge < next) begin
      fail($sformatf("error beat planned for edge %0d came too late", error_plan[0].at_edge));
      error_plan.delete();
    end
    if (tone_plan.size() > 0 && tone_plan[0].at_edge == next) begin
      tone_in_valid = 1;
      tone_in_sos = tone_plan[0].sos;
      tone_in_data = tone_plan[0].data;
      void'(tone_plan.pop_front());
    end else begin
      tone_in_valid = 0;
      tone_in_sos = $urandom;
      tone_in_data = random_tone();
    end
    if (error_plan.size() > 0 && error_plan[0].at_edge == next) begin
      err_in_valid = 1;
      err_in_data = error_plan[0].data;
      void'(error_plan.pop_front());
    end else begin
      err_in_valid = 0;
      err_in_data = random_error();
    end
  end

  // The model takes every beat that the clk domain samples out of reset
  int error_groups[$];
  error_t error_values[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges_out = 0;
      clk_reset_edges++;
      if (clk_reset_edges >= 3) judge_tone = 1;
    end else begin
      clk_reset_edges = 0;
      if (clk_edges_out == 1) model.reset_clk(cyc);
      if (clk_edges_out >= 2) begin
        if (tone_in_valid) model.tone_beat(cyc, tone_in_sos, tone_in_data);
        if (err_in_valid) begin
          error_groups.push_back(model.error_beat(cyc, err_in_data));
          error_values.push_back(err_in_data);
        end
      end
      if (clk_edges_out < 1000) clk_edges_out++;
    end
  end

  // A write served before a reset of the clk domain was undone by it
  longint clk_reset_at;

  always @(negedge rst_n) begin
    model.expected.delete();
    clk_reset_at = cyc;
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_reset_edges++;
      if (axi_reset_edges >= 3) judge_axi = 1;
    end else begin
      axi_reset_edges = 0;
    end
  end

  // Tone output, judged a quarter cycle after each edge
  longint symbol_first;
  int symbol_beats;

  always @(posedge clk) begin
    #(period_ns / 4);
    tone_monitor();
  end

  function automatic void tone_monitor();
    longint sample = cyc + 1;
    expect_t entry;
    int latency;
    if (!judge_tone) return;
    if ($isunknown({tone_out_valid, tone_out_sos})) begin
      fail("tone_out_valid or tone_out_sos unknown");
      return;
    end
    if (tone_out_valid !== 1'b1) begin
      while (model.expected.size() > 0 && model.expected[0].admit + 40 + LATE_LIMIT < sample) begin
        fail($sformatf("tone of group %0d admitted at edge %0d missing at edge %0d",
                       model.expected[0].group, model.expected[0].admit, model.expected[0].admit + 40));
        void'(model.expected.pop_front());
      end
      return;
    end
    if (model.expected.size() == 0) begin
      fail("tone_out_valid high with no tone due");
      return;
    end

    // Output beats keep the input order. A beat off its edge is paired with
    // the tone whose data it carries, so that a late or early block shows
    // its real latency and a lost tone shows as lost.
    if (model.expected[0].admit + 40 != sample) begin
      int found = -1;
      for (int k = 0; k < model.expected.size() && model.expected[k].admit + 40 <= sample + LATE_LIMIT; k++)
        if (model.check_output(model.expected[k], tone_out_data, cyc, 1)) begin
          found = k;
          break;
        end
      if (found < 0 && model.expected[0].admit + 40 > sample) begin
        fail("output beat that carries no admitted tone");
        return;
      end
      repeat (found) begin
        fail($sformatf("tone of group %0d admitted at edge %0d missing", model.expected[0].group, model.expected[0].admit));
        void'(model.expected.pop_front());
      end
    end
    entry = model.expected.pop_front();
    latency = sample - entry.admit;
    if (latency_count == 0 || latency < min_latency) min_latency = latency;
    if (latency_count == 0 || latency > max_latency) max_latency = latency;
    latency_count++;
    if (latency != 40)
      fail($sformatf("tone of group %0d admitted at edge %0d left after %0d cycles", entry.group, entry.admit, latency));
    if (tone_out_sos !== entry.sos)
      fail($sformatf("tone admitted at edge %0d: sos %b expected %b", entry.admit, tone_out_sos, entry.sos));
    if (!model.check_output(entry, tone_out_data, cyc)) fail("tone data mismatch");
    if (entry.sos) begin
      symbol_first = sample;
      symbol_beats = 1;
    end else begin
      symbol_beats++;
    end
    if (symbol_beats == 2048 && sample - symbol_first + 1 > max_symbol_cycles)
      max_symbol_cycles = sample - symbol_first + 1;
  endfunction

  // Exit criteria of the tone path: every tone 40 cycles, a full symbol of
  // 2,048 tones within 4,096 cycles
  function automatic void check_figures(bit full_symbols);
    if (latency_count == 0) fail("no tone left the block");
    else if (min_latency != 40 || max_latency != 40)
      fail($sformatf("latency from %0d to %0d cycles over %0d tones", min_latency, max_latency, latency_count));
    if (full_symbols && max_symbol_cycles == 0) fail("no full symbol left the block");
    else if (max_symbol_cycles > 4096) fail($sformatf("a symbol of 2,048 tones took %0d cycles", max_symbol_cycles));
  endfunction

  // Handshakes, as AXI4-Lite defines them: valid and ready both high at a
  // rising axi_clk edge. The lines are sampled a quarter period before the
  // edge, after everything that the bench drives at the falling clk edge, so
  // a ready that falls between two edges (with a reset) takes nothing.
  bit write_taken_at_edge;
  bit read_taken_at_edge;
  bit write_answered_at_edge;
  bit read_answered_at_edge;
  bit rst_n_at_edge;

  always @(negedge clk) begin
    #(period_ns / 4);
    if (axi_clk == 1'b0) begin
      write_taken_at_edge = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
      read_taken_at_edge = s_axil_arvalid && s_axil_arready;
      write_answered_at_edge = s_axil_bvalid && s_axil_bready;
      read_answered_at_edge = s_axil_rvalid && s_axil_rready;
      rst_n_at_edge = rst_n;
    end
  end

  // AXI protocol, judged after the master has driven for the next edge
  bit write_open;
  bit read_open;
  int open_age;
  int axi_reset_samples;
  logic prev_bvalid;
  logic prev_bready;
  logic [1:0] prev_bresp;
  logic prev_rvalid;
  logic prev_rready;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;

  always @(posedge axi_clk) begin
    #(period_ns * 3 / 4);
    axi_monitor();
  end

  function automatic void axi_monitor();
    if (!judge_axi) return;
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                    s_axil_bresp, s_axil_rresp})) begin
      fail("AXI control output unknown");
      return;
    end
    if (!axi_rst_n) begin
      if (axi_reset_samples > 0 &&
          {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} != 0)
        fail("AXI ready or valid high while axi_rst_n is asserted");
      axi_reset_samples++;
      write_open = 0;
      read_open = 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
      return;
    end
    axi_reset_samples = 0;
    if (s_axil_awready != s_axil_wready) fail("awready and wready differ");
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) fail("awready with no write offered");
    if (s_axil_arready && !s_axil_arvalid) fail("arready with no read offered");
    if (s_axil_awready && s_axil_arready) fail("write and read taken together");
    if ((write_taken_at_edge || read_taken_at_edge) && (write_open || read_open)) fail("transfer taken while another is open");
    if (s_axil_bvalid && !write_open) fail("bvalid with no write open");
    if (s_axil_rvalid && !read_open) fail("rvalid with no read open");
    if (prev_bvalid && !prev_bready && (!s_axil_bvalid || s_axil_bresp != prev_bresp)) fail("write response changed before bready");
    if (prev_rvalid && !prev_rready && (!s_axil_rvalid || s_axil_rresp != prev_rresp || s_axil_rdata != prev_rdata))
      fail("read response changed before rready");
    if ((write_taken_at_edge || read_taken_at_edge) && !rst_n_at_edge) fail("transfer taken while rst_n is asserted");
    if (write_taken_at_edge) write_open = 1;
    if (read_taken_at_edge) read_open = 1;
    if (write_answered_at_edge) write_open = 0;
    if (read_answered_at_edge) read_open = 0;
    open_age = (write_open || read_open) ? open_age + 1 : 0;
    if (open_age > AXI_TIMEOUT) begin
      fail("AXI response watchdog");
      open_age = 0;
    end
    prev_bvalid = s_axil_bvalid;
    prev_bready = s_axil_bready;
    prev_bresp = s_axil_bresp;
    prev_rvalid = s_axil_rvalid;
    prev_rready = s_axil_rready;
    prev_rresp = s_axil_rresp;
    prev_rdata = s_axil_rdata;
  endfunction

  // AXI master; every step starts at the falling clk edge after a rising axi_clk edge
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_idle_lines();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    s_axil_awaddr = $urandom;
    s_axil_araddr = $urandom;
    s_axil_wdata = $urandom;
    s_axil_wstrb = $urandom;
  endtask

  longint write_accepted;
  longint write_valid_at;
  longint write_answered;
  int last_serial;

  task automatic master_write(input bit [19:0] address, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit done);
    int age = 0;
    int delay = $urandom_range(0, 2);
    bit valid_seen = 0;
    done = 0;
    resp = 2'b00;
    last_serial = 0;
    axi_step();
    if (!axi_rst_n) return;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = (delay == 0) && $urandom_range(0, 1);
    forever begin
      axi_step();
      if (write_taken_at_edge) break;
      if (!axi_rst_n) begin
        axi_idle_lines();
        return;
      end
      if (++age > AXI_TIMEOUT) begin
        fail($sformatf("write to %h never accepted", address));
        axi_idle_lines();
        return;
      end
    end
    write_accepted = cyc;
    last_serial = model.propose_write(address, data, strb, cyc - 2);
    if (address == CLEAR && strb[0] && data[0]) model.start_clear(cyc - 2);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_awaddr = $urandom;
    s_axil_wdata = $urandom;
    age = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_idle_lines();
        return;
      end
      if (s_axil_bvalid === 1'b1) begin
        if (!valid_seen) write_valid_at = cyc;
        valid_seen = 1;
        if (delay == 0) begin
          resp = s_axil_bresp;
          s_axil_bready = 1;
          axi_step();
          s_axil_bready = 0;
          break;
        end
        delay--;
      end
      if (++age > AXI_TIMEOUT) begin
        fail($sformatf("write to %h never answered", address));
        axi_idle_lines();
        return;
      end
      axi_step();
    end
    write_answered = cyc;
    done = 1;
    if (clk_reset_at < write_accepted) begin
      model.write_done(address, data, strb, last_serial, resp, cyc);
      void'(model.write_register(address, data, strb, resp == 2'b00));
    end
  endtask

  longint read_accepted;
  longint read_valid_at;
  longint read_answered;

  task automatic master_read(input bit [19:0] address, output bit [31:0] data, output bit [1:0] resp,
                          output bit done);
    int age = 0;
    int delay = $urandom_range(0, 2);
    bit valid_seen = 0;
    done = 0;
    data = 0;
    resp = 2'b00;
    axi_step();
    if (!axi_rst_n) return;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = (delay == 0) && $urandom_range(0, 1);
    forever begin
      axi_step();
      if (read_taken_at_edge) break;
      if (!axi_rst_n) begin
        axi_idle_lines();
        return;
      end
      if (++age > AXI_TIMEOUT) begin
        fail($sformatf("read of %h never accepted", address));
        axi_idle_lines();
        return;
      end
    end
    read_accepted = cyc - 2;
    s_axil_arvalid = 0;
    s_axil_araddr = $urandom;
    age = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_idle_lines();
        return;
      end
      if (s_axil_rvalid === 1'b1) begin
        if (!valid_seen) read_valid_at = cyc;
        valid_seen = 1;
        if (delay == 0) begin
          resp = s_axil_rresp;
          data = s_axil_rdata;
          s_axil_rready = 1;
          axi_step();
          s_axil_rready = 0;
          break;
        end
        delay--;
      end
      if (++age > AXI_TIMEOUT) begin
        fail($sformatf("read of %h never answered", address));
        axi_idle_lines();
        return;
      end
      axi_step();
    end
    read_answered = cyc;
    done = 1;
  endtask

  // One master process serves and checks the transfers of every run
  typedef enum {RAW_WRITE, RAW_READ, CHECK_WRITE, CHECK_READ, EXPECT_READ} access_t;

  typedef struct {
    access_t   kind;
    bit [19:0] address;
    bit [31:0] data;
    bit [3:0]  strb;
  } request_t;

  // Events wake the waiters. Plain waits on the queue and the counter were
  // evaluated at every step of the scheduler, in three quarters of the run time.
  event axi_request_made;
  event axi_request_served;
  request_t axi_requests[$];
  int axi_tickets;
  int axi_served;
  bit [31:0] result_data;
  bit [1:0] result_resp;
  bit result_done;

  initial begin
    request_t request;
    axi_tickets = 0;
    axi_served = 0;
    forever begin
      while (axi_requests.size() == 0) @(axi_request_made);
      request = axi_requests.pop_front();
      serve(request);
      axi_served++;
      ->axi_request_served;
    end
  end

  task automatic serve(request_t request);
    bit [1:0] expected_resp;
    read_t expected;
    result_data = 0;
    case (request.kind)
      RAW_WRITE: master_write(request.address, request.data, request.strb, result_resp, result_done);
      CHECK_WRITE: begin
        expected_resp = model.write_register(request.address, request.data, request.strb, 0);
        master_write(request.address, request.data, request.strb, result_resp, result_done);
        if (!result_done) fail($sformatf("write to %h lost", request.address));
        else if (result_resp != expected_resp)
          fail($sformatf("write to %h answered %0d, expected %0d", request.address, result_resp, expected_resp));
      end
      default: begin
        master_read(request.address, result_data, result_resp, result_done);
        if (request.kind == CHECK_READ && result_done) begin
          expected = model.read_register(request.address, cyc);
          check_read(request.address, result_data, result_resp, expected);
        end else if (request.kind == EXPECT_READ) begin
          if (!result_done || result_resp != 2'b00 || result_data != request.data)
            fail($sformatf("read of %h gave %h (response %0d), expected %h",
                           request.address, result_data, result_resp, request.data));
        end else if (request.kind == CHECK_READ) begin
          fail($sformatf("read of %h lost", request.address));
        end
      end
    endcase
  endtask

  function automatic void check_read(bit [19:0] address, bit [31:0] data, bit [1:0] resp, read_t expected);
    bit found = 0;
    if (resp != expected.resp) begin
      fail($sformatf("read of %h answered %0d, expected %0d", address, resp, expected.resp));
      return;
    end
    if (expected.any) return;
    foreach (expected.values[k]) if (expected.values[k] == data) found = 1;
    if (!found) fail($sformatf("read of %h gave %h, expected %h", address, data, expected.values[0]));
    else if (expected.values.size() > 1 && address[19:16] >= 4 && address[15:0] < 16'h8000)
      settle_from_read(address, data);
  endfunction

  task automatic axi_transfer(input access_t kind, input bit [19:0] address, input bit [31:0] data,
                              input bit [3:0] strb);
    int ticket = axi_tickets++;
    request_t request;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strb = strb;
    axi_requests.push_back(request);
    ->axi_request_made;
    while (axi_served <= ticket) @(axi_request_served);
  endtask

  task automatic axi_write(input bit [19:0] address, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit done);
    axi_transfer(RAW_WRITE, address, data, strb);
    resp = result_resp;
    done = result_done;
  endtask

  task automatic axi_read(input bit [19:0] address, output bit [31:0] data, output bit [1:0] resp,
                          output bit done);
    axi_transfer(RAW_READ, address, 0, 0);
    data = result_data;
    resp = result_resp;
    done = result_done;
  endtask

  // Checked accesses
  task automatic write_reg(input bit [19:0] address, input bit [31:0] data, input bit [3:0] strb = 4'hF);
    axi_transfer(CHECK_WRITE, address, data, strb);
  endtask

  task automatic read_reg(input bit [19:0] address, output bit [31:0] data);
    axi_transfer(CHECK_READ, address, 0, 0);
    data = result_data;
  endtask

  task automatic read_check(input bit [19:0] address);
    axi_transfer(CHECK_READ, address, 0, 0);
  endtask

  task automatic read_expect(input bit [19:0] address, input bit [31:0] value);
    axi_transfer(EXPECT_READ, address, value, 0);
  endtask

  // A coefficient read that can only match a newer version shows that it landed
  function automatic void settle_from_read(bit [19:0] address, bit [31:0] data);
    int row = model.row_of(address);
    int slot = address[4:2];
    if (coef_word(model.current[row], slot) == data) return;
    for (int k = model.pending[row].size() - 1; k >= 0; k--)
      if (coef_word(model.pending[row][k], slot) == data) begin
        model.commit(row, k, cyc);
        return;
      end
  endfunction

  function automatic bit [19:0] coef_address(int group, int victim, int slot);
    return 20'h40000 + ((group & 3) << 16) + ((group >> 2) << 8) + (victim << 5) + (slot << 2);
  endfunction

  function automatic bit [19:0] part_address(int part, bit [15:0] offset);
    return 20'h40000 + (part << 16) + offset;
  endfunction

  // Common steps
  task automatic wait_edge(longint target);
    while (cyc < target) @(negedge clk);
  endtask

  task automatic drain();
    int age = 0;
    while (tone_plan.size() > 0 || error_plan.size() > 0 || model.expected.size() > 0) begin
      @(negedge clk);
      if (++age > 200000) begin
        fail("traffic never drained");
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // Reset lengths are in cycles of each domain's own clock
  task automatic reset_domains(bit clk_side, bit axi_side, int clk_cycles, int axi_cycles);
    int span = (clk_side && clk_cycles > 2 * axi_cycles) || !axi_side ? clk_cycles : 2 * axi_cycles;
    @(negedge clk);
    if (clk_side) rst_n = 0;
    if (axi_side) axi_rst_n = 0;
    for (int n = 1; n <= span; n++) begin
      @(negedge clk);
      if (clk_side && n == clk_cycles) rst_n = 1;
      if (axi_side && n == 2 * axi_cycles) axi_rst_n = 1;
    end
  endtask

  // Poll STATUS until every clear is done; the first read may see 0xF
  int clear_polls;

  task automatic wait_clear(longint requested);
    bit [31:0] status;
    int polls = 0;
    do begin
      read_reg(STATUS, status);
      if (status[31:4] != 0) fail($sformatf("STATUS reads %h", status));
      if (++polls > 400) begin
        fail("clear never finished");
        return;
      end
    end while (status[3:0] != 0);
    clear_polls = polls;
    if (cyc - requested > CLEAR_DEADLINE)
      fail($sformatf("clear took %0d cycles", cyc - requested));
    model.clear_seen_done(cyc);
  endtask

  task automatic start_up();
    reset_domains(1, 1, 8, 4);
    wait_clear(cyc);
  endtask

  task automatic check_counters();
    read_check(DROP_SPACING);
    read_check(DROP_WAIT);
    read_check(DROP_EXCESS);
    read_check(ERR_EXCESS);
    read_check(SYMBOL_INDEX);
    for (int p = 0; p < 4; p++) begin
      read_check(part_address(p, ERR_STALE));
      read_check(part_address(p, ERR_OVERFLOW));
      read_check(part_address(p, CAPTURE_SKIP));
      read_check(part_address(p, CAPTURE_REPLACE));
    end
  endtask

  task automatic check_idle_partitions();
    for (int p = 0; p < 4; p++) read_expect(part_address(p, PSTATUS), 0);
    read_expect(STATUS, 0);
  endtask

  task automatic read_random_coefficients(int count);
    repeat (count) read_check(coef_address($urandom_range(0, 511), $urandom_range(0, 7), $urandom_range(0, 6)));
  endtask

  task automatic read_captures(int count);
    repeat (count) begin
      int group = $urandom_range(0, 511);
      for (int k = 0; k < 3; k++)
        for (int half = 0; half < 2; half++)
          read_check(part_address(group & 3, 16'h8000 + (((group >> 2) * 4 + k) << 3) + (half << 2)));
    end
  endtask

  // A sync symbol with its full error stream, leaving every group adapted
  task automatic adapt_all(int mu);
    longint first;
    write_reg(MU, mu);
    write_reg(CTRL, 3);
    first = cyc + 12;
    void'(plan_symbol(first, 2048, 2, 1));
    void'(plan_errors(first + 150, 512, 8));
    drain();
    write_reg(CTRL, 1);
  endtask

`include "xtc_tb_tests.svh"

  // Run selection and the run watchdog
  initial begin
    int seed;
    rst_n = 1;
    axi_rst_n = 1;
    test_mode = 0;
    tone_in_valid = 0;
    tone_in_sos = 0;
    tone_in_data = '0;
    err_in_valid = 0;
    err_in_data = '0;
    axi_idle_lines();
    failures = 0;
    if (!$value$plusargs("failure_limit=%d", failure_limit)) failure_limit = 25;
    min_latency = 0;
    max_latency = 0;
    latency_count = 0;
    max_symbol_cycles = 0;
    print_cycles = 0;
    clk_edges_out = 0;
    clk_reset_at = 0;
    clk_reset_edges = 0;
    axi_reset_edges = 0;
    judge_tone = 0;
    judge_axi = 0;
    write_open = 0;
    read_open = 0;
    open_age = 0;
    axi_reset_samples = 0;
    prev_bvalid = 0;
    prev_rvalid = 0;
    symbol_first = 0;
    symbol_beats = 0;
    model = new();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Both resets fall at 1 ns, before the first rising edge at 4 ns, so
    // every flop leaves its random start state at once. Falling from a
    // driven high also gives a real edge whatever the start value was.
    #1;
    rst_n = 0;
    axi_rst_n = 0;
    run_test();
    finish_run();
  end

  initial begin
    wait_edge(400000);
    fail("run watchdog");
    finish_run();
  end

endmodule
