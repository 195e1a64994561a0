// Control and status registers

module hcu_regs (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [5:0]                  access_addr,
  input  logic [31:0]                 access_wdata,
  output logic [31:0]                 access_rdata,

  output logic                        charge_enable,
  output logic                        potential_enable,
  output logic                        dateline,
  output logic [8:0]                  tag_base,

  input  logic [5:0]                  entries_open,
  input  logic                        err_zero,
  input  logic [1:0]                  err_class,
  input  logic                        err_mismatch,
  input  logic                        err_extra
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_TAG_BASE = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ERR_ZERO = 6'h04;
  localparam logic [5:0] ADDR_ERR_CLASS = 6'h05;
  localparam logic [5:0] ADDR_ERR_MISMATCH = 6'h06;
  localparam logic [5:0] ADDR_ERR_EXTRA = 6'h07;

  localparam int ERRORS = 4;
  localparam int ERR_W = 16;

  logic write_ctrl;
  logic write_tag_base;

  assign write_ctrl = access_valid && access_write && (access_addr == ADDR_CTRL);
  assign write_tag_base = access_valid && access_write && (access_addr == ADDR_TAG_BASE);

  // CTRL
  logic ctrl_clk;

  hcu_clock_gate u_ctrl_gate (
    .clk(clk),
    .rst(rst),
    .enable(write_ctrl),
    .scan_en(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      charge_enable <= 1'b1;
      potential_enable <= 1'b1;
      dateline <= 1'b0;
    end else begin
      charge_enable <= access_wdata[0];
      potential_enable <= access_wdata[1];
      dateline <= access_wdata[2];
    end
  end

  // TAG_BASE
  logic tag_base_clk;

  hcu_clock_gate u_tag_base_gate (
    .clk(clk),
    .rst(rst),
    .enable(write_tag_base),
    .scan_en(scan_en),
    .gated_clk(tag_base_clk)
  );

  always_ff @(posedge tag_base_clk) begin
    if (rst) begin
      tag_base <= '0;
    end else begin
      tag_base <= access_wdata[8:0];
    end
  end

  // error counters
  // A clearing write wins over an error counted in the same cycle. The
  // class counter takes up to two errors per cycle, one from each path, and
  // a carry out of the sum saturates the count at all ones.
  logic [ERRORS-1:0][1:0]        err_step;
  logic [ERRORS-1:0][ERR_W-1:0]  err_count;

  assign err_step[0] = {1'b0, err_zero};
  assign err_step[1] = {err_class[0] && err_class[1], err_class[0] ^ err_class[1]};
  assign err_step[2] = {1'b0, err_mismatch};
  assign err_step[3] = {1'b0, err_extra};

  for (genvar index = 0; index < ERRORS; index++) begin : g_error
    logic             clear;
    logic [ERR_W:0]   sum;
    logic             count_clk;

    assign clear = access_valid && access_write && (access_addr == ADDR_ERR_ZERO + 6'(index));
    assign sum = {1'b0, err_count[index]} + (ERR_W + 1)'(err_step[index]);

    hcu_clock_gate u_count_gate (
      .clk(clk),
      .rst(rst),
      .enable(clear || (err_step[index] != '0)),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || clear) begin
        err_count[index] <= '0;
      end else begin
        err_count[index] <= sum[ERR_W-1:0] | {ERR_W{sum[ERR_W]}};
      end
    end
  end

  // read mux
  always_comb begin
    case (access_addr)
      ADDR_CTRL:         access_rdata = {29'd0, dateline, potential_enable, charge_enable};
      ADDR_TAG_BASE:     access_rdata = {23'd0, tag_base};
      ADDR_STATUS:       access_rdata = {26'd0, entries_open};
      ADDR_ERR_ZERO:     access_rdata = {16'd0, err_count[0]};
      ADDR_ERR_CLASS:    access_rdata = {16'd0, err_count[1]};
      ADDR_ERR_MISMATCH: access_rdata = {16'd0, err_count[2]};
      ADDR_ERR_EXTRA:    access_rdata = {16'd0, err_count[3]};
      default:           access_rdata = '0;
    endcase
  end

endmodule
