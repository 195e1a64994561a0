HCU chip integration
====================

The halo combining unit (``hcu``) sits on one torus link of a node. It adds the
charge contributions to each grid block as they meet and sends one combined
flit onward, and it copies the returning potentials to the link, the local node
and the router. The chip has twelve torus links with one unit each, so you
place twelve identical copies of this block along the die edge. Each copy is a
flat ASAP7 block with eight ``fakeregfile_128x64`` register-file macros. Its
core clock ``clk`` runs at 1.125 GHz (889 ps), and its register port runs on
``reg_clk`` at 10 ns, asynchronous to ``clk``. The ports and registers are
specified in the HCU interface page, and the floorplan and clocking in the
Arganil-HCU block plan.

The block is not signed off yet. Every measured figure on this page names the
run that made it. Run R7 is the latest routed run with a full sign-off, on the
timing ECO's layout. Figures marked R2 are from the earlier tree and grid and
have not been measured again. The run that signs the block off will replace
them.

Outline and pins
----------------

The die is 152.928 um wide and 226.800 um tall (34,684 um\ :sup:`2`), with the
core 2.16 um inside it. The outline was fixed at RTL freeze and does not change
from run to run. The eight macros stand in two columns of four, 134.4 um tall
and flush with the north edge, on either side of a 24.04 um lane channel that
is centred on the die. Coordinates on this page are in um from the south-west
corner of the die, with the block in its own orientation.

=============  ============================  =====  ======  ===============
Edge           Ports                         Pins   Layers  Extent in R2
=============  ============================  =====  ======  ===============
West           ``link_rx_*``, ``link_tx_*``  1,094  M4, M6  y 3.0 to 226.0
East           ``rtr_rx_*``, ``rtr_tx_*``    1,096  M4, M6  y 0.8 to 224.6
South          ``node_rx_*`` to the west,    1,096  M5, M7  x 0.8 to 59.7,
               ``node_tx_*`` to the east                    x 67.7 to 150.0
North-west     ``reg_*``, with ``reg_clk``   75     M5, M7  x 2.7 to 54.1
               and ``reg_rst_n``
North, centre  ``clk``                       1      M5      x 77.388
North-east     ``rst_n``, ``scan_en``,       37     M5, M7  x 98.9 to 150.1
               ``test_mode``, ``scan_in``,
               ``scan_out``
=============  ============================  =====  ======  ===============

The sides and regions are fixed by ``flow/scripts/io_place.tcl``, but the pin
placer chooses the positions in each run, so take them from the LEF of the run
that you integrate.

The block routes its signals on M1 to M7, and its supply grid takes M8 and M9.
The M9 straps run vertically, 1.6 um wide and 10.8 um apart per net, and they
are the block's ``VDD`` and ``VSS`` pins. The abstract LEF covers each layer
that the block uses with one obstruction over the whole outline. The kit's
stack ends at M9, so no chip signal can cross a copy, and you must route
between the copies. Your supply lands on the M9 straps from the bumps above
(see Power).

Clocks
------

``clk`` enters on the north edge at the mouth of the lane channel, midway
between the macro columns, so that the tree starts at the centre of the block
(x 77.388 on M5 in R2). ``reg_clk`` enters with the other register-port pins
west of the macros (x 53.100 on M5 in R2).

Balance your tree so that the chip flip-flops that talk to a copy see ``clk``
at the same time as the copy's own registers, which is the ``clk`` pin plus the
insertion delay below. The port budgets count from the mean arrival at the
block's registers, so a difference comes out of the time that you have outside
the block.

=======================================  ============  ============  ======================
Insertion delay of ``clk``               SS            FF            Run
=======================================  ============  ============  ======================
Gated flip-flops, tree estimate          366.8 ps      not recorded  R5
Free-running flip-flops, tree estimate   347.5 ps      not recorded  R5
Mean at the registers, routed            329.2 ps      212.8 ps      R7
=======================================  ============  ============  ======================

The routed means are the figures that the port budgets use. Both were read
by sign-off's clocks check on the ECO layout. You can also read both
from the clock tree path arcs of the ``clk`` pin in the Liberty models (see
Hand-off views). For ``reg_clk`` the mean at its 39 registers is 134.6 ps at SS
(R7). Its ports have 5 ns of the 10 ns period outside the block.

The budgets also assume that every port register is clocked within 44.45 ps (5%
of the period) of the mean. R7 meets this with 34.6 ps at SS
(``u_link_tx.tx_flit[369]``).

