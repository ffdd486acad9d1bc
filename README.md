# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

![routed layout](runs/routed.png)

The block is **not signed off**, on one item. On pass G (`runs/full_pass.rst`), taken from
synthesis to GDS with the routed ECO, every sign-off check passes, timing, clocks, IR drop
and DRC included, and the run ends SIGNOFF OPEN; the one open item is the cell-count goal (90,840 logic cells against the
project's goal of 75,000), which is listed in `signoff/pending`. The hold margin at FF is
thin (+0.1 ps).

The RTL is **frozen** at commit fb998ef: the bench, mutants and coverage pass on it, and the
full pass called for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures come from pass G of `runs/full_pass.rst`: the flow of commit fbd2d6d (stages run
in clones of e0abeb1, cc87f62 and 09c862b, as that record says), and `signoff run` with
commit 2205e3e's pending list, unless a row names another run. The design is flat, so the
sign-off command's flat timing is the block's own timing. Memory timing rests on the
macros' typical views only and is an estimate.

| target | limit | result | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV, 30 ps uncertainty | 976.5625 ps | met: setup +16.7 ps in func at SS, +451 ps in shift | pass G |
| hold at FF, 8 ps uncertainty | 0 ps | met: +0.1 ps at FF and +5.3 ps at SS and TT, in func and shift | pass G |
| fabric clock 400 MHz, 75 ps uncertainty | 2.5 ns | met in both modes | pass G |
| modes | func, shift | both timed at SS, TT and FF with extracted parasitics | pass G |
| full scan, clock gating | 16 chains | 8,191 scan flip-flops, 15 chains of 519-520 in clk, 1 of 394 in hclk, all shifting in simulation; 49 clock gates | pass G, `make check-scan` |
| bins input delay (west) | 440 ps | constrained at the mean clock arrival; clk port registers within 44.9 ps of it at SS, 48.8 allowed | pass G |
| LLR output delay (east) | 490 ps | met | pass G |
| AHB input and output delay (south) | 1.0 ns | met; hclk port registers within 22.8 ps of the mean | pass G |
| outline | about 1.6:1 | 254.7 x 159.3 um, 1.599 | pass G |
| starting utilization | 52% | 51.9% of the core less the keep-out | pass G |
| north-east keep-out | about 10% | 80.6 x 50.4 um, 10.0% of the die; no cell, row or M1-M7 shape in it | pass G, `make check-floorplan-final` |
| signal layers, power layers | M1-M7, M8/M9 | signals on M2-M7, supply pins on M9; 0 routing violations, 0 judged DRC markers | pass G |
| static IR drop | 2% per rail | 1.36% VDD, 1.23% VSS (estimate: memory power from Liberty and the specification) | pass G |
| clock-pin slew at TT | 60 ps | 26.1 ps | pass G |
| SLVT share | at most 28% | 0.58% | pass G, `make check-slvt` |
| withdrawn fakeram7_64x256 | none | none in 22 netlists, databases and the GDS | pass G, `make check-withdrawn` |
| macros | 24 | 16 fakeram7_128x64, 8 fakeregfile_32x46 | pass G |
| cells | about 50,000 | 96,406 at synthesis, 90,840 logic cells, 108,665 placed with tree, hold buffers and ties | pass G |
| latency, first bin in to first LLR out | at most 96 cycles | 75 contiguous, 77 worst legal | pass G (bench) |
| throughput | 3.76 bins per cycle | 3.7682 | pass G (bench) |
| bench, coverage, mutants | 90% lines and branches | bench passes on RTL and netlist; 100% lines, 99.5% branches; mutants pass | pass G |
| power | none set | 168.6 mW at TT on the workload, 147.4 mW of it in the memories (estimate) | pass G |

## What is closed and what is open

Closed:

- Specification, interface, integration notes, design review (both rounds), verification
  plan.
- RTL at full size with `LLR_CANDIDATES` = 6, frozen; reference model, cases and testbench.
- The flow from synthesis to GDS as scripted `make` stages that restart from their saved
  databases: floorplan, macros, pins, power grid with grids of their own over the memories,
  scan, placement, clock trees with split long leaves, the memories' and port registers'
  clocks placed by measured arrival, repair, shift-mode hold repair, routing, fill, the
  routed ECO (repair on extracted wires, a new route, gap fill), final database, netlist,
  DEF, SPEF per corner, GDS, hand-off views and pin order.
- In pass G's sign-off run every check passes but the cell-count goal: timing in func and
  shift at SS, TT and FF, clocks (port skew, slew), IR drop, DRC, LVS, routing, power,
  crossings, equivalence, bench, coverage, mutants and the rest.
- Own checks: scan shift through every chain, four-state reset simulation, SLVT share,
  withdrawn-shape search, outline, keep-out (cells, rows and M1-M7 shapes), pins and
  macros; each fails on its bad input.

Open (the first also in `signoff/pending`):

- Cell count: 90,840 logic cells against the planned 50,000. Six candidates is the
  smallest count the specification allows; the distance arithmetic can be made smaller
  (`runs/synth_candidates.rst`). The locked limits give a planned size of 100,000 cells
  where the requirements say about 50,000, so `signoff/dmap.toml` adds its own goal of
  75,000.
- Pass G's figures come from stages run in three clones and carried between them, and its
  clock stages ran with 7 threads where `make` gives 8. One `make signoff` of commit
  fbd2d6d from a clean clone has not yet been run; its routes, and so its last picoseconds
  of hold, may differ (pass G's hold at FF is +0.1 ps).
- The clock tree step puts a buffer in front of four clock gates, which delays their
  trees. Keeping them off it (pass H) improved port skew but missed hold at SS by 2.2 ps on
  a memory read path and slew at four memory clock buffers by 4 ps, so it is not in the
  flow (`runs/full_pass.rst`).
- The ECO repairs on the wires before its new route; it does not repair slew, and its
  reports follow hold at FF only.
- The hand-off views (`make views pins`) were built from pass F's database and not yet
  from pass G's, nor tried at a top level.
- The FEC decoder's LLR sign convention must be confirmed by its owner
  (`doc/integration.rst`).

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
make gds            # final database, netlist, DEF, SPEF per corner, GDS
make views pins     # abstract, Liberty per corner and the pin order in build/views
make signoff        # everything from a clean checkout, the sign-off run and the own checks
bash .ci/run        # what CI runs on every landing
```

Each stage records the content of its inputs, so a fresh checkout of the same files restarts
nothing that is already built. `make signoff SIGNOFF_ARGS=--record` also writes the run's
figures to `runs/signoff.csv`.

The test command is `bash .ci/run`. It runs the kit set-up, the model's self-check,
`signoff run signoff/dmap.toml --only lock,design,bench,mutants,coverage`, the four-state
reset simulation, the flow through global placement with its checks, `signoff run --early`
on the placed database, the floorplan, SLVT and withdrawn-shape checks with their bad
inputs, and ends with a line `N passed, N failed`. From a clean clone of 2205e3e it passed
all 14 steps in 14 minutes on 7 threads.
