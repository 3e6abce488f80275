Release 1.2 builds: repeat, tree balancing, repair margins and spare cells
==========================================================================

Runs route-8 and route-9 built the block twice from synthesis, each in a fresh clone with an empty HOME running
``make signoff`` on 8 threads. Both clones ran synthesis and the floorplan at commit 9fca716 or 35ec2a5 and were
moved to commit 3cf186a before the tree stage, and to 5ccbdfb before the ECO; every stage's inputs had the same
content in both, which the content stamps showed by keeping the earlier stages. Commit 5ccbdfb holds the flow of
3cf186a with the ECO's port-skew round of 5ccbdfb. The stages up to global route of both builds ran side by side;
the detailed routes ran one after the other, because each needs about 25 GB.

Changes in these builds, against release 1.1:

* ``flow/cts_finish.tcl`` creates the macros' clock buffers in the order of the macros' names. The order of database
  handles had changed from run to run and with it the detailed route (route-5 against route-6).
* Every data net is capped at 32 loads (``flow/setup.tcl``).
* ``flow/clock_balance.tcl`` balances the leaf groups of the clk tree before the tree's repair.
* ``flow/margins.tcl`` gives the macros' and the clock gates' clock pins 25 ps of extra setup uncertainty during the
  tree and global-route repairs only.
* 32 spare-cell groups (352 cells) are placed after placement repair (``flow/spares.tcl``), and the spare flops hang
  on the nearest leaf net once the tree is built.
* The ECO's port-skew round may swap the buffer that feeds a port register's leaf, up to three levels.

Repeatability
-------------

``make compare-builds COMPARE_B=<route-9's build folder>`` in route-8's clone compared the two builds' stage
outputs. Where an ODB differed, DEFs and route guides written from both with ``write_def`` and ``write_guides`` were
compared as well.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 30

   * - stage
     - output
     - route-8
     - route-9
     - result
   * - synthesis
     - ``1_2_yosys.v``
     - 8d8ac3380a87
     - e9eafd35847b
     - equal but for the Yosys banner and the clone's folder in 5,634 source attributes
   * - synthesis
     - ``1_synth.odb``
     - 7688b0196cbf
     - 7688b0196cbf
     - equal
   * - floorplan
     - ``2_floorplan.odb``
     - 07aeddf75653
     - 07aeddf75653
     - equal
   * - placement
     - ``3_place.odb``, ``scan_chains.txt``
     - 2aeb5e17dac7, fa9a8449428a
     - 2aeb5e17dac7, fa9a8449428a
     - equal
   * - tree
     - ``4_cts.odb``
     - f8a803b4bad9
     - 23040416f7a8
     - 76 bytes of 40 MB differ; the DEFs written from both are the same file
   * - tree
     - ``4_cts.sdc``
     - bc5c084db50d
     - a42561103c21
     - the same lines; two ``set_timing_derate`` lines of the SRAM macro come out in another order
   * - global route
     - ``5_1_grt.odb``
     - 6da10aeefaa6
     - f933d5a4dc4d
     - differs (36 bytes shorter in route-9); DEFs and route guides written from both are the same files, and so are
       the guides, the preferred pin access points and the net flags read in storage order
   * - global route
     - ``5_1_grt.sdc``
     - dcf3537fc2f3
     - dcf3537fc2f3
     - equal

Every figure of the flow's metrics up to global route is the same in both (worst setup and hold after placement,
tree and global route, overflow 0). The two ODB files hold something outside the layout, the guides and the access
points that comes out in a different order or form, probably the timer's or the router's own bookkeeping, as the
SDC's derate order does; which field it is was not found.

The detailed router repeats. Route-9's detailed route ran after route-8's, on 8 threads, and passed through the
same violation counts (33,146, 6,980 and 5,417 after its first three passes) to 0. The two ``5_2_route.odb`` files
have the same size (120,550,473 bytes) and different checksums (f1535cc64246 and 06097f87c8c1), and the DEFs written
from them are the same file (94,008,494 bytes), wires and vias included::

   route-8  Elapsed time: 2:01:09[h:]min:sec. CPU time: user 52130.85 sys 1035.74 (731%). Peak memory: 28585076KB.
   route-9  Elapsed time: 1:53:59[h:]min:sec. CPU time: user 48138.16 sys 1068.39 (719%). Peak memory: 27711060KB.

