Run R13: the rebuild routed, its drop, and its ECO rounds
=========================================================

Run R13 continues run R12 (``r17_rebuild.rst``) from its global-route
database: detailed routing and the final report of the base layout, then
the ECO chain of ``make eco4`` (the first, second and third timing rounds
and the threshold-voltage round), each on the layout of the one before, at
the thread counts that the flow pins, with nothing heavy beside the
router. Every stage up to global routing kept R12's input key and did not
run again. The head's flow is commit 4b6e44a for every stage; no flow
script changed in this run.

.. image:: r18_layout.png
   :width: 400
   :alt: Routed hcu after the first ECO round, run R13, cells coloured by unit

The picture is the layout after the first ECO round, drawn by
``flow/scripts/layout_picture.py`` from that round's DEF.

Detailed routing and final report
---------------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46174.
   [INFO DRT-0199]   Number of violations = 5764.
   [INFO DRT-0199]   Number of violations = 3613.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 979037 um.
   Elapsed time: 55:11.57[h:]min:sec. CPU time: user 37767.08 sys 1250.61 (1178%). Peak memory: 41599996KB.
   route: done in 3337 s
   finish: done in 416 s

The router left no marker after its eighth iteration, in 55 minutes at 14
threads with a peak of 41.6 GB; the wire is 979,037 um (R7's base:
999,566 um, eight iterations, 42.1 GB). A first start of this routing in
the session before was ended by the end of that session during pin access,
and nothing of it was kept.

Drop on the routed rebuild
--------------------------

``signoff run signoff/hcu.toml --only ir -D variant=base -j 4`` into its own
folder, beside the first ECO round's repair (794 s), and the same on the
first round's layout (``-D variant=eco``, 763 s):

