Clean rebuild from synthesis and the ECO's slew round
=====================================================

Run route-6 rebuilt the block from synthesis in a fresh clone of commit d5d4089 with an empty HOME, running
``make signoff`` on 8 threads. Synthesis, floorplan, placement, tree, global and detailed routing, ECO and final
stages all ran; no stage was kept from an earlier build. Sign-off run signoff-9 judged that database and failed on
slew. The ECO then got a slew round (commit 9b5b1b8), and ``make signoff`` in the same clone redid the ECO and final
stages and ended SIGNOFF PASS (run signoff-10). The stages from synthesis to detailed routing have the same inputs
at both commits, which the content stamps showed by keeping them.

Repeatability
-------------

The two builds of the same inputs (route-5, whose stages up to placement come from the clean build of route-4, and
route-6) agree up to the tree and part there.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - stage
     - route-5
     - route-6
   * - placement (``3_place.odb``)
     - the same file, byte for byte
     - the same file, byte for byte
   * - tree and global route
     - setup -143.5 / +15.3 ps, hold -464.3 / +23.1 ps
     - the same figures; the DEF differs only in the order of connections on the supply nets and one clock net
   * - detailed route, 0 violations in both
     - 754,481 um, 831,852 vias
     - 754,506 um, 831,423 vias
   * - worst setup before the ECO
     - -53.4 ps
     - -48.5 ps

``flow/cts_finish.tcl`` creates the macros' clock buffers in the order of ``lsort -unique`` over database handles,
which is the order of their addresses and changes from run to run: route-5's log names bank 1 way 1 first and
route-6's bank 1 way 3. That order is the only difference in the tree's DEF, and the detailed routes of the two
builds differ. Whether the router repeats exactly once the order is fixed has not been shown; run route-7 below
tries it.

Slew miss of signoff-9
----------------------

Sign-off run signoff-9 passed every check but one::

   FAIL  electrical   9 of 13 items passed, 166 s
         fail slew/func/SS: 5 pins over; worst u_core/u_drain/_08046_/A2 0.3291 ns (at most 0.32)
         fail slew/func/FF: 4 pins over; worst u_core/u_drain/_08046_/A2 0.3231 ns (at most 0.32)
   SIGNOFF FAIL lsu (not signed off): 26 passed; failed: electrical

Every pin over the limit is a far load of one drain net, ``u_core/u_drain/net9199``, the select of the drain's
write-data mux. A BUFx6f (``place9203``, LVT) drives its 65 loads over about 45 um of the channel beside bank 2,
with 23.1 fF of wire and 51.7 to 65.4 fF in all. The driver's own output slew is 151 ps, and the wire takes the far
loads to 329 ps. Route-5 routed the same net a little shorter and read 308 ps, under the limit. Global-route repair
keeps 30% of the slew limit in hand and did not buffer the net, so its estimate stayed under 224 ps.

