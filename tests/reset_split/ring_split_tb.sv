// Ring stop and ring link across resets whose first edges part their flops
`timescale 1ps/1ps

module ring_split_tb;

  localparam int TRIALS = 20000;
  localparam int CORE_PERIOD = 952;
  localparam int RING_PERIOD = 8000;
  localparam int RING_START = RING_PERIOD / 3;
  localparam int BASE_SHIFT = 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Resets as the top's synchronizers give them: asserted at any time,
  // released at an edge of their own clock. The free copies see each
  // assertion just after the first edge of their clock, so they hold the
  // values that each flop would have taken at that edge without the reset.
  logic link_rst_n = 1'b0;
  logic link_ring_rst_n = 1'b0;
  logic stop_core_rst_n = 1'b0;
  logic stop_ring_rst_n = 1'b0;
  logic free_link_rst_n = 1'b0;
  logic free_link_ring_rst_n = 1'b0;
  logic free_stop_core_rst_n = 1'b0;
  logic free_stop_ring_rst_n = 1'b0;

  // Ring packets in
  logic        in_valid = 1'b0;
  logic        in_write = 1'b0;
  logic [7:0]  in_addr = '0;
  logic [31:0] in_data = '0;

  // Core counters
  logic [31:0] count = '0;
  logic [31:0] count_base = 32'h1 << BASE_SHIFT;
  logic        tear = 1'b0;
  logic [31:0] tear_mask = '0;

  // Copies under test and free
  logic        image_req, free_image_req;
  logic [55:0] image_data, free_image_data;
  logic        image_ack, free_image_ack;
  logic        status_req, free_status_req;
  logic [31:0] status_data, free_status_data;
  logic        status_ack, free_status_ack;
  logic [15:0] enable, free_enable;
  logic [39:0] seed, free_seed;
  logic        image_load, free_image_load;
  logic        out_valid, out_write, out_ack;
  logic [7:0]  out_addr;
  logic [31:0] out_data;
  logic        free_out_valid, free_out_write, free_out_ack;
  logic [7:0]  free_out_addr;
  logic [31:0] free_out_data;

  sc_ring_stop stop (
    .ring_clk (ring_clk), .ring_rst_n (stop_ring_rst_n), .core_rst_n (stop_core_rst_n),
    .ring_in_valid (in_valid), .ring_in_write (in_write), .ring_in_ack (1'b0),
    .ring_in_addr (in_addr), .ring_in_data (in_data),
    .ring_out_valid (out_valid), .ring_out_write (out_write), .ring_out_ack (out_ack),
    .ring_out_addr (out_addr), .ring_out_data (out_data),
    .image_req (image_req), .image_data (image_data), .image_ack (image_ack),
    .status_req (status_req), .status_data (status_data), .status_ack (status_ack)
  );

  sc_ring_link link (
    .clk (clk), .rst_n (link_rst_n), .ring_rst_n (link_ring_rst_n),
    .image_req (image_req), .image_data (image_data), .image_ack (image_ack),
    .status_req (status_req), .status_data (status_data), .status_ack (status_ack),
    .enable (enable), .seed (seed), .image_load (image_load),
    .drops (count[15:0]), .updates (count[31:16])
  );

  sc_ring_stop free_stop (
    .ring_clk (ring_clk), .ring_rst_n (free_stop_ring_rst_n), .core_rst_n (free_stop_core_rst_n),
    .ring_in_valid (in_valid), .ring_in_write (in_write), .ring_in_ack (1'b0),
    .ring_in_addr (in_addr), .ring_in_data (in_data),
    .ring_out_valid (free_out_valid), .ring_out_write (free_out_write), .ring_out_ack (free_out_ack),
    .ring_out_addr (free_out_addr), .ring_out_data (free_out_data),
    .image_req (free_image_req), .image_data (free_image_data), .image_ack (free_image_ack),
    .status_req (free_status_req), .status_data (free_status_data), .status_ack (free_status_ack)
  );

  sc_ring_link free_link (
    .clk (clk), .rst_n (free_link_rst_n), .ring_rst_n (free_link_ring_rst_n),
    .image_req (free_image_req), .image_data (free_image_data), .image_ack (free_image_ack),
    .status_req (free_status_req), .status_data (free_status_data), .status_ack (free_status_ack),
    .enable (free_enable), .seed (free_seed), .image_load (free_image_load),
    .drops (count[15:0]), .updates (count[31:16])
  );

  // Clocks
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Counters as the core's: cleared by the core reset, and at the edge
  // where it falls each bit takes its next value or zero.
  always @(posedge clk) begin
    if (tear) begin
      count <= (count + 1) & tear_mask;
    end else if (!link_rst_n) begin
      count <= '0;
    end else if (count == '0) begin
      count <= count_base;
    end else begin
      count <= count + 1;
    end
  end

  // Flop values, set between edges
  // A flop is written by forcing and at once releasing it, so it keeps the
  // value until its next clock edge.
  logic [63:0] deposit_value;
  logic [63:0] split_mask;
  int stop_splits = 0;
  int link_splits = 0;

`define DEPOSIT(path, value) \
  begin \
    deposit_value = value; \
    force path = deposit_value; \
    release path; \
  end

