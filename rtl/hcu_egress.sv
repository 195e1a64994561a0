// Egress port

module hcu_egress
  import hcu_pkg::*;
#(
  parameter bit CHARGE_CLASS = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  output logic                        tx_valid,
  output logic [FLIT_W-1:0]           tx_flit,
  input  logic [3:0]                  tx_credit,

  output logic [1:0]                  charge_credit_ok,
  output logic [1:0]                  potential_credit_ok,

  input  logic                        charge_valid,
  input  logic [FLIT_W-1:0]           charge_flit,
  input  logic                        charge_vc,
  output logic                        charge_take,

  input  logic                        potential_valid,
  input  logic [FLIT_W-1:0]           potential_flit,
  input  logic                        potential_vc,
  output logic                        potential_take
);

  // credit pulse registers
  logic [3:0] credit_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= tx_credit;
    end
  end

  // Map the classes onto the credit bits. An egress without the charge class
  // takes its potential credits on bits [1:0], as link_tx does.
  logic [1:0] charge_pulse;
  logic [1:0] potential_pulse;

  assign charge_pulse = CHARGE_CLASS ? credit_pulse[1:0] : 2'b00;
  assign potential_pulse = CHARGE_CLASS ? credit_pulse[3:2] : credit_pulse[1:0];

  // credit counters
  logic [1:0][CREDIT_W-1:0] charge_count;
  logic [1:0][CREDIT_W-1:0] potential_count;
  logic [1:0]               charge_send;
  logic [1:0]               potential_send;

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    assign charge_credit_ok[vc] = (charge_count[vc] != '0) || charge_pulse[vc];
    assign potential_credit_ok[vc] = (potential_count[vc] != '0) || potential_pulse[vc];
    assign charge_send[vc] = charge_take && (charge_vc == 1'(vc));
    assign potential_send[vc] = potential_take && (potential_vc == 1'(vc));

    always_ff @(posedge clk) begin
      if (rst) begin
        charge_count[vc] <= '0;
        potential_count[vc] <= '0;
      end else begin
        charge_count[vc] <= charge_count[vc] + CREDIT_W'(charge_pulse[vc]) - CREDIT_W'(charge_send[vc]);
        potential_count[vc] <= potential_count[vc] + CREDIT_W'(potential_pulse[vc]) - CREDIT_W'(potential_send[vc]);
      end
    end

    // check counter range
    assert property (@(posedge clk) disable iff (rst) !(charge_pulse[vc] && !charge_send[vc] && (charge_count[vc] == '1)));
    assert property (@(posedge clk) disable iff (rst) !(potential_pulse[vc] && !potential_send[vc] && (potential_count[vc] == '1)));
  end

  // class arbitration
  logic charge_ready;
  logic potential_ready;
  logic prefer_potential;

  assign charge_ready = CHARGE_CLASS && charge_valid && charge_credit_ok[charge_vc];
  assign potential_ready = potential_valid && potential_credit_ok[potential_vc];
  assign potential_take = potential_ready && (prefer_potential || !charge_ready);
  assign charge_take = charge_ready && !potential_take;

  // Point the priority at the class that did not send, so that the two
  // classes alternate while both are ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_potential <= 1'b0;
    end else if (charge_take || potential_take) begin
      prefer_potential <= charge_take;
    end
  end

  // output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= charge_take || potential_take;
    end
  end

  hcu_clock_gate u_output_gate (
    .clk(clk),
    .rst(rst),
    .enable(charge_take || potential_take),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    tx_flit <= potential_take ? potential_flit : charge_flit;
  end

endmodule
