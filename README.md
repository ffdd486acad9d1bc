# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

![routed layout](runs/routed.png)

The block is **not signed off**. The first full pass (`runs/full_pass.rst`) took it from
synthesis to GDS and through the whole sign-off run, which ended SIGNOFF FAIL: 23 checks pass, and
slack, clocks and IR drop miss, with the cell-count goal open. Every
miss is listed in `signoff/pending`.

The RTL is **frozen** at commit fb998ef: the bench, mutants and coverage pass on it, and the
full pass called for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures come from pass F of `runs/full_pass.rst`, `make signoff` from a clean clone of
commit da3ce4c, unless a row names another run. The design is flat, so the sign-off
command's flat timing is the block's own timing. Memory timing rests on the macros' typical
views only and is an estimate.

| target | limit | result | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV, 30 ps uncertainty | 976.5625 ps | setup -2.3 ps in func at SS (one path into a memory's read address); +0.35 ns in shift | pass F |
| hold at FF, 8 ps uncertainty | 0 ps | -5.4 ps in func at FF on 23 `bin_data` paths; -63.3 ps in shift at SS on `rst_n` | pass F |
| fabric clock 400 MHz, 75 ps uncertainty | 2.5 ns | met in both modes | pass F |
| modes | func, shift | both timed at SS, TT and FF with extracted parasitics | pass F |
| full scan, clock gating | 16 chains | 8,191 scan flip-flops, 15 chains of 519-520 in clk, 1 of 394 in hclk, all shifting in simulation; 49 clock gates | pass F, `make check-scan` |
| bins input delay (west) | 440 ps | constrained at the mean clock arrival; clk port registers spread 73.0 ps from it against 48.8 | pass F |
| LLR output delay (east) | 490 ps | met, +0.24 ns at SS | pass F |
| AHB input and output delay (south) | 1.0 ns | met; hclk port registers within 15.4 ps of the mean | pass F |
| outline | about 1.6:1 | 254.7 x 159.3 um, 1.599 | pass F |
| starting utilization | 52% | 51.9% of the core less the keep-out | pass F |
| north-east keep-out | about 10% | 80.6 x 50.4 um, 10.0% of the die; no cell, row or M1-M7 wire in it | pass F, `make check-floorplan-final` |
| signal layers, power layers | M1-M7, M8/M9 | signals on M2-M7, supply pins on M9; 0 routing violations | pass F |
| static IR drop | 2% per rail | 5.22% VDD, 5.36% VSS, at the buffer memories (estimate) | pass F |
| SLVT share | at most 28% | 0.76% | pass F, `make check-slvt` |
| withdrawn fakeram7_64x256 | none | none in 20 netlists, databases and the GDS | pass F, `make check-withdrawn` |
| macros | 24 | 16 fakeram7_128x64, 8 fakeregfile_32x46 | pass F |
| cells | about 50,000 | 96,406 at synthesis, 90,840 logic cells, 105,602 placed with tree, hold buffers and ties | pass F |
| latency, first bin in to first LLR out | at most 96 cycles | 75 contiguous, 77 worst legal | pass F (bench) |
| throughput | 3.76 bins per cycle | 3.7682 | pass F (bench) |
| bench, coverage, mutants | 90% lines and branches | 12 runs pass on RTL and netlist; 100% lines, 99.5% branches; mutants pass | pass F |
| power | none set | 168.3 mW at TT on the workload, 147.4 mW of it in the memories (estimate) | pass F |

## What is closed and what is open

Closed:

- Specification, interface, integration notes, design review (both rounds), verification
  plan.
- RTL at full size with `LLR_CANDIDATES` = 6, frozen; reference model, cases and testbench.
- The flow from synthesis to GDS as scripted `make` stages that restart from their saved
  databases: floorplan, macros, pins, power grid, scan, placement, clock trees with the
  memories' clocks placed by measured arrival, repair, routing, fill, final database,
  netlist, DEF, SPEF per corner, GDS, hand-off views and pin order.
- In the sign-off run: placement, size, structure, grid, design, bench, equiv, coverage,
  macros, crossings, lvs, electrical, parasitics, corners, power, rtl, constrained,
  exceptions, sdc, gatesim, routing, mutants and drc pass.
- Own checks: scan shift through every chain, four-state reset simulation, SLVT share,
  withdrawn-shape search, outline, keep-out, pins and macros; each fails on its bad input.

Open (also in `signoff/pending`):

- Setup in func at SS by 2.3 ps, and hold in func at FF by 5.4 ps and in shift by 63 ps.
  The routed hold ECO crashed in detailed routing and was taken out of the flow
  (`runs/full_pass.rst`).
- Port skew of the clk port registers, 73.0 ps at SS against 48.8. The `u_schedule`
  registers sit behind the delay buffers that balance the free-running tree.
- Clock pin slew at TT, 68.6 ps against 60, on 37 pins behind the table writer's gates.
- IR drop 5.2 to 5.4% at the buffer memories. The analysis adds each macro's Liberty power
  (5.52 mW for a fakeregfile_32x46) to the specification's estimate, and the memories'
  supply enters through few vias. A denser macro grid is the planned fix.
- Cell count: 90,840 logic cells against the planned 50,000. Six candidates is the
  smallest count the specification allows; the distance arithmetic can be made smaller
  (`runs/synth_candidates.rst`). The locked limits give a planned size of 100,000 cells
  where the requirements say about 50,000, so `signoff/dmap.toml` adds its own goal of
  75,000.
- The hand-off views (`make views pins`) have been built from pass F's database but not yet
  tried at a top level.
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
make route          # clock trees, memory clocks, repair, routing, fill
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
inputs, and ends with a line `N passed, N failed`. From a clean clone of 2b29b7c it passed
all 14 steps in 17 minutes on 8 threads.
