// SRAM access counters and the partial-sum hold check, bound into the design
package sc_activity_pkg;
  import sc_model_pkg::*;

  longint sram_reads[SRAM_COUNT] = '{default: 0};
  longint sram_writes[SRAM_COUNT] = '{default: 0};
  int     sram_monitors[SRAM_COUNT] = '{default: 0};
  string  sram_unknown[$];

  // Position of pattern in text at or after start, -1 if absent
  function automatic int find(string text, string pattern, int start = 0);
    for (int i = start; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
    return -1;
  endfunction

  // Digit right after the first pattern at or after start, -1 if none
  function automatic int digit_after(string text, string pattern, int start = 0);
    int at = find(text, pattern, start);
    if (at < 0 || at + pattern.len() >= text.len()) return -1;
    if (text[at + pattern.len()] < "0" || text[at + pattern.len()] > "9") return -1;
    return int'(text[at + pattern.len()] - "0");
  endfunction

  // Netlists escape the flattened names, so backslashes and spaces are dropped
  function automatic string plain_path(string path);
    string result = "";
    foreach (path[i]) if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    return result;
  endfunction

  // Index of an SRAM macro from its instance path, -1 if unknown
  function automatic int sram_index(string path);
    int cluster = digit_after(path, "u_cluster");
    int at;
    if ((at = find(path, "u_counters")) >= 0) begin
      int table_number = digit_after(path, "g_table[");
      int bank = digit_after(path, "g_sram[", at);
      if (cluster < 0 || table_number < 0 || table_number > 2 || bank < 0 || bank > 1) return -1;
      return counter_sram(cluster, table_number, bank);
    end
    if ((at = find(path, "u_weights")) >= 0) begin
      int sram = digit_after(path, "g_sram[", at);
      if (cluster < 0 || sram < 0 || sram >= NW) return -1;
      return weight_sram(cluster, sram);
    end
    if (find(path, "u_meta_low") >= 0) return META_SRAM;
    if (find(path, "u_meta_high") >= 0) return META_SRAM + 1;
    if (find(path, "u_local_hist") >= 0) begin
      int bank = digit_after(path, "g_bank[");
      if (bank < 0 || bank > 7) return -1;
      return LOCAL_SRAM + bank;
    end
    return -1;
  endfunction

  function automatic int attach_sram(string path);
    string name = plain_path(path);
    int index = sram_index(name);
    if (index < 0) sram_unknown.push_back(name);
    else sram_monitors[index]++;
    return index;
  endfunction
endpackage

// Counts the accesses of one SRAM macro
module sc_sram_monitor (
  input wire clk,
  input wire ce,
  input wire we
);
  import sc_activity_pkg::*;

  int index = -1;

  initial index = attach_sram($sformatf("%m"));

  always @(posedge clk) begin
    if (index >= 0 && ce === 1'b1) begin
      if (we === 1'b1) sram_writes[index]++;
      else sram_reads[index]++;
    end
  end
endmodule

// The partial sums of a cluster change only at the end of stage 4 of a
// predict op, and hold through every other op and through a reset. The op
// valids below follow the cluster's synchronous reset, so a predict op that
// meets the reset in stages 1 to 3 never lands. Checking starts after four
// reset edges in a row, once the valids are known.
module sc_partial_monitor (
  input wire         clk,
  input wire         rst_n,
  input wire [1:0]   op,
  input wire [103:0] partial
);
  bit [2:0]     predict_stage = '0;
  bit           lands = 0;
  int           reset_edges = 0;
  bit           armed = 0;
  bit           sampled = 0;
  logic [103:0] last_partial = '0;

  always @(posedge clk) begin
    lands <= predict_stage[2];
    predict_stage <= rst_n ? {predict_stage[1:0], op == 2'd1} : 3'b000;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 4) armed <= 1;
  end

  always @(negedge clk) begin
    if (armed) begin
      if (sampled && !lands && partial !== last_partial) begin
        $display("BENCH FAIL %m: partial changed from %h to %h with no predict op landing (Ports of sc_cluster)", last_partial, partial);
        $fatal(1, "partial changed outside a predict op");
      end
      last_partial = partial;
      sampled = 1;
    end
  end
endmodule

bind fakeram_256x64 sc_sram_monitor u_activity (.clk(clk), .ce(ce_in), .we(we_in));
bind fakeram7_64x256 sc_sram_monitor u_activity (.clk(clk), .ce(ce_in), .we(we_in));
bind fakeram7_256x32 sc_sram_monitor u_activity (.clk(clk), .ce(ce_in), .we(we_in));
bind sc_cluster sc_partial_monitor u_partial_check (.clk(clk), .rst_n(rst_n), .op(a_op), .partial(partial));
