HCU protocol models
===================

The charge protocol of ``hcu`` is checked with two Murphi models beside
its RTL. The message model follows blocks across two units, with
credits, quotas, entries, completion queues and the senders' injection rule.
The pipeline model follows the accumulate pipeline cycle by cycle, stages A to
W, with the table, both forwards and the SRAM. Both run at the smallest size at
which requests collide. They are explored exhaustively with rumur, which finds
every reachable state and reports the first error, invariant failure or
deadlock with a trace.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``) and a C compiler. From the
repository root, run::

   make -C model all

Each configuration is generated into C, compiled with ``-O2 -mcx16``, and
explored with 4 threads and a time limit of 300 s. The target fails on any
error, deadlock, time-out or missing summary line. Generated files and logs go
to ``build/model/``, and each log holds the full trace of any error.

The variants that reproduce the counterexamples below run with::

   make -C model variants

A variant passes only when the verifier stops with exactly the error that the
Makefile names for it. One variant (``message-own-unit-deadlock``) is expected
to find nothing. A variant is the model file with some constants changed by
``sed`` in the build folder, so the model files always hold the design as
planned.

Message model
-------------

``model/hcu_message.m`` holds two units in a row. Unit 1 is an intermediate
hop, and its combined flits go through the router to the link input of unit 2,
which is the owner's unit. Three senders feed them:

.. list-table::
   :header-rows: 1

   * - Sender
     - Feeds
     - Stands for
   * - upstream
     - ``link_rx`` of unit 1
     - the previous hop, its node and unit
   * - node 1
     - ``node_rx`` of unit 1
     - the node of the intermediate hop
   * - node 2
     - ``node_rx`` of unit 2
     - the owner node

Unit 1 sends every block onward on ``rtr_tx``, and unit 2 drains its local
blocks to node 2 and block X to a router sink. Each unit has the four charge
queues (link and node, each on VC 0 and VC 1) with one buffer per queue, the
table with a quota per queue, and the completion queues. One step of the model
takes a head flit through stages A to W: it hits or opens the lowest free
entry, adds its value, and drains the flit slot into its completion queue when
the slot is complete. A flit issues only when its completion queue has room
for it, counted by arrival VC and with VC 0 capped, because stage A treats
every flit as possibly last. The egress takes the oldest flit whose VC has a
credit. A credit returns when its flit leaves the buffer.

Two workloads are checked, one run each:

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks, in the common order
     - Contributions
   * - quota
     - Z, N, X, M1, M2, M3, all on VC 0
     - Z and N from upstream, node 1 and node 2; X from node 2 only, onward
       beyond unit 2; M1 to M3 from node 1 and node 2
   * - VC
     - Z and N on VC 0, V on VC 1
     - upstream and node 1, with node 2 sending nothing; a second start state
       has the router return no VC 0 credit after its initial one

Each flit carries the sender's weight (upstream 1, node 1 2, node 2 4), so a
combined flit's sum names exactly the contributions in it.

.. list-table::
   :header-rows: 1

   * - Size
     - Design
     - Message model
   * - Quota per charge queue
     - 8
     - 2
   * - Table entries
     - 32
     - 8
   * - Flits per block
     - 4
     - 2
   * - Ingress buffer per VC
     - 4
     - 1
   * - Completion queue, VC 0 cap
     - 7, 6
     - 3, 2
   * - Sums
     - 32-bit, modulo 2\ :sup:`32`
     - modulo 8

The model reports an error for any message that its state does not expect: a
flit without a free buffer slot, a credit that was never used, a contribution
for a freed block or a completed slot, an expected count of 0 or one that
differs from the entry, a combined flit toward the router with onward count 0,
a local block at the wrong port, and a combined flit delivered twice, with a
wrong sum or on the wrong VC. It also checks:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No two open entries of a unit hold one tag, and a freed block never
       reopens.
   * - Data
     - Every combined flit at its sink holds the sum of every contribution.
   * - Order
     - Per completion queue and VC, flits leave in completion order (a stamp
       is given at completion and checked at the egress).
   * - Quota
     - No head ever waits for its quota (invariant ``quota never holds a
       head``).
   * - Deadlock
     - Every state without a successor must be finished: everything
       delivered, or, with the router holding VC 0, every VC 1 block
       delivered.

