# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

Release 1.1 is the signed-off block. The head also holds release 1.2 in work: a selectable
LLR sign (CTRL.LLR_SIGN) as a functional ECO on release 1.1's routed block, whose patches,
stages, checks and sign-off configuration are in place. Its splice has been routed clean in
trials; its repair stage has not yet finished, so it has no database, views or sign-off.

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

Release 1.2 adds CTRL.LLR_SIGN as a functional ECO on release 1.1's routed block, with its own
sign-off configuration (`signoff/dmap_eco.toml`): the same locked limits, `[frozen]` against
release 1.1's final database (ports, pins, pin order, outline, placement and clock tree
kept) and these goals. It has no signed-off run yet; the column gives what has been run
(`runs/release_1_2.rst`).

| ECO goal | bar | status |
|---|---|---|
| bench, coverage, mutants on the patched RTL | as the block's | passed: 16 of 16 bench items, lines 100%, branches 99.5%, mutants 30 of 30 and 19 of 20 (`signoff run signoff/dmap_eco.toml --only lock,design,bench,coverage,mutants`, and in CI) |
| LLR_SIGN taken at T_k exactly | own check | `make check-sign-capture` passes, and fails on four planted faults |
| four-state reset simulation | no unknown control output | passed on the patched RTL (`make eco-check-reset-x`) |
| cells added | at most 800 (twice the plan's 400) | 306 added and 7 removed by the splice (ECO run J, first to fourth attempts), before the repair round's hold buffers; not yet judged by sign-off |
| start cells moved | 0 | 0 at the splice's legalisation; not yet judged by sign-off |
| setup at SS | at least +12.9 ps | +19.8 ps on the routed splice's extracted wires (ECO run J, fourth attempt, the negation's flip nets partly unannotated); not yet signed off |
| hold at SS, TT and FF, func and shift | at least +10 ps | routed splice +3.8, +12.3 and +3.1 ps (92 endpoints under 11 ps, fourth attempt); the repair round estimated +15.2, +24.2 and +13.1 ps and stopped twice in its route (DRT-1231); not yet met |
| latency, throughput | 75 and 77 cycles, 3.7682 bins per cycle | 75 and 3.7682 in the patched bench (`signoff run --only bench`) |
| scan | every chain shifts; clk chains within 2 | chains planned 519 to 521 and 395 in the splice; not yet shifted |

## Releases

| release | commit | release run | what changed |
|---|---|---|---|
| 1.0 | 0f7a4d1 | `runs/closure.rst`, "Release run": SIGNOFF PASS under `--release` | first signed-off block (closure run F) |
| 1.1 | cb03cd4 | `runs/release_1_1.rst`, "Release run: release 1.1": SIGNOFF PASS under `--release` | memory clock delay stage and a better routed ECO: 2,971 hold buffers against 5,355, setup +17.6 ps (closure run H) |
| 1.2 | not yet | not yet run | CTRL.LLR_SIGN as a functional ECO on release 1.1's routed block (ECO run J) |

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
- The LLR_SIGN change as a functional ECO on release 1.1's routed block: the RTL and test
  changes are patches in `eco/` applied to a copy, and `make` runs the ECO's stages on the
  base's final database (`eco/cones.tcl`, `eco/splice.tcl`, `eco/repair.tcl`), then the base's
  final stage, GDS and views in `build/eco`. The ECO has its own sign-off configuration
  (`signoff/dmap_eco.toml`) with the same locked limits, `[frozen]` against release 1.1's
  database and release 1.1's bars as goals. The patched bench runs every release 1.1 case
  and test (the old cases' expected outputs written again from the patched model) and the
  new `llr_sign` case and `reset_sign` test; `make check-sign-capture` places CTRL applies at
  T_k-1, T_k and T_k+1 and fails on four planted faults.

Open:

- Release 1.2 is not built. ECO run J (`runs/release_1_2.rst`) took four attempts. The
  incremental route of the changed nets never converged (149, then 147 violations left), so
  the splice now routes the whole block again as the base flow does, and that route ends
  clean (0 violations, fourth attempt). The fourth attempt's routed splice missed hold (+3.1
  ps at FF, 92 endpoints under 11 ps), and its repair round stopped in its detailed route on
  a pin without an access point (DRT-1231), and did so again with every placed cell locked;
  the cause is not yet known. The negation's flip nets are renamed so that their extracted
  wires are read (STA-1652); that change has not run through extraction. Still to do: the ECO
  run through its views, `make eco-commit-views`, `signoff run signoff/dmap_eco.toml
  --record`, the ECO's own checks and picture, and then one `make setup && make release`,
  estimated at about seven hours (release 1.1's build took 3 h 45 min; the ECO's stages,
  about 2 h with two routes of the block, and its sign-off follow), which is longer than a
  working session allows; `scripts/release.sh` needs a shorter schedule first.
