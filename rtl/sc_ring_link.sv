// Core-clock end of the ring crossings. An image from the ring stop is taken
// into the enable and seed flops one cycle after its synchronized toggle
// changes, and image_load marks the cycle in which the new values first
// stand. The status counters are sampled whenever the previous sample has
// been acknowledged.
//
// Both resets are asserted between clock edges, and a ring reset alone leaves
// the core predicting with its enables and thresholds. Each transfer is
// therefore decided in one flop, image_take or status_send, reset by either
// reset, and every register of the transfer follows that flop: at the edge
// where a reset falls the transfer happens whole or not at all, and a split
// of the toggle flops at that edge reaches no register but the decision flop,
// which the next edge clears.
module sc_ring_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        image_req,
  input  logic [55:0] image_data,
  output logic        image_ack,
  output logic        status_req,
  output logic [31:0] status_data,
  input  logic        status_ack,

  output logic [15:0] enable,
  output logic [39:0] seed,
  output logic        image_load,
  input  logic [15:0] drops,
  input  logic [15:0] updates
);

  // Handshake ends clear on either reset
  logic handshake_rst_n;

  assign handshake_rst_n = rst_n & ring_rst_n;

  // Image receive
  logic image_req_sync;
  logic image_take;

  sc_sync #(.WIDTH(1)) u_image_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (image_req),
    .q     (image_req_sync)
  );

  // image_take is high for one cycle per toggle, in the cycle after the
  // synchronized toggle differs from image_ack; image_ack follows it.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      image_take <= 1'b0;
      image_ack  <= 1'b0;
    end else begin
      image_take <= (image_req_sync ^ image_ack) & !image_take;
      if (image_take) begin
        image_ack <= !image_ack;
      end
    end
  end

  // image_data is held by the ring stop until image_ack follows, so it is
  // sampled here without a synchronizer.
  always_ff @(posedge clk) begin
    if (image_take) begin
      enable <= image_data[15:0];
      seed   <= image_data[55:16];
    end
  end

  // The thresholds load from the seeds in the cycle after the enables and
  // seeds, so image_load takes the core reset alone: a ring reset never
  // parts it from them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_load <= 1'b0;
    end else begin
      image_load <= image_take;
    end
  end

  // Status send
  logic status_ack_sync;
  logic status_send;

  sc_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // status_send is high for one cycle once the last sample is acknowledged;
  // the sample and the toggle follow it, and neither changes while a reset
  // holds the handshake.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      status_send <= 1'b0;
      status_req  <= 1'b0;
    end else begin
      status_send <= (status_req == status_ack_sync) & !status_send;
      if (status_send) begin
        status_req <= !status_req;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_data <= {updates, drops};
    end
  end

endmodule
