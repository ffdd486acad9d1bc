Reddingite-DMAP specification
=============================

Reddingite-DMAP is the soft demapper for one wavelength of a four-wavelength DMT optical
transceiver. It takes the FFT's 128 bins per symbol, four per core cycle, cancels the
intertone and signal-signal beat interference that each tone gets from its neighbours,
and sends four max-log LLRs per tone to the FEC decoder in tone order. The core clock
``clk`` runs at 1.024 GHz (976.5625 ps), which is the ADC rate of 8.192 GS/s over eight.
Tables and control registers are written over a 32-bit AHB-Lite slave on ``hclk``
(400 MHz, asynchronous to ``clk``).

This document is the reference for the RTL, the reference model in ``model/`` and the
testbench. Port and register behaviour at the boundary is in ``interface.rst``, and the
review of the plan is in ``design_review.rst``.

Block diagram
-------------

.. code-block:: text

   bin_* --> input reorder --> lane 0..3: estimator --> cancel loop --> LLR --> output reorder --> llr_*
              (4 x 32x46)       (4 x 128x64 per lane)                           (4 x 32x46)
                 ^                     ^                                               |
                 |                     |                                               |
   scheduler ----+---------------------+-----------------------------------------------+
                                       ^
   h* --> AHB slave --> write queue --> table writer (tables, bit loading, CTRL)
          (hclk)        (hclk -> clk)    (clk)

Numbers and formats
-------------------

We write A for the nominal amplitude, 128 LSB. Levels are the integers -3, -1, 0, 1, 3,
and a point with levels (i, q) sits at (i A, q A).

Input bins
~~~~~~~~~~

A beat carries four bins. Bin k of a beat is ``bin_data[22k+21:22k]``, with I in the low
11 bits and Q in the high 11 bits, both two's complement. Beat n of a symbol carries
tones 4n to 4n+3. Bins arrive equalized, so the nominal points are odd multiples of A.

Bit loading
~~~~~~~~~~~

Each tone has a 3-bit loading code. Codes 5 to 7 act as code 0.

.. list-table::
   :header-rows: 1

   * - code
     - format
     - I levels
     - Q levels
     - bits carried
   * - 0
     - off
     - 0
     - 0
     - none
   * - 1
     - BPSK
     - -1, 1
     - 0
     - I sign
   * - 2
     - QPSK
     - -1, 1
     - -1, 1
     - I sign, Q sign
   * - 3
     - 8-QAM (4 x 2)
     - -3, -1, 1, 3
     - -1, 1
     - I sign, Q sign, I magnitude
   * - 4
     - 16-QAM
     - -3, -1, 1, 3
     - -3, -1, 1, 3
     - I sign, Q sign, I magnitude, Q magnitude

Bit labels are Gray on each axis. The sign bit is 1 for a negative level, and the
magnitude bit is 1 for a level of magnitude 3. So on a four-level axis -3, -1, 1, 3 carry
(sign, magnitude) = 11, 10, 00, 01.

Slicing
~~~~~~~

A slicer maps a value x on one axis to a level, by the axis's level count.

- One level: 0.
- Two levels: 1 if x >= 0, else -1.
- Four levels: 3 if x >= 2T, 1 if x >= 0, -1 if x >= -2T, else -3.

T is A (128) for a raw sample and 4A (512) for a corrected sample, which is kept in
quarter LSB. Ties go to the upper level.

Output LLRs
~~~~~~~~~~~

Tone k of an output beat is ``llr_data[20k+19:20k]``, four 5-bit fields. Field f is
``llr_data[20k+5f+4:20k+5f]``.

.. list-table::
   :header-rows: 1

   * - field
     - bit
   * - 0
     - I sign
   * - 1
     - Q sign
   * - 2
     - I magnitude
   * - 3
     - Q magnitude

A field is a two's complement LLR in -15 to 15. A positive LLR means the bit is more
likely 0, or more likely 1 when CTRL.LLR_SIGN is set. Fields for bits that the tone does
not carry are zero, so an off tone gives zero in all four. ``llr_data`` and ``llr_sos`` are
zero whenever ``llr_valid`` is low.

Lane mapping
------------

