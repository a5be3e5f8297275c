// Reset synchronizer
module sc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;
  logic functional;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test-mode bypass
  // The mux is an instantiated AND-OR cell. Left to synthesis it became an
  // OA222 whose consensus term (arst_n | held) gave the pin a path past the
  // synchronizer that test_mode = 0 does not block.
  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (held),
    .Y  (rst_n)
  );

endmodule
