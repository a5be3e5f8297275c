// One counter table of the cluster, two banks of 256 rows x eight counters.
// Stage 2 reads the row in the banks that the op needs, or writes zeros for a
// clear. In stage 3 every slot takes its counter from the bank that its select
// bit names. An update writes the row back in stage 3, each trained slot
// stepped by one in its own bank and every other counter as it was read.
module sc_cluster_counters (
  input  logic        clk,

  // stage 2
  input  logic        s2_predict,
  input  logic        s2_enable,
  input  logic        s2_update,
  input  logic        s2_clear,
  input  logic [7:0]  s2_row,
  input  logic [7:0]  s2_sel,
  input  logic [7:0]  s2_train,

  // stage 3
  input  logic        s3_update,
  input  logic        s3_enable,
  input  logic [7:0]  s3_row,
  input  logic [7:0]  s3_sel,
  input  logic [7:0]  s3_train,
  input  logic [7:0]  s3_taken,
  output logic [63:0] counter
);

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] rdata [2];
  logic [63:0] wdata [2];
  logic [63:0] selected;
  logic [63:0] stepped;

  // bank enables
  assign bank_read[0] = (s2_predict & s2_enable) | s2_clear | (s2_update & |(s2_train & ~s2_sel));
  assign bank_read[1] = (s2_predict & s2_enable) | s2_clear | (s2_update & |(s2_train & s2_sel));
  assign bank_write[0] = |(s3_train & ~s3_sel);
  assign bank_write[1] = |(s3_train & s3_sel);

  // The write of an update in stage 3 takes the port. The top keeps the
  // cycle after an update op idle, so no stage-2 access is lost.
  assign bank_addr = s3_update ? s3_row : s2_row;
  assign bank_ce = s3_update ? bank_write : bank_read;
  assign bank_we = s3_update ? bank_write : {2{s2_clear}};

  // slot select and step
  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign selected[8*s +: 8] = s3_sel[s] ? rdata[1][8*s +: 8] : rdata[0][8*s +: 8];
    assign counter[8*s +: 8] = selected[8*s +: 8] & {8{s3_enable}};

    sc_cluster_step u_step (
      .value  (selected[8*s +: 8]),
      .up     (s3_taken[s]),
      .enable (1'b1),
      .result (stepped[8*s +: 8])
    );

    // write data, zero for a clear
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic hit;

      assign hit = s3_train[s] & (s3_sel[s] == 1'(b));
      assign wdata[b][8*s +: 8] = (hit ? stepped[8*s +: 8] : rdata[b][8*s +: 8]) & {8{s3_update}};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_sram
    sc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr),
      .wdata (wdata[b]),
      .rdata (rdata[b])
    );
  end

endmodule