The band's two halves run as interleaved chains. Chain h (0 or 1) holds tones 64h to
64h+63, and the chains take alternate cycles. Lane l (0 to 3) takes tone
t = 64h + 16l + j at step j (0 to 15), so h = t[6], l = t[5:4] and j = t[3:0]. A group is
one step of one chain, four tones, one per lane. A tone's lower neighbour was decided in
its chain's previous group, two cycles earlier.

Neighbours
~~~~~~~~~~

For tone t, L is the lower neighbour's decision and U the upper neighbour's.

- L is the final decision of tone t-1 when j > 0.
- At j = 0, tone t-1 is decided later by another lane, so its tentative decision stands
  in. Tone 0 uses L = 0.
- U is always the tentative decision of tone t+1. Tone 127 uses U = 0.
- A tentative decision is the slice of the raw sample by that tone's own loading. A final
  decision is the slice of the corrected sample. An off tone decides (0, 0).

Interference estimate
~~~~~~~~~~~~~~~~~~~~~

Each tone has four complex 8-bit coefficients c0 to c3 (two's complement I and Q). c0 and
c1 are in LSB, c2 and c3 in quarter LSB. The interference on the sample y, in quarter LSB,
is

.. code-block:: text

   4 c0 L + 4 c1 U + c2 L conj(U) + c3 conj(L) U

with L and U as complex levels. Every term is at most linear in L and conj(L), so with
L = a + jb it is written as a P + b R, which the hardware computes before L is known:

.. code-block:: text

   K1 = 4 c0 + c2 conj(U)        K2 = c3 U
   P  = K1 + K2                  R  = j (K1 - K2)
   B  = 4 y - 4 c1 U
   y' = B - a P - b R            (corrected sample, quarter LSB)

Every product is exact. The widths that hold every case are 13 bits for P and R, 14 bits
for B and 16 bits for y'. The final decision is the slice of y' with T = 512.

The decision loop
~~~~~~~~~~~~~~~~~

- Loop cycle 1 forms y' by selecting among P, 3P, R and 3R by a and b (0 or odd up to 3)
  and adding to B.
- Loop cycle 2 slices y' against the tone's loading and registers the final decision.
- That decision is L in loop cycle 1 of the same lane's next group of the same chain, two
  cycles later.

LLR computation
---------------

Centroids
~~~~~~~~~

Each tone has sixteen learned centroids, one for each position of the 4 x 4 grid.
Centroid index c = 4 qi + ii, where ii and qi are the grid positions 0, 1, 2, 3 of levels
-3, -1, 1, 3. A BPSK point, whose Q level is 0, uses the row of Q level 1 (qi = 2). A
centroid is 12 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - I offset, two's complement, in steps of 8 LSB
   * - 7:4
     - Q offset, two's complement, in steps of 8 LSB
   * - 11:8
     - e, the variance exponent (weight 2^-e)

The centroid of the point at levels (i, q) lies at (128 i + 8 offset_I, 128 q + 8 offset_Q)
LSB. A BPSK point takes its centroid from row qi = 2 but keeps its own Q level of 0, so its
centroid lies at Q = 8 offset_Q. A point with a larger e is noisier and counts less.

Candidates
~~~~~~~~~~

The LLRs are computed over a window of candidate points around the final decision. The
window has WI levels on I and WQ levels on Q, set by ``LLR_CANDIDATES`` (N):

.. list-table::
   :header-rows: 1

   * - N
     - WI x WQ
   * - 6 to 8
     - 3 x 2
   * - 9 to 11
     - 3 x 3
   * - 12 to 15
     - 4 x 3
   * - 16
     - 4 x 4

On each axis the window is chosen from the axis's levels (for the tone's loading) and the
decision's grid position p:

- If W is at least the axis's level count, the window is every level of the axis.
- Four levels and W = 3: positions {0, 1, 2} if p <= 1, else {1, 2, 3}.
- Four levels and W = 2: positions {p, p xor 2}, which hold both values of the sign bit
  and of the magnitude bit.

A window therefore always holds both values of every carried bit. Candidate slots are
numbered s = qw WI + iw, with iw and qw the positions in the I and Q windows in rising
level order. Slots past the axis's level count are unused. N values that are not a
window's size build the next smaller window, so the hardware holds exactly WI x WQ slots.

