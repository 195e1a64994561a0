Run R12: rebuild with the register copies and the halo-edge straps
==================================================================

Run R12 rebuilds ``hcu`` from synthesis with four changes at once, each
from a diagnosis on R10's layout:

- the register copies of run S3 (``r16_register_copies.rst``), for the
  high-fanout start points of R10's setup paths
- an M9 strap of one net over each of three macro halo edges, with a rail
  stack from every row of that net that ends there
  (``flow/scripts/pdn_halo_straps.tcl``), for R10's drop
- the tree's free-running leaf nets named apart from their buffers
  (``flow/scripts/cts_prepare.tcl``), which the first ECO round had to
  rename
- the drop analysis feed points regenerated for the new straps
  (``signoff/hcu_bumps.toml``)

It ran at the flow's pinned thread counts into a build folder of its own,
beside R11's sign-off, and was judged at global routing. CI's floorplan
check then failed on the merged flow (``strap_layer``: supply wires on M4,
M6 and M7), because the new stacks' landings were drawn as stripes, where
pdngen draws its own as fill shapes. With the landings as fill shapes
(commit 4b6e44a) every stage from the floorplan ran again and gave the
same slack, clock and cell figures as below, to the last digit shown. The
stage times below are the first run's; the rerun took 222, 1,275, 1,226 and
2,803 s for the floorplan, placement, tree and global routing, with CI
running beside it. The pictures are of the rerun. Detailed routing was started after it, and had not finished when
this record was written.

.. image:: r17_layout.png
   :width: 400
   :alt: hcu after global routing, run R12, cells coloured by unit

Why the straps
--------------

R10's worst drop points were a clock gate (VDD, 3.28%) and a clock buffer
(VSS, 3.61%) at the ends of rows that stop at a macro halo. Summed along the
sign-off check's own segment currents and voltages from each point to its
feed point, the drops were:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD, clock gate at (67.1, 176.9)
     - VSS, clock buffer at (53.1, 189.5)
   * - M1 and M2 rail, with V1
     - 9.59 mV (42%)
     - 12.39 mV (49%)
   * - V2 to V7, one cut each
     - 6.06 mV
     - 6.26 mV
   * - V8
     - 0.94 mV
     - 0.53 mV
   * - M8
     - 3.47 mV (15%)
     - 0
   * - M9
     - 2.88 mV (13%)
     - 6.11 mV (24%)

An inner row end is at most 5.4 um from a stack of its net and is fed from
both sides. At these halo edges the nearest stack of one net was 7.3 to
8.0 um away and on one side only, which about doubles the rail drop, and
the cells at the row ends are clock cells. No VSS bump covers the west
column. New straps and stacks only where the routed wires left room cannot
reach 3%: on a copy of R10's layout with M9 straps at four halo edges and
stacks at the 435 free sites of 2,020, the check read 3.12% and 3.46%. With
the three straps and every rail end stacked, as the floorplan can build
them, it read 2.37% and 2.36% (2.30% and 2.29% with regenerated feed
points), the worst points then at the macros. That copy is not a legal
layout (its stacks cross R10's signal wires), so these are estimates for
the rebuild, not sign-off figures.

Stages
------

.. code-block:: text

   synth: done in 231 s
   floorplan: core 148.608 x 222.480 um, utilization 56.22%, aspect 1.497
   pdn_halo_straps: VSS west edge at 54.084 um: 51 V8 crossings, 252 stacks
   pdn_halo_straps: VDD east edge at 66.444 um: 50 V8 crossings, 253 stacks
   pdn_halo_straps: VSS west edge at 86.484 um: 51 V8 crossings, 252 stacks
   floorplan: done in 181 s
   place: done in 1144 s
   clock_report: tree: flip-flop insertion at SS mean 345.0 ps, min 158.1, max 367.6 (28874 flops)
   clock_report: tree: 1820 clock gates, 407 lead their flops by over 60 ps, worst 74.4 ps (u_link_tx.u_output_gate.u_icg_clone_41, 32 flops)
   cts: done in 959 s
   grt_repair: before timing repair
   worst slack max -69.0
   worst slack min -33.4
   [INFO RSZ-0032] Inserted 1869 hold buffers.
   clock_report: global route: flip-flop insertion at SS mean 356.4 ps, min 161.4, max 391.8 (28874 flops)
   clock_report: global route: worst clock-pin slew at SS 104.9 ps (u_node_rx.port_values[345]$_DFF_P_/CLK), 467 pins over 60 ps
   grt_repair: after timing repair
   worst slack max -18.1
   tns max -265.0
   worst slack min 6.2
   grt: done in 2510 s

Global routing left no overflow, with 34.0% of the routing resource used
(R7's base 34.7%). In the congestion map no layer cell is over capacity,
and the fullest reads 99%.

.. image:: r17_congestion.png
   :width: 300
   :alt: Global-route congestion of run R12

Against R7's base
-----------------

R7's base is the same flow on R10's RTL and grid (commit 41348f0), read
from its own logs and its global-route database.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7's base
     - R12
   * - Flip-flop insertion after the tree, mean at SS
     - 366.8 ps
     - 345.0 ps
   * - Setup after the tree, before its repair
     - -293.2 ps
     - -256.3 ps
   * - Setup at global routing, before and after repair
     - -59.6 ps, -22.8 ps (TNS -1.06 ns)
     - -69.0 ps, -18.1 ps (TNS -0.27 ns)
   * - Hold at global routing after repair
     - -6.8 ps
     - +6.2 ps
   * - Hold buffers at the tree and at global routing
     - 9,255 and 830
     - 9,313 and 1,869
   * - Global-route repair time
     - 4,749 s
     - 2,036 s
   * - Standard cells (``make measure``)
     - 111,022
     - 109,340
   * - Regions: west, east, south, south of the channel
     - 61.9%, 63.5%, 63.3%, 63.2%
     - 61.7%, 63.0%, 62.8%, 64.6%

Setup after global routing has a quarter of R7's total negative slack and
a worst path 4.7 ps better, and hold is met where R7 left it at -6.8 ps,
for 1,039 more hold buffers. The area south of the channel is 1.4 points
fuller and 0.4 points under the plan's bar, before any ECO round.

Not reached
-----------

Detailed routing (about an hour at 14 threads, 42 GB) could not run beside
R11's sign-off on the machine's 47 GB. It was started once the rerun's
global routing had ended and had not finished when this record was
written, and the final report, the ECO rounds and any sign-off of this
layout had not run. The drop, DRC and routing of the new straps, the equivalence
of the new netlist and the region figures after the ECO rounds are
therefore open.
