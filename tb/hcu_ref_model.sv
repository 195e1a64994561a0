// HCU reference model

package hcu_ref_model;

  // flit format and sizes as the interface specification states them, kept
  // apart from hcu_pkg so that a wrong package value does not pass unseen
  localparam int FLIT_W = 544;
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
  localparam int ENTRIES = 32;
  localparam int QUOTA = 8;
  localparam int FIFO_DEPTH = 4;
  localparam int CREDIT_DELAY = 16;
  localparam int COMPLETION_DEPTH = 7;
  localparam int COMPLETION_VC_CAP = 6;

  // outputs, in the order of the bench
  localparam int OUT_LINK = 0;
  localparam int OUT_RTR = 1;
  localparam int OUT_NODE = 2;

  // charge queues: link VC 0, link VC 1, node VC 0, node VC 1
  localparam int QUEUE_LINK0 = 0;
  localparam int QUEUE_LINK1 = 1;
  localparam int QUEUE_NODE0 = 2;
  localparam int QUEUE_NODE1 = 3;

  // register map
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_TAG_BASE = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ERR_ZERO = 6'h04;
  localparam logic [5:0] ADDR_ERR_CLASS = 6'h05;
  localparam logic [5:0] ADDR_ERR_MISMATCH = 6'h06;
  localparam logic [5:0] ADDR_ERR_EXTRA = 6'h07;

  localparam int ERR_ZERO = 0;
  localparam int ERR_CLASS = 1;
  localparam int ERR_MISMATCH = 2;
  localparam int ERR_EXTRA = 3;

  // outcome of a charge take
  localparam int TAKE_ADDED = 0;
  localparam int TAKE_COMPLETED = 1;
  localparam int TAKE_DROP_ZERO = 2;
  localparam int TAKE_DROP_CLASS = 3;
  localparam int TAKE_DROP_EXTRA = 4;
  localparam int TAKE_OVER_QUOTA = 5;
  localparam int TAKE_TABLE_FULL = 6;

  // outcome of an output match
  localparam int MATCH_OK = 0;
  localparam int MATCH_NONE = 1;
  localparam int MATCH_CONTENT = 2;
  localparam int MATCH_ORDER = 3;
  localparam int MATCH_OUTPUT = 4;

  localparam int PENDING = 256;
  localparam int COPIES = 512;

  // header fields
  function automatic logic [31:0] header(input bit potential, input bit vc, input bit turned,
                                         input int expected, input int onward,
                                         input logic [TAG_W-1:0] tag, input int slot);
    logic [31:0] value;
    value = '0;
    value[HDR_CLASS] = potential;
    value[HDR_VC] = vc;
    value[HDR_TURNED] = turned;
    value[HDR_EXPECT_LO +: COUNT_W] = expected[COUNT_W-1:0];
    value[HDR_ONWARD_LO +: COUNT_W] = onward[COUNT_W-1:0];
    value[HDR_TAG_LO +: TAG_W] = tag;
    value[1:0] = slot[1:0];
    return value;
  endfunction

  function automatic logic [TAG_W-1:0] flit_tag(input logic [FLIT_W-1:0] flit);
    return flit[HDR_TAG_LO +: TAG_W];
  endfunction

  function automatic int flit_expected(input logic [FLIT_W-1:0] flit);
    return int'(flit[HDR_EXPECT_LO +: COUNT_W]);
  endfunction

  // wrap-around add of sixteen values
  function automatic logic [511:0] add_values(input logic [511:0] sum, input logic [511:0] values);
    logic [511:0] result;
    for (int k = 0; k < VALUES; k++) begin
      result[k*VALUE_W +: VALUE_W] = sum[k*VALUE_W +: VALUE_W] + values[k*VALUE_W +: VALUE_W];
    end
    return result;
  endfunction

  // destination mask, bit OUT_RTR or OUT_NODE
  function automatic logic [1:0] dest_mask(input logic [8:0] owner, input logic [8:0] base);
    return (owner == base) ? 2'b10 : 2'b01;
  endfunction

  function automatic int dest_output(input logic [1:0] mask);
    return mask[1] ? OUT_NODE : OUT_RTR;
  endfunction

  class hcu_model;

    // registers
    logic [2:0] ctrl;
    logic [8:0] tag_base;
    logic [15:0] err_count [4];

    // TAG_BASE write in flight, either value may apply
    bit tag_base_moving;
    logic [8:0] tag_base_next;

    // tag table
    bit entry_valid [ENTRIES];
    logic [TAG_W-1:0] entry_tag [ENTRIES];
    logic [COUNT_W-1:0] entry_expected [ENTRIES];
    logic [COUNT_W-1:0] entry_onward [ENTRIES];
    int entry_queue [ENTRIES];
    logic [1:0] entry_dest [ENTRIES];
    logic [COUNT_W-1:0] slot_arrivals [ENTRIES][4];
    bit slot_vc [ENTRIES][4];
    bit slot_done [ENTRIES][4];
    logic [511:0] slot_sum [ENTRIES][4];

    // combined flits waiting for their output
    bit pend_valid [PENDING];
    logic [FLIT_W-1:0] pend_flit [PENDING];
    logic [1:0] pend_dest [PENDING];
    int pend_stamp [PENDING];

    // potential copies per output and source VC, in arrival order
    logic [FLIT_W-1:0] copy_flit [3][2][COPIES];
    int copy_head [3][2];
    int copy_tail [3][2];

    int combined_count;
    int copy_count;
    int matched_stamp;

    function new();
      reset_core();
    endfunction

    function void count_error(input int kind);
      if (err_count[kind] != 16'hffff) begin
        err_count[kind] = err_count[kind] + 16'd1;
      end
    endfunction

    // core reset
    function void reset_core();
      ctrl = 3'b011;
      tag_base = '0;
      tag_base_moving = 0;
      tag_base_next = '0;
      for (int kind = 0; kind < 4; kind++) begin
        err_count[kind] = '0;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_valid[entry] = 0;
      end
      for (int index = 0; index < PENDING; index++) begin
        pend_valid[index] = 0;
      end
      for (int out = 0; out < 3; out++) begin
        for (int vc = 0; vc < 2; vc++) begin
          copy_head[out][vc] = 0;
          copy_tail[out][vc] = 0;
        end
      end
    endfunction

    function int open_entries();
      int count;
      count = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_valid[entry]) count++;
      end
      return count;
    endfunction

    function int entries_of_queue(input int queue);
      int count;
      count = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_valid[entry] && entry_queue[entry] == queue) count++;
      end
      return count;
    endfunction

    function int pending_combined();
      int count;
      count = 0;
      for (int index = 0; index < PENDING; index++) begin
        if (pend_valid[index]) count++;
      end
      return count;
    endfunction

    function int pending_copies();
      int count;
      count = 0;
      for (int out = 0; out < 3; out++) begin
        for (int vc = 0; vc < 2; vc++) begin
          count += copy_tail[out][vc] - copy_head[out][vc];
        end
      end
      return count;
    endfunction

    function int pending_on(input int out, input int vc);
      int count;
      count = 0;
      for (int index = 0; index < PENDING; index++) begin
        if (pend_valid[index] && pend_dest[index][out == OUT_NODE] && int'(pend_flit[index][HDR_VC]) == vc) count++;
      end
      return count;
    endfunction

    // A combined flit of this VC, bound for this output only, completed before stamp.
    function bit older_pending(input int out, input int vc, input int stamp);
      for (int index = 0; index < PENDING; index++) begin
        if (pend_valid[index] && pend_dest[index] == ((out == OUT_NODE) ? 2'b10 : 2'b01)
            && int'(pend_flit[index][HDR_VC]) == vc && pend_stamp[index] < stamp) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit idle();
      return open_entries() == 0 && pending_combined() == 0 && pending_copies() == 0;
    endfunction

    // Retire the completed slot of an entry into the pending list.
    function void complete_slot(input int entry, input int slot, input int stamp);
      int free_index;
      logic [FLIT_W-1:0] flit;
      free_index = -1;
      for (int index = 0; index < PENDING; index++) begin
        if (!pend_valid[index] && free_index < 0) free_index = index;
      end
      flit[31:0] = header(0, slot_vc[entry][slot], 0, int'(entry_onward[entry]), 0, entry_tag[entry], slot);
      flit[FLIT_W-1:32] = slot_sum[entry][slot];
      pend_valid[free_index] = 1;
      pend_flit[free_index] = flit;
      pend_dest[free_index] = entry_dest[entry];
      pend_stamp[free_index] = stamp;
      slot_done[entry][slot] = 1;
      combined_count++;
    endfunction

    // Take a flit from charge queue 0 to 3, in the order the unit took it.
    function int take_charge(input int queue, input logic [FLIT_W-1:0] flit, input int stamp);
      int entry;
      int slot;
      logic [TAG_W-1:0] tag;
      logic [8:0] owner;

      // drop malformed flits
      if (flit[HDR_CLASS]) begin
        count_error(ERR_CLASS);
        return TAKE_DROP_CLASS;
      end
      if (flit_expected(flit) == 0) begin
        count_error(ERR_ZERO);
        return TAKE_DROP_ZERO;
      end

      // match or open an entry
      tag = flit_tag(flit);
      owner = flit[HDR_OWNER_LO +: OWNER_W];
      entry = -1;
      for (int index = 0; index < ENTRIES; index++) begin
        if (entry_valid[index] && entry_tag[index] == tag) entry = index;
      end
      if (entry < 0) begin
        if (entries_of_queue(queue) >= QUOTA) return TAKE_OVER_QUOTA;
        for (int index = ENTRIES - 1; index >= 0; index--) begin
          if (!entry_valid[index]) entry = index;
        end
        if (entry < 0) return TAKE_TABLE_FULL;
        entry_valid[entry] = 1;
        entry_tag[entry] = tag;
        entry_expected[entry] = flit[HDR_EXPECT_LO +: COUNT_W];
        entry_onward[entry] = '0;
        entry_queue[entry] = queue;
        entry_dest[entry] = dest_mask(owner, tag_base);
        if (tag_base_moving) begin
          entry_dest[entry] = entry_dest[entry] | dest_mask(owner, tag_base_next);
        end
        for (int index = 0; index < 4; index++) begin
          slot_arrivals[entry][index] = '0;
          slot_vc[entry][index] = 0;
          slot_done[entry][index] = 0;
          slot_sum[entry][index] = '0;
        end
      end

      // drop a contribution to a completed slot
      slot = int'(flit[1:0]);
      if (slot_done[entry][slot]) begin
        count_error(ERR_EXTRA);
        return TAKE_DROP_EXTRA;
      end

      // add the contribution
      if (flit[HDR_EXPECT_LO +: COUNT_W] != entry_expected[entry]) begin
        count_error(ERR_MISMATCH);
      end
      if (queue >= QUEUE_NODE0) begin
        entry_onward[entry] = flit[HDR_ONWARD_LO +: COUNT_W];
      end
      slot_sum[entry][slot] = add_values(slot_sum[entry][slot], flit[FLIT_W-1:32]);
      slot_vc[entry][slot] = slot_vc[entry][slot] | flit[HDR_VC];
      slot_arrivals[entry][slot] = slot_arrivals[entry][slot] + 1'b1;
      if (slot_arrivals[entry][slot] != entry_expected[entry]) return TAKE_ADDED;

      // complete the slot and free the entry after its fourth slot
      complete_slot(entry, slot, stamp);
      if (slot_done[entry][0] && slot_done[entry][1] && slot_done[entry][2] && slot_done[entry][3]) begin
        entry_valid[entry] = 0;
      end
      return TAKE_COMPLETED;
    endfunction

    function void push_copy(input int out, input int vc, input logic [FLIT_W-1:0] flit);
      copy_flit[out][vc][copy_tail[out][vc] % COPIES] = flit;
      copy_tail[out][vc] = copy_tail[out][vc] + 1;
    endfunction

    // Accept a potential flit on rtr_rx and list its copies.
    function void take_potential(input logic [FLIT_W-1:0] flit);
      logic [FLIT_W-1:0] copy;
      int vc;
      if (!flit[HDR_CLASS]) begin
        count_error(ERR_CLASS);
        return;
      end
      vc = int'(flit[HDR_VC]);

      // copy to the link
      copy = flit;
      copy[HDR_TURNED] = 0;
      if (ctrl[2]) copy[HDR_VC] = 1;
      push_copy(OUT_LINK, vc, copy);

      // copy to the node
      push_copy(OUT_NODE, vc, flit);

      // turned copy back to the router
      if (!flit[HDR_TURNED]) begin
        copy = flit;
        copy[HDR_TURNED] = 1;
        copy[HDR_VC] = 0;
        push_copy(OUT_RTR, vc, copy);
      end
      copy_count++;
    endfunction

    // Check a combined flit seen on rtr_tx or node_tx.
    function int match_combined(input int out, input logic [FLIT_W-1:0] flit,
                                output logic [FLIT_W-1:0] expected_flit);
      int found;
      logic [TAG_W-1:0] tag;
      found = -1;
      expected_flit = '0;
      for (int index = 0; index < PENDING; index++) begin
        if (pend_valid[index] && pend_flit[index][HDR_TAG_LO-2 +: TAG_W+2] == flit[HDR_TAG_LO-2 +: TAG_W+2]) begin
          found = index;
        end
      end
      if (found < 0) return MATCH_NONE;
      expected_flit = pend_flit[found];
      if (out == OUT_LINK || !pend_dest[found][out == OUT_NODE]) return MATCH_OUTPUT;
      if (flit !== pend_flit[found]) return MATCH_CONTENT;

      // flits of one VC leave each output in completion order
      for (int index = 0; index < PENDING; index++) begin
        if (pend_valid[index] && pend_dest[index] == pend_dest[found]
            && pend_flit[index][HDR_VC] == flit[HDR_VC] && pend_stamp[index] < pend_stamp[found]) begin
          expected_flit = pend_flit[index];
          return MATCH_ORDER;
        end
      end

      // settle the destination of an entry opened during a TAG_BASE write
      pend_valid[found] = 0;
      matched_stamp = pend_stamp[found];
      if (pend_dest[found] == 2'b11) begin
        tag = flit_tag(flit);
        for (int index = 0; index < PENDING; index++) begin
          if (pend_valid[index] && flit_tag(pend_flit[index]) == tag) begin
            pend_dest[index] = (out == OUT_NODE) ? 2'b10 : 2'b01;
          end
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (entry_valid[entry] && entry_tag[entry] == tag) begin
            entry_dest[entry] = (out == OUT_NODE) ? 2'b10 : 2'b01;
          end
        end
      end
      return MATCH_OK;
    endfunction

    // Check a potential copy seen on an output.
    function int match_copy(input int out, input logic [FLIT_W-1:0] flit,
                            output logic [FLIT_W-1:0] expected_flit);
      expected_flit = '0;
      for (int vc = 0; vc < 2; vc++) begin
        if (copy_head[out][vc] != copy_tail[out][vc]) begin
          if (flit === copy_flit[out][vc][copy_head[out][vc] % COPIES]) begin
            copy_head[out][vc] = copy_head[out][vc] + 1;
            return MATCH_OK;
          end
        end
      end

      // a later copy of the same VC means a copy was skipped
      for (int vc = 0; vc < 2; vc++) begin
        for (int index = copy_head[out][vc] + 1; index < copy_tail[out][vc]; index++) begin
          if (flit === copy_flit[out][vc][index % COPIES]) begin
            expected_flit = copy_flit[out][vc][copy_head[out][vc] % COPIES];
            return MATCH_ORDER;
          end
        end
      end
      for (int vc = 0; vc < 2; vc++) begin
        if (copy_head[out][vc] != copy_tail[out][vc]) begin
          expected_flit = copy_flit[out][vc][copy_head[out][vc] % COPIES];
        end
      end
      return MATCH_NONE;
    endfunction

    // register writes that reach the core
    function void write_register(input logic [5:0] addr, input logic [31:0] data);
      case (addr)
        ADDR_CTRL: ctrl = data[2:0];
        ADDR_TAG_BASE: tag_base = data[8:0];
        ADDR_ERR_ZERO: err_count[ERR_ZERO] = '0;
        ADDR_ERR_CLASS: err_count[ERR_CLASS] = '0;
        ADDR_ERR_MISMATCH: err_count[ERR_MISMATCH] = '0;
        ADDR_ERR_EXTRA: err_count[ERR_EXTRA] = '0;
        default: ;
      endcase
    endfunction

    function logic [31:0] read_register(input logic [5:0] addr);
      case (addr)
        ADDR_CTRL: return {29'd0, ctrl};
        ADDR_TAG_BASE: return {23'd0, tag_base};
        ADDR_STATUS: return 32'(open_entries());
        ADDR_ERR_ZERO: return {16'd0, err_count[ERR_ZERO]};
        ADDR_ERR_CLASS: return {16'd0, err_count[ERR_CLASS]};
        ADDR_ERR_MISMATCH: return {16'd0, err_count[ERR_MISMATCH]};
        ADDR_ERR_EXTRA: return {16'd0, err_count[ERR_EXTRA]};
        default: return '0;
      endcase
    endfunction

    // A TAG_BASE write may apply at any cycle up to its acknowledge.
    function void begin_tag_base(input logic [8:0] value);
      tag_base_moving = 1;
      tag_base_next = value;
    endfunction

    function void end_tag_base();
      tag_base = tag_base_next;
      tag_base_moving = 0;
    endfunction

    // Adopt the value read back after an interrupted TAG_BASE write.
    function bit settle_tag_base(input logic [8:0] value);
      if (value != tag_base && !(tag_base_moving && value == tag_base_next)) return 0;
      tag_base = value;
      tag_base_moving = 0;
      return 1;
    endfunction

    function bit read_acceptable(input logic [5:0] addr, input logic [31:0] data);
      if (addr == ADDR_TAG_BASE && tag_base_moving) begin
        return data == {23'd0, tag_base} || data == {23'd0, tag_base_next};
      end
      return data == read_register(addr);
    endfunction

  endclass

endpackage
