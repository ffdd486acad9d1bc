# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

![routed layout of release 1.1 (closure run H)](runs/run_h.png)

**Release 1.1 is commit cb03cd4.** Its release run (`runs/release_1_1.rst`, "Release run:
release 1.1"), one `make setup && make release` from a clean clone of that commit beside the
locked limits at eight threads, built every stage and every view and ended **SIGNOFF PASS**
under the release bars (`signoff run signoff/dmap.toml --release`: 30 checks passed, `rebuilt` and `record` among
them; `frozen`, `antenna`, `levels` and `faults` not applicable), with the own checks 12 of
12 (`make check-views` among them). It rebuilt closure
run H (commit b42faf7) exactly: every stage log from the floorplan to the final database
equals run H's or, before the memory clock delay, release 1.0's (times aside), the final DEF
and netlist equal run H's byte for byte, and `rebuilt` found the committed views equal to the
rebuilt ones. So run H's figures are release 1.1's. Against release 1.0, release 1.1 has
2,971 hold buffers at the end against 5,355 (1,581 after the tree against 3,215), 13,226 um2
of cell area against 13,397, setup +17.6 ps at SS against +12.9, and hold +12.8, +16.9 and
+10.3 ps at SS, TT and FF. The change is in the flow: a memory clock delay stage
(`flow/memory_delay.tcl`, DR-9's rule now 40 ps of input hold slack at FF, with a 20 ps
allowance for routing) and an ECO that estimates the nets of new cells, judges port hold
against the reference register that sign-off takes at each corner
(`flow/port_references.tcl`) and sizes setup up to 16 ps. The netlist, the outline and the
placement are release 1.0's: the exact shared-term distances synthesised larger than the
frozen RTL, and three tries of lane placement regions gave no better timing than placement
without them.

**Release 1.0 is commit 0f7a4d1.** Its release run (`runs/closure.rst`, "Release run"),
one `make setup && make release` from a clean clone of that commit beside the locked limits
at eight threads, built every stage and every view and ended **SIGNOFF PASS** under the
release bars (`signoff run signoff/dmap.toml --release`: 30 checks passed, `rebuilt` among
them; `frozen`, `antenna`, `levels` and `faults` not applicable), with the own checks 12 of 12
(`make check-views` among them). Its figures equal those of closure run F (commit 99d19c4),
which signed off first: all 94 figures of the sign-off report agree but for the RTL
simulation's run time, and the rebuilt abstract and timing models equal the committed ones
byte for byte.

**After release 1.1**, the head adds the setting `SCAN_LEAF_ORDER` (default `first`, release
1.1's scan order) and the records. Closure run I (`runs/release_1_1.rst`, "Closure run I")
set it to `tree`, which orders each chain's clock leaves along the clock tree, and gave
**SIGNOFF PASS** with 1,117 hold buffers after the tree (2,184 at the end), meeting the aim of
1,500, at 2.1% more wire. Its views and figures are not committed and it has no release run;
`make signoff` and `make release` at the head build release 1.1's order.

A release is built again from its commit: `git checkout cb03cd4` for release 1.1 or
`git checkout 0f7a4d1` for release 1.0, then `make setup && make release`.

The RTL is **frozen** at commit fb998ef: the bench, mutants and coverage pass on it, and no
closure run called for an RTL change. A later RTL change needs a reason from a report, a
review or a failing test.

Every flow stage runs with eight threads, pinned in the `Makefile` (a command-line
`NUM_CORES` is ignored), because routing and repair repeat exactly only at one thread count.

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

## What is closed and what is open

Closed:

- Specification (planned size corrected to 100,000 cells from trial synthesis), interface,
  integration notes, design review (both rounds), verification plan.
- RTL at full size with `LLR_CANDIDATES` = 6, frozen; reference model, cases and testbench.
- The flow from synthesis to GDS as scripted `make` stages that restart from their saved
  databases: floorplan, macros, pins, power grid with grids of their own over the memories,
  scan, placement, clock trees with split long leaves, the memories' and port registers'
  clocks placed by measured arrival, the memories' clocks delayed for their read data by
  input hold slack, scan chains ordered by clock leaf after the tree, repair,
  shift-mode hold repair, routing, fill, the routed ECO (repair at SS, TT and FF on the
  extracted wires, a new route of the touched nets, in up to two rounds, each mode reported
  after it), final database, netlist, DEF, SPEF per corner, GDS.
- Closure: SIGNOFF PASS from one clean `make signoff` (run F), own checks 12 of 12, with the
  flow's figures after the ECO equal to sign-off's to 0.1 ps.
- Release 1.0 (commit 0f7a4d1): SIGNOFF PASS with `--release` from one clean `make release`,
  which rebuilt run F's databases and views exactly and proved the committed views equal
  (`rebuilt` 5 of 5); own checks 12 of 12.
- Release 1.1 (commit cb03cd4): SIGNOFF PASS with `--release` from one clean `make release`,
  which rebuilt closure run H exactly (`rebuilt` 5 of 5, `record` against run H's figures);
  own checks 12 of 12. Every target of release 1.0 is met again, with setup at least +12.9
  ps at SS and hold at least +10 ps at SS, TT and FF in both modes, and every memory keeps
  DR-9's 40 ps of input hold on the routed block.
- Hold buffers at their cause: the memories' read data (5,355 hold buffers at the end in
  release 1.0, 2,971 in run H, read data 3,257 against 980).
- The ECO estimates the nets that new cells split before its last hold repair, and judges port
  hold against sign-off's per-corner reference register.
- Hand-off views built inside `make signoff`: LEF abstract, Liberty at SS, TT and FF (one
  session each, no port drivers), netlists with and without supplies, SPEF per corner, SDC
  per mode, pin order. `make check-views` compares the LEF with the DEF and the Liberty models
  with flat timing at SS and FF, and fails on a damaged copy. The abstract, the three models
  and the pin order of run H are committed in `views/` and named under `[[rebuilt]]`; run H's
  `check-views` passed.
- Own checks: scan shift through every chain, four-state reset simulation, SLVT share,
  withdrawn-shape search, outline, keep-out (cells, rows and M1-M7 shapes), pins, macros and
  the views; each fails on its bad input. `make check-memory-delay-bad` sees the delay stage
  fail on a late memory clock (run again after the allowance was added).

Open:

- Hold buffers after the tree are 1,581 in release 1.1 against the aim of 1,500. The scan
  inputs (549) and ports (676) pay for clock pessimism without common-path credit
  (`runs/release_1_1.rst`, "Scan-input and port hold buffers"). Closure run I, with the scan
  leaves in clock-tree order (`SCAN_LEAF_ORDER=tree`), signed off with 85 scan-input buffers
  and 1,117 in all after the tree, but is not released: its 2.1% more wire is over the sign-off
  record's 2% against release 1.1, so it needs its own recorded figures and views and a release
  run; of the own checks, its view check was not run. The ports' 676 remain.
- Hold at FF is +10.3 ps, 0.3 ps over the +10 ps bar, on a scan hop from lane 2 into lane 3.
- Area: the synthesised netlist is 96,406 cells against the first estimate of about 50,000.
  Three exact shared-term forms of the weighted distances synthesised 4 to 26% larger per
  window than the frozen form (`runs/synth_candidates.rst`), so the distances stay at 32,592
  cells, not half of them, and the outline stays at release 1.0's 254.7 x 159.3 um. Where
  the cells are is in `doc/spec.rst`, "Size". No equivalence proof was needed, since no new
  form was taken.
- Lane placement regions: three tries (`runs/release_1_1.rst`). The placer takes the regions
  once they are drawn around its accounting, but its in-placement repair cannot be used with
  them, and the best try's setup after repair equals placement without regions (-332.6
  against -338.8 ps) with more congestion. Lane 1 still spreads over the north band.
- The leaf step still buffers four clock gates.
- The FEC decoder's LLR sign convention must be confirmed by its owner
  (`doc/integration.rst`).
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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records, sign-off figures and layout pictures |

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
make release        # make signoff with the release bars (signoff run ... --release)
make memory-hold    # each memory's input hold slack at FF, SS and TT on the final database
make check-memory-delay-bad   # the memory clock delay stage must fail on a late memory clock
make distance-forms # the shared-term distance forms against release 1.0's, and their synthesis
make lane-regions-trial       # lane placement regions on the scan-flop database (not in the flow)
bash .ci/run        # what CI runs on every landing
```

Each stage records the content of its inputs, so a fresh checkout of the same files restarts
nothing that is already built. `make signoff SIGNOFF_ARGS=--record` also writes the run's
figures to `runs/signoff.csv`.

The test command is `bash .ci/run`. It runs the kit set-up, the model's self-check,
`signoff run signoff/dmap.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation, the flow through global placement with its checks, `signoff run --early`
on the placed database, the floorplan, SLVT and withdrawn-shape checks with their bad
inputs, and ends with a line `N passed, N failed`. From a clean clone of 84cdf84 it passed
all 14 steps (916 s of step time) on 8 threads, at low priority beside a flow run; on the
landing of commit 98c8193 it passed in 1,407 s, and from clean clones of af49bc9, 33ce338
and 97a2f39 it passed all 14 steps again (97a2f39: 2,211 s of step time with an empty HOME).
