Closure
=======

Pass G (``runs/full_pass.rst``) passed every sign-off check but the cell goal, but it was put
together from stages run in three clones at 7 and 8 threads, and its hold at FF was +0.1 ps.
Closure makes it one run of one commit that a rebuild repeats. Before that run we measured
pass G and pass H again, one corner per session with the flow's own loading
(``flow/load.tcl``) and the flow's extraction.

How far the flow lies from sign-off
-----------------------------------

The flow's SPEF and the sign-off command's own extraction of pass G have the same content
(the headers and the escaping of eight net names aside), so the parasitics add nothing.

.. list-table:: Pass G, the flow's figures against sign-off's (ps)
   :header-rows: 1

   * - figure
     - flow, one corner per session
     - sign-off
   * - func setup at SS
     - +16.72
     - +16.72
   * - func hold at FF
     - +0.09
     - +0.09
   * - func hold at SS, TT
     - +5.34, +5.35
     - +5.35, +5.35
   * - shift hold at SS, TT, FF
     - +29.8, +14.0, +3.5
     - +5.3, +5.3, +0.1

In func the flow and sign-off agree to 0.01 ps, so the ECO needs no margin for the
difference between the two. In shift the flow's figures are optimistic and cannot stand in
for sign-off's: with ``scan_en`` at 1 OpenSTA drops the conditional data hold checks of the
scan flops, so the memory read path that sets sign-off's +5.3 ps is not timed. The same paths
are timed in the flow's own mode, which leaves ``scan_en`` free, so the ECO repairs them
there. The margin that the ECO needs comes instead from its own new route. After repair to
12 ps on the extracted wires, pass G's new route ended at +0.1 ps at FF, and pass H's moved
one memory read path at SS by -23.3 ps. The route of every wire, clock nets included, moves
the clock arrivals by up to 19 ps.

Pass H's misses
---------------

Pass H kept the clock gates off the leaf step and missed hold at SS by 2.2 ps on
``u_in_reorder/gen_bank[2].u_buffer_ram/u_macro/rdata_out[42]`` to
``u_in_reorder/edge_first[20]``, and slew at four memory clock buffers. Neither miss comes
from the leaf step itself.

.. list-table:: The memory read path in passes G and H (ps, SS unless named)
   :header-rows: 1

   * - database
     - memory clock
     - capture clock
     - hold buffers
     - slack at SS
     - slack at FF
   * - pass G, before the ECO
     - 318.4
     - 558.7
     - 2
     - +25.2
     -
   * - pass G, final
     - 323.0
     - 560.8
     - 2
     - +38.9
     - +79.7
   * - pass H, before the ECO
     - 316.2
     - 548.0
     - 1
     - +21.1
     -
   * - pass H, final
     - 321.8
     - 566.9
     - 1
     - -2.2
     - +57.2

- The memory takes the same tap in both passes, and no leaf-step buffer stands in front of
  ``u_gate_edge_first`` in either. The path differs by one hold buffer that pass G's global
  route added and pass H's did not.
- Pass H's ECO saw +21.1 ps, above its 12 ps margin, and left the path alone. Its new route
  of every wire then moved the capture clock by +18.9 ps and the memory clock by +5.6 ps, and
  took 3.9 ps off the data, -23.3 ps in all. The ECO did not report hold at SS.
- The read data sees the memory clock 157 ps ahead of its capture register at FF and 245 ps
  at SS, since the memory's one typical view gives the same clock-to-output at every corner
  while the tree slows down. SS therefore binds on every memory read path.
- The slew misses (322.8 to 324.2 ps against 320) are at the four output-buffer memories'
  clock buffers, which hang on the root net ``clknet_0_clk`` 151 to 205 um from its driver.
  No tap was early enough for their 55 ps lead, so the memory clock step took the root. The
  ECO's new route made that net 19% longer (62.5 fF against 52.4), and nothing repairs slew
  on clock nets.

So keeping the gates off the leaf step was not what failed. It left the rest of the tree as
it was and improved port skew (41.4 ps against 44.9 at SS), but the closure run keeps pass
G's leaf step, because its clock figures are the ones signed off and the change alone
gives no hold or slew benefit. The two real causes are the ECO's new route and its blindness
at SS, and the ECO now judges SS, TT and FF.

Hold buffers
------------

Pass G holds 10,886 hold buffers (instances named ``hold`` by the repair, all BUFx2),
counted from the database. The stage logs undercount them, since ``RSZ-0032`` reports only
the repair's last pass: global routing printed 38 where it added 4,392.

