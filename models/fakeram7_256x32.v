// Simulation model of the fakeram7_256x32 macro
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [31:0] wd_in;
  input clk;
  input ce_in;

  reg [31:0] memory [0:255];

  // Read before write. The word after an idle edge is unknown because the
  // macro does not hold its output.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
