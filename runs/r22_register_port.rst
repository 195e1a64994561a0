Run R17: the register port's read data, and a rebuild from synthesis
====================================================================

Run R17 rebuilds ``hcu`` from synthesis for one RTL change in the register
port, through every ECO round of ``make signoff`` and the full sign-off.
The sign-off command ends in SIGNOFF FAIL on one check, slew at SS (four
pins, up to 337.8 ps against 320 ps), and of the project's own scripts
only region utilization fails (65.2% south of the channel against the
plan's 65%). Both misses come from the area round (``eco5``).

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

Second round's routing
----------------------

The next session continued the chain with ``make signoff
SIGNOFF_FLAGS=--record`` in the same checkout, brought forward to commit
f31e003, which changed only records; every stage up to ``eco2-repair``
kept its key. The second round's router took every net again from its
guides:

.. code-block:: text

   eco: wires taken off 110061 nets, 111185 nets to route, guides taken off 0 edited clock nets
   [INFO DRT-0199]   Number of violations = 46880.
   [INFO DRT-0199]   Number of violations = 5385.
   [INFO DRT-0199]   Number of violations = 3620.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:55:24, elapsed time = 01:01:59, memory = 32981.35 (MB), peak = 41436.18 (MB)
   Total wire length = 986475 um.
   eco2: done in 4199 s

No marker is left, in 62 minutes at 12 threads (R13: 55 minutes, 45.2 GB).

Threshold-voltage round
-----------------------

.. code-block:: text

   eco4: before swaps: setup -13.4 ps, TNS -625.3 ps, hold 2.0 ps, hold with the test inputs free 2.0 ps
   eco4: before swaps, 3085 SLVT of 109027 cells (2.83%)
   eco4: after the data swaps: setup -4.0 ps, TNS -52.3 ps, hold 2.0 ps, hold with the test inputs free 2.0 ps
   eco4: clock u_tag_match.u_occupied_gate.u_icg_leaf L to R: setup 3.0 ps, TNS 0.0 ps, hold 2.0 ps
   eco4: after swaps: setup 3.0 ps, TNS 0.0 ps, hold 2.0 ps, hold with the test inputs free 2.0 ps
   eco4: after swaps, 3396 SLVT of 109027 cells (3.11%), 1 clock moves, 0 data cells slowed for hold
   eco4: done in 1200 s

The round reads the second round's own extraction, so its view is that of
the routed layout (R13: -19.4 ps before, +2.9 ps after, 2.87% SLVT). Its
slew report (``report_check_types -max_slew -max_capacitance -violators``)
lists no pin.

Area round
----------

.. code-block:: text

   eco5: before the round, west band 63.31%
   eco5: before the round, east band 64.26%
   eco5: before the round, south band 64.72%
   eco5: before the round, south of the channel 66.28%
   eco5: regions over the plan's 65.0%, worked to 64.0%: south of the channel
   eco5: pass 1, worst slew on the drivers' nets 76.9 ps
   eco5: 79 hold buffers taken out, 5.76 um2
   eco5: 578 data cells with a smaller twin in the regions over the target
   eco5: 360 data cells sized down, 25.94 um2
   eco5: after sizing: functional mode setup 3.0 ps, TNS 0.0 ps, hold 2.0 ps; test inputs free: setup -64.2 ps, hold 2.0 ps
   eco5: after the round, south of the channel 65.18%
   eco5: 0 instances added, 79 removed, 360 resized, 675 nets to route again

The round ran out of candidates above its target: its third hold buffer
pass found none, and each data cell that it left fails the setup bar
(30 ps), the hold bar (5 ps) or the slew bar at a pin that the change
touches in every smaller twin. Flip-flops, clock gates and the clock
network are not changed by the round. It leaves the area
south of the channel at 65.18%, over the plan's 65% bar (R15: 66.03% to
64.82%, with 42 hold buffers and 412 data cells). The region starts 0.25
points denser than R13's, with 79 removable hold buffers against 42.

Area round's routing and the Vt round again
-------------------------------------------

.. code-block:: text

   eco: wires taken off 110431 nets, 111106 nets to route, guides taken off 0 edited clock nets
   [INFO DRT-0199]   Number of violations = 48400.
   [INFO DRT-0199]   Number of violations = 5749.
   [INFO DRT-0199]   Number of violations = 3642.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:53:08, elapsed time = 00:44:22, memory = 35340.46 (MB), peak = 41190.08 (MB)
   Total wire length = 987069 um.
   eco5: done in 3044 s
   eco4: before swaps: setup -10.8 ps, TNS -82.8 ps, hold 5.1 ps, hold with the test inputs free 5.1 ps
   eco4: after swaps: setup 3.1 ps, TNS 0.0 ps, hold 5.1 ps, hold with the test inputs free 5.1 ps
   eco4: after swaps, 3459 SLVT of 108948 cells (3.17%), 0 clock moves, 0 data cells slowed for hold
   eco6: done in 787 s

