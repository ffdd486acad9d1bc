Reddingite-DMAP interface
=========================

This note gives what is seen at the ports and registers of ``dmap``, enough to verify the
block from outside. Number formats, the demapping arithmetic and the symbol schedule are
in ``spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 976.5625 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low, at least 16 ``clk`` cycles and 3 ``hclk`` cycles, whichever
       is longer
   * - ``bin_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is present
   * - ``bin_sos``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a symbol
   * - ``bin_data``
     - in
     - 88
     - ``clk``
     - west
     - four bins, 11-bit I and Q each
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - east
     - an LLR beat is present
   * - ``llr_sos``
     - out
     - 1
     - ``clk``
     - east
     - first beat of a symbol
   * - ``llr_data``
     - out
     - 80
     - ``clk``
     - east
     - four tones of four 5-bit LLRs
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - fabric reset, active low, asserted at any time and released in step with ``hclk``,
       at least 4 ``hclk`` cycles, and at least 2 ``hclk`` cycles plus 3 ``clk`` cycles
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite slave outputs, each from a flip-flop through one gate that ``hresetn``
       holds
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - north
     - scan shift enable, test mode (reset synchroniser bypass)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - both
     - north
     - scan chains; chain 15 is the ``hclk`` domain

Bin stream
----------

- A beat is taken at every ``clk`` edge with ``bin_valid`` high. There is no back
  pressure. ``bin_data`` and ``bin_sos`` are ignored while ``bin_valid`` is low.
- A symbol is 32 valid beats, the first flagged by ``bin_sos``. Idle cycles may fall
  anywhere, including inside a symbol.
- Legal input has each symbol's first beat at least 34 cycles after the previous one's,
  and its 32 beats within 34 cycles. Such input is never dropped.
- Beats are ignored while the core is in reset, and the first symbol accepted after
  ``rst_n`` rises is the first ``bin_sos`` sampled at the third ``clk`` edge after the rise,
  or at a later edge (``spec.rst``, Resets, gives how edges are counted).
- Stream faults drop beats or symbols and set sticky STATUS bits (``spec.rst``, Symbol
  acceptance).

LLR stream
----------

- Every accepted symbol leaves as 32 consecutive valid beats in tone order, with
  ``llr_sos`` on the first. There is no back pressure.
- The first beat of symbol k is in cycle T_k + 43 (``spec.rst``, Start and page
  release), which is 75 cycles after the first bin of a contiguous symbol.
- ``llr_data`` and ``llr_sos`` are zero while ``llr_valid`` is low.
- After ``rst_n`` falls, ``llr_valid`` goes low at the third ``clk`` edge, and symbols in
  flight are lost. A beat sampled at that edge is still output, and ``llr_valid`` is low
  after it.

AHB-Lite slave
--------------

A transfer is accepted in its address phase when ``hsel``, ``hready`` and ``htrans[1]``
are high. The address phase is decoded from the port inputs straight into the response
flip-flops, so a wait state or an ERROR starts in the first data-phase cycle.

.. list-table::
   :header-rows: 1

   * - response
     - data-phase cycles
   * - OKAY
     - one cycle with ``hreadyout`` = 1 and ``hresp`` = 0, after any wait states
   * - wait
     - ``hreadyout`` = 0 and ``hresp`` = 0 while a queued write finds the queue full
   * - ERROR
     - ``hreadyout`` = 0 and ``hresp`` = 1, then ``hreadyout`` = 1 and ``hresp`` = 1

A transfer gets ERROR, and changes nothing, when any of these holds:

- ``hsize`` is not 3'b010 (32 bits), or ``haddr[1:0]`` is not zero;
- the address is unmapped;
- it writes STATUS or ID;
- it writes core-side state (tables, even words included, bit loading, CTRL, ERROR_CLEAR)
  while STATUS.CORE_RESET is set;
- it is an odd table word whose row is not the row of the staged even word (TABLE below).

Reads of the write-only regions return zero with OKAY. ``hrdata`` is zero except in the
last data-phase cycle of an OKAY read. Reads never wait. Outside its own data phases the
slave drives ``hreadyout`` 1 and ``hresp`` 0. While ``hresetn`` is low, from its fall on,
``hreadyout`` is 1, ``hresp`` 0 and ``hrdata`` 0, held by the pin through gates.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - queued
   * - 0x0000 to 0x1FFF
     - TABLE
     - write
     - odd words
   * - 0x2000 to 0x207F
     - BIT_LOADING
     - write
     - yes
   * - 0x3000
     - CTRL
     - read, write
     - yes
   * - 0x3004
     - STATUS
     - read
     -
   * - 0x3008
     - ERROR_CLEAR
     - write
     - yes
   * - 0x300C
     - ID
     - read
     -

Every other address is unmapped.

TABLE
~~~~~

The byte address is page << 12 | tone << 5 | word << 2, with page 0 or 1, tone 0 to 127
and word 0 to 7. Word w belongs to table w >> 1 of lane tone[5:4] (``spec.rst``, Tables).

- An even word is the low half (bits 31:0) of the table's 64-bit row. It is held with its
  row (page, tone and table, byte address bits 12:3) in one staging register on the ``hclk``
  side and goes no further. An even word that gets ERROR, or that ``hresetn`` cuts, is not
  staged, and the staging register keeps the word before it.
- An odd word is the high half (bits 63:32). If the staged word is for its row, it is
  queued with the staged half and written to the row as one 64-bit word. If the staged word
  is for another row, the odd word gets ERROR and changes nothing.
- The staging register is shared by every address and has no reset, so it keeps its word
  across both resets: an odd word after a reset commits an even word of its row staged
  before it. After power-up, until the first even word is staged, its row is unknown and an
  odd word may get either response. Software writes the even word first.

