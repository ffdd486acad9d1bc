Release 1.1: area and power recovery
====================================

Release 1.1 is to carry release 1.0's function, latency and targets in less area and power.
This record follows the work towards it. Release 1.0 (commit 0f7a4d1) is the reference in
every table, and its figures are those of its release run.

Weighted distances
------------------

The three exact shared-term forms of the weighted distances all synthesised larger than
release 1.0's (``synth_candidates.rst``, "Shared-term distances"). The RTL therefore keeps
its form, the netlist is release 1.0's (96,406 cells without the memories), and so are the
outline and floorplan that ``flow/floorplan.tcl`` derives from it (254.7 x 159.3 um, 52% of
the core less the keep-out). The distances stay at 32,592 cells against the aim of half of
them.

Lane placement regions
----------------------

In release 1.0's picture lane 1 spreads over the north band, and its three worst setup paths
cross it. Each try below starts from release 1.0's database after the scan flops
(``2_5_scan_flops.odb``) and runs global placement with the flow's settings
(``scripts/lane_regions_trial.tcl``, ``make lane-regions-trial``).

First try
^^^^^^^^^

Each lane's cells went into a group, with a region over its table column at full core
height, INCLUSIVE and then SUGGESTED. Global placement stopped at once:

.. code-block:: text

   [INFO GPL-0015] Region area:                  7485.050 um^2
   [INFO GPL-0017] Fixed instances area:         4225.911 um^2
   [INFO GPL-0018] Movable instances area:       3550.046 um^2
   [INFO GPL-0019] Utilization:                   108.926 %
   [ERROR GPL-0301] Utilization 108.926 % exceeds 100%.

The placer's source (``src/gpl/src/placerBase.cpp``, ``PlacerBase::initInstsForUnusableSites``)
explains the figure. A region's site grid covers the whole core, and every placement
blockage of the block is marked blocked in it, wherever it stands, so each region is charged
the keep-out (about 3,927 um2) and the 23 blockages between stacked memories. The region's
own macros and taps count only when they are in its group. The region type is never read.

Second try
^^^^^^^^^^

- Each lane gets one box from its column's west edge, where the mirrored tables have their
  pins, sized to the lane's share of the block's free row area and capped at the next column.
- The lane's memories and taps inside the box join its group.
- The blockages are taken out for global placement and put back after it. Their rows are
  already cut, so the top level still sees those sites blocked.
- The shared logic (input and output reorder, table writer, write queue, schedule, AHB) stays
  at the top level.

The placer accepts the regions (lanes 59.3% to 63.9%, top level 37.9%). With the flow's
timing-driven repair, every buffer that repair adds joins the top level, outside all lanes
(``nesterovPlace.cpp``, ``createCbkGCell``), and placement diverged (top-level area +128%,
overflow to 55,903). With the repair kept virtual (``-keep_resize_below_overflow 0``),
each lane stays in its box, but placement diverged late and went back to an overflow of
0.250, where a control run with the same options and no regions converged at 0.099.

.. list-table:: Second try against a control without regions, both after ``repair_design``,
   setup at SS with wires estimated from placement
   :header-rows: 1

   * - placement
     - worst slack
     - total negative slack
     - worst endpoint
   * - control, no regions
     - -338.8 ps
     - -57,374 ps
     - lane 0 ``r3_i[12]``
   * - lane regions
     - -412.6 ps
     - -50,791 ps
     - ``u_schedule/slot[2]`` to ``u_in_reorder/loading_u[9]``

The lanes' own paths improve (worst lane path -289.0 ps, total 11% better), but the input
reorder, pushed into the west strip 30 to 200 um from the lanes, becomes the worst. Release
1.0's -28.8 ps after global placement includes the placer's own repair and cannot be set
against either. Lane 1's cells, which spread from x = 47.5 to 156.0 um in release 1.0 (5th to
95th percentile), stay between 75.7 and 115.1 um.

.. image:: lane_regions_2.png

Third try
^^^^^^^^^

On the second try's database about 5% of the input reorder's and table writer's cells sat
in the east strip beside lane 3, pulled across the lane boxes by their nets, and the top level,
which sees every region as blocked, never settled. The third try, which is now
``scripts/lane_regions_trial.tcl``, changes the shapes:

- Each lane's box runs from its own tables' pin edge to the next lane's, with the next lane's
  tables as obstacles in its group, so the west side up to x = 39.8 um is free for the
  shared logic beside the bin inputs. Lane 3's box, under the keep-out, is widened east to
  its share of the free area.
- The shared logic gets a region west of lane 0, and the output reorder one east of lane 3,
  so the top level is empty and the placer drops it.
- The keep-out's south-west corner, inside lane 2's box, stays blocked during placement.

Every region now converges (overflow 0.097 to 0.099, lanes at 62.9% to 64.2% with the corner
charged to each), and the input reorder's worst endpoint is +129.9 ps. Setup after the same
``repair_design`` is -332.6 ps worst and -57,420 ps total, no better than the control's -338.8
and -57,374 ps. The worst path is again inside a lane estimator (lane 0, ``upper_i[2]`` to
``r3_q[13]``, fanout 21), which the regions do not shorten, and the placer's weighted
congestion is 1.10 against 1.007 for the control and 1.043 for release 1.0. Twenty of lane
2's cells overlap the blocked corner and would need the detailed placer.