So with the macros' clock buffers in name order, two fresh clones build the same layout from synthesis to the
detailed route, and the thread count stays pinned at 8 (``NUM_CORES=8``), at which both were built.

Route-9's ECO then wrote the same swap list as route-8's, byte for byte (``5_4_eco_swaps.txt``, 231 lines).

``make signoff`` in route-9's clone then ended ``SIGNOFF PASS lsu: 27 passed`` with the same not-applicable list, and
its own checks passed (run signoff-12). Of the 103 figures in sign-off's report, all but one are the same in
signoff-11 and signoff-12, and the ``runs/signoff.csv`` that each wrote with ``--record`` is the same file. The one
that differs is the wall time of the RTL simulation (0.97 against 1.46 s).

Clock tree
----------

From ``make tree-report`` on route-8 (late arrival at SS and early arrival at FF on the flow's estimate, with the
constraints' 5% derate; "off mean" is the largest distance from the group's own mean)::

   4_cts  group                   pins      min      max     mean   spread off mean
          registers SS            5485    398.3    524.7    433.5    126.3     91.2
          port registers SS       2252    413.0    512.0    439.2     99.0     72.8
          macro clock pins SS       24    464.0    547.2    503.5     83.2     43.8
          registers FF            5485    193.0    280.3    217.3     87.3     63.0
          port registers FF       2252    206.8    268.8    220.3     62.0     48.5
          macro clock pins FF       24    235.0    288.5    259.1     53.6     29.5
   5_1_grt
          registers SS            5485    413.2    577.7    455.6    164.5    122.1
          port registers SS       2252    429.5    556.4    460.9    126.9     95.5
          macro clock pins SS       24    488.4    603.0    536.9    114.6     66.1
          registers FF            5485    198.3    318.7    229.7    120.4     89.0
          port registers FF       2252    213.9    299.9    232.4     86.0     67.5
          macro clock pins FF       24    249.1    330.1    280.3     80.9     49.8

The balancing printed::

   clock_balance.tcl: before balancing, target 427.4 ps, 5453 registers from 357.5 to 518.3 ps (mean 427.4),
     group means from 357.5 to 518.1 ps
   clock_balance.tcl: after 584 edits, 5453 registers from 396.4 to 525.2 ps (mean 434.5), group means from 396.4
     to 525.1 ps

The latest registers are the APB, alarm and gathering-buffer age registers at the west edge. Their leaf buffers
hang on ``clknet_5_27_0_clk_regs`` and ``clknet_3_6_0_clk_regs``, and one split buffer 90 um away on the same net
(``clksplit_17``) loads it with the long wire. No single edit of their leaf buffer reached them, so the port
registers stay 72.8 ps off their mean at the tree, where the aim was 52.5 ps. With the spare cells, placement put
these registers farther out than in trial grt-8 (44.0 ps at global route there).

A later edit of the balancing, a new BUFx12 two levels up the tree for any group more than 40 ps late, took the port
registers from 72.8 to 50.9 ps off their mean when run on route-8's repaired tree in a scratch session (146 edits,
11 of them lifts). It is committed after these builds (commit 3589f52). Run grt-9 built the tree and global route
with it from route-8's placement, on 4 threads, and was not routed in detail::

   grt-9  group                   pins      min      max     mean   spread off mean
   4_cts  registers SS            5485    397.9    511.0    433.0    113.1     78.0
          port registers SS       2252    413.0    490.5    439.0     77.5     51.6
          macro clock pins SS       24    467.7    523.7    497.3     56.0     29.6
   5_1_grt
          registers SS            5485    412.6    547.9    453.5    135.3     94.5
          port registers SS       2252    430.4    514.3    458.1     84.0     56.3
          macro clock pins SS       24    491.9    561.0    526.2     69.2     34.8

At the tree the port registers are now inside 52.5 ps of their mean (51.6 ps, against 72.8 ps in route-8), and at
global route 56.3 ps against 95.5 ps. The tree's hold repair left +4.3 ps with 147 hold buffers (route-8: -27 ps,
276), and global route ended at +4.0 ps of setup with the repair margin on and +15.4 ps of hold (330 hold buffers).

