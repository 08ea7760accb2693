// Shift test of the top's own scan chains in its final netlist, with the
// partitions as empty boxes: every chain must pass a pseudo-random pattern
// of twice its length intact. Both clocks run as one shift clock, as a
// tester drives them with test_mode high.
module top_scan_sim_tb;
  localparam int FIRST = `SCAN_FIRST;
  localparam int LAST = `SCAN_LAST;
  localparam time HALF = 20ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  xtc_top dut (
    .clk(clk), .axi_clk(clk), .rst_n(rst_n), .axi_rst_n(rst_n),
    .scan_en(scan_en), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .tone_in_valid(1'b0), .tone_in_sos(1'b0), .tone_in_data('0),
    .tone_out_valid(), .tone_out_sos(), .tone_out_data(),
    .err_in_valid(1'b0), .err_in_data('0),
    .s_axil_awvalid(1'b0), .s_axil_awready(), .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0), .s_axil_wready(), .s_axil_wdata('0), .s_axil_wstrb('0),
    .s_axil_bvalid(), .s_axil_bready(1'b0), .s_axil_bresp(),
    .s_axil_arvalid(1'b0), .s_axil_arready(), .s_axil_araddr('0),
    .s_axil_rvalid(), .s_axil_rready(1'b0), .s_axil_rdata(), .s_axil_rresp()
  );

  always #HALF clk = ~clk;

  int length [LAST - FIRST + 1];
  int longest = 0;
  logic [31:0] source [LAST - FIRST + 1];
  logic [31:0] expected [LAST - FIRST + 1];
  int errors [LAST - FIRST + 1];
  int wrong = 0;
  int found;

  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    for (int chain = FIRST; chain <= LAST; chain++) begin
      // The simulator loses the plusarg's value when the read stands inside a
      // wider condition, so it is read first
      found = $value$plusargs($sformatf("chain%0d=%%d", chain), length[chain - FIRST]);
      if (!found || length[chain - FIRST] < 1)
        $fatal(1, "scan_sim: no length for chain %0d", chain);
      longest = length[chain - FIRST] > longest ? length[chain - FIRST] : longest;
      source[chain - FIRST] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      expected[chain - FIRST] = source[chain - FIRST];
      errors[chain - FIRST] = 0;
    end

    // Reset, then shift with the enable held
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Bit n goes in ahead of edge n and comes out ahead of edge n + length.
    // A second copy of each chain's generator runs length cycles behind the
    // first and gives the bit expected at the far end. The simulator lost
    // track of an array of queues here and expected every chain's stream to
    // be the same.
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      for (int chain = FIRST; chain <= LAST; chain++) begin
        if (cycle >= length[chain - FIRST] && cycle < 3 * length[chain - FIRST]) begin
          expected[chain - FIRST] = advance(expected[chain - FIRST]);
          if (scan_out[chain] !== expected[chain - FIRST][0]) begin
            if (errors[chain - FIRST] < 5)
              $display("scan_sim: chain %0d bit %0d came out as %b, expected %b", chain,
                       cycle - length[chain - FIRST], scan_out[chain], expected[chain - FIRST][0]);
            errors[chain - FIRST]++;
          end
        end
        source[chain - FIRST] = advance(source[chain - FIRST]);
        scan_in[chain] = source[chain - FIRST][0];
      end
      @(negedge clk);
    end

    for (int chain = FIRST; chain <= LAST; chain++) begin
      $display("scan_sim: chain %0d, %0d flops, %0d bits shifted, %0d wrong", chain, length[chain - FIRST],
               2 * length[chain - FIRST], errors[chain - FIRST]);
      wrong += errors[chain - FIRST];
    end
    if (wrong != 0) $fatal(1, "scan_sim: FAIL");
    $display("scan_sim: PASS");
    $finish;
  end
endmodule
