// Halo combining unit

module hcu
  import hcu_pkg::*;
(
  // core clock and reset
  input  logic               clk,
  input  logic               rst_n,

  // link, west
  input  logic               link_rx_valid,
  input  logic [FLIT_W-1:0]  link_rx_flit,
  output logic [1:0]         link_rx_credit,
  output logic               link_tx_valid,
  output logic [FLIT_W-1:0]  link_tx_flit,
  input  logic [1:0]         link_tx_credit,

  // router, east
  input  logic               rtr_rx_valid,
  input  logic [FLIT_W-1:0]  rtr_rx_flit,
  output logic [1:0]         rtr_rx_credit,
  output logic               rtr_tx_valid,
  output logic [FLIT_W-1:0]  rtr_tx_flit,
  input  logic [3:0]         rtr_tx_credit,

  // local node, south
  input  logic               node_rx_valid,
  input  logic [FLIT_W-1:0]  node_rx_flit,
  output logic [1:0]         node_rx_credit,
  output logic               node_tx_valid,
  output logic [FLIT_W-1:0]  node_tx_flit,
  input  logic [3:0]         node_tx_credit,

  // register port, north
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [5:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // test
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [16:0]        scan_in,
  output logic [16:0]        scan_out
);

endmodule
