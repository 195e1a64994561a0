Arganil-HCU block plan
======================

The halo combining unit (``hcu``) sits on one torus link of a
molecular-dynamics node. During charge spreading each node sends ghost-slab
charge to its face, edge and corner neighbours. Instead of forwarding each
contribution, the unit adds the contributions to one grid block as they meet
and sends a single combined flit onward. Potentials come back the other way and
are copied out. The chip has twelve torus links, two per direction, with one
unit on each, so this block is one of twelve identical slices along the die
edge and its area sets the chip's cost.

The block is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight
``fakeregfile_128x64`` macros. This page is the specification of the design,
its floorplan and its clocking, written for you as block owner and for chip
integration. What is seen at the ports and registers is specified in the HCU
interface page, and this page refers to it instead of repeating port rules.
Review findings R1 to R20 are listed in the HCU design review.

Function
--------

Charge flits arrive from the link (``link_rx``, west) and from the local node
(``node_rx``, south). A flit for a block that is already open is added into
the block's partial sums in SRAM. When the last contribution to a flit
arrives, the sum leaves straight from the adders toward the router
(``rtr_tx``, east) or, when the block belongs to this node, to the local node
(``node_tx``, south). Potential flits come back from the router (``rtr_rx``)
and are copied to the link (``link_tx``), to the node and, once per node, back
to the router for the turn toward edge and corner neighbours.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``hcu_ingress`` (three)
     - Port register and a 4-entry buffer per VC for ``link_rx``, ``node_rx``
       and ``rtr_rx``, with a bypass from the port register
   * - Tag matcher
     - ``hcu_tag_match``
     - 32 entries of tag, destination, expected and onward counts, opening
       queue, and per flit slot a 5-bit arrival count, a VC bit and a drained
       bit
   * - Accumulate lanes
     - ``hcu_accum``, ``hcu_accum_lane``
     - ``LANES`` 32-bit adders with the forwarding mux
   * - Partial-sum buffer
     - ``hcu_psum_buffer``
     - Eight ``fakeregfile_128x64`` behind ``hcu_sram_128x64``
   * - Completion
     - ``hcu_completion`` (two)
     - One 7-entry queue toward the router and one toward the node
   * - Replication
     - ``hcu_replicate``
     - One holding register per VC with a copy mask of link, node and router
   * - Egress
     - ``hcu_egress`` (three)
     - Class arbitration, credit counters per class and VC, output register
   * - Register port
     - ``hcu_reg_port``, ``hcu_regs``
     - Handshake on ``reg_clk``, registers and error counters on ``clk``

Flits and headers
~~~~~~~~~~~~~~~~~

A flit is 544 bits, a 32-bit header and sixteen 32-bit two's-complement
values. The header carries the class, the VC, the turned bit, the expected
count, the onward count, the block tag and the flit within the block. The bit
positions are in the HCU interface, section Flit, and in ``hcu_pkg``. Sums
wrap modulo 2\ :sup:`32`, so contributions can be added in any order and give
the same bits as the reference model.

Flow control
~~~~~~~~~~~~

All six flit interfaces are credit based. A credit is a one-cycle pulse that
returns one buffer slot of one VC. Each ingress has 4 buffer entries per VC and
its sender starts with 4 credits per VC.

The credit loop is 4 cycles long. A flit that reaches the pins in cycle *n* is
captured in the port register, and in cycle *n* + 1 it goes straight to its
consumer because its buffer is empty. The credit pulse leaves from a register
in cycle *n* + 2, and the sender captures it and sends the next flit with it in
cycle *n* + 4. Four credits therefore keep four flits in flight over four
cycles, which is one flit per cycle on a single VC. When the consumer stalls,
the flits in flight land in the buffer, which has room for all four.

Without the bypass the flit would be written into the buffer before it is
taken, the loop would be 5 cycles and one VC would carry 800 flits per kcycle
(R1). The loop and the sender's obligation to send two cycles after a credit
are stated in the HCU interface, section Credit loop.

Entry allocation
~~~~~~~~~~~~~~~~

The four charge queues are link VC 0, link VC 1, node VC 0 and node VC 1. A
head flit whose tag matches an open entry is added into it. A head with a new
tag opens the lowest free entry, provided that its queue has opened fewer than
8 of the open entries (``QUOTA``). Because 4 queues times 8 equals the 32
entries, a queue below its quota always finds a free entry. A head that misses
at its quota stays in its buffer, and its VC stops receiving credits until an
entry opened by that queue is freed. The other heads go on.

The destination is decided once, when the entry is opened. A block is local
when its owner node equals ``TAG_BASE``, and its combined flits then go to the
node (R12). An entry is freed when all four of its flit slots have drained.

Onward count
~~~~~~~~~~~~

A flit's expected count is the number of contributions that meet at the unit
it enters. The unit has no way to derive the count at the following hop, so
the header also carries an onward count, which the node sets on its own
contribution. The entry takes the onward count from the contribution that
arrives on ``node_rx``, and the combined flit leaves with that value as its
expected count and zero as its onward count (R3). Each intermediate hop of a
dimension-ordered halo route has a node contribution. A router-bound entry
that gets no such contribution sends an expected count of zero, which the next
unit drops and counts.

Completion and replication
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flit slot completes on its own when its arrivals reach the entry's
expected count, and the combined flit leaves from the adders into the
completion queue of the entry's destination. Its VC is the OR of the VC bits
of its contributions, kept per flit slot (R13), so a flit that has crossed the
dateline stays on VC 1.

Potential flits are held in one register per VC, and each is copied to three
outputs under that output's credits. The rules are:

* The ``link_tx`` copy always leaves. Its turned bit is cleared, and its VC
  becomes 1 when ``CTRL.dateline`` is set.
* The ``node_tx`` copy always leaves, unchanged.
* The ``rtr_tx`` copy leaves only when turned is 0 on arrival. It is sent with
  turned set, on VC 0, under the router's potential VC 0 credits.

The turned copy enters a new ring through the router, and a flit must start
each ring on VC 0 for the dateline to break the ring's cycle (R20). A corner
neighbour is reached by a turn at each of two nodes, so the link copy clears
turned and the next node on the ring may turn the flit again (R19). The copies
of one flit may leave in different cycles. A holding register takes the next
flit of its VC once all its copies have left, so potentials of one VC keep
their order on each output.

