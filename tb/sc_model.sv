// Cycle-accurate reference model of sc_top at its ports
package sc_model_pkg;

  localparam int PERC_INPUTS = 80;
  localparam int NL = (PERC_INPUTS / 8 < 8) ? PERC_INPUTS / 8 : 8;
  localparam int NG = PERC_INPUTS / 4 - NL;
  localparam int NI = PERC_INPUTS / 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int HISTORY_LENGTH[9] = '{0, 4, 8, 12, 16, 24, 32, 48, 64};

  // SRAM macros: the counter banks and weight SRAMs of each cluster, then the
  // two metadata SRAMs and the eight local-history banks
  localparam int NW = PERC_INPUTS / 16;
  localparam int CLUSTER_SRAMS = 6 + NW;
  localparam int META_SRAM = 4 * CLUSTER_SRAMS;
  localparam int LOCAL_SRAM = META_SRAM + 2;
  localparam int SRAM_COUNT = LOCAL_SRAM + 8;

  function automatic int counter_sram(int cluster, int table_number, int bank);
    return cluster * CLUSTER_SRAMS + 2 * table_number + bank;
  endfunction

  function automatic int weight_sram(int cluster, int sram);
    return cluster * CLUSTER_SRAMS + 6 + sram;
  endfunction

  function automatic string sram_name(int index);
    int cluster = index / CLUSTER_SRAMS;
    int position = index % CLUSTER_SRAMS;
    if (index >= LOCAL_SRAM) return $sformatf("u_local_hist.g_bank[%0d]", index - LOCAL_SRAM);
    if (index >= META_SRAM) return index == META_SRAM ? "u_sched.u_meta_low" : "u_sched.u_meta_high";
    if (position < 6) return $sformatf("u_cluster%0d.g_table[%0d].u_counters.g_sram[%0d]", cluster, position / 2, position % 2);
    return $sformatf("u_cluster%0d.u_weights.g_sram[%0d]", cluster, position - 6);
  endfunction

  // Values of one core cycle, sampled just before its closing edge
  typedef struct packed {
    bit        req_valid;
    bit [41:0] req_addr;
    bit [5:0]  req_id;
    bit [7:0]  req_slot_valid;
    bit [31:0] req_slot_pos;
    bit [7:0]  base_taken;
    bit [23:0] base_conf;
    bit        rslv_valid;
    bit [5:0]  rslv_id;
    bit        rslv_flush;
    bit [7:0]  rslv_mask;
    bit [7:0]  rslv_taken;
    bit [40:0] rslv_addr;
  } core_inputs_t;

  typedef struct packed {
    bit       req_ready;
    bit       rslv_ready;
    bit [7:0] pred_taken;
    bit [7:0] pred_invert;
    bit [7:0] pred_conf;
  } core_outputs_t;

  typedef struct packed {
    bit [95:0] global_history;
    bit [15:0] path_history;
    bit [9:0]  imli;
    bit [40:0] last_taken;
  } history_t;

  typedef struct packed {
    bit [7:0]  row;
    bit [31:0] word;
  } local_entry_t;

  typedef struct packed {
    bit [2:0]  bank;
    bit [7:0]  row;
    bit [31:0] word;
  } local_insert_t;

  // Ring packet
  typedef struct packed {
    bit        valid;
    bit        write;
    bit        ack;
    bit [7:0]  addr;
    bit [31:0] data;
  } ring_packet_t;

  function automatic bit [7:0] fold8(bit [95:0] x);
    bit [7:0] result = '0;
    for (int i = 0; i < 12; i++) result ^= x[8*i +: 8];
    return result;
  endfunction

  function automatic bit [5:0] fold6(bit [95:0] x);
    bit [5:0] result = '0;
    for (int i = 0; i < 16; i++) result ^= x[6*i +: 6];
    return result;
  endfunction

  function automatic bit [7:0] rotl8(bit [7:0] x, int k);
    k = k % 8;
    if (k == 0) return x;
    return (x << k) | (x >> (8 - k));
  endfunction

  // Threshold bucket of slot s. Release 1.0 took block[3:0] ^ s alone.
  function automatic int bucket(bit [40:0] block, int s);
    return int'(block[3:0] ^ block[7:4] ^ 4'(s));
  endfunction

  function automatic int sat8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int sat10(int value);
    if (value > 1023) return 1023;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic int sat16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // First slot of mask with dir set, 8 for none
  function automatic int first_set(bit [7:0] mask, bit [7:0] dir);
    for (int s = 0; s < 8; s++) if (mask[s] && dir[s]) return s;
    return 8;
  endfunction

  function automatic history_t history_next(history_t h, bit [40:0] block, bit [7:0] mask, bit [7:0] dir);
    bit taken = 0;
    for (int s = 0; s < 8; s++) begin
      if (mask[s] && !taken) begin
        h.global_history = {h.global_history[94:0], dir[s]};
        if (dir[s]) taken = 1;
      end
    end
    if (taken) begin
      h.path_history = {h.path_history[13:0], block[1:0]};
      h.imli = (block == h.last_taken) ? 10'(sat10(int'(h.imli) + 1)) : 10'd0;
      h.last_taken = block;
    end
    return h;
  endfunction

  // One accepted request and everything it read
  class sc_request;
    longint    accepted;
    bit [41:0] block;
    bit [5:0]  id;
    bit [7:0]  slot_valid;
    bit [31:0] slot_pos;
    bit        squashed;
    bit [7:0]  row[12];
    bit [5:0]  widx[4];
    bit [7:0]  lrow;
    bit [2:0]  rotation;
    bit [95:0] global_bits;
    bit [15:0] enable;
    int        counter_read[12][8];
    int        weight_read[4][NI][8];
    bit [31:0] word[8];
    bit [31:0] local_hist[8];
    bit [7:0]  base_taken;
    bit [23:0] base_conf;
    bit [7:0]  exp_taken;
    bit [7:0]  exp_invert;
    bit [7:0]  exp_conf;
    bit [7:0]  final_taken;
    bit [7:0]  final_conf;

    function bit sel(int t, int s);
      return slot_pos[4*s + (t % 4)];
    endfunction

    function bit bank_of(int s, output int bank);
      bank = (s + rotation) % 8;
      return slot_valid[s];
    endfunction

    function bit input_bit(int k, int i, int s);
      if (i < NG) return global_bits[k*NG + i];
      return local_hist[s][k*NL + i - NG];
    endfunction
  endclass

  class sc_update;
    longint     resolved;
    longint     start;
    bit [7:0]   train;
    bit [7:0]   taken;
    sc_request  meta;
  endclass

  class sc_model;
    // Image as the core holds it
    bit [15:0] enable = 16'hFFFF;
    bit [9:0]  seed[4] = '{10'h40, 10'h40, 10'h40, 10'h40};
    int        threshold[16];

    byte counters[12][2][256][8];
    byte weights[4][64][NI][8];

    bit [31:0]     local_sram[8][256];
    local_entry_t  local_queue[8][$];
    local_insert_t inserted_prev[$];

    history_t speculative;
    history_t committed;

    sc_request pipe[8];
    sc_request meta[64];
    bit [7:0]  info_taken[64];
    bit [7:0]  info_conf[64];
    sc_update  held[$];
    longint    last_start;
    longint    flushes[$];

    bit            resolve_pending;
    core_inputs_t  resolve_in;

    int     drop_count;
    int     update_count;
    longint local_writes;
    longint drops_total;
    longint writing_updates;
    longint redirects;
    longint inversions;
    longint local_hits;
    longint chain_shifts;

    // SRAM accesses that the ops since power-up make, start-up clears aside
    longint sram_reads[SRAM_COUNT];
    longint sram_writes[SRAM_COUNT];

    // Steps held at a limit, and updates in which every counter and weight of
    // a trained slot was held there
    longint held_up = 0;
    longint held_down = 0;
    int     full_holds[bit [41:0]];

    bit     in_reset = 1;
    bit     in_startup = 1;
    longint reset_fell;
    longint release_cycle;
    longint startup_max;
    longint cycle;
    longint last_unsettled = -1000;
    bit     exp_req_ready;
    bit     exp_rslv_ready;
    bit     last_checked;

    function new();
      foreach (sram_reads[i]) sram_reads[i] = 0;
      foreach (sram_writes[i]) sram_writes[i] = 0;
      clear_state();
      reset_fell = 0;
      cycle = 0;
    endfunction

    // Core reset: every state the reset clears
    function void clear_state();
      foreach (counters[t, b, r, s]) counters[t][b][r][s] = 0;
      foreach (weights[k, r, i, s]) weights[k][r][i][s] = 0;
      foreach (local_sram[b, r]) local_sram[b][r] = 0;
      foreach (local_queue[b]) local_queue[b].delete();
      inserted_prev.delete();
      speculative = '0;
      committed = '0;
      foreach (pipe[k]) pipe[k] = null;
      held.delete();
      flushes.delete();
      last_start = -1000;
      resolve_pending = 0;
      drop_count = 0;
      update_count = 0;
      exp_req_ready = 0;
      exp_rslv_ready = 0;
      for (int b = 0; b < 16; b++) threshold[b] = seed[b / 4];
    endfunction

    function void load_image(bit [15:0] new_enable, bit [9:0] seed0, bit [9:0] seed1, bit [9:0] seed2, bit [9:0] seed3);
      enable = new_enable;
      seed = '{seed0, seed1, seed2, seed3};
      for (int b = 0; b < 16; b++) threshold[b] = seed[b / 4];
    endfunction

    function bit [31:0] status();
      return {16'(update_count), 16'(drop_count)};
    endfunction

    function bit pipeline_empty();
      foreach (pipe[k]) if (pipe[k] != null) return 0;
      return held.size() == 0 && !resolve_pending;
    endfunction

    // Stage 0 hashes from the histories at the start of the cycle
    function sc_request accept(core_inputs_t in);
      sc_request r = new();
      bit [95:0] h;
      r.accepted = cycle;
      r.block = in.req_addr;
      r.id = in.req_id;
      r.slot_valid = in.req_slot_valid;
      r.slot_pos = in.req_slot_pos;
      for (int t = 0; t < 12; t++) begin
        if (t == 0) h = '0;
        else if (t <= 8) h = speculative.global_history & ((96'd1 << HISTORY_LENGTH[t]) - 96'd1);
        else if (t == 9) h = 96'(speculative.path_history);
        else if (t == 10) h = 96'(speculative.imli);
        else h = speculative.global_history;
        r.row[t] = fold8(96'(r.block)) ^ rotl8(fold8(h), t % 8);
      end
      for (int k = 0; k < 4; k++) r.widx[k] = fold6(96'(r.block >> k));
      r.lrow = fold8(96'(r.block >> 3));
      r.rotation = r.block[2:0];
      r.global_bits = speculative.global_history & ((96'd1 << (4*NG)) - 96'd1);
      return r;
    endfunction

    // Stage 1 reads: counters, weights and the local-history queues or SRAMs
    function void stage1(sc_request r, ref bit bank_read[8]);
      r.enable = enable;
      for (int t = 0; t < 12; t++)
        for (int s = 0; s < 8; s++)
          r.counter_read[t][s] = counters[t][r.sel(t, s)][r.row[t]][s];
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < NI; i++)
          for (int s = 0; s < 8; s++)
            r.weight_read[k][i][s] = weights[k][r.widx[k]][i][s];
      for (int s = 0; s < 8; s++) begin
        int bank;
        bit hit = 0;
        if (!r.bank_of(s, bank)) continue;
        for (int e = 0; e < local_queue[bank].size(); e++) begin
          if (local_queue[bank][e].row == r.lrow) begin
            hit = 1;
            r.word[s] = local_queue[bank][e].word;
          end
        end
        if (hit) local_hits++;
        else begin
          r.word[s] = local_sram[bank][r.lrow];
          bank_read[bank] = 1;
          sram_reads[LOCAL_SRAM + bank]++;
        end
      end
    endfunction

    // Stage 2 merge: insert of the last cycle, then the chain of younger requests
    function void stage2(sc_request r);
      for (int s = 0; s < 8; s++) begin
        int bank;
        bit [31:0] word;
        r.local_hist[s] = '0;
        if (!r.bank_of(s, bank)) continue;
        word = r.word[s];
        foreach (inserted_prev[i])
          if (inserted_prev[i].bank == bank && inserted_prev[i].row == r.lrow) word = inserted_prev[i].word;
        for (int k = 7; k >= 3; k--) begin
          sc_request older = pipe[k];
          int last;
          if (older == null || older.squashed || older.lrow != r.lrow) continue;
          last = first_set(older.slot_valid, older.base_taken);
          for (int s2 = 0; s2 < 8 && s2 <= last; s2++) begin
            int bank2;
            if (older.bank_of(s2, bank2) && bank2 == bank) begin
              word = {word[30:0], older.base_taken[s2]};
              chain_shifts++;
            end
          end
        end
        r.local_hist[s] = word;
      end
    endfunction

    // Stage 5 decision with the thresholds at the start of the cycle
    function void stage5(sc_request r);
      r.exp_taken = '0;
      r.exp_invert = '0;
      r.exp_conf = '0;
      for (int s = 0; s < 8; s++) begin
        int sum = 0;
        int margin;
        int limit;
        if (!r.slot_valid[s]) continue;
        for (int k = 0; k < 4; k++) begin
          for (int j = 0; j < 3; j++)
            if (r.enable[3*k + j]) sum += r.counter_read[3*k + j][s];
          if (r.enable[12 + k])
            for (int i = 0; i < NI; i++)
              sum += r.input_bit(k, i, s) ? r.weight_read[k][i][s] : -r.weight_read[k][i][s];
        end
        margin = (r.base_taken[s] ? sum : -sum) + 16 * int'(r.base_conf[3*s +: 3]);
        limit = threshold[bucket(r.block[40:0], s)];
        r.exp_invert[s] = (margin + limit < 0);
        r.exp_taken[s] = r.base_taken[s] ^ r.exp_invert[s];
        r.exp_conf[s] = r.exp_invert[s] | (margin - limit >= 0);
      end
    endfunction

    // Saturating step that counts a step held at the limit
    function byte step8(byte value, bit up, ref int held);
      if (up ? value == 127 : value == -128) begin
        held++;
        if (up) held_up++;
        else held_down++;
        return value;
      end
      return up ? value + 1 : value - 1;
    endfunction

    // Cluster reads of a predict op: every enabled table, both banks
    function void count_predict(sc_request r);
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 3; t++) begin
          if (!r.enable[3*k + t]) continue;
          sram_reads[counter_sram(k, t, 0)]++;
          sram_reads[counter_sram(k, t, 1)]++;
        end
        if (r.enable[12 + k])
          for (int j = 0; j < NW; j++) sram_reads[weight_sram(k, j)]++;
      end
    endfunction

    // An update reads and writes back the banks of its trained slots and
    // every weight SRAM, enabled or not
    function void count_update(sc_update u);
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 3; t++) begin
          for (int b = 0; b < 2; b++) begin
            bit used = 0;
            for (int s = 0; s < 8; s++) if (u.train[s] && u.meta.sel(3*k + t, s) == b) used = 1;
            if (used) begin
              sram_reads[counter_sram(k, t, b)]++;
              sram_writes[counter_sram(k, t, b)]++;
            end
          end
        end
        for (int j = 0; j < NW; j++) begin
          sram_reads[weight_sram(k, j)]++;
          sram_writes[weight_sram(k, j)]++;
        end
      end
    endfunction

    function bit local_queues_empty();
      foreach (local_queue[b]) if (local_queue[b].size() > 0) return 0;
      return 1;
    endfunction

    function void apply_update(sc_update u);
      sc_request m = u.meta;
      count_update(u);
      for (int s = 0; s < 8; s++) begin
        bit o;
        int held = 0;
        if (!u.train[s]) continue;
        o = u.taken[s];
        for (int t = 0; t < 12; t++) begin
          int bank = m.sel(t, s);
          counters[t][bank][m.row[t]][s] = step8(counters[t][bank][m.row[t]][s], o, held);
        end
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < NI; i++)
            weights[k][m.widx[k]][i][s] = step8(weights[k][m.widx[k]][i][s], o == m.input_bit(k, i, s), held);
        if (held == 12 + 4 * NI) full_holds[m.block] = full_hold_count(m.block) + 1;
      end
    endfunction

    // Sum of one slot of a block accepted next, with nothing in flight
    function int preview_sum(bit [41:0] block, bit [31:0] pos, bit [7:0] valid, int slot, bit [15:0] mask);
      core_inputs_t in = '0;
      sc_request r;
      int bank;
      int sum = 0;
      in.req_addr = block;
      in.req_slot_valid = valid;
      in.req_slot_pos = pos;
      r = accept(in);
      void'(r.bank_of(slot, bank));
      r.local_hist[slot] = local_sram[bank][r.lrow];
      foreach (local_queue[bank][e])
        if (local_queue[bank][e].row == r.lrow) r.local_hist[slot] = local_queue[bank][e].word;
      for (int t = 0; t < 12; t++)
        if (mask[t]) sum += counters[t][r.sel(t, slot)][r.row[t]][slot];
      for (int k = 0; k < 4; k++)
        if (mask[12 + k])
          for (int i = 0; i < NI; i++)
            sum += r.input_bit(k, i, slot) ? weights[k][r.widx[k]][i][slot] : -weights[k][r.widx[k]][i][slot];
      return sum;
    endfunction

    function int full_hold_count(bit [41:0] block);
      return full_holds.exists(block) ? full_holds[block] : 0;
    endfunction

    function void squash_young();
      for (int k = 0; k <= 6; k++) if (pipe[k] != null) pipe[k].squashed = 1;
    endfunction

    function string fmt_pred(bit [7:0] taken, bit [7:0] invert, bit [7:0] conf);
      return $sformatf("taken=%02h invert=%02h conf=%02h", taken, invert, conf);
    endfunction

    // One core cycle. unsettled marks a cycle in which a new image may be arriving.
    // rst_low is the core reset as sampled before the closing edge. Returns mismatches.
    function string step(core_inputs_t in, core_outputs_t seen, bit rst_low, bit unsettled);
      string err = "";
      bit req_acc;
      bit rslv_acc;
      bit bank_read[8];
      bit pred_known;
      sc_request r7;
      local_insert_t inserted_now[$];
      int held_count;

      if (unsettled) last_unsettled = cycle;
      pred_known = (cycle >= reset_fell + 2);

      // Reset and start-up
      if (rst_low) begin
        if (!in_reset) reset_fell = cycle;
        clear_state();
        in_reset = 1;
        in_startup = 1;
        // A ready flop that starts high at power-up clears only at the first
        // clk edge when its synchronizer starts low and so sees no falling edge.
        if (cycle > 0 && (seen.req_ready || seen.rslv_ready))
          err = {err, $sformatf(" req_ready=%0b rslv_ready=%0b expected 0 in reset (Reset and start-up);", seen.req_ready, seen.rslv_ready)};
        if (cycle >= reset_fell + 2 && (seen.pred_taken | seen.pred_invert | seen.pred_conf) != 0)
          err = {err, $sformatf(" pred %s expected zero in reset (Acceptance and timing);", fmt_pred(seen.pred_taken, seen.pred_invert, seen.pred_conf))};
        cycle++;
        return err;
      end
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
      end
      if (in_startup) begin
        if (seen.req_ready != seen.rslv_ready)
          err = {err, $sformatf(" req_ready=%0b rslv_ready=%0b must rise together (Reset and start-up);", seen.req_ready, seen.rslv_ready)};
        if (seen.req_ready && seen.rslv_ready && cycle >= release_cycle + CLEAR_CYCLES) begin
          in_startup = 0;
          exp_req_ready = 1;
          exp_rslv_ready = 1;
        end else begin
          if (seen.req_ready || seen.rslv_ready)
            err = {err, $sformatf(" readies high %0d cycles after the reset ended, before the %0d-cycle clear (Reset and start-up);", cycle - release_cycle, CLEAR_CYCLES)};
          if (cycle > startup_max)
            err = {err, $sformatf(" readies still low %0d cycles after the reset ended (Reset and start-up);", cycle - release_cycle)};
          if (pred_known && (seen.pred_taken | seen.pred_invert | seen.pred_conf) != 0)
            err = {err, $sformatf(" pred %s expected zero in start-up (Acceptance and timing);", fmt_pred(seen.pred_taken, seen.pred_invert, seen.pred_conf))};
          cycle++;
          return err;
        end
      end

      // Readies
      if (seen.req_ready != exp_req_ready)
        err = {err, $sformatf(" req_ready=%0b expected %0b (Acceptance and timing);", seen.req_ready, exp_req_ready)};
      if (seen.rslv_ready != exp_rslv_ready)
        err = {err, $sformatf(" rslv_ready=%0b expected %0b (Resolve and training);", seen.rslv_ready, exp_rslv_ready)};
      req_acc = in.req_valid && exp_req_ready;
      rslv_acc = in.rslv_valid && exp_rslv_ready;

      // Final prediction of the request in stage 7
      r7 = pipe[7];
      last_checked = 0;
      if (r7 == null) begin
        if (pred_known && (seen.pred_taken | seen.pred_invert | seen.pred_conf) != 0)
          err = {err, $sformatf(" pred %s expected zero, no request accepted 7 cycles before (Acceptance and timing);", fmt_pred(seen.pred_taken, seen.pred_invert, seen.pred_conf))};
      end else begin
        bit checked = (last_unsettled < r7.accepted);
        last_checked = checked;
        if (checked) begin
          if (seen.pred_taken != r7.exp_taken || seen.pred_invert != r7.exp_invert || seen.pred_conf != r7.exp_conf)
            err = {err, $sformatf(" pred %s expected %s for the request accepted in cycle %0d (block %h, id %0d, slots %02h) (Sum and decision);",
                                  fmt_pred(seen.pred_taken, seen.pred_invert, seen.pred_conf), fmt_pred(r7.exp_taken, r7.exp_invert, r7.exp_conf),
                                  r7.accepted, r7.block, r7.id, r7.slot_valid)};
          r7.final_taken = r7.exp_taken;
          r7.final_conf = r7.exp_conf;
        end else begin
          if (((seen.pred_taken | seen.pred_invert | seen.pred_conf) & ~r7.slot_valid) != 0 ||
              seen.pred_taken != ((r7.base_taken & r7.slot_valid) ^ seen.pred_invert) || (seen.pred_invert & ~seen.pred_conf) != 0)
            err = {err, $sformatf(" pred %s inconsistent with base %02h and slots %02h (Sum and decision);",
                                  fmt_pred(seen.pred_taken, seen.pred_invert, seen.pred_conf), r7.base_taken, r7.slot_valid)};
          r7.final_taken = seen.pred_taken;
          r7.final_conf = seen.pred_conf;
        end
        if (r7.exp_invert != 0) inversions++;
      end

      // Stage 0
      if (req_acc) pipe[0] = accept(in);

      // Table writes of cycle D+4 before the stage 1 reads
      foreach (held[i]) if (held[i].start + 4 == cycle) apply_update(held[i]);

      foreach (bank_read[b]) bank_read[b] = 0;
      if (pipe[1] != null) stage1(pipe[1], bank_read);

      if (pipe[2] != null) begin
        count_predict(pipe[2]);
        pipe[2].base_taken = in.base_taken;
        pipe[2].base_conf = in.base_conf;
        stage2(pipe[2]);
      end

      if (pipe[5] != null) stage5(pipe[5]);

      // Stage 7: speculative history, local-history write, info, redirect
      if (r7 != null && !r7.squashed) begin
        int last = first_set(r7.slot_valid, r7.final_taken);
        speculative = history_next(speculative, r7.block[40:0], r7.slot_valid, r7.final_taken);
        info_taken[r7.id] = r7.final_taken;
        info_conf[r7.id] = r7.final_conf;
        for (int s = 0; s < 8 && s <= last; s++) begin
          int bank;
          if (r7.bank_of(s, bank)) inserted_now.push_back('{bank: 3'(bank), row: r7.lrow, word: {r7.local_hist[s][30:0], r7.final_taken[s]}});
        end
        if (last != first_set(r7.slot_valid, r7.base_taken)) begin
          redirects++;
          squash_young();
        end
      end

      // Resolve of the last cycle (f+1)
      if (resolve_pending) begin
        core_inputs_t rs = resolve_in;
        bit [7:0] final_taken = info_taken[rs.rslv_id];
        bit [7:0] final_conf = info_conf[rs.rslv_id];
        bit [7:0] train = rs.rslv_mask & ((final_taken ^ rs.rslv_taken) | ~final_conf);
        for (int s = 0; s < 8; s++) begin
          int b = bucket(rs.rslv_addr, s);
          if (!rs.rslv_mask[s]) continue;
          if (final_taken[s] != rs.rslv_taken[s]) threshold[b] = sat10(threshold[b] + 1);
          else if (!final_conf[s]) threshold[b] = sat10(threshold[b] - 1);
        end
        committed = history_next(committed, rs.rslv_addr, rs.rslv_mask, rs.rslv_taken);
        if (rs.rslv_flush) speculative = committed;
        if (train != 0) begin
          sc_update u = new();
          sram_reads[META_SRAM]++;
          sram_reads[META_SRAM + 1]++;
          u.resolved = cycle;
          u.start = (cycle + 2 > last_start + 2) ? cycle + 2 : last_start + 2;
          u.train = train;
          u.taken = rs.rslv_taken;
          u.meta = meta[rs.rslv_id];
          last_start = u.start;
          held.push_back(u);
          update_count = sat16(update_count + 1);
          writing_updates++;
        end
        resolve_pending = 0;
      end

      // Stage 3 metadata, after the read of the same cycle
      if (pipe[3] != null) begin
        meta[pipe[3].id] = pipe[3];
        sram_writes[META_SRAM]++;
        sram_writes[META_SRAM + 1]++;
      end

      // Resolve accepted now
      if (rslv_acc) begin
        resolve_pending = 1;
        resolve_in = in;
        if (in.rslv_flush) begin
          squash_young();
          flushes.push_back(cycle);
        end
      end

      // Local history: write-back of idle banks, then the inserts
      for (int b = 0; b < 8; b++) begin
        if (!bank_read[b] && local_queue[b].size() > 0) begin
          local_sram[b][local_queue[b][0].row] = local_queue[b][0].word;
          sram_writes[LOCAL_SRAM + b]++;
          void'(local_queue[b].pop_front());
        end
      end
      foreach (inserted_now[i]) begin
        int bank = inserted_now[i].bank;
        bit found = 0;
        local_writes++;
        for (int e = 0; e < local_queue[bank].size(); e++) begin
          if (local_queue[bank][e].row == inserted_now[i].row) begin
            local_queue[bank][e].word = inserted_now[i].word;
            found = 1;
          end
        end
        if (!found) begin
          local_queue[bank].push_back('{row: inserted_now[i].row, word: inserted_now[i].word});
          if (local_queue[bank].size() > 8) begin
            void'(local_queue[bank].pop_front());
            drop_count = sat16(drop_count + 1);
            drops_total++;
          end
        end
      end
      inserted_prev = inserted_now;

      // Readies of the next cycle
      held_count = 0;
      foreach (held[i]) if (held[i].resolved <= cycle && cycle <= held[i].start + 4) held_count++;
      while (held.size() > 0 && held[0].start + 4 <= cycle) void'(held.pop_front());
      exp_rslv_ready = !(held_count + int'(rslv_acc) >= 2);
      exp_req_ready = 1;
      foreach (flushes[i]) if (flushes[i] == cycle || flushes[i] == cycle - 1) exp_req_ready = 0;
      while (flushes.size() > 0 && flushes[0] < cycle - 1) void'(flushes.pop_front());
      foreach (held[i]) if (held[i].start == cycle || held[i].start == cycle - 1) exp_req_ready = 0;
      if (last_start == cycle || last_start == cycle - 1) exp_req_ready = 0;

      for (int k = 7; k >= 1; k--) pipe[k] = pipe[k - 1];
      pipe[0] = null;
      cycle++;
      return err;
    endfunction

    // Squash state of the request accepted k cycles before the current one, for the fetch model
    function bit squashed_at(int k);
      return pipe[k] != null && pipe[k].squashed;
    endfunction
  endclass

  // Ring stop registers, as the ring domain holds them
  class sc_ring_model;
    bit [31:0] enable_reg;
    bit [31:0] seed01_reg;
    bit [31:0] seed23_reg;

    function new();
      reset();
    endfunction

    function void reset();
      enable_reg = 32'h0000FFFF;
      seed01_reg = 32'h00400040;
      seed23_reg = 32'h00400040;
    endfunction

    function bit serves(ring_packet_t p);
      return p.valid && p.addr[7:2] == 6'h10;
    endfunction

    function bit [31:0] read(bit [1:0] index, bit [31:0] status_value);
      case (index)
        2'd0: return enable_reg;
        2'd1: return seed01_reg;
        2'd2: return seed23_reg;
        default: return status_value;
      endcase
    endfunction

    // Packet as it leaves when served; a write is applied at once
    function ring_packet_t serve(ring_packet_t p, bit [31:0] status_value);
      ring_packet_t out = p;
      out.ack = 1;
      if (p.write) begin
        case (p.addr[1:0])
          2'd0: enable_reg = p.data & 32'h0000FFFF;
          2'd1: seed01_reg = p.data & 32'h03FF03FF;
          2'd2: seed23_reg = p.data & 32'h03FF03FF;
          default: ;
        endcase
      end else begin
        out.data = read(p.addr[1:0], status_value);
      end
      return out;
    endfunction

    function bit [9:0] seed(int index);
      case (index)
        0: return seed01_reg[9:0];
        1: return seed01_reg[25:16];
        2: return seed23_reg[9:0];
        default: return seed23_reg[25:16];
      endcase
    endfunction
  endclass

  // Group A of one sc_cluster op, as it stands at the pins
  typedef struct packed {
    bit [1:0]      op;
    bit [23:0]     row;
    bit [23:0]     sel;
    bit [5:0]      widx;
    bit [NG-1:0]   ghist;
    bit [3:0]      enable;
    bit [7:0]      taken;
    bit [7:0]      train;
    bit [8*NL-1:0] local_bits;
  } cluster_group_t;

  localparam bit [1:0] CLUSTER_PREDICT = 2'd1;
  localparam bit [1:0] CLUSTER_UPDATE = 2'd2;
  localparam bit [1:0] CLUSTER_CLEAR = 2'd3;

  // One sc_cluster at its own ports. An op presented in cycle x is age 0 at
  // the end of x. A clear writes at the end of age 1, an update at the end of
  // age 2, and a predict reads at the end of age 1, takes group L at the end
  // of age 2 and loads partial at the end of age 3. rst_n low at a closing
  // edge takes out every op whose write or load comes at a later edge.
  class sc_cluster_model;
    byte counters[3][2][256][8];
    byte weights[64][NI][8];

    cluster_group_t flight[4];
    bit             flight_valid[4];
    int             read_sum[4][8];
    int             read_weight[4][NI][8];

    bit [103:0] partial;
    bit         partial_known = 0;
    longint     predicts_landed = 0;
    longint     updates_applied = 0;
    longint     empty_updates = 0;
    longint     clears_applied = 0;
    longint     predicts_cut = 0;

    function new();
      foreach (flight_valid[k]) flight_valid[k] = 0;
    endfunction

    // One closing edge: g and l_local as they stood in the cycle, rst_low as
    // sampled before the edge. Returns the protocol errors of the bench.
    function string step(cluster_group_t g, bit [8*NL-1:0] l_local, bit rst_low);
      string err = "";

      // ages move on
      for (int k = 3; k > 0; k--) begin
        flight[k] = flight[k-1];
        flight_valid[k] = flight_valid[k-1];
        read_sum[k] = read_sum[k-1];
        read_weight[k] = read_weight[k-1];
      end
      flight[0] = g;
      flight_valid[0] = g.op != 2'd0;
      if (flight_valid[1] && flight[1].op == CLUSTER_UPDATE && flight_valid[0])
        err = "cluster: an op follows an update op";

      // predict read at the end of age 1, before any write of the same edge
      if (flight_valid[1] && flight[1].op == CLUSTER_PREDICT) begin
        cluster_group_t p = flight[1];
        for (int s = 0; s < 8; s++) begin
          read_sum[1][s] = 0;
          for (int t = 0; t < 3; t++)
            if (p.enable[t]) read_sum[1][s] += counters[t][p.sel[8*t + s]][p.row[8*t +: 8]][s];
          for (int i = 0; i < NI; i++) read_weight[1][i][s] = weights[p.widx][i][s];
        end
      end

      // partial of a predict at the end of age 3, with group L of age 2
      if (flight_valid[3] && flight[3].op == CLUSTER_PREDICT) begin
        cluster_group_t p = flight[3];
        for (int s = 0; s < 8; s++) begin
          int sum = read_sum[3][s];
          if (p.enable[3])
            for (int i = 0; i < NI; i++) begin
              bit x = (i < NG) ? p.ghist[i] : p.local_bits[NL*s + i - NG];
              sum += x ? read_weight[3][i][s] : -read_weight[3][i][s];
            end
          partial[13*s +: 13] = 13'(sum);
        end
        partial_known = 1;
        predicts_landed++;
      end
      if (flight_valid[2] && flight[2].op == CLUSTER_PREDICT)
        flight[2].local_bits = l_local;

      // update at the end of age 2
      if (flight_valid[2] && flight[2].op == CLUSTER_UPDATE) begin
        cluster_group_t u = flight[2];
        if (u.train == 0) empty_updates++;
        for (int s = 0; s < 8; s++) begin
          if (!u.train[s]) continue;
          for (int t = 0; t < 3; t++) begin
            int bank = u.sel[8*t + s];
            int row = u.row[8*t +: 8];
            counters[t][bank][row][s] = byte'(sat8(counters[t][bank][row][s] + (u.taken[s] ? 1 : -1)));
          end
          for (int i = 0; i < NI; i++) begin
            bit x = (i < NG) ? u.ghist[i] : u.local_bits[NL*s + i - NG];
            weights[u.widx][i][s] = byte'(sat8(weights[u.widx][i][s] + (u.taken[s] == x ? 1 : -1)));
          end
        end
        updates_applied++;
      end

      // clear at the end of age 1
      if (flight_valid[1] && flight[1].op == CLUSTER_CLEAR) begin
        for (int t = 0; t < 3; t++)
          for (int b = 0; b < 2; b++)
            for (int s = 0; s < 8; s++) counters[t][b][flight[1].row[7:0]][s] = 0;
        for (int i = 0; i < NI; i++)
          for (int s = 0; s < 8; s++) weights[flight[1].widx][i][s] = 0;
        clears_applied++;
      end

      // reset takes out what has not acted yet
      if (rst_low) begin
        for (int k = 0; k < 3; k++) begin
          if (!flight_valid[k]) continue;
          if (flight[k].op == CLUSTER_PREDICT) predicts_cut++;
          if (flight[k].op == CLUSTER_PREDICT || (flight[k].op == CLUSTER_UPDATE && k < 2) || k == 0)
            flight_valid[k] = 0;
        end
      end
      return err;
    endfunction
  endclass

endpackage
