Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements
and the plan. Each finding below is a case worked through the plan that fails, and each
fix is now in ``spec.rst``. Bench runs are named by their plusargs (``test=NAME``) and
described in ``verification.rst``. The status column says whether the covering test or run
exists and passes, as of the commit named in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Idle cycles inside symbol k put its 32nd beat at cycle 33. Reading the lower-edge
       words only after the symbol is stored releases the page after symbol k+2 opens,
       so a legal stream overruns. Pairs read at even steps leave odd steps without
       their upper neighbour.
     - serious
     - Pair 0 at step 0, pair k at step 2k-1, the next lane's pair 0 again at step 15,
       lower-edge words in the two cycles before step 0, start three cycles after the
       32nd beat, page released at its last read.
     - ``test=idle_positions``: idle cycles at every position, no overrun, every LLR
       and its cycle compared.
   * - DR-2
     - A gated bit-loading table keeps 16-QAM through a core reset, and valid flags behind
       lane gates stay unknown after power-up.
     - serious
     - Every clock gate in front of flip-flops with a reset has the reset ORed into its
       enable.
     - ``test=reset_core`` (bit loading back to 0), the four-state reset simulation.
   * - DR-3
     - A two-stage synchroniser on ``hresetn`` keeps the slave in reset for two edges
       with ``hreadyout`` high, so a CTRL write in the first cycle is dropped.
     - serious
     - No synchroniser on ``hresetn`` in ``hclk``, only on its copy into ``clk``. From
       release 1.2 the ``hclk`` flip-flops take one register, and the response flip-flops
       accept a transfer at the first edge after the release, where the register still
       holds the reset (EP-7).
     - ``test=reset_fabric``: a write and a read in the first cycle after ``hresetn``
       rises, checked by read-back.
   * - DR-4
     - With ``bin_sos`` every 32 beats the macros never have a free cycle, the queue fills
       and ``hreadyout`` stays low for good.
     - serious
     - Symbol starts at least 34 cycles apart. Faster input overruns and is dropped.
     - ``test=overrun``: input at 32 beats in 32 cycles with table writes queued.
   * - DR-5
     - CTRL read back through per-bit synchronisers can return a page and shift pair that
       was never written.
     - serious
     - CTRL is read from an ``hclk`` copy updated on acceptance. The core copy follows
       through the queue.
     - ``test=ahb`` (read in the transfer after a write), ``test=reset_core`` and
       ``test=reset_fabric`` (after each reset).
   * - DR-6
     - 38-bit weighted distances through three compare levels take about 950 ps at SS LVT
       against 800 ps.
     - serious
     - Right shift by the variance exponent keeps distances to 23 bits. The minimum trees
       take two stages of at most two levels.
     - Placed timing at SS with the SLVT share: place C in ``runs/place.rst`` meets setup
       with 0.1% SLVT.
   * - DR-7
     - Reading output beat 0 at S0+38 reads beat 3 in its write cycle and gets an old
       word.
     - minor
     - Beat 0 is read at S0+39, and the first output beat is in cycle T_k + 43.
     - Every case-driven run compares each output beat and its cycle.
   * - DR-8
     - ERROR_CLEAR during a core reset travels through the flushed queue and is dropped
       after an OKAY.
     - minor
     - Every write to core-side state gets ERROR during a core reset. LOST lives on the
       ``hclk`` side.
     - ``test=reset_core``.
   * - DR-9
     - 50 ps of macro clock advance at SS is about 29 ps at FF, leaving 0 to 12 ps of hold
       margin at the macro pins.
     - minor
     - An input hold slack of at least 40 ps at FF at every macro input pin, measured as
       ``flow/memory_delay.tcl`` measures it, each macro on its own buffer from the
       free-running tree, hold judged at SS and FF. This replaces a lead of at least 40 ps
       at FF over the launching registers, so that a macro's clock can be delayed for its
       read data.
     - ``flow/memory_delay.tcl`` fails if any macro ends under 40 ps at FF before routing,
       and lists every macro in ``reports/memory_delay.txt``. ``make
       check-memory-delay-bad`` sees it fail on a copy with one late macro clock. ``make
       memory-hold`` measures each macro's input hold slack at SS, TT and FF on the routed
       block with the final extraction. The stage keeps a 20 ps allowance for routing. In
       run H every macro keeps at least 41.8 ps at FF on the routed block
       (``runs/release_1_1.rst``); run G, without the allowance, left one at 25.7 ps.
       From closure run L on, an input under the target of a macro without delay buffers
       gets up to four buffers in series beside its pin (run L: 208 on 134 inputs, the
       worst from 27.8 to 50.2 ps); the bad copy still fails, since its clock is later
       than four buffers mend.
   * - DR-10
     - With every AHB input registered first, a byte write gets OKAY before it is decoded.
     - minor
     - Decode from the port inputs into the response flip-flops. Outputs from those
       flip-flops, from release 1.2 through one gate that ``hresetn`` holds (EP-7).
     - ``test=ahb``.
   * - DR-11
     - Equal 42 um lane columns leave lane 3 about 2,550 um2 under the keep-out against
       4,225 for the others.
     - minor
     - Lanes 0 to 2 about 38 um, lane 3 about 50 um.
     - Placement picture in ``runs/place.rst``. Lane 3 gets the widest column, but the
       lanes' logic does not yet keep to its columns.
   * - DR-12
     - 216 x 135 um less the keep-out gives 49.9%, not 52%.
     - minor
     - Core set from the first synthesis at 52% of the core less the keep-out.
     - ``make check-floorplan``.
   * - DR-13
     - About 280 ``hclk`` flip-flops against 8,500 ``clk`` flip-flops cannot fill 16
       balanced chains split by domain.
     - minor
     - Chains 0 to 14 balanced in ``clk``, chain 15 the ``hclk`` domain.
     - ``make check-floorplan`` (chain count and split; place C has 15 chains of 519 to
       520 and one of 394), scan shift simulation (not written yet).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - ``rst_n`` falls just before a ``clk`` edge. Its net reaches the table writer's
       address flops in time and its write enable too late, so a kept table row is
       overwritten with a wrong address and half-cleared data.
     - serious
     - Both edges of each reset pass a two-stage synchroniser, so every flip-flop sees the
       reset on the same timed edge. The 16-cycle minimum covers the delay.
     - Sign-off crossings check (the raw reset reaches only synchroniser chains),
       ``test=reset_core`` (tables kept).
   * - R2-2
     - ``hresetn`` clears the queue's write pointer and words while the core, two or three
       cycles from seeing the reset, is still reading a waiting table write, which then
       writes a cleared word. A cleared pointer crossing as a multi-bit jump can make old
       slots look new.
     - serious
     - The queue words have no reset. Pushes stop with the reset, and the write pointer
       clears at the third ``hclk`` edge of the reset, after the core's copy has stopped
       reads.
     - ``test=reset_fabric`` with the reset swept over a queue transfer.
   * - R2-3
     - With the distance shifted left by e and saturated to 20 bits, a clean tone at
       e = 15 saturates both minima, so its sign LLR is 0.
     - serious
     - e is a variance exponent with weight 2^-e, applied as a right shift. Distances fit
       23 bits with no saturation.
     - ``test=corners`` (e = 0 and 15 at every loading), model self-check.
   * - R2-4
     - Nine candidates read as the decision and its eight neighbours leave a 16-QAM corner
       point with no candidate of the opposite sign.
     - serious
     - A window per axis, shifted to stay inside the constellation, that holds both values
       of every carried bit, defined for every count from 6 to 16.
     - Model self-check of every window, ``test=corners``.
   * - R2-5
     - Bit labels, LLR sign and centroid order were undefined, so a block could pass every
       test with every bit inverted at the decoder.
     - serious
     - Gray labels per axis, field order, positive LLR for bit 0, and centroid index by grid
       position are fixed in ``spec.rst``. The FEC decoder's sign convention must be
       confirmed at integration (``integration.rst``).
     - Model self-check (16-QAM at (3A, -A)), every case-driven run.
   * - R2-6
     - A core reset with the write pointer wrapped to 0 and the read pointer at 5 leaves
       the pointers equal, so three lost writes leave STATUS.LOST clear.
     - minor
     - LOST is set whenever the ``hclk`` side sees a core reset, and means that earlier
       writes may be lost.
     - ``test=reset_core``.

