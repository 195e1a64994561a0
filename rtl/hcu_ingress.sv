// Ingress port buffer

module hcu_ingress
  import hcu_pkg::*;
#(
  // set where the consumer reads the full-width head instead of the header
  parameter bit FULL_HEAD = 1'b0
)
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        rx_valid,
  input  logic [FLIT_W-1:0]           rx_flit,
  output logic [1:0]                  rx_credit,

  output logic [1:0]                  head_valid,
  output logic [1:0][FLIT_W-1:0]      head_flit,
  output logic [1:0][HDR_W-1:0]       head_header,
  input  logic [1:0]                  head_pop,
  output logic [1:0][FLIT_W-1:0]      taken_flit
);

  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int TIMER_W = $clog2(CREDIT_DELAY + FIFO_DEPTH);
  localparam int TIMER_END = CREDIT_DELAY + FIFO_DEPTH - 1;
  localparam int SLICES = 8;
  localparam int SLICE_W = FLIT_W / SLICES;
  localparam int HEADER_GROUPS = 4;

  // Header fields by the stage A logic that reads them: the block tag goes
  // to the table compare alone, the owner also to the TAG_BASE compare, the
  // onward count and flit number only to the issued header, and the
  // expected count and class to the drop checks.
  function automatic int header_group(int position);
    if (position >= HDR_EXPECT_LO) begin
      return 3;
    end
    if (position >= HDR_ONWARD_LO) begin
      return 2;
    end
    if (position >= HDR_OWNER_LO) begin
      return 1;
    end
    if (position >= HDR_TAG_LO) begin
      return 0;
    end
    return 2;
  endfunction

  // port register
  // The class and the fields below the turned bit are registered apart
  // from the rest of the flit, so that synthesis can keep them apart from
  // their copies below.
  localparam int FIELDS_W = HDR_EXPECT_LO + COUNT_W;

  logic                           port_valid;
  logic [FLIT_W-1:0]              port_flit;
  logic [FLIT_W-1:HDR_W]          port_values;
  (* keep *) logic                port_class;
  logic [HDR_VC:HDR_TURNED]       port_flags;
  (* keep *) logic [FIELDS_W-1:0] port_fields;
  logic                           port_clk;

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
    port_values <= rx_flit[FLIT_W-1:HDR_W];
    port_class <= rx_flit[HDR_CLASS];
    port_flags <= rx_flit[HDR_VC:HDR_TURNED];
    port_fields <= rx_flit[FIELDS_W-1:0];
  end

  assign port_flit = {port_values, port_class, port_flags, port_fields};

  // The FIFO entries load the class and fields from a copy of the port
  // register, so the originals drive only the head multiplexers. The VC and
  // turned bits of an entry come from the original, because the charge
  // receivers never read them from the FIFO. The keep attribute stops
  // synthesis from merging the copies.
  (* keep *) logic                entry_class;
  (* keep *) logic [FIELDS_W-1:0] entry_fields;

  always_ff @(posedge port_clk) begin
    entry_class <= rx_flit[HDR_CLASS];
    entry_fields <= rx_flit[FIELDS_W-1:0];
  end

  // check the copies
  assert property (@(posedge clk) disable iff (rst) (entry_class == port_class) && (entry_fields == port_fields));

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
    logic [FIFO_DEPTH:0]               head_select;
    logic [HDR_W-1:0]                  fifo_header;
    logic                              write;
    logic                              pointer_clk;

    // Each VC decodes its writes from its own copy of the VC bit, kept like
    // the copies above.
    (* keep *) logic port_vc;

    always_ff @(posedge port_clk) begin
      port_vc <= rx_flit[HDR_VC];
    end

    assign write = port_valid && (port_vc == 1'(vc));

    // check the copy
    assert property (@(posedge clk) disable iff (rst) port_vc == port_flit[HDR_VC]);

    // head and taken flit
    // The head multiplexer is driven by a one-hot select registered a cycle
    // ahead, because the full-width head feeds the holding registers of the
    // replication unit within one cycle. Bit FIFO_DEPTH selects the port
    // register.
    assign head_valid[vc] = !head_select[FIFO_DEPTH] || write;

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
        value <= {port_flit[FLIT_W-1:HDR_W], entry_class, port_flit[HDR_VC:HDR_TURNED], entry_fields};
      end

      assign storage[entry] = value;
    end

    // next state with and without a pop
    // Every next value is prepared for both outcomes from registers alone,
    // and head_pop, which arrives late from the stage A arbiter, only picks
    // one of the two.
    logic [COUNT_BITS-1:0]  count_stay;
    logic [COUNT_BITS-1:0]  count_pop;
    logic [PTR_W-1:0]       read_ptr_pop;
    logic [FIFO_DEPTH:0]    select_stay;
    logic [FIFO_DEPTH:0]    select_pop;
    logic [HDR_W-1:0]       header_stay;
    logic [HDR_W-1:0]       header_pop;
    logic [HDR_W-1:0]       after_header;

    assign count_stay = count + COUNT_BITS'(write);
    assign count_pop = count_stay - 1'b1;
    assign read_ptr_pop = read_ptr + 1'b1;

    assign select_stay = (count_stay == '0) ? (FIFO_DEPTH + 1)'(1) << FIFO_DEPTH : (FIFO_DEPTH + 1)'(1) << read_ptr;
    assign select_pop = (count_pop == '0) ? (FIFO_DEPTH + 1)'(1) << FIFO_DEPTH : (FIFO_DEPTH + 1)'(1) << read_ptr_pop;

    // The entry after the head is the one being written when only one flit
    // is buffered, so its header then comes from the port register.
    assign after_header = storage[read_ptr_pop][HDR_W-1:0];
    assign header_stay = (count == '0) ? port_flit[HDR_W-1:0] : fifo_header;
    assign header_pop = (count == COUNT_BITS'(1)) ? port_flit[HDR_W-1:0] : after_header;

    // next head select
    logic [FIFO_DEPTH:0] select_next;

    assign select_next = rst ? (FIFO_DEPTH + 1)'(1) << FIFO_DEPTH : head_pop[vc] ? select_pop : select_stay;

    // The select copies below load on the pointer clock exactly as
    // head_select does. The keep attribute, which synthesis carries to the
    // flops, stops them being merged back into head_select.
    if (FULL_HEAD) begin : g_full_head
      (* keep *) logic [SLICES-1:0][FIFO_DEPTH:0] flit_select;

      // copy the select per slice of the flit
      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        logic [SLICE_W-1:0] slice_flit;
        logic [FLIT_W-1:0]  entry_flit;

        always_ff @(posedge pointer_clk) begin
          flit_select[slice] <= select_next;
        end

        always_comb begin
          slice_flit = {SLICE_W{flit_select[slice][FIFO_DEPTH]}} & port_flit[slice*SLICE_W +: SLICE_W];
          entry_flit = '0;
          for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
            entry_flit = storage[entry];
            slice_flit = slice_flit | ({SLICE_W{flit_select[slice][entry]}} & entry_flit[slice*SLICE_W +: SLICE_W]);
          end
        end

        assign head_flit[vc][slice*SLICE_W +: SLICE_W] = slice_flit;
      end

      assign head_header[vc] = head_select[FIFO_DEPTH] ? port_flit[HDR_W-1:0] : fifo_header;

      // check the copies
      assert property (@(posedge clk) disable iff (rst) flit_select == {SLICES{head_select}});
    end else begin : g_header_head
      // Stage A reads a registered copy of the buffered head's header, so its
      // tag compare does not wait for the full-width head multiplexer.
      (* keep *) logic [HEADER_GROUPS-1:0] header_select;

      // copy the port register select per header group
      for (genvar group = 0; group < HEADER_GROUPS; group++) begin : g_group
        always_ff @(posedge pointer_clk) begin
          header_select[group] <= select_next[FIFO_DEPTH];
        end
      end

      for (genvar position = 0; position < HDR_W; position++) begin : g_bit
        localparam int GROUP = header_group(position);

        assign head_header[vc][position] = header_select[GROUP] ? port_flit[position] : fifo_header[position];
      end

      always_comb begin
        head_flit[vc] = {FLIT_W{head_select[FIFO_DEPTH]}} & port_flit;
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
          head_flit[vc] = head_flit[vc] | ({FLIT_W{head_select[entry]}} & storage[entry]);
        end
      end

      // check the copies
      assert property (@(posedge clk) disable iff (rst) header_select == {HEADER_GROUPS{head_select[FIFO_DEPTH]}});
    end

    // pointers and count
    // The gate is open whenever a pop is possible, so head_pop stays out of
    // the clock gate enable.
    hcu_clock_gate u_pointer_gate (
      .clk(clk),
      .rst(rst),
      .enable(head_valid[vc]),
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
        if (head_pop[vc]) begin
          read_ptr <= read_ptr_pop;
          count <= count_pop;
          head_select <= select_pop;
        end else begin
          count <= count_stay;
          head_select <= select_stay;
        end
      end
    end

    // Keep the header copy and taken_ptr out of reset: the copy is read only
    // while a flit is buffered, and taken_ptr only after a pop has loaded it.
    always_ff @(posedge pointer_clk) begin
      if (head_pop[vc]) begin
        taken_ptr <= read_ptr;
        fifo_header <= header_pop;
      end else begin
        fifo_header <= header_stay;
      end
    end

    // check buffer use
    assert property (@(posedge clk) disable iff (rst) head_select == ((count == '0) ? (FIFO_DEPTH + 1)'(1) << FIFO_DEPTH : (FIFO_DEPTH + 1)'(1) << read_ptr));
    assert property (@(posedge clk) disable iff (rst) !(write && !head_pop[vc] && (count == COUNT_BITS'(FIFO_DEPTH))));
    assert property (@(posedge clk) disable iff (rst) !(head_pop[vc] && !head_valid[vc]));
    assert property (@(posedge clk) disable iff (rst) (count == '0) || (fifo_header == storage[read_ptr][HDR_W-1:0]));
  end

endmodule
