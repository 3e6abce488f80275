Integration
===========

The ``lsu`` block is the L1 data cache and load-store unit of one core, and the chip holds eight of them, one per
core in two clusters of four. Each is a flat hard block in ASAP7 with its own power grid on M8 and M9, placed beside
its core and wired to the cluster's L2 and directory. This document tells you what the chip around the block must
provide and what it can rely on. The port protocol itself is in the interface specification.

What the L2 must do
-------------------

The block keeps the memory order of its core only if the L2 side of the cluster keeps these rules.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - topic
     - obligation
   * - read after write
     - The L2 orders every line read after each drain write that it accepted earlier from the same block.
   * - refill
     - The L2 answers each line read exactly once, with beat 0 and then beat 1 on consecutive accepted refill
       transfers, and never interleaves the beats of two lines. Lines can return in any order. It raises
       ``l2_refill_error`` on a beat of a line that it could not read, and sends no refill for an ID that has no
       read outstanding.
   * - write acknowledge
     - The L2 pulses ``l2_write_ack`` once for each drain write, in the order of the writes, after every other cached
       copy of the block has been invalidated. The core's fences rest on it, through ``core_st_empty``. The block
       counts at most 255 owed acknowledges, so the L2 takes no drain write while it owes 255.
   * - invalidation
     - When another core writes a line that this block may hold, the directory sends an invalidation and treats the
       write as visible to this core only after ``l2_inv_ack``. It may send an invalidation for a line that the
       block does not hold, and the block acknowledges that too.
   * - reset
     - The cluster resets the block's L2 port with the block's own ``rst_n``. The L2 then cancels the block's
       outstanding line reads, sends none of their refills, and treats every owed write acknowledge and every
       unacknowledged invalidation as given.

A transfer on the L2 ports in the two cycles after ``rst_n`` falls, before the block's reset takes effect, is lost on
both sides, though the error of a refill beat accepted then may still be counted in ERROR_COUNT[15:8]. The L2's reset
of the port must drop the transfer in the same way.

``l2_write_ack`` is an input of the block, on the north edge at x = 124.716 um, and the L2 side must drive it. It
is timed like the other L2 inputs. Never tie it off, because ``core_st_empty`` then stays 0 after the first store,
so every fence of the core waits forever. The block counts at most 255 owed acknowledges, so the L2 takes no
drain write while it owes 255.

What the core must do
---------------------

The core presents its loads in program order and its committed stores in program order, with a store presented in
the same cycle as a load being the older, and pipe 0's load older than pipe 1's. A store presented after a load can
be older than it, and the core forwards such stores itself. While a load waits, the core presents no store that is
younger than it. If the block accepts a load and not the store presented with it, the core must present that store
again, and the load waits until a store has been accepted. The core commits only loads that have responded, from the
cycle of the response on, oldest first and at most two a cycle, never one that the replay notice names, and it
commits nothing and presents no load in a cycle in which it flushes. Store masks are never 0, and load addresses are
aligned to their size.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - port
     - period
     - notes
   * - ``clk``
     - 1.25 ns
     - the core clock, 10 ns in scan shift, enters on the south edge near its middle
   * - ``pclk``
     - 10 ns
     - the APB clock, asynchronous to ``clk``, enters on the west edge
   * - ``rst_n``
     - low 40 ns or more
     - resets the ``clk`` domain and the L2 port, asynchronous at the port, south edge
   * - ``presetn``
     - low 40 ns or more
     - resets the ``pclk`` domain, asynchronous at the port, west edge

Each reset is synchronized inside the block, so you can drive it from any source. Either reset can be asserted alone
or together with the other, and the block's reaction is in the interface specification, section Resets. After
``rst_n`` the block clears its tags for 128 cycles and holds its core and L2 readies low until then.

