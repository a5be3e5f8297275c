// Local-history store of eight banks, slot s of a request using bank (s + r) mod 8.
// Stage 1 searches every bank queue and reads the SRAM on a miss. Stage 2 takes
// the word from the queue, the same-cycle insert or the SRAM, and then shifts in
// the base directions of the live requests in stages 3 to 7 that hit the same row.
// The words stay in bank order down to stage 7, where each request inserts its
// predicted directions into the queues, and s3_local is put in slot order after
// the stage-3 flops.

module sc_local_hist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s1_valid,
  input  logic [7:0]   s1_slot_valid,
  input  logic [7:0]   s1_lrow,
  input  logic [2:0]   s1_rotation,

  input  logic [7:3]   stage_live,
  input  logic [7:0]   s3_base_taken,
  output logic [255:0] s3_local,

  input  logic         insert_valid,
  input  logic [7:0]   insert_taken,

  input  logic         clear_valid,
  input  logic [7:0]   clear_row,

  output logic [15:0]  drop_count
);

  function automatic logic [7:0] rotl8(input logic [7:0] value, input logic [2:0] amount);
    logic [7:0] result;
    logic [2:0] source;
    for (int b = 0; b < 8; b++) begin
      source = 3'(b) - amount;
      result[b] = value[source];
    end
    return result;
  endfunction

  // Slots up to and including the first taken one
  function automatic logic [7:0] through_first(input logic [7:0] valid, input logic [7:0] taken);
    logic [7:0] result;
    logic       seen;
    seen = 1'b0;
    for (int s = 0; s < 8; s++) begin
      result[s] = valid[s] && !seen;
      seen = seen || (valid[s] && taken[s]);
    end
    return result;
  endfunction

  // Stage control pipeline
  logic [6:2] stage_valid;
  logic [7:0] slot_valid [2:7];
  logic [7:0] lrow [2:7];
  logic [2:0] rotation [2:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:2], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_valid[2] <= s1_slot_valid;
    lrow[2] <= s1_lrow;
    rotation[2] <= s1_rotation;
    for (int k = 3; k <= 7; k++) begin
      slot_valid[k] <= slot_valid[k-1];
      lrow[k] <= lrow[k-1];
      rotation[k] <= rotation[k-1];
    end
  end

  // Chain terms of stages 3 to 7, in bank order
  // For each bank, the valid slot that uses it and the valid slots ahead of
  // that one are registered a stage early, so the stage-3 terms are a single
  // AND-OR over s3_base_taken rather than a rotation of it.
  logic [7:0] bank_slot [8];
  logic [7:0] earlier_slots [8];
  logic [7:0] s3_chain_enable;
  logic [7:0] s3_chain_bit;
  logic [7:0] chain_enable [4:6];
  logic [7:0] chain_bit [4:7];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] slot;
      logic [7:0] slot_bit;
      slot = 3'(b) - rotation[2];
      slot_bit = 8'b1 << slot;
      bank_slot[b] <= {8{slot_valid[2][slot]}} & slot_bit;
      earlier_slots[b] <= slot_valid[2] & (slot_bit - 8'd1);
    end
  end

  // The stage-3 terms are kept out of the registered arrays. A variable that
  // an always_comb writes may have no other writer (IEEE 1800-2017, 9.2.2.2),
  // and some tools take a whole array as that variable.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      s3_chain_enable[b] = |bank_slot[b] && !(|(earlier_slots[b] & s3_base_taken));
      s3_chain_bit[b] = |(bank_slot[b] & s3_base_taken);
    end
  end

  always_ff @(posedge clk) begin
    chain_enable[4] <= s3_chain_enable;
    chain_bit[4] <= s3_chain_bit;
    for (int k = 5; k <= 6; k++) begin
      chain_enable[k] <= chain_enable[k-1];
    end
    for (int k = 5; k <= 7; k++) begin
      chain_bit[k] <= chain_bit[k-1];
    end
  end

  // Stage-7 insert terms
  logic [255:0] s3_word;
  logic [255:0] s4_word;
  logic [255:0] s5_word;
  logic [255:0] s6_word;
  logic [255:0] s7_word;
  logic [7:0]  insert_slots;
  logic [7:0]  bank_insert;
  logic [7:0]  bank_insert_taken;
  logic [31:0] bank_insert_word [8];

  assign insert_slots = through_first(slot_valid[7], insert_taken);
  assign bank_insert = {8{insert_valid}} & rotl8(insert_slots, rotation[7]);
  assign bank_insert_taken = rotl8(insert_taken, rotation[7]);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_insert_word[b] = {s7_word[32*b +: 31], bank_insert_taken[b]};
    end
  end

  // Stage-2 merge terms
  // Every select of the merge comes from flops: the row compares and the chain
  // terms of stages 4 to 7 are taken one cycle ahead, and only the stage-3 term
  // waits for s3_base_taken. Stages are applied oldest first, so the stage-7
  // direction ends up in the highest new bit.
  logic        row_match;
  logic [7:0]  chain_candidate [4:7];
  logic [7:0]  bank_used;
  logic [7:0]  chain_match [4:7];
  logic [4:0]  shift_select [8];
  logic [3:0]  shift_bits [8];
  logic [7:0]  stage3_shift;

  always_ff @(posedge clk) begin
    row_match <= lrow[2] == s1_lrow;
    chain_candidate[4] <= {8{lrow[3] == s1_lrow}} & s3_chain_enable;
    for (int k = 5; k <= 7; k++) begin
      chain_candidate[k] <= {8{lrow[k-1] == s1_lrow}} & chain_enable[k-1];
    end
    bank_used <= rotl8(s1_slot_valid, s1_rotation);
  end

  for (genvar k = 4; k <= 7; k++) begin : g_match
    assign chain_match[k] = {8{stage_live[k]}} & chain_candidate[k];
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [4:0] count;
      logic [3:0] bits;
      count = 5'b1;
      bits = '0;
      for (int k = 7; k >= 4; k--) begin
        if (chain_match[k][b]) begin
          count = {count[3:0], 1'b0};
          bits = {bits[2:0], chain_bit[k][b]};
        end
      end
      shift_select[b] = {5{bank_used[b]}} & count;
      shift_bits[b] = {4{bank_used[b]}} & bits;
    end
  end

  // The stage-3 term is the latest, and it comes last in the chain, so it is
  // applied by a 2:1 mux after the rest.
  assign stage3_shift = {8{stage_live[3] && row_match}} & bank_used & s3_chain_enable;

  // Banks
  logic [7:0]  bank_search;
  logic [7:0]  bank_drop;
  logic [255:0] merged_word;

  assign bank_search = {8{s1_valid}} & rotl8(s1_slot_valid, s1_rotation);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sc_local_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .search_valid (bank_search[b]),
      .search_row   (s1_lrow),
      .shift_select (shift_select[b]),
      .shift_bits   (shift_bits[b]),
      .stage3_shift (stage3_shift[b]),
      .stage3_bit   (s3_chain_bit[b]),
      .merged_word  (merged_word[32*b +: 32]),
      .insert_valid (bank_insert[b]),
      .insert_row   (lrow[7]),
      .insert_word  (bank_insert_word[b]),
      .clear_valid  (clear_valid),
      .clear_row    (clear_row),
      .drop         (bank_drop[b])
    );
  end

  // Local words of stages 3 to 7, in bank order
  logic [7:3] stage_clk;
  logic [2:0] s3_rotation;

  for (genvar k = 3; k <= 7; k++) begin : g_stage_gate
    sc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_word <= merged_word;
    s3_rotation <= rotation[2];
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_word <= s3_word;
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_word <= s4_word;
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_word <= s5_word;
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_word <= s6_word;
  end

  // Slot order for the clusters and the metadata
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [2:0] bank;
      bank = 3'(s) + s3_rotation;
      s3_local[32*s +: 32] = s3_word[32*bank +: 32];
    end
  end

  // Drop counter
  logic [3:0]  drops;
  logic [16:0] drop_sum;

  always_comb begin
    drops = '0;
    for (int b = 0; b < 8; b++) begin
      drops = drops + {3'b0, bank_drop[b]};
    end
    drop_sum = {1'b0, drop_count} + {13'b0, drops};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hffff;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

endmodule