.. list-table:: Pass G's hold buffers by the endpoints they serve
   :header-rows: 1

   * - class
     - buffers
     - after the tree / global route / ECO
     - area (um2)
     - power (uW, TT)
     - binding corner
   * - scan inputs
     - 4,745
     - 1,825 / 2,761 / 156
     - 345.9
     - 258.1
     - FF (96%)
   * - memory inputs
     - 0
     -
     -
     -
     -
   * - memory read data
     - 4,965
     - 3,640 / 1,316 / 9
     - 361.9
     - 515.2
     - SS (98%)
   * - ports
     - 948
     - 768 / 177 / 0
     - 69.1
     - 368.2
     - FF (92%)
   * - functional logic
     - 228
     - 36 / 138 / 48
     - 16.6
     - 20.5
     - FF (86%)
   * - total
     - 10,886
     -
     - 793.6 (5.8% of the cell area)
     - 1,162 (5.5% of the cells' power)
     -

- Scan inputs. 4,626 of the 4,745 sit on hops between flops on different clock leaves.
  The nominal skew of such a hop is small (median 0, 10% to 90% within 3.8 ps), but only the
  common part of the two clock paths gets its pessimism removed, so the 5% derate on the rest
  costs about 6 ps: unbuffered, a hop within one leaf has a median hold slack of 18.3 ps at FF
  and a hop between leaves 11.9 ps. The chains were stitched by placement before the tree,
  and 4,566 of their 8,175 hops changed leaf. ``flow/scan_order.tcl`` now stitches each chain
  again after the tree so that it visits each of its leaves once (1,148 changes on pass G's
  tree). On pass G's tree the repair after the tree then inserted 4,949 hold buffers instead
  of 6,269, and the chains shifted in simulation on that netlist.
- Memory read data. Each memory's clock is set to lead the registers that drive its inputs
  by 55 ps at FF (at least 40, DR-9), but its read data is captured by lane registers on
  gated trees 75 to 170 ps later. With the memories' single typical view, the read paths
  bind at SS. Their inputs keep 73 to 120 ps of hold slack at FF, far above the 40 ps that
  DR-9 asks, so choosing each memory's tap from the measured slack on both sides would remove
  most of this class (about 4,900 buffers by a first-order model). That changes the rule that
  DR-9 set and is not in the closure run.
- Ports. 834 of the 948 are on ``bin_data``, whose minimum input delay is 0 against the
  registers' mean clock arrival.
- Margins. Global routing repairs hold to 15 ps. 96% of the scan buffers it added were on
  hops that the estimate put between 5 and 15 ps, but lowering the margin is not safe while
  the ECO routes every wire again. The hold cells HB1xp67 to HB4xp67 are barred by the
  platform's ``*xp*`` pattern.

The class figures come from an own script run on each final database (``make
hold-census``); the split by stage and the causes come from instance lists of the stage
databases and path reports.

Closure run A
-------------

``make setup`` and ``make signoff`` ran in a clean clone of commit 5e0f4cf beside the locked
limits, with eight threads for every stage. Placement and the tree came out as in pass G, and
the new scan order then gave the repair after the tree 4,949 hold buffers instead of 6,269.

.. list-table:: Stages of run A
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - about 17 min
     - as pass G
   * - clock tree, memory and port clocks
     - 268 s
     - port registers at most 34.7 ps from the mean at SS; no memory leads by less than 40 ps
   * - repair after the tree, shift hold
     - 211 s, 41 s
     - scan order 4,566 to 1,148 leaf changes; 4,949 hold buffers; setup +10.3 ps, hold
       +4.6 ps at FF; shift hold +1.8 ps at FF
   * - global route
     - 1,244 s
     - setup -3.5 ps, hold +10.1 ps (estimated)
   * - detailed route
     - 1,289 s
     - 0 violations, 17.8 GB
   * - ECO
     - 2,969 s
     - before: setup -5.4 ps at SS, hold +5.5 at SS, +14.4 at TT, -6.2 at FF; round 1 (91
       cells): setup +8.5, hold +3.5, +8.2, +1.5; round 2 (48 cells): setup +8.0, hold +12.5,
       +14.6, +8.3; 23.9 GB

The second round met its targets in the flow's own figures, which sign-off then confirmed for
timing: setup +8.0 ps at SS and hold +8.3 ps at FF, +12.5 ps at SS, in func and shift.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 675 s
        fail port_skew/func/SS/clk: 0.049278 ns (at most 0.048828), u_in_reorder/beat_data[11]$_DFF_P_/CLK
        at 0.574, mean 0.5247; 12 of 229 port registers over
   FAIL  drc          2 of 7 items passed, 931 s
        fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 40.077 um, ...
        fail rule/V1.M2.EN.2: 25603 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   FAIL  routing      4 of 19 items passed, 949 s
        fail rules/Min_Area/M2: 22028 in .../routing/violations.txt ...
   SIGNOFF FAIL dmap (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults

- The final database had lost the router's patches and held short stubs without end
  extension (12,269 in the final DEF against 4,721 in pass G's). They broke V1 enclosure,
  minimum area and corner spacing by the thousand, and KLayout streamed 8 of them without the
  extension that the database gives them. We first took the second round's detailed route
  over kept wires for the cause, and commit 84cdf84 takes out every signal wire in every
  round. Run B showed that this was not the cause (below).
- Port skew missed by 0.45 ps at SS. The ECO's new route of the clock nets moves the port
  registers' arrivals by several picoseconds, and the placement stage leaves them 34.7 ps
  from the mean against a limit of 48.8.
- The own checks of run A were stopped after the first two passed, when run B began in the
  same clone.

Closure run B
-------------

Commit 84cdf84 was pulled into the same clone and ``make signoff`` ran again. The stages up
to detailed routing were kept from run A, since their inputs had not changed, so run B is no
clean run of one commit. Its ECO took 3,716 s: round 1 as in run A, round 2 (48 cells) with
every wire routed again along the session's guides, ending at setup +4.1 ps at SS (under the
5 ps target) and hold +6.7, +14.1 and +7.8 ps at SS, TT and FF.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 825 s
        fail port_skew/func/SS/clk: 0.049499 ns (at most 0.048828), u_in_reorder/beat_data[9]$_DFF_P_/CLK
        at 0.5754, mean 0.5259; 22 of 229 port registers over
   FAIL  drc          2 of 8 items passed, 885 s
        fail rule/V1.M2.EN.2: 25565 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   FAIL  routing      4 of 18 items passed, 1033 s
   SIGNOFF FAIL dmap (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults

The same errors came back, so we read the databases. ``5_4_eco_routed.odb``, written right
after the ECO's last detailed route, holds 168,263 patch rectangles and 4,771 ends without
extension, as clean as the first detailed route (168,455 and 4,675). The same database after
one ``extract_parasitics`` holds 337 and 12,204: OpenRCX orders every wire again in place and
drops the router's patches. The new ECO extracts after its last route to judge the result,
and wrote the database after that, while the old ECO and the final stage write it first.
``flow/eco.tcl`` now writes the database before each extraction. This has not yet run.

.. list-table:: Sign-off slack of run B (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +4.1
     - +6.7
   * - func FF
     - +275.7
     - +7.8
   * - shift SS
     - +443.6
     - +6.7
   * - shift FF
     - +675.9
     - +7.8

.. code-block:: text

   worst paths, run B (scripts/path_excerpt.py on the sign-off reports)
   func SS setup   4.1  u_in_reorder/present_rotation[1]       -> gen_lane[2].u_lane/u_estimator/upper_i[1]
                  14.3  gen_lane[1].u_lane/u_estimator/upper_i[0] -> gen_lane[1].u_lane/u_estimator/r3_i[10]
                  15.0  gen_lane[1].u_lane/u_estimator/upper_i[0] -> gen_lane[1].u_lane/u_estimator/r3_i[12]
   func SS hold    6.7  u_in_reorder/gen_bank[3].u_buffer_ram/u_macro -> u_in_reorder/hold_first[5]
                   8.8  u_in_reorder/gen_bank[3].u_buffer_ram/u_macro -> u_in_reorder/hold_second[5]
                  11.4  gen_lane[0].u_lane/u_llr/exponent[2]    -> u_in_reorder/loading_l[10]
   func FF hold    7.8  gen_lane[1].u_lane/u_llr/llr_tone[8]    -> u_out_reorder/even_second[28]
                   8.9  gen_lane[1].u_lane/u_llr/llr_tone[6]    -> u_out_reorder/even_second[26]
                  11.2  gen_lane[1].u_lane/u_llr/llr_tone[6]    -> u_out_reorder/even_first[26]
   func FF setup 275.7  bin_valid -> u_schedule/slot[5] (and two more from bin_valid)
   shift SS setup 443.6, shift FF setup 675.9 (u_write_queue/gen_entry[2].word[64] -> u_write_queue/_1344_);
   shift hold as func at SS and FF

.. list-table:: Hold buffers, pass G against run B (``make hold-census``, FF, 0.1 toggles a cycle)
   :header-rows: 1

   * - class
     - pass G
     - run B
     - area pass G, run B (um2)
     - power pass G, run B (uW)
   * - scan inputs
     - 4,745
     - 1,243
     - 345.9, 90.6
     - 484.6, 137.6
   * - memory inputs
     - 0
     - 0
     -
     -
   * - memory read data
     - 4,965
     - 4,895
     - 361.9, 356.8
     - 558.2, 550.1
   * - ports
     - 948
     - 948
     - 69.1, 69.1
     - 105.8, 106.7
   * - functional logic
     - 228
     - 269
     - 16.6, 19.6
     - 32.0, 36.6
   * - total
     - 10,886
     - 7,355
     - 793.6, 536.2
     - 1,180.6, 831.1

During the own checks, ``make check-views`` ran the final stage and the views again, because
a dry run of ``make`` from another checkout had refreshed the stage stamps of this build
folder and dated the ECO's database ahead of the final one. The final stage only reads the
ECO's database, so its output is the same, but the views that the check read were built a
second time. ``check-views`` passed (481 s) and ``check-views-bad`` failed the damaged copy
as it must (466 s): own checks 12 of 12 pass.

Cell area fell from 13,800 to 13,542 um2 and the power on the sign-off workload from 168.6
to 168.5 mW. Timing, electrical limits, IR drop, crossings, equivalence, gate simulation,
power and the record check passed, and so did all 12 own checks.

What is left for the next run:

- One clean ``make signoff`` of the commit that writes the ECO's database before its
  extraction, beside the locked limits.
- Port skew: 49.5 ps at SS against 48.8. The port registers are placed within 34.7 ps of the
  mean at SS, and the ECO's new route of the clock nets adds the rest. Tighter placement of
  the port registers' taps (``flow/port_clocks.tcl`` works to 15 ps) or an ECO that keeps the
  clock routes is the fix.
- Setup at SS came to +4.1 ps after the second round's new route, under the 5 ps target.

Port registers behind a clock gate
----------------------------------

Runs A and B missed port skew at SS by 0.45 and 0.7 ps, on ``u_in_reorder/beat_data``. These
88 registers take ``bin_data`` and sit behind one clock gate, ``u_in_reorder/u_gate_beat``,
that clocks nothing else. The port clock step moved only free-running port registers and left
gated ones behind their gates: the beat group came 34.2 ps late at placement (the stage's
worst port register, 34.7 ps), and routing added about 15 ps.

``flow/port_clocks.tcl`` now treats a gate whose registers are mostly port registers as it
treats a free group's buffer: it moves the gate's clock input to the free-running tap that
brings the group nearest the mean at SS, then measures and corrects. Gates that mostly clock
other registers stay (two lane pipeline gates, with 6 of 1,515 and 3 of 1,505 port
registers). On the tree of closure run D (and of run C, the same at four threads):

.. code-block:: text

   port_clocks: gate u_in_reorder/u_gate_beat/u_macro: 88 port registers of 88, +34.2 ps from the mean at SS
   port_clocks: round 1, 7 taps changed, 0 groups outside 15.0 ps of the mean at SS
   port_clocks: port registers at most 21.5 ps from the mean at SS, 20.9 ps at FF
   port_clocks: 0 memories lead their registers by less than 40 ps at FF

The beat group now lies +7.5 ps from the mean at SS and +4.5 ps at FF, and the stage's worst
port register 21.5 ps from it, against 34.7 ps before.

Closure run C
-------------

A clean clone of commit 99d68fd (the ECO that writes its database before extracting) was
started beside the locked limits on a new machine, and stopped in detailed routing once the
port fix above made it a run that could not sign off, so that run D had the machine to
itself. Its global route ended at setup -3.5 ps and hold +10.1 ps at FF (estimated), as in
run A, and took 2,796 s, against 1,244 s for run A on the earlier machine; run D's took
2,722 s, mostly alone, so the new machine is about half as fast on this stage.

Closure run D
-------------

A clean clone of commit 08281ae (the port fix above) ran ``make setup`` and ``make signoff``
beside the locked limits, with eight threads for every stage, and was stopped in the ECO's
first detailed route: the ECO's first report showed four clock-net slew misses that no stage
repairs, so the run could not sign off (below).

.. list-table:: Stages of run D
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan to detailed placement
     - 1,139 s (global placement 724 s)
     - as run A
   * - clock tree, memory and port clocks
     - 152 s, 356 s
     - port registers at most 21.5 ps from the mean at SS, 20.9 ps at FF
   * - repair after the tree, shift hold
     - 494 s, 81 s
     - 4,807 hold buffers; setup +10.3 ps at SS, hold +2.6 ps at FF; shift hold +1.8 ps at FF
   * - global route
     - 2,722 s
     - no overflow; setup +9.5 ps, hold +14.7 ps at FF (estimated)
   * - detailed route
     - 3,279 s
     - 0 violations, 17.3 GB
   * - ECO, before repair (extracted)
     - 
     - setup +20.3 ps at SS; hold -5.1 ps at SS, +7.3 at TT, -9.4 at FF; 4 slew misses
   * - ECO round 1, after repair
     - stopped in its detailed route
     - 315 hold buffers and 6 others; setup +20.3, hold +12.0 at SS and FF, +17.5 at TT;
       the same 4 slew misses

The stage times are about twice run A's: the new machine is slower (run D ran alone from
global routing on).

The four misses are at the input of the clock buffers of the four output-buffer memories,
which hung on the root net ``clknet_0_clk``. An own probe (OpenROAD, run D's routed database,
its own extraction, all three corners loaded) read:

.. code-block:: text

   macro_clock_u_out_reorder_gen_bank_3__u_buffer_ram_u_macro/A  320.00  332.40  -12.40 (VIOLATED)
   macro_clock_u_out_reorder_gen_bank_0__u_buffer_ram_u_macro/A  320.00  332.04  -12.04 (VIOLATED)
   macro_clock_u_out_reorder_gen_bank_1__u_buffer_ram_u_macro/A  320.00  331.02  -11.02 (VIOLATED)
   macro_clock_u_out_reorder_gen_bank_2__u_buffer_ram_u_macro/A  320.00  330.85  -10.84 (VIOLATED)

The root net ran from its BUFx16f at (120.7, 96.9) um to six memory buffers at x = 9 um and
x = 185 to 245 um, beside the tree's two first buffers. A BUFx24 in its place brought the
worst only to 324.6 ps, so the wire, not the driver, is the cause. The same net was the slew
cause of pass H's misses, and in runs A and B it stayed just under the limit.

Root branches
-------------

The memory clock step no longer offers the root net as a tap. It adds two root branches
instead, each a BUFx16f beside the tree's root on the ``clk`` port's net, one for memories
east of the root and one for those west of it; a branch that no memory takes is removed. A
memory still short of its lead after the rounds tries its branch once and keeps it only if
the measured lead grows. The port clock step also keeps each group's best measured tap,
since its rounds could leave a group worse than an earlier round (one group of 2 registers
ended at -59.8 ps in a trial on run D's tree).

A trial of the root branches on run D's tree (stage ``macro_clocks`` in a scratch folder at
eight threads, then the following stages by hand from the same scripts) gave:

.. code-block:: text

   macro_clocks: 3 memories short of the lead tried their root branch, 3 kept it
   macro_clocks: root branches kept (memories): east 4, west 1; root net loads: 2

.. list-table:: Memory clock lead at FF, run D's tree against the trial (ps, 40 asked)
   :header-rows: 1

   * - memory
     - run D (root net)
     - trial (root branches)
   * - ``u_out_reorder`` banks 0 to 3
     - 0.3 to 0.9
     - 35.7 to 40.0
   * - lane 3 table 1
     - 14.2
     - 45.5
   * - every other memory
     - 42.9 to 77.0
     - 42.6 to 76.3

With its far loads gone the root net drives only the tree's two first buffers, and the mean
clock arrival of the registers came 25 ps earlier at SS (514.2 ps against 539.3).

The hold repair after the tree then added 3,191 hold buffers, against 4,807 in run D, with
setup +10.3 ps at SS and hold +5.0 ps at FF (``cts_repair`` in the trial).

The faster tree moved every free port group, and the port clock step, as it stood, left one
group of 2 registers 34.8 ps from the mean at SS: no tap within reach brought it nearer with
its buffer in front, and its rounds swung between +34.8 and -59.8 ps. Two more steps were
added: a group goes back to its own leaf where that was nearer the mean than any round, and a
group still late at its best tap tries its registers straight on that tap's net. Run again on
the same tree (four threads):

.. code-block:: text

   port_clocks: 1 groups returned to the tap of their best round
   port_clocks: group port_clock_clknet_leaf_22_clk_regs straight on clknet_2_3_0_clk_regs: +27.4 ps from the mean at SS, against +34.8 behind its buffer
   port_clocks: port registers at most 23.7 ps from the mean at SS, 30.3 ps at FF

That leaves 18.5 ps of the 48.8 ps limit for routing, which moved the port registers by up
to 15 ps in runs A and B. The trial's later stages ran with the port step before these two
additions.

The trial's global route (1,891 s) ended with no overflow, setup +6.3 ps at SS and hold
+14.8 ps at FF after repair (run D: +9.5 and +14.7 ps), and its report of slew, capacitance
and fanout violators (``reports/global_route_electrical.txt``, on the global route's
parasitics) is empty. Run D's same report listed the four memory clock buffers at 324.2 to
326.3 ps, which came to 330.9 to 332.4 ps once routed. The trial's detailed route was not
finished in this session, so the root branches are not yet shown on routed wires.

What is left for the next run:

- One clean ``make signoff`` of the commit with the root branches, beside the locked limits.
  On this machine it takes about five to six hours at eight threads (run D: global route
  2,722 s, detailed route 3,279 s, the ECO about twice run A's 2,969 s), so it is to start
  first in a session.
- The ECO's database written before its extraction, the root branches on routed wires, and
  port skew after routing (23.7 ps at SS and 30.3 ps at FF at placement) are each shown only
  by that run.

Closure run E
-------------

One ``make setup && make signoff`` from a clean clone of commit 92c66e2 beside the locked
limits, at eight threads, started with an empty build folder: every stage from synthesis to
the views, the sign-off run and the own checks, nothing carried from another run or run by
hand. Its verdict is **SIGNOFF FAIL**, on two checks: ``clocks`` and ``record``.

.. list-table:: Closure run E by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan to detailed placement
     - 1,032 s (global placement 661 s)
     - as run D
   * - clock tree, memory and port clocks
     - 118 s, 684 s
     - root branches east 4, west 1; 0 memories under 40 ps of lead at FF after the port
       step; port registers at most 23.7 ps from the mean at SS, 30.3 ps at FF
   * - repair after the tree, shift hold
     - 378 s, 81 s
     - 3,203 hold buffers (run D: 4,807); setup +10.3 ps at SS, hold +5.0 ps at FF
   * - global route
     - 1,924 s
     - no overflow; setup +6.3 ps at SS, hold +14.8 ps at FF (estimated); no slew,
       capacitance or fanout violator
   * - detailed route
     - 2,901 s
     - 0 violations, 17.5 GB
   * - ECO, before repair (extracted)
     -
     - setup +9.8 ps at SS; hold +3.8 ps at SS, +3.1 at TT, -0.2 at FF; 0 slew,
       capacitance or fanout violations (run D: 4)
   * - ECO round 1
     -
     - 68 hold buffers and 5 others; after its route setup +16.8 ps, hold +8.6 ps at SS and
       -3.8 ps at FF
   * - ECO round 2
     - 7,200 s for both rounds
     - 68 hold buffers and 2 others; after its route setup +15.2 ps at SS, hold +8.8 ps at
       SS, +15.1 at TT, +10.3 at FF, 0 electrical violations
   * - final, GDS, views, sign-off run
     - sign-off run about 30 min
     - see below

The sign-off run (``signoff`` 1.6d, its own extraction) passed lock, placement, size,
structure, design, grid, equiv, coverage, bench, crossings, lvs, parasitics, electrical,
slack, corners, macros, power, rtl, gatesim, ir, routing, exceptions, constrained, sdc,
mutants, drc and goals (27 checks). LVS and routing pass for the first time in a closure
run: the ECO's database written before its extraction kept the router's patches. Its lines:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1572 s
           fail slew/func/TT: 119.97 ps (at most 60), u_out_reorder/llr_valid$_SDFF_PP0_/CLK; 2 of 8191 pins over
           fail slew/shift/TT: 119.97 ps (at most 60), u_out_reorder/llr_valid$_SDFF_PP0_/CLK; 2 of 8191 pins over
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 13378, recorded as 13800 (within 276)
           fail wire_length_um: 5.1855e+05, recorded as 5.3117e+05 (within 1.06e+04)
   port_skew/func/SS/clk: 0.03698 ns (at most 0.048828), gen_lane[3].u_lane/u_llr/gen_slot_q[1].gen_slot_i[0].u_distance/sum[2]$_DFF_P_/CLK at 0.51, mean 0.473
   SIGNOFF FAIL dmap (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   worst paths, run E (scripts/path_excerpt.py on the sign-off reports)
   func SS setup  15.2  gen_lane[2].u_lane/u_estimator/coefficients[32] -> gen_lane[2].u_lane/u_estimator/r3_i[10]
                  16.8  gen_lane[2].u_lane/u_estimator/upper_i[2]       -> gen_lane[2].u_lane/u_estimator/r3_q[13]
                  18.7  gen_lane[2].u_lane/u_estimator/coefficients[32] -> gen_lane[2].u_lane/u_estimator/r3_i[11]
   func SS hold    8.8  gen_lane[3].u_lane/u_estimator/gen_table[1].u_table_ram/u_macro -> gen_lane[3].u_lane/u_estimator/centroids[11]
                   9.5  u_in_reorder/gen_bank[3].u_buffer_ram/u_macro -> u_in_reorder/edge_second[9]
                   9.6  gen_lane[3].u_lane/u_estimator/gen_table[1].u_table_ram/u_macro -> gen_lane[3].u_lane/u_estimator/centroids[10]
   func FF setup 265.6  bin_valid -> u_schedule/slot[5] (and two more from bin_valid)
   func FF hold   10.3  gen_lane[2].u_lane/u_llr/distance_zero[88] -> gen_lane[3].u_lane/u_llr/difference_q[46]
                  10.9  gen_lane[2].u_lane/u_llr/llr_tone[8]      -> u_out_reorder/even_second[48]
                  11.0  gen_lane[2].u_lane/u_llr/llr_tone[3]      -> u_out_reorder/even_second[43]
   shift SS setup 448.5, shift FF setup 679.0 (u_write_queue/gen_entry[2].word[64] -> u_write_queue/_1344_);
   shift hold as func at SS and FF

Figures of the run: setup +15.2 ps at SS, hold +8.8 ps at SS and +10.3 ps at FF, cell area
13,378 um2, wire length 518,550 um, power 168.1 mW at TT on the workload (memory power from
Liberty: an estimate), port registers of ``clk`` at most 37.0 ps from the mean at SS
(48.8 allowed).

**The clock slew miss.** The two registers are ``llr_valid`` and ``llr_sos``, the free group
of 2 port registers that the port clock step moved straight onto its tap's net
(``port_clocks: group port_clock_clknet_leaf_22_clk_regs straight on clknet_2_3_0_clk_regs``).
That tap is a trunk net of the register tree: its driver stands at x = 115 um and the two
registers at x = 239 um, beside two leaf buffers of the same net, whose inputs read 120.5 and
120.9 ps at TT too (an own probe on the final database and its TT SPEF). The leaf buffers'
inputs are held to the 320 ps input limit only, but a register's clock pin is held to 60 ps at
TT. The port step did not look at slew, so it traded 7 ps of arrival for a slew twice the
limit. The step now keeps a group straight on its tap only where its clock pins' slew at SS,
from the placement estimate, is at most 45 ps (``port_clock_direct_slew``); otherwise the group
stays behind its buffer. Run again on run E's tree (stage ``macro_clocks`` in a scratch folder,
four threads), the step read 226 ps at SS for the group straight on its tap and kept it
behind its buffer:

.. code-block:: text

   port_clocks: group port_clock_clknet_leaf_22_clk_regs stays behind its buffer (+34.8 ps; +27.4 and a clock slew of 226.2 ps straight on its tap)
   port_clocks: port registers at most 34.8 ps from the mean at SS, 25.3 ps at FF

(The trial printed the slew scaled by 10\ :sup:`12`, since it passed the property, already in
ps, through a conversion from seconds; the bound compared the same scaled figure, so the
decision is the same, and the conversion is gone.) That leaves 14.0 ps of the 48.8 ps limit
for routing, which added 13.3 ps to the worst port register in run E (23.7 ps at placement,
37.0 ps at sign-off). The group's margin after routing is therefore about 1 ps, too little to
rely on: the next fix is a tap for these two registers that is both early and near, such as
a leaf-level net beside them, judged by arrival and slew together.

**The record miss.** ``runs/signoff.csv`` held pass G's figures. Run E has 3,203 hold buffers
after the tree against pass G's 6,269, so its cell area is 3.1% smaller, and its wire length
2.4% shorter; both lie outside the 2% band. A second sign-off run of the same build with
``--record`` (``build/signoff-record``) wrote run E's figures to ``runs/signoff.csv``, so the
next run is compared with run E. That run repeated every other verdict:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dmap (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` passed 12 of 12, ``check-views`` (944 s) and the damaged
copy of ``check-views-bad`` among them. The views were built but are not committed, since the
run does not sign off.

An ECO that keeps the router's wires
------------------------------------

The routed ECO takes out every signal wire and routes the block again. In its first round it
also starts the global route again from pin access, because an incremental global route in a
session that read the routed database had stopped with congestion (GRT-0116). That new route
moves hold by about 12 ps, mostly through the clock nets, so the first round's repair margin of
12 ps is used up by its own route. A probe on the root-branch trial's database showed the
cause on its worst path at FF (lane 2 ``llr_tone[8]`` to ``u_out_reorder/even_second[48]``):
+13.0 ps before the ECO and -0.5 ps after its first route, with the launching leaf buffer's
input net 6 fF shorter (8.2 ps less delay) and the data net 2 fF shorter. No cell on the path
had changed.

The extraction is the reason every wire is taken out: it rewrites the wires of the session
that runs it. A variant of the stage was tried on a copy of the scripts:

- the extraction runs in an OpenROAD session of its own, on a database written for it, so the
  ECO's session keeps the router's wires;
- the repair runs between ``global_route -start_incremental`` and ``-end_incremental``, with
  the stage's routing adjustments set, in every round;
- only the nets of new, resized or moved cells lose their wires before ``detailed_route``.

From the trial's round-1 routed database (hold -0.5 ps at FF), at eight threads:

.. list-table:: ECO round, all wires routed again against only the touched nets (trial)
   :header-rows: 1

   * - figure
     - all wires, guides kept (round 2 of the trial)
     - touched nets only (variant)
   * - nets whose wires were taken out
     - 103,318
     - 118
   * - hold at FF after repair, after the route (ps)
     - +12.0, +10.8
     - +12.0, +11.5
   * - hold at SS after repair, after the route (ps)
     - +12.0, +11.5
     - +12.0, +11.4
   * - setup at SS after the route (ps)
     - +11.1
     - +11.6
   * - detailed route
     - about 40 min, 0 violations
     - 16 min, 0 violations (392 after the first pass)

The incremental global route gave no GRT-0116 here. The variant's route moves hold by 0.5 ps
instead of 12, and a first round no longer needs a second. It is not yet the flow's ECO: no
full run has been through it, and the DRC and LVS of its result are judged only by a run's
sign-off. Its first try stopped after routing, because the gap fill of its second pass over
the same database met names that the first had used; from a fresh routed database each name
is used once.

Hold buffers in run E
---------------------

``scripts/hold_census.tcl`` (the recipe of ``make hold-census``, four threads) on run E's
final database and FF SPEF, beside the figures of the table above:

.. list-table:: Hold buffers by endpoint class, FF, 0.1 toggles a cycle
   :header-rows: 1

   * - class
     - pass G
     - run B
     - run E
     - area run E (um2)
     - power run E (uW)
   * - scan inputs
     - 4,745
     - 1,243
     - 1,214
     - 88.5
     - 129.9
   * - memory inputs
     - 0
     - 0
     - 0
     - 0.0
     - 0.0
   * - memory read data
     - 4,965
     - 4,895
     - 2,969
     - 216.4
     - 328.9
   * - ports
     - 948
     - 948
     - 733
     - 53.4
     - 77.3
   * - functional logic
     - 228
     - 269
     - 180
     - 13.1
     - 21.6
   * - total
     - 10,886
     - 7,355
     - 5,096
     - 371.5
     - 557.7

The design reads 139.2 mW at FF with this activity, of which the hold buffers are 0.40%.
Memory read data is still the largest class, with 1,926 fewer buffers than in run B. The
macro clock step changed between the two runs (root branches for memories short of the
lead), which is the likely reason; no probe has compared the two runs' read paths. The class
is not yet reduced at its cause (a tap chosen from both sides' slack).

Changes for run F
-----------------

Two changes follow from run E, each tried first on run E's own databases with a copy of the
scripts in a scratch folder.

**A far tap for a late port group** (``flow/port_clocks.tcl``, 99d19c4). A free group that is
still outside the 15 ps window behind its buffer now tries the six taps up to 160 um away
whose modelled arrival lies nearest the mean. Each is measured after a new estimate of the
wires, and the group keeps the one nearest the mean whose registers' clock pins stay within
45 ps at SS and whose buffer input, at the end of the long wire, stays within 120 ps at SS
(sign-off's 60 ps limit reads registers' clock pins at TT; the buffer's input is held to
Liberty's 320 ps). Stage ``macro_clocks`` on run E's ``4_1_clock_tree.odb``, four threads:

.. code-block:: text

   port_clocks: group port_clock_clknet_leaf_22_clk_regs on clknet_1_0_0_clk_regs (146.1 um): -11.8 ps from the mean at SS, clock slew 13.2 ps, buffer input 108.8 ps
   port_clocks: group port_clock_clknet_leaf_22_clk_regs on clknet_1_1_0_clk_regs (132.6 um): -18.1 ps from the mean at SS, clock slew 12.7 ps, buffer input 98.6 ps
   port_clocks: group port_clock_clknet_leaf_22_clk_regs on clknet_2_2_0_clk_regs (133.2 um): +58.3 ps from the mean at SS, clock slew 16.6 ps, buffer input 196.4 ps
   port_clocks: group port_clock_clknet_leaf_22_clk_regs on delaynet_7_clk (159.0 um): -58.3 ps from the mean at SS, clock slew 13.6 ps, buffer input 117.2 ps
   port_clocks: group port_clock_clknet_leaf_22_clk_regs on clknet_0_clk_regs (108.9 um): -66.2 ps from the mean at SS, clock slew 11.1 ps, buffer input 66.6 ps
   port_clocks: group port_clock_clknet_leaf_22_clk_regs keeps clknet_1_0_0_clk_regs: -11.8 ps from the mean at SS (+34.8 before), clock slew 13.2 ps, buffer input 108.8 ps
   port_clocks: port registers at most 23.0 ps from the mean at SS, 21.0 ps at FF

The ``llr_valid`` and ``llr_sos`` registers move from 34.8 ps late to 11.8 ps early, and the
worst port register from 34.8 to 23.0 ps at SS (25.3 to 21.0 ps at FF), with 25.8 ps of the
48.8 ps limit left for routing (run E's routing added 13.3 ps). The sixth trial's line is not
shown; none of the six beat ``clknet_1_0_0_clk_regs``.

**The ECO that keeps the router's wires becomes the flow's ECO** (``flow/eco.tcl`` and
``flow/extract_child.tcl``, 3d6c06b). Should the incremental detailed route stop or leave a
violation, the round takes out every signal wire and routes the block again globally and in
detail, as the old stage did, and stops with an error if violations remain after that. The
stage on run E's ``5_3_detail_route.odb``, six threads:

.. list-table:: The new ECO on run E's routed database (ps)
   :header-rows: 1

   * - figure
     - before repair
     - round 1, after repair
     - round 1, after its route
   * - setup at SS
     - +9.8
     - +9.8
     - +9.9
   * - hold at SS, TT, FF
     - +3.8, +3.1, -0.2
     - +12.6, +17.4, +12.0
     - +9.9, +13.4, +4.6
   * - slew, capacitance, fanout violations
     - 0
     - 0
     - 0

It changed 73 cells, took the wires out of 68 nets and routed them in one incremental pass
(14, 11, then 0 violations); the stage took 2,479 s and 21.1 GB, against 7,200 s for run E's
two rounds. The first round meets the stage's targets (setup 5 ps, hold 3 ps), so there is
no second. Its route lost 7.4 ps of hold at FF, more than the 0.5 ps of the first trial,
which started from a database that had been through a repair already. The cause is found
below ("The ECO trial's hold loss"). Sign-off's own extraction has agreed with the flow's to 0.1 ps, so
a run that ends the ECO like this should read about +4.6 ps at FF.

Run F is one ``make setup && make signoff`` from a clean clone of 99d19c4, beside the lock,
at eight threads.

Closure run F
-------------

One ``make setup && make signoff`` from a clean clone of commit 99d19c4 beside the locked
limits, at eight threads, started with an empty build folder: every stage from synthesis to
the views, the sign-off run and the own checks, nothing carried from another run or run by
hand. It started at 11:30 and gave its verdict 3 h 45 min later (run E: about 4 h 40 min).
Its verdict is **SIGNOFF PASS**, with the lock and record checks applied.

.. list-table:: Closure run F by stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan to detailed placement
     - 1,107 s (global placement 704 s)
     - as run E
   * - clock tree, memory and port clocks
     - 109 s, 967 s
     - as the trial on run E's tree ("Changes for run F"): ``llr_valid`` and ``llr_sos`` on
       ``clknet_1_0_0_clk_regs`` at -11.8 ps; port registers at most 23.0 ps from the mean at
       SS, 21.0 ps at FF
   * - repair after the tree, shift hold
     - 363 s, 81 s
     - 3,215 and 11 hold buffers; setup +10.3 ps at SS, hold +5.0 ps at FF
   * - global route
     - 2,331 s
     - no overflow; setup +9.6 ps at SS, hold +14.8 ps at FF (estimated)
   * - detailed route
     - 2,805 s
     - 0 violations, 17.2 GB
   * - ECO, before repair (extracted)
     -
     - setup +12.9 ps at SS; hold +7.3 ps at SS, +6.9 at TT, +3.5 at FF; 0 slew,
       capacitance or fanout violations
   * - ECO round 1 (the only one)
     - 1,943 s (run E: 7,200 s)
     - 36 hold buffers and 3 others, 39 cells changed, wires of 38 nets routed again; after
       its route setup +12.9 ps at SS, hold +11.3 ps at SS, +16.3 at TT, +12.0 at FF, 0
       electrical violations
   * - final, GDS, views
     - final 308 s
     -
   * - sign-off run
     - 1,652 s
     - SIGNOFF PASS

The ECO's route kept every figure that its repair reached (hold at FF +12.0 ps after the
repair and after the route); the 7.4 ps lost on run E's database in the trial did not recur.
The flow's figures after the ECO equal sign-off's to 0.1 ps, as in pass G.

The sign-off run (``signoff`` 1.6d, its own extraction), its lines:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1110 s
   PASS  record       17 of 17 items passed, 0 s
   port_skew/func/SS/clk: 0.031852 ns (at most 0.048828), gen_lane[3].u_lane/u_llr/gen_slot_q[1].gen_slot_i[0].u_distance/sum[2]$_DFF_P_/CLK at 0.5045, mean 0.4726; 0 of 229 port registers over
   slew/func/TT: 29.122 ps (at most 60), u_write_queue/gen_entry[0].word[69]$_DFF_P_/CLK; 0 of 8191 pins over
   SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rebuilt`` was not applicable because no view was committed yet; ``frozen``, ``antenna``,
``levels`` and ``faults`` are not applicable to this block (no frozen layout, no antenna rules
in the kit, no hardened sub-block, no fault listed).

.. code-block:: text

   worst paths, run F (scripts/path_excerpt.py on the sign-off reports)
   func SS setup  12.9  gen_lane[1].u_lane/u_estimator/upper_i[0] -> gen_lane[1].u_lane/u_estimator/r3_i[10]
                  18.5  gen_lane[1].u_lane/u_estimator/upper_i[2] -> gen_lane[1].u_lane/u_estimator/p3_i[12]
                  21.6  gen_lane[1].u_lane/u_estimator/upper_i[0] -> gen_lane[1].u_lane/u_estimator/r3_i[12]
   func SS hold   11.3  gen_lane[0].u_lane/u_estimator/gen_table[2].u_table_ram/u_macro -> gen_lane[0].u_lane/u_estimator/centroids[95]
                  11.6  gen_lane[0].u_lane/u_estimator/gen_table[2].u_table_ram/u_macro -> gen_lane[0].u_lane/u_estimator/centroids[78]
                  11.7  gen_lane[0].u_lane/u_estimator/gen_table[2].u_table_ram/u_macro -> gen_lane[0].u_lane/u_estimator/centroids[89]
   func FF setup 268.5  bin_valid -> u_schedule/slot[5] (and two more from bin_valid)
   func FF hold   12.0  gen_lane[0].u_lane/u_llr/llr_tone[4] -> gen_lane[2].u_lane/u_llr/gen_slot_q[0].gen_slot_i[0].u_distance/sum_exponent[2]
                  12.1  gen_lane[2].u_lane/u_estimator/centroids[50] -> gen_lane[2].u_lane/u_estimator/centroids[57]
                  12.2  u_table_writer/bit_loading[123] -> gen_lane[1].u_lane/u_llr/difference_i[51]
   shift SS setup 447.9, shift FF setup 678.7 (u_write_queue/gen_entry[2].word[64] -> u_write_queue/_1344_);
   shift hold as func at SS and FF

Figures of the run (sign-off's ``report.json``): setup +12.9 ps at SS; hold +11.3 ps at SS,
+16.3 ps at TT, +12.0 ps at FF, in func and shift; shift setup +447.9 ps; port registers of
``clk`` at most 31.9 ps from the mean at SS (48.8 allowed; run E 37.0); clock slew at most
29.1 ps at TT (60 allowed); cell area 13,397 um2; wire length 519,685 um; 103,132 placed
cells; static IR drop 1.36%; power 168.2 mW at TT on the workload (memory power from Liberty:
an estimate).


The own checks of ``make signoff`` passed 12 of 12 (``check-views`` 1,025 s and
``check-views-bad`` 806 s among them), and the run's exit status was 0:

.. code-block:: text

   own checks: 12 of 12 pass
   SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second sign-off run of the same build with ``--record`` (``build/signoff-record``)
repeated the verdict and wrote run F's figures to ``runs/signoff.csv``
(``SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``). The abstract, the three timing models and the pin order of run F are committed in
``views/`` and named under ``[[rebuilt]]``; ``signoff run --only rebuilt`` on run F's build
from commit dbd0cd5 passed 5 of 5. The ``--release`` run, a clean ``make signoff`` of the
commit that holds them, has not run.

Memory clock delay: a trial on run F's databases
------------------------------------------------

Memory read data was the largest class of hold buffers in every run (run E's census: 2,969
of 5,096). The memory clock step sets each memory 40 to 80 ps ahead of the registers that
drive its inputs, so that its 50 ps input hold is met without buffers, but its read data is
captured by lane registers on gated trees, and with the memories' single typical view the
read paths bind at SS. The trial asks how many of those buffers go away if each memory is
placed from the slack on both sides instead of from its lead alone.

``scripts/memory_delay_trial.tcl`` (``make memory-delay-trial-route``, commit a1520ce) reads
a database after the memory clock step with SS and FF loaded and the wires estimated from
placement. Each memory keeps the tap that the step chose; where its read data has less than
15 ps of hold slack at SS and its inputs more than 40 ps at FF, BUFx2 buffers in series
ahead of its clock buffer delay it, and a memory whose inputs fall under 40 ps loses some
again. It measures every memory before each round of edits, since an edited net loses its
estimated wires. The repair after the tree, shift hold and global routing of the flow then
run unchanged on the result in ``build/trial``, and the hold census counts the buffers at
SS with estimated wires. Input: run F's ``4_2_macro_clocks.odb``; eight threads.

- Before the trial, the worst read-data hold slack at SS ranged from -104.6 ps (lane 2,
  table 0) to +68.3 ps, while the inputs of the same memories kept 41.6 to 132.1 ps at FF.
- The trial settled in three rounds with 58 delay buffers in front of 18 memories (1 to 8
  each; the four output-buffer memories and two tables needed none). Afterwards every memory
  keeps at least 40.9 ps of input hold at FF and at least 5.7 ps of read-data hold at SS (15
  ps or more at 21 of the 24); read setup at SS stays at 255.9 ps or more. The clocks of the
  memories now arrive 188 to 223 ps after the edge at FF, against 149 to 206 before.

.. list-table:: Hold buffers, run F against the trial on its database (census at SS, estimated wires)
   :header-rows: 1

   * - class
     - run F, after the tree
     - trial, after the tree
     - run F, after global route
     - trial, after global route
   * - scan inputs
     - 549
     - 549
     - 1,190
     - 1,134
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

Run F's columns are the census of its own ``4_3_cts_repair.odb`` and ``5_1_global_route.odb``
under the same conditions. The 11 shift-mode buffers are in both. At global route the trial
kept the flow's figures: setup +10.3 ps at SS (run F +9.6), hold +14.3 ps at FF (run F
+14.8), no overflow, 671,829 um of global wire (run F 676,914). It replaces 3,080 hold
buffers with 58 clock buffers.

The trial has not been routed, extracted or signed off, and it is not in the flow or in
release 1.0. Taking it into the flow means changing the rule of the specification's
"Clocks" section and of DR-9 from a lead of at least 40 ps at FF to an input hold slack of at
least 40 ps at FF, measured as here, and a full closure run; the lead itself falls to as
little as 4 ps at FF (lane 2, table 0: clock at 221.4 ps, its launching registers at 225.6).
How much of the 40 ps the routed, extracted block keeps at the memory inputs was not
measured.

The ECO trial's hold loss
-------------------------

The ECO trial on run E's routed database ("Changes for run F") read +12.0 ps of hold at FF
after its repair and +4.6 ps after its route. Its worst path after the route is a shift
hop with no cell on it, ``u_in_reorder/loading_y[9]`` QN to
``gen_lane[0].u_lane/u_llr/class_q[4]`` SI. ``report_checks -fields {cap slew fanout}`` at
FF on run E's ``5_3_detail_route.odb`` with the ECO's first extraction, and on the trial's
``5_4_eco.odb`` with its last one:

.. code-block:: text

   before the ECO   loading_y[9]/QN  load 10.22 fF  slew 59.5 ps  delay 47.72 ps  SI at 314.00 ps
   after its route  loading_y[9]/QN  load  4.11 fF  slew 28.9 ps  delay 36.18 ps  SI at 301.70 ps

The clocks of both flip-flops moved by less than 0.7 ps. The flip-flop's QN net had two
loads, the SI beside it and an inverter 57 um away. The repair put hold buffer
``u_in_reorder/hold18585`` 15 um from the driver, ahead of the inverter, so the net lost its
long branch and the flip-flop became 11.5 ps faster, which the direct SI hop lost as hold
slack. The repair read at least +12.0 ps on this hop, which fits a net that keeps the
parasitics of its extraction, those of the long net, until the route and the new extraction;
the load during the repair itself was not read, so this step is inferred. Any hold buffer
that splits a net on which another branch is a short hold path can do this. Run F's ECO
lost nothing this way (hold at FF +12.0 ps after its repair and after its route). A remedy
is to estimate the split nets again before the ECO's last hold check, or to judge hold
after the ECO's route and repair once more; neither is in the flow.

