// Accumulate pipeline

module hcu_accum
  import hcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  input  logic                                          m_valid,
  input  logic                                          m_pass,
  input  logic [1:0]                                    m_queue,
  input  logic                                          m_keep,
  input  logic                                          m_first,
  input  logic                                          m_last,
  input  logic                                          m_dest,
  input  logic                                          m_rclass,
  input  logic [SLOT_W-1:0]                             m_address,
  input  logic [HDR_W-1:0]                              m_header,

  input  logic [CHARGE_QUEUES-1:0][VALUES*VALUE_W-1:0]  taken_values,

  output logic                                          read_enable,
  output logic [SLOT_W-1:0]                             read_address,
  output logic                                          read_half,
  input  logic [LANES*VALUE_W-1:0]                      read_data,

  output logic                                          write_enable,
  output logic [SLOT_W-1:0]                             write_address,
  output logic                                          write_half,
  output logic [LANES*VALUE_W-1:0]                      write_data,

  output logic [1:0]                                    push_valid,
  output logic [FLIT_W-1:0]                             push_flit,
  output logic                                          push_rclass
);

  localparam int PASS_W = LANES * VALUE_W;

  // select the values of this pass
  logic [VALUES*VALUE_W-1:0] flit_values;
  logic [PASS_W-1:0]         pass_values;

  assign flit_values = taken_values[m_queue];

  if (PASSES > 1) begin : g_halves
    assign pass_values = m_pass ? flit_values[PASS_W +: PASS_W] : flit_values[0 +: PASS_W];
  end else begin : g_whole
    assign pass_values = flit_values;
  end

  // stage R
  // The second pass repeats the flags that the first pass left in R, because
  // the arrival was counted once, in the first pass.
  logic                r_valid;
  logic [SLOT_W-1:0]   r_address;
  logic                r_half;
  logic                r_first;
  logic                r_last;
  logic                r_dest;
  logic                r_rclass;
  logic [HDR_W-1:0]    r_header;
  logic [PASS_W-1:0]   r_values;
  logic                r_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_valid && (m_pass ? r_valid : m_keep);
    end
  end

  hcu_clock_gate u_r_gate (
    .clk(clk),
    .rst(rst),
    .enable(m_valid),
    .scan_en(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (!m_pass) begin
      r_address <= m_address;
      r_first <= m_first;
      r_last <= m_last;
      r_dest <= m_dest;
      r_rclass <= m_rclass;
      r_header <= m_header;
    end
    r_half <= m_pass;
    r_values <= pass_values;
  end

  // compare with the flits one and two ahead
  logic x_valid;
  logic [SLOT_W-1:0] x_address;
  logic x_half;
  logic w_valid;
  logic [SLOT_W-1:0] w_address;
  logic w_half;
  logic near_match;
  logic far_match;
  logic take_sum_next;
  logic take_delayed_next;
  logic take_sram_next;

  assign near_match = x_valid && (x_address == r_address) && (x_half == r_half);
  assign far_match = w_valid && (w_address == r_address) && (w_half == r_half);

  assign take_sum_next = !r_first && near_match;
  assign take_delayed_next = !r_first && !near_match && far_match;
  assign take_sram_next = !r_first && !near_match && !far_match;

  // SRAM read
  // A read is made only when its data is used. This also keeps reads off a
  // word that the distance-2 flit writes on the same edge.
  assign read_enable = r_valid && take_sram_next;
  assign read_address = r_address;
  assign read_half = r_half;

  // stage X
  logic             x_last;
  logic             x_dest;
  logic             x_rclass;
  logic [HDR_W-1:0] x_header;
  logic             x_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= r_valid;
    end
  end

  hcu_clock_gate u_x_gate (
    .clk(clk),
    .rst(rst),
    .enable(r_valid),
    .scan_en(scan_en),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_address <= r_address;
    x_half <= r_half;
    x_last <= r_last;
    x_dest <= r_dest;
    x_rclass <= r_rclass;
    x_header <= r_header;
  end

  // lanes
  logic [PASS_W-1:0] sums;

  // Only a two-pass push reads the distance-2 sums outside the lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PASS_W-1:0] sums_delayed;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hcu_accum_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(r_valid),
      .operand_next(r_values[lane*VALUE_W +: VALUE_W]),
      .take_sum_next(take_sum_next),
      .take_delayed_next(take_delayed_next),
      .take_sram_next(take_sram_next),
      .sram_data(read_data[lane*VALUE_W +: VALUE_W]),
      .sum_load(x_valid),
      .delayed_load(w_valid),
      .sum(sums[lane*VALUE_W +: VALUE_W]),
      .sum_delayed(sums_delayed[lane*VALUE_W +: VALUE_W])
    );
  end

  // stage W
  logic             w_last;
  logic             w_dest;
  logic             w_rclass;
  logic [HDR_W-1:0] w_header;
  logic             w_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= x_valid;
    end
  end

  hcu_clock_gate u_w_gate (
    .clk(clk),
    .rst(rst),
    .enable(x_valid),
    .scan_en(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_address <= x_address;
    w_half <= x_half;
    w_last <= x_last;
    w_dest <= x_dest;
    w_rclass <= x_rclass;
    w_header <= x_header;
  end

  // Write back every sum except that of a drained flit.
  assign write_enable = w_valid && !w_last;
  assign write_address = w_address;
  assign write_half = w_half;
  assign write_data = sums;

  // Push a drained flit after its last pass. With two passes the first
  // half's sums are then in the distance-2 registers.
  logic push;

  assign push = w_valid && w_last && (w_half == 1'(PASSES - 1));
  assign push_valid[0] = push && !w_dest;
  assign push_valid[1] = push && w_dest;
  assign push_rclass = w_rclass;

  if (PASSES > 1) begin : g_push_halves
    assign push_flit = {sums, sums_delayed, w_header};
  end else begin : g_push_whole
    assign push_flit = {sums, w_header};
  end

  // check that no word is read and written on one edge
  assert property (@(posedge clk) disable iff (rst) !(read_enable && write_enable && (read_address == write_address) && (read_half == write_half)));

endmodule
