Timing models of R9: derated input checks and hold models
=========================================================

The views check failed three slack comparisons on the timing models of R9's
layout (``eco2``), with the sign-off slack of that layout as the reference.
The models were written again from the same database, and every comparison
now passes. No flow stage was run.

Setup of the inputs
-------------------

At SS the model read 58.1 ps at ``rtr_rx_valid`` and the database 30.6 ps.
The 27 ps setup uncertainty is not the cause, because it appears once on each
side (``-27.00 clock uncertainty`` in the database path, and the model's
check value holds none). The database path with and without the 5% derates
of ``func.sdc`` shows the cause:

.. code-block:: text

   derated   681.61 v input external delay
            1012.51 v u_rtr_rx.u_port_gate.u_icg_clone_34/ENA
            1110.79 ^ u_rtr_rx.u_port_gate.u_icg_clone_34/CLK
              30.65   slack (MET)
   plain     666.06 v input external delay
             981.20 v u_rtr_rx.u_port_gate.u_icg_clone_34/ENA
            1122.46 ^ u_rtr_rx.u_port_gate.u_icg_clone_34/CLK
              73.63   slack (MET)

``write_timing_model`` sets the derates aside while it writes, so the falling
setup check of ``rtr_rx_valid`` was 315.14 - 233.46 + 40.63 = 122.31 ps, the
plain data path less the plain capture insertion plus the setup time. The
model session derates only delay arcs, never a check. The derates add 15.76
ps to the data path and take 11.67 ps from the capture insertion, 27.43 ps in
all, which is the gap. At FF the same terms give 11.65 and 8.04 ps (19.7 ps
against the database), and sign-off's input driver adds 9.0 ps more.

The Liberty session now times every data input with and without the derates
and adds the change of its worst slack to each setup and hold check, less the
move of the reference pin from which the input delays count.

Hold into the outputs
---------------------

At SS the model read 127.8 ps at ``rtr_tx_flit[213]`` and sign-off 86.5 ps.
Two terms of about 21 ps each add up to it. The model has one
clock-to-output table, from the late arrival, and without derates the early
falling arrival is 391.73 ps and the late one 412.98 ps, because the ASAP7
libraries give each pin a capacitance range. The table also read 434.91 ps
(falling) and 445.03 ps (rising) at the 10.59 fF that the port sees, against
412.98 and 418.33 ps in the database, which is about the delay of the
``BUFx2`` output buffer from its own net to 10 fF. The table's error did not
change when the outputs' load was removed before ``write_timing_model``, and
a small netlist without parasitics did not show it, so its cause inside the
tool was not found.

The session now moves each clock-to-output table so that it gives the
database's plain arrival at the output's load, late in ``hcu_ss.lib`` and
``hcu_ff.lib`` and early in the new hold models ``hcu_ss_hold.lib`` and
``hcu_ff_hold.lib``. The model session reads the hold model with
``read_liberty -min``.

Results
-------

``make views-slack`` and ``make views-check`` with R9's database and the
sign-off report of R9 (figures in ps, model against the compared figure):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Group
     - Before
     - After
     - Compared with
   * - SS
     - setup
     - inputs
     - 58.1, +27.4 (fail)
     - 30.6, +0.0
     - database 30.6
   * - SS
     - setup
     - outputs
     - 58.1, -3.8
     - 62.2, +0.3
     - sign-off 61.9
   * - SS
     - hold
     - inputs
     - 13.6, +1.6
     - -6.5, -18.6
     - sign-off 12.1
   * - SS
     - hold
     - outputs
     - 127.8, +41.3 (fail)
     - 86.8, +0.3
     - sign-off 86.5
   * - FF
     - setup
     - inputs
     - 193.0, +28.7 (fail)
     - 173.3, +9.0
     - sign-off 164.3
   * - FF
     - setup
     - outputs
     - 185.8, -1.9
     - 187.9, +0.2
     - sign-off 187.7
   * - FF
     - hold
     - inputs
     - 13.6, +10.1
     - -0.2, -3.8
     - sign-off 3.5
   * - FF
     - hold
     - outputs
     - 60.9, +22.4
     - 38.7, +0.2
     - sign-off 38.5

Each model now reads its database's boundary slack to within 0.1 ps. The
remaining differences to sign-off are its input driver. Hold of the inputs at
SS, which passed before only because the missing derate offset the driver,
now shows the driver alone (-18.6 ps of the 25 ps tolerance). ``make
views-case`` still passes.

The hold models are not part of ``make views-check``. Given to the check by
hand as its two models, they pass its port, clock and corner checks. The
models were not timed in a chip-level session, and no full ``make signoff``
was run.
