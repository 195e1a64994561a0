First synthesis and the choice of LANES
=======================================

The full-size RTL was synthesized twice with the project flow (Yosys through
ORFS, slang front end, ABC with the empty adder map, LVT cells at SS), once
with ``LANES`` = 16 and once with ``LANES`` = 8. Both runs came from commit
``c9ad6dc``; the second differed only in ``hcu_pkg``. Each took about four
minutes.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Figure
     - ``LANES`` = 16
     - ``LANES`` = 8
   * - Cells, flat netlist
     - 95,108
     - 92,349
   * - Cell area (um2, before scan)
     - 17,085
     - 16,609
   * - Flip-flops
     - 29,406
     - 28,363
   * - Inverters and buffers among the cells
     - 19,640
     - 19,641

.. list-table:: Cells per unit, hierarchical count before flattening
   :header-rows: 1

   * - Unit
     - Instances
     - Cells at 16
     - Cells at 8
     - Flip-flops at 16
   * - ``hcu_ingress``
     - 3
     - 66,060
     - 66,060
     - 14,766
   * - ``hcu_completion``
     - 2
     - 20,222
     - 20,326
     - 7,760
   * - ``hcu_tag_match``
     - 1
     - 13,031
     - 12,726
     - 1,936
   * - ``hcu_egress``
     - 3
     - 7,295
     - 7,295
     - 1,677
   * - ``hcu_accum_lane``
     - 16 or 8
     - 6,864
     - 3,432
     - 1,584
   * - ``hcu_accum``
     - 1
     - 5,348
     - 5,151
     - 645
   * - ``hcu_replicate``
     - 1
     - 4,883
     - 4,883
     - 1,101
   * - ``hcu_reg_port``, ``hcu_regs``, ``hcu_sync``
     - 6
     - 1,115
     - 1,115
     - 231
   * - ``hcu_clock_gate``
     - 154 or 130
     - 308
     - 260
     - 0

The hierarchical count is taken before cross-boundary optimization, so it
overstates the flat netlist. It still shows where the size is: the three
ingress buffers (six 4-entry FIFOs of 544 bits with their head and taken-flit
multiplexers) and the two 7-entry completion queues hold about two thirds of
the cells. The lanes, which the specification expected to set the size, hold
less than a tenth.

Decision
--------

``LANES`` is set to 8, because 92,349 cells lies nearer the specification's
estimate of 48,000 placed cells than 95,108. The accumulators then take one
flit every two cycles, which the specification accepts. The bench passed all
twelve runs at both sizes before the change (``accum_flits_per_kcycle`` 1,000
at 16 and 500 at 8, no bubble).

Both counts are about twice the estimate. The estimate counted the flip-flops
well (about 28,000 planned, 29,406 found) but not the multiplexing of the
544-bit buffers, nor the inverter that ASAP7's ``DFFHQN`` flip-flops need on
their only output. Nothing was added or removed to move the count. The core is
sized from the real scan-inserted area at 56%, so the outline grows with it.
