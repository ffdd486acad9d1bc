First full pass to GDS
======================

Two passes took the six-candidate netlist from synthesis through the clock trees, routing
and the GDS into a whole ``signoff run``. Pass E found most of the faults and was driven
stage by stage by hand. Pass F is the record: ``make signoff`` from a clean clone, with
every fix of pass E in place.

Pass E: the faults
------------------

Pass E started from the placement of commit 98e08bb and ran each later stage by hand, with
8 threads, in the order of the Makefile. Where a stage failed, the script was mended and the
stage run again. Stages up to the clock tree repair ran with the earlier ``rst_n`` input delay
(below).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 68 s
     - 1,707 tree cells; 32 memory clock pins taken off first
   * - memory clocks
     - 77 s
     - every memory 41 to 69 ps ahead of its launching registers at FF, after 4 rounds
   * - repair after the tree
     - about 6 min
     - setup -20.6 ps at SS (``rst_n`` only), hold +4.8 ps at FF with 3,406 hold buffers
   * - global route
     - 737 s
     - no overflow, 20% of the tracks used; setup +0.2 ps, hold +5.0 ps; 101,704 cells
   * - detailed route
     - 2,537 s
     - 12 violations left after 64 iterations, 17 GB
   * - final, GDS
     - 162 s, 60 s
     - setup +15.7 ps at SS, hold -2.8 ps at FF on the extracted wires (the flow's view)

The faults, in the order they showed:

- ``rst_n`` against its bound. After the tree, the at-mean-arrival reference put the
  registers' mean clock arrival (525 ps at SS) into the input delay of ``rst_n``, and the
  crossing bound of one period ignores latency only at the far end:

  .. code-block:: text

     525.35 ^ gen_lane[2].u_lane/u_estimator/p3_i[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     390.62  915.97 ^ input external delay
             965.73   data arrival time
     976.56  976.56   max_delay
             -20.63   slack (VIOLATED)

  In func ``rst_n`` now starts at the pin with no latency (``constraints/core.sdc``).
- Fill stopped with ``DPL-0050 No fillers found for SLVTN``. Fill and decaps are now
  listed in both flavours.
- ``detailed_route`` no longer takes a layer range (``DRT-0509``); it follows
  ``set_routing_layers``.
- The 12 routing violations were all M4 spacing between the lowest read-data pin of a
  table memory and the memory abutted below it:

  .. code-block:: text

     violation type: Metal Spacing
       srcs: inst:gen_lane\[0\].u_lane/u_estimator/gen_table\[0\].u_table_ram/u_macro
             net:gen_lane\[0\].u_lane/u_estimator/table_data\[64\]
       bbox = (39.7760, 22.7040) - (39.8000, 22.7520) on Layer M4

  Stacked memories now stand four rows (1.08 um) apart.
- The sign-off run on this layout failed ``slack`` in shift at every corner. ``rst_n`` took
  the func crossing bound on top of its 4 ns test budget (-3.607 ns at SS), and the reset
  bypass carried ``hresetn_registered`` straight into the D inputs of ``clk`` registers
  (hold -0.243 ns at SS). The ``rst_n`` bound now applies outside shift only, and the bypass
  paths get the crossing's bound with no hold check, since shift captures no D input and no
  chain crosses clocks.
- ``electrical`` found 8 pins over the 0.32 ns slew limit at SS (worst 0.335 ns). Repair now
  keeps 10% of margin on slew and capacitance.
- ``slack`` in func missed by 2.3 ps of setup at SS (``bin_valid`` to
  ``u_schedule/slot[5]``) and 0.27 ps of hold at FF on two scan paths. Global routing now
  repairs with 10 ps of setup margin and 15 ps of hold margin.
- A hold ECO on the routed database (extract, repair with unchanged cells locked, refill,
  incremental routes) inserted 26 buffers and then crashed in ``detailed_route`` with
  signal 11 at 22 GB. It was taken out of the flow; the ECO stage is open work.
- ``structure`` listed 14 read-data bits that are zero in every register, and
  ``htrans[0]``. Both are allowed in ``signoff/dmap.toml`` with their reasons.
- ``exceptions`` found one bound without its reason beside it. Each exception now has its
  own reason line.

What pass E's sign-off run passed: lock, placement, size, design, grid, equiv, crossings, lvs,
parasitics, corners, bench, coverage, macros, rtl, constrained, sdc, power (167.9 mW), gatesim,
drc and mutants.

Pass F: the record
------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit da3ce4c,
from synthesis to the GDS, then ``signoff run signoff/dmap.toml`` whole and the own checks.
Synthesis and the stages through the memory clocks had run from an earlier clone of the same
flow (commits d5ad234 and 5337b5f, which differ only in constraint comments), and the stage
records carried them over. Stages took 6 min for the tree repair, 42 min for global routing
with its repair (3,965 hold buffers at a 15 ps margin), 25 min for detailed routing (no
violation left after 6 iterations, 18 GB) and 3 min for the final stage. The sign-off run took
13 min with 8 cores.

.. code-block:: text

   global_route: setup at ss: worst 10.1 ps, total 0.0 ps
   global_route: hold at ff: worst 11.0 ps, total 0.0 ps
   final: setup at ss: worst -2.3 ps, total -2.3 ps
   final: hold at ff: worst -0.7 ps, total -0.7 ps
   SIGNOFF FAIL dmap (not signed off): 23 passed; failed: ir, slack, clocks; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable only because the clone had no locked limits beside it; in the
project's own checkout the lock check passes.

.. list-table:: Slack from the sign-off run (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - -0.0023
     - +0.0033
   * - func TT
     - +0.1948
     - -0.0009
   * - func FF
     - +0.2727
     - -0.0054
   * - shift SS
     - +0.3483
     - -0.0633
   * - shift TT
     - +0.5097
     - -0.0494
   * - shift FF
     - +0.5976
     - -0.0449

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 254.72 x 159.30 um (1.599), core 252.56 x 157.14 um
   * - cells placed, cell area, utilization
     - 105,602; 13,569 um2; 51.2% (cells, taps and macros over the core)
   * - logic cells (goal)
     - 90,840
   * - SLVT share
     - 0.76%
   * - global route overflow, router violations, DRC
     - 0; 0; 0 judged (84 of 416 windows, 43,739 markers in rules that stock blocks break)
   * - wire length
     - 573,130 um, none on M1, M8 or M9
   * - power at TT on the workload
     - 168.3 mW, of which 147.4 mW in the memories
   * - static IR drop
     - 5.22% VDD, 5.36% VSS
   * - clock latency, port skew, clock slew at TT
     - 463 ps mean at SS, 73.0 ps, 68.6 ps
   * - memory pins' hold at FF (DR-9)
     - worst +57.3 ps among the paths the sign-off run lists; the memories lead their
       launching registers by 44 to 74 ps at FF after the memory clock stage

Passed: placement, size, structure, grid, design, bench, equiv, coverage, macros, crossings,
lvs, electrical, parasitics, corners, power, rtl, constrained, exceptions, sdc, gatesim,
routing, mutants and drc.

The misses, each in ``signoff/pending`` with its cause:

- Setup at func SS by 2.3 ps, into an input buffer memory's read address. The memory's
  clock leads by design, so the path pays the lead.
- Hold at func FF by 5.4 ps on 23 ``bin_data`` port paths, and by 63 ps in shift on
  ``rst_n`` into its synchroniser. The flow repairs hold against the func constraints, and
  its own extraction saw only -0.7 ps. A routed hold ECO is the fix; the first one crashed
  in pass E.
- Port skew in func, 73.0 ps at SS against 48.8. The ``u_schedule`` port registers on the
  free-running tree arrive late, behind the chain of delay buffers with which the tree
  builder balances that tree against the gated ones.
- Clock pin slew at TT, 68.6 ps against 60, on 37 pins behind the table writer's gates.
- IR drop above 5% at the output buffer memories. Each fakeregfile_32x46 draws 6.65 mW in
  the analysis, its Liberty internal power of 5.52 mW with the specification's 1 mW
  estimate on top, through the few M4-M5 vias over a 6 um wide macro. The standard cells
  stay under 2%. A denser macro grid on M5 over the memories is the fix.
- Logic cells, 90,840 against the goal of 75,000.

Own checks, from ``make own-checks`` in the same run: scan shift through all 16 chains
(1,032 shift cycles), reset simulation, SLVT share 0.76%, no fakeram7_64x256 in 20 files,
and each bad input failed as it must. ``check-floorplan-final`` stopped with a script error
(a wire method that OpenROAD's Tcl lacks). Mended to read wires through the wire decoder,
it passes on pass F's final database (outline 1.599, keep-out 10.0% with no cell, row or
wire in it, utilization 51.9% at the floorplan, 24 macros, pins on their sides, 16 chains).
The wire part of the keep-out check has not yet been seen to fail on a bad input.

After the run, ``make views pins`` built the abstract (254.718 x 159.3 um), the ss and ff
Liberty models and the pin order (300 ports: west 92, east 82, south 92, north 34) from pass
F's database. Not run: a check of the views against flat timing, or their use at a top
level.

Pass G: closure
---------------

Pass G ran from synthesis in a clean clone of commit e0abeb1 (new memory grids, denser M8,
the shift hold stage 4_4 and the routed ECO stage 5_4), with 8 threads through detailed
placement. The clock stages 4_1 to 4_4 ran with 7 threads in a second clone that held the
leaf and port register steps (commit cc87f62), and their databases were carried into the
first. Global routing, fill and detailed routing then ran with 8 threads. The ECO failed
twice on this routed database and was mended each time (commits 35c0a97 and 09c862b); its
third run, by hand with 8 threads and commit 09c862b's ``flow/eco.tcl`` and
``flow/gap_fill.tcl``, wrote ``5_4_eco.odb``. The final stage, the GDS, ``signoff run`` and
the own checks then ran with ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` in a clone
of commit 83e7193 holding those two ECO files, which are the flow of commit fbd2d6d.

.. list-table:: Pass G stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - about 20 min
     - grid stage 74 s; global placement 404 s
   * - clock tree
     - 73 s
     - 1,769 tree cells; 64 leaf buffers added, 95 moved
   * - memory and port clocks
     - 240 s
     - 6 groups of free-running port registers retapped; port registers within 34.7 ps of
       the mean at SS and 20.8 ps at FF (placement estimate)
   * - repair after the tree, shift hold
     - 274 s, 50 s
     - setup +10.0 ps at SS, hold +4.6 ps at FF with 6,269 hold buffers; shift hold +1.8 ps
   * - global route
     - 2,195 s
     - no overflow, 19.4% of the tracks used; setup +4.2 ps, hold +12.0 ps; the log's 38 hold buffers (``RSZ-0032``) count
       only the repair's last pass, and the database holds 4,392 more than after the tree
       (``runs/closure.rst``)
   * - detailed route
     - 1,362 s
     - 0 violations after 7 iterations, 17.8 GB
   * - ECO
     - about 30 min
     - before: setup -3.8 ps at SS, hold -9.6 ps at FF on the extracted wires; 215 cells
       changed; after the new route: setup +16.7 ps, hold +0.1 ps; 0 violations, 19.8 GB

The ECO's faults, in the order they showed:

- In a session that read the routed database, ``global_route -end_incremental`` stopped
  with ``GRT-0116`` (congestion). The ECO now takes out every signal wire and routes again
  from pin access with the first global route's layer adjustments.
- ``filler_placement`` took the fill and decaps put back for the router for spacers and
  placed new fill over them (``DPL-0033``, after a 28 minute detailed route).
  ``flow/gap_fill.tcl`` fills only the rows that changed cells left or that lost fill, with
  plain fill of the flavour that stood there (863 cells in 267 gaps), and the ECO writes
  its routed state before the fill.

Pass G before the ECO (``make signoff`` with the final stage reading ``5_3``, as a fallback)
failed slack by -3.8 ps of setup at SS and -9.6 ps of hold at FF, and port skew by 48.862 ps
against 48.828 (two lane 3 port registers at SS), and passed IR drop (1.36%) and clock slew
(27.7 ps).

.. code-block:: text

   eco: before repair, setup at ss: worst -3.8 ps, total -3.8 ps
   eco: before repair, hold at ff: worst -9.6 ps, total -107.6 ps
   eco: wires of 109075 nets taken out, 215 cells changed
   eco: 863 plain fill cells in 267 gaps
   eco: routed, setup at ss: worst 16.7 ps, total 0.0 ps
   eco: routed, hold at ff: worst 0.1 ps, total 0.0 ps
   SIGNOFF FAIL dmap (not signed off): 23 passed; failed: ir, slack, clocks; open: goals

The sign-off run after the ECO failed only because the pending list still named misses that
no longer occur: each failing item was ``nothing fails under the pending row ...: remove the
row``, for slack, clocks and IR drop. Those rows were removed (commit 2205e3e) and
``signoff run signoff/dmap.toml -j 8 --record`` ran again on the same layout, in the same
clone with that pending list (its figures are in ``runs/signoff.csv``):

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN dmap (not signed off): 26 passed; open: goals; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The lock was not applicable only because the clone had no locked limits beside it. The one
open item is the cell-count goal, 90,840 logic cells against 75,000.

.. list-table:: Slack from pass G's sign-off run after the ECO (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +16.7
     - +5.3
   * - func TT
     - +221.3
     - +5.3
   * - func FF
     - +287.0
     - +0.1
   * - shift SS
     - +451.0
     - +5.3
   * - shift TT
     - +599.5
     - +5.3
   * - shift FF
     - +682.9
     - +0.1

.. list-table:: Other figures, pass G after the ECO
   :header-rows: 1

   * - figure
     - value
   * - cells placed, cell area, utilization
     - 108,665; 13,800 um2; 51.8%
   * - global route overflow, router violations, DRC
     - 0; 0; 0 judged (84 of 416 windows, 66,299 markers in rules that stock blocks break)
   * - wire length
     - 531,167 um, none on M1, M8 or M9
   * - power at TT on the workload
     - 168.6 mW, of which 147.4 mW in the memories
   * - static IR drop
     - 1.36% VDD, 1.23% VSS (at a table memory of lane 1)
   * - clock latency, port skew, clock slew at TT
     - 504 ps mean at SS; 44.9 ps at SS (48.8 allowed), 43.3 at TT, 41.4 at FF; 26.1 ps
   * - SLVT share
     - 0.58%

Own checks in the same run: all 10 pass. Scan shift through 16 chains (1,032 shift cycles),
SLVT share 0.58%, no fakeram7_64x256 in 22 files, the final floorplan check (outline 1.599,
keep-out 80.57 x 50.35 um with no cell, row or M1-M7 shape in it, 24 macros, pins on their
sides, 16 chains holding all 8,191 scan flip-flops), and every bad input failing as it must.

The hold margin is thin: +0.1 ps at FF. The hold repair in the ECO works to 12 ps on the
wires before the new route, which moved the worst path back to +0.1 ps.

Before the grid was committed, the flow's KLayout deck ran over the whole die on a GDS of
the floorplan with the power grid alone (``2_4_power.odb``): it found only via enclosure
markers (``V4.M5.AUX.2`` to ``V7.M8.AUX.2``) that stock blocks also break, none on M4 to M9
otherwise.

Pass H: clock gates kept off the split leaves
---------------------------------------------

In pass G the leaf step put a buffer in front of four clock gates (it took them for
registers hung on a branch), which delays each gate's whole tree. Pass H (commit 35c0a97
for the clock stages, 09c862b for the ECO, 7 threads from the clock tree on, from pass G's
placed database) kept clock gates and inverters off that step. Its ECO ran first time (80
cells changed, 352 plain fill cells in 110 gaps), and its sign-off run (commit 2205e3e's
pending list) gave:

.. code-block:: text

   fail hold/func/SS: -0.002239 ns (at least 0), u_in_reorder/gen_bank[2].u_buffer_ram/u_macro/rdata_out[42]
        to u_in_reorder/edge_first[20]$_DFF_P_/D; 1 of 18002 endpoints miss
   fail slew/func/SS: 4 pins over; worst macro_clock_u_out_reorder_gen_bank_3__u_buffer_ram_u_macro/A
        0.3242 ns (at most 0.32)
   SIGNOFF FAIL dmap (not signed off): 24 passed; failed: slack, electrical; open: goals

Port skew was better (41.4 ps at SS) and setup the same (+16.7 ps at SS), but hold at SS
from an input buffer memory and the slew into four memory clock buffers missed, neither
of which the ECO mended: its reports follow hold at FF only, and it does not repair slew.
Why the memory path's hold at SS fell is not yet known. The flow went
back to pass G's leaf step (commit fbd2d6d); the clock gates' extra buffer stays a known
weakness.
