Route-12: the mended RTL laid out from synthesis
================================================

Run route-12 lays out the RTL of commit 1280664, which mends two faults found by directed tests at the ports: a
refill that never installed while the L2 kept the invalidation unit busy, and alarm and error events lost when
``rst_n`` fell shortly after them. The flow is route-10's (commit 5332097 with 18abbf1's ECO) and did not change.
``make final`` ran from synthesis in the main checkout on 8 threads, with an empty build folder, on the RTL and
flow files of commit 1280664 (the stage stamps hash their content), and ``make signoff`` followed (run signoff-16).

What the RTL change costs
-------------------------

The install no longer waits without bound: the invalidation unit takes no new invalidation while an install waits
behind one in work. That adds one term to ``l2_inv_ready``'s register. The status handshake and the ``clk``-domain
event collectors now reset on the ``clk`` copy of ``presetn`` alone, a handshake source loads no word in reset, and
the snapshot, STATUS and the use toggles are masked by one ``pclk`` flop from ``rst_n`` until the next transfer.
Synthesis gives 54,844 cells (route-8: 54,753), 1.14 times the plan of 48,000 and under the bar of 72,000.

Tree and global route
---------------------

The tree stage's repair inserted 2,556 hold buffers and ended at +17.1 ps of setup and +15.7 ps of hold with its
margins. Its hold repair stayed at -44.1 ps, then -20.8 ps, for most of its 479 s on
``u_apb/refill_events[3]/SI``, the scan input of one of the APB's event collectors, before it cleared it; why it
stalled there was not looked into. The port registers sit 29.6 ps off their mean at SS at the tree (route-10: 51.6 ps) and 40.0 ps at
global route (``make tree-report``)::

   4_cts, clk rising edge, ps
   group                   pins      min      max     mean   spread off mean
   registers SS            5485    402.0    513.6    436.8    111.7     76.8
   port registers SS       2251    419.0    468.3    438.8     49.3     29.6
   macro clock pins SS       24    439.2    541.7    480.3    102.5     61.4

Global routing ended with no overflow (30.3% of the routing resource used, 877,761 um). Its repair fixed 223
setup endpoints to +20.1 ps and hold to +25.0 ps with the margins; the stage's report, which still carries the macro
clock pins' margins (57 ps on ``g_bank[0].g_way[0]``), reads -8.82 ps, TNS -17.8 ps.

Detailed route and ECO
----------------------

The router started from 30,027 violations and reached 0 in 1 hour 35 minutes (6,096, 5,216, 185, 3 and 0 after the
following iterations), with a peak of 28.0 GB; route-10 took 1 hour 58 minutes from 32,043. The wires total
767,324 um with 820,401 vias.

On the routed wires before the ECO, setup read -26.19 ps at SS (TNS -172.9 ps) and hold +1.80 ps at FF, against
route-10's -22.8 ps and +3.2 ps. The ECO swapped 59 cells to SLVT in one round (18 failing endpoints), no clock
buffer, nothing for slew, and 15 cells to a slower twin for hold, in three rounds::

   eco.tcl: round 1, 18 failing endpoints, 59 cells swapped to SLVT
   eco.tcl: 2251 port registers on clk, mean clock arrival 434.1 ps
   eco.tcl: 0 nets with a load over 310 ps, 0 cells swapped for slew
   eco.tcl: hold round 1, 19 paths under 10 ps, 14 cells swapped to a slower twin
   eco.tcl: hold round 3, 5 paths under 10 ps, 0 cells swapped to a slower twin
   eco.tcl: 15 cells swapped for hold
   worst slack max 4.97
   worst slack min 4.55

The whole flow took 2 hours 26 minutes from synthesis to GDS.

Sign-off
--------

