Placement of the full design
============================

Three runs of ``make place`` at six candidates, each from synthesis, with 4 to 6 threads.
Each took about 14 to 19 minutes, most of it in global placement (about 7 minutes) and
in repair before detailed placement. The floorplan came out at 253.7 x 158.8 um (ratio
1.598), 51.9% utilization of the core less the keep-out, with the keep-out at
80.2 x 50.1 um, 10.0% of the die.

Place A: hresetn against the crossing bound
-------------------------------------------

Only one endpoint failed, by -105.7 ps:

.. code-block:: text

   Startpoint: hresetn (input port clocked by hclk)
   Endpoint: u_reset_sync_fabric_core/stage1$_DFF_P_
   Path Group: path delay
   1000.00 1000.00 ^ input external delay
     25.16 1025.16 ^ hresetn (in)
   ...
    976.56  976.56   max_delay
           -105.68   slack (VIOLATED)

The port carries the AHB budget of 1.0 ns, and the bound on the crossing into ``clk`` is
one core period, so no placement can meet it. We kept both limits and moved the crossing:
the core's copy of ``hresetn`` now starts from an ``hclk`` register (``rtl/dmap.sv``), and
the bound runs from that register. ``spec.rst`` (Resets) shows that the 4-cycle minimum of
``hresetn`` still covers the copy.

Place B: the squarers
---------------------

With the reset path gone, the worst paths were the S6 squarers of the LLR unit, -104.1 ps
and -730.6 ps in total, all in ``u_distance``:

.. code-block:: text

   Startpoint: gen_lane[1].u_lane/u_llr/difference_i[59]$_SDFF_PN0_
   Endpoint: gen_lane[1].u_lane/u_llr/gen_slot_q[1].gen_slot_i[1].u_distance/sum[13]$_DFF_P_
     73.30  200.47 ^ .../u_distance/_1245_/Y (XOR2x2_ASAP7_75t_SL)
   ...
   -104.14   slack (VIOLATED)

The first 200 ps went to folding the two's complement difference into a magnitude (an XOR
row with its fan-out buffers) ahead of the carry-save tree. S5 now registers the folded
difference, where the subtraction has room, and S6 starts at the partial products.

Place C: met
------------

.. code-block:: text

   detail_place: setup at ss: worst 0.5 ps, total 0.0 ps
   detail_place: hold at ff: worst -7.4 ps, total -26.6 ps
   detail_place: 95785 cells, 12631.3 um2, SLVT 0.1%

- Setup at SS in ``func`` meets with ideal clocks, so placed timing is within the 5% the
  specification asks before routing.
- Hold at FF misses by 7.4 ps at the table macros' write data (the macros' 50 ps hold,
  with ideal clocks). The clock tree is to clock the macros at least 40 ps ahead of their
  registers, which covers this; hold is judged again after the tree.
- SLVT is 0.1% of cells, against the 28% cap.
- Scan: 8,191 flip-flops in 16 chains, chains 0 to 14 of 520 or 519 in ``clk`` and chain
  15 of 394 in ``hclk``.

Not run: clock tree, routing, parasitics, the shift mode's timing, IR drop and the decks.
The layout picture (``placed.png``) is from place C: lanes in blue, orange, cyan and red,
the input buffer's logic in green, the output buffer's in purple, macros dark grey and the
keep-out hatched. The lanes' logic does not yet keep to the columns beside their macros.
