.. =============================================================================
.. runs.rst                 Table of implementation runs
.. =============================================================================

=========
rce Runs
=========

1. Run Table
============

Every run that decided something is listed below, with a record of its own.
Slack is at the SS corner with 5% derates and 33 ps setup uncertainty. The
clock is ideal before the clock tree stage, and parasitics are placement
estimates, so the figures are estimates until routing. The SRAM macros have a
typical-only Liberty view, which carries a 10% derate, so every path through
a macro rests on that view. Hold, overflow and DRC are blank where the run
stopped before global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed cells
     - Area (um2)
   * - 001
     - rce_slice
     - synthesis
     -
     -
     -
     -
     -
     - 42,160 (synthesized)
     - 7,275 (cells and macros)
   * - 002
     - rce_slice
     - detailed placement
     - +1.4
     - 0
     -
     -
     -
     - 46,890
     - 15,169 (die 87.4 x 173.6)
   * - 002
     - rce
     - detailed placement
     - +2.5
     - 0
     -
     -
     -
     - 31,853
     - 88,582 (die 376.7 x 235.2)
   * - 003
     - rce
     - detailed placement
     - +19.9
     - 0
     -
     -
     -
     - 31,832
     - 88,582 (die 376.7 x 235.2)
   * - 004
     - rce_slice
     - detailed placement
     - -4.9
     - -34.7
     -
     -
     -
     - 46,665
     - 15,169 (die 87.4 x 173.6)
   * - 004
     - rce
     - detailed placement
     - +116.3
     - 0
     -
     -
     -
     - 31,793
     - 88,582 (die 376.7 x 235.2)

The records are ``001_first_synthesis.rst``, ``002_trial_placement.rst`` and
``003_port_flops.rst`` and ``004_fill_ready.rst``. The placed pictures of
run 004 are
``rce_slice_place.png`` and ``rce_place.png``.