The last Vt round's slew report (``report_check_types -max_slew
-max_capacitance -violators``, both corners loaded, on the area round's
routed extraction) lists four pins:

.. code-block:: text

   wire20823/A                           320.00  337.80  -17.80 (VIOLATED)
   u_rtr_rx.g_vc[0].g_entry[3].u_entry_gate.u_icg_clone_21/ENA  320.00  336.78  -16.78 (VIOLATED)
   u_rtr_rx.g_vc[0].g_entry[3].u_entry_gate.u_icg_clone_25/ENA  320.00  330.00  -10.00 (VIOLATED)
   u_rtr_rx.g_vc[0].g_entry[3].u_entry_gate.u_icg_clone_24/ENA  320.00  329.60   -9.60 (VIOLATED)

The first Vt round's report, before the area round, lists none, nor does
the area round's own report after its changes.

.. image:: r22_final_layout.png
   :width: 400
   :alt: Routed final layout of run R17 (eco6), cells coloured by unit

The picture is the final layout (``eco6``'s ``6_final.def``) drawn by
``flow/scripts/layout_picture.py``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the same checkout at commit
f31e003, on the final layout (``eco6``), with nothing else on the machine
but a scratch copy of the area round (below) on 4 threads:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 462 s
           fail slew/func/SS: 4 pins over; worst wire20823/A 0.3378 ns (at most 0.32), u_rtr_rx.g_vc[0].g_entry[3].u_entry_gate.u_icg_clone_21/ENA 0.3368 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst wire20823/A 0.3378 ns (at most 0.32), u_rtr_rx.g_vc[0].g_entry[3].u_entry_gate.u_icg_clone_21/ENA 0.3368 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 1031 s
           note: not a full proof: 14 of 89717 compare points rest on 20000 random cycles (u_node_completion.g_age[0].row_bits[0], u_node_completion.g_age[1].row_bits[1], u_node_completion.g_age[2].row_bits[2] and 11 more)
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  clocks       16 of 16 items passed, 2997 s
   SIGNOFF FAIL hcu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes: lock, size, placement, structure, grid, design,
macros, bench, crossings, coverage, equivalence, LVS, parasitics, corners,
power, gate-level simulation, drop, DRC (74 of the die's 368 windows),
mutants, exceptions, constrained, SDC and goals. The figures are in
``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS : 0.003075 ns (at least 0), u_link_rx.g_vc[1].g_header_head.header_select[0]$_DFF_P_/QN to u_tag_match.occupied[20]$_SDFFE_PP0P_/D
   hold/func/FF : 0.005107 ns (at least 0), u_link_rx.g_vc[1].g_entry[1].value[225]$_DFF_P_/QN to u_link_rx.g_vc[1].g_entry[1].value[231]$_DFF_P_/SI
   slew/func/TT : 52.712 ps (at most 60), u_node_rx.g_vc[0].g_entry[0].value[48]$_DFF_P_/CLK; 0 of 28875 pins over
   slew/func/TT : 0 pins over; worst wire20823/A 0.3073 ns (at most 0.32)
   slew/func/FF : 0 pins over; worst wire20823/A 0.2964 ns (at most 0.32)
   port_skew/func/SS/clk : 0.025744 ns (at most 0.04445), u_rtr_rx.port_values[411]$_DFF_P_/CLK at 0.3512, mean 0.3254; 0 of 3400 port registers over
   drop/VDD : 2.3073 % (at most 3), 16.2 mV at u_psum_buffer.g_macro[6].u_sram.u_macro (92.664, 140.784)
   drop/VSS : 2.2946 % (at most 3), 16.1 mV at u_psum_buffer.g_macro[2].u_sram.u_macro (60.264, 140.4)

The crossing check takes ``rdata_hold`` into ``reg_rdata`` under the
qualified entry on the final layout, and the equivalence and ``rtl``
checks compare it with the head's RTL.

The project's scripts in ``make signoff``:

.. code-block:: text

   four_state: PASS
   scan_shift: PASS
   port_register_skew: PASS largest spread 42.9 ps (router) at SS, parasitics from spef
   region_utilization: region                 cells um2   free um2   utilization   planned
   region_utilization: west band                   4384       6924         63.3%    35%
   region_utilization: east band                   5284       8223         64.3%    62%
   region_utilization: south band                  5839       9021         64.7%    62%
   region_utilization: south of the channel        1875       2877         65.2%    62%
   region_utilization: FAIL densest bin 83.2% at (130, 120) um 0 of 330 bins above the bar of 85%, regions above 65%: south of the channel
   slvt_share: PASS 3.2% (3459 of 108948 cells)
   forwarding_loop_slack: PASS 84.9 ps (lane 7) at SS, clocks propagated, parasitics from spef
   measure: FAIL region_utilization

The scan shift simulation passes through all 17 chains. The forwarding
loop's slack is 84.9 ps, against 155.3 ps on R16; it is the loop's own
figure and passes.

Cause of the slew miss
----------------------

The four pins are the input of ``wire20823`` and three clock-gate enables
of router receiver VC 0 entry 3, on one net (``net32660``, 11 loads from
y = 58 um to y = 162 um) driven by ``wire32678``. Read from the databases
of ``eco4``, ``eco5`` and ``eco6`` by a scratch odb script, not a project
script: the area round sized ``wire32678`` from ``BUFx24_ASAP7_75t_L`` to
``BUFx3_ASAP7_75t_L`` and its driver ``wire32026`` from
``BUFx24_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_L``; the Vt round changed
neither. The round holds its 240 ps slew bar at the pins of the resized
cell's own output nets, and at its drivers' setup and hold, but not at
the nets that its loads drive: sizing down a driver raises the input slew
of its loads and so the slew on their output nets. Which of the two cells
the round took first, and the slew that its view read on ``net32660``
after both, were not read; its own report after the round lists no pin
over 320 ps, so the routed extraction adds to what its view read.

Cause of the region miss
------------------------

The area round stops at 65.18% because it runs out of candidates (above).
A scratch copy of the round (not committed), run on ``eco4``'s database
on 4 threads, counted why the first hold-buffer pass kept buffers in the
region: 658 fail the hold bar and 35 have more than one driver, against
72 taken out. The round subtracts a buffer's largest delay over the
corners (about 20 ps, at SS) from its worst hold slack over the corners
(at FF). A second scratch copy read both at each corner instead, from the
worst hold path through the buffer's output at that corner; for the first
buffers it read, for example ``hold22285``: hold slack 68.7 ps at SS less
19.0 ps, and 20.2 ps at FF less 9.7 ps, where the round reads 20.2 ps less
20.3 ps. With that reading its first pass chose 537 buffers in the region.
``remove_buffers`` then refused every one of them (``RSZ-0097``, "not a
buffer, functions as a feedthrough port buffer, or is constrained"),
which it does not do in the round itself; the likely cause is the
``find_timing_paths -through`` searches that the copy ran, which was not
confirmed. Of the data cells, the first scratch copy found 148 kept by
setup at their own outputs and 26 at their drivers, before any twin was
tried, and 44 more whose smaller twins all fail (20 on setup, 24 on slew).

Views
-----

The views of ``make signoff`` were written from the final layout, and the
views check passes (24 items, 0 failures):

.. code-block:: text

   views_check: pass slow_hold_inputs model -0.4 ps (node_rx_flit[319] to u_hcu/node_rx_flit[319]) against 19.2 ps from the sign-off item hold/func/SS, difference -19.6 ps (tolerance 25); sign-off's worst hold path inside the block starts at input node_rx_flit[319]
   views_check: pass fast_hold_inputs model 3.5 ps (node_rx_flit[319] to u_hcu/node_rx_flit[319]) against 3.5 ps from the database, timed in the views session, difference +0.0 ps (tolerance 25); sign-off's worst hold path (5.1 ps, from u_link_rx.g_vc[1].g_entry[1].value[225]$_DFF_P_/QN) is internal, so sign-off gives no input-path figure
   views-check: PASS (routed stage, build/flow/results/asap7/hcu/eco6/6_final.odb)
   make signoff: failed: signoff measure

The SS hold model's worst input reads -0.4 ps: the views are timed from
the SDC without its driving cell, so their input transitions are ideal,
where sign-off times the same input at 19.2 ps with the driving cell. The
gap is within the check's tolerance and was -17.3 ps and -18.3 ps on the
layouts of R10 and R11; here the model's own figure is below zero.

``reg_clk`` paths
-----------------

``make reg-clk-paths`` after ``make signoff``, on the final layout with
its SPEF at SS and FF, in the same checkout:

.. code-block:: text

   reg_clk_paths: slow max, group reg_clk
   scan_out[16] (output)                5080.9  271.4 4809.5 (MET)
   reg_ack (output)                     5080.9  264.4 4816.5 (MET)
   reg_clk_paths: fast min, group reg_clk
   u_reg_port.reg_rdata[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)   69.0   83.8   14.9 (MET)
   reg_clk_paths: fast min, from and to the reg_ ports
   u_reg_port.hold_addr[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   77.0   96.0   19.0 (MET)

Times
-----

The sign-off command took 50 minutes (15:56 to 16:46), the project's
scripts and the views 15 more. From synthesis to the final layout the
stages took 26,323 s (7.3 hours) at the flow's thread counts, over two
sessions.

Not run
-------

No routed layout of the head's RTL passes both the sign-off command and
the region bar. The area round's two faults above are not mended in this
run, and no layout has been built with a mended round.
