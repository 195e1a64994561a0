// Partial-sum buffer

module hcu_psum_buffer
  import hcu_pkg::*;
(
  input  logic                          clk,

  input  logic                          read_enable,
  input  logic [SLOT_W-1:0]             read_address,
  input  logic                          read_half,
  output logic [LANES*VALUE_W-1:0]      read_data,

  input  logic                          write_enable,
  input  logic [SLOT_W-1:0]             write_address,
  input  logic                          write_half,
  input  logic [LANES*VALUE_W-1:0]      write_data
);

  localparam int HALF_MACROS = MACROS / PASSES;
  localparam int MACRO_W = 2 * VALUE_W;

  // macros
  // Macro m holds values 2m and 2m+1. With two passes, macros 0 to 3 hold
  // the first half of the values and macros 4 to 7 the second.
  logic [MACROS-1:0][MACRO_W-1:0] macro_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam int HALF = macro / HALF_MACROS;
    localparam int LANE_LO = (macro % HALF_MACROS) * 2;

    hcu_sram_128x64 u_sram (
      .clk(clk),
      .read_enable(read_enable && (read_half == 1'(HALF))),
      .read_addr(read_address),
      .read_data(macro_data[macro]),
      .write_enable(write_enable && (write_half == 1'(HALF))),
      .write_addr(write_address),
      .write_data(write_data[LANE_LO*VALUE_W +: MACRO_W])
    );
  end

  // read data to the lanes
  if (PASSES > 1) begin : g_halves
    logic [LANES*VALUE_W-1:0] lower_data;
    logic [LANES*VALUE_W-1:0] upper_data;

    assign lower_data = macro_data[HALF_MACROS-1:0];
    assign upper_data = macro_data[MACROS-1:HALF_MACROS];

    // remember which half the data belongs to
    // Each lane has its own copy of the half flop, so that no select drives
    // more than one lane's 32 mux bits. The keep attribute stops synthesis
    // from merging the copies, which share their input and clock.
    (* keep *) logic [LANES-1:0] data_half;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        data_half[lane] <= read_half;
      end

      assign read_data[lane*VALUE_W +: VALUE_W] = data_half[lane] ? upper_data[lane*VALUE_W +: VALUE_W] : lower_data[lane*VALUE_W +: VALUE_W];
    end
  end else begin : g_whole
    assign read_data = macro_data;
  end

endmodule
