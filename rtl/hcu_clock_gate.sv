// Clock gate

module hcu_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so that gated registers see their reset edge.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | rst),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
