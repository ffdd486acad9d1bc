Verification plan
=================

The top-level testbench ``tb/dmap_tb.sv`` drives ``dmap`` through its ports only and checks
every output against ``spec.rst`` and ``interface.rst``. It was written from those two
documents and the reference model's cases, without the RTL. It builds with Verilator
(``--binary --timing``), has no DPI and writes no files, and sign-off runs it once per entry
of the bench list in ``design.json``.

How the bench works
-------------------

- ``clk`` runs at the period given by ``+period_ns`` (default 0.9765625 ns) and ``hclk`` at
  2.5 ns with its own phase, so the two clocks slide past each other. Half periods are
  rounded to whole picoseconds, which keeps ``clk`` within 0.1% of its period.
- Every input changes at the falling edge of its clock, and the outputs are read there too.
  A cycle is numbered by the rising edge that ends it, as in ``spec.rst``.
- The bin stream comes from a queue of timed beats. Cycles without a beat drive
  ``bin_valid`` low with random data and a random ``bin_sos``, which the block must ignore.
- An AHB-Lite master drives address and data phases, holds the address through wait
  states, plays another slave that pulls ``hready`` low, and drives ``hresetn`` itself so
  that it moves in step with ``hclk``.
- A scoreboard holds each expected output beat with its cycle. In every cycle the bench
  either compares a due beat field by field or requires ``llr_valid`` low with
  ``llr_sos`` and ``llr_data`` zero, so a missing, extra, early or late beat fails.
- A model of the symbol schedule (acceptance, input pages, ``T_k``) pairs each output
  symbol with its first input beat and times the beats of symbols that the bench replays.
- Random choices come from a generator of the bench's own, seeded by ``+seed``, so a run
  makes the same choices on RTL and on netlists.

Every failed check calls ``$error`` with the cycle and, for LLRs, the symbol, beat, tone and
field. The last line is ``BENCH PASS`` only when nothing failed. A watchdog ends a run
after 60 us of simulated time.

Case files
~~~~~~~~~~

The case-driven runs read ``tests/cases/NAME/`` with ``$readmemh``. The bench checks the
line count of every file against ``meta.hex``, and checks that the expected beats follow
the start cycles that the specification's rules give for the stream. It then programs
``setup.hex`` back to back over AHB, waits for STATUS.QUEUE_EMPTY, plays the stream from a
fixed cycle, issues each event when the stream reaches its cycle, and expects every beat of
``expect.hex`` in its cycle. At the end it reads STATUS and compares OVERRUN, STRAY and
SHORT with ``meta.hex``, PAGE with the page in force at the last start, and requires CORE_RESET
and LOST clear. ID must carry the LLR_CANDIDATES that the case was made for.

LLRs at another shift
~~~~~~~~~~~~~~~~~~~~~

