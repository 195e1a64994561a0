Run R3: timing ECO on the routed database
=========================================

Run R3 starts from R2's flow, rebuilt in this checkout from an empty
``build/``: every stage from synthesis to ``finish`` ran again with the keys
of R2 and gave R2's figures at each stage (placement repair, the tree's
latencies and macro trunk, -86.2 ps and -13.2 ns after global routing,
54,488 then 83 router markers). On that routed database the new ``eco``
stage (``flow/scripts/eco.tcl``, ``eco_clock.tcl`` and ``eco_route.tcl``)
edits the clock tree, repairs setup, hold and slew, and routes the changed
nets. The first routing of the rebuild was stopped by the kernel for lack of
memory (the router held 42.4 GB of the machine's 47 GB when a drop analysis
was started beside it) and was run again alone.

Cause
-----

Timing at the start of the ECO, on the stage's own extraction read at both
corners, equals R2's sign-off: setup -105.4 ps and -18.36 ns, hold -0.6 ps,
the same 37 slew misses.

.. code-block:: text

   eco: before repair
   worst slack max -105.4
   tns max -18363.7
   worst slack min -0.6

Most failing paths start at a few free-running registers with a large
fanout (the candidate entry, the head select, the slot valid bits, the port
flits, the half select and the grant). The tree builder put the 81
free-running flip-flops below a chain of nine delay buffers, to balance them
against the clock gates. At the tree, with the estimated clock wires, the
free-running flip-flops arrived at 438.7 ps and the gated ones at 430.8 ps.
After routing, the gated branches are faster than the estimate and the
delay cells are not, so the free-running flip-flops are clocked about 35 ps
after the mean (387 ps at SS) and up to 83 ps after the gated flip-flops
that capture their paths into the lane sums.

Clock edits
-----------

``eco_clock.tcl`` first tries leaving out the last delay buffers above the
free-running branch, timing each count on the extraction:

.. code-block:: text

   eco_clock: clkbuf_regs_0_clk on delaynet_47_clk, 0 delay buffers left out: setup -102.9 ps, -18.27 ns, hold -0.6 ps
   eco_clock: clkbuf_regs_0_clk on delaynet_46_clk, 1 delay buffers left out: setup -95.8 ps, -17.75 ns, hold -5.4 ps
   eco_clock: clkbuf_regs_0_clk on delaynet_45_clk, 2 delay buffers left out: setup -95.8 ps, -17.68 ns, hold -20.7 ps
   eco_clock: clkbuf_regs_0_clk on delaynet_44_clk, 3 delay buffers left out: setup -115.7 ps, -17.93 ns, hold -35.9 ps

The figure for none left out reads 2.5 ps better than the start, most
likely because the reconnected input pin of the root buffer is no longer
in the extracted network of its net; this was not checked. The first version of the script kept two buffers
out for the better total; with two, four free-running port registers
(``tx_valid`` of the link, node and router transmitters and the router's
``port_valid``) came to 42 to 44 ps before the mean, against 44.45 ps, and
hold fell to -20.7 ps. The script now leaves out a further buffer only for
over 1 ps of worst slack, so R3 leaves out one (``delaybuf_47_clk`` is
removed). With it, no port register is more than 35 ps from the mean
(387.1 ps at SS, 246.7 ps at FF, midway between early and late as the port
budgets count it), so none is moved. No leaf has a clock pin above 80 ps at
SS, so none is split; R2's clock-slew miss (66.9 ps at TT on three pins of
the link receiver's port register) is therefore not reached by the 80 ps
bar at SS, which rests on the Liberty ratio of SS to TT transition (1.45 to
1.5) and does not hold on that leaf. That is left open.

Repair
------

``repair_design`` put 34 buffers on the 37 nets with slew or capacitance
misses. Setup repair (``-setup_margin 10``) then worked on 725 endpoints and
took the worst slack from -95.8 ps to -51.8 ps and the endpoint total from
-17.7 ns to -5.7 ns by its own estimate (463 resizes, 107 buffers, 7
clones) before it stopped with an error of the incremental global router:

