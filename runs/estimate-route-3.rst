Wire estimate against extraction on run route-3
===============================================

The flow times global routing on ``estimate_parasitics -global_routing`` with the platform's layer RC, and
sign-off times the routed block on the extraction of the PDK's rule set. On run route-3 the two disagreed by
enough that 745 SLVT swaps were needed after routing. This record compares the two on the same constraints and
fits corrected layer values.

Method
------

Both sides read the committed functional constraints once the clocks are propagated, as the ECO stage does, and
free ``scan_en`` with the flow's setup script. The global-route side loads ``5_1_grt.odb`` and estimates the wires
from its routes. The extracted side loads ``5_3_fillcell.odb`` (routed, before the ECO) and reads sign-off's SS
extraction, whose nets are those of the ECO database because the ECO only swapped threshold voltages. Each side
writes its worst 100 setup paths at SS and retimes the other side's worst paths through the same pins. The
wire lengths per layer come from the global-route guides on one side and from the routed wires on the other.
You can repeat the comparison on a later run with::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<work> NUM_CORES=4 DONT_USE_CELLS='<as in the Makefile>' \
     RUN_SCRIPT=$PWD/scripts/estimate_vs_extraction.tcl COMPARE_DIR=<out> run
   make ... COMPARE_DIR=<out> COMPARE_SPEF=<SS.spef> run
   python3 scripts/estimate_vs_extraction.py compare <out> <SS.spef> <prefix>

``<work>/results/asap7/lsu/base`` must hold ``5_1_grt.odb``, ``5_1_grt.sdc``, ``5_3_fillcell.odb`` and
``5_route.sdc`` (links are enough). Setting ``LAYER_PARASITICS_FILE`` on the first session times the global
routes with other layer values.

Totals
------

The global-route figures differ from the flow's own report (-29.7 ps, TNS -260 ps) because the port budgets are
taken here from the propagated clock arrival on the estimated wires, as on the extracted side.

.. list-table::
   :header-rows: 1

   * - SS setup, func constraints
     - WNS
     - TNS
   * - global route, platform layer RC
     - -47.3 ps
     - -2,312 ps
   * - global route, fitted layer RC (``flow/wire_rc.tcl``)
     - -53.4 ps
     - -3,350 ps
   * - routed, extracted, before the ECO
     - -85.7 ps
     - -6,105 ps

Worst paths at global route
---------------------------

