// Statistical corrector top level.
//
// A request is hashed from the pins in stage 0 and registered into the band
// flops that drive the four clusters, and it then walks the stage pipeline to
// its final prediction in stage 7. Every stage carries a valid bit (the request
// was accepted) and a live bit (it is not squashed), and a flush in the resolve
// stage or a redirect in stage 7 clears every live bit. The band flops also
// carry the start-up clear and the table updates of the scheduler, which own
// the band in cycles where req_ready has been held low.
module sc_top #(
  parameter int PERC_INPUTS = 80
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:6] req_addr,
  input  logic [5:0]  req_id,
  input  logic [7:0]  req_slot_valid,
  input  logic [31:0] req_slot_pos,

  input  logic [7:0]  base_taken,
  input  logic [23:0] base_conf,

  output logic [7:0]  pred_taken,
  output logic [7:0]  pred_invert,
  output logic [7:0]  pred_conf,

  input  logic        rslv_valid,
  output logic        rslv_ready,
  input  logic [5:0]  rslv_id,
  input  logic        rslv_flush,
  input  logic [7:0]  rslv_mask,
  input  logic [7:0]  rslv_taken,
  input  logic [46:6] rslv_addr,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int NL          = (PERC_INPUTS / 8 < 8) ? PERC_INPUTS / 8 : 8;
  localparam int NG          = PERC_INPUTS / 4 - NL;
  localparam int GLOBAL_BITS = 4 * NG;

  // Supported sizes
  if (PERC_INPUTS < 16 || PERC_INPUTS > 80 || PERC_INPUTS % 16 != 0) begin : g_size_check
    $error("PERC_INPUTS must be 16 to 80 in steps of 16");
  end

  // Resets
  logic core_rst_n;
  logic ready_rst_n;
  logic ring_domain_rst_n;
  logic core_rst_ring_n;
  logic ring_rst_core_n;

  sc_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // The readies take a synchronizer of their own, so that the reset tree of
  // the core does not lie on the path to the output pins.
  sc_reset_sync u_ready_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (ready_rst_n)
  );

  sc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_domain_rst_n)
  );

  sc_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_ring_n)
  );

  sc_reset_sync u_ring_reset_core (
    .clk       (clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_core_n)
  );

  // Register ring
  logic        image_req;
  logic [55:0] image_data;
  logic        image_ack;
  logic        status_req;
  logic [31:0] status_data;
  logic        status_ack;
  logic [15:0] enable;
  logic [39:0] seed;
  logic        image_load;
  logic [15:0] drop_count;
  logic [15:0] update_count;

  sc_ring_stop u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .core_rst_n     (core_rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .image_req      (image_req),
    .image_data     (image_data),
    .image_ack      (image_ack),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  sc_ring_link u_ring_link (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (ring_rst_core_n),
    .image_req   (image_req),
    .image_data  (image_data),
    .image_ack   (image_ack),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack),
    .enable      (enable),
    .seed        (seed),
    .image_load  (image_load),
    .drops       (drop_count),
    .updates     (update_count)
  );

  // Start-up clear and image
  logic       clearing;
  logic [7:0] clear_row;
  logic       image_seen;
  logic       startup_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clearing   <= 1'b1;
      clear_row  <= '0;
      image_seen <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'hff) begin
          clearing <= 1'b0;
        end
      end
      if (image_load) begin
        image_seen <= 1'b1;
      end
    end
  end

  assign startup_done = !clearing && image_seen;

  // Handshakes
  logic req_ready_q;
  logic rslv_ready_q;
  logic req_accept;
  logic rslv_accept;

  // The ready flops are cleared asynchronously by their own synchronizer, so
  // both readies drop in the cycle rst_n is asserted and leave their flops
  // with no gate before the pins. They are the only non-scan flops outside the
  // synchronizers.
  assign req_ready   = req_ready_q;
  assign rslv_ready  = rslv_ready_q;
  assign req_accept  = req_valid & req_ready;
  assign rslv_accept = rslv_valid & rslv_ready;

  // Resolve pin flops (R1)
  logic        r1_valid;
  logic [5:0]  r1_id;
  logic        r1_flush;
  logic [7:0]  r1_mask;
  logic [7:0]  r1_taken;
  logic [40:0] r1_block;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rslv_accept;
    end
  end

  // The payload flops load in every cycle, which keeps the handshake off the
  // pin paths. They are read only with r1_valid.
  always_ff @(posedge clk) begin
    r1_id    <= rslv_id;
    r1_flush <= rslv_flush;
    r1_mask  <= rslv_mask;
    r1_taken <= rslv_taken;
    r1_block <= rslv_addr;
  end

  logic flush_kill;
  assign flush_kill = r1_valid & r1_flush;

  // Ready flops
  logic [1:0] held_count;
  logic       update_start;
  logic       update_valid;
  logic [2:0] held_next;

  assign held_next = {1'b0, held_count} + {2'b0, rslv_accept};

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      req_ready_q  <= 1'b0;
      rslv_ready_q <= 1'b0;
    end else if (!core_rst_n) begin
      req_ready_q  <= 1'b0;
      rslv_ready_q <= 1'b0;
    end else begin
      req_ready_q  <= startup_done
                      && !(rslv_accept && rslv_flush)
                      && !flush_kill
                      && !update_start
                      && !update_valid;
      rslv_ready_q <= startup_done && held_next < 3'd2;
    end
  end

  // Stage 0 hashes
  logic [95:0]            hash_row;
  logic [95:0]            hash_sel;
  logic [23:0]            hash_widx;
  logic [7:0]             hash_lrow;
  logic [2:0]             hash_rotation;
  logic [GLOBAL_BITS-1:0] hash_global;

  logic [7:0]  final_taken;
  logic [7:0]  final_conf;
  logic        s7_active;
  logic [40:0] s7_block;
  logic [7:0]  s7_slot_valid;

  sc_history #(
    .PERC_INPUTS (PERC_INPUTS)
  ) u_history (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_block     (req_addr),
    .req_slot_pos  (req_slot_pos),
    .hash_row      (hash_row),
    .hash_sel      (hash_sel),
    .hash_widx     (hash_widx),
    .hash_lrow     (hash_lrow),
    .hash_rotation (hash_rotation),
    .hash_global   (hash_global),
    .spec_valid    (s7_active),
    .spec_block    (s7_block),
    .spec_mask     (s7_slot_valid),
    .spec_taken    (final_taken),
    .commit_valid  (r1_valid),
    .commit_flush  (r1_flush),
    .commit_block  (r1_block),
    .commit_mask   (r1_mask),
    .commit_taken  (r1_taken)
  );

  // Band flops of group A
  logic [95:0]            update_row;
  logic [95:0]            update_sel;
  logic [23:0]            update_widx;
  logic [GLOBAL_BITS-1:0] update_global;
  logic [32*NL-1:0]       update_local;
  logic [7:0]             update_taken;
  logic [7:0]             update_train;

  logic [1:0]      band_op [4];
  logic [23:0]     band_row [4];
  logic [23:0]     band_sel [4];
  logic [5:0]      band_widx [4];
  logic [NG-1:0]   band_ghist [4];
  logic [3:0]      band_enable [4];
  logic [7:0]      band_taken [4];
  logic [7:0]      band_train [4];
  logic [8*NL-1:0] band_local [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!core_rst_n) begin
        band_op[k] <= 2'd0;
      end else if (clearing) begin
        band_op[k] <= 2'd3;
      end else if (update_valid) begin
        band_op[k] <= 2'd2;
      end else if (req_accept) begin
        band_op[k] <= 2'd1;
      end else begin
        band_op[k] <= 2'd0;
      end
    end
  end

  // The band's fields take the request's hashes, and stage 1 its fields, in
  // every cycle that no clear or update takes them, as the resolve's payload
  // flops do. The acceptance stays off their enables: req_ready is cleared
  // by the core reset between edges and these flops have no reset, and
  // req_valid there lay on the pin paths. Only band_op and stage_valid,
  // which the reset clears, follow the acceptance, so a field loaded without
  // one is never read.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (clearing) begin
        band_row[k]  <= {3{clear_row}};
        band_widx[k] <= clear_row[5:0];
      end else if (update_valid) begin
        band_row[k]   <= update_row[24*k +: 24];
        band_sel[k]   <= update_sel[24*k +: 24];
        band_widx[k]  <= update_widx[6*k +: 6];
        band_ghist[k] <= update_global[NG*k +: NG];
        band_taken[k] <= update_taken;
        band_train[k] <= update_train;
        band_local[k] <= update_local[8*NL*k +: 8*NL];
      end else begin
        band_row[k]    <= hash_row[24*k +: 24];
        band_sel[k]    <= hash_sel[24*k +: 24];
        band_widx[k]   <= hash_widx[6*k +: 6];
        band_ghist[k]  <= hash_global[NG*k +: NG];
        band_enable[k] <= {enable[12+k], enable[3*k +: 3]};
      end
    end
  end

  // Stage pipeline
  logic [7:1]  stage_valid;
  logic [7:1]  stage_live;
  logic [5:0]  stage_id [1:7];
  logic [7:0]  stage_slot_valid [1:7];
  logic [40:0] stage_block [1:7];
  logic [7:0]  stage_base_taken [3:7];
  logic [23:0] stage_base_conf [3:5];

  logic [31:0] s1_slot_pos;
  logic [7:0]  s1_lrow;
  logic [2:0]  s1_rotation;

  logic [95:0]            meta_row [2:3];
  logic [23:0]            meta_widx [2:3];
  logic [31:0]            meta_slot_pos [2:3];
  logic [GLOBAL_BITS-1:0] meta_global [2:3];

  logic redirect;
  logic kill;

  assign kill = flush_kill | redirect;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      stage_live  <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], req_accept};
      stage_live  <= kill ? 7'd0 : {stage_live[6:1], req_accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_id[1]         <= req_id;
    stage_slot_valid[1] <= req_slot_valid;
    stage_block[1]      <= req_addr[46:6];
    s1_slot_pos         <= req_slot_pos;
    s1_lrow             <= hash_lrow;
    s1_rotation         <= hash_rotation;
    for (int k = 1; k < 7; k++) begin
      if (stage_valid[k]) begin
        stage_id[k+1]         <= stage_id[k];
        stage_slot_valid[k+1] <= stage_slot_valid[k];
        stage_block[k+1]      <= stage_block[k];
      end
    end
  end

  // Metadata fields to stage 3
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      for (int k = 0; k < 4; k++) begin
        meta_row[2][24*k +: 24]    <= band_row[k];
        meta_widx[2][6*k +: 6]     <= band_widx[k];
        meta_global[2][NG*k +: NG] <= band_ghist[k];
      end
      meta_slot_pos[2] <= s1_slot_pos;
    end
    if (stage_valid[2]) begin
      meta_row[3]      <= meta_row[2];
      meta_widx[3]     <= meta_widx[2];
      meta_global[3]   <= meta_global[2];
      meta_slot_pos[3] <= meta_slot_pos[2];
    end
  end

  // Base pin flops, two cycles after the acceptance
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      stage_base_taken[3] <= base_taken;
      stage_base_conf[3]  <= base_conf;
    end
    for (int k = 3; k < 5; k++) begin
      if (stage_valid[k]) begin
        stage_base_taken[k+1] <= stage_base_taken[k];
        stage_base_conf[k+1]  <= stage_base_conf[k];
      end
    end
    for (int k = 5; k < 7; k++) begin
      if (stage_valid[k]) begin
        stage_base_taken[k+1] <= stage_base_taken[k];
      end
    end
  end

  // Local history
  logic [255:0] s3_local;

  sc_local_hist u_local_hist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s1_valid      (stage_valid[1]),
    .s1_slot_valid (stage_slot_valid[1]),
    .s1_lrow       (s1_lrow),
    .s1_rotation   (s1_rotation),
    .stage_live    (stage_live[7:3] & {5{~flush_kill}}),
    .s3_base_taken (stage_base_taken[3]),
    .s3_local      (s3_local),
    .insert_valid  (s7_active),
    .insert_taken  (final_taken),
    .clear_valid   (clearing),
    .clear_row     (clear_row),
    .drop_count    (drop_count)
  );

  // Clusters
  logic [415:0] partial;

  logic [8*NL-1:0] group_local [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        group_local[k][NL*s +: NL] = s3_local[32*s + NL*k +: NL];
      end
    end
  end

  sc_cluster u_cluster0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_op      (band_op[0]),
    .a_row     (band_row[0]),
    .a_sel     (band_sel[0]),
    .a_widx    (band_widx[0]),
    .a_ghist   (band_ghist[0]),
    .a_enable  (band_enable[0]),
    .a_taken   (band_taken[0]),
    .a_train   (band_train[0]),
    .a_local   (band_local[0]),
    .l_local   (group_local[0]),
    .partial   (partial[103:0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  sc_cluster u_cluster1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_op      (band_op[1]),
    .a_row     (band_row[1]),
    .a_sel     (band_sel[1]),
    .a_widx    (band_widx[1]),
    .a_ghist   (band_ghist[1]),
    .a_enable  (band_enable[1]),
    .a_taken   (band_taken[1]),
    .a_train   (band_train[1]),
    .a_local   (band_local[1]),
    .l_local   (group_local[1]),
    .partial   (partial[207:104]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  sc_cluster u_cluster2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_op      (band_op[2]),
    .a_row     (band_row[2]),
    .a_sel     (band_sel[2]),
    .a_widx    (band_widx[2]),
    .a_ghist   (band_ghist[2]),
    .a_enable  (band_enable[2]),
    .a_taken   (band_taken[2]),
    .a_train   (band_train[2]),
    .a_local   (band_local[2]),
    .l_local   (group_local[2]),
    .partial   (partial[311:208]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  sc_cluster u_cluster3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_op      (band_op[3]),
    .a_row     (band_row[3]),
    .a_sel     (band_sel[3]),
    .a_widx    (band_widx[3]),
    .a_ghist   (band_ghist[3]),
    .a_enable  (band_enable[3]),
    .a_taken   (band_taken[3]),
    .a_train   (band_train[3]),
    .a_local   (band_local[3]),
    .l_local   (group_local[3]),
    .partial   (partial[415:312]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  // The top's own chains are stitched in layout.
  logic unused_scan;
  assign unused_scan = ^scan_in[3:0];
  assign scan_out[3:0] = 4'h0;

  // Combine
  logic [7:0] adapt_valid;
  logic [7:0] adapt_up;
  logic [3:0] adapt_bucket_base;

  sc_combine u_combine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .image_load        (image_load),
    .seed              (seed),
    .adapt_valid       (adapt_valid),
    .adapt_up          (adapt_up),
    .adapt_bucket_base (adapt_bucket_base),
    .s4_valid          (stage_valid[4]),
    .s4_bucket_base    (stage_block[4][3:0] ^ stage_block[4][7:4]),
    .s5_valid          (stage_valid[5]),
    .s5_base_taken     (stage_base_taken[5]),
    .s5_base_conf      (stage_base_conf[5]),
    .s5_partial        (partial),
    .s6_valid          (stage_valid[6]),
    .s6_slot_valid     (stage_slot_valid[6]),
    .s6_base_taken     (stage_base_taken[6]),
    .pred_taken        (pred_taken),
    .pred_invert       (pred_invert),
    .pred_conf         (pred_conf),
    .final_taken       (final_taken),
    .final_conf        (final_conf)
  );

  // Stage 7 redirect
  logic [7:0] first_final;
  logic [7:0] first_base;
  logic [7:0] base_valid;

  assign s7_block      = stage_block[7];
  assign s7_slot_valid = stage_slot_valid[7];
  assign s7_active     = stage_live[7] & ~flush_kill;
  assign base_valid    = stage_base_taken[7] & stage_slot_valid[7];

  always_comb begin
    logic seen_final;
    logic seen_base;
    seen_final = 1'b0;
    seen_base  = 1'b0;
    for (int s = 0; s < 8; s++) begin
      first_final[s] = final_taken[s] & ~seen_final;
      first_base[s]  = base_valid[s] & ~seen_base;
      seen_final     = seen_final | final_taken[s];
      seen_base      = seen_base | base_valid[s];
    end
  end

  assign redirect = s7_active && first_final != first_base;

  // Scheduler
  sc_update_sched #(
    .PERC_INPUTS (PERC_INPUTS)
  ) u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear_valid       (clearing),
    .clear_row         (clear_row[5:0]),
    .meta_valid        (stage_valid[3]),
    .meta_id           (stage_id[3]),
    .meta_row          (meta_row[3]),
    .meta_widx         (meta_widx[3]),
    .meta_slot_pos     (meta_slot_pos[3]),
    .meta_global       (meta_global[3]),
    .meta_local        (s3_local),
    .info_valid        (s7_active),
    .info_id           (stage_id[7]),
    .info_taken        (final_taken),
    .info_conf         (final_conf),
    .r1_valid          (r1_valid),
    .r1_id             (r1_id),
    .r1_mask           (r1_mask),
    .r1_taken          (r1_taken),
    .r1_bucket_base    (r1_block[3:0] ^ r1_block[7:4]),
    .adapt_valid       (adapt_valid),
    .adapt_up          (adapt_up),
    .adapt_bucket_base (adapt_bucket_base),
    .held_count        (held_count),
    .update_start      (update_start),
    .update_valid      (update_valid),
    .update_row        (update_row),
    .update_sel        (update_sel),
    .update_widx       (update_widx),
    .update_global     (update_global),
    .update_local      (update_local),
    .update_taken      (update_taken),
    .update_train      (update_train),
    .update_count      (update_count)
  );

endmodule
