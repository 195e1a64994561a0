Run R14: make signoff on the rebuild's final layout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
4361157 with the build cache of run R13 linked in, so every flow stage,
from synthesis to the threshold-voltage round (``eco4``), kept its input
key and only the checks ran. Nothing else heavy ran beside the sign-off
command; the area round's repair (``eco5.tcl``, run R15) ran beside the
project's own scripts at four threads, in another build folder.

Sign-off command
----------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 466 s
   PASS  parasitics   3 of 3 items passed, 852 s
   PASS  electrical   13 of 13 items passed, 853 s
   PASS  slack        36 of 36 items passed, 859 s
   PASS  corners      11 of 11 items passed, 859 s
   PASS  power        4 of 4 items passed, 964 s
   PASS  gatesim      24 of 24 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 1699 s
   PASS  routing      6 of 6 items passed, 1751 s
   PASS  rtl          7 of 7 items passed, 1915 s
   PASS  exceptions   3 of 3 items passed, 4224 s
   PASS  constrained  19 of 19 items passed, 4226 s
   PASS  clocks       16 of 16 items passed, 4226 s
   PASS  sdc          21 of 21 items passed, 4229 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command passes the block for the first time: every check
passed or had nothing to judge (the lines above are the later ones; lock,
size, placement, structure, design, grid, macros, coverage, equivalence
with the synthesized netlist, bench and crossings passed in the first four
minutes). ``signoff/pending`` is empty, so no failure stood under it.

Items read from the command's report:

.. code-block:: text

   setup/func/SS : 0.00291 ns (at least 0), u_rtr_completion.head_slot_valid[2]$_DFF_P_/QN to u_rtr_tx.tx_flit[356]$_DFF_P_/D
   hold/func/FF : 0.000394 ns (at least 0), u_node_rx.port_values[478]$_DFF_P_/QN to u_node_rx.g_vc[1].g_entry[0].value[478]$_DFF_P_/D
   hold/shift/FF : 0.000394 ns (at least 0), the same path
   setup/shift/SS : 3.8937 ns (at least 0)
   slew/func/SS : 0 pins over; worst u_link_tx.u_output_gate.u_icg_clone_3/SE 0.2686 ns (at most 0.32)
   slew/func/FF : 0 pins over; worst clone20645/A 0.2725 ns (at most 0.32)
   slew/func/TT (clocks) : 59.368 ps (at most 60), u_node_rx.g_vc[1].g_entry[0].value[274]$_DFF_P_/CLK; 0 of 28874 pins over
   port_skew/func/SS/clk : 0.027724 ns (at most 0.04445), u_link_rx.port_values[307]$_DFF_P_/CLK at 0.3369, mean 0.3091; 0 of 3400 port registers over
   drop/VDD : 2.3086 % (at most 3), 16.2 mV at u_psum_buffer.g_macro[6].u_sram.u_macro (92.664, 140.784)
   drop/VSS : 2.2894 % (at most 3), 16 mV at u_psum_buffer.g_macro[2].u_sram.u_macro (60.264, 140.4)
   registers (rtl) : 29054 of 29068 registers' next states proved equal to the RTL
   random (rtl) : 0 differences from the RTL in 64 random runs of 20000 cycles
   total (power) : 98.05 mW on the run test=workload, mode func, corner TT
   die_area_um2 : 34684 (at most 34685)

Notes that the command printed and that bear on the margins:

- ``rtl``: "not a full proof: 14 of 89714 compare points rest on 20000
  random cycles" (the age rows of the node completion queue); the check
  passes on them by simulation, not by proof.
- ``clocks``: the clock-pin slew at TT is 59.4 ps against 60 ps, 0.6 ps
  to spare, at a flip-flop of the VC 1 entry 0 value register.
- ``slack``: hold has 0.4 ps to spare at FF, in both modes, on one path.
- ``drc``: the deck ran on 74 of the die's 368 windows, as in every earlier
  run; the other windows were not run.

The record is ``runs/signoff.csv`` (22 figures): setup 0.00291 ns, hold
0.000394 ns, power 98.05 mW, cell area 19,303 um\ :sup:`2`, wire
986,087 um.

Project's own scripts
---------------------

.. code-block:: text

   four_state: PASS
   scan_shift: chain trace 0 failures, shift 17 passed, 0 failed
   scan_shift: PASS
   port_register_skew: PASS largest spread 48.2 ps (link) at SS, parasitics from spef
   region_utilization: FAIL densest bin 80.8% at (0, 30) um 0 of 330 bins above the bar of 85%, regions above 65%: south of the channel
   slvt_share: PASS 2.9% (3124 of 109016 cells)
   forwarding_loop_slack: PASS 158.9 ps (lane 7) at SS, clocks propagated, parasitics from spef
   measure: FAIL region_utilization
   views_check: 0 failures
   views-check: PASS (routed stage, build/flow/results/asap7/hcu/eco4/6_final.odb)
   make signoff: failed: measure

Every model in the views check is within 7.7 ps of its reference (FF
setup at the inputs; every other comparison within 0.5 ps). The one
failure is the plan's region bar: south of the channel reads 66.0%
(cells 1,900 um\ :sup:`2` of 2,877 um\ :sup:`2` free), as in run R13.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Check
     - R11 (1049e21)
     - R14 (4361157)
   * - Verdict of the sign-off command
     - SIGNOFF OPEN, only ``ir`` open
     - SIGNOFF PASS
   * - Setup at SS, func
     - +1.0 ps
     - +2.9 ps
   * - Hold, worst corner and mode
     - +7.7 ps at FF
     - +0.4 ps at FF
   * - Drop, VDD and VSS
     - 3.28%, 3.61%
     - 2.31%, 2.29%
   * - Clock-pin slew at TT, port-register spread (sign-off)
     - 51.1 ps, 36.3 ps
     - 59.4 ps, 27.7 ps
   * - Power at TT
     - 98.87 mW
     - 98.05 mW
   * - Region utilization, plan's bar 65%
     - west 65.0%, east 65.5%, south 65.8%, south of the channel 65.3%
     - west 64.4%, east 64.7%, south 64.7%, south of the channel 66.0%

What stays open
---------------

``make signoff`` fails on the region bar alone. The area round of run R15
(``flow/scripts/eco5.tcl``) is the attempt on it that follows this run.
