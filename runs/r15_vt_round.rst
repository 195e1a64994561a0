Run R11: threshold-voltage round on R10's layout
================================================

Run R11 is a fourth ECO round on R10's routed layout that only swaps cells
for their twins of another threshold voltage (``flow/scripts/eco4.tcl``,
flow stage ``eco4``, commit 9742c18). ``make signoff`` reads its layout
from that commit on. No cell moves and no wire is routed again, so the
layout picture is R10's (``r14_layout.png``).

Why a Vt round
--------------

Each of the three routed ECO rounds repaired on a view in which the nets
that it changed were placement estimates, and sign-off read 6.6 to 42 ps
below that view (``r14_third_round.rst``). The kit's RVT, LVT and SLVT
cells of one function and drive have the same size and pin shapes in the
LEF, and their obstructions differ only in the implant layer (``LVTN``,
``SLVTN``), compared for all 212 macros. A Vt swap therefore changes no
wire and no pin, the third round's extraction stays exact, and the round
can be timed in sign-off's own view from start to end. Before any swap the
view read R10's sign-off figures exactly.

On R10's layout the failing paths were already mostly SLVT: the worst
path had three LVT data cells and LVT flip-flops at both ends. So the round
also uses the clock. Where a path still fails after the data swaps, the
leaf buffer and clock gate of its launch and capture flip-flops are tried
one Vt faster and one slower, and a move is kept only if it helps the
block as a whole, since each leaf clocks 8 to 32 flip-flops at both ends of
other paths.

Round
-----

.. code-block:: text

   eco4: 4407 cells in the clock network
   eco4: before swaps: setup -30.9 ps, TNS -2172.5 ps, hold 8.2 ps, hold with the test inputs free 5.9 ps
   eco4: data swap round 1, 292 cells: setup -18.1 ps, TNS -594.3 ps, hold 8.1 ps
   eco4: data swap round 3, 22 cells: setup -13.1 ps, TNS -303.3 ps, hold 8.1 ps
   eco4: data swap round 12, 5 cells: setup -10.2 ps, TNS -142.7 ps, hold 8.1 ps
   eco4: clock u_tag_match.u_occupied_gate.u_icg_leaf L to R: setup -8.8 ps, TNS -93.4 ps, hold 8.1 ps
   eco4: clock u_node_rx.g_vc\[0\].u_pointer_gate.u_icg_clone_1_leaf L to SL: setup -7.1 ps, TNS -53.0 ps, hold 8.1 ps
   eco4: clock u_node_rx.g_vc\[1\].u_pointer_gate.u_icg_leaf L to R: setup -2.7 ps, TNS -11.2 ps, hold 8.1 ps
   eco4: clock u_link_rx.u_port_gate.u_icg_clone_4_leaf L to SL: setup -0.3 ps, TNS -0.3 ps, hold 8.1 ps
   eco4: clock u_link_rx.g_vc\[1\].u_pointer_gate.u_icg_clone_1_leaf SL to L: setup 1.0 ps, TNS 0.0 ps, hold 8.1 ps
   eco4: after swaps: setup 1.0 ps, TNS 0.0 ps, hold 8.1 ps, hold with the test inputs free 5.9 ps
   eco4: after swaps, 4678 SLVT of 112166 cells (4.17%), 12 clock moves

Twelve rounds of data swaps gave 397 cells their SLVT twin and took setup
from -30.9 ps to -10.2 ps. The clock step then kept 12 moves in three
passes: four leaf buffers or gates to RVT at capture ends (the tag
matcher's occupied and issue gates, the node receiver's VC 1 pointer
gate), seven to SLVT at launch ends, and one of those back to LVT. The
round took 20 minutes at 4 threads, with the final report and the GDS.

Three attempts came before this one and were stopped, each on its log:

- With the clock moves judged only at the leaf buffer of the capture end
  and the launch end, the candidates were the root buffers (the path's
  clock pins are listed from the end), and no move was kept (-10.2 ps).
- With a move kept only where TNS fell by 0.5 ps, the round stopped at
  -0.3 ps on one endpoint, where TNS could fall by no more than 0.3 ps.
  The bar is now 0.1 ps.
