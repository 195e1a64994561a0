Placement with setup repair
===========================

Run P4 placed RTL ``062daaa`` with the flow changes committed beside this
record. Three changes separate it from P3:

- Setup repair after detailed placement (``place_repair.tcl``). The stock
  flow leaves it to the clock tree stage. Hold repair still waits for the tree.
- Synthesis names every register before flattening and again before the
  final clean-up, so a lane's sum register keeps its name.
- While the flow leaves ``scan_en`` and ``test_mode`` free, they get no
  outside delay. With 444.5 ps their setup to every scan flop, which shift
  never needs, took most of the repair (TNS -765 ns). Sign-off holds both
  ports and keeps the test budget.

The design was synthesized to 87,208 cells (28,630 flip-flops, 131 clock
gates). The core is 148.6 x 222.5 um (aspect 1.50) at 56.1% utilization at
sizing and 57% after placement.

.. list-table:: Placed timing at SS, functional mode, 5% OCV, 27 ps setup uncertainty
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Setup WNS (ps)
     - -244.3
     - -38.7
   * - Setup TNS (ns)
     - -487.8
     - -0.207
   * - Hold WNS before the clock tree (ps)
     - not run
     - -11.6
   * - Forwarding loop slack (ps)
     - +108.9
     - +148.3
   * - Stage A worst slack (ps)
     - -153.1
     - +8.6
   * - SLVT share of cells
     - 0.3%
     - 2.1% (1,852 of 88,572)

Repair took WNS from -197 ps to -38.7 ps. The trial target of -45 ps is met
at placement. The remaining misses are the SRAM read path into the lane sums
(-38.7 ps; 239.8 ps of it is the macro's clock-to-output with the 10% derate
on its typical-only view, so it is an estimate), the ``rtr_tx`` output
register (-9.1 ps) and the tag matcher's open counts (-2.0 ps).

Global route, run by ``make reports`` and not saved, shows no overflow on any
layer. Use is 42% on M2, 50% on M3, 27% on M4, 26% on M5, 17% on M6 and 5% on
M7. Cell density in 10 um bins is even: the worst bin holds 66%, and 2 of 345
bins lie above 65%.

The CI flow stops at global placement and does not run this repair. Not run:
clock tree, hold repair, shift-mode timing at placement, IR drop and the grid's
DRC.
