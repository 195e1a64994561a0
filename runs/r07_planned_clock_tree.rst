Run R4: planned clock tree, duplicated selects, scan order and grid
===================================================================

Run R4 rebuilds the block from synthesis with five changes, each taken from
the records of R1 to R3, and is judged at the tree and at global routing
before any detailed routing.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in the earlier runs
     - Where
   * - Half select of the partial-sum buffer copied per lane, router head
       select per eighth of the flit, link and node port entry bit per
       header half
     - R2's worst path (-105.4 ps) started at the half select, which drove
       513 multiplexer inputs across all lanes
     - ``rtl/hcu_psum_buffer.sv``, ``rtl/hcu_ingress.sv``,
       ``flow/scripts/synth.tcl``
   * - Clock gates cloned to groups of at most 32 flops within 45 um,
       free-running flops on ``BUFx4`` leaves, tree built on the port nets
     - R2's gates were clocked 150 to 250 ps before their flops, and the
       free-running flops sat below nine delay buffers that drifted 35 to
       83 ps after routing
     - ``flow/scripts/cts_prepare.tcl``, ``flow/backend.mk``
   * - Scan chains toured group by group by location
     - R2's regrouping took the scan wire from 65,550 to 151,913 um
     - ``flow/scripts/scan_reorder.tcl``
   * - Middle M9 straps and four-cut V5 over the macros, wider M8, one-cut
       rail stacks
     - R2's drop at the macros (4.75%, 4.88%) and its M3 markers at the
       four-cut rail stacks
     - ``flow/scripts/pdn.tcl``, ``flow/scripts/pdn_bridge.tcl``
   * - Setup repair without a move limit after the tree and global routing
     - The limits of R2 were set against its tree
     - ``flow/scripts/cts_finish.tcl``, ``flow/scripts/grt_repair.tcl``

RTL change
----------

The duplicated registers start from R2's sign-off paths, read on R2's
routed database with its SPEF at SS (622 failing endpoints, -105.4 ps):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Failing endpoints
     - Worst (ps)
     - Logic loads
   * - ``u_tag_match.m_candidate_entry[10]``
     - 176
     - -95.8
     - 2
   * - ``u_link_rx.g_vc[1].head_select[4]``
     - 131
     - -82.8
     - 66
   * - ``u_rtr_completion.slot_valid``
     - 71
     - -87.7
     - 15 to 27
   * - ``u_psum_buffer.g_halves.data_half``
     - 35
     - -105.4
     - 513

The candidate entry, slot valid bits, grant and port flits have small
fanouts and long logic behind them, so copying them would not shorten their
paths, and they were left. The half select now has a copy per lane (8), the
router receiver's head select a copy per eighth of the flit (8 per virtual
channel) and the link and node receivers' port entry bit a copy per header
half. Each set is asserted equal to the original. A keep on the wire did not
stop Yosys from merging the copies, so the synthesis script marks the flops
behind kept wires. The function groups of the sign-off command passed as
before (bench figures equal, coverage 428 of 428 lines and 182 of 182
branches, mutants 29 of 30 and 20 of 20 with the same survivor), and
synthesis gave 87,582 cells and 28,711 flip-flops (R2: 87,208 and 28,630).
Icarus 13 could not compile the router head's copies, which take a part of
an entry by a variable index, so the four-state check failed in CI's flow
part; a later commit reads each entry whole first, with the same logic and
the same function results.
A proof of the new RTL against the frozen RTL was tried with Yosys
(``equiv_induct`` on the flat design) and gave no verdict, so none is
claimed. The sign-off command's ``rtl`` and ``equiv`` checks judge the final
netlist against this RTL.

Clock tree
----------

