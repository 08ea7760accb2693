// Counts 130 symbols with SYNC_PERIOD at 100 and reads SYMBOL_INDEX on both
// sides of 64, at the wrap and after it, so every index bit up to bit 6 is
// seen set and cleared.
module symbol_index_tb;
  localparam string NAME = "SYMBOLS";
  localparam int PERIOD = 100;

  `include "directed_top.svh"

  // Symbols sent before each read
  int checkpoints [$] = '{1, 63, 64, 65, 99, 100, 101, 127, 130};
  int symbols = 0;

  initial begin
    reset_and_clear();
    read_expect("index after reset", SYMBOL_INDEX, 32'd0);
    axi_write(SYNC_PERIOD, PERIOD);
    idle(8);

    // A symbol every 32 cycles keeps partition 0 below its start rate
    foreach (checkpoints[k]) begin
      while (symbols < checkpoints[k]) begin
        symbols++;
        symbol(symbols, 32);
      end
      read_expect($sformatf("index after %0d symbols", symbols), SYMBOL_INDEX, 32'(symbols % PERIOD));
    end
    idle(60);

    read_expect("DROP_WAIT", DROP_WAIT, 32'd0);
    if (beats_out != symbols) begin
      $display("%s FAIL: %0d beats out for %0d symbols", NAME, beats_out, symbols);
      errors++;
    end
    $display("%s FIGURE symbols %0d, beats out %0d, errors %0d", NAME, symbols, beats_out, errors);
    if (errors == 0) begin
      $display("%s PASS", NAME);
      $display("BENCH PASS");
    end else begin
      $display("%s FAIL", NAME);
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