Of the 100 worst endpoints at global route, 93 are scan-enable paths from ``scan_en``, and 87 of those are
better once extracted, by up to 55 ps. On average 12.8 ps of their gain is cell delay and 20.3 ps clock, because
the estimate puts too much load on the short nets of the scan-enable tree and delays the clock tree. The one path that both sides rank near the top, from the gathering buffer's lookup into a data
SRAM's ``wd_in``, moves the other way by 56 ps. The 20 worst are below, and all 100 are in
``estimate-route-3_paths.csv``. A positive difference means the extraction is better. Wire, cell and clock split
the difference into the change of the data path's wire delays, of its cell delays (clock to output included in
clock), and of the launch and capture clock arrival and the setup time.

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack at global route (ps)
     - slack extracted (ps)
     - difference (ps)
     - wire (ps)
     - cell (ps)
     - clock (ps)
   * - ``u_drain/g_register[1].g_doubleword[1].u_data_gate/u_cell/SE``
     - -47.33
     - -1.44
     - 45.89
     - 8.45
     - 19.75
     - 17.69
   * - ``u_table/g_entry[0].u_line_gate/u_cell/SE``
     - -46.47
     - -2.94
     - 43.54
     - 1.46
     - 22.85
     - 19.22
   * - ``g_pipe[0].u_pipe/insert_line[0]$_DFF_P_/SE``
     - -45.03
     - -19.24
     - 25.79
     - 2.99
     - 22.13
     - 0.67
   * - ``g_pipe[0].u_pipe/insert_line[9]$_DFF_P_/SE``
     - -39.34
     - -12.77
     - 26.57
     - 3.46
     - 22.13
     - 0.97
   * - ``g_pipe[0].u_pipe/insert_line[13]$_DFF_P_/SE``
     - -38.24
     - -12.73
     - 25.51
     - 1.70
     - 22.13
     - 1.68
   * - ``g_pipe[0].u_pipe/insert_line[32]$_DFF_P_/SE``
     - -36.24
     - -10.50
     - 25.74
     - 2.56
     - 22.13
     - 1.04
   * - ``g_pipe[0].u_pipe/insert_line[14]$_DFF_P_/SE``
     - -35.87
     - -10.66
     - 25.21
     - 2.60
     - 22.13
     - 0.48
   * - ``g_pipe[0].u_pipe/insert_line[7]$_DFF_P_/SE``
     - -33.62
     - -8.51
     - 25.11
     - 2.12
     - 22.13
     - 0.86
   * - ``u_table/g_entry[5].u_line_gate/u_cell/SE``
     - -30.97
     - -6.27
     - 24.70
     - -1.81
     - -1.08
     - 27.59
   * - ``g_pipe[0].u_pipe/insert_line[25]$_DFF_P_/SE``
     - -29.77
     - 0.01
     - 29.78
     - 4.12
     - 22.13
     - 3.53
   * - ``g_bank[0].g_way[0].u_data/u_macro/wd_in[21]``
     - -29.72
     - -85.71
     - -55.99
     - -33.97
     - -3.83
     - -18.19
   * - ``g_pipe[0].u_pipe/insert_line[24]$_DFF_P_/SE``
     - -29.53
     - -4.71
     - 24.81
     - 2.29
     - 22.13
     - 0.39
   * - ``g_pipe[0].u_pipe/insert_line[16]$_DFF_P_/SE``
     - -26.76
     - 0.84
     - 27.59
     - 4.99
     - 22.13
     - 0.46
   * - ``g_pipe[0].u_pipe/u_w_gate/u_cell/SE``
     - -24.27
     - -33.58
     - -9.31
     - -19.30
     - -1.43
     - 11.43
   * - ``u_drain/g_register[1].g_doubleword[2].u_data_gate/u_cell/SE``
     - -21.05
     - -6.57
     - 14.48
     - -12.74
     - 14.51
     - 12.72
   * - ``u_request/l2_req_addr[4]$_DFF_P_/SE``
     - -20.62
     - -4.10
     - 16.53
     - 1.06
     - 14.60
     - 0.87
   * - ``u_queue/entry_cause[5][0]$_DFFE_PP_/D``
     - -20.28
     - -49.36
     - -29.08
     - -5.63
     - -26.87
     - 3.41
   * - ``u_request/l2_req_addr[7]$_DFF_P_/SE``
     - -20.21
     - -4.21
     - 16.00
     - 1.02
     - 14.60
     - 0.38
   * - ``u_request/l2_req_addr[3]$_DFF_P_/SE``
     - -20.16
     - -3.89
     - 16.27
     - 0.92
     - 14.60
     - 0.74
   * - ``u_request/l2_req_addr[30]$_DFF_P_/SE``
     - -19.69
     - -3.77
     - 15.92
     - 1.10
     - 14.60
     - 0.22

Over the 100 paths the difference averages +35.0 ps, of which wire delay is +4.8 ps, cell delay +11.5 ps and
clock +18.6 ps. The extraction's own worst 100 endpoints are nearly all data SRAM ``wd_in`` pins from the lookup
flops, and they are on average 62.6 ps worse than the estimate gave for the same endpoints. On the worst
(``g_bank[0].g_way[0].u_data/u_macro/wd_in[21]``) the data path is 37.7 ps slower extracted, 34 ps of it in wire
delay, and the capture clock at the macro arrives 18 ps earlier relative to the launch flop. The wire delay grows
on the long drain-side nets, where the router added M4 segments and vias that the guides do not have (for
example 110 vias routed against 72 in the guides on the net of ``u_drain/place8917``).

