Rebuild from the clock tree with spread split buffers, LVT clock gates and wider repair margins
===============================================================================================

Run route-5 rebuilt the block from the clock tree on 8 threads at commit 5c61bbc, from the placement of run route-4
(the content stamps kept synthesis, floorplan and placement, which no commit since has changed). The RTL is that of
commit 9e39b3b. Three global-route trials on the way (grt-4, grt-5 and grt-6) decided the tree's last fix. Sign-off
run signoff-7 judged the final database, and run signoff-8 judged it again after two clock rounds were added to
the ECO. The run aimed at the four items that run signoff-5 left open: setup at a
load-queue clock gate's enable, hold on a scan hop into the drain, the port-register skew at a drain entry register
and the slew misses.

Causes and fixes
----------------

Clock-net split. The drain's entry registers sit along every SRAM column, so the small tree under each entry clock
gate spans the die, and the split that follows the tree builder hung twelve split buffers on one net of that tree.
Their inputs saw up to 493 ps of slew at SS and the registers behind them were clocked 85 ps after the mean. A net
now takes at most four split buffers. When the nearest net is full, the tree buffer that drives it is copied at the
group's centre and fed from the net one level up, chosen by the same rule, so the registers keep their depth in the
tree. A copy that a clock gate feeds sits beside the buffer that it copies, so the gate's output stays short.

Clock gates. Synthesis maps every gate to the RVT ICGx1, while the registers and the tree are LVT. The gates take
their LVT twin before the tree is built (``flow/cts_prepare.tcl``), which gives 15 to 17 ps less setup time at the
enable at SS. The ECO's setup round may also swap the gate at the end of a failing path to its SLVT twin.

Slew and load margin at global route. Hold cells (HB1xp67) that drive four SRAM inputs over 42 um read 247 ps on
the global-route estimate and 334 ps once extracted, and one drain output read 24.3 fF against 23.04 fF. The
global-route repair now keeps 30% of the slew and load limits in hand (``flow/grt_prepare.tcl``), where the
earlier stages keep 15%.

Trials
------

grt-4 (commit f6e8f3f) built the tree with the first two fixes. After the 30% repair, 384 buffers in 205 nets, the
incremental global route ended with six gcells one track over in the load queue's corner, and the router asked for
a layer adjustment of 22% in place of 25%. The global-route stage now leaves 22% (commit a875c14).

grt-5 (commit a875c14) routed with no overflow, setup +2.5 ps and hold +16.3 ps on the global-route estimate with
the committed constraints. The tree had 46 copied buffers, and two of them hung on the output of the ICGx1 of drain
entry 0 at their groups' centres, about 100 um away: the gate's output read 342 to 349 ps of slew. Its detailed
routing was stopped.

grt-6 (commit efdb7e8) gave every gate that fed a copy the ICGx5 master after the tree was built. The clock slew
cleared, but setup read -63.6 ps (TNS -2,896 ps): the pipe 0 address registers were clocked 90 ps after the
gathering buffer's lookup registers, and a BUFx12f into the recent-lookup table drove a net with 367 ps of slew at
one input. The copy beside the gate (commit 5c61bbc) replaced the upsizing.

What the tools said
-------------------

::

   cts_prepare.tcl: 75 clock gates swapped to ICGx1_ASAP7_75t_L
   cts_finish.tcl: 319 clock buffers added for 842 registers over 20 um from their driver
   cts_finish.tcl: 46 tree buffers copied to feed them, 0 split buffers on a full net at a gate
   grt_prepare.tcl: repair keeps 30% slew and 30% load margin
   [INFO RSZ-0038] Inserted 225 buffers in 120 nets.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   global route report_worst_slack: worst slack max 15.25
   [INFO GRT-0096] Final congestion report:  Total 4363985 1299009 29.77% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 30967.   (then 6370, 5307, ... 172, 2, 6)
   [INFO DRT-0199]   Number of violations = 0.
   eco.tcl: before the swaps, on the routed wires
   worst slack max -53.44
   worst slack min 11.90
   tns max -478.5
   eco.tcl: 177 cells swapped, 14105 SLVT of 67866 cells (20.8%)
   worst slack max -1.15
   eco.tcl: hold round 1, no path under 10 ps left
   SIGNOFF FAIL lsu (not signed off): 24 passed; failed: electrical; open: slack, clocks

Figures
-------

