// CAPTURE_REPLACE while the register bus reads the capture memory. A
// capture reads its group's flag row in its start cycle and counts a replace
// from that read three cycles later. A register read of a capture row that
// is waiting in the start cycle, or arrives in the next one, is served in the
// cycle after the flag read and loads the partition's row register one cycle
// after the flag. Such a read must not change the count, in either
// direction:
//   kept:    the group's samples still wait for their error (flag 1), and the
//            row read holds 0 in bit 0; the capture counts one replace.
//   cleared: a clear has written the flag to 0, and the row read holds 1 in
//            bit 0; the capture counts nothing.
// Each partition's local group 0 is captured from its tone at position 0 of
// a 13-tone sync symbol, and the read of that group's first sample row is
// swept a clk cycle at a time across the capture's start. The checks are at
// the block's ports: CAPTURE_REPLACE before and after each capture, the
// row's value, and CAPTURE_SKIP at the end. Built with XTC_RTL_PROBES (the
// project's directed builds, on the RTL), a probe of each partition counts
// the trials whose read was served in the cycle after the flag read, so that
// a sweep that never reaches that cycle fails instead of passing. Sign-off
// builds its extra benches on its own netlists, where the partitions'
// signals have other names; there the probe is left out, the run says so,
// and the port checks run as they are.
module replace_read_tb;
  localparam string NAME = "REPLACE";

  // Read issue, in clk cycles from the partition's position-0 tone
  localparam int OFFSET_FIRST = -16;
  localparam int OFFSET_LAST = 8;
  localparam int TONES = 13;
  localparam logic [19:0] CLEAR = 20'h0000C;

  `include "directed_top.svh"

  // Register read served by a partition in the cycle after its capture start
  logic [3:0] served_after_start;
`ifdef XTC_RTL_PROBES
  localparam bit PROBED = 1'b1;
  assign served_after_start[0] = dut.u_part0.capture_step == 3'd1 && dut.u_part0.capture_register_read;
  assign served_after_start[1] = dut.u_part1.capture_step == 3'd1 && dut.u_part1.capture_register_read;
  assign served_after_start[2] = dut.u_part2.capture_step == 3'd1 && dut.u_part2.capture_register_read;
  assign served_after_start[3] = dut.u_part3.capture_step == 3'd1 && dut.u_part3.capture_register_read;
`else
  localparam bit PROBED = 1'b0;
  assign served_after_start = '0;
`endif

  int served [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (served_after_start[part]) served[part]++;
    end
  end

  int trials = 0;
  int reached [4][2];
  int count_errors [4][2];
  int tag = 0;

  function automatic logic [191:0] tone(input int value);
    return {8{24'(value)}};
  endfunction

  // Row 4 lg + 0, bits 31:0, of a tone written by tone()
  function automatic logic [31:0] row_word(input int value);
    logic [191:0] bits = tone(value);
    return bits[31:0];
  endfunction

  // A sync symbol of tones 0 to 12 from the given edge, one every two
  // cycles; tone 4p is position 0 of partition p's local group 0
  task automatic send_symbol(input longint first, input int value);
    for (int index = 0; index < TONES; index++) begin
      send_tone(first + 2 * index, index == 0, tone(value));
    end
  endtask

  task automatic clear_all();
    logic [31:0] status;
    int polls = 0;
    axi_write(CLEAR, 32'd1);
    do begin
      idle(16);
      axi_read(STATUS, status);
      polls++;
    end while (status[3:0] != 4'd0 && polls < 100);
    if (status[3:0] != 4'd0) begin
      $display("%s FAIL: clear still running", NAME);
      errors++;
    end
  endtask

  task automatic trial(input int part, input int cleared, input int offset);
    logic [19:0] window = PARTITION0 + 20'(part << 16);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] row;
    int prep_value;
    int value;
    int expected;
    longint first;
    int served_before;
    bit reached_here;

    // The capture before leaves the group's row 0 with bit 0 at 1 for the
    // cleared case and at 0 for the kept one, and its flag at 1
    tag += 4;
    prep_value = tag + cleared;
    value = tag + 2 + (1 - cleared);
    send_symbol(cycle + 4, prep_value);
    idle(60);
    if (cleared != 0) begin
      clear_all();
    end
    axi_read(window + CAPTURE_REPLACE, count_before);

    first = cycle + 40;
    served_before = served[part];
    fork
      send_symbol(first, value);
      begin
        wait_edge(first + 8 * part + offset);
        axi_read(window + CAPTURE_ROWS, row);
      end
    join
    idle(60);
    axi_read(window + CAPTURE_REPLACE, count_after);
    trials++;
    reached_here = served[part] != served_before;
    if (reached_here) begin
      reached[part][cleared]++;
    end

    expected = (cleared != 0) ? 0 : 1;
    if (count_after - count_before != 32'(expected)) begin
      count_errors[part][cleared]++;
      if (count_errors[part][cleared] <= 3) begin
        $display("%s FAIL: partition %0d, %s flag, read %0d cycles from the tone: CAPTURE_REPLACE went from %0d to %0d, expected %0d more%s",
                 NAME, part, (cleared != 0) ? "cleared" : "kept", offset, count_before, count_after, expected,
                 reached_here ? " (read served in the cycle after the capture start)" : "");
      end
      errors++;
    end
    if (row !== row_word(prep_value) && row !== row_word(value)) begin
      $display("%s FAIL: partition %0d, read %0d cycles from the tone: capture row 0 read 0x%0h, expected 0x%0h or 0x%0h",
               NAME, part, offset, row, row_word(prep_value), row_word(value));
      errors++;
    end
  endtask

  initial begin
    if (!PROBED) begin
      $display("%s NOTE: built without XTC_RTL_PROBES; whether the sweep reaches the cycle after each capture start is not checked",
               NAME);
    end
    reset_and_clear();
    axi_write(SYNC_PERIOD, 32'd1);
    axi_write(CTRL, 32'h3);
    idle(8);

    for (int part = 0; part < 4; part++) begin
      for (int cleared = 0; cleared < 2; cleared++) begin
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
          trial(part, cleared, offset);
        end
        if (count_errors[part][cleared] > 3) begin
          $display("%s FAIL: partition %0d, %s flag: %0d trials in all counted wrong", NAME, part,
                   (cleared != 0) ? "cleared" : "kept", count_errors[part][cleared]);
        end
        if (PROBED && reached[part][cleared] == 0) begin
          $display("%s FAIL: partition %0d, %s flag: no read was served in the cycle after the capture start",
                   NAME, part, (cleared != 0) ? "cleared" : "kept");
          errors++;
        end
        if (PROBED) begin
          $display("%s FIGURE partition %0d, %s flag: %0d reads served in the cycle after the capture start, %0d counts wrong",
                   NAME, part, (cleared != 0) ? "cleared" : "kept", reached[part][cleared], count_errors[part][cleared]);
        end else begin
          $display("%s FIGURE partition %0d, %s flag: %0d counts wrong", NAME, part,
                   (cleared != 0) ? "cleared" : "kept", count_errors[part][cleared]);
        end
      end
    end

    for (int part = 0; part < 4; part++) begin
      read_expect($sformatf("CAPTURE_SKIP of partition %0d", part), PARTITION0 + 20'(part << 16) + CAPTURE_SKIP, 32'd0);
    end
    $display("%s FIGURE trials %0d, errors %0d", NAME, trials, errors);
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
