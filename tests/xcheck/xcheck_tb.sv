// Control outputs of sc_top known after core, ring and both resets, from all-X
`timescale 1ps/1ps

module xcheck_unit #(
  parameter string NAME = "both",
  parameter bit    CORE_RESET = 1'b1,
  parameter bit    RING_RESET = 1'b1,
  parameter bit    CORE_KNOWN = 1'b1,
  parameter bit    EACH_AFTER = 1'b0
) (
  input logic clk,
  input logic ring_clk,
  output int  failures
);

  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        checking = 1'b0;

  wire         req_ready;
  wire         rslv_ready;
  wire  [7:0]  pred_taken;
  wire  [7:0]  pred_invert;
  wire  [7:0]  pred_conf;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire  [7:0]  ring_out_addr;
  wire  [31:0] ring_out_data;
  wire  [19:0] scan_out;

  sc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_addr       (42'd0),
    .req_id         (6'd0),
    .req_slot_valid (8'd0),
    .req_slot_pos   (32'd0),
    .base_taken     (8'd0),
    .base_conf      (24'd0),
    .pred_taken     (pred_taken),
    .pred_invert    (pred_invert),
    .pred_conf      (pred_conf),
    .rslv_valid     (1'b0),
    .rslv_ready     (rslv_ready),
    .rslv_id        (6'd0),
    .rslv_flush     (1'b0),
    .rslv_mask      (8'd0),
    .rslv_taken     (8'd0),
    .rslv_addr      (41'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Reset pulse
  // Six ring cycles, above the 40 ns minimum, after the clocks have run
  // from X for a while.
  initial begin
    failures = 0;
    #20ns;
    rst_n = !CORE_RESET;
    ring_rst_n = !RING_RESET;
    #48ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #40ns;
    checking = 1'b1;

    // Then a core reset alone and a ring reset alone, with the checks on
    if (EACH_AFTER) begin
      #400ns;
      rst_n = 1'b0;
      #48ns;
      rst_n = 1'b1;
      #400ns;
      ring_rst_n = 1'b0;
      #48ns;
      ring_rst_n = 1'b1;
    end
  end

  // Checks
  task automatic check(string output_name, logic unknown);
    if (checking && unknown) begin
      failures++;
      if (failures <= 10)
        $error("%s reset: %s unknown at %0t", NAME, output_name, $time);
    end
  endtask

  // A ring reset alone from X leaves the core without any reset, so its
  // outputs are checked only where the core was reset.
  always @(negedge clk or negedge ring_clk) begin
    if (CORE_KNOWN) begin
      check("req_ready", $isunknown(req_ready));
      check("rslv_ready", $isunknown(rslv_ready));
      check("pred_taken", $isunknown(pred_taken));
      check("pred_invert", $isunknown(pred_invert));
      check("pred_conf", $isunknown(pred_conf));
    end
    check("ring_out_valid", $isunknown(ring_out_valid));
    check("ring_out_ack", $isunknown(ring_out_ack));
    check("scan_out", $isunknown(scan_out));
  end

endmodule

module xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   core_failures;
  int   ring_failures;
  int   both_failures;

  // 1.05 GHz core, 125 MHz ring
  always #476 clk = !clk;
  always #4000 ring_clk = !ring_clk;

  xcheck_unit #(.NAME("core"), .CORE_RESET(1'b1), .RING_RESET(1'b0))
    u_core (.clk(clk), .ring_clk(ring_clk), .failures(core_failures));
  xcheck_unit #(.NAME("ring"), .CORE_RESET(1'b0), .RING_RESET(1'b1), .CORE_KNOWN(1'b0))
    u_ring (.clk(clk), .ring_clk(ring_clk), .failures(ring_failures));
  xcheck_unit #(.NAME("both"), .CORE_RESET(1'b1), .RING_RESET(1'b1), .EACH_AFTER(1'b1))
    u_both (.clk(clk), .ring_clk(ring_clk), .failures(both_failures));

  // Each window covers the SRAM clear (256 cycles) and the image transfer.
  initial begin
    #2200ns;
    $display("xcheck: unknown samples after core reset %0d, ring reset %0d, both %0d",
             core_failures, ring_failures, both_failures);
    if (core_failures + ring_failures + both_failures == 0)
      $display("PASS xcheck: control outputs known after every reset");
    else
      $error("FAIL xcheck");
    $finish;
  end

endmodule