Release 1.2
-----------

The plan of release 1.2's LLR sign change, then a functional ECO on release 1.1's routed
block, was read twice against the specification and the RTL, by readers who had no part in
it, before and after its first splice trial. ER rows are the first reading, EP rows the
second. EP-6, EP-7 and EP-9 are faults that release 1.1's RTL has, which release 1.2 mends.
EP-8 came with EP-7's mend. Release 1.2 is built by the whole
flow from the patched sources, so the rows on the splice (ER-3, EP-1 to EP-4, and the
placement and clock-tree parts of ER-6) no longer apply. The rows that its sign-off run covers
were met by closure run M's sign-off run on the RTL before the EP-8 late-fall and EP-9 mends,
and by closure run O's on the RTL with them (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - ``corners`` writes random values into CTRL's unused bits, so bit 1 is set in 6 of its
       18 symbols; release 1.1's expected outputs, CTRL read-back mask (0x1F01) and ID
       (0x444D01NN) then fail on the patched RTL.
     - serious
     - The old cases keep their stimuli and their expected outputs are written again from the
       patched model (185 lines of ``corners/expect.hex`` change, every other old case is
       byte-identical); the bench patch takes mask 0x1F03 and ID 0x444D02NN.
     - ``test=corners``, ``test=ahb`` on the patched copy; ``make eco-src`` compares the new
       case with the committed one.
   * - ER-2
     - A CTRL apply in cycle T_k must not reach symbol k, and one in T_k-1 must. The model
       calls a write near a start undefined, so no port-level case places it, and a sign taken
       one cycle early is invisible to legal traffic.
     - serious
     - The rule is stated in ``spec.rst``. An own testbench reads the table writer's apply and
       the schedule's start without driving them, and aims trials from T_k-5 to T_k+5.
     - ``make check-sign-capture`` (applies at T_k-1, T_k and T_k+1 in both directions);
       ``make check-sign-capture-bad`` fails on four planted faults (a symbol late, one lane
       stale, one field not negated, the apply seen in its own cycle); the ``llr_sign``
       case's writes in stream gaps.
   * - ER-3
     - Copying the ``llr_tone`` registers' fan-in cones from a new synthesis rebuilds the S10
       stage of four lanes, some thousands of cells, since gate names do not match.
     - serious
     - The negation is built by the ECO script from the registers' existing output nets, and
       only the new registers' cones (and three read-data bits) come from the synthesis. The
       negation stands behind the registers, where the output path has 316 ps of slack at SS
       against 38.5 ps in front of them.
     - Sign-off ``equiv`` and ``rtl`` on the ECO netlist; ``frozen`` figure ``cells_added``
       against the goal.
   * - ER-4
     - The ``hclk`` copy of LLR_SIGN must clear on ``rst_n`` alone, as PAGE does; if it did
       not, CTRL would read the bit set after a core reset while the core's copy is clear.
     - serious
     - The ``hclk`` copy resets on either reset with PAGE and LLR_SHIFT.
     - ``test=reset_sign``: LLR_SIGN set, each reset alone in mid-traffic, CTRL read and a CTRL
       write in the first transfer after each, outputs not negated.
   * - ER-5
     - Under ``--release``, ``rebuilt`` and ``record`` of the ECO's configuration compare with
       views and figures already committed, so one run cannot both record and release.
     - moderate
     - An ECO run records the figures and views first, then a release run of the commit.
     - The ECO run and the release run in ``runs/release_1_2.rst``.
   * - ER-6
     - A repair that resizes or moves a start cell breaks ``frozen`` placement; a synthesis in
       the base's work folder overwrites the base's ``files.synth``; views built into the base's
       folders overwrite the base's; a new flip-flop is a new clock-tree sink.
     - moderate
     - Start cells and the nets that no new cell joins are held (do-not-touch) during repair;
       the patched RTL is synthesised in ``build/eco/orfs``; the ECO's views go to
       ``build/eco/views`` and ``views/eco/``; each new flip-flop is listed under ``frozen``
       ``except``.
     - Sign-off ``frozen`` (placement, clock tree) and ``rebuilt`` of the ECO's configuration.
   * - EP-1
     - The fourteen new ``clk`` flip-flops, each put on its neighbour's chain, land on eight
       chains and leave them 519 to 523 long; the floorplan check allows a spread of 2.
     - serious
     - Each new flip-flop enters a chain ahead of a flip-flop on its own clock leaf, or where
       that leaf's chains are full, on another leaf of the same clock gate; the chains are
       chosen together so that the ``clk`` chains end 519 to 521 long.
     - ``make eco-check-floorplan-final``; ``make eco-check-scan`` shifts every chain.
   * - EP-2
     - A cone input from a port was taken after the port's first buffer, ahead of the hold
       buffers that the port's old paths pass (``hwdata[1]``, ``rst_n``), so new paths from
       the port lose that delay.
     - moderate
     - A port's cone input follows the whole chain of hold and input buffers to its end.
     - Sign-off ``slack`` (hold from every port at SS, TT and FF in both modes).
   * - EP-3
     - The 15 leaf nets that gain a sink are routed again, which moves the clock arrival of
       142 existing flip-flops whose paths repair may not change; their worst hold at FF is
       14.8 ps.
     - moderate
     - None in the script: the leaf must be routed again to reach the new sink. The routed
       splice is extracted and judged on every endpoint before anything else runs.
     - The repair stage's figures after the routed splice, and sign-off ``slack``.
   * - EP-4
     - 70 of the 184 cone cells duplicated logic that the block has under the same nets
       (core resets, queue outputs, group valid and chain), and loaded synchroniser outputs.
     - minor
     - Cones stop at the nets between units whose logic the change leaves alone, taken from
       the block; 118 cone cells remain.
     - Sign-off ``equiv`` and ``crossings`` on the ECO netlist.
   * - EP-5
     - ``interface.rst`` still said CTRL bit 1 reads as zero and ID is 0x444D01NN, so software
       written to it would not know that LLRs can be negated.
     - minor
     - CTRL bit 1, its crossing, the ID revision (0x02 has LLR_SIGN, 0x01 not) and the reset
       rows are in ``interface.rst``, and "Output LLRs" gives the sign rule.
     - Review of ``interface.rst``.
   * - EP-6
     - At 34-cycle spacing a table word waited until no read of its table group fell in
       either of the next two cycles, although a word for lanes 0 and 1 is written in the
       next cycle and one for lanes 2 and 3 in the cycle after. A table 0 word could then
       issue only in cycle T_k - 1 and a word for tables 1 to 3 only in T_k + 2, so each
       macro took one word per symbol against the two free cycles that ``spec.rst`` gives.
     - moderate
     - Two busy bits per table group, for a read in the next cycle and for one in the
       cycle after. A word for lanes 0 and 1 waits only on the first and one for lanes 2
       and 3 only on the second, so each macro takes a word in both of its free cycles.
     - Bench test ``table_rate`` (two rows per symbol at 34-cycle spacing, both lane pairs
       and both table groups), the bench assertion that no table macro is written in a
       cycle in which it is read, ``make check-table-collision-bad``.
   * - EP-7
     - ``hresetn`` falls within the setup window of an ``hclk`` edge, as AHB-Lite's
       asynchronous assertion allows. The pin reached the queue's push gate, the pointer
       clear, the response and CTRL flip-flops and ``hresetn_registered`` by separate paths.
       A push whose pointer step is taken while the entry's clock gate already sees the
       reset passes a slot that was not written, and the core, whose copy of the reset
       can come an edge later, applies that slot's old word again. An old table word can thus
       undo a newer write to its row, and ``hresetn`` keeps the tables.
     - serious
     - The pin reaches one flip-flop, ``hresetn_registered``. Every ``hclk`` flip-flop that
       ``hresetn`` clears and the copy into ``clk`` take it, so all of them see the reset on
       the second ``hclk`` edge. While ``hresetn`` is low the pin holds ``hreadyout``,
       ``hresp`` and ``hrdata`` at 1, 0 and 0 through gates. Residual risk: the register
       gives an assertion one ``hclk`` cycle, less the logic behind it, to settle before
       another flip-flop samples it. No MTBF figure is computed.
     - ``make check-hresetn-fanout`` (exactly one flip-flop whose D-input cone reaches the
       pin), ``make check-hresetn-fanout-bad``, ``test=reset_fabric`` and
       ``test=reset_sign`` (a transfer in the first cycle after the release).
   * - EP-8
     - ``hresetn`` falls between ``hclk`` edges during a queued write's data phase, and the
       master's write-data register resets with it, so ``hwdata`` changes. At the next edge
       ``hresetn_registered`` still holds 1, so the queue pushed the word sampled after the
       fall. The write pointer and the reset copy cross into ``clk`` separately, and where the
       pointer came an edge first the core applied that word to a table row, the bit loading
       or CTRL. Where ``hresetn_registered`` takes the fall one edge late (the fall inside its
       setup window, or its path slower than ``hwdata``'s), the same happens one edge later.
     - serious
     - The queue shows a slot to the core through a pointer that follows the filling pointer
       two ``hclk`` edges later, and only while ``hresetn_registered`` is high at both, so a
       push at an edge after the fall is never read, whether the register takes the fall at
       that edge or at the next. The even-word staging register keeps a sample, with its
       row, under the same rule. A write is applied two ``hclk`` cycles later than in
       release 1.1.
     - ``test=reset_cut_write`` (cut bit-loading word, odd word, even word, and even word
       behind another row's, checked through the LLRs), ``make check-reset-cut`` (the same with the core's copy of the
       reset one ``clk`` edge late, once with the register taking each fall on time and once
       one ``hclk`` edge late), ``make check-reset-cut-bad`` (four planted faults, two of
       them seen only with the late fall).
   * - EP-9
     - A table word pair straddles the end of a core reset: the even word's address phase
       comes while STATUS.CORE_RESET is set and gets ERROR, and the odd word's comes after
       it clears and is accepted. The odd word commits the staging register's older even
       word, written for another row, into its own row. Release 1.1 has the same behaviour.
       The bench's ``random_activity`` issues such pairs without waiting for the even word's
       response and expects the row to stay as it was.
     - moderate
     - Release 1.2: the staging register keeps the row of its word, and an odd word for
       another row gets ERROR and changes nothing (``interface.rst``, TABLE). The register
       keeps its word across both resets, as ``reset_core`` requires an even word staged
       before a core reset to be committed by an odd word after it. Release 1.1 is not
       mended.
     - ``test=table_pair`` (run with ``llr_sign``): an odd word 0 to 3 idle cycles after an
       even word for another row and for its own row, and the pair straddling a core reset,
       checked through the LLRs; it fails on the RTL before the mend. ``test=reset_core``
       over seeds 1 to 200 (``doc/verification.rst``).
