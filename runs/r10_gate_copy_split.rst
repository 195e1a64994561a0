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

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
41348f0, whose stages it reused by their input keys. The release run
(``signoff run signoff/hcu.toml --release -j 7``) ran beside it, from the
same checkout into its own folder:

.. code-block:: text

   SIGNOFF FAIL hcu (not signed off): 23 passed; failed: routing, clocks, electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ERROR routing      5 of 6 items passed, 1270 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 74 STEP 3042 ;; see .../signoff/full/routing/tile21-1.log
   FAIL  clocks       16 of 17 items passed, 3808 s
           fail pending/*: nothing fails under the pending row hcu:clocks: remove the row
   FAIL  electrical   13 of 14 items passed, 576 s
           fail pending/*: nothing fails under the pending row hcu:electrical: remove the row

The routing check's rule tile was killed by the kernel for memory (12 GB
for one tile) while the two sign-off runs shared the machine. The release
run's routing check passed (6 of 6), and ``signoff run signoff/hcu.toml
--only routing -j 4`` run alone afterwards, into its own folder, passed as
well (``SIGNOFF PARTIAL ... 1 passed``). Two sign-off runs must not run side
by side on this machine. The clock and slew checks failed only on their
pending rows, under which nothing failed any more, and the rows were then
removed.

.. list-table::
   :header-rows: 1

   * - Check
     - R6
     - R7
   * - Setup at SS, func
     - -26.2 ps, 146 endpoints, -0.98 ns
     - -27.5 ps, 201 endpoints, -1.50 ns
   * - Hold
     - -15.0 ps at SS, -4.4 ps at TT, -1.8 ps at FF, 1 endpoint
     - +2.2 ps at SS, +2.1 ps at TT, -5.2 ps at FF on 23 endpoints
   * - Slew over 320 ps
     - 8 pins at SS, 9 at FF (345.7 ps)
     - none (worst 266.7 ps at SS)
   * - Clock-pin slew at TT
     - 60.2 ps on 2 pins
     - 50.3 ps, none over 60 ps
   * - Port-register skew at SS
     - 33.0 ps
     - 34.6 ps (``u_link_tx.tx_flit[369]``), none over 44.45 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 3.25%, 3.55%
     - 3.27%, 3.59%
   * - Routing, DRC, LVS
     - pass
     - pass (routing read alone, above)
   * - Power at TT
     - 97.7 mW
     - 98.3 mW
   * - Placed cells (sign-off's count)
     - 109,587
     - 110,481

Both of R6's slew classes are closed: the 40% margin cleared the ``scan_en``
tree, and the gate copies with the 55 ps bar took the worst clock-pin slew
at TT to 50.3 ps. The input hold miss on ``node_rx_flit[157]`` is gone; the
worst input hold is now +2.2 ps at SS (``node_rx_flit[160]``).

The hold miss at FF is new, and its cause was read from sign-off's report
and the netlists. Its worst path is a scan hop from the replicator's hold
register ``u_replicate.g_hold[1].flit[103]`` into the link transmitter's
``u_link_tx.tx_flit[104]``. The capturing gate ``u_link_tx.u_output_gate.
u_icg_clone_40`` hangs on the tree leaf ``clkbuf_leaf_56_clk``, a
``BUFx24`` whose net ``clknet_leaf_56_clk`` has 16 loads in the base
netlist and 22 in the ECO's: six of the 212 gate copies landed on it. At FF
it now drives 62.9 fF with 33.5 ps of delay, and the gate behind it reads
37.6 ps, against 26.2 ps and 14.6 ps on the launching side. The capture
clock is therefore about 57 ps later than the launch clock. The ECO's hold
repair saw these paths at its 15 ps margin, because it estimated the gate
copies' new clock wires from the placement. So copying a gate moves the
load to the tree level above it, which the split does not yet account for.

The setup miss moved from the node receiver's taken pointer to its header
select (``u_node_rx.g_vc[1].g_header_head.header_select[0]``) into the tag
matcher's occupied bit 9, one of the paths listed in R6. The ECO's setup
repair ended at -2.1 ps on its own view, and sign-off reads -27.5 ps.

The drop is R6's within 0.04 points, at the same place.

Release run
-----------

``signoff run signoff/hcu.toml --release -j 7`` ran on the same checkout of
41348f0 and layout, into its own folder, beside ``make signoff``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1747 s
   SIGNOFF FAIL hcu (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, so the drop and slack misses
fail outright. Its clock and slew checks failed only on the two pending
rows that were stale (``nothing fails under the pending row``), as in
``make signoff``. Release 1.0 is therefore not signed off.

The project's own checks
------------------------

``make signoff`` ran them after the sign-off command, on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R7
   * - Four-state reset check
     - pass
   * - Scan shift simulation
     - pass, 17 chains (0 and 8 of 1,791 flops, chain 16 of 37, the others
       of 1,792)
   * - Port register skew
     - pass, largest spread 52.4 ps (router interface) at SS
   * - Region utilization
     - **fail**: east band 65.2%, south band 65.2% against the plan's 65%
       (R6: 64.5% at most); densest 10 um bin 82.0%, under its 85% bar
   * - SLVT share
     - pass, 3.4% of cells (3,804 of 110,481)
   * - Forwarding loop slack
     - pass, +112.1 ps (lane 3) at SS
   * - Views check
     - fails three of eight slack comparisons, as on R6: output hold at SS
       (model +39.9 ps against sign-off), input setup at SS (+27.2 ps
       against the database) and at FF (+27.4 ps against sign-off), with a
       25 ps tolerance (``doc/integration.rst``, Results on R7); every
       port, pin, layer and net comparison passes

``make signoff`` ended with ``make signoff: failed: signoff measure views``.

Not run
-------

A second ECO round on R7's layout was not run: each round routes the whole
block again (57 minutes) and needs a full sign-off after it (about 85
minutes with the project's checks). The ``reg_clk`` paths were not read on
their own on R7's layout; design review finding R10 keeps R6's reading. The
leaf naming in ``cts_prepare.tcl`` is not yet fixed at its cause (the ECO
renamed 46 nets again).

Next
----

- Hold at FF: when a split copies a gate, hang the copy on the tree leaf
  with the most room, or upsize the loaded tree leaf, and let hold repair
  read the copies' routed wires in a second, hold-only ECO round.
- Region utilization: the ECO's 4,945 cells take the east and south bands
  0.2 points over 65%. The gate copies (424 cells) and the slew buffers are
  the new share; a hold-only round must not add to them there.
- Setup: the ECO's repair cannot pass -2.1 ps on its own view. The worst
  paths (node receiver's header select and taken pointer into the tag
  matcher and the accumulator) need a change of logic or placement.
- The drop needs a denser grid beside the west macro column, which comes
  with a new floorplan.