Port timing
-----------

Each budget below is the delay that you may use outside the block, counted from
the mean clock arrival at the block's registers. The minimum outside delay is 0
for every port, so the block meets hold with no delay outside it. On the west
and east edges the block keeps 507 ps of the period, and on the south edge
417 ps, after the 27 ps setup uncertainty.

==============  =========================================  ===========  =========  =========
Interface       Ports                                      Clock        ``func``   ``shift``
==============  =========================================  ===========  =========  =========
Link, west      ``link_rx_*``, ``link_tx_*``               ``clk``      355 ps     5 ns
Router, east    ``rtr_rx_*``, ``rtr_tx_*``                 ``clk``      355 ps     5 ns
Node, south     ``node_rx_*``, ``node_tx_*``               ``clk``      445 ps     5 ns
Register port   ``reg_req``, ``reg_write``, ``reg_addr``,  ``reg_clk``  5 ns       5 ns
                ``reg_wdata``, ``reg_ack``, ``reg_rdata``
Chains 0 to 15  ``scan_in[15:0]``, ``scan_out[15:0]``      ``clk``      444.5 ps   5 ns
Chain 16        ``scan_in[16]``, ``scan_out[16]``          ``reg_clk``  5 ns       5 ns
Test controls   ``scan_en``, ``test_mode``                 ``clk``      held at 0  held at 1
==============  =========================================  ===========  =========  =========

In shift mode ``scan_en`` and ``test_mode`` also have 5 ns outside. The reset
pins are asynchronous and have no hold check. In ``func``, ``rst_n`` has no
outside delay and must reach its synchronizer within 889 ps of the pin. In both
modes ``reg_rst_n``, and in ``shift`` also ``rst_n``, have 5 ns outside and a
bound of 10 ns from the pin.

Both modes are timed with a ``BUFx4_ASAP7_75t_L`` driving every input and a
10 fF load on every output. Drive each input at least as strongly and keep each
output's load at or below 10 fF, or have the ports timed again with your own
driver and load.

Every flit, credit and register-port input is captured in a register at its
pin, and every such output is driven from a register. ``reg_ack`` and
``reg_rdata`` come from ``reg_clk`` registers at the pins. The exceptions are
as follows:

* ``rst_n`` and ``reg_rst_n`` enter two-flop synchronizers, and in test mode
  they drive the resets directly.
* ``scan_en`` and ``test_mode`` fan out without a register, to every scan flop
  and clock gate and to the reset selects.
* ``scan_in`` and ``scan_out`` connect to the first and last flop of each
  chain.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
by two flip-flops into its own domain, and the flip-flops take it
synchronously. The minimum lengths count clock edges, so keep each clock
running while its reset is low.

=============  ============================  ======================================================
Reset          Minimum low time              Clears
=============  ============================  ======================================================
``rst_n``      8 ``clk`` cycles              The core domain: table, buffers, pipeline, completion
                                             queues, holding registers, credit counters and control
                                             registers. Flits inside the unit are lost.
``reg_rst_n``  4 ``reg_clk`` cycles (40 ns)  The register-port side only. Core registers and
                                             traffic are not affected.
=============  ============================  ======================================================

At power-up, hold ``reg_rst_n`` low for at least its minimum length before you
release ``rst_n``. Until the register side has been reset its request flag is
unknown, and the core could take it for an access. Later, either reset may be
applied alone. A register master may raise ``reg_req`` in the first ``reg_clk``
cycle after ``reg_rst_n`` is released.

``rst_n`` must also reset the far end of each of the six credit interfaces
together with the unit, because the credit counters at both ends restart at
zero. The two ends may leave reset in either order, but within 12 ``clk``
cycles of each other. Cycle 0 begins at the second rising edge of ``clk`` after
``rst_n`` rises (one edge later when the first synchronizer stage misses the
release), and in ``test_mode`` it is the cycle in which ``rst_n`` rises. From
cycle 0 each end counts the credit pulses that it receives,
and from cycle 16 it returns its initial credits, one pulse per free slot. The
unit drives ``*_rx_credit`` to ``2'b11`` in cycles 16 to 19, and the far end
must also wait 16 cycles. The wait covers the 12-cycle skew, two cycles for the
pulse's output and capture registers and one cycle of synchronizer uncertainty
at each end.

System rules
------------

The unit completes every block without deadlock only if the chip's routers and
nodes keep the three rules below, none of which can be checked inside the
block.

