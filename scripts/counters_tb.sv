// Takes CAPTURE_REPLACE of partition 0 past 32, then clears the other
// counters of the partition. A clearing write opens the counters' clock
// gate without a replace event, and the count must come through unchanged.
module counters_tb;
  localparam string NAME = "COUNTERS";
  localparam int CAPTURES = 41;

  `include "directed_top.svh"

  int symbols = 0;

  initial begin
    reset_and_clear();
    axi_write(CTRL, 32'h3);
    idle(8);

    // With ADAPT_EN set and SYNC_PERIOD at 1 every symbol is a sync symbol,
    // and each one captures group 0 of partition 0. With no error beat the
    // group stays fresh, so every capture after the first replaces the one
    // before.
    for (int k = 0; k < CAPTURES; k++) begin
      symbols++;
      symbol(symbols, 32);
    end
    idle(60);
    read_expect("CAPTURE_REPLACE after the captures", PARTITION0 + CAPTURE_REPLACE, 32'(CAPTURES - 1));
    read_expect("CAPTURE_SKIP", PARTITION0 + CAPTURE_SKIP, 32'd0);

    axi_write(PARTITION0 + CAPTURE_SKIP, 32'd0);
    read_expect("CAPTURE_REPLACE after a write to CAPTURE_SKIP", PARTITION0 + CAPTURE_REPLACE, 32'(CAPTURES - 1));
    axi_write(PARTITION0 + ERR_STALE, 32'd0);
    axi_write(PARTITION0 + ERR_OVERFLOW, 32'd0);
    read_expect("CAPTURE_REPLACE after writes to the error counters", PARTITION0 + CAPTURE_REPLACE,
                32'(CAPTURES - 1));

    // Its own write clears it, and the next capture counts from 0
    axi_write(PARTITION0 + CAPTURE_REPLACE, 32'd0);
    read_expect("CAPTURE_REPLACE after its own write", PARTITION0 + CAPTURE_REPLACE, 32'd0);
    symbols++;
    symbol(symbols, 32);
    idle(60);
    read_expect("CAPTURE_REPLACE after one more capture", PARTITION0 + CAPTURE_REPLACE, 32'd1);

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
