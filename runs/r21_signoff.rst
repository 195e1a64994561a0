Run R16: make signoff on the area round's layout
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
51f5f3a with the build cache of run R15 linked in; every flow stage, from
synthesis to the last threshold-voltage round (``eco6``), kept its key and
only the checks ran. CI (``.ci/run``) and ``make reg-clk-paths`` ran beside
it for part of the time.

Sign-off command
----------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 869 s
           fail slew/func/SS: 9 pins over; worst u_link_tx.u_output_gate.u_icg_clone_3/SE 0.3306 ns (at most 0.32), u_link_tx.u_output_gate.u_icg_clone_4/SE 0.3301 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; the same pins
   PASS  slack        36 of 36 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 1853 s
   PASS  routing      6 of 6 items passed, 1957 s
   PASS  rtl          7 of 7 items passed, 2123 s
   PASS  clocks       16 of 16 items passed, 4931 s
   SIGNOFF FAIL hcu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in R14 (lock, size, placement, structure,
design, grid, macros, coverage, equivalence, bench, crossings, LVS,
parasitics, corners, power, gate-level simulation, mutants, exceptions,
constrained, SDC, goals).

.. code-block:: text

   setup/func/SS : 0.003328 ns (at least 0), node_rx_valid to u_node_rx.u_port_gate.u_icg_clone_19/ENA
   hold/func/FF : 0.003239 ns (at least 0), u_node_rx.port_values[372]$_DFF_P_/QN to u_node_rx.g_vc[1].g_entry[0].value[372]$_DFF_P_/D
   slew/func/TT (clocks) : 53.988 ps (at most 60), u_node_rx.g_vc[1].g_entry[0].value[274]$_DFF_P_/CLK; 0 of 28874 pins over
   port_skew/func/SS/clk : 0.028213 ns (at most 0.04445), u_link_rx.port_values[307]$_DFF_P_/CLK at 0.337, mean 0.3088; 0 of 3400 port registers over
   drop/VDD : 2.3084 % (at most 3), 16.2 mV at u_psum_buffer.g_macro[6].u_sram.u_macro (92.664, 140.784)
   drop/VSS : 2.2894 % (at most 3), 16 mV at u_psum_buffer.g_macro[2].u_sram.u_macro (60.264, 140.4)

The slow corner's slew report lists the nine pins:

.. code-block:: text

   u_link_tx.u_output_gate.u_icg_clone_3/SE    0.320000    0.330635   -0.010635 (VIOLATED)
   u_link_tx.u_output_gate.u_icg_clone_4/SE    0.320000    0.330131   -0.010131 (VIOLATED)
   u_accum.u_x_gate.u_icg_clone_1/SE       0.320000    0.330018   -0.010018 (VIOLATED)
   wire20539/A                             0.320000    0.324236   -0.004236 (VIOLATED)
   u_link_rx.u_port_gate.u_icg_clone_17/SE    0.320000    0.324116   -0.004116 (VIOLATED)
   u_link_rx.u_port_gate.u_icg_clone_18/SE    0.320000    0.324115   -0.004115 (VIOLATED)
   u_accum.u_x_gate.u_icg_clone_7/SE       0.320000    0.322415   -0.002415 (VIOLATED)
   u_node_rx.u_port_gate.u_icg_clone_15/SE    0.320000    0.321641   -0.001641 (VIOLATED)
   u_link_tx.u_output_gate.u_icg_clone_5/SE    0.320000    0.320545   -0.000545 (VIOLATED)

Diagnosis
---------

All nine pins are on two nets of the ``scan_en`` distribution, which the
area round sized down. Read from the databases before the round (``eco4``)
and after it (``eco6``) by a scratch odb script, not a project script:

.. code-block:: text

   net20571 (24 loads): driver load_slew20589 BUFx24_ASAP7_75t_R -> BUFx4_ASAP7_75t_R; its driver place19966 BUFx8_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
   net20522 (18 loads): driver wire20540 BUFx16f_ASAP7_75t_SL -> BUFx2_ASAP7_75t_SL; its driver wire20541 BUFx16f_ASAP7_75t_SL -> BUFx2_ASAP7_75t_SL

The round held its 240 ps slew bar at the resized cell's own output pin.
On these long nets the far loads see much more slew than the driver's pin,
so the bar passed where sign-off's 320 ps limit fails. ``scan_en`` is held
constant in both sign-off modes, so no timing path runs through these
nets and the setup and hold bars did not stop the change either. The
round's script now holds the bar at every pin of the resized cell's output
nets, and reports the worst slew on the nets of the drivers that take a
removed hold buffer's loads. The last Vt round's own report (``eco4.tcl``'s
``report_check_types -max_slew -violators`` in the ``eco6`` log) already
listed the same nine pins at 330.63 ps and less; that report was not read
before sign-off ran.

The corrected round's repair ran once on the same input, into the build
cache, and has not been routed or signed off:

.. code-block:: text

   eco5: 42 hold buffers taken out, 3.06 um2
   eco5: pass 1, worst slew on the drivers' nets 64.1 ps
   eco5: 409 data cells sized down, 31.22 um2
   eco5: after the round, south of the channel 64.85%
   eco5: 0 instances added, 42 removed, 409 resized, 718 nets to route again

With the bar on every pin of the net it sizes down three cells fewer and
leaves the area south of the channel at 64.85%, in its own count.

Project's own scripts
---------------------

.. code-block:: text

   four_state: PASS
   scan_shift: PASS
   port_register_skew: PASS largest spread 50.7 ps (link) at SS, parasitics from spef
   region_utilization: PASS densest bin 80.8% at (0, 30) um
   slvt_share: PASS 2.9% (3165 of 108974 cells)
   forwarding_loop_slack: PASS 155.3 ps (lane 7) at SS, clocks propagated, parasitics from spef
   measure: PASS, figures in build/measure
   views_check: 0 failures
   views-check: PASS (routed stage, build/flow/results/asap7/hcu/eco6/6_final.odb)
   make signoff: failed: signoff

Every project script passes; region utilization passes on a final layout for the first
time since R6's (south of the channel 64.8%). In the views check the largest
difference between a model and its reference is -21.6 ps (SS hold at the
inputs, ``node_rx_flit[103]``, against sign-off's +15.8 ps), within its
25 ps tolerance; on R14 it was 7.7 ps.

What stays open
---------------

The area round's layout fails the slew check at SS; R14's layout
(commit 4361157) passes the sign-off command and fails the region bar.