Weighted distances
~~~~~~~~~~~~~~~~~~

The LLR unit takes the corrected sample in LSB, yc = y' >>> 2 (arithmetic shift),
clamped to -1024 to 1023 on each axis. For each used slot with centroid (xI, xQ) and
exponent e:

.. code-block:: text

   D = ((yc_I - xI)^2 + (yc_Q - xQ)^2) >> e

D is unsigned and fits 23 bits in every case (a difference is at most 1471 LSB), so no
saturation is needed. Shifting right keeps the order of distances for every e, so the
cleanest points keep the largest LLRs.

LLRs
~~~~

For each carried bit b, D0 is the smallest D over used slots whose point has bit b = 0,
and D1 the smallest over those with b = 1. Then

.. code-block:: text

   LLR_b = clamp((D1 - D0) >>> LLR_SHIFT, -15, 15)
   field_b = LLR_SIGN ? -LLR_b : LLR_b

with an arithmetic shift, LLR_SHIFT from CTRL (0 to 31, reset value 12) and LLR_SIGN from
CTRL (reset value 0). The negation follows the clamp, so a field stays in -15 to 15, and a
bit that the tone does not carry stays 0. It is not the same as swapping D1 and D0, because
the shift rounds toward minus infinity. At LLR_SHIFT 12, D1 - D0 = -1 gives -1, which
LLR_SIGN turns into 1, while the swap would give 0.

In each lane the sign travels beside the shift and is applied after the S10 register, which
leaves the clamp's timing as it was.

Tables
------

Each lane's table holds 256 bits per tone in two pages. The lane's four macros each hold
64 bits of the row at address {0, page, chain, step}, so only rows 0 to 63 of each
128-row macro are used.

.. list-table::
   :header-rows: 1

   * - table
     - bits
     - contents
   * - 0
     - 8k+7:8k
     - k = 0..7: c0 I, c0 Q, c1 I, c1 Q, c2 I, c2 Q, c3 I, c3 Q
   * - 1 to 3
     - 63:0
     - bits 64(m-1)+63 to 64(m-1) of the centroid vector, where centroid c is bits
       12c+11:12c

Table 0 is read where the estimator needs it, and tables 1 to 3 with the same row later,
where the LLR unit needs them, so the 192 centroid bits are not carried through the loop.
A read takes one cycle and is registered at once, and the four macros of a lane deliver
256 bits a cycle (1,024 bits for the block).

The bit loading is held in flip-flops, two pages of 128 tones at 3 bits, reset to 0.

Symbols and schedule
--------------------

We count cycles by the clock edge that ends them. A beat in cycle c is sampled at that
edge.

Symbol acceptance
~~~~~~~~~~~~~~~~~

- A symbol opens with a beat that has ``bin_sos`` set, and closes with its 32nd beat.
- An open symbol takes one of two input pages. If both pages are held, the symbol is
  dropped (STATUS.OVERRUN) and its beats are discarded until it closes.
- ``bin_sos`` on a symbol's second to 32nd beat drops the open symbol (STATUS.SHORT) and
  opens a new one with that beat. This holds for a symbol that is already being dropped
  too. The page of the dropped symbol is free at once, so the new symbol can take it.
- A valid beat with no symbol open is dropped (STATUS.STRAY).
- ``bin_sos`` without ``bin_valid`` means nothing.

Start and page release
~~~~~~~~~~~~~~~~~~~~~~

Let L_k be the cycle of the 32nd beat of accepted symbol k. Its start cycle is

.. code-block:: text

   T_k = max(L_k + 1, T_(k-1) + 34)

