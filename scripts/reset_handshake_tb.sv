// AXI handshakes around rst_n and axi_rst_n with the master's valid held high
module reset_handshake_tb;
  localparam string NAME = "HANDSHAKE";

  // Fall times after an axi_clk edge, within one axi_clk period; the clk
  // edges are at 0 and 8 ns
  localparam realtime OFFSETS [18] = '{0.5ns, 1ns, 2ns, 3ns, 4.5ns, 5ns, 6ns, 7ns, 7.5ns, 8.5ns, 9ns, 10ns, 11ns,
                                       12.5ns, 13ns, 14ns, 15ns, 15.5ns};
  localparam int FIRST_PERIOD = -1;
  localparam int LAST_PERIOD = 7;
  localparam realtime CLK_RESET_LENGTH = 80ns;
  localparam realtime AXI_RESET_LENGTH = 96ns;
  localparam logic [31:0] MU_RESET = 32'h8;

  `include "directed_top.svh"

  // Reset pulse beside the master
  realtime reset_delay;
  bit reset_axi_side;
  bit reset_request = 1'b0;
  bit reset_done = 1'b0;
  bit fell = 1'b0;
  realtime fall_time;
  realtime release_time;
  bit clk_in_reset = 1'b0;
  bit axi_in_reset = 1'b0;

  // Open transfer and what the monitor saw of it
  bit trial_active = 1'b0;
  bit open_transfer = 1'b0;
  bit handshaken = 1'b0;
  bit answered = 1'b0;
  realtime handshake_time;
  realtime presented_time;
  logic [1:0] answer_code;
  logic [31:0] answer_data;

  // Findings over all trials
  int handshakes_in_reset = 0;
  int late_handshake_trials = 0;
  int open_at_fall = 0;
  int open_not_slverr = 0;
  int outputs_in_reset = 0;
  int stray_answers = 0;
  int wrong_release_answers = 0;
  int abandoned_writes = 0;
  int abandoned_landed = 0;
  realtime latest_handshake = 0;
  realtime longest_release [2] = '{0, 0};
  int trial_handshakes_in_reset;
  realtime trial_first_late;
  int late_by_period [LAST_PERIOD - FIRST_PERIOD + 1];

  function automatic bit outputs_low();
    return !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid;
  endfunction

  task automatic note_outputs(input string when);
    if (!outputs_low()) begin
      outputs_in_reset++;
      if (outputs_in_reset <= 3) begin
        $display("%s FAIL: ready or valid output high %s, %0t after axi_rst_n fell", NAME, when, $realtime - fall_time);
      end
    end
  endtask

  initial begin
    forever begin
      wait (reset_request);
      reset_request = 1'b0;
      #(reset_delay);
      fall_time = $realtime;
      fell = 1'b1;
      if (reset_axi_side) begin
        axi_rst_n = 1'b0;
        axi_in_reset = 1'b1;
        #0.1ns;
        note_outputs("just after the fall");
        #(AXI_RESET_LENGTH - 0.1ns);
        axi_rst_n = 1'b1;
        axi_in_reset = 1'b0;
        release_time = $realtime;
      end else begin
        rst_n = 1'b0;
        clk_in_reset = 1'b1;
        #(CLK_RESET_LENGTH);
        rst_n = 1'b1;

        // The clk domain leaves reset at the second clk edge after the rise
        repeat (2) @(posedge clk);
        release_time = $realtime;
        @(negedge clk);
        clk_in_reset = 1'b0;
      end
      reset_done = 1'b1;
    end
  end

  always @(posedge clk or negedge clk) begin
    if (axi_in_reset) begin
      note_outputs("while axi_rst_n is asserted");
    end
  end

  // Handshakes and answers at the axi_clk edges. The ready outputs are
  // registered, so a handshake at one edge had its ready raised at the edge
  // before.
  realtime previous_axi_edge = 0;
  int raised_after_fall = 0;
  int answered_before_fall = 0;

  always @(posedge axi_clk) begin
    #0.1ns previous_axi_edge = $realtime - 0.1ns;
  end

  always @(posedge axi_clk) begin
    if (trial_active) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
          (s_axil_arvalid && s_axil_arready)) begin
        handshaken = 1'b1;
        open_transfer = 1'b1;
        handshake_time = $realtime;
        if (clk_in_reset && previous_axi_edge > fall_time) begin
          raised_after_fall++;
          $display("%s FAIL: ready raised %0t after the rst_n fall", NAME, previous_axi_edge - fall_time);
        end
        if (clk_in_reset) begin
          if (trial_handshakes_in_reset == 0) begin
            trial_first_late = $realtime - fall_time;
          end
          handshakes_in_reset++;
          trial_handshakes_in_reset++;
          if ($realtime - fall_time > latest_handshake) begin
            latest_handshake = $realtime - fall_time;
          end
        end
      end
      if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
        if (!open_transfer) begin
          stray_answers++;
          $display("%s FAIL: answer %0d with no open transfer, %0t after the fall", NAME,
                   s_axil_bvalid ? s_axil_bresp : s_axil_rresp, $realtime - fall_time);
        end
        answered = 1'b1;
        open_transfer = 1'b0;

        // Answers are registered, so the valid rose one edge earlier
        presented_time = $realtime - 16ns;
        answer_code = s_axil_bvalid ? s_axil_bresp : s_axil_rresp;
        answer_data = s_axil_rdata;
      end
    end
  end

  // Transfers one after another, valid held high whenever none is open,
  // until one taken after the reset has its answer
  task automatic trial(input bit axi_side, input bit write, input int period, input int offset);
    realtime start;
    realtime taken;
    logic [31:0] before_data;
    logic [31:0] after_data;
    logic [31:0] value;
    bit abandoned = 1'b0;
    bit done = 1'b0;
    bit fell_before;
    int age;

    before_data = 32'h1000 + 32'(period * 18 + offset + 1);
    after_data = 32'h2000 + 32'(period * 18 + offset + 1);
    if (axi_side && write) begin
      axi_write(SYNC_PHASE, 32'd0);
    end
    idle(8);

    // The reference edge is two axi_clk edges ahead, so a fall one period
    // before it is still to come
    axi_step();
    start = $realtime - 4ns + 32ns;
    fell = 1'b0;
    reset_done = 1'b0;
    handshaken = 1'b0;
    answered = 1'b0;
    open_transfer = 1'b0;
    trial_handshakes_in_reset = 0;
    reset_axi_side = axi_side;
    reset_delay = start + period * 16ns + OFFSETS[offset] - $realtime;
    reset_request = 1'b1;
    trial_active = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axi_step();
    axi_step();

    while (!done) begin
      fell_before = fell;
      handshaken = 1'b0;
      answered = 1'b0;
      if (write) begin
        s_axil_awaddr = fell_before ? SYNC_PERIOD : SYNC_PHASE;
        s_axil_wdata = fell_before ? after_data : before_data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end else begin
        s_axil_araddr = MU;
        s_axil_arvalid = 1'b1;
      end

      age = 0;
      while (!handshaken && age < AXI_TIMEOUT) begin
        @(negedge clk);
        age++;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      if (!handshaken) begin
        $display("%s FAIL: %s trial %0d/%0d: no transfer taken", NAME, axi_side ? "axi_rst_n" : "rst_n", period,
                 offset);
        errors++;
        break;
      end
      taken = handshake_time;

      // An axi_rst_n fall drops the answer of the open transfer
      age = 0;
      while (!answered && age < AXI_TIMEOUT && !(axi_side && fell && fall_time > taken)) begin
        @(negedge clk);
        age++;
      end
      if (axi_side && fell && fall_time > taken && !answered) begin
        open_transfer = 1'b0;
        if (write && !fell_before) begin
          abandoned = 1'b1;
          abandoned_writes++;
        end
        continue;
      end
      if (!answered) begin
        $display("%s FAIL: %s trial %0d/%0d: transfer never answered", NAME, axi_side ? "axi_rst_n" : "rst_n",
                 period, offset);
        errors++;
        break;
      end

      // Open when the clk domain entered reset
      // An OKAY at the first axi_clk edge after the fall was answered by the
      // clk side before it, and only its completion crossed afterwards
      if (!axi_side && fell && taken < fall_time && presented_time > fall_time) begin
        open_at_fall++;
        if (answer_code == 2'b00 && presented_time - fall_time <= 16ns) begin
          answered_before_fall++;
        end else if (answer_code != 2'b10 || (!write && answer_data != 32'd0)) begin
          open_not_slverr++;
          if (open_not_slverr <= 3) begin
            $display("%s FAIL: rst_n trial %0d/%0d: transfer taken %0t before the fall and answered %0t after it: %0d, data 0x%0h",
                     NAME, period, offset, fall_time - taken, presented_time - fall_time, answer_code, answer_data);
          end
        end
      end else if (!axi_side && fell && taken > fall_time && !(reset_done && taken > release_time)) begin
        if (answer_code != 2'b10 || (!write && answer_data != 32'd0)) begin
          open_not_slverr++;
          $display("%s FAIL: rst_n trial %0d/%0d: transfer taken %0t after the fall answered %0d, data 0x%0h",
                   NAME, period, offset, taken - fall_time, answer_code, answer_data);
        end
      end else if (!fell || presented_time < fall_time || (reset_done && taken > release_time)) begin
        if (answer_code != 2'b00 || (!write && answer_data != MU_RESET)) begin
          wrong_release_answers++;
          $display("%s FAIL: %s trial %0d/%0d: transfer taken %0t from the fall answered %0d data 0x%0h", NAME,
                   axi_side ? "axi_rst_n" : "rst_n", period, offset, taken - fall_time, answer_code, answer_data);
        end
      end
      done = reset_done && taken > release_time;
      if (done && taken - release_time > longest_release[axi_side]) begin
        longest_release[axi_side] = taken - release_time;
      end
    end

    while (!reset_done) begin
      @(negedge clk);
    end
    idle(20);
    trial_active = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (trial_handshakes_in_reset > 0) begin
      late_handshake_trials++;
      late_by_period[period - FIRST_PERIOD]++;
      if (late_handshake_trials <= 4) begin
        $display("%s FAIL: %s, rst_n falling %0t after axi_clk edge %0d: transfer taken %0t after the fall", NAME,
                 write ? "write" : "read", OFFSETS[offset], period, trial_first_late);
      end
    end

    // What the writes left behind. The last transfer wrote SYNC_PERIOD when
    // it was offered after the fall.
    if (write && done) begin
      axi_read(fell_before ? SYNC_PERIOD : SYNC_PHASE, value);
      if (value != (fell_before ? after_data : before_data)) begin
        $display("%s FAIL: %s trial %0d/%0d: last write not read back, 0x%0h", NAME, axi_side ? "axi_rst_n" : "rst_n",
                 period, offset, value);
        errors++;
      end
      if (fell_before) begin
        axi_read(SYNC_PHASE, value);
        if (!axi_side && value != 32'd0) begin
          $display("%s FAIL: rst_n trial %0d/%0d: SYNC_PHASE read 0x%0h after the reset", NAME, period, offset,
                   value);
          errors++;
        end
        if (abandoned && value == before_data) begin
          abandoned_landed++;
        end
      end
    end
  endtask

  task automatic sweep(input bit axi_side, input bit write);
    for (int period = FIRST_PERIOD; period <= LAST_PERIOD; period++) begin
      for (int offset = 0; offset < 18; offset++) begin
        trial(axi_side, write, period, offset);
      end
    end
  endtask

  // A coefficient write waits behind a clear, so it is surely open when
  // rst_n falls
  task automatic open_behind_clear();
    axi_write(20'h0000C, 32'd1);
    trial_active = 1'b1;
    open_transfer = 1'b0;
    answered = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_awaddr = PARTITION0 + 20'h00124;
    s_axil_wdata = 32'h0055_0033;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!open_transfer) begin
      @(negedge clk);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    idle(100);
    if (answered) begin
      $display("%s FAIL: coefficient write answered during the clear", NAME);
      errors++;
    end
    reset_axi_side = 1'b0;
    reset_done = 1'b0;
    reset_delay = 1.5ns;
    reset_request = 1'b1;
    while (!answered && !reset_done) begin
      @(negedge clk);
    end
    if (!answered || answer_code != 2'b10) begin
      $display("%s FAIL: coefficient write open at the fall answered %0d (answered %0b)", NAME, answer_code,
               answered);
      errors++;
    end else begin
      $display("%s FIGURE coefficient write open at the fall answered SLVERR %0t after it", NAME,
               presented_time - fall_time + 16ns);
    end
    while (!reset_done) begin
      @(negedge clk);
    end
    trial_active = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    reset_and_clear();

    open_behind_clear();
    sweep(1'b0, 1'b1);
    sweep(1'b0, 1'b0);
    $display("%s FIGURE rst_n: %0d trials, %0d handshakes in reset (latest %0t after the fall) in %0d trials, %0d open at the fall, %0d of them not SLVERR",
             NAME, 2 * 18 * (LAST_PERIOD - FIRST_PERIOD + 1), handshakes_in_reset, latest_handshake,
             late_handshake_trials, open_at_fall, open_not_slverr);
    begin
      string counts = "";
      foreach (late_by_period[k]) begin
        counts = {counts, $sformatf(" %0d", late_by_period[k])};
      end
      $display("%s FIGURE rst_n trials with a handshake in reset, by axi_clk edge of the fall from %0d:%s", NAME,
               FIRST_PERIOD, counts);
    end
    $display("%s FIGURE rst_n: first transfer taken at most %0t after the clk domain left reset", NAME,
             longest_release[0]);
    $display("%s FIGURE rst_n: %0d answers at the first axi_clk edge after the fall were OKAY, answered before it",
             NAME, answered_before_fall);
    // No handshake at any axi_clk edge from the fall until the clk domain
    // is out of reset, also where the ready was raised before the fall
    if (late_handshake_trials > 0) begin
      $display("%s FAIL: %0d rst_n trials completed a handshake while the clk domain was in reset, latest %0t after the fall",
               NAME, late_handshake_trials, latest_handshake);
      errors++;
    end
    if (raised_after_fall > 0) begin
      $display("%s FAIL: %0d readies raised after the rst_n fall", NAME, raised_after_fall);
      errors++;
    end
    if (open_not_slverr > 0) begin
      $display("%s FAIL: %0d transfers open at the rst_n fall were not answered SLVERR", NAME, open_not_slverr);
      errors++;
    end

    sweep(1'b1, 1'b1);
    sweep(1'b1, 1'b0);
    $display("%s FIGURE axi_rst_n: %0d trials, outputs high in reset %0d times, %0d stray answers, %0d writes open at the fall of which %0d landed",
             NAME, 2 * 18 * (LAST_PERIOD - FIRST_PERIOD + 1), outputs_in_reset, stray_answers, abandoned_writes,
             abandoned_landed);
    $display("%s FIGURE axi_rst_n: first transfer taken at most %0t after the release", NAME, longest_release[1]);
    if (outputs_in_reset > 0 || stray_answers > 0) begin
      errors++;
    end
    errors += wrong_release_answers;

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
