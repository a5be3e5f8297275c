// Class handle tested against null as one term of a && chain
module null_and;
  class entry;
    int id;
  endclass

  logic clk = 1'b0;
  logic valid = 1'b0;
  bit   enable = 1'b0;
  entry waiting;
  int   created = 0;

  always #5 clk = !clk;

  // Nothing clears the handle, so exactly one entry may be created
  always @(posedge clk) begin
    if (waiting == null && enable) begin
      waiting = new();
      waiting.id = created;
      created++;
    end
    valid <= enable;
  end

  initial begin
    enable = 1'b1;
    repeat (8) @(posedge clk);
    $display("null_and: %0d entries created, expected 1", created);
    if (created != 1) $fatal(1, "the null test was dropped");
    $finish;
  end
endmodule