Setup is at SS and hold at FF. Up to the ECO the figures are the flow's own, with the committed constraints from
global route on; the last rows are sign-off's (run signoff-7, ``make signoff`` at commit 5c61bbc in the build
folder of route-5).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - route-4, signoff-5
     - route-5, signoff-7
   * - after the tree: setup, hold
     - +20.5 ps, +14.2 ps
     - +20.5 ps, -1.1 ps
   * - global route: setup WNS, TNS; hold; overflow
     - -17.3 ps, -17.3 ps; +0.4 ps; 0
     - +11.2 ps, 0; +23.1 ps; 0
   * - input pins over 224 ps of slew at global route
     - 33 over 272 ps, 17 of them split-buffer inputs
     - 1 (224.2 ps)
   * - detailed routing
     - 0 violations, 2 h 0 min, 24 GB
     - 0 violations, 1 h 54 min, 27.8 GB
   * - routed, extracted, before the ECO: setup WNS, TNS; hold
     - -43.0 ps, -1,001 ps; -13.5 ps
     - -53.4 ps, -479 ps; +11.9 ps
   * - ECO swaps
     - 408 to SLVT, 15 to a slower twin
     - 177 to SLVT (4 of them clock gates), none for hold
   * - sign-off setup at SS, TT, FF (func)
     - **-19.5**, +157, +257 ps
     - **-1.2**, +177, +274 ps
   * - sign-off hold at SS, TT, FF
     - +34.2, +19.8, **-5.0** ps
     - +32.4, +25.5, +11.9 ps
   * - port-register skew on clk at SS, TT, FF
     - **84.8**, 83.2, 82.9 ps (drain ``entry_mask[1]``)
     - **62.7**, 53.5, 47.7 ps (``u_sensor_if`` ``alarm``)
   * - worst slew at SS; worst load at FF
     - **493 ps** (55 pins over); **24.3 fF**
     - 308 ps, no pin over; 20.8 fF against 23.04 fF
   * - SLVT share, cells, area
     - 21.58%, 66,607, 56.2%
     - 20.8%, 67,866, 21,637 um2 (56%)
   * - RTL comparison, gate simulation, equivalence
     - fails, pass, pass
     - pass (85 of 19,367 points on 20,000 random cycles), pass, pass
   * - IR drop, LVS, DRC, routing, own checks, scan shift, ``make rtl-compare``
     - pass
     - pass; IR 1.44% on VDD, 1.30% on VSS

Worst paths at sign-off, from ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``::

   setup, SS
   -0.0012 core_ld0_req_valid -> u_queue/g_entry[1].u_payload_gate/u_cell (ENA)
    0.0016 u_gather/lookup_pointer[1] -> u_lookup/match_way[1]
    0.0043 u_gather/lookup_pointer[1] -> u_lookup/match_way[0]
    0.0124 u_tag_write/update_set[2] -> g_bank[3].g_way[0].u_data (SRAM)
    0.0125 u_drain/g_register[1].entry_index[0] -> g_bank[2].g_way[1].u_data (SRAM)
   hold, FF
    0.0119 u_drain/g_register[1].entry_mask[5] -> u_drain/g_register[0].g_doubleword[1].word[32] (SI)
    0.0146 g_pipe[0].u_pipe/w_data[51] -> u_gather/g_entry[0].address[8]
    0.0146 g_pipe[0].u_pipe/w_offset[2] -> g_pipe[0].u_pipe/resp_data[11]
    0.0160 u_drain/g_register[1].g_doubleword[0].word[0] -> u_drain/g_register[0].g_doubleword[1].word[3]
    0.0167 u_drain/g_register[1].g_doubleword[2].word[0] -> g_bank[2].g_way[1].u_data (SRAM)

Figures that pass through an SRAM rest on its typical-only abstract and are estimates.

.. image:: img/route-5-units.png
   :width: 600
   :alt: final placement of run route-5, cells coloured by unit, macros and the sensor named

.. image:: img/route-5-wires.png
   :width: 600
   :alt: M5 to M7 wiring of run route-5, with an enlarged window on the reserved M7 tracks

What closed and what stayed open
--------------------------------

Slew and load pass at every corner in both modes, hold passes everywhere (+11.9 ps worst at FF), and the drain's
entry registers are within the port-register skew. The RTL comparison passes on this final netlist, so its
pending row is gone; ``make rtl-compare`` (5,000 cycles, 510 outputs, no mismatch) passed as well. The sign-off
verdict was FAIL only because the slew and load row was still on the pending list with nothing failing under it.

Two items stayed open by a hair. Setup at SS is -1.2 ps on the same load-queue gate enable as before, with every
cell on the path SLVT. The port-register skew at SS is 62.7 ps against 62.5 ps at the alarm output register
``u_sensor_if`` ``alarm``, clocked at 476.6 ps against a mean of 413.9 ps.


