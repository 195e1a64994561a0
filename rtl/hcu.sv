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

  // resets
  logic rst_sync_n;
  logic reg_rst_sync_n;
  logic rst;
  logic reg_rst;

  hcu_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_sync_n)
  );

  hcu_sync u_reg_rst_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_rst_sync_n)
  );

  // In test mode the reset pins bypass the synchronizers.
  assign rst = test_mode ? !rst_n : !rst_sync_n;
  assign reg_rst = test_mode ? !reg_rst_n : !reg_rst_sync_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // registers
  logic               access_valid;
  logic               access_write;
  logic [5:0]         access_addr;
  logic [31:0]        access_wdata;
  logic [31:0]        access_rdata;
  logic               charge_enable;
  logic               potential_enable;
  logic               dateline;
  logic [OWNER_W-1:0] tag_base;
  logic [5:0]         entries_open;
  logic               err_zero;
  logic [1:0]         err_class;
  logic               err_mismatch;
  logic               err_extra;

  hcu_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  hcu_regs u_regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .charge_enable(charge_enable),
    .potential_enable(potential_enable),
    .dateline(dateline),
    .tag_base(tag_base),
    .entries_open(entries_open),
    .err_zero(err_zero),
    .err_class(err_class),
    .err_mismatch(err_mismatch),
    .err_extra(err_extra)
  );

  // charge ingress
  // Stage A reads only the registered head headers, so the full heads of
  // the charge queues are left open.
  logic [1:0]              link_head_valid;
  logic [1:0][HDR_W-1:0]   link_head_header;
  logic [1:0]              link_head_pop;
  logic [1:0][FLIT_W-1:0]  link_taken_flit;
  logic [1:0]              node_head_valid;
  logic [1:0][HDR_W-1:0]   node_head_header;
  logic [1:0]              node_head_pop;
  logic [1:0][FLIT_W-1:0]  node_taken_flit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][FLIT_W-1:0]  link_head_flit;
  logic [1:0][FLIT_W-1:0]  node_head_flit;
  /* verilator lint_on UNUSEDSIGNAL */

  hcu_ingress u_link_rx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rx_valid(link_rx_valid),
    .rx_flit(link_rx_flit),
    .rx_credit(link_rx_credit),
    .head_valid(link_head_valid),
    .head_flit(link_head_flit),
    .head_header(link_head_header),
    .head_pop(link_head_pop),
    .taken_flit(link_taken_flit)
  );

  hcu_ingress u_node_rx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rx_valid(node_rx_valid),
    .rx_flit(node_rx_flit),
    .rx_credit(node_rx_credit),
    .head_valid(node_head_valid),
    .head_flit(node_head_flit),
    .head_header(node_head_header),
    .head_pop(node_head_pop),
    .taken_flit(node_taken_flit)
  );

  // charge queues, index {node, VC}
  logic [CHARGE_QUEUES-1:0][HDR_W-1:0]                  queue_full_header;
  logic [CHARGE_QUEUES-1:0][FLIT_W-1:0]                 queue_taken_flit;
  logic [CHARGE_QUEUES-1:0]                             queue_head_valid;
  logic [CHARGE_QUEUES-1:0]                             queue_head_class;
  logic [CHARGE_QUEUES-1:0][HDR_EXPECT_LO+COUNT_W-1:0]  queue_head_header;
  logic [CHARGE_QUEUES-1:0]                             queue_head_pop;
  logic [CHARGE_QUEUES-1:0][VALUES*VALUE_W-1:0]         queue_taken_values;

  assign queue_full_header = {node_head_header, link_head_header};
  assign queue_taken_flit = {node_taken_flit, link_taken_flit};
  assign queue_head_valid = {node_head_valid, link_head_valid};
  assign link_head_pop = queue_head_pop[1:0];
  assign node_head_pop = queue_head_pop[3:2];

  for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_queue
    assign queue_head_class[queue] = queue_full_header[queue][HDR_CLASS];
    assign queue_head_header[queue] = queue_full_header[queue][HDR_EXPECT_LO+COUNT_W-1:0];
    assign queue_taken_values[queue] = queue_taken_flit[queue][FLIT_W-1:HDR_W];
  end

  // tag matcher, stage A
  logic                m_valid;
  logic                m_pass;
  logic [1:0]          m_queue;
  logic                m_keep;
  logic                m_first;
  logic                m_last;
  logic                m_dest;
  logic                m_rclass;
  logic [SLOT_W-1:0]   m_address;
  logic [HDR_W-1:0]    m_header;
  logic [1:0][1:0]     free_pulse;

  hcu_tag_match u_tag_match (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .charge_enable(charge_enable),
    .tag_base(tag_base),
    .head_valid(queue_head_valid),
    .head_class(queue_head_class),
    .head_header(queue_head_header),
    .head_pop(queue_head_pop),
    .m_valid(m_valid),
    .m_pass(m_pass),
    .m_queue(m_queue),
    .m_keep(m_keep),
    .m_first(m_first),
    .m_last(m_last),
    .m_dest(m_dest),
    .m_rclass(m_rclass),
    .m_address(m_address),
    .m_header(m_header),
    .free_pulse(free_pulse),
    .entries_open(entries_open),
    .err_zero(err_zero),
    .err_class(err_class[0]),
    .err_mismatch(err_mismatch),
    .err_extra(err_extra)
  );

  // accumulators, stages M to W
  logic                      read_enable;
  logic [SLOT_W-1:0]         read_address;
  logic                      read_half;
  logic [LANES*VALUE_W-1:0]  read_data;
  logic                      write_enable;
  logic [SLOT_W-1:0]         write_address;
  logic                      write_half;
  logic [LANES*VALUE_W-1:0]  write_data;
  logic [1:0]                push_valid;
  logic [FLIT_W-1:0]         push_flit;
  logic                      push_rclass;

  hcu_accum u_accum (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .m_valid(m_valid),
    .m_pass(m_pass),
    .m_queue(m_queue),
    .m_keep(m_keep),
    .m_first(m_first),
    .m_last(m_last),
    .m_dest(m_dest),
    .m_rclass(m_rclass),
    .m_address(m_address),
    .m_header(m_header),
    .taken_values(queue_taken_values),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_half(read_half),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_half(write_half),
    .write_data(write_data),
    .push_valid(push_valid),
    .push_flit(push_flit),
    .push_rclass(push_rclass)
  );

  hcu_psum_buffer u_psum_buffer (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_half(read_half),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_half(write_half),
    .write_data(write_data)
  );

  // completion queues, dest 0 router and 1 node
  logic               rtr_charge_valid;
  logic [FLIT_W-1:0]  rtr_charge_flit;
  logic               rtr_charge_vc;
  logic               rtr_charge_take;
  logic [1:0]         rtr_charge_credit_ok;
  logic               node_charge_valid;
  logic [FLIT_W-1:0]  node_charge_flit;
  logic               node_charge_vc;
  logic               node_charge_take;
  logic [1:0]         node_charge_credit_ok;

  hcu_completion u_rtr_completion (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(push_valid[0]),
    .push_flit(push_flit),
    .push_rclass(push_rclass),
    .credit_ok(rtr_charge_credit_ok),
    .out_valid(rtr_charge_valid),
    .out_flit(rtr_charge_flit),
    .out_vc(rtr_charge_vc),
    .out_take(rtr_charge_take),
    .free_pulse(free_pulse[0])
  );

  hcu_completion u_node_completion (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(push_valid[1]),
    .push_flit(push_flit),
    .push_rclass(push_rclass),
    .credit_ok(node_charge_credit_ok),
    .out_valid(node_charge_valid),
    .out_flit(node_charge_flit),
    .out_vc(node_charge_vc),
    .out_take(node_charge_take),
    .free_pulse(free_pulse[1])
  );

  // potential ingress and replication
  logic [1:0]              rtr_head_valid;
  logic [1:0][FLIT_W-1:0]  rtr_head_flit;
  logic [1:0]              rtr_head_pop;
  // Replication reads the full head only, so the header copy and the taken
  // flit of rtr_rx are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][HDR_W-1:0]   rtr_head_header;
  logic [1:0][FLIT_W-1:0]  rtr_taken_flit;
  /* verilator lint_on UNUSEDSIGNAL */

  hcu_ingress #(
    .FULL_HEAD(1'b1)
  ) u_rtr_rx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rx_valid(rtr_rx_valid),
    .rx_flit(rtr_rx_flit),
    .rx_credit(rtr_rx_credit),
    .head_valid(rtr_head_valid),
    .head_flit(rtr_head_flit),
    .head_header(rtr_head_header),
    .head_pop(rtr_head_pop),
    .taken_flit(rtr_taken_flit)
  );

  logic               link_copy_valid;
  logic [FLIT_W-1:0]  link_copy_flit;
  logic               link_copy_vc;
  logic [1:0]         link_copy_credit_ok;
  logic               link_copy_take;
  logic               node_copy_valid;
  logic [FLIT_W-1:0]  node_copy_flit;
  logic               node_copy_vc;
  logic [1:0]         node_copy_credit_ok;
  logic               node_copy_take;
  logic               rtr_copy_valid;
  logic [FLIT_W-1:0]  rtr_copy_flit;
  logic               rtr_copy_vc;
  logic [1:0]         rtr_copy_credit_ok;
  logic               rtr_copy_take;

  hcu_replicate u_replicate (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .potential_enable(potential_enable),
    .dateline(dateline),
    .head_valid(rtr_head_valid),
    .head_flit(rtr_head_flit),
    .head_pop(rtr_head_pop),
    .err_class(err_class[1]),
    .link_valid(link_copy_valid),
    .link_flit(link_copy_flit),
    .link_vc(link_copy_vc),
    .link_credit_ok(link_copy_credit_ok),
    .link_take(link_copy_take),
    .node_valid(node_copy_valid),
    .node_flit(node_copy_flit),
    .node_vc(node_copy_vc),
    .node_credit_ok(node_copy_credit_ok),
    .node_take(node_copy_take),
    .rtr_valid(rtr_copy_valid),
    .rtr_flit(rtr_copy_flit),
    .rtr_vc(rtr_copy_vc),
    .rtr_credit_ok(rtr_copy_credit_ok),
    .rtr_take(rtr_copy_take)
  );

  // egress
  // The link egress carries potentials only, on credit bits [1:0].
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] link_charge_credit_ok;
  logic       link_charge_take;
  /* verilator lint_on UNUSEDSIGNAL */

  hcu_egress #(
    .CHARGE_CLASS(1'b0)
  ) u_link_tx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tx_valid(link_tx_valid),
    .tx_flit(link_tx_flit),
    .tx_credit({2'b00, link_tx_credit}),
    .charge_credit_ok(link_charge_credit_ok),
    .potential_credit_ok(link_copy_credit_ok),
    .charge_valid(1'b0),
    .charge_flit('0),
    .charge_vc(1'b0),
    .charge_take(link_charge_take),
    .potential_valid(link_copy_valid),
    .potential_flit(link_copy_flit),
    .potential_vc(link_copy_vc),
    .potential_take(link_copy_take)
  );

  hcu_egress #(
    .CHARGE_CLASS(1'b1)
  ) u_rtr_tx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tx_valid(rtr_tx_valid),
    .tx_flit(rtr_tx_flit),
    .tx_credit(rtr_tx_credit),
    .charge_credit_ok(rtr_charge_credit_ok),
    .potential_credit_ok(rtr_copy_credit_ok),
    .charge_valid(rtr_charge_valid),
    .charge_flit(rtr_charge_flit),
    .charge_vc(rtr_charge_vc),
    .charge_take(rtr_charge_take),
    .potential_valid(rtr_copy_valid),
    .potential_flit(rtr_copy_flit),
    .potential_vc(rtr_copy_vc),
    .potential_take(rtr_copy_take)
  );

  hcu_egress #(
    .CHARGE_CLASS(1'b1)
  ) u_node_tx (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tx_valid(node_tx_valid),
    .tx_flit(node_tx_flit),
    .tx_credit(node_tx_credit),
    .charge_credit_ok(node_charge_credit_ok),
    .potential_credit_ok(node_copy_credit_ok),
    .charge_valid(node_charge_valid),
    .charge_flit(node_charge_flit),
    .charge_vc(node_charge_vc),
    .charge_take(node_charge_take),
    .potential_valid(node_copy_valid),
    .potential_flit(node_copy_flit),
    .potential_vc(node_copy_vc),
    .potential_take(node_copy_take)
  );

endmodule
