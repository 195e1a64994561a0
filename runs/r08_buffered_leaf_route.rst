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

Timing ECO
----------

``make eco`` ran on the routed base at 8 threads. Its clock step moved no
port register (mean arrival 326.3 ps at SS, 210.9 ps at FF) and split 44
leaves whose flops read over 60 ps at SS with the routed wires (worst
72.7 ps). Repair then found 75 slew misses (42 buffers), 687 setup
endpoints and 498 hold endpoints:

.. code-block:: text

   eco: before repair
   worst slack max -28.3
   worst slack min -6.2
   [INFO RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 556 hold buffers.
   eco: 724 instances added, 2581 nets to route again
   eco: routing 2587 nets; 11554 routed nets near 1290 changed cells stay movable, 94278 are held

Setup repair ended at -1.1 ps on the flow's own view, with the clones'
test enables (``SE``) among the worst endpoints, which sign-off does not time
at the core clock.

The first ECO routing was killed by the kernel when the machine ran out of
memory: its router grew to 31 GB in two minutes while the sign-off command
ran beside it. Run alone, it held 39 GB at 8 threads and took 30 minutes
with the report and the GDS. Its router reported one marker after eight
iterations, an M2 short between ``_024693_`` and ``net15550``.

Sign-off of the ECO layout
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 412ba06, which reads the
ECO layout:

.. list-table::
   :header-rows: 1

   * - Check
     - R2
     - R5, base
     - R5, ECO
   * - Setup at SS, func
     - -105.4 ps, 623 endpoints, -18.35 ns
     - -28.3 ps, 408 endpoints, -3.25 ns
     - -22.0 ps, 178 endpoints, -1.00 ns
   * - Hold at FF
     - -0.56 ps, 1 endpoint
     - -6.2 ps, 2 endpoints
     - -0.08 ps, 1 endpoint
   * - Slew over 320 ps (SS, FF)
     - 55, 57 pins
     - 82 pins at SS
     - 4, 11 pins
   * - IR drop, ``VDD`` and ``VSS``
     - 4.75%, 4.88%
     - not run
     - 3.25%, 3.48%
   * - Routing rule hits, DRC, LVS shorts
     - 83 markers, not judged, 4
     - none, pass, none
     - 80, 4 errors, 1

The worst setup path now runs from the node receiver's taken pointer
(``u_node_rx.g_vc[0].taken_ptr[1]``) into the accumulator's value register
(``u_accum.r_values[135]``). The hold miss is one bit of lane 6's sum into
the router completion queue. The drop has moved from the macros to the
standard cells beside the west macro column
(``u_replicate.g_hold[0].u_hold_gate.u_icg_clone_27`` on ``VDD`` and
``clkbuf_4_11__f_clk`` on ``VSS``).

The ECO cost the layout its clean routing. The sign-off router check finds
80 rule hits (corner spacing on M2 to M4, end-of-line keep-out and spacing on
M3 to M5, one M4 spacing and the M2 short), and DRC finds 4 M4 spacing errors
(``M4.S.2``) at (116.8, 126.4) um, each next to a net that the ECO routed
again. The ECO's router reads the held nets as special wiring, and its own
marker count did not include these spacings, so its one marker is not the
layout's figure. The next ECO must leave every net a regular routed net for
the router's last iterations, so that it checks the new wires against all
the others.

The clocks check reads 76.3 ps of clock-pin slew at TT on 24 pins (worst
``u_link_rx.g_vc[1].g_entry[0].value[361]``), against 66.9 ps on 3 pins in
R2, and 47.1 ps of port-register skew on 8 of 3,305 registers (R2 51.4 ps on
23). The ECO split the leaves that read over 60 ps at SS on the base
layout's extraction. Whether the 24 slow pins sit on split leaves or on
leaves that the ECO left alone was not traced in this run.

Sign-off's verdict, from the run's log:

.. code-block:: text

   SIGNOFF FAIL hcu (not signed off): 21 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC fails rather than stands open because its miss is new and has no
pending row in the commit that was run; ``signoff/pending`` now lists it.

The project's own checks
------------------------

``make signoff`` ran the project's checks after the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R5
   * - Four-state reset check
     - pass, every reset order
   * - Scan shift simulation
     - failed first: no model for ``ICGx2_ASAP7_75t_L``, the drive of the
       gate clones, because the script modelled only the RTL's
       ``ICGx1_ASAP7_75t_R``; the script now models every ICG cell of the
       netlist, and its run again is given in the README
   * - Port register skew, region utilization, SLVT share
     - pass (regions 30% to 63.7%, densest bin 79.9%, SLVT 3.5%)
   * - Forwarding loop slack
     - crashed first (signal 11) when it reported the worst path from a
       path object that a later search had freed; the script now keeps the
       path's ends by name, and reads +123.9 ps (lane 1)
   * - Views check
     - fails on output hold at SS (model 125.8 ps against sign-off's
       85.1 ps, tolerance 25 ps); the other seven comparisons pass
       (``doc/integration.rst``, Results on R5)

The ``reg_clk`` paths were read on their own on the ECO layout with its SPEF
at SS and FF: worst setup slack in the ``reg_clk`` group +4,778.7 ps, worst
hold slack +15.0 ps, and +17.7 ps from a ``reg_`` port.

Not run
-------

The release run (``signoff run signoff/hcu.toml --release``) was not made.
The ECO was run once, and its routing misses are not yet repaired. The
leaf naming in ``cts_prepare.tcl`` is not yet fixed at its cause. The base
layout's sign-off was stopped before its clocks and timing audits.

Next
----

- Route the ECO so that its last iterations see every net as a regular
  routed net, and repair the rule hits and the short that sign-off finds.
  One trial ran ``detailed_route`` (8 threads, all 108,419 nets regular) on
  the ECO's routed result. Its first iteration reworked the whole die, at
  31.5 GB after 20%, and it stopped there on a pin without an access point
  (``DRT-1231``, the test enable of ``u_node_rx.g_vc[1].g_entry[3].value[243]``).
  The next attempt must give that net's wire up first, as the ECO's own
  routing loop does.
- Time the ECO's repair as sign-off does, with ``scan_en`` held at 0 in
  ``func``, so that it does not spend its moves on the clones' test enables.
- Split the slow leaves on the extracted figures at TT, and check the split
  with a fresh extraction before routing.
- Name the tree's leaf nets apart from their buffers in ``cts_prepare.tcl``.
