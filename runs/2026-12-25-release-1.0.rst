Release 1.0
===========

Release 1.0 of the lsu block is the final database of run route-5 after the ECO and final stages of commit
ac3b3d0, the database that run signoff-8 signed off. The release run, ``signoff run signoff/lsu.toml --release``
from the repository's root on that database, ended ``SIGNOFF PASS lsu: 29 passed``, with the lock comparison and
the record comparison against ``runs/signoff.csv`` (the figures of run signoff-8, 20 of 20 within the record
tolerance) among them. A release run cannot write the record itself, so ``runs/signoff.csv`` keeps the figures of
signoff-8.

``make views VIEWS_RUN=route-5 VIEWS_SIGNOFF_RUN=signoff-8`` then built every hand-off view and report from the
same database, and ``make views-check`` passed.

What the release holds
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - built by ``make views`` in ``build/views``
   * - layout
     - ``lsu.gds``, and the abstract ``lsu.lef`` with the reserved M7 tracks left open
   * - netlists
     - ``lsu.v`` and ``lsu_pg.v`` with supply pins
   * - parasitics
     - ``lsu.spef``
   * - timing models
     - ``lsu_ss.lib``, ``lsu_tt.lib`` and ``lsu_ff.lib``, each written in a session of its own
   * - constraints
     - ``lsu_func.sdc`` and ``lsu_shift.sdc``
   * - sensor views
     - the sensor's LEF, Liberty per corner and Verilog stub
   * - reports
     - timing per mode and corner (``reports/timing_*``), clock arrival (``reports/clock_*``), the sensor
       interface (``reports/sensor_*``) and IR drop with drop maps (``reports/ir*``)

Report excerpts
---------------

Timing summaries (ps), from ``reports/timing_func_ss.rpt``, ``timing_func_ff.rpt`` and ``timing_shift_ss.rpt``::

   func, ss     setup WNS 1.6      TNS 0.0   failing 0     hold WNS 32.4   TNS 0.0   failing 0
   func, ff     setup WNS 275.5    TNS 0.0   failing 0     hold WNS 11.9   TNS 0.0   failing 0
   shift, ss    setup WNS 1019.4   TNS 0.0   failing 0     hold WNS 56.2   TNS 0.0   failing 0

Clock arrival at SS in func mode (ps), from ``reports/clock_ss.rpt``::

   group                                pins      min      max     mean   spread
   clk registers                        5453    347.6    479.3    415.0    131.7
   clk macro clock pins                   24    440.0    492.0    465.2     52.0
   pclk registers                        120    146.5    156.5    152.7     10.1
   clk, core ports                      1564    393.8    469.8    429.3     76.1
   clk, L2 and invalidate ports          693    375.7    444.4    390.3     68.7
   clk, alarm                              1    468.0    468.0    468.0      0.0
   pclk, APB ports                        59    146.8    154.9    152.3      8.1

Sensor interface at SS (ps), from ``reports/sensor_ss.rpt``::

   worst setup into the enable and threshold pins   940.7 (u_sensor/threshold[5])
   worst hold into the enable and threshold pins     86.0 (u_sensor/threshold[6])
   worst setup out of the droop, temperature and alarm pins   852.8 (alarm), 871.0 (temperature[5])
   worst hold out of those pins                      227.9 (droop_code[1])
   alarm stage 1  u_sensor -> alarm_sensor_q          setup 852.8   hold 246.3
   alarm stage 2  alarm_sensor_q -> alarm_middle_q    setup 996.8   hold  98.0
   alarm stage 3  alarm_middle_q -> alarm             setup 906.5   hold 151.6
   stage 3 to the port  alarm -> sensor_alarm         setup 448.7   hold 169.2

IR drop, from ``reports/ir.rpt`` (run signoff-8)::

   net     supply V  worst mV  worst %  mean mV  power mW
   VDD        0.700     10.10     1.44     0.80     111.0
   VSS        0.000      9.08     1.30     0.79     111.0
   sensor supply pins: VDD 0.73 mV (0.10%), VSS 0.86 mV (0.12%)

Every path through an SRAM rests on the kit's typical-only abstract views, and every path through the sensor on
its black-box views, so those figures are estimates.

What the release does not yet have
----------------------------------

No clean clone has rebuilt this release from synthesis. Route-5 was built from the clock tree on route-4's
placement, and route-4 was the last rebuild from synthesis in a clean clone with an empty HOME; the stages before
the tree have not changed since. The margins are thin: +1.6 ps of setup at SS and 54.8 ps of port-register skew
against 62.5 ps, both reached by the ECO's swaps.
