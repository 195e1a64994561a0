Run R17: the register port's read data, and a rebuild from synthesis
====================================================================

Run R17 rebuilds ``hcu`` from synthesis for one RTL change in the register
port. It is not finished: this record gives the stages that it reached and
what was checked on the way.

The defect
----------

A read that spans a core reset could load ``reg_rdata`` while the held read
data was changing. After a core reset the core repeats an access whose
request flag is still high, and the repeat reloaded ``rdata_hold``. On the
``reg_clk`` side the done flag raised before the reset can still reach
``finish`` for up to about three ``reg_clk`` periods after it rose, so the
acknowledge and its data could belong to two executions of the access. The
sign-off constraints bound that path only by ``set_max_delay 889`` with no
hold check, on the claim that the read data is stable whenever ``reg_clk``
samples it. In a zero-delay simulation of the port alone (``clk`` at
888 ps, ``reg_clk`` edges at 5 ns + k x 10 ns), a read of a register that
holds 5:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 128.3 ns
     - ``done`` rises and ``rdata_hold`` loads 5
   * - 144.7 ns
     - ``rst_n`` falls for 8 ``clk`` cycles, the minimum
   * - 145.0 ns
     - ``done_sync`` rises from the done flag raised before the reset
   * - 154.1 ns
     - the core repeats the read, because the request flag is still high
   * - 154.956 ns
     - ``rdata_hold`` loads 0, the register's reset value
   * - 155.000 ns
     - the ``reg_clk`` edge that raises ``reg_ack`` loads ``reg_rdata``
       from ``rdata_hold``, 44 ps after it changed

Fix and test
------------

``rdata_hold`` is now loaded once for each request flag (commit 81da056).
A flag in the ``clk`` domain, ``rdata_loaded``, rises with the first load,
has no core reset and falls only with the synchronized request flag, and
the hold register loads only while it is low. A repeated read returns the
value of its first execution when that execution had loaded it, which the
HCU interface, section Resets, allows. The held request fields needed no
change: they load only as the request flag rises, at least two ``reg_clk``
cycles after it last fell, and the core's synchronized copy falls within
three ``clk`` cycles of the flag.

``make reg-port`` (commit 7f9c811) simulates the port alone in Icarus from
random start states at eight phases of ``reg_clk`` against ``clk``, with
resets of the minimum length at every cycle of a read and a write. It
checks that ``rdata_hold`` does not change from the first rise of ``done``
until the ``reg_clk`` edge after ``reg_ack`` rises, that the held request
fields do not change while the synchronized request is high, and the
handshake at the pins. On the RTL before the fix:

.. code-block:: text

   reg_port: FAIL rdata_hold changed from 00000005 to 00000000 at 154.956 ns, after done rose at 128.316 ns and before reg_ack was sampled high, case 47 (core, read, phase 5.000 ns, rst_n low at clk edge 162 (144.300 ns))
   reg_port: 4536 cases, 4012 passed, 524 failed, in 12 s

On the fixed RTL all 4,536 cases pass. ``make reg-port-case`` applies
``tests/cases/reg_port_reload.sed``, which undoes the fix in a copy, and
requires the failure on ``rdata_hold``. Both run in CI.

A rebuild, not an ECO
---------------------

The build cache of runs R13 to R16 did not survive a change of machine, so
the layout of the RTL before the fix would itself have had to be rebuilt
from synthesis before an ECO could be applied to it. A rebuild of the fixed
RTL costs the same flow time and leaves no patch, so the change is made in
``rtl/`` and the whole chain of ``make signoff`` runs again: the flow to
the GDS, the first and second timing rounds, the Vt round, the area round
and the Vt round again. Every round is a script that finds its work by
query, so all of them apply to the new layout and none is left unused.
``flow/scripts/eco3.tcl`` stays outside the chain, as before.

The first start stopped at the tree: CI's floorplan check on the same
netlist failed with ``FAIL outline die 153.360 x 226.800 um, frozen at
152.928 x 226.800 um``. The floorplan script sized the core again from each
netlist, and the new flag's area rounded the width up by one 8-site step,
which would also have broken the die area goal (at most 34,685
um\ :sup:`2`). The flow settings now hold the core fixed at RTL freeze,
148.608 x 222.480 um (commit e345776), and the run started again from
synthesis.

Stages
------

The second start ran from a clean checkout of commit e345776 at the thread
counts that the flow pins, with CI beside the placement on 7 of the 15
cores and nothing beside the router.

.. code-block:: text

   synth: done in 297 s
   floorplan: core 148.608 x 222.480 um, utilization 56.38%, aspect 1.497
   floorplan: CORE_AREA 2.160 2.160 150.768 224.640, DIE_AREA 0 0 152.928 226.800
   floorplan: done in 263 s
   place: done in 1315 s
   clock_report: tree: flip-flop insertion at SS mean 369.1 ps, min 109.5, max 390.1 (28875 flops)
   clock_report: tree: worst clock-pin slew at SS 56.6 ps (u_psum_buffer.g_macro[0].u_sram.u_macro/rclk), 0 pins over 60 ps
   [INFO RSZ-0032] Inserted 8906 hold buffers.
   cts: done in 922 s
   grt_repair: before timing repair
   worst slack max -127.0
   worst slack min -20.1
   [INFO RSZ-0032] Inserted 1713 hold buffers.
   clock_report: global route: flip-flop insertion at SS mean 380.1 ps, min 111.8, max 421.8 (28875 flops)
   grt_repair: after timing repair
   worst slack max -27.5
   tns max -1560.4
   worst slack min 7.3
   grt: done in 3692 s
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 980800 um.
   Elapsed time: 56:34.14[h:]min:sec. CPU time: user 39103.35 sys 1304.56 (1190%). Peak memory: 41614980KB.
   route: done in 3424 s
   finish: done in 451 s