After a reset the core runs at the reset LLR_SHIFT of 12 while the cases use their own.
Because an LLR is ``clamp((D1 - D0) >>> s, -15, 15)``, the LLR at a larger shift follows
from the case's LLR. It is exact below the clamp, and a range where the case's LLR is at
+15 or -15. The reset runs use this to check those symbols.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - run
     - what it checks
     - review findings
   * - ``test=workload``
     - 64 symbols at 32 beats in 34 cycles, every beat and its cycle. Prints
       ``FIGURE latency_cycles`` and ``FIGURE bins_per_cycle`` (LLR bins out over the
       cycles from the first to the last output beat). It is also the power workload.
     - DR-7, R2-5
   * - ``test=idle_positions``
     - The two idle cycles at every position inside symbols at the full rate, with no
       overrun and every LLR and cycle compared.
     - DR-1, DR-7
   * - ``test=overrun``
     - Input at 32 beats in 32 cycles with table writes queued. Writes complete, the
       dropped symbols set OVERRUN and the bus never hangs.
     - DR-4
   * - ``test=stream_errors``
     - Short symbols, stray beats and an ERROR_CLEAR during traffic, checked by the
       outputs and the final STATUS bits.
     -
   * - ``test=pages``
     - Page flips and table and bit-loading writes to the page not in use during traffic.
     -
   * - ``test=corners``
     - Variance exponents 0 and 15 at every loading, corner points and edge tones.
     - R2-3, R2-4
   * - ``test=ahb``
     - Reset values, ID, read in the transfer after a CTRL write, every size other than
       32 bits, unaligned and unmapped addresses, writes to STATUS and ID, reads of the
       write-only regions, IDLE and BUSY, transfers held by another slave's wait states,
       the two-cycle ERROR starting in the first data-phase cycle, LOST and STRAY and their
       clears. Then the workload runs while 32 rows of the other page are mended with
       failed and IDLE transfers between the halves of each row. The queue must fill
       (at least one wait state), and the mended page then takes over with no change in
       any LLR.
     - DR-5, DR-10, DR-4
   * - ``test=reset_core``
     - ``rst_n`` in mid-traffic with queued writes: ``llr_valid`` low from the third edge,
       CORE_RESET and LOST, ERROR for every core-side write during the reset (ERROR_CLEAR
       included) with no effect on CTRL, LOST or the staged half. The first symbol, with
       its sos three cycles after ``rst_n`` rises, must give all-zero LLRs (bit loading
       back to 0). A CTRL write in the transfer after STATUS first shows the core out of
       reset must stick and reach the core. Replayed symbols then match the case (tables
       and the staged half kept). A second reset at the minimum of 16 cycles follows, then
       the sweep.
     - DR-2, DR-5, DR-8, R2-1, R2-6
   * - ``test=reset_fabric``
     - ``hresetn`` at its minimum of 4 cycles twice in mid-traffic: symbols in flight finish
       with correct LLRs, CTRL reads its reset value, LOST clears, the next start takes
       CTRL's reset values (STATUS.PAGE and the LLRs at shift 12), and a CTRL write and
       read in the first cycles after ``hresetn`` rises complete and reach the core. Then
       the sweep.
     - DR-3, DR-5, R2-2
   * - ``test=reset_both``
     - Both resets together at their minimum lengths in mid-traffic, a transfer in the first
       cycle after ``hresetn`` rises while ``rst_n`` is still low (ERROR on the write),
       then ``rst_n`` first with a longer ``hresetn`` inside it. Then the sweep.
     - DR-2, DR-3, DR-8

Reset sweep
~~~~~~~~~~~

Each reset run ends with a sweep of its reset edge across a table write on its way through
the queue. The bench first finds a table row whose complement changes one replayed symbol,
and records that symbol's LLRs with the row as in the case, complemented, and with either
half complemented. Each sweep point writes the even half, issues the odd half, and drops
the reset at a set offset: ``rst_n`` from 4 ns before to 18 ns after the request in 1.1 ns
steps (21 points, at the minimum length), ``hresetn`` at each of the 9 ``hclk`` cycles from
the request on. After recovery the symbol is replayed. Its LLRs must be those of the old
row (lost) or the new row (applied), never a half row, and a write that got ERROR or was
cut off by ``hresetn`` must not be applied. STATUS.LOST must be set after every core reset.
The sweep fails unless both outcomes occur, so it is seen to cross the transfer.

Results
-------

All ten runs pass on the RTL in the sign-off bench check (groups ``design`` and ``bench``),
in 2.7 s of simulation together. The figures are the largest latency of each run and the
workload's throughput.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - simulation (s)
     - latency (cycles)
   * - ``test=workload``
     - pass
     - 0.17
     - 75 (3.768 bins per cycle)
   * - ``test=idle_positions``
     - pass
     - 0.11
     - 77
   * - ``test=overrun``
     - pass
     - 0.12
     - 77
   * - ``test=stream_errors``
     - pass
     - 0.08
     - 77
   * - ``test=pages``
     - pass
     - 0.13
     - 75
   * - ``test=corners``
     - pass
     - 0.14
     - 75
   * - ``test=ahb``
     - pass
     - 0.26
     - 75
   * - ``test=reset_core``
     - pass
     - 0.39
     - 75
   * - ``test=reset_fabric``
     - pass
     - 0.28
     - 75
   * - ``test=reset_both``
     - pass
     - 0.27
     - 75

