Run R10: third ECO round with a calibrated estimate of the changed nets
=======================================================================

Run R10 is a third timing ECO round on R9's routed layout
(``flow/scripts/eco3.tcl``, flow stages ``eco3-repair`` and ``eco3``, commit
d72a695). It times every net on R9's own extraction and repairs setup and
hold. ``make signoff`` reads its layout from commit 9756559 on.

.. image:: r14_layout.png
   :width: 400
   :alt: Routed hcu, run R10, cells coloured by unit

Why the rounds missed their own figures
---------------------------------------

R9's repair ended at +0.1 ps on its view and sign-off read -41.8 ps. The
gap was read on R9's layout at SS in four sessions of the flow, each with
one set of parasitics for the 1,530 nets that the second round changed
(pins, masters or places) and R7's extraction for all the others:

.. list-table::
   :header-rows: 1

   * - Changed nets
     - WNS (ps)
     - TNS (ns)
     - On R9's 188 failing endpoints, estimate less routed (ps)
   * - Routed (R9's own extraction, every net)
     - -41.8
     - -1.54
     - 0
   * - Estimated, the platform's wire resistance and capacitance
     - -0.5
     - -0.001
     - +26.2 mean, 7.5 standard deviation
   * - Estimated, resistance x1.4, capacitance x1.2
     - -32.1
     - -1.36
     - +7.7 mean, 12.2 standard deviation
   * - Estimated, resistance x1.5, capacitance x1.2
     - -39.5
     - -1.80
     - +5.1 mean, 12.9 standard deviation
   * - Estimated, resistance x1.6, capacitance x1.25
     - -51.4
     - -3.13
     - not compared

With the platform's averages the view reproduced R9's repair view (-0.5 ps
against +0.1 ps), so the gap lies in the changed nets and not in the
rerouting of the others. R7's extraction of the unchanged nets read R9's
worst endpoint 3.1 ps better than R9's own. On that endpoint the estimate
gave the 15-load net of ``place14338`` 32.9 ps of wire delay to
``_102934_``, where the routed net has 53.9 ps and a slew of 162.6 ps at
the pin.

The round therefore estimates the nets that it changes with 1.5 times the
resistance and 1.2 times the capacitance, and its setup margin of 25 ps
covers the spread. Hold is repaired to 15 ps, since R9's 10 ps read
+3.5 ps at sign-off.

Repair
------

.. code-block:: text

   eco3: before repair, functional mode
   worst slack max -41.8
   tns max -1542.5
   worst slack min 3.7
   [INFO RSZ-0094] Found 538 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 95 buffers, 16 to split loads.
   [INFO RSZ-0051] Resized 472 instances: 159 up, 0 up match, 0 down, 313 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 521 hold buffers.
   eco3: after repair, functional mode
   worst slack max -24.3
   tns max -1698.5
   worst slack min 15.0
   eco3: 1425 instances added, 0 removed, 3875 nets to route again

The view read sign-off's R9 figures exactly before any edit. Setup repair
took the header select path from -41.8 ps to -24.5 ps within 30 moves and
then stopped at -29.2 ps on ``u_node_rx.g_vc[1].fifo_header[28]``, which
R9's extraction read at +5.6 ps: every net that a move touches, a Vt swap
too, is estimated again, and for some of them the higher estimate is worse
than their routed wire. The round ran for 22 minutes at 8 threads.

A first version of the round also took out hold buffers with at least 35 ps
of hold slack in the regions over 65%. It found 421, took out 246 and put 9
back, which moved the east band from 65.28% to 65.23%, and then stopped in
``repair_design`` with EST-0104 (inconsistent parasitics state), since the
buffers had been removed by database edits behind the estimator. The step
was taken out, and nothing of that run was saved.

Routing
-------

.. code-block:: text

   eco: wires taken off 110448 nets, 114323 nets to route, guides taken off 0 edited clock nets
   eco: routing 3875 nets without guides globally
   [INFO DRT-0199]   Number of violations = 46269.
   [INFO DRT-0199]   Number of violations = 5263.
   [INFO DRT-0199]   Number of violations = 3283.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1007038 um.
   [INFO DRT-0267] cpu time = 09:52:44, elapsed time = 00:57:16, memory = 36095.86 (MB), peak = 41625.82 (MB)

Sign-off
--------

``signoff run signoff/hcu.toml --only slack,electrical -D variant=eco3 -j 8``
into its own folder, with nothing else running:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 531 s
   OPEN  slack        35 of 36 items passed, 535 s
           fail setup/func/SS: -0.030886 ns (at least 0), u_tag_match.m_grant[3]$_DFF_P_/QN to u_tag_match.open_count[15]$_SDFF_PP0_/D; 208 of 60133 endpoints miss, by 2.172 ns in all
   figures: period_ns=0.889 setup_slack_ns=-0.030886 hold_slack_ns=0.007836

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 9756559,
with the build cache linked in, so that every flow stage kept its key and
only the checks ran, with nothing else on the machine (77 minutes):

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 917 s
   OPEN  ir           0 of 2 items passed, 1596 s
           fail drop/VDD: 3.276 % (at most 3), 22.9 mV at u_replicate.g_hold[0].u_hold_gate.u_icg_clone_27 (67.095, 176.85)
           fail drop/VSS: 3.6147 % (at most 3), 25.3 mV at clkbuf_4_11__f_clk (53.136, 189.54)
   PASS  routing      6 of 6 items passed, 1756 s
   PASS  clocks       16 of 16 items passed, 4341 s
   SIGNOFF OPEN hcu (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock checks read a clock-pin slew of 51.1 ps at TT and a port
register spread of 36.3 ps, and the worst slew is 270.7 ps at FF. The
record is ``runs/signoff.csv``.

The project's own scripts in the same run:

.. code-block:: text

   four_state: PASS
   scan_shift: PASS
   port_register_skew: PASS largest spread 52.0 ps (link) at SS, parasitics from spef
   region_utilization: FAIL densest bin 82.4% at (70, 140) um 0 of 330 bins above the bar of 85%, regions above 65%: west band, east band, south band, south of the channel
   slvt_share: PASS 3.8% (4275 of 112166 cells)
   forwarding_loop_slack: PASS 111.7 ps (lane 3) at SS, clocks propagated, parasitics from spef
   views_check: pass slow_setup_inputs model 35.5 ps (rtr_rx_valid to u_hcu/rtr_rx_valid) against 35.6 ps from the database, ...
   views_check: pass slow_hold_inputs model 2.7 ps (node_rx_flit[48] to u_hcu/node_rx_flit[48]) against 20.0 ps from the sign-off item hold/func/SS, difference -17.3 ps (tolerance 25); ...
   views_check: pass slow_hold_outputs model 86.2 ps (u_hcu/rtr_tx_flit[213] to rtr_tx_flit[213]) against 87.3 ps from the sign-off item output_hold/func/SS, difference -1.0 ps (tolerance 25); ...
   views_check: pass fast_setup_inputs model 176.1 ps (rtr_rx_valid to u_hcu/rtr_rx_valid) against 166.6 ps from the sign-off item setup/func/FF, difference +9.5 ps (tolerance 25); ...
   views-check: PASS (routed stage, build/flow/results/asap7/hcu/eco3/6_final.odb)
   make signoff: failed: measure

The views check passes on its first run on a layout other than the one
whose models were corrected (``r13_timing_models.rst``). The largest
difference, -17.3 ps of input hold at SS, is sign-off's input driver.

.. list-table::
   :header-rows: 1

   * - Check
     - R9
     - R10
   * - Setup at SS, func
     - -41.8 ps, 190 endpoints, -1.54 ns
     - -30.9 ps, 208 endpoints, -2.17 ns
   * - Hold, worst of SS, TT and FF, func and shift
     - +3.5 ps
     - +7.8 ps
   * - Region utilization, plan's bar 65%
     - east and south bands 65.3%
     - west 65.0%, east 65.5%, south 65.8%, south of the channel 65.3%
   * - Placed cells (``make measure``)
     - 110,741
     - 112,166

The worst setup slack is 10.9 ps better and hold has 4.3 ps more margin,
but the total negative slack grew by 0.63 ns and 18 more endpoints miss.
The view read -24.3 ps, so sign-off came out 6.6 ps below it, near the
calibration's mean of 5.1 ps. The new worst path starts at the tag
matcher's grant, whose buffer ``place17307`` drives 60 loads (50.9 fF) and
takes 112.7 ps with its wire to ``_124752_``. The grant is one of the
high-fanout registers that the plan names for duplication by region.

The region bar is missed by more: the round added 1,425 cells, 521 of them
hold buffers, and now all four logic regions are at or over 65%.

Next
----

- Setup: another ECO round moves the worst endpoint to the next shared
  high-fanout net and adds cells to regions already over the bar. The
  remaining paths start at the tag matcher's grant and the node receiver's
  header select; duplicate those registers in the RTL by the region they
  drive, as the plan intends, and rebuild.
- The estimate of a changed net is one scale for every net. A better view
  would keep the extraction of nets whose wires do not move (Vt swaps) and
  estimate only nets whose pins move.
