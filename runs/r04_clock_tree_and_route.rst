Clock tree, routing and the first full sign-off
===============================================

Run R1 takes the placed database of run P4 (RTL ``062daaa``, same placement
key, WNS -38.7 ps) through the clock tree, global and detailed routing and
the GDS, with the flow of the commit that adds this record. The sign-off
command then ran every check on it. This page records the tree, the routing
and the sign-off figures, and what was found on the way.

Clock tree
----------

The tree builder puts the 131 clock gates on a tree of their own and the 81
free-running flip-flops on a second one, and balances the two with a chain
of nine delay buffers at the root. The balance holds: at SS the 28,549 gated
flip-flops see 430.8 ps of latency on average and the free-running ones
438.7 ps. The cost is that each clock gate's clock pin is reached 150 to
250 ps ahead of the flip-flops, so every enable path into a gate loses that
time.

The first attempt hung the macros on the nearest free-running leaf, 143 um
away, which clocked them at 597 ps and left the read path into the lane sums
62 ps short and the write paths 201 ps short on hold. ``cts_finish.tcl`` now
builds a trunk for the macros and tries the nets of the free-running path in
turn:

.. code-block:: text

   cts_finish: trunk on delaynet_41_clk (131.6 ps), macros at 261.7 ps, worst macro path slack 15.9 ps
   cts_finish: trunk on delaynet_42_clk (159.0 ps), macros at 287.3 ps, worst macro path slack 21.5 ps
   cts_finish: trunk on delaynet_43_clk (186.8 ps), macros at 316.1 ps, worst macro path slack -7.4 ps
   cts_finish: 8 macros on delaynet_42_clk through their trunk, 287.3 ps at SS, worst macro path slack 21.5 ps

Scan chains against the tree
----------------------------

The chains were stitched by location before the tree existed. After it, a
shift hop between two flip-flops on different gated branches sees their skew
as a hold miss: 30,776 endpoints missed the 10 ps hold margin, and hold repair
stopped at its buffer limit (RSZ-0060) with 19,847 buffers and -52.7 ns of
hold TNS left. ``scan_reorder.tcl`` keeps each chain's flip-flops and groups
them by leaf clock net. On a trial database of the same tree it took the
scan inputs that miss the margin from 24,217 to 3,922. In the run, 8,353
endpoints missed hold before repair and 15,478 buffers repaired them to
-38.4 ps, and repair after global routing ended at +2.1 ps.

The regrouping has a cost that the run shows. A group's last flip-flop can lie
far from the next group's first, and its output then drives a long scan wire
beside its functional load. Two kinds of path lost time that way: the tag
matcher's open flags (``tag[14]`` drives 51 fF with a 647 ps slew,
-148.8 ps) and ``scan_out[0]`` to ``scan_out[2]`` (-195.2 ps), whose last
flip-flop is no longer beside its pin. The next pass orders the groups by
distance, keeps each chain's first and last flip-flop in place, and puts a
buffer on any scan hop that leaves its group.

Repair
------

Setup repair is held to 200 moves after the tree and 100 after global
routing. With no limit it ran 30 minutes after the tree without moving the
worst endpoint. In the flow alone, ``rst_n``, ``scan_en`` and ``test_mode``
get the 10 ns shift bound on the paths that only shift uses, because the flow
leaves ``test_mode`` and ``scan_en`` free and the reference pin of their input
delay otherwise takes 430 ps of the 889 ps bound.

.. list-table:: Timing in the flow, SS for setup and FF for hold, functional mode with the test inputs free
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold buffers
   * - Placement (P4), ideal clocks
     - -38.7
     - -0.207
     - -11.6
     - 0
   * - After the tree, before repair
     - -209.7
     - not reported
     - -90.7
     - 0
   * - After the tree and its repair
     - -175.4
     - -40.2
     - -38.4
     - 15,478
   * - After global routing and its repair
     - -109.2
     - -25.2
     - +2.1
     - 19,279

Global routing
--------------

Global routing has no overflow on any layer. The map (``make pictures``)
shows the use of each routing cell over M2 to M7, from white (idle) through
yellow to red (full), and black where a layer is over capacity. No cell is
black. The macro columns read full because the macros block M2 to M4.

.. image:: r04_congestion.png
   :width: 300
   :alt: Global-route use over M2 to M7, run R1

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              725663        354674           48.88%             0 /  0 /  0
   M3             1086362        702602           64.67%             0 /  0 /  0
   M4              873211        293012           33.56%             0 /  0 /  0
   M5              841339        364908           43.37%             0 /  0 /  0
   M6              634828        107640           16.96%             0 /  0 /  0
   M7              594026         46266            7.79%             0 /  0 /  0
   Total          4755429       1869102           39.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1311380 um

Detailed routing and GDS
------------------------

