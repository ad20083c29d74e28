Reset into 20,000 registers
===========================

The first placement of the full design missed setup by 199 ps at the slow
corner. Every one of the ten worst paths started at the ``rst_n`` port:

.. code-block:: text

   rst_n           -199.1 ps at commit_accept$_SDFF_PN0_
   rel_tready       -29.7 ps at rel_tdata[378]$_DFFE_PP_
   register_to_register  -4.2 ps at u_scheduler.enq_purged$_SDFFE_PN0P_

``rst_n`` had the 450 ps port budget and fed about 20,000 synchronous resets
directly. Synthesis had also buried the reset deep in each register's
next-state logic, so the port arrival met a buffer tree and then several
levels of logic.

Two fixes followed. The flow maps each synchronous reset as the last gate
before its register (``flow/sync_reset_map.v``), which alone gave -105 ps. The
RTL registers ``rst_n`` at its pin like every other input, so the reset tree
starts from one flop with a whole cycle; the interface specification and the
bench now count the extra cycle. A second round of timing repair after
legalization, with the ``chn_`` registers held under their pins, closed the
rest.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Worst class
   * - 2, first placement
     - -199.1
     - -152.7
     - ``rst_n`` to the registers
   * - 3, after the fixes (depth 32)
     - +11.1
     - 0
     - holding-buffer write bus

The port path ``rst_n`` to ``core_rst_n`` now has 290 ps of slack.
