Route-10: the macros' clock-estimate margin and the lifted tree
===============================================================

Run route-10 is the third attempt at closing the block before its ECO, after route-6 (release 1.1's flow) and
route-8 (release 1.2). It built commit 5332097 from route-8's placement in a fresh clone with an empty HOME, on 8
threads: the clone started with route-8's stage results and content stamps, which kept synthesis, floorplan and
placement (their inputs are the same), and ``make grt`` and then ``make signoff`` ran the stages from the tree on.
Run signoff-13 is that ``make signoff``'s sign-off. The clone then moved to commit 18abbf1, which changes the ECO
alone, and ``make signoff`` ran the ECO, the final stage and sign-off again (run signoff-14). A second fresh clone of the same commit built from synthesis
(run route-11) for the repeat.

Changes against release 1.2's flow (commit 5ccbdfb):

* The tree balancing's lift edit (commit 3589f52): a group of registers more than 40 ps late gets a new BUFx12
  beside the buffer two levels up. Commit 7202e81 lets the delay and lift edits share one insertion and one removal
  branch; on route-8's tree it made the same 146 edits.
* The global-route repair gives each macro clock pin a setup margin of 35 ps plus its clock-estimate error
  (``flow/margins.tcl``, ``flow/grt_prepare.tcl``, commit 5332097), in place of the flat 25 ps. The clock gates'
  clock pins keep 25 ps, and the tree stage's repair keeps 25 ps on all of them.

The cause, on route-8
---------------------

``scripts/estimate_vs_extraction`` now also writes each macro clock pin's arrival against the registers' mean
clock arrival on both sides. Run again on route-8 (its path and layer tables came out the same as those committed),
it gives ``estimate-route-8_clocks.csv``::

   estimate_vs_extraction.py: macro clock pins against the registers' mean, extracted minus estimated from -43.7
     to 0.5 ps over 30 pins

Bank 0's ways 0 and 1 were estimated 152 ps after the registers' mean at SS and extracted at 109 ps; buffer copy 0
at 153 and 112 ps. The registers themselves moved by 7.6 ps (standard deviation) against their mean. So the
clock error sat on the macros, and most on those fed over long wires: the leaf-level net ``clknet_5_27_0_clk_regs``
drove the clock buffers of bank 0's ways 0 and 1 and of buffer copy 0, 50 to 68 um away, and its driver was already
62 ps after the registers' mean on the estimate (38 ps extracted).

A scratch session loaded route-8's global routes and estimated them again with each layer's R and C scaled by the
clock rows of route-8's layer fit (``estimate-route-8_fit.csv``: for example M4 C 0.694, R 0.882; M5 C 0.838, R
0.887). Every macro clock pin then came within 15 ps of extraction (bank 0's ways 0 and 1 at +123 ps against 110 ps
extracted; the tag copies 13 ps early), where the plain estimate was up to 44 ps off. Those ratios were fitted on
the same build, so this check is not independent of them.

``flow/margins.tcl`` applies that before the global-route repair: it estimates the clock arrivals once with the
clock ratios and once with the layer RC as set, and gives each macro clock pin 35 ps plus the difference in its
lateness, then estimates with the layer RC as set again. The 35 ps base covers the wire part of the write-data
paths' gap in route-8 (24 ps on average over the 22 worst write-data endpoints, up to 30 ps).

Clock tree
----------