CI runs the bench with its mutants and coverage on every landing, since the RTL is frozen.
With these runs the RTL reaches 100% of its lines and 99.5% of its branches (the one arm
missed is the ``test_mode`` bypass of a reset synchroniser), and the runs catch 30 of 30
drawn mutants and 20 of 20 in control logic.

The three reset runs also pass with ``+seed=2`` to ``+seed=31`` from random register
contents, and the others with three more seeds. In the ``rst_n`` sweep of seed 1, a write
requested 2.9 ns or more after the fall got ERROR, one requested from 1.8 ns after to 5.9 ns
before the fall got OKAY and was lost, and one requested 7 ns or more before the fall was
applied. In the ``hresetn`` sweep only the write whose data phase the reset cut off was
lost, and in the sweep of both resets also the write two cycles ahead of the fall.

Each check was seen to fail on a bad input: a behavioural stand-in for ``dmap`` with eight
planted faults (a beat a cycle late, one LLR bit, a queue pointer kept through reset,
LLR_SHIFT ignored, CTRL kept through ``hresetn``, a byte write accepted, writes dropped,
no CTRL forwarding) and corrupted copies of a case (one LLR bit, one beat's cycle, the
status bits, the candidate count, a short or missing file). Each made some run fail.

Checks on the netlist and layout
--------------------------------

The sign-off command judges function, timing and layout. We add short scripts for what it
does not measure. ``make own-checks`` runs them all, each whatever the others give, and
``make signoff`` runs them after the command. Each was seen to fail on the bad input named
in the table, which its ``-bad`` target asserts.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input
   * - ``check-scan``
     - Icarus shifts a pseudo-random sequence through every one of the 16 chains of the
       final netlist, with ``scan_en`` and ``test_mode`` high, and compares ``scan_out``
       after the chain's length. Lengths and inversions are traced in the same netlist
       before the simulation.
     - ``tests/cases/scan_bad``: two chains' scan inputs swapped and one flop's scan
       enable tied low
   * - ``check-reset-x``
     - Icarus runs the RTL from unknown state through both resets at their minimum length.
       ``llr_valid``, ``llr_sos``, ``hreadyout`` and ``hresp`` must be known from the third
       ``clk`` edge (first ``hclk`` edge) of the reset on, and every clock gate's enable from
       the fourth (DR-2).
     - ``tests/cases/reset_x_bad``: an output flag and a lane gate's enable without reset
   * - ``check-slvt``
     - SLVT cells at most 28% of the standard cells (taps, fill and decaps not counted)
     - ``tests/cases/slvt_bad``: every other LVT cell swapped to SLVT
   * - ``check-withdrawn``
     - no fakeram7_64x256 in the synthesis netlist, the final netlist, any database or the
       GDS
     - ``tests/cases/withdrawn_bad``: a netlist, a database and a GDS that name it
   * - ``check-floorplan-final``
     - outline ratio, utilization, keep-out (no cell, row or M1 to M7 shape in it), pin
       sides, macro count and orientation, chains, and signal layers on the final database
     - ``tests/cases/floorplan_bad``

The scan simulation uses the kit's Verilog models under their RVT names, since the kit
ships models for RVT only, and our own zero-delay models of the scan flip-flops
(``sim/scan_flops.sv``). The kit's flip-flop model, at zero delay, lets a flop a few clock
buffers down the tree take its neighbour's new value in the same time step. The simulation
therefore checks the chains' connections, not shift timing, which the ``shift`` mode's
timing sign-off covers. The reset simulation runs on the RTL, after a sed script that
rewrites two constructs Icarus cannot compile in a copy of ``dmap_estimator.sv`` and
``dmap_lane_minimum.sv`` (``scripts/reset_x_icarus.sed``).

