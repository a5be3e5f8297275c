// Table cluster: three counter tables and the weights of one quarter of the
// perceptron inputs, giving a 13-bit partial sum for each of the eight slots.
// An op enters at the group A pins, reads its SRAMs at the end of stage 2 and
// sums in stages 3 and 4, with the local inputs of a prediction arriving at
// the group L pins in stage 3. Updates write back in stage 3 and clears write
// zeros in stage 2.
module sc_cluster #(
  parameter int PERC_INPUTS = 80,
  localparam int NL = (PERC_INPUTS / 8 < 8) ? PERC_INPUTS / 8 : 8,
  localparam int NG = PERC_INPUTS / 4 - NL,
  localparam int NW = PERC_INPUTS / 16
) (
  input  logic           clk,
  input  logic           rst_n,

  // group A
  input  logic [1:0]     a_op,
  input  logic [23:0]    a_row,
  input  logic [23:0]    a_sel,
  input  logic [5:0]     a_widx,
  input  logic [NG-1:0]  a_ghist,
  input  logic [3:0]     a_enable,
  input  logic [7:0]     a_taken,
  input  logic [7:0]     a_train,
  input  logic [8*NL-1:0] a_local,

  // group L
  input  logic [8*NL-1:0] l_local,

  output logic [103:0]   partial,

  // Scan chains are stitched in layout, and resets come from the top, so
  // test_mode and scan_in have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           test_mode,
  input  logic [3:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           scan_en,
  output logic [3:0]     scan_out
);

  localparam logic [1:0] OP_PREDICT = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // Supported sizes
  if (PERC_INPUTS < 16 || PERC_INPUTS > 80 || PERC_INPUTS % 16 != 0) begin : g_size_check
    $error("PERC_INPUTS must be 16 to 80 in steps of 16");
  end

  logic [1:0]      s2_op;
  logic [23:0]     s2_row;
  logic [23:0]     s2_sel;
  logic [5:0]      s2_widx;
  logic [NG-1:0]   s2_ghist;
  logic [3:0]      s2_enable;
  logic [7:0]      s2_taken;
  logic [7:0]      s2_train;
  logic [8*NL-1:0] s2_local;
  logic            s2_predict;
  // The latch of the clock-gate cell model reads these enables, so lint
  // takes them for asynchronous signals as well.
  /* verilator lint_off SYNCASYNCNET */
  logic            s2_update;
  logic            s2_clear;

  logic            s3_predict;
  /* verilator lint_on SYNCASYNCNET */
  logic            s3_update;
  logic [23:0]     s3_row;
  logic [23:0]     s3_sel;
  logic [5:0]      s3_widx;
  logic [NG-1:0]   s3_ghist;
  logic [3:0]      s3_enable;
  logic [7:0]      s3_taken;
  logic [7:0]      s3_train;
  logic [8*NL-1:0] s3_local;

  logic            s4_predict;
  logic            s4_weight_enable;
  logic [8*NL-1:0] s4_local;

  logic            clk_stage3;
  logic            clk_stage3_update;
  logic            clk_local;
  logic            clk_sum;
  logic            clk_partial;

  logic [63:0]       counter [3];
  logic [256*NW-1:0] weight;

  assign scan_out = '0;

  // group A pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_op <= '0;
    end else begin
      s2_op <= a_op;
    end
  end

  always_ff @(posedge clk) begin
    s2_row <= a_row;
    s2_sel <= a_sel;
    s2_widx <= a_widx;
    s2_ghist <= a_ghist;
    s2_enable <= a_enable;
    s2_taken <= a_taken;
    s2_train <= a_train;
    s2_local <= a_local;
  end

  assign s2_predict = s2_op == OP_PREDICT;
  assign s2_update = s2_op == OP_UPDATE;
  assign s2_clear = s2_op == OP_CLEAR;

  // op valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_predict <= 1'b0;
      s3_update <= 1'b0;
      s4_predict <= 1'b0;
    end else begin
      s3_predict <= s2_predict;
      s3_update <= s2_update;
      s4_predict <= s3_predict;
    end
  end

  // stage-3 copies
  sc_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (s2_predict | s2_update),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    s3_sel <= s2_sel;
    s3_ghist <= s2_ghist;
    s3_enable <= s2_enable;
  end

  sc_clock_gate u_gate_stage3_update (
    .clk         (clk),
    .enable      (s2_update),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3_update)
  );

  always_ff @(posedge clk_stage3_update) begin
    s3_row <= s2_row;
    s3_widx <= s2_widx;
    s3_taken <= s2_taken;
    s3_train <= s2_train;
    s3_local <= s2_local;
  end

  // group L pin register, weight enable for stage 4
  sc_clock_gate u_gate_local (
    .clk         (clk),
    .enable      (s3_predict),
    .test_enable (scan_en),
    .gated_clk   (clk_local)
  );

  always_ff @(posedge clk_local) begin
    s4_local <= l_local;
    s4_weight_enable <= s3_enable[3];
  end

  // counter tables
  for (genvar t = 0; t < 3; t++) begin : g_table
    logic [7:0] s2_table_row;

    // a clear gives the row of all tables in a_row[7:0]
    assign s2_table_row = s2_clear ? s2_row[7:0] : s2_row[8*t +: 8];

    sc_cluster_counters u_counters (
      .clk        (clk),
      .s2_predict (s2_predict),
      .s2_enable  (s2_enable[t]),
      .s2_update  (s2_update),
      .s2_clear   (s2_clear),
      .s2_row     (s2_table_row),
      .s2_sel     (s2_sel[8*t +: 8]),
      .s2_train   (s2_train),
      .s3_update  (s3_update),
      .s3_enable  (s3_enable[t]),
      .s3_row     (s3_row[8*t +: 8]),
      .s3_sel     (s3_sel[8*t +: 8]),
      .s3_train   (s3_train),
      .s3_taken   (s3_taken),
      .counter    (counter[t])
    );
  end

  // weights
  sc_cluster_weights #(
    .NG (NG),
    .NL (NL),
    .NW (NW)
  ) u_weights (
    .clk        (clk),
    .s2_predict (s2_predict),
    .s2_enable  (s2_enable[3]),
    .s2_update  (s2_update),
    .s2_clear   (s2_clear),
    .s2_widx    (s2_widx),
    .s2_train   (s2_train),
    .s3_update  (s3_update),
    .s3_widx    (s3_widx),
    .s3_train   (s3_train),
    .s3_taken   (s3_taken),
    .s3_ghist   (s3_ghist),
    .s3_local   (s3_local),
    .weight     (weight)
  );

  // per-slot sums
  sc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (s3_predict),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  sc_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (s4_predict),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [8*(NG+NL)-1:0] slot_weight;

    for (genvar n = 0; n < NG + NL; n++) begin : g_input
      assign slot_weight[8*n +: 8] = weight[256*(n/4) + 8*(4*s + n%4) +: 8];
    end

    sc_cluster_adder #(
      .NG (NG),
      .NL (NL)
    ) u_adder (
      .clk_sum       (clk_sum),
      .clk_partial   (clk_partial),
      .counter       ({counter[2][8*s +: 8], counter[1][8*s +: 8], counter[0][8*s +: 8]}),
      .weight        (slot_weight),
      .ghist         (s3_ghist),
      .weight_enable (s4_weight_enable),
      .local_bits    (s4_local[NL*s +: NL]),
      .partial       (partial[13*s +: 13])
    );
  end

endmodule
