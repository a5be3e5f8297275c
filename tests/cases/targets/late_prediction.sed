# sc_top: the final prediction passes one more flop on its way to the pins
s/^\(    \.pred_\(taken\|invert\|conf\) *\)(pred_\(taken\|invert\|conf\)),$/\1(late_pred_\3),/
/^  sc_combine u_combine (/i\
  logic [7:0] late_pred_taken;\
  logic [7:0] late_pred_invert;\
  logic [7:0] late_pred_conf;\
\
  always_ff @(posedge clk) begin\
    pred_taken  <= late_pred_taken;\
    pred_invert <= late_pred_invert;\
    pred_conf   <= late_pred_conf;\
  end\

