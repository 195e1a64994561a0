Run R5: buffered clock leaves, routed
=====================================

Run R5 rebuilds the block from synthesis with the flow of R4 and three
changes, and takes it through detailed routing. It is the first routed run
with the planned clock tree.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Where
   * - Each clock gate clone drives its flops through a ``BUFx16f`` leaf,
       and each group of free-running flops hangs on a ``BUFx16f``
     - R4's clones (``ICGx8DC``) read 174.9 ps of clock-pin slew at SS with
       the global routes' wires, 7,583 pins over 60 ps
     - ``flow/scripts/cts_prepare.tcl``, ``flow/scripts/clock_report.tcl``
   * - The router head's slice is taken from a whole entry (no change of
       function)
     - Icarus 13 could not compile the part-select of the copies
     - ``rtl/hcu_ingress.sv``
   * - Detailed routing runs to iteration 9
     - R2 stopped after iteration 4 with 83 markers
     - ``flow/route.mk``

The synthesized netlist has 87,582 cells and 28,711 flip-flops, the same
counts as R4.

Clock tree
----------

``clock_report.tcl`` after the tree (placement estimate, clock wires as the
flow estimates them) and after global routing and repair (global routes'
wires), at SS:

.. code-block:: text

   clock_report: tree: flip-flop insertion at SS mean 366.8 ps, min 154.3, max 389.5 (28711 flops)
   clock_report: tree: 1861 clock gates, 361 lead their flops by over 60 ps, worst 75.7 ps
   clock_report: tree: worst clock-pin slew at SS 56.5 ps (u_psum_buffer.g_macro[1].u_sram.u_macro/rclk), 0 pins over 60 ps
   clock_report: global route: flip-flop insertion at SS mean 378.6 ps, min 156.0, max 468.3 (28711 flops)
   clock_report: global route: 1861 clock gates, 545 lead their flops by over 60 ps, worst 125.5 ps
   clock_report: global route: worst clock-pin slew at SS 122.2 ps (u_node_rx.g_vc[0].g_entry[2].value[156]$_DFF_P_/CLK), 608 pins over 60 ps

The buffered leaf cut the pins over 60 ps at SS with the global routes'
wires from 7,583 (R4) to 608. The same database read at TT, the corner of
the specification's limit, gives 119.5 ps at worst and 349 pins over 60 ps
on 32 leaf nets. The slew scales little between TT and SS, so it is set by
the leaf wire, not by the buffer.

Every slow leaf is a ``BUFx16f`` with up to 32 flops. The worst spread over
18 x 22 um, well inside the 45 um span limit, so the wire of a full group
on the lower metal layers is too slow, not the span. The worst at TT:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Flops
     - Spread (um)
     - Slew at TT (ps)
   * - ``u_node_rx.g_vc[0].g_entry[2].entry_clk_clone_13``
     - 32
     - 17.9 x 22.1
     - 119.5
   * - ``u_node_rx.g_vc[0].g_entry[0].entry_clk_clone_1``
     - 32
     - 19.3 x 16.7
     - 111.1
   * - ``u_link_rx.g_vc[1].g_entry[0].entry_clk_clone_15``
     - 32
     - 20.8 x 22.4
     - 108.8
   * - ``u_link_rx.g_vc[1].g_entry[1].entry_clk_clone_17``
     - 32
     - 20.8 x 23.0
     - 92.7
   * - ``u_link_rx.g_vc[0].g_entry[1].entry_clk``
     - 32
     - 17.0 x 24.3
     - 92.7

The routed database goes to the timing ECO, whose clock step
(``eco_clock.tcl``) splits each leaf whose flops read over 60 ps at SS and
gives the far half a copy of its driver. Halving a group roughly halves
both the leaf's wire length and its load.

Global routing and repair
-------------------------

Global routing found no overflow (M3 at 55.61%, R4 55.79%) with
1,215,096 um of wire. Setup repair ran to its end in 46.5 minutes
(RSZ-0062, no GRT-0703) and hold repair in 13.6 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold, estimates)
     - R2
     - R4
     - R5
   * - After the tree and repair, setup
     - not recorded
     - -46.6 ps, -8.50 ns
     - -37.7 ps, -3.41 ns
   * - Global routing before repair, setup and hold
     - -138.6 ps, -62.2 ps
     - -76.6 ps, -28.1 ps
     - -59.6 ps, -43.1 ps
   * - Global routing after repair, setup
     - -86.2 ps, -13.22 ns
     - -53.1 ps, -8.76 ns
     - -22.8 ps, -1.06 ns
   * - Global routing after repair, hold
     - +2.4 ps
     - +8.3 ps
     - -6.8 ps
   * - Hold buffers
     - 21,656
     - 13,350
     - 11,487

