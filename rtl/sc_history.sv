// Global, path and loop histories with the stage-0 hashes.
// We keep a speculative copy, advanced by every live request in stage 7, and a
// committed copy, advanced by every resolve in R1. A flush loads the speculative
// copy from the committed copy's new value. The hashes are plain XOR folds of the
// request address and the registered speculative histories.

module sc_history #(
  parameter int  PERC_INPUTS = 80,
  localparam int NL = (PERC_INPUTS / 8 < 8) ? PERC_INPUTS / 8 : 8,
  localparam int NG = PERC_INPUTS / 4 - NL
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [41:0]          req_block,
  input  logic [31:0]          req_slot_pos,
  output logic [95:0]          hash_row,
  output logic [95:0]          hash_sel,
  output logic [23:0]          hash_widx,
  output logic [7:0]           hash_lrow,
  output logic [2:0]           hash_rotation,
  output logic [4*NG-1:0]      hash_global,

  input  logic                 spec_valid,
  input  logic [40:0]          spec_block,
  input  logic [7:0]           spec_mask,
  input  logic [7:0]           spec_taken,

  input  logic                 commit_valid,
  input  logic                 commit_flush,
  input  logic [40:0]          commit_block,
  input  logic [7:0]           commit_mask,
  input  logic [7:0]           commit_taken
);

  typedef struct packed {
    logic [95:0] global_history;
    logic [15:0] path_history;
    logic [9:0]  imli;
    logic [40:0] last_taken;
  } history_t;

  history_t speculative;
  history_t committed;
  history_t speculative_next;
  history_t committed_next;

  function automatic logic [7:0] fold8(input logic [95:0] value, input int width);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 96; i++) begin
      if (i < width) result[i % 8] ^= value[i];
    end
    return result;
  endfunction

  function automatic logic [5:0] fold6(input logic [41:0] value);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < 42; i++) begin
      result[i % 6] ^= value[i];
    end
    return result;
  endfunction

  function automatic logic [7:0] rotl8(input logic [7:0] value, input logic [2:0] amount);
    logic [7:0] result;
    logic [2:0] source;
    for (int b = 0; b < 8; b++) begin
      source = 3'(b) - amount;
      result[b] = value[source];
    end
    return result;
  endfunction

  // One block's outcome applied to a history. Only the last new GH bit can be
  // taken, so the shift-in is the taken flag at bit 0 behind n-1 zeros.
  function automatic history_t advance(input history_t state, input logic [40:0] block,
                                       input logic [7:0] mask, input logic [7:0] taken);
    history_t   result;
    logic [7:0] hit;
    logic [7:0] counted;
    logic       seen;
    logic [3:0] count;
    logic       any_taken;

    hit = mask & taken;
    seen = 1'b0;
    for (int s = 0; s < 8; s++) begin
      counted[s] = mask[s] & ~seen;
      seen = seen | hit[s];
    end
    count = '0;
    for (int s = 0; s < 8; s++) begin
      count = count + {3'b0, counted[s]};
    end
    any_taken = |hit;

    result = state;
    result.global_history = (state.global_history << count) | {95'b0, any_taken};
    if (any_taken) begin
      result.path_history = {state.path_history[13:0], block[1:0]};
      if (block == state.last_taken) begin
        result.imli = (state.imli == 10'h3ff) ? state.imli : state.imli + 10'd1;
      end else begin
        result.imli = '0;
      end
      result.last_taken = block;
    end
    return result;
  endfunction

  // Committed and speculative update
  always_comb begin
    committed_next = committed;
    if (commit_valid) committed_next = advance(committed, commit_block, commit_mask, commit_taken);

    speculative_next = speculative;
    if (spec_valid) speculative_next = advance(speculative, spec_block, spec_mask, spec_taken);
    if (commit_valid && commit_flush) speculative_next = committed_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speculative <= '0;
      committed <= '0;
    end else begin
      speculative <= speculative_next;
      committed <= committed_next;
    end
  end

  // History folds
  logic [7:0] history_fold [12];

  always_comb begin
    history_fold[0]  = '0;
    history_fold[1]  = fold8(speculative.global_history, 4);
    history_fold[2]  = fold8(speculative.global_history, 8);
    history_fold[3]  = fold8(speculative.global_history, 12);
    history_fold[4]  = fold8(speculative.global_history, 16);
    history_fold[5]  = fold8(speculative.global_history, 24);
    history_fold[6]  = fold8(speculative.global_history, 32);
    history_fold[7]  = fold8(speculative.global_history, 48);
    history_fold[8]  = fold8(speculative.global_history, 64);
    history_fold[9]  = fold8({80'b0, speculative.path_history}, 16);
    history_fold[10] = fold8({86'b0, speculative.imli}, 10);
    history_fold[11] = fold8(speculative.global_history, 96);
  end

  // Table rows and bank selects
  logic [7:0] block_fold;

  assign block_fold = fold8({54'b0, req_block}, 42);

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      hash_row[8*t +: 8] = block_fold ^ rotl8(history_fold[t], 3'(t % 8));
      for (int s = 0; s < 8; s++) begin
        hash_sel[8*t + s] = req_slot_pos[4*s + (t % 4)];
      end
    end
  end

  // Weight rows, local-history row and rotation
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hash_widx[6*k +: 6] = fold6(req_block >> k);
    end
  end

  assign hash_lrow = fold8({57'b0, req_block[41:3]}, 39);
  assign hash_rotation = req_block[2:0];
  assign hash_global = speculative.global_history[4*NG-1:0];

endmodule
