// Partial sum of one slot over two stages. Stage 3 adds the three counters,
// and in a carry-save tree the signed global terms and minus the plain sum of
// the local weights. Stage 4 turns the local weights into signed terms once
// the local inputs are in, as 2*sum(x*w) - sum(w), applies the weight enable
// and makes the final add into the output register.
module sc_cluster_adder #(
  parameter int NG = 8,
  parameter int NL = 8
) (
  input  logic                 clk_sum,
  input  logic                 clk_partial,

  // stage 3
  input  logic [23:0]          counter,
  input  logic [8*(NG+NL)-1:0] weight,
  input  logic [NG-1:0]        ghist,

  // stage 4
  input  logic                 weight_enable,
  input  logic [NL-1:0]        local_bits,
  output logic [12:0]          partial
);

  localparam int TERMS = NG + NL;

  logic [8*TERMS-1:0]  term;
  logic [4:0]          correction;
  logic signed [9:0]   counter_sum;
  logic signed [9:0]   s4_counter_sum;
  logic [11:0]         s4_weight_sum;
  logic [11:0]         s4_weight_carry;
  logic [7:0]          s4_weight [NL];
  logic signed [12:0]  local_sum;
  logic [12:0]         weight_total;

  // counters
  always_comb begin
    counter_sum = 10'(signed'(counter[7:0])) + 10'(signed'(counter[15:8])) + 10'(signed'(counter[23:16]));
  end

  // weight terms
  // A term -w enters as ~w with a carry of one, and the carries are counted
  // into one operand. Every signed term enters the tree as an unsigned byte
  // with its sign bit inverted, which adds 128 that stage 4 takes back. The
  // weight enable waits for stage 4 because its fan-out would be late here.
  for (genvar n = 0; n < NG; n++) begin : g_global
    logic [7:0] signed_term;

    assign signed_term = ghist[n] ? weight[8*n +: 8] : ~weight[8*n +: 8];
    assign term[8*n +: 8] = {~signed_term[7], signed_term[6:0]};
  end

  for (genvar i = 0; i < NL; i++) begin : g_local
    assign term[8*(NG+i) +: 8] = {weight[8*(NG+i)+7], ~weight[8*(NG+i) +: 7]};
  end

  always_comb begin
    correction = 5'(NL);
    for (int n = 0; n < NG; n++) begin
      correction = correction + 5'(!ghist[n]);
    end
  end

  sc_cluster_csa #(
    .BYTES      (TERMS),
    .COUNT_BITS (5),
    .W          (12)
  ) u_csa (
    .clk   (clk_sum),
    .bytes (term),
    .count (correction),
    .sum   (s4_weight_sum),
    .carry (s4_weight_carry)
  );

  always_ff @(posedge clk_sum) begin
    s4_counter_sum <= counter_sum;
    for (int i = 0; i < NL; i++) begin
      s4_weight[i] <= weight[8*(NG+i) +: 8];
    end
  end

  // stage 4 local terms and final add
  always_comb begin
    local_sum = '0;
    for (int i = 0; i < NL; i++) begin
      if (local_bits[i]) begin
        local_sum = local_sum + 13'(signed'(s4_weight[i]));
      end
    end
    weight_total = 13'(s4_weight_sum) + 13'(s4_weight_carry) + (local_sum <<< 1) + 13'(-128 * TERMS);
  end

  always_ff @(posedge clk_partial) begin
    partial <= 13'(s4_counter_sum) + (weight_total & {13{weight_enable}});
  end

endmodule
