// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA = 48;
  localparam int CYCLES = LONGEST + EXTRA;

  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              pattern [CHAINS][CYCLES];
  int                failures = 0;
  int                checked = 0;
  int                wrong [CHAINS] = '{default: 0};

`ifdef SCAN_TOP
  sc_top dut (
    .clk        (clocks[0]),
    .ring_clk   (clocks[1]),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  sc_cluster dut (
    .clk       (clocks[0]),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // One clock at a time, so a chain that mixes clocks cannot shift
  task automatic shift(int clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = CLOCK[chain] == clock ? pattern[chain][cycle] : 1'b0;
      #5 clocks[clock] = 1'b1;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] != clock || cycle < LENGTH[chain] - 1)
          continue;
        checked++;
        if (LENGTH[chain] == 0 || scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain])) begin
          failures++;
          wrong[chain]++;
          if (failures <= 10)
            $error("chain %0d: scan_out %b after %0d shifts, expected bit %0d of scan_in",
                   chain, scan_out[chain], cycle + 1, cycle - LENGTH[chain] + 1);
        end
      end
      #2 clocks[clock] = 1'b0;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = $urandom_range(1);
    #10;
    for (int clock = 0; clock < CLOCKS; clock++)
      shift(clock);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %s, clock %0d, %0d samples wrong", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "non-inverting", CLOCK[chain], wrong[chain]);
    $display("scan: %0d samples checked, %0d wrong", checked, failures);
    if (failures == 0 && checked > 0)
      $display("PASS scan: every chain shifts its pattern through");
    else
      $error("FAIL scan");
    $finish;
  end

endmodule
