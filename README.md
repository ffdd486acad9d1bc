# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

![routed layout](runs/routed.png)

The block is **not signed off**. Closure run E (`runs/closure.rst`), one clean
`make signoff` of commit 92c66e2 beside the locked limits, passed 27 sign-off checks, LVS
and DRC among them, with setup +15.2 ps at SS and hold +8.8 ps at SS and +10.3 ps at FF, and
ended SIGNOFF FAIL on two: `clocks`, because the port clock step had put two port registers
(`llr_valid`, `llr_sos`) straight on a trunk net, where their clock pins read 120 ps at TT
against 60; and `record`, because its cell area and wire length moved more than 2% from
pass G's recorded figures. Since run E the port step keeps a group on a tap's net only
within a clock slew bound and finds a far, early tap for a group that stays late; the routed
ECO keeps the router's wires and routes only the nets that it touched; and
`runs/signoff.csv` holds run E's figures. Closure run F, of commit 99d19c4, is the first run
through those changes.

The RTL is **frozen** at commit fb998ef: the bench, mutants and coverage pass on it, and no
closure run called for an RTL change. A later RTL change needs a reason from a report, a
review or a failing test.

Every flow stage runs with eight threads, pinned in the `Makefile` (a command-line
`NUM_CORES` is ignored), because routing and repair repeat exactly only at one thread count.

## Targets and results

Figures come from closure run E of `runs/closure.rst`: one clean `make signoff` of commit
92c66e2 and `signoff run` with the locked limits beside it; rows marked run B come from the
record of closure run B where run E's were not yet read out. The design is flat, so the
sign-off command's flat timing is the block's own timing. Memory timing rests on the macros'
typical views only and is an estimate.

| target | limit | result | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV, 30 ps uncertainty | 976.5625 ps | met: setup +15.2 ps in func at SS, +448.5 ps in shift | run E |
| hold at FF, 8 ps uncertainty | 0 ps | met: +10.3 ps at FF, +8.8 ps at SS, in func and shift | run E |
| fabric clock 400 MHz, 75 ps uncertainty | 2.5 ns | met in both modes | run B |
| modes | func, shift | both timed at SS, TT and FF with extracted parasitics | run B |
| full scan, clock gating | 16 chains | 8,191 scan flip-flops, 15 chains of 519-520 in clk, 1 of 394 in hclk, ordered by clock leaf, all shifting in simulation; 49 clock gates | run B, `make check-scan` |
| bins input delay (west) | 440 ps | constrained at the mean clock arrival; met: clk port registers at most 37.0 ps from it at SS, 48.8 allowed | run E |
| LLR output delay (east) | 490 ps | met | run B |
| AHB input and output delay (south) | 1.0 ns | met | run B |
| outline | about 1.6:1 | 254.7 x 159.3 um, 1.599; die 40,577 um2 against the 40,600 goal | run B |
| starting utilization | 52% | 51.9% of the core less the keep-out | run B |
| north-east keep-out | about 10% | no cell, row or M1-M7 shape in it | run B, `make check-floorplan-final` |
| signal layers, power layers | M1-M7, M8/M9 | signals on M2-M7, supply pins on M9; sign-off `drc`, `lvs` and `routing` pass | run E |
| static IR drop | 2% per rail | met (sign-off `ir`) | run E |
| SLVT share | at most 28% | met | run B, `make check-slvt` |
| withdrawn fakeram7_64x256 | none | none in the netlists, databases and the GDS | run B, `make check-withdrawn` |
| macros | 24 | 16 fakeram7_128x64, 8 fakeregfile_32x46 | run B |
| clock slew at register clock pins | 60 ps at TT | **missed**: 120.0 ps at 2 of 8,191 pins (`llr_valid`, `llr_sos`, straight on a trunk net) | run E |
| cells | planned 100,000 | 96,406 at synthesis; cell area 13,378 um2 in run E (3,203 hold buffers after the tree, 136 in the ECO); 5,096 hold buffers in run E's census (run B 7,355, pass G 10,886) | run E, `make hold-census` recipe |
| latency, first bin in to first LLR out | at most 96 cycles | 75 contiguous, 77 worst legal | run B (bench) |
| throughput | 3.76 bins per cycle | 3.7682 | run B (bench) |
| bench, coverage, mutants | 90% lines and branches | bench passes on RTL and netlist; coverage and mutants pass | run B |
| power | none set | 168.1 mW at TT on the workload (estimate: memory power from Liberty) | run E |