``make signoff`` (run signoff-16) ended ``SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, and every own check, the scan shift (9 of 9 chains) and ``make rtl-compare`` (5,000
cycles, 0 mismatches) passed after it: ``signoff: every step passed``, 17 minutes 44 seconds in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route-10 (signoff-14)
     - route-12 (signoff-16)
     - limit
   * - setup at SS, TT, FF (ps)
     - +5.9, +193.7, +277.6
     - +8.3, +193.5, +277.0
     - 0
   * - hold at SS, TT, FF (ps)
     - +17.8, +10.2, +3.2
     - +25.1, +18.2, +5.1
     - 0
   * - port-register skew at SS (ps)
     - 50.1
     - 40.2
     - 62.5
   * - worst slew at SS (ps), load at FF (fF)
     - 309.7, 18.3
     - 312.9, 18.1
     - 320, the cells' limits
   * - clock-pin slew at TT (ps)
     - 40.7
     - 37.4
     - 60
   * - SLVT share
     - 21.41% of 67,137
     - 21.39% of 66,233
     - 32%
   * - synthesized cells
     - 54,753
     - 54,820 (48,936 without buffers and ties)
     - 72,000
   * - wire (um), vias
     - 765,030, 830,850
     - 767,325, 820,401
     -
   * - power at TT (mW), IR drop on VDD
     - 111.2, 1.44%
     - 111.2, 1.44%
     - none, 2%

The worst path of each kind, from the slack check::

   setup/func/SS  0.00834 ns, core_ld0_req_valid to u_core/u_queue/g_entry[10].addr[18]$_DFF_P_/D
   hold/func/SS   0.025146 ns, u_apb/inject_use_toggle[0]$_SDFF_PN0_/QN to u_apb/u_status_channel/held_data[35]$_DFF_P_/D
   hold/func/FF   0.005056 ns, scan_in[3] to u_core/g_pipe[0].u_pipe/a_addr[3]$_DFF_P_/SI
   port_skew/func/SS/clk  0.040222 ns (at most 0.0625), 0 of 2249 port registers over

The hold miss against the 10 ps aim is the scan input path of route-10 again, on another chain: the scan ports'
input budget starts at 0 ps, and the ECO's last hold round found 5 paths under 10 ps and swapped nothing on them.
At FF the input delay is taken at a register clocked at 219.4 ps, while ``a_addr[3]`` behind pipe 0's stage A clock
gate is clocked at 285.7 ps, 61.2 ps of it in the last split buffer (``clksplit_341``). The five RVT cells between
the port and the scan input (three HB1xp67, two BUFx2) give 84.6 ps, and the path needs 79.6 ps::

   0.2194   input external delay
   0.3040   data arrival time, at u_core/g_pipe[0].u_pipe/a_addr[3]$_DFF_P_/SI
   0.2857   capture clock at its CLK, then 8.0 ps uncertainty and 5.3 ps hold time
   0.0051   slack (MET)
The coverage check misses three branches, all in ``lsu_apb`` (lines 202, 203 and 307), 439 of 442 covered.

Release run
-----------

``signoff run signoff/lsu.toml --release --out build/signoff/release`` from the repository's root, on route-12's
final database with the sign-off configuration and record of commit 6588413 (the RTL, flow, configuration and
``runs/signoff.csv`` are the same at 4b44c13), ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views VIEWS_RUN=route-12 VIEWS_SIGNOFF_RUN=signoff-16`` then wrote the hand-off views and reports into
``build/views`` and ``make views-check`` passed on them. The outline is 249.729 x 156.891 um, against release 1.2's
249.745 x 156.901 um, because the floorplan follows the synthesized area: 693 of the 1,081 pin positions in the pin
table (``make pin-table VIEWS_RUN=route-12``) moved, by 0.048 um at most.

Not done
--------

* The build was not repeated in a fresh clone, and it ran in the main checkout rather than a clean clone.
* The estimate against extraction (``scripts/estimate_vs_extraction``) was not run on route-12, and the failing
  paths before the ECO were not listed one by one.
* Why the tree stage's hold repair stalled on one collector's scan input was not looked into.

Pictures
--------

.. image:: img/route-12-units.png
   :width: 600
   :alt: final placement of route-12, cells coloured by unit

.. image:: img/route-12-wires.png
   :width: 600
   :alt: M5 to M7 wiring of route-12 with an enlarged window on the reserved M7 tracks
