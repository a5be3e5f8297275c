// Register ring stop in the ring clock domain. Every packet passes through an
// input and an output flop stage, and the stop serves the ones addressed to
// 0x40..0x43 while its own reset is released. Each change of the writable
// registers, and the end of either reset, sends the whole image to the core
// over a toggle handshake, and the core's status counters come back over a
// second one.
module sc_ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        image_req,
  output logic [55:0] image_data,
  input  logic        image_ack,
  input  logic        status_req,
  input  logic [31:0] status_data,
  output logic        status_ack
);

  localparam logic [5:0] STOP_BASE = 6'h10;

  localparam logic [1:0] REG_ENABLE = 2'd0;
  localparam logic [1:0] REG_SEED01 = 2'd1;
  localparam logic [1:0] REG_SEED23 = 2'd2;
  localparam logic [1:0] REG_STATUS = 2'd3;

  // Handshake ends clear on either reset, the registers only on the ring reset.
  logic handshake_rst_n;

  assign handshake_rst_n = ring_rst_n & core_rst_n;

  // Input pin flops
  logic        in_valid;
  logic        in_write;
  logic        in_ack;
  logic [7:0]  in_addr;
  logic [31:0] in_data;

  // Forwarding runs through reset, so none of these flops are reset.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_write <= ring_in_write;
    in_ack   <= ring_in_ack;
    in_addr  <= ring_in_addr;
    in_data  <= ring_in_data;
  end

  // Decode
  logic serve;
  logic serve_write;
  logic image_write;

  assign serve       = in_valid & (in_addr[7:2] == STOP_BASE) & ring_rst_n;
  assign serve_write = serve & in_write;
  assign image_write = serve_write & (in_addr[1:0] != REG_STATUS);

  // Registers
  logic [15:0] enable;
  logic [3:0][9:0] seed;
  logic [31:0] status;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 16'hFFFF;
      seed   <= {4{10'h040}};
    end else if (serve_write) begin
      case (in_addr[1:0])
        REG_ENABLE: enable <= in_data[15:0];
        REG_SEED01: begin
          seed[0] <= in_data[9:0];
          seed[1] <= in_data[25:16];
        end
        REG_SEED23: begin
          seed[2] <= in_data[9:0];
          seed[3] <= in_data[25:16];
        end
        default: ;
      endcase
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (in_addr[1:0])
      REG_ENABLE: read_data = {16'h0, enable};
      REG_SEED01: read_data = {6'h0, seed[1], 6'h0, seed[0]};
      REG_SEED23: read_data = {6'h0, seed[3], 6'h0, seed[2]};
      default:    read_data = status;
    endcase
  end

  // Output pin flops
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= in_valid;
    ring_out_write <= in_write;
    ring_out_ack   <= in_ack | serve;
    ring_out_addr  <= in_addr;
    ring_out_data  <= (serve & !in_write) ? read_data : in_data;
  end

  // Image send
  logic image_ack_sync;
  logic image_pending;
  logic image_busy;

  sc_sync #(.WIDTH(1)) u_image_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (image_ack),
    .q     (image_ack_sync)
  );

  assign image_busy = image_req ^ image_ack_sync;

  // The pending flag resets to one, so the image goes out after either reset.
  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      image_req     <= 1'b0;
      image_pending <= 1'b1;
    end else if (image_pending && !image_busy) begin
      image_req     <= !image_req;
      image_pending <= image_write;
    end else if (image_write) begin
      image_pending <= 1'b1;
    end
  end

  // image_data stays stable until the core acknowledges it
  always_ff @(posedge ring_clk) begin
    if (handshake_rst_n && image_pending && !image_busy) begin
      image_data <= {seed, enable};
    end
  end

  // Status receive
  logic status_req_sync;
  logic status_arrive;

  sc_sync #(.WIDTH(1)) u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  assign status_arrive = handshake_rst_n & (status_req_sync ^ status_ack);

  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status <= '0;
    end else if (status_arrive) begin
      status <= status_data;
    end
  end

endmodule