- A start path under the setup bar cannot be repaired by the ECO's stages: the resizer only
  sizes new cells, since its other moves stopped on held start cells (ODB-0370). The fourth
  attempt's routed splice kept +19.8 ps; the third, whose new nets were unannotated, read
  +8.2 ps on a start path.
- `doc/integration.rst` and `views/README.rst` cannot yet give the ECO's timing models, since
  none has been built. The register map (CTRL bit 1, ID revision 0x02) is in
  `doc/interface.rst`.
- Release 1.1 has 1,581 hold buffers after the tree against the aim of 1,500. Closure run I,
  with the scan leaves in clock-tree order (`SCAN_LEAF_ORDER=tree`), signed off with 1,117
  but is not released; it is a flow change, not part of the ECO. The ports' 676 remain.
- Hold at FF is +10.3 ps in release 1.1, 0.3 ps over the +10 ps bar.
- Area: 96,406 synthesised cells against the first estimate of about 50,000; three exact
  shared-term forms of the distances synthesised larger (`runs/synth_candidates.rst`).
- Lane placement regions: three tries (`runs/release_1_1.rst`), none better than without.
- The leaf step still buffers four clock gates.
- The FEC decoder's owner must say which LLR sign convention the decoder takes; the block
  serves either from release 1.2 (`doc/integration.rst`, "FEC decoder").
- One mutant of the patched RTL survives (`sign_taken`'s load condition inverted): legal
  traffic cannot show it, because `group_sign` holds one value from T_k+1 until the next start
  at least 34 cycles later. The control draw passes with 19 of 20.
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
| `signoff/` | sign-off configurations of the block and of its ECO, locked limits |
| `eco/` | the LLR_SIGN ECO: RTL and test patches, its design description and stage scripts |
| `runs/` | run table, run records, release history, sign-off figures and layout pictures |
| `views/` | committed abstract, timing models and pin order of release 1.1, and of the ECO in `views/eco` |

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
make release        # the base and the ECO with the release bars, side by side (scripts/release.sh)
make memory-hold    # each memory's input hold slack at FF, SS and TT on the final database
make check-memory-delay-bad   # the memory clock delay stage must fail on a late memory clock
make distance-forms # the shared-term distance forms against release 1.0's, and their synthesis
make lane-regions-trial       # lane placement regions on the scan-flop database (not in the flow)
make eco-src        # the ECO's patched copy of the sources and its cases in build/eco/src
make eco-repair     # the ECO's synthesis, cones, splice and repair on the base's final database
make eco-gds eco-views        # the ECO's final database, GDS and views in build/eco
make eco-signoff    # the ECO's sign-off run (signoff/dmap_eco.toml) and its own checks
make eco-commit-views         # copy the ECO's abstract, models and pin order to views/eco
make eco-picture    # runs/run_j.png, the ECO's layout with its cells marked
bash .ci/run        # what CI runs on every landing
```

Each stage records the content of its inputs, so a fresh checkout of the same files restarts
nothing that is already built. `make signoff SIGNOFF_ARGS=--record` also writes the run's
figures to `runs/signoff.csv`.

The test command is `bash .ci/run`. It runs the kit set-up, the model's self-check,
`signoff run signoff/dmap.toml --only lock,design,bench,mutants,coverage`, the ECO's patched
sources and cases (`make eco-src`) with `signoff run signoff/dmap_eco.toml --only
lock,design,bench,mutants,coverage` and the capture check with its planted faults, the
four-state reset simulation, the flow through global placement with its checks, `signoff run
--early` on the placed database, the floorplan, SLVT and withdrawn-shape checks with their bad
inputs, and ends with a line `N passed, N failed`. From a clean clone of 8715aa2 with an empty
HOME it passed all 18 steps (2,012 s of step time) on 8 threads, beside the ECO run; the later
commits hold documents and the ECO's stage scripts (splice, repair), which CI does not run. Earlier, clean
clones of af49bc9, 33ce338 and 97a2f39 passed all 14 steps of the time.