Errors
~~~~~~

Malformed traffic is counted in four saturating 16-bit registers, and a
dropped flit still returns its credit. Stage A drops a charge flit with an
expected count of zero before it opens an entry (R15). A flit of the wrong
class for its port is dropped before it reaches the table or a holding
register. Stage M counts a contribution whose expected count differs
from its entry's and still adds it, and drops a contribution to a flit slot
that has completed while its entry is still open. The registers and their
outcomes are in the HCU interface, section Errors.

Pipeline
--------

The charge path runs in five stages at one flit per cycle with ``LANES`` = 16.
The table follows one flit issued in cycle *t*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - *t*
     - A
     - Round-robin choice among the charge heads that are not blocked, tag
       compare, hit or allocate, completion-queue reservation, registered
       grant and entry
   * - *t* + 1
     - M
     - 544-bit selection by the registered grant, arrival count update, first
       and last flags, address compare with the flits one and two ahead, forward
       selects registered with one copy per lane
   * - *t* + 2
     - R
     - SRAM read address {entry, flit}, read on the edge that ends the cycle
   * - *t* + 3
     - X
     - Old value chosen, 32-bit add per value, sum registered
   * - *t* + 4
     - W
     - SRAM write of the sum, or the drained flit into its completion queue
   * - *t* + 5
     - Egress
     - Earliest cycle in which the flit is loaded into the output register

Stage A ends at a registered grant and entry. With the 544-bit selection in
the same cycle the stage was estimated at about 1,010 ps at SS, so the
selection moved to stage M (R8). An entry allocated in cycle *t* is compared
against the head chosen in cycle *t* + 1 through an allocation bypass, so two
flits of a new tag back to back share one entry.

Forwarding
~~~~~~~~~~

In stage X the old value is taken from the first source that applies, in this
order:

1. zero, for the first contribution to the flit slot,
2. the sum register, when the flit one ahead has the same address (distance 1),
3. the distance-2 register, when the flit two ahead has the same address,
4. the SRAM read data.

The distance-1 forward is the loop that the block implementation specification
fixes at one cycle (section Known risks). It runs from the sum register through
the 4:1 mux and the 32-bit adder back to the sum register. Same-block flits
arrive back to back, so pipelining cannot remove it. The select is registered
in stage M and copied per lane to split its fan-out of 512 mux bits.

The distance-2 forward exists because the read of a flit and the write of the
flit two ahead fall on the same clock edge, and the macro returns X for a
read-during-write of one word. The flit three ahead was written one edge
earlier and is read from the SRAM.

A first contribution ignores the forward sources and the SRAM, so a reused
entry cannot see the sums of its previous block. Because of this the buffer is
not cleared. A drained flit is not written back, because no later
contribution reads it.

