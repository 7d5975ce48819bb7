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
   * - 005
     - rce_slice
     - GDS, sign-off
     - -111.5
     - -8,925
     - -29.3
     - 0
     - 0 (15,364 stock markers)
     - 51,594
     - 15,126 (die 87.4 x 173.1)
   * - 005
     - rce
     - GDS, sign-off
     - -83.4
     - -6,375
     - -455.9 (shift)
     - 0
     - 0 (205,218 stock markers)
     - 33,217
     - 88,374 (die 376.7 x 235.2)
   * - 006
     - rce_slice
     - GDS, sign-off
     - -140.4
     - -3,386
     - -14.0
     - 0
     - 0 (16,083 stock markers)
     - 60,048
     - 15,126 (die 87.4 x 173.1)
   * - 007
     - rce_slice
     - GDS, sign-off
     - +5.4
     - 0
     - -5.3
     - 0
     - 0
     - 50,239
     - 15,729 (die)
   * - 007
     - rce
     - global route, stopped
     - -3,961.4 (flow)
     - -252,102 (flow)
     - -431.7 (flow)
     - 0
     -
     -
     -
   * - 008
     - rce_slice
     - GDS, sign-off (PASS)
     - +5.7
     - 0
     - +4.2
     - 0
     - 0
     - 52,438 before post-route repair
     - 15,729 (die)
   * - 008
     - rce
     - global route
     - -158.3 (flow)
     - -1,720 (flow)
     - -32.8 (flow)
     - 0
     -
     - 37,784
     - 91,290 (die)
   * - 010
     - rce_slice
     - GDS, ECO, sign-off (PASS)
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 111,496 with fill
     - 15,729 (die)
   * - 010
     - rce
     - GDS, sign-off (OPEN)
     - -148.6
     - -3,293
     - -23.7
     - 0
     - 0
     -
     - 91,290 (die)
   * - 011
     - rce
     - global route (variant c)
     - +6.1 (flow)
     - 0 (flow)
     - -51.8 (flow)
     - 0
     -
     - 31,556
     - 91,290 (die)
   * - 012
     - rce_slice
     - GDS, ECO, sign-off (PASS, also with the release bars)
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 51,638
     - 15,729 (die)
   * - 012
     - rce
     - global route
     - -15.5 (flow)
     - -24.4 (flow)
     - -28.7 (flow)
     - 0
     -
     - 32,683
     - 91,291 (die)
   * - 012
     - rce
     - detailed route
     - -22.0 (flow)
     - -201.1 (flow)
     - -32.0 (flow)
     - 0
     - 0
     -
     - 91,291 (die)
   * - 012
     - rce
     - GDS, sign-off (FAIL on the record, see its record)
     - -2,495
     - -208,000
     - -391.5
     - 0
     - 0
     - 32,234
     - 91,291 (die)
   * - 014
     - rce_slice
     - post-route and ECO again, sign-off (PASS)
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 51,638
     - 15,729 (die)
   * - 014
     - rce
     - global route
     - +29.6 (flow)
     - 0 (flow)
     - -12.8 (flow)
     - 0
     -
     -
     - 91,291 (die)
   * - 014
     - rce
     - detailed route
     - -30.4 (flow)
     - -30.4 (flow)
     - -18.0 (flow)
     - 0
     - 0
     -
     - 91,291 (die)
   * - 014
     - rce
     - post-route (sign-off on it, section 5 of the record)
     - -101.8
     - -204.9
     - -17.5
     - 0
     - 0
     -
     - 91,291 (die)
   * - 014
     - rce
     - ECO, GDS, sign-off (PASS)
     - +11.4
     - 0
     - +2.9
     - 0
     - 0
     - 31,543
     - 91,291 (die)
   * - 015
     - rce_slice
     - clean build to sign-off (PASS)
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 51,638
     - 15,729 (die)
   * - 015
     - rce
     - ECO trials on a copy of run 014's post-route database
     - +10.3
     - 0
     - +3.0
     - 0
     -
     -
     - 91,291 (die)
   * - 015
     - rce
     - clean build to sign-off (PASS)
     - +10.3
     - 0
     - +3.0
     - 0
     - 0
     - 31,561
     - 91,291 (die)
   * - 016
     - rce_slice
     - release 1.1, clean build to sign-off (PASS)
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 51,638
     - 15,729 (die)
   * - 016
     - rce
     - release 1.1, clean build to sign-off (PASS)
     - +10.3
     - 0
     - +3.0
     - 0
     - 0
     - 31,561
     - 91,291 (die)
   * - 017
     - rce_slice
     - ECO maxnum on the released slice, sign-off (PASS after one
       ``--record`` run)
     - +1.12
     - 0
     - +5.1
     - 0
     - 0
     - 51,837
     - 15,729 (die)
   * - 017
     - rce
     - ECO maxnum, released top with the ECO slice, sign-off (PASS after
       one ``--record`` run)
     - +9.9
     - 0
     - +3.0
     - 0
     - 0
     - 31,561
     - 91,291 (die)
   * - 018
     - rce_slice
     - release 1.2, clean build to sign-off (PASS)
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 51,638
     - 15,729 (die)
   * - 018
     - rce
     - release 1.2, clean build to sign-off (PASS)
     - +10.3
     - 0
     - +3.0
     - 0
     - 0
     - 31,561
     - 91,291 (die)
   * - 018
     - rce_slice
     - release 1.2, ECO maxnum in the same build (PASS)
     - +1.12
     - 0
     - +5.1
     - 0
     - 0
     - 51,837
     - 15,729 (die)
   * - 018
     - rce
     - release 1.2, ECO maxnum top in the same build (PASS)
     - +9.9
     - 0
     - +3.0
     - 0
     - 0
     - 31,561
     - 91,291 (die)
   * - 021
     - rce
     - test points, first build, round 3 (FAIL: clock pin slew, levels)
     - +32.8
     - 0
     - +5.6
     - 0
     - 0
     - 34,066
     - 91,291 (die)
   * - 021
     - rce
     - test points, first build, round 6 (clocks pass alone once a stale pending row is removed)
     - +32.0
     - 0
     - +3.2
     - 0
     - 0
     - 34,084
     - 91,291 (die)
   * - 023
     - rce_slice
     - release 1.3 build of ``376ea25``, sign-off (PASS)
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 51,638
     - 15,729 (die)
   * - 023
     - rce_slice
     - release 1.3 build, ECO maxnum slice, sign-off (PASS)
     - +1.12
     - 0
     - +5.1
     - 0
     - 0
     - 51,837
     - 15,729 (die)
   * - 023
     - rce
     - release 1.3 build, stopped in the fix stage (DRT-1231)
     -
     -
     -
     -
     -
     -
     - 91,291 (die)
   * - 023
     - rce
     - trial on copies of the release databases, route retry (FAIL: clock pin slew, record)
     - +0.9
     - 0
     - +3.0
     - 0
     - 0
     - 33,871
     - 91,291 (die)
   * - 023
     - rce
     - trial with grouped clock copies, fix and hold stages; sign-off of slack, clocks and electrical (FAIL: setup)
     - -1.3
     - -1.3
     - +3.1
     - 0
     -
     -
     - 91,291 (die)
   * - 024
     - rce
     - development build of ``86ebb1c`` on copies of run 023's databases, fix and hold stages (FAIL: levels and record, with no slice run in the copy)
     - +33.9
     - 0
     - +3.1
     - 0
     - 0
     - 33,889
     - 91,291 (die)
   * - 024
     - rce_slice
     - release build of ``86ebb1c``, sign-off (PASS), also ``--release``
     - +0.15
     - 0
     - +5.1
     - 0
     - 0
     - 51,638
     - 15,729 (die)
   * - 024
     - rce_slice
     - release build, ECO maxnum slice, sign-off (PASS), also ``--release``
     - +1.12
     - 0
     - +5.1
     - 0
     - 0
     - 51,837
     - 15,729 (die)
   * - 024
     - rce
     - release build, sign-off (FAIL: record of the worst setup, 0.4 ps outside)
     - +54.6
     - 0
     - +3.8
     - 0
     - 0
     - 34,090
     - 91,291 (die)
   * - 024
     - rce
     - release build, ECO maxnum top, sign-off (FAIL: record of the worst setup)
     - +54.6
     - 0
     - +3.8
     - 0
     - 0
     - 34,090
     - 91,291 (die)
   * - 025
     - rce_slice
     - layout of the sector order at ``70b9064``, sign-off (PASS)
     - +0.69
     - 0
     - +2.6
     - 0
     - 0
     - 52,068
     - 15,729 (die)
   * - 025
     - rce_slice
     - ECO maxnum slice on the new base, sign-off (PASS)
     - +0.60
     - 0
     - +3.3
     - 0
     - 0
     - 52,245
     - 15,729 (die)
   * - 025
     - rce
     - layout of the sector order, sign-off (PASS); flat hold at SS -2.3 ps
     - +15.8
     - 0
     - +4.0
     - 0
     - 0
     - 33,609
     - 91,291 (die)
   * - 025
     - rce
     - ECO maxnum top on the new base, sign-off (PASS)
     - +15.8
     - 0
     - +4.0
     - 0
     - 0
     - 33,609
     - 91,291 (die)
   * - 025
     - rce
     - copy of the build with five L2 fill buffers at slice 2 (flat hold +3.1 ps), gate simulation FAIL, stopped
     -
     -
     -
     -
     -
     -
     - 91,291 (die)
   * - 026
     - rce_slice
     - clean build of ``f5bc907``, sign-off (PASS)
     - +5.08
     - 0
     - +7.3
     - 0
     - 0
     - 51,612
     - 15,729 (die)
   * - 026
     - rce_slice
     - ECO maxnum slice on the new base, second detailed route after DRT-1231, sign-off (PASS)
     - +5.46
     - 0
     - +7.4
     - 0
     - 0
     - 51,787
     - 15,729 (die)
   * - 026
     - rce
     - clean build of ``f5bc907``, fix and hold stages (stage figures); flat setup at SS -9.1 ps from ``scan_in[7]``, sign-off stopped before mutants, drc and record
     - +5.9
     - 0
     - +4.7
     - 0
     - 0
     - 34,981
     - 91,291 (die)
   * - 026
     - rce
     - copy of the build with the scan input buffers of ``b20551a``, fix and hold stages again, sign-off (PASS); flat port clock +38.0 ps at SS at NoC column 5
     - +5.0
     - 0
     - +4.7
     - 0
     - 0
     - 34,981
     - 91,291 (die)
   * - 026
     - rce
     - the same copy, ECO maxnum top, sign-off (PASS)
     - +5.0
     - 0
     - +4.7
     - 0
     - 0
     - 34,981
     - 91,291 (die)
   * - 027
     - rce
     - run 026's copy with the NoC column rule of ``e29daee``, fix and hold stages again, sign-off of both top levels (PASS); flat port clock +30.1 ps at slice 2's L2 registers with the ECO netlists, own checks stopped
     - +7.9
     - 0
     - +1.2
     - 0
     - 0
     - 34,989
     - 91,291 (die)
   * - 027
     - rce
     - the same with the slice clock rule of ``6933b85``, fix and hold stages again, sign-off (PASS); every own check passes
     - +7.9
     - 0
     - +1.3
     - 0
     - 0
     - 34,989
     - 91,291 (die)
   * - 027
     - rce
     - the same, ECO maxnum top, sign-off (PASS); every own check passes
     - +7.9
     - 0
     - +1.3
     - 0
     - 0
     - 34,989
     - 91,291 (die)
   * - 029
     - rce_slice
     - clean build of ``1274fdf`` at 8 threads, sign-off (PASS), records renewed
     - +10.0
     - 0
     - +9.2
     - 0
     - 0
     - 54,864
     - 15,729 (die)
   * - 029
     - rce_slice
     - the same build, ECO maxnum slice, sign-off (OPEN: RTL check, pending)
     - +9.5
     - 0
     - +9.2
     - 0
     - 0
     - 55,122
     - 15,729 (die)
   * - 029
     - rce
     - the same build with the slew rule of ``a7ebf49`` and no mirroring after the tree, sign-off (PASS), records renewed
     - +36.2
     - 0
     - +3.0
     - 0
     - 0
     - 35,727
     - 91,291 (die)
   * - 029
     - rce
     - the same, ECO maxnum top, sign-off (OPEN: levels, the ECO slice's verdict)
     - +36.2
     - 0
     - +3.0
     - 0
     - 0
     - 35,727
     - 91,291 (die)
   * - 030
     - rce_slice
     - clean build of ``12cbacf`` at 8 threads, post-route repair, stopped there
     - -10.9
     - -18.5
     - +7.4
     - 0
     -
     -
     -
   * - 030
     - rce_slice
     - the same build resumed at ``c575e01`` from the fix stage, sign-off (PASS), records renewed
     - +11.1
     - 0
     - +6.6
     - 0
     - 0
     - 54,661
     - 15,729 (die)
   * - 030
     - rce_slice
     - the same build, ECO maxnum slice, sign-off (PASS)
     - +11.2
     - 0
     - +8.5
     - 0
     - 0
     - 54,884
     - 15,729 (die)
   * - 030
     - rce
     - the same build, sign-off run on its own after ``7749e05`` (FAIL: port skew, pending)
     - +11.4
     - 0
     - +2.5
     - 0
     - 0
     - 33,808
     - 91,291 (die)
   * - 030
     - rce
     - the same, ECO maxnum top, sign-off (FAIL: port skew, pending)
     - +10.6
     - 0
     - +2.5
     - 0
     - 0
     - 33,808
     - 91,291 (die)

   * - 031
     - rce_slice
     - clean build of ``c5c04c4`` at 8 threads, fix stage (hold -3.1 ps); the sign-off's slack check read -3.5 ps of hold at SS, and the run was stopped
     - +11.6
     - 0
     - -3.5
     - 0
     -
     -
     -
   * - 031
     - rce_slice
     - the same build resumed at ``ca97400`` from the fix stage, sign-off (FAIL: clock pin slew 60.3 ps, pending), records renewed
     - +11.6
     - 0
     - +6.3
     - 0
     - 0
     - 56,571
     - 15,729 (die)
   * - 031
     - rce_slice
     - the same build, ECO maxnum slice, sign-off (FAIL: clock pin slew, pending)
     - +6.5
     - 0
     - +6.5
     - 0
     - 0
     - 56,841
     - 15,729 (die)
   * - 031
     - rce
     - the same build, sign-off (FAIL: levels, pending; port skew 17.3 ps)
     - +10.8
     - 0
     - +2.5
     - 0
     - 0
     - 35,347
     - 91,291 (die)
   * - 031
     - rce
     - the same build, ECO maxnum top, sign-off run on its own afterwards (FAIL: levels, pending)
     - +10.9
     - 0
     - +2.5
     - 0
     - 0
     - 35,347
     - 91,291 (die)
   * - 031
     - rce_slice
     - a copy of the slice's build, fix stage of ``e7b31a7``, sign-off without ``--record`` (all but record pass)
     - +13.3
     - 0
     - +5.6
     - 0
     - 0
     -
     - 15,729 (die)

The records are ``001_first_synthesis.rst``, ``002_trial_placement.rst``,
``003_port_flops.rst``, ``004_fill_ready.rst``, ``005_first_full_pass.rst``
``006_flow_fixes.rst``, ``007_clock_balance.rst``, ``008_macro_clocks.rst``,
``009_bench.rst``, ``010_closure.rst``, ``011_clock_chains.rst``,
``012_release.rst``, ``012_test_results.rst``, ``013_bench_faults.rst``,
``014_staging_gaps.rst``, ``015_port_clocks.rst``,
``016_release_1_1.rst``, ``017_eco_maxnum.rst``,
``018_release_1_2.rst``, ``019_stuck_at.rst`` (a measurement of the
run 016 netlists), ``020_top_mutants_seed7.rst`` (a bench change),
``021_test_points.rst``, ``022_transition.rst`` (a measurement),
``023_release_1_3.rst``, ``024_release_1_3.rst``, ``025_sector_order.rst``,
``026_slice_input_hold.rst``, ``027_noc_column_clocks.rst``,
``028_fill_pick.rst``, ``029_top_slew.rst``, ``030_fill_pick_parks.rst``
and ``031_fill_fallback.rst``,
runs 019, 020, 022 and 028
with no row in the table.
The placed pictures of run 004 are ``rce_slice_place.png`` and
``rce_place.png``, the routed pictures are ``rce_final.png`` and ``rce_slice_final.png``
(run 031),
the top of run 014 after global routing is ``rce_global_route.png``, and
``rce_slice_maxnum_eco.png`` shows the 854 cells that ECO maxnum added to
the slice in run 018, one group for each ALU lane, beside the line buffer
macros (``make maxnum-image``).
From run 005 on, slack, hold and DRC are sign-off's, from its own
extraction at SS and FF, and TNS is the sum over the missing endpoints. The
trial row of run 015 gives sign-off's slack on the last of its three
rounds.
