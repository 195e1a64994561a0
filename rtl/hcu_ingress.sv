// Ingress port buffer

module hcu_ingress
  import hcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        rx_valid,
  input  logic [FLIT_W-1:0]           rx_flit,
  output logic [1:0]                  rx_credit,

  output logic [1:0]                  head_valid,
  output logic [1:0][FLIT_W-1:0]      head_flit,
  input  logic [1:0]                  head_pop,
  output logic [1:0][FLIT_W-1:0]      taken_flit
);

  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int TIMER_W = $clog2(CREDIT_DELAY + FIFO_DEPTH);
  localparam int TIMER_END = CREDIT_DELAY + FIFO_DEPTH - 1;

  // port register
  logic              port_valid;
  logic [FLIT_W-1:0] port_flit;
  logic              port_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid;
    end
  end

  hcu_clock_gate u_port_gate (
    .clk(clk),
    .rst(rst),
    .enable(rx_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_flit <= rx_flit;
  end

  // initial credits
  // The timer counts cycles from the fall of rst and stops after the last
  // initial pulse, so the far end sees 2'b11 in cycles CREDIT_DELAY to
  // CREDIT_DELAY + FIFO_DEPTH - 1.
  logic [TIMER_W-1:0] timer;
  logic               timer_clk;
  logic               initial_credit;

  hcu_clock_gate u_timer_gate (
    .clk(clk),
    .rst(rst),
    .enable(timer != TIMER_W'(TIMER_END)),
    .scan_en(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  assign initial_credit = (timer >= TIMER_W'(CREDIT_DELAY - 1)) && (timer < TIMER_W'(TIMER_END));

  // credit pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_credit <= '0;
    end else begin
      rx_credit <= head_pop | {2{initial_credit}};
    end
  end

  // per-VC storage
  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic [FIFO_DEPTH-1:0][FLIT_W-1:0] storage;
    logic [PTR_W-1:0]                  write_ptr;
    logic [PTR_W-1:0]                  read_ptr;
    logic [PTR_W-1:0]                  taken_ptr;
    logic [COUNT_BITS-1:0]             count;
    logic [COUNT_BITS-1:0]             next_count;
    logic [PTR_W-1:0]                  next_read_ptr;
    logic [FIFO_DEPTH:0]               head_select;
    logic                              write;
    logic                              pointer_clk;

    assign write = port_valid && (port_flit[HDR_VC] == 1'(vc));

    // head and taken flit
    // The head multiplexer is driven by a one-hot select registered a cycle
    // ahead, because the full-width head feeds the holding registers of the
    // replication unit within one cycle. Bit FIFO_DEPTH selects the port
    // register.
    assign head_valid[vc] = !head_select[FIFO_DEPTH] || write;

    always_comb begin
      head_flit[vc] = {FLIT_W{head_select[FIFO_DEPTH]}} & port_flit;
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        head_flit[vc] = head_flit[vc] | ({FLIT_W{head_select[entry]}} & storage[entry]);
      end
    end

    assign taken_flit[vc] = storage[taken_ptr];

    // storage entries
    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
      logic [FLIT_W-1:0] value;
      logic              entry_clk;

      hcu_clock_gate u_entry_gate (
        .clk(clk),
        .rst(rst),
        .enable(write && (write_ptr == PTR_W'(entry))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= port_flit;
      end

      assign storage[entry] = value;
    end

    // pointers and count
    assign next_count = count + COUNT_BITS'(write) - COUNT_BITS'(head_pop[vc]);
    assign next_read_ptr = read_ptr + PTR_W'(head_pop[vc]);

    hcu_clock_gate u_pointer_gate (
      .clk(clk),
      .rst(rst),
      .enable(write || head_pop[vc]),
      .scan_en(scan_en),
      .gated_clk(pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (rst) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
        head_select <= (FIFO_DEPTH + 1)'(1) << FIFO_DEPTH;
      end else begin
        if (write) begin
          write_ptr <= write_ptr + 1'b1;
        end
        read_ptr <= next_read_ptr;
        count <= next_count;
        if (next_count == '0) begin
          head_select <= (FIFO_DEPTH + 1)'(1) << FIFO_DEPTH;
        end else begin
          head_select <= (FIFO_DEPTH + 1)'(1) << next_read_ptr;
        end
      end
    end

    // Keep taken_ptr out of reset: it is read only after a pop has loaded it.
    always_ff @(posedge pointer_clk) begin
      if (head_pop[vc]) begin
        taken_ptr <= read_ptr;
      end
    end

    // check buffer use
    assert property (@(posedge clk) disable iff (rst) head_select == ((count == '0) ? (FIFO_DEPTH + 1)'(1) << FIFO_DEPTH : (FIFO_DEPTH + 1)'(1) << read_ptr));
    assert property (@(posedge clk) disable iff (rst) !(write && !head_pop[vc] && (count == COUNT_BITS'(FIFO_DEPTH))));
    assert property (@(posedge clk) disable iff (rst) !(head_pop[vc] && !head_valid[vc]));
  end

endmodule
