// Reference model of Hillside-XTC, used by the testbench as its scoreboard
package xtc_model_pkg;

  import xtc_pkg::*;

  typedef logic [191:0] tone_t;
  typedef logic [127:0] row_t;
  typedef logic [127:0] error_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int GROUPS = 512;
  localparam int ROWS = GROUPS * 8;

  // Cycles after which an accepted update must have landed. A legal stream
  // blocks an update for about 110 cycles at most (error case R6).
  localparam longint UPDATE_DEADLINE = 600;

  // Cycles after a clear request by which every row must be zero
  localparam longint CLEAR_DEADLINE = 700;

  // Sample and coefficient fields
  function automatic longint sample_i(tone_t x, int port);
    return longint'(signed'(x[24 * port + 12 +: 12]));
  endfunction

  function automatic longint sample_q(tone_t x, int port);
    return longint'(signed'(x[24 * port +: 12]));
  endfunction

  function automatic longint coef_i(row_t r, int slot);
    return longint'(signed'(r[18 * slot + 9 +: 9]));
  endfunction

  function automatic longint coef_q(row_t r, int slot);
    return longint'(signed'(r[18 * slot +: 9]));
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top = (64'sd1 <<< (bits - 1)) - 1;
    longint bottom = -(64'sd1 <<< (bits - 1));
    if (value > top) return top;
    if (value < bottom) return bottom;
    return value;
  endfunction

  function automatic int disturber(int victim, int slot);
    return (slot < victim) ? slot : slot + 1;
  endfunction

  // Corrected sample of one victim port
  function automatic logic [23:0] correct_port(tone_t x, int victim, row_t r);
    longint acc_i = 0;
    longint acc_q = 0;
    longint y_i;
    longint y_q;
    for (int s = 0; s < 7; s++) begin
      int d = disturber(victim, s);
      acc_i += coef_i(r, s) * sample_i(x, d) - coef_q(r, s) * sample_q(x, d);
      acc_q += coef_i(r, s) * sample_q(x, d) + coef_q(r, s) * sample_i(x, d);
    end
    y_i = saturate(sample_i(x, victim) + ((acc_i + 128) >>> 8), 12);
    y_q = saturate(sample_q(x, victim) + ((acc_q + 128) >>> 8), 12);
    return {y_i[11:0], y_q[11:0]};
  endfunction

  // One LMS step of a row
  function automatic row_t lms_row(row_t c, tone_t x, error_t e, int victim, int mu);
    row_t result = '0;
    longint e_i = longint'(signed'(e[16 * victim + 8 +: 8]));
    longint e_q = longint'(signed'(e[16 * victim +: 8]));
    for (int s = 0; s < 7; s++) begin
      int d = disturber(victim, s);
      longint p_i = e_i * sample_i(x, d) + e_q * sample_q(x, d);
      longint p_q = e_q * sample_i(x, d) - e_i * sample_q(x, d);
      longint r_i = (mu == 0) ? p_i : ((p_i + (64'sd1 <<< (mu - 1))) >>> mu);
      longint r_q = (mu == 0) ? p_q : ((p_q + (64'sd1 <<< (mu - 1))) >>> mu);
      longint n_i = saturate(coef_i(c, s) - r_i, 9);
      longint n_q = saturate(coef_q(c, s) - r_q, 9);
      result[18 * s +: 18] = {n_i[8:0], n_q[8:0]};
    end
    return result;
  endfunction

  function automatic bit [31:0] coef_word(row_t r, int slot);
    logic [8:0] i_part = r[18 * slot + 9 +: 9];
    logic [8:0] q_part = r[18 * slot +: 9];
    return {{7{i_part[8]}}, i_part, {7{q_part[8]}}, q_part};
  endfunction

  function automatic row_t write_coef(row_t r, int slot, bit [31:0] data, bit [3:0] strb);
    row_t result = r;
    if (strb[0]) result[18 * slot +: 8] = data[7:0];
    if (strb[1]) result[18 * slot + 8] = data[8];
    if (strb[2]) result[18 * slot + 9 +: 8] = data[23:16];
    if (strb[3]) result[18 * slot + 17] = data[24];
    return result;
  endfunction

  // A tone the block has admitted
  typedef struct {
    longint admit;
    bit     sos;
    tone_t  data;
    int     group;
    bit     corrected;
    int     symbol;
  } expect_t;

  // Outcome of a register access
  typedef struct {
    bit [1:0]  resp;
    bit        any;
    bit [31:0] values[$];
  } read_t;

  class xtc_model;

    // Configuration
    int tone_cycles = TONE_CYCLES;
    bit [3:0] vector_positions = VECTOR_POSITIONS;
    int slots = 7;

    // Top registers
    bit vector_en;
    bit adapt_en;
    int mu;
    int sync_period;
    int sync_phase;
    int symbol_index;
    int drop_spacing;
    int drop_wait;
    int drop_excess;
    int err_excess;

    // Partition counters
    int err_stale[4];
    int err_overflow[4];
    int capture_skip[4];
    int capture_replace[4];

    // Tone schedule
    longint last_valid;
    int tone_index;
    bit sync_symbol;
    int symbol_count;
    longint last_start[4];
    longint slot_admits[4][$];
    expect_t expected[$];

    // How often each DROP_WAIT rule and the slot limit came into play, by partition
    int slot_drops[4];
    int start_drops[4];
    int slots_filled[4];
    int slot_reused[4];
    int slot_full_at_boundary[4];
    int start_at_limit[4];
    int start_past_limit[4];

    // Error stream
    bit err_armed;
    int err_group;
    bit overflow_mode;
    longint update_deadline = UPDATE_DEADLINE;

    // Coefficient rows: the certain value, the changes that may have landed
    // (oldest first), and the values replaced lately for tones that started
    // before the replacement was certain
    row_t current[ROWS];
    int current_serial[ROWS];
    row_t history[ROWS][$];
    int history_serial[ROWS][$];
    longint history_until[ROWS][$];
    row_t pending[ROWS][$];
    int pending_serial[ROWS][$];
    longint pending_deadline[ROWS][$];
    bit pending_free[ROWS][$];
    int serial_next;

    // Rule 2: rows seen by the vectored tones of one group instance
    int instance_of[ROWS];
    int instance_count[ROWS];
    int instance_serials[ROWS][3];

    // Capture memory and fresh bits. A group is fresh from its capture in the
    // current sync symbol until its beat is taken. Unpaired samples still wait
    // for their error, from this or an earlier sync symbol.
    tone_t capture[GROUPS];
    bit captured[GROUPS];
    bit fresh[GROUPS];
    bit unpaired[GROUPS];
    longint update_until[GROUPS];
    longint clear_until[4];

    // Errors found by the model itself
    int faults;

    function new();
      for (int g = 0; g < GROUPS; g++) begin
        captured[g] = 0;
        capture[g] = '0;
      end
      serial_next = 1;
      reset_clk(0);
    endfunction

    function void fault(string text);
      faults++;
      $display("BENCH FAIL model: %s", text);
    endfunction

    // Reset of the clk domain, released at edge release
    function void reset_clk(longint released);
      vector_en = 1;
      adapt_en = 0;
      mu = 8;
      sync_period = 1;
      sync_phase = 0;
      symbol_index = 0;
      drop_spacing = 0;
      drop_wait = 0;
      drop_excess = 0;
      err_excess = 0;
      last_valid = -10;
      tone_index = 4096;
      sync_symbol = 0;
      symbol_count++;
      err_armed = 0;
      err_group = 0;
      expected.delete();
      for (int p = 0; p < 4; p++) begin
        err_stale[p] = 0;
        err_overflow[p] = 0;
        capture_skip[p] = 0;
        capture_replace[p] = 0;
        last_start[p] = -1000;
        slot_admits[p].delete();
        clear_until[p] = released + CLEAR_DEADLINE;
      end
      for (int g = 0; g < GROUPS; g++) begin
        fresh[g] = 0;
        unpaired[g] = 0;
        update_until[g] = 0;
      end
      for (int r = 0; r < ROWS; r++) begin
        current[r] = '0;
        history[r].delete();
        history_serial[r].delete();
        history_until[r].delete();
        pending[r].delete();
        pending_serial[r].delete();
        pending_deadline[r].delete();
        pending_free[r].delete();
        current_serial[r] = serial_next;
        instance_of[r] = -1;
        instance_count[r] = 0;
      end
      serial_next++;
    endfunction

    // Coefficient versions
    function row_t latest(int row);
      return (pending[row].size() > 0) ? pending[row][$] : current[row];
    endfunction

    function int propose(int row, row_t value, longint deadline, bit free_order);
      pending[row].push_back(value);
      pending_serial[row].push_back(serial_next);
      pending_deadline[row].push_back(deadline);
      pending_free[row].push_back(free_order);
      return serial_next++;
    endfunction

    // Version k has landed, and so has every change before it
    function void commit(int row, int k, longint since);
      while (history_until[row].size() > 0 && history_until[row][0] < since - 200) begin
        void'(history[row].pop_front());
        void'(history_serial[row].pop_front());
        void'(history_until[row].pop_front());
      end
      history[row].push_back(current[row]);
      history_serial[row].push_back(current_serial[row]);
      history_until[row].push_back(since);
      for (int n = 0; n < k; n++) begin
        history[row].push_back(pending[row][n]);
        history_serial[row].push_back(pending_serial[row][n]);
        history_until[row].push_back(since);
      end
      current[row] = pending[row][k];
      current_serial[row] = pending_serial[row][k];
      for (int n = 0; n <= k; n++) begin
        void'(pending[row].pop_front());
        void'(pending_serial[row].pop_front());
        void'(pending_deadline[row].pop_front());
        void'(pending_free[row].pop_front());
      end
    endfunction

    function void settle(int row, longint now);
      for (int k = pending[row].size() - 1; k >= 0; k--)
        if (now >= pending_deadline[row][k]) begin
          commit(row, k, pending_deadline[row][k]);
          break;
        end
    endfunction

    function void settle_all(longint now);
      for (int r = 0; r < ROWS; r++) settle(r, now);
    endfunction

    function bit clear_pending(int row);
      for (int k = 0; k < pending_free[row].size(); k++) if (pending_free[row][k]) return 1;
      return 0;
    endfunction

    // Every change of a group is known to have landed
    function void commit_group(int group, longint now);
      for (int v = 0; v < 8; v++)
        if (pending[group * 8 + v].size() > 0) commit(group * 8 + v, pending[group * 8 + v].size() - 1, now);
    endfunction

    // Set a row from a read-back once its outcome has been decided
    function void force_row(int row, row_t value, longint now);
      void'(propose(row, value, now, 0));
      commit(row, pending[row].size() - 1, now);
    endfunction

    // Commit or drop the change with this serial
    function bit resolve(int row, int serial, bit landed, longint now);
      for (int k = 0; k < pending_serial[row].size(); k++)
        if (pending_serial[row][k] == serial) begin
          if (landed) begin
            commit(row, k, now);
          end else begin
            pending[row].delete(k);
            pending_serial[row].delete(k);
            pending_deadline[row].delete(k);
            pending_free[row].delete(k);
          end
          return 1;
        end
      return 0;
    endfunction

    function bit clear_running(int part, longint now);
      return now < clear_until[part];
    endfunction

    // Tone beat sampled at edge a
    function void tone_beat(longint a, bit sos, tone_t data);
      bit spacing = (last_valid == a - 1);
      int index;
      int part;
      int position;
      int group;
      bit enters;
      longint start;
      int held;
      expect_t entry;

      last_valid = a;
      if (sos) begin
        tone_index = 0;
        symbol_count++;
        if (symbol_index == ((sync_period - 1) & 16'hFFFF)) symbol_index = 0;
        else symbol_index = (symbol_index + 1) & 16'hFFFF;
        sync_symbol = (symbol_index == sync_phase);
        if (sync_symbol) begin
          err_armed = 1;
          err_group = 0;
          for (int g = 0; g < GROUPS; g++) fresh[g] = 0;
        end
      end else if (tone_index < 4096) begin
        tone_index++;
      end
      index = tone_index;

      if (spacing) begin
        drop_spacing = count_up(drop_spacing);
        return;
      end
      if (index >= 2048) begin
        drop_excess = count_up(drop_excess);
        return;
      end

      part = (index >> 2) & 3;
      position = index & 3;
      group = index >> 2;
      enters = vector_positions[position];

      // Rule 1: a tone holds its slot from a+1 until the output register
      // loads it at a+39, where the slot can be written again, so the
      // admissions at a-37 to a-1 hold slots and the one at a-38 does not
      while (slot_admits[part].size() > 0 && slot_admits[part][0] < a - 38) void'(slot_admits[part].pop_front());
      held = 0;
      for (int k = 0; k < slot_admits[part].size(); k++) if (slot_admits[part][k] > a - 38) held++;
      if (held >= slots) begin
        drop_wait = count_up(drop_wait);
        slot_drops[part]++;
        if (slot_admits[part][slot_admits[part].size() - slots] == a - 37) slot_full_at_boundary[part]++;
        return;
      end

      // Rule 2: the start after the last started tone of the partition
      start = a + 1;
      if (enters) begin
        if (last_start[part] + tone_cycles > start) start = last_start[part] + tone_cycles;
        if (start > a + 31 - tone_cycles) begin
          drop_wait = count_up(drop_wait);
          start_drops[part]++;
          if (start == a + 32 - tone_cycles) start_past_limit[part]++;
          return;
        end
        if (start == a + 31 - tone_cycles) start_at_limit[part]++;
        last_start[part] = start;
      end

      if (held == slots - 1) slots_filled[part]++;
      if (slot_admits[part].size() >= slots && slot_admits[part][slot_admits[part].size() - slots] == a - 38)
        slot_reused[part]++;
      slot_admits[part].push_back(a);

      if (sync_symbol && adapt_en && position == 0)
        capture_tone(group, start, data);

      entry.admit = a;
      entry.sos = sos;
      entry.data = data;
      entry.group = group;
      entry.corrected = vector_en && enters;
      entry.symbol = symbol_count;
      expected.push_back(entry);
    endfunction

    function int count_up(int value);
      return (value < 16'hFFFF) ? value + 1 : value;
    endfunction

    function void capture_tone(int group, longint start, tone_t data);
      int part = group & 3;
      if (clear_running(part, start) || start < update_until[group]) begin
        capture_skip[part] = count_up(capture_skip[part]);
      end else begin
        if (unpaired[group]) capture_replace[part] = count_up(capture_replace[part]);
        capture[group] = data;
        captured[group] = 1;
        fresh[group] = 1;
        unpaired[group] = 1;
      end
    endfunction

    // Error beat sampled at edge t; returns the group it was taken for or -1
    function int error_beat(longint t, error_t e);
      int group;
      int part;
      if (!err_armed || err_group > 511) begin
        err_excess = count_up(err_excess);
        return -1;
      end
      group = err_group++;
      part = group & 3;
      if (!fresh[group]) begin
        err_stale[part] = count_up(err_stale[part]);
        return -1;
      end
      if (overflow_mode) return group;
      accept_error(group, t, e);
      return group;
    endfunction

    function void accept_error(int group, longint t, error_t e);
      fresh[group] = 0;
      unpaired[group] = 0;
      update_until[group] = t + update_deadline;
      for (int v = 0; v < 8; v++) begin
        int row = group * 8 + v;
        void'(propose(row, lms_row(latest(row), capture[group], e, v, mu), t + update_deadline, 0));
      end
    endfunction

    // Clear of every partition requested at edge t
    function void start_clear(longint t);
      for (int p = 0; p < 4; p++) clear_until[p] = t + CLEAR_DEADLINE;
      for (int g = 0; g < GROUPS; g++) begin
        fresh[g] = 0;
        unpaired[g] = 0;
        update_until[g] = 0;
      end
      for (int r = 0; r < ROWS; r++) void'(propose(r, '0, t + CLEAR_DEADLINE, 1));
    endfunction

    function void clear_seen_done(longint t);
      for (int p = 0; p < 4; p++)
        if (clear_until[p] > t) clear_until[p] = t;
      for (int r = 0; r < ROWS; r++)
        for (int k = pending_free[r].size() - 1; k >= 0; k--)
          if (pending_free[r][k]) begin
            commit(r, k, t);
            break;
          end
    endfunction

    // Check one output beat against the tone it must be; returns 0 on a
    // mismatch. A quiet check reports nothing and changes no row.
    function bit check_output(expect_t entry, tone_t seen, longint now, bit quiet = 0);
      bit good = 1;
      for (int v = 0; v < 8; v++) begin
        logic [23:0] port_seen = seen[24 * v +: 24];
        if (!entry.corrected) begin
          if (port_seen !== entry.data[24 * v +: 24]) begin
            good = 0;
            if (!quiet)
              $display("BENCH FAIL tone of group %0d admitted at %0d port %0d: expected %h (unvectored) seen %h",
                       entry.group, entry.admit, v, entry.data[24 * v +: 24], port_seen);
          end
        end else begin
          int row = entry.group * 8 + v;
          int matched[$];
          int pending_match = -1;
          settle(row, now);
          if (correct_port(entry.data, v, current[row]) === port_seen)
            matched.push_back(current_serial[row]);
          for (int k = 0; k < pending[row].size(); k++)
            if (correct_port(entry.data, v, pending[row][k]) === port_seen) begin
              matched.push_back(pending_serial[row][k]);
              pending_match = k;
            end
          for (int k = 0; k < history[row].size(); k++)
            if (entry.admit < history_until[row][k] &&
                correct_port(entry.data, v, history[row][k]) === port_seen)
              matched.push_back(history_serial[row][k]);
          if (matched.size() == 0) begin
            string older = "";
            good = 0;
            if (quiet) continue;
            for (int k = 0; k < history[row].size(); k++)
              if (correct_port(entry.data, v, history[row][k]) === port_seen)
                older = $sformatf(", the row replaced at %0d", history_until[row][k]);
            $display("BENCH FAIL group %0d admitted at %0d victim %0d: expected %h seen %h (%0d pending versions%s)",
                     entry.group, entry.admit, v, correct_port(entry.data, v, current[row]),
                     port_seen, pending[row].size(), older);
          end else if (!quiet) begin
            note_instance(row, entry, matched);
            // A tone that could only have read a newer row shows that it landed
            if (matched.size() == 1 && pending_match >= 0) commit(row, pending_match, entry.admit);
          end
        end
      end
      return good;
    endfunction

    // Every vectored tone of one group instance reads one version of a row
    function void note_instance(int row, expect_t entry, int matched[$]);
      if (instance_of[row] != entry.symbol) begin
        instance_of[row] = entry.symbol;
        instance_count[row] = 0;
        foreach (matched[k])
          if (instance_count[row] < 3) instance_serials[row][instance_count[row]++] = matched[k];
      end else if (!clear_pending(row) && !clear_running(entry.group & 3, entry.admit)) begin
        int kept = 0;
        for (int k = 0; k < instance_count[row]; k++)
          foreach (matched[m])
            if (matched[m] == instance_serials[row][k]) begin
              instance_serials[row][kept++] = instance_serials[row][k];
              break;
            end
        instance_count[row] = kept;
        if (kept == 0)
          fault($sformatf("group %0d victim %0d: tones of one instance read different rows (tone admitted at %0d)",
                          entry.group, row & 7, entry.admit));
      end
    endfunction

    // Register map
    function read_t read_register(bit [19:0] address, longint now);
      read_t result;
      bit [3:0] target = address[19:16];
      bit [15:0] offset = {address[15:2], 2'b00};
      result.resp = 2'b00;
      result.any = 0;
      if (target == 4'h0) begin
        case (offset)
          16'h0000: result.values.push_back(32'h5854_4301);
          16'h0004: result.values.push_back({30'd0, adapt_en, vector_en});
          16'h000C: result.values.push_back(32'd0);
          16'h0010: result.values.push_back(mu);
          16'h0014: result.values.push_back(sync_period);
          16'h0018: result.values.push_back(sync_phase);
          16'h001C: result.values.push_back(symbol_index);
          16'h0020: result.values.push_back(drop_spacing);
          16'h0024: result.values.push_back(drop_wait);
          16'h0028: result.values.push_back(drop_excess);
          16'h002C: result.values.push_back(err_excess);
          16'h0008: result.any = 1;
          default: result.resp = 2'b10;
        endcase
      end else if (target >= 4'h4 && target <= 4'h7) begin
        int part = target - 4;
        if (offset < 16'h8000) begin
          int slot = offset[4:2];
          int row = ((offset[14:8] * 4 + part) * 8) + offset[7:5];
          if (slot == 7) begin
            result.resp = 2'b10;
          end else begin
            settle(row, now);
            result.values.push_back(coef_word(current[row], slot));
            for (int k = 0; k < pending[row].size(); k++) result.values.push_back(coef_word(pending[row][k], slot));
          end
        end else if (offset < 16'h9000) begin
          int memory_row = offset[11:3];
          int group = (memory_row >> 2) * 4 + part;
          int k = memory_row & 3;
          if (k == 3 || !captured[group]) result.any = 1;
          else result.values.push_back(capture[group][64 * k + 32 * offset[2] +: 32]);
        end else begin
          case (offset)
            16'hC000: result.any = 1;
            16'hC004: result.values.push_back(err_stale[part]);
            16'hC008: result.values.push_back(err_overflow[part]);
            16'hC00C: result.values.push_back(capture_skip[part]);
            16'hC010: result.values.push_back(capture_replace[part]);
            default: result.resp = 2'b10;
          endcase
        end
      end else begin
        result.resp = 2'b11;
      end
      if (result.resp != 2'b00) begin
        result.any = 0;
        result.values.delete();
        result.values.push_back(32'd0);
      end
      return result;
    endfunction

    // A write as the target serves it; returns the expected response.
    // Coefficient writes go through propose_write and write_done instead.
    function bit [1:0] write_register(bit [19:0] address, bit [31:0] data, bit [3:0] strb,
                                      bit apply);
      bit [3:0] target = address[19:16];
      bit [15:0] offset = {address[15:2], 2'b00};
      if (target == 4'h0) begin
        case (offset)
          16'h0004: if (apply && strb[0]) {adapt_en, vector_en} = data[1:0];
          16'h000C: ;
          16'h0010: if (apply && strb[0]) mu = data[3:0];
          16'h0014: if (apply) begin
            if (strb[0]) sync_period[7:0] = data[7:0];
            if (strb[1]) sync_period[15:8] = data[15:8];
          end
          16'h0018: if (apply) begin
            if (strb[0]) sync_phase[7:0] = data[7:0];
            if (strb[1]) sync_phase[15:8] = data[15:8];
          end
          16'h0020: if (apply) drop_spacing = 0;
          16'h0024: if (apply) drop_wait = 0;
          16'h0028: if (apply) drop_excess = 0;
          16'h002C: if (apply) err_excess = 0;
          default: return 2'b10;
        endcase
        return 2'b00;
      end
      if (target >= 4'h4 && target <= 4'h7) begin
        int part = target - 4;
        if (offset < 16'h8000) begin
          int slot = offset[4:2];
          int row = ((offset[14:8] * 4 + part) * 8) + offset[7:5];
          if (slot == 7) return 2'b10;
          return 2'b00;
        end
        case (offset)
          16'hC004: if (apply) err_stale[part] = 0;
          16'hC008: if (apply) err_overflow[part] = 0;
          16'hC00C: if (apply) capture_skip[part] = 0;
          16'hC010: if (apply) capture_replace[part] = 0;
          default: return 2'b10;
        endcase
        return 2'b00;
      end
      return 2'b11;
    endfunction

    function int propose_write(bit [19:0] address, bit [31:0] data, bit [3:0] strb, longint now);
      bit [15:0] offset = {address[15:2], 2'b00};
      int part = address[19:16] - 4;
      int row;
      if (address[19:16] < 4'h4 || address[19:16] > 4'h7 || offset >= 16'h8000 || offset[4:2] == 3'd7)
        return 0;
      row = ((offset[14:8] * 4 + part) * 8) + offset[7:5];
      settle(row, now);
      return propose(row, write_coef(latest(row), offset[4:2], data, strb), NEVER, 0);
    endfunction

    // The response of a coefficient write shows whether it landed
    // A write that the model lost to a reset before it was served is applied again
    function void write_done(bit [19:0] address, bit [31:0] data, bit [3:0] strb, int serial,
                             bit [1:0] resp, longint now);
      bit [15:0] offset = {address[15:2], 2'b00};
      int row;
      if (address[19:16] < 4'h4 || address[19:16] > 4'h7 || offset >= 16'h8000 || offset[4:2] == 3'd7)
        return;
      row = row_of(address);
      if (!resolve(row, serial, resp == 2'b00, now) && resp == 2'b00)
        force_row(row, write_coef(latest(row), offset[4:2], data, strb), now);
    endfunction

    function int row_of(bit [19:0] address);
      bit [15:0] offset = {address[15:2], 2'b00};
      return ((offset[14:8] * 4 + (address[19:16] - 4)) * 8) + offset[7:5];
    endfunction

  endclass

endpackage