- With the setup uncertainty raised by 2 ps during the clock step and the
  buffer above the gate tried from the start, the greedy order changed and
  the round stopped at -1.7 ps.

Sign-off
--------

A first ``make signoff`` from a clean checkout of 9742c18 was stopped after
its slack group: every setup and hold item passed and the group failed
only on the ``hcu:slack`` row of ``signoff/pending``, which nothing fell
under any more. The row was taken out (commit 1049e21), and
``make signoff SIGNOFF_FLAGS=--record`` ran again from a clean checkout of
that commit, with the build cache linked in, so that every flow stage kept
its key and only the checks ran (58 minutes for the sign-off command):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1250 s
   OPEN  ir           0 of 2 items passed, 1318 s
           fail drop/VDD: 3.276 % (at most 3), 22.9 mV at u_replicate.g_hold[0].u_hold_gate.u_icg_clone_27 (67.095, 176.85)
           fail drop/VSS: 3.6147 % (at most 3), 25.3 mV at clkbuf_4_11__f_clk (53.136, 189.54)
   PASS  routing      6 of 6 items passed, 1423 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  clocks       16 of 16 items passed, 3477 s
   figures: ... power_mw=98.875 period_ns=0.889 setup_slack_ns=0.000951 hold_slack_ns=0.007723 ...
   SIGNOFF OPEN hcu (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS in ``func`` reads +1.0 ps, as the round's own view did, and
hold +7.7 ps at FF. The DRC and LVS checks pass with the RVT and SLVT
twins in the GDS. The clock checks read 51.1 ps of clock-pin slew at TT
and a port-register spread of 36.3 ps, R10's figures, so the 12 clock
moves stayed inside both limits. Power rose from 98.84 to 98.87 mW
(leakage 1.30 mW at TT). The record is ``runs/signoff.csv``.

The project's own scripts in the same run:

.. code-block:: text

   four_state: PASS
   scan_shift: PASS
   port_register_skew: PASS largest spread 52.0 ps (link) at SS, parasitics from spef
   region_utilization: FAIL densest bin 82.4% at (70, 140) um 0 of 330 bins above the bar of 85%, regions above 65%: west band, east band, south band, south of the channel
   slvt_share: PASS 4.2% (4678 of 112166 cells)
   forwarding_loop_slack: PASS 111.7 ps (lane 3) at SS, clocks propagated, parasitics from spef
   views_check: pass slow_hold_inputs model 2.4 ps (node_rx_flit[48] to u_hcu/node_rx_flit[48]) against 20.7 ps from the sign-off item hold/func/SS, difference -18.3 ps (tolerance 25); ...
   views_check: pass fast_hold_inputs model 1.8 ps (node_rx_flit[416] to u_hcu/node_rx_flit[416]) against 7.7 ps from the sign-off item hold/func/FF, difference -5.9 ps (tolerance 25); ...
   views-check: PASS (routed stage, build/flow/results/asap7/hcu/eco4/6_final.odb)
   make signoff: failed: measure

.. list-table::
   :header-rows: 1

   * - Check
     - R10
     - R11
   * - Setup at SS, func
     - -30.9 ps, 208 endpoints, -2.17 ns
     - +1.0 ps, none missed
   * - Hold, worst of SS, TT and FF, func and shift
     - +7.8 ps
     - +7.7 ps
   * - Drop, VDD and VSS
     - 3.28%, 3.61%
     - 3.28%, 3.61%
   * - Clock-pin slew at TT, port-register spread
     - 51.1 ps, 36.3 ps
     - 51.1 ps, 36.3 ps
   * - SLVT share (``make measure``)
     - 3.8%
     - 4.2%
   * - Region utilization, plan's bar 65%
     - west 65.0%, east 65.5%, south 65.8%, south of the channel 65.3%
     - the same

Not changed
-----------

The drop and the region figures are R10's, because no cell moved. The
drop needs the grid change of the rebuild (``r17_rebuild.rst``), and the
regions need fewer cells after the ECO rounds.
