.. =============================================================================
.. 006_flow_fixes.rst       Second full pass of the slice with the flow fixes
.. =============================================================================

===================================
Run 006: Flow Fixes
===================================

1. Change
=========

The slice was rebuilt from synthesis with the fixes that run 005 called for
(commit ``fb3ca5d``): fill cells of every threshold voltage, one tie cell for
each constant load, a 20% slew and load margin in repair, a 40 ps setup and
20 ps hold margin, and hold repair that keeps the setup margin. The RTL
changed only in its invariants, which synthesis leaves out. The slice ran on
8 threads (``make slice-gds``, ``make views``). ``signoff run`` ran every
check with ``--record``, which wrote ``runs/signoff.csv``.

The top was rebuilt too, with the slice clock pins fed from the second level
of its tree, the denser M8 and M9 mesh and the shift hold check in the
implementation SDC. Its hold repair after global routing faced 5,226
endpoints and had run for over an hour when this record was written, so the
top's figures still come from run 005.

2. Result
=========

The table below compares the slice's sign-off figures with run 005.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Setup at SS (ps)
     - -111.5 (369 endpoints)
     - -140.4 (99 endpoints)
   * - Hold at FF (ps)
     - -29.3 (195 endpoints)
     - -14.0 (15 endpoints)
   * - Slew misses at SS
     - 181
     - 33
   * - Hold buffers
     - 5,298
     - 9,948 (buffer limit reached at the tree)
   * - Placed cells
     - 51,594
     - 60,048
   * - Utilization
     - 61.4%
     - 65.8%
   * - IR drop, VSS
     - 0.90%
     - 0.90%
   * - Failed checks
     - gatesim, structure, ir, slack, clocks, electrical
     - ir, slack, clocks, electrical

The worst setup path is still the update FIFO's head select::

  fail setup/func/SS: -0.14042 ns (at least 0), u_in.consumed_index[0]_reg/QN to
    u_linebuf.g_bank[2].u_sram.u_macro/wdata_in[59]; 99 of 20850 endpoints miss

The larger hold margin doubled the hold buffers and put some on the paths
that share the head select, so fewer endpoints miss setup but the worst one
misses by more. The flow's own report after detailed routing read +53.3 ps,
so the margin did not close the gap to sign-off's extraction.

The slice's gate-level runs of ``bist_fault`` failed again, because the
netlist simulation names the macro ``u_u_linebuf.g_bank[1].u_sram.u_macro``.
With the model's path match also taking a ``u_`` prefix, gatesim passed 24 of
24 on both netlists (``signoff run --only gatesim``, after commit
``eadf1ac``).

The IR drop at the slice stays at 0.90% against its 0.6% share::

  fail drop/VSS: 0.90257 % (at most 0.6), 6.32 mV at u_linebuf.g_bank[3].u_sram.u_macro (82.544, 104.352)

3. Own Checks
=============

The project's checks ran on the slice of this run and the top of run 005.
Scan shift passed every chain at both levels, the four-state reset check
passed, SLVT was 1.73% in total and the chains stayed within 0.11%. Flat
timing failed (setup -199.8 ps at SS, hold -455.9 ps in shift), the port
register arrivals failed (NoC registers 82.1 ps early), and the IR sum was
8.45% against 2.4%.

4. Not Checked
==============

The top of this run was not signed off. The fast and typical slice views
were written, but no top was timed against them at sign-off.
