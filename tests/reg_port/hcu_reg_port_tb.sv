// Register port reset testbench

`timescale 1ns/1ps

module hcu_reg_port_tb;

  // clk runs at 888 ps so that both of its half periods are whole
  // picoseconds and a case repeats exactly at any multiple of its period.
  localparam real CLK_PERIOD_NS = 0.888;
  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam int PHASES = 8;
  localparam real PHASE_FIRST_NS = 5.0;
  localparam real PHASE_STEP_NS = 0.111;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int ACK_CYCLES = 8;
  localparam int ACK_CYCLES_AFTER_REG_RESET = 10;
  localparam int REQUEST_EDGE = 10;
  localparam int SWEEP_REG_CYCLES = 10;
  localparam int SWEEP_CLK_CYCLES = 113;
  localparam int HANG_CYCLES = 40;
  localparam int TAIL_CYCLES = 4;
  localparam int FAIL_LINES_PER_CASE = 4;
  localparam real CASE_GAP_NS = 12.0;
  localparam real WATCHDOG_NS = 2.5e6;

  // bench register file
  localparam int REGISTERS = 8;
  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_SCRATCH = 6'h01;
  localparam logic [5:0] ADDR_COUNTER = 6'h02;
  localparam logic [5:0] ADDR_PRESET = 6'h04;
  localparam logic [31:0] CONTROL_RESET = 32'h3;
  localparam logic [31:0] PRESET_VALUE = 32'd5;

  typedef enum {ACKED, ABANDONED, HUNG} outcome_t;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  bit reg_clk_running = 0;
  realtime reg_clk_start;

  initial begin
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  // Restart reg_clk at every case, so that each case sees its phase
  // against clk from its first edge.
  initial begin
    forever begin
      wait (reg_clk_running);
      #(reg_clk_start - $realtime);
      while (reg_clk_running) begin
        reg_clk = 1'b1;
        #(REG_CLK_PERIOD_NS / 2.0);
        reg_clk = 1'b0;
        #(REG_CLK_PERIOD_NS / 2.0);
      end
    end
  end

  // reset pins and their synchronizers
  // The top synchronizes each pin with two flip-flops, so the bench does the
  // same and applies the minimum lengths and the power-up order at the pins.
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [1:0] rst_stages = 2'b11;
  logic [1:0] reg_rst_stages = 2'b11;
  logic rst;
  logic reg_rst;

  always @(posedge clk) rst_stages <= {rst_stages[0], rst_n};
  always @(posedge reg_clk) reg_rst_stages <= {reg_rst_stages[0], reg_rst_n};

  assign rst = !rst_stages[1];
  assign reg_rst = !reg_rst_stages[1];

  // design
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  hcu_reg_port dut (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  // core registers
  // Every register is read/write except the counter, which counts clk
  // cycles since the core reset. Addresses from 8 up read zero.
  logic [31:0] registers [0:REGISTERS-1];

  function automatic logic [31:0] reset_value(input int index);
    return (index == ADDR_CONTROL) ? CONTROL_RESET : 32'd0;
  endfunction

  function automatic bit writable(input logic [5:0] addr);
    return (addr < REGISTERS) && (addr != ADDR_COUNTER);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < REGISTERS; index++) begin
        registers[index] <= reset_value(index);
      end
    end else begin
      registers[ADDR_COUNTER] <= registers[ADDR_COUNTER] + 1;
      if (access_valid && access_write && writable(access_addr)) begin
        registers[access_addr[2:0]] <= access_wdata;
      end
    end
  end

  assign access_rdata = (access_addr < REGISTERS) ? registers[access_addr[2:0]] : 32'd0;

  // case state
  real       phase_ns;
  realtime   case_origin = 0.0;
  string     case_label;
  int        case_number = 0;
  int        case_failures;
  bit        checking = 0;
  int        cases_run = 0;
  int        cases_passed = 0;
  int        cases_failed = 0;

  function automatic realtime now();
    return $realtime - case_origin;
  endfunction

  function automatic realtime clk_edge_time(input int index);
    return case_origin + CLK_PERIOD_NS / 2.0 + index * CLK_PERIOD_NS;
  endfunction

  function automatic realtime reg_edge_time(input int index);
    return case_origin + phase_ns + index * REG_CLK_PERIOD_NS;
  endfunction

  // index of the first clk edge strictly after a time
  function automatic int clk_edge_after(input realtime moment);
    return int'($floor((moment - case_origin - CLK_PERIOD_NS / 2.0) / CLK_PERIOD_NS + 1.0e-6)) + 1;
  endfunction

  function automatic int reg_edge_after(input realtime moment);
    return int'($floor((moment - case_origin - phase_ns) / REG_CLK_PERIOD_NS + 1.0e-6)) + 1;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment < $realtime) begin
      fail("bench", $sformatf("schedules an event at %.3f ns, already past", moment - case_origin));
    end else begin
      #(moment - $realtime);
    end
  endtask

  function automatic void fail(input string signal, input string what);
    case_failures++;
    if (case_failures <= FAIL_LINES_PER_CASE) begin
      $display("reg_port: FAIL %s %s, case %0d (%s)", signal, what, case_number, case_label);
    end
  endfunction

  // master access state
  bit          ack_expected = 0;
  bit          disturbed = 0;
  bit          recording = 0;
  logic        current_write = 1'b0;
  logic [5:0]  current_addr = '0;
  logic [31:0] current_wdata = '0;
  int          ack_limit;
  realtime     request_time;
  realtime     release_time = -1.0;
  logic [31:0] held_values [$];
  logic [6:0]  issued [$];
  logic [31:0] issued_wdata [$];
  logic [31:0] watch_value;

  assign watch_value = (current_addr < REGISTERS) ? registers[current_addr[2:0]] : 32'd0;

  function automatic void remember(input logic [31:0] value);
    foreach (held_values[index]) begin
      if (held_values[index] === value) return;
    end
    held_values.push_back(value);
  endfunction

  function automatic bit was_held(input logic [31:0] value);
    foreach (held_values[index]) begin
      if (held_values[index] === value) return 1;
    end
    return 0;
  endfunction

  always @(watch_value) begin
    if (recording) remember(watch_value);
  end

  // Any reset pin low during an access lifts its time bounds.
  always @(negedge rst_n or negedge reg_rst_n) begin
    disturbed = 1;
  end

  // master
  // The master follows the handshake and scrambles the request fields
  // once reg_ack is high. Its own reset is reg_rst_n, on which it drops
  // reg_req at once and gives up the access. It leaves the fields as they
  // are then, because the port takes them a reg_clk cycle after reg_req and
  // would carry out an access that was never made.
  task automatic scramble_fields();
    reg_write <= $urandom;
    reg_addr <= $urandom;
    reg_wdata <= $urandom;
  endtask

  task automatic access(input logic write, input logic [5:0] addr, input logic [31:0] wdata, output outcome_t outcome);
    int cycles;

    // raise the request
    current_write = write;
    current_addr = addr;
    current_wdata = wdata;
    held_values.delete();
    remember(watch_value);
    recording = 1;
    disturbed = !(rst_n && reg_rst_n);
    ack_expected = 1;
    request_time = $realtime;
    release_time = -1.0;
    ack_limit = (reg_rst_stages[0] === 1'b0) ? ACK_CYCLES_AFTER_REG_RESET : ACK_CYCLES;
    issued.push_back({write, addr});
    issued_wdata.push_back(wdata);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;

    // wait for reg_ack
    outcome = ACKED;
    cycles = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        outcome = ABANDONED;
        return;
      end
      if (reg_ack === 1'b1) break;
      cycles++;
      if (cycles > HANG_CYCLES) begin
        fail("reg_ack", $sformatf("did not rise within %0d reg_clk cycles of reg_req at %.3f ns", HANG_CYCLES, request_time - case_origin));
        outcome = HUNG;
        break;
      end
    end
    reg_req <= 1'b0;
    scramble_fields();
    if (outcome == HUNG) return;

    // wait for reg_ack to fall
    release_time = $realtime;
    cycles = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || reg_ack === 1'b0) break;
      cycles++;
      if (cycles > HANG_CYCLES) begin
        fail("reg_ack", $sformatf("did not fall within %0d reg_clk cycles of reg_req falling at %.3f ns", HANG_CYCLES, release_time - case_origin));
        outcome = HUNG;
        break;
      end
    end
  endtask

  // port checks
  always @(posedge reg_ack) begin
    if (checking) begin
      int cycles;
      recording = 0;
      cycles = int'(($realtime - request_time) / REG_CLK_PERIOD_NS);
      if (!ack_expected) begin
        fail("reg_ack", $sformatf("rose at %.3f ns with no request outstanding", now()));
      end else if (!disturbed && cycles > ack_limit) begin
        fail("reg_ack", $sformatf("rose at %.3f ns, %0d reg_clk cycles after reg_req, more than %0d", now(), cycles, ack_limit));
      end
      if (ack_expected && !disturbed && current_write && writable(current_addr)
          && registers[current_addr[2:0]] !== current_wdata) begin
        fail("reg_ack", $sformatf("rose at %.3f ns before the write of %h to address %h took effect (register holds %h)",
                                  now(), current_wdata, current_addr, registers[current_addr[2:0]]));
      end
    end
  end

  always @(negedge reg_ack) begin
    if (checking && !disturbed && release_time >= 0.0
        && $realtime - release_time > ACK_CYCLES * REG_CLK_PERIOD_NS) begin
      fail("reg_ack", $sformatf("fell at %.3f ns, more than %0d reg_clk cycles after reg_req fell at %.3f ns",
                                now(), ACK_CYCLES, release_time - case_origin));
    end
    ack_expected = 0;
  end

  // Sample the outputs as the flip-flops of the master would, at each edge.
  always @(posedge reg_clk) begin
    if (checking) begin
      if (reg_ack === 1'b1) begin
        if (current_write && reg_rdata !== 32'd0) begin
          fail("reg_rdata", $sformatf("is %h at %.3f ns while reg_ack is high after a write", reg_rdata, now()));
        end else if (!current_write && !was_held(reg_rdata)) begin
          fail("reg_rdata", $sformatf("is %h at %.3f ns while reg_ack is high, a value that address %h did not hold since reg_req rose at %.3f ns",
                                      reg_rdata, now(), current_addr, request_time - case_origin));
        end
      end else if (reg_ack === 1'b0) begin
        if (reg_rdata !== 32'd0) begin
          fail("reg_rdata", $sformatf("is %h at %.3f ns while reg_ack is low", reg_rdata, now()));
        end
      end else begin
        fail("reg_ack", $sformatf("is unknown at %.3f ns", now()));
      end
    end
  end

  // reg_ack must be low after every reg_clk edge in reset.
  logic reg_rst_sampled = 1'b0;

  always @(posedge reg_clk) begin
    if (checking && reg_rst_sampled && reg_ack !== 1'b0) begin
      fail("reg_ack", $sformatf("is %b at %.3f ns, a reg_clk cycle into reg_rst", reg_ack, now()));
    end
    reg_rst_sampled <= reg_rst;
  end

  // times at which the core leaves reset
  realtime core_exits [$];

  always @(negedge rst) begin
    if (checking) core_exits.push_back($realtime);
  end

  // Every access that the core performs must be one that the master made.
  always @(posedge clk) begin
    if (checking && !rst) begin
      if (access_valid === 1'b1) begin
        bit found;
        found = 0;
        foreach (issued[index]) begin
          if (issued[index] === {access_write, access_addr} && (!access_write || issued_wdata[index] === access_wdata)) found = 1;
        end
        if (!found) begin
          fail("access_valid", $sformatf("at %.3f ns carries write %b, address %h, data %h, which the master never requested",
                                         now(), access_write, access_addr, access_wdata));
        end
      end else if (access_valid !== 1'b0) begin
        fail("access_valid", $sformatf("is unknown at %.3f ns", now()));
      end
    end
  end

  // held read data window
  // rdata_hold must stay unchanged from the first rise of done for a request
  // until the reg_clk edge after the one that raised reg_ack, because
  // reg_rdata loads it across the crossing with no hold check. The extra
  // cycle is margin over the loading edge. The window closes quietly if the
  // request flag falls first.
  bit          window_armed = 0;
  bit          window_open = 0;
  bit          window_acked = 0;
  realtime     window_start;
  realtime     window_change = -1.0;
  logic [31:0] last_rdata_hold;

  task automatic close_window();
    int distance;
    string side;
    if (window_change >= 0.0 && window_acked) begin
      distance = int'(($realtime - REG_CLK_PERIOD_NS - window_change) * 1000.0);
      side = "before";
      if (distance < 0) begin
        distance = -distance;
        side = "after";
      end
      $display("reg_port:   rdata_hold changed at %.3f ns, %0d ps %s the reg_clk edge that raised reg_ack and loaded reg_rdata, case %0d",
               window_change - case_origin, distance, side, case_number);
    end
    window_armed = 0;
    window_open = 0;
    window_acked = 0;
    window_change = -1.0;
  endtask

  always @(posedge dut.request) begin
    window_armed = checking;
    window_open = 0;
    window_acked = 0;
    window_change = -1.0;
  end

  always @(negedge dut.request) begin
    if (window_open && !window_acked) close_window();
    window_armed = 0;
  end

  always @(posedge dut.done) begin
    if (checking && window_armed && !window_open && dut.request === 1'b1) begin
      window_open = 1;
      window_start = $realtime;
    end
  end

  always @(posedge reg_ack) begin
    if (window_open) window_acked = 1;
  end

  always @(posedge reg_clk) begin
    if (window_open && window_acked) close_window();
  end

  // The first load of a request shares its edge with the rise of done, so a
  // change at that same time is allowed.
  always @(dut.rdata_hold) begin
    if (checking && window_open && $realtime > window_start) begin
      fail("rdata_hold", $sformatf("changed from %h to %h at %.3f ns, after done rose at %.3f ns and before reg_ack was sampled high",
                                   last_rdata_hold, dut.rdata_hold, now(), window_start - case_origin));
      if (window_change < 0.0) window_change = $realtime;
    end
    last_rdata_hold = dut.rdata_hold;
  end

  // held request fields
  // The core samples them while req_sync is high, also during a core reset.
  logic        last_hold_write;
  logic [5:0]  last_hold_addr;
  logic [31:0] last_hold_wdata;

  always @(dut.hold_write) begin
    if (checking && dut.req_sync !== 1'b0) begin
      fail("hold_write", $sformatf("changed from %b to %b at %.3f ns while req_sync is %b", last_hold_write, dut.hold_write, now(), dut.req_sync));
    end
    last_hold_write = dut.hold_write;
  end

  always @(dut.hold_addr) begin
    if (checking && dut.req_sync !== 1'b0) begin
      fail("hold_addr", $sformatf("changed from %h to %h at %.3f ns while req_sync is %b", last_hold_addr, dut.hold_addr, now(), dut.req_sync));
    end
    last_hold_addr = dut.hold_addr;
  end

  always @(dut.hold_wdata) begin
    if (checking && dut.req_sync !== 1'b0) begin
      fail("hold_wdata", $sformatf("changed from %h to %h at %.3f ns while req_sync is %b", last_hold_wdata, dut.hold_wdata, now(), dut.req_sync));
    end
    last_hold_wdata = dut.hold_wdata;
  end

  // random start
  task automatic randomize_state();
    dut.req_pin = $urandom;
    dut.request = $urandom;
    dut.reg_ack = $urandom;
    dut.reg_rdata = $urandom;
    dut.hold_write = $urandom;
    dut.hold_addr = $urandom;
    dut.hold_wdata = $urandom;
    dut.u_req_sync.stage1 = $urandom;
    dut.u_req_sync.stage2 = $urandom;
    dut.done = $urandom;
    dut.access_valid = $urandom;
    dut.access_write = $urandom;
    dut.access_addr = $urandom;
    dut.access_wdata = $urandom;
    dut.rdata_hold = $urandom;
    dut.u_done_sync.stage1 = $urandom;
    dut.u_done_sync.stage2 = $urandom;
    rst_stages = $urandom;
    reg_rst_stages = $urandom;
    for (int index = 0; index < REGISTERS; index++) begin
      registers[index] = $urandom;
    end
  endtask

  // Start a case from a random state with both pins low, release them in
  // the power-up order, preset the register that the reads sweep, and
  // start checking.
  task automatic start_case(input string label);
    checking = 0;
    reg_clk_running = 0;
    case_origin = CLK_PERIOD_NS * $ceil(($realtime + CASE_GAP_NS) / CLK_PERIOD_NS);
    wait_until(case_origin);
    case_number++;
    case_label = label;
    case_failures = 0;
    issued.delete();
    issued_wdata.delete();
    core_exits.delete();
    randomize_state();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    scramble_fields();
    reg_clk_start = case_origin + phase_ns;
    reg_clk_running = 1;

    // release both pins once reg_rst_n has been low for its minimum length
    wait_until(reg_edge_time(REG_RESET_CYCLES - 1));
    reg_rst_n <= 1'b1;
    rst_n <= 1'b1;

    // preset and start checking
    wait_until(clk_edge_time(clk_edge_after(reg_edge_time(REQUEST_EDGE - 2))));
    registers[ADDR_PRESET] <= PRESET_VALUE;
    window_armed = 0;
    window_open = 0;
    ack_expected = 0;
    disturbed = 0;
    recording = 0;
    release_time = -1.0;
    checking = 1;
  endtask

  task automatic end_case();
    repeat (TAIL_CYCLES) @(posedge reg_clk);
    checking = 0;
    cases_run++;
    if (case_failures == 0) begin
      cases_passed++;
    end else begin
      cases_failed++;
      if (case_failures > FAIL_LINES_PER_CASE) begin
        $display("reg_port: FAIL %0d more in case %0d", case_failures - FAIL_LINES_PER_CASE, case_number);
      end
    end
  endtask

  // resets at their minimum length
  task automatic pulse_core_reset(input int edge_index);
    wait_until(clk_edge_time(edge_index));
    rst_n <= 1'b0;
    wait_until(clk_edge_time(edge_index + CORE_RESET_CYCLES));
    rst_n <= 1'b1;
  endtask

  task automatic pulse_reg_reset(input int edge_index);
    wait_until(reg_edge_time(edge_index));
    reg_rst_n <= 1'b0;
    wait_until(reg_edge_time(edge_index + REG_RESET_CYCLES));
    reg_rst_n <= 1'b1;
  endtask

  function automatic string op_name(input logic write);
    return write ? "write" : "read";
  endfunction

  function automatic string reset_label(input int core_edge, input int reg_edge);
    string label;
    label = "";
    if (core_edge >= 0) begin
      label = {label, $sformatf(", rst_n low at clk edge %0d (%.3f ns)", core_edge, clk_edge_time(core_edge) - case_origin)};
    end
    if (reg_edge >= 0) begin
      label = {label, $sformatf(", reg_rst_n low at reg_clk edge %0d (%.3f ns)", reg_edge, reg_edge_time(reg_edge) - case_origin)};
    end
    return label;
  endfunction

  // A core reset clears an acknowledged write unless reg_req was still high
  // as the core left reset, and either outcome is allowed when reg_req fell
  // less than 3 reg_clk cycles before.
  task automatic check_write_outcome(input logic [31:0] wdata, input realtime requested, input realtime released);
    bit kept;
    bit cleared;
    string expected;
    kept = 1;
    cleared = 0;
    foreach (core_exits[index]) begin
      if (core_exits[index] > requested) begin
        if (released >= 0.0 && released <= core_exits[index] - 3 * REG_CLK_PERIOD_NS) begin
          kept = 0;
          cleared = 1;
        end else if (released >= 0.0 && released < core_exits[index]) begin
          cleared = 1;
        end else begin
          kept = 1;
          cleared = 0;
        end
      end
    end
    if (!(kept && registers[ADDR_SCRATCH] === wdata) && !(cleared && registers[ADDR_SCRATCH] === reset_value(ADDR_SCRATCH))) begin
      expected = kept ? "the write must stand" : "the core reset must clear it";
      fail("registers", $sformatf("scratch register holds %h at %.3f ns after the write of %h (reg_req fell at %.3f ns, %s)",
                                  registers[ADDR_SCRATCH], now(), wdata, released - case_origin, expected));
    end
  endtask

  // One access at REQUEST_EDGE with a reset at the given edges (negative for
  // none), then reads of the counter until one is acknowledged. A read goes
  // to the preset register and a write to the scratch register.
  task automatic sweep_case(input string sweep, input logic write, input int core_edge, input int reg_edge);
    outcome_t first_outcome;
    logic [31:0] first_wdata;
    realtime first_request;
    realtime first_release;
    start_case($sformatf("%s, %s, phase %.3f ns%s", sweep, op_name(write), phase_ns, reset_label(core_edge, reg_edge)));
    first_wdata = $urandom;
    fork
      if (core_edge >= 0) pulse_core_reset(core_edge);
      if (reg_edge >= 0) pulse_reg_reset(reg_edge);
      begin
        outcome_t outcome;
        wait_until(reg_edge_time(REQUEST_EDGE));
        access(write, write ? ADDR_SCRATCH : ADDR_PRESET, first_wdata, first_outcome);
        first_request = request_time;
        first_release = release_time;
        for (int attempt = 0; attempt < 3; attempt++) begin
          if (!reg_rst_n) @(posedge reg_rst_n);
          access(1'b0, ADDR_COUNTER, $urandom, outcome);
          if (outcome != ABANDONED) break;
        end
      end
    join

    // A reset of the port side may or may not let the write through.
    if (write && reg_edge < 0 && first_outcome == ACKED) begin
      check_write_outcome(first_wdata, first_request, first_release);
    end
    end_case();
  endtask

  // An idle master writes and reads back the scratch register from the
  // first reg_clk cycle after the last reset pin is released.
  task automatic first_case(input string sweep, input int core_edge, input int reg_edge);
    realtime released;
    start_case($sformatf("%s, phase %.3f ns%s", sweep, phase_ns, reset_label(core_edge, reg_edge)));
    released = $realtime;
    if (core_edge >= 0 && clk_edge_time(core_edge + CORE_RESET_CYCLES) > released) begin
      released = clk_edge_time(core_edge + CORE_RESET_CYCLES);
    end
    if (reg_edge >= 0 && reg_edge_time(reg_edge + REG_RESET_CYCLES) > released) begin
      released = reg_edge_time(reg_edge + REG_RESET_CYCLES);
    end
    fork
      if (core_edge >= 0) pulse_core_reset(core_edge);
      if (reg_edge >= 0) pulse_reg_reset(reg_edge);
      begin
        outcome_t outcome;
        logic [31:0] value;
        value = $urandom;
        wait_until(reg_edge_time(reg_edge_after(released - 0.001)));
        wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
        access(1'b1, ADDR_SCRATCH, value, outcome);
        access(1'b0, ADDR_SCRATCH, $urandom, outcome);
      end
    join
    end_case();
  endtask

  // sweeps
  task automatic report_sweep(input string sweep, input int first_run, input int first_failed);
    $display("reg_port: phase %.3f ns, %-5s sweep: %0d cases, %0d failed",
             phase_ns, sweep, cases_run - first_run, cases_failed - first_failed);
  endtask

  task automatic run_phase();
    int first_run;
    int first_failed;
    int request_clk_edge;

    request_clk_edge = clk_edge_after(reg_edge_time(REQUEST_EDGE));

    // core reset from two clk cycles before the request to ten reg_clk cycles after it
    first_run = cases_run;
    first_failed = cases_failed;
    for (int write = 0; write < 2; write++) begin
      for (int offset = -2; offset < SWEEP_CLK_CYCLES; offset++) begin
        sweep_case("core", write, request_clk_edge + offset, -1);
      end
    end
    report_sweep("core", first_run, first_failed);

    // port reset from the reg_clk cycle before the request to ten after it
    first_run = cases_run;
    first_failed = cases_failed;
    for (int write = 0; write < 2; write++) begin
      for (int edge_index = REQUEST_EDGE - 1; edge_index <= REQUEST_EDGE + SWEEP_REG_CYCLES; edge_index++) begin
        sweep_case("reg", write, -1, edge_index);
      end
    end
    report_sweep("reg", first_run, first_failed);

    // core reset at every clk cycle of each reg_clk cycle of the port reset
    first_run = cases_run;
    first_failed = cases_failed;
    for (int write = 0; write < 2; write++) begin
      for (int edge_index = REQUEST_EDGE - 1; edge_index <= REQUEST_EDGE + SWEEP_REG_CYCLES; edge_index++) begin
        for (int offset = 0; offset < 12; offset++) begin
          sweep_case("both", write, clk_edge_after(reg_edge_time(edge_index)) + offset, edge_index);
        end
      end
    end
    report_sweep("both", first_run, first_failed);

    // access in the first cycle after each reset, the core released before and after the port
    first_run = cases_run;
    first_failed = cases_failed;
    for (int offset = 0; offset < 12; offset++) begin
      first_case("first after core", request_clk_edge + offset, -1);
    end
    first_case("first after reg", -1, REQUEST_EDGE);
    for (int offset = 0; offset < 48; offset += 4) begin
      first_case("first after both", request_clk_edge - 12 + offset, REQUEST_EDGE - 1);
    end
    report_sweep("first", first_run, first_failed);
  endtask

  // Run one phase with +phase=N, else all of them.
  initial begin
    int seed;
    int seed_state;
    int first_phase;
    int last_phase;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first_phase = 0;
    last_phase = PHASES - 1;
    if ($value$plusargs("phase=%d", first_phase)) last_phase = first_phase;
    if (first_phase < 0 || first_phase >= PHASES) begin
      $display("reg_port: FAIL phase %0d is outside 0 to %0d", first_phase, PHASES - 1);
      $finish;
    end
    seed_state = seed * PHASES + first_phase;
    void'($urandom(seed_state));
    $display("reg_port: clk %.3f ns, reg_clk %.3f ns, phases %0d to %0d of %0d, seed %0d",
             CLK_PERIOD_NS, REG_CLK_PERIOD_NS, first_phase, last_phase, PHASES, seed);

    for (int phase = first_phase; phase <= last_phase; phase++) begin
      phase_ns = PHASE_FIRST_NS + phase * PHASE_STEP_NS;
      run_phase();
    end

    $display("REG_PORT SUMMARY %0d cases, %0d passed, %0d failed", cases_run, cases_passed, cases_failed);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("reg_port: FAIL watchdog expired at %.3f ns in case %0d (%s)", $realtime, case_number, case_label);
    $finish;
  end

endmodule
