// Tag matcher

module hcu_tag_match
  import hcu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   charge_enable,
  input  logic [OWNER_W-1:0]                     tag_base,

  input  logic [CHARGE_QUEUES-1:0]               head_valid,
  input  logic [CHARGE_QUEUES-1:0]               head_class,
  input  logic [CHARGE_QUEUES-1:0][HDR_EXPECT_LO+COUNT_W-1:0] head_header,
  output logic [CHARGE_QUEUES-1:0]               head_pop,

  output logic                                   m_valid,
  output logic                                   m_pass,
  output logic [1:0]                             m_queue,
  output logic                                   m_keep,
  output logic                                   m_first,
  output logic                                   m_last,
  output logic                                   m_dest,
  output logic                                   m_rclass,
  output logic [SLOT_W-1:0]                      m_address,
  output logic [HDR_W-1:0]                       m_header,

  input  logic [1:0][1:0]                        free_pulse,

  output logic [5:0]                             entries_open,
  output logic                                   err_zero,
  output logic                                   err_class,
  output logic                                   err_mismatch,
  output logic                                   err_extra
);

  localparam int SLOTS = 4;
  localparam int QUEUE_W = 2;
  localparam int QUOTA_W = 4;
  localparam int RESERVE_W = 4;
  localparam int OWNER_LO = HDR_OWNER_LO - HDR_TAG_LO;

  // table
  logic [ENTRIES-1:0]                          entry_valid;
  logic [ENTRIES-1:0][TAG_W-1:0]               entry_tag;
  logic [ENTRIES-1:0]                          entry_dest;
  logic [ENTRIES-1:0][QUEUE_W-1:0]             entry_queue;
  logic [ENTRIES-1:0][COUNT_W-1:0]             entry_expected;
  logic [ENTRIES-1:0][COUNT_W-1:0]             entry_onward;
  logic [ENTRIES-1:0][SLOTS-1:0][COUNT_W-1:0]  slot_count;
  logic [ENTRIES-1:0][SLOTS-1:0]               slot_vc;
  logic [ENTRIES-1:0][SLOTS-1:0]               slot_done;

  // open entries per queue, reservations per destination and class
  logic [CHARGE_QUEUES-1:0][QUOTA_W-1:0]       open_count;
  logic [1:0][1:0][RESERVE_W-1:0]              reserved;

  // stage M payload
  // Stage A registers the entry, allocation and destination of every queue
  // head together with the one-hot grant, and stage M selects among them. This
  // keeps the arbiter out of the paths into the 5-bit entry.
  (* keep *) logic [CHARGE_QUEUES-1:0]              m_grant;
  (* keep *) logic [CHARGE_QUEUES-1:0][ENTRY_W-1:0] m_candidate_entry;
  logic [CHARGE_QUEUES-1:0]                    m_candidate_alloc;
  logic [CHARGE_QUEUES-1:0]                    m_candidate_dest;
  logic                                        m_alloc;
  logic [ENTRY_W-1:0]                          m_entry;

  // The table writes and the entry reads behind the counters each select
  // from their own copy of the grant and the candidate entries, loaded with
  // the originals, which are left to the stage M outputs and the stage A
  // bypass. The keep attribute, on the originals too, stops synthesis from
  // merging them.
  (* keep *) logic [CHARGE_QUEUES-1:0]              table_grant;
  (* keep *) logic [CHARGE_QUEUES-1:0][ENTRY_W-1:0] table_candidate_entry;
  (* keep *) logic [CHARGE_QUEUES-1:0]              read_grant;
  (* keep *) logic [CHARGE_QUEUES-1:0][ENTRY_W-1:0] read_candidate_entry;
  logic                                        table_alloc;
  logic [ENTRY_W-1:0]                          table_entry;
  logic                                        table_dest;
  logic [QUEUE_W-1:0]                          table_queue;
  logic                                        read_alloc;
  logic [ENTRY_W-1:0]                          read_entry;
  logic                                        read_dest;
  logic [QUEUE_W-1:0]                          read_queue;

  // select the granted payload
  always_comb begin
    m_alloc = 1'b0;
    m_entry = '0;
    m_dest = 1'b0;
    for (int queue = 0; queue < CHARGE_QUEUES; queue++) begin
      m_alloc = m_alloc | (m_grant[queue] & m_candidate_alloc[queue]);
      m_entry = m_entry | ({ENTRY_W{m_grant[queue]}} & m_candidate_entry[queue]);
      m_dest = m_dest | (m_grant[queue] & m_candidate_dest[queue]);
    end
  end

  assign m_queue = {m_grant[3] | m_grant[2], m_grant[3] | m_grant[1]};

  // select it again for the table writes
  always_comb begin
    table_alloc = 1'b0;
    table_entry = '0;
    table_dest = 1'b0;
    for (int queue = 0; queue < CHARGE_QUEUES; queue++) begin
      table_alloc = table_alloc | (table_grant[queue] & m_candidate_alloc[queue]);
      table_entry = table_entry | ({ENTRY_W{table_grant[queue]}} & table_candidate_entry[queue]);
      table_dest = table_dest | (table_grant[queue] & m_candidate_dest[queue]);
    end
  end

  assign table_queue = {table_grant[3] | table_grant[2], table_grant[3] | table_grant[1]};

  // select it again for the entry reads and the counters
  always_comb begin
    read_alloc = 1'b0;
    read_entry = '0;
    read_dest = 1'b0;
    for (int queue = 0; queue < CHARGE_QUEUES; queue++) begin
      read_alloc = read_alloc | (read_grant[queue] & m_candidate_alloc[queue]);
      read_entry = read_entry | ({ENTRY_W{read_grant[queue]}} & read_candidate_entry[queue]);
      read_dest = read_dest | (read_grant[queue] & m_candidate_dest[queue]);
    end
  end

  assign read_queue = {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};

  // header fields of each queue head
  logic [CHARGE_QUEUES-1:0][TAG_W-1:0]         head_tag;
  logic [CHARGE_QUEUES-1:0][COUNT_W-1:0]       head_expected;

  for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_fields
    assign head_tag[queue] = head_header[queue][HDR_TAG_LO +: TAG_W];
    assign head_expected[queue] = head_header[queue][HDR_EXPECT_LO +: COUNT_W];
  end

  // Stage A keeps the header of the flit it issues, so that the compare
  // with the entry being opened starts from flops.
  logic [HDR_EXPECT_LO+COUNT_W-1:0]            m_header_in;
  logic [TAG_W-1:0]                            m_tag;
  logic [1:0]                                  m_slot;
  logic [COUNT_W-1:0]                          m_expected_in;
  logic [COUNT_W-1:0]                          m_onward_in;

  assign m_tag = m_header_in[HDR_TAG_LO +: TAG_W];
  assign m_slot = m_header_in[1:0];
  assign m_expected_in = m_header_in[HDR_EXPECT_LO +: COUNT_W];
  assign m_onward_in = m_header_in[HDR_ONWARD_LO +: COUNT_W];

  // first pass at stage M
  logic m_first_pass;

  assign m_first_pass = m_valid && !m_pass;

  // The entry that stage M is opening must match, because the table is
  // written only at the end of M.
  logic pending;

  assign pending = m_first_pass && m_alloc;

  // Entries in use are tracked in their own flops, set when stage A opens
  // an entry and cleared when M releases it, so that the free search starts
  // from flops.
  logic [ENTRIES-1:0] occupied;

  // find the lowest free entry
  logic               free_any;
  logic [ENTRY_W-1:0] free_index;

  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!occupied[entry]) begin
        free_any = 1'b1;
        free_index = ENTRY_W'(entry);
      end
    end
  end

  // quota check
  // Both outcomes of the open count are compared before the entry at stage
  // M is known, so only the pending flag selects.
  logic [CHARGE_QUEUES-1:0] quota_ok;

  for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_quota
    logic below_quota;
    logic below_quota_pending;

    assign below_quota = open_count[queue] < QUOTA_W'(QUOTA);
    assign below_quota_pending = open_count[queue] < QUOTA_W'(QUOTA - 1);
    assign quota_ok[queue] = (pending && (m_queue == QUEUE_W'(queue))) ? below_quota_pending : below_quota;
  end

  // Count the flit at stage M as possibly last, and a queue slot as free
  // in the cycle its release pulse arrives.
  // The counts are compared against every limit they can meet in this
  // cycle, from registers alone, and the flit at M and the release pulses
  // pick the result. Stage A records the class and destination of each
  // flit it issues (m_kind), which is the flit at its first pass at M.
  logic [1:0][1:0] m_kind;
  logic [1:0][1:0] room;

  for (genvar dest = 0; dest < 2; dest++) begin : g_room
    logic [RESERVE_W-1:0] total;
    logic [3:0]           total_below;
    logic [2:0]           vc0_below;
    logic [1:0]           total_step;
    logic [1:0]           vc0_step;

    assign total = reserved[dest][0] + reserved[dest][1];

    for (genvar step = 0; step < 4; step++) begin : g_total
      assign total_below[step] = total < RESERVE_W'(COMPLETION_DEPTH - 1 + step);
    end

    for (genvar step = 0; step < 3; step++) begin : g_vc0
      assign vc0_below[step] = reserved[dest][0] < RESERVE_W'(COMPLETION_VC_CAP - 1 + step);
    end

    // index 1 is the limit itself, one lower for the flit at M, one higher
    // for each release pulse
    assign total_step = 2'd1 - 2'(|m_kind[dest]) + 2'(free_pulse[dest][0]) + 2'(free_pulse[dest][1]);
    assign vc0_step = 2'd1 - 2'(m_kind[dest][0]) + 2'(free_pulse[dest][0]);

    assign room[dest][1] = total_below[total_step];
    assign room[dest][0] = room[dest][1] && vc0_below[vc0_step];
  end

  // room for each entry's destination
  logic [1:0][ENTRIES-1:0] entry_room;

  for (genvar rclass = 0; rclass < 2; rclass++) begin : g_entry_room
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign entry_room[rclass][entry] = entry_dest[entry] ? room[1][rclass] : room[0][rclass];
    end
  end

  // compare each queue head with the table
  logic [CHARGE_QUEUES-1:0]               hit;
  logic [CHARGE_QUEUES-1:0]               zero_expected;
  logic [CHARGE_QUEUES-1:0]               drop;
  logic [CHARGE_QUEUES-1:0]               ready;
  logic [CHARGE_QUEUES-1:0][ENTRY_W-1:0]  candidate_entry;
  logic [CHARGE_QUEUES-1:0]               candidate_dest;

  for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_head
    localparam int RCLASS = queue % 2;

    logic [ENTRIES-1:0] match;
    logic               pending_match;
    logic               hit_room;
    logic               alloc_room;
    logic [ENTRY_W-1:0] match_index;
    logic [ENTRY_W-1:0] hit_index;
    logic               hit_dest;
    logic               new_dest;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
      assign match[entry] = entry_valid[entry] && (entry_tag[entry] == head_tag[queue]);
    end

    assign pending_match = pending && (m_tag == head_tag[queue]);

    always_comb begin
      match_index = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match_index = match_index | (match[entry] ? ENTRY_W'(entry) : '0);
      end
    end

    assign hit[queue] = (|match) || pending_match;
    assign hit_index = pending_match ? m_entry : match_index;
    assign hit_dest = (|(match & entry_dest)) || (pending_match && m_dest);
    assign hit_room = (|(match & entry_room[RCLASS])) || (pending_match && (m_dest ? room[1][RCLASS] : room[0][RCLASS]));

    assign new_dest = head_tag[queue][OWNER_LO +: OWNER_W] == tag_base;
    assign alloc_room = free_any && quota_ok[queue] && (new_dest ? room[1][RCLASS] : room[0][RCLASS]);

    assign zero_expected[queue] = head_expected[queue] == '0;
    assign drop[queue] = head_class[queue] || zero_expected[queue];
    assign ready[queue] = head_valid[queue] && (drop[queue] || (hit[queue] ? hit_room : alloc_room));

    // candidate for stage M
    assign candidate_entry[queue] = hit[queue] ? hit_index : free_index;
    assign candidate_dest[queue] = hit[queue] ? hit_dest : new_dest;

    // check for one matching entry
    assert property (@(posedge clk) disable iff (rst) ((match & (match - 1'b1)) == '0) && !(pending_match && (|match)));
  end

  // Hold stage A while the second pass of a flit is due at M.
  logic accept;

  assign accept = charge_enable && !((PASSES > 1) && m_first_pass);

  // round-robin choice
  // Priorities follow from the registered last grant (turn), so they are
  // settled before the heads are compared. A queue is popped when it is
  // ready and no ready queue is ahead of it.
  logic [QUEUE_W-1:0]                          turn;
  logic [CHARGE_QUEUES-1:0][CHARGE_QUEUES-1:0] ahead;
  logic [QUEUE_W-1:0]                          chosen;
  logic                                        granted;

  always_comb begin
    for (int queue = 0; queue < CHARGE_QUEUES; queue++) begin
      for (int other = 0; other < CHARGE_QUEUES; other++) begin
        ahead[queue][other] = (QUEUE_W'(other) - turn - 1'b1) < (QUEUE_W'(queue) - turn - 1'b1);
      end
    end
  end

  for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_pop
    assign head_pop[queue] = accept && ready[queue] && !(|(ready & ahead[queue]));
  end

  assign granted = |head_pop;
  assign chosen = {head_pop[3] | head_pop[2], head_pop[3] | head_pop[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= QUEUE_W'(CHARGE_QUEUES - 1);
    end else if (granted) begin
      turn <= chosen;
    end
  end

  // issue into stage M
  logic                      issue;
  logic                      opening;
  logic [HDR_EXPECT_LO+COUNT_W-1:0] chosen_header;

  assign issue = |(head_pop & ~drop);
  assign opening = |(head_pop & ~drop & ~hit);

  always_comb begin
    chosen_header = '0;
    for (int queue = 0; queue < CHARGE_QUEUES; queue++) begin
      chosen_header = chosen_header | ({(HDR_EXPECT_LO + COUNT_W){head_pop[queue]}} & head_header[queue]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= issue || ((PASSES > 1) && m_first_pass);
    end
  end

  // record the destination and class of the issued flit
  for (genvar dest = 0; dest < 2; dest++) begin : g_kind
    for (genvar rclass = 0; rclass < 2; rclass++) begin : g_class
      logic [CHARGE_QUEUES-1:0] issued;

      for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_queue
        assign issued[queue] = head_pop[queue] && !drop[queue] && (candidate_dest[queue] == 1'(dest)) && ((queue % 2) == rclass);
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          m_kind[dest][rclass] <= 1'b0;
        end else begin
          m_kind[dest][rclass] <= |issued;
        end
      end

      // check the record against stage M
      assert property (@(posedge clk) disable iff (rst) m_kind[dest][rclass] == (m_first_pass && (m_dest == 1'(dest)) && (m_queue[0] == 1'(rclass))));
    end
  end

  if (PASSES > 1) begin : g_pass
    always_ff @(posedge clk) begin
      if (rst) begin
        m_pass <= 1'b0;
      end else begin
        m_pass <= m_first_pass;
      end
    end
  end else begin : g_single_pass
    assign m_pass = 1'b0;
  end

  // The payload gate opens whenever stage A could issue, not on the issue
  // itself, to keep the arbiter out of the enable. A cycle without an issue
  // loads a payload that stage M ignores, because m_valid is low.
  logic might_issue;
  logic issue_clk;

  assign might_issue = accept && (|head_valid);

  hcu_clock_gate u_issue_gate (
    .clk(clk),
    .rst(rst),
    .enable(might_issue),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    m_grant <= head_pop;
    m_header_in <= chosen_header;
    m_candidate_entry <= candidate_entry;
    m_candidate_alloc <= ~hit;
    m_candidate_dest <= candidate_dest;
  end

  always_ff @(posedge issue_clk) begin
    table_grant <= head_pop;
    table_candidate_entry <= candidate_entry;
    read_grant <= head_pop;
    read_candidate_entry <= candidate_entry;
  end

  // check the copies
  assert property (@(posedge clk) disable iff (rst) (table_grant == m_grant) && (read_grant == m_grant));
  assert property (@(posedge clk) disable iff (rst) (table_candidate_entry == m_candidate_entry) && (read_candidate_entry == m_candidate_entry));

  // count dropped flits
  always_ff @(posedge clk) begin
    if (rst) begin
      err_zero <= 1'b0;
      err_class <= 1'b0;
    end else begin
      err_zero <= |(head_pop & ~head_class & zero_expected);
      err_class <= |(head_pop & head_class);
    end
  end

  // read the slot at stage M
  // A slot of the entry being opened reads as empty, since the table still
  // holds the previous block's state until the end of M.
  logic [COUNT_W-1:0] count;
  logic               count_vc;
  logic               done;
  logic               others_done;
  logic [COUNT_W-1:0] expected;
  logic [COUNT_W-1:0] onward;
  logic [COUNT_W-1:0] count_next;
  logic               vc_next;

  logic [SLOTS-1:0][COUNT_W-1:0] entry_counts;
  logic [SLOTS-1:0]              entry_vcs;
  logic [SLOTS-1:0]              entry_done;

  assign entry_counts = slot_count[read_entry];
  assign entry_vcs = slot_vc[read_entry];
  assign entry_done = slot_done[read_entry];

  assign count = read_alloc ? '0 : entry_counts[m_slot];
  assign count_vc = !read_alloc && entry_vcs[m_slot];
  assign done = !read_alloc && entry_done[m_slot];

  always_comb begin
    others_done = !read_alloc;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (m_slot != 2'(slot)) begin
        others_done = others_done && entry_done[slot];
      end
    end
  end

  assign expected = read_alloc ? m_expected_in : entry_expected[read_entry];

  always_comb begin
    if (read_queue[1]) begin
      onward = m_onward_in;
    end else if (read_alloc) begin
      onward = '0;
    end else begin
      onward = entry_onward[read_entry];
    end
  end

  assign count_next = count + 1'b1;
  assign vc_next = count_vc || read_queue[0];

  // flags and combined header for the accumulators
  logic update;
  logic release_entry;

  assign m_keep = !done;
  assign m_first = count == '0;
  assign m_last = count_next == expected;
  assign m_rclass = m_queue[0];
  assign m_address = {m_entry, m_slot};
  assign m_header = {1'b0, vc_next, 1'b0, onward, COUNT_W'(0), m_tag, m_slot};

  assign update = m_first_pass && !done;
  assign release_entry = update && m_last && others_done;

  // track entries in use
  logic occupied_clk;

  hcu_clock_gate u_occupied_gate (
    .clk(clk),
    .rst(rst),
    .enable(might_issue || release_entry),
    .scan_en(scan_en),
    .gated_clk(occupied_clk)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_occupied
    always_ff @(posedge occupied_clk) begin
      if (rst) begin
        occupied[entry] <= 1'b0;
      end else if (opening && (free_index == ENTRY_W'(entry))) begin
        occupied[entry] <= 1'b1;
      end else if (release_entry && (table_entry == ENTRY_W'(entry))) begin
        occupied[entry] <= 1'b0;
      end
    end
  end

  // table entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                          entry_write;
    logic                          entry_clk;
    logic                          valid;
    logic [TAG_W-1:0]              tag;
    logic                          dest;
    logic [QUEUE_W-1:0]            queue;
    logic [COUNT_W-1:0]            expected_count;
    logic [COUNT_W-1:0]            onward_count;
    logic [SLOTS-1:0][COUNT_W-1:0] arrivals;
    logic [SLOTS-1:0]              arrival_vc;
    logic [SLOTS-1:0]              drained;

    assign entry_write = update && (table_entry == ENTRY_W'(entry));

    hcu_clock_gate u_entry_gate (
      .clk(clk),
      .rst(rst),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= !release_entry;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (table_alloc) begin
        tag <= m_tag;
        dest <= table_dest;
        queue <= table_queue;
        expected_count <= m_expected_in;
      end
      onward_count <= onward;
    end

    // Clear the other slots when the entry opens. Stale counts are never
    // read before this, so the slots need no reset.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      always_ff @(posedge entry_clk) begin
        if (m_slot == 2'(slot)) begin
          arrivals[slot] <= count_next;
          arrival_vc[slot] <= vc_next;
          drained[slot] <= m_last;
        end else if (table_alloc) begin
          arrivals[slot] <= '0;
          arrival_vc[slot] <= 1'b0;
          drained[slot] <= 1'b0;
        end
      end
    end

    assign entry_valid[entry] = valid;
    assign entry_tag[entry] = tag;
    assign entry_dest[entry] = dest;
    assign entry_queue[entry] = queue;
    assign entry_expected[entry] = expected_count;
    assign entry_onward[entry] = onward_count;
    assign slot_count[entry] = arrivals;
    assign slot_vc[entry] = arrival_vc;
    assign slot_done[entry] = drained;
  end

  // counters
  logic counter_clk;

  hcu_clock_gate u_counter_gate (
    .clk(clk),
    .rst(rst),
    .enable(m_first_pass || (|free_pulse)),
    .scan_en(scan_en),
    .gated_clk(counter_clk)
  );

  for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_open
    logic opened;
    logic closed;

    assign opened = update && read_alloc && (read_queue == QUEUE_W'(queue));
    assign closed = release_entry && (entry_queue[read_entry] == QUEUE_W'(queue));

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        open_count[queue] <= '0;
      end else begin
        open_count[queue] <= open_count[queue] + QUOTA_W'(opened) - QUOTA_W'(closed);
      end
    end
  end

  // A reservation is kept by a last flit until its queue slot is released.
  for (genvar dest = 0; dest < 2; dest++) begin : g_reserve
    for (genvar rclass = 0; rclass < 2; rclass++) begin : g_class
      logic kept;

      assign kept = update && m_last && (read_dest == 1'(dest)) && (read_queue[0] == 1'(rclass));

      always_ff @(posedge counter_clk) begin
        if (rst) begin
          reserved[dest][rclass] <= '0;
        end else begin
          reserved[dest][rclass] <= reserved[dest][rclass] + RESERVE_W'(kept) - RESERVE_W'(free_pulse[dest][rclass]);
        end
      end
    end

    // check reservation limits
    assert property (@(posedge clk) disable iff (rst) (reserved[dest][0] + reserved[dest][1]) <= RESERVE_W'(COMPLETION_DEPTH));
    assert property (@(posedge clk) disable iff (rst) reserved[dest][0] <= RESERVE_W'(COMPLETION_VC_CAP));
  end

  assign entries_open = 6'(open_count[0]) + 6'(open_count[1]) + 6'(open_count[2]) + 6'(open_count[3]);

  // count stage M errors
  always_ff @(posedge clk) begin
    if (rst) begin
      err_mismatch <= 1'b0;
      err_extra <= 1'b0;
    end else begin
      err_mismatch <= update && (m_expected_in != expected);
      err_extra <= m_first_pass && done;
    end
  end

endmodule