.. image:: r22_layout.png
   :width: 400
   :alt: Routed base layout of run R17, cells coloured by unit

The picture is the base layout (``6_final.def``) drawn by
``flow/scripts/layout_picture.py``. Global routing left no overflow, with
34.07% of the routing resource used,
and the router left no marker after its eighth iteration. Against R12 and
R13, the same flow on the RTL before the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 and R13
     - R17
   * - Utilization at the floorplan
     - 56.22%
     - 56.38%
   * - Flip-flop insertion after the tree, mean at SS
     - 345.0 ps
     - 369.1 ps
   * - Setup at global routing, before and after repair
     - -69.0 ps, -18.1 ps (TNS -0.27 ns)
     - -127.0 ps, -27.5 ps (TNS -1.56 ns)
   * - Hold at global routing after repair
     - +6.2 ps
     - +7.3 ps
   * - Hold buffers at the tree and at global routing
     - 9,313 and 1,869
     - 8,906 and 1,713
   * - Wire after detailed routing
     - 979,037 um
     - 980,800 um
   * - Global-route repair time
     - 2,510 s (the whole stage)
     - 3,108 s (3,692 s for the stage)

The setup repair at global routing took 2,099 s and stopped with
``RSZ-0062`` (unable to repair all setup violations) at -21.4 ps on 216
endpoints in the flow's view, which leaves ``scan_en`` free; its worst
endpoints for most of the repair were clock-gate test enables
(``u_node_rx.g_vc[1].g_entry[2].u_entry_gate.u_icg_clone_25/SE``), which
sign-off does not time. The timing ECO rounds that follow are where R13
closed setup.

Early sign-off checks on the base layout
----------------------------------------

``signoff run signoff/hcu.toml --only crossings,equiv,structure,size -D
variant=base -j 4`` on the base layout, beside the first round's repair:

.. code-block:: text

   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  crossings    6 of 6 items passed, 91 s
   figures: synth_cells=87615

The crossing check takes ``rdata_hold`` into ``reg_rdata`` under the
qualified entry, with the reason that now states the load once for each
request flag.

``--only rtl -D variant=base -j 2`` after it:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 347 s
           note: not a full proof: 14 of 89717 compare points rest on 20000 random cycles (u_node_completion.g_age[0].row_bits[0], u_node_completion.g_age[1].row_bits[1], u_node_completion.g_age[2].row_bits[2] and 11 more)

These are checks of the base layout, not of the final one, which the ECO
rounds change.

First timing round
------------------

.. code-block:: text

   eco: before repair
   worst slack max -69.2
   tns max -5347.1
   worst slack min -4.2
   eco_clock: 41 clock leaves split, 123 drivers added, 123 of them with a copy of their clock gate
   eco_clock: mean arrival slow 323.4 fast 208.4 ps, 3375 port registers, worst +31.9 ps from the mean, 4 moved, 0 left:
   [INFO RSZ-0094] Found 419 endpoints with setup violations.
   [INFO RSZ-0046] Found 3842 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1725 hold buffers.
   eco: after repair
   worst slack max 4.1
   tns max 0.0
   worst slack min 15.0
   eco: 4832 instances added, 10988 nets to route again

The round's repair met setup and hold in the flow's view, as in R13
(-49.8 ps before, +8.2 ps and +15.0 ps after, 3,056 hold buffers).

The round's router took every net again from its guides:

.. code-block:: text

   eco: wires taken off 99844 nets, 110935 nets to route, guides taken off 300 edited clock nets
   [INFO DRT-0199]   Number of violations = 46469.
   [INFO DRT-0199]   Number of violations = 5068.
   [INFO DRT-0199]   Number of violations = 3331.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:26:02, elapsed time = 01:00:10, memory = 35215.03 (MB), peak = 43405.68 (MB)
   Total wire length = 985854 um.

No marker is left, in 60 minutes at 12 threads with a peak of 43.4 GB
(R13: 57 minutes, 41.6 GB).

Read on the first round's routed extraction by the second round, before
its own repair (R13: -18.2 ps and -4.0 ps after the leaf split):

.. code-block:: text

   eco: done in 4126 s
   eco2: before repair, functional mode
   worst slack max -21.2
   tns max -480.0
   worst slack min -3.8
   eco2: 27 split leaves and 27 new leaves estimated, 27 new leaf inputs joined to the extraction
   eco2: after the leaf split, functional mode
   worst slack max -20.9
   tns max -150.9
   worst slack min -5.3

Its repair:

.. code-block:: text

   [INFO RSZ-0094] Found 147 endpoints with setup violations.
   [INFO RSZ-0046] Found 217 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 197 hold buffers.
   eco2: after repair, functional mode
   worst slack max 8.9
   tns max 0.0
   worst slack min 10.0
   eco2: 250 instances added, 0 removed, 1124 nets to route again

R13's second round ended its repair at +10.7 ps and +10.0 ps.

Not run in this session
-----------------------

The second round's routing, the Vt round (``eco4``), the area round (``eco5``), the Vt round
again (``eco6``), ``make signoff`` with the sign-off command on the final
layout, the four-state check, the scan shift simulation, the measurements
(region utilization among them) and the views have not run on R17.
