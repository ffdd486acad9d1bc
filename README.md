# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

![placed layout](runs/placed.png)

The block is **not signed off**. This commit is the trial netlist taken through placement.
Routing, GDS and the whole sign-off run come next.

## Targets and results

Figures come from commit fb998ef unless a row names another. "Bench" is `signoff run
signoff/dmap.toml --only lock,design,bench,mutants,coverage`; "place C" is the placement
run in `runs/place.rst`. Nothing has been routed yet.

| target | limit | result | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV, 30 ps uncertainty | 976.5625 ps | setup +0.5 ps after placement, ideal clocks | place C |
| hold at FF, 8 ps uncertainty | 0 ps | -7.4 ps at the table macros before the clock tree | place C |
| fabric clock 400 MHz, 75 ps uncertainty | 2.5 ns | met after placement | place C |
| modes | func, shift | both constrained; shift timing not yet reported | `signoff --early` |
| full scan, clock gating | 16 chains | 8,191 scan flip-flops, 15 chains of 519-520 in clk, 1 of 394 in hclk; 49 clock gates | place C |
| bins input delay (west) | 440 ps | constrained at the mean clock arrival | `signoff --early` |
| LLR output delay (east) | 490 ps | constrained at the mean clock arrival | `signoff --early` |
| AHB input and output delay (south) | 1.0 ns | constrained at the mean clock arrival | `signoff --early` |
| outline | about 1.6:1 | 253.7 x 158.8 um, 1.598 | place C |
| starting utilization | 52% | 51.9% of the core less the keep-out | place C |
| north-east keep-out | about 10% | 80.2 x 50.1 um, 10.0% of the die | place C |
| signal layers, power layers | M1-M7, M8/M9 | set in the flow; not routed yet | |
| static IR drop | 2% per rail | not run | |
| SLVT share | at most 28% | 0.1% | place C |
| withdrawn fakeram7_64x256 | none | deleted by `scripts/setup_platform.sh`; none in the design | `make check-floorplan` |
| macros | 24 | 16 fakeram7_128x64, 8 fakeregfile_32x46 | place C |
| cells | about 50,000 | 102,769 at synthesis (LLR_CANDIDATES 6), 95,785 placed | `runs/synth_candidates.rst` |
| latency, first bin in to first LLR out | at most 96 cycles | 75 contiguous, 77 worst legal | bench |
| throughput | 3.76 bins per cycle | 3.7682 | bench |
| bench, coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 12 runs pass; 100% lines, 99.5% branches; 30/30 and 20/20 | bench |

## What is closed and what is open

Closed:

- Specification, interface, integration notes, design review (both rounds), verification
  plan.
- RTL of every unit at full size, with `LLR_CANDIDATES` = 6; reference model and its cases;
  testbench of 12 runs; `signoff --only lock,design,bench,mutants,coverage` passes.
- Constraints for `func` and `shift`; `signoff --early` on the placed database passes its
  sdc, constrained, exceptions and tap checks.
- Floorplan, macros, pins, power grid, scan and placement as scripted stages; placed setup
  at SS met.

Open (also in `signoff/pending`):

- Cell count: about 96,000 logic cells against the planned 50,000. Six candidates is the
  smallest count the specification allows. The distance arithmetic can be made smaller
  (`runs/synth_candidates.rst`).
- Clock tree, routing, GDS, parasitics, power, IR drop, DRC and LVS, and the whole
  `signoff run`: not run yet. Hold at the macros waits for the clock tree.
- The lanes' logic does not keep to the columns beside their table macros (layout
  picture). Timing meets as it is, but routing may need region guides.
- Own checks not yet written: the scan shift simulation on the netlist, the four-state
  reset simulation, the SLVT share script on the final netlist.
- The FEC decoder's LLR sign convention must be confirmed by its owner
  (`doc/integration.rst`).
- The locked limits give a planned size of 100,000 cells where the requirements say about
  50,000. `signoff/dmap.toml` adds its own goal of 75,000 (1.5 times 50,000).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; top `dmap` |
| `sim/` | simulation models of the two memory macros |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (do not edit; `make cases` rewrites them) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for modes `func` and `shift`, by clock and interface |
| `flow/` | synthesis settings and the Tcl stages from floorplan to placement |
| `scripts/` | kit set-up script and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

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
make early          # signoff --early on the placed database
make check-floorplan
bash .ci/run        # what CI runs on every landing
```

The test command is `bash .ci/run`. It runs the kit set-up, the model's self-check,
`signoff run signoff/dmap.toml --only lock,design,bench,mutants`, the flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan
check, and ends with a line `N passed, N failed`. From a clean clone of fb998ef it passed
all eight steps in 17 minutes on 8 threads, 13.5 of them in the flow.
