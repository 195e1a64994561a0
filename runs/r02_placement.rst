Trial placement at SS
=====================

Three placements were run on the designed floorplan, each through
synthesis, floorplan, scan replacement, power grid, global placement with
chain stitching, repair of slew and capacitance, and detailed placement.
Timing is read at SS (0.63 V, 100 C) with 5% derates, 27 ps setup
uncertainty and placement parasitics, in functional mode. No timing repair
runs before the clock tree, so these are the RTL's own paths.

.. list-table:: Placed timing
   :header-rows: 1

   * - Run
     - RTL
     - ``LANES``
     - Synthesized cells
     - WNS (ps)
     - TNS (ns)
   * - P1
     - ``c9ad6dc``
     - 16
     - 95,108
     - -218.4
     - -1,105.8
   * - P2
     - stage A restructure, before ``062daaa``
     - 8
     - 86,918
     - -167.5
     - -936.0
   * - P3
     - ``062daaa``
     - 8
     - 85,623
     - -244.3
     - -487.8

P3 was placed in 26 minutes to global placement and 35 minutes in all, on
8 threads. Its core is 148.2 x 222.5 um (aspect 1.50) at 56.0% utilization
of the scan-inserted cells and macros. P1's core was 149.9 x 224.6 um. Cells
by flavour: 88,834 LVT, 231 SLVT (0.3%) and 155 RVT (the clock gates).

P2 and P3
---------

In P2 nearly every failing endpoint lay on the stage A loop: head select,
head multiplexer, 32-way tag compare, grant, ``head_pop``, and back into the
ingress count, pointers and head select (about 1,005 ps against 835 ps). The
change in ``062daaa`` gave stage A a registered copy of each head header and
selected every ingress register between precomputed pop and no-pop values.
That halved the total negative slack, and the ingress count and pointer
endpoints that led P2 now pass with over 470 ps to spare. The worst
endpoints moved to other groups, and the worst slack did not improve.

.. list-table:: P3, failing endpoints among the 400 worst, by register group
   :header-rows: 1

   * - Group
     - Endpoints
     - Cause
   * - ``u_tag_match.g_entry``, ``occupied``, ``open_count``, ``reserved``
     - 157
     - stage M table update: registered grant, entry select, arrival count,
       last flag, release, quota and reservation counters (worst -244 ps)
   * - ``u_rtr_completion``, ``u_node_completion``
     - 105
     - completion queue slot and age update on push and take
   * - ``u_link_rx``, ``u_node_rx``, ``u_rtr_rx``
     - 100
     - the new ``fifo_header`` copy and the remaining ``head_pop`` fan-out
       (worst -153 ps)
   * - lane sums (``push_flit``)
     - 3
     - SRAM read (240 ps with the 10% derate), half and old-value select,
       then the 32-bit add (-158 ps)

The forwarding loop itself passes: sum register, forwarding mux, adder and
sum register take 747 ps, slack +108.9 ps in P3 (+92.1 ps in P2). The adder
after the SRAM read takes about 530 ps, because ABC does not keep the written
Kogge-Stone carry tree.

Remaining cause and next changes
--------------------------------

The target of WNS no worse than -45 ps at placement is missed in P3 by about
200 ps. The misses are spread over four groups of RTL paths of 20 to 25 logic
levels, not one path. These changes are planned, in this order: register the
per-entry arrival and release update of stage M in two steps (the release is
only needed by stage A a cycle later), move the completion queue's age and
free-slot update off the take path, register the ``head_pop`` fan-out in the
ingress, and keep the lane adder's structure through synthesis (or repair
its cells to SLVT, which is within the 28% share). Each change is judged at
placement before routing starts.

Not run: timing repair, clock tree, global route and congestion map, hold,
shift mode and region utilization.
