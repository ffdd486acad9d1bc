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
     - The ``hclk`` domain uses ``hresetn`` as received. Only its copy into ``clk`` is
       synchronised.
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
   * - DR-10
     - With every AHB input registered first, a byte write gets OKAY before it is decoded.
     - minor
     - Decode from the port inputs into the response flip-flops. Outputs straight from
       flip-flops.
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
     - The queue words have no reset. Pushes stop at once, and the write pointer clears
       at the third ``hclk`` edge of the reset, after the core's copy has stopped reads.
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
