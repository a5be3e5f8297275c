// One local-history bank: a 256x32 SRAM behind an eight-entry write queue.
// The queue is a shift register with the oldest entry at index 0 and at most one
// entry per row. A stage-1 search that hits takes the queue word and leaves the
// SRAM free, and every cycle with a free SRAM port writes the oldest entry back.
// Stage-7 inserts update a matching entry in place or append, dropping the oldest
// when a ninth entry would be needed. In stage 2 the word is shifted left by the
// count of in-flight directions and takes them in its low bits, the stage-3
// direction last.

module sc_local_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        search_valid,
  input  logic [7:0]  search_row,

  input  logic [4:0]  shift_select,
  input  logic [3:0]  shift_bits,
  input  logic        stage3_shift,
  input  logic        stage3_bit,
  output logic [31:0] merged_word,

  input  logic        insert_valid,
  input  logic [7:0]  insert_row,
  input  logic [31:0] insert_word,

  input  logic        clear_valid,
  input  logic [7:0]  clear_row,

  output logic        drop
);

  logic [7:0]  entry_valid;
  logic [7:0]  entry_row [8];
  logic [31:0] entry_word [8];

  // Stage-1 search
  logic [7:0]  search_match;
  logic        search_hit;
  logic [31:0] hit_word;

  always_comb begin
    hit_word = '0;
    for (int i = 0; i < 8; i++) begin
      search_match[i] = entry_valid[i] && entry_row[i] == search_row;
      hit_word = hit_word | ({32{search_match[i]}} & entry_word[i]);
    end
    search_hit = |search_match;
  end

  // SRAM port
  logic        sram_read;
  logic        write_back;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  assign sram_read = search_valid && !search_hit;
  assign write_back = entry_valid[0] && !sram_read && !clear_valid;

  always_comb begin
    sram_ce = clear_valid || sram_read || write_back;
    sram_we = clear_valid || write_back;
    sram_addr = entry_row[0];
    sram_wdata = entry_word[0];
    if (clear_valid) begin
      sram_addr = clear_row;
      sram_wdata = '0;
    end else if (sram_read) begin
      sram_addr = search_row;
    end
  end

  sc_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Stage-1 word hold
  // An insert to the searched row in the search cycle is newer than both the
  // queue and the SRAM, so it takes priority in the held word.
  logic        bypass;
  logic        held_select;
  logic [31:0] held_word;
  logic        held_clk;

  assign bypass = insert_valid && insert_row == search_row;

  sc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (search_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= bypass ? insert_word : hit_word;
  end

  always_ff @(posedge clk) begin
    held_select <= bypass || search_hit;
  end

  // Stage-2 merge
  // shift_select is one-hot in the count of stages 4 to 7, or zero for an
  // unused bank. The held word and the new bits come from flops, so they are
  // merged ahead of the SRAM data, which then passes through one AND-OR level
  // and the stage-3 mux. The stage-3 term comes last because it is the latest.
  logic [4:0]  sram_select;
  logic [31:0] early_word;
  logic [31:0] count_word;

  always_comb begin
    sram_select = held_select ? 5'b0 : shift_select;
    early_word = {28'b0, shift_bits};
    for (int n = 0; n < 5; n++) begin
      if (held_select && shift_select[n]) begin
        early_word = early_word | (held_word << n);
      end
    end
  end

  always_comb begin
    count_word = early_word;
    for (int n = 0; n < 5; n++) begin
      count_word = count_word | ({32{sram_select[n]}} & (sram_rdata << n));
    end
  end

  assign merged_word = stage3_shift ? {count_word[30:0], stage3_bit} : count_word;

  // Queue update
  // The write-back leaves the queue before the insert looks at it, so an insert
  // to the row being written back appends a fresh entry.
  logic [7:0]  insert_match;
  logic        in_place;
  logic        append;
  logic        shift;
  logic [7:0]  shifted_valid;
  logic [7:0]  shifted_match;
  logic [7:0]  shifted_row [8];
  logic [31:0] shifted_word [8];
  logic [7:0]  append_slot;
  logic [7:0]  valid_next;
  logic [7:0]  row_next [8];
  logic [31:0] word_next [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      insert_match[i] = insert_valid && entry_valid[i] && entry_row[i] == insert_row;
    end
    in_place = |(insert_match & ~{7'b0, write_back});
    append = insert_valid && !in_place;
    drop = append && entry_valid[7] && !write_back;
    shift = write_back || drop;

    for (int i = 0; i < 8; i++) begin
      if (i == 7) begin
        shifted_valid[i] = shift ? 1'b0 : entry_valid[7];
        shifted_match[i] = shift ? 1'b0 : insert_match[7];
        shifted_row[i] = entry_row[7];
        shifted_word[i] = entry_word[7];
      end else begin
        shifted_valid[i] = shift ? entry_valid[i+1] : entry_valid[i];
        shifted_match[i] = shift ? insert_match[i+1] : insert_match[i];
        shifted_row[i] = shift ? entry_row[i+1] : entry_row[i];
        shifted_word[i] = shift ? entry_word[i+1] : entry_word[i];
      end
    end

    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        append_slot[i] = append && !shifted_valid[0];
      end else begin
        append_slot[i] = append && !shifted_valid[i] && shifted_valid[i-1];
      end
      valid_next[i] = shifted_valid[i] || append_slot[i];
      row_next[i] = append_slot[i] ? insert_row : shifted_row[i];
      word_next[i] = (append_slot[i] || shifted_match[i]) ? insert_word : shifted_word[i];
    end
  end

  // Queue registers
  logic queue_clk;

  sc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (insert_valid || write_back),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < 8; i++) begin
      entry_row[i] <= row_next[i];
      entry_word[i] <= word_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

endmodule