.. image:: lane_regions_3.png

Three tries kept each lane in its column, and none gave better timing than placement without
regions; the third costs routing congestion. The regions are therefore not in the flow, and
release 1.1 keeps release 1.0's placement. The cause is that the worst paths lie inside a lane
estimator (high-fanout ``upper_i`` to ``r3`` and ``p3``), so keeping the lane together does not
shorten them, while the placer's in-placement repair, which release 1.0's placement relies on,
cannot be used with regions in this OpenROAD.

Hold buffers at their cause
---------------------------

Memory read data
^^^^^^^^^^^^^^^^

The memory clock delay is now a flow stage, ``flow/memory_delay.tcl`` (``4_2_memory_delay.odb``),
after the memory and port clock steps. DR-9 and the specification's "Clocks" section ask for
an input hold slack of at least 40 ps at FF at every memory input in place of a lead of 40 ps.
The stage adds BUFx2 in series ahead of a memory's clock buffer while the memory's read data
has less than 15 ps of hold slack at SS and its inputs keep 40 ps at FF, and it fails if any
memory ends under 40 ps. ``make check-memory-delay-bad`` sees it fail on a copy in which lane
1's first table clock comes late through twelve buffers that the stage does not own (-86.3 ps).

On release 1.0's ``4_2_macro_clocks.odb`` the stage settled in three rounds, with 58 buffers
ahead of 18 memories. Every memory keeps at least 40.9 ps of input hold at FF, and the read
data at least 5.7 ps at SS. The repair after the tree then gave setup +10.3 ps at SS and hold
+5.0 ps at FF, as in release 1.0, and global routing +10.3 ps and +14.3 ps (release 1.0: +9.6
and +14.8) with no overflow and 671,829 um of wire. These equal the earlier trial on run F's
databases (``closure.rst``).

.. list-table:: Hold buffers by the class of pin they serve, at SS with wires estimated
   (``make hold-census HOLD_SPEF= HOLD_CORNER=ss``)
   :header-rows: 1

   * - class
     - release 1.0, after the tree
     - with the delay, after the tree
     - release 1.0, after global route
     - with the delay, after global route
   * - scan inputs
     - 549
     - 549
     - 1,190
     - 1,134
   * - memory inputs
     - 0
     - 0
     - 0
     - 0
   * - memory read data
     - 1,969
     - 0
     - 3,295
     - 306
   * - ports
     - 677
     - 676
     - 733
     - 748
   * - functional logic
     - 20
     - 19
     - 101
     - 51
   * - total
     - 3,215
     - 1,244
     - 5,319
     - 2,239

After the tree the block is at 1,244 hold buffers, under the aim of 1,500. The scan inputs
and ports were not changed in this work. ``make memory-hold`` reads the routed block's
extraction one corner a session. On release 1.0's final database, which has no delay stage,
the worst memory input hold is 44.9 ps at FF, 96.8 ps at SS and 63.6 ps at TT, all on lane 1's
first table (41.6 ps in the placement estimate), and the other memories have 59.8 to 119.8 ps
at FF.

Closure run G
-------------

Run G took the two flow changes through routing and sign-off on release 1.0's netlist and
placement. Commit 315cdf2 was checked out in a folder of its own at eight threads. Release
1.0's databases up to the memory clock step (``4_2_macro_clocks.odb``) were reused, since no
stage before it changed. The memory clock delay, the repair after the tree, shift hold and
global routing came from the stage test above, and fill, detailed routing, the ECO with split
nets estimated, the final stage and the GDS ran there with ``make`` (earlier databases held
with ``make -o``). The sign-off run was ``signoff run signoff/dmap.toml --out
build/signoff-G`` with every check but ``bench``, ``coverage``, ``mutants`` and ``rebuilt``,
since the RTL is unchanged and no views were built. It ended SIGNOFF FAIL on ``goals`` alone,
whose latency and throughput figures come from the bench that was left out. All 25 other
checks passed, ``slack``, ``clocks``, ``drc``, ``lvs``, ``ir`` and ``record`` among them.

