// HCU scan shift bench

`timescale 1ns/1ps

module hcu_scan_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  // stimulus
  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;
  logic [1:0]    link_rx_credit;
  logic          link_tx_valid;
  logic [543:0]  link_tx_flit;
  logic [1:0]    rtr_rx_credit;
  logic          rtr_tx_valid;
  logic [543:0]  rtr_tx_flit;
  logic [1:0]    node_rx_credit;
  logic          node_tx_valid;
  logic [543:0]  node_tx_flit;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  hcu dut (
    .clk(clk),
    .rst_n(1'b1),
    .link_rx_valid(1'b0),
    .link_rx_flit(544'd0),
    .link_rx_credit(link_rx_credit),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .link_tx_credit(2'd0),
    .rtr_rx_valid(1'b0),
    .rtr_rx_flit(544'd0),
    .rtr_rx_credit(rtr_rx_credit),
    .rtr_tx_valid(rtr_tx_valid),
    .rtr_tx_flit(rtr_tx_flit),
    .rtr_tx_credit(4'd0),
    .node_rx_valid(1'b0),
    .node_rx_flit(544'd0),
    .node_rx_credit(node_rx_credit),
    .node_tx_valid(node_tx_valid),
    .node_tx_flit(node_tx_flit),
    .node_tx_credit(4'd0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversion parity
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];

  // Give each chain its own 32-bit xorshift sequence.
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0f1d);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[31];
      end
    end
  endtask

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  string first_detail [CHAINS];

  initial begin
    int longest;
    int passed;
    int failed;
    bit expected;

    // read the chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) length[chain] = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $display("SCAN_SHIFT SUMMARY 0 passed, %0d failed", CHAINS);
      $finish;
    end
    make_patterns();
    $display("scan_shift: shifting %0d cycles at %.1f ns on clk and reg_clk, test_mode 1, scan_en 1", cycles, PERIOD_NS);

    // shift
    // Data changes at the falling edge and scan_out is sampled there, so
    // the sample after rising edge n holds the bit that entered at edge
    // n - length + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
              first_detail[chain] = $sformatf("expected %b, got %b", expected, scan_out[chain]);
            end
          end
        end
      end
      if (cycle % 500 == 499) $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        failed++;
        $display("scan_shift: chain %-2d length 0, FAIL (no length given)", chain);
      end else if (mismatches[chain] == 0 && compared[chain] >= PATTERN) begin
        passed++;
        $display("scan_shift: chain %-2d length %4d, inverting %0d, %4d bits compared, PASS",
                 chain, length[chain], invert[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %-2d length %4d, inverting %0d, %4d bits compared, FAIL, %0d mismatches, first in cycle %0d (%s)",
                 chain, length[chain], invert[chain], compared[chain], mismatches[chain],
                 first_mismatch[chain], first_detail[chain]);
      end
    end
    $display("SCAN_SHIFT SUMMARY %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