From ``make tree-report`` (late arrival at SS, early at FF, on the flow's estimate; "off mean" is the largest
distance from the group's own mean)::

   4_cts  group                   pins      min      max     mean   spread off mean
          registers SS            5485    397.9    511.0    433.0    113.1     78.0
          port registers SS       2252    413.0    490.5    439.0     77.5     51.6
          macro clock pins SS       24    467.7    523.7    497.3     56.0     29.6
          registers FF            5485    192.9    268.1    216.9     75.3     51.2
          port registers FF       2252    206.8    253.3    220.1     46.5     33.2
          macro clock pins FF       24    236.4    272.9    254.7     36.5     18.3
   5_1_grt
          registers SS            5485    412.6    547.9    453.4    135.3     94.5
          port registers SS       2252    430.4    514.3    458.1     84.0     56.3
          macro clock pins SS       24    491.9    561.0    526.2     69.2     34.8
          registers FF            5485    198.9    292.7    228.5     93.7     64.1
          port registers FF       2252    215.0    270.7    230.6     55.7     40.1
          macro clock pins FF       24    250.5    298.2    272.9     47.6     25.2

At SS the tree stage's figures are the same as trial grt-9's (commit 3589f52 on 4 threads; the refactoring of
7202e81 made the same edits). The port registers are 51.6 ps off their mean at the tree, inside
the aim of 52.5 ps (route-8: 72.8 ps), and the spread of all clk registers is 113.1 ps (route-8: 126.3 ps). The
balancing printed::

   clock_balance.tcl: before balancing, target 427.4 ps, 5453 registers from 357.5 to 518.3 ps (mean 427.4), group
     means from 357.5 to 518.1 ps
   clock_balance.tcl: after 577 edits, 5453 registers from 396.4 to 511.4 ps (mean 434.0), group means from 396.4
     to 510.9 ps

Thirteen of the edits are lifts. The tree's repair ended at +19.2 ps of setup (25 ps margin on) and +4.3 ps of hold,
with 147 hold buffers (route-8: -27.1 ps and 276).

Global route
------------

The repair's margins, from the stage log (bank 0's ways 0 and 1 now come 98 ps after the registers' mean, not 152,
because the lift edits changed their feeding branch)::

   margins.tcl: register mean clock arrival 447.6 ps as estimated, 420.8 ps with the clock ratios
   margins.tcl: u_core/g_bank[0].g_way[0].u_data/u_macro/clk          +97.8 ps as estimated,  +80.2 with the clock ratios, margin 53 ps
   margins.tcl: u_core/g_bank[0].g_way[2].u_data/u_macro/clk         +113.4 ps as estimated,  +94.6 with the clock ratios, margin 54 ps
   margins.tcl: u_core/g_bank[1].g_way[0].u_data/u_macro/clk          +84.3 ps as estimated,  +73.0 with the clock ratios, margin 46 ps
   margins.tcl: u_core/g_pipe[1].g_tag[1].u_tag/u_macro/wclk          +63.1 ps as estimated,  +55.8 with the clock ratios, margin 42 ps

The 30 macro clock pins got margins from 42 to 54 ps. The repair started from 330 endpoints under its target and
ended at +20.2 ps against the margins, with 50 buffers inserted, 184 cells resized (119 of them to another
threshold voltage) and 336 hold buffers. The global route has no overflow on any layer. On the committed
constraints without the margins, the global-route estimate reads +17.2 ps of setup (route-8: +22.7 ps) and +7.4 ps
of hold at FF. Design area 21,637 um2 (56%).

Routing
-------

The detailed router started from fewer violations than route-8's (32,043 against 33,146) and reached 0 after
1 hour 58 minutes at a peak of 27.8 GB::

   [INFO DRT-0199]   Number of violations = 32043.
   [INFO DRT-0199]   Number of violations = 6332.
   [INFO DRT-0199]   Number of violations = 5001.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:58:11[h:]min:sec. CPU time: user 52673.31 sys 1065.33 (757%). Peak memory: 27823996KB.

Routed wire 765,029 um and 830,850 vias (route-8: 766,466 um and 838,796).

ECO
---

The ECO ran twice on route-10's routed database: first at commit 5332097, for sign-off run signoff-13, and again
at commit 18abbf1, whose only stage change is the ECO's fix below, for sign-off run signoff-14. Both read the same
before their swaps, on their own extraction::

   eco.tcl: before the swaps, on the routed wires
   worst slack max -22.78
   worst slack min 3.21
   tns max -100.2

The block did not close before the ECO: -22.8 ps of setup at SS (TNS -100 ps) against the aim of 0 ps, and +3.2 ps
of hold at FF against 10 ps. Against route-8 the setup miss is less than half (-53.3 ps, TNS -547 ps) and the swaps
fall from 231 to 75, more than the few dozen aimed at.

.. list-table:: ECO swaps by round, route-10 (second ECO, commit 18abbf1)
   :header-rows: 1
   :widths: 40 20 40

   * - round
     - swaps
     - result
   * - setup, to SLVT
     - 56
     - two rounds (46 and 10) cleared the 7 failing endpoints; setup +5.94 ps, SLVT share 21.4%
   * - clock buffers of failing clock gates
     - 0
     - no failing path left at a gate
   * - port registers more than 60 ps from their mean
     - 0
     - none: the port registers' mean clock arrival is 429.4 ps and none lies 60 ps from it
   * - slew
     - 3
     - one net over 310 ps (``hold15159/Y``): its driver and two loads, worst load slew 318.0 to 269.4 ps, setup and
       hold unchanged
   * - hold, to a slower twin
     - 16
     - 20 paths under 10 ps, then 2; hold stays +3.21 ps, because the worst path has no cell left to slow
   * - total
     - 75
     - setup +5.94 ps, hold +3.21 ps on the ECO's extraction