What the bench does not check
-----------------------------

- ERROR_CLEAR and a new stream fault in the same core cycle. The bench cannot place the
  clear's landing on a known cycle from outside.
- STATUS.QUEUE_EMPTY read in the transfer right after a queued write. The bench always
  leaves a cycle first.
- LOST cleared by an ERROR_CLEAR read back in the very next transfer. The bench reads it
  one transfer later.
- Table writes to the page in use during a symbol, whose outcome is free.
- The scan ports and ``test_mode``. ``scan_out`` is not checked because the netlist
  drives it from the chains.
- An ``hresetn`` that falls between ``hclk`` edges. The bench drives it in step with
  ``hclk``, and release 1.1 needs it so. From release 1.2 the pin reaches only
  ``hresetn_registered``, which ``make check-hresetn-fanout`` holds the design to, so a fall
  at any time reaches every other flip-flop on an ``hclk`` edge, as the bench's resets do.
  The settling of that one register is not checked.
- Metastability. Reset edges are kept a few picoseconds off ``clk`` edges.
- Resets at clock rates other than the nominal ones. At 1.024 GHz and 400 MHz the minimums
  are 16 ``clk`` cycles and 4 ``hclk`` cycles, and their terms in ``hclk`` cycles (for
  ``rst_n``) and in ``clk`` cycles (for ``hresetn``) are not exercised.
- The table rows are read back only through the LLRs they change, so a wrong write to a
  row that no replayed symbol uses, or to the page not in use, goes unseen except where
  the page is later used.

Release 1.2's bench and checks
------------------------------

Release 1.2 keeps this bench, its cases and its model as release 1.1's, and carries its
changes as ``eco/bench.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``
beside the patched RTL. The copy's model negates a field when LLR_SIGN is set and writes every
case again: the old cases keep their stimuli, and only ``corners``, whose random writes to
CTRL's unused bits set bit 1 in 6 of its 18 symbols, changes its expected outputs. The
patched bench reads CTRL back under the mask 0x1F03 and ID as 0x444D02NN, and marks an
expected beat as negated where the model says so.

Twelve runs stay the limit, so a run may name two tests (``+test=idle_positions,pages`` and
``+test=overrun,stream_errors``), with both resets and cleared counters between them. The two
freed runs are new:

- ``llr_sign``: the case ``tests/cases/llr_sign``, 14 symbols on two pages with different bit
  loadings, LLR_SHIFT 12 and 10, and six CTRL writes in stream gaps that turn LLR_SIGN on and
  off, alone and with PAGE and LLR_SHIFT.
- ``reset_sign``: LLR_SIGN set, then ``rst_n`` alone and ``hresetn`` alone in mid-traffic, a
  CTRL read and a CTRL write in the first transfer after each, and symbols after each that
  must not be negated (CTRL reads 0x00000C00).

The bench test ``table_rate`` queues table words for both lane pairs and both table groups
during traffic at 34-cycle spacing, and requires each macro to take two rows per symbol. A
bench assertion requires that no table macro is written in a cycle in which it is read, and
``make check-table-collision-bad`` must see it fail on a planted fault.

``make check-hresetn-fanout`` counts the flip-flops whose D-input cone reaches the
``hresetn`` pin without passing a flip-flop, which must be exactly one
(``hresetn_registered``). ``make check-hresetn-fanout-bad`` must see the check fail on a
planted fault.