The cluster's tree must deliver ``clk`` and ``pclk`` to the block's clock pins so that the block's registers see the
same edge as the cluster's own registers at the other end of each port. The port budgets below start at the mean
arrival at the block's registers, so balance the cluster's tree against that mean. The table gives the insertion
delay from the clock pin to the clock pins of the registers in func mode, midway between early and late arrival.
It was measured on the final database of run route-12 with the parasitics of the hand-off views, and the clock report
of the views holds the same figures.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 12 42

   * - clock
     - corner
     - min
     - max
     - mean
     - spread at the port registers
   * - ``clk``
     - SS
     - 361.9 ps
     - 470.2 ps
     - 405.2 ps
     - 64.8 ps (core ports 64.8 ps, L2 ports 28.9 ps)
   * - ``clk``
     - TT
     - 259.4 ps
     - 351.1 ps
     - 296.4 ps
     - 53.4 ps (core ports 53.4 ps, L2 ports 27.5 ps)
   * - ``clk``
     - FF
     - 202.6 ps
     - 292.4 ps
     - 235.4 ps
     - 49.8 ps (core ports 49.8 ps, L2 ports 26.6 ps)
   * - ``pclk``
     - SS
     - 146.8 ps
     - 154.6 ps
     - 151.3 ps
     - 6.6 ps
   * - ``pclk``
     - TT
     - 106.0 ps
     - 111.5 ps
     - 109.1 ps
     - 4.7 ps
   * - ``pclk``
     - FF
     - 83.6 ps
     - 87.9 ps
     - 85.8 ps
     - 3.6 ps

A port register is one whose data comes from a functional port or goes to one, and the spread is the latest
arrival at these registers less the earliest. The ``clk`` figures cover 5,485 registers, 2,241 of them port
registers. The clock reaches the 24 macro clock pins later on average (443.4 ps mean at SS), and their loads come
from the macros' abstract views.

Port timing
-----------

The block is timed with these budgets at its ports, at the slow corner. The cluster must meet the rest of each
period on its side.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - delay outside
     - driver
     - load
   * - ``core_*``
     - 450 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``l2_*``
     - 650 ps
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``sensor_alarm``
     - 550 ps
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``apb_*``
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - every port in scan shift
     - 4.0 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

Every output leaves from a flop, apart from ``sensor_alarm``, whose last flop passes one gate that holds it low in
scan shift. The clock uncertainty is 38 ps for setup and 8 ps for hold. Paths between ``clk`` and ``pclk`` are
internal to the block and bounded there.

Outline, pins and layers
------------------------

The block is a rectangle of 249.729 x 156.891 um (run route-12), with no pin on the east edge. Every pin's edge,
layer and position is in the document Pin positions, which is generated from the final database.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - edge
     - layer
     - ports
     - span
   * - south
     - M5
     - ``core_*``, ``clk`` and ``rst_n``
     - x = 15.3 to 234.4 um, ``clk`` at 124.860 um
   * - north
     - M5
     - ``l2_*``, with ``l2_write_ack``
     - x = 22.8 to 227.0 um
   * - west
     - M4
     - ``apb_*``, ``pclk``, ``presetn``, ``sensor_alarm``, ``scan_en``, ``scan_in`` and ``scan_out``
     - y = 9.6 to 147.3 um

Signals inside the block use M1 to M7. Every third M7 track over the block is left free for the cluster, which routes
the other cores' L2 buses there. M7 has 3,902 vertical tracks at a pitch of 0.064 um from x = 0.016 um, and the
1,301 reserved tracks start at x = 0.016 um and repeat every 0.192 um up to 249.616 um. In route-12 no M7 shape of the
block comes within 0.048 um of a reserved track's centre (7,000 shapes, by the project's M7 track check). The LEF
abstract shows this as follows. Every layer from M1 to M6 carries one obstruction over the whole outline, while M7
carries only the block's own wires (2,125 rectangles), so the reserved tracks have no obstruction and stay open to
the cluster's router. The flow's own obstructions on the reserved tracks are left out of the abstract.

M8 and M9 carry the block's power grid, and its supply pins lie on them:

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 46

   * - net
     - layer
     - stripes
     - width
     - positions
   * - ``VDD``
     - M9
     - 23 vertical
     - 0.8 um
     - x = 8.456 to 245.000 um, pitch 10.752 um
   * - ``VSS``
     - M9
     - 23 vertical
     - 0.8 um
     - x = 3.080 to 239.624 um, pitch 10.752 um
   * - ``VDD``
     - M8
     - 14 horizontal
     - 0.8 um
     - y = 8.480 to 148.880 um, pitch 10.8 um
   * - ``VSS``
     - M8
     - 15 horizontal
     - 0.8 um
     - y = 3.080 to 154.280 um, pitch 10.8 um

