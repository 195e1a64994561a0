// Potential replication

module hcu_replicate
  import hcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        potential_enable,
  input  logic                        dateline,

  input  logic [1:0]                  head_valid,
  input  logic [1:0][FLIT_W-1:0]      head_flit,
  output logic [1:0]                  head_pop,
  output logic                        err_class,

  output logic                        link_valid,
  output logic [FLIT_W-1:0]           link_flit,
  output logic                        link_vc,
  input  logic [1:0]                  link_credit_ok,
  input  logic                        link_take,

  output logic                        node_valid,
  output logic [FLIT_W-1:0]           node_flit,
  output logic                        node_vc,
  input  logic [1:0]                  node_credit_ok,
  input  logic                        node_take,

  output logic                        rtr_valid,
  output logic [FLIT_W-1:0]           rtr_flit,
  output logic                        rtr_vc,
  input  logic [1:0]                  rtr_credit_ok,
  input  logic                        rtr_take
);

  localparam int LINK = 0;
  localparam int NODE = 1;
  localparam int RTR = 2;

  // holding registers, one per VC
  logic [1:0][FLIT_W-1:0] hold_flit;
  logic [1:0][2:0]        hold_mask;
  logic [1:0]             hold_link_vc;

  // per-output choice between the two holding registers
  logic [2:0][1:0]        offer;
  logic [2:0]             chosen;
  logic [2:0]             taken;
  logic [2:0]             turn;
  logic [2:0][1:0]        credit_ok;
  logic [1:0][2:0]        copy_vc;

  assign credit_ok[LINK] = link_credit_ok;
  assign credit_ok[NODE] = node_credit_ok;
  assign credit_ok[RTR] = rtr_credit_ok;
  assign taken[LINK] = link_take;
  assign taken[NODE] = node_take;
  assign taken[RTR] = rtr_take;

  // VC that each copy leaves on
  for (genvar vc = 0; vc < 2; vc++) begin : g_copy_vc
    assign copy_vc[vc][LINK] = hold_link_vc[vc];
    assign copy_vc[vc][NODE] = hold_flit[vc][HDR_VC];
    assign copy_vc[vc][RTR] = 1'b0;
  end

  // Offer a copy only with credit for its own VC. When both holding
  // registers have a copy ready for one output, the turn bit alternates.
  for (genvar port = 0; port < 3; port++) begin : g_output
    for (genvar vc = 0; vc < 2; vc++) begin : g_offer
      assign offer[port][vc] = hold_mask[vc][port] && credit_ok[port][copy_vc[vc][port]];
    end

    assign chosen[port] = offer[port][1] && (!offer[port][0] || turn[port]);

    always_ff @(posedge clk) begin
      if (rst) begin
        turn[port] <= 1'b0;
      end else if (taken[port]) begin
        turn[port] <= !chosen[port];
      end
    end
  end

  // copies with their headers
  assign link_valid = |offer[LINK];
  assign link_vc = chosen[LINK] ? copy_vc[1][LINK] : copy_vc[0][LINK];
  assign node_valid = |offer[NODE];
  assign node_vc = chosen[NODE] ? copy_vc[1][NODE] : copy_vc[0][NODE];
  assign rtr_valid = |offer[RTR];
  assign rtr_vc = 1'b0;

  always_comb begin
    link_flit = chosen[LINK] ? hold_flit[1] : hold_flit[0];
    link_flit[HDR_VC] = link_vc;
    link_flit[HDR_TURNED] = 1'b0;
  end

  assign node_flit = chosen[NODE] ? hold_flit[1] : hold_flit[0];

  always_comb begin
    rtr_flit = chosen[RTR] ? hold_flit[1] : hold_flit[0];
    rtr_flit[HDR_VC] = 1'b0;
    rtr_flit[HDR_TURNED] = 1'b1;
  end

  // load, drop and release per VC
  logic [1:0] drop_request;
  logic [1:0] drop;
  logic [1:0] load;
  logic       drop_turn;

  for (genvar vc = 0; vc < 2; vc++) begin : g_hold
    logic [FLIT_W-1:0] flit;
    logic [2:0]        mask;
    logic              link_vc_bit;
    logic [2:0]        leaving;
    logic [2:0]        remaining;
    logic              hold_clk;
    logic              mask_clk;

    for (genvar port = 0; port < 3; port++) begin : g_leaving
      assign leaving[port] = taken[port] && (chosen[port] == 1'(vc));
    end

    assign remaining = mask & ~leaving;
    assign drop_request[vc] = potential_enable && head_valid[vc] && !head_flit[vc][HDR_CLASS];
    assign load[vc] = potential_enable && head_valid[vc] && head_flit[vc][HDR_CLASS] && (remaining == '0);
    assign head_pop[vc] = load[vc] || drop[vc];

    hcu_clock_gate u_hold_gate (
      .clk(clk),
      .rst(rst),
      .enable(load[vc]),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      flit <= head_flit[vc];
      link_vc_bit <= dateline || head_flit[vc][HDR_VC];
    end

    assign hold_flit[vc] = flit;
    assign hold_link_vc[vc] = link_vc_bit;

    // The router copy is made only for a flit that has not turned yet.
    hcu_clock_gate u_mask_gate (
      .clk(clk),
      .rst(rst),
      .enable(load[vc] || (leaving != '0)),
      .scan_en(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        mask <= '0;
      end else if (load[vc]) begin
        mask <= {!head_flit[vc][HDR_TURNED], 2'b11};
      end else begin
        mask <= remaining;
      end
    end

    assign hold_mask[vc] = mask;
  end

  // Drop one wrong-class flit per cycle, alternating between the VCs, so
  // that every drop gets its own error pulse.
  assign drop[0] = drop_request[0] && (!drop_request[1] || !drop_turn);
  assign drop[1] = drop_request[1] && (!drop_request[0] || drop_turn);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_turn <= 1'b0;
      err_class <= 1'b0;
    end else begin
      if (drop != '0) begin
        drop_turn <= drop[0];
      end
      err_class <= |drop;
    end
  end

endmodule
