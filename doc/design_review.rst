HCU design review
=================

The plan was reviewed in independent readings that had only the block
implementation specification and the plan. The readings worked concrete cases
through the design step by step and recomputed its budgets, without a flow run.
A second reading of the revised plan found R16 to R20, and all five were
accepted and fixed as stated.

Each finding is covered by a testbench run, a Murphi model (``make model``), a
project target or a flow run. The status column says what has run on the design as it
stands and what has not.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With every port registered a credit is reused after 5 cycles, so 4
       credits carry one VC at 800 flits per kcycle.
     - serious
     - A flit goes from the port register straight to its consumer when its
       buffer is empty, which makes the loop 4 cycles. The interface states
       the loop.
     - Run ``workload`` with single-VC streams on ``link_rx``, ``node_rx`` and
       ``rtr_rx`` at full rate
     - passes (``workload``, 1,000 per kcycle on ``rtr_rx``, 500 on the charge inputs at ``LANES`` = 8, and 1,000 at 16)
   * - R2
     - With 4-entry completion queues and 6 cycles from issue to egress,
       blocks of expected count 1 issue in 4 cycles of 6. Counting only the
       flits in M to W overfills a queue whose egress has no credits.
     - serious
     - Stage A reserves room for each flit it issues, and the queue covers the
       6 cycles. R16 later raised the depth to 7.
     - Run ``workload`` with count-1 blocks at full rate, run ``credits`` with
       zero egress credits and no queue overflow
     - passes (``workload``, ``credits``)
   * - R3
     - At an owner reached through an intermediate hop, the combined flit
       arrives alone with count 2 and its slot never completes. 32 such blocks
       stop the link.
     - serious
     - The header carries an onward count, which the entry takes from the
       node's contribution and the combined flit uses as its expected count.
     - Run ``two_hop``, model ``hcu_message`` with a two-hop route
     - passes (``two_hop``, model ``hcu_message``)
   * - R4
     - With ``LANES`` = 8 both passes share one address, so the distance-1
       forward adds the other half's sum. Value 0 of contributions 1, 2 and 4
       drains as 54.
     - serious
     - The hazard compare includes the half, the same-half predecessor comes
       from the distance-2 register, and arrivals are counted once per flit.
     - Target ``bench-lanes8`` with back-to-back contributions to one slot
     - passes (bench at ``LANES`` = 8 and 16)
   * - R5
     - A clock gate enabled only by its load enable passes no edge in reset,
       so valid bits, counts and pointers survive it (about 16 of 32 valid
       bits from a random start).
     - serious
     - The enable of each gate includes the synchronized reset, and the
       minimum reset length counts the gate's latch.
     - Runs ``reset_core``, ``reset_reg`` and ``reset_both`` from a random
       start, gate-level runs from random starts (sign-off ``gatesim``), the
       four-state check after each reset (``make four-state``)
     - bench runs pass; four-state check passes for every reset in both
       power-up orders; gate-level runs on R1's netlists pass from every start
       (24 of 24), since the bench judges the ports in the first reset only
       from the fourth clock edge, when the plan says the reset has reached
       every flip-flop; before that fix they failed in cycle 1
   * - R6
     - One queue opens all 32 entries while the contributions that would free
       them wait behind a blocked head of another queue. A shared completion
       queue also holds VC 1 behind a VC 0 head that has no credit.
     - serious
     - Quota of 8 entries per charge queue, and the egress takes the oldest
       flit whose VC has a credit. The sender block order first adopted here
       was replaced by the injection window (R17).
     - Model ``hcu_message`` with 2 entries per queue, run ``table_full``,
       run ``credits`` with one VC's egress credits withheld
     - passes (``table_full``, ``credits``, model ``hcu_message``)
   * - R7
     - A core reset alone drops the flits in the buffers and on the wire, whose
       credits never return, and the egress counters restart full while the
       receivers still hold flits.
     - serious
     - Credit counters reset to zero, each ingress returns its initial credits
       after reset, and ``rst_n`` resets the far end of each credit interface.
     - Run ``reset_core`` in mid-traffic, with traffic back at full rate and a
       flit in the first cycle after reset
     - passes (``reset_core``)
   * - R8
     - Stage A with compare, arbitration and the 544-bit selection takes about
       1,010 ps at SS with the derate, against 862 ps.
     - serious
     - Stage A ends at a registered grant and entry, the selection moves to
       stage M, and an allocation is visible to the next flit's compare.
     - Placed timing at SS with the stage A paths reported, model
       ``hcu_pipeline`` for the allocation bypass, routed timing (run R1)
     - stage A met at placement (+8.6 ps, run P4) and missed after the tree
       (run R1, the open flags at -148.8 ps behind a long scan wire); after
       R4's tree and repair the worst tag matcher endpoint reads -46.6 ps
       (``u_tag_match.reserved[3]``, placement estimate) and -53.1 ps after
       global routing and repair (run R4, estimate); on R5's routed base the
       worst sign-off path is stage A's grant into an entry gate's enable
       (-28.3 ps), and after R5's ECO the worst path leaves stage A
       (-22.0 ps, ``u_node_rx`` into ``u_accum``), -26.2 ps after R6's ECO
       on the same path, and -27.5 ps after R7's ECO, from the node
       receiver's header select into the tag matcher's occupied bit 9;
       a second ECO round (run R8) split the tree leaves that R7's gate
       copies had loaded and repaired to +0.1 ps on its own view, but the
       tree nets above the split leaves were routed anew and sign-off read
       -43.0 ps, from the same header select into the tag matcher's
       ``m_header_in[7]``, and -41.8 ps on the same path with those tree
       nets kept as routed (run R9, sign-off in parts); a third round on
       R9's extraction, with the changed nets estimated at 1.5 times the
       wire resistance, read -30.9 ps at sign-off, worst from the tag
       matcher's grant through a 60-load buffer into ``open_count[15]``
       (run R10); a round of Vt swaps on R10's own extraction, SLVT on the
       failing paths and the clock leaves at their ends moved by Vt, met
       setup at sign-off with +1.0 ps, worst from the node receiver's
       header select into the link receiver's VC 1 count (run R11); with
       the stage A registers copied by the logic they drive, the rebuilt
       block reads -18.1 ps after global routing and repair, with a TNS of
       -0.27 ns against R7's -22.8 ps and -1.06 ns (run R12, estimate);
       routed, it reads -18.2 ps after the first ECO round and -19.4 ps
       after the second, with a TNS of -0.17 ns, in the rounds' view of
       the extracted layout, which gives sign-off's functional figures
       (run R13; not a sign-off run); after the threshold-voltage round
       ``make signoff`` reads +2.9 ps, worst from the router completion
       queue's head slot valid bit into the router transmitter's flit
       (run R14, SIGNOFF PASS); on the head's RTL, rebuilt from synthesis
       through every round of ``make signoff``, it reads +3.1 ps, worst from the
       link receiver's VC 1 header select into the tag matcher's occupied
       flags (run R17, SIGNOFF FAIL on slew); after the area round with
       the resized cells' nets kept on their global route, the Vt round
       again and a hold ECO on that RTL, +3.7 ps, worst from the link
       receiver's VC 0 header select into the tag matcher's error class
       (run R19, SIGNOFF PASS); model ``hcu_pipeline`` passes
   * - R9
     - The area under the macro columns is about 77% full with both
       completion queues, the node ingress, stage A and the tag matcher in it.
     - serious
     - Macros flush with the north edge, each completion queue beside its own
       egress, and a region table with none above 65%.
     - Region utilization from the placed database (``make measure``,
       regions held to 65%), global-route congestion map (run R1)
     - passes at placement: regions 32% to 57% and the densest 10 um bin
       63.4% (run P4), 23% to 57% and 63.6% (run R4); no global-route
       overflow (runs R1, R4); missed on R2's routed database (east band
       66.9%, south band 66.1%, south of the channel 68.6%), where 21,656
       hold buffers had been added; passes on R5's ECO layout (11,487
       hold buffers at global routing and 556 more in the ECO): regions
       30% to 64%, the densest 10 um bin 79.9%; passes on R6's ECO layout
       (1,598 hold buffers in the ECO): regions 31.1% to 64.5%, the densest
       bin 80.0%; missed on R7's ECO layout (2,275 hold buffers, 424 clock
       cells and the buffers of a 40% slew margin in the ECO): east and
       south bands 65.2%, the densest bin 82.0%; missed on R8's layout
       (30 leaf buffers, 126 hold buffers and 43 setup buffers more): east
       and south bands 65.3%, the densest bin 82.0%; missed on R10's layout
       (1,425 cells more, 521 of them hold buffers): west band 65.0%, east
       65.5%, south 65.8%, south of the channel 65.3%, the same on R11's,
       which moves no cell; passes after the rebuild's global routing
       (run R12): 61.7% to 64.6%, the densest bin 79.0%, before any ECO
       round; the same on its routed base layout, then missed after its
       first ECO round (south of the channel 66.0%, 3,859 hold buffers
       added, 2,934 of them on scan hops) and its second (66.0%; run R13),
       and on the final layout of ``make signoff`` (66.0%, run R14);
       passes after the area round, which took out 42 hold buffers and
       sized down 412 data cells south of the channel (64.8%, densest bin
       80.8%; runs R15 and R16), but that layout fails sign-off's slew
       limit at SS on nine ``scan_en`` pins whose buffers the round sized
       down (run R16); missed on the head's rebuilt layout (south of the
       channel 66.28% before the area round and 65.2% after it, which ran
       out of candidates; densest bin 83.2%), whose area round also sized
       down two buffers in a row on a clock-gate enable net that then
       fails sign-off's slew limit at SS on four pins (run R17); passes
       on R19's layout, whose area round took out 574 hold buffers and
       sized down 340 data cells with their nets kept on their global
       route (south of the channel 64.1%, densest bin 83.2%; the sign-off
       command passes on that layout)
   * - R10
     - ``reg_rdata`` launched by ``clk`` registers cannot be timed against its
       5 ns budget on ``reg_clk``.
     - serious
     - 32 ``reg_clk`` registers at the pins load the held data as ``reg_ack``
       rises.
     - Func-mode port timing on ``reg_clk``, the crossings check
     - crossings check passes (run R1); the ``reg_clk`` paths were read on
       their own on R4's tree (placement estimate, SS and FF): the worst
       setup slack in the ``reg_clk`` group is +4,731.8 ps (``scan_out[16]``)
       and +4,754.2 ps at a ``reg_`` port (``reg_ack``), the worst hold
       slack +14.9 ps (a scan input of ``hold_wdata``) and +19.7 ps from a
       ``reg_`` port (``req_pin``); read again on their own on R5's ECO
       database with its extracted SPEF at SS and FF: worst setup slack in
       the ``reg_clk`` group +4,778.7 ps (``u_reg_rst_sync.stage1`` from
       ``reg_rst_n``), worst hold slack +15.0 ps (the scan input of
       ``hold_wdata[7]``) and +17.7 ps from a ``reg_`` port
       (``hold_wdata[2]``); read again on R6's ECO database with its SPEF
       at SS and FF: worst setup slack in the ``reg_clk`` group +4,756.2 ps
       (``scan_out[16]``) and +4,767.0 ps at a ``reg_`` port
       (``reg_rdata[15]``), worst hold slack +14.8 ps (the scan input of
       ``hold_wdata[7]``) and +15.4 ps from a ``reg_`` port
       (``hold_addr[4]``); read again on their own on R7's ECO layout
       with its SPEF at SS and FF (``make reg-clk-paths FINAL=eco``):
       worst setup slack in the ``reg_clk`` group +4,765.2 ps
       (``scan_out[16]``) and +4,778.9 ps at a ``reg_`` port
       (``reg_rdata[15]``), worst hold slack +14.5 ps at FF
       (``hold_addr[4]`` from ``reg_addr[4]``), which is also the worst
       from a ``reg_`` port; read again on their own on R9's layout
       (``make reg-clk-paths``): +4,766.2 ps (``scan_out[16]``),
       +4,779.5 ps at a ``reg_`` port (``reg_rdata[15]``), worst hold
       +14.3 ps at FF (``hold_addr[4]`` from ``reg_addr[4]``); read again
       on their own on R15's final layout with its SPEF at SS and FF
       (``make reg-clk-paths``, ``FINAL=eco6``): worst setup slack in the
       ``reg_clk`` group +4,764.9 ps at SS (``reg_rdata[0]``, which is
       also the worst at a ``reg_`` port), worst hold +15.0 ps at FF (the
       scan input of ``reg_rdata[0]``) and +15.8 ps from a ``reg_`` port
       (``hold_wdata[0]``); read again on their own on R17's final layout,
       the head's RTL (``make reg-clk-paths``): worst setup slack in the
       ``reg_clk`` group +4,809.5 ps at SS (``scan_out[16]``) and
       +4,816.5 ps at a ``reg_`` port (``reg_ack``), worst hold +14.9 ps at
       FF (the scan input of ``reg_rdata[0]``) and +19.0 ps from a ``reg_``
       port (``hold_addr[1]``); the crossings check passes on that layout;
       read again on their own on R19's final layout (``make
       reg-clk-paths``, ``FINAL=eco7``): +4,809.5 ps at SS
       (``scan_out[16]``) and +4,816.2 ps at a ``reg_`` port (``reg_ack``),
       worst hold +15.0 ps at FF (the scan input of ``reg_rdata[0]``) and
       +18.8 ps from a ``reg_`` port (``hold_addr[1]``); the crossings
       check passes on that layout
   * - R11
     - The macro clock pins (50 fF per macro) on a leaf net take its slew past
       the 60 ps limit.
     - minor
     - Each macro's clock pins get a buffer of their own at the pins.
     - Clock slew after CTS and at sign-off
     - fix in place (``cts_finish.tcl``, one buffer at each macro's pins);
       the slew misses of run R1 are on data pins
   * - R12
     - ``TAG_BASE`` read at stage A and again at stage M can send a flit to a
       full queue when it is written in between.
     - minor
     - The destination is decided once, at allocation, and kept in the entry.
     - Run ``tag_base``
     - passes (``tag_base``)
   * - R13
     - With one VC bit per entry, the VC of one flit depends on the arrivals
       of another.
     - minor
     - One VC bit per flit slot.
     - Runs ``random`` (seeds 1 and 2) with a VC mix on one block, and
       ``table_full``, which reopens every entry on VC 0 after a VC 1 block
     - passes (``tag_base`` carries the VC mix, ``table_full`` the reopened
       entries)
   * - R14
     - A master that keeps ``reg_req`` high takes the held ``reg_ack`` as the
       answer to its next access.
     - minor
     - The interface states the four-phase rule.
     - Run ``registers`` with back-to-back accesses
     - passes (``registers``)
   * - R15
     - A charge flit with expected count 0 opens an entry that never
       completes, and 32 of them hang the charge inputs.
     - minor
     - The flit is dropped at stage A, its credit is returned and
       ``ERR_ZERO`` counts it.
     - Run ``errors``, read back through the register port
     - passes (``errors``)
   * - R16
     - A router that withholds VC 0 charge credits lets six VC 0 flits fill a
       completion queue, and a VC 1 flit can no longer issue. A single
       replication register held by a VC 0 potential without a link credit
       blocks VC 1 the same way, and the ring deadlocks.
     - serious
     - Completion queues of 7 entries with VC 0 capped at 6, stage A reserving
       by arrival VC, and one holding register per VC in replication.
     - Run ``credits``, model ``hcu_message``
     - passes (``credits``, model ``hcu_message``)
   * - R17
     - A unit sends combined flits in completion order, so the next unit
       receives blocks out of block order on its link queue. With both quotas
       full, the link and node heads each wait for entries held by blocks that
       need the other head.
     - serious
     - The injection window replaces the block-order rule.
     - Model ``hcu_message`` with reordering over two hops
     - model ``hcu_message`` passes with the window rule of the plan; the release signal to the nodes is open
   * - R18
     - When the router leaves reset six cycles after the unit, the unit's four
       initial credit pulses per VC are lost.
     - serious
     - Both ends wait 16 cycles after reset before returning initial credits,
       and they must leave reset within 12 cycles of each other.
     - Run ``reset_core`` with each end leaving reset first
     - passes (``reset_core``, both orders)
   * - R19
     - A potential flit can turn only once because the turned bit is never
       cleared on link copies, so corner neighbours are not reached.
     - serious
     - Turned is cleared on each link copy.
     - Run ``two_hop`` with a two-turn route
     - passes (``two_hop``)
   * - R20
     - The turned copy kept VC 1 and entered the next ring without dateline
       protection.
     - serious
     - The turned copy is sent on VC 0 under the router's VC 0 potential
       credits, and the router returns charge flits to VC 0 when they change
       rings.
     - Run ``two_hop``
     - passes (``two_hop``)

Cases that were worked through and held are not listed as findings. Forwarding
at distances 1, 2 and 3 with 16 lanes, first contributions and entry reuse gave
correct sums. The pins use under half of the track slots on each edge. The
forwarding loop needs about 550 ps, the SRAM read path about 720 ps and the
path from replication to the ``link_tx`` register about 600 ps, all estimates.
