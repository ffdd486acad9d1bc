# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

Release 1.1 is the signed-off block. The head holds release 1.2: release 1.1's RTL with a
selectable LLR sign (CTRL.LLR_SIGN), table writes in both free cycles of each table macro per
symbol, `hresetn` into a single `hclk` register, queue writes cut by `hresetn` lost rather
than applied with the bus data after the fall (also where the register takes the fall one
edge late), and table word pairs checked by row, kept as patches in `eco/` and taken through
the whole flow. The RTL at the head (commit 035cb7c) is signed off in closure run O: its
recorded sign-off run passed (SIGNOFF PASS, 29 checks; record committed at 051d126), on the
flow of commit 4622cde, which measures the `clk` port registers on the routed wires in the
routed ECO and moves a late one's clock gate. Release 1.2 has no release run from a clean
checkout.

![routed layout of release 1.1 (closure run H)](runs/run_h.png)

## Targets and results

Figures are release 1.1's. They come from closure run H of `runs/release_1_1.rst` (commit
b42faf7), which release 1.1's release run (commit cb03cd4) rebuilt exactly, read from its
sign-off run's `report.json` and check lines, and from closure run F of `runs/closure.rst`
(commit 99d19c4, equal to release 1.0's release run) where run H did not measure them again.
The design is flat, so the sign-off command's flat timing is the block's own timing. Memory
timing rests on the macros' typical views only and is an estimate.

| target | limit | result | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV, 30 ps uncertainty | 976.5625 ps | met: setup +17.6 ps in func at SS, +455.8 ps in shift | run H |
| hold, 8 ps uncertainty | 0 ps | met: +12.8 ps at SS, +16.9 ps at TT, +10.3 ps at FF, in func and shift | run H |
| fabric clock 400 MHz, 75 ps uncertainty | 2.5 ns | met in both modes (sign-off `slack` over both clocks) | run H |
| modes | func, shift | both timed at SS, TT and FF with extracted parasitics | run H |
| full scan, clock gating | 16 chains | 8,191 scan flip-flops, 15 chains of 519-520 in clk, 1 of 394 in hclk, ordered by clock leaf, all shifting in simulation; 49 clock gates | run H `make check-scan`, release run; run B gates |
| bins input delay (west) | 440 ps | constrained at the mean clock arrival; met: clk port registers at most 20.0 ps from it at SS, 48.8 allowed | run H |
| LLR output delay (east) | 490 ps | met | run H |
| AHB input and output delay (south) | 1.0 ns | met | run H |
| outline | about 1.6:1 | 254.7 x 159.3 um, 1.599; die 40,577 um2 against the 40,600 goal | run H |
| starting utilization | 52% | 51.9% of the core less the keep-out; 50.4% of the core with macros at sign-off | run B, run H |
| north-east keep-out | about 10% | no cell, row or M1-M7 shape in it | run B, `make check-floorplan-final` on run H and in the release run |
| signal layers, power layers | M1-M7, M8/M9 | signals on M2-M7, supply pins on M9; sign-off `drc`, `lvs` and `routing` pass | run H |
| static IR drop | 2% per rail | met: 1.36% (sign-off `ir`) | run H |
| SLVT share | at most 28% | met | run H `make check-slvt`, release run |
| withdrawn fakeram7_64x256 | none | none in the netlists, databases and the GDS | run H `make check-withdrawn`, release run |
| macros | 24 | 16 fakeram7_128x64, 8 fakeregfile_32x46 | run H |
| memory input hold at FF (DR-9) | 40 ps | met on the routed block: at least 41.8 ps | run H `make memory-hold` |
| clock slew at register clock pins | 60 ps at TT | met: at most 28.4 ps | run H |
| cells | planned 100,000 | 96,406 at synthesis, 100,789 placed; cell area 13,226 um2; 1,581 hold buffers after the tree against the aim of 1,500, 2,971 at the end (run I, not released: 1,117 and 2,184) | run H, `make hold-census` |
| latency, first bin in to first LLR out | at most 96 cycles | 75 contiguous, 77 worst legal | run H (sign-off `bench`) |
| throughput | 3.76 bins per cycle | 3.7682 | run H (sign-off `bench`) |
| bench, coverage, mutants | 90% lines and branches | bench passes on RTL and netlist; lines 100%, branches 99.5%, mutants 100% | run H |
| power | none set | 168.0 mW at TT on the workload (estimate: memory power from Liberty) | run H |

Release 1.2 has its own sign-off configuration (`signoff/dmap_eco.toml`): the same locked
limits on the patched sources, with release 1.1's latency and throughput as goals. Figures
are closure run O's on the RTL at the head (`runs/release_1_2.rst`), from its recorded
sign-off run (`signoff run signoff/dmap_eco.toml -j 10 --record` on the sources of commit
4622cde; record committed at 051d126) and its own checks (`make eco-own-checks`).

| release 1.2 item | bar | status |
|---|---|---|
| bench, coverage, mutants on the patched RTL | as the block's | passed: 16 of 16 bench items with `table_rate`, `reset_fabric_queue`, `reset_cut_write` and `table_pair`, lines 100% (527 of 527), branches 99.6%, mutants 30 of 30 and 18 of 20 (both survivors equivalent), run O |
| two table rows per symbol per macro at 34-cycle spacing | bench `table_rate` | passes; fails on the LLR_SIGN-only RTL (one row per symbol) |
| no table write in a read cycle | own check | `make check-table-collision` passes, and fails on two planted faults |
| `hresetn` reaches one flip-flop | own check | `make check-hresetn-fanout` finds 1 in the RTL and the netlist (54 before the mend), and fails on two planted faults |
| a write cut by `hresetn` is lost or applied whole | own check | `make check-reset-cut` passes 16 of 16 seeds with the core's reset copy one `clk` edge late, both with `hresetn_registered` taking the fall on time and one `hclk` edge late; `make check-reset-cut-bad` fails on four planted faults, two of them (a one-edge hold, as in run M's RTL) only with the late fall |
| an odd table word takes only its own row's even word (EP-9) | bench `table_pair` | passes; fails on the RTL before the mend. `reset_core` passed seeds 1 to 200 once, outside sign-off (4 failed before) |
| LLR_SIGN taken at T_k exactly | own check | `make check-sign-capture` passes, and fails on four planted faults |
| four-state reset simulation | no unknown control output | passed on the patched RTL (`make eco-check-reset-x`) |
| setup at SS | 0 ps | met: +11.0 ps in func, +346.4 ps in shift, run O |
| hold at SS, TT and FF | 0 ps | met: +28.1, +18.9 and +4.5 ps in func and shift, run O (run N: +12.0 at FF) |
| slew, capacitance and fanout | Liberty limits | met: no miss, run O |
| `clk` port registers from the mean at SS | 48.8 ps | met in run O: 46.0 ps at SS, 39.9 at TT, 39.8 at FF (`bit_loading[454]`, behind word 18's gate); run N missed it at 90.2 ps |
| die area goal | at most 40,600 um2 | met: 40,577 um2 (254.718 x 159.300 um, release 1.1's outline), run O |
| memory input hold at FF (DR-9) | 40 ps | met: at least 59.7 ps, run O (`make memory-hold` on `build/eco/flow`) |
| other sign-off checks | | all 29 passed in run O's recorded run, among them `bench`, `gatesim`, `equiv`, `rtl`, `crossings`, `drc`, `lvs`, `ir`, `power`, `rebuilt`, and all 30 again under `--release` on the same build, the record among them; own checks on run O's build: 16 of 16 passed (`make eco-own-checks`, beside the recorded run) |
| cells, wire, power | | 94,587 synthesised, cell area 13,305 um2, 499,939 um of wire, 168.4 mW at TT, IR drop 1.36%, 2,120 hold buffers after the tree and 4,850 in all; run O |
| latency, throughput | 75 and 77 cycles, 3.7682 bins per cycle | 75 and 3.7682, run O's sign-off `bench` |

## Releases

| release | commit | release run | what changed |
|---|---|---|---|
| 1.0 | 0f7a4d1 | `runs/closure.rst`, "Release run": SIGNOFF PASS under `--release` | first signed-off block (closure run F) |
| 1.1 | cb03cd4 | `runs/release_1_1.rst`, "Release run: release 1.1": SIGNOFF PASS under `--release` | memory clock delay stage and a better routed ECO: 2,971 hold buffers against 5,355, setup +17.6 ps (closure run H) |
| 1.2 | not yet | not yet run; closure run O on the RTL at the head signed off and recorded at 051d126 (run M before it, on the RTL of aac08a2, at 551d0a3) | CTRL.LLR_SIGN, table writes in both free cycles, `hresetn` through one register, writes cut by `hresetn` lost, table word pairs checked by row; the whole flow from the patched sources |

What each release changed and how its release run went is in `runs/history.rst`. A release
is built again from its commit with `make setup && make release`.

## What is closed and what is open

Closed:

- Specification, interface, integration notes, design review (the plan's two rounds and the
  ECO plan's two readings), verification plan.
- RTL at full size with `LLR_CANDIDATES` = 6, frozen at release 1.1 for the base; reference
  model, cases and testbench.
- The flow from synthesis to GDS as scripted `make` stages that restart from their saved
  databases (floorplan, macros, pins, power grid, scan, placement, clock trees, the memories'
  and port registers' clocks, repair, shift-mode hold, routing, fill, the routed ECO, final
  database, netlist, DEF, SPEF per corner, GDS), and the hand-off views with their check.
- Releases 1.0 and 1.1: SIGNOFF PASS under `--release` from one clean `make release` each,
  with the own checks 12 of 12.
- Release 1.2's function: CTRL.LLR_SIGN, table writes in both free cycles of each table
  macro (two rows per symbol at the full input rate), and `hresetn` into one `hclk` register
  that every `hclk` consumer and the copy into `clk` take. The RTL and test changes are
  patches in `eco/` applied to a copy; the patched bench runs every release 1.1 case and test
  (the old cases' expected outputs written again from the patched model), the `llr_sign`
  case and the `reset_sign`, `table_rate`, `reset_fabric_queue`, `reset_cut_write` and
  `table_pair` tests. Own checks: `check-sign-capture`, `check-table-collision`,
  `check-hresetn-fanout` and `check-reset-cut`, each with planted faults that it fails.
- Release 1.2's flow: `make eco-gds eco-views` takes the patched sources through every stage
  in `build/eco`, and `make eco-signoff` runs its sign-off configuration and own checks.
  The routed ECO measures the `clk` port registers on the extracted wires and moves the
  clock gate or leaf of one more than 40 ps from the mean (`flow/port_arrival.tcl`).
  Closure run O, on the RTL at the head, passed its recorded sign-off run (SIGNOFF PASS, 29
  checks); run N on the same RTL, before that ECO step, failed only `clocks`.

Open:

- Release 1.2's `clk` port registers sign off with 2.8 ps to spare at SS (46.0 ps against
  48.8, run O). Three bit-loading words' gates sit on one trunk net whose far end is late,
  and the routed ECO found no nearer net within 30 um. Its trial measure times a moved pin
  at its new driver's node, which is optimistic on a long net (word 18's gate measured
  -22.6 ps and came out +45.4 ps once routed); timing it at the net's nearest pin was tried
  once and refused that trunk for its slew. The gates on that trunk see 155 to 175 ps of
  clock slew at SS, within their Liberty limit. The port clock stage before routing still
  judges on the placement estimate.
- Hold at FF is +4.5 ps in run O, under the +10 ps aim (run N: +12.0).
- The routed ECO finds the port registers with a copy of the port clock stage's search
  (`flow/port_arrival.tcl` and `flow/port_clocks.tcl`); one shared procedure would change the
  port clock stage's inputs and start the flow again from the clock tree, so it waits for
  the next full run.
- Release 1.2 has no release run yet: run O passed under `--release` on its own build, but
  one `make setup && make release` (about 4 h 30 min, started at a session's start) must
  still rebuild it from a clean checkout.
- The routed ECO's clock-net cut clones the driver instead of adding a stage; in runs L and
  M no clock net needed it, and in runs N and O the one slow clock net was the `clk` port's,
  which got a root buffer, so the clone has run only in a trial on run K's database. The
  port clock stage's far taps ran in runs N and O (three groups beyond 60 um); in run N one
  of their nets, `delaybuf_23_clk`'s, was slow once routed, and the gate of loading word 29
  below it was one of the two that run O's routed ECO moved.
- Two makes on one build folder at a time can leave a stage dated older than its input and
  start the flow again (seen in run L); run one at a time.
- The first approach to release 1.2, a functional ECO on release 1.1's routed block (ECO run
  J), did not finish: its repair round stopped twice in detailed routing (DRT-1231). Its
  scripts stay in `eco/` outside the build and run at commit fbe0ab2.
- Release 1.1 has 1,581 hold buffers after the tree against the aim of 1,500. Closure run I,
  with the scan leaves in clock-tree order (`SCAN_LEAF_ORDER=tree`), signed off with 1,117
  but is not released. The ports' 676 remain. Release 1.2's run N put 2,120 after the tree and 1,336 more after global routing, and held 4,758 in all (run M: 2,046 and 3,827); run O, run N's layout with a new routed ECO, holds 4,850, 1,248 of them on memory read data (`make hold-census` at FF). Those serve hold at SS: the memories are clocked ahead of the registers that take their read data, for their input hold (DR-9), by about 145 ps at SS against 100 ps at FF in run M, and the memory models give one clock-to-output (196 ps) at every corner; in run M the worst read-data path kept 17.3 ps of hold at SS and 76.2 ps at FF.
- Area: 96,406 synthesised cells against the first estimate of about 50,000; three exact
  shared-term forms of the distances synthesised larger (`runs/synth_candidates.rst`).
- Lane placement regions: three tries (`runs/release_1_1.rst`), none better than without.
- The leaf step still buffers four clock gates.
- The FEC decoder's owner must say which LLR sign convention the decoder takes; the block
  serves either from release 1.2 (`doc/integration.rst`, "FEC decoder").
- `hresetn`'s single register gives an asynchronous assertion one `hclk` cycle, less the
  logic behind it, to settle; no MTBF figure is computed (EP-7). The response flip-flops
  take a transfer at every edge of the reset, so masters must drive IDLE while `hresetn` is
  low, as AHB-Lite asks.
- A write cut by `hresetn` is lost or applied whole where `hresetn_registered` takes the
  fall at the first `hclk` edge after it or at the next (EP-8). A fall taken two or more
  edges late is not covered: `doc/integration.rst` ("Resets") bounds the fall's delay
  against `hwdata`'s change, and no check of the models or the constraints enforces it.
  Writes are applied two `hclk` cycles later than in release 1.1.
- Two mutants of the patched RTL survive, both equivalent under every legal input
  (`doc/verification.rst`): `sign_taken`'s load condition inverted, and `held_gray`'s
  update made free of the registered reset, which `write_gray`'s own gate covers. The
  control draw passes with 18 of 20.
- `reset_core` over seeds 1 to 200 ran once, outside sign-off and CI; the bench keeps its two
  `reset_core` runs.
- The flow's own shift-mode figures leave out paths that sign-off times, since OpenSTA drops
  the scan flops' data hold checks with `scan_en` at 1. Shift is judged by sign-off only.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; top `dmap` |
| `sim/` | simulation models of the two memory macros and of the scan flip-flops |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and the bad inputs of the own checks |
| `tb/` | self-checking top-level testbench, scan shift and reset testbenches |
| `constraints/` | SDC for modes `func` and `shift`, by clock and interface |
| `flow/` | synthesis settings and the Tcl stages from floorplan to the final database and views |
| `scripts/` | kit set-up script, own checks, stage restarts, layout picture |
| `signoff/` | sign-off configurations of release 1.1's block and of release 1.2, locked limits |
| `eco/` | release 1.2's RTL and test patches and design description; the scripts of ECO run J (not built, commit fbe0ab2) |
| `runs/` | run table, run records, release history, sign-off figures and layout pictures |
| `views/` | committed abstract, timing models and pin order of release 1.1; release 1.2's go to `views/eco` |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges
every check), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. `scripts/setup_platform.sh` must run once
on each machine, before synthesis, to delete the withdrawn fakeram7_64x256 from the kit.

## Use

```
make setup          # delete the withdrawn memory shape from the installed kit
make cases          # regenerate tests/cases from the reference model
make place          # synthesis, floorplan, power grid, scan, placement
make route          # clock trees, memory and port clocks, repair, shift hold, routing, fill, ECO
make route SCAN_LEAF_ORDER=tree   # the same with the scan leaves in clock-tree order (run I, not released)
make gds            # final database, netlist, DEF, SPEF per corner, GDS
make views pins     # abstract, Liberty, SPEF, netlists, SDC and the pin order in build/views
make hold-census    # hold buffers of the final database by the class of pin they serve
make signoff        # everything from a clean checkout, the views, the sign-off run and the own checks
make release        # release 1.2 from the patched sources with the release bars (scripts/release.sh)
make memory-hold    # each memory's input hold slack at FF, SS and TT on the final database
make check-memory-delay-bad   # the memory clock delay stage must fail on a late memory clock
make distance-forms # the shared-term distance forms against release 1.0's, and their synthesis
make lane-regions-trial       # lane placement regions on the scan-flop database (not in the flow)
make eco-src        # release 1.2's patched copy of the sources and its cases in build/eco/src
make eco-gds eco-views        # release 1.2 through the whole flow, its GDS and views in build/eco
make eco-signoff    # release 1.2's sign-off run (signoff/dmap_eco.toml) and its own checks
make eco-commit-views         # copy release 1.2's abstract, models and pin order to views/eco
make eco-picture    # runs/release_1_2.png, release 1.2's signed-off layout (run O; runs N, M, L and K: runs/run_n.png, runs/run_m.png, runs/run_l.png, runs/run_k.png)
make check-table-collision check-hresetn-fanout   # release 1.2's own checks (and -bad)
bash .ci/run        # what CI runs on every landing
```

Each stage records the content of its inputs, so a fresh checkout of the same files restarts
nothing that is already built. `make signoff SIGNOFF_ARGS=--record` also writes the run's
figures to `runs/signoff.csv`.

The test command is `bash .ci/run`. It runs the kit set-up, the model's self-check,
`signoff run signoff/dmap.toml --only lock,design,bench,mutants,coverage`, release 1.2's
patched sources and cases (`make eco-src`) with `signoff run signoff/dmap_eco.toml --only
lock,design,bench,mutants,coverage`, the capture, table-collision, `hresetn` fan-out and
cut-write checks with their planted faults, the four-state reset simulation, the flow through global
placement with its checks, `signoff run --early` on the placed database, the floorplan, SLVT
and withdrawn-shape checks with their bad inputs, and ends with a line `N passed, N failed`.
The landing of commit eac7222 passed CI (4,545 s). The later commits change the routed ECO
stage, which CI does not run, the Makefile's rule for it, documents, run records, the
committed timing models of release 1.2 and `runs/signoff.csv`; `.ci/run` as a whole was not
rehearsed on them.
