// Case of make check-reset-cones-case, written for it: the pattern that the
// check is meant to find, in a few cells. A two-flop reset synchronizer of
// rst_n (with the test-mode bypass) and one of ring_rst_n, and four
// registers:
//   kept     no reset; loads d2 when load_q and the core reset's output are
//            high (the reset net in the enable): a finding for rst_n
//   status   reset by the ring reset; loads d2 when load_q and the core
//            reset's output are high: a finding for rst_n, none for ring_rst_n
//   cleared  reset by the core reset: no finding
//   plain    no reset; loads d2 when load_q is high: no finding
module case_top (clk, rst_n, ring_rst_n, test_mode, load_in, d2, kept_q, status_q, cleared_q, plain_q);
  input clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input load_in;
  input d2;
  output kept_q;
  output status_q;
  output cleared_q;
  output plain_q;
  wire one, tm_n, meta_n, meta, held_n, held, rst_sync;
  wire rmeta_n, rmeta, rheld_n, ring_sync;
  wire load_qn, load_q, en, en_n, kept_d, kept_qn;
  wire st_en, st_en_n, st_next, st_d, st_qn;
  wire cl_d, cl_qn, pl_en_n, pl_d, pl_qn;

  TIEHIx1_ASAP7_75t_R tie (.H(one));
  INVx1_ASAP7_75t_R tm_inv (.A(test_mode), .Y(tm_n));

  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.meta  (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(meta_n));
  INVx1_ASAP7_75t_R meta_inv (.A(meta_n), .Y(meta));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.held  (.CLK(clk), .D(meta), .RESETN(rst_n), .SETN(one), .QN(held_n));
  INVx1_ASAP7_75t_R held_inv (.A(held_n), .Y(held));
  AO22x1_ASAP7_75t_R \u_core_reset.u_bypass  (.A1(test_mode), .A2(rst_n), .B1(tm_n), .B2(held), .Y(rst_sync));

  DFFASRHQNx1_ASAP7_75t_R \u_ring_reset.meta  (.CLK(clk), .D(one), .RESETN(ring_rst_n), .SETN(one), .QN(rmeta_n));
  INVx1_ASAP7_75t_R rmeta_inv (.A(rmeta_n), .Y(rmeta));
  DFFASRHQNx1_ASAP7_75t_R \u_ring_reset.held  (.CLK(clk), .D(rmeta), .RESETN(ring_rst_n), .SETN(one), .QN(rheld_n));
  INVx1_ASAP7_75t_R rheld_inv (.A(rheld_n), .Y(ring_sync));

  DFFHQNx1_ASAP7_75t_R load (.CLK(clk), .D(load_in), .QN(load_qn));
  INVx1_ASAP7_75t_R load_inv (.A(load_qn), .Y(load_q));

  AND2x2_ASAP7_75t_R kept_and (.A(load_q), .B(rst_sync), .Y(en));
  INVx1_ASAP7_75t_R kept_en_inv (.A(en), .Y(en_n));
  AO22x1_ASAP7_75t_R kept_mux (.A1(en), .A2(d2), .B1(en_n), .B2(kept_q), .Y(kept_d));
  DFFHQNx1_ASAP7_75t_R kept (.CLK(clk), .D(kept_d), .QN(kept_qn));
  INVx1_ASAP7_75t_R kept_inv (.A(kept_qn), .Y(kept_q));

  AND2x2_ASAP7_75t_R st_and (.A(load_q), .B(rst_sync), .Y(st_en));
  INVx1_ASAP7_75t_R st_en_inv (.A(st_en), .Y(st_en_n));
  AO22x1_ASAP7_75t_R st_mux (.A1(st_en), .A2(d2), .B1(st_en_n), .B2(status_q), .Y(st_next));
  AND2x2_ASAP7_75t_R st_reset (.A(st_next), .B(ring_sync), .Y(st_d));
  DFFHQNx1_ASAP7_75t_R status (.CLK(clk), .D(st_d), .QN(st_qn));
  INVx1_ASAP7_75t_R st_inv (.A(st_qn), .Y(status_q));

  AND2x2_ASAP7_75t_R cl_reset (.A(d2), .B(rst_sync), .Y(cl_d));
  DFFHQNx1_ASAP7_75t_R cleared (.CLK(clk), .D(cl_d), .QN(cl_qn));
  INVx1_ASAP7_75t_R cl_inv (.A(cl_qn), .Y(cleared_q));

  INVx1_ASAP7_75t_R pl_en_inv (.A(load_q), .Y(pl_en_n));
  AO22x1_ASAP7_75t_R pl_mux (.A1(load_q), .A2(d2), .B1(pl_en_n), .B2(plain_q), .Y(pl_d));
  DFFHQNx1_ASAP7_75t_R plain (.CLK(clk), .D(pl_d), .QN(pl_qn));
  INVx1_ASAP7_75t_R pl_inv (.A(pl_qn), .Y(plain_q));
endmodule
