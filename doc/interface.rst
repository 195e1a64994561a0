HCU interface
=============

This page specifies what you see at the ports and registers of ``hcu``. It is
written to verify from: every rule that a testbench needs is here once, with
the outcome wherever two requests can meet on one address or resource.

All flit ports are synchronous to ``clk``. The register port is synchronous to
``reg_clk``, which is asynchronous to ``clk``. Every output is driven from a
register and every input is captured in a register at its pin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous
   * - ``link_rx_valid``, ``link_rx_flit``
     - in
     - 1, 544
     - west
     - Charge flits from the link
   * - ``link_rx_credit``
     - out
     - 2
     - west
     - One credit pulse per VC toward the link
   * - ``link_tx_valid``, ``link_tx_flit``
     - out
     - 1, 544
     - west
     - Potential flits to the link
   * - ``link_tx_credit``
     - in
     - 2
     - west
     - Credits from the link, one per VC
   * - ``rtr_rx_valid``, ``rtr_rx_flit``
     - in
     - 1, 544
     - east
     - Potential flits from the router
   * - ``rtr_rx_credit``
     - out
     - 2
     - east
     - One credit pulse per VC toward the router
   * - ``rtr_tx_valid``, ``rtr_tx_flit``
     - out
     - 1, 544
     - east
     - Combined charge flits and turned potential copies to the router
   * - ``rtr_tx_credit``
     - in
     - 4
     - east
     - Credits from the router, indexed {class, VC}
   * - ``node_rx_valid``, ``node_rx_flit``
     - in
     - 1, 544
     - south
     - Charge flits from the local node
   * - ``node_rx_credit``
     - out
     - 2
     - south
     - One credit pulse per VC toward the node
   * - ``node_tx_valid``, ``node_tx_flit``
     - out
     - 1, 544
     - south
     - Combined charge flits of local blocks and potential copies to the node
   * - ``node_tx_credit``
     - in
     - 4
     - south
     - Credits from the node, indexed {class, VC}
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - north
     - Register-port clock (10 ns) and reset, active low, asynchronous
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - north
     - Register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - north
     - Register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - north
     - Scan chains 0 to 15 on ``clk``, chain 16 on ``reg_clk``

In the RTL ``scan_in`` is not read and ``scan_out`` is driven low. The chains
are stitched in the layout.

Flit
----

A flit is 544 bits: the header in bits [31:0] and sixteen 32-bit
two's-complement values, value *k* in bits [32k+63:32k+32].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31]
     - class
     - 0 charge, 1 potential
   * - [30]
     - VC
     - Virtual channel, 1 after the dateline
   * - [29]
     - turned
     - Potential only: set on the copy sent back to the router
   * - [28:24]
     - expected
     - Contributions that meet at the unit this flit enters, 1 to 31
   * - [23:19]
     - onward
     - Expected count at the following hop
   * - [18:10]
     - owner
     - Owner node of the block
   * - [9:2]
     - block
     - Block within the owner
   * - [1:0]
     - flit
     - Flit within the block

The tag of a block is bits [18:2]. A block is four flits, and each flit slot
completes on its own.

Credit interfaces
-----------------

Each of the six flit interfaces is credit based, with one credit counter per
VC at the sender (per class and VC toward the router and the node). A credit
is a one-cycle pulse on one bit of ``*_credit`` that returns one buffer slot.
Several bits may pulse in one cycle. A far end may have 1 to 7 buffer slots per
credit counter and may return its credits with any delay.

Each ingress (``link_rx``, ``node_rx``, ``rtr_rx``) has a 4-entry buffer per
VC, so a sender starts with 4 credits per VC. A flit goes straight from the
port register to its consumer when its VC's buffer is empty. A credit is
returned for every flit taken from an ingress, a dropped flit included.

Credit loop
~~~~~~~~~~~

The loop is 4 cycles, so 4 credits carry one VC at one flit per cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event at the pins
   * - *n*
     - ``*_rx_valid`` high with the flit
   * - *n* + 2
     - earliest credit pulse for that flit (the flit is taken as it leaves the
       port register)
   * - *n* + 4
     - earliest flit that the sender sends with that credit

A sender must be able to send a flit two cycles after the credit pulse that
allows it. The unit's own egress does so: a credit pulse on
``*_tx_credit`` in cycle *c* allows a flit on ``*_tx_valid`` in cycle *c* + 2.

Credits around reset
~~~~~~~~~~~~~~~~~~~~

Credit counters reset to zero. While the core is in reset, the unit ignores
``*_rx_valid`` and ``*_tx_credit``, drives no credit pulse and holds every
``*_tx_valid`` low.

Cycle 0 begins at the second rising edge of ``clk`` after ``rst_n`` rises (one
edge later when the first synchronizer stage misses the release), and in
``test_mode`` it is the cycle in which ``rst_n`` rises. From cycle 0 the egress counts every credit pulse. From cycle 16 each ingress
returns its initial credits, one pulse per free slot: ``*_rx_credit`` is
``2'b11`` in cycles 16 to 19.