.. list-table:: Release 1.0 against run G (sign-off figures unless noted)
   :header-rows: 1

   * - figure
     - release 1.0
     - run G
   * - synthesised cells, die area
     - 96,406, 40,577 um2
     - 96,406, 40,577 um2
   * - placed cells
     - 103,132
     - 100,152
   * - cell area
     - 13,397 um2
     - 13,179 um2
   * - hold buffers at the end (census at FF, extracted): scan inputs, memory read data,
       ports, other, total
     - 1,202, 3,257, 734, 162, 5,355
     - 1,168, 335, 748, 66, 2,317
   * - hold buffers' area and power at FF (activity 0.1)
     - 390.4 um2, 585.5 uW
     - 168.9 um2, 252.2 uW
   * - routed wire
     - 519,685 um
     - 514,337 um
   * - power at TT on the workload
     - 168.2 mW
     - 168.0 mW
   * - setup at SS (func)
     - +12.9 ps
     - +12.7 ps
   * - hold at SS, TT, FF (func and shift alike)
     - +11.3, +16.3, +12.0 ps
     - +12.4, +14.7, +8.4 ps
   * - port skew of ``clk`` in func at SS (limit 48.8 ps)
     - 31.9 ps
     - 28.4 ps
   * - port skew figure of the report (shift at SS, limit 500 ps)
     - 41.3 ps
     - 48.2 ps
   * - clock slew at register clock pins (limit 60 ps)
     - 29.1 ps
     - 29.3 ps
   * - IR drop
     - 1.36%
     - 1.36%
   * - detailed routing, ECO
     - 2,925 s, 2,215 s
     - 3,582 s, 2,294 s (beside other runs)

The delay stage took 3,038 hold buffers out of the finished block, 2,922 of them behind the
memories' read data, and 218 um2 of cell area. Power hardly moves, because hold buffers were
0.42% of the power at FF to begin with. Run G misses two of release 1.1's bars, so it is a
trial and not a candidate:

- Hold at FF is +8.4 ps in sign-off against the aim of +10 ps. The ECO's own extraction read
  +11.6 ps at FF after its route, 3.2 ps more than sign-off. The worst sign-off path is a port
  path, ``bin_data[36]`` to ``u_in_reorder/beat_data[36]`` through eight hold buffers. Its
  input delay counts from lane 3's register clock at 256.3 ps, while the capturing register's
  clock arrives at 317.5 ps, 61 ps later. No bin port path is among release 1.0's ten worst
  hold paths at FF. The flow's own timing at FF with the final extraction (``flow/load.tcl``,
  ``read_spef``) puts that register's clock 6.5 ps later than in release 1.0 (271.4 against
  264.9 ps) and the port's reference 3.8 ps later (259.9 against 256.1 ps), for +12.0 ps
  against +15.3 ps on the path. Four of the delay chains start on two nets of that register's
  clock path (``clknet_1_1_0_clk`` and ``delaynet_12_clk``). Whether they cause the later
  arrival was not checked.
- Setup at SS is +12.7 ps against release 1.0's +12.9 ps.

An earlier version of this record read the report's ``port_skew_ns`` figure (48.2 ps) as the
skew of the ``clk`` port registers in func, against their 48.8 ps limit. The figure is the
largest over both modes, and here it comes from shift mode, where the 1,075 scan registers on
port paths have a limit of 500 ps. The ``clk`` port registers in func are within 28.4 ps of
their mean at SS (release 1.0: 31.9 ps), so port skew is no miss:

.. code-block:: text

   port_skew/func/SS/clk   0.028396 ns (at most 0.048828), u_in_reorder/beat_data[11]$_DFF_P_/CLK at 0.499, mean 0.4706
   port_skew/shift/SS/clk  0.048165 ns (at most 0.5), u_out_reorder/read_beat[3]$_SDFFE_PP0P_/CLK at 0.5188, mean 0.4706

``make memory-hold`` on run G's final database, with each corner's extraction in a session of
its own, shows how much of the 40 ps each memory keeps once routed. Every memory but one keeps
it at FF (41.4 to 89.5 ps). Lane 2's first table, with eight delay buffers, read 43.9 ps in the
stage's estimate and 25.7 ps routed. At SS and TT it has 90.3 and 47.6 ps.

.. code-block:: text

   memory                                                           ff    ss     tt
   gen_lane[2].u_lane/u_estimator/gen_table[0].u_table_ram/u_macro  25.7  90.3   47.6
   gen_lane[2].u_lane/u_estimator/gen_table[3].u_table_ram/u_macro  41.4  96.6   61.7
   gen_lane[2].u_lane/u_estimator/gen_table[1].u_table_ram/u_macro  44.2  114.5  69.7
   gen_lane[2].u_lane/u_estimator/gen_table[2].u_table_ram/u_macro  45.4  118.7  76.6
   gen_lane[3].u_lane/u_estimator/gen_table[3].u_table_ram/u_macro  47.5  134.8  82.0

The rule of DR-9 is thus met before routing and missed by one memory after it. A long delay
chain gains wire delay that the placement estimate does not see. The next step is to measure
the memories again after global routing and shorten a chain that has fallen under 40 ps.

The layout picture of run G (``run_g.png``) has a legend naming each colour. Its placement is
release 1.0's, so lane 1 still spreads over the north band.

.. image:: run_g.png

