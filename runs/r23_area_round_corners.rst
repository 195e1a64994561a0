Run R18: the area round with hold read at each corner
=====================================================

Run R18 runs the area round (``flow/scripts/eco5.tcl``) again on run R17's
first Vt round layout (``eco4``), with the two faults that R17's sign-off
showed mended (``runs/r22_register_port.rst``), then routes it and runs
the Vt round again (``eco6``). It ran with ``make eco6`` in R17's checkout
and build folder, with the round's new script copied in; every stage up to
``eco4`` kept its key. The sign-off of its layout has not run.

Changes to the round
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - What R17 showed
   * - A hold buffer goes if, at each corner, the worst hold slack through
       it less its delay at that corner keeps the 5 ps bar. Both are read
       from the timing graph: each early path at the buffer's output (one
       for each tag, so one for each corner and transition) less the
       arrival difference from the input on the same tag.
     - The round read the worst slack over the corners (at FF) less the
       largest delay (at SS), and kept 658 of the region's hold buffers on
       the hold bar; it stopped at 65.18% with no candidate left.
   * - The slew bar (240 ps) also holds on the output nets of the cells
       that a resized cell drives, but for flip-flops and clock gates.
     - ``wire32026`` and ``wire32678``, two buffers in a row, were each
       sized down with the bar kept on its own output net, and sign-off
       read 337.8 ps at SS on ``net32660`` beyond them.
   * - The round stops if a driver that takes a removed hold buffer's
       loads has more than 240 ps of slew on its net.
     - The round only reported it (76.9 ps in R17).

The readings are not taken with ``find_timing_paths -through``: a scratch
script on ``eco4``'s database showed that after such a search on a hold
buffer's output, ``remove_buffers`` refuses that buffer (``RSZ-0097``,
"cannot be removed because it is not a buffer, functions as a
feedthrough port buffer, or is constrained"), and removes another that
was not searched:

.. code-block:: text

   tagtest: hold22285 out fall tag {14065 fast vmin clk ^ clk_src clk crpr_pin null False -min -from {clk} -to {reg_clk}} arrival 270.11346045676135 required 249.9291616992137 slack 20.184298757547673
   tagtest: hold22285 in fall tag {14065 fast vmin clk ^ clk_src clk crpr_pin null False -min -from {clk} -to {reg_clk}} arrival 260.41693905439354 required 0.0 slack 260.41693905439354
   tagtest: removed after search: 0
   tagtest: removed without search: 1

The round's repair
------------------

.. code-block:: text

   eco5: before the round, south of the channel 66.28%
   eco5: 5 hold endpoints under 5.0 ps before the round (test inputs free)
   eco5: pass 1, worst slew on the drivers' nets 157.1 ps
   eco5: pass 1, buffer delays 20.0 to 51.0 ps (median 26.5), worst hold through the drivers after it -1.8 ps
   eco5: hold buffer pass 1, 537 taken out: setup -64.2 ps, TNS -2885.7 ps, hold -1.8 ps (test inputs free)
   eco5: hold buffer pass 2, 33 taken out: setup -64.2 ps, TNS -2885.7 ps, hold -1.8 ps (test inputs free)
   eco5: hold buffer pass 3, 4 taken out: setup -64.2 ps, TNS -2885.7 ps, hold -1.8 ps (test inputs free)
   eco5: 574 hold buffers taken out, 41.84 um2
   eco5: 16 hold endpoints under 5.0 ps after the hold buffers (test inputs free)
   eco5: 229 data cells sized down, 23.81 um2
   eco5: after sizing: functional mode setup 3.0 ps, TNS 0.0 ps, hold -1.8 ps; test inputs free: setup -64.2 ps, hold -1.8 ps
   eco5: after the round, west band 63.31%
   eco5: after the round, east band 64.26%
   eco5: after the round, south band 64.72%
   eco5: after the round, south of the channel 64.00%
   eco5: 0 instances added, 574 removed, 229 resized, 899 nets to route again

