// Resets the block while partition 3 runs a tone's rows, then checks that no
// partition returns a result before its first start after the reset, since
// the tones in flight are lost with the reset.
module reset_sequence_tb;
  import xtc_pkg::*;

  localparam time HALF = 4ns;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tone_in_valid = 1'b0;
  logic         tone_in_sos = 1'b0;
  logic [191:0] tone_in_data = '0;

  xtc_top dut (
    .clk(clk), .axi_clk(clk), .rst_n(rst_n), .axi_rst_n(rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(),
    .tone_in_valid(tone_in_valid), .tone_in_sos(tone_in_sos), .tone_in_data(tone_in_data),
    .tone_out_valid(), .tone_out_sos(), .tone_out_data(),
    .err_in_valid(1'b0), .err_in_data('0),
    .s_axil_awvalid(1'b0), .s_axil_awready(), .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0), .s_axil_wready(), .s_axil_wdata('0), .s_axil_wstrb('0),
    .s_axil_bvalid(), .s_axil_bready(1'b0), .s_axil_bresp(),
    .s_axil_arvalid(1'b0), .s_axil_arready(), .s_axil_araddr('0),
    .s_axil_rvalid(), .s_axil_rready(1'b0), .s_axil_rdata(), .s_axil_rresp()
  );

  always #HALF clk = ~clk;

  // Partitions started since the reset, and results seen before a start
  logic [3:0] started = '0;
  logic       watching = 1'b0;
  int         early_results = 0;
  int         busy_at_reset = 0;

  always @(posedge clk) begin
    if (watching) begin
      for (int p = 0; p < 4; p++) begin
        if (dut.tone_start[p]) started[p] <= 1'b1;
        if (dut.result_valid[p] && !started[p]) begin
          $display("RESET FAIL: partition %0d returned a result before its first start", p);
          early_results++;
        end
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    idle(10);
    rst_n = 1'b1;
    idle(10);

    // A symbol's first 13 tones, two cycles apart; tone 12 goes through partition 3
    for (int index = 0; index <= 12; index++) begin
      tone_in_valid = 1'b1;
      tone_in_sos = (index == 0);
      tone_in_data = {8{24'(index)}};
      @(negedge clk);
      tone_in_valid = 1'b0;
      tone_in_sos = 1'b0;
      @(negedge clk);
    end

    // Reset once partition 3 is in the middle of that tone's rows
    wait (dut.tone_start[3]);
    idle(12);
    busy_at_reset = int'(dut.u_part3.sequence_active);
    rst_n = 1'b0;
    idle(6);
    rst_n = 1'b1;
    watching = 1'b1;
    idle(200);

    $display("RESET FIGURE partition 3 busy at the reset %0d, results before a start %0d",
             busy_at_reset, early_results);
    if (busy_at_reset == 1 && early_results == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end
endmodule
