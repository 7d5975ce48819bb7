.. =============================================================================
.. 017_eco_maxnum.rst       ECO maxnum, first build on the released layout
.. =============================================================================

================================
Run 017: ECO maxnum, First Build
================================

1. Build
========

ECO maxnum (specification, sections 5.3 and 11) was built once on copies of
the run 015 level folders, whose netlists, DEF, views and stage reports
equal those of release 1.1 (run 016 record, section 3). The build used the
targets of ``eco/maxnum/flow.mk`` at 4 threads, one stage at a time, while
release 1.1 was being built, and ran sign-off at each ECO level in a
development folder that has no specification lock beside it, so the lock
check was not applicable there. It is a trial of the flow, not the release
build of the ECO.

2. Patch
========

The patched RTL synthesized to 42,445 cells (42,241 before). Simulated from
the same random values, only the next state of the 272 ``swap_value`` and
``swap_nan`` registers of the eight lanes differs, and no output port or
macro input. ``eco/cone_patch.py`` copied 853 gates of their new cones and
reused 754 nets of the released netlist, each proved equal by z3; in the
first round the solver refused 8 pairs that the random values had matched,
and the patch was built again without them. ``eco/import.tcl`` then
removed the 706 gates left without a load, placed the new cells with every
other cell locked (largest move 2.1 um), and repaired them with every other
cell and net held: 52 buffers on 15 nets for slew and capacitance, and 12
of the new cells resized for setup at placement. The detailed route ended with no violation.

The following table gives the patch by lane, counting logic cells of the
final netlist against the released one, each cell by the lane whose changed
registers it reaches.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cells added
     - 113
     - 107
     - 115
     - 114
     - 114
     - 114
     - 114
     - 114
   * - cells removed
     - 89
     - 87
     - 92
     - 88
     - 87
     - 87
     - 88
     - 88

The fix stage's timing after the patch read -0.1 ps at SS on lane 3's
``old_operand[12]`` (the forwarding path from ``u_l2port.operand_hold``),
0.3 ps worse than before, where the patch's routing passed the path's last
gates. The ECO's one named fix (``eco/maxnum/rce_slice_fixes.tcl``) gives
that path's AND-OR gate ``_48646_`` the SLVT cell, after which the stage
read +1.1 ps.

3. Sign-off of the slice
========================

``signoff run signoff/rce_slice_maxnum.toml`` on the ECO slice gave::

    SIGNOFF FAIL rce_slice_maxnum (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` had no row for the new
level. A second run with ``--record`` on the same build gave::

    SIGNOFF PASS rce_slice_maxnum: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and wrote the level's rows, which the ECO's release build is to be held to.
Both runs passed every other check, among them equivalence against the
resynthesized patched RTL, the bench with the ECO's tests on the RTL and the
final netlist (gate simulation 24 of 24), and the frozen check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ports, pins, pin order, outline, clock tree
     - 0 changes each
     - kept
   * - cells added
     - 905
     - at most 1,000
   * - cells removed
     - 706
     - at most 800
   * - cells resized
     - 1
     - at most 50
   * - cells moved
     - 0
     - at most 50
   * - nets routed again
     - 2,518
     - at most 4,000

The worst paths into the changed registers, from sign-off's timing at
``func``, were:

.. list-table::
   :header-rows: 1

   * - Path
     - Released slice
     - ECO slice
   * - setup at SS
     - +89.7 ps, lane 2 ``update_operand[0]`` to ``swap_value[3]``
     - +6.1 ps, lane 1 ``update_operand[1]`` to ``swap_value[6]``
   * - setup at FF
     - +551.0 ps
     - +506.8 ps
   * - hold at SS, FF
     - +39.8 ps, +14.5 ps (lane 4 ``swap_value[25]/SI``)
     - +39.7 ps, +14.4 ps

The slice's own worst setup stays on the forwarding path, +1.12 ps (+0.15 ps
released), and its worst hold +5.08 ps (+5.11 ps). The ECO slice's abstract
equals the released one byte for byte, and its clock arrival files read
0.1 to 0.2 ps later (271.3, 166.8 and 204.6 ps at SS, FF and TT).

4. Sign-off of the top
======================

At the top, the released database was written again as the ECO top's own
(``make maxnum-top-db``), with the ECO slice's abstract, and its GDS took the
ECO slice's layout. The first run of ``signoff run signoff/rce_maxnum.toml``
gave ``SIGNOFF FAIL rce_maxnum (not signed off): 27 passed; failed: frozen,
levels, record``. Its frozen check named the released ``final.odb`` as the
start, and sign-off refuses a start that is the final layout itself
(``error run: frozen.start is the final layout itself``), which the ECO
top's database is by design, since the ECO leaves the top's layout as it
was; it refused the same start also against the database written again.
The start is now the released top's DEF. The levels check failed because
the ECO slice's report was then a failure, and the record check for want of
a row. After the slice's ``--record`` run, a run with ``--record`` gave::

    SIGNOFF PASS rce_maxnum: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

with the frozen check 26 of 26 (netlist, placement, base layers, ports,
pins, pin order, outline, clock tree and every layer from M1 to M9 and V1 to
V9 unchanged) and the levels check passed against the ECO slice. The top's
figures against release 1.1 were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 016)
     - ECO top (run 017)
   * - setup at SS
     - +10.3 ps
     - +9.9 ps
   * - hold at FF, at SS
     - +3.0 ps, +21.8 ps
     - +3.0 ps, +21.8 ps
   * - port skew at FF, clock slew
     - 28.5 ps, 45.3 ps
     - 28.5 ps, 45.3 ps
   * - worst signal slew
     - 0.3199 ns
     - 0.3199 ns
   * - IR drop, VDD and VSS
     - 1.70%, 1.64%
     - 1.70%, 1.64%
   * - power (TT, workload)
     - 293.3 mW
     - 293.5 mW

5. Own checks
=============

``make own-checks-maxnum`` ran the own checks on the ECO's final netlists
and sign-off runs of section 4 (the top's netlist with the ECO slice's):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state
     - pass, 25 signals over 72 ``clk_core`` edges
   * - scan shift
     - pass, every chain at both levels (13,724 and 56,981 shift cycles),
       every macro enable held
   * - flat timing
     - 40 of 40, setup +1.1 ps at SS (+0.2 ps released), hold +3.0 ps at
       FF; link lines as released
   * - port clock
     - 20 of 20, worst -27.3 ps at SS and +27.0 ps at FF
   * - SLVT share
     - 1.74% (slice 1.97%)
   * - chain balance
     - slice 0.00%, top 0.03%
   * - utilization
     - slice 61.5%
   * - IR sum
     - 1.700% + 0.425% = 2.126%, 2.657% at 1.25 times
   * - shift exception, floorplan
     - pass

The first pass failed utilization and the IR sum, since both scripts took
only reports named ``rce`` and ``rce_slice``. They now take the ECO's names
with ``--variant maxnum``, which ``own-checks-maxnum`` passes, and still
refuse a report of another name; both still fail on their bad inputs. The
two checks then passed on the same reports. This pass ran the flat timing
script of the ECO's branch point, which prints the link lines in func mode
only.

6. Not run
==========

- The ECO's release build: one ``make signoff`` from a clean checkout with
  both base levels and both ECO levels at 8 threads, and ``--release`` at
  the ECO levels. The rows that the ``--record`` runs wrote come from this
  development build at 4 threads.
- The lock check at the ECO levels, which the development folder could not
  run.
- The own checks in one pass with the scripts as they now stand.
- The hand-off of the ECO's views.
