// Saturating step of one signed 8-bit counter or weight
module sc_cluster_step (
  input  logic [7:0] value,
  input  logic       up,
  input  logic       enable,
  output logic [7:0] result
);

  // A step of +1 (-1) flips bit i when every lower bit is 1 (0). The flip of
  // bit 7 that would wrap 127 to -128 or back marks saturation, and then the
  // value is held.
  logic [7:0] flip;
  logic       saturated;

  assign flip[0] = 1'b1;

  for (genvar i = 1; i < 8; i++) begin : g_flip
    assign flip[i] = &(value[i-1:0] ~^ {i{up}});
  end

  assign saturated = flip[7] & (value[7] != up);
  assign result = value ^ (flip & {8{enable & ~saturated}});

endmodule
