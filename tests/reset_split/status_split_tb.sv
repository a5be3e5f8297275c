// STATUS across a core reset whose edges part the handshake flops
`timescale 1ps/1ps

module status_split_tb;

  localparam int TRIALS = 20000;
  localparam int CORE_PERIOD = 952;
  localparam int RING_PERIOD = 8000;
  localparam int BASE_SHIFT = 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Resets as the top's synchronizers give them: asserted at any time,
  // released at an edge of their own clock. The free pair sees each
  // assertion just after the first edge of its clock.
  logic link_rst_n = 1'b0;
  logic stop_core_rst_n = 1'b0;
  logic free_link_rst_n = 1'b0;
  logic free_stop_core_rst_n = 1'b0;

  // Counters
  logic [31:0] count = '0;
  logic [31:0] count_base = 32'h1 << BASE_SHIFT;
  logic        tear = 1'b0;
  logic [31:0] tear_mask = '0;

  // Pairs under test and free
  logic        image_req, free_image_req;
  logic [55:0] image_data, free_image_data;
  logic        image_ack, free_image_ack;
  logic        status_req, free_status_req;
  logic [31:0] status_data, free_status_data;
  logic        status_ack, free_status_ack;
  logic [15:0] enable, free_enable;
  logic [39:0] seed, free_seed;
  logic        image_load, free_image_load;
  logic        ring_out_valid, ring_out_write, ring_out_ack;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic        free_ring_out_valid, free_ring_out_write, free_ring_out_ack;
  logic [7:0]  free_ring_out_addr;
  logic [31:0] free_ring_out_data;

  sc_ring_stop stop (
    .ring_clk (ring_clk), .ring_rst_n (1'b1), .core_rst_n (stop_core_rst_n),
    .ring_in_valid (1'b0), .ring_in_write (1'b0), .ring_in_ack (1'b0),
    .ring_in_addr (8'h0), .ring_in_data (32'h0),
    .ring_out_valid (ring_out_valid), .ring_out_write (ring_out_write),
    .ring_out_ack (ring_out_ack), .ring_out_addr (ring_out_addr), .ring_out_data (ring_out_data),
    .image_req (image_req), .image_data (image_data), .image_ack (image_ack),
    .status_req (status_req), .status_data (status_data), .status_ack (status_ack)
  );

  sc_ring_link link (
    .clk (clk), .rst_n (link_rst_n), .ring_rst_n (1'b1),
    .image_req (image_req), .image_data (image_data), .image_ack (image_ack),
    .status_req (status_req), .status_data (status_data), .status_ack (status_ack),
    .enable (enable), .seed (seed), .image_load (image_load),
    .drops (count[15:0]), .updates (count[31:16])
  );

  sc_ring_stop free_stop (
    .ring_clk (ring_clk), .ring_rst_n (1'b1), .core_rst_n (free_stop_core_rst_n),
    .ring_in_valid (1'b0), .ring_in_write (1'b0), .ring_in_ack (1'b0),
    .ring_in_addr (8'h0), .ring_in_data (32'h0),
    .ring_out_valid (free_ring_out_valid), .ring_out_write (free_ring_out_write),
    .ring_out_ack (free_ring_out_ack), .ring_out_addr (free_ring_out_addr),
    .ring_out_data (free_ring_out_data),
    .image_req (free_image_req), .image_data (free_image_data), .image_ack (free_image_ack),
    .status_req (free_status_req), .status_data (free_status_data), .status_ack (free_status_ack)
  );

  sc_ring_link free_link (
    .clk (clk), .rst_n (free_link_rst_n), .ring_rst_n (1'b1),
    .image_req (free_image_req), .image_data (free_image_data), .image_ack (free_image_ack),
    .status_req (free_status_req), .status_data (free_status_data), .status_ack (free_status_ack),
    .enable (free_enable), .seed (free_seed), .image_load (free_image_load),
    .drops (count[15:0]), .updates (count[31:16])
  );

  // Clocks
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // The counters as the core's: cleared by the core reset, and at the edge
  // where it falls each bit takes its next value or zero (tear, tear_mask).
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

  // Words sent: status_data at each toggle of status_req outside reset
  bit sent[bit [31:0]];
  logic last_req = 1'b0;

  always @(negedge clk) begin
    if (link_rst_n && status_req != last_req) begin
      sent[status_data] = 1'b1;
    end
    last_req = status_req;
  end

  // Every word that STATUS takes must be one the core sent
  int errors = 0;
  int loads = 0;
  int trial = 0;

  always @(stop.status) begin
    if (stop.status != '0) begin
      loads++;
      if (!sent.exists(stop.status)) begin
        errors++;
        if (errors <= 5) begin
          $display("STATUS took %08h, a word the core did not send (trial %0d, %0t ps)",
                   stop.status, trial, $time);
        end
      end
    end
  end

  // Splits at the first edge after the fall
  // Each handshake flop of a pair takes either its reset value or the value
  // it would have taken without the reset, which the free pair holds.
  int link_splits = 0;
  int stop_splits = 0;

  task automatic split_link();
    logic meta, sync, send, req;
    meta = $urandom_range(1) ? free_link.u_status_ack_sync.meta : link.u_status_ack_sync.meta;
    sync = $urandom_range(1) ? free_link.u_status_ack_sync.q : link.u_status_ack_sync.q;
    send = $urandom_range(1) ? free_link.status_send : link.status_send;
    req  = $urandom_range(1) ? free_link.status_req : link.status_req;
    if ({meta, sync, send, req} != {link.u_status_ack_sync.meta, link.u_status_ack_sync.q,
                                    link.status_send, link.status_req}) begin
      link_splits++;
    end
    force link.u_status_ack_sync.meta = meta;
    force link.u_status_ack_sync.q = sync;
    force link.status_send = send;
    force link.status_req = req;
    @(negedge clk);
    release link.u_status_ack_sync.meta;
    release link.u_status_ack_sync.q;
    release link.status_send;
    release link.status_req;
  endtask

  task automatic split_stop();
    logic meta, sync, ack, take;
    meta = $urandom_range(1) ? free_stop.u_status_req_sync.meta : stop.u_status_req_sync.meta;
    sync = $urandom_range(1) ? free_stop.u_status_req_sync.q : stop.u_status_req_sync.q;
    ack  = $urandom_range(1) ? free_stop.status_ack : stop.status_ack;
`ifdef NO_STATUS_TAKE
    take = 1'b0;
