// Shift test of the scan chains of a netlist: every chain must pass a
// pseudo-random pattern of twice its length intact
module scan_sim_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam time HALF = 20ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  always #HALF clk = ~clk;

  int length [CHAINS];
  int longest = 0;
  logic [31:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_sim: no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
    end

    // Reset, then shift with the enable held
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Bit n goes in ahead of edge n and comes out ahead of edge n + length
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < 3 * length[chain]) begin
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (errors[chain] < 5)
              $display("scan_sim: chain %0d bit %0d came out as %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], pattern[chain][cycle - length[chain]]);
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_sim: chain %0d, %0d flops, %0d bits shifted, %0d wrong", chain, length[chain],
               2 * length[chain], errors[chain]);
    if (errors.sum() != 0) $fatal(1, "scan_sim: FAIL");
    $display("scan_sim: PASS");
    $finish;
  end
endmodule