`define SPLIT(copy, free_copy, name, splits) \
  begin \
    split_mask = {$urandom, $urandom}; \
    if (((64'(free_copy.name) ^ 64'(copy.name)) & split_mask) != 0) begin \
      splits++; \
    end \
    `DEPOSIT(copy.name, (64'(free_copy.name) & split_mask) | (64'(copy.name) & ~split_mask)) \
  end

`define SPLIT_STOP(name) `SPLIT(stop, free_stop, name, stop_splits)
`define SPLIT_LINK(name) `SPLIT(link, free_link, name, link_splits)
`define SYNC_STOP(name) `DEPOSIT(free_stop.name, 64'(stop.name))
`define SYNC_LINK(name) `DEPOSIT(free_link.name, 64'(link.name))

  // At the first ring edge after a fall, each bit of each stop flop takes
  // its reset value or its free value, at random.
  task automatic split_stop();
    `SPLIT_STOP(in_valid)
    `SPLIT_STOP(in_write)
    `SPLIT_STOP(in_ack)
    `SPLIT_STOP(in_addr)
    `SPLIT_STOP(in_data)
    `SPLIT_STOP(enable)
    `SPLIT_STOP(seed)
    `SPLIT_STOP(status)
    `SPLIT_STOP(ring_out_valid)
    `SPLIT_STOP(ring_out_write)
    `SPLIT_STOP(ring_out_addr)
`ifdef STOP_3_0
    `SPLIT_STOP(ring_out_ack)
    `SPLIT_STOP(ring_out_data)
`else
    `SPLIT_STOP(out_served)
    `SPLIT_STOP(out_in_ack)
    `SPLIT_STOP(out_read)
    `SPLIT_STOP(out_pass)
`endif
    `SPLIT_STOP(image_req)
    `SPLIT_STOP(image_pending)
    `SPLIT_STOP(image_data)
    `SPLIT_STOP(u_image_ack_sync.meta)
    `SPLIT_STOP(u_image_ack_sync.q)
    `SPLIT_STOP(u_status_req_sync.meta)
    `SPLIT_STOP(u_status_req_sync.q)
    `SPLIT_STOP(status_ack)
`ifndef STOP_3_0
`ifndef STOP_3_1
    `SPLIT_STOP(status_take)
`endif
`endif
  endtask

  task automatic sync_stop();
    `SYNC_STOP(in_valid)
    `SYNC_STOP(in_write)
    `SYNC_STOP(in_ack)
    `SYNC_STOP(in_addr)
    `SYNC_STOP(in_data)
    `SYNC_STOP(enable)
    `SYNC_STOP(seed)
    `SYNC_STOP(status)
    `SYNC_STOP(ring_out_valid)
    `SYNC_STOP(ring_out_write)
    `SYNC_STOP(ring_out_addr)
`ifdef STOP_3_0
    `SYNC_STOP(ring_out_ack)
    `SYNC_STOP(ring_out_data)
`else
    `SYNC_STOP(out_served)
    `SYNC_STOP(out_in_ack)
    `SYNC_STOP(out_read)
    `SYNC_STOP(out_pass)
`endif
    `SYNC_STOP(image_req)
    `SYNC_STOP(image_pending)
    `SYNC_STOP(image_data)
    `SYNC_STOP(u_image_ack_sync.meta)
    `SYNC_STOP(u_image_ack_sync.q)
    `SYNC_STOP(u_status_req_sync.meta)
    `SYNC_STOP(u_status_req_sync.q)
    `SYNC_STOP(status_ack)
`ifndef STOP_3_0
`ifndef STOP_3_1
    `SYNC_STOP(status_take)
`endif
`endif
  endtask

  task automatic split_link();
    `SPLIT_LINK(u_image_req_sync.meta)
    `SPLIT_LINK(u_image_req_sync.q)
    `SPLIT_LINK(image_ack)
    `SPLIT_LINK(enable)
    `SPLIT_LINK(seed)
    `SPLIT_LINK(image_load)
    `SPLIT_LINK(u_status_ack_sync.meta)
    `SPLIT_LINK(u_status_ack_sync.q)
    `SPLIT_LINK(status_req)
    `SPLIT_LINK(status_data)
`ifndef LINK_3_0
    `SPLIT_LINK(image_take)
    `SPLIT_LINK(status_send)
`endif
  endtask

  task automatic sync_link();
    `SYNC_LINK(u_image_req_sync.meta)
    `SYNC_LINK(u_image_req_sync.q)
    `SYNC_LINK(image_ack)
    `SYNC_LINK(enable)
    `SYNC_LINK(seed)
    `SYNC_LINK(image_load)
    `SYNC_LINK(u_status_ack_sync.meta)
    `SYNC_LINK(u_status_ack_sync.q)
    `SYNC_LINK(status_req)
    `SYNC_LINK(status_data)
`ifndef LINK_3_0
    `SYNC_LINK(image_take)
    `SYNC_LINK(status_send)
`endif
  endtask

  // Ring traffic
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } packet_t;

  packet_t in_flight[$];
  int errors = 0;
  int served = 0;
  int refused = 0;
  int trial = 0;

  // Errors by kind: STATUS words, images, packets, other
  int kind_errors[4] = '{0, 0, 0, 0};

  function automatic void fail(int kind, string text);
    errors++;
    kind_errors[kind]++;
    if (errors <= 8) begin
      $display("%s (trial %0d, %0t ps)", text, trial, $time);
    end
  endfunction

  // A packet goes in at every ring edge: half of them valid, most of those
  // to the stop's registers, with random data. Each leaves two ring edges
  // after it enters, served whole or refused whole. A served read of ENABLE or a SEED register has zeros
  // where the register has no bits, so that a mix with the passing data
  // shows.
  always @(posedge ring_clk) begin
    packet_t sent;
    packet_t next;
    if (in_flight.size() >= 3) begin
      sent = in_flight.pop_front();
      if (sent.valid && out_valid === 1'b1 && sent.addr[7:2] == 6'h10) begin
        if (out_ack === 1'b0) begin
          refused++;
          if (out_data !== sent.data) begin
            fail(2, $sformatf("packet to %02h refused with data %08h, sent %08h", sent.addr, out_data, sent.data));
          end
        end else if (out_ack === 1'b1) begin
          served++;
          if (sent.write && out_data !== sent.data) begin
            fail(2, $sformatf("write to %02h served with data %08h, sent %08h", sent.addr, out_data, sent.data));
          end
          if (!sent.write && sent.addr[1:0] == 2'd0 && out_data[31:16] !== 16'h0) begin
            fail(2, $sformatf("read of ENABLE served with %08h", out_data));
          end
          if (!sent.write && (sent.addr[1:0] == 2'd1 || sent.addr[1:0] == 2'd2)
              && {out_data[31:26], out_data[15:10]} !== 12'h0) begin
            fail(2, $sformatf("read of %02h served with %08h", sent.addr, out_data));
          end
        end else begin
          fail(2, $sformatf("packet to %02h left with ring_out_ack unknown", sent.addr));
        end
      end else if (sent.valid && out_valid === 1'b1 && (out_ack !== 1'b0 || out_data !== sent.data)) begin
        fail(2, $sformatf("packet to %02h changed on its way past the stop", sent.addr));
      end
      if (out_valid !== sent.valid || (sent.valid && (out_write !== sent.write || out_addr !== sent.addr))) begin
        fail(2, $sformatf("packet to %02h left with valid, write or address changed", sent.addr));
      end
    end
    next.valid = $urandom_range(1);
    next.write = $urandom_range(1);
    next.addr  = $urandom_range(9) < 7 ? {6'h10, 2'($urandom_range(3))} : 8'($urandom);
    next.data  = $urandom;
    in_flight.push_back(next);
    in_valid <= next.valid;
    in_write <= next.write;
    in_addr  <= next.addr;
    in_data  <= next.data;
  end

  // Words and images sent
  // A status word is sent at a toggle of status_req outside either reset of
  // the core end; an image at a toggle of image_req outside either reset of
  // the ring end. Both are read just after the edge and after any split.
  bit words[bit [31:0]];
  bit images[bit [55:0]];
  logic last_status_req = 1'b0;
  logic last_image_req = 1'b0;

  always @(posedge clk) begin
    #2;
    if (link_rst_n && link_ring_rst_n && status_req != last_status_req) begin
      words[status_data] = 1'b1;
    end
    last_status_req = status_req;
  end

  always @(posedge ring_clk) begin
    #2;
    if (stop_ring_rst_n && stop_core_rst_n && image_req != last_image_req) begin
      images[image_data] = 1'b1;
    end
    last_image_req = image_req;
  end

  // STATUS takes only words the core sent, while the ring stop runs
  int status_loads = 0;
  logic [31:0] last_status = '0;

  always @(negedge ring_clk) begin
    if (stop_ring_rst_n && stop.status !== last_status) begin
      if (stop.status !== '0) begin
        status_loads++;
        if (!words.exists(stop.status)) begin
          fail(0, $sformatf("STATUS took %08h, a word the core did not send", stop.status));
        end
      end
    end
    last_status = stop.status;
  end

  // The core's enables and seeds hold only images the ring stop sent
  int image_loads = 0;
  logic [55:0] last_image = 'x;

  always @(negedge clk) begin
    if (!$isunknown({seed, enable}) && {seed, enable} !== last_image) begin
      image_loads++;
      if (!images.exists({seed, enable})) begin
        fail(1, $sformatf("enables and seeds took %014h, an image the ring stop did not send", {seed, enable}));
      end
    end
    last_image = {seed, enable};
  end

  // Trials
  // A trial asserts the core reset, the ring reset or both at once, a third
  // of them just before an edge at which the core end decides to send a
  // status word or to take an image, and the rest at a random time.
  int core_trials = 0;
  int ring_trials = 0;

  function automatic bit status_decision();
`ifdef LINK_3_0
    return status_req == link.status_ack_sync;
`else
    return status_req == link.status_ack_sync && !link.status_send;
`endif
  endfunction

  function automatic bit image_decision();
`ifdef LINK_3_0
    return link.image_req_sync != link.image_ack;
`else
    return link.image_req_sync != link.image_ack && !link.image_take;
`endif
  endfunction

  task automatic wait_for(input int kind);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        $display("FAIL ring_split: no %s decision in 5000 core cycles (trial %0d)",
                 kind == 0 ? "status" : "image", trial);
        $fatal(1);
      end
    end while (kind == 0 ? !status_decision() : !image_decision());
    #($urandom_range(CORE_PERIOD / 2 - 2, 1));
  endtask

  function automatic bit at_edge();
    return $time % (CORE_PERIOD / 2) == 0
        || ($time >= RING_START && ($time - RING_START) % (RING_PERIOD / 2) == 0);
  endfunction

  task automatic reset_trial();
    int aim;
    bit core;
    bit ring;
    int hold;
    aim = $urandom_range(2);
    if (aim < 2) begin
      wait_for(aim);
    end else begin
      #($urandom_range(RING_PERIOD * 5, 1));
    end
    while (at_edge()) #1;
    case ($urandom_range(2))
      0: begin core = 1; ring = 0; end
      1: begin core = 0; ring = 1; end
      default: begin core = 1; ring = 1; end
    endcase
    core_trials += core;
    ring_trials += ring;
    sync_stop();
    sync_link();
    if (core) begin
      link_rst_n = 1'b0;
      stop_core_rst_n = 1'b0;
      tear_mask = $urandom_range(1) ? 32'hFFFF_FFFF : $urandom;
      tear = 1'b1;
    end
    if (ring) begin
      link_ring_rst_n = 1'b0;
      stop_ring_rst_n = 1'b0;
    end
    fork
      begin
        @(posedge clk);
        #1;
        tear = 1'b0;
        free_link_rst_n = link_rst_n;
        free_link_ring_rst_n = link_ring_rst_n;
        split_link();
      end
      begin
        @(posedge ring_clk);
        #1;
        free_stop_core_rst_n = stop_core_rst_n;
        free_stop_ring_rst_n = stop_ring_rst_n;
        split_stop();
      end
    join
    hold = $urandom_range(12, 4);
    repeat (hold) @(posedge ring_clk);
    if (core) begin
      fork
        begin
          @(posedge clk);
          link_rst_n <= 1'b1;
          free_link_rst_n <= 1'b1;
        end
        begin
          @(posedge ring_clk);
          stop_core_rst_n <= 1'b1;
          free_stop_core_rst_n <= 1'b1;
        end
      join
      count_base = (trial + 2) << BASE_SHIFT;
    end
    if (ring) begin
      fork
        begin
          @(posedge ring_clk);
          stop_ring_rst_n <= 1'b1;
          free_stop_ring_rst_n <= 1'b1;
        end
        begin
          @(posedge clk);
          link_ring_rst_n <= 1'b1;
          free_link_ring_rst_n <= 1'b1;
        end
      join
      @(negedge ring_clk);
      if (stop.status !== '0) begin
        fail(3, $sformatf("STATUS is %08h after a ring reset", stop.status));
      end
    end
    repeat ($urandom_range(14, 8)) @(posedge ring_clk);
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    fork
      begin
        @(posedge clk);
        link_rst_n <= 1'b1;
        link_ring_rst_n <= 1'b1;
        free_link_rst_n <= 1'b1;
        free_link_ring_rst_n <= 1'b1;
      end
      begin
        @(posedge ring_clk);
        stop_core_rst_n <= 1'b1;
        stop_ring_rst_n <= 1'b1;
        free_stop_core_rst_n <= 1'b1;
        free_stop_ring_rst_n <= 1'b1;
      end
    join
    repeat (20) @(posedge ring_clk);
    for (trial = 0; trial < TRIALS; trial++) begin
      reset_trial();
    end
    $display("ring_split: %0d trials (%0d with a core reset, %0d with a ring reset), %0d stop splits, %0d link splits",
             TRIALS, core_trials, ring_trials, stop_splits, link_splits);
    $display("ring_split: %0d STATUS loads of %0d words sent, %0d image loads of %0d images sent, %0d packets served, %0d refused",
             status_loads, words.num(), image_loads, images.num(), served, refused);
    if (status_loads < TRIALS / 2 || image_loads < TRIALS / 2 || served < TRIALS || refused < TRIALS / 10) begin
      $display("FAIL ring_split: too few loads or packets to judge");
      $fatal(1);
    end
    if (kind_errors[0] != 0) begin
      $display("FAIL ring_split: STATUS took %0d words that the core did not send", kind_errors[0]);
    end
    if (kind_errors[1] != 0) begin
      $display("FAIL ring_split: the enables and seeds took %0d images that the ring stop did not send", kind_errors[1]);
    end
    if (kind_errors[2] != 0) begin
      $display("FAIL ring_split: %0d packets left neither served whole nor refused whole", kind_errors[2]);
    end
    if (kind_errors[3] != 0) begin
      $display("FAIL ring_split: STATUS was not zero after %0d ring resets", kind_errors[3]);
    end
    if (errors != 0) begin
      $fatal(1);
    end
    $display("PASS ring_split");
    $finish;
  end

endmodule
