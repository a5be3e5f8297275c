// Carry-save tree of 3:2 compressors over BYTES unsigned bytes and one
// operand of COUNT_BITS, with its sum and carry words registered. The bits of
// each word that no input can reach are worked out at elaboration and get no
// flip-flop, so the words need no more than W bits.
module sc_cluster_csa #(
  parameter int BYTES = 16,
  parameter int COUNT_BITS = 5,
  parameter int W = 12
) (
  input  logic               clk,
  input  logic [8*BYTES-1:0] bytes,
  input  logic [COUNT_BITS-1:0] count,
  output logic [W-1:0]       sum,
  output logic [W-1:0]       carry
);

  localparam int N = BYTES + 1;

  function automatic int count_at(int level);
    int rows;

    rows = N;
    for (int k = 0; k < level; k++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;

    rows = N;
    levels = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  // bits that can be set in the last two rows
  function automatic logic [W-1:0] reach(bit carry_word);
    logic [W-1:0] mask [N];
    logic [W-1:0] next [N];
    int rows;
    int groups;

    for (int m = 0; m < N; m++) begin
      mask[m] = (m < BYTES) ? W'(8'hff) : W'((1 << COUNT_BITS) - 1);
    end
    rows = N;
    while (rows > 2) begin
      groups = rows / 3;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = mask[3*g] | mask[3*g+1] | mask[3*g+2];
        next[2*g+1] = ((mask[3*g] & mask[3*g+1]) | (mask[3*g] & mask[3*g+2]) | (mask[3*g+1] & mask[3*g+2])) << 1;
      end
      for (int r = 0; r < rows % 3; r++) begin
        next[2*groups+r] = mask[3*groups+r];
      end
      rows = 2 * groups + rows % 3;
      for (int m = 0; m < rows; m++) begin
        mask[m] = next[m];
      end
    end
    return carry_word ? mask[1] : mask[0];
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [W-1:0] SUM_REACH = reach(1'b0);
  localparam logic [W-1:0] CARRY_REACH = reach(1'b1);

  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int ROWS = count_at(k);
    logic [W-1:0] row [ROWS];

    if (k == 0) begin : g_input
      for (genvar i = 0; i < BYTES; i++) begin : g_byte
        assign row[i] = W'(bytes[8*i +: 8]);
      end
      assign row[BYTES] = W'(count);
    end else begin : g_compress
      localparam int PREVIOUS = count_at(k - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [W-1:0] a;
        logic [W-1:0] b;
        logic [W-1:0] c;

        assign a = g_level[k-1].row[3*g];
        assign b = g_level[k-1].row[3*g+1];
        assign c = g_level[k-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {((a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0])), 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*GROUPS + r] = g_level[k-1].row[3*GROUPS + r];
      end
    end
  end

  // output registers
  for (genvar i = 0; i < W; i++) begin : g_bit
    if (SUM_REACH[i]) begin : g_sum
      always_ff @(posedge clk) begin
        sum[i] <= g_level[LEVELS].row[0][i];
      end
    end else begin : g_sum_zero
      assign sum[i] = 1'b0;
    end

    if (CARRY_REACH[i]) begin : g_carry
      always_ff @(posedge clk) begin
        carry[i] <= g_level[LEVELS].row[1][i];
      end
    end else begin : g_carry_zero
      assign carry[i] = 1'b0;
    end
  end

endmodule