Layers and net classes
----------------------

Sums over all 67,310 signal and clock nets, from ``estimate-route-3_layers.csv``. Each net is counted under the
layer that carries most of its routed length.

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - C extracted to estimated
     - R extracted to estimated
   * - dominant layer M2
     - 28,561
     - 0.860
     - 0.791
   * - dominant layer M3
     - 26,718
     - 0.982
     - 0.867
   * - dominant layer M4
     - 7,273
     - 1.067
     - 0.958
   * - dominant layer M5
     - 2,184
     - 1.004
     - 0.958
   * - dominant layer M6
     - 2,159
     - 1.070
     - 0.955
   * - dominant layer M7
     - 415
     - 1.060
     - 0.959
   * - under 5 vias routed
     - 34,132
     - 0.581
     - 0.593
   * - 15 vias or more
     - 12,689
     - 1.055
     - 0.960
   * - long nets (over 50 um)
     - 5,174
     - 1.058
     - 0.969
   * - hold-cell outputs on the compared paths
     - 48
     - 0.922
     - 0.864
   * - SRAM inputs on the compared paths
     - 9
     - 0.687
     - 0.714
   * - clock nets
     - 1,247
     - 0.898
     - 0.829
   * - all nets
     - 67,310
     - 1.004
     - 0.883

The estimate is right on total capacitance but not on its distribution. Short local nets carry 1.7 times their
extracted capacitance in the estimate, and long nets on M4, M6 and M7 about 6% too little. Resistance is 12%
high overall and up to 21% high on M2. Clock nets are estimated about 10% high in capacitance and 17% high in
resistance, which delays the estimated tree. The hold-cell and SRAM input classes are taken only from the nets on
the compared paths. The estimate is pessimistic on the last net into the SRAM, so the ``wd_in`` losses arise
upstream of it.

Fitted values
-------------

Each net's estimated C and R were shared out over the layers in proportion to its global-route length and the
extracted figures fitted to those shares by least squares, over signal nets only (``estimate-route-3_fit.csv``).
``flow/wire_rc.tcl`` applies the ratios to the platform's values and is written by the ``wire-rc`` command of ``scripts/estimate_vs_extraction.py``
command. The via resistance was not fitted on its own and stays at the platform's value.

With these values the global-route estimate reads -53.4 ps and TNS -3,350 ps, against -85.7 ps and -6,105 ps
extracted. For the extraction's worst 100 endpoints the gap narrows only from 62.6 to 58.5 ps, and the worst
``wd_in`` path still reads -30.3 ps. A per-layer correction cannot follow the router's detours on the congested
drain nets or the skew at the macro clock pins, so the fitted file is only part of the fix.

To take effect in every stage, ``LAYER_PARASITICS_FILE`` must be set to ``flow/wire_rc.tcl`` in the design
settings. ``load_design`` and the GUI loader then source it in place of the platform file, which covers
floorplan, placement, resizing, the clock tree, global routing and its repair. Two scripts source the platform
file directly and must be changed with it: the detailed placement stage of the flow (its closing estimate and
report only, since detailed placement is not timing-driven) and ``flow/check_place.tcl``. ``flow/cts_prepare.tcl``
sets the clock wire from the M5 layer values, so it follows the fitted M5 values without change.

Not checked
-----------

The fitted values were tried only by re-estimating ``5_1_grt.odb``. No stage was rebuilt with them, and the
flow's own global-route report with its saved constraints was not repeated. The placement values
(``set_wire_rc``) are ratios of the global-route estimate and were not compared with the placement estimate. The
fast corner and hold were not compared. The comparison script was seen to stop with an error on an empty SPEF and on an unparsed line in a path file.
