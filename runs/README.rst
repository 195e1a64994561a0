Runs
====

Each run that decided something has a record in this folder. Figures are
at SS with 5% derates and 27 ps setup uncertainty, functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core area (um2)
   * - S1, S2
     - First synthesis and the choice of LANES
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - none yet
   * - P1
     - Trial placement at SS
     - detailed placement
     - -218.4
     - -1,105.8
     - not run
     - not run
     - not run
     - 33,674
   * - P2
     - Trial placement at SS
     - detailed placement
     - -167.5
     - -936.0
     - not run
     - not run
     - not run
     - not recorded
   * - P3
     - Trial placement at SS
     - detailed placement
     - -244.3
     - -487.8
     - not run
     - not run
     - not run
     - 32,966
   * - P4
     - Placement with setup repair
     - detailed placement, setup repair
     - -38.7
     - -0.207
     - -11.6 before the tree
     - none at global route
     - not run
     - 33,062
   * - R1
     - Clock tree, routing and the first full sign-off
       (``r04_clock_tree_and_route.rst``)
     - GDS after two detailed-routing iterations
     - -127.2 (sign-off, extracted)
     - -42
     - -2.2 at FF (sign-off)
     - none at global route
     - 10,940 router markers
     - 33,062
   * - R2
     - Power grid, scan order and a rebuild from a clean checkout
       (``r05_grid_and_rebuild.rst``)
     - GDS after five detailed-routing iterations, full sign-off
     - -105.4 (sign-off, extracted)
     - -18.35
     - -0.56 at FF (sign-off)
     - none at global route
     - 83 router markers, no DRC error judged
     - 33,062
   * - R3
     - Timing ECO on R2's routed database, and a grid study for the drop
       at the macros (``r06_timing_eco.rst``)
     - ECO repair and legalization; the ECO's routing ran out of memory
       at 14 threads and took every net as new at 8, and was stopped
     - -51.8 (ECO estimate on R2's extraction, before routing)
     - -5.7 (endpoints)
     - +10.0 at FF (ECO estimate)
     - not run
     - not run
     - 33,062
   * - R4
     - Planned clock tree, duplicated selects, scan order by location and
       the macro grid, from synthesis (``r07_planned_clock_tree.rst``)
     - global routing with repair
     - -53.1 (estimate after global routing)
     - -8.76
     - +8.3 (estimate)
     - none at global route
     - not run
     - 33,062
   * - R5
     - Buffered clock leaves, routed, timing ECO and a full sign-off
       (``r08_buffered_leaf_route.rst``)
     - GDS of the base flow and of the ECO, full sign-off of the ECO layout
     - -22.0 (sign-off, extracted; base layout -28.3)
     - -1.00
     - -0.08 at FF (sign-off)
     - none at global route
     - base layout none; ECO layout 80 rule hits, 4 DRC errors, 1 short
     - 33,062
   * - R6
     - Timing ECO again on R5's routed base, every net routed again from
       its guides, and a full sign-off from a clean checkout
       (``r09_eco_reroute.rst``)
     - GDS of the ECO, full sign-off
     - -26.2 (sign-off, extracted)
     - -0.98
     - -15.0 at SS on one input (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062
   * - R7
     - Rebuild from an empty build folder, then the timing ECO with gate
       copies in the leaf split and a 40% slew margin, and a full sign-off
       from a clean checkout (``r10_gate_copy_split.rst``)
     - GDS of the ECO, full sign-off, release run
     - -27.5 (sign-off, extracted)
     - -1.50
     - -5.2 at FF on 23 endpoints (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062
   * - R8
     - Second ECO round on R7's layout: the tree leaves that the gate copies
       loaded split, repaired on R7's extraction
       (``r11_leaf_split.rst``)
     - GDS of the second round, full sign-off
     - -43.0 (sign-off, extracted)
     - -1.62
     - -28.4 at FF on 8 endpoints (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062
   * - R9
     - Second ECO round again, with the tree nets above the split leaves
       kept as routed (``r12_upper_guides.rst``)
     - GDS of the second round; sign-off in parts (slack, slew, routing,
       DRC, LVS, drop)
     - -41.8 (sign-off, extracted)
     - -1.54
     - +3.5 at FF, none missed (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062
   * - R10
     - Third ECO round on R9's layout, with the changed nets estimated at
       1.5 times the wire resistance and 1.2 times the capacitance
       (``r14_third_round.rst``)
     - GDS of the third round, full sign-off
     - -30.9 (sign-off, extracted)
     - -2.17
     - +7.8, none missed (sign-off)
     - none at global route
     - no router marker after iteration 4
     - 33,062
   * - R11
     - Threshold-voltage round on R10's layout: SLVT on the failing paths
       and the clock leaves at their ends moved by Vt, on R10's own
       extraction (``r15_vt_round.rst``)
     - GDS of the round, full sign-off
     - +1.0 (sign-off, extracted)
     - 0
     - +7.7, none missed (sign-off)
     - none at global route
     - no router marker (R10's wires)
     - 33,062
   * - S3
     - Register copies for R10's setup paths (``r16_register_copies.rst``)
     - synthesis, with the function checks
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 33,062 (outline kept)
   * - R12
     - Rebuild with the register copies and the halo-edge straps, judged at
       global routing (``r17_rebuild.rst``)
     - global routing with repair
     - -18.1 (estimate after global routing)
     - -0.27
     - +6.2 (estimate)
     - none at global route
     - not run
     - 33,062

   * - R13
     - The rebuild routed, its drop, two timing ECO rounds (a third
       stopped) and the threshold-voltage round with clock-gate and hold
       steps (``r18_rebuild_rounds.rst``)
     - GDS of the Vt round; sign-off checks slack, electrical, LVS and
       drop on it, routing and DRC on the second round's layout
     - +2.9 (sign-off, extracted)
     - 0
     - +0.4 at FF (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062
   * - R14
     - ``make signoff`` on R13's final layout from a clean checkout of
       4361157 (``r19_signoff.rst``)
     - full sign-off: SIGNOFF PASS; ``make signoff`` fails on region
       utilization only
     - +2.9 (sign-off, extracted)
     - 0
     - +0.4 at FF (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062
   * - R15
     - The Vt round with its margins in ps, the area round, routed, and the
       Vt round again (``r20_area_round.rst``)
     - GDS of the last Vt round; regions by ``make measure``
     - +4.5 (the rounds' view, extracted)
     - 0
     - +2.0 (the rounds' view)
     - none at global route
     - no router marker
     - 33,062
   * - R16
     - ``make signoff`` on R15's layout from a clean checkout of 51f5f3a
       (``r21_signoff.rst``)
     - full sign-off: SIGNOFF FAIL on slew at SS (9 pins); every project
       script passes
     - +3.3 (sign-off, extracted)
     - 0
     - +3.2 at FF (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062
   * - R17
     - The register port's read data loaded once for each request, rebuilt
       from synthesis (``r22_register_port.rst``)
     - full sign-off on the final layout (``eco6``) from commit f31e003:
       SIGNOFF FAIL on slew at SS (4 pins); region utilization fails
       (65.2%), every other project script passes
     - +3.1 (sign-off, extracted)
     - 0
     - +5.1 at FF (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062

   * - R18
     - The area round with hold read at each corner and the slew bar on
       the loads' nets, on R17's Vt round layout, routed, and the Vt round
       again (``r23_area_round_corners.rst``)
     - routed final layout (``eco6``); not signed off or measured
     - +2.8 (the Vt round's view)
     - 0
     - +1.7 (the Vt round's view)
     - none at global route
     - no router marker; 8 pins over the slew limit in the Vt round's view
     - 33,062
   * - R19
     - The area round with the resized cells' nets kept on their global
       route, on R17's Vt round layout, routed, the Vt round again and a
       hold ECO (``r24_area_round_guides.rst``)
     - full sign-off on the final layout (``eco7``) from commit c12c692:
       SIGNOFF PASS, 28 checks; every project script passes (region
       utilization 64.1% south of the channel)
     - +3.7 (sign-off, extracted)
     - 0
     - +2.2 at FF (sign-off)
     - none at global route
     - no router marker; routing, DRC and LVS checks pass
     - 33,062

The timing models of R9's layout were written again with the block's derate
in their input checks and with hold models; that work ran no flow stage and
is recorded in ``r13_timing_models.rst``.
