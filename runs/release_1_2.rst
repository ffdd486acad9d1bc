Release 1.2
===========

Release 1.2 is release 1.1's RTL with five changes, kept as patches in ``eco/`` that
``make eco-src`` applies to a copy in ``build/eco/src``:

- CTRL.LLR_SIGN (bit 1), which negates every LLR field after the clamp;
- table words that wait only on a read in the cycle in which their lane pair writes, so
  that each table macro takes a word in both of its free cycles per symbol;
- ``hresetn`` into one ``hclk`` register, ``hresetn_registered``, which every ``hclk``
  flip-flop that it clears and the copy into ``clk`` take, with the bus outputs held from the
  pin through gates;
- a queue that shows a slot to the core, and a staging register that keeps an even word, two
  ``hclk`` edges after the write and only while the registered reset is low at both, so that
  a write cut by ``hresetn`` is lost rather than applied with the bus data driven after the
  fall, also where the register takes the fall one edge late (one edge in run M's RTL);
- a staging register that keeps the row of its even word, so that an odd word for another
  row gets ERROR.

The first two readings of the plan are the ER and EP rows of ``doc/design_review.rst``, and
the RTL faults that the last changes mend are EP-6 to EP-9. Release 1.2's layout is built by
the whole flow from the patched sources (closure runs K to N). Run M signed off the RTL of
commit aac08a2, before the two-edge hold and the row check; run N, on the RTL at the head,
failed sign-off on two port registers' clock arrival. The first approach, a
functional ECO on release 1.1's routed block (ECO run J below), did not finish. Its stage
scripts stay in ``eco/`` (``cones.tcl``, ``splice.tcl``, ``repair.tcl``, ``procs.tcl``) and are
not part of the build; they run at commit fbe0ab2, with that commit's Makefile and the
LLR_SIGN patch alone.

Closure run N: table word pairs checked by row, cut writes held two edges, small clock gates moved with their port registers
----------------------------------------------------------------------------------------------------------------------------

``make eco-gds`` at eight threads from a new synthesis of the patched sources (commit 035cb7c;
94,611 cells by the synthesis report, against run M's 94,806), from 09:51. The flow ran as
committed at 52e6c59. The first clock tree put seven port registers far from the mean (below),
so the run was stopped in the repair after the tree, the port clock stage was changed, and the
run went on from the macro clock stage, the stages before it having the same inputs.

What changed against run M:

- **Table word pairs checked by row (EP-9).** The staging register keeps the row of its even
  word in each stage, and an odd word for another row gets ERROR and changes nothing.
- **Cut writes held two edges (EP-8).** The queue shows a slot to the core, and the staging
  register keeps an even word, two ``hclk`` edges after the write and only while the
  registered reset is low at both, so a write sampled after the fall of ``hresetn`` is lost
  also where ``hresetn_registered`` takes the fall one edge late.
- **Small clock gates move with their port registers.** On the first clock tree, seven
  bit-loading registers, port registers behind their loading-word gates (one or two of each
  gate's 24 registers), sat 55.7 to 75.5 ps after the mean at SS on the placement estimate,
  against the 48.8 ps that sign-off allows, and the stage left them because the port
  registers were a minority of their gates. A gate with at most 32 registers now moves to the
  tap that brings its port registers nearest the mean. On the rerun the five gates moved,
  and every port register was within 28.9 ps of the mean at SS (estimate).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's own figures)
   * - floorplan to detailed placement
     - global placement 895 s, detailed placement 537 s
     - 91,941 cells, 12,504.2 um2; setup 0.0 ps at SS (estimated); die 254.718 x 159.300 um at
       51.4%
   * - clock tree, memory and port clocks
     - 79 s; 981 s on the rerun (1,279 s on the first tree)
     - 1,782 tree cells; five loading-word gates and two reorder gates moved, three groups
       on taps beyond 60 um; every port register within 28.9 ps of the mean at SS and 27.0
       ps at FF (estimated); no memory less than 40 ps ahead of its registers at FF
   * - memory clock delay, repair after the tree, shift hold
     - 136 s, 372 s, 57 s
     - 26 delay buffers ahead of memories and 51 pads on 36 memory inputs; 2,120 hold
       buffers after the tree (run M: 2,046); before repair setup -186.3 ps at SS and hold
       -106.8 ps at FF, after it +8.8 and +2.5 ps; 11 shift hold buffers
   * - global route, fill
     - 2,064 s, 41 s
     - 647,249 um of global routes (run M: 644,786); 1,336 hold buffers in its repair;
       setup +7.4 ps at SS and hold +13.5 ps at FF after repair (before it: -80.3 and -8.1
       ps)
   * - detailed route
     - 1,986 s
     - 0 violations after 7 iterations
   * - routed ECO
     - 3,319 s, two rounds
     - extracted before repair: setup +6.7 ps at SS, hold +8.0 / +3.1 / -5.4 ps at SS / TT /
       FF, three slew violations on the ``clk`` port's net (323.7 ps against 320 at the
       two memory roots and the register root), so round 1 gave the port a root buffer.
       Round 1 changed 1,304 cells; routed and extracted, setup was -36.4 ps at SS, on the
       core reset synchroniser's paths into the output reorder's registers. Round 2
       changed 24 cells: setup +10.0 ps at SS, hold +25.0 / +19.0 / +12.0 ps, no electrical
       violation. Both incremental routes finished
   * - final, GDS, views
     - 296 s; views 8 min
     - setup +10.0 ps at SS, hold +12.0 ps at FF on the final extraction


The sign-off run, ``signoff run signoff/dmap_eco.toml -j 10 --record``, failed on one check:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1178 s
           fail port_skew/func/SS/clk: 0.090209 ns (at most 0.048828),
                u_table_writer/bit_loading[702]$_DFF_P_/CLK at 0.5214, mean 0.4312; 2 of 229 port registers over
           fail port_skew/func/TT/clk: 0.067564 ns (at most 0.048828), ... 2 of 229 port registers over
           fail port_skew/func/FF/clk: 0.060211 ns (at most 0.048828),
                u_table_writer/bit_loading[454]$_DFF_P_/CLK at 0.3397, mean 0.2795; 2 of 229 port registers over
   PASS  slack        36 of 36 items passed, 383 s
   PASS  electrical   13 of 13 items passed, 379 s
   figures: ... synth_cells=94587 die_area_um2=40577 cell_area_um2=13297 wire_length_um=4.9974e+05
   power_mw=168.35 setup_slack_ns=0.009994 hold_slack_ns=0.012024 ...
   SIGNOFF FAIL dmap-eco (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

It wrote its figures to ``runs/signoff.csv``; since the run failed they were taken back out
and are not committed, and neither are its views.

Every other check passed: setup +10.0 ps at SS in func (+345.3 ps in shift), hold +28.0,
+19.0 and +12.0 ps at SS, TT and FF, no slew, capacitance or fanout miss, IR drop 1.36%,
power 168.4 mW at TT, die 40,577 um2; ``bench`` 16 of 16 with ``table_pair``, lines 100% (527
of 527), branches 99.6% (232 of 233), mutants 30 of 30 and 18 of 20, ``gatesim``, ``equiv``,
``rtl``, ``crossings``, ``drc``, ``lvs``, ``rebuilt``.

The two late registers are bit-loading registers on port paths behind the gates of loading
words 29 and 18, which the port clock stage judged inside its window and left where the tree
put them. The port clock stage's own measure, run on the final database with its SS
extraction, gives the same mean as sign-off, 431.2 ps, and puts them 90.2 and 83.1 ps after
it; the five loading-word gates that the stage moved are 29.3 to 37.1 ps after it. From
their clock paths:

- The stage's mean came from the placement estimate: 511.8 ps at SS, against 431.2 ps on
  the routed wires. The large gated lane trees came out about 80 ps faster than estimated,
  while these two branches did not: word 29's register sits at 521.4 ps routed, about where
  the estimate put the mean.
- On the routed wires ``delaybuf_23_clk`` takes 74.1 ps at SS ahead of word 29's leaf, with
  two port groups that the stage moved onto its net (55 and 69 um away), and
  ``clkbuf_leaf_5_clk`` takes 113.3 ps ahead of word 18's gate.

A check of the port registers' arrival on the routed wires in the routed ECO, with a move of
the gate or group that is late, would catch both; it is not written yet.

The own checks on run N's build (``make eco-own-checks``, beside the sign-off run) passed
15 of 16: final floorplan, scan shift and its bad copy, four-state reset, SLVT,
withdrawn shape, views and their bad copy, the capture check's planted faults, table
collision, ``hresetn`` fan-out and cut writes, each with their planted faults.
``check-sign-capture`` failed: with writes applied two ``hclk`` cycles later, its sweep no
longer reached an LLR_SIGN 1-to-0 apply at T_k-1. The bench now aims again at a missed
offset (commit 245e731), and a bench fault that this showed (a capture of 64 symbols, which
the retries overran) is mended. On the same sources ``make check-sign-capture`` then passed
(5, 5 and 4 applies at T_k-1, T_k and T_k+1), and on a clean clone of 97986ea its planted
faults still failed.

On the final database with its FF extraction (``scripts/memory_hold.tcl`` and
``scripts/hold_census.tcl``, run by hand at FF only), every memory input keeps at least
53.5 ps of hold (DR-9 asks 40), and the block holds 4,758 hold buffers (run M: 3,827):

.. code-block:: text

   class               buffers   area um2   power uW
   scan inputs            1924      140.3      198.6
   memory inputs             0        0.0        0.0
   memory read data       1247       90.9      148.4
   ports                   833       60.7       93.4
   functional logic        754       55.0       92.7
   total                  4758      346.9      533.3

Besides the 2,120 after the tree, the repair after global routing added 1,336; the moved
loading-word gates left hold at -106.8 ps at FF before the repair after the tree (run M:
-54.4 ps).

Run N's layout picture is ``runs/run_n.png`` (the recipe of ``make eco-picture``, renamed, since
``runs/release_1_2.png`` stays the signed-off run M's).

Closure run M: the cut-write mend, release 1.1's outline fixed, and far taps for late port groups
-------------------------------------------------------------------------------------------------

``make eco-gds`` at eight threads from a new synthesis of the patched sources with the
cut-write mend (commit aac08a2; 94,806 cells against run L's 97,153), from 02:26. The flow
ran as committed at a4afe90 (floorplan f7ea4df, port clocks a4afe90). The run was stopped
once during the detailed route for a trial RTL change (below) and went on from the saved
fill database once the patch was back to aac08a2's, since the stages' inputs then had the
same content.

What changed against run L:

- **Cut-write mend.** The queue shows a slot to the core one ``hclk`` edge after it is
  filled, and only while ``hresetn_registered`` is high, and the staging register keeps an
  even word under the same rule (EP-8).
- **Fixed outline.** The new synthesis asked for a die of 253.098 x 158.220 um, under run
  L's cap, and on it the power grid left the four east output buffer memories' VDD pins
  unconnected (PSM-0069 in the power stage). The die is now always release 1.1's outline,
  254.718 x 159.300 um, at 51.3% of the core less the keep-out.
- **Far taps for late port groups.** A free-running port group that is outside the 15 ps
  window on its own leaf now tries the taps up to 160 um away before it goes back to that
  leaf. Run again on run L's clock-tree database, run L's eleven late registers got a buffer
  on ``clknet_1_1_0_clk_regs`` at +4.9 ps from the mean at SS (run L: +50.1 ps on their
  leaf, 71.5 ps routed). In run M's own tree every port group came within the window in
  the first round, and the far taps were not needed.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's own figures)
   * - floorplan to detailed placement
     - 1,411 s (global placement 778 s)
     - 91,929 cells, 12,441.8 um2; setup 0.0 ps at SS (estimated); wire length after global
       placement 3.45e5 um (run L: 3.53e5)
   * - clock tree, memory and port clocks
     - 82 s, 254 s
     - 1,803 tree cells; every port register within 20.6 ps of the mean at SS (estimated),
       every memory 40 ps or more ahead of its registers at FF
   * - memory clock delay, repair after the tree, shift hold
     - 173 s, 319 s, 62 s
     - 24 delay buffers ahead of memories and 5 input pads; 2,046 hold buffers after the
       tree (run L: 1,273); setup +9.9 ps at SS, hold +5.1 ps at FF; 14 shift hold buffers
   * - global route, fill
     - 1,808 s, 40 s
     - 644,786 um of global routes (run L: 659,796); setup +6.0 ps at SS and hold +10.4 ps
       at FF after repair (before it: -83.6 and -21.1 ps)
   * - detailed route
     - 1,768 s
     - 0 violations after 7 iterations
   * - routed ECO
     - 1,448 s, one round
     - extracted before repair: setup +8.5 ps at SS, hold -13.9 / -7.8 / -10.9 ps at SS /
       TT / FF, 28 slew, capacitance or fanout violations, no clock net cut. One round
       changed 226 cells on 228 nets, and its incremental route finished. Routed and
       extracted: setup +14.2 ps at SS, hold +17.3 / +19.1 / +12.1 ps, no electrical
       violation
   * - final, GDS, views
     - 265 s; views 7 min
     - setup +14.2 ps at SS, hold +12.1 ps at FF on the final extraction

A trial RTL change stopped the run once, in the detailed route. A probe of the cut-write mend
showed that a fall which ``hresetn_registered`` takes one edge late (inside its setup window,
or on a pin path slower than ``hwdata``'s) still lets the queue and the staging register take
the word driven after the fall. A queue that shows a slot, and a staging register that keeps
a word, only after two edges with the registered reset low closed that case, but the bench's
``reset_core`` run at seed 2 then failed: tone 17's row took another row's even word (EP-9).
That fault is not the trial's. Over seeds 1 to 200 the RTL of this run fails ``reset_core``
at 4 seeds and the trial at 6, all by the same split pair at the end of a core reset. The
trial was not taken, the patch went back to aac08a2's, and the run went on from its fill
database.

The sign-off run, ``signoff run signoff/dmap_eco.toml -j 7 --record``, recorded its figures
in ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1394 s
   PASS  slack        36 of 36 items passed, 871 s
   PASS  electrical   13 of 13 items passed, 866 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_latency_cycles=75 bench_bins_per_cycle=3.7682 synth_cells=94782 die_area_um2=40577
   core_area_um2=39687 cell_area_um2=13140 wire_length_um=4.9493e+05 power_mw=168.12 period_ns=0.97656
   setup_slack_ns=0.014163 hold_slack_ns=0.012058 ...
   SIGNOFF PASS dmap-eco: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its other figures: ``clk`` port registers at most 26.6 ps from the mean at SS (run L: 71.5),
20.6 ps at TT; hold +17.3, +19.1 and +12.1 ps at SS, TT and FF; setup +14.2 ps at SS in func
and +306.8 ps in shift; IR drop 1.36% on VDD; power 168.1 mW at TT; lines 100%, branches
99.6%, mutants 30 of 30 and 19 of 20.

On the final database and its FF extraction (``scripts/memory_hold.tcl`` and
``scripts/hold_census.tcl``, run by hand with the recipes of ``make memory-hold`` and ``make
hold-census`` at FF only, beside the sign-off run), every memory input keeps at least 42.3 ps
of hold (DR-9 asks 40), and the block holds 3,827 hold buffers (release 1.1: 2,971):

.. code-block:: text

   class               buffers   area um2   power uW
   scan inputs            1257       91.6      131.9
   memory inputs             0        0.0        0.0
   memory read data       1757      128.1      197.4
   ports                   708       51.6       75.2
   functional logic        105        7.7       11.5
   total                  3827      279.0      416.0

The memory read data paths take most of the increase. Their cause was not looked into.
Run M's layout picture is ``runs/release_1_2.png``.

After the record was written, ``signoff run signoff/dmap_eco.toml -j 7 --release`` on the
same build passed every check, the record among them:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dmap-eco: 30 passed; not applicable: frozen, antenna, levels, faults

This is the release bars on run M's build, not a release run: no clean checkout has built
release 1.2 again from its commit with ``make setup && make release``.

The own checks ran beside the sign-off runs and passed 16 of 16 (``make eco-own-checks``,
started by ``make eco-signoff SIGNOFF_ARGS="--release --record"``, whose sign-off part stopped
at once with SIGNOFF ERROR because the record must be written in a run of its own): final
floorplan, scan shift (16 chains) and its bad copy, four-state reset, SLVT, withdrawn shape,
views and their bad copy, sign capture, table collision, ``hresetn`` fan-out and cut writes,
each with its planted faults.

Closure run L: release 1.2 with the die capped and the placement's trial repairs thrown away
--------------------------------------------------------------------------------------------

``make eco-gds`` at eight threads from the patched synthesis of run K (97,153 cells, which
did not change), with commit be30a81's floorplan, placement and clock-net cut, from 19:44.
The memory clock delay stage failed at first (below) and ran again as committed at 65e268f,
and every later stage ran as committed there.

What changed against run K, each for a cause that run K showed:

- **Die.** ``flow/floorplan.tcl`` caps the die at ``die_area_max``, 40,577 um2, release
  1.1's outline. A synthesis that asks for more keeps that outline: run L's is 254.718 x
  159.300 um, 1.599:1, at 52.1% of the core less the keep-out (run K: 255.15 x 159.84 um,
  40,783 um2, over the goal of 40,600).
- **Global placement.** Run K's placement log shows the cause of its spread. Its
  routability loop ran 15 rounds (release 1.1's base at the head: 5) and reverted to its
  best; the second timing-driven pass then came at an overflow of 0.19 and kept its repair
  (4,058 buffers in, 6,981 out, 4,072 new placement cells under a density penalty about a
  hundred times the first pass's). In the sixty iterations after it, wire length rose from
  3.9e5 to 5.7e5 um (+46%), and the worst path after placement was -583 ps. The base at the
  head, placed the same way that evening, kept 3.92e5 um. The placer now throws away the
  trial repairs (``-keep_resize_below_overflow 0``); they still weight the nets, and the
  detailed placement stage's ``repair_design`` makes the real buffers. Run K's own
  floorplan placed again this way ended at 3.52e5 um, with routability congestion 1.0061
  against 1.0744; run L at 3.53e5 um and 1.0086.
- **Clock-net cut.** The routed ECO stage's cut of a slow clock net now clones the driver
  beside it instead of adding a stage below it (``flow/clock_slew.tcl``). Run L's routed
  wires had no clock net over the limit, so the cut did not act.
- **Memory input pads.** The memory clock delay stage failed on run L's first try: every
  memory led its registers by 42 to 70 ps, yet one output buffer's ``waddr_in[0]``, launched
  by lane 3's ``llr_step[3]`` through one inverter, had 27.8 ps at FF, and one input
  buffer's ``wdata_in[22]`` 38.9 ps, against the 40 ps rule (DR-9). Neither memory had a
  delay buffer to take away. The stage now puts up to four buffers beside such a pin (setup
  at SS kept over 100 ps): 208 buffers on 134 inputs, and every memory at 50.2 ps or more
  at FF. ``check-memory-delay-bad``'s late clock still fails the stage (tried on run L's
  database: 496 pads, the damaged memory still under 40 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's own figures)
   * - floorplan to detailed placement
     - 1,414 s (global placement 768 s)
     - 94,291 cells, 12,752.3 um2; setup -1.0 ps at SS (estimated); wire length after
       global placement 3.53e5 um (run K: 5.70e5)
   * - clock tree, memory and port clocks
     - 77 s, 1,411 s
     - 1,808 tree cells; every memory leads its registers by 40 ps or more at FF
   * - memory clock delay, repair after the tree, shift hold
     - 118 s, 363 s, 56 s
     - 13 delay buffers ahead of memories and 208 input pads, every memory input at 50.2 ps
       or more at FF; 1,273 hold buffers after the tree (release 1.1: 1,581; run K:
       1,870); setup +10.1 ps at SS, hold +5.0 ps at FF; 9 shift hold buffers
   * - global route, fill
     - 1,868 s, 34 s
     - 659,796 um of global routes (run K: 917,531); setup +0.4 ps at SS and hold +13.9 ps
       at FF after repair; no slew, capacitance or fanout violation
   * - detailed route
     - 1,720 s
     - 0 violations after 7 iterations
   * - routed ECO
     - 2,869 s, one round
     - extracted before repair: setup +4.4 ps at SS, hold +1.3 / +6.6 / +0.2 ps at SS / TT
       / FF, no slew, capacitance or fanout violation, no clock net cut. One round changed
       28 cells (22 hold buffers, 6 slew buffers on 3 nets, pin swaps). Its incremental route
       stopped on DRT-1231 at ``gen_lane[0].u_lane/u_estimator/centroids[148]``'s SI pin, so
       every signal net was routed again (0 violations). Routed and extracted: setup +15.7
       ps at SS, hold +14.9 / +18.1 / +8.8 ps, no electrical violation
   * - final, GDS, views
     - 240 s; views about 8 min
     - setup +15.7 ps at SS, hold +8.8 ps at FF on the final extraction

After the GDS, ``make eco-commit-views`` was started at the same time as ``make
eco-picture``. Both makes dated the stages' outputs again from their content records at
once, which left the global route's database older than its input, and the views make
started the flow again from the global route. It was stopped during the detailed route,
which deleted that half-written database; the final database, its extraction, netlist and
GDS of run L were not touched. The views were then built from them with the same recipes
(``make views pins`` with release 1.2's variables and ``-o build/eco/flow/6_final.odb``), and
copied to ``views/eco`` as ``make eco-commit-views`` copies them. Two makes must not run on
one build folder at a time.

Sign-off run (recorded with ``--record`` into a scratch copy of ``runs/signoff.csv``, which was
not committed since the run failed), ``signoff run signoff/dmap_eco.toml -j 7 --record``, with
run L's views copied to ``views/eco`` for the ``rebuilt`` check and taken out again after it:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 982 s
           fail port_skew/func/SS/clk: 0.071458 ns (at most 0.048828), u_schedule/beat_page$_DFF_P_/CLK
           at 0.5232, mean 0.4517; 11 of 229 port registers over
           fail port_skew/func/TT/clk: 0.053369 ns (at most 0.048828), u_schedule/beat_page$_DFF_P_/CLK
           at 0.3844, mean 0.3311; 11 of 229 port registers over
   figures: bench_latency_cycles=75 bench_bins_per_cycle=3.7682 synth_cells=97153 die_area_um2=40577
   core_area_um2=39687 cell_area_um2=13410 wire_length_um=5.0585e+05 power_mw=168.42 period_ns=0.97656
   setup_slack_ns=0.015669 hold_slack_ns=0.008827 ...
   SIGNOFF FAIL dmap-eco (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna,
   levels, faults, record

Every other check passed, among them ``slack`` (setup +15.7 ps at SS; hold +14.9, +18.1 and
+8.8 ps at SS, TT and FF in both modes), ``electrical`` (no slew, capacitance or fanout
miss), ``goals`` (die 40,577 um2), ``rebuilt`` (5 of 5), ``bench``, ``gatesim``, ``equiv``,
``rtl``, ``crossings``, ``drc``, ``lvs``, ``ir``, ``power``, ``coverage`` and ``mutants``.
The own checks ran beside it (``make eco-own-checks VIEW_THREADS=4``) and passed 14 of 14:
final floorplan, scan shift (16 chains) and its bad copy, four-state reset, SLVT, withdrawn
shape, views and their bad copy, sign capture, table collision and ``hresetn`` fan-out, each
with its planted faults.

The one miss: the eleven ``clk`` port registers over the bound are the schedule's
registers that take ``bin_sos`` and ``bin_valid`` (``beat_page``, ``beat_count[4]``,
``symbol_open``, ``page_held``, the stream-fault flags) and the core reset synchroniser's
first stage, 66.5 to 71.5 ps after the mean at SS. They hang on the free-running register
tree's leaf ``clkbuf_leaf_3_clk_regs``, whose own stage takes 61.3 ps at SS on the final
extraction (read with ``report_checks`` on ``6_final.odb`` and ``6_final_ss.spef``), against
about 20 ps for the other stages of that tree. The port clock stage, which moves a group of
free-running port registers only when it lies outside 15 ps of the mean on placement
estimates, did not move this leaf, and reported every port register within 47.7 ps of the
mean (the gated ones included), 1.1 ps inside the bound. Routing made the leaf slower. The
stage needs an allowance for routing, as the memory clock stage has, or the routed ECO a
check of port registers' clock arrival with a mend on the routed wires.

.. list-table:: Run L against run K and release 1.1 (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.1 (run H)
     - run K
     - run L
   * - setup at SS
     - +17.6 ps
     - -3.8 ps
     - +15.7 ps
   * - hold at SS, TT, FF
     - +12.8, +16.9, +10.3 ps
     - +14.4, +18.7, +12.2 ps
     - +14.9, +18.1, +8.8 ps
   * - slew and capacitance misses
     - 0
     - 16 and 1
     - 0
   * - ``clk`` port registers from the mean, SS
     - 20.0 ps
     - 93.0 ps
     - 71.5 ps
   * - die
     - 40,577 um2
     - 40,783 um2
     - 40,577 um2 (254.718 x 159.300 um)
   * - synthesised, placed cells
     - 96,406, 100,789
     - 97,153, 106,547
     - 97,153, 99,743
   * - cell area
     - 13,226 um2
     - 13,853 um2
     - 13,410 um2
   * - wire
     - 514,826 um
     - 751,803 um
     - 505,855 um
   * - power at TT
     - 168.0 mW
     - 169.7 mW
     - 168.4 mW
   * - IR drop
     - 1.36%
     - 1.30%
     - 1.36%

Run L's layout picture is ``runs/run_l.png``; run K's is ``runs/run_k.png``. Not done
on run L: ``make memory-hold`` and ``make hold-census`` on the final database.


Closure run K: the whole flow from the patched sources
------------------------------------------------------

``make eco-gds`` on commit 8bb5211 at eight threads, with an empty build folder, from 12:54.
Synthesis of the patched RTL gave 97,177 cells (release 1.1: 96,406). Every stage up to the
detailed route ran as committed at 8bb5211. The routed ECO stage ran twice: the first time
it was stopped by hand after its first extraction (below), and the second time it ran with
``flow/clock_slew.tcl`` as committed at ea4acb4. The final stage then ran as committed.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 5 min
     - 97,177 cells
   * - floorplan to detailed placement
     - 823 s (global placement 505 s)
     - 97,725 cells, 12,867.9 um2; setup 0.0 ps at SS, hold -3.7 ps at FF (estimated)
   * - clock tree, memory and port clocks
     - 71 s, 1,696 s
     - 2,164 tree cells; every memory leads its registers by 40 ps or more at FF
   * - memory clock delay, repair after the tree, shift hold
     - 130 s, 258 s, 42 s
     - 32 delay buffers ahead of 24 memories; 1,870 hold buffers after the tree (release
       1.1: 1,581); setup +10.1 ps at SS, hold +3.8 ps at FF; 14 shift hold buffers
   * - global route, fill
     - 2,880 s, 28 s
     - setup +7.0 ps at SS after repair; hold -113.2 ps at FF with 80 hold buffers
       (RSZ-0064); 43 slew violations, the worst on the bit-loading words' gated clock nets
       (449 ps against 320)
   * - detailed route
     - 2,293 s
     - 0 violations
   * - routed ECO, first try
     - 664 s, stopped
     - extracted before repair: setup -108.3 ps at SS, hold -105.0 ps at FF, 177 slew,
       capacitance and fanout violations, among them four gated clock nets of the
       bit-loading words and ``clk``'s port net
   * - routed ECO
     - 4,961 s, three rounds
     - see below; setup -3.8 ps at SS, 18 slew and capacitance violations
   * - final, GDS, views
     - final 313 s; views about 9 min
     - 106,547 placed cells; the views are built (``build/eco/views``) and not committed

The bit-loading words are the cause of both misses. Each word's gated clock drives 24
registers that sit beside the lanes' loading selection, spread over the west half of the
block (word 4: x 1 to 57 um, y 6 to 146 um). The clock tree stage's leaf split keeps each
leaf under 30 um, but the net above the leaves still spans the block, and on the routed
wires its far leaf buffers saw 460 ps of input slew at SS. The same spread makes the
selection long: the worst setup path after routing runs from ``u_schedule/slot[1]`` through
a 16-load buffer net 83 um tall into ``u_in_reorder/loading_u[1]``.

Before the second try, the routed ECO stage got a clock-net step (``flow/clock_slew.tcl``).
On the extracted wires, each clock net whose buffer loads miss the slew limit is cut in two
along the longer side of its loads, each half behind a copy of its driver at the centre of
its pins, and a clock port whose net misses the limit gets one root buffer beside the port
(``clk``'s port net ran 115 um to the root buffers behind the constraints' BUFx2 driving
cell, 356 ps). The step runs before each round's repair. The stage also got a third round.

.. list-table:: Routed ECO, extracted, worst over corners (flow's own figures)
   :header-rows: 1

   * - point
     - setup at SS (ps)
     - hold at SS, TT, FF (ps)
     - slew, capacitance, fanout
     - cells changed
   * - before repair
     - -108.3
     - -45.1, -77.0, -105.0
     - 177
     -
   * - round 1, routed (5 clock nets cut)
     - -131.8
     - +13.7, -9.2, -27.2
     - 56
     - 775
   * - round 2, routed
     - -32.1
     - +14.4, +18.7, +10.4
     - 18
     - 292
   * - round 3, routed
     - -3.8 (total -7.3)
     - +14.4, +18.7, +12.0
     - 18
     - 30

Each round's repair ends with setup met on its estimates (-9.4, +7.6 and +18.1 ps) and
loses 40 to 120 ps once routed and extracted, because the buffers that slew repair puts on
the long selection nets are estimated from placement. The clock nets stayed under the slew
limit after round 1. The 18 violations left are data nets of the input reorder's loading
selection and the bit-loading registers' scan-enable pins (up to 456 ps against 320, and one
capacitance miss of 8.9 fF). ``repair_design`` on the routed database with its extraction
read reported 12 slew violations, inserted one buffer, and left 17 on the extraction. We
take it that it judges its own estimates of those nets, which was not confirmed.

Sign-off run (not recorded), ``signoff run signoff/dmap_eco.toml -j 7`` into its own folder:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 466 s
           fail slew/func/SS: 16 pins over; worst u_in_reorder/_7302_/A1 0.4176 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_in_reorder/_7320_/Y 31.89 fF (at most 23.04)
   FAIL  slack        35 of 36 items passed, 473 s
           fail setup/func/SS: -0.003839 ns (at least 0), u_schedule/slot[1]$_SDFF_PP0_/QN to
           u_in_reorder/loading_u[10]$_DFF_P_/D; 2 of 18043 endpoints miss, by 0.007308 ns in all
   FAIL  clocks       13 of 16 items passed, 993 s
           fail port_skew/func/SS/clk: 0.09304 ns (at most 0.048828), u_table_writer/bit_loading[204]$_DFF_P_/CLK
           at 0.5451, mean 0.4521; 6 of 229 port registers over
   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 40783 (at most 40600)
   SIGNOFF FAIL dmap-eco (not signed off): 24 passed; failed: slack, clocks, electrical, rebuilt,
   goals, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` fail because no view or figure of release 1.2 is committed yet, as
they must before a recorded run. The 24 checks that passed include ``bench``, ``gatesim``,
``equiv``, ``rtl``, ``crossings``, ``drc``, ``lvs``, ``ir`` and ``power``. The own checks run
on this build: ``make eco-check-scan`` (16 chains shift, 1,033 shift cycles),
``eco-check-floorplan-final``, ``eco-check-slvt`` (1.22%) and ``eco-check-withdrawn`` passed;
the view check was not run.

.. list-table:: Run K against release 1.1 (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.1 (run H)
     - run K
   * - setup at SS
     - +17.6 ps
     - -3.8 ps (2 endpoints)
   * - hold at SS, TT, FF
     - +12.8, +16.9, +10.3 ps
     - +14.4, +18.7, +12.2 ps
   * - slew and capacitance misses
     - 0
     - 16 and 1 at SS
   * - ``clk`` port registers from the mean, SS
     - 20.0 ps
     - 93.0 ps
   * - die
     - 254.7 x 159.3 um, 40,577 um2
     - 255.15 x 159.84 um, 40,783 um2
   * - synthesised, placed cells
     - 96,406, 100,789
     - 97,153, 106,547
   * - cell area
     - 13,226 um2
     - 13,853 um2
   * - wire
     - 514,826 um
     - 751,803 um
   * - power at TT
     - 168.0 mW
     - 169.7 mW
   * - IR drop
     - 1.36%
     - 1.30%

Three of the four misses have one cause, and the fourth is the floorplan:

- The placement of run K spreads the control and the input reorder over the west half
  (``runs/run_k.png``), where release 1.1's placement kept most of the control
  together in the north-west (``run_h.png``). Wire is 46% longer. We did not find why the
  global placement differs this much (run L, above, found it in the placer's second
  timing-driven pass). The patched synthesis differs from release 1.1's in
  modules that the patches do not touch: synthesis of the base at the head gave 96,430
  cells by Yosys's count, as release 1.1 did, and the patched copy 97,177, with each lane's
  distance units 56 cells smaller, its kernel sums 14 to 45 larger and lane 0's LLR unit
  347 larger. So the netlist that run K placed is not release 1.1's plus the change. The loading selection's setup and slew misses, and the
  long gated clock nets of the bit-loading words, follow from that spread.
- The clock-net cut of the routed ECO stage delays the cut trees' registers. Six
  bit-loading registers are port registers, which the port clock stage had put within
  48.8 ps of the mean, and the cut moved them 93 ps late. The cut must leave port
  registers' nets alone, or balance them again.
- The floorplan sizes the die from synthesis at 52% utilization, and 747 more synthesised
  cells made it 40,783 um2, over the goal of 40,600. The die must be held at release 1.1's
  outline.

What was not done: the view check, ``make memory-hold`` and ``make hold-census`` on run K,
and a recorded sign-off run.


ECO run J: LLR_SIGN as a functional ECO (not continued)
-------------------------------------------------------

Run J put the LLR_SIGN change alone on release 1.1's routed block as a functional ECO, with
release 1.1's placement and clock tree kept. The ECO's stages started from release 1.1's final database:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - cones
     - ``eco/cones.tcl``
     - reads the patched RTL's synthesis (``build/eco/orfs``) and writes the fan-in cones of
       the 15 new registers and of read-data bits 1, 8 and 9
   * - 7_1 splice
     - ``eco/splice.tcl``
     - builds the cones and the new scan flip-flops on balanced chains, the negation behind
       the ``llr_tone`` registers, repairs the new logic on the start block's extracted wires,
       and routes the block again, globally and in detail
   * - 7_2 repair
     - ``eco/repair.tcl``
     - extracts the routed splice and judges it at SS, TT and FF; where it misses release
       1.1's bars, repairs hold on the ECO's endpoints and on the start endpoints within 1 ps
       of a bar, and routes only the changed nets
   * - final, GDS, views
     - ``flow/final.tcl`` and the base's recipes
     - in ``build/eco/flow`` and ``build/eco/views``

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

Each of these stopped a trial of the splice on release 1.1's database; the fix is in the
scripts named above.

- The first splice put each new flip-flop on its RTL neighbour's chain. The chains ended 519
  to 523 long, against the floorplan check's spread of 2 (EP-1). The chains are now chosen
  together over each leaf's chains, and the ``clk`` chains end 519 to 521 long.
- The first cones held 184 cells, 70 of them copies of logic that the block has (EP-4). They
  now stop at the nets between unchanged units, and hold 118.
- Estimating a net's parasitics before any repair had run stopped the session:

  .. code-block:: text

     Signal 11 received
      2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*)

  The estimates now follow the first repair.
- With every start cell held (do-not-touch), hold repair stopped on a port's input buffer,
  where the paths under the margin ended at start cells:

  .. code-block:: text

     [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'input13329/Y'.

  Hold repair now sees only the ECO's endpoints (the inputs that a changed cell reaches
  through logic, 225 of 26,618), with a hold false path to every other endpoint for the
  session, and may buffer in front of a start cell; start cells are held for sizing only,
  and a start cell whose master changes stops the stage.
- Removing those false paths again with ``unset_path_exceptions`` also removed the
  constraints' own exceptions on the same pins, and the splice then reported hold of -352.8
  ps at SS on the reset and queue synchronisers' first stages. The false paths now stay for
  the session, whose hold figures after repair are the ECO's endpoints only; the next stage
  judges every endpoint in a new session.
- The new nets had no parasitics at the first slew repair, so the lane 1 sign inverter,
  71 um from its loads, left 22 slew violations (395 ps against 320). Slew is now repaired
  again after each pass's estimates (22 buffers in 9 nets).
- The timer does not find a net whose name holds a slash with ``find_net``, nor with
  ``get_nets`` once the name has escaped brackets; such a net is now found through a pin of
  one of its cells.
- The detailed route stopped twice on a pin of a start cell that the splice had not touched,
  about 25 minutes in:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_in_reorder/hold_first\[173\]$_DFF_P_/D does not have access point
     [ERROR DRT-1231] Pin u_write_queue/gen_entry\[2\].word\[46\]$_DFF_P_/SI does not have access point

  The second came after the nets of start cells within a micron of a changed cell were
  routed again with the changed nets. A retry that freed each such pin's net followed, and
  then a full route; since the fourth attempt the splice routes the whole block instead
  (below).

ECO run J, first attempt
~~~~~~~~~~~~~~~~~~~~~~~~

``make -o build/flow/6_final.odb eco-repair`` on commit 8715aa2, with release 1.1's release
run's final database as the start (its build folder, the base stages not run again), at eight
threads. The patched synthesis equals the trial's (``1_synth.odb`` SHA-1 4ecd2473...), and
the cones hold 118 cells for 18 registers over 87 cut nets.

The splice placed and repaired the change as planned, and its detailed route did not finish.

.. list-table::
   :header-rows: 1

   * - figure
     - start (release 1.1)
     - splice, repaired, estimated
   * - cells added
     - 
     - 306: 118 cone cells, 148 negation cells, 15 flip-flops, 3 hold buffers, 22 slew
       buffers in 9 nets
   * - cells removed
     - 
     - 7 (the old cones of read-data bits 1, 8 and 9)
   * - start cells moved or resized
     - 
     - 0 (the legaliser moved only new cells, at most 0.5 um on the last pass)
   * - setup at SS, TT, FF
     - +17.6, +195.0, +274.5 ps
     - +17.6, +194.9, +274.4 ps
   * - hold at SS, TT, FF
     - +12.8, +16.9, +10.3 ps
     - +41.1, +24.2, +15.8 ps on the 225 ECO endpoints
   * - slew, capacitance, fanout
     - 0
     - 0
   * - ``clk`` chains, chain 15
     - 519 to 520, 394
     - 519 to 521, 395

The route took out the wires of 2,963 of 3,269 nets (the changed nets and those of start cells
within a micron of a changed cell). The detailed router stopped in its third iteration on a
pin of an untouched queue flip-flop, its net was freed and the route ran again, and the second
route came down to 149 violations by its fifth iteration and held there to its 64th:

.. code-block:: text

   [ERROR DRT-1231] Pin u_write_queue/gen_entry\[2\].word\[46\]$_DFF_P_/SI does not have access point
   eco: detailed route stopped on a pin without an access point; 1 nets routed again
   [INFO DRT-0199]   Number of violations = 149.
   Error: splice.tcl, 542 eco: 149 routing violations left after splice

The 149 are 41 end-of-line keep-outs, 40 rechecks, 28 shorts, 17 cut spacings, 16 metal
spacings (17 against VDD or VSS on M3) and 7 end-of-line spacings, 83 of them on M2 and 35 on
M3. The stage took 3,813 s, of which the two routes took about 50 minutes. No database was
written, so nothing after the splice ran, and nothing was signed off.

What was not known after this attempt: why an untouched pin loses its access points in the
third iteration (both stops were on flip-flop pins within a few microns of new cells), and
whether the second route sticks because it starts from the first route's half-repaired
wires. The attempts below did not settle either; the splice now avoids both by routing the
whole block.

ECO run J, second to fourth attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each attempt is ``make -o build/flow/6_final.odb`` of the ECO's stages on the same start as
the first (release 1.1's release run's build), at eight threads; the patched synthesis and
the cones are the first attempt's. Each found a fault that the next one's scripts fix; none
of them is a record run.

**Second attempt: incremental route with crossing wires freed.** The first attempt's 149
violations held for sixty iterations that took no time, so the router was not working on
them: it keeps every wire that it is not asked to route as fixed, and 28 of the 149 were
shorts between such wires and the new scan flip-flops, whose pins and obstructions are on
metal 2. The route now also freed every net with a metal-1 or metal-2 shape, or a via onto
them, over a changed cell (809 nets; 3,342 in all), and, after a route that left violations,
every net in or within 0.2 um of one. The first route stopped again in its third iteration
with DRT-1231 on the same pin of an untouched queue flip-flop; the second held 147 violations
(47 end-of-line keep-outs, 35 rechecks, 23 metal spacings, 20 cut spacings, 16 shorts), again
over iterations that changed nothing, now around the new nets and the new slew buffers'
nets rather than the new cells. The third route was stopped in its first iteration.

**Third attempt: the block routed again.** The splice now routes as the base flow does:
every signal wire is taken out, then pin access, the global route (no overflow after its
extra iterations) and the detailed route run over the whole block. The detailed route came
to 0 violations in its seventh iteration (23,692, 2,659, 1,470, 22, 2, 2, 0), as release
1.1's own route did (23,324 to 0), and the stage took 4,496 s. The repair stage then read
the extracted wires with a warning on every new cell and net:

.. code-block:: text

   [WARNING STA-1648] ... instance eco/u_ahb/_549_:A not found.
   [WARNING STA-1650] ... net eco/u_ahb/_251_ not found.

The new cells were named under a new top-level ``eco/``, and the timer finds a name with
slashes only along the block's hierarchy, so none of the new nets had extracted parasitics.
A single cell renamed to ``u_ahb/eco__549_`` in a trial session lost its warning. The
attempt was stopped, and its figures (setup +8.2 ps at SS, hold -4.0 ps at FF) are not
used: they miss the new nets' wires.

**Fourth attempt: new cells under their units' paths.** Each new cell and net now keeps its
unit's path, with ``eco_`` before the last part of its name. The splice took 4,383 s; its
route came to 0 violations in its seventh iteration (23,645, 2,619, 1,606, 22, 3, 3, 0) with
519,861 um of wire against release 1.1's 514,785. On the extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - start (release 1.1)
     - fourth attempt, routed splice, extracted
     - after the repair round, estimated
   * - setup at SS
     - +17.6 ps
     - +19.8 ps
     - +19.8 ps
   * - hold at SS, TT, FF
     - +12.8, +16.9, +10.3 ps
     - +3.8, +12.3, +3.1 ps (92 endpoints under 11 ps)
     - +15.2, +24.2, +13.1 ps
   * - slew, capacitance, fanout
     - 0
     - 0
     - 0

Routing the whole block again moves every path by a few picoseconds, and the start block's
hold margin at FF was 0.3 ps. The repair stage therefore now adds every start endpoint within
1 ps of a bar to its hold repair, with the start nets into them free to take buffers, and
routes only the nets of the cells that it changed, as the base flow's routed repair does.
Two trials of that stage on the third attempt's database found two faults: the resizer's
setup moves other than sizing stopped on a held start cell's pin (ODB-0370), so setup repair
now only sizes; and the incremental global route of a few nets stopped on the block's
remaining congestion (GRT-0116), so it now allows congestion and the detailed route's report
judges the result.

The figures above are not a record. The extracted wires of the negation's 64 flip nets were
still partly unread, because each net had the name of the gate that drives it, and the SPEF
reader took the net's inner nodes for that gate's pins:

.. code-block:: text

   [WARNING STA-1652] build/eco/flow/7_2_repair.spef line 375327, pin gen_lane\[1\].u_lane/u_llr/eco_negate_1_flip_2:22 not found.

The flip nets now end in ``_net``, and the splice stops if a new net would share a cell's
name or a new cell a net's; a trial of the splice with these names reached the route with
the fourth attempt's figures before routing. No extracted SPEF of these names has been read
yet.

The repair round then stopped in its detailed route (1,702 s into the stage):

.. code-block:: text

   eco: wires of 220 nets taken out and routed again
   [ERROR DRT-1231] Pin gen_lane\[3\].u_lane/u_llr/class_q\[33\]$_DFF_P_/SE does not have access point

The round held only the start cells, so the legaliser could move the splice's cells while it
placed the hold buffers. On the reading that a moved new scan flip-flop's scan-enable net was
routed again, the round now holds and locks every placed cell, the splice's included. That
reading was wrong: the same round on the same database with every cell locked (commit
8015ebe) took out the same 220 nets' wires and stopped on the same pin after 1,797 s. Which
of the 220 nets reaches ``class_q[33]``'s scan-enable pin, or whether the router checks that
pin's access point without routing its net, is not known yet; the stored access point that
a hold buffer now covers is the likely fault, as in the splice's first attempts. Locking
every placed cell stays, since the round has no reason to move the splice's cells.

What is left for the record run: the splice and the repair with these fixes, then the final
stage, GDS, views, ``make eco-commit-views`` and ``signoff run signoff/dmap_eco.toml
--record``. The splice takes about 75 minutes (its route 44 minutes at eight threads) and the
repair about 30.