.. code-block:: text

   base: drop/VDD 2.3066 % (at most 3), 16.1 mV at u_psum_buffer.g_macro[6].u_sram.u_macro (92.664, 140.784)
   base: drop/VSS 2.285 % (at most 3), 16 mV at u_psum_buffer.g_macro[2].u_sram.u_macro (60.264, 140.4)
   eco:  drop/VDD 2.3079 % (at most 3), 16.2 mV at u_psum_buffer.g_macro[6].u_sram.u_macro (92.664, 140.784)
   eco:  drop/VSS 2.2877 % (at most 3), 16 mV at u_psum_buffer.g_macro[2].u_sram.u_macro (60.264, 140.4)
   fail pending/*: nothing fails under the pending row hcu:ir: remove the row

The halo-edge straps and rail stacks meet the 3% bar on the routed layout
with 0.69 and 0.71 points to spare, within 0.01 points of the estimate on
a copy of R10's layout (2.30% and 2.29% with the same feed points). The
worst points are now macro pins at the south ends of the two columns, not
the clock cells at the row ends (R11: 3.28% and 3.61%). Both checks failed
only on the pending row, which has been removed. The final layout reads
2.31% and 2.29% as well (below).

Timing of the base layout
-------------------------

Read on the base layout's extraction at SS by the first round before its
clock edits, in the flow's constraints (``func.sdc`` with ``scan_en`` and
``test_mode`` free):

.. code-block:: text

   eco: before repair
   worst slack max -49.8
   worst slack min 0.7

The 40 worst endpoints are all clock-gate test enables (``SE`` of the
entry gates' copies in the link and node receivers), on paths from the
``scan_en`` port through 11 buffers and two long wires (191.2 ps and
136.5 ps). Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in
``shift``, so it times none of these paths; the flow's view times them
because it leaves the test inputs free for hold repair. They were not read
on their own in sign-off's view in this run. The first round's repair
started at -26.6 ps after its clock edits, on the tag matcher's header
input, so its slew repair and leaf splits had already taken the test
enables out of the worst paths. R7's base read -34.0 ps and -7.6 ps in
the same place.

First round (``eco``)
---------------------

.. code-block:: text

   eco_clock: no delay chain above the free-running flip-flops, none left out
   eco_clock: 54 clock leaves split, 162 drivers added, 162 of them with a copy of their clock gate
   eco_clock: mean arrival slow 304.1 fast 197.2 ps, 3375 port registers, worst +25.0 ps from the mean, 0 moved, 0 left:
   [INFO RSZ-0034] Found 722 slew violations.
   [INFO RSZ-0038] Inserted 495 buffers in 543 nets.
   [INFO RSZ-0094] Found 710 endpoints with setup violations.
   [INFO RSZ-0046] Found 3758 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3056 hold buffers.
   eco: after repair
   worst slack max 8.2
   tns max 0.0
   worst slack min 15.0
   eco: 4834 instances added, 11482 nets to route again
   eco-repair: done in 1992 s
   eco: wires taken off 99361 nets, 110844 nets to route, guides taken off 369 edited clock nets
   [INFO DRT-0199]   Number of violations = 46467.
   [INFO DRT-0199]   Number of violations = 5635.
   [INFO DRT-0199]   Number of violations = 3327.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:50:10, elapsed time = 00:57:01, memory = 36062.64 (MB), peak = 41630.21 (MB)
   eco: done in 3892 s

No port register was more than 25.0 ps from the mean arrival, so none was
moved (R7: 28 moved, 5 left over the bar). The round split 54 leaves (R7:
74). Its repair ended at +8.2 ps of setup on its own view (R7: -4.7 ps),
with 3,056 hold buffers to reach 15 ps (R7: 2,275).

The second round reads the first round's extraction before its own edits,
which gives the first round's routed figures in the flow's view:

.. code-block:: text

   eco2: before repair, functional mode
   worst slack max -18.2
   tns max -283.2
   worst slack min -3.5

R7's first round read -27.5 ps, -1.50 ns and -5.2 ps at sign-off.

Second round (``eco2``)
-----------------------

.. code-block:: text

   eco_leaf: 21 tree leaves over 17 loads split, 23 leaf buffers added
   eco2: after the leaf split, functional mode
   worst slack max -18.2
   tns max -52.3
   worst slack min -4.0
   [INFO RSZ-0094] Found 89 endpoints with setup violations.
   [INFO RSZ-0046] Found 312 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 299 hold buffers.
   eco2: after repair, functional mode
   worst slack max 10.7
   tns max 0.0
   worst slack min 10.0
   eco2: 328 instances added, 0 removed, 766 nets to route again
   eco2-repair: done in 1066 s
   eco: wires taken off 110406 nets, 111172 nets to route, guides taken off 0 edited clock nets
   [INFO DRT-0199]   Number of violations = 46944.
   [INFO DRT-0199]   Number of violations = 5623.
   [INFO DRT-0199]   Number of violations = 3732.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 986087 um.
   [INFO DRT-0267] cpu time = 09:32:26, elapsed time = 00:54:55, memory = 35604.15 (MB), peak = 45237.17 (MB)
   eco2: done in 3798 s

The router's peak was 45.2 GB of the machine's 47 GB, with only the
sign-off drop check (1.5 GB) beside it; nothing else may share the machine
with these rounds' routing.

The third round reads the second round's extraction before its own edits,
which gives the second round's routed figures:

.. code-block:: text

   eco3: before repair, functional mode
   worst slack max -19.4
   tns max -166.3
   worst slack min -0.4
   eco3: before repair, south of the channel 66.03%

After the second round one endpoint misses hold: ``node_rx_flit[452]`` into
``u_node_rx.port_values[452]``, -0.4 ps at FF, whose capture leaf now hangs
below the second round's split buffer ``eco_leaf_split_1`` and arrives
later than before. The worst setup path is 1.2 ps worse than after the
first round, and the total negative slack is 0.12 ns smaller.

Third round, stopped
--------------------

.. code-block:: text

   [INFO RSZ-0094] Found 382 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 72 buffers, 10 to split loads.
   [INFO RSZ-0051] Resized 420 instances: 95 up, 0 up match, 0 down, 325 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1493 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1339 hold buffers.
   eco3: after repair, functional mode
   worst slack max -35.2
   tns max -179.8
   worst slack min 15.0
   eco3: after legalization, west band 65.03%
   eco3: after legalization, east band 64.83%
   eco3: after legalization, south band 65.19%
   eco3: after legalization, south of the channel 66.21%
   eco3: 1414 instances added, 0 removed, 3680 nets to route again

The third round's view holds the nets that it changes at 1.5 times the
wire resistance and 1.2 times the capacitance, calibrated on R9's layout,
where such nets read that much slower once routed. Here the round's repair
ended 15.8 ps below where it started, and its hold repair to 15 ps over
that pessimistic view added 1,339 hold buffers, taking the west and south
bands over the plan's 65%. On R10's calibration (sign-off 5 to 7 ps below
the view) its routed layout would have read about -40 ps, against -19.4 ps
before it. The round was stopped during the pin access at the end of its repair
step, before it wrote its database, and nothing of it was kept. The chain now goes from the second round to the
threshold-voltage round (``flow/flow.mk``, ``doc/plan.rst``), whose view is
exact, and the third round stays in the flow outside that chain.

Threshold-voltage round on the second round's layout (``eco4``)
----------------------------------------------------------------

The round reads the second round's layout and extraction (``flow/flow.mk``)
and gained two changes, each from a stopped version of it on this layout:

.. list-table::
   :header-rows: 1

   * - Change
     - What the stopped version showed
   * - A path that ends at a clock gate's enable makes the gate itself
       and the buffers above it candidates for the clock step, as a
       flip-flop's leaf and gate are
     - After the data swaps (54 cells, -19.4 to -5.4 ps) the worst path
       ran from ``node_rx_valid`` into the enable of
       ``u_node_rx.u_port_gate.u_icg_clone_22``; the clock step looked only
       above flip-flops, found no candidate and kept no move (-5.4 ps,
       TNS -8.1 ps)
   * - The clock step takes a pass's moves back while hold with the test
       inputs free is under the 4 ps floor or under its own figure before
       the pass, whichever is lower
     - With the gate as a candidate, the step reached +2.9 ps (the gate
       LVT to SLVT, ``clkbuf_4_10_0_clk`` LVT to RVT), and both moves were
       taken back, because hold was already at -0.4 ps, under the 4 ps
       floor, before the pass
   * - A last step slows the data cells (not flip-flops or clock cells) of
       each path under 2 ps of hold by one Vt, keeping a swap where the
       worst setup slack does not fall and TNS falls by no more than 0.1 ps
     - The second round left ``node_rx_flit[452]`` into
       ``u_node_rx.port_values[452]`` at -0.4 ps at FF, behind three hold
       buffers and an input buffer, all LVT

.. code-block:: text

   eco4: before swaps: setup -19.4 ps, TNS -166.3 ps, hold -0.4 ps, hold with the test inputs free -0.4 ps
   eco4: data swap round 1, 54 cells: setup -5.4 ps, TNS -8.1 ps, hold -0.4 ps
   eco4: clock u_node_rx.u_port_gate.u_icg_clone_22 L to SL: setup -2.7 ps, TNS -2.7 ps, hold -0.4 ps
   eco4: clock clkbuf_4_10_0_clk L to R: setup 2.9 ps, TNS 0.0 ps, hold -0.4 ps
   eco4: clock pass 1 at depth 2, 2 moves: setup 2.9 ps, TNS 0.0 ps, hold -0.4 ps, hold with the test inputs free -0.4 ps
   eco4: hold round 1, 4 of 4 cells slowed: setup 2.9 ps, TNS 0.0 ps, hold 0.4 ps
   eco4: after swaps: setup 2.9 ps, TNS 0.0 ps, hold 0.4 ps, hold with the test inputs free 0.4 ps
   eco4: after swaps, 3124 SLVT of 109016 cells (2.87%), 2 clock moves, 4 data cells slowed for hold
   eco4: done in 1494 s

The round's view met setup with +2.9 ps (worst from the router
completion's ``head_slot_valid[2]`` into ``u_rtr_tx.tx_flit[356]``) and hold
with +0.4 ps at FF. The four LVT buffers of the hold path went to RVT and
gained 0.8 ps; no LVT or SLVT data cell was left on it, so the 2 ps target
was not reached, and the worst hold path is now
``u_node_rx.port_values[478]`` into ``g_vc[1].g_entry[0].value[478]``
(+0.4 ps). That margin is thin against a new extraction; sign-off reads it
below.

Regions and cells
-----------------

``make measure`` (region utilization, SLVT share) on each routed layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - West band
     - East band
     - South band
     - South of the channel
     - Densest bin
   * - Base
     - 61.7%
     - 63.0%
     - 62.8%
     - 64.6%
     - 79.0%
   * - First round
     - 64.2%
     - 64.6%
     - 64.6%
     - 66.0%
     - 80.7%
   * - Second round, and the Vt round (no cell moves)
     - 64.4%
     - 64.7%
     - 64.7%
     - 66.0%
     - 80.8%

SLVT is 2.9% of cells on the final layout (3,124 of 109,016).

The area south of the channel goes over the plan's 65% in the first round.
Its cell area there grew from 1,858 to 1,898 um\ :sup:`2`. Counted cell by
cell against the base layout (a scratch census by region, not a project
script), the round's new cells there are 233 hold buffers (17.0 um\
:sup:`2`), 30 wire and 21 slew buffers and 13 clock-split buffers; without
any hold buffer the region would read 65.4%. Over the whole block the
round added 3,859 cells named as hold buffers (the repair's own line says
3,056), and ``make hold-buffers`` classes them:

.. code-block:: text

   base: scan hops 4019, input ports 6686, functional paths 477, total 11182
   eco:  scan hops 6953, input ports 7022, functional paths 1066, total 15041

On the base layout's own extraction, in the flow's view, 2,788 of 28,870
scan inputs had between 0 and 15 ps of hold slack (2,587 of them 10 to
15 ps), under the first round's 15 ps hold margin. The margin is there for
the nets that the round estimates; a scan hop whose nets and clock the
round does not touch is timed on its routed wires and does not need it.
The region bar therefore stays open. Two causes are read here: the area
south of the channel leaves placement at 64.6%, 0.4 points under the bar,
so any round that adds cells there crosses it; and the first round's hold
margin applies to routed scan hops that it did not change.

Sign-off checks in parts
------------------------

The sign-off command, each run into its own folder from the working tree
of this record's commit (hcu.toml unchanged but for comments), alone but
for the flow run named:

.. code-block:: text

   signoff run signoff/hcu.toml --only drc,routing -j 6 -D variant=eco2   (beside the Vt round)
   PASS  routing      6 of 6 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1167 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others

   signoff run signoff/hcu.toml --only slack,electrical,ir,lvs -j 12 -D variant=eco4
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  electrical   13 of 13 items passed, 599 s
   PASS  slack        36 of 36 items passed, 602 s
   PASS  ir           2 of 2 items passed, 899 s
   drop/VDD 2.3086 % (at most 3), 16.2 mV at u_psum_buffer.g_macro[6].u_sram.u_macro (92.664, 140.784)
   drop/VSS 2.2894 % (at most 3), 16 mV at u_psum_buffer.g_macro[2].u_sram.u_macro (60.264, 140.4)
   figures: period_ns=0.889 setup_slack_ns=0.00291 hold_slack_ns=0.000394

Worst slack by mode and corner, from the slack check's own reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - ``func`` SS
     - +2.9
     - +14.9
   * - ``func`` TT
     - +85.1
     - +13.1
   * - ``func`` FF
     - +130.5
     - +0.4
   * - ``shift`` SS, TT, FF
     - +3,893.7, +4,125.1, +4,252.8
     - +14.9, +13.1, +0.4

Sign-off read the Vt round's view exactly: setup +2.9 ps from
``head_slot_valid[2]`` into ``tx_flit[356]``, hold +0.4 ps from
``port_values[478]`` into the VC 1 entry's ``value[478]``. The routing and
DRC checks read the second round's layout; the Vt round changes only the
implant layer under 60 cells (54 data cells to SLVT, a clock gate to SLVT,
a clock buffer and four hold-path buffers to RVT), so they were not run again on the final GDS, and
``make signoff`` reads them there. Not run on this layout: the clock
checks (clock-pin slew, port skew), equivalence, gate-level simulation,
parasitics, power, the project's own scripts and the views.

Against R11
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (R7's chain, sign-off)
     - R13 (the rebuild, sign-off checks in parts)
   * - Setup at SS, ``func``
     - +1.0 ps
     - +2.9 ps
   * - Hold, worst corner and mode
     - +7.7 ps
     - +0.4 ps
   * - Drop, ``VDD`` and ``VSS``
     - 3.28%, 3.61%
     - 2.31%, 2.29%
   * - Regions: west, east, south, south of the channel
     - 65.0%, 65.5%, 65.8%, 65.3%
     - 64.4%, 64.7%, 64.7%, 66.0%
   * - SLVT share
     - 4.2%
     - 2.9%
   * - Timing ECO rounds routed
     - three
     - two

Open after this run
-------------------

- ``make signoff`` from a clean checkout on this layout, which reads the
  clock checks, equivalence of the new netlist, the own scripts and the
  views.
- Hold has 0.4 ps to spare at FF. The hold step of the Vt round can only
  slow LVT and SLVT data cells, and the worst paths' hold buffers are RVT
  now.
- Region utilization: the area south of the channel reads 66.0%, over the
  plan's 65%.
