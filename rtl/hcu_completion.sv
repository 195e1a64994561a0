// Completion queue

module hcu_completion
  import hcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        push_valid,
  input  logic [FLIT_W-1:0]           push_flit,
  input  logic                        push_rclass,

  input  logic [1:0]                  credit_ok,
  output logic                        out_valid,
  output logic [FLIT_W-1:0]           out_flit,
  output logic                        out_vc,
  input  logic                        out_take,

  output logic [1:0]                  free_pulse
);

  localparam int DEPTH = COMPLETION_DEPTH;

  // slot state
  // The head search reads its own copy of the valid bits, so the push
  // search and the age matrix load the original alone. The keep attribute
  // on both stops synthesis from merging them.
  (* keep *) logic [DEPTH-1:0]   slot_valid;
  (* keep *) logic [DEPTH-1:0]   head_slot_valid;
  logic [DEPTH-1:0]              slot_vc;
  logic [DEPTH-1:0]              slot_rclass;
  logic [DEPTH-1:0][FLIT_W-1:0]  slot_flit;

  // Bit [i][j] is set when slot j was pushed before slot i. It is left out of
  // reset because every read is masked by slot_valid, and a push rewrites the
  // row of its slot and clears its column.
  logic [DEPTH-1:0][DEPTH-1:0]   older;

  // pick the lowest free slot
  logic [DEPTH-1:0] push_slot;

  always_comb begin
    push_slot = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        push_slot = DEPTH'(push_valid) << slot;
      end
    end
  end

  // find the oldest slot of each VC
  // Both heads depend on registers only. The late credit_ok selects between
  // them, which keeps the 544-bit selection off the credit path.
  logic [1:0][DEPTH-1:0]   head;
  logic [1:0][FLIT_W-1:0]  head_flit;
  logic [1:0]              head_any;
  logic                    vc1_first;

  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic [DEPTH-1:0] member;

    assign member = head_slot_valid & (vc == 1 ? slot_vc : ~slot_vc);
    assign head_any[vc] = |member;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_head
      assign head[vc][slot] = member[slot] && !(|(member & older[slot]));
    end

    always_comb begin
      head_flit[vc] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        head_flit[vc] = head_flit[vc] | ({FLIT_W{head[vc][slot]}} & slot_flit[slot]);
      end
    end
  end

  always_comb begin
    vc1_first = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      vc1_first = vc1_first | (head[0][slot] && (|(head[1] & older[slot])));
    end
  end

  // offer the oldest flit with credit
  logic [1:0] eligible;

  assign eligible = head_any & credit_ok;
  assign out_valid = |eligible;
  assign out_vc = eligible[1] && (!eligible[0] || vc1_first);
  assign out_flit = out_vc ? head_flit[1] : head_flit[0];

  // slot that leaves
  logic [DEPTH-1:0] leave_slot;

  assign leave_slot = !out_take ? '0 : out_vc ? head[1] : head[0];

  // slot flits
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [FLIT_W-1:0] value;
    logic              slot_clk;

    hcu_clock_gate u_slot_gate (
      .clk(clk),
      .rst(rst),
      .enable(push_slot[slot]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= push_flit;
    end

    assign slot_flit[slot] = value;
  end

  // slot control
  logic control_clk;

  hcu_clock_gate u_control_gate (
    .clk(clk),
    .rst(rst),
    .enable(push_valid || out_take),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  logic [DEPTH-1:0] valid_next;

  assign valid_next = (slot_valid & ~leave_slot) | push_slot;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      slot_valid <= '0;
      head_slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
      head_slot_valid <= valid_next;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push_slot[slot]) begin
        slot_vc[slot] <= push_flit[HDR_VC];
        slot_rclass[slot] <= push_rclass;
      end
    end
  end

  // update the age matrix
  for (genvar row = 0; row < DEPTH; row++) begin : g_age
    logic [DEPTH-1:0] row_bits;

    always_ff @(posedge control_clk) begin
      if (push_slot[row]) begin
        row_bits <= slot_valid;
      end else begin
        row_bits <= row_bits & ~push_slot;
      end
    end

    assign older[row] = row_bits;
  end

  // release pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      free_pulse <= '0;
    end else begin
      free_pulse[0] <= out_take && !(|(leave_slot & slot_rclass));
      free_pulse[1] <= out_take && (|(leave_slot & slot_rclass));
    end
  end

  // check queue use
  assert property (@(posedge clk) disable iff (rst) !(push_valid && (&slot_valid)));
  assert property (@(posedge clk) disable iff (rst) !(out_take && !out_valid));

  // check the copy
  assert property (@(posedge clk) disable iff (rst) head_slot_valid == slot_valid);

endmodule
