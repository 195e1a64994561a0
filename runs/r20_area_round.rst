Run R15: the area round and the threshold-voltage round again
=============================================================

Run R15 is the third attempt on the plan's region bar (review finding R9),
after the hold buffers taken out in R10's third round
(``r14_third_round.rst``) and the rebuild of runs R12 and R13. On R14's
layout the area south of the channel reads 66.0% against 65%
(``r19_signoff.rst``). R15 first reruns the threshold-voltage round with
its margins in the right unit, then runs a new area round on its layout,
routes it, and runs the threshold-voltage round once more. The flow is
this record's commit; every stage up to the second timing round kept R13's
key and did not run again. The stages ran in a build folder of their own,
made from R13's with the Vt round left out, while R14's ``make signoff``
read R13's.

The Vt round's margins
----------------------

``eco4.tcl`` gave ``find_timing_paths -slack_max`` its 3 ps setup margin
and 2 ps hold target in seconds (3e-12), where the command takes the
libraries' unit, ps. The round therefore took only failing paths, and its
hold step stopped once hold reached +0.4 ps. A start of the area round showed
it: its count of hold endpoints under 5e-12 read 0 while the worst hold
slack was 0.4 ps. Both margins are now given in ps. On the
second timing round's layout, as in R13:

.. code-block:: text

   R13: eco4: hold round 1, 4 of 4 cells slowed: setup 2.9 ps, TNS 0.0 ps, hold 0.4 ps
   R15: eco4: data swap round 1, 88 cells: setup -5.4 ps, TNS -8.1 ps, hold -0.4 ps
   R15: eco4: second data swap round 1, 7 cells: setup 3.9 ps, TNS 0.0 ps, hold -0.4 ps
   R15: eco4: hold round 1, 8 of 8 cells slowed: setup 3.9 ps, TNS 0.0 ps, hold 2.0 ps
   eco4: done in 1308 s

The area round
--------------

``flow/scripts/eco5.tcl`` (the flow stage ``eco5``) reads the Vt round's
layout and its extraction, and works only on the regions over the plan's
bar, each until it reads 64.0%. It takes out hold buffers whose paths keep
5 ps of hold without them (the hold slack through the buffer less its
largest delay at any corner) while the driver's paths keep 30 ps of setup,
then sizes data cells down to the smallest twin of the same function and
Vt that keeps 30 ps of setup and 5 ps of hold at the cell's outputs and
its drivers and 240 ps of slew at its outputs. The test inputs stay free
throughout. Its lines:

.. code-block:: text

   eco5: before the round: functional mode setup 3.9 ps, TNS 0.0 ps, hold 2.0 ps; test inputs free: setup -40.9 ps, hold 2.0 ps
   eco5: before the round, south of the channel 66.03%
   eco5: regions over the plan's 65.0%, worked to 64.0%: south of the channel
   eco5: pass 1, buffer delays 20.1 to 34.4 ps (median 23.7), worst hold through the drivers after it 14.5 ps
   eco5: 42 hold buffers taken out, 3.06 um2
   eco5: 697 data cells with a smaller twin in the regions over the target
   eco5: 412 data cells sized down, 32.06 um2
   eco5: after sizing: functional mode setup 3.9 ps, TNS 0.0 ps, hold 2.0 ps; test inputs free: setup -40.9 ps, hold 2.0 ps
   eco5: after the round, south of the channel 64.82%
   eco5-repair: done in 1578 s

The round ran out of candidates at 64.82%, short of its 64.0% target: the
bars above left no more buffers or cells in the region. The buffer delay
it subtracts is the largest over the corners (the SS delay, about 24 ps),
while the worst hold is at FF, where the buffer is faster, so it takes out
fewer buffers than an exact corner-by-corner reading would allow.

Three earlier starts of the round were ended, and none of their
databases was kept:

- The first passed ``remove_buffers`` its list as one argument, which
  matched no cell, and the command then took out every buffer; the round
  stopped at a driver that had gone. The names now go as separate
  arguments, checked to exist first, and the round stops if the command
  takes out more cells than it was given.
- The second worked on every region over 64.0%, not only those over the
  bar: it took out 620 buffers and resized 802 cells in four regions. The
  round now leaves the regions under the bar alone, to change fewer nets.
  It was ended in its pin access.
- The third, this version on R13's Vt round, read the same 64.83% south
  of the channel. It was ended in its pin access when the Vt round was
  run again with its margins in ps, which changed the round's input. Its
  count of hold endpoints showed the unit error.

Routing and the last Vt round
-----------------------------

``eco_route.tcl`` routed the block again from its guides, the 721 nets
that the round changed with new global routes, at 12 threads with nothing
else running:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48337.
   [INFO DRT-0199]   Number of violations = 6117.
   [INFO DRT-0199]   Number of violations = 3702.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:34:01, elapsed time = 01:01:17, memory = 35375.11 (MB), peak = 45525.55 (MB)
   eco: routed 111130 nets
   eco5: done in 4162 s

The threshold-voltage round then ran on the routed result (the flow stage
``eco6``, ``eco4.tcl`` on ``eco5``):

.. code-block:: text

   eco4: before swaps: setup 4.5 ps, TNS 0.0 ps, hold -0.1 ps, hold with the test inputs free -0.1 ps
   eco4: hold round 1, 13 of 13 cells slowed: setup 4.5 ps, TNS 0.0 ps, hold 2.0 ps
   eco4: after swaps, 3165 SLVT of 108974 cells (2.90%), 0 clock moves, 13 data cells slowed for hold
   eco6: done in 1094 s

Routing again moved setup from +3.9 to +4.5 ps and hold from +2.0 to
-0.1 ps in this view, which is sign-off's functional one; the last round
brought hold back to +2.0 ps with 13 data cells one Vt slower.

Regions
-------

``make measure-region_utilization`` on the final layout (``eco6``):

.. code-block:: text

   region_utilization: west band                   4460       6924         64.4%    35%
   region_utilization: east band                   5318       8223         64.7%    62%
   region_utilization: south band                  5835       9021         64.7%    62%
   region_utilization: south of the channel        1865       2877         64.8%    62%
   region_utilization: PASS densest bin 80.8% at (0, 30) um

.. list-table::
   :header-rows: 1

   * - Layout
     - West band
     - East band
     - South band
     - South of the channel
   * - R14 (``eco4`` of R13)
     - 64.4%
     - 64.7%
     - 64.7%
     - 66.0%
   * - R15 (``eco6``)
     - 64.4%
     - 64.7%
     - 64.7%
     - 64.8%

Every region is under the bar now, the area south of the channel by
0.2 points. The sign-off figures of this layout are run R16's.
