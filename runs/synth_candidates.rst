Trial synthesis and the candidate count
=======================================

The first synthesis of the full design, at the planned nine LLR candidates, gave two and a
half times the planned cell count. We synthesised again at six, the smallest count the
specification accepts, and set ``LLR_CANDIDATES`` to 6.

Both runs used ``make synth`` (OpenROAD-flow-scripts synthesis, hierarchical, SS corner,
LVT mapping, empty adder map) on the RTL of commit b3d16e1, with only the parameter
changed (``VERILOG_TOP_PARAMS``).

.. list-table::
   :header-rows: 1

   * - LLR_CANDIDATES
     - window
     - cells
     - of which buffers
     - flip-flops
     - area (um2, macros included)
   * - 9
     - 3 x 3
     - 129,504
     - 8,802
     - 9,556
     - 23,318
   * - 6
     - 3 x 2
     - 102,769
     - 6,914
     - 8,356
     - 19,789

Where the cells go at six candidates (cells summed over the instances of each module):

.. code-block:: text

   dmap_lane_carry_save    33768   (squarers and kernel sums, as carry-save trees)
   dmap_llr                20141
   dmap_lane_distance      17376
   dmap_lane_kernel_sum     7296
   dmap_in_reorder          5316
   dmap_estimator           4556
   dmap_lane_minimum        4396
   dmap_cancel_loop         3303

Diagnosis
---------

- The plan's 50,000 cells assumed about 6,500 um2 of logic. The lanes alone need about
  11,000 um2 at six candidates, most of it in the weighted distances: two 12-bit squares
  per candidate slot, a 23-bit sum and a shift, four lanes.
- The candidate count is the only knob the specification gives. Six is the nearest to
  50,000, at 102,769 cells, so 50,000 is not reachable by it.
- The distances can be formed with far less logic. With the centroid at 128 l + 8 o on
  each axis, (y - x)^2 = y^2 - 256 l y + 16384 l^2 - 16 o y + 2048 l o + 64 o^2, where
  y^2 and the level terms are shared by every slot of a window row or column and only the
  4-bit offset product is per slot. This is exact, so the model and cases stay as they
  are. It is not done yet.

What was not checked
--------------------

The cell counts are from synthesis alone, before scan, repair and the clock tree.
