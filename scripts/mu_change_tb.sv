// An update takes MU when it starts, whenever a write to MU lands
module mu_change_tb;
  localparam string NAME = "MU";
  localparam int OLD_STEP = 3;
  localparam int NEW_STEP = 9;
  localparam int FIRST_OFFSET = -50;
  localparam int LAST_OFFSET = 44;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;

  `include "directed_top.svh"

  // Samples of -400 to 400 and errors of -8 to 8. Most steps at MU = 3 then
  // stay inside nine bits, and the products' residues modulo 512 spread, so
  // a rounding constant of the other MU shows in some coefficients.
  function automatic logic [191:0] tone_value();
    logic [191:0] tone;
    for (int port = 0; port < 8; port++) begin
      int sample_i = (port * 173 + 57) % 801 - 400;
      int sample_q = (port * 291 + 133) % 801 - 400;
      tone[24 * port +: 24] = {12'(sample_i), 12'(sample_q)};
    end
    return tone;
  endfunction

  function automatic logic [127:0] error_value();
    logic [127:0] error;
    for (int port = 0; port < 8; port++) begin
      int error_i = (port * 5 + 3) % 17 - 8;
      int error_q = (port * 7 + 11) % 17 - 8;
      error[16 * port +: 16] = {8'(error_i), 8'(error_q)};
    end
    return error;
  endfunction

  function automatic logic [31:0] start_word(input int victim, input int slot);
    if (victim == 0 && slot == 0) return coef_word(-2, 9);
    return coef_word((victim * 37 + slot * 11) % 121 - 60, (victim * 23 + slot * 41) % 121 - 60);
  endfunction

  function automatic string offset_text(input int offset);
    return $sformatf("beat%0s%0d", (offset < 0) ? "" : "+", offset);
  endfunction

  function automatic string pair(input logic [31:0] word);
    return $sformatf("(%0d, %0d)", int'(signed'(word[24:16])), int'(signed'(word[8:0])));
  endfunction

  logic [191:0] tone;
  logic [127:0] error;
  logic [31:0] old_words [8][7];
  logic [31:0] new_words [8][7];

  // MU of each offset's update: OLD_STEP, NEW_STEP, or 0 when it used neither
  int outcome [OFFSETS];

  task automatic one_offset(input int offset);
    longint first;
    longint issue;
    longint beat;
    longint answered;
    logic [31:0] seen [8][7];
    int row_step [8];
    bit reported;

    axi_write(MU, OLD_STEP);
    for (int victim = 0; victim < 8; victim++) begin
      for (int slot = 0; slot < 7; slot++) begin
        axi_write(coef_address(0, victim, slot), start_word(victim, slot));
      end
    end

    // A sync symbol of group 0 alone captures it. All four tones are sent,
    // because at 7 lanes the group's window stays open until its last
    // position has been read, and the beat comes well after that.
    first = cycle + 10;
    for (int index = 0; index < 4; index++) begin
      send_tone(first + 2 * index, index == 0, tone);
    end

    // The slave first sees the write at edge issue, and the beat is sampled
    // at edge beat
    issue = axi_edge(first + 60 + ((offset > 0) ? offset : 0));
    beat = issue - offset;
    queue_error(beat, error);
    axi_write_at(issue, MU, NEW_STEP);
    answered = cycle;
    wait_errors();
    wait_updates();

    for (int victim = 0; victim < 8; victim++) begin
      for (int slot = 0; slot < 7; slot++) begin
        axi_read(coef_address(0, victim, slot), seen[victim][slot]);
      end
    end

    // Each row with one MU, and every row with the same
    reported = 0;
    outcome[offset - FIRST_OFFSET] = -1;
    for (int victim = 0; victim < 8; victim++) begin
      bit old_only = 0;
      bit new_only = 0;
      row_step[victim] = -1;
      for (int slot = 0; slot < 7; slot++) begin
        bit old_match = (seen[victim][slot] === old_words[victim][slot]);
        bit new_match = (seen[victim][slot] === new_words[victim][slot]);
        old_only |= old_match && !new_match;
        new_only |= new_match && !old_match;
        if (!old_match && !new_match) begin
          row_step[victim] = 0;
          if (!reported) begin
            $display("%s FAIL: write at %s, victim %0d slot %0d from %s reads %s, MU %0d gives %s, MU %0d gives %s",
                     NAME, offset_text(offset), victim, slot, pair(start_word(victim, slot)),
                     pair(seen[victim][slot]), NEW_STEP, pair(new_words[victim][slot]), OLD_STEP,
                     pair(old_words[victim][slot]));
            reported = 1;
          end
        end
      end
      if (row_step[victim] != 0 && old_only && new_only) begin
        row_step[victim] = 0;
        if (!reported) begin
          $display("%s FAIL: write at %s, victim %0d has slots of MU %0d and of MU %0d", NAME, offset_text(offset),
                   victim, OLD_STEP, NEW_STEP);
          reported = 1;
        end
      end else if (row_step[victim] != 0) begin
        row_step[victim] = old_only ? OLD_STEP : NEW_STEP;
      end

      if (row_step[victim] == 0) begin
        outcome[offset - FIRST_OFFSET] = 0;
      end else if (outcome[offset - FIRST_OFFSET] == -1) begin
        outcome[offset - FIRST_OFFSET] = row_step[victim];
      end else if (outcome[offset - FIRST_OFFSET] > 0 && outcome[offset - FIRST_OFFSET] != row_step[victim]) begin
        if (!reported) begin
          $display("%s FAIL: write at %s, victims 0 to %0d use MU %0d and victim %0d MU %0d", NAME,
                   offset_text(offset), victim - 1, outcome[offset - FIRST_OFFSET], victim, row_step[victim]);
          reported = 1;
        end
        outcome[offset - FIRST_OFFSET] = 0;
      end
    end
    if (outcome[offset - FIRST_OFFSET] == 0) begin
      errors++;
    end

    // A write answered before the beat came lands before the update starts
    if (answered < beat && outcome[offset - FIRST_OFFSET] == OLD_STEP) begin
      $display("%s FAIL: write at %s was answered %0d cycles before the beat, and the update used MU %0d", NAME,
               offset_text(offset), beat - answered, OLD_STEP);
      errors++;
    end
  endtask

  initial begin
    string summary;
    int switches;
    bit seen_old;
    bit seen_new;

    tone = tone_value();
    error = error_value();
    for (int victim = 0; victim < 8; victim++) begin
      bit differ = 0;
      for (int slot = 0; slot < 7; slot++) begin
        old_words[victim][slot] = lms_word(start_word(victim, slot), tone, error, victim, slot, OLD_STEP);
        new_words[victim][slot] = lms_word(start_word(victim, slot), tone, error, victim, slot, NEW_STEP);
        differ |= (old_words[victim][slot] !== new_words[victim][slot]);
      end
      if (!differ) begin
        $display("%s FAIL: row %0d is the same at both MU values", NAME, victim);
        errors++;
      end
    end

    restart();
    axi_write(SYNC_PERIOD, 32'd1);
    axi_write(CTRL, 32'h3);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      one_offset(offset);
    end

    // Outcomes in offset order: the new MU, then the old one
    summary = "";
    switches = 0;
    seen_old = 0;
    seen_new = 0;
    for (int k = 0; k < OFFSETS; k++) begin
      summary = {summary, (outcome[k] == NEW_STEP) ? "n" : (outcome[k] == OLD_STEP) ? "o" : "x"};
      if (outcome[k] == OLD_STEP) seen_old = 1;
      if (outcome[k] == NEW_STEP) begin
        seen_new = 1;
        if (seen_old) switches++;
      end
    end
    $display("%s FIGURE offsets %0d to %0d (n new MU, o old MU, x neither): %s", NAME, FIRST_OFFSET, LAST_OFFSET,
             summary);
    if (switches != 0) begin
      $display("%s FAIL: a later write gave the new MU after an earlier one did not", NAME);
      errors++;
    end
    if (!seen_old || !seen_new) begin
      $display("%s FAIL: the offsets do not cover the update's start", NAME);
      errors++;
    end
    read_expect("MU", MU, NEW_STEP);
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
