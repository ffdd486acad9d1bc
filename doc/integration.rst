Integration notes
=================

These notes are for the chip team that places four ``dmap`` blocks, one per wavelength.
Port behaviour is in ``interface.rst`` and the design in ``spec.rst``.

Figures marked *(run H)* were measured on closure run H's routed database (commit b42faf7,
``runs/release_1_1.rst``) with ``make views``, ``make check-views`` and ``make
integration-tables``. They are release 1.1's: its release run (commit cb03cd4) rebuilt run H
exactly, and its views equal the ones committed in ``views/``. Release 1.0 (commit 0f7a4d1) is built again from its commit, with its own views and
notes (``runs/closure.rst``, "Release run").

Against release 1.0 a top sees the same outline, pins and pin order. The memories' clocks are
now delayed for their read data, so the earliest ``clk`` insertion delay, at a memory, is
57.0 ps later at SS (220.3 against 163.3 ps) and 34.7 ps later at FF. The latest moves by
at most 5.1 ps, and the port requirements and clock-to-output by at most 52 ps, the most at
the ``clk`` scan inputs. The timing models are new; the abstract is unchanged.

Release 1.2, in work, adds CTRL.LLR_SIGN (bit 1) and moves ID's revision byte to 0x02
(``interface.rst``). It also lets each table macro take a word in both of its free cycles per
symbol, and takes ``hresetn`` into a single ``hclk`` register, so that the reset may be
asserted at any time ("Resets" below). It keeps release 1.1's ports. Its patched sources go
through the whole flow, from synthesis to GDS, and its views will go to ``views/eco``. None
has been signed off yet, so the figures below are release 1.1's.

Hand-off views
--------------

``make views pins`` writes the views from the final database and its extracted parasitics
into ``build/views`` (``VIEWS_ODB`` and ``VIEWS`` choose others). Each timing model and each
mode's constraints are written in a session of their own.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``build/flow/6_final.gds``
     - ``make gds``; the memories are empty cells, see below
   * - logic netlist
     - ``dmap.v``
     - the final netlist without taps, fill and decaps, and without supplies
   * - powered netlist
     - ``dmap_powered.v``
     - every cell, taps, fill and decaps included, with ``VDD`` and ``VSS``, for LVS and
       power-aware simulation
   * - parasitics
     - ``dmap_ss.spef``, ``dmap_tt.spef``, ``dmap_ff.spef``
     - the kit has one set of extraction rules, so the three come from one extraction
   * - abstract
     - ``dmap.lef``
     - outline, pins, covers; see "Abstract"
   * - timing models, mode ``func``
     - ``dmap_ss.lib``, ``dmap_tt.lib``, ``dmap_ff.lib``
     - one session per corner with only that corner's libraries; see "Timing models"
   * - constraints
     - ``dmap_func.sdc``, ``dmap_shift.sdc``
     - written out whole by ``write_sdc``; see "Constraints"
   * - pin order
     - ``dmap_pins.csv``
     - port, direction, edge, order along the edge, layer, position in um
   * - set-up script
     - ``scripts/setup_platform.sh``
     - removes the withdrawn memory shape from the kit

``make check-views`` reads the abstract and the SS and FF models as a top reads them and
compares them with the final DEF and with flat timing of the block's netlist and parasitics.
``make check-views-bad`` damages a copy of the views and must see that check fail.

Kit set-up
----------

The memory release withdraws fakeram7_64x256. ``scripts/setup_platform.sh`` deletes every
view of that shape from the installed ASAP7 platform, and its entry from any memory generator
configuration, so no flow can instantiate it. It needs ``FLOW_HOME`` (the folder that holds
``platforms/``) and also cleans ``$PDK_ROOT/asap7`` when that exists.

The chip flow runs it once on every machine, in its own set-up step and before anything reads
the kit::

    FLOW_HOME=/opt/orfs/flow bash scripts/setup_platform.sh    # or: make setup

It searches the kit again afterwards and exits with status 1 if any file is still named after
or mentions the shape. It ends with ``setup_platform: OK``, which the set-up log should keep.
It is safe to run again.