The bench test ``reset_cut_write`` (run with ``reset_sign``) drops ``hresetn`` at a random
point of a write's last data-phase cycle and changes ``hwdata`` at the fall, as a master whose
write-data register resets would. It cuts a bit-loading word, a row's odd word, an even word
that is followed after the reset by the odd word alone, and the same even word written behind
another row's even word, and reads each back through the LLRs, which must show the old value
or the intended word, never the value driven after the fall. Behind another row's word, the
odd word after the reset must get ERROR with the row kept, or OKAY with the row as written.
The last two falls of each item come one and two cycles after its data phase; the test fails
unless at least one write is applied and one lost. In the bench the core's
copy of the reset and the write pointer cross on the same ``clk`` edge, so a cut loading or
odd word is lost there whatever the queue does. ``make check-reset-cut`` therefore runs the
test over 16 seeds on a copy of the patched RTL with one ``clk`` register in front of the
core's reset synchroniser, so that the pointer can arrive an edge ahead of the reset. It runs
the 16 seeds twice: once with ``hresetn_registered`` taking each fall at the first ``hclk``
edge after it, and once (``+late_fall``, with a second register in the copy) one edge late,
as at a fall inside its setup window or on a pin path slower than ``hwdata``'s. In each copy
the testbench checks that the register and the synchroniser followed the pin as the mode
asks, and gives no verdict otherwise. ``make check-reset-cut-bad`` plants four faults (the
queue's pointer into ``clk`` following every push at once, the staging register keeping a cut
even word, and each of the two held one ``hclk`` edge instead of two) and must see the check
fail on each, the first two on time and the last two with the late fall, on four seeds each.
Run in both modes over 16 seeds, the last two passed on time and failed with the late fall
(``tests/cases/reset_cut_bad/README.rst``). The check does not model a fall taken two or more
edges late.

The bench test ``table_pair`` (run with ``llr_sign``) writes an odd table word 0 to 3 idle
cycles after an even word, so that it meets the even word at each stage of the staging
register: for another row it must get ERROR and leave its row as it was, and for its own row
it must be applied. It then stages another row's even word, gets ERROR on the odd word's own
even word during a core reset, and requires the odd word after the reset to get ERROR and the
row to be kept. Each row is read back through the LLRs. On the RTL before the mend it fails at
the first odd word for another row, which gets OKAY. The bench's ``reset_core`` test, whose
``random_activity`` issues such pairs around a core reset, passed seeds 1 to 200 on the
mended RTL in one run outside sign-off (a Verilator build at -O0); on the RTL before the mend
it failed at seeds 57, 70, 159 and 185 of the same range.

A CTRL apply at T_k must not reach symbol k, and one at T_k-1 must; the bench cannot place an
apply on a known core cycle from its ports. ``make check-sign-capture`` therefore runs an own
testbench (``tb/dmap_sign_capture_tb.sv`` in the patch) that drives the patched RTL through its
ports, reads the table writer's apply and the schedule's start without driving them, and
aims 22 trials from T_k-5 to T_k+5, then aims again, up to 12 pairs of trials, at each of
T_k-1, T_k and T_k+1 that no trial reached, since a write leaves on an ``hclk`` edge and one
cycle's step of the aim can step over an offset; it fails unless applies land at T_k-1, T_k
and T_k+1 in both directions and each symbol is negated exactly when its apply came before
T_k.
``make check-sign-capture-bad`` plants four faults in copies of the patched RTL (the sign
taken a symbol late, one lane's sign stale, one field not negated, the apply seen in its own
cycle) and must see the check fail on each.

With all its changes, the patched copy passed 16 of 16 bench items, the lines reached
100% (527 of 527) and the branches 99.6% (232 of 233; the ``test_mode`` arm of
``dmap_reset_sync``), and the mutants 30 of 30 over all modules and 18 of 20 in control logic
(closure run O's sign-off runs, with the same two survivors as run N's). Both survivors are equivalent under every input that the interface allows:

- ``sign_taken``'s load condition inverted: ``group_sign`` holds one value from T_k+1 until
  the next start, at least 34 cycles later, so loading it on every group but the first still
  gives each symbol its sign.
- ``held_gray``'s update made free of the registered reset: ``write_gray`` takes
  ``held_gray`` only at an edge with the registered reset low, so a slot filled at an edge
  after the fall is never shown whether ``held_gray`` took it or not. The reset lasts at
  least four ``hclk`` edges, and the third clears both pointers, so nothing that
  ``held_gray`` took during it is left at the release. 
