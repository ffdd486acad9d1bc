# Reddingite-DMAP

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
link. It takes 128 FFT bins per symbol, four per cycle at 1.024 GHz, cancels the intertone
and signal-signal beat interference that each tone gets from its neighbours' decisions, and
sends four max-log LLRs per tone to the FEC decoder in tone order. Tables and control are
written over AHB-Lite at 400 MHz. Each lane's tone table sits on four fakeram7_128x64, and
the reorder buffers on eight fakeregfile_32x46, in ASAP7.

![routed layout](runs/routed.png)

The block is **not signed off**. Closure run B (`runs/closure.rst`) met timing in both
modes at every corner with margin (setup +4.1 ps at SS, hold +6.7 ps at SS and +7.8 ps at
FF), but failed routing, DRC and LVS (the ECO wrote its database after an extraction that
drops the router's patches; fixed since, not yet through a run) and port skew by 0.7 ps.
Closure run D, a clean clone of commit 08281ae with the port skew fix, was stopped in its
ECO: its routed database had four clock-net slew misses (330.9 to 332.4 ps against 320) at
the output-buffer memories' clock buffers, which hung on the tree's root net. The memories
now take root branches of their own (this commit); no run has been through that change. No
clean `make signoff` of one commit has passed yet.

The RTL is **frozen** at commit fb998ef: the bench, mutants and coverage pass on it, and no
closure run called for an RTL change. A later RTL change needs a reason from a report, a
review or a failing test.

Every flow stage runs with eight threads, pinned in the `Makefile` (a command-line
`NUM_CORES` is ignored), because routing and repair repeat exactly only at one thread count.

## Targets and results

Figures come from closure run B of `runs/closure.rst`: stages up to detailed routing from
a clean clone of commit 5e0f4cf, the ECO and everything after it from commit 84cdf84 in
the same clone, and `signoff run` with the locked limits beside it. The design is flat, so
the sign-off command's flat timing is the block's own timing. Memory timing rests on the
macros' typical views only and is an estimate.

| target | limit | result | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, OCV, 30 ps uncertainty | 976.5625 ps | met: setup +4.1 ps in func at SS, +443.6 ps in shift | run B |
| hold at FF, 8 ps uncertainty | 0 ps | met: +7.8 ps at FF, +6.7 ps at SS, in func and shift | run B |
| fabric clock 400 MHz, 75 ps uncertainty | 2.5 ns | met in both modes | run B |
| modes | func, shift | both timed at SS, TT and FF with extracted parasitics | run B |
| full scan, clock gating | 16 chains | 8,191 scan flip-flops, 15 chains of 519-520 in clk, 1 of 394 in hclk, ordered by clock leaf, all shifting in simulation; 49 clock gates | run B, `make check-scan` |
| bins input delay (west) | 440 ps | constrained at the mean clock arrival; **missed**: clk port registers up to 49.5 ps from it at SS, 48.8 allowed | run B |
| LLR output delay (east) | 490 ps | met | run B |
| AHB input and output delay (south) | 1.0 ns | met | run B |
| outline | about 1.6:1 | 254.7 x 159.3 um, 1.599; die 40,577 um2 against the 40,600 goal | run B |
| starting utilization | 52% | 51.9% of the core less the keep-out | run B |
| north-east keep-out | about 10% | no cell, row or M1-M7 shape in it | run B, `make check-floorplan-final` |
| signal layers, power layers | M1-M7, M8/M9 | signals on M2-M7, supply pins on M9; **missed**: 25,565 V1 enclosure markers and router-rule misses from the lost patches | run B |
| static IR drop | 2% per rail | met (sign-off `ir`) | run B |
| SLVT share | at most 28% | met | run B, `make check-slvt` |
| withdrawn fakeram7_64x256 | none | none in the netlists, databases and the GDS | run B, `make check-withdrawn` |
| macros | 24 | 16 fakeram7_128x64, 8 fakeregfile_32x46 | run B |
| cells | planned 100,000 | 96,406 at synthesis; cell area 13,542 um2 with 7,355 hold buffers (10,886 in pass G) | run B, `make hold-census` |
| latency, first bin in to first LLR out | at most 96 cycles | 75 contiguous, 77 worst legal | run B (bench) |
| throughput | 3.76 bins per cycle | 3.7682 | run B (bench) |
| bench, coverage, mutants | 90% lines and branches | bench passes on RTL and netlist; coverage and mutants pass | run B |
| power | none set | 168.5 mW at TT on the workload (estimate: memory power from Liberty) | run B |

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
  extracted wires and a new route, in up to two rounds, each mode reported after it), final
  database, netlist, DEF, SPEF per corner, GDS.
- Hand-off views built inside `make signoff`: LEF abstract, Liberty at SS, TT and FF (one
  session each, no port drivers), netlists with and without supplies, SPEF per corner, SDC
  per mode, pin order. `make check-views` compares the LEF with the DEF and the Liberty models
  with flat timing at SS and FF, and fails on a damaged copy.
- Own checks: scan shift through every chain, four-state reset simulation, SLVT share,
  withdrawn-shape search, outline, keep-out (cells, rows and M1-M7 shapes), pins, macros and
  the views; each fails on its bad input.

Open:

- Sign-off: one clean `make signoff` of this commit beside the locked limits. On the machine
  of runs C and D the stages take about twice as long as for run A (global route 2,722 s,
  detailed route 3,279 s), so such a run needs about five to six hours.
- Routing, DRC and LVS: run B's database lost the router's patches in the ECO's last
  extraction; `flow/eco.tcl` now writes the database before it. Run D was stopped before
  that point, so the fix has still not been through a run.
- Clock slew at the memories' clock buffers: run D's root net missed the 320 ps input limit
  at four memory buffers (332.4 ps worst at SS; 326.3 ps at global route). With the root
  branches that replace it, the global route of a trial on run D's tree has no slew,
  capacitance or fanout violator; not yet shown on routed wires (`runs/closure.rst`).
- Port skew of the clk port registers: 49.5 ps at SS in run B against 48.8. The beat
  register's clock gate now moves to a nearer tap, and each port group keeps its best
  measured tap: on run D's tree with the root branches the worst port register lies 23.7 ps
  from the mean at SS and 30.3 ps at FF at placement (34.7 ps in runs A and B), which leaves
  18.5 ps for routing. Not yet shown after routing.
- Hold buffers behind the memories' read data (4,895): each memory leads the registers that
  feed it by 55 ps at FF (DR-9 asks 40), but its read data is captured 75 to 170 ps later on
  gated trees. A tap chosen from both sides' slack would remove most of them and needs DR-9's
  rule revisited (`runs/closure.rst`).
- The leaf step still buffers four clock gates. Pass H's misses came from the ECO, not from
  that step (`runs/closure.rst`), so keeping the gates off it is open again.
- The ECO routes every wire again, clock nets included, which moves hold by up to 12 ps and
  port skew by a few picoseconds.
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