## What is closed and what is open

Closed:

- Specification (planned size corrected to 100,000 cells from trial synthesis), interface,
  integration notes, design review (both rounds), verification plan.
- RTL at full size with `LLR_CANDIDATES` = 6, frozen; reference model, cases and testbench.
- The flow from synthesis to GDS as scripted `make` stages that restart from their saved
  databases: floorplan, macros, pins, power grid with grids of their own over the memories,
  scan, placement, clock trees with split long leaves, the memories' and port registers'
  clocks placed by measured arrival, scan chains ordered by clock leaf after the tree, repair,
  shift-mode hold repair, routing, fill, the routed ECO (repair at SS, TT and FF on the
  extracted wires, a new route of the touched nets, in up to two rounds, each mode reported
  after it), final
  database, netlist, DEF, SPEF per corner, GDS.
- Hand-off views built inside `make signoff`: LEF abstract, Liberty at SS, TT and FF (one
  session each, no port drivers), netlists with and without supplies, SPEF per corner, SDC
  per mode, pin order. `make check-views` compares the LEF with the DEF and the Liberty models
  with flat timing at SS and FF, and fails on a damaged copy.
- Own checks: scan shift through every chain, four-state reset simulation, SLVT share,
  withdrawn-shape search, outline, keep-out (cells, rows and M1-M7 shapes), pins, macros and
  the views; each fails on its bad input.

Open:

- Sign-off: one clean `make signoff` beside the locked limits that passes. Run E took about
  4 h 40 min at eight threads (global route 1,924 s, detailed route 2,901 s, ECO 7,200 s);
  the new ECO took 2,479 s on run E's routed database.
- Clock slew at register clock pins: run E's two misses (120 ps against 60 at TT) came from
  the port step's move of a group straight onto a trunk net. The step now checks the slew
  (at most 45 ps at SS from the placement estimate) before it keeps such a move, and a group
  that stays late behind its buffer tries taps up to 160 um away, measured. On run E's tree
  that moves `llr_valid` and `llr_sos` from +34.8 to -11.8 ps from the mean at SS, and the
  worst port register to 23.0 ps of the 48.8 ps limit at placement (`runs/closure.rst`,
  "Changes for run F"). Not yet judged by sign-off.
- The ECO now extracts in a session of its own and routes only the nets that its repair
  touched. On run E's routed database it changed 73 cells in one round and its route moved
  hold at FF from +12.0 to +4.6 ps; the cause of that 7.4 ps is not yet probed.
- Hold buffers behind the memories' read data (run E 2,969, run B 4,895): each memory leads the registers that
  feed it by 55 ps at FF (DR-9 asks 40), but its read data is captured 75 to 170 ps later on
  gated trees. A tap chosen from both sides' slack would remove most of them and needs DR-9's
  rule revisited (`runs/closure.rst`).
- The leaf step still buffers four clock gates. Pass H's misses came from the ECO, not from
  that step (`runs/closure.rst`), so keeping the gates off it is open again.
- Release 1.0: the views are built and checked inside `make signoff` (run B: `check-views`
  and its bad copy passed, 12 of 12 own checks). The LEF and Liberty views now name their
  generator in their first line, and `make commit-views` copies the abstract, the three
  timing models and the pin order to `views/`. They are to be committed, with their
  `[[rebuilt]]` entries in `signoff/dmap.toml`, from the first run that signs off, and the
  `--release` run is then a clean `make signoff` of that commit. Neither has been done.
- The weighted distances in their exact shared-term form, the first area-recovery job after
  release 1.0 (`doc/spec.rst`, "Size").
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
make gds            # final database, netlist, DEF, SPEF per corner, GDS
make views pins     # abstract, Liberty, SPEF, netlists, SDC and the pin order in build/views
make hold-census    # hold buffers of the final database by the class of pin they serve
make signoff        # everything from a clean checkout, the views, the sign-off run and the own checks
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
all 14 steps (916 s of step time) on 8 threads, at low priority beside a flow run.
