Integration notes
=================

These notes are for the chip team that places four ``dmap`` blocks, one per wavelength.
Port behaviour is in ``interface.rst`` and the design in ``spec.rst``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - file
   * - GDS
     - ``make gds``
     - ``build/flow/6_final.gds``
   * - final netlist
     - ``make final``, copied by ``make views``
     - ``build/views/dmap.v``
   * - SPEF per corner
     - ``make final``, copied by ``make views``
     - ``build/views/dmap_ss.spef``, ``build/views/dmap_ff.spef``
   * - block abstract (LEF)
     - ``make views``
     - ``build/views/dmap.lef``
   * - Liberty timing model per corner, mode ``func``
     - ``make views``
     - ``build/views/dmap_ss.lib``, ``build/views/dmap_ff.lib``
   * - SDC for ``func`` and ``shift``
     - committed, copied by ``make views``
     - ``build/views/constraints/dmap.sdc``
   * - pin order
     - ``make pins``, from the final database
     - ``build/views/dmap_pins.csv``
   * - set-up script
     - committed
     - ``scripts/setup_platform.sh``

The README says which of these have been built and from which commit.

Kit set-up
----------

The memory release withdraws fakeram7_64x256. ``scripts/setup_platform.sh`` deletes every
view of that shape from the installed ASAP7 platform, so no flow can instantiate it. Run it
once on every machine that builds the block, before synthesis. It is safe to run again.

Clocks and resets
-----------------

- ``clk`` must be 1.024 GHz or slower, and ``hclk`` 400 MHz or slower. The two are
  asynchronous, and no phase relation is assumed.
- ``rst_n`` may assert at any time and must stay low for at least 16 ``clk`` cycles.
- ``hresetn`` must be released in step with ``hclk``, as AHB requires, and stay low for at
  least 4 ``hclk`` cycles.
- Each reset can be applied alone. Software must reload the bit loading and CTRL after a
  core reset, and should check STATUS.LOST before trusting table contents.

FEC decoder
-----------

A positive LLR means the bit is more likely 0, and the fields are 5-bit two's complement
in -15 to 15. Field order and bit labels are in ``spec.rst``. The decoder's owner must
confirm this sign convention, since a block-level test cannot see an inverted sign.

Test
----

- Scan has 16 chains. Chain 15 is the ``hclk`` domain and chains 0 to 14 the ``clk``
  domain. Shift both clocks at 10 ns with ``scan_en`` and ``test_mode`` high.
- ``test_mode`` bypasses the reset synchronisers, so the tester controls resets directly.
- The SRAMs are not in the chains and need their own test.

Power
-----

Supply pins are on M9. The static drop limit of 2% per rail was set for the block alone,
so the chip grid must keep its own share below the chip's budget.
