// Local-history store of eight banks, slot s of a request using bank (s + r) mod 8.
// Stage 1 searches every bank queue and reads the SRAM on a miss. Stage 2 takes
// the word from the queue, the same-cycle insert or the SRAM, and then shifts in
// the base directions of the live requests in stages 3 to 7 that hit the same row.
// Each request carries its row and words down to stage 7, where it inserts its
// predicted directions into the queues.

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
  logic [7:0] chain_enable [3:7];
  logic [7:0] chain_bit [3:7];

  assign chain_enable[3] = rotl8(through_first(slot_valid[3], s3_base_taken), rotation[3]);
  assign chain_bit[3] = rotl8(s3_base_taken, rotation[3]);

  for (genvar k = 4; k <= 7; k++) begin : g_chain
    always_ff @(posedge clk) begin
      chain_enable[k] <= chain_enable[k-1];
      chain_bit[k] <= chain_bit[k-1];
    end
  end

  // Stage-7 insert terms
  logic [255:0] s4_local;
  logic [255:0] s5_local;
  logic [255:0] s6_local;
  logic [255:0] s7_local;
  logic [7:0]  insert_slots;
  logic [7:0]  bank_insert;
  logic [31:0] bank_insert_word [8];

  assign insert_slots = through_first(slot_valid[7], insert_taken);
  assign bank_insert = {8{insert_valid}} & rotl8(insert_slots, rotation[7]);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] slot;
      slot = 3'(b) - rotation[7];
      bank_insert_word[b] = {s7_local[32*slot +: 31], insert_taken[slot]};
    end
  end

  // Banks
  logic [7:0]  bank_search;
  logic [31:0] bank_word [8];
  logic [7:0]  bank_drop;

  assign bank_search = {8{s1_valid}} & rotl8(s1_slot_valid, s1_rotation);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sc_local_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .search_valid (bank_search[b]),
      .search_row   (s1_lrow),
      .read_word    (bank_word[b]),
      .insert_valid (bank_insert[b]),
      .insert_row   (lrow[7]),
      .insert_word  (bank_insert_word[b]),
      .clear_valid  (clear_valid),
      .clear_row    (clear_row),
      .drop         (bank_drop[b])
    );
  end

  // Stage-2 chain
  // Requests in flight are applied oldest first, so the stage-7 request's
  // direction ends up in the highest new bit.
  logic [31:0]  merged_word [8];
  logic [255:0] local_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged_word[b] = bank_word[b];
      for (int k = 7; k >= 3; k--) begin
        if (stage_live[k] && lrow[k] == lrow[2] && chain_enable[k][b]) begin
          merged_word[b] = {merged_word[b][30:0], chain_bit[k][b]};
        end
      end
    end

    for (int s = 0; s < 8; s++) begin
      logic [2:0] bank;
      bank = 3'(s) + rotation[2];
      local_next[32*s +: 32] = {32{slot_valid[2][s]}} & merged_word[bank];
    end
  end

  // Local words of stages 3 to 7
  logic [7:3] stage_clk;

  for (genvar k = 3; k <= 7; k++) begin : g_stage_gate
    sc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_local <= local_next;
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_local <= s3_local;
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_local <= s4_local;
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_local <= s5_local;
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_local <= s6_local;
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
