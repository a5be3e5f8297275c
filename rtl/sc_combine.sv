// Threshold table and final decision.
//
// We keep the sixteen thresholds here, adapt them from the resolve stage and
// reload them from the seeds on every register image. In stage 5 the four
// cluster partials are inverted when the base direction is not taken, the
// first three pass one carry-save level, and K + T and K - T are formed. Stage
// 6 then compresses what is left and resolves both signs in two carry chains
// side by side.
module sc_combine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         image_load,
  input  logic [39:0]  seed,

  input  logic [7:0]   adapt_valid,
  input  logic [7:0]   adapt_up,
  input  logic [3:0]   adapt_bucket_base,

  input  logic         s4_valid,
  input  logic [3:0]   s4_bucket_base,

  input  logic         s5_valid,
  input  logic [7:0]   s5_base_taken,
  input  logic [23:0]  s5_base_conf,
  input  logic [415:0] s5_partial,

  input  logic         s6_valid,
  input  logic [7:0]   s6_slot_valid,
  input  logic [7:0]   s6_base_taken,

  output logic [7:0]   pred_taken,
  output logic [7:0]   pred_invert,
  output logic [7:0]   pred_conf,
  output logic [7:0]   final_taken,
  output logic [7:0]   final_conf
);

  localparam int SUM_BITS = 16;

  // Thresholds
  logic [9:0] threshold [16];
  logic [9:0] threshold_next [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [2:0] slot;
      logic       hit;
      slot = 3'(b) ^ adapt_bucket_base[2:0];
      hit  = (b[3] == adapt_bucket_base[3]) && adapt_valid[slot];
      threshold_next[b] = threshold[b];
      if (image_load) begin
        threshold_next[b] = seed[10*(b/4) +: 10];
      end else if (hit && adapt_up[slot]) begin
        if (threshold[b] != 10'h3ff) begin
          threshold_next[b] = threshold[b] + 10'd1;
        end
      end else if (hit) begin
        if (threshold[b] != 10'h000) begin
          threshold_next[b] = threshold[b] - 10'd1;
        end
      end
    end
  end

  // Thresholds are loaded from the seeds before the first prediction, so they
  // need no reset.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      threshold[b] <= threshold_next[b];
    end
  end

  // Bucket of each slot, one stage early to keep the select off the sum path
  logic [3:0] bucket [8];

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      for (int s = 0; s < 8; s++) begin
        bucket[s] <= s4_bucket_base ^ 4'(s);
      end
    end
  end

  // Carry-save helpers
  function automatic logic [SUM_BITS-1:0] extend13(input logic [12:0] value);
    return {{(SUM_BITS-13){value[12]}}, value};
  endfunction

  function automatic logic [SUM_BITS-1:0] extend12(input logic [11:0] value);
    return {{(SUM_BITS-12){value[11]}}, value};
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_sum(input logic [SUM_BITS-1:0] a,
                                                  input logic [SUM_BITS-1:0] b,
                                                  input logic [SUM_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_carry(input logic [SUM_BITS-1:0] a,
                                                    input logic [SUM_BITS-1:0] b,
                                                    input logic [SUM_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Stage 5 operands
  logic [SUM_BITS-1:0] first_sum_d [8];
  logic [SUM_BITS-1:0] first_carry_d [8];
  logic [12:0]         last_partial_d [8];
  logic [11:0]         bias_plus_d [8];
  logic [11:0]         bias_minus_d [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [9:0]  t;
      logic [6:0]  k;
      logic [12:0] operand [4];
      t = threshold[bucket[s]];

      // -(P0 + P1 + P2 + P3) is the sum of the inverted partials plus 4, and
      // the 4 rides in bit 2 of K, which is always zero.
      k = {s5_base_conf[3*s +: 3], 1'b0, ~s5_base_taken[s], 2'b00};
      bias_plus_d[s]  = {5'b0, k} + {2'b0, t};
      bias_minus_d[s] = {5'b0, k} - {2'b0, t};

      for (int c = 0; c < 4; c++) begin
        operand[c] = s5_partial[104*c + 13*s +: 13] ^ {13{~s5_base_taken[s]}};
      end
      first_sum_d[s]    = csa_sum(extend13(operand[0]), extend13(operand[1]), extend13(operand[2]));
      first_carry_d[s]  = csa_carry(extend13(operand[0]), extend13(operand[1]), extend13(operand[2]));
      last_partial_d[s] = operand[3];
    end
  end

  logic [SUM_BITS-1:0] first_sum_q [8];
  logic [SUM_BITS-1:0] first_carry_q [8];
  logic [12:0]         last_partial_q [8];
  logic [11:0]         bias_plus_q [8];
  logic [11:0]         bias_minus_q [8];

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      first_sum_q    <= first_sum_d;
      first_carry_q  <= first_carry_d;
      last_partial_q <= last_partial_d;
      bias_plus_q    <= bias_plus_d;
      bias_minus_q   <= bias_minus_d;
    end
  end

  // Stage 6 sum and signs
  logic [7:0] invert_d;
  logic [7:0] confident_d;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [SUM_BITS-1:0] x3;
      logic [SUM_BITS-1:0] sum_b, carry_b;
      logic [SUM_BITS-1:0] sum_p, carry_p, sum_m, carry_m;
      logic [SUM_BITS-1:0] total_plus, total_minus;
      x3 = extend13(last_partial_q[s]);

      // shared compression of the partials
      sum_b   = csa_sum(first_sum_q[s], first_carry_q[s], x3);
      carry_b = csa_carry(first_sum_q[s], first_carry_q[s], x3);

      // M + T and M - T
      sum_p   = csa_sum(sum_b, carry_b, extend12(bias_plus_q[s]));
      carry_p = csa_carry(sum_b, carry_b, extend12(bias_plus_q[s]));
      sum_m   = csa_sum(sum_b, carry_b, extend12(bias_minus_q[s]));
      carry_m = csa_carry(sum_b, carry_b, extend12(bias_minus_q[s]));
      total_plus  = sum_p + carry_p;
      total_minus = sum_m + carry_m;

      invert_d[s]    = total_plus[SUM_BITS-1];
      confident_d[s] = total_plus[SUM_BITS-1] | ~total_minus[SUM_BITS-1];
    end
  end

  // Prediction flops
  logic [7:0] slot_mask;
  assign slot_mask = s6_valid ? s6_slot_valid : 8'h00;

  // The pins get flops of their own, and stage 7 inside the top reads a
  // second copy, so that the output flops drive nothing but the pins. Keep
  // both copies through synthesis.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_taken  <= '0;
      pred_invert <= '0;
      pred_conf   <= '0;
      final_taken <= '0;
      final_conf  <= '0;
    end else begin
      pred_taken  <= slot_mask & (s6_base_taken ^ invert_d);
      pred_invert <= slot_mask & invert_d;
      pred_conf   <= slot_mask & confident_d;
      final_taken <= slot_mask & (s6_base_taken ^ invert_d);
      final_conf  <= slot_mask & confident_d;
    end
  end

endmodule