Clocks
------

- ``clk`` must be 1.024 GHz or slower, and ``hclk`` 400 MHz or slower. The two are
  asynchronous, and no phase relation is assumed.
- ``clk`` enters at the middle of the west edge and ``hclk`` on the south edge.
- The block's trees start at its clock pins. The models carry each tree's insertion delay as
  clock tree arcs, which ``report_clock_latency -include_internal_latency`` shows at the top.

.. list-table:: Insertion delay from the clock pin, rising edge, in ps *(run H)*
   :header-rows: 1

   * - clock
     - SS earliest
     - SS latest
     - TT earliest
     - TT latest
     - FF earliest
     - FF latest
   * - ``clk``
     - 220.3
     - 449.2
     - 173.3
     - 343.9
     - 144.3
     - 286.4
   * - ``hclk``
     - 113.8
     - 162.4
     - 88.0
     - 125.5
     - 73.4
     - 105.6

The earliest ``clk`` sinks are the memories' clock pins, which are clocked ahead of their
registers on purpose (``spec.rst``, "Clocks"). The spread is therefore no skew between
registers. The figures count from an ideal edge at the pin. The constraints' BUFx2 on the
clock ports is not in them; it would add 90.1 ps to ``clk`` and 54.4 ps to ``hclk`` at SS
*(run H)*.

Port timing
-----------

The block's own budgets are in ``interface.rst``. The models give each port's requirement at
the block's pin against the clock at its pin, without OCV and without a driver. Setup is how
long before the clock edge the data must be there, hold how long after it the data must stay,
and clock-to-output the arrival after the edge at a load of 5 fF. A negative setup means the
data may arrive after the edge at the pin, since the tree delays the capturing registers.
Each figure is the worst over the interface's ports.

.. list-table:: Input requirements at the pin in ps *(run H)*
   :header-rows: 1

   * - interface
     - clock
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``bin_*``
     - ``clk``
     - -21.9
     - 261.4
     - -63.2
     - 184.9
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - 177.2
     - 66.1
     - 78.5
     - 50.3
   * - ``hresetn``
     - ``hclk``
     - 245.2
     - 50.0
     - 123.2
     - 42.9
   * - ``scan_in[14:0]``
     - ``clk``
     - -103.8
     - 278.8
     - -92.5
     - 181.2
   * - ``scan_in[15]``
     - ``hclk``
     - -4.6
     - 67.3
     - 4.2
     - 28.7

.. list-table:: Clock-to-output at 5 fF in ps *(run H)*
   :header-rows: 1

   * - interface
     - clock
     - SS latest
     - SS earliest
     - FF latest
     - FF earliest
   * - ``llr_*``
     - ``clk``
     - 573.1
     - 487.0
     - 344.9
     - 303.2
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - 370.1
     - 227.5
     - 210.3
     - 136.0
   * - ``scan_out[14:0]``
     - ``clk``
     - 695.5
     - 467.3
     - 445.2
     - 282.6
   * - ``scan_out[15]``
     - ``hclk``
     - 317.9
     - 296.9
     - 190.6
     - 179.8

The hold requirements of ``bin_*`` and of the ``clk`` scan inputs, 261 and 279 ps at SS, are the
tree's insertion delay. A top that clocks the block's ``clk`` pin ahead of its own FFT output
registers by about the block's insertion delay meets the block's budgets of 440 ps and
490 ps. A top that delivers the clock at the same time to both needs that much hold delay on
all 88 bin lines.

``hrdata`` bits 7, 13, 14, 15, 17, 20, 21, 23, 24, 25, 27, 28, 29 and 31 are tied low and
``htrans[0]`` is not read (AHB-Lite tells transfers apart by ``htrans[1]``), so the models
give them no arcs. ``scan_en`` and ``test_mode`` are held low in ``func`` and have no arcs
either.

Timing models
-------------

The models come from ``write_timing_model``, which sets the constraints' port delays, loads
and derates aside. The port drivers are left out as well (``flow/timing_views.tcl``), because
a top drives the pins itself and the driver would otherwise be counted into every arc.

