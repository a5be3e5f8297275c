// Cycles from each accepted request of sc_top to its final prediction
`timescale 1ps/1ps

module latency_tb;

  localparam int LIMIT = 7;
  localparam int REQUESTS = 4000;
  localparam int BLOCKS = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        req_valid = 1'b0;
  wire         req_ready;
  logic [41:0] req_addr = '0;
  logic [5:0]  req_id = '0;
  logic [7:0]  req_slot_valid = '0;
  logic [31:0] req_slot_pos = '0;
  logic [7:0]  base_taken = 8'hFF;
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
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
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
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #476 clk = !clk;

  initial begin
    #1731;
    forever #4000 ring_clk = !ring_clk;
  end

  class block_t;
    bit [41:0] address;
    bit [5:0]  id;
    bit [7:0]  slots;
    bit [31:0] positions;
    bit [7:0]  outcome;
    longint    accepted;
    bit        squashed;
    bit        predicted;
    bit [7:0]  final_taken;
  endclass

  // Bench random source
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic int first_slot(bit [7:0] bits);
    for (int s = 0; s < 8; s++) begin
      if (bits[s]) return s;
    end
    return 8;
  endfunction

  // Program: a few blocks, each with its own branch slots
  bit [41:0] program_address [BLOCKS];
  bit [7:0]  program_slots [BLOCKS];
  bit [31:0] program_positions [BLOCKS];
  bit [7:0]  program_outcome [BLOCKS];

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      bit [31:0] high;
      high = random32();
      program_address[b] = {high[9:0], random32()};
      program_slots[b] = 8'(random32());
      if (program_slots[b] == 8'd0) program_slots[b] = 8'd1;
      program_positions[b] = random32();
      program_outcome[b] = 8'(random32());
    end
  end

  bit failed = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("FAIL latency: %s", reason);
      $error("%s", reason);
    end
  endtask

  // Bench state
  bit      running = 0;
  bit      issuing = 0;
  longint  cycle = 0;
  bit [5:0] next_id = '0;
  block_t  offer;
  block_t  resolving;
  block_t  in_flight [$];
  block_t  fetch_queue [$];

  int      accepted_count = 0;
  int      predicted_count = 0;
  int      squashed_count = 0;
  int      redirect_count = 0;
  int      flush_count = 0;
  int      resolve_count = 0;
  int      ready_low_cycles = 0;
  int      latency_max = -1;
  int      latency_min = 1 << 30;
  int      latency_hits [int];

  // Every valid slot shows a bit in pred_taken or pred_invert, because
  // base_taken is held at all ones, so the slots seen at the pins name the
  // request that the prediction belongs to.
  always @(posedge clk) begin
    bit        request_accepted;
    bit        resolve_accepted;
    bit [7:0]  seen_slots;

    if (running) begin
      cycle++;
      request_accepted = req_valid && req_ready;
      resolve_accepted = rslv_valid && rslv_ready;
      seen_slots = pred_taken | pred_invert | pred_conf;

      if ($isunknown({req_ready, rslv_ready, pred_taken, pred_invert, pred_conf}))
        fail($sformatf("cycle %0d: unknown handshake or prediction", cycle));
      if (!req_ready) ready_low_cycles++;

      // Acceptance
      if (request_accepted) begin
        offer.accepted = cycle;
        in_flight.push_back(offer);
        fetch_queue.push_back(offer);
        next_id = offer.id + 6'd1;
        accepted_count++;
        offer = null;
      end

      // Final prediction
      if (seen_slots != 8'd0) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("cycle %0d: prediction %02h with no request in flight", cycle, seen_slots));
        end else begin
          automatic block_t done = in_flight.pop_front();
          automatic int latency = int'(cycle - done.accepted);
          if (seen_slots != done.slots)
            fail($sformatf("cycle %0d: prediction for slots %02h, oldest request (cycle %0d) has slots %02h",
                           cycle, seen_slots, done.accepted, done.slots));
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency_hits.exists(latency)) latency_hits[latency]++;
          else latency_hits[latency] = 1;
          predicted_count++;
          done.predicted = 1;
          done.final_taken = pred_taken;

          // Redirect: the requests of the next seven cycles are squashed
          if (!done.squashed && first_slot(done.slots & pred_taken) != first_slot(done.slots)) begin
            redirect_count++;
            for (int i = fetch_queue.size() - 1; i >= 0; i--) begin
              if (fetch_queue[i].accepted > done.accepted && fetch_queue[i].accepted <= done.accepted + 7) begin
                fetch_queue[i].squashed = 1;
                squashed_count++;
                fetch_queue.delete(i);
              end
            end
            next_id = done.id + 6'd1;
            offer = null;
          end
        end
      end

      if (in_flight.size() > 0 && cycle > in_flight[0].accepted + 4 * LIMIT)
        fail($sformatf("request accepted in cycle %0d has no prediction after %0d cycles",
                       in_flight[0].accepted, 4 * LIMIT));

      // Resolve
      if (resolve_accepted) begin
        automatic block_t head = fetch_queue.size() > 0 ? fetch_queue.pop_front() : null;
        if (head == null || head != resolving)
          fail($sformatf("cycle %0d: bench resolve out of order", cycle));
        resolve_count++;
        resolving = null;

        // Flush: the requests of the last seven cycles are squashed and
        // every younger block is dropped from the fetch queue.
        if (rslv_flush) begin
          flush_count++;
          foreach (in_flight[i]) begin
            if (!in_flight[i].squashed && in_flight[i].accepted + 6 >= cycle) begin
              in_flight[i].squashed = 1;
              squashed_count++;
            end
          end
          fetch_queue.delete();
          next_id = head.id + 6'd1;
          offer = null;
        end
      end

      // Next request
      if (offer == null && issuing && fetch_queue.size() < 48) begin
        automatic int pick = int'(random32() % BLOCKS);
        offer = new();
        offer.address = program_address[pick];
        offer.slots = program_slots[pick];
        offer.positions = program_positions[pick];
        offer.outcome = program_outcome[pick];
        offer.id = next_id;
      end
      req_valid <= issuing && offer != null && chance(850);
      if (offer != null) begin
        req_addr <= offer.address;
        req_id <= offer.id;
        req_slot_valid <= offer.slots;
        req_slot_pos <= offer.positions;
      end
      base_conf <= 24'(random32());

      // Next resolve, with the block's own outcome or now and then another
      if (resolving == null && fetch_queue.size() > 0 && fetch_queue[0].predicted &&
          cycle + 1 >= fetch_queue[0].accepted + 8 && chance(700)) begin
        automatic block_t head = fetch_queue[0];
        automatic bit [7:0] outcome = head.outcome;
        automatic int taken_slot;
        automatic bit [7:0] executed = '0;
        if (chance(50)) outcome = 8'(random32());
        outcome &= head.slots;
        taken_slot = first_slot(outcome);
        for (int s = 0; s < 8; s++) begin
          if (s <= taken_slot) executed[s] = head.slots[s];
        end
        resolving = head;
        rslv_valid <= 1'b1;
        rslv_id <= head.id;
        rslv_addr <= head.address[40:0];
        rslv_mask <= executed;
        rslv_taken <= outcome & executed;
        rslv_flush <= taken_slot != first_slot(head.final_taken & head.slots);
      end else if (resolving == null) begin
        rslv_valid <= 1'b0;
      end
    end
  end

  // Main
  initial begin
    int guard;

    // Both resets fall after time 0, because the asynchronous clears of the
    // reset synchronizers act only on a falling edge.
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    ring_rst_n = 1'b1;
    #13ns;
    rst_n = 1'b1;

    // Start-up clear and the register image
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while (req_ready !== 1'b1 && guard < 5000);
    if (req_ready !== 1'b1) fail("req_ready did not rise after reset");

    @(negedge clk);
    running = 1;
    issuing = 1;
    while (accepted_count < REQUESTS && !failed) @(negedge clk);
    issuing = 0;
    guard = 0;
    while (in_flight.size() > 0 && guard < 100 && !failed) begin
      @(negedge clk);
      guard++;
    end

    $display("figure latency_cycles_max %0d", latency_max);
    $display("figure latency_cycles_min %0d", latency_min);
    $display("figure latency_requests %0d", accepted_count);
    $display("figure latency_predictions %0d", predicted_count);
    $display("latency: %0d squashed, %0d redirects, %0d resolves, %0d flushes, %0d cycles with req_ready low",
             squashed_count, redirect_count, resolve_count, flush_count, ready_low_cycles);
    foreach (latency_hits[latency])
      $display("latency: %0d cycles in %0d requests", latency, latency_hits[latency]);
    if (predicted_count == 0) fail("no request reached its final prediction");
    if (predicted_count != accepted_count)
      fail($sformatf("%0d requests accepted, %0d predictions", accepted_count, predicted_count));
    if (latency_max > LIMIT) fail($sformatf("latency of %0d cycles, above %0d", latency_max, LIMIT));
    if (!failed) $display("PASS latency: %0d requests, every one predicted within %0d cycles", predicted_count, LIMIT);
    $finish;
  end

  initial begin
    #10ms;
    fail("watchdog");
    $finish;
  end

endmodule