Connect the chip's grid to the M9 stripes, because the IR analysis feeds the block there. The block's static IR
drop limit is 2% per rail and 1% at the sensor's supply pins, measured from those pins. Because the drops of the
levels add, the chip's grid down to the block's pins must stay within the chip's own share. Run signoff-16 measured
these drops on the final database of route-12:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - net
     - worst drop in the block
     - worst drop at the sensor's pins
   * - ``VDD``
     - 10.10 mV (1.44%)
     - 0.73 mV (0.10%)
   * - ``VSS``
     - 7.92 mV (1.13%)
     - 0.86 mV (0.12%)

Sensor
------

The power-management team's ``droop_temp_sensor`` sits inside the block as ``u_sensor``, at the middle of the east
edge, where its calibration expects it. It is 12 x 16 um, with its pins on M4 on its west side and its supply as M5
stripes across it. No standard cell sits within 3 um of it and no signal routes over it below M6. It draws 0.4 mW.

Its views are in the repository, written from the figures that the power-management team gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``views/droop_temp_sensor.lef``
     - abstract, pins and obstructions
   * - ``views/droop_temp_sensor_ss.lib``
     - timing at the slow corner
   * - ``views/droop_temp_sensor_tt.lib``
     - timing at the typical corner
   * - ``views/droop_temp_sensor_ff.lib``
     - timing at the fast corner

The sensor's outputs are valid 280 ps after ``clk`` at its pin, and its inputs need 90 ps setup and 20 ps hold.
``sensor_alarm`` is its alarm registered three times along the die, so it reaches the west edge exactly 3 cycles
after the sensor raises it, for the cluster's clock stretcher. It is held low in scan shift.

In run route-12 the worst slacks of the sensor's interface are these. They rest on the sensor's black-box views, so
they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - paths
     - setup at SS
     - hold at FF
   * - into ``enable`` and ``threshold``
     - +901.7 ps
     - +29.1 ps
   * - out of ``droop_code``, ``temperature`` and ``alarm``
     - +843.9 ps
     - +232.9 ps
   * - alarm stage 1 to stage 2
     - +1006.4 ps
     - +49.1 ps
   * - alarm stage 2 to stage 3
     - +937.8 ps
     - +78.6 ps
   * - alarm stage 3 to ``sensor_alarm``
     - +520.7 ps
     - +58.9 ps

Scan
----

The block has nine scan chains, stitched after placement. Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``, with
``scan_in[i]`` and ``scan_out[i]`` on the west edge and ``scan_en`` selecting shift. Both clocks run at 100 MHz in
shift. ``scan_en`` must be 0 in functional operation. Every scan flop takes the inverse of its scan input, so
``scan_out`` shows the bit shifted in inverted once per flop, and a chain of odd length inverts it. The flow writes
the order of every chain into ``scan_chains.txt`` beside the final database. In run route-12 the chains hold these
flops:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - flops
   * - 0 to 6
     - ``clk``
     - 682 each
   * - 7
     - ``clk``
     - 679
   * - 8
     - ``pclk``
     - 121

Spare cells
-----------

The block carries 32 groups of spare cells, spread over its standard-cell rows, for functional fixes made in metal
alone once the base layers are frozen. Each group contains two NAND2, a NOR2, two inverters, a buffer, an AO22 (a
mux together with an inverter), an OAI21, an XNOR2 and a plain flop, all LVT, with a tie-low cell that holds their
inputs at 0. The flop's clock pin is the exception and hangs on the nearest leaf net of the ``clk`` tree, so the spare flops appear in timing
and in the netlist as registers with a constant data input. Every output is open, so the spares load no net and take
no part in the block's function or its scan chains. Every spare's name begins with ``spare_g`` and the group number.

The document Spare cells, generated from the final database by ``make spare-table``, gives the place of every group,
its cells and the steps of a fix. ``make check-spares`` holds the final database to the unused set (every group
whole, every data input on its tie net, every output open), so a fix that uses a spare must update that check with
it.

Hand-off views
--------------

``make views`` builds the views that chip integration takes from the final database into ``build/views``, and
``make views-check`` checks them:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``lsu.gds``
     - layout, streamed with the platform's layer map; the SRAM and sensor cells are empty and are filled from
       their own GDS at the top
   * - ``lsu.lef``
     - abstract: the ports, the M8 and M9 supply pins, and obstructions over the whole outline on every layer
       below M7; M7 keeps the block's own wires, so that its reserved tracks stay free for the cluster
   * - ``lsu.v``, ``lsu_pg.v``
     - netlist, without and with the supply connections
   * - ``lsu.spef``
     - parasitics of the routed block; the platform has one extraction rule set, so the one file serves every
       corner
   * - ``lsu_ss.lib``, ``lsu_tt.lib``, ``lsu_ff.lib``
     - timing model in func mode at each corner, each written in a session that loads that corner's libraries
       alone, from a copy of the constraints without ``set_driving_cell``, since the top adds its own drivers
   * - ``lsu_func.sdc``, ``lsu_shift.sdc``
     - the block's constraints of each mode, resolved on the built tree
   * - ``droop_temp_sensor.lef``, ``droop_temp_sensor_{ss,tt,ff}.lib``, ``droop_temp_sensor_stub.v``
     - the sensor's views as they are in ``views/``, and a black-box Verilog stub generated from its typical
       Liberty