The port registers needed no clock-buffer swap: the tree met the skew target without the ECO.

In the first ECO the slew round judged its one trial against a wrong baseline and took the group back (72 swaps in
all)::

   eco.tcl: net of u_core/hold15159/Y, 3 cells swapped, worst load slew 318.0 to 269.4 ps, setup -5068.74 to 5.94 ps, hold 4.99 to 3.21 ps, taken back

The session stood at +5.94 ps of setup and +3.21 ps of hold before the trial, so the swaps left both unchanged and
lowered the slew by 48.6 ps, but the baseline that ``trial_swap`` read (-5068.74 and +4.99 ps) made the hold look
worse. The same ECO on the same database in a scratch session on 8 threads read the same wrong baseline, so it
repeats. With ``worst_slack`` printed after the port round, after ``set_max_transition`` and before the trial (4
threads), or with ``sta::find_timing -full_update`` at the start of ``trial_swap`` (8 threads), the baseline was
right and the group was kept::

   eco.tcl: net of u_core/hold15159/Y, 3 cells swapped, worst load slew 318.0 to 269.4 ps, setup 5.94 to 5.94 ps, hold 3.21 to 3.21 ps, kept

Commit 18abbf1 adds that full update to ``trial_swap``. Which part of the timer's incremental update read the wrong
values was not found; -5068.74 ps is minus the arrival at ``u_apb/refill_error_count[6]$_SDFF_PN0_/D`` in the pclk
group (5068.74 ps on the final database, below), as if that endpoint's required time had not been computed. Sign-off's worst slew after the first ECO, 318.0 ps at SS on ``place10184/A``, is a load of
that net (``u_core/net15155`` in the final DEF). Earlier builds' ECO trials (clock gates, port registers, slew) may
have read such baselines too; their swaps were not judged again.

The hold miss is one path from the scan input port into pipe 0's address register::

   scan_in[0] -> hold21142, hold15379, hold21143 (HB1xp67 RVT), scan_in_buffer_0 (BUFx2 RVT), hold15380 (HB1xp67 RVT)
     -> u_core/g_pipe[0].u_pipe/a_addr[0]$_DFF_P_/SI          global route +16.2 ps, extracted +3.2 ps at FF

On the global-route estimate the path read +16.2 ps, so the hold repair had not reached its 25 ps margin there
(the stage's worst hold was +7.4 ps). Extraction made the data path 11.7 ps faster than estimated (82.3 against
70.6 ps), while the input budget and the capture clock moved together (-13.0 and -12.2 ps). Every cell on it is
already RVT, so a threshold-voltage swap cannot slow it, and the ECO adds no cells.

Estimate against extraction
---------------------------

