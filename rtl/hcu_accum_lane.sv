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
  // which would drive every lane's mux bits from one select net.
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

  // forwarding mux
  // With no select set (first contribution) the old value is zero.
  logic [VALUE_W-1:0] old_value;

  assign old_value = ({VALUE_W{take_sum}} & sum) | ({VALUE_W{take_delayed}} & sum_delayed) | ({VALUE_W{take_sram}} & sram_data);

  // Kogge-Stone adder
  // The carries are written out as a prefix tree so that the loop keeps
  // five prefix levels whatever adder map synthesis would pick for a plain +.
  localparam int LEVELS = 5;

  logic [LEVELS:0][VALUE_W-1:0]   carry_generate;
  logic [LEVELS-1:0][VALUE_W-1:0] carry_propagate;
  logic [VALUE_W-1:0]             half_sum;
  logic [VALUE_W-1:0]             sum_next;

  assign half_sum = operand ^ old_value;
  assign carry_generate[0] = operand & old_value;
  assign carry_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < VALUE_W; position++) begin : g_position
      if (position >= SPAN) begin : g_combine
        assign carry_generate[level+1][position] = carry_generate[level][position] | (carry_propagate[level][position] & carry_generate[level][position-SPAN]);
      end else begin : g_pass
        assign carry_generate[level+1][position] = carry_generate[level][position];
      end

      if (level < LEVELS - 1) begin : g_propagate
        if (position >= SPAN) begin : g_combine
          assign carry_propagate[level+1][position] = carry_propagate[level][position] & carry_propagate[level][position-SPAN];
        end else begin : g_pass
          assign carry_propagate[level+1][position] = carry_propagate[level][position];
        end
      end
    end
  end

  assign sum_next = half_sum ^ {carry_generate[LEVELS][VALUE_W-2:0], 1'b0};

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