The round reaches its 64.0% target (R17: 65.18%, with 79 hold buffers
and 360 data cells). Its view then reads hold -1.8 ps, with 16 endpoints
under the 5 ps bar, where the bar was meant to hold. The worst is the scan
input of ``u_link_tx.tx_flit[452]``, fed from
``u_rtr_rx.g_vc[0].g_entry[0].value[444]`` through ``hold29539``, which
stays; the flip-flop's output also drove a hold buffer that the round took
out. The round estimates the driver's whole net again once its buffer is
out, so the flip-flop's other branch, whose buffer stays, loses its
extracted wire in the view; that this is what made it 3.8 ps faster is
the likely reading, and was not checked. The Vt round after the routing
reads the routed extraction and slows the data cells of paths under 2 ps
of hold.

Routing and the Vt round again
------------------------------

.. code-block:: text

   eco5-repair: done in 1049 s
   eco: wires taken off 109712 nets, 110611 nets to route, guides taken off 0 edited clock nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:46:26, elapsed time = 00:37:45, memory = 33622.98 (MB), peak = 41203.22 (MB)
   Total wire length = 986556 um.
   eco5: done in 2598 s
   eco4: before swaps: setup -6.8 ps, TNS -18.2 ps, hold -0.8 ps, hold with the test inputs free -0.8 ps
   eco4: hold round 1, 10 of 10 cells slowed: setup 2.8 ps, TNS 0.0 ps, hold 1.7 ps
   eco4: after swaps: setup 2.8 ps, TNS 0.0 ps, hold 1.7 ps, hold with the test inputs free 1.7 ps
   eco4: after swaps, 3404 SLVT of 108453 cells (3.14%), 0 clock moves, 10 data cells slowed for hold

The router left no marker. On the routed extraction hold read -0.8 ps,
and the Vt round's hold step brought it to +1.7 ps in its view, short of
its 2 ps target (R17's final layout: +3.1 ps setup and +5.1 ps hold at
sign-off).

The Vt round's slew report lists eight pins over the 320 ps limit: five
``scan_en`` inputs of link receiver clock gates, and again ``wire20823/A``
and two router receiver clock-gate enables on ``net32660``:

.. code-block:: text

   u_link_rx.u_port_gate.u_icg_clone_21/SE  320.00  345.03  -25.03 (VIOLATED)
   u_link_rx.u_port_gate.u_icg_clone_18_eco_copy_2/SE  320.00  342.09  -22.09 (VIOLATED)
   u_link_rx.u_port_gate.u_icg_clone_18_eco_copy_1/SE  320.00  339.14  -19.14 (VIOLATED)
   u_link_rx.u_port_gate.u_icg_clone_18/SE  320.00  334.62  -14.62 (VIOLATED)
   u_link_rx.u_port_gate.u_icg_clone_18_eco_copy_0/SE  320.00  328.12   -8.12 (VIOLATED)
   wire20823/A                           320.00  327.23   -7.23 (VIOLATED)
   u_rtr_rx.g_vc[0].g_entry[3].u_entry_gate.u_icg_clone_21/ENA  320.00  326.21   -6.21 (VIOLATED)
   u_rtr_rx.g_vc[0].g_entry[3].u_entry_gate.u_icg_clone_25/ENA  320.00  320.41   -0.41 (VIOLATED)

Read from ``eco4``'s and ``eco6``'s databases by a scratch odb script: the
net of these pins (``net20865``, 12 loads) is driven by ``wire20883``,
which the round sized from ``BUFx24_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_R``;
its driver ``load_slew20884`` did not change. The round holds its 240 ps
bar at every pin of that net, and its own report after the round lists
no pin over 320 ps. So the mended bar did not keep ``net32660`` under
the limit either (327.2 ps, against 337.8 ps in R17). Why the round's
view passes changes that the routed extraction reads at up to 345 ps was
not found. A scratch script on ``eco4``'s database, with its extraction
loaded as in the round, read the worst of these pins before and after
the same change:

.. code-block:: text

   slewtest: extracted, BUFx24: 135.128677
   slewtest: after replace_cell BUFx4: 207.561447
   slewtest: SPEF read again, BUFx4: 207.561447

So the round's view keeps the extracted wires of a resized cell's net and
reads 207.6 ps, under its bar, where the Vt round after routing reads
345.0 ps. The round's routing takes every net again from its guides; the
wires of ``net20865`` before and after it were not compared.

Not run
-------

The sign-off command, the measurements (region utilization among them)
and the other scripts of ``make signoff`` have not run on this layout.
The build folder holds its stages up to ``eco6`` under the keys of the
committed round. The layout would fail sign-off's slew check at SS on
the pins above unless the routed extraction that sign-off reads differs
from the Vt round's.
