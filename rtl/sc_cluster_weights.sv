// Perceptron weights of the cluster in NW SRAMs of 64 rows. SRAM j holds the
// weights of inputs 4j to 4j+3 for all eight slots, inputs numbered globals
// first and then locals. An update steps every weight of a trained slot
// towards agreement of its input with the outcome and writes the row back in
// stage 3.
module sc_cluster_weights #(
  parameter int NG = 8,
  parameter int NL = 8,
  parameter int NW = 4
) (
  input  logic              clk,

  // stage 2
  input  logic              s2_predict,
  input  logic              s2_enable,
  input  logic              s2_update,
  input  logic              s2_clear,
  input  logic [5:0]        s2_widx,
  input  logic [7:0]        s2_train,

  // stage 3
  input  logic              s3_update,
  input  logic [5:0]        s3_widx,
  input  logic [7:0]        s3_train,
  input  logic [7:0]        s3_taken,
  input  logic [NG-1:0]     s3_ghist,
  input  logic [8*NL-1:0]   s3_local,
  output logic [256*NW-1:0] weight
);

  logic       sram_read;
  logic       sram_write;
  logic       sram_ce;
  logic       sram_we;
  logic [5:0] sram_addr;

  assign sram_read = (s2_predict & s2_enable) | (s2_update & |s2_train) | s2_clear;
  assign sram_write = s3_update & |s3_train;

  // stage-3 write of an update takes the port
  assign sram_addr = s3_update ? s3_widx : s2_widx;
  assign sram_ce = s3_update ? sram_write : sram_read;
  assign sram_we = s3_update ? sram_write : s2_clear;

  for (genvar j = 0; j < NW; j++) begin : g_sram
    logic [255:0] rdata;
    logic [255:0] wdata;

    for (genvar s = 0; s < 8; s++) begin : g_slot
      for (genvar q = 0; q < 4; q++) begin : g_input
        localparam int N = 4 * j + q;
        localparam int BIT = 8 * (4 * s + q);
        logic       input_bit;
        logic [7:0] stepped;

        if (N < NG) begin : g_global
          assign input_bit = s3_ghist[N];
        end else begin : g_local
          assign input_bit = s3_local[NL*s + N - NG];
        end

        sc_cluster_step u_step (
          .value  (rdata[BIT +: 8]),
          .up     (input_bit == s3_taken[s]),
          .enable (s3_train[s]),
          .result (stepped)
        );

        // write data, zero for a clear
        assign wdata[BIT +: 8] = stepped & {8{s3_update}};
      end
    end

    sc_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    assign weight[256*j +: 256] = rdata;
  end

endmodule
