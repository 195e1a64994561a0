Run R6: timing ECO with a full reroute
======================================

Run R6 repeats the timing ECO on R5's routed base layout with the changes
below. Synthesis, the floorplan, placement, the tree, global and detailed
routing are R5's, reused by their input keys.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in R5
     - Where
   * - The router routes every signal net again from its guides
     - Routing only the changed nets, with the others held as special
       wiring, left 80 rule hits, 4 DRC errors and a short, which the
       router did not check against the held wiring
     - ``flow/scripts/eco_route.tcl``, ``flow/flow.mk``
   * - Setup repair runs with ``scan_en`` and ``test_mode`` held at 0,
       without gate cloning, and slew repair runs again after it
     - The repair spent its moves on the clones' test enables, which
       neither mode times, and cloned a buffer onto the ``scan_en`` tree
       over 100 um from its driver (``clone33422``, 361.8 ps at SS)
     - ``flow/scripts/eco.tcl``
   * - Setup margin 20 ps, hold margin 15 ps (were 10 and 10)
     - The repair ended at -1.1 ps and +10.0 ps on its own view, and
       sign-off read -22.0 ps and -0.08 ps
     - ``flow/scripts/eco.tcl``
   * - A slow leaf is split into groups of at most eight flops, each
       group on a copy of the driver at its centre
     - A split in halves left 24 clock pins over 60 ps at TT (76.3 ps)
     - ``flow/scripts/eco_clock.tcl``
   * - Port registers are found by their database names, measured after
       the splits, and moved beyond 30 ps
     - The clock step keyed the arrivals by the timer's names, which do
       not escape a bus index, so it found no indexed register and moved
       none; sign-off read 8 port registers over 44.45 ps
     - ``flow/scripts/eco_clock.tcl``

Clock edits
-----------

The clock step now reads every port register:

.. code-block:: text

   eco_clock: 44 clock leaves split, 126 drivers added
   eco_clock: mean arrival slow 326.5 fast 210.8 ps, 3282 port registers, worst +48.0 ps from the mean, 21 moved, 3 left: u_link_tx.tx_flit\[369\]$_SDFF_PN0_ +34.2 ps, u_link_tx.tx_flit\[370\]$_SDFF_PN0_ +34.2 ps, u_rtr_rx.port_flit\[407\]$_DFF_P_ +30.3 ps

Its worst, ``u_rtr_tx.tx_flit[395]`` at +48.0 ps, is the register that
sign-off read at +47.1 ps in R5. The three that stay have no leaf of their
own branch within reach that arrives more than 5 ps nearer the mean.

Repair
------

.. code-block:: text

   eco: before repair
   worst slack max -28.3
   worst slack min -6.2
   [INFO RSZ-0094] Found 804 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1598 hold buffers.
   eco: after repair
   worst slack max -5.4
   tns max -15.5
   worst slack min 15.0
   eco: 4051 instances added, 9825 nets to route again

With the test inputs held, setup repair worked on functional paths only and
ended at +0.1 ps on its own view, 138 endpoints short of the 20 ps margin.
Hold repair then took the worst setup slack back to -5.4 ps. The 5 ps of
extra hold margin raised the hold buffers from 556 to 1,598, most of them
on scan hops (``SI`` pins).

Slew repair did not clear the ``scan_en`` tree. Its second pass found 32
nets over the limit and changed none of them, because the resizer buffers
by its own estimate of the wire, which reads them below the limit. Nine
test enables of the router receiver's clock-gate clones stay over 320 ps on
the ECO's view (345.8 ps at most).

Routing
-------

The first routing attempt stopped while it read the guides:

.. code-block:: text

   [ERROR DRT-0222] Pin u_rtr_rx.u_port_gate.u_icg_clone_25_leaf/Y is not visited by any guide
   [ERROR DRT-0222] Pin u_rtr_tx.u_output_gate.u_icg_clone_27_leaf/Y is not visited by any guide

These are the leaves that gave up port registers. The clock step edits the
clock nets before the incremental global route starts, so they kept the
base flow's guides, which no longer fit their pins. The routing step now
takes the guides off every edited clock net (210) and routes them globally
again, with the nets that had none (224 in all).

The second attempt routed all 111,744 signal nets from their guides at 12
threads in 56 minutes and held 43.2 GB at its peak, 3.8 GB short of the
machine's memory. Its markers by iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45014.
   [INFO DRT-0199]   Number of violations = 5548.
   [INFO DRT-0199]   Number of violations = 3324.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1002550 um.

The wire is 1,002,550 um, against 1,000,497 um on R5's ECO layout.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
da41cf4, whose stages it reused by their input keys:

.. code-block:: text

   SIGNOFF FAIL hcu (not signed off): 21 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing, DRC and LVS checks failed only on their pending rows, under
