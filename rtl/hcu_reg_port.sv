// Register port crossing

module hcu_reg_port (
  input  logic                        reg_clk,
  input  logic                        reg_rst,
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [5:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  output logic                        access_valid,
  output logic                        access_write,
  output logic [5:0]                  access_addr,
  output logic [31:0]                 access_wdata,
  input  logic [31:0]                 access_rdata
);

  // reg_clk side: request pin register
  logic req_pin;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  // reg_clk side: handshake state
  // A new request starts only once the done flag from the core is low, so
  // an access cut short by reg_rst finishes in the core before the next one
  // is passed on. The request flag stays high until the master lowers
  // reg_req, so a core reset before that repeats the access.
  logic request;
  logic done_sync;
  logic start;
  logic finish;
  logic release_ack;

  assign start = req_pin && !request && !done_sync;
  assign finish = request && !reg_ack && done_sync;
  assign release_ack = reg_ack && !req_pin;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (release_ack) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // reg_clk side: held request fields
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_clk;

  hcu_clock_gate u_hold_gate (
    .clk(reg_clk),
    .rst(reg_rst),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  // Load only on start, because the gate also opens in reset and the core
  // may be sampling these registers then.
  always_ff @(posedge hold_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // request into clk
  logic req_sync;

  hcu_sync u_req_sync (
    .clk(clk),
    .d(request),
    .q(req_sync)
  );

  // clk side: access and done flag
  // The held fields are stable from the edge that raised the request, so
  // they are taken into clk registers only once the synchronized request
  // qualifies them.
  logic done;
  logic core_start;
  logic access_clk;

  assign core_start = req_sync && !done && !access_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      access_valid <= core_start;
      done <= req_sync && (done || access_valid);
    end
  end

  hcu_clock_gate u_access_gate (
    .clk(clk),
    .rst(rst),
    .enable(core_start),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // clk side: read data hold
  // The read data is loaded once for each request flag. A core reset
  // repeats an access whose flag is still high, while reg_clk may load
  // reg_rdata from a done flag raised before the reset, so the repeat must
  // not change it. The loaded flag therefore has no core reset and falls
  // only with the synchronized request flag.
  logic        rdata_loaded;
  logic        rdata_load;
  logic [31:0] rdata_hold;
  logic        rdata_hold_clk;

  assign rdata_load = access_valid && !rdata_loaded;

  always_ff @(posedge clk) begin
    rdata_loaded <= req_sync && (rdata_loaded || access_valid);
  end

  hcu_clock_gate u_rdata_hold_gate (
    .clk(clk),
    .rst(rst),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gated_clk(rdata_hold_clk)
  );

  // Keep the read data through a core reset
  always_ff @(posedge rdata_hold_clk) begin
    if (rdata_load) begin
      rdata_hold <= access_write ? 32'd0 : access_rdata;
    end
  end

  // done into reg_clk
  hcu_sync u_done_sync (
    .clk(reg_clk),
    .d(done),
    .q(done_sync)
  );

  // reg_clk side: read data pin registers
  // The held read data is loaded as reg_ack rises, qualified by the
  // synchronized done flag, and cleared as reg_ack falls.
  logic rdata_clk;

  hcu_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .rst(reg_rst),
    .enable(finish || release_ack),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_rst || release_ack) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