Routes must be dimension-ordered, and every intermediate node of a halo route
must contribute to each block that passes through its unit. The unit takes the
next hop's expected count (the onward count) from the contribution that arrives
on ``node_rx``, and every node contribution to one block must carry the same
onward count. A router-bound block that gets no node contribution leaves with
an expected count of 0, and the next unit drops it and counts it in
``ERR_ZERO``.

The router must put a flit on VC 0 whenever it moves the flit from one ring to
the next, charge flits included. The unit does the same for the turned
potential copies that it sends to the router, which leave on VC 0 under
``rtr_tx_credit[2]``. The dateline can only break a ring's cycle if every flit
starts the ring on VC 0.

Injection window
~~~~~~~~~~~~~~~~

The tag table holds 32 open blocks, and each of the four charge queues (link
VC 0 and 1, node VC 0 and 1) may open at most 8 of them. A head that misses at
its quota waits and withholds its credits, and over two units two such heads
can wait on each other (review finding R17 in the HCU design review). The nodes
avoid this by keeping every charge queue of every unit below 8 incomplete
blocks. Each node must keep these rules:

#. Send the blocks of one VC in the common block order, with all four flits
   of a block before the next block on that VC.
#. Keep a count of open blocks per VC for the unit that it sends into and for
   the unit that the combined flit reaches next.
#. Send the first flit of a new block only while every count that the block
   joins is below 8. Later flits of an open block are never held back.

==============================  ==================================  ======================================
Event                           Counts                              Seen by the chip
==============================  ==================================  ======================================
First flit of a new block sent  Joins the count of its own unit,    ``node_rx_valid`` and ``node_rx_flit``
                                and that of the next unit for each  at its own unit
                                VC that the route uses there
Entry freed at the next unit    Leaves both counts                  No output. The fourth combined flit
                                                                    of the tag leaves the next unit on
                                                                    ``rtr_tx`` or ``node_tx`` later
Owned block's entry freed       Leaves the count of its own unit    No output. The fourth combined flit
                                                                    of the tag leaves its own unit on
                                                                    ``node_tx`` later
==============================  ==================================  ======================================

An entry is freed when all four of its flit slots have completed, and each
completed slot leaves as one combined flit with class 0 (bit 31), the block tag
in bits [18:2] and the flit number in bits [1:0]. The unit has no output that
tells a node when an entry is freed. The nearest signal is the fourth combined
flit of the tag, which leaves after the entry is freed and later still when the
egress waits for credits. Counting a block out on that flit keeps the window
but holds new blocks back longer, and the message model checks the rule with
the release itself, not with this substitute. The next unit lies on the
neighbouring node, so you must carry its events back across the link to the
node that counts them. The ``STATUS`` register gives only the number of open
entries and cannot stand in.

A later functional change can give each unit a release output. Each valid port
pulses for one cycle for every entry freed, with the block tag on the tag port.
The south pair goes to the local node, and the west pair goes toward the link
for the node one hop back. The proposed ports are these:

======================================  ===  =====  =====  ======
Port                                    Dir  Width  Edge   Budget
======================================  ===  =====  =====  ======
``node_free_valid``, ``node_free_tag``  out  1, 17  south  445 ps
``link_free_valid``, ``link_free_tag``  out  1, 17  west   355 ps
======================================  ===  =====  =====  ======

The tag matcher frees at most one entry per cycle, so the pulses need no flow
control. The freed tag is taken from the header of the flit at stage M and
registered there and again at each pin. The pulse is then on the pins in
cycle *t* + 3 for a last contribution issued in cycle *t*, before the block's
last combined flit can leave in cycle *t* + 5. The cost is 54 scan flops (18 in
the tag matcher and 18 at each edge, about 19 um\ :sup:`2`) and 36 pins. The
west edge goes to 1,112 pins, 15% of its 7,411 track slots, and the south edge
to 1,114 pins, 22% of 5,005. The wires run from the tag matcher at the mouth of
the lane channel to the two edges. The change touches the frozen RTL and the
interface page, so it waits for a later revision of the block, and your link
must then carry ``link_free`` back to the previous node.

Power
-----

The block has one supply, ``VDD`` with its return ``VSS``, and both rails carry
the whole current. The power is the sign-off figure at the typical corner, from
the activity of the testbench's ``workload`` run (flits at full rate,
back-to-back flits to one slot included) on the final netlist with extracted
parasitics.

