Run R8: second ECO round, tree leaves split on the extracted layout
====================================================================

Run R8 is a second timing ECO round on R7's routed ECO layout, the flow
variant ``eco2`` (``flow/scripts/eco2.tcl``, ``flow/scripts/eco_leaf.tcl``,
``flow/scripts/spef_drop_nets.py``). Nothing before it ran again: every
stage up to R7's ECO kept its input key.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in R7
     - Where
   * - Each tree leaf buffer whose net has over 17 loads is split: its
       loads are cut in halves by place until no group has more than the
       tree's cluster size of 16, and every group but the one nearest the
       buffer gets a copy of the ``BUFx24``, on the same input, beside it
     - The first round's gate copies took 26 tree leaves over 17 loads (up
       to 37). ``clknet_leaf_119_clk`` (28 loads, 69.3 fF) clocked the node
       receiver's header select 40 ps after the tag matcher's leaf, the
       worst setup path (-27.5 ps); ``clknet_leaf_56_clk`` (22 loads,
       62.9 fF) clocked the link transmitter's output gate 57 ps after the
       replicator's hold gate at FF, the worst hold path (-5.2 ps)
     - ``eco_leaf.tcl``
   * - The round times and repairs on the first round's extraction, with
       only the split leaves and the new leaves estimated, and each new
       buffer's input joined to the routed tree net at the input of the
       buffer beside it
     - The first round read its extraction back in full after its clock
       edits, so an edited leaf kept the wire of its old pins and the
       moved pins had none: its repair ended at -2.1 ps of setup and
       +15.0 ps of hold, where sign-off read -27.5 ps and -5.2 ps
     - ``eco2.tcl``, ``spef_drop_nets.py``
   * - Slew repair at a 20% margin (first round: 40%), hold repair at
       10 ps (first round: 15 ps)
     - On this view only the nets that the round changes are estimated
     - ``eco2.tcl``
   * - No incremental global route during the repair; every net that the
       round changes loses its wires and guides, and ``eco_route.tcl``
       routes them globally and then in detail
     - Setup repair stopped with GRT-0703 after 90 and 110 moves on two
       trials with the incremental route (cause not known)
     - ``eco2.tcl``

Trials
------

Four trials of the repair step ran on R7's layout before this one; none was
saved, and each changed the script:

.. list-table::
   :header-rows: 1

   * - Trial
     - What the view showed
     - Change that followed
   * - Extraction read back in full after the split
     - ``clknet_leaf_105_clk`` read 88.5 fF for 14 loads; worst hold
       -33.0 ps at FF
     - leave the edited nets out of the extraction
   * - Split leaves and the tree nets above them estimated
     - ``clkbuf_leaf_35_clk``, not split, read 71.0 ps at FF where its
       neighbours read 20 ps; worst hold -42.5 ps; setup repair stopped
       with GRT-0703 after 90 moves
     - keep the upper tree nets' extraction; estimate clock wires on M4
       and M5 as the tree stages do; start the incremental route first
   * - Upper nets extracted, copies at their groups' centres
     - the copy ``eco_leaf_split_20`` had no input wire and switched 36 ps
       before ``clkbuf_leaf_46_clk``, whose input reads 24.5 ps of routed
       wire; worst hold -18.3 ps; setup repair stopped with GRT-0703 after
       110 moves; 116 hold buffers
     - copies beside their leaf buffer; no incremental route
   * - Copies beside their leaf buffer
     - the same figures: the split leaves read pin loads only, because the
       session gives a net that the SPEF leaves out no wire unless it is
       estimated after the SPEF is read
     - estimate the split and new leaves after reading the SPEF, and join
       each copy's input to the extracted upper net

.. image:: r11_layout.png
   :width: 400
   :alt: Routed hcu, run R8, cells coloured by unit

Repair
------

.. code-block:: text

   eco2: before repair, functional mode
   worst slack max -27.5
   tns max -1497.1
   worst slack min -5.2
   eco_leaf: 26 tree leaves over 17 loads split, 30 leaf buffers added
   spef_drop_nets: 26 nets left out, 112612 kept, 30 inputs joined on 11 nets, 0 named nets not in the SPEF:
   eco2: after the leaf split, functional mode
   worst slack max -20.9
   tns max -846.7
   worst slack min -5.6
   [INFO RSZ-0094] Found 335 endpoints with setup violations.
       final |       2 |     241 |       43 |      0 |   205 |    +0.0% |    0.128 |  -121268.7 |        0.0 |     29 | u_tag_match.occupied\[5\]$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 198 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 126 hold buffers.
   eco2: after repair, functional mode
   worst slack max 0.1
   tns max 0.0
   worst slack min 10.0
   eco2: 262 instances added, 2 removed, 1530 nets to route again

Before any edit, the round's view read sign-off's R7 figures to 0.1 ps
(-27.46 ps of setup, -1.497 ns, -5.17 ps of hold). The split alone took
setup to -20.9 ps. Setup repair ran to its end (2 buffers removed, 241
cells resized, 43 buffers, 205 pin swaps) at +0.1 ps on its view, and hold
repair put in 126 buffers (first round: 2,275).

Routing
-------

.. code-block:: text

   eco: wires taken off 111368 nets, 112898 nets to route, guides taken off 0 edited clock nets
   eco: routing 1530 nets without guides globally
   [INFO DRT-0199]   Number of violations = 45436.
   [INFO DRT-0199]   Number of violations = 5188.
   [INFO DRT-0199]   Number of violations = 3313.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1004886 um.
   eco: routed 112898 nets
   eco2: done in 3092 s

