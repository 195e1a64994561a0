Run R7: rebuilt base layout, gate copies in the leaf split, 40% slew margin
==========================================================================

Run R7 rebuilds the block from synthesis on a new machine, from committed
files only, with R5's flow for every stage up to the GDS, and then runs the
timing ECO with the two changes below. Nothing was carried over from
earlier runs: the build folder started empty.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in R6
     - Where
   * - Where the leaf driver is a buffer behind a clock gate, each group of
       a split leaf gets a copy of the gate as well as of the buffer, so
       that every gate drives one leaf buffer, as the tree was built
     - The buffers alone were copied: the ``ICGx2``
       ``u_node_rx.u_port_gate.u_icg_clone_15`` drove four leaf buffers,
       sign-off read 91.6 ps of slew and a 61.8 ps delay on it, and the
       input ``node_rx_flit[157]`` missed hold by 15.0 ps at SS
     - ``flow/scripts/eco_clock.tcl``
   * - The clock step splits leaves over 55 ps at SS (was 60 ps)
     - Two clock pins of the router receiver's entry 3 read 60.2 ps at TT
       after routing
     - ``flow/scripts/eco_clock.tcl``
   * - Slew repair runs with a 40% margin (was 15%), in both of its passes
     - At 15% the repair left 9 test enables on the ``scan_en`` tree over
       the limit on its own view, and sign-off read up to 345.7 ps; a trial
       on R6's layout cleared them at 40%
     - ``flow/scripts/eco.tcl``

Rebuild
-------

Every stage up to the GDS ran again from an empty build folder, at the
thread counts that the flow pins, and gave R5's figures again:

.. code-block:: text

   synth: done in 280 s
   floorplan: core 148.608 x 222.480 um, utilization 56.26%, aspect 1.497
   floorplan: done in 179 s
   cts: done in 1034 s
   clock_report: tree: flip-flop insertion at SS mean 366.8 ps, min 154.3, max 389.5 (28711 flops)
   clock_report: tree: 1861 clock gates, 361 lead their flops by over 60 ps, worst 75.7 ps (u_rtr_completion.g_slot\[4\].u_slot_gate.u_icg_clone_10, 31 flops)
   clock_report: global route: flip-flop insertion at SS mean 378.6 ps, min 156.0, max 468.3 (28711 flops)
   clock_report: global route: worst clock-pin slew at SS 122.2 ps (u_node_rx.g_vc[0].g_entry[2].value[156]$_DFF_P_/CLK), 608 pins over 60 ps
   grt: done in 5471 s

Detailed routing of the base layout did not repeat R5's exactly, though
global routing gave the same guides. Its markers by iteration, at the same
14 threads:

.. code-block:: text

   R5: 44448, 5349, 3342, 49, then none
   R7: 43995, 5557, 3247, 57, 10, 3, 3, 0
   route: done in 3732 s
   finish: done in 440 s

The base layout's wire is 999,566 um and its peak was 42.1 GB. So the
detailed router is not repeatable run to run here, and the ECO started from
a layout close to R5's but not equal to it: before repair its view read
-34.0 ps of setup and -7.6 ps of hold (R6, on R5's layout: -28.3 ps and
-6.2 ps).

Clock edits
-----------

.. code-block:: text

   eco: 46 nets renamed apart from instances
   eco_clock: 74 clock leaves split, 212 drivers added, 212 of them with a copy of their clock gate
   eco_clock: mean arrival slow 324.1 fast 208.7 ps, 3282 port registers, worst +50.4 ps from the mean, 28 moved, 5 left: u_link_tx.tx_flit\[369\]$_SDFF_PN0_ +35.0 ps, u_link_tx.tx_flit\[370\]$_SDFF_PN0_ +35.0 ps, u_link_tx.tx_flit\[387\]$_SDFF_PN0_ +33.2 ps, u_link_tx.tx_flit\[388\]$_SDFF_PN0_ +33.2 ps, u_rtr_rx.port_flit\[383\]$_DFF_P_ +31.6 ps

The 55 ps bar split 74 leaves (R6: 44 at 60 ps). Every split leaf was a
leaf buffer behind a clock gate, so each of the 212 groups got a copy of
both. The leaf of R6's hold miss, ``u_node_rx.port_clk_clone_15`` (82.6 ps
at SS), was cut into four groups, each now on a gate of its own.

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 840 slew violations.
   [INFO RSZ-0039] Resized 257 instances.
   [INFO RSZ-0038] Inserted 582 buffers in 583 nets.
   [INFO RSZ-0094] Found 673 endpoints with setup violations.
       final |       0 |     511 |       90 |      0 |   227 |    +0.1% |   -2.105 |  -121249.6 |       -7.4 |    126 | u_node_rx.g_vc\[0\].fifo_header\[13\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0034] Found 135 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 135 nets.
   [INFO RSZ-0032] Inserted 2275 hold buffers.
   eco: after repair
   worst slack max -4.7
   tns max -17.6
   worst slack min 15.0
   eco-repair: done in 1752 s

At the 40% margin, slew repair found 840 nets in its first pass and
buffered or resized them, and after setup repair it found 135, of which it
buffered 3. The report after repair lists no slew or capacitance violator
on the ECO's own view (R6: 9 test enables over 320 ps). Setup repair ended
at -2.1 ps on its view (R6: +0.1 ps), and hold repair took the worst setup
slack to -4.7 ps (R6: -5.4 ps), with 2,275 hold buffers (R6: 1,598).

Routing
-------

.. code-block:: text

   eco: wires taken off 101416 nets, 112638 nets to route, guides taken off 516 edited clock nets
   eco: routing 542 nets without guides globally
   [INFO DRT-0199]   Number of violations = 44282.
   [INFO DRT-0199]   Number of violations = 5027.
   [INFO DRT-0199]   Number of violations = 3172.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1004443 um.
   eco: routed 112638 nets
   eco: done in 3882 s

The router left no marker after iteration 7, in 57 minutes at 12 threads
with a peak of 41.3 GB (R6: 8 iterations, 56 minutes, 43.2 GB). The wire
is 1,004,443 um (R6: 1,002,550 um).