================================================  ===============  ===
Figure                                            Value            Run
================================================  ===============  ===
Power of one copy                                 98.3 mW          R7
Eight macros, at the specification's 2.5 mW each  20 mW            R7
Current on each rail at 0.7 V                     about 140 mA     R7
Twelve copies at the same activity                about 1.18 W     R7
Static drop on ``VDD`` from the bump points       3.27% (22.9 mV)  R7
Static drop on ``VSS`` from the bump points       3.59% (25.1 mV)  R7
================================================  ===============  ===

The limit is 3% on each rail. R7 misses it at standard cells beside the west
macro column, where both worst figures lie. R2, before the grid change at the
macros, read 4.75% and 4.88% at the macros. The run that signs off gives the
figures that count.

The drop is measured from bump points, not from every strap. Each rail has a
50 um grid of 16 um pads centred on the die, with the ``VSS`` pads 25 um east
of the ``VDD`` pads, which gives 15 bumps per rail. Each pad feeds every M9
strap of its net under it, at the pad's centre and 6 um above and below it.

=======  =======================  ===============================
Rail     Bump x                   Bump y
=======  =======================  ===============================
``VDD``  13.964, 63.964, 113.964  13.4, 63.4, 113.4, 163.4, 213.4
``VSS``  38.964, 88.964, 138.964  13.4, 63.4, 113.4, 163.4, 213.4
=======  =======================  ===============================

The block's 3% covers the drop from these points to its cells. The drop in your
grid, bumps and package above the points adds to it and belongs to the chip's
budget, which the specification leaves to chip level. Put a bump of each net at
these points on every copy, mirrored with the copy where you mirror it. If your
bump map differs, the block's drop must be analysed again from your positions
(``make bumps`` writes the feed points into ``signoff/hcu_bumps.toml``).

Test
----

The block has full scan. Every flip-flop is an ``SDFH`` scan flop except the
first stage of each synchronizer (four flops), and no chain ends on such a
stage. The flow stitches 17 chains after global placement. Chains 0 to 15 are
on ``clk`` in vertical strips across the block, and chain 16 is on ``reg_clk``,
so no chain crosses between the clocks. In the RTL ``scan_in`` is unread and
``scan_out`` is driven low, so simulate scan on the netlist.

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In shift mode
you drive both clocks at 10 ns (100 MHz) from the tester, hold ``scan_en`` and
``test_mode`` at 1 and keep ``rst_n`` and ``reg_rst_n`` steady. ``scan_en``
opens every clock gate and selects the scan input of every flop, and
``test_mode`` replaces each synchronized reset by its pin. The block does not
specify capture clocking or the timing of ``scan_en`` between shift and
capture.

========================  ===========  =====================
Chains                    Clock        Flops per chain in R7
========================  ===========  =====================
0, 8                      ``clk``      1,791
1 to 7, 9 to 15           ``clk``      1,792
16                        ``reg_clk``  37
========================  ===========  =====================

The chains hold 28,707 of the 28,711 flops (R7). Four synchronizer first stages are left out (counted by ``make check-floorplan``). ``SDFH`` has only an inverted output,
and each chain runs from one flop's ``QN`` to the next flop's scan input, so
the data inverts at every flop. The scan shift simulation (``make scan-shift``)
traces each chain through the final netlist and prints its length and whether
it inverts. Take both from the run that you integrate when you write patterns.

Hand-off views
--------------

``make views`` builds the views in ``build/views`` from the routed database,
each in an OpenROAD session of its own, checks them together and writes a
README beside them with their figures. It reads
``build/flow/results/asap7/hcu/base/6_final.odb`` unless ``VIEWS_ODB`` and
``VIEWS_GDS`` name another database, and ``VIEWS_DIR`` can name another
folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hcu.gds``
     - The layout as streamed by the flow. The register-file macros have no
       layout in the kit and stand as empty cells, so treat them as black
       boxes in the chip's DRC and LVS, or replace them with the memory's
       layout.
   * - ``hcu.lef``
     - The abstract, class BLOCK, with every pin and its shapes, ``VDD`` and
       ``VSS`` on M9, and one obstruction over the outline on each layer that
       the block uses.
   * - ``hcu_ss.lib``, ``hcu_ff.lib``
     - Timing models of functional mode. Each was written in a session that
       loaded only its own corner's libraries, so the FF model carries the
       FF clock-to-output delays. The constraints were read from
       ``flow/sdc/func.sdc`` without its ``set_driving_cell``, because the
       model would otherwise count the clock port's driver into every arc.
       Clock pins carry the insertion delay as clock tree path arcs. The
       input checks include the block's own derate, and the delay arcs
       carry none.
   * - ``hcu_ss_hold.lib``, ``hcu_ff_hold.lib``
     - Hold models of the same corners. Each is its corner's model with
       every clock-to-output table moved from the late to the early
       arrival, for the early paths.
   * - ``hcu.v``
     - The flat netlist without supply connections or fill, tap and decap
       cells.
   * - ``hcu_ss.spef``, ``hcu_ff.spef``
     - Parasitics extracted from the routed database. The kit has a single
       set of extraction rules, so both files carry the same resistance and
       capacitance.
   * - ``hcu_func.sdc``
     - The functional constraints (``flow/sdc/func.sdc``) as read on the
       database, with ``scan_en`` and ``test_mode`` held at 0.
   * - ``hcu_shift.sdc``
     - The shift constraints (``flow/sdc/shift.sdc``) as read on the
       database, with both clocks at 10 ns, ``scan_en`` and ``test_mode``
       held at 1 and 5 ns outside every port.