Trials on R2's placed database, each a tree built with the flow's
``cts_finish.tcl`` up to its report, set the structure (``tree`` is the
mean flip-flop arrival at SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate groups
     - Tree sinks
     - Tree
     - Worst gate lead
     - Clock pins over 60 ps at SS
   * - a
     - 32 flops, no span limit, ``ICGx4``
     - 927
     - 362.8 ps
     - 94.2 ps
     - 28,223 (170.8 ps worst)
   * - c
     - 24 flops, ``ICGx8DC``
     - 1,255
     - 361.3 ps
     - 54.7 ps
     - 962
   * - e
     - 24 flops within 30 um
     - 3,613
     - 366.6 ps
     - 44.2 ps
     - 15
   * - h (chosen)
     - 32 flops within 45 um, free-running flops on ``BUFx4`` leaves
     - 1,929
     - 341.5 ps
     - 55.4 ps
     - 936, none over 60 ps at TT

Trial a showed why a span limit is needed: bisection by count alone gave a
clone flops 48 um apart, and its ``ICGx4`` reached 154 ps of slew. Groups
cut to 30 um tripled the clones and made the tree deeper. Before the leaf
buffers, the free-running flip-flops sat directly on the tree and came 30 to
40 ps before the gated ones, a gate delay. With their own leaves they came
within 4 ps. The tree builder's buffer list, cluster sizes and buffer
distance moved the insertion by under 10 ps (trials f, g and j), since it
is set by the input port's drive (44 to 50 ps), five or six ``BUFx24``
levels of 35 to 45 ps, and the gate.

The first tree of the flow failed in ``clock_report.tcl`` with a domain
error: one clone of the router receiver's FIFO entry was left without a
clock net, so 32 flops had no clock. Its position most likely coincided
with another clone's, since all were placed at their groups' middles. The
clones are now legalized before the tree, and ``cts_finish.tcl`` stops on
any gate or flop without a clock net. The second tree read -898.7 ps of
setup before repair at the clones' enables, because an enable net now fans
out to every clone of its gate (a ``NAND2x1`` drove 47 clones and 163 fF),
so the cloning step now repairs slew and capacitance.

The flow's tree on R4's own placement:

.. code-block:: text

   cts_prepare: 131 clock gates, 1730 clones added, at most 32 flops each
   cts_prepare: 23 leaf buffers for the free-running flip-flops
   cts_finish: 8 macros on clk through their trunk, 182.3 ps at SS, worst macro path slack 38.9 ps
   scan_reorder: 17 chains, scan wire 106582 um (before 68336 um), 4809 hops between leaf nets (before 26613)
   clock_report: tree: flip-flop insertion at SS mean 342.0 ps, min 132.8, max 370.2 (28711 flops)
   clock_report: tree: 1861 clock gates, 0 lead their flops by over 60 ps, worst 58.1 ps (u_rtr_rx.g_vc\[0\].g_entry\[0\].u_entry_gate.u_icg_clone_13, 8 flops)
   clock_report: tree: worst clock-pin slew at SS 70.9 ps (u_rtr_rx.g_vc[0].g_entry[0].value[0]$_DFF_P_/CLK), 819 pins over 60 ps
   cts_finish: after repair
   worst slack max -46.6
   tns max -8501.7
   worst slack min 8.1

The minimum of 132.8 ps is the ``reg_clk`` domain. Read at TT on the same
database (the TT Liberty of the three flavours, placement estimate), the
worst flip-flop clock pin is at 59.98 ps, so none is over the 60 ps limit.
``make measure-port_register_skew`` on the tree's database puts the port
registers between -35.4 and +39.2 ps of the mean arrival (363.9 ps with the
measurement's own estimate), inside 44.45 ps.

Before repair, most failing endpoints were the clones' enables: the grant
into the tag matcher's entry gates (-174.3 ps), ``w_valid`` into the
completion queues' slot gates (-163.5 ps), the slot valid bits into the
replication gates (-178.8 ps), the synchronized reset into the router
receiver's entry gates (-215.6 ps) and the link transmitter's count into
its output gates (-260.2 ps). Each enable now travels to every clone of its
gate, which costs what the clock side lost. Setup repair, now without a move
limit, took 667 s and brought them to -46.6 ps.

.. list-table::
   :header-rows: 1

   * - After the tree, repaired, SS
     - R2
     - R4
   * - Flip-flop insertion (mean)
     - 430.8 ps
     - 342.0 ps
   * - Worst gate lead over its flops
     - 150 to 250 ps
     - 58.1 ps
   * - Free-running flops against gated
     - +7.9 ps (nine delay buffers)
     - -2.3 ps (``BUFx4`` leaves)
   * - Setup before repair
     - -209.7 ps, 765 endpoints
     - -343.3 ps, 1,949 endpoints
   * - Setup after repair
     - -175.6 ps, -28.55 ns
     - -46.6 ps, -8.50 ns
   * - Hold after repair
     - -38.4 ps
     - +8.1 ps
   * - Hold buffers after the tree
     - 17,523
     - 11,551
   * - Scan wire after the reorder
     - 151,913 um
     - 106,582 um (68,336 as stitched)


Global routing
--------------

Global routing found no overflow, and the M3 demand fell with the one-cut
rail stacks (``runs/r07_congestion.png``, layout at global routing in
``runs/r07_layout.png``):

.. code-block:: text

   M3             1162543        648578           55.79%             0 /  0 /  0
   Total          4910286       1707020           34.76%             0 /  0 /  0
   grt_repair: before timing repair
   worst slack max -76.6
   worst slack min -28.1
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 2277 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 20 -setup -verbose
   clock_report: global route: flip-flop insertion at SS mean 354.0 ps, min 135.9, max 396.6 (28711 flops)
   clock_report: global route: 1861 clock gates, 10 lead their flops by over 60 ps, worst 70.3 ps (u_replicate.g_hold\[1\].u_hold_gate.u_icg_clone_26, 2 flops)
   clock_report: global route: worst clock-pin slew at SS 174.9 ps (u_rtr_completion.g_slot[6].value[432]$_DFF_P_/CLK), 7583 pins over 60 ps
   grt_repair: after timing repair
   worst slack max -53.1
   tns max -8764.0
   worst slack min 8.3

Setup repair ran to its end this time, in 38 minutes, and took the worst
endpoint only from -58.9 to -53.1 ps while the endpoints fell from 1,252 to
546. It did not stop with GRT-0703, which R3 met in the ECO's repair, so
that error's cause is still not known. The worst endpoints are the tag
matcher's table (``reserved``, ``occupied``) and its entry gates' enables
from the registered grant, then the transmitters' flits from the slot
valid bits.

.. list-table::
   :header-rows: 1

   * - After global routing and repair, estimated at SS
     - R2
     - R4
   * - Setup before repair
     - -138.6 ps
     - -76.6 ps
   * - Setup after repair
     - -86.2 ps, -13.22 ns
     - -53.1 ps, -8.76 ns
   * - Hold after repair
     - +2.4 ps
     - +8.3 ps
   * - M3 usage, overflow
     - 62.22%, none
     - 55.79%, none
   * - Wire length
     - 1,262,062 um
     - 1,216,303 um
   * - Worst flip-flop clock-pin slew at SS
     - 79.7 ps, 15 pins over 60 ps
     - 174.9 ps, 7,583 pins over 60 ps

The clock-pin slew is the new tree's miss. With the global routes' wires
the gate clones' nets read far slower than at the tree (70.9 ps worst, and
none over 60 ps at TT): an ``ICGx8DC`` drives its 32 flops through the
resistance of clock wires held to M4 and above, where R2's leaves were
``BUFx24`` buffers. The worst net has 37 fF and a span of 20 by 11 um, so
the cause is the gate's drive and not the group's size. The same figure on
R2's database was read with the same script for the comparison above.

One trial was run on R4's placement to find the fix (global routing only,
without pin access or repair, slew at SS with the global routes' wires):

.. list-table::
   :header-rows: 1

   * - Leaf
     - Worst clock-pin slew
     - Pins over 60 ps
   * - Gate clone drives its flops (``ICGx8DC``, the flow's tree)
     - 159.4 ps
     - 8,069
   * - ``ICGx2`` clone drives a ``BUFx16f`` beside it, which drives the
       flops; free-running groups on ``BUFx2`` and ``BUFx16f``
     - 134.8 ps
     - 757

The buffered leaf removes nine tenths of the misses at the same insertion
(361 ps mean with these wires), and a gate then leads its flops by its own
delay and the buffer's, about 36 ps at the tree. The remaining tail sits
in the router completion queue's slot 6, on groups that span up to 45 um,
where R2's tree builder kept its leaf clusters smaller. The next tree
should have the buffered leaf and a smaller span, judged again at global
routing before any detailed routing.

Next
----

* The buffered leaf is now in ``cts_prepare.tcl`` (``ICGx2`` clone, then a
  ``BUFx16f``). On R4's placement it gives 366.8 ps of insertion, no clock
  pin over 60 ps at SS with the placement estimate, and 361 gates ahead of
  their flops by over 60 ps (75.7 ps at most). Judge it at global routing,
  and cut the group span where the slow tail sits.
* The remaining setup paths are the tag matcher's table and entry gate
  enables from the registered grant (-53.1 ps), which are logic depth and
  not clock lead.
* Route R4's successor, run the ECO on it with the held-net router (at 8
  threads, with nothing else running), and sign it off.


Hold buffers
------------

``make hold-buffers`` counts the hold buffers by where they end. R2 had
21,656 (its record said 17,790 from a counter of the repair's log that
restarted). The flit inputs take a third of them, since their locked budget
has a minimum input delay of 0 at the mean arrival and the flow repairs
with a margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Hold buffers by class
     - R2 after global routing
     - R4 after the tree
     - R4 after global routing
   * - Scan hops
     - 8,981
     - 4,458
     - 5,497
   * - Input ports
     - 7,235
     - 6,576
     - 6,689
   * - Functional paths
     - 5,431
     - 517
     - 1,163
   * - Macro inputs
     - 9
     - 0
     - 1
   * - Total
     - 21,656
     - 11,551
     - 13,350

The functional buffers fell by four fifths with the tree's skew, and the
scan hops by two fifths with the reorder. The input ports' share is set by
the budget and the margin and did not move.


Not run
-------

Detailed routing, the final report and sign-off of this run. The routed
figures of R2 stand in the README until they are replaced.