Routing
-------

Route-8's global route ended with no overflow after extra iterations of the router, and the flow's metrics read
-2.1 ps of setup (with the 25 ps margin on the macros' and clock gates' clock pins still on) and +9.2 ps of hold.
The tree and global-route repairs inserted 276 and 260 hold buffers; the tree's hold repair stopped at -27 ps
(RSZ-0064) on a scan hop from the APB status channel into ``u_apb/alarm_seen``, whose capture clock is one of the
late west-edge groups (80 ps after the launch at FF), and global route's repair cleared it.

The detailed router started from more violations than route-6's::

   [INFO DRT-0199]   Number of violations = 33146.
   [INFO DRT-0199]   Number of violations = 6980.
   [INFO DRT-0199]   Number of violations = 5417.

Those are the first three passes, about 35 minutes each. The cells added by the balancing, the hold repair and the
spares sit among the existing rows, and the global router needed extra passes to clear its overflow.

The router reached 0 violations after 2 hours 1 minute, at a peak of 28.6 GB::

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:01:09[h:]min:sec. CPU time: user 52130.85 sys 1035.74 (731%). Peak memory: 28585076KB.

ECO
---

Timed on its own extraction of the routed wires, in func with ``scan_en`` free, the ECO read before its swaps::

   eco.tcl: before the swaps, on the routed wires
   worst slack max -53.34
   worst slack min 1.90
   tns max -547.3

So the block did not close before the ECO: -53.3 ps of setup at SS against the aim of 0 ps, and +1.9 ps of hold at
FF against 10 ps. That is no better than route-6 (-48.5 ps). The repair margins of 25 ps on the macros' and clock
gates' clock pins and the fanout cap did not close the gap between estimate and extraction; the comparison of the
two on this build is below. The slew target was met without the ECO: no net had a load over 310 ps,
where route-6 had needed 76 swaps on two drain select nets.

.. list-table:: ECO swaps by round, route-8
   :header-rows: 1
   :widths: 40 20 40

   * - round
     - swaps
     - result
   * - setup, to SLVT
     - 222
     - one round cleared the 36 failing endpoints; setup +2.53 ps, SLVT share 21.4%
   * - clock buffers of failing clock gates
     - 0
     - no failing path left at a gate
   * - port registers more than 60 ps from their mean
     - 1
     - ``u_gather/age_cycles[4]`` 64.1 ps late; its leaf's feeding buffer ``clkbuf_5_27_0_clk_regs`` to SLVT gave
       52.3 ps (the leaf itself was SLVT already)
   * - slew
     - 0
     - no load over 310 ps
   * - hold, to a slower twin
     - 8
     - hold +1.9 to +10.42 ps
   * - total
     - 231
     - setup +2.53 ps, hold +10.42 ps on the ECO's extraction

The ECO's swap list has 223 SLVT and 8 RVT masters.

Estimate against extraction
---------------------------

``scripts/estimate_vs_extraction`` compared route-8's global-route estimate (``5_1_grt.odb``, the committed
constraints, no repair margin) with the ECO's extraction of the routed block before its swaps, as in the record of
route-3. The tables are in ``estimate-route-8_paths.csv``, ``_layers.csv`` and ``_fit.csv``::

   estimate_vs_extraction.py: estimate WNS 22.666646428226034 TNS 0.0, extracted WNS -53.34399610034161 TNS -547.272118700189

The gap is 76 ps, and it lies almost all on the paths into the data SRAMs' write-data pins. Of the 100 worst
endpoints, the 22 at ``wd_in`` pins move by -47.8 ps on average (-24.2 ps of wire, -24.3 ps of clock, +0.6 ps of
cells); the other 78 move by -2.0 ps. The clock part says that the SRAMs' clock pins arrive earlier, against the
launching registers, once extracted: the estimate puts 15% more capacitance and resistance on the clock nets than
extraction finds (6,510 against 5,590 fF, 1.53 against 1.30 Mohm over 1,729 nets), and the macros' clock buffers
hang on long feeder wires, so their error is the largest. The 25 ps repair margin on those pins covered about half
of the total. The worst eight paths (ps; a negative part means extraction is worse):

