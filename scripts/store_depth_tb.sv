// Fills the top's in-order tone store to its depth with the densest legal
// input: three beats two cycles apart, then the position-0 beat one cycle
// later, which is dropped for spacing. Every beat that is not at position 0
// must come out whole 40 cycles later, and the tones held at once must reach
// the store's depth.
module store_depth_tb;
  import xtc_pkg::*;

  localparam time HALF = 4ns;
  localparam int LATENCY = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tone_in_valid = 1'b0;
  logic         tone_in_sos = 1'b0;
  logic [191:0] tone_in_data = '0;
  logic         tone_out_valid;
  logic         tone_out_sos;
  logic [191:0] tone_out_data;

  xtc_top dut (
    .clk(clk), .axi_clk(clk), .rst_n(rst_n), .axi_rst_n(rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(),
    .tone_in_valid(tone_in_valid), .tone_in_sos(tone_in_sos), .tone_in_data(tone_in_data),
    .tone_out_valid(tone_out_valid), .tone_out_sos(tone_out_sos), .tone_out_data(tone_out_data),
    .err_in_valid(1'b0), .err_in_data('0),
    .s_axil_awvalid(1'b0), .s_axil_awready(), .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0), .s_axil_wready(), .s_axil_wdata('0), .s_axil_wstrb('0),
    .s_axil_bvalid(), .s_axil_bready(1'b0), .s_axil_bresp(),
    .s_axil_arvalid(1'b0), .s_axil_arready(), .s_axil_araddr('0),
    .s_axil_rvalid(), .s_axil_rready(1'b0), .s_axil_rdata(), .s_axil_rresp()
  );

  always #HALF clk = ~clk;

  // Expected tones, in order
  logic [191:0] expected_data [$];
  time          expected_time [$];
  int           peak = 0;
  int           passed = 0;
  int           errors = 0;

  function automatic logic [191:0] pattern(int index);
    logic [191:0] data;
    for (int word = 0; word < 6; word++) begin
      data[32*word +: 32] = {4'(word), 16'(index), 12'(index * 7 + word)};
    end
    return data;
  endfunction

  // Tones held in the store, counted inside it
  always @(posedge clk) begin
    if (int'(dut.u_merge.store_count) > peak) begin
      peak <= int'(dut.u_merge.store_count);
    end
  end

  // Output check
  always @(posedge clk) begin
    if (rst_n && tone_out_valid && !tone_out_sos) begin
      if (expected_data.size() == 0) begin
        $display("STORE FAIL: tone out at %0t with none expected", $time);
        errors++;
      end else begin
        if (tone_out_data !== expected_data[0] || $time - expected_time[0] != LATENCY * 2 * HALF) begin
          $display("STORE FAIL: tone out at %0t, in at %0t, data %h, expected %h", $time, expected_time[0],
                   tone_out_data[31:0], expected_data[0][31:0]);
          errors++;
        end else begin
          passed++;
        end
        void'(expected_data.pop_front());
        void'(expected_time.pop_front());
      end
    end
  end

  // Beats are driven after the falling edge, and sampled at the next rising one
  task automatic beat(input logic sos, input int index, input bit counted);
    tone_in_valid = 1'b1;
    tone_in_sos = sos;
    tone_in_data = pattern(index);
    if (counted) begin
      expected_data.push_back(pattern(index));
      expected_time.push_back($time + HALF);
    end
    @(negedge clk);
    tone_in_valid = 1'b0;
    tone_in_sos = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    idle(10);
    rst_n = 1'b1;
    idle(10);

    // The symbol's first tone goes through partition 0 and is not checked
    beat(1'b1, 0, 1'b0);
    idle(1);
    for (int index = 1; index < 2048; index++) begin
      beat(1'b0, index, index % 4 != 0);
      if (index % 4 != 3) begin
        idle(1);
      end
    end
    idle(60);

    $display("STORE FIGURE tones %0d, held at once %0d, depth %0d", passed, peak, IN_ORDER_ENTRIES);
    if (expected_data.size() != 0) begin
      $display("STORE FAIL: %0d tones never came out", expected_data.size());
      errors++;
    end
    if (peak < IN_ORDER_ENTRIES) begin
      $display("STORE FAIL: only %0d tones held at once, below the depth", peak);
      errors++;
    end
    if (errors == 0 && passed == 1536) begin
      $display("STORE PASS");
    end else begin
      $display("STORE FAIL: %0d errors, %0d of 1536 tones", errors, passed);
    end
    $finish;
  end
endmodule