Both SDC views were written by ``write_sdc`` at SS. Each port delay refers to a
register clock pin near the mean arrival (``-reference_pin``), so it stays
valid when you time the block flat from ``hcu.v`` and a SPEF. The written
reasons for the timing exceptions are in the two files under ``flow/sdc``,
which ``write_sdc`` does not copy. In the models, ``scan_en`` and ``test_mode``
carry no arcs and must be held at 0, the resets carry a setup arc and no hold
arc, and ``VDD`` and ``VSS`` appear as input pins without arcs.

The register file has only a typical timing view. The flow uses it at SS and at
FF with a 10% derate, so every figure that includes a macro is an estimate.
These are the SRAM read path into the lanes, the macro write paths and their
hold at FF, and the macro clock-pin arrival. The model's port arcs do not pass
through a macro, because every flit and register port is registered at its pin.
The macro power is the specification's 2.5 mW per macro rather than a model, so
the drop at the macros is an estimate as well.

The views check (``flow/scripts/views_check.py``) reads every view back and
compares its ports with the database's terminal list. It also checks that every
clock-to-output arc is slower in the SS model than in the FF model at 10 fF,
and it compares the slack of each model with sign-off as described below.

Timing with the models
~~~~~~~~~~~~~~~~~~~~~~

Read each corner's model as its late library and its hold model as its early
library, for example at SS:

.. code-block:: tcl

   read_liberty -max hcu_ss.lib
   read_liberty -min hcu_ss_hold.lib

``write_timing_model`` writes one clock-to-output table for each output
transition, from the late arrival. The early arrival is lower even with no
derate, because the ASAP7 libraries give each input pin a capacitance range
and the timer takes its low end on early paths and its high end on late ones.
On R9 at SS the spread is 21.3 ps at ``rtr_tx_flit[213]`` (falling) before
any derate. A single model would read hold into the outputs too well by that
much, so the hold models carry the early arrival instead.

