// HCU package

package hcu_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int PASSES = 16 / LANES;

  // flit format
  localparam int FLIT_W = 544;
  localparam int HDR_W = 32;
  localparam int VALUES = 16;
  localparam int VALUE_W = 32;

  localparam int HDR_CLASS = 31;
  localparam int HDR_VC = 30;
  localparam int HDR_TURNED = 29;
  localparam int HDR_EXPECT_LO = 24;
  localparam int HDR_ONWARD_LO = 19;
  localparam int HDR_TAG_LO = 2;
  localparam int HDR_OWNER_LO = 10;

  localparam int COUNT_W = 5;
  localparam int TAG_W = 17;
  localparam int OWNER_W = 9;

  // tag table and partial-sum buffer
  localparam int ENTRIES = 32;
  localparam int ENTRY_W = 5;
  localparam int QUOTA = 8;
  localparam int CHARGE_QUEUES = 4;
  localparam int SLOT_W = 7;
  localparam int MACROS = 8;

  // buffers and credits
  localparam int FIFO_DEPTH = 4;
  localparam int COMPLETION_DEPTH = 7;
  localparam int COMPLETION_VC_CAP = 6;
  localparam int CREDIT_W = 3;
  localparam int CREDIT_DELAY = 16;

endpackage