which nothing failed any more (``fail pending/*: nothing fails under the
pending row``), and the rows were then removed. The other misses:

.. list-table::
   :header-rows: 1

   * - Check
     - R5, ECO
     - R6
   * - Setup at SS, func
     - -22.0 ps, 178 endpoints, -1.00 ns
     - -26.2 ps, 146 endpoints, -0.98 ns
   * - Hold
     - -0.08 ps at FF, 1 endpoint
     - -15.0 ps at SS, -4.4 ps at TT, -1.8 ps at FF, 1 endpoint
   * - Slew over 320 ps (SS, FF)
     - 4, 11 pins
     - 8, 9 pins
   * - Clock-pin slew at TT
     - 76.3 ps on 24 pins
     - 60.2 ps on 2 pins
   * - Port-register skew at SS
     - 47.1 ps, 8 registers over
     - 33.0 ps, none over
   * - IR drop, ``VDD`` and ``VSS``
     - 3.25%, 3.48%
     - 3.25%, 3.55%
   * - Routing rule hits, DRC, LVS shorts
     - 80, 4 errors, 1
     - none, pass, none
   * - Power at TT
     - 97.5 mW
     - 97.7 mW

The worst setup path is the one of R5, from the node receiver's taken
pointer (``u_node_rx.g_vc[0].taken_ptr[1]``) into the accumulator's value
register (``u_accum.r_values[142]``). The tag matcher's occupied bits
follow: read on their own on the ECO database with its SPEF at SS and FF,
``u_tag_match.occupied[5]`` and ``[9]`` stand at -16.4 ps.

The hold miss is new. The clock gate of the node receiver's port flits
(``u_node_rx.u_port_gate.u_icg_clone_15``, an ``ICGx2``) drove one leaf
buffer before the ECO and drives four after the split, with 14.5 fF on its
output. Sign-off reads 91.6 ps of slew there and a 61.8 ps delay, where a
clone that drives one leaf reads 24.1 ps in the same report, so the port
register ``u_node_rx.port_flit[157]`` is clocked late, and its input path
from ``node_rx_flit[157]`` misses hold by 15.0 ps at SS. The ECO estimated the gate's new wire from the placement and
saw the path at its 15 ps margin. A split must copy the clock gate with its
leaf, or stop at two groups where the gate is small.

The clock-pin slew now misses by 0.2 ps on two flops of the router
receiver's entry 3 (``u_rtr_rx.g_vc[0].g_entry[3].value[101]``).

The slew misses are 8 to 9 test enables of the router receiver's clock-gate
clones on the ``scan_en`` tree. A trial on R6's layout (``repair_design``
with the layout's SPEF, not saved) left them at 15% slew margin and cleared
every slew miss at 40%, with 517 buffers in 551 nets and 262 cells resized.

The drop is R5's, within 0.07 points, at the same standard cells beside the
west macro column. The grid has not changed since R5, and a change there
needs a new floorplan.

The ``reg_clk`` paths were read on their own on the ECO database with its
SPEF at SS and FF: worst setup slack in the ``reg_clk`` group +4,756.2 ps
(``scan_out[16]``), worst hold slack +14.8 ps (the scan input of
``hold_wdata[7]``) and +15.4 ps from a ``reg_`` port (``hold_addr[4]``).

The project's own checks
------------------------

``make signoff`` ran them after the sign-off command, on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R6
   * - Four-state reset check
     - pass
   * - Scan shift simulation
     - pass, 17 chains (0 and 8 of 1,791 flops, chain 16 of 37, the others
       of 1,792)
   * - Port register skew
     - pass, largest spread 49.6 ps (router interface) at SS
   * - Region utilization
     - pass, regions 31.1% to 64.5%, densest 10 um bin 80.0%
   * - SLVT share
     - pass, 3.6% of cells
   * - Forwarding loop slack
     - pass, +114.4 ps (lane 3) at SS
   * - Views check
     - fails three of eight slack comparisons: output hold at SS (model
       +40.4 ps against sign-off), input setup at SS (+28.1 ps against the
       database) and at FF (+27.6 ps against sign-off), with a 25 ps
       tolerance (R6's table in ``doc/integration.rst``, since replaced by R7's)

``make signoff`` ended with ``make signoff: failed: signoff views``.

Not run
-------

A second ECO round on R6's layout was not run, because each round routes
the whole block again (56 minutes) and needs a full sign-off after it. The
leaf naming in ``cts_prepare.tcl`` is not yet fixed at its cause.

Next
----

- Split a slow leaf by copying its clock gate with the leaf buffer, or cut
  it only in halves where the gate is an ``ICGx2``, so that the gate's own
  output stays fast; and fix the hold on ``node_rx_flit[157]``.
- Give slew repair a 40% margin on the ``scan_en`` tree, or split that net's
  loads by hand.
- Setup: the ECO's repair cannot pass +0.1 ps on its own view. The worst
  paths (node receiver into the accumulator, the tag matcher's occupied
  bits) need a change of logic or placement, not more repair.
- The drop needs a denser grid beside the west macro column, which comes
  with a new floorplan.