Every step sends, issues or delivers a flit, so the state graph has no cycle
apart from the idle step of finished states, and rumur's ``stuck`` deadlock
check is complete.

The message model leaves out the pipeline timing (the pipeline model covers
it), the 4-cycle credit loop, the credit reset sequence, potential flits and
replication, the register port, resets, output arbitration between classes,
``CTRL`` and ``TAG_BASE`` changes, and blocks whose contributions mix VCs.
The completion queue and the cap are modelled at unit 1 toward the router.
Unit 2 hands its combined flits straight to sinks that always accept, so its
completion queues never fill. The VC case leaves out node 2 to keep the run
short. Each route is a fixed route of two units on one VC.

Injection window
----------------

The block order that the first plan asked of the senders is not enough. The
model reproduces the hang of review finding R17 at quota 2. Unit 1 completes
M1 to M3 at once because they need only node 1, while Z and N wait for the
link, so M1 to M3 reach unit 2 first. At unit 2 node 2 has opened Z and N and
its head X waits for its quota, the link has opened M1 and M2 and its head M3
waits for its quota, and the flits that would free either quota sit behind the
other head.

The following rule is sufficient in the model. It has three parts:

#. Each node sends its blocks of one VC in the common block order, the same
   on every node, and sends every flit of a block before the first flit of
   the next block on that VC. Blocks of different VCs are not ordered against
   each other.
#. Each node keeps open-block counts per VC, one for each unit that its
   contributions enter: the unit that it sends into, and the unit that the
   combined flit reaches next. A block joins both counts when the node sends
   its first flit, and leaves both when the block's entry has been freed at
   the next unit. For a block that the node owns, or whose route ends at the
   node's own unit, only the first count applies, and the block leaves it
   when its entry is freed there.
#. A node may send the first flit of a new block only while every count that
   the block joins is below the quota (8). Later flits of an open block are
   never held by the window.

Every block that a node queue can open carries the contribution of its own
node, and every block that a link queue can open carries the contribution of
the node one hop back, because every intermediate hop of a dimension-ordered
halo route contributes. No queue therefore ever holds contributions to more
than 8 incomplete blocks, so a head never waits for its quota. The model checks
this as an invariant and finds no deadlock.

Note that the unit gives a node no signal when an entry is freed, at its own
unit or at the next one, so the node must learn it from outside this block. A
route on which the VC changes between a node's unit and the next unit (the
dateline, or a change of ring) joins the count of each VC that it uses. The
model has one route of two units that keeps its VC, so it does not check that
case, nor routes of more than two units.

The variants show why each part is needed:

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule
     - Result
   * - ``message-order``
     - block order only
     - deadlock, the R17 hang
   * - ``message-own-unit``
     - counts end when the entry is freed at the node's own unit
     - the link head at unit 2 waits for its quota (invariant fails)
   * - ``message-own-unit-deadlock``
     - as above, quota invariant off
     - no deadlock over two units, but the stated window does not hold, and
       longer routes are not modelled
   * - ``message-node-order``
     - window, but node 1 sends M1 to M3 ahead of Z and N
     - deadlock between the windows: node 1 holds M1 and M2, which need node
       2, and node 2 holds Z and N, which need node 1, while no head waits
   * - ``message-shared-vc``
     - one count and one order across both VCs
     - deadlock with VC 0 held: node 1 never sends V behind its stuck VC 0
       blocks
   * - ``message-no-cap``
     - completion queue without the VC 0 cap
     - deadlock with VC 0 held: three VC 0 flits fill the queue and V cannot
       issue

Pipeline model
--------------

``model/hcu_pipeline.m`` advances one clock edge per step. In each cycle the
sender offers at most one contribution, any one that the protocol allows, so
every interleaving of the four charge queues is covered. All pipeline
registers update together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the model
   * - A
     - Tag compare against the table, hit or allocate the lowest free entry.
       The allocation writes valid, tag and expected count at the end of the
       cycle, so the next flit's compare sees it. A miss with no free entry
       is not issued, the only stall.
   * - M
     - Arrival count, first and last flags, drained bit, and the entry freed
       when its last slot drains, all at the end of the cycle. Address compare
       with the flits in R (distance 1) and X (distance 2), registered as the
       forward selects.
   * - R
     - SRAM read on the edge that ends the cycle, into the read data register.
       The read is undefined when W writes the same word on that edge.
   * - X
     - Old value: zero for a first contribution, else the sum register
       (distance 1), else the distance-2 register, else the read data. Add and
       register the sum.
   * - W
     - SRAM write of the sum, except for a drained flit. The sum register
       moves to the distance-2 register.

