// Register-file macro model

// Written from the macro's LEF pins and Liberty arcs: read data is registered
// on the rising edge of rclk, and a write takes effect on the rising edge of
// wclk. A read of the word written on the same edge returns X, because the
// macro does not define read-during-write.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic        write_now;
  logic [6:0]  write_addr_now;

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      if (write_now && write_addr_now == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // write seen by a read on the same edge
  always_comb begin
    write_now = wen_in;
    write_addr_now = waddr_in;
  end

endmodule