The same target writes the integration reports into ``build/views/reports``. Each timing session loads one corner
alone and reads the committed constraints of one mode, port drivers included, with the parasitics of ``lsu.spef``.

.. list-table::
   :header-rows: 1

   * - File
     - Report
   * - ``timing_{func,shift}_{ss,tt,ff}.rpt``
     - worst slack, total negative slack and failing endpoints for setup and hold, and the worst setup and hold path
       of each interface (core ports, L2 and invalidate ports, APB ports, alarm)
   * - ``clock_{ss,tt,ff}.rpt``
     - insertion delay of ``clk`` and ``pclk`` at the registers and macros, and the spread at the port registers of
       each interface, in func mode
   * - ``sensor_{ss,ff}.rpt``
     - every path into the sensor's enable and threshold pins and out of its droop, temperature and alarm pins, and
       the alarm's three register stages to ``sensor_alarm``, in func mode
   * - ``ir.rpt``, ``ir_VDD.png``, ``ir_VSS.png``
     - worst static drop per rail, the drop at the sensor's supply pins, the macro powers used, and a drop map per
       rail, taken from the output of a sign-off run (``VIEWS_SIGNOFF``, by default ``build/signoff/lsu``)

Each report names its run (``VIEWS_RUN`` and ``VIEWS_SIGNOFF_RUN``) and has a line beginning ``Estimate:`` for what
rests on the abstract SRAM views or the sensor's black-box views. The IR figures are copied from sign-off and not
computed again. ``make views-reports`` writes the reports alone, once the SPEF is there, and ``make pin-table``
writes the document Pin positions again from the final database.

The check requires every file, the same port bits in the LEF, in each Liberty model and in the netlist, three
different corner models, the black-box stub, and in each report its sections and its estimate line. ``make
views-probes`` shows it refusing a missing model, a LEF that lost a pin and a timing report that lost a section.

The reports of run route-12 give these slacks, which agree with run signoff-16 in both modes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +8.3 ps
     - +25.1 ps
   * - func
     - TT
     - +193.5 ps
     - +18.2 ps
   * - func
     - FF
     - +277.0 ps
     - +5.1 ps
   * - shift
     - SS
     - +1,084.6 ps
     - +25.1 ps
   * - shift
     - TT
     - +1,135.3 ps
     - +18.2 ps
   * - shift
     - FF
     - +1,162.5 ps
     - +5.1 ps

No endpoint fails in any of them. The kit's clock gates give their CLK to GCLK fall arc a condition and their rise
arc none, and with ``scan_en`` held at 1 the timer takes the rise arc as the default of the conditional one and
drops it, which leaves every register behind a clock gate untimed in shift mode. The reports therefore read the
clock gates' libraries through copies without that condition, written into ``build/views/logs/liberty``. If you
time the block in shift mode with the stock libraries, do the same, or the registers behind the 75 clock gates go
unclocked.

Estimates
---------

The SRAM macros are ``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` from the kit. Their LEF is
abstract and their Liberty is a typical view only, and the sensor's views are written from its stated figures, not
characterized. Every figure that rests on these views is an estimate:

* timing of every path that starts or ends at a macro pin, at every corner (the macros carry a further 10% derate),
* the power of the macros and the IR drop computed from it. Sign-off adds the access power of each macro (1.4 mW per
  data macro, 1.0 mW per tag macro, 0.6 mW per buffer macro and 0.4 mW for the sensor) to its power on the workload,
  so the IR analysis of run signoff-16 used 3.71 mW per data macro, 5.44 mW per tag macro, 5.08 mW per buffer macro
  and 0.80 mW for the sensor,
* the Liberty model of the block at its ports where a path passes a macro,
* the area and utilization, which count the macros at their abstract sizes.