The worst endpoint before repair was a clock gate clone's test enable
(``u_replicate.g_hold[0].u_hold_gate.u_icg_clone_26/SE``). The flow leaves
``scan_en`` free so that shift paths get hold repair, so it also times
``scan_en`` into every clone at the core clock. Sign-off holds ``scan_en`` at
0 in ``func`` and times it at 10 ns in ``shift``, so that repair buys
nothing at sign-off. After repair the worst endpoints are the tag
matcher's entry-gate enables (``u_tag_match.g_entry[27].u_entry_gate``) and
the router transmitter's flits (``u_rtr_tx.tx_flit[444]``).

Hold buffers by class (``make hold-buffers`` on the global-route database):

.. list-table::
   :header-rows: 1

   * - Class
     - R2
     - R4
     - R5
   * - Scan hops
     - 8,981
     - 5,497
     - 4,410
   * - Input ports
     - 7,235
     - 6,689
     - 6,066
   * - Functional paths
     - 5,431
     - 1,163
     - 1,008
   * - Macro inputs
     - 9
     - 1
     - 3
   * - Total
     - 21,656
     - 13,350
     - 11,487

Hold at global routing reads -6.8 ps after hold repair with its 10 ps margin.
It was not read apart before routing, and the ECO's hold repair runs on the
routed database with the extracted wires.

Detailed routing
----------------

Detailed routing left no marker after iteration 4, in 38.7 minutes at
14 threads with a peak of 42.7 GB (R2: 83 markers after iteration 4, in
1 hour 46 minutes). The one-cut rail stacks leave the M3 tracks free that
R2's four-cut landings blocked.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44448.
   [INFO DRT-0199]   Number of violations = 5349.
   [INFO DRT-0199]   Number of violations = 3342.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of the routed base
---------------------------

The sign-off command was run on the base flow's routed database
(``signoff run signoff/hcu.toml -D variant=base``, 6 jobs) beside the ECO,
and stopped during its timing audits to give the ECO's router the memory.
What it reported before it was stopped:

.. list-table::
   :header-rows: 1

   * - Check
     - R2
     - R5, base
   * - Setup at SS, func
     - -105.4 ps, 623 endpoints, -18.35 ns
     - -28.3 ps, 408 endpoints, -3.25 ns
   * - Hold at FF
     - -0.56 ps, 1 endpoint
     - -6.2 ps, 2 endpoints (TT -0.5 ps, 1 endpoint)
   * - Slew over 320 ps at SS
     - 55 pins
     - 82 pins, worst 346.3 ps
   * - Routing, DRC, LVS
     - 83 markers, 4 shorts
     - pass, pass, pass
   * - Netlist checks (rtl, structure, crossings, equiv, power, gatesim)
     - pass
     - error, see below

The worst setup path runs from the tag matcher's grant
(``u_tag_match.m_grant[1]``) into an entry gate's enable
(``u_tag_match.g_entry[20].u_entry_gate.u_icg_clone_5/ENA``), and the
hold misses are two bits of lane 3's sum into the router completion queue.
The slew misses are the clones' test enables and a group of cells on one
long net (``_129126_/C``).

Every check that reads the final netlist stopped on a name. The tree's
free-running leaves give a buffer and its output net the same name
(``clock_leaf_clk_0`` and 45 more), which Yosys refuses in a Verilog
module:

.. code-block:: text

   ERROR: Cannot add cell `\clock_leaf_clk_0' because a signal with the same name was already created

The parasitics check failed on 35 of the same nets, which the SPEF could
not name apart. The cause is in ``cts_prepare.tcl``. It was not changed
there in this run, because a new tree would rebuild the run from the tree
on. The ECO renames each net that has an instance's name, before it records
the routed nets, so their wires are kept (``eco: 46 nets renamed apart from
instances``).
