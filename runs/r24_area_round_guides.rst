Run R19: the area round keeps the resized nets' guides, and a hold ECO
======================================================================

Run R19 runs the area round (``flow/scripts/eco5.tcl``) again on run R17's
first Vt round layout (``eco4``), with the nets of resized cells keeping
their global route, routes it, runs the Vt round again (``eco6``) and a
new hold ECO (``eco7``), and signs the result off with ``make signoff
SIGNOFF_FLAGS=--record``. It ran in a checkout of the head, brought
forward from f82dfd6 to commit 8a638fe for the area round, its routing
and the Vt round, and to commit c12c692 for the hold ECO and the
sign-off, clean at each start, with the build folder of R17 and R18;
every stage up to ``eco4`` kept its key.
The sign-off command ends in SIGNOFF PASS with 28 checks passed, and every
project script of ``make signoff`` passes, region utilization among them
(64.1% south of the channel).

Why R18's routed slew was over the round's view
-----------------------------------------------

Read from the routed DEF files by a scratch script (segment lengths per
layer, vias left out), the net ``net20865``, driven by ``wire20883``,
which R18's round sized from ``BUFx24_ASAP7_75t_R`` to
``BUFx4_ASAP7_75t_R`` (R19's: to ``BUFx16f_ASAP7_75t_R``), and
``net32660``, behind ``wire32678`` and ``wire32026``, which R17's round
sized down from ``BUFx24_ASAP7_75t_L`` to ``BUFx3`` and ``BUFx2`` (R19's:
to ``BUFx6f`` and ``BUFx10``):

.. list-table::
   :header-rows: 1

   * - Net
     - ``eco4`` (before the round)
     - R18, after the round's routing
     - R19, after the round's routing
   * - ``net20865``
     - 187.6 um: M2 1.3, M3 17.0, M4 44.1, M5 112.1, M6 13.2
     - about 195 um: M2 39, M3 132, M4 23
     - 188.5 um: M2 0.9, M3 17.3, M4 44.8, M5 112.3, M6 13.1
   * - ``net32660``
     - 195.1 um: M2 10.1, M3 54.4, M4 15.6, M5 76.0, M6 39.1
     - about 191 um: M2 16, M3 115, M4 22, M5 10, M6 28
     - 194.5 um: M2 10.2, M3 54.0, M4 14.6, M5 75.8, M6 39.8, M7 0.1

(R18's figures were read with a divisor four times too large and are
scaled back here, to the nearest micron; R18's DEF was overwritten by
R19's.) The round took the guides off every net whose pins changed, a
resized cell's nets among them, and ``eco_route.tcl`` gave each a global
route of its own, which put them on M2 and M3, about twice as resistive
per micron as M5 in the platform's RC table. The round's view kept the
extracted wires on M5 (207.6 ps at the worst ``scan_en`` pin after the
change, ``runs/r23_area_round_corners.rst``), and the routed layout read
345.0 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The area round keeps a smaller twin only if each of its pins meets
       a guide of its net on the pin's layer, and a changed net whose
       pins stay in place on cells that were at most resized keeps its
       guides; ``eco_route.tcl`` routes it in detail in them (commit
       8a638fe).
     - The view reads the extracted wires of the resized cells' nets, so
       routing must keep them on the same layers. Guides are 0.57 um
       cells and a pin is 0.22 um tall, so a pin often crosses into a
       cell that is not a guide: of the first 64,946 cell pins of
       ``eco4``, 41,596 lie inside one M1 guide and 64,930 meet one.
   * - A hold ECO stage, ``eco7`` (``flow/scripts/eco7.tcl``, commit
       c12c692): the flip-flop that launches each path under 2 ps of hold
       one Vt slower, kept where the worst setup slack and both hold
       figures do not fall and total negative slack falls by no more
       than 0.1 ps. ``eco7`` is now the final layout.
     - The Vt round's hold step slows data cells only and stopped at
       -1.6 ps (below).

The area round
--------------

.. code-block:: text

   eco5: before the round, south of the channel 66.28%
   eco5: 5 hold endpoints under 5.0 ps before the round (test inputs free)
   eco5: hold buffer pass 1, 537 taken out: setup -64.2 ps, TNS -2885.7 ps, hold -1.8 ps (test inputs free)
   eco5: hold buffer pass 2, 33 taken out: setup -64.2 ps, TNS -2885.7 ps, hold -1.8 ps (test inputs free)
   eco5: hold buffer pass 3, 4 taken out: setup -64.2 ps, TNS -2885.7 ps, hold -1.8 ps (test inputs free)
   eco5: 574 hold buffers taken out, 41.84 um2
   eco5: 578 data cells with a smaller twin in the regions over the target
   eco5: 340 data cells sized down, 20.91 um2
   eco5: after sizing: functional mode setup 3.0 ps, TNS 0.0 ps, hold -1.8 ps; test inputs free: setup -64.2 ps, hold -1.8 ps
   eco5: after the round, south of the channel 64.10%
   eco5: 576 of the 1092 changed nets keep their guides
   eco5: 0 instances added, 574 removed, 340 resized, 1092 nets to route again
   eco5-repair: done in 1036 s

The hold buffers are R18's. The guide rule keeps some large buffers at
their size: 340 data cells give 20.91 um\ :sup:`2` where R18's 229 gave
23.81 um\ :sup:`2`, and the region reads 64.10% in the view, over the
64.0% target and under the 65% bar. The view's hold of -1.8 ps is R18's
(``u_link_tx.tx_flit[452]``'s scan input, below).

Routing, the Vt round again and the hold ECO
--------------------------------------------

.. code-block:: text

   eco: wires taken off 109519 nets, 110611 nets to route, guides taken off 0 edited clock nets
   eco: routing 516 nets without guides globally
   [INFO DRT-0199]   Number of violations = 46752.
   [INFO DRT-0199]   Number of violations = 5570.
   [INFO DRT-0199]   Number of violations = 3422.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:41:17, elapsed time = 00:38:18, memory = 34980.92 (MB), peak = 41881.30 (MB)
   Total wire length = 986181 um.
   eco5: done in 2629 s
   eco4: before swaps: setup 0.5 ps, TNS 0.0 ps, hold -4.0 ps, hold with the test inputs free -4.0 ps
   eco4: data swap round 1, 20 cells: setup 3.7 ps, TNS 0.0 ps, hold -4.0 ps
   eco4: hold round 1, 4 of 4 cells slowed: setup 3.7 ps, TNS 0.0 ps, hold -1.6 ps
   eco4: after swaps, 3416 SLVT of 108453 cells (3.15%), 0 clock moves, 4 data cells slowed for hold
   eco6: done in 692 s

(Four of the router's iterations, at 2, 1, 1 and 1 violations, are left
out above.) The router left no marker. The Vt round's slew report lists
no pin over 320 ps (R18: eight, up to 345.0 ps). Its hold step stopped at
-1.6 ps: the worst path, the scan input of ``u_link_tx.tx_flit[452]``
from ``u_rtr_rx.g_vc[0].g_entry[0].value[444]`` (LVT) through
``hold29539`` (``BUFx2_ASAP7_75t_R``), has no LVT or SLVT data cell left,
and the round leaves flip-flops alone. ``make signoff`` was started on
``eco6`` and stopped in its first seconds, once this was read.

A scratch script on ``eco6`` with its extraction (not a project script)
tried the cells of that path one at a time: ``value[444]`` to RVT gave
hold +2.16 ps and left setup at +3.71 ps, the next worst hold endpoint
being another scan hop at +2.16 ps. The hold ECO then ran as a stage:

.. code-block:: text

   eco7: before swaps: setup 3.7 ps, TNS 0.0 ps, hold -1.6 ps, hold with the test inputs free -1.6 ps
   eco7: u_rtr_rx.g_vc\[0\].g_entry\[0\].value\[444\]$_DFF_P_ L to R: setup 3.7 ps, hold 2.2 ps, hold with the test inputs free 2.2 ps
   eco7: round 1, 1 of 1 launching flip-flops slowed: setup 3.7 ps, TNS 0.0 ps, hold 2.2 ps, hold with the test inputs free 2.2 ps
   eco7: 1 flip-flops slowed for hold
   eco7: done in 649 s

Its first start took each path's first pin for its startpoint, but a
path's pins run from the endpoint back, so it tried the capturing
flip-flop, kept nothing, and was stopped; the committed script takes the
flip-flop whose output is on the path.

.. image:: r24_final_layout.png
   :width: 400
   :alt: Routed final layout of run R19 (eco7), cells coloured by unit

The picture is the final layout (``eco7``'s ``6_final.def``) drawn by
``flow/scripts/layout_picture.py``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the same checkout at commit
c12c692, on the final layout (``eco7``), with ``make reg-clk-paths`` on
4 threads beside it for its first minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 424 s
   PASS  slack        36 of 36 items passed, 426 s
   PASS  drc          3 of 3 items passed, 986 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1023 s
   PASS  rtl          7 of 7 items passed, 1141 s
           note: not a full proof: 14 of 89717 compare points rest on 20000 random cycles (u_node_completion.g_age[0].row_bits[0], u_node_completion.g_age[1].row_bits[1], u_node_completion.g_age[2].row_bits[2] and 11 more)
   PASS  clocks       16 of 16 items passed, 2737 s
   SIGNOFF PASS hcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes: lock, size, placement, structure, grid, design,
equivalence, bench, macros, crossings, coverage, LVS, parasitics,
electrical, slack, corners, power, gate-level simulation (24 of 24), drop,
DRC, routing, mutants, ``rtl``, clocks, constrained, exceptions, SDC and
goals. The figures are in ``runs/signoff.csv``; from the report:

.. code-block:: text

   setup/func/SS : 0.003706 ns (at least 0), u_link_rx.g_vc[0].g_header_head.header_select[0]$_DFF_P_/QN to u_tag_match.err_class$_SDFF_PP0_/D
   hold/func/FF : 0.00216 ns (at least 0), u_accum.r_values[204]$_DFF_P_/QN to u_accum.g_lane[6].u_lane.operand[10]$_DFF_P_/SI
   hold/shift/SS : 0.020412 ns (at least 0), node_rx_flit[154] to u_node_rx.port_values[154]$_DFF_P_/D
   slew/func/TT : 56.32 ps (at most 60), u_link_rx.g_vc[0].g_entry[0].value[369]$_DFF_P_/CLK; 0 of 28875 pins over
   slew/func/SS : 0 pins over; worst _134213_/A 0.2946 ns (at most 0.32)
   slew/func/FF : 0 pins over; worst u_rtr_rx.g_vc[1].g_entry[3].u_entry_gate.u_icg_clone_33/SE 0.2466 ns (at most 0.32)
   port_skew/func/SS/clk : 0.025452 ns (at most 0.04445), u_link_rx.port_values[417]$_DFF_P_/CLK at 0.3521, mean 0.3266; 0 of 3400 port registers over
   drop/VDD : 2.3071 % (at most 3), 16.1 mV at u_psum_buffer.g_macro[6].u_sram.u_macro (92.664, 140.784)
   drop/VSS : 2.2944 % (at most 3), 16.1 mV at u_psum_buffer.g_macro[2].u_sram.u_macro (60.264, 140.4)

Hold at FF is +2.2 ps, the hold ECO's view to within 0.1 ps. The worst
hold path is the scan hop that the hold ECO's view read second
(+2.16 ps). The crossing check takes ``rdata_hold`` into ``reg_rdata``
under the qualified entry on this layout, and the equivalence and
``rtl`` checks compare it with the head's RTL.

The project's scripts in ``make signoff``:

.. code-block:: text

   four_state: PASS
   scan_shift: PASS
   port_register_skew: PASS largest spread 41.7 ps (link) at SS, parasitics from spef
   region_utilization: west band                   4384       6924         63.3%    35%
   region_utilization: east band                   5284       8223         64.3%    62%
   region_utilization: south band                  5839       9021         64.7%    62%
   region_utilization: south of the channel        1844       2877         64.1%    62%
   region_utilization: PASS densest bin 83.2% at (130, 120) um
   slvt_share: PASS 3.1% (3416 of 108453 cells)
   forwarding_loop_slack: PASS 86.8 ps (lane 7) at SS, clocks propagated, parasitics from spef
   views_check: 0 failures
   views-check: PASS (routed stage, build/flow/results/asap7/hcu/eco7/6_final.odb)
   make signoff: every part passed

The views check passes its 24 items; the SS hold model's worst input
(``node_rx_flit[154]``) reads 1.6 ps where sign-off reads 20.4 ps, within
its 25 ps tolerance (the views are timed without the SDC's driving cell).

``make reg-clk-paths`` on this layout: worst setup slack in the
``reg_clk`` group +4,809.5 ps at SS (``scan_out[16]``) and +4,816.2 ps at
a ``reg_`` port (``reg_ack``); worst hold +15.0 ps at FF (the scan input
of ``reg_rdata[0]``) and +18.8 ps from a ``reg_`` port (``hold_addr[1]``).

Times
-----

``eco5-repair`` 1,036 s, ``eco5`` 2,629 s, ``eco6`` 692 s, ``eco7``
649 s; the sign-off command about 45 minutes, the project's scripts and
the views about 13 minutes.

Weaknesses
----------

- Hold at FF has 2.2 ps to spare, on a scan hop. The hold ECO stops at
  its 2 ps target.
- The guide rule is read from the guides of the source layout; that the
  detailed router reached every resized cell's pins inside them is shown
  by the router's result (no marker, every net wired), not checked pin by
  pin.
- The hold ECO slows only flip-flops that are LVT or SLVT; a path whose
  launching flip-flop is already RVT is left as it is, and the stage then
  reports hold under 0 ps in its log without stopping (sign-off's hold
  check reads the result).
