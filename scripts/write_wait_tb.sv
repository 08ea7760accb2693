// Register writes and an LMS update of a group whose windows follow each
// other, and writes that reach a partition as its group's window opens
module write_wait_tb;
  import xtc_pkg::*;

  localparam string NAME = "WAIT";

  // Longest answer to a write behind windows of its group, and longest time
  // from an error beat to its rows
  localparam int WRITE_BAR = 2112;
  localparam int UPDATE_BAR = 2048 + 600;

  // Longest answer to a write during a 2,048-tone symbol, as measured on the
  // design before the bound on the window wait
  localparam int NORMAL_BAR = (LANES == 7) ? 38 : 30;

  localparam int STREAM_CYCLES = 12000;
  localparam int PARTITION3_STREAM_CYCLES = 6000;
  localparam int ANSWER_LIMIT = 20000;
  localparam int WRITE_SLOT = 4;
  localparam int UPDATE_MU = 6;

  `include "directed_top.svh"

  function automatic logic [19:0] coefficient(input int partition, input int group, input int victim, input int slot);
    return 20'h40000 + 20'(partition) * 20'h10000 + 20'(group << 8) + 20'(victim << 5) + 20'(slot << 2);
  endfunction

  // Coefficient word as it reads back, sign bits copied
  function automatic logic [31:0] coefficient_word(input int i_part, input int q_part);
    logic [8:0] i_bits = 9'(i_part);
    logic [8:0] q_bits = 9'(q_part);
    return {{7{i_bits[8]}}, i_bits, {7{q_bits[8]}}, q_bits};
  endfunction

  function automatic int saturate9(input int value);
    if (value > 255) return 255;
    if (value < -256) return -256;
    return value;
  endfunction

  // A write that may wait longer than AXI_TIMEOUT. Returns the clk cycles
  // from the AW/W handshake to the first edge with bvalid.
  task automatic timed_write(input logic [19:0] address, input logic [31:0] data, output longint answer_cycles);
    longint accepted;
    int age = 0;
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
    accepted = cycles;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && cycles - accepted < ANSWER_LIMIT) begin
      axi_step();
    end
    answer_cycles = cycles - accepted;
    if (age >= AXI_TIMEOUT || s_axil_bvalid !== 1'b1) begin
      $display("%s FAIL: write to %h never answered", NAME, address);
      errors++;
      answer_cycles = ANSWER_LIMIT;
    end else if (s_axil_bresp != 2'b00) begin
      $display("%s FAIL: write to %h answered %0d", NAME, address, s_axil_bresp);
      errors++;
    end
    s_axil_bready = 1'b1;
    axi_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_check(input string what, input logic [19:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      $display("%s FAIL: %s read 0x%0h, expected 0x%0h", NAME, what, value, expected);
      errors++;
    end
  endtask

  task automatic beat(input logic sos, input logic [191:0] data);
    tone_in_valid = 1'b1;
    tone_in_sos = sos;
    tone_in_data = data;
    @(negedge clk);
    tone_in_valid = 1'b0;
    tone_in_sos = 1'b0;
  endtask

  // Tone stream beside the register accesses. It waits delay cycles, then
  // sends a beat every spacing cycles for the given duration, with sos on
  // the first beat of every symbol of the given length. One-tone symbols
  // make every beat tone 0 of group 0, so position 0 of local group 0 in
  // partition 0.
  int stream_delay;
  int stream_spacing;
  int stream_duration;
  int stream_symbol = 1;
  bit stream_request = 1'b0;
  bit stream_running = 1'b0;
  int beats_in = 0;

  initial begin
    forever begin
      longint stop;
      int tone;
      wait (stream_request);
      stream_request = 1'b0;
      stream_running = 1'b1;
      idle(stream_delay);
      tone = 0;
      stop = cycles + stream_duration;
      while (cycles < stop) begin
        beats_in++;
        beat(tone == 0, {8{24'(beats_in * 4099)}});
        tone = (tone + 1) % stream_symbol;
        idle(stream_spacing - 1);
      end
      stream_running = 1'b0;
    end
  end

  task automatic start_stream(input int delay, input int spacing, input int duration, input int symbol);
    stream_delay = delay;
    stream_spacing = spacing;
    stream_duration = duration;
    stream_symbol = symbol;
    stream_request = 1'b1;
    wait (stream_running);
  endtask

  task automatic finish_stream();
    while (stream_running) begin
      @(negedge clk);
    end
  endtask

  // Writes behind windows of one group, arriving 200 + phase cycles after
  // the first beat of the stream, and the accesses that follow each
  longint worst_wait;
  int worst_victim;
  int worst_phase;
  int over_bar;
  int case_number = 0;

  task automatic judge_wait(input string what, input int spacing, input int victim, input int phase,
                            input longint answer_cycles);
    if (answer_cycles > worst_wait) begin
      worst_wait = answer_cycles;
      worst_victim = victim;
      worst_phase = phase;
    end
    if (answer_cycles > WRITE_BAR) begin
      over_bar++;
      if (over_bar <= 3) begin
        $display("%s FAIL: spacing %0d, victim %0d, phase %0d: %s answered %0d cycles after its handshake, bar %0d",
                 NAME, spacing, victim, phase, what, answer_cycles, WRITE_BAR);
      end
    end
  endtask

  task automatic write_case(input int spacing, input int victim, input int phase);
    logic [19:0] address = coefficient(0, 0, victim, WRITE_SLOT);
    logic [19:0] other_address = coefficient(0, 1, victim, WRITE_SLOT);
    logic [31:0] data;
    logic [31:0] second_data;
    logic [31:0] other_data;
    longint answer_cycles;

    case_number++;
    data = coefficient_word(case_number % 200 - 100, 77 - case_number % 150);
    second_data = coefficient_word(100 - case_number % 200, case_number % 150 - 77);
    other_data = coefficient_word(-case_number % 120, case_number % 90);

    // The write goes out on the same axi_clk phase in every case, and the
    // stream's start moves by single clk cycles
    axi_step();
    start_stream(spacing - phase, spacing, STREAM_CYCLES, 1);
    idle(spacing + 200);
    timed_write(address, data, answer_cycles);
    judge_wait("write", spacing, victim, phase, answer_cycles);

    // Accesses after it, while the stream runs
    read_check($sformatf("victim %0d phase %0d read back", victim, phase), address, data);
    axi_write(other_address, other_data);
    read_check($sformatf("victim %0d phase %0d local group 1", victim, phase), other_address, other_data);
    read_check($sformatf("victim %0d phase %0d CTRL", victim, phase), CTRL, 32'h1);
    timed_write(address, second_data, answer_cycles);
    judge_wait("second write", spacing, victim, phase, answer_cycles);
    read_check($sformatf("victim %0d phase %0d second read back", victim, phase), address, second_data);
    if (!stream_running && over_bar == 0) begin
      $display("%s FAIL: spacing %0d, victim %0d, phase %0d: accesses outlasted the stream", NAME, spacing, victim,
               phase);
      errors++;
    end
    finish_stream();
  endtask

  task automatic write_sweep(input int spacing, input int phases [$]);
    int victims [4] = '{1, 3, 5, 7};
    worst_wait = 0;
    over_bar = 0;
    foreach (victims[v]) begin
      foreach (phases[k]) begin
        write_case(spacing, victims[v], phases[k]);
      end
    end
    $display("%s FIGURE spacing %0d: %0d writes, longest answer %0d cycles (victim %0d, phase %0d), %0d over the bar",
             NAME, spacing, 2 * 4 * phases.size(), worst_wait, worst_victim, worst_phase, over_bar);
    if (over_bar > 0) begin
      $display("%s FAIL: spacing %0d: %0d writes answered later than %0d cycles", NAME, spacing, over_bar, WRITE_BAR);
      errors++;
    end
  endtask

  int partition_drops = 0;

  // The same at 3 lanes for partition 2: symbols of 12 tones two cycles
  // apart, so that tone 8, position 0 of group 2, starts local group 0 of
  // partition 2 every 24 cycles
  task automatic partition_case(input int victim, input int phase);
    logic [19:0] address = coefficient(2, 0, victim, WRITE_SLOT);
    logic [31:0] data;
    logic [31:0] value;
    longint answer_cycles;

    case_number++;
    data = coefficient_word(case_number % 200 - 100, 77 - case_number % 150);
    axi_step();
    start_stream(24 - phase, 2, STREAM_CYCLES, 12);
    idle(224);
    timed_write(address, data, answer_cycles);
    judge_wait("partition 2 write", 24, victim, phase, answer_cycles);
    read_check($sformatf("partition 2 victim %0d phase %0d read back", victim, phase), address, data);
    if (!stream_running && over_bar == 0) begin
      $display("%s FAIL: partition 2, victim %0d, phase %0d: accesses outlasted the stream", NAME, victim, phase);
      errors++;
    end
    finish_stream();

    // Four tones of a partition in eight cycles, every 24 cycles, fill its
    // tone slots at times, so some tones drop by rule and give no output
    idle(60);
    axi_read(DROP_WAIT, value);
    partition_drops += value;
    axi_write(DROP_WAIT, 32'd0);
  endtask

  // Writes during a 2,048-tone symbol at full rate, each to the local group
  // of partition 0 whose tones arrive about then
  task automatic normal_symbol();
    longint answer_cycles;
    longint longest = 0;
    longint start;

    axi_step();
    start_stream(0, 2, 4096, 2048);
    start = cycles;
    for (int j = 0; j < 14; j++) begin
      int victim = 2 * (j % 4) + 1;
      int group;
      while (cycles < start + 300 + 263 * j) begin
        @(negedge clk);
      end
      group = int'((cycles - start + 8 * (j % 3)) / 32);
      timed_write(coefficient(0, group, victim, j % 7), coefficient_word(j * 17 - 100, 90 - j * 13), answer_cycles);
      if (answer_cycles > longest) begin
        longest = answer_cycles;
      end
      if (answer_cycles > NORMAL_BAR) begin
        $display("%s FAIL: write to local group %0d during a full symbol answered %0d cycles after its handshake, bar %0d",
                 NAME, group, answer_cycles, NORMAL_BAR);
        errors++;
      end
    end
    finish_stream();
    $display("%s FIGURE full symbol: longest answer %0d cycles, bar %0d", NAME, longest, NORMAL_BAR);
  endtask

  // Rows of local group 0 before and after one LMS step
  int written_i [8][7];
  int written_q [8][7];
  logic [31:0] updated [8][7];

  task automatic expected_rows(input int sample_i [8], input int sample_q [8], input int error_i [8],
                               input int error_q [8]);
    for (int v = 0; v < 8; v++) begin
      for (int s = 0; s < 7; s++) begin
        int d = (s < v) ? s : s + 1;
        int product_i = error_i[v] * sample_i[d] + error_q[v] * sample_q[d];
        int product_q = error_q[v] * sample_i[d] - error_i[v] * sample_q[d];
        int step_i = (product_i + (1 << (UPDATE_MU - 1))) >>> UPDATE_MU;
        int step_q = (product_q + (1 << (UPDATE_MU - 1))) >>> UPDATE_MU;
        updated[v][s] = coefficient_word(saturate9(written_i[v][s] - step_i), saturate9(written_q[v][s] - step_q));
      end
    end
  endtask

  // A sync symbol captures local group 0 of the partition, its error beat
  // follows about 60 cycles later, and the stream runs on without further
  // sync symbols. Partition 0: one-tone symbols, spacing cycles apart, the
  // sync symbol being one more. Partition 3: symbols of 13 tones two cycles
  // apart, the first of them the sync symbol, so that tone 12, position 0 of
  // group 3, starts local group 0 of partition 3 every 26 cycles and the
  // beats for groups 0 to 2 come before the one for group 3.
  task automatic update_case(input int partition, input int spacing, input int duration);
    int sample_i [8] = '{-412, 305, -190, 77, 460, -333, 128, -251};
    int sample_q [8] = '{233, -118, 402, -367, -56, 190, -480, 341};
    int error_i [8] = '{25, -31, 18, -40, 12, 37, -22, 9};
    int error_q [8] = '{-14, 27, -35, 8, -29, 16, 33, -20};
    logic [191:0] sync_tone;
    logic [127:0] error_beat;
    logic [31:0] index;
    logic [31:0] value;
    longint beat_cycle;
    longint seen_cycle [8];
    int seen = 0;

    for (int p = 0; p < 8; p++) begin
      sync_tone[24 * p +: 24] = {12'(sample_i[p]), 12'(sample_q[p])};
      error_beat[16 * p +: 16] = {8'(error_i[p]), 8'(error_q[p])};
    end

    for (int v = 0; v < 8; v++) begin
      for (int s = 0; s < 7; s++) begin
        written_i[v][s] = (v * 7 + s) * 23 % 201 - 100;
        written_q[v][s] = (v * 7 + s) * 41 % 181 - 90;
        axi_write(coefficient(partition, 0, v, s), coefficient_word(written_i[v][s], written_q[v][s]));
      end
    end
    expected_rows(sample_i, sample_q, error_i, error_q);
    for (int v = 0; v < 8; v++) begin
      seen_cycle[v] = 0;
      for (int s = 0; s < 7; s++) begin
        if (updated[v][s] == coefficient_word(written_i[v][s], written_q[v][s])) begin
          $display("%s FAIL: victim %0d slot %0d does not change in the update", NAME, v, s);
          errors++;
        end
      end
    end

    // The next symbol is the only sync symbol for 65,535 symbols
    axi_write(MU, UPDATE_MU);
    axi_read(SYMBOL_INDEX, index);
    axi_write(SYNC_PERIOD, 32'd0);
    axi_write(SYNC_PHASE, (index + 1) & 32'hFFFF);
    axi_write(CTRL, 32'h3);
    idle(8);

    if (partition == 0) begin
      beats_in++;
      beat(1'b1, sync_tone);
      start_stream(spacing - 1, spacing, duration, 1);
      idle(58);
    end else begin
      for (int tone = 0; tone < 13; tone++) begin
        beats_in++;
        beat(tone == 0, (tone == 12) ? sync_tone : {8{24'(beats_in * 4099)}});
        idle(1);
      end
      start_stream(0, 2, duration, 13);
      idle(34);
      for (int group = 0; group < 3; group++) begin
        queue_error(cycle + 2 + 8 * group, {8{16'(group * 1031 + 77)}});
      end
      idle(24);
    end
    queue_error(cycle + 2, error_beat);
    wait_errors();
    @(posedge clk);
    beat_cycle = cycles;
    @(negedge clk);

    // One coefficient of each row, until every row has its new value
    while (seen < 8 && cycles < beat_cycle + UPDATE_BAR + 200) begin
      for (int v = 0; v < 8; v++) begin
        if (seen_cycle[v] == 0) begin
          axi_read(coefficient(partition, 0, v, v % 7), value);
          if (value == updated[v][v % 7]) begin
            seen_cycle[v] = cycles - beat_cycle;
            seen++;
          end else if (value != coefficient_word(written_i[v][v % 7], written_q[v][v % 7])) begin
            $display("%s FAIL: victim %0d slot %0d read 0x%0h during the update", NAME, v, v % 7, value);
            errors++;
          end
        end
      end
    end
    for (int v = 0; v < 8; v++) begin
      if (seen_cycle[v] == 0 || seen_cycle[v] > UPDATE_BAR) begin
        $display("%s FAIL: partition %0d, spacing %0d: row of victim %0d not updated %0d cycles after the error beat",
                 NAME, partition, spacing, v, UPDATE_BAR);
        errors++;
      end else begin
        $display("%s FIGURE partition %0d, spacing %0d: row of victim %0d read updated %0d cycles after the error beat",
                 NAME, partition, spacing, v, seen_cycle[v]);
      end
    end

    // Whole rows, while the stream still runs, or once the last window has
    // timed out after it when the update was late
    if (seen < 8) begin
      finish_stream();
      idle(2200);
    end
    for (int v = 0; v < 8; v++) begin
      for (int s = 0; s < 7; s++) begin
        read_check($sformatf("partition %0d victim %0d slot %0d after the update", partition, v, s),
                   coefficient(partition, 0, v, s), updated[v][s]);
      end
    end
    if (seen == 8 && !stream_running) begin
      $display("%s FAIL: partition %0d, spacing %0d: row reads outlasted the stream", NAME, partition, spacing);
      errors++;
    end
    finish_stream();

    read_expect("ERR_STALE after the update", PARTITION0 + 20'(partition << 16) + ERR_STALE, 32'd0);
    read_expect("CAPTURE_SKIP after the update", PARTITION0 + 20'(partition << 16) + CAPTURE_SKIP, 32'd0);

    // Symbols of 13 tones give partitions 0 to 2 four tones in eight
    // cycles, so some of theirs drop by rule
    if (partition != 0) begin
      idle(60);
      axi_read(DROP_WAIT, value);
      partition_drops += value;
      axi_write(DROP_WAIT, 32'd0);
    end
  endtask

  // A write that reaches the partition in the cycle its group's window is
  // announced waits for the window, whichever bank it writes (rule 2: the
  // window opens when the start register announces the group's first
  // vectored tone). Each trial writes one coefficient of partition 3's local
  // group 0, victim 0 (bank 0) or victim 1 (bank 1), at the same axi_clk
  // edge, and sends the symbol whose tone 12 starts that group a cycle later
  // than the trial before. The tone's output shows whether it read the old
  // or the new coefficient. At every shift both victims must show the same,
  // and each must change once, from old to new, within the sweep.
  localparam int SHIFT_FIRST = -16;
  localparam int SHIFT_LAST = 40;
  localparam int OPEN_SLOT = 0;
  localparam int OPEN_NEW_I = 200;
  localparam int OPEN_NEW_Q = -150;

  logic [23:0] open_marker;
  logic [191:0] open_output;
  bit open_seen;

  // The output of the tone whose port 7 carries the marker. Victim 7 has no
  // coefficient in this case, so its port passes the input unchanged.
  always @(posedge clk) begin
    if (rst_n && tone_out_valid && tone_out_data[24 * 7 +: 24] == open_marker) begin
      open_output = tone_out_data;
      open_seen = 1'b1;
    end
  end

  task automatic open_trial(input int victim, input int shift, input int trial, output logic [23:0] port);
    longint reference;
    int tones = (LANES == 3) ? 13 : 16;
    logic [191:0] data;

    axi_write(coefficient(3, 0, victim, OPEN_SLOT), coefficient_word(0, 0));
    idle(60);
    open_marker = 24'h800000 + 24'(trial);
    open_seen = 1'b0;
    reference = axi_edge(cycle + 120);
    fork
      axi_write_at(reference, coefficient(3, 0, victim, OPEN_SLOT), coefficient_word(OPEN_NEW_I, OPEN_NEW_Q));
      for (int tone = 0; tone < tones; tone++) begin
        for (int p = 0; p < 8; p++) begin
          data[24 * p +: 24] = {12'(410 - 37 * p), 12'(-290 + 53 * p)};
        end
        data[24 * 7 +: 24] = (tone == 12) ? open_marker : 24'(tone);
        beats_in++;
        send_tone(reference + shift + 2 * (tone - 12), tone == 0, data);
      end
    join
    idle(80);
    if (!open_seen) begin
      $display("%s FAIL: window opening, victim %0d, shift %0d: tone 12 gave no output", NAME, victim, shift);
      errors++;
    end
    port = open_output[24 * victim +: 24];
  endtask

  task automatic window_open_case();
    logic [23:0] old_port [2];
    logic [23:0] new_port [2];
    logic [23:0] port;
    bit uses_new [2][SHIFT_LAST - SHIFT_FIRST + 1];
    int first_new [2];
    int trial = 0;
    logic [31:0] value;

    // A window that a stream before left open at 4 to 7 lanes (its group's
    // later positions never came) closes at its time-out. Then VECTOR_EN on,
    // no sync symbol, no coefficient in the way.
    idle(2200);
    axi_write(SYNC_PERIOD, 32'd0);
    axi_write(SYNC_PHASE, 32'd1);
    axi_write(CTRL, 32'h1);
    for (int v = 0; v < 8; v++) begin
      for (int slot = 0; slot < 7; slot++) begin
        axi_write(coefficient(3, 0, v, slot), coefficient_word(0, 0));
      end
    end

    // The extremes: a tone long before the write reads the old coefficient,
    // one long after it the new
    for (int v = 0; v < 2; v++) begin
      open_trial(v, SHIFT_FIRST - 30, trial++, old_port[v]);
      open_trial(v, SHIFT_LAST + 30, trial++, new_port[v]);
      if (old_port[v] == new_port[v]) begin
        $display("%s FAIL: window opening, victim %0d: the new coefficient does not change the output", NAME, v);
        errors++;
      end
    end

    for (int shift = SHIFT_FIRST; shift <= SHIFT_LAST; shift++) begin
      for (int v = 0; v < 2; v++) begin
        open_trial(v, shift, trial++, port);
        uses_new[v][shift - SHIFT_FIRST] = (port == new_port[v]);
        if (port != new_port[v] && port != old_port[v]) begin
          $display("%s FAIL: window opening, victim %0d, shift %0d: output 0x%0h is neither the old 0x%0h nor the new 0x%0h",
                   NAME, v, shift, port, old_port[v], new_port[v]);
          errors++;
        end
      end
      if (uses_new[0][shift - SHIFT_FIRST] != uses_new[1][shift - SHIFT_FIRST]) begin
        $display("%s FAIL: window opening, shift %0d: victim 0 (bank 0) read the %s coefficient and victim 1 (bank 1) the %s",
                 NAME, shift, uses_new[0][shift - SHIFT_FIRST] ? "new" : "old",
                 uses_new[1][shift - SHIFT_FIRST] ? "new" : "old");
        errors++;
      end
    end

    for (int v = 0; v < 2; v++) begin
      int changes = 0;
      first_new[v] = SHIFT_LAST + 1;
      for (int k = 1; k <= SHIFT_LAST - SHIFT_FIRST; k++) begin
        if (uses_new[v][k] != uses_new[v][k - 1]) changes++;
      end
      for (int k = SHIFT_LAST - SHIFT_FIRST; k >= 0 && uses_new[v][k]; k--) begin
        first_new[v] = SHIFT_FIRST + k;
      end
      if (changes != 1 || uses_new[v][0] || !uses_new[v][SHIFT_LAST - SHIFT_FIRST]) begin
        $display("%s FAIL: window opening, victim %0d: %0d changes between old and new over shifts %0d to %0d",
                 NAME, v, changes, SHIFT_FIRST, SHIFT_LAST);
        errors++;
      end
    end
    $display("%s FIGURE window opening: %0d trials, new coefficient read from shift %0d (victim 0, bank 0) and %0d (victim 1, bank 1)",
             NAME, trial, first_new[0], first_new[1]);

    idle(60);
    axi_read(DROP_WAIT, value);
    partition_drops += value;
    axi_write(DROP_WAIT, 32'd0);
  endtask

  // +run=1 runs the writes and partition 0's update, +run=2 partition 3's
  // update alone, +run=3 the window's opening alone, and no run argument
  // all of them
  int run_number = 0;

  initial begin
    void'($value$plusargs("run=%d", run_number));
    reset_and_clear();

    // SYNC_PERIOD 1 keeps the index at 0, so no symbol is a sync symbol
    axi_write(SYNC_PHASE, 32'd1);
    idle(8);

    if (run_number == 2 || run_number == 3) begin
      // partition 3's update or the window's opening alone
    end else if (LANES == 7) begin
      write_sweep(200, '{0, 1, 2, 3, 4, 5, 6, 7, 64, 131, 199});
      write_sweep(8, '{0, 1, 2, 3, 4, 5, 6, 7});
      write_sweep(1000, '{0, 1, 2, 3, 500, 999});
    end else begin
      write_sweep(24, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23});
      write_sweep(25, '{0, 7});
      worst_wait = 0;
      over_bar = 0;
      partition_case(3, 0);
      partition_case(7, 13);
      $display("%s FIGURE partition 2: 2 writes, longest answer %0d cycles, %0d over the bar", NAME, worst_wait,
               over_bar);
      if (over_bar > 0) errors++;
    end
    if (run_number == 0 || run_number == 1) begin
      normal_symbol();
      update_case(0, (LANES == 7) ? 200 : 24, STREAM_CYCLES);
    end
    if (run_number == 0 || run_number == 2) begin
      update_case(3, 2, PARTITION3_STREAM_CYCLES);
    end
    if (run_number == 0 || run_number == 3) begin
      window_open_case();
    end
    idle(60);

    read_expect("DROP_WAIT", DROP_WAIT, 32'd0);
    if (beats_out + partition_drops != beats_in) begin
      $display("%s FAIL: %0d beats out and %0d dropped by rule for %0d beats in", NAME, beats_out, partition_drops,
               beats_in);
      errors++;
    end
    $display("%s FIGURE beats in %0d, beats out %0d, errors %0d", NAME, beats_in, beats_out, errors);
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
