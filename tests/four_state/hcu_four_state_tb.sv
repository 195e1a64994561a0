// HCU four-state reset check

`timescale 1ns/1ps

module hcu_four_state_tb;

  import hcu_pkg::*;

  localparam real CLK_PERIOD_NS = 0.889;
  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam real REG_CLK_OFFSET_NS = 3.317;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int REG_CHECK_CYCLES = 16;
  localparam int TRAFFIC_BLOCKS = 8;
  localparam int TRAFFIC_CYCLES = 400;
  localparam real WATCHDOG_NS = 5000.0;

  // stimulus
  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               reg_clk = 1'b0;
  logic               reg_rst_n = 1'b1;
  logic               link_rx_valid = 1'b0;
  logic [FLIT_W-1:0]  link_rx_flit = '0;
  logic [1:0]         link_tx_credit = '0;
  logic               rtr_rx_valid = 1'b0;
  logic [FLIT_W-1:0]  rtr_rx_flit = '0;
  logic [3:0]         rtr_tx_credit = '0;
  logic               node_rx_valid = 1'b0;
  logic [FLIT_W-1:0]  node_rx_flit = '0;
  logic [3:0]         node_tx_credit = '0;
  logic               reg_req = 1'b0;
  logic               reg_write = 1'b0;
  logic [5:0]         reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [16:0]        scan_in = '0;

  // observed ports
  logic [1:0]         link_rx_credit;
  logic               link_tx_valid;
  logic [FLIT_W-1:0]  link_tx_flit;
  logic [1:0]         rtr_rx_credit;
  logic               rtr_tx_valid;
  logic [FLIT_W-1:0]  rtr_tx_flit;
  logic [1:0]         node_rx_credit;
  logic               node_tx_valid;
  logic [FLIT_W-1:0]  node_tx_flit;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic [16:0]        scan_out;

  hcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_rx_valid(link_rx_valid),
    .link_rx_flit(link_rx_flit),
    .link_rx_credit(link_rx_credit),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .link_tx_credit(link_tx_credit),
    .rtr_rx_valid(rtr_rx_valid),
    .rtr_rx_flit(rtr_rx_flit),
    .rtr_rx_credit(rtr_rx_credit),
    .rtr_tx_valid(rtr_tx_valid),
    .rtr_tx_flit(rtr_tx_flit),
    .rtr_tx_credit(rtr_tx_credit),
    .node_rx_valid(node_rx_valid),
    .node_rx_flit(node_rx_flit),
    .node_rx_credit(node_rx_credit),
    .node_tx_valid(node_tx_valid),
    .node_tx_flit(node_tx_flit),
    .node_tx_credit(node_tx_credit),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #0.445 clk = 1'b1;
      #0.444 clk = 1'b0;
    end
  end

  initial begin
    #(REG_CLK_OFFSET_NS);
    forever begin
      #(REG_CLK_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_CLK_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // control outputs by domain
  // Each returns every unknown port of its domain, first one first.
  function automatic string core_unknown();
    string found;
    found = "";
    if ($isunknown(link_rx_credit)) found = {found, $sformatf(" link_rx_credit=%b", link_rx_credit)};
    if ($isunknown(link_tx_valid)) found = {found, $sformatf(" link_tx_valid=%b", link_tx_valid)};
    if ($isunknown(rtr_rx_credit)) found = {found, $sformatf(" rtr_rx_credit=%b", rtr_rx_credit)};
    if ($isunknown(rtr_tx_valid)) found = {found, $sformatf(" rtr_tx_valid=%b", rtr_tx_valid)};
    if ($isunknown(node_rx_credit)) found = {found, $sformatf(" node_rx_credit=%b", node_rx_credit)};
    if ($isunknown(node_tx_valid)) found = {found, $sformatf(" node_tx_valid=%b", node_tx_valid)};
    return found;
  endfunction

  function automatic string reg_unknown();
    string found;
    found = "";
    if ($isunknown(reg_ack)) found = {found, $sformatf(" reg_ack=%b", reg_ack)};
    return found;
  endfunction

  function automatic string first_port(input string found);
    for (int index = 1; index < found.len(); index++) begin
      if (found[index] == " ") return found.substr(1, index - 1);
    end
    return found.substr(1, found.len() - 1);
  endfunction

  task automatic show_before(input string reset_name);
    string found;
    found = {core_unknown(), reg_unknown()};
    if (found == "") found = " none";
    $display("four_state: %-16s unknown before the reset:%s", reset_name, found);
  endtask

  function automatic int unknown_bits(input logic [FLIT_W-1:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < FLIT_W; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  // check windows
  bit core_defined = 0;
  bit reg_defined = 0;
  int passed = 0;
  int failed = 0;

  task automatic check_core(output string first);
    string found;
    first = "";
    for (int cycle = 1; cycle <= CORE_CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      found = core_unknown();
      if (first == "" && found != "") begin
        first = $sformatf("%s in clk cycle %0d after release (%0t), all:%s", first_port(found), cycle, $realtime, found);
      end
    end
  endtask

  task automatic check_reg(output string first);
    string found;
    first = "";
    for (int cycle = 1; cycle <= REG_CHECK_CYCLES; cycle++) begin
      @(negedge reg_clk);
      found = reg_unknown();
      if (first == "" && found != "") begin
        first = $sformatf("%s in reg_clk cycle %0d after release (%0t), all:%s", first_port(found), cycle, $realtime, found);
      end
    end
  endtask

  // Check every domain that has been reset so far, because a domain that
  // has never been reset may hold X legitimately.
  task automatic check_after(input string reset_name);
    string core_first;
    string reg_first;
    string checked;
    core_first = "";
    reg_first = "";
    checked = "";
    if (core_defined) checked = {checked, " clk"};
    if (reg_defined) checked = {checked, " reg_clk"};
    fork
      if (core_defined) check_core(core_first);
      if (reg_defined) check_reg(reg_first);
    join
    if (core_first == "" && reg_first == "") begin
      passed++;
      $display("four_state: %-16s PASS, no unknown control output (domains:%s)", reset_name, checked);
    end else begin
      failed++;
      if (core_first != "") begin
        $display("four_state: %-16s FAIL, first unknown port %s", reset_name, core_first);
      end
      if (reg_first != "") begin
        $display("four_state: %-16s FAIL, first unknown port %s", reset_name, reg_first);
      end
    end
    $display("four_state: %-16s note unknown data bits: link_tx_flit %0d, rtr_tx_flit %0d, node_tx_flit %0d, reg_rdata %0d",
             "", unknown_bits(link_tx_flit), unknown_bits(rtr_tx_flit), unknown_bits(node_tx_flit),
             unknown_bits({{(FLIT_W - 32){1'b0}}, reg_rdata}));
  endtask

  // resets at their minimum low times
  task automatic reset_core();
    show_before("rst_n alone");
    $display("four_state: rst_n low for %0d clk cycles at %0t", CORE_RESET_CYCLES, $realtime);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b1;
    core_defined = 1;
    check_after("rst_n alone");
  endtask

  task automatic reset_reg();
    show_before("reg_rst_n alone");
    $display("four_state: reg_rst_n low for %0d reg_clk cycles at %0t", REG_RESET_CYCLES, $realtime);
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * REG_CLK_PERIOD_NS);
    reg_rst_n = 1'b1;
    reg_defined = 1;
    check_after("reg_rst_n alone");
  endtask

  // Release both pins together. reg_rst_n then has been low for its
  // minimum length before rst_n rises, as the power-up order requires.
  task automatic reset_both();
    show_before("both");
    $display("four_state: reg_rst_n low for %0d reg_clk cycles and rst_n for the last %0d clk cycles of it at %0t",
             REG_RESET_CYCLES, CORE_RESET_CYCLES, $realtime);
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * REG_CLK_PERIOD_NS - CORE_RESET_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_defined = 1;
    reg_defined = 1;
    check_after("both");
  endtask

  // far ends for the traffic phase
  // Each charge sender counts the credit pulses of its VCs from the last core
  // reset and uses a pulse two cycles after it was seen. Each receiver gives
  // four initial credits on every credit bit and returns one credit four
  // cycles after each flit it takes.
  localparam int SEND_DEPTH = 4 * TRAFFIC_BLOCKS;
  localparam int LINK = 0;
  localparam int NODE = 1;

  logic [FLIT_W-1:0] send_flit [2][SEND_DEPTH];
  logic              send_vc [2][SEND_DEPTH];
  int                send_head [2];
  int                send_tail [2];
  int                rx_credits [2][2];
  logic [1:0]        rx_seen [2][2];
  logic [3:0]        tx_return [3][4];
  int                tx_flits;
  int                tx_unknown_bits;
  bit                traffic_on = 0;

  function automatic logic [FLIT_W-1:0] charge_flit(input logic [TAG_W-1:0] tag, input int slot, input bit vc,
                                                    input int expected, input int onward);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    for (int value = 0; value < VALUES; value++) begin
      flit[HDR_W + value * VALUE_W +: VALUE_W] = VALUE_W'(tag * 16 + slot * 4 + value);
    end
    flit[HDR_VC] = vc;
    flit[HDR_EXPECT_LO +: COUNT_W] = COUNT_W'(expected);
    flit[HDR_ONWARD_LO +: COUNT_W] = COUNT_W'(onward);
    flit[HDR_TAG_LO +: TAG_W] = tag;
    flit[1:0] = 2'(slot);
    return flit;
  endfunction

  // Queue blocks of two contributions, one from the link and one from the
  // node, on opposite VCs. The four slots of a contribution go back to
  // back, so a queue head often holds the tag that stage M is opening.
  task automatic queue_blocks();
    logic [TAG_W-1:0] tag;
    bit               vc;
    for (int port = 0; port < 2; port++) begin
      send_head[port] = 0;
      send_tail[port] = 0;
    end
    for (int block = 0; block < TRAFFIC_BLOCKS; block++) begin
      tag = {9'(block % 2), 8'(block)};
      vc = 1'(block);
      for (int slot = 0; slot < 4; slot++) begin
        send_flit[LINK][send_tail[LINK]] = charge_flit(tag, slot, vc, 2, 0);
        send_vc[LINK][send_tail[LINK]] = vc;
        send_tail[LINK]++;
        send_flit[NODE][send_tail[NODE]] = charge_flit(tag, slot, !vc, 2, 1);
        send_vc[NODE][send_tail[NODE]] = !vc;
        send_tail[NODE]++;
      end
    end
  endtask

  // Send the next flit of one ingress if its VC has a credit. Flits of one
  // port go in order.
  task automatic sender_step(input int port, output logic valid, output logic [FLIT_W-1:0] flit);
    int vc;
    valid = 1'b0;
    flit = '0;
    if (!traffic_on || send_head[port] == send_tail[port]) return;
    vc = int'(send_vc[port][send_head[port]]);
    if (rx_credits[port][vc] == 0) return;
    rx_credits[port][vc]--;
    flit = send_flit[port][send_head[port]];
    valid = 1'b1;
    send_head[port]++;
  endtask

  // Take a flit on one egress and schedule its credit.
  task automatic receiver_step(input int out, input int width, input logic valid, input logic [FLIT_W-1:0] flit,
                               output logic [3:0] pulses);
    int index;
    pulses = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      pulses[bit_index] = tx_return[out][0][bit_index];
      for (int age = 0; age < 3; age++) tx_return[out][age][bit_index] = tx_return[out][age + 1][bit_index];
      tx_return[out][3][bit_index] = 1'b0;
    end
    if (valid === 1'b1) begin
      index = (width == 2) ? int'(flit[HDR_VC]) : int'({flit[HDR_CLASS], flit[HDR_VC]});
      tx_return[out][3][index] = 1'b1;
      tx_flits++;
      tx_unknown_bits += unknown_bits(flit);
    end
  endtask

  task automatic traffic_step();
    logic [3:0] pulses;
    logic       valid;
    logic [FLIT_W-1:0] flit;
    sender_step(LINK, valid, flit);
    link_rx_valid = valid;
    link_rx_flit = flit;
    sender_step(NODE, valid, flit);
    node_rx_valid = valid;
    node_rx_flit = flit;
    receiver_step(0, 2, link_tx_valid, link_tx_flit, pulses);
    link_tx_credit = pulses[1:0];
    receiver_step(1, 4, rtr_tx_valid, rtr_tx_flit, pulses);
    rtr_tx_credit = pulses;
    receiver_step(2, 4, node_tx_valid, node_tx_flit, pulses);
    node_tx_credit = pulses;
  endtask

  // Count the credit pulses of both charge ingresses, and clear the counts
  // in a core reset.
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int v = 0; v < 2; v++) begin
        if (rst_n !== 1'b1) begin
          rx_credits[port][v] = 0;
          rx_seen[port][0][v] = 1'b0;
          rx_seen[port][1][v] = 1'b0;
        end else begin
          rx_credits[port][v] += int'(rx_seen[port][1][v] === 1'b1);
          rx_seen[port][1][v] = rx_seen[port][0][v];
          rx_seen[port][0][v] = (port == LINK) ? link_rx_credit[v] : node_rx_credit[v];
        end
      end
    end
  end

  // Send charge blocks after the resets and check the control outputs in
  // every cycle. The receivers give their initial credits first, and every
  // block must leave the unit as four combined flits.
  task automatic run_traffic();
    string found;
    string first;
    int    expected_flits;
    first = "";
    tx_flits = 0;
    tx_unknown_bits = 0;
    expected_flits = 4 * TRAFFIC_BLOCKS;
    for (int out = 0; out < 3; out++) begin
      for (int age = 0; age < 4; age++) tx_return[out][age] = 4'b0000;
    end
    queue_blocks();
    $display("four_state: traffic         %0d blocks of two contributions on link_rx and node_rx at %0t",
             TRAFFIC_BLOCKS, $realtime);
    for (int pulse = 0; pulse < FIFO_DEPTH; pulse++) begin
      @(negedge clk);
      link_tx_credit = 2'b11;
      rtr_tx_credit = 4'b1111;
      node_tx_credit = 4'b1111;
      @(negedge clk);
      link_tx_credit = '0;
      rtr_tx_credit = '0;
      node_tx_credit = '0;
    end
    traffic_on = 1;
    for (int cycle = 1; cycle <= TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      found = core_unknown();
      if (first == "" && found != "") begin
        first = $sformatf("%s in traffic cycle %0d (%0t), all:%s", first_port(found), cycle, $realtime, found);
      end
      traffic_step();
    end
    traffic_on = 0;
    link_rx_valid = 1'b0;
    node_rx_valid = 1'b0;
    $display("four_state: traffic         sent %0d of %0d flits, %0d combined flits out of %0d",
             send_head[LINK] + send_head[NODE], send_tail[LINK] + send_tail[NODE], tx_flits, expected_flits);
    $display("four_state: traffic         note unknown bits in the combined flits: %0d", tx_unknown_bits);
    if (first != "") begin
      failed++;
      $display("four_state: traffic         FAIL, first unknown port %s", first);
    end else if (send_head[LINK] != send_tail[LINK] || send_head[NODE] != send_tail[NODE] || tx_flits != expected_flits) begin
      failed++;
      $display("four_state: traffic         FAIL, the blocks did not all pass through");
    end else begin
      passed++;
      $display("four_state: traffic         PASS, no unknown control output in %0d cycles", TRAFFIC_CYCLES);
    end
  endtask

  // reset orders
  // The core is never reset first from an unknown state, because the
  // power-up order puts reg_rst_n first and an unreset register port may
  // pass an unknown request into the core.
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "reg_first";
    $timeformat(-9, 3, " ns", 10);
    $display("four_state: order %s, every register starts unknown", order);

    // let the clocks run on the unknown state
    #23.1;

    if (order == "reg_first") begin
      reset_reg();
      reset_core();
      reset_both();
      run_traffic();
    end else if (order == "both_first") begin
      reset_both();
      reset_core();
      reset_reg();
      run_traffic();
    end else begin
      $display("four_state: unknown order %s", order);
      failed++;
    end

    $display("FOUR_STATE SUMMARY %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("four_state: watchdog expired at %0t", $realtime);
    $finish;
  end

endmodule
