// Runs of the testbench, selected by +test=NAME

  // Full-rate symbols, two sync symbols with their error streams, and
  // adapted symbols checked on every victim
  task automatic test_workload();
    longint first;
    print_cycles = 1;
    start_up();
    write_reg(SYNC_PERIOD, 2);
    write_reg(SYNC_PHASE, 0);
    write_reg(MU, 11);
    write_reg(CTRL, 3);
    first = cyc + 12;
    for (int k = 0; k < 5; k++) begin
      void'(plan_symbol(first + k * SYMBOL, 2048, 2, 1));
      if (k == 1 || k == 3) void'(plan_errors(first + k * SYMBOL + 150, 512, 8));
    end

    // Register traffic while the adapted symbols run
    wait_edge(first + 2 * SYMBOL + 40);
    read_random_coefficients(12);
    read_check(ID);
    read_check(CTRL);
    read_check(SYMBOL_INDEX);
    wait_edge(first + 4 * SYMBOL + 40);
    read_random_coefficients(12);
    drain();

    check_counters();
    check_idle_partitions();
    read_captures(4);
    check_figures(1);
  endtask

  // Early sos, beats one cycle apart, a short symbol followed at once by a
  // full one, excess beats and a sos dropped for spacing
  task automatic test_framing();
    longint first;
    longint last;
    start_up();
    adapt_all(11);

    // sos at beat 1,000 of a full-rate symbol
    first = cyc + 12;
    last = plan_symbol(first, 1000, 2, 1);
    void'(plan_symbol(last + 2, 2048, 2, 1));
    drain();
    check_counters();

    // 40 beats one cycle apart inside a symbol
    first = cyc + 12;
    last = plan_symbol(first, 100, 2, 1);
    last = plan_symbol(last + 1, 40, 1, 0);
    void'(plan_symbol(last + 2, 600, 2, 0));
    drain();
    check_counters();

    // 2,046 beats, then a full symbol right after
    first = cyc + 12;
    last = plan_symbol(first, 2046, 2, 1);
    void'(plan_symbol(last + 2, 2048, 2, 1));
    drain();
    check_counters();

    // Beats past tone 2,047, and a sos one cycle after a beat
    first = cyc + 12;
    last = plan_symbol(first, 2060, 2, 1);
    last = plan_symbol(last + 2, 1, 2, 0);
    last = plan_symbol(last + 1, 1, 2, 1);
    void'(plan_symbol(last + 2, 30, 2, 0));
    drain();
    check_counters();

    // A clean symbol is corrected again
    void'(plan_symbol(cyc + 12, 2048, 2, 1));
    drain();
    check_counters();
  endtask

  function automatic bit [31:0] random_coef_word();
    bit [8:0] i_part = $urandom;
    bit [8:0] q_part = $urandom;
    if (i_part == 0) i_part = 9'h0A5;
    return {{7{i_part[8]}}, i_part, {7{q_part[8]}}, q_part};
  endfunction

  // Beats of partition 0 two cycles apart from a to a+18, with sos at a,
  // a+8, a+16 and a+18, then at a+36 and a+38. At every LANES the partition
  // then holds seven tones, the oldest from edge a, and the beat at a+38
  // takes that tone's slot at the edge that releases it. With late set the
  // last two beats come one cycle earlier, and the beat at a+37 finds no slot.
  task automatic plan_slot_boundary(longint first, bit late);
    plan_beat(first, 1, random_tone());
    for (int k = 1; k < 8; k++) plan_beat(first + 2 * k, k == 4, random_tone());
    plan_beat(first + 16, 1, random_tone());
    plan_beat(first + 18, 1, random_tone());
    plan_beat(first + 36 - late, 1, random_tone());
    plan_beat(first + 38 - late, 0, random_tone());
  endtask

  // Beats with sos, so all of partition 0, each as early as the spacing
  // rule and the wait budget allow. Once the budget is what holds a beat,
  // the last one comes at the edge a whose start is a+31-8R, the latest
  // allowed, or with late set one cycle earlier, one edge past it.
  task automatic plan_start_boundary(longint first, bit late);
    longint at = first;
    longint start = first + 1;
    plan_beat(at, 1, random_tone());
    forever begin
      longint limit_edge = start + 2 * TONE_CYCLES - 31;
      if (limit_edge > at + 2) begin
        plan_beat(limit_edge - late, 1, random_tone());
        break;
      end
      at += 2;
      start = (start + TONE_CYCLES > at + 1) ? start + TONE_CYCLES : at + 1;
      plan_beat(at, 1, random_tone());
    end
  endtask

  // Seven tones of one partition within 38 cycles at every LANES, then an
  // eighth. Its group comes two cycles apart, beats one cycle apart skip to
  // its next group, and that group's third tone comes late enough to start
  // within the wait budget at 4 to 6 lanes.
  task automatic plan_fill(longint first, int part);
    longint group_at = first + ((part == 0) ? 0 : 4 * part + 1);
    plan_beat(first, 1, random_tone());
    for (int k = 1; k < 4 * part; k++) plan_beat(first + k, 0, random_tone());
    for (int k = (part == 0); k < 4; k++) plan_beat(group_at + 2 * k, 0, random_tone());
    for (int k = 7; k <= 18; k++) plan_beat(group_at + k, 0, random_tone());
    plan_beat(group_at + 20, 0, random_tone());
    plan_beat(group_at + 22, 0, random_tone());
    plan_beat(group_at + 34, 0, random_tone());
    plan_beat(group_at + 36, 0, random_tone());
  endtask

  // Beats at random: sos with the given chance in percent, and beats one
  // cycle apart with the other
  function automatic longint plan_storm(longint first, int cycles, int sos_percent, int burst_percent);
    longint at = first;
    while (at < first + cycles) begin
      plan_beat(at, $urandom_range(1, 100) <= sos_percent, random_tone());
      at += ($urandom_range(1, 100) <= burst_percent) ? 1 : $urandom_range(2, 4);
    end
    return at;
  endfunction

  // Four tones of one partition after each restart: a sos, beats one cycle
  // apart up to the partition's first tone, then its group two cycles apart
  function automatic longint plan_flood(longint first, int part, int rounds);
    longint at = first;
    repeat (rounds) begin
      plan_beat(at, 1, random_tone());
      for (int k = 1; k < 4 * part; k++) plan_beat(at + k, 0, random_tone());
      at += (part == 0) ? 2 : 4 * part + 1;
      for (int k = (part == 0); k < 4; k++) begin
        plan_beat(at, 0, random_tone());
        at += 2;
      end
      at += $urandom_range(0, 3);
    end
    return at;
  endfunction

  // Tone slots against the DROP_WAIT rules: early-sos storms and beats that
  // break the spacing rule, so that partitions fill all seven slots and
  // beats are dropped by either rule, every output beat and counter checked
  task automatic test_slots();
    longint first;
    longint last;
    int admitted_before;
    int dropped_before;
    start_up();
    adapt_all(9);

    // A slot released and written at one edge, and one edge earlier
    for (int late = 0; late < 2; late++) begin
      admitted_before = model.slot_reused[0];
      dropped_before = model.slot_full_at_boundary[0];
      plan_slot_boundary(cyc + 12, late);
      drain();
      check_counters();
      if (!late && model.slot_reused[0] != admitted_before + 1)
        fail("the beat 38 edges after a full partition's oldest tone was not admitted by the model");
      if (late && model.slot_full_at_boundary[0] != dropped_before + 1)
        fail("the beat 37 edges after a full partition's oldest tone was not dropped by the model");
    end

    // A start at the wait budget's last edge, and one edge past it
    for (int late = 0; late < 2; late++) begin
      admitted_before = model.start_at_limit[0];
      dropped_before = model.start_past_limit[0];
      plan_start_boundary(cyc + 12, late);
      drain();
      check_counters();
      if (!late && model.start_at_limit[0] == admitted_before)
        fail("no beat that starts at a+31-8R was admitted by the model");
      if (late && model.start_past_limit[0] == dropped_before)
        fail("no beat that would start at a+32-8R was dropped by the model");
    end

    // Every partition full, and its eighth tone dropped
    for (int part = 0; part < 4; part++) begin
      dropped_before = model.slot_drops[part];
      plan_fill(cyc + 12, part);
      drain();
      check_counters();
      if (model.slot_drops[part] == dropped_before)
        fail($sformatf("the eighth tone of partition %0d in 38 cycles was not dropped by the model", part));
    end

    // Each partition flooded through restarts, with and without captures
    for (int part = 0; part < 4; part++) begin
      write_reg(CTRL, (part % 2) ? 3 : 1);
      void'(plan_flood(cyc + 12, part, 24));
      drain();
      check_counters();
    end
    write_reg(CTRL, 1);

    // Storms of early sos, of bursts, and of both
    last = plan_storm(cyc + 12, 3000, 20, 0);
    last = plan_storm(last + 2, 3000, 0, 40);
    void'(plan_storm(last + 2, 3000, 10, 25));
    drain();
    check_counters();

    for (int part = 0; part < 4; part++) begin
      $display("slots: partition %0d dropped %0d for slots and %0d for the start, filled %0d times, reused %0d at the edge",
               part, model.slot_drops[part], model.start_drops[part], model.slots_filled[part], model.slot_reused[part]);
      if (model.slot_drops[part] == 0) fail($sformatf("no beat of partition %0d dropped for want of a slot", part));
      if (model.start_drops[part] == 0) fail($sformatf("no beat of partition %0d dropped for its start", part));
      if (model.slots_filled[part] == 0) fail($sformatf("partition %0d never held seven tones", part));
    end

    // A clean symbol afterwards
    void'(plan_symbol(cyc + 12, 2048, 2, 1));
    drain();
    check_counters();
    check_idle_partitions();
    read_captures(2);
  endtask

  // Group 511's window: a time-out after 2,046 beats, an update and a
  // register write held by it, a following symbol that closes it, windows
  // that open again after an unvectored tone, and a clear that starts while
  // one is open
  task automatic test_window();
    longint first;
    longint last;
    longint opened;
    longint opened_at[4];
    longint requested;
    bit [31:0] status;
    bit [31:0] word;
    start_up();
    adapt_all(11);

    // Register writes wait for the time-out. The fourth tone of each of
    // groups 504 to 510 comes right after the third and is dropped, and
    // group 508 follows 1,000 cycles after group 507, so every partition
    // opens its last window while an older one is still open.
    first = cyc + 12;
    last = plan_symbol(first, 2016, 2, 1);
    for (int group = 504; group < 511; group++) begin
      last = plan_symbol(last + (group == 508 ? 1000 : 2), 3, 2, 0);
      if (group >= 508) opened_at[group - 508] = last - 3;
      last = plan_symbol(last + 1, 1, 2, 0);
    end
    last = plan_symbol(last + 2, 2, 2, 0);
    opened = last - 1;
    opened_at[3] = opened;
    wait_edge(last + 4);

    // Groups of partition 3 that differ from 511 in one bit are not held
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      int group = ((127 ^ (1 << bit_index)) << 2) + 3;
      requested = cyc;
      write_reg(coef_address(group, 2, 3), random_coef_word());
      if (write_answered > requested + 100)
        fail($sformatf("write to group %0d held %0d cycles by group 511's window", group, write_answered - requested));
    end
    // Below 7 lanes the fourth tone is not vectored, so each window closes
    // after the last row of its group's last vectored tone
    wait_edge(opened + 1500);
    for (int part = 0; part < 4; part++) begin
      read_reg(part_address(part, PSTATUS), status);
      if (status[4] != VECTOR_POSITIONS[3])
        fail($sformatf("window of group %0d %s after %0d cycles", 508 + part, status[4] ? "open" : "closed",
                       cyc - opened_at[part]));
    end
    word = random_coef_word();
    requested = cyc;
    write_reg(coef_address(511, 2, 3), word);
    if (VECTOR_POSITIONS[3] ? (write_answered < opened + 2040 || write_answered > opened + 2048 + 80)
                            : write_answered > requested + 100)
      fail($sformatf("write to group 511 answered %0d cycles after its window opened", write_answered - opened));
    read_expect(coef_address(511, 2, 3), word);
    drain();

    // An update waits for the time-out where group 511's window waits for
    // a third tone. At 3 lanes its window has closed after the first.
    model.update_deadline = 4000;
    write_reg(CTRL, 3);
    first = cyc + 12;
    last = plan_symbol(first, 2046, 2, 1);
    opened = last - 1;
    void'(plan_errors(first + 150, 512, 8));
    wait_edge(first + 150 + 511 * 8 + 20);
    read_reg(part_address(3, PSTATUS), status);
    if (VECTOR_POSITIONS[3:2] != 0 && (status[4] != 1 || status[2:1] == 0))
      fail($sformatf("PSTATUS of partition 3 reads %h while group 511 waits", status));
    do read_reg(part_address(3, PSTATUS), status);
    while (status[3:1] != 0 && cyc < opened + 2048 + 400);
    if (VECTOR_POSITIONS[3:2] != 0 ? (cyc < opened + 2040 || cyc > opened + 2048 + 200)
                                   : cyc > first + 150 + 511 * 8 + UPDATE_DEADLINE)
      fail($sformatf("update of group 511 done %0d cycles after its window opened", cyc - opened));
    model.commit_group(511, cyc);
    for (int v = 0; v < 8; v++) read_check(coef_address(511, v, $urandom_range(0, 6)));
    write_reg(CTRL, 1);
    model.update_deadline = UPDATE_DEADLINE;
    drain();

    // A full symbol right after 2,046 beats closes the window
    first = cyc + 12;
    last = plan_symbol(first, 2046, 2, 1);
    void'(plan_symbol(last + 2, 2048, 2, 1));
    wait_edge(last - 10);
    write_reg(coef_address(511, 5, 1), random_coef_word());
    if (write_answered > last + 2 + 24 + 100)
      fail($sformatf("write to group 511 answered %0d cycles after the next symbol began", write_answered - last));
    drain();

    // Idle cycles early, tone 2,047 at a and the next sos at a+2, with a
    // write to group 511 victim 6 during the last group's reads
    for (int k = 0; k < 2; k++) begin
      first = cyc + 12;
      plan_beat(first, 1, random_tone());
      last = plan_symbol(first + 200, 2047, 2, 0);
      void'(plan_symbol(last + 2, 2048, 2, 1));
      wait_edge(last - 14 + 4 * k);
      write_reg(coef_address(511, 6, 4), random_coef_word());
      drain();
    end

    // A window closes at an unvectored second tone and opens again at the
    // third, so a write issued after the third waits for the fourth
    for (int part = 0; part < 4 && VECTOR_POSITIONS == 4'b1111; part++) begin
      longint third;
      longint fourth;
      first = cyc + 12;
      plan_beat(first, part == 0, random_tone());
      wait_edge(first + 4);
      write_reg(CTRL, 0);
      first = cyc + 12;
      plan_beat(first, 0, random_tone());
      wait_edge(first + 4);
      write_reg(CTRL, 1);
      third = cyc + 12;
      fourth = third + 300;
      plan_beat(third, 0, random_tone());
      plan_beat(fourth, 0, random_tone());
      wait_edge(third + 4);
      write_reg(coef_address(part, $urandom_range(0, 7), $urandom_range(0, 6)), random_coef_word());
      if (write_answered < fourth)
        fail($sformatf("write to group %0d answered at %0d, before its fourth tone at %0d", part, write_answered, fourth));
      drain();
    end

    // Below 7 lanes a write accepted just after the group's first tone is
    // held while the group's vectored tones read, about 8R cycles, and no
    // longer. Its hold is the time from acceptance to response less that of
    // the same write to an idle group.
    for (int part = 0; part < 4 && VECTOR_POSITIONS != 4'b1111; part++) begin
      bit [19:0] address = coef_address(part, $urandom_range(0, 7), $urandom_range(0, 6));
      longint idle;
      longint held;
      write_reg(address, random_coef_word());
      idle = write_valid_at - write_accepted;
      first = cyc + 12;
      for (int position = 0; position < 4; position++)
        plan_beat(first + (position == 3 ? 300 : 2 * position), part == 0 && position == 0, random_tone());
      wait_edge(first - 4);
      write_reg(address, random_coef_word());
      held = write_valid_at - write_accepted - idle;
      $display("window: write to group %0d accepted at %0d for a tone at %0d, held %0d cycles", part,
               write_accepted, first, held);
      if (held < 8 * ROW_CYCLES / 2 || write_answered > first + 200)
        fail($sformatf("write to group %0d held %0d cycles by its tone's reads", part, held));
      drain();
    end

    // A clear while the window is open
    first = cyc + 12;
    last = plan_symbol(first, 2046, 2, 1);
    wait_edge(last + 4);
    requested = cyc;
    write_reg(CLEAR, 1);
    wait_clear(requested);
    for (int v = 0; v < 8; v++) read_expect(coef_address(511, v, $urandom_range(0, 6)), 0);
    void'(plan_symbol(cyc + 12, 2048, 2, 1));
    drain();
    check_counters();
  endtask

  // Resets of each domain alone and together, during transfers, symbols,
  // updates and clears
  task automatic test_resets();
    bit [1:0] resp;
    bit done;
    bit [31:0] data;
    bit [31:0] prior;
    bit [31:0] word;
    bit [19:0] address;
    longint released;
    longint started;
    start_up();

    // rst_n alone while a coefficient write waits behind the clear
    reset_domains(1, 0, 4, 0);
    started = cyc;
    fork
      axi_write(coef_address(5, 1, 2), 32'h0011_0022, 4'hF, resp, done);
      begin
        wait_edge(started + 100);
        reset_domains(1, 0, 16, 0);
      end
    join
    if (!done || resp != 2'b10) fail($sformatf("write open across rst_n answered %0d (done %0d)", resp, done));
    released = cyc;
    plan_beat(released + 3, 1, random_tone());
    void'(plan_symbol(released + 5, 20, 2, 0));
    read_expect(ID, 32'h5854_4301);
    wait_clear(released);
    drain();
    read_check(coef_address(5, 1, 2));

    // axi_rst_n alone while the same write waits: the write lands, the
    // next read gets its own answer
    reset_domains(1, 0, 4, 0);
    released = cyc;
    word = random_coef_word();
    fork
      axi_write(coef_address(9, 3, 4), word, 4'hF, resp, done);
      begin
        wait_edge(released + 100);
        reset_domains(0, 1, 0, 4);
      end
    join
    if (done) fail("write answered across axi_rst_n");
    read_expect(ID, 32'h5854_4301);
    wait_clear(released);
    read_expect(coef_address(9, 3, 4), word);
    model.write_done(coef_address(9, 3, 4), word, 4'hF, last_serial, 2'b00, cyc);

    // Minimum-length resets, alone and together, at every cycle of a transfer
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 12; offset++) begin
        bit coef = offset[0];
        address = coef ? coef_address(offset * 8 + mode, 4, 1) : SYNC_PHASE;
        word = coef ? random_coef_word() : ($urandom & 32'hFFFF);
        read_reg(address, prior);
        started = cyc;
        fork
          axi_write(address, word, 4'hF, resp, done);
          begin
            wait_edge(started + offset);
            reset_domains(mode != 1, mode != 0, 4, 4);
          end
        join
        released = cyc;
        $display("reset sweep: mode %0d offset %0d started %0d accepted %0d answered %0d done %0d response %0d released %0d",
                 mode, offset, started, write_accepted, write_answered, done, resp, released);
        if (mode != 1) begin
          wait_clear(released);
        end else if (!done) begin
          axi_read(address, data, resp, done);
          if (data != prior && data != word) fail($sformatf("%h reads %h after axi_rst_n", address, data));
          if (!coef && data == word) model.sync_phase = word;
        end
        read_check(address);
        word = coef ? random_coef_word() : ($urandom & 32'hFFFF);
        write_reg(address, word);
        read_check(address);
      end
    end

    // Reads across rst_n alone: one that waits behind the clear, then one
    // at every cycle of a transfer. An open read ends with SLVERR and 0.
    reset_domains(1, 0, 4, 0);
    for (int offset = -1; offset < 12; offset++) begin
      address = (offset < 0 || offset[0]) ? coef_address(offset * 8 + 11, 6, 5) : ID;
      started = cyc;
      fork
        axi_read(address, data, resp, done);
        begin
          wait_edge(started + (offset < 0 ? 100 : offset));
          reset_domains(1, 0, 4, 0);
        end
      join
      released = cyc;
      if (!done)
        fail($sformatf("read of %h lost across rst_n", address));
      else if (resp == 2'b10 ? data != 0 : (resp != 2'b00 || data != (address == ID ? 32'h5854_4301 : 0)))
        fail($sformatf("read of %h across rst_n gave %h (response %0d)", address, data, resp));
      else if (offset < 0 && resp != 2'b10)
        fail("read waiting behind the clear was answered across rst_n");
      wait_clear(released);
    end

    // rst_n in the middle of a tone's rows, in each partition. The first
    // tone of the partition after the release is not vectored and takes slot
    // 0, where rows of the cut tone would land if its sequence went on.
    $display("resets: rows cut at %0d", cyc);
    for (int part = 0; part < 4; part++) rows_cut(part);

    // A symbol cut by rst_n; beats before the next sos are dropped
    $display("resets: symbol cut at %0d", cyc);
    first_after_reset_symbol();

    // rst_n during an update
    $display("resets: update cut at %0d", cyc);
    write_reg(MU, 10);
    write_reg(CTRL, 3);
    started = cyc + 12;
    void'(plan_symbol(started, 2048, 2, 1));
    void'(plan_errors(started + 150, 512, 8));
    wait_edge(started + 150 + 100 * 8 + 3);
    tone_plan.delete();
    error_plan.delete();
    reset_domains(1, 0, 4, 0);
    released = cyc;
    void'(plan_errors(released + 3, 10, 8));
    wait_clear(released);
    drain();
    check_counters();
    void'(plan_symbol(cyc + 12, 2048, 2, 1));
    drain();

    // rst_n during a clear
    $display("resets: clear cut at %0d", cyc);
    write_reg(CLEAR, 1);
    wait_edge(cyc + 100);
    reset_domains(1, 0, 4, 0);
    released = cyc;
    read_expect(STATUS, 32'hF);
    wait_clear(released);

    // Odd accesses ending in a coefficient write, then axi_rst_n alone
    // and rst_n alone: nothing is created or replayed
    $display("resets: replay case at %0d", cyc);
    second_review_replay();

    // Both resets in test mode, which bypasses the synchronizers. Test mode
    // ends after both synchronizers have caught up, so no reset falls again.
    $display("resets: test mode at %0d", cyc);
    @(negedge clk);
    rst_n = 0;
    axi_rst_n = 0;
    test_mode = 1;
    repeat (8) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    repeat (8) @(negedge clk);
    test_mode = 0;
    released = cyc;
    wait_clear(released - 8);
    read_check(ID);
    write_reg(MU, 5);
    read_check(MU);
    check_counters();
  endtask

  // rst_n 10 cycles after the partition's first tone, in the middle of its
  // rows. From the release a beat past the symbol's end, then sos and a
  // burst, run the index up to that tone and are all dropped, so the first
  // admitted beat is the partition's second tone, 4p+6 cycles after the
  // release.
  task automatic rows_cut(int part);
    longint first = cyc + 12;
    longint released;
    void'(plan_symbol(first, 4 * part + 1, 2, 1));
    wait_edge(first + 8 * part + 10);
    reset_domains(1, 0, 4, 0);
    released = cyc;
    plan_beat(released + 3, 0, random_tone());
    for (int k = 0; k <= 4 * part; k++) plan_beat(released + 4 + k, k == 0, random_tone());
    plan_beat(released + 6 + 4 * part, 0, random_tone());
    wait_clear(released);
    drain();
    check_counters();
  endtask

  task automatic first_after_reset_symbol();
    longint started = cyc + 12;
    longint released;
    void'(plan_symbol(started, 2048, 2, 1));
    wait_edge(started + 1000);
    tone_plan.delete();
    reset_domains(1, 0, 4, 0);
    released = cyc;
    void'(plan_symbol(released + 3, 5, 2, 0));
    void'(plan_symbol(released + 13, 100, 2, 1));
    wait_clear(released);
    drain();
    check_counters();
  endtask

  task automatic adapt_group_zero();
    longint started;
    write_reg(CTRL, 3);
    started = cyc + 12;
    void'(plan_symbol(started, 4, 2, 1));
    void'(plan_errors(started + 60, 1, 8));
    wait_edge(started + 60 + UPDATE_DEADLINE + 10);
    drain();
  endtask

  task automatic second_review_replay();
    bit [19:0] address = coef_address(0, 1, 2);
    longint released;
    reset_domains(1, 1, 4, 4);
    released = cyc;
    wait_clear(released);
    write_reg(MU, 6);
    if (clear_polls % 2 == 0) read_check(ID);
    write_reg(address, random_coef_word());
    adapt_group_zero();
    reset_domains(0, 1, 0, 4);
    repeat (20) @(negedge clk);
    read_check(address);
    read_check(ID);
    write_reg(address, random_coef_word());
    adapt_group_zero();
    reset_domains(0, 1, 0, 4);
    repeat (20) @(negedge clk);
    reset_domains(1, 0, 4, 0);
    released = cyc;
    wait_clear(released);
    read_check(address);
    read_check(MU);
  endtask

  // Register accesses against full-rate tones on both axi_clk phases
  task automatic test_handshake();
    longint first;
    longint requested;
    longint idle_latency;
    bit [19:0] written[$];
    bit [19:0] address;
    start_up();

    // Targets that answer at once
    repeat (24) begin
      case ($urandom_range(0, 3))
        0: read_check(ID);
        1: read_check(coef_address($urandom_range(0, 511), $urandom_range(0, 7), $urandom_range(0, 6)));
        2: read_check(part_address($urandom_range(0, 3), ERR_STALE));
        default: write_reg(MU, $urandom_range(0, 15));
      endcase
    end

    for (int phase = 0; phase < 2; phase++) begin
      first = cyc + 12;
      if (first % 2 != phase) first++;
      void'(plan_symbol(first, 2048, 2, 1));
      while (cyc < first + 4000) begin
        case ($urandom_range(0, 5))
          0, 1: begin
            address = coef_address($urandom_range(0, 511), $urandom_range(0, 7), $urandom_range(0, 6));
            write_reg(address, random_coef_word());
            written.push_back(address);
          end
          2: read_check(coef_address($urandom_range(0, 511), $urandom_range(0, 7), $urandom_range(0, 6)));
          3: if (written.size() > 0) read_check(written[$urandom_range(0, written.size() - 1)]);
          4: read_check(part_address($urandom_range(0, 3), CAPTURE_SKIP));
          default: begin
            read_check(CTRL);
            read_check(MU);
          end
        endcase
      end
      drain();
    end

    // Each CLEAR write clears once: a coefficient written after it survives
    for (int k = 0; k < 3; k++) begin
      void'(plan_symbol(cyc + 12 + k, 600, 2, 1));
      requested = cyc;
      write_reg(CLEAR, 1);
      address = coef_address($urandom_range(0, 511), $urandom_range(0, 7), $urandom_range(0, 6));
      write_reg(address, random_coef_word());
      read_check(address);
      wait_clear(requested);
      read_check(address);
      drain();
    end

    // Coefficient reads go ahead of an update. Each beat updates one group,
    // and a read of another group of its partition comes at a different
    // point of the update, yet waits only for the rows in flight.
    write_reg(CTRL, 3);
    void'(plan_symbol(cyc + 12, 80, 2, 1));
    drain();
    write_reg(CTRL, 1);
    read_check(coef_address(160, 3, 2));
    idle_latency = read_valid_at - read_accepted;
    for (int group = 0; group < 20; group++) begin
      first = cyc + 20;
      void'(plan_errors(first, 1, 8));
      wait_edge(first + 2 + 3 * (group / 4));
      read_check(coef_address(160 + group % 4, 3, 2));
      if (read_valid_at - read_accepted > idle_latency + 6)
        fail($sformatf("read of partition %0d waited %0d cycles behind an update, %0d when idle",
                       group % 4, read_valid_at - read_accepted, idle_latency));
      drain();
      repeat (60) @(negedge clk);
    end

    // A write and a read offered in the same idle cycle
    write_read_together(MU, 32'h3);
    write_read_together(coef_address(77, 3, 2), random_coef_word());
    check_counters();
  endtask

  task automatic axi_wait_output(int which);
    for (int age = 0; age < AXI_TIMEOUT; age++) begin
      case (which)
        1: if (s_axil_bvalid === 1'b1) return;
        2: if (s_axil_arready === 1'b1) return;
        default: if (s_axil_rvalid === 1'b1) return;
      endcase
      axi_step();
    end
    fail("AXI output never came");
  endtask

  task automatic write_read_together(bit [19:0] address, bit [31:0] data);
    int age = 0;
    bit [1:0] resp;
    int serial;
    read_t expected;
    axi_step();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = address;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_arvalid = 1;
    s_axil_bready = 1;
    s_axil_rready = 1;
    do begin
      axi_step();
      if (s_axil_arready) fail("read taken ahead of the write offered with it");
      age++;
    end while (s_axil_awready !== 1'b1 && age < AXI_TIMEOUT);
    serial = model.propose_write(address, data, 4'hF, cyc);
    axi_step();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    axi_wait_output(1);
    resp = s_axil_bresp;
    axi_step();
    s_axil_bready = 0;
    model.write_done(address, data, 4'hF, serial, resp, cyc);
    void'(model.write_register(address, data, 4'hF, resp == 2'b00));
    if (resp != 2'b00) fail($sformatf("write to %h answered %0d", address, resp));
    axi_wait_output(2);
    axi_step();
    s_axil_arvalid = 0;
    axi_wait_output(3);
    expected = model.read_register(address, cyc);
    if (s_axil_rresp != 2'b00 || s_axil_rdata != expected.values[$])
      fail($sformatf("read offered with a write to %h gave %h, expected %h", address, s_axil_rdata, expected.values[$]));
    axi_step();
    s_axil_rready = 0;
  endtask

  // Poll every partition until no error beat is queued or being served, so
  // that every update has landed
  task automatic wait_updates_done();
    bit [31:0] status;
    for (int p = 0; p < 4; p++)
      for (int polls = 0; polls < 100; polls++) begin
        read_reg(part_address(p, PSTATUS), status);
        if (status[3:1] == 0) break;
        if (polls == 99) fail($sformatf("partition %0d still updating", p));
      end
  endtask

  // Index that the next sos gives the symbol
  function automatic int next_symbol_index();
    return (model.symbol_index == ((model.sync_period - 1) & 16'hFFFF)) ? 0 : (model.symbol_index + 1) & 16'hFFFF;
  endfunction

  // Every beat of the sync symbol that began at edge first found its group
  // fresh; check_counters shows that none overflowed
  function automatic void check_no_error_lost(longint first);
    int lost = 0;
    foreach (error_groups[n]) if (error_groups[n] != n) lost++;
    if (error_groups.size() != 512 || lost != 0)
      fail($sformatf("sync symbol at %0d: %0d error beats, %0d of them stale or excess", first, error_groups.size(), lost));
  endfunction

  // Error feedback: the queue against a waiting group, stale sets,
  // overflow, and captures that replace samples whose beat was lost
  task automatic test_errors();
    bit [1:0] resp;
    bit done;
    longint first;
    longint start_b;
    int updated[4];
    int beats[4];
    bit [31:0] seen;
    bit [31:0] overflow;
    bit [31:0] stale;
    start_up();
    write_reg(SYNC_PERIOD, 3);
    write_reg(SYNC_PHASE, 1);
    write_reg(MU, 11);
    write_reg(CTRL, 3);

    // A sync symbol, then tones at 0, 80, 82, 84 while the beats for
    // groups 0, 4 and 8 arrive at -2, 30 and 62. Each partition gets its
    // turn, with the gap after the first tone of its own group 0 to 3.
    for (int part = 0; part < 4; part++) begin
      longint gap_at;
      first = cyc + 12;
      void'(plan_symbol(first, 2048, 2, 1));
      start_b = first + SYMBOL;
      $display("errors: sync symbol at %0d, next symbol at %0d, gap in partition %0d", first, start_b, part);
      void'(plan_errors(start_b - 2, 512, 8));
      gap_at = plan_symbol(start_b, 4 * part + 1, 2, 1);
      void'(plan_symbol(gap_at + 80, 2047 - 4 * part, 2, 0));
      void'(plan_symbol(start_b + SYMBOL, 2048, 2, 1));
      drain();
      check_counters();
    end

    // The same gap with the beats 24 cycles ahead of the next sos, in short
    // symbols. The group is set aside with rows of both banks written, and
    // rows of bank 1 are dropped and read again behind a waiting write-back.
    for (int part = 0; part < 4; part++) begin
      longint gap_at;
      first = cyc + 12;
      void'(plan_symbol(first, 256, 2, 1));
      start_b = first + 712;
      void'(plan_errors(start_b - 24, 64, 8));
      gap_at = plan_symbol(start_b, 4 * part + 1, 2, 1);
      void'(plan_symbol(gap_at + 81, 255 - 4 * part, 2, 0));
      void'(plan_symbol(start_b + 712, 256, 2, 1));
      drain();
      check_counters();
    end

    // All three entries of one partition in use. The three tones after the
    // first of group g come one cycle apart and are dropped, so g's window
    // stays open and its beat waits in entry 0. The beats come two cycles
    // apart, so g + 4 is served from entry 1 while g + 8 waits in entry 2,
    // and the first tone of g + 4, 18 cycles after its beat, sets it aside
    // with four rows written.
    for (int part = 0; part < 4; part++) begin
      longint last;
      longint beats_at;
      first = cyc + 12;
      void'(plan_symbol(first, 64, 2, 1));
      start_b = first + 712;
      last = start_b - 2;
      if (part > 0) last = plan_symbol(start_b, 4 * part, 2, 1);
      last = plan_symbol(last + 2, 1, 2, part == 0);
      last = plan_symbol(last + 1, 3, 1, 0);
      last = plan_symbol(last + 2, 12, 2, 0);
      beats_at = last + 4;
      void'(plan_errors(beats_at, 12, 2));
      void'(plan_symbol(beats_at + 2 * (part + 4) + 18, 48 - 4 * part, 2, 0));
      void'(plan_symbol(start_b + 712, 64, 2, 1));
      drain();
      check_counters();
    end

    // A sync symbol with no capture: every beat is stale
    write_reg(SYNC_PERIOD, 1);
    write_reg(SYNC_PHASE, 0);
    write_reg(CTRL, 1);
    first = cyc + 12;
    void'(plan_symbol(first, 4, 2, 1));
    void'(plan_errors(first + 20, 512, 8));
    drain();
    check_counters();
    void'(plan_symbol(cyc + 12, 2048, 2, 1));
    drain();

    // Beats every 2 cycles: each group is either updated or dropped whole
    write_reg(CTRL, 3);
    first = cyc + 12;
    void'(plan_symbol(first, 2048, 2, 1));
    wait_edge(first + 4096);
    error_groups.delete();
    error_values.delete();
    model.overflow_mode = 1;
    void'(plan_errors(cyc + 12, 32, 2));
    drain();
    model.overflow_mode = 0;
    repeat (UPDATE_DEADLINE) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      updated[p] = 0;
      beats[p] = 0;
    end
    foreach (error_groups[n]) begin
      int group = error_groups[n];
      int new_rows = 0;
      row_t fresh_rows[8];
      if (group < 0) continue;
      beats[group & 3]++;
      for (int v = 0; v < 8; v++) begin
        int row = group * 8 + v;
        int slot = 0;
        fresh_rows[v] = lms_row(model.latest(row), model.capture[group], error_values[n], v, model.mu);
        for (int s = 6; s >= 0; s--)
          if (coef_word(fresh_rows[v], s) != coef_word(model.latest(row), s)) slot = s;
        axi_read(coef_address(group, v, slot), seen, resp, done);
        if (seen == coef_word(fresh_rows[v], slot) && seen != coef_word(model.latest(row), slot)) new_rows++;
        else if (seen != coef_word(model.latest(row), slot))
          fail($sformatf("group %0d victim %0d reads %h after the fast error stream", group, v, seen));
      end
      if (new_rows != 0 && new_rows != 8)
        fail($sformatf("group %0d has %0d of 8 rows updated", group, new_rows));
      if (new_rows == 8) begin
        updated[group & 3]++;
        model.fresh[group] = 0;
        model.unpaired[group] = 0;
        for (int v = 0; v < 8; v++) model.force_row(group * 8 + v, fresh_rows[v], cyc);
      end
    end
    for (int p = 0; p < 4; p++) begin
      axi_read(part_address(p, ERR_OVERFLOW), overflow, resp, done);
      axi_read(part_address(p, ERR_STALE), stale, resp, done);
      // Counters hold earlier parts of the run, so compare what the stream added
      if (updated[p] + overflow - model.err_overflow[p] != beats[p] || stale != model.err_stale[p])
        fail($sformatf("partition %0d: %0d updated, %0d overflowed and %0d stale of %0d fresh beats",
                       p, updated[p], overflow - model.err_overflow[p], stale - model.err_stale[p], beats[p]));
      model.err_overflow[p] = overflow;
    end

    // The next sync symbol replaces the samples still waiting for a beat
    first = cyc + 12;
    void'(plan_symbol(first, 2048, 2, 1));
    void'(plan_errors(first + 300, 32, 8));
    drain();
    repeat (UPDATE_DEADLINE) @(negedge clk);
    check_counters();

    // A full-rate error stream whose beats come 4 cycles after the first tone
    // of their group in the next symbol, so every update waits for its
    // group's window. The queue must take every beat.
    write_reg(SYNC_PERIOD, 2);
    write_reg(SYNC_PHASE, next_symbol_index());
    write_reg(CTRL, 3);
    error_groups.delete();
    error_values.delete();
    first = cyc + 12;
    $display("errors: beats in open windows after the sync symbol at %0d", first);
    void'(plan_symbol(first, 2048, 2, 1));
    start_b = first + SYMBOL;
    void'(plan_symbol(start_b, 2048, 2, 1));
    void'(plan_errors(start_b + 4, 512, 8));
    drain();
    repeat (UPDATE_DEADLINE) @(negedge clk);
    check_counters();
    check_no_error_lost(first);

    // ADAPT_EN with VECTOR_EN clear: first tones still start in their
    // partition, so the sync symbol is captured and every beat updates
    write_reg(SYNC_PHASE, next_symbol_index());
    write_reg(CTRL, 2);
    error_groups.delete();
    error_values.delete();
    first = cyc + 12;
    $display("errors: sync symbol at %0d with VECTOR_EN clear", first);
    void'(plan_symbol(first, 2048, 2, 1));
    void'(plan_errors(first + 150, 512, 8));
    drain();
    repeat (UPDATE_DEADLINE) @(negedge clk);
    check_counters();
    check_no_error_lost(first);
    read_captures(4);
    read_random_coefficients(16);

    // Short sync symbols with beats for groups 0 to 7, each followed by a
    // symbol whose tones come at every offset from 0 to 40 cycles after the
    // beats of their groups. A group's window thus opens before, during and
    // after its update, with the beat for the partition's next group behind
    // it, and rows dropped when the window opens must be read again.
    $display("errors: windows across updates from %0d", cyc);
    write_reg(SYNC_PHASE, next_symbol_index());
    write_reg(CTRL, 3);
    for (int offset = 0; offset <= 40; offset++) begin
      first = cyc + 12;
      void'(plan_symbol(first, 32, 2, 1));
      start_b = first + 100;
      void'(plan_errors(start_b, 8, 8));
      void'(plan_symbol(start_b + offset, 32, 2, 1));
      drain();
      wait_updates_done();
      for (int group = 0; group < 8; group++) begin
        model.commit_group(group, cyc);
        model.update_until[group] = 0;
      end
    end
    repeat (UPDATE_DEADLINE) @(negedge clk);
    check_counters();
    for (int group = 0; group < 8; group++) read_check(coef_address(group, $urandom_range(0, 7), $urandom_range(0, 6)));

    // Every group's coefficients against the model
    write_reg(CTRL, 1);
    write_reg(SYNC_PERIOD, 2);
    void'(plan_symbol(cyc + 12, 2048, 2, 1));
    drain();
    check_counters();
    read_random_coefficients(16);
  endtask

  // Rows of bank 0 dropped and read again, in each partition. A short sync
  // symbol runs up to the first tone of group p + 4, and the beats for groups
  // 0 to p come eight cycles apart, the last 17 cycles ahead of that tone.
  // The update of group p then has row 1 of bank 0 waiting in the write-data
  // register when the tone's first row read takes the bank, so row 2 of bank
  // 0 arrives behind it and is dropped. The last beat also comes up to two
  // cycles either side. Every update must have finished before the next
  // symbol, with the coefficients the model expects.
  task automatic test_rewind();
    longint first;
    longint tone_at;
    start_up();
    write_reg(MU, 9);
    write_reg(CTRL, 3);
    for (int part = 0; part < 4; part++)
      for (int shift = -2; shift <= 2; shift++) begin
        first = cyc + 12;
        tone_at = plan_symbol(first, 16 + 4 * part, 2, 1) + 22;
        void'(plan_symbol(tone_at, 4, 2, 0));
        void'(plan_errors(tone_at - 17 + shift - 8 * part, part + 1, 8));
        drain();
        wait_updates_done();
        for (int group = 0; group <= part; group++) model.commit_group(group, cyc);
        for (int v = 0; v < 8; v++)
          for (int slot = 0; slot < 7; slot++) read_check(coef_address(part, v, slot));
      end
    check_counters();
    check_idle_partitions();
  endtask

  // Clears against an error stream and against coefficient writes
  task automatic test_clear();
    longint first;
    longint requested;
    bit [19:0] high;
    bit [19:0] low;
    int part;
    start_up();
    write_reg(MU, 10);
    write_reg(CTRL, 3);

    // A clear in the middle of an error stream
    first = cyc + 12;
    void'(plan_symbol(first, 400, 2, 1));
    void'(plan_errors(first + 150, 100, 8));
    wait_edge(first + 150 + 99 * 8 + 6);
    requested = cyc;
    write_reg(CLEAR, 1);
    void'(plan_errors(cyc + 10, 100, 8));
    wait_clear(requested);
    drain();
    check_counters();
    for (int group = 90; group < 100; group++)
      for (int v = 0; v < 8; v++) read_expect(coef_address(group, v, $urandom_range(0, 6)), 0);
    write_reg(CTRL, 1);
    void'(plan_symbol(cyc + 12, 2048, 2, 1));
    drain();

    // Coefficient writes issued while a clear runs survive it
    for (int k = 0; k < 2; k++) begin
      part = $urandom_range(0, 3);
      high = coef_address(127 * 4 + part, $urandom_range(0, 7), $urandom_range(0, 6));
      low = coef_address(part, $urandom_range(0, 7), $urandom_range(0, 6));
      void'(plan_symbol(cyc + 12 + k, 2048, 2, 1));
      requested = cyc;
      write_reg(CLEAR, 1);
      write_reg(high, random_coef_word());
      write_reg(low, random_coef_word());
      read_check(high);
      read_check(low);
      wait_clear(requested);
      drain();
      read_check(high);
      read_check(low);
    end

    // A clear request while a clear runs is ignored, and the captures of a
    // sync symbol during the clear are skipped and counted
    write_reg(CTRL, 3);
    requested = cyc;
    write_reg(CLEAR, 1);
    void'(plan_symbol(cyc + 12, 24, 2, 1));
    wait_edge(requested + 300);
    write_reg(CLEAR, 1);
    wait_clear(requested);
    write_reg(CTRL, 1);
    drain();
    check_counters();
  endtask

  // Reset values, strobes, sign extension, error responses, captures and counters
  task automatic test_registers();
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    bit [31:0] status;
    bit [15:0] bad_offsets[$] = '{16'h9000, 16'hBFFC, 16'hC014, 16'hD000, 16'hFFFC, 16'h001C, 16'h7FFC};
    int seen_one;
    longint first;
    reset_domains(1, 1, 8, 4);

    // Reset values while the clear runs
    read_expect(STATUS, 32'hF);
    for (int p = 0; p < 4; p++) begin
      read_reg(part_address(p, PSTATUS), status);
      if (status != 32'h1) fail($sformatf("PSTATUS of partition %0d reads %h during the clear", p, status));
    end
    read_check(ID);
    read_check(CTRL);
    read_check(CLEAR);
    read_check(MU);
    read_check(SYNC_PERIOD);
    read_check(SYNC_PHASE);
    check_counters();
    wait_clear(cyc - 40);
    check_idle_partitions();

    // Error beats before the first sync symbol
    void'(plan_errors(cyc + 12, 5, 4));
    drain();
    read_check(ERR_EXCESS);

    // Strobes and widths of the top registers
    write_reg(CTRL, 32'hFFFF_FFFC);
    read_check(CTRL);
    write_reg(CTRL, 32'h3, 4'hE);
    read_check(CTRL);
    write_reg(CTRL, 32'h3, 4'h1);
    read_check(CTRL);
    write_reg(MU, 32'hFFFF_FFF5);
    read_check(MU);
    write_reg(MU, 32'h0, 4'hE);
    read_check(MU);
    write_reg(20'h00012, 32'hA);
    read_check(MU);
    write_reg(SYNC_PERIOD, 32'h1234_5678, 4'h2);
    read_check(SYNC_PERIOD);
    write_reg(SYNC_PERIOD, 32'h1234_5678, 4'h1);
    read_check(SYNC_PERIOD);
    write_reg(SYNC_PHASE, 32'hFFFF_FFFF, 4'hC);
    read_check(SYNC_PHASE);
    write_reg(SYNC_PHASE, 32'h0000_A5C3);
    read_check(SYNC_PHASE);
    read_check(20'h00003);
    write_reg(SYNC_PERIOD, 32'h1);
    write_reg(SYNC_PHASE, 32'h0);
    write_reg(MU, 32'h8);
    write_reg(CTRL, 32'h1);

    // Read-only and unmapped locations, and targets outside the map
    write_reg(ID, 32'h0);
    write_reg(STATUS, 32'hF);
    write_reg(SYMBOL_INDEX, 32'h5);
    read_check(ID);
    read_check(SYMBOL_INDEX);
    read_check(20'h00030);
    write_reg(20'h00030, 32'h1);
    read_check(20'h0FFFC);
    write_reg(20'h00100, 32'h1);
    for (int target = 1; target < 16; target++) begin
      if (target >= 4 && target <= 7) continue;
      read_check({target[3:0], 16'h0000});
      if (target % 3 == 0) write_reg({target[3:0], 16'h0004}, 32'h1);
    end
    for (int p = 0; p < 4; p++) begin
      foreach (bad_offsets[k]) begin
        read_check(part_address(p, bad_offsets[k]));
        if ((k + p) % 2 == 0) write_reg(part_address(p, bad_offsets[k]), 32'h1);
      end
      write_reg(part_address(p, 16'h8008), 32'h1);
      write_reg(part_address(p, PSTATUS), 32'h1);
    end

    // Coefficient words: sign extension and strobes
    for (int p = 0; p < 4; p++) begin
      bit [19:0] address = coef_address(p + 4 * $urandom_range(0, 127), $urandom_range(0, 7), $urandom_range(0, 6));
      write_reg(address, 32'h01FF_01FF);
      read_check(address);
      write_reg(address, 32'h00FF_00FF);
      read_check(address);
      write_reg(address, 32'h0100_0100);
      read_check(address);
      write_reg(address, 32'hFFFF_FFFF, 4'h1 << p);
      read_check(address);
      write_reg(address, 32'h0000_0000, 4'h5);
      read_check(address);
      write_reg(address, 32'hFE5A_FE5A, 4'hA);
      read_check(address);
    end
    repeat (16) begin
      bit [19:0] address = coef_address($urandom_range(0, 511), $urandom_range(0, 7), $urandom_range(0, 6));
      write_reg(address, $urandom, $urandom);
      read_check(address);
    end

    // Each strobe lane of every slot in both banks of every partition, on and off
    for (int part = 0; part < 4; part++)
      for (int victim = 2; victim < 4; victim++)
        for (int slot = 0; slot < 7; slot++) begin
          bit [19:0] address = coef_address(4 * (25 + slot) + part, victim, slot);
          write_reg(address, 32'h01FF_01FF);
          write_reg(address, 32'h0, 4'h5);
          read_check(address);
          write_reg(address, 32'h00FF_00FF, 4'hA);
          read_check(address);
        end

    // Captures of a short sync symbol
    write_reg(CTRL, 3);
    void'(plan_symbol(cyc + 12, 24, 2, 1));
    drain();
    for (int group = 0; group < 6; group++)
      for (int k = 0; k < 4; k++)
        for (int half = 0; half < 2; half++)
          read_check(part_address(group & 3, 16'h8000 + (((group >> 2) * 4 + k) << 3) + (half << 2)));
    check_counters();

    // Error beats for a short sync symbol that captures group 0 alone. The
    // beat for group 0 is taken, and the beats for groups 1 to 5, captured in
    // the symbol before, are stale as are those for 6 and 7. Then every
    // partition counter is cleared by a write.
    void'(plan_symbol(cyc + 12, 4, 2, 1));
    void'(plan_errors(cyc + 40, 8, 8));
    drain();
    repeat (UPDATE_DEADLINE) @(negedge clk);
    check_counters();
    write_reg(CTRL, 1);
    for (int p = 0; p < 4; p++) begin
      write_reg(part_address(p, ERR_STALE), 32'h0);
      write_reg(part_address(p, ERR_OVERFLOW), 32'h0);
      write_reg(part_address(p, CAPTURE_SKIP), 32'h0);
      write_reg(part_address(p, CAPTURE_REPLACE), 32'h0);
    end
    check_counters();

    // Drop counters and a clear while counting
    first = cyc + 12;
    void'(plan_symbol(first, 6, 1, 0));
    void'(plan_symbol(first + 20, 2050, 2, 1));
    drain();
    check_counters();
    seen_one = -1;
    for (int offset = 0; offset < 16; offset++) begin
      longint started = cyc;
      plan_beat(started + offset + 4, 0, random_tone());
      plan_beat(started + offset + 5, 0, random_tone());
      write_reg(DROP_SPACING, 0);
      drain();
      axi_read(DROP_SPACING, data, resp, done);
      if (data > 1) fail($sformatf("DROP_SPACING reads %0d after one drop", data));
      if (data == 1 && seen_one < 0) seen_one = offset;
      if (data == 0 && seen_one >= 0) fail("DROP_SPACING lost a drop after its clear");
      model.drop_spacing = data;
      model.drop_excess = 0;
      write_reg(DROP_EXCESS, 0);
    end
    if (seen_one < 0) fail("no drop counted after a clearing write");
    write_read_together(DROP_WAIT, 32'h0);
    check_counters();
  endtask

  // Short run for the four-state simulation
  task automatic test_xcheck();
    reset_domains(1, 1, 8, 4);
    repeat (20) @(negedge clk);
    read_check(ID);
    write_reg(MU, 9);
    read_check(MU);
    read_check(part_address(1, ERR_STALE));
    void'(plan_symbol(cyc + 12, 16, 2, 1));
    void'(plan_errors(cyc + 14, 2, 8));
    drain();
    read_check(DROP_EXCESS);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "framing": test_framing();
      "slots": test_slots();
      "window": test_window();
      "resets": test_resets();
      "handshake": test_handshake();
      "errors": test_errors();
      "clear": test_clear();
      "rewind": test_rewind();
      "registers": test_registers();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
