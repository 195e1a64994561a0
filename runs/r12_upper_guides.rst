Run R9: second ECO round with the upper tree nets kept as routed
================================================================

Run R9 repeats R8's second ECO round on R7's layout with one change: the
11 tree nets above the split leaves keep their wires and guides, and each
guide within one routing cell of an old leaf buffer's input is widened to
the copy's input beside it (``flow/scripts/eco2.tcl``, commit 282c282).
Everything else, the split, the view and the repair, is R8's, and gave the
same figures again.

.. image:: r12_layout.png
   :width: 400
   :alt: Routed hcu, run R9, cells coloured by unit

Repair
------

.. code-block:: text

   eco2: after the leaf split, functional mode
   worst slack max -20.9
   tns max -846.7
   worst slack min -5.6
   [INFO RSZ-0032] Inserted 126 hold buffers.
   eco2: after repair, functional mode
   worst slack max 0.1
   tns max 0.0
   worst slack min 10.0
   eco2: 11 tree nets above the split leaves keep their guides, 200 guides widened to 30 new leaf inputs
   eco2: 262 instances added, 2 removed, 1519 nets to route again

The first try of this step stopped on ``clkbuf_leaf_0_clk``, whose input
pin stands 75 nm outside the routing cell of its guides (FLW-0993, the
script's own stop); guides within one routing cell (0.6 um) now count.

Routing
-------

.. code-block:: text

   eco: wires taken off 111379 nets, 112898 nets to route, guides taken off 0 edited clock nets
   eco: routing 1519 nets without guides globally
   [INFO DRT-0199]   Number of violations = 44999.
   [INFO DRT-0199]   Number of violations = 5209.
   [INFO DRT-0199]   Number of violations = 3031.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1004952 um.
   eco: routed 112898 nets
   eco2: done in 3429 s

The router connected the 30 copies along the widened guides and left no
marker after iteration 7, in 49 minutes at 12 threads with a peak of
43.6 GB.

Sign-off in parts
-----------------

The session's time allowed only parts of a sign-off:
``signoff run signoff/hcu.toml --only slack,electrical -D variant=eco2 -j 8``
from a clean checkout of 282c282, into its own folder, with nothing else
running:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 431 s
   OPEN  slack        35 of 36 items passed, 434 s
           fail setup/func/SS: -0.041762 ns (at least 0), u_node_rx.g_vc[1].g_header_head.header_select[0]$_DFF_P_/QN to u_tag_match.m_header_in[7]$_DFF_P_/D; 190 of 60133 endpoints miss, by 1.543 ns in all
   figures: period_ns=0.889 setup_slack_ns=-0.041762 hold_slack_ns=0.003525
   SIGNOFF PARTIAL hcu (not signed off): 1 passed; open: slack; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Check
     - R7
     - R8
     - R9
   * - Setup at SS, func
     - -27.5 ps, 201 endpoints, -1.50 ns
     - -43.0 ps, 187 endpoints, -1.62 ns
     - -41.8 ps, 190 endpoints, -1.54 ns
   * - Hold, worst of SS, TT and FF, func and shift
     - -5.2 ps at FF, 23 endpoints
     - -28.4 ps at FF, 8 endpoints
     - +3.5 ps at FF (``link_rx_flit[415]``), none missed
   * - Slew over 320 ps
     - none (266.7 ps)
     - none (267.0 ps)
     - none (272.5 ps)

Keeping the upper tree nets as routed closed hold at every corner and in
both modes: the worst hold slack is now an input's, +3.5 ps at FF, +11.8 ps
at TT and +12.1 ps at SS. Setup is still 41.8 ps short, 14.3 ps worse than
R7, on the path of R8: the node receiver's header select into the tag
matcher's ``m_header_in[7]``. The round's setup repair ended at +0.1 ps on
its own view, in which every net that the repair changed is a placement
estimate; R7's first round showed the same gap (-2.1 ps on its view,
-27.5 ps at sign-off). The split made the launching leaf faster on the view
(setup -27.5 to -20.9 ps before repair). The gap between the view and
sign-off is taken, by reasoning from R7's equal gap and not from a reading
of the path net by net, which was not done in this session, to lie in the
data path's repaired nets, whose routed wire the view does not hold.

A second part, ``signoff run signoff/hcu.toml --only routing,drc,lvs,ir
-D variant=eco2 -j 6`` into its own folder, ran beside the CI run:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 216 s
   PASS  routing      6 of 6 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1196 s
   OPEN  ir           0 of 2 items passed, 1264 s
           fail drop/VDD: 3.2666 % (at most 3), 22.9 mV at u_replicate.g_hold[0].u_hold_gate.u_icg_clone_27 (67.095, 176.85)
           fail drop/VSS: 3.5956 % (at most 3), 25.2 mV at clkbuf_4_11__f_clk (53.136, 189.54)

``make measure`` on R9's layout:

.. code-block:: text

   port_register_skew: PASS largest spread 53.9 ps (link) at SS, parasitics from spef
   region_utilization: east band                   5368       8223         65.3%    62%
   region_utilization: south band                  5891       9021         65.3%    62%
   region_utilization: FAIL densest bin 82.0% at (70, 140) um 0 of 330 bins above the bar of 85%, regions above 65%: east band, south band
   slvt_share: PASS 3.6% (3974 of 110741 cells)
   forwarding_loop_slack: PASS 109.5 ps (lane 3) at SS, clocks propagated, parasitics from spef

Not run on R9: the other sign-off checks (clocks with the port skew and
clock-pin slew, the constraint audit, the function groups and the rest),
the four-state check, the scan shift simulation and the views. The tree
above the leaves is routed along R7's guides, and R7's and R8's full
sign-offs passed the clock checks, but that is not a check of R9.

The ``reg_clk`` paths
---------------------

``make reg-clk-paths`` read them on their own on R9's layout with its SPEF
at SS and FF (functional mode): worst setup slack in the ``reg_clk`` group
+4,766.2 ps (``scan_out[16]``) and +4,779.5 ps at a ``reg_`` port
(``reg_rdata[15]``); worst hold slack +14.3 ps at FF (``hold_addr[4]``
from ``reg_addr[4]``), also the worst from a ``reg_`` port.

Next
----

- Setup: the second round repairs on estimates for the nets that it
  changes, as the first did, and sign-off reads about 40 ps less. Extract
  the repaired and routed layout and run a setup-only round on it, or give
  the repair a margin that covers the gap; the worst paths (node receiver's
  header select into the tag matcher) may need a change of logic or
  placement.
- A full ``make signoff`` of R9's layout, which ``make signoff`` now reads
  by default.

CI (``.ci/run`` with an empty ``HOME``) passed on 282c282 in 1,123 s, 2
passed and 0 failed, beside the second part of this sign-off, and on
291be2a in 1,207 s with the machine otherwise idle. That is over the
20-minute bar; the same test took 987 s before this session, and the only
test added, ``spef-case``, takes under a second. The cause was not looked
into, and the time is a listed miss.