What was not run: the bench, coverage and mutants (the RTL is release 1.0's), the views and
their checks, and the own checks on run G's layout. Run G is not a clean ``make signoff``:
its early stages are release 1.0's databases and its middle stages the stage test's.

Changes for run H
-----------------

Each change below answers a miss of run G, and each was tried on run G's or release 1.0's
databases before run H.

Port references in the ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^

Run G's worst hold path at FF was read again in a flow session with only FF loaded and
sign-off's own FF extraction. The capturing register's clock arrives at 317.5 ps there, as in
sign-off, but the flow counts the port's input delay from ``u_table_writer/first_data[0]``
at 259.9 ps, where sign-off counts it from a lane 3 register at 256.3 ps. The path reads
+12.0 ps in the flow and +8.4 ps in sign-off, and the ECO, with its 12 ps hold margin, left
it alone. The reference comes from ``at_mean_arrival`` in the constraints, which a flow
session evaluates when it reads them, before the ECO extracts the wires and with SS, TT and
FF together. Sign-off evaluates it after extraction, one corner a session.

``flow/port_references.tcl`` now runs in the ECO after the first extraction. For each clock
and corner it finds the register that sign-off would take, compares its clock arrival with
the session's reference, and lowers the ports' minimum input or output delay by the largest
difference. On run G's final database, with the final SPEF of each corner:

.. code-block:: text

   port_references: clk at ss: reference u_table_writer/first_data[0]$_DFF_P_/CLK, sign-off's gen_lane[3].u_lane/u_llr/distance_zero[66]$_DFF_P_/CLK; inputs +8.0 ps, outputs -8.8 ps
   port_references: clk at ff: reference u_table_writer/first_data[0]$_DFF_P_/CLK, sign-off's gen_lane[3].u_lane/u_llr/gen_slot_q[0].gen_slot_i[1].u_distance/sum[21]$_DFF_P_/CLK; inputs +3.6 ps, outputs -4.7 ps
   port_references: clk: input minimum delay -8.0 ps, output minimum delay -0.0 ps
   port_references: hclk: input minimum delay -0.0 ps, output minimum delay -4.0 ps

The bin path then reads +4.1 ps at FF in the flow, 4.3 ps under sign-off's +8.4 ps, since
one delay serves all three corners and the largest difference (8.0 ps at SS) is taken. The
ECO therefore buffers the bin ports a little more than sign-off needs. Setup at the ports
is left as the constraints give it.

Against release 1.0 the capturing clock of ``beat_data[36]`` arrives 7.5 ps later at FF
(317.5 against 310.0 ps, same extraction rules), spread over every stage of its branch; the
slew at the output of ``clkbuf_1_1_0_clk``, where four delay chains start, is 34.4 ps against
19.1 ps. Which wire causes it was not traced further, since the ECO now sees such a path as
sign-off does.

Memory delay with a routing allowance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Lane 2's first table lost 18.2 ps of input hold between the stage's estimate and the routed
block. Its worst input path starts at ``u_table_writer/second_data[50]``, whose clock runs
through eight tree delay buffers and the register trunk. The placement estimate makes that
launch clock 21.5 ps slower than routed (270.2 against 248.7 ps at FF) and the memory's own
clock, which leaves the tree two buffers in, only 13.1 ps slower (250.4 against 237.2 ps).
The other 23 memories kept their estimate or gained.

The stage now adds or keeps delay only while the estimate leaves 40 ps plus a 20 ps allowance
of input hold slack at FF, and it still fails only under 40 ps. A first try oscillated on
lane 2's second table, where one buffer with its wires was worth 10.3 ps against the 9 ps
step, and stopped after six rounds; a memory that loses a buffer now gets none back. On
release 1.0's ``4_2_macro_clocks.odb`` the stage settles in three rounds with 43 buffers, the
least input hold slack at FF being 41.5 ps on lane 1's first table, which has no chain. The
repair after the tree gives setup +10.3 ps at SS and hold +5.0 ps at FF, as before.

.. list-table:: Hold buffers after the tree by class, at SS with wires estimated
   (``scripts/hold_census.tcl``)
   :header-rows: 1

   * - class
     - release 1.0
     - delay, no allowance (run G)
     - delay with 20 ps allowance (run H)
   * - scan inputs
     - 549
     - 549
     - 549
   * - memory read data
     - 1,969
     - 0
     - 337
   * - ports
     - 677
     - 676
     - 676
   * - functional logic
     - 20
     - 19
     - 19
   * - total
     - 3,215
     - 1,244
     - 1,581

The allowance costs 337 read-data buffers and puts the total 81 over the aim of 1,500. We
keep it, because DR-9's 40 ps is a rule on the routed block and the aim is not.

Setup margin of the ECO
^^^^^^^^^^^^^^^^^^^^^^^

Run G's setup at SS was +12.7 ps before and after its ECO, which sized only paths under its
8 ps margin. The ECO now sizes paths under 16 ps, so that setup can reach release 1.0's
+12.9 ps. Sizing alone is allowed, as before.

Scan-input and port hold buffers
--------------------------------

The two classes left after the tree were read on run H's database after the tree repair
(``4_3_cts_repair.odb``) and before it, one session with SS and FF and wires estimated from
placement. Neither has been changed in the flow yet.

Almost every buffer in both classes pays for clock pessimism that no common-path credit
takes back: a late arrival with the 5% late derate is checked against an early arrival with
the 5% early derate, and the credit covers only the clock path that both registers share.

.. list-table:: Scan-input hold buffers after the tree by hop
   :header-rows: 1

   * - hop
     - hops
     - hops buffered
     - buffers
   * - same clock leaf
     - 7,041
     - 0
     - 0
   * - other leaf, same clock gate
     - 700
     - 11
     - 11
   * - other leaf, other gate
     - 319
     - 136
     - 224
   * - other leaf, one side on the free-running register tree
     - 115
     - 72
     - 257
   * - chain start at a ``scan_in`` port
     - 16
     - 12
     - 54

Three more serve ``scan_en``. The free-running register tree and the gated tree meet only at
the ``clk`` port, where the credit is zero, so a hop between them carries the whole
early-to-late spread; hops whose clocks part at ``clkbuf_0_clk`` get 16 ps of credit at FF.
Distance is not a cause. A trial in a session of its own put each chain's middle leaves in the
order of their clock paths from the root, keeping the first and last leaf and the order inside
each leaf, and ran the tree repair again: 85 scan-input hold buffers against 548, 1,117 in all
against 1,581, setup +10.3 ps at SS and hold +5.0 ps at FF as before. It lengthens the scan
wire that crosses leaves from 8.2 to 19.1 mm, and setup before repair fell from -25.2 to
-55.0 ps at SS, which the repair recovered. It was not placed again or routed.

The port buffers (675) are all on inputs, 603 of them on ``bin_data``. At FF a bin path
has 10.9 ps of data path against 52.3 ps between the capturing register's late clock and the
reference register's early clock, with no credit for the 32.8 ps of early-to-late spread on
the clock path that both share. The bin registers are only 4.6 ps later than the mean at FF,
and even a register at the reference would miss by about 47 ps. Moving the bin registers'
clock gate one level up the tree (14.3 ps early at SS) took ``bin_data`` from 603 to 440
buffers in a trial, but brought the input reorder memories' input hold at FF from 64.4 to
51.9 ps, under the delay stage's 60 ps. The next level up reaches the port skew limit. None
of this is in the flow; the scan order change is the next step, and it needs a full run.

Closure run H
-------------

Run H took the three changes above through routing and sign-off. Commit b42faf7 was cloned
into a folder of its own at eight threads. Release 1.0's databases up to the memory and port
clocks (``4_2_macro_clocks.odb``) and its synthesis were copied in, since no stage before the
memory clock delay changed in content (``flow/settings.tcl`` and ``flow/macro_clocks.tcl``
changed only in comments and new settings of the delay stage), and ``make`` ran every stage
from the delay stage to the GDS and the views with those databases held (``make -o``). The
new timing models were copied to ``views/`` (``make commit-views``), and ``signoff run
signoff/dmap.toml --record`` judged the run and wrote ``signoff.csv``. It gave
**SIGNOFF PASS**: 29 checks passed, among them ``bench``, ``mutants``, ``rebuilt`` (5 of 5),
``drc``, ``lvs`` and ``ir``; ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing
to judge and ``record`` wrote its figures. ``make check-views`` passed (models within 0.001
ps of flat timing, clock-to-output within 0.306 ps). The other own checks were not run on
run H.

.. list-table:: Run H by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - memory clock delay
     - 184 s
     - 43 buffers ahead of 16 memories, three rounds, input hold at FF at least 41.5 ps
   * - repair after the tree, shift hold
     - 409 s, 77 s
     - setup +10.3 ps at SS, hold +5.0 ps at FF
   * - global route
     - 1,712 s
     - no overflow; setup +10.1 ps at SS, hold +14.2 ps at FF (estimated)
   * - detailed route
     - 3,077 s
     - 0 violations
   * - ECO
     - 2,735 s
     - ports' minimum input delay -3.7 ps for ``clk`` (its reference was 3.7 ps late at SS),
       51 hold buffers, 54 cells changed in one round; after its route setup +17.6 ps at SS,
       hold +12.8 ps at SS, +16.9 at TT, +10.3 at FF
   * - final, GDS, views
     - 342 s, then 12 min for the views
     -
   * - sign-off
     - 2,186 s
     - SIGNOFF PASS

.. list-table:: Release 1.0 against run H (sign-off figures unless noted)
   :header-rows: 1

   * - figure
     - release 1.0
     - run H
   * - synthesised cells, cells by unit
     - 96,406, as in ``doc/spec.rst``, "Size"
     - the same netlist
   * - die area, core utilization at sign-off
     - 40,577 um2, 50.8%
     - 40,577 um2, 50.4%
   * - placed cells
     - 103,132
     - 100,789
   * - cell area
     - 13,397 um2
     - 13,226 um2
   * - hold buffers after the tree (census at SS, estimated): scan inputs, memory read
       data, ports, other, total
     - 549, 1,969, 677, 20, 3,215
     - 549, 337, 676, 19, 1,581
   * - hold buffers at the end (census at FF, extracted): scan inputs, memory read data,
       ports, other, total
     - 1,202, 3,257, 734, 162, 5,355
     - 1,169, 980, 737, 85, 2,971
   * - routed wire
     - 519,685 um
     - 514,826 um
   * - power at TT on the workload
     - 168.2 mW
     - 168.0 mW
   * - setup at SS, TT, FF (func)
     - +12.9, +189.9, +268.5 ps
     - +17.6, +197.3, +275.8 ps
   * - hold at SS, TT, FF (func and shift alike)
     - +11.3, +16.3, +12.0 ps
     - +12.8, +16.9, +10.3 ps
   * - ``clk`` port registers from their mean in func at SS (limit 48.8 ps)
     - 31.9 ps
     - 20.0 ps
   * - clock slew at register clock pins (limit 60 ps)
     - 29.1 ps
     - 28.4 ps
   * - IR drop
     - 1.36%
     - 1.36%
   * - least memory input hold at FF, routed (DR-9: 40 ps)
     - 44.9 ps
     - 41.8 ps

Every bar of release 1.1 is met but two aims. The hold buffers after the tree are 1,581
against the aim of 1,500, the cost of the routing allowance, and the trial in "Scan-input
and port hold buffers" shows the way under it. Power moves by 0.2 mW, because hold buffers
are 0.23% of the power at FF. Hold at FF is +10.3 ps, 0.3 ps over the bar, on a scan hop from
lane 2 into lane 3, where the ECO's own figure after its route was the same 10.3 ps.

Release 1.0's setup at TT and FF are read from its release run's report. ``make
memory-hold`` on run H's final database, one corner a session:

.. code-block:: text

   memory_hold: ff, 24 memories, worst input hold 41.8 ps, wires from 6_final_ff.spef
   memory_hold: ss, 24 memories, worst input hold 95.9 ps, wires from 6_final_ss.spef
   memory_hold: tt, 24 memories, worst input hold 61.5 ps, wires from 6_final_tt.spef

The worst is lane 1's first table, which has no delay chain. Lane 2's first table, 25.7 ps in
run G, keeps 57.0 ps. Every memory keeps DR-9's 40 ps on the routed block.

.. code-block:: text

   worst paths, run H (scripts/path_excerpt.py on the sign-off reports)
   func SS setup  17.6  gen_lane[2].u_lane/u_estimator/coefficients[32] -> gen_lane[2].u_lane/u_estimator/r3_i[10]
                  21.9  gen_lane[1].u_lane/u_estimator/upper_i[0]       -> gen_lane[1].u_lane/u_estimator/r3_i[10]
                  24.7  gen_lane[1].u_lane/u_estimator/upper_i[2]       -> gen_lane[1].u_lane/u_estimator/r3_i[12]
   func SS hold   12.8  u_in_reorder/gen_bank[0].u_buffer_ram/u_macro   -> u_in_reorder/edge_first[52]
                  12.9  gen_lane[0].u_lane/u_estimator/gen_table[2].u_table_ram/u_macro -> gen_lane[0].u_lane/u_estimator/centroids[118]
                  13.7  u_in_reorder/gen_bank[0].u_buffer_ram/u_macro   -> u_in_reorder/edge_first[64]
   func FF setup 275.8  bin_valid -> u_schedule/slot[5] (and two more from bin_valid)
   func FF hold   10.3  gen_lane[2].u_lane/u_estimator/p3_q[12]         -> gen_lane[3].u_lane/u_estimator/coefficients[4]
                  12.0  u_write_queue/_1344_                            -> u_write_queue/read_gray[0]
                  12.2  gen_lane[2].u_lane/u_estimator/r_i[10]          -> gen_lane[3].u_lane/u_estimator/r_i[0]
   shift SS setup 455.8, shift FF setup 684.8 (u_write_queue/gen_entry[2].word[64] -> u_write_queue/_1344_);
   shift hold as func at SS and FF

The bin port paths, the worst at FF in run G, are no longer among the three worst. The picture
of run H (``run_h.png``) names each colour. Its placement is release 1.0's, so lane 1 still
spreads over the north band (see "Lane placement regions").

.. image:: run_h.png

Run H is not a clean ``make signoff``: its stages before the memory clock delay are release
1.0's databases. ``make own-checks`` ran later on run H's build: 12 of 12
passed (``check-views`` 1,052 s, ``check-views-bad`` 1,002 s, ``check-scan`` 247 s). The clean
release run of the commit that holds run H's views follows.

Release run: release 1.1
------------------------

One ``make setup && make release`` from a clean clone of commit cb03cd4 beside the locked
limits, at eight threads, with an empty build folder. ``make release`` is ``make signoff``
with ``signoff run signoff/dmap.toml --release`` in it: every stage from synthesis to the
views, the sign-off run under the release bars, then the own checks. The commit holds run
H's committed views and figures and names the views under ``[[rebuilt]]``. The run started
at 12:44 and gave its sign-off verdict at 17:10, 4 h 26 min later; closure run I below and its measurements ran
beside it at lower priority from 12:45 on, so some of its stage times are longer than run
H's.

.. list-table:: Release run by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 9 min
     -
   * - floorplan to detailed placement
     - 1,374 s (global placement 925 s)
     - every stage log equal to release 1.0's release run, times aside
   * - clock tree, memory and port clocks
     - 139 s, 1,213 s
     - logs equal to release 1.0's
   * - memory clock delay, repair after the tree, shift hold
     - 190 s, 446 s, 97 s
     - logs equal to run H's: 43 buffers ahead of 16 memories, 1,581 hold buffers after the
       tree, 11 in shift
   * - global route, fill
     - 2,022 s, 53 s
     - logs equal to run H's: no overflow, 1,328 hold buffers
   * - detailed route
     - 3,208 s
     - log equal to run H's: 0 violations
   * - ECO
     - 2,763 s
     - log equal to run H's: 51 hold buffers, one round
   * - final, GDS, views
     - final 480 s; timing views 120, 101 and 97 s, one session each
     - final DEF and netlist equal to run H's byte for byte; the abstract and the three
       timing models equal the committed ones byte for byte
   * - sign-off run
     - 2,092 s
     - SIGNOFF PASS under the release bars

.. code-block:: text

   signoff run signoff/dmap.toml -j 8 --release
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of the 94 figures in its ``report.json`` equals run H's, but for the RTL
simulation's run time (6.30 s against 5.13 s). So run H's figures stand for release 1.1:
setup +17.6 ps at SS, hold +12.8 ps at SS, +16.9 at TT and +10.3 at FF, ``clk`` port
registers at most 20.0 ps from their mean at SS, clock slew 28.4 ps, cell area 13,226 um2,
100,789 placed cells, 514,826 um of wire, IR drop 1.36%, power 168.0 mW. ``record`` compared
17 figures with ``signoff.csv`` (run H's) and ``rebuilt`` found the committed
``views/dmap.lef``, ``dmap_ss.lib``, ``dmap_tt.lib``, ``dmap_ff.lib`` and ``dmap_pins.csv``
equal to those that the run built again.

The own checks passed 12 of 12 and the run's exit status was 0 (``rc=0`` at 17:57, 5 h 13 min
after the start). ``make check-views`` (1,043 s) wrote a report equal to run H's but for its
session times, and ``make check-views-bad`` (1,102 s) saw the check fail on its damaged copy.

.. code-block:: text

   check-scan               pass    201 s
   check-views              pass   1043 s
   check-views-bad          pass   1102 s
   own checks: 12 of 12 pass
   SIGNOFF PASS dmap: 30 passed; not applicable: frozen, antenna, levels, faults

Closure run I: scan leaves in clock-tree order
----------------------------------------------

Run I tried the fix for the scan-input hold buffers of "Scan-input and port hold buffers" as
a full run. ``flow/scan_order.tcl`` with ``scan_leaf_order`` set to ``tree`` (``make ...
SCAN_LEAF_ORDER=tree``) visits the leaves between each chain's first and last in the order of
their clock paths read from the root, so that neighbouring leaves part as low in the tree as
the chain allows; the first and last leaf and the flops inside each leaf keep their order.
The default, ``first``, is release 1.1's order, and the release keeps it: run I came after
the release commit and has no release run of its own.

Run I ran the change as a commit of its own, at eight threads, on run H's databases up to the
memory clock delay (``4_2_memory_delay.odb``), since the change touches only the repair after
the tree. Every stage from there to the GDS, the views, ``make commit-views`` in its own
folder, and ``signoff run signoff/dmap.toml --record`` followed. It ran beside the release
run at lower priority. The setting was then added to the flow; on run H's
``4_2_memory_delay.odb`` the repair stage with ``SCAN_LEAF_ORDER=tree`` wrote a log equal to
run I's, and with the default a log equal to run H's (times and the new line naming the order
aside).

It gave **SIGNOFF PASS**: 29 checks passed, ``rebuilt`` 5 of 5 on its own committed views,
and ``record`` wrote its figures in its own folder, not here. Its views and figures are not
committed: ``views/`` and ``signoff.csv`` stay release 1.1's.

.. code-block:: text

   figures: bench_latency_cycles=75 bench_bins_per_cycle=3.7682 synth_cells=96406 die_area_um2=40577
   core_area_um2=39687 cell_area_um2=13174 wire_length_um=5.2539e+05 power_mw=167.99
   period_ns=0.97656 setup_slack_ns=0.018327 hold_slack_ns=0.011118 timed_endpoints=36266
   exceptions=15 excepted_endpoints=3694 max_delays_ns=0.97656
   SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Run I by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - repair after the tree, shift hold
     - 431 s, 72 s
     - 4,568 leaf changes along the chains before, 1,150 after, as in run H; setup before
       repair -55.0 ps at SS (run H -25.2), after it +10.3 ps; hold +5.1 ps at FF
   * - global route
     - 1,892 s
     - no overflow, 682,887 um of wire (run H 672,562); 1,025 hold buffers (run H 1,328);
       setup +8.9 ps at SS, hold +14.8 ps at FF (estimated)
   * - detailed route
     - 3,475 s
     - 0 violations, 525,322 um (run H 514,785)
   * - ECO
     - 2,894 s
     - 31 hold buffers, 38 cells changed in one round; after its route setup +18.3 ps at SS,
       hold +12.8 ps at SS, +18.7 at TT, +11.1 at FF
   * - final, GDS, views
     - 475 s, then 12 min for the views
     -
   * - sign-off
     - 1,986 s
     - SIGNOFF PASS

.. list-table:: Run H (release 1.1) against run I (sign-off figures unless noted)
   :header-rows: 1

   * - figure
     - run H, release 1.1
     - run I
   * - hold buffers after the tree (census at SS, estimated): scan inputs, memory read
       data, ports, other, total
     - 549, 337, 676, 19, 1,581
     - 85, 337, 676, 19, 1,117
   * - hold buffers at the end (census at FF, extracted): scan inputs, memory read data,
       ports, other, total
     - 1,169, 980, 737, 85, 2,971
     - 390, 981, 737, 76, 2,184
   * - placed cells
     - 100,789
     - 100,034
   * - cell area
     - 13,226 um2
     - 13,174 um2
   * - routed wire
     - 514,826 um
     - 525,389 um (+2.1%)
   * - power at TT on the workload
     - 168.0 mW
     - 168.0 mW
   * - setup at SS, TT, FF (func)
     - +17.6, +197.3, +275.8 ps
     - +18.3, +178.7, +262.2 ps
   * - hold at SS, TT, FF (func and shift alike)
     - +12.8, +16.9, +10.3 ps
     - +12.8, +18.7, +11.1 ps
   * - ``clk`` port registers from their mean in func at SS (limit 48.8 ps)
     - 20.0 ps
     - 21.2 ps
   * - clock slew at register clock pins (limit 60 ps)
     - 28.4 ps
     - 29.7 ps
   * - IR drop
     - 1.36%
     - 1.36%
   * - least memory input hold at FF, routed (DR-9: 40 ps)
     - 41.8 ps
     - 46.0 ps (SS 102.1, TT 66.5)

Run I meets the aim of at most 1,500 hold buffers after the tree, with 1,117, and every bar
that run H meets. The cost is wire: the hops between leaves are longer, and the routed wire
grows by 10.6 mm (2.1%), which is over the 2% that the sign-off record allows against
release 1.1's figures. So run I can only be released from a commit that records its own
figures and commits its views, followed by a release run of that commit. Setup at TT and FF
fall by 19 and 14 ps and stay far above zero; setup at SS rises by 0.7 ps.

.. code-block:: text

   worst paths, run I (scripts/path_excerpt.py on the sign-off reports)
   func SS setup  18.3  gen_lane[1].u_lane/u_estimator/upper_i[0]       -> gen_lane[1].u_lane/u_estimator/r3_i[10]
                  20.7  gen_lane[2].u_lane/u_estimator/coefficients[32] -> gen_lane[2].u_lane/u_estimator/r3_i[10]
                  22.8  gen_lane[1].u_lane/u_estimator/upper_i[0]       -> gen_lane[1].u_lane/u_estimator/r3_i[12]
   func SS hold   12.8  u_in_reorder/gen_bank[0].u_buffer_ram/u_macro   -> u_in_reorder/hold_first[165]
                  14.3  u_in_reorder/gen_bank[0].u_buffer_ram/u_macro   -> u_in_reorder/edge_first[52]
                  14.4  u_in_reorder/gen_bank[0].u_buffer_ram/u_macro   -> u_in_reorder/hold_first[92]
   func FF setup 262.2  bin_valid -> u_schedule/slot[5] (and two more from bin_valid)
   func FF hold   11.1  gen_lane[1].u_lane/u_llr/class_q[6]             -> gen_lane[3].u_lane/u_estimator/sample_loading[0]
                  12.2  gen_lane[3].u_lane/u_estimator/sample[3]        -> gen_lane[3].u_lane/u_cancel_loop/corrected_i[9]
                  12.2  u_table_writer/bit_loading[13]                  -> u_table_writer/bit_loading[591]
   shift SS setup 451.2, shift FF setup 679.7 (u_write_queue/gen_entry[2].word[64] -> u_write_queue/_1344_);
   shift hold as func at SS and FF

The census is ``make hold-census`` (FF, extracted) and ``make hold-census
HOLD_ODB=build/flow/4_3_cts_repair.odb HOLD_SPEF= HOLD_CORNER=ss`` on run I's build, and the
memory figures ``make memory-hold``. The picture (``run_i.png``) shows the same placement as
run H; only scan wiring and repair buffers differ.

.. image:: run_i.png

Own checks on run I's build: ``make check-scan`` passed (8,191 of 8,191 scan flops on the
chains, all 16 chains shift in simulation of the final netlist), and so did ``make
check-floorplan-final``, ``check-slvt`` and ``check-withdrawn``. Not run on run I:
``check-views`` (its models differ from the committed ones, which are release 1.1's), the
checks' bad inputs, and a release run.