.. code-block:: text

   1077* | 1 | 463 | 107 | 7 | 151 | +0.1% | -51.767 | -124053.2 | -5720.5 | 725 | u_tag_match.occupied\[19\]$_SDFFE_PP0P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It stopped at the same move whether the incremental route was started
before or after the clock edits, so the edits are not its cause; the cause
was not found. The moves up to it stand, and the script reports the error
and goes on. Hold repair (``-hold_margin 10``) found 952 endpoints, most of
them from the earlier free-running clock, and inserted 354 buffers to a
worst hold slack of +10.0 ps. Legalization moved only the 1,128 new and the
resized cells, and 3,316 nets lost their wires to be routed again.

Routing
-------

``eco_route.tcl`` loads the repaired database in a session of its own and
runs the detailed router with the existing wires in place. At 14 threads
the router took all of the machine's memory in its first iteration and was
stopped by the kernel:

.. code-block:: text

   Completing 20% with 0 violations.
   elapsed time = 00:04:19, memory = 39496.36 (MB).
   Out of memory: Killed process 23107 (openroad.bin) anon-rss:49013128kB

The stage now routes on 8 threads. In its second run, at the end of the session,
behind a second run of the repair (whose script had changed in its comments
only), the router read guides for every net, not only for the 3,316 that
lost their wires, and reported almost two million markers with memory
again at the machine's limit, so it was stopped:

.. code-block:: text

   [INFO DRT-0156] guideIn read 900000 guides.
   Completing 40% with 1930007 violations.
   elapsed time = 00:13:36, memory = 46650.94 (MB).

The router therefore treats the routed nets as new ones on top of their
own wires. The routed database still holds the global-route guides of every
net from the ``grt`` stage, and the router of this OpenROAD has no
incremental option, so the likely cure is to clear the guides of the nets
that kept their wires before ``detailed_route``. That is not yet tried; it
should be judged on a small case before the block. R3 has no routed ECO
database, no final report and no sign-off run. The figures above are the
stage's own estimates on R2's extraction; the sign-off figures of the block
are still R2's (``signoff/pending``).

.. list-table:: Before and after the ECO's repair, the stage's own timing at SS and FF
   :header-rows: 1

   * - Figure
     - R2 sign-off, and the ECO's start
     - After the clock edit
     - After repair (estimate, before routing)
   * - worst setup slack
     - -105.4 ps
     - -95.8 ps
     - -51.8 ps
   * - setup endpoints' total
     - -18.36 ns
     - -17.75 ns
     - -5.7 ns
   * - worst hold slack at FF
     - -0.6 ps
     - -5.4 ps
     - +10.0 ps
   * - slew and capacitance misses
     - 37 nets
     - 37 nets
     - repaired (34 buffers)
   * - cells added
     - none
     - one delay buffer removed
     - 1,128

Drop at the macros
------------------

R2's sign-off read 4.75% on VDD and 4.88% on VSS at the register-file
macros, against 3%, with every standard cell under 3%. The sign-off command
accepts ``ir`` only on a routed database, because ``power`` extracts the
routed wires, so the cause was found on a copy of R2's placed database
(``3_place.odb``, whose grid is final) with its supply pins connected and
one short wire, so that extraction writes a SPEF. The command then ran its
``ir`` check unchanged on the copy and on grid variants of it, each with its
own feed points from ``bump_sources.tcl`` and the same bump map. The copy
has no wire capacitance and no clock tree (72.1 mW in all, R2 96.1 mW), so
its figures are lower than a routed run's and are not sign-off figures.

