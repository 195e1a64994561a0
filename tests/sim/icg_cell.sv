// Clock gate cell for simulation

// The kit's Verilog model of the cell needs a timing simulator, so the RTL
// simulations use this behavioural one.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