``rst_n`` resets the far end of each credit interface together with the unit.
The two ends may leave reset in either order, but within 12 cycles of each
other, and the far end must also wait 16 cycles before returning its initial
credits. Then no credit pulse reaches an end that is still in reset.

Charge flits
------------

Charge flits arrive on ``link_rx`` and ``node_rx``. The four charge queues are
link VC 0, link VC 1, node VC 0 and node VC 1.

Accumulation
~~~~~~~~~~~~

The unit keeps a table of 32 open blocks. A charge flit whose tag matches an
open entry is added into that entry's partial sums. A flit of a new tag opens
the lowest free entry, provided that its queue has opened fewer than 8 of the
open entries. Two flits of a new tag back to back share one entry.

Each value of a flit slot is the sum modulo 2\ :sup:`32` of the same value of
every contribution to that slot. The first contribution to a slot ignores
whatever an earlier block left in the buffer.

A flit slot completes when its arrivals reach the entry's expected count,
which is taken from the flit that opened the entry. The combined flit leaves
at once. The entry is freed when all four of its flit slots have completed. A
tag must not be sent again for a new block until its entry has been freed.

Combined flit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - class
     - 0
   * - VC
     - OR of the VC bits of every contribution to that flit slot
   * - turned
     - 0
   * - expected
     - The entry's onward count
   * - onward
     - 0
   * - tag, flit
     - As received
   * - values
     - The sums

The entry takes its onward count from the contributions that arrive on
``node_rx``, the latest one winning. Every node contribution to a block must
carry the same onward count. An entry that never receives one sends onward
count 0.

The destination is decided once, when the entry is opened: the block is local
when its owner equals ``TAG_BASE``, and its combined flits then leave on
``node_tx``. Every other block leaves on ``rtr_tx``.

Throughput
~~~~~~~~~~

With ``LANES`` = 16 the accumulators take one charge flit per cycle, from any
mix of queues and including back-to-back flits to one slot, with no bubble
while the completion queue of each flit has room.
With ``LANES`` = 8 they take one flit every two cycles.

Completion queues
~~~~~~~~~~~~~~~~~

Combined flits wait in one 7-entry queue toward the router and one toward the
node. At most 6 entries of a queue hold or are reserved for flits that arrived
on VC 0, so that a flit on VC 1 always finds room while VC 0 is blocked. A
flit is issued into the pipeline only when its queue has room for it and for
every flit already in flight toward that queue. The egress takes the oldest
flit whose VC has a credit, so flits of one VC leave in the order in which
they completed.

Blocked queues
~~~~~~~~~~~~~~

A head flit that misses when its queue already has 8 open entries, or when no
entry is free, stays in its buffer, and that VC's credits are withheld until
an entry is freed. Heads of other queues go on. Deadlock freedom then rests on
the senders' injection window, which is stated in the plan.

Potential flits
---------------

Potential flits arrive on ``rtr_rx`` and are held in one register per VC. Each
is copied to three outputs, every copy under that output's credits.

.. list-table::
   :header-rows: 1

   * - Output
     - When
     - Header changes
     - Credit used
   * - ``link_tx``
     - always
     - turned 0; VC 1 when ``CTRL.dateline`` is set as the flit enters its
       holding register, else the flit's VC
     - ``link_tx_credit`` of the VC that the copy leaves on
   * - ``node_tx``
     - always
     - none
     - ``node_tx_credit[{1, VC}]``
   * - ``rtr_tx``
     - only when turned is 0 on arrival
     - turned 1, VC 0
     - ``rtr_tx_credit[2]``

The copies of one flit may leave in different cycles. Values are never
changed. A VC's holding register takes the next flit once all its copies have
left, so potential flits of one VC leave each output in arrival order. The
unit passes one potential flit per cycle when every output has credits.

Rules for the far ends
~~~~~~~~~~~~~~~~~~~~~~

The router must start a flit on VC 0 whenever it moves the flit from one ring
to the next, because the unit's copy for the turn is sent on VC 0 and counted
against the router's VC 0 potential credits. Charge flits that change rings
are returned to VC 0 by the router in the same way.

Output arbitration
------------------

``rtr_tx`` and ``node_tx`` carry both classes. When a combined charge flit and
a potential copy are both ready with credits, they alternate.

Errors
------

A flit that breaks the rules below is counted in its error register. A
dropped flit still returns its credit. A flit is counted in one register only:
a flit of the wrong class in ``ERR_CLASS`` alone, and a contribution to a
completed slot in ``ERR_EXTRA`` alone.

