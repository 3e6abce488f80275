Implementation runs
===================

Each row below is one run of the flow on the lsu block, named by its last stage and a count. You rebuild a row by
checking out its commit and running ``make`` with the stage named, on 8 threads (``NUM_CORES=8``). A run that
decided something has a record in this folder, which gives the tool's own lines, the cause, the fix and the figures
before and after.

Timing is at the slow corner in ``func`` with the committed constraints, and hold at the fast corner. Before the
clock tree, clocks are ideal and parasitics are estimated from placement. From the tree on, clocks are propagated,
and from global routing on, parasitics come from the routes. A run that stopped in global routing gives the
figures that the clock tree step printed after its repair, which time ``scan_en`` as free. Overflow is global routing's, and DRC is the count
of the detailed router's markers. Area counts standard cells, taps and macros. Cells are standard cells without
taps and fill. Every figure that passes through an SRAM rests on its typical-only abstract and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 9 9 9 10 7 13 11

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - place-1
     - bd2d4d1
     - floorplan, failed in the power grid
     -
     -
     -
     -
     -
     -
     - 53,976 at synthesis
   * - place-2
     - 29fbcd8
     - placement
     - -0.96
     - -2.10
     - -5.22
     - not routed
     -
     - 20,426 (54%)
     - 54,036
   * - grt-1
     - 29fbcd8, tree scripts not committed
     - clock tree; global route stopped
     - -28.2
     - -115.7
     - 13.1
     - 4,581 after 25 iterations
     -
     - 21,711 (57%)
     - 69,662
   * - grt-2
     - de97060 flow, RTL of 7205def
     - clock tree; global route stopped
     - -8.5
     - -56.2
     - -109.6
     - 8,819 after 10 iterations
     -
     - 21,245 (56%)
     - 65,140
   * - grt-3
     - 38a88b7 flow, RTL of 9793190
     - global route
     - -20.1
     - -80.3
     - 11.1
     - 0
     -
     - 21,167 (56%)
     - 62,553 after the tree
   * - place-3
     - 9793190, 6 threads
     - placement
     - -2.78
     - -37.97
     - -7.90
     - not routed
     -
     - 20,475 (54%)
     -
   * - place-4
     - b2d9f90 (RTL of 2a64635), 4 threads, the CI run of a clean clone
     - placement
     - -4.48
     - -9.69
     - -0.29
     - not routed
     -
     - 20,574 (54%)
     -
   * - route-1
     - 38a88b7 flow, RTL of 55fc6ea
     - routed, fill, GDS
     - -54.4
     - -2,655
     - 0.5
     - 0
     - 0
     - 21,183 (56%)
     - 63,540
   * - signoff-1
     - e734100, the database of route-1
     - whole sign-off run, SIGNOFF FAIL
     - -54.4
     - -2,609
     - 0.5
     - 0
     - 283 (M6.W.2)
     - 21,183 (56%)
     - 63,540
   * - route-2
     - 38a88b7 flow, RTL of 9e39b3b
     - routed, fill, GDS
     - -73.1
     - -2,435
     - 1.3
     - 0
     - 0
     - 21,301 (56%)
     - 64,165
   * - place-5
     - a552ad9, in a clean clone
     - placement
     - -5.73
     - -5.73
     -
     - not routed
     -
     - 20,529 (54%)
     -
   * - cts-1
     - a552ad9, the placement of place-5, 5 threads
     - clock tree
     - 0.11
     - 0
     - 12.14
     - not routed
     -
     -
     -
   * - cts-2
     - a552ad9 with the split and the pads uncommitted, the placement of place-5, 5 threads
     - clock tree
     - -0.84
     - -0.84
     - -4.17
     - not routed
     -
     -
     -
   * - route-3
     - a552ad9 to placement, 0c9a403 to routing, ECO of 5ff39c0; RTL of 9e39b3b; a clean clone
     - routed, swap ECO, fill, GDS
     - 3.4 at sign-off
     - 0
     - 0.64
     - 0
     - 0
     - 21,438 (56%)
     - 65,686
   * - signoff-2
     - 88114a2, the first ECO of route-3
     - whole sign-off run, SIGNOFF FAIL
     - -20.1
     - -50.3
     - 0.64
     - 0
     - router markers on M2 to M7
     - 21,438 (56%)
     - 65,686
   * - signoff-3
     - 5ff39c0, the second ECO of route-3
     - whole sign-off run, SIGNOFF FAIL on stale pending rows; clocks and electrical open
     - 3.4
     - 0
     - 0.64
     - 0
     - 0
     - 21,438 (56%)
     - 65,686
   * - signoff-4
     - d1cb2a5, the database of signoff-3
     - whole sign-off run, SIGNOFF OPEN (clocks, electrical)
     - 3.4
     - 0
     - 0.64
     - 0
     - 0
     - 21,438 (56%)
     - 65,686
   * - route-4
     - e4f6496, ECO stage of 144ae3e
     - routed, ECO and final database; before the ECO -43.0 ps, TNS -1,001 ps, hold -13.5 ps
     - -24.1
     - -24.1
     - -5.0
     - 0
     - 0
     - 21,336 (56%)
     - 66,607
   * - signoff-5
     - 144ae3e, the database of route-4
     - whole sign-off run, SIGNOFF FAIL (slack, RTL comparison); clocks and electrical open
     - -19.5
     - -19.5
     - -5.0
     - 0
     - 0
     - 21,336 (56%)
     - 66,607
   * - signoff-6
     - 30d25e0, the database of route-4
     - whole sign-off run, SIGNOFF OPEN (rtl, slack, clocks, electrical)
     - -19.5
     - -19.5
     - -5.0
     - 0
     - 0
     - 21,336 (56%)
     - 66,607

   * - grt-4
     - f6e8f3f
     - clock tree; global route stopped after repair, six gcells one track over
     - +15.7 (tree)
     - 0 (tree)
     - +14.4 (tree)
     - 6
     -
     -
     - 67,157
   * - grt-5
     - a875c14
     - global route; detailed route stopped for grt-6
     - +2.5
     - 0
     - +16.3
     - 0
     -
     -
     - 68,171
   * - grt-6
     - efdb7e8
     - global route
     - -63.6
     - -2,896
     - +24.4
     - 0
     -
     -
     - 67,897
   * - route-5
     - 5c61bbc, from route-4's placement
     - routed, ECO and final database; before the ECO -53.4 ps, TNS -479 ps, hold +11.9 ps
     - -1.2
     - -1.2
     - +11.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - signoff-7
     - 5c61bbc, the database of route-5
     - whole sign-off run, SIGNOFF FAIL (the slew and load row pending with nothing under it); slack and clocks open
     - -1.2
     - -1.2
     - +11.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - signoff-8
     - ac3b3d0, route-5's routed database with the ECO and final stages redone
     - ECO with the clock rounds, final database, whole sign-off run, SIGNOFF PASS
     - +1.6
     - 0
     - +11.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - release-1.0
     - ac3b3d0, the database of signoff-8
     - ``signoff run --release``, SIGNOFF PASS (29 passed, lock and record among them); ``make views`` and its check
     - +1.6
     - 0
     - +11.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - route-6
     - d5d4089, a fresh clone built from synthesis; ECO and final stages again at 9b5b1b8
     - routed, ECO and final database; before the ECO -48.5 ps, TNS -308 ps, hold +10.9 ps
     - +3.6
     - 0
     - +10.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - signoff-9
     - d5d4089, the database of route-6 after its first ECO
     - whole sign-off run, SIGNOFF FAIL: slew 329 ps at SS on one drain net
     - +3.6
     - 0
     - +10.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - signoff-10
     - 9b5b1b8, route-6's routed database with the ECO and final stages redone
     - ECO with the slew round, final database, whole sign-off run, SIGNOFF PASS
     - +3.6
     - 0
     - +10.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - release-1.1
     - aeedf14, the database of signoff-10
     - ``signoff run --release``, SIGNOFF PASS (29 passed, lock and record among them); ``make views`` and its check
     - +3.6
     - 0
     - +10.9
     - 0
     - 0
     - 21,637 (56%)
     - 67,866
   * - grt-7
     - 31df447, a fresh clone built from synthesis, the reference for grt-8
     - global route
     - +15.3
     - 0
     - +23.1
     - 0
     -
     - 21,637 (56%)
     - 74,739 with taps
   * - grt-8
     - 31df447 with the fanout cap, the tree balancing and the repair margins of 9fca716
     - global route, setup with the 25 ps repair margin on
     - +10.5
     - 0
     - +18.8
     - 0
     -
     - 21,527 (56%)
     - 72,526 with taps
   * - route-8
     - 5ccbdfb (synthesis at 9fca716, placement at 35ec2a5, tree from 3cf186a, the same stage inputs), a fresh clone
     - routed and ECO; before the ECO -53.3 ps, TNS -547 ps, hold +1.9 ps; global route -2.1 ps with the margin on
     - +2.5
     - 0
     - +10.4
     - 0
     - 0
     - 21,695 (57%) at global route
     - 74,884 with taps at global route
   * - signoff-11
     - 5ccbdfb, the database of route-8
     - whole sign-off run with ``--record``, SIGNOFF PASS (27 passed); own checks and scan shift pass
     - +2.5
     - 0
     - +10.4
     - 0
     - 0
     - 21,695 (56.6%)
     - 68,011
   * - signoff-12
     - 5ccbdfb, the database of route-9
     - whole sign-off run with ``--record``, SIGNOFF PASS (27 passed), the same figures as signoff-11; own checks pass
     - +2.5
     - 0
     - +10.4
     - 0
     - 0
     - 21,695 (56.6%)
     - 68,011
   * - grt-9
     - 3589f52 (the lift edit of the tree balancing) from route-8's placement, 4 threads
     - global route, setup with the 25 ps repair margin on
     - +4.0
     - 0
     - +15.4
     - 0
     -
     - 21,636 (56.5%)
     - 73,999 with taps
   * - release-1.2
     - 22cf648, the database of signoff-11
     - ``signoff run --release``, SIGNOFF PASS (29 passed, lock and record among them)
     - +2.5
     - 0
     - +10.4
     - 0
     - 0
     - 21,695 (56.6%)
     - 68,011
   * - route-9
     - 5ccbdfb, a second fresh clone (synthesis at 35ec2a5)
     - routed, ECO and final database; the same DEF as route-8 from synthesis to the detailed route, the same swaps
     - -2.1
     - 0
     - +9.2
     - 0
     -
     - 21,695 (57%)
     - 74,884 with taps
   * - route-10
     - 5332097 (the lift edit and the macros' clock-estimate margin) from route-8's placement, a fresh clone
     - routed and ECO; before the ECO -22.8 ps, TNS -100 ps, hold +3.2 ps; global route +17.2 ps without the margins;
       75 swaps with 18abbf1's ECO
     - +5.9
     - 0
     - +3.2
     - 0
     - 0
     - 21,637 (56%) at global route
     - 67,137
   * - signoff-13
     - 5332097, the database of route-10
     - whole sign-off run with ``--record``, SIGNOFF PASS (27 passed); own checks, scan shift and rtl-compare pass
     - +5.9
     - 0
     - +3.2
     - 0
     - 0
     - 21,637 (56.5%)
     - 67,137
   * - signoff-14
     - 18abbf1 (the ECO's full timing update before a trial), route-10's routed database with the ECO run again
     - whole sign-off run with ``--record``, SIGNOFF PASS (27 passed); worst slew 309.7 ps (signoff-13: 318.0 ps)
     - +5.9
     - 0
     - +3.2
     - 0
     - 0
     - 21,637 (56.5%)
     - 67,137
   * - route-11
     - 5332097 (18abbf1 from the ECO on), a second fresh clone built from synthesis
     - routed, ECO and final database; every stage's ODB, DEF, netlist and swap list the same bytes as route-10's
     - +5.9
     - 0
     - +3.2
     - 0
     - 0
     - 21,637 (56%) at global route
     - 67,137
   * - signoff-15
     - 18abbf1, the database of route-11
     - whole sign-off run with ``--record``, SIGNOFF PASS (27 passed), 102 of 103 figures as signoff-14; own checks,
       scan shift and rtl-compare pass
     - +5.9
     - 0
     - +3.2
     - 0
     - 0
     - 21,637 (56.5%)
     - 67,137
   * - route-12
     - 1280664 (the mended RTL, route-10's flow), from synthesis in the main checkout
     - routed, ECO and final database; before the ECO -26.2 ps, TNS -172.9 ps, hold +1.8 ps; 74 swaps (59 to SLVT,
       15 for hold)
     - +8.3
     - 0
     - +5.1
     - 0
     - 0
     - 21,573 (56%) at global route
     - 66,233
   * - signoff-16
     - 6588413, the database of route-12
     - whole sign-off run with ``--record``, SIGNOFF PASS (28 passed); own checks, scan shift and rtl-compare pass
     - +8.3
     - 0
     - +5.1
     - 0
     - 0
     - 21,573 (56.3%)
     - 66,233

Records
-------

* Synthesis size against the plan: the first synthesis' count per unit against the plan of 48,000 cells, and the
  count again at 16 load-queue entries.
* Sensor grid refused by the M7 reservation: run place-1.
* Placement on the path-cut RTL: run place-2.
* Hold buffers crowd the south band: run grt-1.
* Buffer macros block the south band: run grt-2.
* Global routing clears with the buffer copies at the band ends: run grt-3.
* Placement after the tag-write cut: run place-3.
* First routed block: run route-1.
* Routed block on the replay-notice cut: run route-2.
* First whole sign-off run: run signoff-1.
* Clock-net split and hold pads at the macro inputs: runs cts-1, cts-2 and the tree of route-3.
* Routed block with the clock-net split and the swap ECO: run route-3, with sign-off runs signoff-2 and signoff-3.
* Wire estimate against extraction on run route-3, and the fitted layer RC.
* Rebuild with a planned scan-enable tree, placed synchronizers and the fitted wire model: run route-4, with sign-off
  run signoff-5.
* Rebuild from the clock tree with spread split buffers, LVT clock gates and wider repair margins: runs grt-4,
  grt-5, grt-6 and route-5, with sign-off runs signoff-7 and signoff-8.
* Release 1.0: the release run on signoff-8's database and the hand-off views with report excerpts.
* Clean rebuild from synthesis and the ECO's slew round: run route-6, with sign-off runs signoff-9 and signoff-10,
  the hand-off views of release 1.1 and the shift-mode timing of the reports.
* Tree balancing, fanout cap and repair margins, judged at global route: runs grt-7 and grt-8.
* Release 1.2 builds, repeat, tree balancing, repair margins and spare cells: runs route-8 and route-9.
* The macros' clock-estimate margin and the lifted tree, the third attempt at closing before the ECO: run route-10,
  with sign-off runs signoff-13 and signoff-14, and the repeat build route-11 with sign-off run signoff-15.
* The mended RTL laid out from synthesis, release 1.3: run route-12, with sign-off run signoff-16.

``signoff.csv`` holds the main figures of run signoff-16, written by ``signoff run --record`` (``make signoff``).