The tables that ``write_timing_model`` writes from the routed database also
read too late at every load. At ``rtr_tx_flit[213]`` on R9 at SS they give
26.7 ps (rising) and 21.9 ps (falling) more than the database's late arrival
at 10 fF, which is about the delay that the output buffer (``BUFx2``) adds
from its own net to 10 fF. The session therefore moves each table so that it
gives the database's arrival at the output's load of ``func.sdc`` (10 fF and
the model pin's own capacitance), early for the hold model and late for the
model, and keeps only its slope against load.

Derate the models' delay arcs (clock to output) as you derate your own
cells, and leave their checks as they are. ``write_timing_model`` sets the
constraints' derates aside while it writes, so each input check that it
writes holds the plain internal data path less the plain capture insertion.
A chip-level derate acts on delay arcs only and never reaches a check value.
The session that writes a model therefore times every data input again
without the derates and adds the difference to each of its setup and hold
checks, which then carry the block's 5% derate of its own data path and
capture clock exactly once. The largest change on R9 at SS is 27.4 ps, on
the setup of ``rtr_rx_valid``, whose path of 315 ps into the port clock
gates and 233 ps of capture insertion make 548 ps.

Model slack against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing model holds only the boundary paths of the block, so the check
compares those paths alone, in two groups:

* inputs: from a data input to a register, clock gate or other endpoint in
  the block, timed at the model's input pins;
* outputs: into an output, from a register or an input.

Each model is timed alone in ``sta`` with its hold model as the early
library, instantiated as ``u_hcu`` in a wrapper with ports of the same
names, with ``flow/sdc/func.sdc`` read as for the model and the clocks
propagated through its clock tree path arcs. A model has
no registers, so ``at_mean_arrival`` gives the bare clock there. The session
therefore adds the arrival at the database's reference pin to every input
delay and takes it off every output delay, the late arrival for ``-max`` and
the early one for ``-min``, as the timer takes it at that pin on the database.
The session that writes the model records that pin, its arrivals and the
worst slack of each group on the database (flat netlist, the corner's SPEF,
the same constraints and the same timer) in ``hcu_ss_database.slack`` and
``hcu_ff_database.slack``. The model's figures go to ``hcu_ss_model.slack``
and ``hcu_ff_model.slack``.

The sign-off report (``report.json``, read from ``build/signoff/full`` after
``make signoff``, or from ``VIEWS_SIGNOFF_REPORT``) gives a setup and a hold
figure for the whole block in each mode at each corner
(``setup_slack_func_SS_ns`` and so on). Its slack check also gives the worst
path of each kind with its start and end: ``setup/func/SS`` over the endpoints
inside the block, and ``output_setup/func/SS`` over the endpoints at output
ports, with the same pairs for hold and for FF. The check compares as follows:

* The outputs group is compared with sign-off's ``output_setup`` and
  ``output_hold`` items at that corner, which cover exactly these paths.
* Sign-off gives no figure of its own for the inputs group. Its figure of the
  endpoints inside the block is compared only where its worst path starts at
  an input, because only then is that path a boundary path. Otherwise the
  database's own figure from the views session is compared.

The check prints, for each corner, check and group, which figure it compared.
It fails when the report is missing, holds no slack check, lacks one of these
items or has a line that it cannot parse, and when the report was made from
another database than the views (the report lists the database's SHA-256
among its inputs). The sign-off command's checks are not run again.

The tolerance is 25 ps at both corners. The models carry the block's derates
and both clock-to-output arrivals, so each reads the boundary slack of the
database that it was written from to within a few ps. The tolerance covers
what sign-off times and the views leave out. Sign-off drives every input, the
``clk`` port included, with ``BUFx4_ASAP7_75t_L``, which the views leave to
the chip. The driver's delay into a port makes sign-off's input setup worse
and its input hold better than the model's. On R9 it accounts for 18.6 ps of
input hold at SS (``node_rx_flit[416]``, whose driver takes 52.5 ps into
22.7 fF) and 9.0 ps of input setup at FF (``rtr_rx_valid``). The larger of
the two leaves 6.4 ps of the tolerance.

Results on R9
~~~~~~~~~~~~~

The views of R9's layout were checked against the sign-off slack of the same
layout, which was run in parts (the slack, slew, routing, DRC, LVS and drop
checks). Every comparison passes. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Group
     - Model
     - Compared
     - Compared with
     - Difference
   * - SS
     - setup
     - inputs
     - 30.6
     - 30.6
     - database
     - +0.0
   * - SS
     - setup
     - outputs
     - 62.2
     - 61.9
     - sign-off ``output_setup/func/SS``
     - +0.3
   * - SS
     - hold
     - inputs
     - -6.5
     - 12.1
     - sign-off ``hold/func/SS``
     - -18.6
   * - SS
     - hold
     - outputs
     - 86.8
     - 86.5
     - sign-off ``output_hold/func/SS``
     - +0.3
   * - FF
     - setup
     - inputs
     - 173.3
     - 164.3
     - sign-off ``setup/func/FF``
     - +9.0
   * - FF
     - setup
     - outputs
     - 187.9
     - 187.7
     - sign-off ``output_setup/func/FF``
     - +0.2
   * - FF
     - hold
     - inputs
     - -0.2
     - 3.5
     - sign-off ``hold/func/FF``
     - -3.8
   * - FF
     - hold
     - outputs
     - 38.7
     - 38.5
     - sign-off ``output_hold/func/FF``
     - +0.2

Sign-off's worst setup path at SS is internal (-41.8 ps, into the tag
matcher), so the database's input figure is compared there. Its worst hold
paths at SS and FF and its worst setup path at FF start at inputs, so
sign-off's own figures are compared, and their differences are the input
driver's, as derived above. Before the derate of the input checks and the
hold models, the same views failed three comparisons: setup of the inputs at
SS (+27.4 ps against the database) and at FF (+28.7 ps against sign-off), and
hold into the outputs at SS (+41.3 ps against sign-off).
