Run S3: register copies for R10's setup paths
=============================================

R10 missed setup at SS by 30.9 ps on 208 endpoints. Every failing path
starts at one of a few free-running registers whose loads are spread over
several units of logic, and the ECO rounds had only buffered those nets.
The start points in sign-off's ``timing/func/SS`` table are:

.. list-table::
   :header-rows: 1

   * - Start point
     - Failing endpoints
     - Where they end
   * - ``u_link_rx.g_vc[0]`` and ``u_node_rx.g_vc[0..1]``
       ``.g_header_head.header_select[0]``
     - 107
     - Both charge receivers' ``fifo_header``, ``u_tag_match.occupied``,
       ``m_header_in``
   * - ``u_tag_match.m_candidate_entry[15]``
     - 52
     - Entry ``valid`` and ``drained`` bits, ``occupied``
   * - ``u_tag_match.m_grant[1]``, ``[3]``
     - 32
     - ``open_count``, ``reserved``, entry ``valid``, entry clock gates
   * - ``u_link_rx.port_flit[3]``, ``[7]``
     - 17
     - ``u_node_rx`` ``fifo_header``, ``m_header_in``

The worst path shows the pattern, with the grant's entry select behind a
single buffer that also feeds the table writes:

.. code-block:: text

   0.4049 v u_tag_match.m_grant[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
   0.4499 v _103097_/Y (OA22x2_ASAP7_75t_SL)
   0.5635 v place17307/Y (BUFx5_ASAP7_75t_SL)       60 loads, 50.9 fF
   0.6762 v _124752_/Y (AO21x1_ASAP7_75t_SL)
   1.1900 ^ u_tag_match.open_count[15]$_SDFF_PP0_/D
  -0.0309   slack (VIOLATED)

Fix
---

Each of these registers, and the completion queues' slot valid bits, now
has a copy for each group of the logic that it drives, loaded on the same
clock from the same input and asserted equal to the original. The groups
are tabulated in the plan (section RTL freeze). The grant and candidate
entries get one copy for the table writes and one for the entry reads
behind the counters. The header select gets one copy per header field
group. The port register's class and fields get a copy for the FIFO entry
writes, and each VC a copy of the VC bit for its write decode.

The first synthesis kept the copies but not the originals: ``opt_merge``
folded each unmarked original into one of its copies, and the two bits of
a 2-bit VC copy with one input became a flop and a buffer. The originals
are therefore marked keep too, and each VC copy is its own register.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 netlist
     - This change
   * - Cells (``synth_stat.txt``)
     - 87,582
     - 86,843
   * - Cells, sign-off's count (``synth_cells``)
     - 87,574
     - 86,835
   * - Flip-flops
     - 28,711
     - 28,874
   * - Cell area with scan flops, for the floorplan
     - 16,354.2 um\ :sup:`2`
     - 16,342.1 um\ :sup:`2`
   * - Coverage, lines and branches
     - 430 of 430, 182 of 182
     - 462 of 462, 182 of 182
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20

Each copy's load two gates out, counted in the synthesized netlists with
buffers passed through, fell as follows. The grant's original keeps the
accumulators' 512-bit value select, which is not on a failing path.

.. list-table::
   :header-rows: 1

   * - Register
     - Before
     - After, per copy
   * - ``header_select``, worst of one VC
     - 507
     - 324
   * - ``m_candidate_entry``
     - 501
     - 5 (original), 8 (table), 395 (reads)
   * - ``m_grant``
     - 2,143
     - 2,091 (original), 101 (table), 838 (reads)
   * - ``u_link_rx`` port header bit
     - 80
     - 72 (head multiplexers), 8 (entries)
   * - ``slot_valid``
     - 68 to 83
     - 52 to 67 (push and age), 17 to 18 (head search)

The bench, the coverage and the mutant check of the sign-off command pass.
The mutants' draw follows the edited lines, so it moved. The survivor of
R10's draw was not drawn, and a new control mutant survives
(``table_alloc`` stuck at 0 as it clears entry 20's other slot VC bits).
The README gives the test that it calls for.

Not checked
-----------

The layout was not rebuilt, so the setup slack of this netlist is not
known. Sign-off's ``equiv`` check could not run, because it compares a
routed netlist with the synthesized one and no routed layout of this RTL
exists. Gate-level simulation was not run.