With ``LANES`` = 8 a flit takes two passes, one per half. Stage A then offers
nothing in the second cycle, the second pass takes the first pass's entry and
flags, arrivals are counted once, and the address compare includes the half.
The SRAM holds a word per half.

Contributions to flit 0 of tag 0 carry one-bit values chosen freely. Every
other contribution, the SRAM before its first write and a read during a write
of the same word are undefined, and an undefined value that reaches the adder
of the observed slot is an error. Tags and flit slots are symmetric in the
design, so one observed slot stands for all of them. One bit is enough because
a wrong operand differs from the right one by at least one contribution, and
that contribution can be 1.

.. list-table::
   :header-rows: 1

   * - Size
     - Design
     - Pipeline model
   * - Table entries
     - 32
     - 2
   * - Tags in use
     - any
     - 3
   * - Flits per block
     - 4
     - 2
   * - Contributions per slot
     - 1 to 31
     - 1 to 3 for tag 0, 1 for tags 1 and 2
   * - Lanes
     - 16 or 8
     - one lane, or one per half with ``LANES`` = 8
   * - Values
     - 32-bit
     - 1-bit on the observed slot

The model checks:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every flit of the observed slot leaves W with the sum of the
       contributions sent so far, and no undefined value reaches its adder.
   * - No loss
     - A slot completes exactly with its last contribution.
   * - Ownership
     - No two open entries hold one tag, a flit in M finds its entry still
       open for its tag, and an entry is open only while its block still has
       contributions to come or its last flit is in M.

A sender opens a new block of a tag only after the entry of the previous
block with that tag has left the table. The pipeline model leaves out the
charge queues, round-robin choice and credits, the completion queues and the
room rule, expected-count mismatches, extra contributions and the drop of
a flit that reaches stage A as its block closes, onward counts, destinations
and VC bits, and all lanes but one. Tags 1 and 2 take one contribution per
slot to keep the run short.

The variants that switch off one feature of the plan:

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Result
   * - ``pipeline-no-bypass``
     - the allocation is written in stage M
     - two flits of a new tag back to back both allocate entry 0, the second
       resets the counts, and the entry never closes
   * - ``pipeline-no-distance-2``
     - no distance-2 forward
     - contributions to one slot in cycles *t* and *t* + 2 take the undefined
       read-during-write data
   * - ``pipeline-no-first-rule``
     - a first contribution takes a forward or the SRAM
     - the first contribution after reset takes unwritten SRAM data
   * - ``pipeline-no-half-compare``
     - ``LANES`` = 8, compare without the half
     - a back-to-back contribution takes the other half's sum from the
       distance-1 path and its sum is wrong (R4)
   * - ``pipeline-early-reuse``
     - a tag may reopen as soon as its last contribution is sent
     - a flit that reaches stage A while the old entry closes finds it freed
       in stage M

Results
-------

The figures below are from ``make -C model all`` and ``make -C model
variants`` with 4 threads. State counts of variants that stop at an error
vary from run to run because the threads race.

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Time
     - Result
   * - ``message-quota``
     - 36,923
     - 1 s
     - no error
   * - ``message-vc``
     - 167,713
     - 6 s
     - no error
   * - ``pipeline-16``
     - 2,061,054
     - 37 s
     - no error
   * - ``pipeline-8``
     - 3,415,435
     - 46 s
     - no error
   * - ``message-own-unit-deadlock``
     - 141,270
     - 4 s
     - no error

The quota and VC workloads were first tried as one run, which did not finish
in 300 s (over 29 million states), so they are split. The pipeline model with
2-bit values did not finish in 300 s, even with only two tags. With tags 1 and
2 taking up to 2 contributions it took 161 s (7,923,642 states), too close to
the limit on a shared machine.

Decisions
---------

These points were not fixed by the plan and were decided while writing the
models:

* The injection window is counted per VC and per unit, ends when the entry is
  freed at the next unit, and is added to the common block order instead of
  replacing it.
* Every issued flit needs completion-queue room, counted by arrival VC, and a
  VC 0 flit also needs the VC 0 count below the cap.