.. list-table::
   :header-rows: 1

   * - Register
     - Case
     - Outcome
   * - ``ERR_ZERO``
     - Charge flit with expected count 0, whether or not its tag is open
     - Dropped at stage A, before any table lookup takes effect
   * - ``ERR_CLASS``
     - Potential flit on ``link_rx`` or ``node_rx``, or charge flit on
       ``rtr_rx``
     - Dropped
   * - ``ERR_MISMATCH``
     - Contribution whose expected count differs from its entry's
     - Added and counted as an arrival
   * - ``ERR_EXTRA``
     - Contribution to a flit slot that has completed while its entry is
       still open
     - Dropped

Register port
-------------

Handshake
~~~~~~~~~

Accesses use a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all
four until ``reg_ack`` is high. It then lowers ``reg_req`` and must not raise
it again until ``reg_ack`` is low. ``reg_rdata`` holds the read data while
``reg_ack`` is high and is zero otherwise, and after a write. ``reg_clk`` may
stop while ``reg_req`` and ``reg_ack`` are both low.

A write has taken effect in the core when ``reg_ack`` rises. A read returns the
register's value at some cycle between the rise of ``reg_req`` and the rise of
``reg_ack``. While both domains are out of reset, ``reg_ack`` rises within 8
``reg_clk`` cycles of ``reg_req`` and falls within 8 cycles after ``reg_req``
falls. A request raised in the first cycle after ``reg_rst_n`` is released is
acknowledged within 10 cycles, because the port's own reset synchronizer adds
two.

Registers
~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Unlisted addresses read zero and
ignore writes. Bits outside the listed fields read zero and ignore writes, and
writes to ``STATUS`` are ignored. Every register is in the core clock domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - read/write
     - 0x3
     - [0] charge enable, [1] potential enable, [2] dateline
   * - 0x01
     - ``TAG_BASE``
     - read/write
     - 0x0
     - [8:0] owner node of this node
   * - 0x02
     - ``STATUS``
     - read
     - 0x0
     - [5:0] open table entries
   * - 0x04
     - ``ERR_ZERO``
     - read, write clears
     - 0x0
     - [15:0] count, saturating
   * - 0x05
     - ``ERR_CLASS``
     - read, write clears
     - 0x0
     - [15:0] count, saturating
   * - 0x06
     - ``ERR_MISMATCH``
     - read, write clears
     - 0x0
     - [15:0] count, saturating
   * - 0x07
     - ``ERR_EXTRA``
     - read, write clears
     - 0x0
     - [15:0] count, saturating

With the charge enable clear, no flit leaves the ``link_rx`` and ``node_rx``
buffers, so they fill and their credits are withheld. With the potential
enable clear, no flit leaves the ``rtr_rx`` buffers. In both cases a flit of
the wrong class also waits, and is dropped and counted only once the enable is
set again. Flits already issued complete normally.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Link and node contributions to one slot in one cycle
     - Both are taken, one after the other in round-robin order. The sum is the
       same in either order.
   * - Two flits of a new tag back to back
     - They share one entry.
   * - ``TAG_BASE`` written while blocks are open
     - Open entries keep their destination. Entries opened after ``reg_ack``
       rises use the new value. An entry opened during the access may use
       either.
   * - ``CTRL`` written during traffic
     - The new value applies from some cycle before ``reg_ack`` rises.
   * - Contribution issued in the cycle after its block's last contribution,
       which only ``LANES`` = 16 allows
     - Dropped and counted in ``ERR_EXTRA``. Issued later, it opens a new
       entry.
   * - Error counted in the cycle of a clearing write
     - The clear wins and that error is not counted.
   * - Egress credit pulse in the cycle the egress sends on that VC
     - Both count. The counter never exceeds 7.

Resets
------

``rst_n`` and ``reg_rst_n`` are each synchronized by two flip-flops into their
own clock domain. In ``test_mode`` the pins drive the resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the core domain: table, buffers, pipeline, completion queues,
       holding registers, credit counters and every register to its reset
       value. Flits inside the unit are lost. An access whose ``reg_req`` is
       still high when the core leaves reset is carried out after the reset,
       again if the core had already done it, and one whose ``reg_req`` fell
       less than 3 ``reg_clk`` cycles before the core leaves reset may be. A
       read carried out again may return the value from before or after the
       reset. Any other write acknowledged before or during the reset is
       cleared by it like every other register.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Clears the register-port side on ``reg_clk``. Registers in the core and
       traffic are not affected. An access in progress may or may not take
       effect, and the port then finishes the core side of it before it
       acknowledges a new request.

At power-up ``reg_rst_n`` must be low for its minimum length before ``rst_n``
is released. Until the register-port side has been reset its request flag is
unknown, and the core could take it for an access.

While a domain is in reset its ports ignore ``*_valid`` and ``reg_req``,
return no credit, and drive ``*_valid`` and ``reg_ack`` low. A master may raise
``reg_req`` in the first ``reg_clk`` cycle after ``reg_rst_n`` is released.

Test mode
---------

With ``test_mode`` high the reset pins act without synchronizers. With
``scan_en`` high every clock gate is open and the chains shift. In shift mode
both clocks run at 10 ns.