Detailed routing ran on 14 threads and was stopped after iterations 0 and 1
(``DETAILED_ROUTE_END_ITERATION = 1``, whose comment in ``flow/route.mk``
still says one iteration): each took about 27 minutes, and the pass had no
time for more. The first left 56,873 markers and the second 10,940, most of
them shorts and end-of-line spacing on M2 and M3. The GDS was streamed from
that database with the register files as empty cells (``GDS_ALLOW_EMPTY``).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10940.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing        4    142      0   1377      0     36      0     26
   Short                0    309      8   3299      3     24      0      2
   eolKeepOut           0   2631      0    453      0    242      0     19
   Total wire length = 1088333 um.

Sign-off
--------

The sign-off command ran every check on the routed database and GDS, split
into six runs side by side (``--only`` by group, each with ``--record``). The
DRC deck, the routing check and four timing checks had not finished when the
pass ended.

.. list-table:: Sign-off of run R1
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, mutants, size
     - pass
     - coverage 100% of lines and branches, mutants 29/30 and 20/20,
       87,200 synthesized cells
   * - equiv, rtl, crossings
     - pass
     - final netlist equal to the synthesized one and to the RTL
   * - structure
     - fail
     - 17 constant outputs and 26 unread inputs not yet listed under
       ``[[allow]]``
   * - gatesim
     - fail
     - every run, both netlists: a ``link_rx`` credit in the first cycle of
       reset from a random start
   * - placement, grid, macros, power
     - pass
     - 
   * - parasitics, corners
     - pass
     - 
   * - slack
     - fail
     - setup -127.2 ps at SS (1,135 endpoints, -42 ns), hold -1.5 ps at SS
       and -2.2 ps at FF on ``rtr_rx_flit[482]``
   * - electrical
     - fail
     - 24 pins over the 320 ps slew limit at SS, 64 at FF
   * - lvs
     - fail
     - 251 shorts, from the router's markers
   * - ir
     - fail
     - drop 100.6% on VDD and 132.1% on VSS, worst at the register-file
       macros (704 mV at macro 5): the macros' supply pins are not reached
       through a low-resistance path from the bump points, which the next
       pass must find in the macro grid
   * - routing, drc, clocks, sdc, constrained, exceptions
     - not finished
     - the runs were still going when the pass ended
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable
     - no antenna rules in the kit, nothing frozen, no views or faults listed

The scan shift simulation ran on the final database (``make scan-shift``):
all 17 chains traced and shifted, and no chain ends on a synchronizer's first
stage. Not run on the routed database in this pass: the measurements (SLVT
share, region utilization, port-register skew, loop slack) and the hand-off
views, which were queued behind it.

Full sign-off run
-----------------

After the pass, the sign-off command ran once more on the same routed
database and GDS with every check in one run (``signoff run
signoff/hcu.toml -j 5 --record``), which writes the figures in
``runs/signoff.csv``. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL hcu (not signed off): 18 passed; failed: clocks, goals, record;
   open: gatesim, structure, routing, ir, drc, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Goals and record failed only because their pending rows, written for the
partial runs, no longer had anything to hold; the rows were removed. The
checks that had not finished before:

.. list-table:: Checks of the full run that the partial runs had not finished
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - sdc, constrained, exceptions
     - pass
     - 20 exceptions, 1,126 excepted endpoints of 119,404
   * - clocks
     - fail
     - port skew 52.7 ps at SS in ``func`` against 44.45 ps, on 42 of 3,308
       port registers (worst ``u_link_tx.tx_flit[264]``); clock slew 71.7 ps
       at TT against 60 ps on 5 flip-flop clock pins
   * - drc
     - fail
     - 59 errors in 6 rules that a stock block does not break: M4.S.2 32,
       V4.S.1-2-3 13, M4.AUX.3 4, M5.S.2 4, V5.S.1-2-3 4, V6.S.1-2-3 2; the
       deck took 44 minutes
   * - routing
     - fail
     - the router's 10,940 markers by rule, the largest M3 shorts (3,292),
       M2 end-of-line keep-out (2,628), M3 spacing (1,291); 2,637 shorts

Figures per class of violation in this run: setup -127.2 ps (1,135
endpoints); hold -2.2 ps (4 endpoints at FF); slew 24 pins at SS, 64 at FF;
capacitance none (worst 14.3 fF against 23.04 fF); port skew 52.7 ps; clock
slew 5 pins at TT; DRC 59 errors in 6 rules; routing 10,940 markers; LVS 251
shorts; IR 100.6% (VDD) and 132.1% (VSS); crossings none unlisted.

Next pass
---------

- Order the regrouped scan chains by distance, keep each chain's ends in
  place and buffer hops that leave a group, which removes the long scan
  wires behind the -148.8 ps and -195.2 ps paths.
- Give the clock-gate enables the time that the early gate clocks take,
  either by retiming the enables a cycle ahead or by clustering each gate
  nearer its flip-flops.
- Run detailed routing to convergence, and list the constant outputs and
  unread inputs with their reasons.
- Decide whether the credit outputs may show their power-up value in the
  first cycles of reset (the gate-level runs) or must be held low there.