Two passes with eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` = 8 each flit takes two passes through M to W, the first for
values 0 to 7 (macros 0 to 3) and the second for values 8 to 15 (macros 4 to
7), and the accumulators take one flit every two cycles. The hazard compare
includes the half. The same-half predecessor of a back-to-back flit is then two
passes ahead and comes from the distance-2 register, not from the other
half's sum in the distance-1 path (R4). Arrivals are counted once per flit, not
per pass. Lane *k* serves value *k* and value *k* + 8, which sit in macro *m*
(*k*/2 rounded down) and macro *m* + 4. Both macros are in the same row, so
the lane stays beside them.

Completion queues
~~~~~~~~~~~~~~~~~

A flit takes 6 cycles from issue at stage A to the egress register. When each
flit completes on arrival (expected count 1), 6 flits are therefore on their
way to one queue at full rate, and 6 entries carry one VC without a gap (R2).
One more entry is added so that a flit that arrived on VC 1 always finds room
while VC 0 is blocked downstream. Each queue holds 7 entries
(``COMPLETION_DEPTH``), and at most 6 of them hold or are reserved for flits
that arrived on VC 0 (``COMPLETION_VC_CAP``).

Stage A counts the flit it issues as possibly last, because the arrival count
is read only in stage M. It issues a flit only when the flit's queue has room
for it and for the flits already reserved toward that queue. The reservation
is counted by arrival VC. A VC 0 flit also needs the queue's VC 0 count below 6.
The reservation is released in stage M when the flit turns out not to be last
or is dropped, and otherwise when the flit leaves the queue. Nothing after
stage A stalls.

The egress takes the oldest flit whose VC has a credit, so flits of one VC
leave in completion order. A flit that arrived on VC 0 may leave on VC 1
because of the OR rule, which only frees VC 0 room sooner.

Deadlock freedom
----------------

The argument has two parts. The first is a property of the unit, and the
second is a rule that the senders keep.

VC 1 never waits for VC 0
~~~~~~~~~~~~~~~~~~~~~~~~~~

On each ring, VC 0 flits move to VC 1 at the dateline, and a flit starts each
ring on VC 0. Inside the unit a VC 1 flit does not wait behind a VC 0 flit:

* each ingress has a buffer per VC,
* a completion queue always keeps one entry that VC 0 cannot take, and stage A
  reserves by arrival VC,
* the egress takes the oldest flit whose VC has a credit,
* replication has one holding register per VC, so a VC 0 potential waiting for
  a link credit does not hold up VC 1.

Without these, a router that withholds VC 0 charge credits lets six VC 0 flits
fill a 6-entry completion queue, and the next VC 1 flit cannot issue. A single
replication register held by a VC 0 potential without a link credit blocks VC 1
the same way. Either case closes the ring's cycle (R16).

Injection window
~~~~~~~~~~~~~~~~

A charge head waits for table space only when its queue has reached its quota.
The senders prevent that with an injection window:

   At every unit, no charge queue ever holds contributions to more than 8
   incomplete blocks.

Here a queue holds a contribution from the moment it is sent until the block's
entry at that unit is freed. Each entry that a queue has opened belongs to one
of those blocks. When the head's block has no entry, the queue has therefore
opened at most 7 entries, so it is below its quota and finds a free entry.
Stage A then waits only for completion-queue room, which the egress frees as
credits return, and VC 1 credits return by the argument above.

Nodes keep to the window with this rule, which the message model
(``hcu_message``) shows sufficient over two units:

1. Each node sends its blocks of one VC in the common block order, and sends
   every flit of a block before the next block on that VC. Blocks on
   different VCs are not ordered against each other.
2. Each node keeps a count of open blocks per VC for the unit it sends into
   and for the unit that the combined flit reaches next. A block joins both
   counts at its first flit and leaves them when its entry is freed at the
   next unit. For a block that the node owns, only the count of its own unit
   applies, and the block leaves it when its entry is freed there.
3. A node sends the first flit of a new block only while every count that the
   block joins is below the quota of 8.

The rule needs every intermediate hop to contribute to each block that passes
through it, as dimension-ordered halo routes do. It also needs a signal to
the node when an entry is freed at its own unit and at the next one, which
the unit does not provide yet. That signal is open, and the chip must provide
it until the unit does.

The first plan asked each sender only to send its contributions in block
order. That rule fails over two units (R17). A unit sends combined flits in
the order in which blocks complete, and a later block can complete first when
its contributions arrive first. The next unit then sees blocks out of order on
its link queue, while its node still sends in order. The link queue can fill
its quota with later blocks whose node contributions sit behind a node head
that needs a new entry, while the node queue's quota is full of earlier blocks
whose link contributions sit behind the link head. The window alone is not
enough either: in the model, two nodes that open blocks in different orders
deadlock against each other while no head waits for its quota. The counts and
the common order are both needed. The models, what they leave out and their
counterexamples are described in the HCU protocol models page.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 889 ps
     - 10 ns, asynchronous to ``clk``
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Only the register handshake crosses between the clocks. The request is
captured with its address and data in ``reg_clk`` registers and passed by a
two-flop synchronizer, and it qualifies the held fields in the ``clk`` domain.
The completion returns the same way, and the held read data is loaded into 32
``reg_clk`` registers at the pins as ``reg_ack`` rises, so all ``reg_`` ports
are timed on ``reg_clk`` (R10). All control registers are in the ``clk``
domain.

The clock enters on the north edge between the macro columns, at the north
end of the lane channel. Clock gates (``hcu_clock_gate``, an ``ICGx1`` with
``SE`` on ``scan_en``) sit on each FIFO entry, pipeline stage, table entry and
register group. The macros are taken off the clock net before the tree is
built, because the tree builder would give them a tree of their own.
Afterwards each macro's clock pins get a buffer of their own at the pins
(R11), fed by one trunk buffer at the centre of the macro columns. The trunk
hangs on the net of the free-running path that gives the best slack into and
out of the macros. ``flow/scripts/cts_finish.tcl`` tries the nets in turn
and reports each.

Clock tree
~~~~~~~~~~

Every flip-flop hangs on a leaf buffer, and every leaf buffer on a clock
gate or, for the free-running flip-flops, on a small buffer, so the tree
builder balances only the level above them.
``flow/scripts/cts_prepare.tcl`` clones each clock gate by location before
the tree is built. A clone (``ICGx2``) serves at most 32 flip-flops spread
over at most 45 um (width plus height) through a ``BUFx16f`` leaf buffer,
and both are placed at the middle of the group. The 131 gates of the RTL
become about 1,860 clones, since the 544 flip-flops of a FIFO entry are
interleaved with the other entries over a wide area. The free-running
flip-flops are grouped in the same way, each group on a ``BUFx16f`` leaf
behind a ``BUFx2``, so that they are reached through two cells like the
gated ones and need no delay chain. The tree is then built on the ``clk``
and ``reg_clk`` port nets only, with ``BUFx16f`` and ``BUFx24`` buffers and
16 sinks to a cluster.

The targets at SS, reported after the tree and after global routing by
``flow/scripts/clock_report.tcl``, are derived as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - Insertion delay at the flip-flops
     - at most 350 ps
     - Each picosecond of latency adds 5% OCV to every path. R2's stock tree
       had 430 ps, and a gated branch 150 to 250 ps below its gate.
   * - Lead of a gate's clock pin over its flip-flops
     - at most 60 ps
     - The enable path of a gate loses this lead. 60 ps is about one gate
       delay at SS, which the gate itself costs.
   * - Port registers
     - within 44.45 ps of the mean
     - The specification's bar, 5% of the period.
   * - Clock-pin slew
     - at most 60 ps at TT
     - The specification's bar. The flow runs at SS and FF, so the report
       counts pins over 60 ps at SS, which bounds TT from above.

Run R4 built the tree with each clone driving its flip-flops itself (an
``ICGx8DC`` for more than 8 flip-flops, else ``ICGx3``) and the free-running
groups on ``BUFx4`` leaves. On its placement that tree gave 342.0 ps of
insertion at SS, no gate more than 58.1 ps ahead of its flops, the
free-running flip-flops within 3 ps of the gated ones, and no flip-flop
clock pin over 60 ps at TT with the placement estimate. With the global
routes' wires, though, the clones missed the slew bar (174.9 ps at SS,
7,583 pins over 60 ps), because a clock gate drives far less than a
``BUFx24`` leaf through the resistance of the clock wires above M4. The
buffered leaf cut the pins over 60 ps at SS from 8,069 to 757 in a trial at
global routing. On R4's placement it gives 366.8 ps of insertion and no
clock pin over 60 ps at SS with the placement estimate, and 361 gates lead
their flops by more than 60 ps (75.7 ps at most), which their enable paths
must afford. The buffered tree has not yet been through the flow's global
routing.

Once the block is routed, a timing ECO (``flow/scripts/eco.tcl``, the flow
stage ``eco``) works on the routed database with its own extraction, read at
both corners. Three clock edits come first (``flow/scripts/eco_clock.tcl``).
The free-running flip-flops sit below the delay chain at the root, and the
chain is sized against the tree's wire estimate, which is slower than the
routed gated branches, so after routing those flip-flops are clocked late.
The ECO tries leaving out up to three of the chain's last delay buffers, and
leaves out one more only where that gains over 1 ps of worst setup slack,
because each one also moves the free-running port registers away from the
mean and costs hold. The planned tree has no such chain, so this edit finds
nothing to do on it. Each leaf whose flops read over 60 ps of clock slew at
SS is then split: its flops are cut in halves along the longer side of their
spread until no group has more than eight, and every group but the one
nearest the leaf's driver gets a copy of the driver at its centre. Last, a
port register that is clocked more than 30 ps from the mean arrival, where
the limit is 5% of the period (44.45 ps), is moved to the leaf of its own
branch, below the same clock gate and within 30 um, whose registers arrive
nearest the mean, at most four to a leaf.

After that come slew and capacitance repair, setup repair with ``scan_en``
and ``test_mode`` held at 0 as in ``func`` and a 20 ps margin, slew repair
again, and hold repair with a 15 ps margin and the test inputs free, so that
shift paths are covered too. The new and resized cells are legalized with
every other cell locked. The router then routes every signal net again from
its guides, the base flow's for the untouched nets and new ones for the
nets that changed, because routing only the changed nets against the others
held as fixed metal left rule hits between the two (run R5).

Two more rounds follow on the routed result, each timed on the extraction of
the round before it (``flow/scripts/eco2.tcl`` and ``eco3.tcl``, the flow
stages ``eco2`` and ``eco3``). The second splits every tree leaf that the
first round's gate copies loaded with more than 17 pins. The third repairs
setup with a 25 ps margin and hold with 15 ps. A round's view holds the
nets that it changes as placement estimates, and with the platform's
average wire resistance and capacitance those read about 26 ps too fast on
the failing endpoints once routed (run R9). The third round therefore
estimates them with 1.5 times the resistance and 1.2 times the capacitance,
which read R9's changed nets 5 ps optimistic on average, with a spread of
13 ps, and its setup margin covers that spread. On the rebuild with the
register copies (run R13) the third round's repair made its own view
worse, from -19.4 to -35.2 ps of setup, and added 1,414 cells, so the
chain that ``make signoff`` builds now goes from the second round straight
to the threshold-voltage round; the third round stays in the flow.

A last round swaps cells for their twins of another threshold voltage and
moves nothing else (``flow/scripts/eco4.tcl``, the flow stage ``eco4``).
ASAP7's RVT, LVT and SLVT cells of one function and drive share their
footprint and pins, so no wire is routed again and the round times every
corner on the second round's own extraction, which is sign-off's view. It
first gives every LVT data cell and flip-flop on a path within 3 ps of
failing its SLVT twin, until no such path has one left. It then moves the
clock of the paths that still fail by Vt. The leaf buffer of each
flip-flop on such a path and the gate or buffer above it are tried one Vt
slower and one faster, and the buffer above those once that finds nothing
more. A move is kept only where total negative slack falls by more than
0.1 ps, the worst setup slack does not fall, hold stays above 4 ps in both
modes and the moved cell's slew at SS stays within the 60 ps clock-pin
limit. Last, each data cell (not a flip-flop or clock cell) on a path with
under 2 ps of hold is tried one Vt slower, SLVT to LVT or LVT to RVT, and
kept where the worst setup slack does not fall and total negative slack
falls by no more than 0.1 ps. A slower data cell only delays arrivals, so
no hold path gets worse. The 2 ps cover the final report's new
extraction, which read hold 0.4 ps lower than this view on R11. The
margins are in ps, the unit that ``find_timing_paths`` takes; up to commit
4361157 they were written in seconds, which it read as 0, so on run R14's
layout the round took only failing paths and its hold step stopped at
+0.4 ps.

An area round follows (``flow/scripts/eco5.tcl``, the flow stage ``eco5``).
The first timing round takes the area south of the channel from 64.6% to
66.0%, over the plan's 65% region bar (R9), with hold buffers, wire and
slew buffers and clock-split buffers. The area round works only on the
regions over that bar, and on each until it reads 64.0%, a point under
it. It adds no cell. First it takes out hold buffers whose paths keep
5 ps of hold without them: at each corner, the worst hold slack through
the buffer less its delay at that corner must stay at 5 ps, and the paths
through its driver, which takes its loads, must keep 30 ps of setup; the
driver's net must then keep 240 ps of slew, or the round stops. Two
buffers of one chain never go in one pass. Then each data cell with a
smaller twin of the same function and Vt is tried from the smallest twin
up, the largest savings first, and the first twin that keeps 30 ps of
setup and 5 ps of hold at its outputs and at its drivers, and 240 ps of
slew at every pin of its output nets and of the output nets of the cells
it drives (but flip-flops and clock gates), is kept. (Run R15 read that
slew at the cell's own output pin only, and on long ``scan_en`` nets the
far loads went over sign-off's 320 ps at SS, run R16; run R17 read it on
the cell's own nets only, and two buffers in a row sized down put a
clock-gate enable net over it. Up to run R17 the hold reading took the
worst slack over the corners less the largest delay, which kept most hold
buffers in the region.) The test inputs are left free, so hold of both modes is
read at once and setup on more paths than sign-off's ``func`` times. A
resized cell keeps its extracted wires in this view, and so that routing
keeps them too, a twin is taken only if each of its pins meets a guide of
its net on the pin's layer; the nets of resized cells keep their guides
and are routed in detail in them. (Up to run R18 they lost their guides
and took a global route of their own, which put a long ``scan_en`` net
from M5 onto M3 and its slew at SS from 207.6 ps in this view to 345.0 ps
routed.) A net that a removed buffer merges loses its wires and guides
and is routed again globally; the 30 ps cover the drift of such a net
(R9: 5 ps on average, 13 ps spread). ``eco_route.tcl`` then routes the
block again as after the timing rounds. The threshold-voltage round runs
once more on the routed result (the flow stage ``eco6``).

Its hold step slows data cells only, and on run R19's routed area round it
stopped at -1.6 ps on a scan hop whose data cells were all RVT. A hold ECO
follows (``flow/scripts/eco7.tcl``, the flow stage ``eco7``): the
flip-flop that launches each path under 2 ps of hold is tried one Vt
slower, and kept where the worst setup slack and both hold figures (test
inputs at 0 and free) do not fall and total negative slack falls by no
more than 0.1 ps. A slower flip-flop only delays the paths that it
starts. It moves no wire, and its result is the layout that ``make
signoff`` reads.

Resets
------

Each reset is synchronized by two flip-flops into its own domain, and the
flip-flops use synchronous reset because no ASAP7 scan flop has an asynchronous
one. The enable of every clock gate includes its domain's synchronized reset,
so gated state is reset too (R5). In ``test_mode`` the pins drive the resets
directly.

Each reset alone
~~~~~~~~~~~~~~~~

``rst_n`` alone clears the core domain. The table, buffers, pipeline,
completion queues, holding registers, credit counters and control registers
return to their reset values, and flits inside the unit are lost. The far end
of each credit interface is reset with the unit (R7). The register side keeps
its request. After the core leaves reset, its request synchronizer sees the
held request again within two cycles and the access is carried out. The held
read data is loaded only once for each request flag, by a flag that the core
reset does not clear, because ``reg_clk`` may still load ``reg_rdata`` from a
done flag raised before the reset. A read repeated after its first execution
had loaded the held read data therefore returns that value.

``reg_rst_n`` alone clears the register side on ``reg_clk`` and leaves the core
registers and traffic alone. The internal request flag falls. If the core had
already taken the request, it finishes the access, sees the flag low and lowers
its done flag. The register side does not acknowledge a new request until the
synchronized done flag is low, so an access cut short by the reset completes in
the core before the next one starts.

The outcomes at the ports are in the HCU interface, section Resets.

Minimum length
~~~~~~~~~~~~~~

A reset reaches all flip-flops of its domain after four edges of that
domain's clock: two through the synchronizer, one through the clock-gate latch
and one at which the flip-flops take the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edges needed
     - Minimum low time
   * - ``rst_n``
     - 4
     - 8 ``clk`` cycles, twice the count
   * - ``reg_rst_n``
     - 4
     - 4 ``reg_clk`` cycles (40 ns)

The core count is doubled for margin against a release that the first
synchronizer stage misses. The register side is held to the count itself,
because 4 ``reg_clk`` cycles already give the core side more than 40 ``clk``
cycles to finish a cut-short access.

Credits around reset
~~~~~~~~~~~~~~~~~~~~

Credit counters reset to zero and count from the first cycle after the
synchronized reset falls (cycle 0). Each ingress returns its initial credits,
one pulse per free slot, from cycle 16 (``CREDIT_DELAY``), and the far end must
wait 16 cycles too. The two ends must leave reset within 12 cycles of each
other. The delay covers that skew, two cycles for the pulse's output and capture
registers, and one cycle of synchronizer uncertainty at each end:
12 + 2 + 2 = 16. No pulse then reaches an end that is still in reset.

Without the delay, a router that leaves reset six cycles after the unit misses
the unit's four initial pulses per VC, which are sent in cycles 0 to 3 (R18).

Scan and test
-------------

All flip-flops are scan flops except the first stage of each synchronizer,
and no chain ends on such a stage. The flow swaps flip-flops for ``SDFH`` scan
flops after the floorplan and stitches 17 chains by placement after global
placement. Chains 0 to 15 are on ``clk``, in vertical strips of about 1,750
flip-flops each, and chain 16 is on ``reg_clk``. ``SDFH`` has only an inverted
output, so data inverts at each flop along a chain and the scan shift
simulation must allow for it. After the clock tree is built, each chain keeps
its flops but is regrouped so that flops on one leaf clock net follow each
other (``flow/scripts/scan_reorder.tcl``). Stitched by location alone, 24,217
of the 28,626 scan inputs missed the 10 ps hold margin behind the gated
branches' skew, and regrouped 3,922 did, before hold repair.

The flow reads the functional constraints with ``scan_en`` and ``test_mode``
left free, so that shift paths also get hold repair. Sign-off holds them by
case analysis in each mode. The port budgets below are the values in the mode
constraints (``flow/sdc``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Budget outside the block
   * - ``func``
     - ``scan_en``, ``test_mode``
     - none
     - Held at 0 by case analysis
   * - ``func``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 444.5 ps, half the period
   * - ``func``
     - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 5 ns of 10 ns
   * - ``shift``
     - ``scan_en``, ``test_mode``
     - none
     - Held at 1 by case analysis
   * - ``shift``
     - ``scan_in[15:0]``, ``scan_out[15:0]`` and the flit ports
     - ``clk``
     - 5 ns of 10 ns
   * - ``shift``
     - ``scan_in[16]``, ``scan_out[16]`` and the ``reg_`` ports
     - ``reg_clk``
     - 5 ns of 10 ns
   * - ``shift``
     - ``rst_n``, ``reg_rst_n``
     - none
     - 5 ns maximum delay from the pin, no hold check

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derived from
   * - Ingress buffer (``FIFO_DEPTH``)
     - 4 entries per VC
     - 4-cycle credit loop with the bypass
   * - Credit counter (``CREDIT_W``)
     - 3 bits
     - 4 initial credits, counter limited to 7
   * - Initial credit delay (``CREDIT_DELAY``)
     - 16 cycles
     - 12-cycle skew plus 4 cycles of pulse path and synchronizer uncertainty
   * - Completion queue (``COMPLETION_DEPTH``)
     - 7 entries
     - 6 cycles from issue to egress, plus one entry for VC 1
   * - VC 0 cap (``COMPLETION_VC_CAP``)
     - 6 entries
     - Full rate on VC 0
   * - Table (``ENTRIES``)
     - 32 entries
     - 32 blocks of four flits in the buffer
   * - Quota (``QUOTA``)
     - 8 entries per charge queue
     - 32 entries over 4 charge queues
   * - Arrival count
     - 5 bits per flit slot
     - Expected count of 1 to 31
   * - Partial-sum buffer
     - Eight 128 x 64 macros, 128 words of 512 bits
     - Macro *m* holds values 2\ *m* and 2\ *m* + 1, address {entry, flit}
   * - Lanes (``LANES``)
     - 16 planned, 8 allowed
     - Set from the first synthesis
   * - Synthesized cells
     - 87,582, of which 28,711 flip-flops
     - Synthesis of run R5 at ``LANES`` = 8 (the specification's estimate was
       about 48,000)

The specification's estimate of about 48,000 placed cells is below the 52,000
that the architecture plan's 28,000 flip-flops and 24,000 logic cells add up
to. The first synthesis settled the count, and ``LANES`` was set from it. Eight
lanes halve the adders and forward muxes and halve the charge throughput.

Measured size
~~~~~~~~~~~~~

The block synthesizes to 87,582 cells and 16,463 um\ :sup:`2` of cell area
(run R5, the RTL with the duplicated selects), 1.8 times the specification's
estimate. The flip-flop count is close to the plan's 28,000, so the excess is
logic. Most of it is the 544-bit flit datapath: the three ingress buffers hold
four entries per VC each, and their entry multiplexers, bypass and head
selection take about half of the block. The count per unit, before
flattening, is written by the synthesis script to ``synth_units.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
   * - ``hcu_ingress``
     - 3
     - 53,813
     - 15,062
   * - ``hcu_completion``
     - 2
     - 20,383
     - 7,760
   * - ``hcu_tag_match``
     - 1
     - 12,194
     - 2,025
   * - ``hcu_egress``
     - 3
     - 7,295
     - 1,677
   * - ``hcu_accum`` and its lanes
     - 1 and 8
     - 8,695
     - 1,181
   * - ``hcu_replicate``
     - 1
     - 4,883
     - 1,101
   * - ``hcu_reg_port``, ``hcu_regs``, ``hcu_sync``
     - 6
     - 1,115
     - 231
   * - ``hcu_psum_buffer``, clock gates and the top
     - 133
     - 850
     - 8
   * - Sum before flattening
     -
     - 109,228
     - 29,045

The flat netlist is about 21,600 cells smaller than the sum, because
optimization across the unit boundaries can remove logic whose outputs are
unread or whose inputs are constant, and merges equal registers (29,045
flip-flops to 28,711). The
outline was sized from the measured netlist, not from the estimate, so the
size difference costs no utilization margin.

Floorplan
---------

The core is sized from the scan-inserted cell area plus the macros at 56%
utilization, 1.5 times as tall as it is wide. Twelve copies of the block line
the die edge, which is why the starting utilization is low. About 28,000
flip-flops at 0.36 um\ :sup:`2` (``SDFHx1``) and 24,000 logic cells give about
12,600 um\ :sup:`2` of cells. With 2,250 um\ :sup:`2` of macros the core is
about 26,500 um\ :sup:`2`, or 133 x 199 um.

The outline was fixed at RTL freeze, from the scan-inserted netlist of the
frozen RTL at 56% and 1.5:1, snapped to 8 rows in height and 8 sites in
width. The floorplan script takes it from the flow settings and reports the
utilization of the netlist at hand:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 152.928 um
     - 226.800 um
     - 34,684 um\ :sup:`2`
   * - Core (2.16 um inside the die)
     - 148.608 um
     - 222.480 um
     - 33,062 um\ :sup:`2`

The floorplan script still derives the outline from the netlist, and the
floorplan check (``make check-floorplan``) holds the die to these figures, so
a change that would move the outline fails the check.

RTL freeze
~~~~~~~~~~

The RTL was frozen at 062daaa (the stage A restructure). From freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and the reason goes into the commit and into
the run record in ``runs/``. Coverage of lines and branches joined CI at
freeze, beside the bench and the mutants.

Two changes since freeze duplicate high-fanout registers. The first
followed the paths of run R2 (run R4). The half select of the partial-sum
buffer, which drove the 512 read multiplexer bits of all lanes and started
R2's worst path (-105.4 ps), has a copy for each lane. The head select of
the router receiver, which drives the 544-bit head multiplexer, has a copy
for each eighth of the flit, and the link and node receivers copy its port
entry bit for each half of the header.

The second followed run R10, whose 208 failing setup endpoints at SS
(worst -30.9 ps) were reached from the charge receivers' header select
(107), the tag matcher's candidate entries (52) and grant (32) and the
link receiver's port register (17). Each of these registers, and the
completion queues' slot valid bits, now has a copy for each group of the
logic that it drives:

.. list-table::
   :header-rows: 1

   * - Register
     - Copy
     - Logic it drives
     - Added flip-flops
   * - ``u_tag_match.m_grant``, ``m_candidate_entry``
     - the original
     - Stage M outputs (the 512-bit value select in the accumulators, the
       address and destination) and the stage A bypass of the entry being
       opened
     -
   * -
     - ``table_grant``, ``table_candidate_entry``
     - Table writes, entry clock gates and the release of ``occupied``
     - 24
   * -
     - ``read_grant``, ``read_candidate_entry``
     - Entry reads for the arrival count, the open counts and the
       reservations
     - 24
   * - ``header_select`` of each charge receiver VC
     - one per header field group
     - Block tag, owner, onward count with flit number, and expected count
       with class
     - 8
   * - Port register class and bits 28 to 0, every receiver
     - ``port_class``, ``port_fields``
     - Head multiplexers and the buffered head header
     -
   * -
     - ``entry_class``, ``entry_fields``
     - FIFO entry writes
     - 90
   * - Port register VC bit, every receiver
     - ``port_vc`` of each VC
     - Write decode of its VC
     - 3 (6 copies, 3 original bits gone)
   * - ``slot_valid`` of each completion queue
     - the original
     - Push search, age matrix and next state
     -
   * -
     - ``head_slot_valid``
     - Head search of both VCs
     - 14

The charge receivers never read the VC and turned bits of a buffered
header, so synthesis removes those two port register bits there. In the
router receiver the original VC bit is merged into one of its VC copies,
which also takes its load. The receivers'
original head select is merged into one of the header select copies, as
before. In all, 163 flip-flops are added (28,874). The flat netlist has
86,843 cells against 87,582 before, and the per-unit count fell in the
ingress, completion and tag matcher alike, for a reason that was not
traced.

The floorplan script sizes the core from this netlist at 16,342.1 um\ :sup:`2`
of cells, each flip-flop counted as its scan twin (16,354.2 um\ :sup:`2`
before), so the frozen 148.608 x 222.480 um core stays. Note that the core
width steps to the next 8 sites at 16,357.7 um\ :sup:`2`, only
3.5 um\ :sup:`2` above the frozen netlist, and a netlist past that moves the
outline and fails the floorplan check. A fourth copy of the grant and
candidate entries, for the stage A bypass alone, synthesized to
16,419.3 um\ :sup:`2` (88,056 cells) and was left out for that reason.

Each copy is asserted equal to its original. The synthesis script keeps
every flip-flop behind a wire marked keep, and the originals are marked
too, because ``opt_merge`` otherwise folds an unmarked original into one
of its copies and hands that copy the original's loads. Two bits of one
register with the same input are also merged, so each copy is written as
its own register.

Macros
~~~~~~

The eight macros (8.36 x 33.6 um each) stand in two abutted columns of four,
134.4 um tall, flush with the north edge. Macros 0 to 3 form the left column,
mirrored so that their M4 pins face east, and macros 4 to 7 the right column
with their pins facing west. Macro *m* and macro *m* + 4 share a row, with
macros 0 and 4 at the top. The lane channel between the columns is 24.04 um
wide, which makes the column pitch 32.4 um, three M9 strap pitches.

Gaps beside macros are either zero or at least 14 um, so that each row
segment gets taps. The macros abut each other and the north edge, the channel
is 24 um wide and about 46 um of logic lies on each outer side.

The macros block M1 to M4 only. The 544-bit potential path from replication
(east band) to the ``link_tx`` egress (west band) crosses over the macro
columns on M6, which has about 2,100 tracks over the 134.4 um of the columns.

Regions
~~~~~~~

Coordinates are in um from the south-west corner of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Extent
   * - Macro columns
     - Macros 0 to 3 and 4 to 7
     - x 46.1 to 54.5 and 78.5 to 86.9, y 64.6 to 199
   * - Lane channel
     - ``hcu_accum_lane`` of each lane beside its macro pins, with its own
       forward selects, and the M to W pipeline registers
     - x 54.5 to 78.5, y 64.6 to 199
   * - South of the channel
     - Stage A, stage M selection and the tag matcher, at the channel mouth
     - x 20 to 86.9, y 35 to 64.6
   * - West band
     - ``link_rx`` ingress and ``link_tx`` egress
     - x 0 to 46.1, y 64.6 to 193
   * - East band
     - ``rtr_rx`` ingress, replication, router completion queue and
       ``rtr_tx`` egress
     - x 86.9 to 133, y 48.4 to 195
   * - South band
     - ``node_rx`` ingress, node completion queue and ``node_tx`` egress
     - y 0 to 35 across the core, rising to y 64.6 for x below 20 and to y
       48.4 for x above 86.9
   * - North corners
     - Register port and its synchronizers (north-west), reset synchronizer
       and test logic (north-east)
     - x 0 to 46.1, y 193 to 199, and x 86.9 to 133, y 195 to 199

The east band carries a third of the flip-flops and reaches below the macros.
The stage A region extends west under the left column, where the west band has
room to spare.

Region areas
~~~~~~~~~~~~

All figures in this table are planning estimates. The region utilization
measured in the placed database replaces it.

The flip-flops are shared out by the bits that each region stores (an ingress
holds 4,897 bits, a completion queue 3,808, replication 1,088, an egress 545
and the tag table 1,888), scaled to the architecture plan's 28,000. The logic
cells are shared out by the width of each region's muxes and adders, scaled to
24,000. Cell area is 0.36 um\ :sup:`2` per flip-flop plus 0.105 um\ :sup:`2`
per logic cell, the average that gives the plan's 12,600 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Region
     - Flip-flops
     - Logic cells
     - Cell area (um\ :sup:`2`)
     - Region area (um\ :sup:`2`)
     - Planned utilization
   * - West band
     - 5,140
     - 2,210
     - 2,082
     - 5,922
     - 35%
   * - East band
     - 9,770
     - 6,420
     - 4,191
     - 6,761
     - 62%
   * - South band
     - 8,750
     - 4,740
     - 3,648
     - 5,865
     - 62%
   * - South of the channel
     - 1,890
     - 5,260
     - 1,233
     - 1,980
     - 62%
   * - Lane channel
     - 2,170
     - 4,840
     - 1,289
     - 3,231
     - 40%
   * - North corners
     - 280
     - 530
     - 156
     - 461
     - 34%
   * - Macro columns
     - none
     - none
     - 2,247 of macros
     - 2,247
     - 100%
   * - Core
     - 28,000
     - 24,000
     - 14,847
     - 26,467
     - 56%

No region is planned above 65%. Counting the stored bits directly gives about
29,600 flip-flops, 6% above the architecture plan's figure, and that would
bring the three busy regions to 65%. If the first synthesis comes in higher,
you must move the macro columns west into the spare area of the west band, or
grow the outline, before RTL freeze.

Pins
~~~~

Horizontal pins use M4 and M6 and vertical pins M5 and M7. Track slots are
counted on the die edge (core plus a 2.16 um margin on each side).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Track slots
     - Use
   * - West
     - ``link_rx_*``, ``link_tx_*``
     - 1,094
     - 7,411
     - 15%
   * - East
     - ``rtr_rx_*``, ``rtr_tx_*``
     - 1,096
     - 7,411
     - 15%
   * - South
     - ``node_rx_*``, ``node_tx_*``
     - 1,096
     - 5,005
     - 22%
   * - North-west corner
     - ``reg_*``
     - 75
     - 1,608
     - 5%
   * - North-east corner
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 37
     - 1,608
     - 2%
   * - North, between the columns
     - ``clk``
     - 1
     - none
     - none

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The grid has the cells' M1 and M2 rails and straps
on M8 and M9 only, joined by via stacks. The M9 straps are vertical, 1.6 um
wide and 10.8 um apart per net, and they are aligned to the macro columns so
that a strap of each net crosses the M4 supply pins of every macro. The M8
straps are horizontal and 0.40 um wide, each centred on a rail of its own
net, 2.7 um apart per net with the two nets 1.35 um apart. Where no M9 strap
stands over it, an M8 strap is widened to 0.84 um, which leaves 0.51 um to
the other net.

A rail is joined to each M9 strap of its net that crosses it by a stack with
one cut at each via level, and a rail under an M8 strap of its own net is
joined to that strap at the same crossings. The stacks stand on every rail
of the net, 0.54 um apart, so their M3 landings cut the vertical M3 tracks
along the whole length of each strap. A single cut keeps that to 2 tracks a
strap. Run R2 had four cuts across, which took 12 tracks a strap, and most
of its M3 shorts and spacing markers were at those stacks.

The macro grid joins the M4 supply pins of each macro to the M9 straps above
it with four-cut stacks. pdngen cuts the M8 straps at both macro columns,
because the macros' own grid passes through M8 on its way to M9. Run R1 lost
the channel between the columns and the macros' supply that way.
``flow/scripts/pdn_bridge.tcl`` runs after pdngen and makes the following
changes:

* It joins each cut M8 strap across the column, takes out the macro stacks
  that stand in the way of a joined strap, and copies the rail stack under
  an M8 strap to every crossing of the row with an M9 strap of its net.
* It adds a 0.4 um M9 strap of each net 0.7 um either side of each macro's
  middle, with a copy of every pin stack of that net. The drop analysis feeds
  each macro pin from its middle, and the column straps are 2.7 um away.
* It replaces the single V5 cut of every macro stack by four cuts at
  0.114 um pitch, because the kit's ``M6_M5`` via rule makes one cut.
* It widens the M8 straps between the M9 straps, as described above.

The rows that stop at a macro halo are fed from one side only. At three
halo edges (both edges of the west column and the west edge of the east
column) the nearest stack of one net stood 7.3 to 8.0 um from the row
ends, and R10's worst drop points were clock cells there, with half of
their drop in the rail. ``flow/scripts/pdn_halo_straps.tcl``, which
``pdn_bridge.tcl`` sources last, adds an M9 strap of that net, 1.8 um wide
and 1.0 um from its neighbours, over each of these halos. The strap is
joined to every M8 strap of its net that it crosses, and every rail of the
net that ends at the edge gets a one-cut stack up to it, with its landings
drawn as fill shapes as pdngen draws its own. The east edge of the east
column is left out, because its row ends read 2.1% with a VDD bump 15 um
away.

Static IR drop is analysed with the supply entering at bump points on the M9
straps rather than over all straps. Each rail is fed from a 50 um grid of
bumps centred on the die, with the VSS bumps 25 um east of the VDD bumps, so
each row alternates VDD and VSS at 25 um. Each bump is a 16 um pad and feeds
every M9 strap of its net under the pad, at the pad's centre and 6 um above
and below it. On the current outline that gives 15 bumps and 84 feed points
per rail. ``make bumps`` writes the points from the floorplan database into
``signoff/hcu_bumps.toml``, which the sign-off configuration includes. Each
macro is counted at 2.5 mW. The limit is 3% of the supply on each rail,
measured from the bump points. The drop of the chip grid and package above
the bumps comes on top and is budgeted at chip level.

The sign-off check accepts only a routed database, so a grid change is
judged first on a copy of the placed database with the grid rebuilt. The
copy has no wire capacitance and no clock tree (72.1 mW against 96.1 mW in
R2), so it reads low. R2's grid read 3.31% and 3.40% on its copy and 4.75%
and 4.88% routed, about 1.4 times as much. At that ratio the grid of the
flow would read about 2.4 to 2.5% on each rail when routed. The table gives
the worst macro of each rail, the worst standard cell, and the vertical M3
tracks that the rail stacks cut under each of the 28 full-height M9 straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Database
     - VDD
     - VSS
     - Cells, VDD and VSS
     - M3 tracks a strap
   * - R2 as built
     - R2 routed
     - 4.75%
     - 4.88%
     - under 3%
     - 12
   * - R2 as built
     - placed copy
     - 3.31%
     - 3.40%
     - 1.42%, 1.53%
     - 12
   * - Macro changes, four-cut rail stacks
     - placed copy
     - 1.67%
     - 1.73%
     - 1.19%, 1.25%
     - 12
   * - Macro changes, two-cut rail stacks
     - placed copy
     - 1.67%
     - 1.74%
     - 1.25%, 1.37%
     - 5
   * - Macro changes, one-cut rail stacks (flow)
     - placed copy
     - 1.67%
     - 1.71%
     - 1.33%, 1.54%
     - 2

Global routing of the placed copy has no overflow with either stack. With
one cut, M3 has 1,162,543 routing resources after the flow's 25% adjustment
against 1,079,768 with four cuts, and the M3 usage falls from 46.4% to
44.6%. Routed, this grid read 3.28% on VDD and 3.61% on VSS (runs R10 and
R11), at the row ends by the halos. A copy of R10's layout with the
halo-edge straps read 2.37% and 2.36%, with the worst points at the macros
again. That copy is not a legal layout, and the routed figure of the grid
with the straps is not known yet (run R12).

Timing budgets
--------------

All budgets are at SS, 0.63 V and 100 C with 5% derates on cells and nets.
Hold is also checked at FF with 8 ps of uncertainty. The macro has only a
typical timing view, so it is derated by 10%, and figures that rest on it
are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Clock
     - 889 ps less 27 ps setup uncertainty, 862 ps for the derated path
   * - Forwarding loop
     - Clock-to-Q, 4:1 mux, 32-bit add and setup in one cycle, reported
       separately, estimated at about 550 ps
   * - SRAM read
     - 218 ps typical clock-to-output, 240 ps with the derate, then the mux
       and adder, estimated at about 720 ps
   * - Stage A
     - Arbiter on the queue flags, 32-way tag compare, hit and allocate,
       registered within 862 ps
   * - West and east ports
     - 355 ps outside, 507 ps inside the block
   * - South ports
     - 445 ps outside, 417 ps inside the block
   * - Register port
     - 5 ns of 10 ns on ``reg_clk``
   * - Register crossing
     - 889 ps maximum delay between ``clk`` and ``reg_clk`` registers, no hold
       check
   * - SLVT
     - At most 28% of cells, LVT unrestricted

The port model is a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

What the chip must provide
--------------------------

The rules at the ports are in the HCU interface. In addition you must make
sure of the following when you integrate the block:

* The router returns a charge flit to VC 0 when it moves the flit onto another
  ring, in the same way as the unit sends its turned potential copies on VC 0.
* ``rst_n`` resets the far end of each credit interface, the two ends leave
  reset within 12 cycles of each other and both wait 16 cycles before they
  return initial credits.
* The nodes keep to the injection window.
* The IR-drop figure of the block is measured from its bump points, so the
  drop above them belongs to the chip's budget.
