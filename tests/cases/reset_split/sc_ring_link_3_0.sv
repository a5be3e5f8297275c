// Core-clock end of the ring crossings. An image from the ring stop is taken
// into the enable and seed flops when its synchronized toggle changes, and
// image_load marks the cycle in which the new values first stand. The status
// counters are sampled whenever the previous sample has been acknowledged.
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
  logic image_arrive;

  sc_sync #(.WIDTH(1)) u_image_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (image_req),
    .q     (image_req_sync)
  );

  assign image_arrive = handshake_rst_n & (image_req_sync ^ image_ack);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      image_ack  <= 1'b0;
      image_load <= 1'b0;
    end else begin
      image_ack  <= image_req_sync;
      image_load <= image_arrive;
    end
  end

  // image_data is held by the ring stop until image_ack follows, so it is
  // sampled here without a synchronizer.
  always_ff @(posedge clk) begin
    if (image_arrive) begin
      enable <= image_data[15:0];
      seed   <= image_data[55:16];
    end
  end

  // Status send
  logic status_ack_sync;
  logic status_idle;

  sc_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_idle = handshake_rst_n & (status_req == status_ack_sync);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      status_req <= 1'b0;
    end else if (status_idle) begin
      status_req <= !status_req;
    end
  end

  always_ff @(posedge clk) begin
    if (status_idle) begin
      status_data <= {updates, drops};
    end
  end

endmodule
