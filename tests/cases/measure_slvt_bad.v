// Cells with too large an SLVT share once fill and taps are left out

module hcu (a, y);
  input a;
  output y;
  wire [8:0] stage;

  BUFx2_ASAP7_75t_L buffer_0 (.A(a), .Y(stage[0]));
  BUFx2_ASAP7_75t_L buffer_1 (.A(stage[0]), .Y(stage[1]));
  BUFx2_ASAP7_75t_R buffer_2 (.A(stage[1]), .Y(stage[2]));
  BUFx2_ASAP7_75t_SL buffer_3 (.A(stage[2]), .Y(stage[3]));
  BUFx2_ASAP7_75t_L buffer_4 (.A(stage[3]), .Y(stage[4]));
  BUFx2_ASAP7_75t_L buffer_5 (.A(stage[4]), .Y(stage[5]));
  BUFx2_ASAP7_75t_L buffer_6 (.A(stage[5]), .Y(stage[6]));
  BUFx2_ASAP7_75t_SL buffer_7 (.A(stage[6]), .Y(stage[7]));
  BUFx2_ASAP7_75t_L buffer_8 (.A(stage[7]), .Y(stage[8]));
  BUFx2_ASAP7_75t_SL driver (.A(stage[8]), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  TAPCELL_ASAP7_75t_L tap_2 ();
  FILLERxp5_ASAP7_75t_L filler_0 ();
  DECAPx2_ASAP7_75t_L decap_0 ();
endmodule