* An entry that no node contribution has reached has onward count 0. A
  combined flit with onward count 0 toward the router would be dropped by the
  next unit as ``ERR_ZERO``, so a block that is routed onward must carry the
  node contribution of each unit it passes. The model treats such a flit as
  an error.
* The table's valid bit, tag and expected count are written at the end of
  stage A. Arrival counts and drained bits are written, and an entry freed, at
  the end of stage M.
* Forward selects are computed in stage M against the flits in R and X, and
  distance 1 wins over distance 2.
* A read during a write of the same word is treated as undefined, which is
  stronger than an arbitrary value, because a correct pipeline never uses it.
* With ``LANES`` = 8 the second pass copies the first pass's first and last
  flags in stage M.
* A tag is reopened only after the previous entry with that tag has left the
  table. The drop of an earlier flit into ``ERR_EXTRA`` is the interface's
  rule and is not modelled.

Test cases for the testbench
----------------------------

Each counterexample becomes a case at full size. Unless a case says
otherwise, all blocks are on VC 0 and have 4 flits, and ``TAG_BASE`` is the
owner of every block except X.

.. list-table::
   :header-rows: 1

   * - From
     - Stimulus
     - Expected
   * - ``message-order``
     - ``node_rx`` sends Z and N1 to N7 (expected 2), X (expected 1, owner
       elsewhere, onward 2) and M1 to M9 (expected 2). ``link_rx`` sends flit
       0 of Z, then M1 to M9, then the rest of Z and N1 to N7.
     - Flit 0 of Z drains to ``node_tx``. Z and N1 to N7 (node) and M1 to M8
       (link) hold 16 entries, and X and M9 wait at their heads. Credits on
       both VC 0 inputs stop when the buffers are full. No error is counted
       and nothing else leaves. A core reset then clears the unit.
   * - ``message-quota``
     - The same blocks, with the bench senders keeping the injection window
       against this unit.
     - Every block completes with the exact sum, and no error is counted.
   * - ``message-own-unit``
     - ``link_rx`` sends 9 blocks (expected 2) and ``node_rx`` sends nothing,
       then the node contributions to the first 8.
     - The 9th head waits and ``link_rx_credit[0]`` stops while 8 entries are
       open. After the node contributions, all 9 blocks complete with exact
       sums.
   * - ``message-node-order``
     - Bench senders that keep the window, with the node sending 8 blocks
       ahead of the 8 blocks that the link sends first.
     - 16 entries open, every credit returned, no error, nothing leaves. The
       hang is in the senders, not in the unit.
   * - ``message-no-cap``
     - Blocks owned elsewhere. The router bench returns no VC 0 charge credit
       on ``rtr_tx_credit``. Link and node send Z and N on VC 0 (8 combined
       flits), then block V on VC 1.
     - 6 VC 0 flits wait in the router completion queue, and V's 4 combined
       flits leave on ``rtr_tx`` with VC 1. When VC 0 credits return, the VC
       0 flits leave in completion order.
   * - ``message-shared-vc``
     - As for ``message-no-cap``, with the bench senders keeping the window,
       and with V sent after Z and N in their order.
     - The senders still send V, and V leaves while VC 0 is held.
   * - ``pipeline-no-bypass``
     - Flits 0 and 1 of a new tag in consecutive cycles at stage A (expected
       1), then flits 2 and 3. Repeat with expected 2 and two flits to one
       slot back to back.
     - One entry serves the block, every slot drains once, and ``STATUS``
       returns to 0.
   * - ``pipeline-no-distance-2``
     - Contributions to one slot (expected 2) two cycles apart at stage A,
       with another flit between them.
     - The exact sum, free of X from the macro model.
   * - ``pipeline-no-first-rule``
     - A first contribution right after reset. Then a block that leaves
       partial sums in every slot of entry 0, followed by a block of another
       tag that opens entry 0.
     - Sums hold only each block's own contributions, without X.
   * - ``pipeline-no-half-compare``
     - ``LANES`` = 8, three contributions to one slot back to back, value 0
       being 1, 2 and 4 and value 8 being 8, 16 and 32.
     - Value 0 drains as 7 and value 8 as 56.
   * - ``pipeline-early-reuse``
     - A contribution of a tag that reaches stage A in the cycle in which
       the tag's block completes its last slot, and another one cycle later.
     - The first is dropped and counted in ``ERR_EXTRA``, with no other entry
       changed. The second opens a new entry.
