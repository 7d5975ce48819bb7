.. =============================================================================
.. 003_port_flops.rst       Port handshake flops without a reset gate
.. =============================================================================

==================================
Run 003: Port Flops
==================================

1. Cause and Fix
================

Run 002 showed ``noc_ready`` at +2.5 ps through the reset fanout and a gate
after its flop, and ``reg_ack`` was built the same way. The gate kept both
ports from accepting a transfer in the first cycle of a reset. The reset
synchronizer now has a third stage and an early output one cycle ahead of the
domain reset. The two port flops are cleared by the early copy or the domain
reset, so they are already low in the first cycle of a reset and drive the
pins directly.

2. Result
=========

The top level was rebuilt from synthesis (``make top-place``); the slice was
not changed. The table below compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - WNS (ps)
     - +2.5
     - +19.9
   * - TNS (ps)
     - 0
     - 0
   * - Worst endpoint
     - ``noc_ready``
     - ``u_slice3/bist_mode``
   * - Placed cells
     - 31,853
     - 31,832

The worst endpoint is now the synchronized BIST select, which drives all four
slices from one flop at the west end::

  Startpoint: u_sync_bist_mode.q_reg
  Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk_core)
                               931.5   data arrival time
                               951.4   data required time
                                19.9   slack (MET)

All twelve bench runs passed on the changed RTL under ``signoff run --only
lock,design,bench``.
