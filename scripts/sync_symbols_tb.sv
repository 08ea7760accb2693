// Error beats are taken only for groups captured in the current sync symbol
module sync_symbols_tb;
  localparam string NAME = "SYNC";
  localparam int DURING_FIRST = 0;
  localparam int DURING_LAST = 4;
  localparam int STEP = 8;
  localparam int OVERFLOW_GROUPS = 96;
  localparam int EARLY_GROUPS = 16;
  localparam int WORDS = 9;
  localparam int TAKEN_GROUPS = 16;
  localparam int STALE_CHECKS = 7;
  localparam int STALE_GROUP [STALE_CHECKS] = '{16, 127, 255, 508, 509, 510, 511};

  `include "directed_top.svh"

  // Coefficient words read in each group
  localparam int WORD_VICTIM [WORDS] = '{0, 0, 0, 0, 0, 0, 0, 3, 7};
  localparam int WORD_SLOT [WORDS] = '{0, 1, 2, 3, 4, 5, 6, 2, 6};

  // Samples of 200 to 799 (I) and -400 to 99 (Q) and errors of 20 to 59 (I)
  // and -30 to 19 (Q), so that one step at MU = 8 moves most coefficients
  function automatic logic [191:0] tone_value(input int tag, input int index);
    logic [191:0] tone;
    for (int port = 0; port < 8; port++) begin
      int sample_i = 200 + (index * 3 + port * 97 + tag * 41) % 600;
      int sample_q = -400 + (index * 7 + port * 53 + tag * 29) % 500;
      tone[24 * port +: 24] = {12'(sample_i), 12'(sample_q)};
    end
    return tone;
  endfunction

  function automatic logic [127:0] error_value(input int tag, input int group);
    logic [127:0] error;
    for (int port = 0; port < 8; port++) begin
      int error_i = 20 + (group * 5 + port * 7 + tag * 3) % 40;
      int error_q = -30 + (group * 3 + port * 11 + tag * 13) % 50;
      error[16 * port +: 16] = {8'(error_i), 8'(error_q)};
    end
    return error;
  endfunction

  function automatic logic [31:0] start_word(input int group, input int victim, input int slot);
    return coef_word((group * 7 + victim * 13 + slot * 5) % 200 - 100, (group * 11 + victim * 3 + slot * 17) % 180 - 90);
  endfunction

  // A symbol of count tones, one every two cycles from its sos
  task automatic send_symbol(input longint first, input int count, input int tag);
    for (int index = 0; index < count; index++) begin
      send_tone(first + 2 * index, index == 0, tone_value(tag, index));
    end
  endtask

  task automatic write_words(input int group);
    for (int k = 0; k < WORDS; k++) begin
      axi_write(coef_address(group, WORD_VICTIM[k], WORD_SLOT[k]), start_word(group, WORD_VICTIM[k], WORD_SLOT[k]));
    end
  endtask

  task automatic read_words(input int group, output logic [31:0] words [WORDS]);
    for (int k = 0; k < WORDS; k++) begin
      axi_read(coef_address(group, WORD_VICTIM[k], WORD_SLOT[k]), words[k]);
    end
  endtask

  // Words of a group after one step of that tone and error
  function automatic void stepped_words(input logic [31:0] base [WORDS], input logic [191:0] tone,
                                        input logic [127:0] error, output logic [31:0] words [WORDS]);
    for (int k = 0; k < WORDS; k++) begin
      words[k] = lms_word(base[k], tone, error, WORD_VICTIM[k], WORD_SLOT[k], STEP);
    end
  endfunction

  function automatic bit same_words(input logic [31:0] left [WORDS], input logic [31:0] right [WORDS]);
    for (int k = 0; k < WORDS; k++) begin
      if (left[k] !== right[k]) return 0;
    end
    return 1;
  endfunction

  task automatic setup();
    restart();
    axi_write(SYNC_PERIOD, 32'd1);
    axi_write(MU, STEP);
    axi_write(CTRL, 32'h3);
  endtask

  // Groups whose words differ, and how many of them were listed
  localparam int LISTED = 6;
  int failed_groups;
  int listed_groups;

  task automatic check_words(input string what, input int group, input logic [31:0] expected [WORDS]);
    logic [31:0] seen [WORDS];
    int first;
    int differ;
    read_words(group, seen);
    first = -1;
    differ = 0;
    for (int k = 0; k < WORDS; k++) begin
      if (seen[k] !== expected[k]) begin
        differ++;
        if (first < 0) first = k;
      end
    end
    if (differ > 0) begin
      failed_groups++;
      errors++;
      if (listed_groups < LISTED) begin
        listed_groups++;
        $display("%s FAIL: %s, group %0d victim %0d slot %0d reads 0x%0h, expected 0x%0h (%0d of %0d words differ)",
                 NAME, what, group, WORD_VICTIM[first], WORD_SLOT[first], seen[first], expected[first], differ, WORDS);
      end
    end
  endtask

  task automatic count_groups(input string what);
    if (failed_groups > listed_groups) begin
      $display("%s FAIL: %s, %0d groups in all", NAME, what, failed_groups);
    end
    failed_groups = 0;
    listed_groups = 0;
  endtask

  // Case A: beats that overflowed in one sync symbol come again in the next,
  // which captures nothing, and every one of them is stale
  logic [31:0] start_words [OVERFLOW_GROUPS][WORDS];
  logic [31:0] after_words [OVERFLOW_GROUPS][WORDS];
  bit overflowed [OVERFLOW_GROUPS];

  task automatic overflow_case();
    longint first;
    logic [31:0] taken [WORDS];
    logic [31:0] value;
    int overflows;
    int unchanged;
    int part_overflows [4];
    int part_unchanged [4];
    int stale;

    setup();
    for (int group = 0; group < OVERFLOW_GROUPS; group++) begin
      write_words(group);
      read_words(group, start_words[group]);
    end

    // Beats on consecutive edges after the symbol's last tone
    first = cycle + 20;
    send_symbol(first, 2048, 1);
    for (int group = 0; group < OVERFLOW_GROUPS; group++) begin
      queue_error(first + 2 * 2047 + 40 + group, error_value(1, group));
    end
    wait_errors();
    wait_updates();

    // A group that was taken has stepped words, an overflowed one its own
    overflows = 0;
    unchanged = 0;
    for (int part = 0; part < 4; part++) begin
      axi_read(PARTITION0 + 20'(part << 16) + ERR_OVERFLOW, value);
      part_overflows[part] = int'(value);
      part_unchanged[part] = 0;
      overflows += part_overflows[part];
    end
    sum_expect("case A ERR_STALE in the first symbol", ERR_STALE, 0);
    for (int group = 0; group < OVERFLOW_GROUPS; group++) begin
      read_words(group, after_words[group]);
      stepped_words(start_words[group], tone_value(1, 4 * group), error_value(1, group), taken);
      if (same_words(taken, start_words[group])) begin
        $display("%s FAIL: case A data leaves group %0d unchanged by its step", NAME, group);
        errors++;
      end
      overflowed[group] = same_words(after_words[group], start_words[group]);
      if (overflowed[group]) begin
        unchanged++;
        part_unchanged[group % 4]++;
      end else if (!same_words(after_words[group], taken)) begin
        $display("%s FAIL: case A group %0d victim 0 slot 0 reads 0x%0h after its beat, expected 0x%0h or 0x%0h",
                 NAME, group, after_words[group][0], start_words[group][0], taken[0]);
        errors++;
      end
    end
    $display("%s FIGURE case A ERR_OVERFLOW %0d, groups left unchanged %0d", NAME, overflows, unchanged);
    for (int part = 0; part < 4; part++) begin
      if (part_overflows[part] != part_unchanged[part]) begin
        $display("%s FAIL: case A partition %0d counts %0d overflows but %0d groups are unchanged", NAME, part,
                 part_overflows[part], part_unchanged[part]);
        errors++;
      end
    end
    if (overflows == 0) begin
      $display("%s FAIL: case A no beat overflowed, so no group stayed fresh", NAME);
      errors++;
    end

    // The next sync symbol without ADAPT_EN captures nothing. Writes to
    // both counters clear PSTATUS bit 5, so the bit read afterwards is set by
    // that symbol's beats alone.
    clear_counters(ERR_STALE);
    clear_counters(ERR_OVERFLOW);
    for (int part = 0; part < 4; part++) begin
      axi_read(PARTITION0 + 20'(part << 16) + PSTATUS, value);
      if (value[5]) begin
        $display("%s FAIL: case A PSTATUS of partition %0d reads 0x%0h after the counters were cleared", NAME, part,
                 value);
        errors++;
      end
    end
    axi_write(CTRL, 32'h1);
    first = cycle + 20;
    for (int group = 0; group < OVERFLOW_GROUPS; group++) begin
      queue_error(first + 60 + 8 * group, error_value(2, group));
    end
    send_symbol(first, 2048, 2);
    wait_errors();
    wait_updates();

    read_sum(ERR_STALE, stale);
    if (stale == OVERFLOW_GROUPS) begin
      $display("%s FIGURE case A ERR_STALE in the second symbol %0d", NAME, stale);
    end else begin
      $display("%s FAIL: case A ERR_STALE in the second symbol summed %0d, expected %0d", NAME, stale,
               OVERFLOW_GROUPS);
      errors++;
    end
    sum_expect("case A ERR_OVERFLOW in the second symbol", ERR_OVERFLOW, 0);
    for (int part = 0; part < 4; part++) begin
      axi_read(PARTITION0 + 20'(part << 16) + PSTATUS, value);
      if (!value[5]) begin
        $display("%s FAIL: case A PSTATUS of partition %0d reads 0x%0h, bit 5 clear", NAME, part, value);
        errors++;
      end
    end
    for (int group = 0; group < OVERFLOW_GROUPS; group++) begin
      check_words(overflowed[group] ? "case A overflowed group changed" : "case A taken group changed again", group,
                  after_words[group]);
    end
    count_groups("case A groups changed by the second symbol");
    read_expect("case A DROP_WAIT", DROP_WAIT, 32'd0);
    read_expect("case A ERR_EXCESS", ERR_EXCESS, 32'd0);
  endtask

  // Case B: beats of a sync symbol that come before its captures are stale,
  // although the symbol before captured those groups, and the captures are
  // taken
  task automatic early_case();
    longint first;
    logic [31:0] base [EARLY_GROUPS][WORDS];
    logic [31:0] value;
    int skips;
    int replaces;
    int uncaptured;

    setup();
    for (int group = 0; group < EARLY_GROUPS; group++) begin
      write_words(group);
      read_words(group, base[group]);
    end
    first = cycle + 20;
    send_symbol(first, 4 * EARLY_GROUPS, 3);
    idle(100);
    read_sum(CAPTURE_SKIP, skips);
    read_sum(CAPTURE_REPLACE, replaces);
    clear_counters(ERR_STALE);

    first = cycle + 20;
    for (int group = 0; group < EARLY_GROUPS; group++) begin
      queue_error(first + group, error_value(4, group));
    end
    send_symbol(first, 4 * EARLY_GROUPS, 4);
    wait_errors();
    idle(100);
    wait_updates();

    sum_expect("case B ERR_STALE", ERR_STALE, EARLY_GROUPS);
    sum_expect("case B ERR_OVERFLOW", ERR_OVERFLOW, 0);
    sum_expect("case B CAPTURE_SKIP", CAPTURE_SKIP, skips);
    sum_expect("case B CAPTURE_REPLACE", CAPTURE_REPLACE, replaces + EARLY_GROUPS);

    // The capture rows hold the second symbol's tones
    uncaptured = 0;
    for (int group = 0; group < EARLY_GROUPS; group++) begin
      logic [191:0] tone = tone_value(4, 4 * group);
      bit differ = 0;
      for (int word = 0; word < 6; word++) begin
        axi_read(PARTITION0 + 20'((group % 4) << 16) + CAPTURE_ROWS + 20'((group / 4) << 5) + 20'(word << 2), value);
        differ |= (value !== tone[32 * word +: 32]);
      end
      if (differ) uncaptured++;
    end
    if (uncaptured == 0) begin
      $display("%s FIGURE case B captures of the second symbol %0d", NAME, EARLY_GROUPS);
    end else begin
      $display("%s FAIL: case B capture rows of %0d groups do not hold the second symbol's tone", NAME, uncaptured);
      errors++;
    end

    for (int group = 0; group < EARLY_GROUPS; group++) begin
      check_words("case B stale beat changed", group, base[group]);
    end
    count_groups("case B stale beats changed");
    read_expect("case B DROP_WAIT", DROP_WAIT, 32'd0);
    read_expect("case B ERR_EXCESS", ERR_EXCESS, 32'd0);
  endtask

  // Case D: a beat that comes while its group's capture runs is stale. The
  // beat for group g is sampled offset edges after the group's first tone,
  // for every group of a full symbol. The first groups have written words,
  // the rest read 0 after the clear.
  task automatic during_case(input int offset);
    longint first;
    logic [31:0] base [EARLY_GROUPS][WORDS];
    logic [31:0] zero [WORDS];

    setup();
    for (int k = 0; k < WORDS; k++) begin
      zero[k] = 32'd0;
    end
    for (int group = 0; group < EARLY_GROUPS; group++) begin
      write_words(group);
      read_words(group, base[group]);
    end
    clear_counters(ERR_STALE);
    first = cycle + 20;
    for (int group = 0; group < 512; group++) begin
      queue_error(first + 8 * group + offset, error_value(5, group));
    end
    send_symbol(first, 2048, 5);
    wait_errors();
    idle(100);
    wait_updates();

    sum_expect($sformatf("case D offset %0d ERR_STALE", offset), ERR_STALE, 512);
    sum_expect($sformatf("case D offset %0d ERR_OVERFLOW", offset), ERR_OVERFLOW, 0);
    for (int group = 0; group < EARLY_GROUPS; group++) begin
      check_words($sformatf("case D offset %0d beat during its capture changed", offset), group, base[group]);
    end
    foreach (STALE_GROUP[k]) begin
      check_words($sformatf("case D offset %0d beat during its capture changed", offset), STALE_GROUP[k], zero);
    end
    count_groups($sformatf("case D offset %0d beats during their captures changed", offset));
  endtask

  // Case C: symbols back to back, the next sos gap cycles after tone 2,044,
  // while the capture of group 511 is still running or has just ended.
  // Below a gap of 8 the symbol ends early, and at 7 lanes the first tones
  // of the next one may then be dropped by rule, so DROP_WAIT is not checked.

  task automatic boundary_case(input int gap);
    longint first;
    longint last;
    logic [31:0] zero [WORDS];
    logic [31:0] expected [WORDS];

    setup();
    for (int k = 0; k < WORDS; k++) begin
      zero[k] = 32'd0;
    end

    // Tones 0 to 2,044 and those of 2,045 to 2,047 that fit before the sos
    first = cycle + 20;
    send_symbol(first, 2045, 5);
    last = first + 2 * 2044;
    for (int index = 2045; index < 2048 && 2 * (index - 2044) <= gap - 2; index++) begin
      send_tone(last + 2 * (index - 2044), 1'b0, tone_value(5, index));
    end

    first = last + gap;
    for (int group = 0; group < 512; group++) begin
      queue_error(group < TAKEN_GROUPS ? first + 140 + 8 * group : first + 300 + 2 * group, error_value(6, group));
    end
    send_symbol(first, 4 * TAKEN_GROUPS, 6);
    wait_errors();
    wait_updates();

    sum_expect($sformatf("case C gap %0d ERR_STALE", gap), ERR_STALE, 512 - TAKEN_GROUPS);
    sum_expect($sformatf("case C gap %0d ERR_OVERFLOW", gap), ERR_OVERFLOW, 0);
    for (int group = 0; group < TAKEN_GROUPS; group++) begin
      stepped_words(zero, tone_value(6, 4 * group), error_value(6, group), expected);
      if (same_words(expected, zero)) begin
        $display("%s FAIL: case C data leaves group %0d unchanged by its step", NAME, group);
        errors++;
      end
      check_words($sformatf("case C gap %0d taken beat", gap), group, expected);
    end
    count_groups($sformatf("case C gap %0d taken beats", gap));
    foreach (STALE_GROUP[k]) begin
      check_words($sformatf("case C gap %0d stale beat changed", gap), STALE_GROUP[k], zero);
    end
    count_groups($sformatf("case C gap %0d stale beats changed", gap));
    read_expect($sformatf("case C gap %0d ERR_EXCESS", gap), ERR_EXCESS, 32'd0);
  endtask

  initial begin
    int earlier;

    overflow_case();
    $display("%s FIGURE case A done at edge %0d, errors %0d", NAME, cycle, errors);
    earlier = errors;
    early_case();
    $display("%s FIGURE case B done at edge %0d, errors %0d", NAME, cycle, errors - earlier);
    for (int offset = DURING_FIRST; offset <= DURING_LAST; offset++) begin
      earlier = errors;
      during_case(offset);
      $display("%s FIGURE case D offset %0d done at edge %0d, errors %0d", NAME, offset, cycle, errors - earlier);
    end
    for (int gap = 2; gap <= 10; gap++) begin
      earlier = errors;
      boundary_case(gap);
      $display("%s FIGURE case C gap %0d done at edge %0d, errors %0d", NAME, gap, cycle, errors - earlier);
    end

    $display("%s FIGURE beats out %0d, errors %0d", NAME, beats_out, errors);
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