The router left no marker after iteration 7, in 45 minutes at 12 threads
with a peak of 42.3 GB (R7: 7 iterations, 57 minutes, 41.3 GB). The 1,530
changed nets, the 11 tree nets above the split leaves among them, were
routed globally anew before it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran alone from a clean checkout of
commit aecb06d, whose stages it reused by their input keys:

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 474 s
           fail setup/func/SS: -0.043023 ns (at least 0), u_node_rx.g_vc[1].g_header_head.header_select[0]$_DFF_P_/QN to u_tag_match.m_header_in[7]$_DFF_P_/D; 187 of 60133 endpoints miss, by 1.621 ns in all
           fail hold/func/SS: -0.001015 ns (at least 0), u_replicate.g_hold[0].flit[397]$_DFF_P_/QN to u_rtr_rx.port_flit[392]$_DFF_P_/SI; 1 of 60127 endpoints miss, by 0.001015 ns in all
           fail hold/func/TT: -0.016558 ns (at least 0), u_replicate.g_hold[0].flit[397]$_DFF_P_/QN to u_rtr_rx.port_flit[392]$_DFF_P_/SI; 2 of 60127 endpoints miss, by 0.02878 ns in all
           fail hold/func/FF: -0.028445 ns (at least 0), u_replicate.g_hold[0].flit[397]$_DFF_P_/QN to u_rtr_rx.port_flit[392]$_DFF_P_/SI; 8 of 60127 endpoints miss, by 0.06612 ns in all
   OPEN  ir           0 of 2 items passed, 1164 s
   PASS  routing      6 of 6 items passed, 1481 s
   PASS  clocks       16 of 16 items passed, 3132 s
   SIGNOFF OPEN hcu (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the drop and the slack passed, the routing check too, now
that the run had the machine to itself. The slack is worse than R7's:

.. list-table::
   :header-rows: 1

   * - Check
     - R7
     - R8
   * - Setup at SS, func
     - -27.5 ps, 201 endpoints, -1.50 ns
     - -43.0 ps, 187 endpoints, -1.62 ns
   * - Hold
     - +2.2 ps at SS, +2.1 ps at TT, -5.2 ps at FF on 23 endpoints
     - -1.0 ps at SS, -16.6 ps at TT, -28.4 ps at FF on 8 endpoints
   * - Slew over 320 ps
     - none (worst 266.7 ps)
     - none (worst 267.0 ps)
   * - Clock-pin slew at TT
     - 50.3 ps
     - 51.4 ps
   * - Port-register skew at SS
     - 34.6 ps
     - 35.7 ps, none over 44.45 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 3.27%, 3.59%
     - 3.28%, 3.60%
   * - Routing, DRC, LVS
     - pass
     - pass
   * - Power at TT
     - 98.3 mW
     - 98.7 mW
   * - Placed cells (sign-off's count)
     - 110,481
     - 110,741

Cause
~~~~~

The round's view kept the extraction of the 11 tree nets above the split
leaves, but those nets lost their guides with the new inputs, and
``eco_route.tcl`` routed them globally anew. Their wires changed:
``clknet_4_12__leaf_clk`` went from 181 um (139.8 um of it on M5) to 88 um,
and ``clknet_4_0__leaf_clk`` gained 13 guides. The worst hold path launches
from ``u_replicate.g_hold[0].flit[397]``, below ``clkbuf_leaf_43_clk`` on
``clknet_4_12__leaf_clk``: sign-off's clock arrival there fell from
0.2523 ns on R7 to 0.2083 ns at FF, while the capturing
``u_rtr_rx.port_flit[392]`` stayed at 0.242 ns, so its hold slack went from
+11.7 ps to -28.4 ps. The same holds for setup on the node receiver's
header select: its leaf ``clkbuf_leaf_119_clk`` was split (28 loads to 14)
but is still reached through the rerouted upper net, and the launch clock
came only 5 ps earlier (0.3527 ns against 0.3582 ns at SS), where the view
had assumed R7's upper wire. The wires were read from the two databases
(``parent.tcl``, a session that was not committed) and the arrivals from
sign-off's timing files of R7's release run and of this run.

So a split must leave the tree above it as it was routed. The next run,
R9 (``runs/r12_upper_guides.rst``), keeps those nets' wires and guides,
and widens each guide at the old leaf buffer's input to the copy beside
it.

The project's own checks
------------------------

``make signoff`` ran them after the sign-off command, on R8's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R8
   * - Four-state reset check
     - pass
   * - Scan shift simulation
     - pass, 17 chains
   * - Port register skew
     - pass, largest spread 51.9 ps (link interface) at SS
   * - Region utilization
     - **fail**: east band 65.3%, south band 65.3% against the plan's 65%;
       densest 10 um bin 82.0%, under its 85% bar
   * - SLVT share
     - pass, 3.6% of cells (3,974 of 110,741)
   * - Forwarding loop slack
     - pass, +113.2 ps (lane 3) at SS
   * - Views check
     - fails the same three of eight slack comparisons as on R6 and R7:
       output hold at SS (model +40.9 ps against sign-off), input setup at
       SS (+27.4 ps against the database) and at FF (+28.3 ps against
       sign-off), with a 25 ps tolerance

``make signoff`` ended with ``make signoff: failed: measure views``.

The ``reg_clk`` paths
---------------------

``make reg-clk-paths FINAL=eco`` read them on their own on R7's layout with
its SPEF at SS and FF (functional mode): worst setup slack in the
``reg_clk`` group +4,765.2 ps (``scan_out[16]``) and +4,778.9 ps at a
``reg_`` port (``reg_rdata[15]``); worst hold slack +14.5 ps at FF
(``hold_addr[4]`` from ``reg_addr[4]``), also the worst from a ``reg_``
port.