- Cycles T_k and T_k+1 read the seven lower-edge words (the lane below's pair 7), and
  step 0 of chain 0 is at S0 = T_k + 2. Chain h, step j is at S0 + 2j + h.
- The CTRL page, LLR_SIGN and LLR_SHIFT in force at cycle T_k are used for the whole
  symbol. A CTRL write applied in the core in cycle T_k - 1 or earlier counts, and one
  applied in cycle T_k does not. The bit loading is read tone by tone from that page.
- The symbol's input page is released after cycle T_k + 33, its last read. A symbol that
  opens in cycle T_k + 34 or later finds it free.
- The first output beat of symbol k is in cycle T_k + 43, and beat n in T_k + 43 + n.
  So a symbol whose 32 beats arrive in consecutive cycles from cycle O has its first LLR
  beat in cycle O + 75.

Table 0 is read in cycles T_k + 2 to T_k + 33, and tables 1 to 3 three cycles later. Starts are
at least 34 cycles apart, so every table macro has at least two free cycles per symbol. At
34-cycle spacing table 0 is free in cycles T_k and T_k + 1, and tables 1 to 3 in T_k + 3 and
T_k + 4. The table writer can write one word into each macro in each of them.

Legal input has each symbol's first beat at least 34 cycles after the previous symbol's,
and its 32 beats within 34 cycles, with the two idle cycles anywhere. By induction
T_k <= O_k + 34 for a symbol that opens in cycle O_k, so its page is free again before
cycle O_k + 68, when symbol k+2 can open at the earliest. Legal input therefore never
overruns, and its latency is at most 77 cycles. Faster input overruns: the symbol that
finds both pages held is dropped.

Input reorder buffer
~~~~~~~~~~~~~~~~~~~~

The buffer is four fakeregfile_32x46 banks. A word is two adjacent tones of one lane and
chain (pair p = j >> 1, 44 bits), and pair p of lane l lives in bank (l + p) mod 4 at
address {page, chain, lane, p[2]}. A beat writes its two pairs to two different banks.

A lane reads pair 0 at step 0 and pair k at step 2k-1 (k = 1 to 7), so the upper
neighbour of an odd step is in hand. At step 15 it reads the next lane's pair 0 for the
upper edge (chain 0 lane 3 reads chain 1 lane 0, chain 1 lane 3 reads nothing). In each
read cycle the four lanes read four different banks. The seven lower-edge words are
chain 0 lanes 1 to 3 and chain 1 lane 0 in cycle T_k (banks 3, 0, 1, 2), and chain 1
lanes 1 to 3 in cycle T_k + 1. They need only beats up to 27.

Output reorder buffer
~~~~~~~~~~~~~~~~~~~~~

Four fakeregfile_32x46 banks hold pairs of LLR tones (40 bits) in the same bank order,
two pages of 16 words per bank. A lane writes pair k when step 2k+1 of a chain is done,
and the four lanes write four different banks. Output beat n reads its two pairs from two
different banks.

Table writes
------------

Writes reach the core in issue order through a four-entry asynchronous queue. The table
writer applies them one at a time:

- a table word when its macro is not read in the cycle in which the word is written;
- bit loading, CTRL and ERROR_CLEAR at once.

A table row is written 64 bits at a time, from two AHB words. The even word is staged on
the ``hclk`` side with its row, and the odd word commits the staged half and itself to the
macro if the staged word is for its row; an odd word for another row gets ERROR. The
table write bus runs east along the south edge with a register stage every two lanes.

A word for lanes 0 and 1 is written in the cycle after the writer issues it, and a word for
lanes 2 and 3 one cycle later, behind the second register stage. The schedule therefore
gives each table group (table 0, tables 1 to 3) two busy bits, one for a read in the next
cycle and one for a read in the cycle after. A word for lanes 0 and 1 waits only on the
first and a word for lanes 2 and 3 only on the second. Each macro thus takes one word in
each of its two free cycles per symbol at the full input rate (two rows per symbol at
34-cycle spacing), and the writer issues a word in every cycle while no symbol is in flight.

A write to the page in use lands between two reads, so a symbol in flight may see the old
or the new contents of a row, and the order is free. Software flips pages to change tables
safely. A write to the old page that is issued after a STATUS read showing the new page
lands after every read of the old page.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - synchronisation
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``hclk`` cycles, whichever is longer
     - assertion and release through two ``clk`` stages. The pin also passes two ``hclk``
       stages, so with a ``clk`` slower than ``hclk``, CORE_RESET can read 0 before the core
       leaves reset. Writes accepted then wait in the queue and land once the core is out.
   * - ``hresetn``
     - 4 ``hclk`` cycles, and at least 2 ``hclk`` cycles plus 3 ``clk`` cycles
     - assertion at any time, release in step with ``hclk``. In ``hclk`` through one
       register, ``hresetn_registered``, and into ``clk`` through that register and two
       ``clk`` stages.

``rst_n``, and ``hresetn`` on its way into ``clk``, pass a two-stage synchroniser at both
edges before the flip-flops that they clear, because those flip-flops reset through their D
inputs and must all see the reset on the same edge. In ``hclk`` the ``hresetn`` pin reaches
only ``hresetn_registered``, and every ``hclk`` flip-flop that it clears takes that register,
so an assertion at any time reaches all of them on the same edge. ``test_mode`` bypasses the
synchronisers. Every clock gate in front of flip-flops with a reset has the domain's reset
ORed into its enable. We count ``clk`` edges after a reset pin changes from the first edge
that takes its new level into the synchroniser.

``rst_n`` alone:

- stops the stream, drops the symbols in flight and drives ``llr_valid`` low at the third
  ``clk`` edge after ``rst_n`` falls. A beat sampled at that edge is still output, and
  ``llr_valid`` is low after it.
- returns the bit loading, both copies of CTRL (PAGE, LLR_SIGN and LLR_SHIFT) and the
  stream errors to their reset values and empties the queue. Table contents are kept.
- sets STATUS.LOST on the ``hclk`` side when the fabric side sees it, because writes
  accepted before then may be lost.
- lets STATUS be read throughout, with STATUS.CORE_RESET set, and answers ERROR to every
  write to core-side state until the fabric side sees the core out of reset.

The first symbol accepted is the first ``bin_sos`` sampled at the third ``clk`` edge after
``rst_n`` rises, or at a later edge.

``hresetn`` alone:

- resets the AHB slave, the ``hclk`` copy of CTRL and STATUS.LOST at the second ``hclk``
  edge of the reset, since the first edge loads ``hresetn_registered``. While ``hresetn`` is
  low, the pin itself holds ``hreadyout`` at 1 and ``hresp`` and ``hrdata`` at 0 through
  gates, with no flip-flop.
- stops pushes into the queue from the second ``hclk`` edge of the reset, and clears the
  queue's write pointer at the third. The queue words have no reset.
- loses a write whose data phase ends at the first ``hclk`` edge after the fall. That edge
  may still push it, with ``hwdata`` as sampled after the fall, but the queue shows a slot
  to the core two ``hclk`` edges after it is filled, and only if ``hresetn_registered`` is
  high at both. ``hresetn_registered`` takes the fall at that first edge, or at the next one
  if the fall comes inside its setup window or reaches it up to one ``hclk`` cycle later
  than ``hwdata``'s change reaches the queue, so the slot is never read. The even-word
  staging register keeps a sample, with its row, under the same rule, so a cut even word
  leaves the word before it in place.
- returns the core's copy of CTRL to its reset values, LLR_SIGN 0 among them, which the
  core takes at its next symbol start. Symbols in flight finish with the values that they
  took, and the tables and bit loading are kept.

Both together act as each alone. The three ``hclk`` cycles of the ``rst_n`` minimum let the
write pointer clear before the core leaves reset.

The core's copy of ``hresetn`` leaves ``hresetn_registered`` at the first ``hclk`` edge of
the reset and stops queue reads at most three ``clk`` cycles later. The write pointer clears
two ``hclk`` edges after the core's copy leaves the register, so the core has stopped reads
when it sees the pointer jump. The core's read pointer clears with its reset, and the
cleared value reaches the ``hclk`` side up to 3 ``clk`` cycles plus 2 ``hclk`` cycles after
the first ``hclk`` edge of the reset (11 ns at ``clk`` 500 MHz and ``hclk`` 400 MHz). The
minimum of 2 ``hclk`` cycles plus 3 ``clk`` cycles lets the core's copy see the reset at any
``clk`` rate, and lets the cleared read pointer arrive before the first transfer after the
release, which would otherwise get a wait state on an empty queue.

At the release, ``hresetn_registered`` still holds the reset at the first ``hclk`` edge
after ``hresetn`` rises. The response flip-flops accept a transfer at that edge, because
masters drive IDLE during reset, so a transfer there is the first after the release. A
transfer in the first ``hclk`` cycle after the release is therefore accepted and completed
normally.

``hresetn`` keeps the AHB input budget, which times only its release into
``hresetn_registered``. The assertion is asynchronous and has no setup or hold requirement.
The register gives it one ``hclk`` cycle, less the logic behind the register, to settle
before any other flip-flop samples it. The pin's gates to ``hreadyout``, ``hresp`` and
``hrdata`` are timed as input-to-output paths within the ``hclk`` period.

Clocks
------

- ``clk`` enters at the middle of the west edge and ``hclk`` on the south edge. The trees
  are built per clock with their gates.
- Clock gates (``dmap_clock_gate``, the kit's ICG with SE from ``scan_en``) cover each
  lane's pipeline, the reorder buffers' registers, the bit-loading table and the queue
  words.
- Every table and buffer macro keeps an input hold slack of at least 40 ps at FF at each
  input pin, so that its 50 ps input hold is met without a buffer chain per pin. The figure
  is the worst hold slack at FF over the macro's input pins other than its clocks, under the
  flow's constraints with propagated clocks. Before routing the wires are estimated from
  placement (``flow/memory_delay.tcl``), and on the routed block they come from the final
  extraction (``make memory-hold``). Their reads keep about 700 ps of slack, an estimate,
  since the macros have a typical view only.
- The tree builder would put the macros on a macro tree of their own, far ahead of every
  register. Their clock pins are therefore taken off before the tree is built. Each macro
  then gets a buffer of its own beside its pins, fed from the free-running part of the
  ``clk`` tree (never behind a gate, since table writes come while a lane is idle). The
  tap is chosen by measured arrival so that the macro leads its launching registers by 40
  to 80 ps at FF (``flow/macro_clocks.tcl``). The root net itself is no tap: a macro that
  needs the earliest clock takes one of two root branches, a root buffer of its own beside
  the tree's root on the ``clk`` port, one for the macros east of the root and one for those
  west of it. On the root net, the far macros' buffers missed their 320 ps input slew limit
  and their load slowed the whole tree.
- A macro's read data is captured by lane registers on gated trees, 75 to 170 ps after the
  macro's own clock, and with the typical view these read paths miss hold at SS. After the
  port clock step, each macro whose read data has less than 15 ps of hold slack at SS is
  therefore delayed by BUFx2 buffers in series ahead of its clock buffer, as far as its
  inputs keep 40 ps at FF. A macro whose inputs fall under 40 ps loses buffers again, and
  the stage fails if any macro ends under 40 ps (``flow/memory_delay.tcl``). The lead over
  the launching registers is then no longer a rule, and it can fall to a few picoseconds.
- After the tree is built, a leaf whose pins span more than 30 um is cut in two, each half
  with its own copy of the leaf buffer at the centre of its pins, and a register hung
  straight on a branch far from its driver gets a leaf buffer of its own
  (``flow/clock_tree.tcl``). This keeps the clock-pin slew at registers under 60 ps.
- The port budgets count from the mean clock arrival, which the gated lane trees set. The
  free-running port registers that sit more than 15 ps from it at SS get a buffer per leaf
  group, fed from the free-running tap that brings them nearest the mean
  (``flow/port_clocks.tcl``), so that every port register stays within 5% of the period
  (48.8 ps) of the mean. A clock gate whose registers are mostly port registers (the input
  beat register's gate, 88 of 88) is itself moved to the free-running tap that brings its
  group nearest the mean; gates that mostly clock other registers stay where the tree put
  them, except small gates (at most 32 registers, such as a bit-loading word's 24), which
  move with their port registers. The stage aims at 15 ps on the placement estimate.
- The placement estimate can miss the routed arrival by more than that window: in closure
  run N the routed mean came out 80 ps earlier than the estimate, and two bit-loading port
  registers were 90.2 and 83.1 ps late at SS. The routed ECO therefore measures every port
  register at SS, TT and FF on the extracted wires, against the mean of all ``clk``
  registers at the same corner, before each repair round and after each route. A register
  more than 40 ps from the mean moves with the largest part of its clock tree that clocks
  at most 32 registers (its gate, its leaf buffer or itself): that part's clock input goes
  to the net of the same clock domain, within 30 um, that measures nearest the mean, and
  the changed nets are routed again (``flow/port_arrival.tcl``). The moved pin is timed at
  its new driver's node, which is optimistic on a long net, so each route is measured
  again, and a route that leaves a port register more than 40 ps out after a round that
  moved one is followed by another round. Sign-off's limit stays 48.8 ps.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - queue write pointer (Gray) into ``clk``
     - two-stage synchroniser
   * - queue read pointer (Gray) into ``hclk``
     - two-stage synchroniser
   * - queue words
     - held data, qualified by the synchronised write pointer
   * - STATUS bits from the core (PAGE, SHORT, STRAY, OVERRUN)
     - two-stage synchronisers on level signals
   * - ``rst_n`` into ``hclk``, ``hresetn`` into ``clk``
     - two-stage reset synchronisers

Each crossing has a ``set_max_delay`` of one core period (976.5625 ps) and no hold check.

Test
----

Full scan with 16 chains. Chain 15 holds the ``hclk`` domain (about 300 flip-flops) and
chains 0 to 14 the ``clk`` domain, balanced among themselves, so no chain crosses clocks.
Chains are stitched by placement, and after the clock tree each chain is ordered again so
that it visits each of its clock leaves once, which removes most of the hold buffers that
hops between leaves would need. No chain ends on a synchroniser's first stage. The
macros are not in the chains. The scan ports stand in the RTL with ``scan_out`` tied low.
In release 1.1 the ``clk`` chains hold 519 or 520 flip-flops and chain 15 holds 394. Release
1.2's chains are stitched by its own run.

- Mode ``func``: ``scan_en`` = 0 and ``test_mode`` = 0.
- Mode ``shift``: both clocks at 10 ns, ``scan_en`` = 1 and ``test_mode`` = 1.

Size
----

The planned size is 100,000 cells. The first estimate of about 50,000 assumed some
6,500 um2 of logic, but trial synthesis at six candidates, the smallest count that the
candidate window allows, gives 96,406 cells and about 12,000 um2 (``runs/synth_candidates.rst``).
The estimate was low because it counted the weighted distances as a few adders per slot.
Each candidate slot in fact holds two 12-bit squares in carry-save form, a 23-bit sum, a shift
and three register stages, for 24 slots over four lanes, and these make up a third of the design.

.. list-table:: Cells at synthesis by unit, six candidates (frozen RTL)
   :header-rows: 1

   * - unit
     - instances
     - cells
   * - weighted distances (square trees in ``dmap_lane_carry_save``, ``dmap_lane_distance``)
     - 24, 24
     - 32,592
   * - LLR selection (``dmap_llr``, ``dmap_lane_minimum``)
     - 4, 20
     - 25,300
   * - kernel sums and estimator trees (``dmap_lane_kernel_sum``, other ``dmap_lane_carry_save``)
     - 16, 40
     - 19,368
   * - input reorder (``dmap_in_reorder``)
     - 1
     - 4,762
   * - estimator (``dmap_estimator``)
     - 4
     - 4,508
   * - decision loop (``dmap_cancel_loop``)
     - 4
     - 3,334
   * - output reorder, table writer, queue, AHB slave, schedule, lane glue, clock gates,
       synchronisers
     - 
     - 6,542
   * - total, without the 24 memories
     - 
     - 96,406

Synthesis is held to 1.5 times the planned size. The distances can be formed exactly with
shared terms: with the centroid at 128 l + 8 o on each axis, (y - x)^2 expands into y^2 and
level terms common to a window row or column, and only a 4-bit offset product per slot. Three
such forms were synthesised, and each was larger than the frozen RTL: 97,282 to 100,673
cells at six candidates without the memories, against 96,406 (``runs/synth_candidates.rst``,
"Shared-term distances"). The offset products are nearly as large as the folded squares they
replace, and the per-slot sum, shift and registers remain. The RTL keeps its form.

Floorplan
---------

The outline is set from synthesis by ``flow/floorplan.tcl``. At six candidates the cells
take 11,984 um2 and the 24 macros 6,596 um2, together 18,580 um2. At 52% of the core less
the keep-out, and with the keep-out a tenth of the die, the core is about 251.6 x 156.6 um
in a die of 253.7 x 158.8 um (1.6:1).

The die never exceeds 40,577 um2, release 1.1's outline (254.718 x 159.300 um), under the
40,600 um2 limit: a synthesis that asks for more keeps that outline and runs at a higher
utilization. Release 1.2's patched synthesis (12,051 um2 of cells) takes it at 52.1%.

- The keep-out is the north-east 80.2 x 50.1 um. It has a hard placement blockage,
  routing blockages on M1 to M7 and no rows, so only the M8 and M9 mesh crosses it.
- West strip: ``bin_*`` pins, the four input buffer macros in a column and the read
  crossbar.
- Four lane columns from west to east, about 47 um each for lanes 0 to 2 and 65 um for
  lane 3, which lies under the keep-out. Each holds its four table macros stacked
  (86.4 um) flush with the south core edge, pins facing the lane's logic.
- East strip under the keep-out: the four output buffer macros, the output registers and
  the ``llr_*`` pins.
- South: the AHB slave, the queue and the table writer, with the ``h*`` pins between macro
  columns. North, west of the keep-out: the test pins.
- A gap under 14 um between a macro and an edge or another macro has a hard placement
  blockage, because its rows would get no taps.
- Power: M1 and M2 rails; M5 and M6 straps at 5.4 um; M7 at 10.8 um; M8 at 7.2 um; M9
  with the block's supply pins, at a pitch that puts one VDD and VSS pair over each column of
  reorder buffer macros, at both edges of the die (about 22.4 um). Each memory has a grid of
  its own over it that joins its M4 supply pins to M7: M5 at 1.44 um and M6 at 2.16 um over
  a fakeregfile_32x46, M5 at 4.32 um and M6 at 2.7 um over a fakeram7_128x64. All vias from
  M6 up are spread to the pitches that the design rules allow.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - first bin in to first LLR out, contiguous symbol
     - 75 cycles
     - 96 cycles
   * - first bin in to first LLR out, worst legal input
     - 77 cycles
     - 96 cycles
   * - sustained output, 32 beats in 34 cycles
     - 128 bins per 34 cycles (3.76)
     - 3.76

Release 1.2
-----------

Release 1.2 adds ``LLR_SIGN`` (CTRL bit 1), the table-write schedule in "Table writes" and
the ``hresetn`` register in "Resets". The base RTL, bench and flow stay as release 1.1's,
so that the flow still rebuilds that database exactly. Release 1.2's RTL and test changes
are patches in ``eco/`` that the Makefile applies to a copy in the build folder, and the
patched sources go through the whole flow, from synthesis to GDS.

The sign travels as ``LLR_SHIFT`` does, and is applied after the S10 register:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - clock
   * - AHB slave
     - ``ctrl_sign``, the ``hclk`` copy, reset with PAGE and LLR_SHIFT by either reset; read
       data bit 1 returns it, and ID bits 8 and 9 carry the revision 0x02
     - ``hclk``
   * - table writer
     - ``ctrl_sign``, the core's copy, taken from queue entry bit 1 with LLR_SHIFT
     - ``clk``
   * - schedule
     - ``group_sign``, the value in force at T_k, beside ``group_shift``
     - ``clk``
   * - each lane
     - ``sign_taken`` and ``sign`` beside ``shift_taken`` and ``shift``
     - the lane's gated clock
   * - each LLR unit
     - ``sign_tone`` beside ``llr_tone``, and the negation of each field on the way out
     - the lane's gated clock

We place the negation behind the ``llr_tone`` registers rather than in front of them. On
release 1.1's routed block the S10 paths into ``llr_tone`` keep 38.5 ps of setup slack at SS,
and the negation is three gate levels (an OR, an OA31 and an XOR, about 40 ps at SS). The
paths from ``llr_tone`` to the output reorder keep 316 ps at SS, so the negation costs nothing
there. Negating after the register needs the sign of the tone that the register holds, which
is ``sign_tone``, loaded from ``sign`` on every edge of the lane clock. A field of 0 stays 0,
and -16 never occurs after the clamp.
