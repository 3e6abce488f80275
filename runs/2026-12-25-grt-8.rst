Tree balancing, fanout cap and repair margins, judged at global route
=====================================================================

Run grt-7 rebuilt commit 31df447 (release 1.1's flow) from synthesis to global route in a fresh clone on 8 threads,
as the reference. Run grt-8 took grt-7's synthesis and floorplan and ran placement, tree and global route with three
changes, all on 8 threads but placement (4):

* ``flow/setup.tcl`` caps the fanout of every data net at 32. After grt-7's placement, 327 data nets had more than
  32 loads, up to 100, among them the drain write-data select ``u_core/u_drain/net9199`` (65 loads), whose far loads
  had reached 329 ps of slew once routed in run route-6. None of them came from synthesis: the largest data net of
  the floorplan had 54 loads (``core_reset_n``), and placement's timing repair merged buffered nets.
* ``flow/clock_balance.tcl``, run by ``flow/cts_finish.tcl`` before timing repair, moves each leaf group of the clk
  tree towards the registers' mean arrival with one edit of its driver (a faster or slower twin, a delay buffer
  ahead of it, or a split buffer fed one level up).
* ``flow/margins.tcl`` gives the clock pins of the macros and the clock gates 25 ps more setup uncertainty while the
  tree and global-route repairs run, and takes it off before each stage writes its constraints. The figures come
  from the comparison of route-4, where extraction read the paths into the SRAMs' data pins 12 to 42 ps and the
  clock gate enables 31 to 51 ps worse than the global-route estimate.

Clock arrival
-------------

From ``make tree-report TREE_STAGE=5_1_grt`` on each run's global-route database (late arrival at SS and early at
FF, each with the constraints' 5% derate, on the global-route estimate; "off mean" is the largest distance from the
group's own mean)::

   grt-7  group                   pins      min      max     mean   spread off mean
          registers SS            5453    392.1    571.9    474.8    179.7     97.1
          port registers SS       2251    422.6    571.8    475.8    149.2     96.0
          macro clock pins SS       24    500.6    588.3    533.1     87.7     55.2
   grt-8  registers SS            5453    412.6    513.4    456.2    100.8     57.2
          port registers SS       2252    428.5    505.7    461.7     77.2     44.0
          macro clock pins SS       24    459.1    532.5    502.0     73.4     42.9

The balancing step printed, on grt-8's tree before repair::

   clock_balance.tcl: before balancing, target 426.6 ps, 5453 registers from 357.6 to 493.3 ps (mean 426.6),
     group means from 357.6 to 492.8 ps
   clock_balance.tcl: after 616 edits, 5453 registers from 396.5 to 509.7 ps (mean 433.6), group means from 396.5
     to 509.2 ps

Most edits are SLVT twins of late leaf buffers and BUFx2 delay buffers ahead of early ones. The latest registers
after it are the APB and alarm registers at the west edge, fed over about 60 um from the nearest tree buffer; no
single edit of their leaf buffer brought them closer.

Repair
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - grt-7
     - grt-8
   * - tree repair: setup endpoints, hold endpoints
     - 99, 7,344
     - 134, 5,232
   * - tree repair: buffers, hold buffers, resized
     - 42, 14, 155 (hold repair left -5.2 ps, RSZ-0064)
     - 98, 2,733, 316
   * - global-route repair: hold buffers
     - 83
     - 343
   * - setup and hold at global route (flow metrics)
     - +15.3 ps, +23.1 ps
     - +10.5 ps with the margin on, +18.8 ps
   * - data nets over 32 loads
     - 327 after placement
     - 1 (the ``scan_en`` port net)
   * - instances, area
     - 74,763, 21,637 um2 (56.5%)
     - 72,550, 21,527 um2 (56.2%)
   * - global-route overflow, demand
     - 0, 1,299,009
     - 0, 1,313,141

The hold buffers of grt-8's tree repair are the price of the balancing: registers that shared an arrival with their
scan neighbours before now sit up to 20 ps apart in some places. grt-8 was not routed in detail; the release builds
route-8 and route-9 carry these changes with the spare cells.

Spare flops and the tree
------------------------

A trial of the tree stage with the spare cells of commit 35ec2a5, whose flops had their clock pins on ``clk`` through
the build, clocked the spare groups at the west edge at 594 ps and the APB ``refill_events`` registers beside them at
574.5 ps instead of 531.7 ps, and hold after the tree's repair read -43.3 ps against -23.6 ps without spares. From
commit 3cf186a the spare flops leave the clock net before the build and hang on their nearest leaf net after it,
and the balancing does not count them.

Not checked
-----------

grt-8's figures at global route are on the estimate. The margins of ``flow/margins.tcl`` are a correction taken from
route-4's comparison, not from grt-8's own extraction.