The ECO cannot add a buffer on the routed database (see the ECO script), so it gained a slew round. Every net with a
load over 310 ps gets its driver's faster twin and, where a load keeps 100 ps of setup slack, that load's slower
twin, whose input loads the net less (0.528 fF at RVT against 0.569 fF at SLVT for the AO21x1's A2). The swaps of a
net stay only if its worst load slew falls, setup does not get worse and hold stays at 10 ps::

   eco.tcl: net of u_core/u_drain/place9203/Y, 45 cells swapped, worst load slew 329.1 to 314.4 ps,
     setup 3.59 to 3.59 ps, hold 10.93 to 10.93 ps, kept
   eco.tcl: net of u_core/u_drain/place9295/Y, 31 cells swapped, worst load slew 318.3 to 305.1 ps,
     setup 3.59 to 3.59 ps, hold 10.93 to 10.93 ps, kept
   eco.tcl: 2 nets with a load over 310 ps, 76 cells swapped for slew
   eco_apply.tcl: 202 cells swapped

The driver's SLVT twin alone gave 318.7 ps, and its RVT twin 349.9 ps, in a sign-off timing session on route-6.

Sign-off after the slew round
-----------------------------

::

   PASS  electrical   13 of 13 items passed, 176 s
   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   scan-shift: 9 of 9 chains pass
   rtl-compare: 5000 cycles, 510 outputs, 0 mismatches
   signoff: every step passed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - signoff-8 (route-5)
     - signoff-9 (route-6)
     - signoff-10 (route-6)
   * - setup at SS, TT, FF (ps)
     - +1.6, +181.8, +275.5
     - +3.6, +180.5, +274.9
     - +3.6, +180.5, +274.9
   * - hold at SS, TT, FF (ps)
     - +32.4, +25.5, +11.9
     - +33.5, +25.0, +10.9
     - +33.5, +25.0, +10.9
   * - port-register skew at SS, TT, FF (ps)
     - 54.8, 46.9, 43.5
     - 55.6, 47.0, 43.7
     - 55.6, 47.0, 43.7
   * - worst slew at SS, TT, FF (ps)
     - 308 at SS
     - 329.1, 316.5, 323.1
     - 314.4, 306.1, 313.9
   * - worst load at FF
     - 20.8 fF
     - 16.8 fF
     - 16.8 fF
   * - SLVT share
     - 20.79%
     - 20.70%
     - 20.60%
   * - wire, power at TT
     - 754,482 um, 110.7 mW
     - 754,506 um, 110.7 mW
     - 754,506 um, 110.7 mW
   * - IR drop VDD, VSS
     - 1.44%, 1.30%
     - 1.44%, 1.30%
     - 1.44%, 1.30%

The worst setup path at SS after the ECO runs from the gathering buffer's lookup pointer to the recent-lookup
match register (``lookup_pointer[1]`` to ``match_way[1]``), and the worst hold path at FF is a scan hop into a drain
data register's SI. The die is 39,185 um2 in both builds.

Hand-off views and shift-mode timing
------------------------------------

``make views VIEWS_RUN=route-6 VIEWS_SIGNOFF_RUN=signoff-10`` built every view and report in the same clone at
commit 9b5b1b8 and ended ``views-check: all passed``. The hand-off reports of route-5 had given more hold slack in
shift mode than sign-off (+56.2 against +32.4 ps at SS). A session on route-5's database found the cause with
``report_disabled_edges``::

   u_core/u_drain/g_register[0].g_doubleword[3].u_data_gate/u_cell CLK GCLK constant SE=1

The kit's ICG cells give the CLK to GCLK fall arc the condition ``(ENA) + (!ENA * SE)`` and the rise arc none. The
timer takes the unconditioned arc as the default of the conditional one and drops it while the condition holds, so
with ``scan_en`` at 1 no rising clock passed any of the 75 gates, and the scan hops into their registers went
untimed; the worst shift-mode hold of sign-off (a scan hop into a drain data register's SI) was not among the
paths. The reports now read copies of the clock-gate libraries without that condition (commit 00db1d3). On
route-5 the shift-mode hold at SS then read +32.4 ps, as sign-off did, with func mode unchanged. The placed-database
check of CI runs ``check_setup`` in shift mode with the same copies: clean on route-5's placement, and 7,143
unconstrained items with the stock libraries.

Timing summaries (ps), from ``reports/timing_*.rpt`` of route-6::

   func,  ss    setup WNS 3.6      TNS 0.0   failing 0     hold WNS 33.5   TNS 0.0   failing 0
   func,  ff    setup WNS 274.9    TNS 0.0   failing 0     hold WNS 10.9   TNS 0.0   failing 0
   shift, ss    setup WNS 1019.2   TNS 0.0   failing 0     hold WNS 33.5   TNS 0.0   failing 0
   shift, ff    setup WNS 1110.6   TNS 0.0   failing 0     hold WNS 10.9   TNS 0.0   failing 0

Clock arrival at SS in func mode (ps), from ``reports/clock_ss.rpt``::

   group                                pins      min      max     mean   spread
   clk registers                        5453    347.4    478.9    414.9    131.5
   clk macro clock pins                   24    440.4    492.0    465.7     51.6
   pclk registers                        120    146.5    156.7    152.7     10.2
   clk, functional port registers       2241    375.2    470.5    417.1     95.3

Sensor interface (ps), from ``reports/sensor_ss.rpt`` and ``sensor_ff.rpt``::

   into enable and threshold          setup 940.7 (SS)   hold  26.8 (FF)
   out of droop, temperature, alarm   setup 852.9 (SS)   hold 230.8 (FF)
   alarm stage 1 to stage 2           setup 994.0 (SS)   hold  53.6 (FF)
   alarm stage 2 to stage 3           setup 907.2 (SS)   hold  68.2 (FF)
   alarm stage 3 to sensor_alarm      setup 448.4 (SS)   hold 100.3 (FF)

IR drop, from ``reports/ir.rpt`` (run signoff-10)::

   net     supply V  worst mV  worst %  mean mV  power mW
   VDD        0.700     10.10     1.44     0.80     111.0
   VSS        0.000      9.07     1.30     0.79     111.0

Paths through the SRAMs and the sensor rest on their abstract and black-box views and are estimates.

Release 1.1
-----------

The release run, ``signoff run signoff/lsu.toml --release`` from the repository's root on route-6's final database
at commit aeedf14 (the documents of this run on top of 9b5b1b8), ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release holds what ``make views`` wrote into ``build/views`` from that database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - files
   * - layout
     - ``lsu.gds``, and the abstract ``lsu.lef`` with the reserved M7 tracks left open
   * - netlists
     - ``lsu.v`` and ``lsu_pg.v`` with supply pins
   * - parasitics
     - ``lsu.spef``
   * - timing models
     - ``lsu_ss.lib``, ``lsu_tt.lib`` and ``lsu_ff.lib``
   * - constraints
     - ``lsu_func.sdc`` and ``lsu_shift.sdc``
   * - sensor views
     - the sensor's LEF, Liberty per corner and Verilog stub
   * - reports
     - timing per mode and corner, clock arrival, the sensor interface, and IR drop with drop maps

The library copy was seen to refuse a bad input: given a copy of the kit's LVT TT sequential library in which one
clock gate's condition was changed to ``(ENA)``, it stopped with ``has 10 clock gates and 9 conditional GCLK arcs;
expected one each``.

Pictures
--------

.. image:: img/route-6-units.png
   :width: 600
   :alt: final placement of run route-6, cells coloured by unit

.. image:: img/route-6-wires.png
   :width: 600
   :alt: M5 to M7 wiring of run route-6 with an enlarged window on the reserved M7 tracks

Not checked
-----------

A third build of the same commit was not made, so whether the ECO's slew round covers every routing that the
detailed router gives these inputs is not known. The slew margin on the select net is 5.6 ps at SS and 6.1 ps at FF.

Commit fd3c55f, after the release, lets the ECO's slew round use the procedures that its clock rounds share and
names the views' library-copy folder once. On route-6's routed database the ECO writes the same swap list byte for
byte, and the hand-off timing reports come out the same. ``make signoff`` at that commit, which would redo the ECO
and final stages, was not run.
