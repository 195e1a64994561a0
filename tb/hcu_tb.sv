// HCU top-level testbench

`timescale 1ns/1ps

module hcu_tb;

  import hcu_pkg::LANES;
  import hcu_ref_model::*;

  localparam int PASSES = 16 / LANES;
  localparam int RX_LINK = 0;
  localparam int RX_NODE = 1;
  localparam int RX_RTR = 2;
  localparam real WATCHDOG_NS = 40000.0;
  // edges of a domain's clock for its reset to reach all of its flip-flops
  localparam int unsigned RESET_EDGES = 4;

  // Far ends, scoreboard and stimulus queues. They live in a class because
  // class methods are compiled out of line, which keeps the Verilator build short.
  class hcu_bench;

    localparam int SEND_DEPTH = 4096;
    localparam int INFLIGHT_DEPTH = 8;
    localparam int DUE_DEPTH = 16;
    localparam int CAPTURE_DEPTH = 64;
    localparam int ERROR_LIMIT = 20;
    localparam int TAGS = 1 << TAG_W;

    hcu_model model;
    string test_name;
    int error_count;

    // reset state, written by the clock process before each step
    int cycle;
    bit sampled_reset;
    int sampled_index;
    int dut_index_now;
    bit far_reset_now;
    int far_index;
    int far_reset_age;
    // the unit's first reset has reached its registers (from a random start
    // its ports are not judged before that)
    bit dut_reset_acted;

    // senders toward the rx ports
    int credits [3][2];
    logic [1:0] credit_seen [3];
    logic [FLIT_W-1:0] send_buf [3][2][SEND_DEPTH];
    int send_head [3][2];
    int send_tail [3][2];
    bit send_hold [3][2];
    int send_idle_pct [3];
    int last_vc [3];
    logic [FLIT_W-1:0] inflight_flit [3][2][INFLIGHT_DEPTH];
    int inflight_cycle [3][2][INFLIGHT_DEPTH];
    int inflight_head [3][2];
    int inflight_tail [3][2];
    int sends [3][2];
    int takes [3][2];
    int initial_credits [3][2];
    int first_send_index [3];

    // receivers behind the tx ports, usable counts a credit two cycles after its pulse
    int usable [3][4];
    bit pulse_line [3][4][3];
    int held [3][4];
    int due_cycle [3][4][DUE_DEPTH];
    int due_head [3][4];
    int due_tail [3][4];
    int last_due [3][4];
    bit withhold [3][4];
    int delay_min [3];
    int delay_max [3];
    int received [3][4];

    // scoreboard
    int tag_outstanding [TAGS];
    int combined_seen;
    int copies_seen;
    int drops [8];
    bit capture_on [3];
    logic [FLIT_W-1:0] capture_buf [CAPTURE_DEPTH];
    int capture_count;

    // throughput windows
    bit measure_on;
    int charge_pulses;
    int potential_pulses;
    int last_charge_pulse;
    int bubbles;

    // round-robin order of the charge queues
    bit order_on;
    logic [3:0] order_members;
    int order_member_count;
    int order_waits [4];
    int order_checked;
    int order_longest;

    // plan of one block: contributor ports and the VC of each contribution
    int plan_port [32];
    bit plan_vc [32][4];
    int potential_serial;

    function new(input string name);
      model = new();
      test_name = name;
      error_count = 0;
      cycle = 0;
      sampled_reset = 1;
      sampled_index = -1;
      dut_index_now = -1;
      far_reset_now = 1;
      far_index = -1;
      far_reset_age = 0;
      dut_reset_acted = 0;
      for (int port = 0; port < 3; port++) begin
        send_idle_pct[port] = 0;
        last_vc[port] = 0;
        capture_on[port] = 0;
        first_send_index[port] = -1;
        credit_seen[port] = 2'b00;
        for (int vc = 0; vc < 2; vc++) begin
          credits[port][vc] = 0;
          send_head[port][vc] = 0;
          send_tail[port][vc] = 0;
          send_hold[port][vc] = 0;
          inflight_head[port][vc] = 0;
          inflight_tail[port][vc] = 0;
          sends[port][vc] = 0;
          takes[port][vc] = 0;
          initial_credits[port][vc] = 0;
        end
        for (int index = 0; index < 4; index++) begin
          usable[port][index] = 0;
          for (int age = 0; age < 3; age++) pulse_line[port][index][age] = 0;
          held[port][index] = 0;
          due_head[port][index] = 0;
          due_tail[port][index] = 0;
          last_due[port][index] = 0;
          withhold[port][index] = 0;
          received[port][index] = 0;
        end
      end
      for (int result = 0; result < 8; result++) drops[result] = 0;
      for (int tag = 0; tag < TAGS; tag++) tag_outstanding[tag] = 0;
      combined_seen = 0;
      copies_seen = 0;
      capture_count = 0;
      measure_on = 0;
      charge_pulses = 0;
      potential_pulses = 0;
      last_charge_pulse = 0;
      bubbles = 0;
      order_on = 0;
      order_members = 4'b0000;
      order_member_count = 0;
      order_checked = 0;
      order_longest = 0;
      for (int queue = 0; queue < 4; queue++) order_waits[queue] = 0;
      potential_serial = 0;
      set_receivers(2, 2);
    endfunction

    // Report a failure and stop once the limit is reached.
    function void fail(input string message);
      error_count++;
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= ERROR_LIMIT) begin
        $display("%0d errors, stopping", error_count);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void note(input string message);
      $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    function string port_name(input int out);
      case (out)
        OUT_LINK: return "link_tx";
        OUT_RTR: return "rtr_tx";
        default: return "node_tx";
      endcase
    endfunction

    function string rx_name(input int port);
      case (port)
        RX_LINK: return "link_rx";
        RX_NODE: return "node_rx";
        default: return "rtr_rx";
      endcase
    endfunction

    function int rand_range(input int low, input int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function logic [511:0] random_values();
      logic [511:0] values;
      for (int k = 0; k < VALUES; k++) begin
        values[k*VALUE_W +: VALUE_W] = $urandom;
      end
      return values;
    endfunction

    function logic [FLIT_W-1:0] charge_flit(input logic [TAG_W-1:0] tag, input int slot, input bit vc,
                                            input int expected, input int onward);
      return {random_values(), header(0, vc, 0, expected, onward, tag, slot)};
    endfunction

    function logic [FLIT_W-1:0] potential_flit(input bit vc, input bit turned, input logic [TAG_W-1:0] tag);
      logic [511:0] values;
      values = random_values();
      values[31:0] = potential_serial;
      potential_serial++;
      return {values, header(1, vc, turned, rand_range(1, 31), rand_range(0, 31), tag, rand_range(0, 3))};
    endfunction

    // Clear the model and scoreboard as the core enters reset.
    function void flush();
      model.reset_core();
      for (int tag = 0; tag < TAGS; tag++) tag_outstanding[tag] = 0;
    endfunction

    // senders

    function void credit_pulse(input int port, input int vc);
      int index;
      int result;
      logic [FLIT_W-1:0] flit;

      // initial credits
      if (sampled_index >= CREDIT_DELAY && sampled_index < CREDIT_DELAY + FIFO_DEPTH) begin
        initial_credits[port][vc]++;
        return;
      end
      if (sampled_index < CREDIT_DELAY) begin
        fail($sformatf("%s credit[%0d] in core cycle %0d, before the initial credits", rx_name(port), vc,
                       sampled_index));
        return;
      end
      if (inflight_head[port][vc] == inflight_tail[port][vc]) begin
        fail($sformatf("%s credit[%0d] with no flit outstanding", rx_name(port), vc));
        return;
      end

      // credit for the oldest flit of this VC
      index = inflight_head[port][vc] % INFLIGHT_DEPTH;
      flit = inflight_flit[port][vc][index];
      inflight_head[port][vc]++;
      takes[port][vc]++;
      if (port == RX_RTR) begin
        potential_pulses++;
        return;
      end
      charge_pulses++;
      last_charge_pulse = cycle - 1;
      order_take(port * 2 + vc);
      result = model.take_charge(port * 2 + vc, flit, cycle);
      drops[result]++;
      if (result == TAKE_OVER_QUOTA) begin
        fail($sformatf("%s VC %0d took tag %05h beyond its quota of %0d entries", rx_name(port), vc,
                       flit_tag(flit), QUOTA));
      end
      if (result == TAKE_TABLE_FULL) begin
        fail($sformatf("%s VC %0d took tag %05h with no free entry", rx_name(port), vc, flit_tag(flit)));
      end
    endfunction

    function void sender_step(input int port, input logic [1:0] credit_in, output bit valid,
                              output logic [FLIT_W-1:0] flit);
      int vc;
      bit ready [2];
      valid = 0;
      flit = '0;

      // reset clears credits, buffers and the send queues
      if (far_reset_now) begin
        if (credit_in != 2'b00 && far_reset_age > 1 && dut_reset_acted) begin
          fail($sformatf("%s credit pulse while its sender is in reset", rx_name(port)));
        end
        for (int v = 0; v < 2; v++) begin
          credits[port][v] = 0;
          inflight_head[port][v] = 0;
          inflight_tail[port][v] = 0;
          send_head[port][v] = 0;
          send_tail[port][v] = 0;
          initial_credits[port][v] = 0;
        end
        credit_seen[port] = 2'b00;
        first_send_index[port] = -1;
        return;
      end

      // a pulse is usable two cycles after it was driven
      for (int v = 0; v < 2; v++) begin
        credits[port][v] += int'(credit_seen[port][v]);
        if (credit_in[v] === 1'b1 && !sampled_reset) credit_pulse(port, v);
      end
      credit_seen[port] = sampled_reset ? 2'b00 : credit_in;

      // pick a VC, alternating when both can send
      for (int v = 0; v < 2; v++) begin
        ready[v] = send_head[port][v] != send_tail[port][v] && credits[port][v] > 0 && !send_hold[port][v];
      end
      vc = -1;
      if (ready[0] && ready[1]) vc = 1 - last_vc[port];
      else if (ready[0]) vc = 0;
      else if (ready[1]) vc = 1;
      if (vc >= 0 && send_idle_pct[port] > 0 && rand_range(0, 99) < send_idle_pct[port]) vc = -1;
      if (vc < 0) return;

      // send the flit
      flit = send_buf[port][vc][send_head[port][vc] % SEND_DEPTH];
      send_head[port][vc]++;
      credits[port][vc]--;
      inflight_flit[port][vc][inflight_tail[port][vc] % INFLIGHT_DEPTH] = flit;
      inflight_cycle[port][vc][inflight_tail[port][vc] % INFLIGHT_DEPTH] = cycle;
      inflight_tail[port][vc]++;
      sends[port][vc]++;
      last_vc[port] = vc;
      if (first_send_index[port] < 0) first_send_index[port] = dut_index_now;
      valid = 1;
      if (port == RX_RTR) model.take_potential(flit);
    endfunction

    // receivers and scoreboard

    function void scoreboard(input int out, input logic [FLIT_W-1:0] flit);
      int result;
      logic [FLIT_W-1:0] expected_flit;
      if (capture_on[out] && capture_count < CAPTURE_DEPTH) begin
        capture_buf[capture_count] = flit;
        capture_count++;
      end
      if (!flit[HDR_CLASS]) begin
        result = model.match_combined(out, flit, expected_flit);
        if (result == MATCH_OK) begin
          combined_seen++;
          tag_outstanding[flit_tag(flit)]--;

          // the egress takes the oldest flit whose VC has a credit
          if (usable[out][1 - int'(flit[HDR_VC])] > 0
              && model.older_pending(out, 1 - int'(flit[HDR_VC]), model.matched_stamp)) begin
            fail($sformatf("%s: VC %0d flit %08h left before an older VC %0d flit that had a credit", port_name(out),
                           flit[HDR_VC], flit[31:0], 1 - int'(flit[HDR_VC])));
          end
          return;
        end
      end else begin
        result = model.match_copy(out, flit, expected_flit);
        if (result == MATCH_OK) begin
          copies_seen++;
          return;
        end
      end
      case (result)
        MATCH_NONE: fail($sformatf("%s: unexpected flit, header %08h value0 %08h", port_name(out),
                                   flit[31:0], flit[63:32]));
        MATCH_OUTPUT: fail($sformatf("%s: flit %08h belongs on another output", port_name(out), flit[31:0]));
        MATCH_ORDER: fail($sformatf("%s: flit %08h value0 %08h out of order, %08h value0 %08h is older",
                                    port_name(out), flit[31:0], flit[63:32], expected_flit[31:0],
                                    expected_flit[63:32]));
        default: begin
          fail($sformatf("%s: flit %08h differs, expected header %08h", port_name(out), flit[31:0],
                         expected_flit[31:0]));
          for (int k = 0; k < VALUES; k++) begin
            if (flit[32+32*k +: 32] !== expected_flit[32+32*k +: 32]) begin
              $display("  value %0d seen %08h expected %08h", k, flit[32+32*k +: 32], expected_flit[32+32*k +: 32]);
            end
          end
        end
      endcase
    endfunction

    function void receiver_step(input int out, input logic valid, input logic [FLIT_W-1:0] flit,
                                output logic [3:0] pulses);
      int index;
      int width;
      int delay;
      width = (out == OUT_LINK) ? 2 : 4;
      pulses = 4'b0000;

      // reset clears the buffer and the credits
      if (far_reset_now) begin
        if (valid === 1'b1 && far_reset_age > 1 && dut_reset_acted) begin
          fail($sformatf("%s flit while its receiver is in reset", port_name(out)));
        end
        for (int i = 0; i < 4; i++) begin
          usable[out][i] = 0;
          for (int age = 0; age < 3; age++) pulse_line[out][i][age] = 0;
          held[out][i] = 0;
          due_head[out][i] = 0;
          due_tail[out][i] = 0;
          last_due[out][i] = 0;
        end
        return;
      end

      // a pulse driven three edges ago allows the flit sampled now
      for (int i = 0; i < width; i++) begin
        usable[out][i] += int'(pulse_line[out][i][2]);
      end

      // accept a flit, which needs a credit
      if (valid === 1'b1 && !sampled_reset) begin
        index = (out == OUT_LINK) ? int'(flit[HDR_VC]) : int'(flit[HDR_CLASS:HDR_VC]);
        if (out == OUT_LINK && !flit[HDR_CLASS]) fail("link_tx carries a charge flit");
        if (usable[out][index] <= 0) begin
          fail($sformatf("%s flit %08h on credit %0d without a credit pulsed two cycles before", port_name(out),
                         flit[31:0], index));
        end else begin
          usable[out][index]--;
          held[out][index]++;
          delay = rand_range(delay_min[out], delay_max[out]);
          if (cycle - 1 + delay > last_due[out][index]) last_due[out][index] = cycle - 1 + delay;
          due_cycle[out][index][due_tail[out][index] % DUE_DEPTH] = last_due[out][index];
          due_tail[out][index]++;
        end
        received[out][index]++;
        scoreboard(out, flit);
      end

      // return initial credits, then one credit per freed slot
      for (int i = 0; i < width; i++) begin
        if (far_index >= CREDIT_DELAY && far_index < CREDIT_DELAY + FIFO_DEPTH) begin
          pulses[i] = 1'b1;
        end else if (!withhold[out][i] && due_head[out][i] != due_tail[out][i]
                     && due_cycle[out][i][due_head[out][i] % DUE_DEPTH] <= cycle) begin
          due_head[out][i]++;
          held[out][i]--;
          pulses[i] = 1'b1;
        end
        pulse_line[out][i][2] = pulse_line[out][i][1];
        pulse_line[out][i][1] = pulse_line[out][i][0];
        pulse_line[out][i][0] = pulses[i];
      end
    endfunction

    // round-robin check

    function void order_start(input logic [3:0] members);
      order_on = 1;
      order_members = members;
      order_member_count = $countones(members);
      order_checked = 0;
      order_longest = 0;
      for (int queue = 0; queue < 4; queue++) order_waits[queue] = 0;
    endfunction

    function int backlog(input int queue);
      return inflight_tail[queue / 2][queue % 2] - inflight_head[queue / 2][queue % 2];
    endfunction

    // A queue with three flits sent and not yet credited has a head waiting
    // in the unit even right after a take, so it counts as ready. With N
    // member queues saturated, a ready queue must be taken before N others
    // have been.
    function void order_take(input int queue);
      if (!order_on || !order_members[queue]) return;
      for (int other = 0; other < 4; other++) begin
        if (other == queue || !order_members[other]) continue;
        if (backlog(other) < 3) begin
          order_waits[other] = 0;
          continue;
        end
        order_waits[other]++;
        if (order_waits[other] > order_longest) order_longest = order_waits[other];
        if (order_waits[other] == order_member_count) begin
          fail($sformatf("%s VC %0d ready through %0d takes of other queues, round-robin allows %0d",
                         rx_name(other / 2), other % 2, order_waits[other], order_member_count - 1));
        end
      end
      order_waits[queue] = 0;
      order_checked++;
    endfunction

    // A charge flit was waiting through the last PASSES cycles and none was taken.
    function void count_bubble();
      int oldest;
      if (!measure_on || cycle - 1 - last_charge_pulse < PASSES) return;
      oldest = cycle;
      for (int port = RX_LINK; port <= RX_NODE; port++) begin
        for (int v = 0; v < 2; v++) begin
          if (inflight_head[port][v] != inflight_tail[port][v]) begin
            if (inflight_cycle[port][v][inflight_head[port][v] % INFLIGHT_DEPTH] < oldest) begin
              oldest = inflight_cycle[port][v][inflight_head[port][v] % INFLIGHT_DEPTH];
            end
          end
        end
      end
      if (oldest + 2 + PASSES <= cycle) bubbles++;
    endfunction

    // stimulus

    function void push_flit(input int port, input logic [FLIT_W-1:0] flit);
      int vc;
      vc = int'(flit[HDR_VC]);
      if (send_tail[port][vc] - send_head[port][vc] >= SEND_DEPTH) begin
        fail("bench send queue overflow");
        return;
      end
      send_buf[port][vc][send_tail[port][vc] % SEND_DEPTH] = flit;
      send_tail[port][vc]++;
    endfunction

    function int queued(input int port);
      return send_tail[port][0] - send_head[port][0] + send_tail[port][1] - send_head[port][1];
    endfunction

    function bit vc_empty(input int port, input int vc);
      return send_head[port][vc] == send_tail[port][vc] && inflight_head[port][vc] == inflight_tail[port][vc];
    endfunction

    // Plan random contributors: link or node, with a VC per flit.
    function void random_plan(input int count, input int node_pct, input int vc1_pct);
      for (int c = 0; c < count; c++) begin
        plan_port[c] = (rand_range(0, 99) < node_pct) ? RX_NODE : RX_LINK;
        for (int slot = 0; slot < 4; slot++) plan_vc[c][slot] = rand_range(0, 99) < vc1_pct;
      end
    endfunction

    function void fixed_plan(input int count, input int port, input bit vc);
      for (int c = 0; c < count; c++) begin
        plan_port[c] = port;
        for (int slot = 0; slot < 4; slot++) plan_vc[c][slot] = vc;
      end
    endfunction

    // Queue every contribution of one block as planned. Node contributions
    // carry the onward count, link contributions a random one that must be ignored.
    function void queue_block(input logic [TAG_W-1:0] tag, input int count, input int onward, input bit slot_major);
      int order [4];
      int swap;
      int other;
      int slot;
      for (int c = 0; c < count; c++) begin
        for (int s = 0; s < 4; s++) order[s] = s;
        for (int s = 3; s > 0; s--) begin
          other = rand_range(0, s);
          swap = order[s];
          order[s] = order[other];
          order[other] = swap;
        end
        for (int s = 0; s < 4; s++) begin
          slot = slot_major ? s : order[s];
          if (!slot_major) begin
            push_flit(plan_port[c], charge_flit(tag, slot, plan_vc[c][slot], count,
                                                plan_port[c] == RX_NODE ? onward : rand_range(0, 31)));
          end
        end
      end
      if (slot_major) begin
        for (int s = 0; s < 4; s++) begin
          for (int c = 0; c < count; c++) begin
            push_flit(plan_port[c], charge_flit(tag, s, plan_vc[c][s], count,
                                                plan_port[c] == RX_NODE ? onward : rand_range(0, 31)));
          end
        end
      end
      tag_outstanding[tag] += 4;
    endfunction

    // Try a few tags of the owner that have nothing outstanding.
    function bit free_tag(input logic [8:0] owner, input int blocks, output logic [TAG_W-1:0] tag);
      for (int tries = 0; tries < 32; tries++) begin
        tag = {owner, 8'(rand_range(0, blocks - 1))};
        if (tag_outstanding[tag] == 0) return 1;
      end
      return 0;
    endfunction

    function void queue_potential(input bit vc, input bit turned);
      push_flit(RX_RTR, potential_flit(vc, turned, TAG_W'($urandom)));
    endfunction

    function void set_receivers(input int low, input int high);
      for (int out = 0; out < 3; out++) begin
        delay_min[out] = low;
        delay_max[out] = high;
        for (int i = 0; i < 4; i++) withhold[out][i] = 0;
      end
    endfunction

    function bit idle();
      for (int port = 0; port < 3; port++) begin
        for (int v = 0; v < 2; v++) begin
          if (!vc_empty(port, v)) return 0;
        end
      end
      for (int out = 0; out < 3; out++) begin
        for (int i = 0; i < 4; i++) begin
          if (held[out][i] != 0) return 0;
        end
      end
      return model.idle();
    endfunction

    function void show_state();
      for (int port = 0; port < 3; port++) begin
        for (int v = 0; v < 2; v++) begin
          $display("  %s VC %0d: queued %0d, in flight %0d, credits %0d, sent %0d, taken %0d", rx_name(port), v,
                   send_tail[port][v] - send_head[port][v], inflight_tail[port][v] - inflight_head[port][v],
                   credits[port][v], sends[port][v], takes[port][v]);
        end
      end
      for (int out = 0; out < 3; out++) begin
        $display("  %s: held %0d %0d %0d %0d, received %0d %0d %0d %0d", port_name(out), held[out][0],
                 held[out][1], held[out][2], held[out][3], received[out][0], received[out][1], received[out][2],
                 received[out][3]);
      end
      $display("  model: %0d open entries, %0d combined and %0d copies pending", model.open_entries(),
               model.pending_combined(), model.pending_copies());
      for (int index = 0; index < PENDING; index++) begin
        if (model.pend_valid[index]) begin
          $display("  pending combined %08h on mask %b", model.pend_flit[index][31:0], model.pend_dest[index]);
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (model.entry_valid[entry]) begin
          $display("  open tag %05h from queue %0d, arrivals %0d %0d %0d %0d of %0d", model.entry_tag[entry],
                   model.entry_queue[entry], model.slot_arrivals[entry][0], model.slot_arrivals[entry][1],
                   model.slot_arrivals[entry][2], model.slot_arrivals[entry][3], model.entry_expected[entry]);
        end
      end
      for (int out = 0; out < 3; out++) begin
        for (int v = 0; v < 2; v++) begin
          if (model.copy_head[out][v] != model.copy_tail[out][v]) begin
            $display("  %0d copies from VC %0d pending on %s, next %08h value0 %08h",
                     model.copy_tail[out][v] - model.copy_head[out][v], v, port_name(out),
                     model.copy_flit[out][v][model.copy_head[out][v] % COPIES][31:0],
                     model.copy_flit[out][v][model.copy_head[out][v] % COPIES][63:32]);
          end
        end
      end
    endfunction

  endclass

  // run options
  string test_name;
  int seed;
  real period_ns;
  real reg_offset_ns;
  hcu_bench bench;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic far_rst_n = 1'b0;

  // flit ports
  logic               link_rx_valid;
  logic [FLIT_W-1:0]  link_rx_flit;
  logic [1:0]         link_rx_credit;
  logic               link_tx_valid;
  logic [FLIT_W-1:0]  link_tx_flit;
  logic [1:0]         link_tx_credit;
  logic               rtr_rx_valid;
  logic [FLIT_W-1:0]  rtr_rx_flit;
  logic [1:0]         rtr_rx_credit;
  logic               rtr_tx_valid;
  logic [FLIT_W-1:0]  rtr_tx_flit;
  logic [3:0]         rtr_tx_credit;
  logic               node_rx_valid;
  logic [FLIT_W-1:0]  node_rx_flit;
  logic [1:0]         node_rx_credit;
  logic               node_tx_valid;
  logic [FLIT_W-1:0]  node_tx_flit;
  logic [3:0]         node_tx_credit;

  // register and test ports
  logic               reg_req = 1'b0;
  logic               reg_write = 1'b0;
  logic [5:0]         reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [16:0]        scan_in = '0;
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

  // port arrays, indexed by RX_* and OUT_*
  logic rx_valid [3];
  logic [FLIT_W-1:0] rx_flit [3];
  logic [1:0] rx_credit [3];
  logic tx_valid [3];
  logic [FLIT_W-1:0] tx_flit [3];
  logic [3:0] tx_credit [3];

  assign link_rx_valid = rx_valid[RX_LINK];
  assign link_rx_flit = rx_flit[RX_LINK];
  assign node_rx_valid = rx_valid[RX_NODE];
  assign node_rx_flit = rx_flit[RX_NODE];
  assign rtr_rx_valid = rx_valid[RX_RTR];
  assign rtr_rx_flit = rx_flit[RX_RTR];
  assign rx_credit[RX_LINK] = link_rx_credit;
  assign rx_credit[RX_NODE] = node_rx_credit;
  assign rx_credit[RX_RTR] = rtr_rx_credit;

  assign tx_valid[OUT_LINK] = link_tx_valid;
  assign tx_flit[OUT_LINK] = link_tx_flit;
  assign tx_valid[OUT_RTR] = rtr_tx_valid;
  assign tx_flit[OUT_RTR] = rtr_tx_flit;
  assign tx_valid[OUT_NODE] = node_tx_valid;
  assign tx_flit[OUT_NODE] = node_tx_flit;
  assign link_tx_credit = tx_credit[OUT_LINK][1:0];
  assign rtr_tx_credit = tx_credit[OUT_RTR];
  assign node_tx_credit = tx_credit[OUT_NODE];

  // clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    void'($urandom(seed + 17));
    reg_offset_ns = 1.237 + 0.613 * (seed % 13);
    bench = new(test_name);
    fork
      begin
        real high_ns;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        forever begin
          #(period_ns - high_ns) clk = 1'b1;
          #(high_ns) clk = 1'b0;
        end
      end
      begin
        #(reg_offset_ns);
        forever begin
          #5.0 reg_clk = 1'b1;
          #5.0 reg_clk = 1'b0;
        end
      end
    join_none
  end

  initial begin
    #(WATCHDOG_NS);
    bench.fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // far ends on clk

  int cycle = 0;
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic far_sync1 = 1'b0;
  logic far_sync2 = 1'b0;
  bit core_held = 1;
  bit core_held_last = 1;
  bit dut_seen_reset = 0;
  bit sampled_reset_last = 1;
  // Edges of clk seen with rst_n low since it last fell. The unit's reset
  // reaches all of its flip-flops after four edges (two through the
  // synchronizer, one through the clock-gate latch, one to take it), so
  // the ports are judged in reset only from then. Before that, from a
  // random start, the unit's registers still hold their start values.
  int unsigned core_reset_edges = 0;

  always @(posedge clk) begin
    bit valid;
    logic [FLIT_W-1:0] flit;
    logic [3:0] pulses;
    cycle = cycle + 1;
    bench.cycle = cycle;

    // Track the synchronized reset as the unit does, or the pin in test mode.
    // The cycle just sampled had reset outputs if the reset was active in the
    // cycle before it, and it is cycle 0 if it is the first without reset.
    sampled_reset_last = bench.sampled_reset;
    core_held = test_mode ? !rst_n : !core_sync2;
    bench.sampled_reset = core_held_last;
    bench.sampled_index = core_held ? -1 : (core_held_last ? 0 : bench.sampled_index + 1);
    bench.dut_index_now = core_held ? -1 : bench.sampled_index + 1;
    core_held_last = core_held;
    bench.far_reset_now = !far_sync2;
    bench.far_index = !far_sync1 ? -1 : (far_sync2 ? bench.far_index + 1 : 0);
    bench.far_reset_age = bench.far_reset_now ? bench.far_reset_age + 1 : 0;
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_reset_edges = rst_n ? 0 : (core_reset_edges < RESET_EDGES ? core_reset_edges + 1 : core_reset_edges);
    bench.dut_reset_acted = dut_seen_reset || core_reset_edges >= RESET_EDGES;
    far_sync1 <= far_rst_n;
    far_sync2 <= far_sync1;

    // ports are quiet while the core is in reset
    if (bench.sampled_reset && (dut_seen_reset || core_reset_edges >= RESET_EDGES)) begin
      if (!sampled_reset_last || !dut_seen_reset) bench.flush();
      dut_seen_reset = 1;
      for (int p = 0; p < 3; p++) begin
        if (rx_credit[p] !== 2'b00) bench.fail($sformatf("%s credit %b while the core is in reset", bench.rx_name(p), rx_credit[p]));
        if (tx_valid[p] !== 1'b0) bench.fail($sformatf("%s valid while the core is in reset", bench.port_name(p)));
      end
    end else if (dut_seen_reset) begin

      // no unknown control outputs after reset
      for (int p = 0; p < 3; p++) begin
        if ($isunknown(rx_credit[p])) bench.fail($sformatf("%s credit is unknown", bench.rx_name(p)));
        if ($isunknown(tx_valid[p])) bench.fail($sformatf("%s valid is unknown", bench.port_name(p)));
        if (tx_valid[p] === 1'b1 && $isunknown(tx_flit[p])) begin
          bench.fail($sformatf("%s flit has unknown bits", bench.port_name(p)));
        end
      end

      // initial credits in core cycles 16 to 19
      if (bench.sampled_index >= CREDIT_DELAY && bench.sampled_index < CREDIT_DELAY + FIFO_DEPTH) begin
        for (int p = 0; p < 3; p++) begin
          if (rx_credit[p] !== 2'b11) begin
            bench.fail($sformatf("%s credit %b in core cycle %0d, expected 11", bench.rx_name(p), rx_credit[p],
                                 bench.sampled_index));
          end
        end
      end
    end

    // senders drive the rx ports, idle flit buses carry noise
    for (int p = 0; p < 3; p++) begin
      bench.sender_step(p, rx_credit[p], valid, flit);
      rx_valid[p] <= valid;
      if (valid) rx_flit[p] <= flit;
      else rx_flit[p][31:0] <= $urandom;
    end

    // receivers return credits
    for (int out = 0; out < 3; out++) begin
      bench.receiver_step(out, tx_valid[out], tx_flit[out], pulses);
      tx_credit[out] <= pulses;
    end

    bench.count_bubble();
  end

  // register port

  int reg_cycle = 0;
  logic reg_sync1 = 1'b0;
  logic reg_sync2 = 1'b0;
  bit reg_reset_now = 1;
  bit reg_sampled_reset = 1;
  bit reg_seen_reset = 0;
  int reg_reset_recent = 0;
  bit reg_rules_paused = 0;
  logic reg_pin_last = 1'b0;
  logic ack_last = 1'b0;
  logic req_last = 1'b0;
  logic [31:0] rdata_last = '0;
  int core_ready_reg_cycle = 0;
  // edges of reg_clk seen with reg_rst_n low since it last fell; the first
  // reset is judged only once it has reached the register side's
  // flip-flops, as for the core
  int unsigned reg_reset_edges = 0;
  realtime reg_edge_time = -1.0;
  realtime ack_rise_time = 0.0;

  // protocol checks on every reg_clk edge
  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_sampled_reset = reg_reset_now;
    reg_reset_now = test_mode ? !reg_rst_n : !reg_sync2;
    reg_sync1 <= reg_rst_n;
    reg_sync2 <= reg_sync1;
    reg_reset_edges = reg_rst_n ? 0 : (reg_reset_edges < RESET_EDGES ? reg_reset_edges + 1 : reg_reset_edges);
    if (!rst_n) core_ready_reg_cycle = reg_cycle + 2;

    // The master drops reg_req as soon as it sees reg_rst_n low, while the
    // port is reset two edges later, so the handshake rules pause for those two.
    reg_rules_paused = reg_reset_recent > 0;
    if (!reg_rst_n && reg_pin_last) reg_reset_recent = 2;
    else if (reg_reset_recent > 0) reg_reset_recent--;
    reg_pin_last = reg_rst_n;

    if (reg_sampled_reset && (reg_seen_reset || reg_reset_edges >= RESET_EDGES)) begin
      reg_seen_reset = 1;
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) bench.fail("register port active while reg_rst_n is asserted");
    end else if (reg_seen_reset) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) bench.fail("reg_ack or reg_rdata is unknown");
      if (reg_ack === 1'b1 && !ack_last && !req_last && !reg_rules_paused) bench.fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && ack_last && req_last && !reg_rules_paused) bench.fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0) bench.fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && ack_last && reg_rdata !== rdata_last) bench.fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_ack === 1'b1 && !ack_last) ack_rise_time = $realtime;
    ack_last = reg_ack;
    req_last = reg_req;
    rdata_last = reg_rdata;
  end

  // one request at a time, served by the master process below
  bit reg_pending = 0;
  bit reg_lazy = 1;
  bit reg_op_write;
  logic [5:0] reg_op_addr;
  logic [31:0] reg_op_data;
  logic [31:0] reg_op_rdata;
  bit reg_op_done;

  // Four-phase master. An access starts in the reg_clk cycle in which the
  // previous one ended, so accesses run back to back.
  initial begin
    int start;
    int waited;
    bit aborted;
    forever begin
      wait (reg_pending);
      reg_op_done = 0;
      reg_op_rdata = '0;
      aborted = 0;
      if ($realtime != reg_edge_time) @(posedge reg_clk);

      // raise the request
      reg_req <= 1'b1;
      reg_write <= reg_op_write;
      reg_addr <= reg_op_addr;
      reg_wdata <= reg_op_data;
      if (reg_op_write && reg_op_addr == ADDR_TAG_BASE) bench.model.begin_tag_base(reg_op_data[8:0]);
      start = reg_cycle;

      // wait for the acknowledge, the master is reset with the port
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n) begin
          reg_req <= 1'b0;
          aborted = 1;
          break;
        end
        if (reg_ack === 1'b1) break;
        waited++;
        if (reg_cycle == ((start > core_ready_reg_cycle) ? start : core_ready_reg_cycle) + 9) begin
          bench.fail($sformatf("no reg_ack within 8 reg_clk cycles of reg_req (address %02h)", reg_op_addr));
        end
        if (waited > 100) begin
          reg_req <= 1'b0;
          aborted = 1;
          break;
        end
      end

      if (!aborted) begin
        // a write has taken effect as reg_ack rises
        reg_op_rdata = reg_rdata;
        if (reg_op_write) begin
          if (reg_op_rdata !== 32'd0) bench.fail($sformatf("reg_rdata %08h during a write acknowledge", reg_op_rdata));
          if (reg_op_addr == ADDR_TAG_BASE) begin
            fork
              begin
                repeat (8) @(posedge clk);
                bench.model.end_tag_base();
              end
            join_none
          end else begin
            bench.model.write_register(reg_op_addr, reg_op_data);
          end
        end

        // release the request, now or a little later, the fields are free again
        repeat (reg_lazy ? bench.rand_range(0, 2) : 0) begin
          @(posedge reg_clk);
          if (!reg_rst_n) break;
        end
        reg_req <= 1'b0;
        reg_write <= 1'($urandom);
        reg_addr <= 6'($urandom);
        reg_wdata <= $urandom;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (!reg_rst_n || reg_ack === 1'b0) break;
          waited++;
          if (waited == 9) bench.fail("reg_ack did not fall within 8 reg_clk cycles of reg_req falling");
          if (waited > 100) break;
        end
        reg_op_done = 1;
      end
      reg_edge_time = $realtime;
      reg_pending = 0;
    end
  end

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    wait (!reg_pending);
    reg_op_write = write;
    reg_op_addr = addr;
    reg_op_data = data;
    reg_pending = 1;
    wait (!reg_pending);
    rdata = reg_op_rdata;
    done = reg_op_done;
  endtask

  task automatic reg_write_value(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1, addr, data, rdata, done);
    if (!done) bench.fail($sformatf("write to %02h not acknowledged", addr));
  endtask

  task automatic reg_read_value(input logic [5:0] addr, output logic [31:0] rdata);
    bit done;
    reg_access(0, addr, '0, rdata, done);
    if (!done) bench.fail($sformatf("read of %02h not acknowledged", addr));
  endtask

  task automatic reg_read_check(input logic [5:0] addr);
    logic [31:0] rdata;
    reg_read_value(addr, rdata);
    if (!bench.model.read_acceptable(addr, rdata)) begin
      bench.fail($sformatf("register %02h read %08h, expected %08h", addr, rdata, bench.model.read_register(addr)));
    end
  endtask

  task automatic check_error_registers();
    for (int addr = int'(ADDR_ERR_ZERO); addr <= int'(ADDR_ERR_EXTRA); addr++) reg_read_check(6'(addr));
  endtask

  // test steps

  int background = 0;
  bit traffic_run = 0;
  int mix_node_pct = 50;
  int mix_vc1_pct = 50;
  int mix_potential_pct = 20;
  int mix_max_count = 4;
  int mix_blocks = 256;
  int mix_backlog = 48;
  logic [8:0] mix_owner [4];

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Pick a tag of the owner that has nothing outstanding, waiting if need be.
  task automatic pick_tag(input logic [8:0] owner, input int blocks, output logic [TAG_W-1:0] tag);
    while (!bench.free_tag(owner, blocks, tag)) @(negedge clk);
  endtask

  task automatic random_block(input int count, input int node_pct, input int vc1_pct, input logic [8:0] owner,
                              input int blocks, input bit slot_major);
    logic [TAG_W-1:0] tag;
    pick_tag(owner, blocks, tag);
    bench.random_plan(count, node_pct, vc1_pct);
    bench.queue_block(tag, count, bench.rand_range(1, 31), slot_major);
  endtask

  task automatic queue_block_on(input int count, input int port, input bit vc, input logic [8:0] owner,
                                input bit slot_major);
    logic [TAG_W-1:0] tag;
    pick_tag(owner, 256, tag);
    bench.fixed_plan(count, port, vc);
    bench.queue_block(tag, count, bench.rand_range(1, 31), slot_major);
  endtask

  // Push a directed flit and wait until the unit has taken it.
  task automatic send_wait(input int port, input logic [FLIT_W-1:0] flit);
    bench.push_flit(port, flit);
    while (!bench.vc_empty(port, int'(flit[HDR_VC]))) @(negedge clk);
    wait_cycles(4);
  endtask

  // Wait until a queue has had target flits taken since the run began.
  task automatic wait_takes(input int port, input int vc, input int target);
    int waited;
    waited = 0;
    while (bench.takes[port][vc] < target) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        bench.fail($sformatf("%s VC %0d took %0d flits, %0d expected", bench.rx_name(port), vc,
                             bench.takes[port][vc], target));
        break;
      end
    end
  endtask

  task automatic wait_taken();
    while (bench.queued(RX_LINK) + bench.queued(RX_NODE) + bench.queued(RX_RTR) != 0) @(negedge clk);
    wait_cycles(12);
  endtask

  // Wait until every flit has been taken, matched and credited back.
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!bench.idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench.fail($sformatf("traffic did not drain within %0d cycles", limit));
        bench.show_state();
        break;
      end
    end
    wait_cycles(20);
  endtask

  // Random blocks and potentials, kept a few dozen flits ahead of the unit.
  task automatic random_traffic();
    int count;
    logic [TAG_W-1:0] tag;
    while (traffic_run) begin
      if (!bench.far_reset_now && bench.queued(RX_LINK) + bench.queued(RX_NODE) + bench.queued(RX_RTR) < mix_backlog) begin
        if (bench.rand_range(0, 99) < mix_potential_pct) begin
          bench.queue_potential(bench.rand_range(0, 99) < mix_vc1_pct, bench.rand_range(0, 1) == 1);
        end else begin
          count = (bench.rand_range(0, 99) < 8) ? bench.rand_range(6, 20) : bench.rand_range(1, mix_max_count);
          pick_tag(mix_owner[bench.rand_range(0, 3)], mix_blocks, tag);
          if (traffic_run && !bench.far_reset_now) begin
            bench.random_plan(count, mix_node_pct, mix_vc1_pct);
            bench.queue_block(tag, count, bench.rand_range(1, 31), bench.rand_range(0, 3) == 0);
          end
        end
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // Withhold random egress credits for short bursts.
  task automatic random_backpressure();
    int out;
    int index;
    while (traffic_run) begin
      wait_cycles(bench.rand_range(10, 60));
      out = bench.rand_range(0, 2);
      index = bench.rand_range(0, (out == OUT_LINK) ? 1 : 3);
      bench.withhold[out][index] = 1;
      wait_cycles(bench.rand_range(5, 80));
      bench.withhold[out][index] = 0;
    end
  endtask

  // Read registers now and then. STATUS moves with traffic, so only its range is checked.
  task automatic random_reads();
    logic [5:0] addr;
    logic [31:0] rdata;
    while (traffic_run) begin
      wait_cycles(bench.rand_range(20, 120));
      if (!traffic_run) break;
      addr = (bench.rand_range(0, 3) == 0) ? 6'($urandom) : 6'(bench.rand_range(0, 7));
      if (addr == ADDR_STATUS) begin
        reg_read_value(addr, rdata);
        if (rdata > ENTRIES) bench.fail($sformatf("STATUS read %0d open entries", rdata));
      end else begin
        reg_read_check(addr);
      end
    end
  endtask

  // Background processes are counted, so a test can wait for them to end.
  task automatic start_traffic(input bit backpressure, input bit reads);
    traffic_run = 1;
    background++;
    fork
      begin
        random_traffic();
        background--;
      end
    join_none
    if (backpressure) begin
      background++;
      fork
        begin
          random_backpressure();
          background--;
        end
      join_none
    end
    if (reads) begin
      background++;
      fork
        begin
          random_reads();
          background--;
        end
      join_none
    end
  endtask

  task automatic stop_traffic();
    traffic_run = 0;
    while (background != 0) @(negedge clk);
  endtask

  // Apply the core reset for low_cycles. The far ends leave reset skew cycles
  // after the unit, and whichever end is released later stays low longer.
  task automatic core_reset(input int low_cycles, input int skew);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    far_rst_n = 1'b0;
    if (skew < 0) begin
      #(period_ns * low_cycles);
      far_rst_n = 1'b1;
      #(period_ns * (-skew));
      rst_n = 1'b1;
    end else begin
      #(period_ns * low_cycles);
      rst_n = 1'b1;
      #(period_ns * skew);
      far_rst_n = 1'b1;
    end
  endtask

  // Wait until both ends are out of reset and the initial credits are in.
  task automatic wait_ready();
    while (bench.dut_index_now < 24 || bench.far_index < 24) @(negedge clk);
    for (int port = 0; port < 3; port++) begin
      for (int v = 0; v < 2; v++) begin
        if (bench.initial_credits[port][v] != FIFO_DEPTH) begin
          bench.fail($sformatf("%s VC %0d had %0d initial credits", bench.rx_name(port), v,
                               bench.initial_credits[port][v]));
        end
      end
    end
  endtask

  // Count one window of a phase that keeps the unit saturated.
  task automatic run_window(input int warmup, input int window, input bit charge,
                            output int pulses, output int bubbles);
    int charge_start;
    int potential_start;
    wait_cycles(warmup);
    charge_start = bench.charge_pulses;
    potential_start = bench.potential_pulses;
    bench.bubbles = 0;
    bench.measure_on = charge;
    wait_cycles(window);
    bench.measure_on = 0;
    pulses = charge ? bench.charge_pulses - charge_start : bench.potential_pulses - potential_start;
    bubbles = bench.bubbles;
    if ((charge && bench.queued(RX_LINK) + bench.queued(RX_NODE) == 0) || (!charge && bench.queued(RX_RTR) == 0)) begin
      bench.fail("stimulus ran out before the end of the window");
    end
  endtask

  // Saturate the member queues with blocks of two contributions, back to
  // back per slot, and check the take order through the credit pulses.
  // Shared blocks take one contribution from link VC 0 and one from node VC 0
  // for every slot, so both reach the same slot together.
  task automatic arbitration_phase(input string label, input logic [3:0] members, input bit shared_blocks);
    logic [TAG_W-1:0] tag;
    bench.note(label);
    bench.order_start(members);

    // queue the blocks
    for (int block = 0; block < 40; block++) begin
      if (shared_blocks) begin
        pick_tag(9'(bench.rand_range(0, 511)), 256, tag);
        bench.plan_port[0] = RX_LINK;
        bench.plan_port[1] = RX_NODE;
        for (int slot = 0; slot < 4; slot++) begin
          bench.plan_vc[0][slot] = 0;
          bench.plan_vc[1][slot] = 0;
        end
        bench.queue_block(tag, 2, bench.rand_range(1, 31), 1);
      end else if (block < 16) begin
        for (int queue = 0; queue < 4; queue++) begin
          if (members[queue]) queue_block_on(2, queue / 2, queue % 2, 9'(bench.rand_range(0, 511)), 1);
        end
      end
    end

    // run until every flit is back
    drain(4000);
    bench.order_on = 0;
    bench.note($sformatf("%0d takes checked, longest wait %0d takes", bench.order_checked, bench.order_longest));
    if (bench.order_checked < 200) bench.fail($sformatf("only %0d takes checked for round-robin order", bench.order_checked));
  endtask

  // tests

  task automatic test_workload();
    int pulses;
    int bubbles;
    int accum_pulses;
    int accum_cycles;
    int accum_bubbles;
    int single_floor;
    int repl_rate;
    int rate;
    accum_pulses = 0;
    accum_cycles = 0;
    accum_bubbles = 0;
    single_floor = 1000 * LANES / 16;
    bench.set_receivers(2, 2);
    reg_write_value(ADDR_TAG_BASE, 32'h0a5);

    // mixed blocks on all four charge queues
    bench.note("mixed blocks on link_rx and node_rx, both VCs");
    while (bench.queued(RX_LINK) + bench.queued(RX_NODE) < 720) begin
      random_block(bench.rand_range(1, 4), 50, 50, (bench.rand_range(0, 3) == 0) ? 9'h0a5 : 9'(bench.rand_range(0, 511)),
                   256, bench.rand_range(0, 1) == 1);
    end
    run_window(40, 500, 1, pulses, bubbles);
    bench.note($sformatf("mixed: %0d flits in 500 cycles, %0d bubbles", pulses, bubbles));
    accum_pulses += pulses;
    accum_cycles += 500;
    accum_bubbles += bubbles;
    drain(3000);

    // every flit is last, so the completion queues run at full rate
    bench.note("blocks of expected count 1 on all four charge queues");
    while (bench.queued(RX_LINK) + bench.queued(RX_NODE) < 420) begin
      random_block(1, 50, 50, (bench.rand_range(0, 1) == 0) ? 9'h0a5 : 9'(bench.rand_range(0, 511)), 256, 0);
    end
    run_window(40, 300, 1, pulses, bubbles);
    bench.note($sformatf("count 1: %0d flits in 300 cycles, %0d bubbles", pulses, bubbles));
    accum_pulses += pulses;
    accum_cycles += 300;
    accum_bubbles += bubbles;
    drain(3000);

    // one VC alone, back-to-back contributions to one slot
    bench.note("link_rx VC 0 alone, four contributions per slot back to back");
    while (bench.queued(RX_LINK) < 320) queue_block_on(4, RX_LINK, 0, 9'(bench.rand_range(0, 511)), 1);
    run_window(40, 250, 1, pulses, bubbles);
    rate = pulses * 1000 / 250;
    $display("FIGURE link_rx_single_vc_flits_per_kcycle %0d", rate);
    if (rate < single_floor) bench.fail($sformatf("link_rx VC 0 alone ran at %0d flits per kcycle", rate));
    accum_pulses += pulses;
    accum_cycles += 250;
    accum_bubbles += bubbles;
    drain(3000);

    bench.note("node_rx VC 1 alone, two contributions per slot back to back");
    while (bench.queued(RX_NODE) < 320) queue_block_on(2, RX_NODE, 1, (bench.rand_range(0, 1) == 0) ? 9'h0a5 : 9'h13c, 1);
    run_window(40, 250, 1, pulses, bubbles);
    rate = pulses * 1000 / 250;
    $display("FIGURE node_rx_single_vc_flits_per_kcycle %0d", rate);
    if (rate < single_floor) bench.fail($sformatf("node_rx VC 1 alone ran at %0d flits per kcycle", rate));
    accum_pulses += pulses;
    accum_cycles += 250;
    accum_bubbles += bubbles;
    drain(3000);

    bench.note("rtr_rx VC 0 alone");
    for (int index = 0; index < 320; index++) bench.queue_potential(0, 0);
    run_window(40, 250, 0, pulses, bubbles);
    rate = pulses * 1000 / 250;
    $display("FIGURE rtr_rx_single_vc_flits_per_kcycle %0d", rate);
    if (rate < 1000) bench.fail($sformatf("rtr_rx VC 0 alone ran at %0d flits per kcycle", rate));
    drain(3000);

    // replication at one potential flit per cycle
    bench.note("potential flits on both VCs");
    for (int index = 0; index < 480; index++) bench.queue_potential(bench.rand_range(0, 1) == 1, 0);
    run_window(40, 400, 0, pulses, bubbles);
    repl_rate = pulses * 1000 / 400;
    drain(3000);

    // round-robin order of the charge queues
    arbitration_phase("link_rx VC 0 and node_rx VC 0 contribute to the same slots", 4'b0101, 1);
    arbitration_phase("all four charge queues, blocks of their own", 4'b1111, 0);
    arbitration_phase("three charge queues, link_rx VC 0 idle", 4'b1110, 0);

    $display("FIGURE accum_flits_per_kcycle %0d", accum_pulses * 1000 / accum_cycles);
    $display("FIGURE accum_bubbles %0d", accum_bubbles);
    $display("FIGURE repl_flits_per_kcycle %0d", repl_rate);
    $display("FIGURE lanes %0d", LANES);
    if (accum_pulses * 1000 / accum_cycles < single_floor) bench.fail("accumulators below one flit per 16/LANES cycles");
    if (accum_bubbles != 0) bench.fail($sformatf("%0d bubbles in saturated windows", accum_bubbles));
    if (repl_rate < 1000) bench.fail("replication below one potential flit per cycle");
  endtask

  task automatic test_random();
    if (seed == 2) begin
      mix_node_pct = 75;
      mix_vc1_pct = 70;
      mix_potential_pct = 15;
      mix_max_count = 5;
    end else begin
      mix_node_pct = 40;
      mix_vc1_pct = 40;
      mix_potential_pct = 25;
      mix_max_count = 4;
    end
    mix_blocks = 16;
    mix_owner[0] = 9'h011;
    for (int port = 0; port < 3; port++) bench.send_idle_pct[port] = bench.rand_range(0, 30);
    bench.set_receivers(2, 10);
    reg_write_value(ADDR_TAG_BASE, 32'h011);
    reg_write_value(ADDR_CTRL, (seed % 2 == 1) ? 32'h7 : 32'h3);
    bench.note($sformatf("node %0d%%, VC 1 %0d%%, potentials %0d%%, dateline %0d", mix_node_pct, mix_vc1_pct,
                         mix_potential_pct, bench.model.ctrl[2]));
    start_traffic(1, 1);
    for (int cycles = 0; cycles < 3000; cycles += 500) begin
      wait_cycles(500);
      bench.note($sformatf("%0d combined flits, %0d copies", bench.combined_seen, bench.copies_seen));
    end
    stop_traffic();
    for (int port = 0; port < 3; port++) bench.send_idle_pct[port] = 0;
  endtask

  // Tag and expected count of block index of the group opened by one queue:
  // link VC 0, link VC 1, node VC 1 and node VC 0 in that order. Odd blocks of
  // the last group are local, and the counts set every bit of the field.
  function automatic logic [TAG_W-1:0] full_tag(input int group, input int index);
    if (group == 3 && index % 2 == 1) return {9'h033, 8'(16 + index)};
    return {9'(9'h031 + group), 8'(index)};
  endfunction

  function automatic int full_count(input int group, input int index);
    case ((group + index) % 4)
      0: return 17;
      1: return 10;
      2: return 5;
      default: return 19;
    endcase
  endfunction

  // Queue the contributions that complete the eight blocks of one group,
  // interleaved so that every entry takes arrivals long before any completes.
  // The first of them in every third block carries a mismatching count.
  task automatic complete_full_group(input int port, input bit vc, input int group);
    int count;
    for (int slot = 0; slot < 4; slot++) begin
      for (int c = 1; c < 19; c++) begin
        for (int index = 0; index < 8; index++) begin
          count = full_count(group, index);
          if (c < count) begin
            bench.push_flit(port, bench.charge_flit(full_tag(group, index), slot, vc,
                                                    (c == 1 && index % 3 == 0) ? count + 1 : count,
                                                    bench.rand_range(0, 31)));
          end
        end
      end
    end
  endtask

  task automatic test_table_full();
    int taken [3];
    int taken_before [2][2];
    int mark;
    bench.set_receivers(2, 2);
    reg_write_value(ADDR_TAG_BASE, 32'h033);

    // link VC 0 opens eight blocks and its ninth head blocks
    bench.note("link_rx VC 0 opens its quota of entries");
    for (int index = 0; index < 10; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        bench.push_flit(RX_LINK, bench.charge_flit(full_tag(0, index), slot, 0, index < 8 ? full_count(0, index) : 1, 0));
      end
      bench.tag_outstanding[full_tag(0, index)] += 4;
    end
    wait_takes(RX_LINK, 0, 32);
    wait_cycles(60);
    if (bench.takes[RX_LINK][0] != 32) bench.fail($sformatf("link_rx VC 0 took %0d flits, expected 32", bench.takes[RX_LINK][0]));
    if (bench.credits[RX_LINK][0] != 0) bench.fail("link_rx VC 0 credits not withheld behind its blocked head");
    reg_read_check(ADDR_STATUS);

    // other queues go on
    bench.note("link_rx VC 1 goes on");
    for (int index = 0; index < 2; index++) begin
      for (int slot = 0; slot < 4; slot++) bench.push_flit(RX_LINK, bench.charge_flit({9'h035, 8'(index)}, slot, 1, 1, 0));
      bench.tag_outstanding[{9'h035, 8'(index)}] += 4;
    end
    wait_cycles(60);
    if (bench.tag_outstanding[{9'h035, 8'h00}] != 0 || bench.tag_outstanding[{9'h035, 8'h01}] != 0) begin
      bench.fail("link_rx VC 1 stalled behind the blocked link_rx VC 0");
    end
    if (bench.takes[RX_LINK][0] != 32) bench.fail("link_rx VC 0 went past its quota");

    // link VC 1 and node VC 1 fill their quotas
    bench.note("link_rx VC 1 and node_rx VC 1 open their quotas");
    for (int index = 0; index < 9; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        bench.push_flit(RX_LINK, bench.charge_flit(full_tag(1, index), slot, 1, index < 8 ? full_count(1, index) : 1, 0));
        bench.push_flit(RX_NODE, bench.charge_flit(full_tag(2, index), slot, 1, index < 8 ? full_count(2, index) : 1, 0));
      end
      bench.tag_outstanding[full_tag(1, index)] += 4;
      bench.tag_outstanding[full_tag(2, index)] += 4;
    end
    wait_takes(RX_LINK, 1, 40);
    wait_takes(RX_NODE, 1, 32);
    wait_cycles(40);
    reg_read_check(ADDR_STATUS);

    // node VC 0 fills the table
    bench.note("node_rx VC 0 fills the table");
    for (int index = 0; index < 8; index++) begin
      for (int slot = 0; slot < 4; slot++) bench.push_flit(RX_NODE, bench.charge_flit(full_tag(3, index), slot, 0, full_count(3, index), 2));
      bench.tag_outstanding[full_tag(3, index)] += 4;
    end
    wait_takes(RX_NODE, 0, 32);
    wait_cycles(40);
    if (bench.model.open_entries() != ENTRIES) begin
      bench.fail($sformatf("model holds %0d open entries, expected a full table", bench.model.open_entries()));
    end
    reg_read_check(ADDR_STATUS);
    taken[0] = bench.takes[RX_LINK][0];
    taken[1] = bench.takes[RX_LINK][1];
    taken[2] = bench.takes[RX_NODE][1];
    wait_cycles(60);
    if (bench.takes[RX_LINK][0] != taken[0] || bench.takes[RX_LINK][1] != taken[1] || bench.takes[RX_NODE][1] != taken[2]) begin
      bench.fail("a blocked head was taken while the table was full");
    end

    // open entries keep their destination when TAG_BASE changes
    bench.note("TAG_BASE written while the table is full");
    reg_write_value(ADDR_TAG_BASE, 32'h031);

    // Node VC 0 completes link VC 1's blocks and then meets a new tag at its
    // quota while entries are free. Its own blocks complete from link VC 1.
    bench.note("node_rx VC 0 completes every open block");
    complete_full_group(RX_NODE, 0, 1);
    mark = bench.send_tail[RX_NODE][0];
    for (int slot = 0; slot < 4; slot++) bench.push_flit(RX_NODE, bench.charge_flit({9'h036, 8'h00}, slot, 0, 1, 0));
    bench.tag_outstanding[{9'h036, 8'h00}] += 4;
    complete_full_group(RX_NODE, 0, 0);
    complete_full_group(RX_NODE, 0, 2);
    bench.send_hold[RX_LINK][1] = 1;
    complete_full_group(RX_LINK, 1, 3);

    // node VC 0 waits at its quota with free entries
    while (bench.send_head[RX_NODE][0] < mark + 4) @(negedge clk);
    wait_cycles(60);
    if (bench.takes[RX_NODE][0] != mark) begin
      bench.fail($sformatf("node_rx VC 0 took %0d flits, expected %0d before its new tag", bench.takes[RX_NODE][0], mark));
    end
    reg_read_check(ADDR_STATUS);
    bench.send_hold[RX_LINK][1] = 0;
    drain(6000);

    // Refill the table in the same order with every destination flipped, so
    // that each entry has now been used toward both outputs.
    bench.note("table filled again with every destination flipped");
    reg_write_value(ADDR_TAG_BASE, 32'h037);
    for (int port = 0; port < 2; port++) begin
      for (int vc = 0; vc < 2; vc++) taken_before[port][vc] = bench.takes[port][vc];
    end
    for (int group = 0; group < 4; group++) begin
      for (int index = 0; index < 8; index++) begin
        for (int slot = 0; slot < 4; slot++) begin
          bench.push_flit(group >= 2 ? RX_NODE : RX_LINK,
                          bench.charge_flit(refill_tag(group, index), slot, group == 1 || group == 2, 2, 0));
        end
        bench.tag_outstanding[refill_tag(group, index)] += 4;
      end
      if (group == 0) wait_takes(RX_LINK, 0, taken_before[RX_LINK][0] + 32);
      if (group == 2) wait_takes(RX_LINK, 1, taken_before[RX_LINK][1] + 32);
      if (group == 2) wait_takes(RX_NODE, 1, taken_before[RX_NODE][1] + 32);
      if (group == 3) wait_takes(RX_NODE, 0, taken_before[RX_NODE][0] + 32);
    end
    wait_cycles(20);
    reg_read_check(ADDR_STATUS);
    for (int group = 0; group < 4; group++) begin
      for (int index = 0; index < 8; index++) begin
        for (int slot = 0; slot < 4; slot++) begin
          bench.push_flit(RX_NODE, bench.charge_flit(refill_tag(group, index), slot, 0, 2, 1));
        end
      end
    end
    drain(3000);

    // Every queue takes each place in the fill order once, so each one
    // opens entries while most of the table is held by others.
    reg_write_value(ADDR_TAG_BASE, 32'h03b);
    for (int rotation = 0; rotation < 4; rotation++) quota_rotation(rotation);

    // Reopen every entry twice after it held VC 1 in all four slots.
    reg_write_value(ADDR_TAG_BASE, 32'h03d);
    for (int round = 0; round < 2; round++) reuse_round(round);
  endtask

  // Owner 0x03b is local, 0x03c is not.
  function automatic logic [TAG_W-1:0] rotation_tag(input int rotation, input int place, input int index);
    return {(index % 2 == 0) ? 9'h03b : 9'h03c, 8'(rotation * 40 + place * 10 + index)};
  endfunction

  // Queue the two contributions per slot that complete a block of count 3.
  // The first carries a wrong count, which the entry must not adopt.
  task automatic push_completers(input int port, input bit vc, input logic [TAG_W-1:0] tag, input int wrong);
    for (int slot = 0; slot < 4; slot++) begin
      bench.push_flit(port, bench.charge_flit(tag, slot, vc, wrong, bench.rand_range(0, 31)));
      bench.push_flit(port, bench.charge_flit(tag, slot, vc, 3, bench.rand_range(0, 31)));
    end
  endtask

  // The queues fill the table in turn, starting with queue rotation, each
  // with blocks of count 3. The first three also send a ninth block that
  // must wait at their quota, followed by the completers of the next queue's
  // blocks. The last queue completes the first queue's blocks, which lets
  // the chain run, and then the three ninth blocks.
  task automatic quota_rotation(input int rotation);
    int queue;
    int port;
    bit vc;
    int taken_before;
    int taken_now [4];
    logic [TAG_W-1:0] tag;
    bench.note($sformatf("queues fill the table in turn from queue %0d", rotation));

    for (int place = 0; place < 4; place++) begin
      queue = (rotation + place) % 4;
      port = queue / 2;
      vc = queue % 2;
      taken_before = bench.takes[port][vc];

      // open eight blocks, and a ninth that waits
      for (int index = 0; index < (place < 3 ? 9 : 8); index++) begin
        tag = rotation_tag(rotation, place, index);
        for (int slot = 0; slot < 4; slot++) bench.push_flit(port, bench.charge_flit(tag, slot, vc, 3, 1));
        bench.tag_outstanding[tag] += 4;
      end
      if (place < 3) begin
        for (int index = 0; index < 8; index++) begin
          push_completers(port, vc, rotation_tag(rotation, place + 1, index), (index % 2 == 0) ? 2 : 4);
        end
      end

      // exactly the quota is taken, the rest waits with its credits withheld
      wait_takes(port, vc, taken_before + 4 * QUOTA);
      wait_cycles(40);
      if (bench.takes[port][vc] != taken_before + 4 * QUOTA) begin
        bench.fail($sformatf("%s VC %0d took %0d flits, its quota allows %0d", bench.rx_name(port), vc,
                             bench.takes[port][vc] - taken_before, 4 * QUOTA));
      end
      if (place < 3 && bench.credits[port][vc] != 0) begin
        bench.fail($sformatf("%s VC %0d holds %0d credits behind a head at its quota", bench.rx_name(port), vc,
                             bench.credits[port][vc]));
      end
      if (bench.model.open_entries() != QUOTA * (place + 1)) begin
        bench.fail($sformatf("model holds %0d open entries, expected %0d", bench.model.open_entries(),
                             QUOTA * (place + 1)));
      end
      reg_read_check(ADDR_STATUS);
    end

    // nothing moves while the table is full
    for (int other = 0; other < 4; other++) taken_now[other] = bench.takes[other / 2][other % 2];
    wait_cycles(40);
    for (int other = 0; other < 4; other++) begin
      if (bench.takes[other / 2][other % 2] != taken_now[other]) bench.fail("a queue was taken from while the table was full");
    end

    // the last queue starts the chain
    for (int index = 0; index < 8; index++) begin
      push_completers(port, vc, rotation_tag(rotation, 0, index), (index % 2 == 0) ? 4 : 2);
    end
    for (int place = 0; place < 3; place++) push_completers(port, vc, rotation_tag(rotation, place, 8), 2 + 2 * (place % 2));
    drain(4000);
    reg_read_check(ADDR_STATUS);
  endtask

  // Owner 0x03d is local, 0x03e is not.
  function automatic logic [TAG_W-1:0] reuse_tag(input int round, input int phase, input int queue, input int index);
    return {(index % 2 == 0) ? 9'h03d : 9'h03e, 8'(round * 64 + phase * 32 + queue * 8 + index)};
  endfunction

  // Open the table one queue at a time, so that queue q holds entries 8q to
  // 8q+7, and check that it is full.
  task automatic open_by_queue(input int round, input int phase);
    int port;
    bit vc;
    int opener;
    int taken_before;
    logic [TAG_W-1:0] tag;
    for (int queue = 0; queue < 4; queue++) begin
      port = queue / 2;
      vc = queue % 2;
      taken_before = bench.takes[port][vc];
      for (int index = 0; index < QUOTA; index++) begin
        tag = reuse_tag(round, phase, queue, index);
        opener = (index + 2 * round) % 4;
        for (int slot = 0; slot < 4; slot++) begin
          if (phase == 0 || slot == opener) bench.push_flit(port, bench.charge_flit(tag, slot, vc, 2, queue * 8 + index));
        end
        bench.tag_outstanding[tag] += 4;
      end
      wait_takes(port, vc, taken_before + (phase == 0 ? 4 : 1) * QUOTA);
    end
    wait_cycles(20);
    if (bench.model.open_entries() != ENTRIES) begin
      bench.fail($sformatf("model holds %0d open entries, expected a full table", bench.model.open_entries()));
    end
    reg_read_check(ADDR_STATUS);
  endtask

  // A reopened entry must not keep the VC of its previous block. The first
  // phase leaves VC 1 in every slot of all 32 entries. The second reopens
  // each entry with one flit on its own queue's VC and sends only VC 0 to
  // the other three slots. Only the opening slots of the 16 blocks from VC 1
  // queues may then leave on VC 1. The opening slot moves by two between
  // rounds, so each slot of each entry is reopened from another slot once.
  task automatic reuse_round(input int round);
    int port;
    int opener;
    int vc1_before;
    int vc1_seen;
    logic [TAG_W-1:0] tag;

    // complete every slot of every entry on VC 1
    bench.note($sformatf("reuse round %0d: 32 entries end with VC 1 in every slot", round));
    open_by_queue(round, 0);
    for (int queue = 0; queue < 4; queue++) begin
      port = (queue < 2) ? RX_NODE : RX_LINK;
      for (int index = 0; index < QUOTA; index++) begin
        tag = reuse_tag(round, 0, queue, index);
        for (int slot = 0; slot < 4; slot++) bench.push_flit(port, bench.charge_flit(tag, slot, 1, 2, queue * 8 + index));
      end
    end
    drain(4000);

    // reopen them with VC 0 beside the opening slot
    bench.note($sformatf("reuse round %0d: 32 entries reopened, VC 0 beside the opening slot", round));
    vc1_before = bench.received[OUT_RTR][1] + bench.received[OUT_NODE][1];
    open_by_queue(round, 1);
    for (int slot = 0; slot < 4; slot++) begin
      for (int queue = 0; queue < 4; queue++) begin
        port = (queue < 2) ? RX_NODE : RX_LINK;
        for (int index = 0; index < QUOTA; index++) begin
          tag = reuse_tag(round, 1, queue, index);
          opener = (index + 2 * round) % 4;
          for (int c = (slot == opener) ? 1 : 0; c < 2; c++) begin
            bench.push_flit(port, bench.charge_flit(tag, slot, 0, 2, queue * 8 + index));
          end
        end
      end
    end
    drain(4000);
    vc1_seen = bench.received[OUT_RTR][1] + bench.received[OUT_NODE][1] - vc1_before;
    bench.note($sformatf("reuse round %0d: %0d combined flits on VC 1", round, vc1_seen));
    if (vc1_seen != 2 * QUOTA) begin
      bench.fail($sformatf("%0d combined flits left on VC 1 after the reopening, expected %0d", vc1_seen, 2 * QUOTA));
    end
  endtask

  // Owner 0x037 is local after the refill starts, 0x038 is not.
  function automatic logic [TAG_W-1:0] refill_tag(input int group, input int index);
    bit local_block;
    local_block = (group == 3) ? index % 2 == 0 : group != 1;
    return {local_block ? 9'h037 : 9'h038, 8'(group * 16 + index)};
  endfunction

  task automatic test_credits();
    bench.set_receivers(2, 2);

    // VC 0 blocked on every output
    bench.note("VC 0 credits withheld on rtr_tx, node_tx and link_tx");
    bench.withhold[OUT_RTR][0] = 1;
    bench.withhold[OUT_NODE][0] = 1;
    bench.withhold[OUT_LINK][0] = 1;
    for (int index = 0; index < 3; index++) begin
      queue_block_on(1, RX_LINK, 0, 9'h041, 0);
      queue_block_on(1, RX_NODE, 0, 9'h000, 0);
    end
    wait_cycles(120);
    bench.note($sformatf("VC 0 combined flits waiting: %0d toward rtr_tx, %0d toward node_tx",
                         bench.model.pending_on(OUT_RTR, 0), bench.model.pending_on(OUT_NODE, 0)));
    if (bench.received[OUT_RTR][0] != FIFO_DEPTH || bench.received[OUT_NODE][0] != FIFO_DEPTH) begin
      bench.fail("VC 0 combined flits did not use exactly their four credits");
    end
    if (bench.model.pending_on(OUT_RTR, 0) > COMPLETION_VC_CAP || bench.model.pending_on(OUT_NODE, 0) > COMPLETION_VC_CAP) begin
      bench.fail($sformatf("more than %0d VC 0 flits issued toward a blocked completion queue", COMPLETION_VC_CAP));
    end

    // a VC 1 charge flit still issues and leaves
    bench.note("VC 1 charge flits must pass");
    queue_block_on(1, RX_LINK, 1, 9'h041, 0);
    queue_block_on(1, RX_NODE, 1, 9'h000, 0);
    wait_cycles(80);
    if (bench.received[OUT_RTR][1] != 4) bench.fail($sformatf("%0d of 4 VC 1 charge flits left rtr_tx", bench.received[OUT_RTR][1]));
    if (bench.received[OUT_NODE][1] != 4) bench.fail($sformatf("%0d of 4 VC 1 charge flits left node_tx", bench.received[OUT_NODE][1]));

    // a VC 0 potential waits for its link credit, VC 1 potentials go on
    bench.note("VC 1 potentials must pass a VC 0 potential waiting for link_tx");
    for (int index = 0; index < 6; index++) bench.queue_potential(0, 0);
    for (int index = 0; index < 8; index++) bench.queue_potential(1, 0);
    wait_cycles(120);
    for (int out = 0; out < 3; out++) begin
      if (bench.model.copy_tail[out][1] != bench.model.copy_head[out][1]) begin
        bench.fail($sformatf("%0d VC 1 potential copies held on %s", bench.model.copy_tail[out][1] - bench.model.copy_head[out][1],
                             bench.port_name(out)));
      end
    end
    if (bench.received[OUT_LINK][0] != FIFO_DEPTH) bench.fail("link_tx VC 0 went past its credits");
    bench.set_receivers(2, 2);
    drain(3000);

    // charge credits of both VCs come and go, so each egress must pick the
    // oldest flit whose VC has a credit
    bench.note("charge credits toggled on rtr_tx and node_tx");
    for (int index = 0; index < 80; index++) begin
      queue_block_on(1, bench.rand_range(0, 1) == 1 ? RX_NODE : RX_LINK, bench.rand_range(0, 1) == 1,
                     bench.rand_range(0, 1) == 1 ? 9'h000 : 9'h041, 0);
    end
    for (int step = 0; step < 50; step++) begin
      for (int v = 0; v < 2; v++) begin
        bench.withhold[OUT_RTR][v] = bench.rand_range(0, 1) == 1;
        bench.withhold[OUT_NODE][v] = bench.rand_range(0, 1) == 1;
      end
      wait_cycles(bench.rand_range(4, 12));
    end
    bench.set_receivers(2, 2);
    drain(3000);

    // no egress credit at all, every flit last
    bench.note("every egress credit withheld");
    for (int out = 0; out < 3; out++) begin
      for (int index = 0; index < 4; index++) bench.withhold[out][index] = 1;
    end
    for (int index = 0; index < 2; index++) begin
      queue_block_on(1, RX_LINK, 0, 9'h041, 0);
      queue_block_on(1, RX_LINK, 1, 9'h000, 0);
      queue_block_on(1, RX_NODE, 0, 9'h000, 0);
      queue_block_on(1, RX_NODE, 1, 9'h041, 0);
    end
    for (int index = 0; index < 6; index++) begin
      bench.queue_potential(0, 0);
      bench.queue_potential(1, 0);
    end
    wait_cycles(200);
    bench.note($sformatf("%0d combined flits and %0d copies waiting in the unit", bench.model.pending_combined(),
                         bench.model.pending_copies()));
    bench.set_receivers(2, 3);
    drain(4000);
    completion_full_phase();
  endtask

  // Open twelve local blocks and then one router block on link VC 1, so that
  // the router block is the thirteenth entry. Fill the router completion
  // queue with count-1 blocks under withheld credits, then send the router
  // block's completing contributions on link VC 1. Each one completes a slot,
  // so none may be taken until the queue drains.
  task automatic completion_full_phase();
    logic [TAG_W-1:0] tag;
    logic [TAG_W-1:0] deep_tag;
    int port;
    bit vc;
    int waiting;
    int taken_before;
    bench.note("completing VC 1 contributions wait for a full rtr_tx completion queue");
    deep_tag = {9'h041, 8'h80};

    // open the twelve local blocks and the router block
    for (int index = 0; index < 13; index++) begin
      tag = (index < 12) ? {9'h000, 8'(8'h80 + index)} : deep_tag;
      port = (index < 8) ? RX_NODE : RX_LINK;
      vc = index >= 8;
      for (int slot = 0; slot < 4; slot++) bench.push_flit(port, bench.charge_flit(tag, slot, vc, 2, 0));
      bench.tag_outstanding[tag] += 4;
      if (index == 11) begin
        while (!bench.vc_empty(RX_NODE, 0) || !bench.vc_empty(RX_LINK, 1)) @(negedge clk);
      end
    end
    while (!bench.vc_empty(RX_LINK, 1)) @(negedge clk);
    if (bench.model.open_entries() != 13) begin
      bench.fail($sformatf("model holds %0d open entries, expected 13", bench.model.open_entries()));
    end

    // fill the router completion queue
    bench.withhold[OUT_RTR][0] = 1;
    bench.withhold[OUT_RTR][1] = 1;
    for (int index = 0; index < 4; index++) begin
      queue_block_on(1, RX_LINK, 0, 9'h041, 0);
      queue_block_on(1, RX_NODE, 1, 9'h041, 0);
    end
    wait_cycles(150);
    waiting = bench.model.pending_on(OUT_RTR, 0) + bench.model.pending_on(OUT_RTR, 1);
    bench.note($sformatf("%0d combined flits waiting toward rtr_tx", waiting));
    if (waiting != COMPLETION_DEPTH) begin
      bench.fail($sformatf("%0d combined flits wait toward rtr_tx, its completion queue holds %0d", waiting,
                           COMPLETION_DEPTH));
    end

    // the completing contributions must wait
    taken_before = bench.takes[RX_LINK][1];
    for (int slot = 0; slot < 4; slot++) bench.push_flit(RX_LINK, bench.charge_flit(deep_tag, slot, 1, 2, 0));
    wait_cycles(80);
    if (bench.takes[RX_LINK][1] != taken_before) begin
      bench.fail($sformatf("link_rx VC 1 took %0d completing flits toward a full completion queue",
                           bench.takes[RX_LINK][1] - taken_before));
    end
    waiting = bench.model.pending_on(OUT_RTR, 0) + bench.model.pending_on(OUT_RTR, 1);
    if (waiting > COMPLETION_DEPTH) begin
      bench.fail($sformatf("%0d combined flits issued toward rtr_tx, its completion queue holds %0d", waiting,
                           COMPLETION_DEPTH));
    end

    // release the queue and complete the local blocks
    bench.set_receivers(2, 2);
    for (int index = 0; index < 12; index++) begin
      tag = {9'h000, 8'(8'h80 + index)};
      port = (index < 8) ? RX_NODE : RX_LINK;
      vc = index >= 8;
      for (int slot = 0; slot < 4; slot++) bench.push_flit(port, bench.charge_flit(tag, slot, vc, 2, 0));
    end
    drain(4000);
  endtask

  task automatic test_errors();
    logic [TAG_W-1:0] tag;
    bench.set_receivers(2, 2);

    // expected count 0
    bench.note("charge flits with expected count 0");
    send_wait(RX_LINK, bench.charge_flit({9'h051, 8'h01}, 0, 0, 0, 0));
    send_wait(RX_NODE, bench.charge_flit({9'h051, 8'h02}, 2, 1, 0, 3));
    reg_read_check(ADDR_STATUS);

    // wrong class on each input
    bench.note("wrong class on link_rx, node_rx and rtr_rx");
    tag = {9'h051, 8'h03};
    send_wait(RX_LINK, bench.potential_flit(0, 0, tag));
    send_wait(RX_NODE, bench.potential_flit(1, 1, tag));
    send_wait(RX_RTR, bench.charge_flit(tag, 0, 0, 1, 0));
    send_wait(RX_RTR, bench.charge_flit(tag, 3, 1, 2, 0));

    // class errors on both rtr_rx VCs at once, between valid potentials
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 1, 0, 1, 0));
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 2, 1, 1, 0));
    bench.queue_potential(0, 0);
    bench.queue_potential(1, 1);
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 3, 1, 1, 0));
    bench.queue_potential(1, 0);
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 0, 0, 2, 0));
    drain(500);

    // Class errors wait on both rtr_rx VCs while the potential enable is
    // clear. Whether they are dropped before it is set again is not stated,
    // only the count is checked.
    reg_write_value(ADDR_CTRL, 32'h1);
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 1, 0, 1, 0));
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 2, 1, 1, 0));
    bench.queue_potential(0, 0);
    bench.queue_potential(1, 0);
    wait_cycles(40);
    reg_write_value(ADDR_CTRL, 32'h3);
    drain(500);

    // class errors reach the heads of both rtr_rx VCs at once
    bench.withhold[OUT_LINK][0] = 1;
    bench.withhold[OUT_LINK][1] = 1;
    for (int index = 0; index < 5; index++) begin
      bench.queue_potential(0, 0);
      bench.queue_potential(1, 0);
    end
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 1, 0, 1, 0));
    bench.push_flit(RX_RTR, bench.charge_flit(tag, 2, 1, 1, 0));
    wait_cycles(60);
    bench.set_receivers(2, 2);
    drain(500);

    // Hold wrong-class flits at both rtr_rx heads with the potential enable
    // clear, then set it so that they meet. A single drop on one VC goes
    // first and later trials stack a second pair, so each VC wins a meeting.
    bench.note("wrong class at both rtr_rx heads as the potential enable is set");
    for (int trial = 0; trial < 4; trial++) begin
      int taken [2];
      int waited;
      send_wait(RX_RTR, bench.charge_flit(tag, trial, trial % 2, 1, 0));
      reg_write_value(ADDR_CTRL, 32'h1);
      taken[0] = bench.takes[RX_RTR][0];
      taken[1] = bench.takes[RX_RTR][1];
      for (int depth = 0; depth <= trial / 2; depth++) begin
        bench.push_flit(RX_RTR, bench.charge_flit(tag, depth, 0, 1, 0));
        bench.push_flit(RX_RTR, bench.charge_flit(tag, depth + 1, 1, 2, 0));
      end
      wait_cycles(30);
      if (bench.takes[RX_RTR][0] != taken[0] || bench.takes[RX_RTR][1] != taken[1]) begin
        bench.fail("wrong-class flit dropped on rtr_rx while the potential enable was clear");
      end
      reg_write_value(ADDR_CTRL, 32'h3);

      // every dropped flit returns its credit and is counted once
      waited = 0;
      while (!bench.vc_empty(RX_RTR, 0) || !bench.vc_empty(RX_RTR, 1)) begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          bench.fail($sformatf("rtr_rx credits of dropped flits missing in trial %0d", trial));
          break;
        end
      end
      wait_cycles(4);
      reg_read_check(ADDR_ERR_CLASS);
    end

    // expected count differs from the entry
    bench.note("expected count mismatch");
    tag = {9'h052, 8'h03};
    bench.tag_outstanding[tag] += 4;
    send_wait(RX_LINK, bench.charge_flit(tag, 0, 0, 2, 0));
    send_wait(RX_NODE, bench.charge_flit(tag, 0, 0, 3, 1));
    for (int slot = 1; slot < 4; slot++) begin
      send_wait(RX_LINK, bench.charge_flit(tag, slot, 0, 2, 0));
      send_wait(RX_NODE, bench.charge_flit(tag, slot, 0, 2, 1));
    end
    tag = {9'h052, 8'h04};
    bench.tag_outstanding[tag] += 4;
    send_wait(RX_LINK, bench.charge_flit(tag, 0, 0, 3, 0));
    send_wait(RX_NODE, bench.charge_flit(tag, 0, 1, 2, 2));
    send_wait(RX_LINK, bench.charge_flit(tag, 0, 0, 3, 0));
    for (int slot = 1; slot < 4; slot++) begin
      send_wait(RX_LINK, bench.charge_flit(tag, slot, 1, 3, 0));
      send_wait(RX_NODE, bench.charge_flit(tag, slot, 0, 3, 2));
      send_wait(RX_LINK, bench.charge_flit(tag, slot, 0, 3, 0));
    end

    // extra contribution to a completed slot of an open entry
    bench.note("extra contribution, spaced and back to back");
    tag = {9'h052, 8'h05};
    bench.tag_outstanding[tag] += 4;
    send_wait(RX_LINK, bench.charge_flit(tag, 0, 0, 1, 0));
    send_wait(RX_NODE, bench.charge_flit(tag, 0, 0, 1, 0));
    for (int slot = 1; slot < 4; slot++) send_wait(RX_LINK, bench.charge_flit(tag, slot, 0, 1, 0));
    tag = {9'h052, 8'h06};
    bench.tag_outstanding[tag] += 4;
    bench.push_flit(RX_LINK, bench.charge_flit(tag, 0, 1, 1, 0));
    bench.push_flit(RX_LINK, bench.charge_flit(tag, 0, 1, 1, 0));
    for (int slot = 1; slot < 4; slot++) bench.push_flit(RX_LINK, bench.charge_flit(tag, slot, 1, 1, 0));
    drain(2000);

    // read back, clear by a write, read again
    bench.note($sformatf("error counts in the model: zero %0d, class %0d, mismatch %0d, extra %0d",
                         bench.model.err_count[ERR_ZERO], bench.model.err_count[ERR_CLASS],
                         bench.model.err_count[ERR_MISMATCH], bench.model.err_count[ERR_EXTRA]));
    if (bench.model.err_count[ERR_ZERO] != 2 || bench.model.err_count[ERR_CLASS] != 28
        || bench.model.err_count[ERR_MISMATCH] != 2 || bench.model.err_count[ERR_EXTRA] != 2) begin
      bench.fail("bench error cases did not add up");
    end
    check_error_registers();
    check_error_registers();
    for (int addr = int'(ADDR_ERR_ZERO); addr <= int'(ADDR_ERR_EXTRA); addr++) reg_write_value(6'(addr), $urandom);
    check_error_registers();

    // normal traffic afterwards
    for (int index = 0; index < 4; index++) random_block(bench.rand_range(1, 3), 50, 50, 9'h052, 256, 0);
    drain(2000);
  endtask

  task automatic test_tag_base();
    logic [TAG_W-1:0] tag_local;
    logic [TAG_W-1:0] tag_remote;
    bench.set_receivers(2, 3);
    reg_write_value(ADDR_TAG_BASE, 32'h061);

    // entries opened before the write keep their destination
    bench.note("TAG_BASE written while two blocks are open");
    tag_local = {9'h061, 8'h01};
    tag_remote = {9'h062, 8'h02};
    for (int slot = 0; slot < 4; slot++) begin
      bench.push_flit(RX_LINK, bench.charge_flit(tag_local, slot, 0, 2, 0));
      bench.push_flit(RX_LINK, bench.charge_flit(tag_remote, slot, 0, 2, 0));
    end
    bench.tag_outstanding[tag_local] += 4;
    bench.tag_outstanding[tag_remote] += 4;
    wait_taken();
    reg_write_value(ADDR_TAG_BASE, 32'h062);
    wait_cycles(12);
    for (int slot = 0; slot < 4; slot++) begin
      bench.push_flit(RX_NODE, bench.charge_flit(tag_local, slot, 0, 2, 4));
      bench.push_flit(RX_NODE, bench.charge_flit(tag_remote, slot, 0, 2, 4));
    end
    queue_block_on(1, RX_LINK, 1, 9'h061, 0);
    queue_block_on(1, RX_LINK, 1, 9'h062, 0);
    drain(2000);

    // writes during traffic
    bench.note("TAG_BASE written during traffic");
    mix_owner[0] = 9'h061;
    mix_owner[1] = 9'h062;
    mix_owner[2] = 9'h063;
    mix_owner[3] = 9'h064;
    mix_blocks = 64;
    mix_potential_pct = 10;
    start_traffic(0, 0);
    wait_cycles(150);
    reg_write_value(ADDR_TAG_BASE, 32'h063);
    reg_read_check(ADDR_TAG_BASE);
    wait_cycles(150);
    reg_write_value(ADDR_TAG_BASE, 32'h061);
    wait_cycles(150);
    reg_write_value(ADDR_TAG_BASE, 32'h062);
    reg_read_check(ADDR_TAG_BASE);
    wait_cycles(100);
    stop_traffic();
    drain(3000);

    // one block with a VC mix per slot
    bench.note("VC mix within one block");
    bench.plan_port[0] = RX_LINK;
    bench.plan_port[1] = RX_NODE;
    bench.plan_port[2] = RX_LINK;
    for (int slot = 0; slot < 4; slot++) begin
      bench.plan_vc[0][slot] = slot == 2;
      bench.plan_vc[1][slot] = slot == 1 || slot == 2;
      bench.plan_vc[2][slot] = slot >= 2;
    end
    bench.queue_block({9'h063, 8'h07}, 3, 2, 0);
    bench.plan_port[0] = RX_NODE;
    bench.plan_port[1] = RX_LINK;
    bench.queue_block({9'h062, 8'h08}, 2, 6, 1);
    drain(2000);
  endtask

  task automatic test_two_hop();
    logic [TAG_W-1:0] tag;
    logic [FLIT_W-1:0] combined [4];
    logic [FLIT_W-1:0] turned_copy [2];
    bench.set_receivers(2, 2);

    // this unit as the intermediate hop of a charge route
    bench.note("charges at the intermediate hop");
    reg_write_value(ADDR_TAG_BASE, 32'h0c2);
    tag = {9'h0c3, 8'h21};
    bench.plan_port[0] = RX_LINK;
    bench.plan_port[1] = RX_NODE;
    for (int slot = 0; slot < 4; slot++) begin
      bench.plan_vc[0][slot] = slot % 2 == 1;
      bench.plan_vc[1][slot] = 0;
    end
    bench.capture_count = 0;
    bench.capture_on[OUT_RTR] = 1;
    bench.queue_block(tag, 2, 3, 0);
    drain(2000);
    bench.capture_on[OUT_RTR] = 0;
    if (bench.capture_count != 4) bench.fail($sformatf("captured %0d combined flits, expected 4", bench.capture_count));
    for (int index = 0; index < bench.capture_count && index < 4; index++) begin
      combined[bench.capture_buf[index][1:0]] = bench.capture_buf[index];
      if (flit_expected(bench.capture_buf[index]) != 3 || bench.capture_buf[index][HDR_ONWARD_LO +: COUNT_W] != 0) begin
        bench.fail($sformatf("combined flit %08h does not carry expected 3 and onward 0", bench.capture_buf[index][31:0]));
      end
    end

    // the owner takes the combined flit from its link
    bench.note("charges at the owner");
    reg_write_value(ADDR_TAG_BASE, 32'h0c3);
    for (int slot = 0; slot < 4; slot++) begin
      bench.push_flit(RX_LINK, combined[slot]);
      bench.push_flit(RX_NODE, bench.charge_flit(tag, slot, 1, 3, 0));
      bench.push_flit(RX_LINK, bench.charge_flit(tag, slot, 1, 3, 9));
    end
    bench.tag_outstanding[tag] += 4;
    drain(2000);

    // potentials on a two-turn route, without and with the dateline
    for (int dateline = 0; dateline < 2; dateline++) begin
      bench.note($sformatf("potentials on a two-turn route, dateline %0d", dateline));
      reg_write_value(ADDR_CTRL, (dateline == 1) ? 32'h7 : 32'h3);
      bench.capture_count = 0;
      bench.capture_on[OUT_RTR] = 1;
      bench.queue_potential(0, 0);
      bench.queue_potential(1, 0);
      drain(1000);
      bench.capture_on[OUT_RTR] = 0;
      if (bench.capture_count != 2) bench.fail($sformatf("captured %0d turned copies, expected 2", bench.capture_count));
      for (int index = 0; index < 2; index++) turned_copy[index] = bench.capture_buf[index];
      for (int index = 0; index < bench.capture_count && index < 2; index++) bench.push_flit(RX_RTR, turned_copy[index]);
      drain(1000);
    end
    reg_write_value(ADDR_CTRL, 32'h3);
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    int taken;
    int copies;
    bench.set_receivers(2, 2);

    // back-to-back accesses to every register
    bench.note("back-to-back accesses");
    reg_lazy = 0;
    reg_write_value(ADDR_CTRL, 32'hffff_fff8);
    reg_read_check(ADDR_CTRL);
    reg_write_value(ADDR_CTRL, 32'hffff_ffff);
    reg_read_check(ADDR_CTRL);
    reg_write_value(ADDR_CTRL, 32'h0000_0003);
    reg_read_check(ADDR_CTRL);
    reg_write_value(ADDR_TAG_BASE, 32'hffff_ffff);
    reg_read_check(ADDR_TAG_BASE);
    reg_write_value(ADDR_TAG_BASE, 32'h0000_00a5);
    reg_read_check(ADDR_TAG_BASE);
    reg_write_value(ADDR_STATUS, 32'hffff_ffff);
    reg_read_check(ADDR_STATUS);
    for (int addr = int'(ADDR_ERR_ZERO); addr <= int'(ADDR_ERR_EXTRA); addr++) begin
      reg_write_value(6'(addr), 32'hffff_ffff);
      reg_read_check(6'(addr));
    end
    for (int index = 0; index < 4; index++) begin
      reg_read_check(ADDR_CTRL);
      reg_read_check(ADDR_TAG_BASE);
    end

    reg_lazy = 1;

    // unmapped addresses read zero and ignore writes
    bench.note("every address");
    for (int addr = 0; addr < 64; addr++) begin
      if (addr == 3 || addr > int'(ADDR_ERR_EXTRA)) reg_write_value(6'(addr), $urandom);
    end
    for (int addr = 0; addr < 64; addr++) reg_read_check(6'(addr));

    // charge enable
    bench.note("charge enable clear");
    reg_write_value(ADDR_CTRL, 32'h2);
    taken = bench.takes[RX_LINK][0] + bench.takes[RX_NODE][1];
    copies = bench.copies_seen;
    queue_block_on(2, RX_LINK, 0, 9'h0a5, 0);
    queue_block_on(1, RX_NODE, 1, 9'h033, 0);
    bench.queue_potential(0, 0);
    bench.queue_potential(1, 1);
    wait_cycles(100);
    if (bench.takes[RX_LINK][0] + bench.takes[RX_NODE][1] != taken) bench.fail("charge flit taken while the charge enable is clear");
    if (bench.credits[RX_LINK][0] != 0 || bench.credits[RX_NODE][1] != 0) bench.fail("charge buffers did not fill");
    if (bench.copies_seen != copies + 5) bench.fail("potentials stopped while only the charge enable was clear");
    reg_write_value(ADDR_CTRL, 32'h3);
    drain(2000);

    // potential enable
    bench.note("potential enable clear");
    reg_write_value(ADDR_CTRL, 32'h1);
    taken = bench.takes[RX_RTR][0] + bench.takes[RX_RTR][1];
    copies = bench.copies_seen;
    for (int index = 0; index < 6; index++) begin
      bench.queue_potential(0, 0);
      bench.queue_potential(1, 0);
    end
    queue_block_on(1, RX_LINK, 1, 9'h033, 0);
    wait_cycles(100);
    if (bench.takes[RX_RTR][0] + bench.takes[RX_RTR][1] != taken || bench.copies_seen != copies) begin
      bench.fail("potential flit taken while the potential enable is clear");
    end
    if (bench.model.pending_combined() != 0) bench.fail("charges stopped while only the potential enable was clear");
    reg_write_value(ADDR_CTRL, 32'h3);
    drain(2000);

    // STATUS counts open entries
    bench.note("STATUS with three open entries");
    for (int index = 0; index < 3; index++) begin
      for (int slot = 0; slot < 4; slot++) bench.push_flit(RX_LINK, bench.charge_flit({9'h071, 8'(index)}, slot, 0, 2, 0));
      bench.tag_outstanding[{9'h071, 8'(index)}] += 4;
    end
    wait_taken();
    reg_read_value(ADDR_STATUS, rdata);
    if (rdata != 3) bench.fail($sformatf("STATUS read %0d with three open entries", rdata));
    for (int index = 0; index < 3; index++) begin
      for (int slot = 0; slot < 4; slot++) bench.push_flit(RX_NODE, bench.charge_flit({9'h071, 8'(index)}, slot, 1, 2, 1));
    end
    drain(2000);
    reg_read_check(ADDR_STATUS);
  endtask

  // Queue a single-VC stream as soon as the far ends are out of reset.
  task automatic resume_stream(input int blocks);
    while (bench.far_reset_now) @(negedge clk);
    for (int index = 0; index < blocks; index++) queue_block_on(1, RX_LINK, 0, 9'h0e1, 0);
  endtask

  task automatic test_reset_core();
    int skews [3];
    int start;
    realtime release_time;
    skews[0] = 0;
    skews[1] = -12;
    skews[2] = 12;
    bench.set_receivers(2, 2);
    mix_blocks = 64;

    for (int run = 0; run < 3; run++) begin
      // mid-traffic reset
      start_traffic(0, 0);
      wait_cycles(bench.rand_range(150, 300));
      stop_traffic();
      bench.note($sformatf("rst_n low for 8 cycles in mid-traffic, far ends released %0d cycles after the unit", skews[run]));
      core_reset(8, skews[run]);

      // a credited flit as early as possible, then full rate
      resume_stream(24);
      wait_ready();
      if (bench.first_send_index[RX_LINK] != CREDIT_DELAY + 2) begin
        bench.fail($sformatf("first flit after reset sent in core cycle %0d", bench.first_send_index[RX_LINK]));
      end
      start = bench.takes[RX_LINK][0];
      wait_cycles(64);
      bench.note($sformatf("%0d flits taken in 64 cycles after reset", bench.takes[RX_LINK][0] - start));
      if (bench.takes[RX_LINK][0] - start < 64 * LANES / 16) bench.fail("link_rx VC 0 below full rate after reset");
      drain(2000);
    end

    // a register access held across the core reset
    bench.note("register write held across a core reset");
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    far_rst_n = 1'b0;
    fork
      begin
        #8.0;
        reg_write_value(ADDR_TAG_BASE, 32'h1c7);
      end
      begin
        #40.0;
        release_time = $realtime;
        rst_n = 1'b1;
        far_rst_n = 1'b1;
      end
    join
    if (ack_rise_time < release_time) bench.fail("reg_ack rose while the core was in reset");
    wait_ready();
    reg_read_check(ADDR_TAG_BASE);
    reg_read_check(ADDR_CTRL);
    resume_stream(8);
    drain(2000);
  endtask

  task automatic test_reset_reg();
    logic [31:0] rdata;
    bit done;
    int start;
    int length;
    mix_owner[0] = 9'h0d1;
    mix_owner[1] = 9'h0d2;
    mix_owner[2] = 9'h0d3;
    mix_owner[3] = 9'h1ff;
    mix_blocks = 64;
    bench.set_receivers(2, 3);
    reg_write_value(ADDR_TAG_BASE, 32'h0d1);
    start_traffic(0, 0);

    // reg_rst_n alone, then an access in its first cycle
    wait_cycles(100);
    bench.note("reg_rst_n alone in mid-traffic");
    @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b0;
    #40.0;
    reg_rst_n = 1'b1;
    reg_read_check(ADDR_CTRL);
    start = reg_cycle;
    reg_read_check(ADDR_TAG_BASE);
    length = reg_cycle - start;
    bench.note($sformatf("one access takes %0d reg_clk cycles", length));

    // reset in each reg_clk cycle of a TAG_BASE write
    for (int phase = 0; phase <= length; phase++) begin
      bench.note($sformatf("reg_rst_n in reg_clk cycle %0d of a write", phase));
      fork
        reg_access(1, ADDR_TAG_BASE, (phase % 2 == 0) ? 32'h0d2 : 32'h0d1, rdata, done);
        begin
          @(posedge reg_clk);
          repeat (phase) @(posedge reg_clk);
          #3.1;
          reg_rst_n = 1'b0;
          #40.0;
          reg_rst_n = 1'b1;
        end
      join

      // the write may or may not have taken effect
      reg_read_check(ADDR_TAG_BASE);
      reg_read_value(ADDR_TAG_BASE, rdata);
      if (!bench.model.settle_tag_base(rdata[8:0])) begin
        bench.fail($sformatf("TAG_BASE read %03h after an interrupted write", rdata));
      end
      reg_read_check(ADDR_CTRL);
      wait_cycles(bench.rand_range(5, 30));
    end
    stop_traffic();
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    bit done;
    mix_blocks = 64;
    for (int run = 0; run < 3; run++) begin
      // random start state
      mix_owner[0] = 9'(bench.rand_range(0, 511));
      reg_write_value(ADDR_TAG_BASE, 32'(mix_owner[0]));
      reg_write_value(ADDR_CTRL, (bench.rand_range(0, 1) == 1) ? 32'h7 : 32'h3);
      bench.set_receivers(2, 8);
      start_traffic(1, 0);
      wait_cycles(bench.rand_range(50, 400));
      traffic_run = 0;

      // both resets together at their minimum lengths, a read in flight
      bench.note("rst_n and reg_rst_n together from a random state");
      background++;
      fork
        begin
          reg_access(0, 6'(bench.rand_range(0, 7)), '0, rdata, done);
          background--;
        end
      join_none
      wait_cycles(bench.rand_range(0, 12));
      @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b0;
      far_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      fork
        begin
          #(period_ns * 8);
          rst_n = 1'b1;
          far_rst_n = 1'b1;
        end
        begin
          #40.0;
          reg_rst_n = 1'b1;
        end
      join
      stop_traffic();
      bench.set_receivers(2, 3);
      wait_ready();

      // reset values and normal operation
      reg_read_check(ADDR_CTRL);
      reg_read_check(ADDR_TAG_BASE);
      reg_read_check(ADDR_STATUS);
      check_error_registers();
      start_traffic(0, 0);
      wait_cycles(300);
      stop_traffic();
      drain(3000);
    end

    // in test mode the reset pins act without synchronizers
    bench.note("rst_n and reg_rst_n with test_mode high");
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    far_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(4);
    test_mode = 1'b1;
    #40.0;
    rst_n = 1'b1;
    far_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready();
    reg_read_check(ADDR_CTRL);
    reg_read_check(ADDR_STATUS);
    start_traffic(0, 0);
    wait_cycles(200);
    stop_traffic();
    drain(3000);

    // back to functional mode through a reset
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    far_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(4);
    test_mode = 1'b0;
    #40.0;
    rst_n = 1'b1;
    far_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic finish_run();
    bench.note("draining");
    stop_traffic();
    bench.set_receivers(2, 4);
    drain(4000);
    reg_read_check(ADDR_STATUS);
    check_error_registers();
    for (int port = 0; port < 3; port++) begin
      for (int v = 0; v < 2; v++) begin
        if (bench.credits[port][v] + int'(bench.credit_seen[port][v]) != FIFO_DEPTH) begin
          bench.fail($sformatf("%s VC %0d holds %0d credits at the end", bench.rx_name(port), v,
                               bench.credits[port][v] + int'(bench.credit_seen[port][v])));
        end
      end
    end
  endtask

  // run

  initial begin
    for (int p = 0; p < 3; p++) begin
      rx_valid[p] = 1'b0;
      rx_flit[p] = '0;
      tx_credit[p] = 4'b0000;
    end
    mix_owner[0] = 9'h000;
    mix_owner[1] = 9'h011;
    mix_owner[2] = 9'h122;
    mix_owner[3] = 9'h1ff;

    // reset both domains and the far ends
    #1;
    bench.note($sformatf("seed %0d, clk %0.3f ns, LANES %0d, reg_clk offset %0.3f ns", seed, period_ns, LANES,
                         reg_offset_ns));
    #45.3;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    far_rst_n = 1'b1;
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "table_full": test_table_full();
      "credits": test_credits();
      "errors": test_errors();
      "tag_base": test_tag_base();
      "two_hop": test_two_hop();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
    $display("FIGURE cycles %0d", cycle);
    bench.note($sformatf("%0d combined flits and %0d potential copies checked", bench.combined_seen,
                         bench.copies_seen));
    if (bench.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", bench.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