.. list-table::
   :header-rows: 1
   :widths: 30 26 8 8 8 8 8

   * - endpoint
     - startpoint
     - global route
     - extracted
     - wire
     - cell
     - clock
   * - ``g_bank[0].g_way[0].u_data/u_macro/wd_in[23]``
     - ``u_drain/g_register[1].entry_index[1]$_DFF_P_/QN``
     - 22.86
     - -53.34
     - -26.14
     - -10.68
     - -39.38
   * - ``g_bank[0].g_way[1].u_data/u_macro/wd_in[29]``
     - ``u_drain/g_register[1].entry_index[1]$_DFF_P_/QN``
     - 40.25
     - -39.06
     - -22.42
     - -17.16
     - -39.73
   * - ``g_bank[0].g_way[3].u_data/u_macro/wd_in[23]``
     - ``u_drain/g_register[1].entry_index[1]$_DFF_P_/QN``
     - 24.13
     - -32.22
     - -29.43
     - -7.37
     - -19.56
   * - ``g_bank[0].g_way[0].u_data/u_macro/wd_in[29]``
     - ``u_drain/g_register[1].entry_index[1]$_DFF_P_/QN``
     - 48.63
     - -30.24
     - -22.43
     - -17.07
     - -39.38
   * - ``g_bank[0].g_way[1].u_data/u_macro/wd_in[15]``
     - ``u_drain/g_register[1].entry_index[1]$_DFF_P_/QN``
     - 38.80
     - -29.65
     - -29.67
     - 0.95
     - -39.73
   * - ``g_bank[0].g_way[0].u_data/u_macro/wd_in[15]``
     - ``u_drain/g_register[1].entry_index[1]$_DFF_P_/QN``
     - 44.77
     - -23.48
     - -29.73
     - 0.86
     - -39.38
   * - ``g_bank[0].g_way[0].u_data/u_macro/wd_in[54]``
     - ``u_tag_write/update_valid$_SDFF_PN0_/QN``
     - 38.39
     - -20.31
     - -20.73
     - -6.21
     - -31.76
   * - ``g_bank[0].g_way[0].u_data/u_macro/wd_in[40]``
     - ``u_tag_write/update_valid$_SDFF_PN0_/QN``
     - 34.24
     - -19.12
     - -17.80
     - -3.80
     - -31.76

All eight end at bank 0, whose ways 0 and 2 face the west edge with their pins away from the drain's channel. A
next attempt has two clear targets: the clock estimate of the macros' feeder nets (or a margin of about 50 ps on the
data SRAMs' clock pins alone), and the wire to bank 0's pins from the drain's write-data registers.

Sign-off
--------

``make signoff`` in route-8's clone then ran the final stage and sign-off (run signoff-11)::

   PASS  slack        36 of 36 items passed, 236 s
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  lvs          7 of 7 items passed, 315 s
   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   scan-shift: 9 of 9 chains pass