- The models have no OCV, so a top must derate the arcs or keep the margin. With the block's
  own 5% derates, setup grows by up to 34.6 ps at SS and 21.0 ps at FF, hold by up to
  32.2 ps and 20.1 ps, and the latest clock-to-output by up to 34.8 ps and 22.3 ps
  *(run H)*.
- The models carry one clock-to-output per arc, the latest. The earliest is up to 40.1 ps
  earlier at SS and 21.1 ps at FF, and up to 62.8 ps and 38.4 ps with the derates
  *(run H)*. A top's hold at the registers that receive ``llr_*``, ``hrdata`` and
  ``scan_out`` must allow for that.
- ``rst_n`` is asynchronous. Its arcs stand for the block's own bound of one core period on
  its way to the two reset synchronisers, turned into setup arcs against ``clk`` and
  ``hclk``. A top must not time it against a clock edge. It bounds the reset's delay from its
  source with a ``set_max_delay`` and has no hold check on it.
- From release 1.2, ``hresetn`` reaches one flip-flop, ``hresetn_registered``. Its setup and
  hold arcs against ``hclk`` time only the release, which AHB brings in step with ``hclk``.
  The assertion may come at any time and has no setup or hold requirement. The pin also has
  combinational arcs to ``hreadyout``, ``hresp`` and ``hrdata``, which hold them at 1, 0 and
  0 during the reset. A top times these as input-to-output paths within the ``hclk`` period.
- The models cover mode ``func`` only. Shift at the top is timed flat, from the netlist, the
  parasitics and ``dmap_shift.sdc``.
- ``VDD`` and ``VSS`` appear in the models as pins without arcs, because the database has
  supply terminals. They may stay unconnected in timing.

``make check-views`` compares the models, read at a one-instance top, with flat timing of the
block's netlist and parasitics under the same conditions. Setup, hold and insertion delay
agree to 0.001 ps and the latest clock-to-output to 0.306 ps at SS and FF
*(run H)*. The tolerance is 2 ps. The model reads its output table at the top's load
without the block's short wire to the pin, and that gives the small difference on outputs.

Constraints
-----------

``constraints/dmap.sdc`` sources per-interface files, takes the mode from ``::SIGNOFF_MODE``
and counts the port budgets from the register nearest the clock's mean arrival through the
sign-off command's helper. A top cannot read it as it stands, so ``make views`` reads it in
each mode on the routed database with the SS and FF parasitics and writes it out whole with
``write_sdc``: ``dmap_func.sdc`` and ``dmap_shift.sdc``.

They are plain SDC for the block as the current design. They hold the clocks and their
uncertainties, the port delays against the reference register, the drivers and loads, case
analysis, the crossing exceptions and the derates. A top reads them for the clocks and the
mode's case analysis, and for flat timing of the block. Their pin names are the block's own,
so a top's flat analysis must apply the exceptions under the block's instance name.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - release
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``hclk`` cycles, whichever is longer
     - at any time, the block synchronises it
   * - ``hresetn``
     - 4 ``hclk`` cycles, and at least 2 ``hclk`` cycles plus 3 ``clk`` cycles
     - in step with ``hclk``, as AHB requires

- ``rst_n`` may assert at any time. The first symbol accepted is the first ``bin_sos``
  sampled at the third ``clk`` edge after ``rst_n`` rises, or at a later edge.
- From release 1.2, ``hresetn`` may assert at any time, as AHB-Lite allows. In release 1.1 it
  must assert in step with ``hclk``.
- From release 1.2, a write cut by ``hresetn`` is lost or applied whole even where the
  master's write-data register resets with it, provided the fall reaches
  ``hresetn_registered`` less than one ``hclk`` period, less that register's setup time,
  after the change of ``hwdata`` that it causes reaches the slave's data registers. A top
  whose reset tree reaches the master's data register much earlier than this block must keep
  that difference within the bound; no arc of the models checks it.
- Each reset can be applied alone. Software must reload the bit loading and CTRL after a
  core reset, and should check STATUS.LOST before trusting table contents.
