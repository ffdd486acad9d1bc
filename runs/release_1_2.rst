Release 1.2: LLR sign as a functional ECO
=========================================

Release 1.2 adds CTRL.LLR_SIGN (bit 1), which negates every LLR field after the clamp, as a
functional ECO on release 1.1's routed block. The plan is in ``doc/spec.rst``, "LLR sign change
(release 1.2)", and its two readings in ``doc/design_review.rst`` (ER and EP rows). The base
RTL, bench, cases and flow are release 1.1's; the RTL and test changes are ``eco/rtl.patch``
and ``eco/bench.patch``, which ``make eco-src`` applies to a copy in ``build/eco/src``.

The ECO's stages start from release 1.1's final database:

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
----------------------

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
------------------------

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
------------------------------------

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
