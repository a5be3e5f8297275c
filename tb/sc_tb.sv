// Self-checking testbench of sc_top against sc_model_pkg; +test=NAME selects the run
module sc_tb;
  // The bench sets its own time precision because its delays are in
  // picoseconds. Under a default precision of 1 ns they round to zero, and
  // the core clock then toggles without end at time 0.
  timeunit 1ns;
  timeprecision 1ps;

  import sc_model_pkg::*;
`ifdef SC_ACTIVITY
  import sc_activity_pkg::*;
`endif

  // DUT ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        req_valid = 1'b0;
  wire         req_ready;
  logic [41:0] req_addr = '0;
  logic [5:0]  req_id = '0;
  logic [7:0]  req_slot_valid = '0;
  logic [31:0] req_slot_pos = '0;
  logic [7:0]  base_taken = '0;
  logic [23:0] base_conf = '0;
  wire  [7:0]  pred_taken;
  wire  [7:0]  pred_invert;
  wire  [7:0]  pred_conf;
  logic        rslv_valid = 1'b0;
  wire         rslv_ready;
  logic [5:0]  rslv_id = '0;
  logic        rslv_flush = 1'b0;
  logic [7:0]  rslv_mask = '0;
  logic [7:0]  rslv_taken = '0;
  logic [40:0] rslv_addr = '0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [7:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  sc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_slot_valid (req_slot_valid),
    .req_slot_pos   (req_slot_pos),
    .base_taken     (base_taken),
    .base_conf      (base_conf),
    .pred_taken     (pred_taken),
    .pred_invert    (pred_invert),
    .pred_conf      (pred_conf),
    .rslv_valid     (rslv_valid),
    .rslv_ready     (rslv_ready),
    .rslv_id        (rslv_id),
    .rslv_flush     (rslv_flush),
    .rslv_mask      (rslv_mask),
    .rslv_taken     (rslv_taken),
    .rslv_addr      (rslv_addr),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string  test_name = "workload";
  longint seed = 1;
  real    period_ns = 0.952;
  int     core_half_ps = 476;
  int     core_low_ps = 476;
  int     ring_offset_ps = 3001;
  localparam real RING_NS = 8.0;

  sc_model      model = new();
  sc_ring_model ring_model = new();

  // Bench random source, independent of $urandom
  bit [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(rand32() % 1000) < permille;
  endfunction

  // Two draws for a wide idle value, each in a statement of its own, because
  // simulators evaluate the operands of one expression in different orders
  function automatic bit [63:0] rand_wide(int shift);
    bit [63:0] high = 64'(rand32());
    return high << shift ^ 64'(rand32());
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] x);
    x ^= x >> 31;
    x *= 64'hBF58476D1CE4E5B9;
    x ^= x >> 27;
    x *= 64'h94D049BB133111EB;
    x ^= x >> 31;
    return x;
  endfunction

  bit finished = 0;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s", reason);
      $fatal(1, "%s", reason);
    end
  endtask

  // Program model
  localparam int KIND_BIASED_TAKEN = 0;
  localparam int KIND_BIASED_NOT = 1;
  localparam int KIND_LOOP = 2;
  localparam int KIND_RANDOM = 3;
  localparam int KIND_CORRELATED = 4;
  localparam int KIND_NEVER = 5;
  localparam int KIND_ALWAYS = 6;
  localparam int KIND_BASE_WRONG = 7;

  typedef struct packed {
    bit [7:0]     valid;
    bit [31:0]    pos;
    bit [8*3-1:0] kind;
    bit [8*42-1:0] target;
    bit [8*16-1:0] trip;
  } block_desc_t;

  block_desc_t custom[bit [41:0]];
  bit [3:0]    fixed_base[bit [41:0]];
  bit [63:0]   program_salt = 64'h1234;
  bit [41:0]   region_base = '0;
  int          region_bits = 8;

  function automatic bit [41:0] region_add(bit [41:0] block, int delta);
    bit [41:0] mask = (42'd1 << region_bits) - 42'd1;
    return (block & ~mask) | ((block + 42'(delta)) & mask);
  endfunction

  function automatic block_desc_t describe(bit [41:0] block);
    block_desc_t d = '0;
    bit [63:0] h;
    int count;
    int roll;
    int position;
    int placed_pos = 0;
    if (custom.exists(block)) return custom[block];
    h = mix64(64'(block) ^ program_salt);
    roll = int'(h[9:0] % 100);
    count = roll < 10 ? 0 : roll < 45 ? 1 : roll < 75 ? 2 : roll < 90 ? 3 : roll < 96 ? 4 : 5 + int'(h[12:11]);
    if (count > 8) count = 8;
    if (h[15:13] == 0 && count < 8) begin
      int placed = 0;
      for (int s = 0; s < 8 && placed < count; s++)
        if (h[16 + s] || (8 - s) == (count - placed)) begin
          d.valid[s] = 1;
          placed++;
        end
    end else begin
      d.valid = 8'((9'd1 << count) - 9'd1);
    end
    position = 0;
    for (int s = 0; s < 8; s++) begin
      bit [63:0] hs = mix64(h ^ 64'(s + 1));
      int roll_kind = int'(hs[6:0] % 100);
      int kind;
      d.pos[4*s +: 4] = 4'(hs[59:56]);
      if (!d.valid[s]) continue;
      while ((16 - position) > (count - placed_pos) && int'(mix64(hs ^ 64'(position))[3:0]) % (16 - position) >= (count - placed_pos))
        position++;
      d.pos[4*s +: 4] = 4'(position);
      position++;
      placed_pos++;
      kind = roll_kind < 28 ? KIND_BIASED_TAKEN : roll_kind < 70 ? KIND_BIASED_NOT : roll_kind < 82 ? KIND_LOOP :
             roll_kind < 85 ? KIND_RANDOM : roll_kind < 94 ? KIND_CORRELATED : KIND_BASE_WRONG;
      d.kind[3*s +: 3] = 3'(kind);
      d.trip[16*s +: 16] = 16'(8 + hs[15:11]);
      if (kind == KIND_LOOP) d.target[42*s +: 42] = region_add(block, -int'(hs[17:16]));
      else d.target[42*s +: 42] = region_add(block, int'(hs[23:18]) - 24);
    end
    return d;
  endfunction

  function automatic bit [41:0] next_block(bit [41:0] block, block_desc_t d, int slot);
    if (slot >= 8) return region_add(block, 1);
    return d.target[42*slot +: 42];
  endfunction

  // Fetch and back-end agents
  class fetch_entry;
    bit [41:0] block;
    bit [5:0]  id;
    bit [7:0]  valid;
    bit [31:0] pos;
    bit [7:0]  base_taken;
    bit [23:0] base_conf;
    bit [41:0] next_base;
    longint    accepted;
    longint    ready_at;
    bit        squashed;
    bit        final_seen;
    bit [7:0]  final_taken;
    bit [7:0]  final_conf;
  endclass

  // Knobs set by the runs
  bit  fetch_on = 0;
  int  offer_permille = 1000;
  int  base_mode = 0;
  int  latency_mode = 0;
  bit  resolve_on = 1;
  int  resolve_permille = 1000;
  int  extra_flush_permille = 5;
  int  force_flush = 0;
  bit  resolve_hold = 0;
  bit  poke_after_reset = 0;
  bit  script_on = 0;
  bit [41:0] script[$];
  bit  measure = 0;

  // Agent state
  fetch_entry fq[$];
  fetch_entry stage[8];
  // The waiting request is marked by offer_valid, never by a null test on
  // offer. Verilator 5.046 drops such a test when it is one term of a && or
  // || chain, so the generator would draw a new request over a waiting one.
  fetch_entry offer;
  bit         offer_valid = 0;
  bit [41:0]  fetch_pc;
  bit [5:0]   next_id = '0;
  int         flush_quiet = 0;
  bit         rslv_pending = 0;
  bit         rslv_adapts = 0;
  longint     last_adapt_accept = -100;
  bit [41:0]  rslv_true_next;
  bit [5:0]   next_rslv_id;
  bit         next_rslv_flush;
  bit [7:0]   next_rslv_mask;
  bit [7:0]   next_rslv_taken;
  bit [40:0]  next_rslv_addr;
  int         loop_count[bit [44:0]];
  bit [7:0]   outcome_history = '0;
  longint     core_cycle = 0;
  bit         core_up = 0;
  bit         rst_seen_low = 1;
  int         poke_cycles = 0;

  // Figures and coverage
  longint offered_cycles = 0;
  longint accepted_requests = 0;
  longint measured_updates = 0;
  longint resolves_done = 0;
  longint flushes_done = 0;
  longint flush_full_pipe = 0;
  longint flush_at_a8 = 0;
  longint flush_fq_full = 0;
  longint flush_back_to_back = 0;
  longint inversion_fall_through = 0;
  longint redirects_seen = 0;
  longint loop_repeats = 0;
  longint checked_preds = 0;
  longint last_flush_resolve = -100;
  longint last_accept = 0;
  bit     last_resolve_flushed = 0;
  bit [41:0] last_accepted_block = '0;

  // Image window: predictions accepted while a new image may be arriving stay unchecked
  bit      window_active = 0;
  realtime window_end = 0;
  realtime ring_release_time = 0;
  realtime core_release_time = 0;
  bit      status_check = 0;

  function automatic realtime image_bound();
    return 8 * RING_NS * 1ns + 5 * period_ns * 1ns;
  endfunction

  function automatic void open_window(realtime from_time, realtime length);
    realtime start = from_time;
    if (window_active && window_end + 4 * RING_NS * 1ns > start) start = window_end + 4 * RING_NS * 1ns;
    window_active = 1;
    if (start + length > window_end) window_end = start + length;
  endfunction

  function automatic int first_taken(bit [7:0] mask, bit [7:0] dir);
    return first_set(mask, dir);
  endfunction

  function automatic fetch_entry make_offer(bit [41:0] block);
    fetch_entry e = new();
    block_desc_t d = describe(block);
    e.block = block;
    e.id = next_id;
    e.valid = d.valid;
    e.pos = d.pos;
    for (int s = 0; s < 8; s++) begin
      int kind = int'(d.kind[3*s +: 3]);
      bit taken;
      int conf;
      if (!d.valid[s]) begin
        taken = rand32() % 2 == 1;
        conf = range(0, 7);
      end else if (fixed_base.exists(block)) begin
        taken = fixed_base[block][3];
        conf = int'(fixed_base[block][2:0]);
      end else if (base_mode == 1) begin
        taken = rand32() % 2 == 1;
        conf = range(0, 7);
      end else begin
        case (kind)
          KIND_BIASED_TAKEN: begin taken = !chance(10); conf = range(4, 7); end
          KIND_BIASED_NOT:   begin taken = chance(10); conf = range(4, 7); end
          KIND_BASE_WRONG:   begin taken = chance(50); conf = range(0, 1); end
          KIND_LOOP:         begin taken = 1; conf = chance(800) ? 7 : range(2, 6); end
          KIND_NEVER:        begin taken = 0; conf = range(0, 7); end
          KIND_ALWAYS:       begin taken = 1; conf = range(0, 7); end
          KIND_RANDOM:       begin taken = rand32() % 2 == 1; conf = range(0, 2); end
          default:           begin taken = rand32() % 2 == 1; conf = range(1, 4); end
        endcase
      end
      e.base_taken[s] = taken;
      e.base_conf[3*s +: 3] = 3'(conf);
    end
    e.next_base = next_block(block, d, first_taken(e.valid, e.base_taken));
    return e;
  endfunction

  function automatic bit [41:0] next_fetch_block();
    if (script_on) begin
      if (script.size() == 0) return '0;
      return script[0];
    end
    return fetch_pc;
  endfunction

  function automatic int resolve_latency();
    case (latency_mode)
      0: return chance(50) ? range(20, 80) : range(0, 12);
      1: return chance(300) ? range(30, 220) : range(0, 40);
      default: return 0;
    endcase
  endfunction

  // Outcome of one executed branch on the correct path
  function automatic bit branch_outcome(bit [41:0] block, int s, int kind, int trip);
    bit [44:0] key = {block, 3'(s)};
    case (kind)
      KIND_BIASED_TAKEN: return !chance(20);
      KIND_BIASED_NOT:   return chance(15);
      KIND_BASE_WRONG:   return !chance(40);
      KIND_LOOP: begin
        int count = loop_count.exists(key) ? loop_count[key] : 0;
        count++;
        if (count >= trip) begin
          loop_count[key] = 0;
          return 0;
        end
        loop_count[key] = count;
        return 1;
      end
      KIND_NEVER:  return 0;
      KIND_ALWAYS: return 1;
      KIND_RANDOM: return rand32() % 2 == 1;
      default:     return (outcome_history[0] ^ outcome_history[2]) ^ chance(30);
    endcase
  endfunction

  // Resolve offer for the head of the fetch queue; 0 when it must wait
  function automatic bit make_resolve(fetch_entry x);
    block_desc_t d = describe(x.block);
    bit [7:0] outcome = '0;
    bit [7:0] mask = '0;
    bit flush;
    int slot;
    if (resolve_hold) begin
      outcome = x.final_taken;
      slot = first_taken(x.valid, outcome);
      for (int s = 0; s < 8; s++) if (x.valid[s] && s <= slot) mask[s] = 1;
      if ((mask & ~x.final_conf) != 0) return 0;
      flush = 0;
    end else begin
      bit stop = 0;
      for (int s = 0; s < 8; s++) begin
        if (!x.valid[s] || stop) continue;
        mask[s] = 1;
        outcome[s] = branch_outcome(x.block, s, int'(d.kind[3*s +: 3]), int'(d.trip[16*s +: 16]));
        outcome_history = {outcome_history[6:0], outcome[s]};
        if (outcome[s]) stop = 1;
      end
      slot = first_taken(x.valid, outcome);
      flush = slot != first_taken(x.valid, x.final_taken) || chance(extra_flush_permille);
      if (force_flush > 0) begin
        flush = 1;
        force_flush--;
      end
    end
    rslv_adapts = (mask & ((outcome ^ x.final_taken) | ~x.final_conf)) != 0;
    rslv_true_next = script_on ? '0 : next_block(x.block, d, slot);
    next_rslv_id = x.id;
    next_rslv_flush = flush;
    next_rslv_mask = mask;
    next_rslv_taken = (outcome & mask) | (8'(rand32()) & ~mask);
    next_rslv_addr = x.block[40:0];
    return 1;
  endfunction

  function automatic void reset_agents();
    fq.delete();
    foreach (stage[k]) stage[k] = null;
    offer = null;
    offer_valid = 0;
    next_id = '0;
    flush_quiet = 0;
    rslv_pending = 0;
    rslv_adapts = 0;
    fetch_pc = region_base;
    loop_count.delete();
  endfunction

  // Core clock process: check, step the model, then drive the next cycle
  always @(posedge clk) begin
    core_inputs_t  in;
    core_outputs_t seen;
    string         err;
    bit            unsettled;
    bit            req_acc;
    bit            rslv_acc;
    bit            rst_low;

    rst_low = !rst_n;
    in.req_valid = req_valid;
    in.req_addr = req_addr;
    in.req_id = req_id;
    in.req_slot_valid = req_slot_valid;
    in.req_slot_pos = req_slot_pos;
    in.base_taken = base_taken;
    in.base_conf = base_conf;
    in.rslv_valid = rslv_valid;
    in.rslv_id = rslv_id;
    in.rslv_flush = rslv_flush;
    in.rslv_mask = rslv_mask;
    in.rslv_taken = rslv_taken;
    in.rslv_addr = rslv_addr;
    seen.req_ready = req_ready;
    seen.rslv_ready = rslv_ready;
    seen.pred_taken = pred_taken;
    seen.pred_invert = pred_invert;
    seen.pred_conf = pred_conf;

    if (window_active && $realtime > window_end + period_ns * 1ns) window_active = 0;
    unsettled = window_active || (window_end >= $realtime - 2 * period_ns * 1ns);

    // Start-up deadline after the core reset ends
    if (!rst_low && rst_seen_low) poke_cycles = poke_after_reset ? 3 : 0;
    if (!rst_low && model.in_startup) begin
      automatic realtime image_time = (ring_release_time > core_release_time) ? ring_release_time : core_release_time;
      automatic realtime deadline = core_release_time + (CLEAR_CYCLES + 8) * period_ns * 1ns;
      if (image_time + image_bound() > deadline) deadline = image_time + image_bound();
      model.startup_max = core_cycle + longint'((deadline - $realtime) / (period_ns * 1ns)) + 8;
      if (!ring_rst_n) model.startup_max = core_cycle + 100000;
    end

    err = model.step(in, seen, rst_low, unsettled);
    if (err != "") fail($sformatf("cycle %0d (%0t): %s", core_cycle, $realtime, err));
    if (model.last_checked) checked_preds++;
    req_acc = !rst_low && req_valid && req_ready;
    rslv_acc = !rst_low && rslv_valid && rslv_ready;
    if (!core_up && !rst_low && !model.in_startup) last_accept = core_cycle;
    core_up = !rst_low && !model.in_startup;
    rst_seen_low = rst_low;

    if (rst_low) begin
      reset_agents();
      req_valid <= 1'b0;
      rslv_valid <= 1'b0;
    end else begin
      // Offer bookkeeping
      if (measure && req_valid) offered_cycles++;
      if (req_acc) begin
        automatic fetch_entry e = offer;
        if (!offer_valid) fail($sformatf("cycle %0d: bench accepted a request it did not offer", core_cycle));
        e.accepted = core_cycle;
        e.ready_at = core_cycle + 8 + resolve_latency();
        stage[0] = e;
        fq.push_back(e);
        next_id = e.id + 6'd1;
        if (script_on) void'(script.pop_front());
        else fetch_pc = e.next_base;
        if (e.block == last_accepted_block && core_cycle == last_accept + 1) loop_repeats++;
        last_accepted_block = e.block;
        last_accept = core_cycle;
        offer = null;
        offer_valid = 0;
        if (measure) accepted_requests++;
      end

      // Final prediction of the request accepted 7 cycles before
      if (stage[7] != null) begin
        automatic fetch_entry p = stage[7];
        p.final_seen = 1;
        p.final_taken = pred_taken;
        p.final_conf = pred_conf;
        if (!p.squashed && first_taken(p.valid, pred_taken) != first_taken(p.valid, p.base_taken)) begin
          automatic int index = -1;
          automatic int younger = 0;
          redirects_seen++;
          for (int k = 0; k <= 6; k++) if (stage[k] != null) stage[k].squashed = 1;
          foreach (fq[i]) if (fq[i] == p) index = i;
          if (index < 0) fail($sformatf("cycle %0d: redirecting block missing from the fetch queue", core_cycle));
          while (fq.size() > index + 1) void'(fq.pop_back());
          for (int k = 1; k <= 6; k++) if (stage[k] != null) younger++;
          if (first_taken(p.valid, p.base_taken) == 8 && younger == 6) inversion_fall_through++;
          next_id = p.id + 6'd1;
          if (!script_on) fetch_pc = next_block(p.block, describe(p.block), first_taken(p.valid, pred_taken));
          offer = null;
          offer_valid = 0;
        end
      end

      // Resolve accepted
      if (rslv_acc) begin
        fetch_entry x;
        if (!rslv_pending || fq.size() == 0) fail($sformatf("cycle %0d: bench resolve accepted with nothing pending", core_cycle));
        x = fq.pop_front();
        rslv_pending = 0;
        resolves_done++;
        if (rslv_adapts) last_adapt_accept = core_cycle;
        if (rslv_flush) begin
          automatic bit full = 1;
          flushes_done++;
          for (int k = 0; k <= 7; k++) if (stage[k] == null) full = 0;
          if (full) flush_full_pipe++;
          if (core_cycle == x.accepted + 8) flush_at_a8++;
          if (fq.size() == 63) flush_fq_full++;
          if (last_resolve_flushed && core_cycle <= last_flush_resolve + 12) flush_back_to_back++;
          last_flush_resolve = core_cycle;
          for (int k = 0; k <= 6; k++) if (stage[k] != null) stage[k].squashed = 1;
          fq.delete();
          next_id = x.id + 6'd1;
          if (!script_on) fetch_pc = rslv_true_next;
          offer = null;
          offer_valid = 0;
          flush_quiet = 2;
        end
        last_resolve_flushed = rslv_flush;
      end

      // Base prediction for the request accepted in the last cycle
      if (stage[1] != null) begin
        base_taken <= stage[1].base_taken;
        base_conf <= stage[1].base_conf;
      end else begin
        base_taken <= 8'(rand32());
        base_conf <= 24'(rand32());
      end

      for (int k = 7; k >= 1; k--) stage[k] = stage[k - 1];
      stage[0] = null;

      // Next request
      if (flush_quiet > 0) begin
        flush_quiet--;
        req_valid <= 1'b0;
        req_addr <= 42'(rand_wide(16));
      end else begin
        if (!offer_valid && fetch_on && fq.size() < 64 && chance(offer_permille) && !(script_on && script.size() == 0)) begin
          offer = make_offer(next_fetch_block());
          offer_valid = 1;
        end
        if (offer_valid) begin
          req_valid <= 1'b1;
          req_addr <= offer.block;
          req_id <= offer.id;
          req_slot_valid <= offer.valid;
          req_slot_pos <= offer.pos;
        end else if (poke_cycles > 0 && model.in_startup) begin
          req_valid <= 1'b1;
          req_addr <= 42'(rand32());
          req_id <= 6'(rand32());
          req_slot_valid <= 8'(rand32());
          req_slot_pos <= rand32();
        end else begin
          req_valid <= 1'b0;
          req_addr <= 42'(rand_wide(16));
          req_id <= 6'(rand32());
          req_slot_valid <= 8'(rand32());
          req_slot_pos <= rand32();
        end
      end

      // Next resolve, never before a+8
      if (!rslv_pending) begin
        automatic bit offered = 0;
        if (resolve_on && fq.size() > 0 && fq[0].final_seen && core_cycle + 1 >= fq[0].ready_at && chance(resolve_permille))
          offered = make_resolve(fq[0]);
        if (offered) begin
          rslv_pending = 1;
          rslv_valid <= 1'b1;
          rslv_id <= next_rslv_id;
          rslv_flush <= next_rslv_flush;
          rslv_mask <= next_rslv_mask;
          rslv_taken <= next_rslv_taken;
          rslv_addr <= next_rslv_addr;
        end else if (poke_cycles > 0 && model.in_startup) begin
          rslv_valid <= 1'b1;
          rslv_id <= 6'(rand32());
          rslv_flush <= 1'b1;
          rslv_mask <= 8'(rand32());
          rslv_taken <= 8'(rand32());
          rslv_addr <= 41'(rand32());
        end else begin
          rslv_valid <= 1'b0;
          rslv_id <= 6'(rand32());
          rslv_flush <= 1'(rand32());
          rslv_mask <= 8'(rand32());
          rslv_taken <= 8'(rand32());
          rslv_addr <= 41'(rand_wide(9));
        end
      end
      if (poke_cycles > 0) poke_cycles--;
    end
    if (fetch_on && core_up && core_cycle > last_accept + 5000 && !finished)
      fail($sformatf("cycle %0d: no request accepted for 5000 cycles", core_cycle));
    core_cycle++;
  end

  // The monitors of tb/sc_activity.sv are bound into the design. Sign-off's
  // bench may not reach inside the design, so this part runs only in the
  // project's own activity check (SC_ACTIVITY).
`ifdef SC_ACTIVITY
  // SRAM activity. Between two points at which the model has nothing in
  // flight, with no reset and no image change in between, every macro must
  // make exactly the reads and writes that the model's ops ask for, so idle
  // cycles make none. A segment opens when start-up ends, after the clear.
  localparam int QUIET_CYCLES = 8;

  longint seen_reads[SRAM_COUNT];
  longint seen_writes[SRAM_COUNT];
  longint want_reads[SRAM_COUNT];
  longint want_writes[SRAM_COUNT];
  bit     segment_open = 0;
  bit     was_startup = 1;
  longint segment_start = 0;
  int     quiet_cycles = 0;
  longint segments_checked = 0;
  longint quiet_checked = 0;
  bit     monitors_checked = 0;

  function automatic void open_segment();
    foreach (seen_reads[i]) begin
      seen_reads[i] = sram_reads[i];
      seen_writes[i] = sram_writes[i];
      want_reads[i] = model.sram_reads[i];
      want_writes[i] = model.sram_writes[i];
    end
    segment_open = 1;
    segment_start = core_cycle;
  endfunction

  task automatic check_segment();
    for (int i = 0; i < SRAM_COUNT; i++) begin
      longint reads = sram_reads[i] - seen_reads[i];
      longint writes = sram_writes[i] - seen_writes[i];
      longint expect_reads = model.sram_reads[i] - want_reads[i];
      longint expect_writes = model.sram_writes[i] - want_writes[i];
      if (reads != expect_reads || writes != expect_writes)
        fail($sformatf("cycle %0d: %s made %0d reads and %0d writes since cycle %0d, expected %0d and %0d (SRAM activity)",
                       core_cycle, sram_name(i), reads, writes, segment_start, expect_reads, expect_writes));
    end
  endtask

  always @(negedge clk) begin
    bit quiet;
    if (!monitors_checked) begin
      monitors_checked = 1;
      foreach (sram_unknown[i]) fail($sformatf("SRAM macro %s is not one the bench knows", sram_unknown[i]));
      foreach (sram_monitors[i]) if (sram_monitors[i] != 1) fail($sformatf("SRAM %s has %0d monitors", sram_name(i), sram_monitors[i]));
    end
    if (!rst_n || model.in_reset) begin
      segment_open = 0;
      quiet_cycles = 0;
    end else if (model.in_startup) begin
      quiet_cycles = 0;
    end else begin
      if (was_startup) open_segment();
      quiet = model.pipeline_empty() && model.local_queues_empty();
      quiet_cycles = quiet ? quiet_cycles + 1 : 0;
      if (quiet_cycles >= QUIET_CYCLES && segment_open) begin
        if (model.last_unsettled < segment_start) begin
          check_segment();
          if (quiet_cycles == QUIET_CYCLES) segments_checked++;
          else quiet_checked++;
        end
        open_segment();
      end
    end
    was_startup = !rst_n || model.in_reset || model.in_startup;
  end
`endif

  // Ring master and checker
  typedef struct packed {
    ring_packet_t pass;
    ring_packet_t served;
    bit [1:0]     mode;
    bit           data_check;
    int           ticket;
  } ring_expect_t;

  localparam bit [1:0] RING_PASS = 2'd0;
  localparam bit [1:0] RING_SERVED = 2'd1;
  localparam bit [1:0] RING_EITHER = 2'd2;

  ring_packet_t ring_tx[$];
  int           ring_tx_ticket[$];
  ring_expect_t ring_expect[$];
  ring_packet_t ring_response[int];
  int           ring_next_ticket = 1;
  int           sent_ticket = 0;
  int           ring_done_ticket = 0;
  int           ring_release_edges = 0;
  int           ring_gap = 0;
  longint       ring_cycle = 0;
  bit           ring_check_on = 0;
  bit           ring_junk = 1;
  bit           ring_tight = 0;

  function automatic string fmt_packet(ring_packet_t p);
    return $sformatf("valid=%0b write=%0b ack=%0b addr=%02h data=%08h", p.valid, p.write, p.ack, p.addr, p.data);
  endfunction

  always @(posedge ring_clk) begin
    ring_packet_t seen;
    ring_packet_t incoming;
    ring_expect_t expect_now;
    seen = '{valid: ring_out_valid, write: ring_out_write, ack: ring_out_ack, addr: ring_out_addr, data: ring_out_data};
    incoming = '{valid: ring_in_valid, write: ring_in_write, ack: ring_in_ack, addr: ring_in_addr, data: ring_in_data};
    if (ring_rst_n) ring_release_edges++;
    else ring_release_edges = 0;

    // Packet that entered two ring cycles ago
    if (ring_expect.size() >= 2) begin
      automatic ring_expect_t e = ring_expect.pop_front();
      automatic ring_packet_t served_seen = seen;
      automatic bit pass_ok = (seen == e.pass);
      bit served_ok;
      if (!e.data_check) served_seen.data = e.served.data;
      served_ok = (served_seen == e.served);
      if (ring_check_on) begin
        if (e.mode == RING_PASS && !pass_ok)
          fail($sformatf("ring cycle %0d (%0t): ring_out %s expected unserved %s (Register ring)", ring_cycle, $realtime, fmt_packet(seen), fmt_packet(e.pass)));
        if (e.mode == RING_SERVED && !served_ok)
          fail($sformatf("ring cycle %0d (%0t): ring_out %s expected served %s (Register ring)", ring_cycle, $realtime, fmt_packet(seen), fmt_packet(e.served)));
        if (e.mode == RING_EITHER && !pass_ok && !served_ok)
          fail($sformatf("ring cycle %0d (%0t): ring_out %s expected %s or %s (Register ring)", ring_cycle, $realtime, fmt_packet(seen), fmt_packet(e.pass), fmt_packet(e.served)));
      end
      if (e.ticket > 0) begin
        ring_response[e.ticket] = seen;
        ring_done_ticket = e.ticket;
      end
    end

    // Packet entering now
    expect_now.pass = incoming;
    expect_now.served = incoming;
    expect_now.data_check = 1;
    if (!ring_rst_n || !ring_model.serves(incoming)) begin
      expect_now.mode = RING_PASS;
      expect_now.served = '0;
    end else if (ring_release_edges == 1) begin
      if (incoming.write) fail("bench: ring write issued during the reset release");
      expect_now.mode = RING_PASS;
      expect_now.served = '0;
    end else if (ring_release_edges == 2) begin
      if (incoming.write) fail("bench: ring write issued during the reset release");
      expect_now.mode = RING_EITHER;
      expect_now.served = ring_model.serve(incoming, model.status());
      expect_now.data_check = status_check || incoming.addr[1:0] != 2'd3;
    end else begin
      expect_now.mode = RING_SERVED;
      expect_now.served = ring_model.serve(incoming, model.status());
      expect_now.data_check = status_check || incoming.addr[1:0] != 2'd3 || incoming.write;
      if (incoming.write && incoming.addr[1:0] != 2'd3) begin
        model.load_image(ring_model.enable_reg[15:0], ring_model.seed(0), ring_model.seed(1), ring_model.seed(2), ring_model.seed(3));
        open_window($realtime, image_bound());
      end
    end
    expect_now.ticket = sent_ticket;
    ring_expect.push_back(expect_now);

    // Drive the next packet
    sent_ticket = 0;
    if (ring_gap > 0) ring_gap--;
    if (ring_tx.size() > 0 && ring_gap == 0) begin
      automatic ring_packet_t p = ring_tx.pop_front();
      sent_ticket = ring_tx_ticket.pop_front();
      ring_in_valid <= p.valid;
      ring_in_write <= p.write;
      ring_in_ack <= p.ack;
      ring_in_addr <= p.addr;
      ring_in_data <= p.data;
      if (p.write && !ring_tight) ring_gap = 2;
    end else begin
      automatic bit other = ring_junk && chance(150);
      automatic bit [7:0] addr = 8'(rand32());
      if (addr[7:2] == 6'h10) addr[7] = 1'b1;
      ring_in_valid <= other;
      ring_in_write <= 1'(rand32());
      ring_in_ack <= 1'(rand32());
      ring_in_addr <= other ? addr : 8'(rand32());
      ring_in_data <= rand32();
    end
    ring_cycle++;
  end

  task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] data, bit expect_ack, output bit [31:0] read_data);
    int ticket = ring_next_ticket++;
    ring_packet_t p = '{valid: 1'b1, write: write, ack: 1'b0, addr: addr, data: data};
    ring_tx.push_back(p);
    ring_tx_ticket.push_back(ticket);
    while (ring_done_ticket < ticket) @(posedge ring_clk);
    if (ring_response[ticket].ack != expect_ack)
      fail($sformatf("ring %s of %02h: response bit %0b expected %0b (Register ring)", write ? "write" : "read", addr, ring_response[ticket].ack, expect_ack));
    read_data = ring_response[ticket].data;
    ring_response.delete(ticket);
  endtask

  // Returns at the edge where the write enters the stop; the checker judges its response
  task automatic ring_write_entering(bit [7:0] addr, bit [31:0] data);
    int ticket = ring_next_ticket++;
    ring_tx.push_back('{valid: 1'b1, write: 1'b1, ack: 1'b0, addr: addr, data: data});
    ring_tx_ticket.push_back(ticket);
    while (sent_ticket != ticket) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Write, then read the same register in the next ring cycle
  task automatic ring_write_read(bit [7:0] addr, bit [31:0] data);
    int ticket = ring_next_ticket;
    ring_next_ticket += 2;
    hold_resolves();
    ring_tight = 1;
    ring_tx.push_back('{valid: 1'b1, write: 1'b1, ack: 1'b0, addr: addr, data: data});
    ring_tx_ticket.push_back(ticket);
    ring_tx.push_back('{valid: 1'b1, write: 1'b0, ack: 1'b0, addr: addr, data: rand32()});
    ring_tx_ticket.push_back(ticket + 1);
    while (ring_done_ticket < ticket + 1) @(posedge ring_clk);
    ring_tight = 0;
    ring_response.delete(ticket);
    ring_response.delete(ticket + 1);
    release_resolves();
  endtask

  task automatic ring_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    ring_access(1, addr, data, 1, unused);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [31:0] data);
    ring_access(0, addr, 0, 1, data);
  endtask

  // Waits
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_core_up();
    int guard = 0;
    do begin
      @(posedge clk);
      guard++;
      if (guard > 20000) fail("start-up did not end");
    end while (!core_up);
  endtask

  task automatic wait_window_closed();
    while (window_active || window_end + 3 * period_ns * 1ns > $realtime) @(posedge clk);
  endtask

  // Stop adapting resolves before an image change, then release them after the window
  task automatic hold_resolves();
    resolve_hold = 1;
    do @(posedge clk); while ((rslv_pending && rslv_adapts) || core_cycle < last_adapt_accept + 4);
  endtask

  task automatic release_resolves();
    wait_window_closed();
    cycles(2);
    resolve_hold = 0;
  endtask

  task automatic image_write(bit [7:0] addr, bit [31:0] data);
    hold_resolves();
    ring_write(addr, data);
    release_resolves();
  endtask

  function automatic bit [31:0] random_enable();
    bit [31:0] value = rand32();
    if (chance(300)) value[15:0] = 16'hFFFF;
    return value;
  endfunction

  function automatic bit [31:0] random_seeds();
    bit [31:0] value = rand32();
    value[9:0] = 10'(range(0, 120));
    value[25:16] = 10'(range(0, 120));
    return value;
  endfunction

  // Resets, asserted at a phase that never meets a clock edge
  task automatic align_phase();
    #(range(1, 900) * 1ps);
    while ((longint'($realtime / 1ps) % 4) != 2) #(1ps);
  endtask

  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
    open_window($realtime, image_bound());
  endtask

  // The core keeps its enables and thresholds through a ring reset until the
  // resent image arrives, so predictions in the reset are checked, unless the
  // reset may cut a transfer short.
  task automatic ring_reset_assert();
    bit in_flight = window_active || window_end + 4 * RING_NS * 1ns > $realtime;
    ring_rst_n = 1'b0;
    foreach (ring_expect[i]) if (ring_expect[i].mode != RING_PASS) ring_expect[i].mode = RING_EITHER;
    ring_model.reset();
    if (in_flight) open_window($realtime, 1000 * 1ns);
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    model.load_image(ring_model.enable_reg[15:0], ring_model.seed(0), ring_model.seed(1), ring_model.seed(2), ring_model.seed(3));
    window_end = $realtime;
    open_window($realtime, image_bound());
  endtask

  task automatic both_resets(real core_ns, real ring_ns, real ring_delay_ns);
    fork
      core_reset_pulse(core_ns);
      begin
        #(ring_delay_ns * 1ns);
        ring_reset_pulse(ring_ns, 1);
      end
    join
  endtask

  task automatic ring_reset_pulse(real length_ns, bit probe);
    ring_reset_assert();
    #((length_ns - 4.0) * 1ns);
    if (probe) ring_probe();
    #(4ns);
    ring_reset_release();
  endtask

  // Checks of the ring registers against the ring model
  task automatic check_registers();
    bit [31:0] value;
    ring_read(8'h40, value);
    ring_read(8'h41, value);
    ring_read(8'h42, value);
  endtask

  task automatic drain();
    int guard = 0;
    fetch_on = 0;
    while ((fq.size() > 0 || offer_valid || !model.pipeline_empty() || rslv_pending) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) fail("traffic did not drain");
  endtask

  // Drain traffic, then compare STATUS with the model
  task automatic drain_and_status(output bit [31:0] status_value);
    drain();
    cycles(20 * 9);
    status_check = 1;
    ring_read(8'h43, status_value);
    status_check = 0;
  endtask

  // Sequences
  task automatic start_run();
    fetch_pc = region_base;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100ns);
    ring_check_on = 1;
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    #(13ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_core_up();
  endtask

  task automatic traffic(int n);
    fetch_on = 1;
    cycles(n);
  endtask

  // workload: a request offered every cycle, figures and STATUS at the end
  task automatic run_workload();
    bit [31:0] status_value;
    real throughput;
    real drop_rate;
    start_run();
    fetch_on = 1;
    cycles(300);
    measure = 1;
    measured_updates = model.writing_updates;
    cycles(14000);
    measure = 0;
    measured_updates = model.writing_updates - measured_updates;
    drain_and_status(status_value);
    if (status_value != model.status())
      fail($sformatf("STATUS %08h expected %08h (Register ring)", status_value, model.status()));
    throughput = 100.0 * accepted_requests / (offered_cycles - 2 * measured_updates);
    drop_rate = model.local_writes == 0 ? 0.0 : 100.0 * model.drops_total / model.local_writes;
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("FIGURE drop_rate_pct %0.3f", drop_rate);
    $display("workload: %0d accepted of %0d offered cycles, %0d writing updates, %0d resolves, %0d flushes, %0d redirects, STATUS %08h",
             accepted_requests, offered_cycles, measured_updates, resolves_done, flushes_done, redirects_seen, status_value);
  endtask

  // One reset in a given core cycle of a transfer
  task automatic reset_in_transfer(bit ring_side, int offset, int writes);
    for (int w = 0; w < writes; w++) begin
      bit [7:0] addr = 8'h40 + 8'(range(0, 2));
      bit [31:0] data = addr == 8'h40 ? random_enable() : random_seeds();
      hold_resolves();
      if (w < writes - 1) begin
        ring_write(addr, data);
        release_resolves();
      end else begin
        ring_write_entering(addr, data);
      end
    end
    cycles(offset);
    align_phase();
    if (ring_side) ring_reset_pulse(40.0 + range(0, 20), offset % 2);
    else begin
      fetch_on = 0;
      core_reset_pulse(40.0 + range(0, 20));
      wait_core_up();
      fetch_on = 1;
    end
    release_resolves();
    check_registers();
    traffic(120);
  endtask

  // ring_resets, core_resets: one reset alone in every core cycle of a transfer, after odd and even transfer counts
  task automatic run_reset_sweep(bit ring_side);
    int transfer_cycles = int'((8 * RING_NS + 5 * period_ns) / period_ns) + 4;
    start_run();
    traffic(1500);
    image_write(8'h41, 32'h00100010);
    image_write(8'h42, 32'h00200008);
    traffic(500);
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      reset_in_transfer(ring_side, offset, 1 + offset % 2);
      if (!ring_side && offset % 4 == 0) traffic(150);
    end
    $display("%s sweep: %0d offsets, %0d checked predictions", ring_side ? "ring reset" : "core reset", transfer_cycles + 1, checked_preds);
  endtask

  // Reads in consecutive ring cycles; the checker judges each response
  task automatic ring_probe();
    for (int i = 0; i < 4; i++) begin
      ring_tx.push_back('{valid: 1'b1, write: 1'b0, ack: 1'b0, addr: 8'h40 + 8'(i % 3), data: rand32()});
      ring_tx_ticket.push_back(0);
    end
  endtask

  // random_resets: resets at random phases under traffic, accesses in the first cycles after each
  task automatic run_random_resets();
    start_run();
    poke_after_reset = 1;
    traffic(800);
    for (int i = 0; i < 24; i++) begin
      int which = range(0, 2);
      real length = 40.0 + range(0, 200);
      traffic(range(100, 600));
      hold_resolves();
      if (chance(500)) begin
        case (range(0, 2))
          0: ring_write(8'h40, random_enable());
          1: ring_write(8'h41, random_seeds());
          default: ring_write(8'h42, random_seeds());
        endcase
      end
      align_phase();
      case (which)
        0: begin
          core_reset_pulse(length);
          ring_probe();
        end
        1: begin
          ring_reset_pulse(length, 1);
        end
        default: begin
          // One draw a statement, as in rand_wide
          real ring_length = 40.0 + range(0, 200);
          real ring_delay = range(0, 60);
          both_resets(length, ring_length, ring_delay);
        end
      endcase
      if (which != 1) wait_core_up();
      release_resolves();
      check_registers();
    end
    traffic(500);
    poke_after_reset = 0;
  endtask

  // flushes: pipeline full, oldest entry, back to back, inversion ahead of six fall-through requests
  task automatic run_flushes();
    start_run();
    extra_flush_permille = 20;
    image_write(8'h41, 32'h0);
    image_write(8'h42, 32'h0);
    traffic(3000);
    // flush with the pipeline full, of a block resolved at a+8
    latency_mode = 2;
    for (int i = 0; i < 40; i++) begin
      force_flush = 1;
      traffic(range(12, 30));
    end
    // flush of the oldest entry of a full fetch queue
    for (int i = 0; i < 4; i++) begin
      resolve_on = 0;
      traffic(120);
      force_flush = 1;
      resolve_on = 1;
      traffic(40);
    end
    // back-to-back flushes at the earliest cycles
    for (int i = 0; i < 30; i++) begin
      force_flush = 2;
      traffic(range(25, 40));
    end
    latency_mode = 0;
    extra_flush_permille = 5;
    traffic(4000);
    $display("flushes: full pipeline %0d, at a+8 %0d, full queue %0d, back to back %0d, inversion then six fall-through %0d, redirects %0d",
             flush_full_pipe, flush_at_a8, flush_fq_full, flush_back_to_back, inversion_fall_through, redirects_seen);
    if (flush_full_pipe == 0 || flush_at_a8 == 0 || flush_fq_full == 0 || flush_back_to_back == 0 || inversion_fall_through == 0)
      fail("flushes: a directed case was not reached");
  endtask

  // One-block loop: the last valid slot branches to its own block
  function automatic void add_loop_block(bit [41:0] block, int slots, int trip);
    block_desc_t d = '0;
    for (int s = 0; s < slots; s++) begin
      d.valid[s] = 1;
      d.pos[4*s +: 4] = 4'(2 * s + 1);
      d.kind[3*s +: 3] = (s == slots - 1) ? 3'(KIND_LOOP) : 3'(KIND_NEVER);
      d.target[42*s +: 42] = (s == slots - 1) ? block : region_add(block, 3);
      d.trip[16*s +: 16] = 16'(trip);
    end
    custom[block] = d;
  endfunction

  // One-slot block with a fixed base prediction (taken, confidence 0)
  function automatic void add_slot0_block(bit [41:0] block, int kind, bit base_taken);
    block_desc_t d = '0;
    d.valid[0] = 1;
    d.pos[3:0] = 4'b0101;
    d.kind[2:0] = 3'(kind);
    d.target[41:0] = block;
    custom[block] = d;
    fixed_base[block] = {base_taken, 3'd0};
  endfunction

  // Script mode until the model holds every counter and weight of slot 0 of
  // the watched block at a limit in one update
  task automatic train_until_held(bit [41:0] first, bit [41:0] second, bit [41:0] watched);
    int target = model.full_hold_count(watched) + 1;
    int guard = 0;
    script_on = 1;
    fetch_on = 1;
    while (model.full_hold_count(watched) < target) begin
      if (script.size() < 4) begin
        script.push_back(first);
        script.push_back(second);
      end
      @(posedge clk);
      if (++guard > 20000) fail("saturation: counters and weights were not driven to a limit");
    end
    drain();
    script.delete();
  endtask

  task automatic run_script(bit [41:0] blocks[$]);
    script_on = 1;
    script = blocks;
    fetch_on = 1;
    while (script.size() > 0) @(posedge clk);
    drain();
  endtask

  task automatic set_seeds(int value);
    image_write(8'h41, 32'((value << 16) | value));
    image_write(8'h42, 32'((value << 16) | value));
  endtask

  localparam int REVEAL_BOTH = 0;
  localparam int REVEAL_FALL = 1;
  localparam int REVEAL_RISE = 2;

  // One prediction of slot 0 with only the tables and weights of mask
  // enabled, the thresholds placed 100 from the model's sum on the side that
  // a wrapped value would cross
  task automatic reveal(bit [41:0] block, bit [15:0] mask, int side);
    int sum = model.preview_sum(block, custom[block].pos, custom[block].valid, 0, mask);
    int threshold = side == REVEAL_BOTH ? 112 : side == REVEAL_FALL ? sum - 100 : -sum - 100;
    int checked_before = checked_preds;
    if (threshold < 0 || threshold > 1023 || (side == REVEAL_BOTH && (sum < -80 || sum > 80)))
      fail($sformatf("saturation: sum %0d with enables %04h is out of reach of a threshold", sum, mask));
    image_write(8'h40, 32'(mask));
    set_seeds(threshold);
    run_script('{block});
    if (checked_preds == checked_before) fail("saturation: the revealing prediction was not checked");
  endtask

  // Saturation of every counter and weight of slot 0, upwards and downwards.
  // With no table enabled and the thresholds high no prediction is confident,
  // so every resolve trains. Each direction ends with predictions that sit
  // between the thresholds, so that a value that wraps instead of holding at
  // its limit moves pred_* away from the model.
  task automatic run_saturation();
    bit [41:0] block = region_base ^ 42'h10040;
    bit [41:0] partner = region_base ^ 42'h10184;
    bit [41:0] quiet = block ^ 42'h8;
    bit [41:0] filler[2] = '{region_base ^ 42'h20010, region_base ^ 42'h20124};
    bit [41:0] blocks[$];
    longint held_before = model.held_up + model.held_down;
    add_slot0_block(block, KIND_ALWAYS, 1);
    add_slot0_block(partner, KIND_ALWAYS, 1);
    add_slot0_block(quiet, KIND_NEVER, 0);
    add_slot0_block(filler[0], KIND_ALWAYS, 1);
    add_slot0_block(filler[1], KIND_ALWAYS, 1);
    extra_flush_permille = 0;
    latency_mode = 2;
    drain();
    image_write(8'h40, 32'h0);
    set_seeds(1023);

    // Upwards, taken with every input 1. The partner keeps IMLI at zero, and
    // every taken block has A[1:0] = 0, so PH stays zero.
    train_until_held(block, partner, block);
    reveal(block, 16'h00FF, REVEAL_FALL);
    run_script('{partner});
    reveal(block, 16'h0F00, REVEAL_FALL);

    // Not-taken blocks clear the global inputs while the local ones stay 1,
    // so the weights cancel
    blocks.delete();
    for (int i = 0; i < 40; i++) blocks.push_back(quiet);
    run_script(blocks);
    reveal(block, 16'hF000, REVEAL_BOTH);
    run_script('{partner});

    // Downwards, not taken against a taken base: every resolve flushes, the
    // local inputs stay 1 and the global ones 0
    custom[block].kind[2:0] = 3'(KIND_NEVER);
    image_write(8'h40, 32'h0);
    set_seeds(1023);
    train_until_held(block, block, block);

    // Taken blocks set the global inputs, whose weights sit at +127 against
    // -128 of the local ones
    blocks.delete();
    for (int i = 0; i < 40; i++) blocks.push_back(filler[i % 2]);
    run_script(blocks);
    reveal(block, 16'hF000, REVEAL_BOTH);

    // Back to the training context for the tables
    blocks.delete();
    for (int i = 0; i < 100; i++) blocks.push_back(quiet);
    run_script(blocks);
    reveal(block, 16'h00FF, REVEAL_RISE);
    reveal(block, 16'h0F00, REVEAL_RISE);

    script_on = 0;
    image_write(8'h40, 32'hFFFF);
    image_write(8'h41, 32'h00400040);
    image_write(8'h42, 32'h00400040);
    extra_flush_permille = 5;
    latency_mode = 0;
    $display("saturation: %0d steps held at a limit", model.held_up + model.held_down - held_before);
  endtask

  // loop: saturation of one slot, then one-block loops at full rate
  task automatic run_loop();
    bit [31:0] status_value;
    start_run();
    run_saturation();
    fetch_pc = region_base;
    for (int i = 0; i < 6; i++) begin
      bit [41:0] block = region_add(region_base, 16 * i + 5);
      add_loop_block(block, 1 + i % 4 + (i == 5 ? 4 : 0), 400 + 50 * i);
      drain();
      fetch_pc = block;
      latency_mode = i % 2 == 0 ? 2 : 0;
      traffic(500 + 50 * i);
    end
    latency_mode = 0;
    traffic(1500);
    drain_and_status(status_value);
    if (status_value != model.status())
      fail($sformatf("STATUS %08h expected %08h (Register ring)", status_value, model.status()));
    $display("loop: %0d back-to-back repeats of one block, %0d local-history hits, %0d chain shifts", loop_repeats, model.local_hits, model.chain_shifts);
    if (loop_repeats < 2000) fail("loop: one-block loop did not run at full rate");
  endtask

  // Blocks sharing lrow: A ^ k for k < 8 differ only in the rotation
  function automatic void add_wide_block(bit [41:0] block, int slots);
    block_desc_t d = '0;
    for (int s = 0; s < slots; s++) begin
      d.valid[s] = 1;
      d.pos[4*s +: 4] = 4'(s * 2);
      d.kind[3*s +: 3] = 3'(s % 3 == 2 ? KIND_RANDOM : KIND_NEVER);
      d.target[42*s +: 42] = region_add(block, 1);
    end
    custom[block] = d;
  endfunction

  // local_hazard: same branch in consecutive requests, shared rows and banks, queue overflow
  task automatic run_local_hazard();
    bit [31:0] status_value;
    bit [41:0] base_block;
    start_run();
    base_block = region_base | 42'h80;
    for (int k = 0; k < 8; k++) add_wide_block(base_block ^ 42'(k), 8);
    for (int k = 0; k < 64; k++) add_wide_block(base_block + 42'(8 * k + 64), 8);
    script_on = 1;
    // same block at distances 1 to 9
    for (int distance = 1; distance <= 9; distance++)
      for (int i = 0; i < 60; i++) script.push_back(base_block ^ 42'((i % distance == 0) ? 0 : 1 + i % 7));
    // random mix of one shared row
    for (int i = 0; i < 1500; i++) script.push_back(base_block ^ 42'(range(0, 7)));
    // stride of eight blocks: every slot misses, queues overflow
    for (int i = 0; i < 1500; i++) script.push_back(base_block + 42'(8 * range(0, 63) + 64));
    for (int i = 0; i < 1500; i++) script.push_back(chance(500) ? base_block ^ 42'(range(0, 7)) : base_block + 42'(8 * range(0, 63) + 64));
    fetch_on = 1;
    extra_flush_permille = 20;
    while (script.size() > 0) cycles(100);
    script_on = 0;
    extra_flush_permille = 5;
    drain_and_status(status_value);
    if (status_value != model.status())
      fail($sformatf("STATUS %08h expected %08h (Register ring)", status_value, model.status()));
    $display("local hazard: %0d hits, %0d chain shifts, %0d drops of %0d writes", model.local_hits, model.chain_shifts, model.drops_total, model.local_writes);
    if (model.drops_total == 0 || model.chain_shifts == 0 || model.local_hits == 0) fail("local hazard: a directed case was not reached");
  endtask

  // stalls: sparse requests and resolves, base values that differ per request
  task automatic run_stalls();
    bit [31:0] status_value;
    start_run();
    base_mode = 1;
    latency_mode = 1;
    for (int i = 0; i < 12; i++) begin
      offer_permille = range(200, 900);
      resolve_permille = range(300, 1000);
      traffic(700);
    end
    drain_and_status(status_value);
    if (status_value != model.status())
      fail($sformatf("STATUS %08h expected %08h (Register ring)", status_value, model.status()));
  endtask

  // min_resets: 40 ns resets alone and together, the first from the power-up state
  task automatic run_min_resets();
    bit [31:0] status_value;
    fetch_pc = region_base;
    // power-up state: both resets at their minimum length together
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(40ns);
    ring_check_on = 1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_time = $realtime;
    ring_release_time = $realtime;
    wait_core_up();
    traffic(800);
    image_write(8'h40, 32'h0000A5F3);
    image_write(8'h41, 32'h00300011);
    ring_write_read(8'h42, 32'h00280019);
    traffic(600);
    // core alone
    hold_resolves();
    align_phase();
    core_reset_pulse(40.0);
    wait_core_up();
    release_resolves();
    traffic(600);
    // ring alone
    hold_resolves();
    align_phase();
    ring_reset_pulse(40.0, 1);
    release_resolves();
    check_registers();
    traffic(600);
    // together, released in the same instant and staggered
    for (int i = 0; i < 3; i++) begin
      hold_resolves();
      align_phase();
      both_resets(40.0, 40.0, i * 17.0);
      wait_core_up();
      release_resolves();
      check_registers();
      traffic(500);
    end
    // ring reset ending after the clear, so the image ends the start-up
    hold_resolves();
    align_phase();
    both_resets(40.0, 320.0, 8.0);
    wait_core_up();
    release_resolves();
    check_registers();
    traffic(500);
    drain_and_status(status_value);
    if (status_value != model.status())
      fail($sformatf("STATUS %08h expected %08h (Register ring)", status_value, model.status()));
  endtask

  // Eight-slot block that never branches, base not taken at confidence 0
  function automatic void add_fall_block(bit [41:0] block, bit [31:0] pos);
    block_desc_t d = '0;
    d.valid = 8'hFF;
    d.pos = pos;
    for (int s = 0; s < 8; s++) begin
      d.kind[3*s +: 3] = 3'(KIND_NEVER);
      d.target[42*s +: 42] = region_add(block, 1);
    end
    custom[block] = d;
    fixed_base[block] = 4'b0000;
  endfunction

  task automatic predict_checked(bit [41:0] block);
    longint checked_before = checked_preds;
    run_script('{block});
    if (checked_preds == checked_before) fail("update banks: the revealing prediction was not checked");
  endtask

  // update_banks: one block trains every slot of every table, and two
  // predictions then read the banks that its updates wrote and the banks
  // they must have left alone. A counter written in the wrong bank moves its
  // slot's sum by the whole training count, and pred_conf shows it.
  task automatic run_update_banks();
    bit [31:0] positions = 32'hEDB87421;
    bit [41:0] block = region_base ^ 42'h2C0;
    bit [41:0] blocks[$];
    longint    updates_before;
    int        trained;
    int        sum;

    // The twin has the same fold8 and so the same rows in every table. Its
    // positions are the complement of the block's, which puts them in
    // reverse order, but only the bank selects matter here.
    bit [41:0] twin = block ^ 42'h101;

    start_run();
    add_fall_block(block, positions);
    add_fall_block(twin, ~positions);
    extra_flush_permille = 0;
    latency_mode = 2;

    // Tables on, weights off, thresholds out of reach
    image_write(8'h40, 32'h0FFF);
    set_seeds(1023);

    // Training. Not-taken blocks leave every history at zero, so each
    // update hits the same rows, and no prediction gets confident.
    updates_before = model.writing_updates;
    for (int i = 0; i < 40; i++) blocks.push_back(block);
    run_script(blocks);
    trained = int'(model.writing_updates - updates_before);
    if (trained < 20) fail($sformatf("update banks: only %0d of 40 blocks trained", trained));
    for (int s = 0; s < 8; s++) begin
      sum = model.preview_sum(block, positions, 8'hFF, s, 16'h0FFF);
      if (sum != -12 * trained)
        fail($sformatf("update banks: slot %0d sums to %0d after %0d updates, expected %0d", s, sum, trained, -12 * trained));
      sum = model.preview_sum(twin, ~positions, 8'hFF, s, 16'h0FFF);
      if (sum != 0) fail($sformatf("update banks: slot %0d of the twin sums to %0d, expected 0", s, sum));
    end

    // Trained banks: each slot's margin is 12 steps of the training count,
    // and the threshold half a count below it
    set_seeds(12 * trained - trained / 2);
    predict_checked(block);

    // Other banks: margin 0 against half a count
    set_seeds(trained / 2);
    predict_checked(twin);

    script_on = 0;
    extra_flush_permille = 5;
    latency_mode = 0;
    $display("update banks: %0d updates of all eight slots, thresholds %0d and %0d", trained, 12 * trained - trained / 2, trained / 2);
  endtask

  // The watched request is judged at the falling edge of its cycle a+7,
  // ahead of the model's check at the closing edge, so that a wrong bucket
  // fails on the value that the bench itself expects.
  bit        watch_on = 0;
  bit [41:0] watch_block;
  bit [7:0]  watch_conf;
  int        watch_seen = 0;
  int        watch_total = 0;

  always @(negedge clk) begin
    if (watch_on) begin
      if (stage[7] != null) begin
        automatic fetch_entry p = stage[7];
        if (p.block == watch_block) begin
          watch_seen++;
          watch_total++;
          if (pred_taken != 8'h00 || pred_invert != 8'h00 || pred_conf != watch_conf)
            fail($sformatf("cycle %0d: bucket hash: block %h pred %s expected %s (Hashes)", core_cycle, p.block,
                           model.fmt_pred(pred_taken, pred_invert, pred_conf), model.fmt_pred(8'h00, 8'h00, watch_conf)));
          if (model.pipe[7] == null)
            fail($sformatf("cycle %0d: bucket hash: the model holds no request for block %h", core_cycle, p.block));
          else if (model.pipe[7].exp_taken != 8'h00 || model.pipe[7].exp_invert != 8'h00 || model.pipe[7].exp_conf != watch_conf)
            fail($sformatf("cycle %0d: bucket hash: the model expects %s for block %h, the bench %s", core_cycle,
                           model.fmt_pred(model.pipe[7].exp_taken, model.pipe[7].exp_invert, model.pipe[7].exp_conf), p.block,
                           model.fmt_pred(8'h00, 8'h00, watch_conf)));
        end
      end
    end
  end

  task automatic predict_watched(bit [41:0] block, bit conf);
    longint checked_before = checked_preds;
    watch_block = block;
    watch_conf = {7'b0, conf};
    watch_seen = 0;
    watch_on = 1;
    run_script('{block});
    watch_on = 0;
    if (watch_seen != 1 || checked_preds == checked_before)
      fail($sformatf("bucket hash: the prediction of block %h was not checked", block));
  endtask

  // Both blocks have slot 0 alone, not taken at confidence 0. With every
  // table and weight off the margin is 0, so slot 0 is confident exactly
  // when its threshold is 0. The first block is taken twice against its
  // prediction, which takes its bucket from 0 to 2, and the second block
  // is predicted before and after.
  task automatic bucket_pair(bit [41:0] first, bit [41:0] second, bit shared);
    add_slot0_block(first, KIND_ALWAYS, 0);
    add_slot0_block(second, KIND_NEVER, 0);
    set_seeds(0);
    predict_watched(second, 1);
    predict_watched(first, 1);
    predict_watched(first, 0);
    predict_watched(second, !shared);
  endtask

  // bucket_hash: block pairs that share a threshold bucket under one
  // release's rule and not under the other's
  task automatic run_bucket_hash();
    // 1 KB apart: A[3:0] 5 in both, A[7:4] 3 and 4, buckets 6 and 1
    bit [41:0] apart = region_base | 42'h35;
    bit [41:0] apart_twin = region_base | 42'h45;

    // A[3:0] C and 7, folded with A[7:4] both to bucket 5
    bit [41:0] folded = region_base | 42'h9C;
    bit [41:0] folded_twin = region_base | 42'h27;

    start_run();
    extra_flush_permille = 0;
    latency_mode = 2;
    image_write(8'h40, 32'h0);
    bucket_pair(apart, apart_twin, 0);
    bucket_pair(folded, folded_twin, 1);

    script_on = 0;
    extra_flush_permille = 5;
    latency_mode = 0;
    $display("bucket hash: %0d watched predictions as expected", watch_total);
  endtask

`ifndef SC_ACTIVITY
  // Cluster at its own ports
  // The top never gives its clusters an update with an empty train mask, nor
  // a reset that cuts a predict short, so a fifth cluster outside the design
  // takes those cases of the cluster's port rules in the core_resets run. It
  // stays out of the activity check, whose monitors know only the design's
  // SRAMs.
  cluster_group_t  cluster_group = '0;
  logic            cluster_rst_n = 1'b1;
  logic [8*NL-1:0] cluster_local = '0;
  wire  [103:0]    cluster_partial;
  bit   [103:0]    cluster_partial_seen;
  bit              cluster_on = 0;
  bit              cluster_done = 0;

  sc_cluster_model cluster_model = new();

  // Own random source, so that the core_resets run keeps its traffic
  bit [63:0] cluster_rng = 64'h2545F4914F6CDD1D;

  function automatic bit [31:0] cluster_rand();
    cluster_rng ^= cluster_rng << 13;
    cluster_rng ^= cluster_rng >> 7;
    cluster_rng ^= cluster_rng << 17;
    return cluster_rng[47:16];
  endfunction

  function automatic int cluster_range(int low, int high);
    return low + int'(cluster_rand() % 32'(high - low + 1));
  endfunction

  // Every word drawn on its own, so that simulators agree on the sequence
  function automatic bit [8*NL-1:0] cluster_local_bits();
    bit [8*NL+31:0] bits;
    for (int i = 0; i < 8 * NL; i += 32) bits[i +: 32] = cluster_rand();
    return bits[8*NL-1:0];
  endfunction

  sc_tb_cluster port_cluster (
    .clk       (clk),
    .rst_n     (cluster_rst_n),
    .a_op      (cluster_group.op),
    .a_row     (cluster_group.row),
    .a_sel     (cluster_group.sel),
    .a_widx    (cluster_group.widx),
    .a_ghist   (cluster_group.ghist),
    .a_enable  (cluster_group.enable),
    .a_taken   (cluster_group.taken),
    .a_train   (cluster_group.train),
    .a_local   (cluster_group.local_bits),
    .l_local   (cluster_local),
    .partial   (cluster_partial)
  );

  always @(negedge clk) cluster_partial_seen = cluster_partial;

  always @(posedge clk) begin
    string err;
    if (cluster_on) begin
      if (cluster_model.partial_known && cluster_partial_seen != cluster_model.partial)
        fail($sformatf("cycle %0d: cluster partial %h expected %h (Ports of sc_cluster)", core_cycle, cluster_partial_seen, cluster_model.partial));
      err = cluster_model.step(cluster_group, cluster_local, !cluster_rst_n);
      if (err != "") fail($sformatf("cycle %0d: %s", core_cycle, err));
    end
  end

  // One cycle of the cluster's pins, group L random
  // The pins change at the falling edge. Set at the rising edge they would
  // race the cluster's registers, and Verilator gives the RTL the new value
  // there but the routed netlist the old one.
  task automatic cluster_cycle(cluster_group_t group, bit reset);
    @(negedge clk);
    cluster_group = group;
    cluster_rst_n = !reset;
    cluster_local = cluster_local_bits();
    @(posedge clk);
  endtask

  function automatic cluster_group_t cluster_random(bit [1:0] op, int rows);
    cluster_group_t group;
    group.op = op;
    for (int t = 0; t < 3; t++) group.row[8*t +: 8] = 8'(16 * t + cluster_range(0, rows - 1));
    group.sel = 24'(cluster_rand());
    group.widx = 6'(40 + cluster_range(0, rows - 1));
    group.ghist = NG'(cluster_rand());
    group.enable = cluster_range(0, 999) < 200 ? 4'(cluster_rand()) : 4'hF;
    group.taken = 8'(cluster_rand());
    group.train = cluster_range(0, 999) < 300 ? 8'h00 : 8'(cluster_rand());
    group.local_bits = cluster_local_bits();
    return group;
  endfunction

  task automatic cluster_clear_all();
    cluster_group_t group = '0;
    group.op = CLUSTER_CLEAR;
    for (int row = 0; row < 256; row++) begin
      group.row = {3{8'(row)}};
      group.widx = 6'(row);
      cluster_cycle(group, 0);
    end
  endtask

  task automatic cluster_traffic(int n, int rows);
    for (int i = 0; i < n; i++) begin
      int roll = cluster_range(0, 99);
      bit [1:0] op = roll < 45 ? CLUSTER_PREDICT : roll < 80 ? CLUSTER_UPDATE : roll < 83 ? CLUSTER_CLEAR : 2'd0;
      cluster_cycle(cluster_random(op, rows), 0);
      if (op == CLUSTER_UPDATE) cluster_cycle(cluster_random(2'd0, rows), 0);
    end
  endtask

  // A predict whose group A stands in cycle x, cut by a reset that is low
  // from the end of cycle x + cut for four edges: partial keeps the value of
  // the last predict that landed.
  task automatic cluster_cut(cluster_group_t group, int cut);
    cluster_group_t idle = '0;
    cluster_cycle(group, cut == 0);
    for (int k = 1; k < cut + 4; k++) cluster_cycle(idle, k >= cut);
    repeat (6) cluster_cycle(idle, 0);
  endtask

  task automatic run_cluster_ports();
    cluster_group_t idle = '0;
    cluster_group_t quiet;
    cluster_group_t target;
    cluster_group_t empty;
    longint empty_before;

    cluster_on = 1;
    repeat (4) cluster_cycle(idle, 1);
    cluster_clear_all();
    cluster_traffic(400, 3);

    // empty train mask: trained rows, then an update that writes nothing
    target = cluster_random(CLUSTER_PREDICT, 1);
    target.enable = 4'hF;
    for (int i = 0; i < 6; i++) begin
      cluster_group_t update = target;
      update.op = CLUSTER_UPDATE;
      update.train = 8'hFF;
      update.taken = 8'(cluster_rand());
      cluster_cycle(update, 0);
      cluster_cycle(idle, 0);
    end
    empty = cluster_random(CLUSTER_UPDATE, 1);
    empty.widx = target.widx;
    empty.row = target.row;
    empty.train = 8'h00;
    empty_before = cluster_model.empty_updates;
    cluster_cycle(target, 0);
    cluster_cycle(empty, 0);
    cluster_cycle(idle, 0);
    cluster_cycle(target, 0);
    repeat (5) cluster_cycle(idle, 0);
    if (cluster_model.empty_updates == empty_before || cluster_model.partial == '0)
      fail("cluster ports: the empty-mask case was not reached");

    // predicts cut by a reset at each of their first three edges
    quiet = target;
    quiet.enable = 4'h0;
    for (int cut = 0; cut < 3; cut++) begin
      cluster_cycle(quiet, 0);
      repeat (4) cluster_cycle(idle, 0);
      cluster_cut(target, cut);
    end

    // fresh tables after the reset
    cluster_clear_all();
    cluster_traffic(200, 3);
    repeat (6) cluster_cycle(idle, 0);
    $display("cluster ports: %0d predicts landed, %0d cut by a reset, %0d updates (%0d with an empty train mask), %0d clears",
             cluster_model.predicts_landed, cluster_model.predicts_cut, cluster_model.updates_applied,
             cluster_model.empty_updates, cluster_model.clears_applied);
    cluster_on = 0;
    cluster_done = 1;
  endtask
`endif

  // Clocks
  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    period_ps = 8 * int'(period_ns * 1000.0 / 8.0);
    core_half_ps = period_ps / 2;
    core_low_ps = period_ps - core_half_ps;
    period_ns = period_ps / 1000.0;
    rng_state = mix64(64'(seed) ^ 64'h5DEECE66D ^ 64'(test_name.len()) << 40);
    foreach (test_name[i]) rng_state = mix64(rng_state ^ 64'(test_name[i]));
    program_salt = mix64(rng_state);
    region_base = 42'(mix64(program_salt)) & ~((42'd1 << region_bits) - 42'd1);
    ring_offset_ps = 2 * range(100, 3900) + 1;
    fork
      forever begin
        #(core_low_ps * 1ps);
        clk = 1'b1;
        #(core_half_ps * 1ps);
        clk = 1'b0;
      end
      begin
        #(ring_offset_ps * 1ps);
        forever begin
          ring_clk = 1'b1;
          #(4000ps);
          ring_clk = 1'b0;
          #(4000ps);
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    #(3ms);
    fail("watchdog: run did not end");
  end

  // Main
  initial begin
    // Both resets start high and fall after time 0, because the asynchronous
    // clears of the reset synchronizers act only on a falling edge.
    #(1ps);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("sc_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":      run_workload();
      "ring_resets":   run_reset_sweep(1);
      "core_resets": begin
`ifndef SC_ACTIVITY
        fork
          run_cluster_ports();
        join_none
`endif
        run_reset_sweep(0);
`ifndef SC_ACTIVITY
        wait (cluster_done);
`endif
      end
      "random_resets": run_random_resets();
      "flushes":       run_flushes();
      "loop":          run_loop();
      "local_hazard":  run_local_hazard();
      "stalls":        run_stalls();
      "min_resets":    run_min_resets();
      "update_banks":  run_update_banks();
      "bucket_hash":   run_bucket_hash();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "workload" && test_name != "loop" && test_name != "local_hazard" && test_name != "stalls" && test_name != "min_resets") begin
      bit [31:0] status_value;
      drain_and_status(status_value);
      if (status_value != model.status())
        fail($sformatf("STATUS %08h expected %08h (Register ring)", status_value, model.status()));
    end
    cycles(4);
    $display("sc_tb: %0d core cycles, %0d checked predictions, %0d writing updates, %0d drops", core_cycle, checked_preds, model.writing_updates, model.drops_total);
    if (checked_preds == 0) fail("no prediction was checked");
`ifdef SC_ACTIVITY
    $display("sc_tb: SRAM activity matched in %0d segments and %0d idle cycles", segments_checked, quiet_checked);
    if (segments_checked == 0 || quiet_checked == 0) fail("SRAM activity was never compared");
`endif
    finished = 1;
    $display("BENCH PASS");
    $finish(0);
  end

endmodule

`ifndef SC_ACTIVITY
// Holder of the bench's own cluster. Sign-off takes the first sc_cluster it
// finds for its reset check, so this one must sit deeper than dut.u_cluster0.
module sc_tb_cluster
  import sc_model_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      a_op,
  input  logic [23:0]     a_row,
  input  logic [23:0]     a_sel,
  input  logic [5:0]      a_widx,
  input  logic [NG-1:0]   a_ghist,
  input  logic [3:0]      a_enable,
  input  logic [7:0]      a_taken,
  input  logic [7:0]      a_train,
  input  logic [8*NL-1:0] a_local,
  input  logic [8*NL-1:0] l_local,
  output logic [103:0]    partial
);

  logic [3:0] scan_out;

  sc_cluster cluster (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_op      (a_op),
    .a_row     (a_row),
    .a_sel     (a_sel),
    .a_widx    (a_widx),
    .a_ghist   (a_ghist),
    .a_enable  (a_enable),
    .a_taken   (a_taken),
    .a_train   (a_train),
    .a_local   (a_local),
    .l_local   (l_local),
    .partial   (partial),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out)
  );

endmodule
`endif
