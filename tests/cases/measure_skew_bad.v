// Port registers with a late clock on the node interface

module hcu (clk, reg_clk, link_rx_valid, link_rx_credit, rtr_rx_valid, rtr_rx_credit,
  node_rx_valid, node_rx_credit, reg_req, reg_ack);
  input clk, reg_clk;
  input link_rx_valid, rtr_rx_valid, node_rx_valid, reg_req;
  output link_rx_credit, rtr_rx_credit, node_rx_credit, reg_ack;
  wire clk_leaf, reg_clk_leaf, link_q, rtr_q, node_q, reg_q;
  wire node_clk_0, node_clk_1, node_clk_2, node_clk_3, node_clk_4, node_clk_5, node_clk_6, node_clk_7, node_clk_8, node_clk_9, node_clk_10, node_clk_11, node_clk_12;

  BUFx2_ASAP7_75t_L clock_root (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L register_clock_root (.A(reg_clk), .Y(reg_clk_leaf));
  BUFx2_ASAP7_75t_L node_clock_0 (.A(clk), .Y(node_clk_0));
  BUFx2_ASAP7_75t_L node_clock_1 (.A(node_clk_0), .Y(node_clk_1));
  BUFx2_ASAP7_75t_L node_clock_2 (.A(node_clk_1), .Y(node_clk_2));
  BUFx2_ASAP7_75t_L node_clock_3 (.A(node_clk_2), .Y(node_clk_3));
  BUFx2_ASAP7_75t_L node_clock_4 (.A(node_clk_3), .Y(node_clk_4));
  BUFx2_ASAP7_75t_L node_clock_5 (.A(node_clk_4), .Y(node_clk_5));
  BUFx2_ASAP7_75t_L node_clock_6 (.A(node_clk_5), .Y(node_clk_6));
  BUFx2_ASAP7_75t_L node_clock_7 (.A(node_clk_6), .Y(node_clk_7));
  BUFx2_ASAP7_75t_L node_clock_8 (.A(node_clk_7), .Y(node_clk_8));
  BUFx2_ASAP7_75t_L node_clock_9 (.A(node_clk_8), .Y(node_clk_9));
  BUFx2_ASAP7_75t_L node_clock_10 (.A(node_clk_9), .Y(node_clk_10));
  BUFx2_ASAP7_75t_L node_clock_11 (.A(node_clk_10), .Y(node_clk_11));
  BUFx2_ASAP7_75t_L node_clock_12 (.A(node_clk_11), .Y(node_clk_12));

  DFFHQNx1_ASAP7_75t_L link_capture (.CLK(clk_leaf), .D(link_rx_valid), .QN(link_q));
  DFFHQNx1_ASAP7_75t_L link_launch (.CLK(clk_leaf), .D(link_q), .QN(link_rx_credit));
  DFFHQNx1_ASAP7_75t_L rtr_capture (.CLK(clk_leaf), .D(rtr_rx_valid), .QN(rtr_q));
  DFFHQNx1_ASAP7_75t_L rtr_launch (.CLK(clk_leaf), .D(rtr_q), .QN(rtr_rx_credit));
  DFFHQNx1_ASAP7_75t_L node_capture (.CLK(node_clk_12), .D(node_rx_valid), .QN(node_q));
  DFFHQNx1_ASAP7_75t_L node_launch (.CLK(clk_leaf), .D(node_q), .QN(node_rx_credit));
  DFFHQNx1_ASAP7_75t_L reg_capture (.CLK(reg_clk_leaf), .D(reg_req), .QN(reg_q));
  DFFHQNx1_ASAP7_75t_L reg_launch (.CLK(reg_clk_leaf), .D(reg_q), .QN(reg_ack));
endmodule