BIT_LOADING
~~~~~~~~~~~

The byte address is 0x2000 + 4w with w = {page, tone[6:3]}. Bits 4i+2:4i hold the loading
code of tone 8 tone[6:3] + i, and bit 4i+3 is ignored.

CTRL
~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - function
   * - 0
     - PAGE
     - 0
     - table and bit-loading page for the next symbols
   * - 1
     - LLR_SIGN
     - 0
     - when set, every LLR field of the next symbols is negated (``spec.rst``, LLRs)
   * - 12:8
     - LLR_SHIFT
     - 12
     - right shift of the distance difference before clamping
   * - others
     -
     - 0
     - writes are ignored, reads return zero

CTRL is read from a copy on the ``hclk`` side, updated when the write completes. The core's
copy follows through the queue and is taken at each symbol's start (cycle T_k), with PAGE,
LLR_SIGN and LLR_SHIFT together, and holds for the whole symbol. A write at the head of the
queue is applied in the core two ``hclk`` cycles plus two to four ``clk`` cycles after the
``hclk`` edge that ends its data phase, and a table word then waits for a free cycle of its
macro. A CTRL write is
taken by the first symbol whose start cycle T_k follows the cycle in which it is applied
(``spec.rst``, Start and page release). A write whose data phase ends within that spread of
a start may therefore be taken by that symbol or by the next one. A read in the transfer
right after a CTRL write returns the new value.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - field
     - function
   * - 0
     - PAGE
     - page of the last symbol started, 0 after a core reset until a symbol starts
   * - 1
     - QUEUE_EMPTY
     - every queued write has reached its table, bit loading or register. The value is
       free while CORE_RESET is set.
   * - 2
     - CORE_RESET
     - the core is in reset, as seen on the ``hclk`` side
   * - 3
     - LOST
     - sticky, set while the ``hclk`` side sees a core reset: writes accepted before it
       may be lost
   * - 4
     - SHORT
     - sticky, a symbol was cut short by ``bin_sos``
   * - 5
     - STRAY
     - sticky, a beat came with no symbol open
   * - 6
     - OVERRUN
     - sticky, a symbol found both input pages held
   * - others
     -
     - zero

PAGE, SHORT, STRAY and OVERRUN are kept in the core and pass a two-stage synchroniser, so
STATUS shows them up to four ``hclk`` cycles late. QUEUE_EMPTY compares the write pointer
with the synchronised read pointer.

ERROR_CLEAR
~~~~~~~~~~~

Writing 1 to bit 3 clears LOST on the ``hclk`` side when the write completes. Writing 1
to bits 4 to 6 clears SHORT, STRAY and OVERRUN in the core when the write lands there. A
fault arrives in the cycle after the beat that causes it. If a new stream fault arrives in
the same core cycle as the clear, its bit stays set. Other bits are ignored.

ID
~~

0x444D02NN, where NN is the value of ``LLR_CANDIDATES`` as a binary byte (0x09 for nine).
The third byte is the revision. Revision 0x02 has CTRL.LLR_SIGN and revision 0x01 (release
1.1) does not. In revision 0x01, CTRL bit 1 is ignored and reads zero, and the LLRs are
never negated.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes to one address
     - applied in issue order
   * - table write to a row of the page in use
     - lands between two reads; a symbol in flight may see the old or the new row, and
       the order is free
   * - bit-loading write to the page in use
     - a symbol in flight may use the old or the new code for a tone, and the order is
       free
   * - table or bit-loading write to the other page
     - in place before the first symbol that starts after it lands
   * - CTRL write during a symbol
     - the symbol in flight keeps its PAGE, LLR_SIGN and LLR_SHIFT; the first symbol whose
       start follows the landing takes the new values; a start within the crossing time
       given under CTRL may take the old or the new value
   * - CTRL write, then CTRL read in the next transfer
     - the read returns the new value
   * - queued write while the queue is full
     - wait states until a slot is free; nothing is lost
   * - table writes during input faster than 32 beats in 34 cycles
     - dropped symbols leave free table cycles, so the writes complete
   * - ERROR_CLEAR and a new fault in one core cycle
     - the fault's bit stays set
   * - write to core-side state while STATUS.CORE_RESET is set
     - ERROR, nothing changes
   * - odd table word whose even word got ERROR, as when a pair straddles the end of a
       core reset
     - ERROR, and the row is kept, unless the staged word is an earlier even word of the
       same row, which the odd word then commits
   * - write to core-side state after CORE_RESET clears, while a ``clk`` slower than
       ``hclk`` still holds the core in reset
     - waits in the queue and lands once the core is out
   * - writes accepted before the ``hclk`` side sees a core reset
     - may be lost; STATUS.LOST is set
   * - ``rst_n`` alone during traffic
     - symbols in flight are lost, tables are kept, the bit loading and both copies of
       CTRL return to their reset values (LLR_SIGN 0), so CTRL reads 0x00000C00 and the
       next symbols are not negated
   * - ``hresetn`` alone during traffic
     - symbols in flight finish with the CTRL values that they took, tables and bit
       loading are kept, CTRL reads its reset value at once and the core takes it (LLR_SIGN
       0) at the next symbol start, queued writes not yet applied are lost
   * - write whose data phase ends at the first ``hclk`` edge with ``hresetn`` low
     - lost, even word included, whatever ``hwdata`` carries after the fall, also where the
       fall reaches the slave's reset register up to one ``hclk`` cycle after the change of
       ``hwdata`` reaches its data registers. A write whose data phase ends at the edge
       before the fall is either lost or applied whole
   * - access in the first ``hclk`` cycle after ``hresetn`` rises
     - accepted and completed normally
