// Accumulate lane

module hcu_accum_lane
  import hcu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                load,
  input  logic [VALUE_W-1:0]  operand_next,
  input  logic                take_sum_next,
  input  logic                take_delayed_next,
  input  logic                take_sram_next,

  input  logic [VALUE_W-1:0]  sram_data,

  input  logic                sum_load,
  input  logic                delayed_load,
  output logic [VALUE_W-1:0]  sum,
  output logic [VALUE_W-1:0]  sum_delayed
);

  // operand and forward selects
  // Every lane keeps its own select flops on its own gated clock, next to
  // its adder. The keep attribute stops synthesis from merging the copies,
  // which would put one select net across all 512 mux bits.
  logic                operand_clk;
  logic [VALUE_W-1:0]  operand;
  (* keep *) logic     take_sum;
  (* keep *) logic     take_delayed;
  (* keep *) logic     take_sram;

  hcu_clock_gate u_operand_gate (
    .clk(clk),
    .rst(rst),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
    take_sum <= take_sum_next;
    take_delayed <= take_delayed_next;
    take_sram <= take_sram_next;
  end

  // forwarding mux and adder
  // With no select set (first contribution) the old value is zero.
  logic [VALUE_W-1:0] old_value;
  logic [VALUE_W-1:0] sum_next;

  assign old_value = ({VALUE_W{take_sum}} & sum) | ({VALUE_W{take_delayed}} & sum_delayed) | ({VALUE_W{take_sram}} & sram_data);
  assign sum_next = operand + old_value;

  // sum register
  logic sum_clk;

  hcu_clock_gate u_sum_gate (
    .clk(clk),
    .rst(rst),
    .enable(sum_load),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // distance-2 register
  logic delayed_clk;

  hcu_clock_gate u_delayed_gate (
    .clk(clk),
    .rst(rst),
    .enable(delayed_load),
    .scan_en(scan_en),
    .gated_clk(delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    sum_delayed <= sum;
  end

endmodule