``scripts/estimate_vs_extraction`` on route-10 (global-route estimate on the committed constraints, against the
ECO's extraction before its swaps); the tables are ``estimate-route-10_paths.csv``, ``_layers.csv``, ``_fit.csv``
and ``_clocks.csv``::

   estimate_vs_extraction.py: macro clock pins against the registers' mean, extracted minus estimated from -22.4
     to -2.3 ps over 30 pins
   estimate_vs_extraction.py: estimate WNS 17.234325147028656 TNS 0.0, extracted WNS -22.784663136215258 TNS
     -100.1825293395951

The macros' clock error halved (worst -22.4 ps against -43.7 ps), and the write-data pins are no longer where the
block fails: of the 7 endpoints under 0 ps before the ECO, three are write-data pins of bank 1 way 1, 0 and 3
(``wd_in[14]``, -15.0 to -2.5 ps), and the worst four are registers::

   u_core/u_lookup/match_way[1]$_DFF_P_/D      -22.8
   u_core/u_lookup/match_way[0]$_DFF_P_/D      -21.1
   u_core/u_lookup/match_present$_DFF_P_/D     -19.2
   u_core/first_older$_DFF_P_/D                -15.6

From the paths table: ``match_present`` from ``u_gather/lookup_pointer[0]`` read +28.2 ps at global route and
-19.2 ps extracted (-30.0 ps of wire, -14.5 ps of cells), and ``first_older`` from pipe 0's ``a_addr[27]`` read
+17.2 and -10.6 ps (-28.6 ps of wire). In route-8 the same ``match_present`` endpoint had gained 6 ps from
extraction. These paths carry no repair margin, and the router's wires on them came out longer than their guides;
that is the part of the gap that remains.

Sign-off
--------

``make signoff`` ran the final stage and sign-off after each ECO, then the project's checks. After the first ECO
(run signoff-13, commit 5332097)::

   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   scan-shift: 9 of 9 chains pass
   rtl-compare: 5000 cycles, 510 outputs, 0 mismatches
   signoff: every step passed

After the second ECO (run signoff-14, commit 18abbf1) every step passed again::

   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   scan-shift: 9 of 9 chains pass
   rtl-compare: 5000 cycles, 510 outputs, 0 mismatches
   signoff: every step passed

Of signoff-14's 103 figures, 7 differ from signoff-13's: the worst slew fell from 318.0 to 309.7 ps at SS
(``place10255/A``), the power figures moved by less than 0.001 mW (111.188 mW) and the RTL
simulation's wall time changed. Figures from sign-off's report, against route-8's (signoff-11):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-10 (signoff-14)
     - route-8 (signoff-11)
   * - setup at SS, TT, FF (func)
     - +5.9, +193.7, +277.6 ps
     - +2.5, +187.7, +276.7 ps
   * - hold at SS, TT, FF
     - +17.8, +10.2, +3.2 ps
     - +16.7, +15.3, +10.4 ps
   * - port-register skew at SS
     - 50.1 ps (limit 62.5), no ECO clock swap
     - 56.4 ps, after one ECO clock-buffer swap
   * - worst slew, SS
     - 309.7 ps (limit 320; 318.0 ps in signoff-13)
     - 302.1 ps
   * - worst load, SS
     - 18.3 fF (limit 23.0)
     - 17.7 fF
   * - clock-pin slew at TT
     - 40.7 ps (limit 60)
     - 39.6 ps
   * - SLVT share
     - 21.41% of 67,137 cells
     - 21.38% of 68,011 cells
   * - wire and vias
     - 765,030 um, 830,850
     - 766,466 um, 838,796
   * - power at TT
     - 111.2 mW
     - 111.2 mW
   * - IR drop
     - 1.44%
     - 1.44%

The worst five paths, from a session on route-10's final database (commit 18abbf1) with sign-off's SS and FF
extraction and the committed constraints, in func, which gives sign-off's worst figures::

   max_delay/setup group clk (SS)                                        Required  Actual   Slack
   u_core/u_drain/g_register[1].entry_block[21]$_DFF_P_/D               1557.27  1551.33    5.94
   u_core/u_drain/g_register[1].entry_block[25]$_DFF_P_/D               1562.88  1554.49    8.39
   u_core/u_drain/g_register[1].entry_block[14]$_DFF_P_/D               1557.37  1548.20    9.17
   u_core/u_gather/lookup[3][1]$_SDFFCE_PN0P_/D                          1568.39  1556.81   11.57
   u_core/u_drain/g_register[1].entry_block[17]$_DFF_P_/D               1555.61  1543.76   11.85

   min_delay/hold group clk (FF)
   u_core/g_pipe[0].u_pipe/a_addr[0]$_DFF_P_/SI                          282.94   286.15    3.21
   u_core/g_pipe[0].u_pipe/w_data[46]$_DFF_P_/SI                         240.15   246.83    6.68
   u_core/g_bank[3].g_way[3].u_data/u_macro/wd_in[25]                    360.45   370.62   10.18
   u_core/g_pipe[0].u_pipe/skid_addr[9]$_DFF_P_/D                        269.66   279.97   10.31
   u_core/g_bank[3].g_way[3].u_data/u_macro/wd_in[0]                     360.45   370.83   10.38

The two hold paths under 10 ps both start at scan input ports (``scan_in[0]`` and ``scan_in[4]``).

Sign-off's ``--record`` wrote route-10's figures into the clone's ``runs/signoff.csv``; the committed file keeps
signoff-11's, since release 1.2 stays route-8.

Repeat
------

Route-11 is a second fresh clone of commit 5332097, built from synthesis on 8 threads with an empty HOME by
``make place``, ``make cts``, ``make grt`` and ``make signoff``; it moved to commit 18abbf1 before its ECO, as
route-10 had for its second ECO. Its detailed route started once route-10's had ended, since the two do not fit in
memory side by side, and took 2 hours 27 minutes (route-10: 1 hour 58 minutes), with other runs on the machine.
Every stage's output is the same as route-10's (first 12 digits of each file's SHA-256)::

   stage             route-10        route-11
   2_floorplan.odb   07aeddf75653    07aeddf75653
   3_place.odb       2aeb5e17dac7    2aeb5e17dac7
   4_cts.odb         6d5974ed6805    6d5974ed6805
   5_1_grt.odb       2e55b56b6e8c    2e55b56b6e8c
   route.guide       7fc09af6c4a4    7fc09af6c4a4
   5_2_route.odb     c19c8ccc3466    c19c8ccc3466
   5_3_fillcell.odb  4d7bcefaed24    4d7bcefaed24
   5_4_eco.odb       9ca3b2c0372e    9ca3b2c0372e
   6_final.odb       a0790495173c    a0790495173c
   6_final.def       ca685c9c31a9    ca685c9c31a9
   6_final.v         0a9c04d1612c    0a9c04d1612c
   5_4_eco_swaps.txt the same bytes
   4_cts.sdc         028d8e1df6b7    3f91c8806f51   (the same lines when sorted; so for each later .sdc)
   5_4_eco.spef      1a442de637c6    2e2439397833   (the same but for the *DATE line)
   6_final.gds       d41cc7e530ae    889fe5e97c1e   (ade2b5667314 for both with the dates of the 246 library
                                                     and structure headers set to zero)

So, unlike route-8 and route-9, whose ODB files from the tree on differed in a few bytes, these two builds repeat
byte for byte from synthesis to the final database on 8 threads; the constraints' derate lines come out in
another order, and the SPEF and GDS carry their dates. The ECO read the same figures before and after its swaps
in both (-22.78 and +3.21 ps before, +5.94 and +3.21 ps after). Route-11's ``make signoff`` passed every step
(run signoff-15)::

   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   scan-shift: 9 of 9 chains pass
   rtl-compare: 5000 cycles, 510 outputs, 0 mismatches
   signoff: every step passed

Of its 103 figures, 102 equal signoff-14's; the other is the RTL simulation's wall time (1.42 against 1.445 s). The
``runs/signoff.csv`` that its ``--record`` wrote is the same as route-10's.

Three attempts at closing before the ECO
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 16 16

   * - run
     - flow
     - setup before the ECO (SS)
     - hold before the ECO (FF)
     - ECO swaps
   * - route-6
     - release 1.1: no fanout cap, no balancing, no repair margins
     - -48.5 ps
     - not recorded
     - 202
   * - route-8
     - release 1.2: fanout cap 32, tree balancing, 25 ps margin on macro and clock-gate clock pins
     - -53.3 ps, TNS -547 ps
     - +1.9 ps
     - 231
   * - route-10
     - route-8's flow with the lift edit and the macros' clock-estimate margin at global route
     - -22.8 ps, TNS -100 ps
     - +3.2 ps
     - 72

The target (0 ps, 10 ps, a few dozen swaps) is missed in all three. What limits it now is the router's wire on a
few register paths that carry no margin (``u_lookup`` match and ``first_older``, 28 to 30 ps of wire each), bank
1's write-data pin 14, and a scan-input hold path whose cells are all RVT already.

Pictures
--------

.. image:: img/route-10-units.png
   :width: 600
   :alt: final placement of run route-10, cells coloured by unit, spare-cell groups framed

.. image:: img/route-10-wires.png
   :width: 600
   :alt: M5 to M7 wiring of run route-10, with the enlarged window of reserved M7 tracks

Both from ``make picture-units picture-wires`` in route-10's clone, on its final DEF. The placement is route-8's,
with the tree's and repairs' cells moved.

Not done
--------

* Route-10 is not a release: its hold at FF (+3.2 ps) is below release 1.2's (+10.4 ps) and below the 10 ps that
  the block keeps for timing at the top, and ``make views`` and the release run were not run on it.
* The drain's write-data registers were not moved towards the pins that they drive; bank 1's ``wd_in[14]`` is still
  among the failing endpoints before the ECO.
* The ratios that set the margins were fitted on route-8. Fitted again on route-10 (``estimate-route-10_fit.csv``),
  the clock rows came within 0.03 of route-8's on every layer but M6's capacitance (0.872 against 0.982), so the
  committed ratios were left as they are.
* The ECO's wrong trial baseline above is not fixed.