`else
    take = $urandom_range(1) ? free_stop.status_take : stop.status_take;
`endif
    if ({meta, sync, ack} != {stop.u_status_req_sync.meta, stop.u_status_req_sync.q, stop.status_ack}) begin
      stop_splits++;
    end
    force stop.u_status_req_sync.meta = meta;
    force stop.u_status_req_sync.q = sync;
    force stop.status_ack = ack;
`ifndef NO_STATUS_TAKE
    if (take != stop.status_take) begin
      stop_splits++;
    end
    force stop.status_take = take;
`endif
    @(negedge ring_clk);
    release stop.u_status_req_sync.meta;
    release stop.u_status_req_sync.q;
    release stop.status_ack;
`ifndef NO_STATUS_TAKE
    release stop.status_take;
`endif
  endtask

  // One core reset
  // Half the trials fall just before the edge at which the core decides to
  // send, the case in which the core changes status_data during the reset.
  task automatic core_reset();
    int hold;
    if ($urandom_range(1)) begin
      int waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 1000) begin
          $display("FAIL status_split: the status handshake stopped (trial %0d)", trial);
          $fatal(1);
        end
      end while (!(status_req == link.status_ack_sync && !link.status_send));
      #($urandom_range(CORE_PERIOD / 2 - 2, 1));
    end else begin
      #($urandom_range(RING_PERIOD * 5, 1));
    end
    link_rst_n = 1'b0;
    stop_core_rst_n = 1'b0;
    tear_mask = $urandom_range(1) ? 32'hFFFF_FFFF : $urandom;
    tear = 1'b1;
    fork
      begin
        @(posedge clk);
        #1;
        tear = 1'b0;
        free_link_rst_n = 1'b0;
        split_link();
      end
      begin
        @(posedge ring_clk);
        #1;
        free_stop_core_rst_n = 1'b0;
        split_stop();
      end
    join
    hold = $urandom_range(12, 3);
    repeat (hold) @(posedge ring_clk);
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
    repeat ($urandom_range(12, 8)) @(posedge ring_clk);
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    link_rst_n <= 1'b1;
    free_link_rst_n <= 1'b1;
    @(posedge ring_clk);
    stop_core_rst_n <= 1'b1;
    free_stop_core_rst_n <= 1'b1;
    repeat (20) @(posedge ring_clk);
    for (trial = 0; trial < TRIALS; trial++) begin
      core_reset();
    end
    $display("status_split: %0d trials, %0d STATUS loads, %0d link splits, %0d stop splits, %0d words sent",
             TRIALS, loads, link_splits, stop_splits, sent.num());
    if (loads < TRIALS) begin
      $display("FAIL status_split: %0d STATUS loads in %0d trials, too few to judge", loads, TRIALS);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL status_split: STATUS took %0d words that the core did not send", errors);
      $fatal(1);
    end
    $display("PASS status_split");
    $finish;
  end

endmodule
