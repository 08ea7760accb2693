// The block, its clocks, a one-transfer AXI4-Lite master and the LMS step,
// shared by the directed runs that read registers

  localparam int AXI_TIMEOUT = 400;

  localparam logic [19:0] CTRL = 20'h00004;
  localparam logic [19:0] STATUS = 20'h00008;
  localparam logic [19:0] MU = 20'h00010;
  localparam logic [19:0] SYNC_PERIOD = 20'h00014;
  localparam logic [19:0] SYNC_PHASE = 20'h00018;
  localparam logic [19:0] SYMBOL_INDEX = 20'h0001C;
  localparam logic [19:0] DROP_SPACING = 20'h00020;
  localparam logic [19:0] DROP_WAIT = 20'h00024;
  localparam logic [19:0] DROP_EXCESS = 20'h00028;
  localparam logic [19:0] ERR_EXCESS = 20'h0002C;
  localparam logic [19:0] PARTITION0 = 20'h40000;
  localparam logic [19:0] CAPTURE_ROWS = 20'h08000;
  localparam logic [19:0] PSTATUS = 20'h0C000;
  localparam logic [19:0] ERR_STALE = 20'h0C004;
  localparam logic [19:0] ERR_OVERFLOW = 20'h0C008;
  localparam logic [19:0] CAPTURE_SKIP = 20'h0C00C;
  localparam logic [19:0] CAPTURE_REPLACE = 20'h0C010;

  // axi_clk is clk divided by two, rising edges aligned
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #4ns;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #4ns;
      clk = 1'b0;
    end
  end

  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         tone_in_valid = 1'b0;
  logic         tone_in_sos = 1'b0;
  logic [191:0] tone_in_data = '0;
  logic         tone_out_valid;
  logic         tone_out_sos;
  logic [191:0] tone_out_data;
  logic         err_in_valid = 1'b0;
  logic [127:0] err_in_data = '0;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [19:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [19:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  xtc_top dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(),
    .tone_in_valid(tone_in_valid), .tone_in_sos(tone_in_sos), .tone_in_data(tone_in_data),
    .tone_out_valid(tone_out_valid), .tone_out_sos(tone_out_sos), .tone_out_data(tone_out_data),
    .err_in_valid(err_in_valid), .err_in_data(err_in_data),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready), .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready), .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  int errors = 0;
  int beats_out = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles++;
  end

  always @(posedge clk) begin
    if (rst_n && tone_out_valid) begin
      beats_out++;
    end
  end

  // Edge count; at the falling edge after rising edge n it reads n, and a
  // line set there is sampled at edge n + 1
  longint cycle = 0;
  longint axi_rise = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (axi_clk) begin
      axi_rise = cycle;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Lines change at the falling clk edge after a rising axi_clk edge
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [19:0] address, input logic [31:0] data);
    int age = 0;
    axi_step();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      axi_step();
      age++;
    end while (s_axil_awready !== 1'b1 && age < AXI_TIMEOUT);
    axi_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && age < AXI_TIMEOUT) begin
      axi_step();
      age++;
    end
    if (age >= AXI_TIMEOUT) begin
      $display("%s FAIL: write to %h never answered", NAME, address);
      errors++;
    end else if (s_axil_bresp != 2'b00) begin
      $display("%s FAIL: write to %h answered %0d", NAME, address, s_axil_bresp);
      errors++;
    end
    s_axil_bready = 1'b1;
    axi_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [19:0] address, output logic [31:0] data);
    int age = 0;
    axi_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      axi_step();
      age++;
    end while (s_axil_arready !== 1'b1 && age < AXI_TIMEOUT);
    axi_step();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && age < AXI_TIMEOUT) begin
      axi_step();
      age++;
    end
    data = s_axil_rdata;
    if (age >= AXI_TIMEOUT) begin
      $display("%s FAIL: read of %h never answered", NAME, address);
      errors++;
    end else if (s_axil_rresp != 2'b00) begin
      $display("%s FAIL: read of %h answered %0d", NAME, address, s_axil_rresp);
      errors++;
    end
    s_axil_rready = 1'b1;
    axi_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic read_expect(input string what, input logic [19:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value === expected) begin
      $display("%s FIGURE %s 0x%0h", NAME, what, value);
    end else begin
      $display("%s FAIL: %s read 0x%0h, expected 0x%0h", NAME, what, value, expected);
      errors++;
    end
  endtask

  // Both resets, then the clear that every partition runs after rst_n
  task automatic reset_and_clear();
    logic [31:0] status;
    int polls = 0;
    idle(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    do begin
      idle(16);
      axi_read(STATUS, status);
      polls++;
    end while (status[3:0] != 4'd0 && polls < 100);
    if (status[3:0] != 4'd0) begin
      $display("%s FAIL: clear still running after reset", NAME);
      errors++;
    end
  endtask

  // A symbol of tone 0 alone, which partition 0 takes at position 0
  task automatic symbol(input int index, input int spacing);
    tone_in_valid = 1'b1;
    tone_in_sos = 1'b1;
    tone_in_data = {8{24'(index)}};
    @(negedge clk);
    tone_in_valid = 1'b0;
    tone_in_sos = 1'b0;
    idle(spacing - 1);
  endtask

  // Scheduled beats, each sampled at the given edge
  task automatic wait_edge(input longint sample_edge);
    if (cycle > sample_edge) begin
      $display("%s FAIL: schedule late, edge %0d at %0d", NAME, sample_edge, cycle);
      errors++;
    end
    while (cycle < sample_edge) @(negedge clk);
  endtask

  task automatic send_tone(input longint sample_edge, input bit sos, input logic [191:0] data);
    wait_edge(sample_edge - 1);
    tone_in_valid = 1'b1;
    tone_in_sos = sos;
    tone_in_data = data;
    @(negedge clk);
    tone_in_valid = 1'b0;
    tone_in_sos = 1'b0;
  endtask

  // Error beats wait in a queue, in edge order, for a process of their own,
  // so that a run can send tones or use the bus meanwhile
  longint error_edges [$];
  logic [127:0] error_beats [$];

  task automatic queue_error(input longint sample_edge, input logic [127:0] data);
    error_edges.push_back(sample_edge);
    error_beats.push_back(data);
  endtask

  always @(negedge clk) begin
    err_in_valid = 1'b0;
    if (error_edges.size() > 0 && error_edges[0] <= cycle) begin
      $display("%s FAIL: error beat for edge %0d queued too late", NAME, error_edges[0]);
      errors++;
      void'(error_edges.pop_front());
      void'(error_beats.pop_front());
    end else if (error_edges.size() > 0 && error_edges[0] == cycle + 1) begin
      err_in_valid = 1'b1;
      err_in_data = error_beats.pop_front();
      void'(error_edges.pop_front());
    end
  end

  task automatic wait_errors();
    while (error_edges.size() > 0) @(negedge clk);
  endtask

  // First edge at or after the given one where axi_clk rises
  function automatic longint axi_edge(input longint sample_edge);
    return ((sample_edge - axi_rise) % 2 == 0) ? sample_edge : sample_edge + 1;
  endfunction

  // A write whose address and data the slave first samples at that edge
  task automatic axi_write_at(input longint sample_edge, input logic [19:0] address, input logic [31:0] data);
    wait_edge(sample_edge - 3);
    axi_write(address, data);
  endtask

  // Both resets again, then the clear
  task automatic restart();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    idle(16);
    reset_and_clear();
  endtask

  // Update engines idle and their queues empty
  task automatic wait_updates();
    logic [31:0] value;
    for (int part = 0; part < 4; part++) begin
      int polls = 0;
      do begin
        axi_read(PARTITION0 + 20'(part << 16) + PSTATUS, value);
        polls++;
      end while (value[3:1] != 3'd0 && polls < 200);
      if (value[3:1] != 3'd0) begin
        $display("%s FAIL: partition %0d still updating, PSTATUS 0x%0h", NAME, part, value);
        errors++;
      end
    end
  endtask

  // A partition counter summed over the four partitions
  task automatic read_sum(input logic [19:0] offset, output int total);
    logic [31:0] value;
    total = 0;
    for (int part = 0; part < 4; part++) begin
      axi_read(PARTITION0 + 20'(part << 16) + offset, value);
      total += int'(value);
    end
  endtask

  task automatic clear_counters(input logic [19:0] offset);
    for (int part = 0; part < 4; part++) begin
      axi_write(PARTITION0 + 20'(part << 16) + offset, 32'd0);
    end
  endtask

  task automatic sum_expect(input string what, input logic [19:0] offset, input int expected);
    int total;
    read_sum(offset, total);
    if (total == expected) begin
      $display("%s FIGURE %s %0d", NAME, what, total);
    end else begin
      $display("%s FAIL: %s summed %0d, expected %0d", NAME, what, total, expected);
      errors++;
    end
  endtask

  // Coefficient words: I in bits 24:16, Q in bits 8:0, both sign-extended
  function automatic logic [19:0] coef_address(input int group, input int victim, input int slot);
    return PARTITION0 + 20'((group % 4) << 16) + 20'((group / 4) << 8) + 20'(victim << 5) + 20'(slot << 2);
  endfunction

  function automatic logic [31:0] coef_word(input longint coef_i, input longint coef_q);
    logic [8:0] part_i = 9'(coef_i);
    logic [8:0] part_q = 9'(coef_q);
    return {{7{part_i[8]}}, part_i, {7{part_q[8]}}, part_q};
  endfunction

  function automatic longint sat9(input longint value);
    if (value > 255) return 255;
    if (value < -256) return -256;
    return value;
  endfunction

  function automatic longint lms_step(input longint product, input int mu);
    if (mu == 0) return product;
    return (product + (64'sd1 <<< (mu - 1))) >>> mu;
  endfunction

  // c' = sat9(c - r) for one coefficient, with e times conj(x) as the product
  function automatic logic [31:0] lms_word(input logic [31:0] word, input logic [191:0] tone,
                                           input logic [127:0] error, input int victim, input int slot,
                                           input int mu);
    int disturber = (slot < victim) ? slot : slot + 1;
    longint sample_i = longint'(signed'(tone[24 * disturber + 12 +: 12]));
    longint sample_q = longint'(signed'(tone[24 * disturber +: 12]));
    longint error_i = longint'(signed'(error[16 * victim + 8 +: 8]));
    longint error_q = longint'(signed'(error[16 * victim +: 8]));
    longint product_i = error_i * sample_i + error_q * sample_q;
    longint product_q = error_q * sample_i - error_i * sample_q;
    longint coef_i = longint'(signed'(word[24:16]));
    longint coef_q = longint'(signed'(word[8:0]));
    return coef_word(sat9(coef_i - lms_step(product_i, mu)), sat9(coef_q - lms_step(product_q, mu)));
  endfunction