.. list-table:: Drop on the copy, worst macro of each rail
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built
     - 23.2 mV, 3.31% (``g_macro[6]``)
     - 23.8 mV, 3.40% (``g_macro[2]``)
   * - M9 straps 2.0 um wide
     - 3.22%
     - 3.28%
   * - four V5 cuts in each macro stack
     - 2.79%
     - 2.88%
   * - a 0.4 um M9 strap of each net over each macro's middle
     - 2.23%
     - 2.28%
   * - M8 straps 0.84 um wide between the M9 straps
     - 3.00%
     - 3.09%
   * - the last three together, built by a changed ``pdn_bridge.tcl``
     - 11.7 mV, 1.67%
     - 12.1 mV, 1.73%

The check's per-segment files (``ir/NET.voltage.csv`` and
``ir/NET.current.csv``) were summed along the path from the worst macro pin
to its feed point. On the grid as built, 26% of the drop is in the 2.7 um of
M4 pin from the pin's middle, where the solver feeds it, to the column
strap; about 40% is in the via stack from M4 to M9, over half of that in its
single V5 cut (11.8 ohm, since the kit's ``M6_M5`` via rule makes one cut,
so ``-max_columns 4`` never reaches V5); and 29% is in M8, because each
macro column lies under a bump pad of one net and the other net reaches it
sideways from a strap 10.8 um away. The M9 straps carry 3 to 6%, so
widening them is no fix.

The changed ``pdn_bridge.tcl`` adds the three steps after the existing two:
the middle straps with a copy of each pin stack of their net and V8 to the
joined M8 straps, four-cut V5 over the macros (cuts 24 x 32 nm at 0.114 um,
M5 landing 388 x 54 nm), and M8 widened to 0.84 um where no M9 strap stands
over it, 0.51 um from the other net. Each shape was sized to the kit's
deck (M9.W.5, M9.S.8, V8 and V5 width, spacing and enclosure, M8.W.5) and
checked for shorts on the rebuilt grid, but the deck itself has not run on
it. With the cells' power scaled to R2's, the same solver reads 2.15% and
2.24%, and R2's own figure was 12% above such a scaled estimate, so a
routed run is expected at about 2.4 to 2.5%. The change is in
``runs/r06_grid_change.diff``; it has not been put into the flow, because it
changes the floorplan and with it every later stage, and it needs a full
run to GDS and sign-off.

Not reached
-----------

The routed ECO database, its final report, GDS, hand-off views and a
sign-off run are the next steps, once the router takes only the changed
nets. The cause of
GRT-0703 in setup repair is not known. The clock-slew miss and the worst
setup paths into the tag matcher's occupied bits (their clock gate is
clocked about 200 ps before its flip-flops) are not addressed by this
ECO. The grid change for the macros waits for a full run.

Cause of the router's markers
-----------------------------

Found after this run, on copies of its databases. ``eco.tcl`` ran
``extract_parasitics`` on the routed database, and that command rewrites
the wire of every routed net in its own order with RC segments attached
(net ``net17444`` had 117 wire entries in R2's ``6_final.odb`` and 24 in
``6_0_eco.odb``, and a fresh extraction of R2 gives exactly the latter). The
router then reads the untouched nets as other metal: ``check_drc`` on one
20 by 20 um window read 10 markers with the router's own wires and 36,097
after extraction. The router's guides were not the cause, since it skips
the guides of nets that keep their wires in its first iterations.

``eco.tcl`` now reads the base flow's SPEF, which gives the same start
(-105.4 ps, -18.36 ns, hold -0.6 ps), and runs pin access before writing.
``eco_route.tcl`` holds every routed net away from the changed cells as
special wiring while it routes, and restores them afterwards. On a case of
40 hold buffers on R2 it routed the 80 changed nets to 0 markers in 17
minutes (350, 46, 37, 3, 3 and 0 markers by iteration, 20.3 GB at 4
threads) and left 116,323 nets byte-identical. On R3's full repair (3,386
nets, 14,453 nearby nets left movable) it passed 24 GB at 8 threads early
in iteration 0 and was stopped, so the full ECO is still not routed. The
repair stopped again with GRT-0703.