Clock rounds of the ECO and run signoff-8
-----------------------------------------

Both misses of signoff-7 sat in the clock. The enable path had no cell left to swap, so the ECO (commit aaf0571)
now swaps the buffer that clocks a failing clock gate to its slower twin, which gives the enable a few ps more.
It also takes each port register more than 60 ps from the port registers' mean clock arrival and gives the buffer
that drives its clock pin the faster or the slower twin. Each swap stays only if setup does not get worse and hold
stays at 10 ps. ``make signoff`` at commit ac3b3d0, with the pending list emptied, redid the ECO and the final
stage from route-5's routed database and made the same swaps on a second run::

   eco.tcl: clock buffer clkbuf_3_0_0_clk to BUFx12_ASAP7_75t_R, setup -1.15 to 1.57 ps, hold 11.90 to 11.90 ps, kept
   eco.tcl: 2251 port registers on clk, mean clock arrival 446.4 ps
   eco.tcl: ...w_buffer_data[58]$_DFF_P_/CLK -69.2 ps from the mean; ... clksplit_264 to BUFx12_ASAP7_75t_R gives -60.8 ps
   eco.tcl: ...w_data[30]$_DFF_P_/CLK -65.0 ps from the mean; ... w_clk to BUFx12_ASAP7_75t_R gives -56.6 ps
   eco.tcl: u_sensor_if/alarm$_SDFF_PN0_/CLK 61.0 ps from the mean; ... clksplit_80 to BUFx12_ASAP7_75t_SL gives 51.7 ps
   SIGNOFF PASS lsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   scan-shift: 9 of 9 chains pass
   rtl-compare: 5000 cycles, 510 outputs, 0 mismatches
   signoff: every step passed

The ECO's own timing counts 2,251 port registers where sign-off counts 2,249, and its mean arrival differs from
sign-off's (446.4 against 415.0 ps at SS), so it places each register a little differently; the alarm register
read 61.0 ps there and 62.7 ps in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - signoff-7
     - signoff-8
   * - setup at SS, TT, FF (func)
     - **-1.2**, +177, +274 ps
     - +1.6, +182, +276 ps
   * - hold at SS, TT, FF
     - +32.4, +25.5, +11.9 ps
     - +32.4, +25.5, +11.9 ps
   * - port-register skew on clk at SS, TT, FF
     - **62.7**, 53.5, 47.7 ps
     - 54.8, 46.9, 43.5 ps
   * - worst slew at SS; worst load at FF
     - 308 ps; 20.8 fF
     - 308 ps; 20.8 fF
   * - SLVT share, cells
     - 20.8%, 67,866
     - 20.79%, 67,866
   * - verdict
     - FAIL (slew and load row left pending)
     - **SIGNOFF PASS**, every own step passed

Worst paths of signoff-8, from ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``::

   setup, SS
    0.0016 u_gather/lookup_pointer[1] -> u_lookup/match_way[1]
    0.0043 u_gather/lookup_pointer[1] -> u_lookup/match_way[0]
    0.0102 core_ld0_req_valid -> u_queue/g_entry[1].u_payload_gate/u_cell (ENA)
    0.0124 u_tag_write/update_set[2] -> g_bank[3].g_way[0].u_data (SRAM)
    0.0125 u_drain/g_register[1].entry_index[0] -> g_bank[2].g_way[1].u_data (SRAM)
   hold, FF
    0.0119 u_drain/g_register[1].entry_mask[5] -> u_drain/g_register[0].g_doubleword[1].word[32] (SI)
    0.0146 g_pipe[0].u_pipe/w_offset[2] -> g_pipe[0].u_pipe/resp_data[11]
    0.0160 u_drain/g_register[1].g_doubleword[0].word[0] -> u_drain/g_register[0].g_doubleword[1].word[3]
    0.0167 u_drain/g_register[1].g_doubleword[2].word[0] -> g_bank[2].g_way[1].u_data (SRAM)
    0.0171 g_pipe[0].u_pipe/w_data[51] -> u_gather/g_entry[0].address[8]

The margins left are thin: +1.6 ps of setup at SS and 54.8 ps of port-register skew against 62.5 ps. The
global-route estimate still reads better than extraction (+11.2 ps against -53.4 ps before the ECO), so the block
closes on its ECO, not on the flow's repair. Route-5 started from route-4's placement; no clean clone has yet
rebuilt this commit from synthesis.