- In test, ``test_mode`` bypasses the reset synchronisers, so the tester controls both resets
  directly.

Test
----

- Scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift on
  ``clk`` and hold 519 or 520 flip-flops each, and chain 15 shifts on ``hclk`` with 394
  *(run H)*. No chain crosses clocks, so there are no lock-up latches.
- The ASAP7 scan flip-flop has only QN, so the chains invert. The pattern tool traces the
  inversions from the netlist.
- Modes: ``func`` with ``scan_en`` and ``test_mode`` low; shift with both high and both clocks
  at 10 ns (100 MHz). The tester has 40% of the shift period outside the block on the scan
  and test ports (``dmap_shift.sdc``).
- The memories are not in the chains and need their own test.
- The scan and test ports are on the north edge, west of the keep-out.

Abstract
--------

.. list-table:: Outline *(run H)*
   :header-rows: 1

   * - item
     - value
   * - size
     - 254.718 x 159.3 um
   * - north-east keep-out
     - x 174.150 to 254.718 um, y 108.945 to 159.3 um (80.568 x 50.355 um)
   * - signal pins
     - M4 on the west and east edges, M5 on the south and north edges, 300 in all
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 12 straps each
   * - covers
     - M1 to M7 outside the keep-out; M8 and M9 over the whole block

- The keep-out is for the chip's process monitor. It has no cells, no rows and no block
  routing on M1 to M7, so the abstract leaves M1 to M7 open there. The block's M8 and M9 grid
  crosses it. The LEF outline is still the full rectangle, because the kit's technology LEF
  has no OVERLAP layer, so the monitor is placed as a fixed instance over the corner and the
  top's placement checks must accept that overlap.
- Each pin, signal or supply, is cut out of its layer's cover with one spacing around it, so
  a top's wire or via lands on it without touching the cover. Elsewhere M1 to M7 are covered
  as a whole, with no routing channels over the block.
- The abstract's pins equal the final DEF's in name, layer and rectangle, which
  ``make check-views`` compares.

Power
-----

- The block's supply pins are the top straps of its own grid: 12 ``VSS`` and 12 ``VDD``
  straps on M9, vertical, 1.6 um wide, from y = 1.071 to 158.229 um, in pairs 2.0 um apart
  with a pair every 22.407 um. The first ``VSS`` strap starts at x = 1.52 um
  *(run H)*.
- Inside, M8 runs horizontal straps of 1.6 um at a 7.2 um pitch under M9, and M7, M6 and M5
  carry the current down to the rails and the memories. The block expects the chip's grid to
  meet every M9 strap from above (V9 from Pad) or with M9 straps laid exactly over them. The
  M9 cover keeps other chip wiring off the rest of M9 over the block.
- The static drop limit of 2% per rail was set for the block alone. The drops add, so the
  chip grid must keep its own share below the chip's budget. The block's own drop is in the
  README.

Memories
--------

The 16 fakeram7_128x64 and 8 fakeregfile_32x46 have a typical view only, which serves every
corner with a wider derate. Every figure that rests on a memory's timing, power or layout is
an estimate. The port figures above rest on standard cells only: no port path passes through
a memory, and the memories' clock pins enter the insertion delay only through the cells and
wires in front of them.

The kit has no layout for the memories. The GDS places them as empty cells of their own
names, so the chip's stream-out merges the memory release's layout into them, and LVS treats
them as black boxes until then.

FEC decoder
-----------

With CTRL.LLR_SIGN at its reset value 0, a positive LLR means the bit is more likely 0, and
the fields are 5-bit two's complement in -15 to 15. Field order and bit labels are in
``spec.rst``. From release 1.2 (ID revision byte 0x02), software sets LLR_SIGN to 1 for a
decoder that takes a positive LLR as more likely 1: every field is then negated, and a field
for a bit that the tone does not carry stays 0. The decoder's owner must still say which
convention the decoder takes, since a block-level test cannot see an inverted sign; the
block serves either. Release 1.1 (revision 0x01) has only the first.