The spare check passed on the final database (32 groups of 11 cells, 608 inputs on their tie nets, 320 outputs
open, no spare flop on a chain), and sign-off's equivalence, structure, LVS and gate simulation passed with the
spares in, with no entry for them in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (sign-off's own)
     - signoff-10 (route-6, release 1.1)
     - signoff-11 (route-8)
   * - setup at SS, TT, FF (ps)
     - +3.6, +180.5, +274.9
     - +2.5, +187.7, +276.7
   * - hold at SS, TT, FF (ps)
     - +33.5, +25.0, +10.9
     - +16.7, +15.3, +10.4
   * - port-register skew, clock skew at SS (ps)
     - 55.6
     - 56.4, 112.9
   * - clock-pin slew at TT, mean clk insertion at SS (ps)
     - 40.4
     - 39.6, 397.7
   * - SLVT share
     - 20.60%
     - 21.38%
   * - placed cells, cell area
     - 67,866, 8,183 um2
     - 68,011, 8,240 um2
   * - wire, vias
     - 754,506 um
     - 766,466 um, 838,796
   * - power at TT, IR drop
     - 110.7 mW, 1.44%
     - 111.2 mW, 1.44%

Worst five setup paths at SS and hold paths at FF in func, from sign-off's own reports (slack in ns)::

   setup  0.0025 core_ld0_req_valid -> u_core/u_queue/g_entry[14].u_payload_gate/u_cell
          0.0056 u_core/g_pipe[0].g_tag[0].u_tag/u_macro -> u_core/g_pipe[0].u_pipe/w_data[21]$_DFF_P_
          0.0077 u_core/u_drain/fetch_doubleword[0]$_DFFE_PP_ -> u_core/g_bank[1].g_way[1].u_data/u_macro
          0.0102 u_core/g_pipe[0].u_pipe/a_addr[6]$_DFF_P_ -> u_core/first_older$_DFF_P_
          0.0133 u_core/u_miss/miss_valid[1]$_SDFF_PN0_ -> u_core/g_pipe[1].u_pipe/m_stale$_DFF_P_
   hold   0.0104 u_core/u_drain/g_register[0].entry_mask[30]$_DFF_P_ -> u_core/u_drain/g_register[1].g_doubleword[3].word[57]$_DFF_P_
          0.0105 u_apb/parity_events[2]$_SDFF_PP0_ -> u_apb/u_status_channel/held_data[21]$_DFF_P_
          0.0111 u_core/g_pipe[0].u_pipe/w_buffer_data[6]$_DFF_P_ -> u_core/u_queue/g_entry[0].addr[5]$_DFF_P_
          0.0111 u_core/g_pipe[0].u_pipe/w_offset[2]$_DFF_P_ -> u_core/u_queue/g_entry[0].addr[19]$_DFF_P_
          0.0113 u_core/u_drain/g_register[1].g_doubleword[0].word[57]$_DFF_P_ -> u_core/u_drain/g_register[0].g_doubleword[1].word[37]$_DFF_P_

The setup paths are those that the ECO's SLVT swaps brought to just above 0; the hold paths are scan hops and short
paths that the ECO's hold round left at its 10 ps target.

``runs/signoff.csv`` now holds signoff-11's figures.

Hand-off views and the routed clock
-----------------------------------

``make views VIEWS_RUN=route-8 VIEWS_SIGNOFF_RUN=signoff-11`` in route-8's clone built every view and report and
ended ``views-check: all passed``. Clock arrival from its clock reports (midway between early and late arrival,
which removes the derates, on the views' extraction), against route-6::

   group                          route-6 SS                    route-8 SS                    route-8 TT          route-8 FF
   clk registers                  347.4 to 478.9 (131.5)        361.0 to 473.8 (112.9)        256.1 to 358.4      198.2 to 293.6
   clk macro clock pins           440.4 to 492.0, mean 465.7    427.2 to 489.5, mean 462.7    312.2 to 367.1      246.9 to 300.5
   clk functional port registers  375.2 to 470.5 (95.3)         375.5 to 448.8 (73.3)         275.7 to 332.9      218.7 to 274.2

The routed spread of all clk registers fell by 18.6 ps and that of the port registers by 22.0 ps. The mean clk
insertion at SS is 397.7 ps; the macros' clock pins arrive 65 ps after it.

Release run
-----------

``signoff run signoff/lsu.toml --release`` from the repository's root at commit 22cf648 (documents on top of
5ccbdfb), on route-8's final database, ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Pictures
--------

The spare groups are the framed black cells.

.. image:: img/route-8-units.png
   :width: 600
   :alt: final placement of run route-8, cells coloured by unit, with the 32 spare-cell groups framed

.. image:: img/route-8-wires.png
   :width: 600
   :alt: M5 to M7 wiring of run route-8 with an enlarged window on the reserved M7 tracks

The spare table of the integration notes was written from route-8's final database with ``make spare-table
VIEWS_RUN=route-8``: the median logic cell lies 15.1 um from a group and none more than 43.1 um.

Not checked yet
---------------

``make rtl-compare`` passed on route-8 (5,000 cycles, 510 outputs, 0 mismatches), and ``make signoff`` ended
``signoff: every step passed``. On route-9 the scan shift (9 of 9 chains) and ``make rtl-compare`` (0 mismatches) passed as well, and its ``make
signoff`` ended ``signoff: every step passed``.
