// Resolve stage, metadata queue and table-update scheduler.
//
// Stage 7 records the final and confident bits of every live block by its
// fetch-queue id, and R1 looks them up to form the train mask and the
// threshold adaptation. A resolve that trains becomes a held update, whose
// metadata is read in R1 and captured a cycle later. Held updates start in
// order, at least two cycles after their R1 and two cycles apart, and each one
// presents its group to the cluster band in the cycle after its start.
module sc_update_sched #(
  parameter  int PERC_INPUTS   = 80,
  localparam int NL            = (PERC_INPUTS / 8 < 8) ? PERC_INPUTS / 8 : 8,
  localparam int NG            = PERC_INPUTS / 4 - NL,
  localparam int GLOBAL_BITS   = 4 * NG,
  localparam int CLUSTER_LOCAL = 8 * NL
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       clear_valid,
  input  logic [5:0]                 clear_row,

  input  logic                       meta_valid,
  input  logic [5:0]                 meta_id,
  input  logic [95:0]                meta_row,
  input  logic [23:0]                meta_widx,
  input  logic [31:0]                meta_slot_pos,
  input  logic [GLOBAL_BITS-1:0]     meta_global,
  input  logic [255:0]               meta_local,

  input  logic                       info_valid,
  input  logic [5:0]                 info_id,
  input  logic [7:0]                 info_taken,
  input  logic [7:0]                 info_conf,

  input  logic                       r1_valid,
  input  logic [5:0]                 r1_id,
  input  logic [7:0]                 r1_mask,
  input  logic [7:0]                 r1_taken,
  input  logic [3:0]                 r1_bucket_base,

  output logic [7:0]                 adapt_valid,
  output logic [7:0]                 adapt_up,
  output logic [3:0]                 adapt_bucket_base,

  output logic [1:0]                 held_count,
  output logic                       update_start,

  output logic                       update_valid,
  output logic [95:0]                update_row,
  output logic [95:0]                update_sel,
  output logic [23:0]                update_widx,
  output logic [GLOBAL_BITS-1:0]     update_global,
  output logic [CLUSTER_LOCAL*4-1:0] update_local,
  output logic [7:0]                 update_taken,
  output logic [7:0]                 update_train,

  output logic [15:0]                update_count
);

  localparam int LOCAL_BITS = 4 * NL;
  localparam int META_BITS  = (GLOBAL_BITS > 32) ? 456 : 440;

  // Info array
  logic [7:0] info_final_q [64];
  logic [7:0] info_conf_q [64];

  always_ff @(posedge clk) begin
    if (info_valid) begin
      info_final_q[info_id] <= info_taken;
      info_conf_q[info_id]  <= info_conf;
    end
  end

  // Resolve stage
  logic [7:0] r1_final;
  logic [7:0] r1_conf;
  logic [7:0] r1_wrong;
  logic [7:0] r1_train;
  logic       r1_writing;

  assign r1_final   = info_final_q[r1_id];
  assign r1_conf    = info_conf_q[r1_id];
  assign r1_wrong   = r1_final ^ r1_taken;
  assign r1_train   = r1_valid ? (r1_mask & (r1_wrong | ~r1_conf)) : 8'h00;
  assign r1_writing = |r1_train;

  // A bucket moves up on a wrong final direction and down on a correct one
  // that was not confident, which is exactly the train mask.
  assign adapt_valid       = r1_train;
  assign adapt_up          = r1_wrong;
  assign adapt_bucket_base = r1_bucket_base;

  // The counter runs a cycle behind the resolve stage, which keeps it off the
  // lookup path. The ring reads it far later anyway.
  logic writing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing_q    <= 1'b0;
      update_count <= '0;
    end else begin
      writing_q <= r1_writing;
      if (writing_q && update_count != 16'hffff) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  // Metadata entry layout
  logic [511:0] meta_write_word;

  always_comb begin
    meta_write_word = '0;
    meta_write_word[95:0]    = meta_row;
    meta_write_word[119:96]  = meta_widx;
    meta_write_word[151:120] = meta_slot_pos;
    meta_write_word[439:184] = meta_local;
    for (int i = 0; i < GLOBAL_BITS; i++) begin
      if (i < 32) begin
        meta_write_word[152 + i] = meta_global[i];
      end else begin
        meta_write_word[440 + i - 32] = meta_global[i];
      end
    end
  end

  // Write buffer
  logic [1:0]           buffer_valid;
  logic                 buffer_head;
  logic [5:0]           buffer_id [2];
  logic [META_BITS-1:0] buffer_data [2];
  logic [1:0]           buffer_used;
  logic                 buffer_tail;

  logic meta_read;
  logic meta_drain;
  logic meta_direct;
  logic meta_insert;

  assign buffer_used = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]};
  assign buffer_tail = buffer_head ^ (buffer_used == 2'd1);

  // The read of a writing resolve always takes the port, and the stage-3
  // write of that cycle waits in the buffer.
  assign meta_read   = r1_writing;
  assign meta_drain  = !clear_valid && !meta_read && buffer_used != 2'd0;
  assign meta_direct = !clear_valid && !meta_read && buffer_used == 2'd0 && meta_valid;
  assign meta_insert = meta_valid && !clear_valid && (meta_read || buffer_used != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_head  <= 1'b0;
    end else begin
      if (meta_drain) begin
        buffer_valid[buffer_head] <= 1'b0;
        buffer_head               <= ~buffer_head;
      end
      if (meta_insert) begin
        buffer_valid[buffer_tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_insert) begin
      buffer_id[buffer_tail]   <= meta_id;
      buffer_data[buffer_tail] <= meta_write_word[META_BITS-1:0];
    end
  end

  // Every writing update leaves two stage-3 bubbles behind its req_ready-low
  // cycles, and those drain the buffer, so with at most two held updates it
  // never has to take a third write.
  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(meta_insert && !meta_drain && buffer_used == 2'd2));

  // A block's metadata is written in its stage 3 and waits at most four
  // cycles in the buffer, while its resolve is read in R1 no earlier than
  // a+9, so a read never finds its own entry still buffered.
  logic [1:0] buffer_hit;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      buffer_hit[i] = buffer_valid[i] && buffer_id[i] == r1_id;
    end
  end

  read_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(meta_read && |buffer_hit));

  // Metadata SRAMs
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [511:0] sram_wdata;
  logic [511:0] sram_rdata;

  // The write data does not look at the read decision, because a read leaves
  // it unused and the decision comes late in the cycle.
  always_comb begin
    sram_ce    = clear_valid || meta_read || meta_drain || meta_direct;
    sram_we    = !meta_read;
    sram_addr  = meta_id;
    sram_wdata = meta_write_word;
    if (clear_valid) begin
      sram_addr  = clear_row;
      sram_wdata = '0;
    end else if (meta_read) begin
      sram_addr  = r1_id;
    end else if (buffer_used != 2'd0) begin
      sram_addr  = buffer_id[buffer_head];
    end
    if (!clear_valid && buffer_used != 2'd0) begin
      sram_wdata = '0;
      sram_wdata[META_BITS-1:0] = buffer_data[buffer_head];
    end
  end

  sc_sram_64x256 u_meta_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:0]),
    .rdata (sram_rdata[255:0])
  );

  sc_sram_64x256 u_meta_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[511:256]),
    .rdata (sram_rdata[511:256])
  );

  logic [META_BITS-1:0] read_word;
  logic                 unused_read_bits;

  assign unused_read_bits = ^sram_rdata[511:META_BITS];
  assign read_word = sram_rdata[META_BITS-1:0];

  // Held updates
  logic [1:0] held_valid;
  logic [1:0] held_ready;
  logic       alloc_slot;
  logic       issue_slot;
  logic       retire_slot;
  logic       capture_valid;
  logic       capture_slot;
  logic       group_slot;
  logic [3:0] started;

  logic [7:0]             held_train [2];
  logic [7:0]             held_taken [2];
  logic [95:0]            held_row [2];
  logic [23:0]            held_widx [2];
  logic [31:0]            held_slot_pos [2];
  logic [GLOBAL_BITS-1:0] held_global [2];
  logic [LOCAL_BITS-1:0]  held_local [2][8];

  assign update_start = held_ready[issue_slot] && !started[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid    <= '0;
      held_ready    <= '0;
      alloc_slot    <= 1'b0;
      issue_slot    <= 1'b0;
      retire_slot   <= 1'b0;
      capture_valid <= 1'b0;
      started       <= '0;
    end else begin
      capture_valid <= r1_writing;
      started       <= {started[2:0], update_start};
      if (started[3]) begin
        held_valid[retire_slot] <= 1'b0;
        retire_slot             <= ~retire_slot;
      end
      if (r1_writing) begin
        held_valid[alloc_slot] <= 1'b1;
        alloc_slot             <= ~alloc_slot;
      end
      if (capture_valid) begin
        held_ready[capture_slot] <= 1'b1;
      end
      if (update_start) begin
        held_ready[issue_slot] <= 1'b0;
        issue_slot             <= ~issue_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r1_writing) begin
      held_train[alloc_slot] <= r1_train;
      held_taken[alloc_slot] <= r1_taken;
      capture_slot           <= alloc_slot;
    end
    if (update_start) begin
      group_slot <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      held_row[capture_slot]      <= read_word[95:0];
      held_widx[capture_slot]     <= read_word[119:96];
      held_slot_pos[capture_slot] <= read_word[151:120];
      for (int i = 0; i < GLOBAL_BITS; i++) begin
        if (i < 32) begin
          held_global[capture_slot][i] <= read_word[152 + i];
        end else begin
          held_global[capture_slot][i] <= read_word[440 + i - 32];
        end
      end
      for (int s = 0; s < 8; s++) begin
        held_local[capture_slot][s] <= read_word[184 + 32*s +: LOCAL_BITS];
      end
    end
  end

  // rslv_ready keeps the held updates to two
  held_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(r1_writing && held_valid[alloc_slot] && !(started[3] && retire_slot == alloc_slot)));

  // Held updates at the end of this cycle, for rslv_ready
  assign held_count = {1'b0, held_valid[0]} + {1'b0, held_valid[1]} + {1'b0, r1_writing};

  // Update group, valid in the cycle after the start
  assign update_valid  = started[0];
  assign update_row    = held_row[group_slot];
  assign update_widx   = held_widx[group_slot];
  assign update_global = held_global[group_slot];
  assign update_taken  = held_taken[group_slot];
  assign update_train  = held_train[group_slot];

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      for (int s = 0; s < 8; s++) begin
        update_sel[8*t + s] = held_slot_pos[group_slot][4*s + t % 4];
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        update_local[CLUSTER_LOCAL*k + NL*s +: NL] = held_local[group_slot][s][NL*k +: NL];
      end
    end
  end

endmodule
