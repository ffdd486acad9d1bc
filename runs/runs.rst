Runs
====

One row per run that decided something. Slack is at SS in mode ``func`` (setup) and at FF
(hold), with 5% OCV, 10% on the macros and the specification's uncertainty, ideal clocks
before the clock tree. From the full passes on it is the sign-off command's worst over both
modes. Area is standard-cell area without macros, fill, decaps or taps. Overflow is the
global placer's routing overflow before routing, and the global router's after. DRC is the
router's checker after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, nine candidates
     - b3d16e1
     - synthesis
     -
     -
     -
     -
     -
     - 16,723
     - ``synth_candidates.rst``
   * - synthesis, six candidates
     - b3d16e1
     - synthesis
     -
     -
     -
     -
     -
     - 13,194
     - ``synth_candidates.rst``
   * - place A
     - f9c7da3
     - detailed placement
     - -105.7
     - -105.7
     - -7.8
     - 0.195
     - not run
     - 12,532
     - ``place.rst``
   * - place B
     - f9c7da3 + hresetn register
     - detailed placement
     - -104.1
     - -730.6
     - -8.2
     - 0.195
     - not run
     - 12,800
     - ``place.rst``
   * - place C
     - fb998ef
     - detailed placement
     - +0.5
     - 0.0
     - -7.4
     - 0.195
     - not run
     - 12,631
     - ``place.rst``
   * - pass E
     - 98e08bb, stages mended by hand
     - GDS, sign-off run
     - -3,606.8 (shift, ``rst_n``); func -2.3
     - -7,212 (shift)
     - -243.3 (shift); func -0.27
     - 0
     - 12
     - 13,274
     - ``full_pass.rst``
   * - pass F
     - da3ce4c, ``make signoff`` from a clean clone
     - GDS, sign-off run, own checks
     - -2.3 (func SS)
     - -2.3
     - -63.3 (shift SS); func -5.4 (FF)
     - 0
     - 0
     - 13,569
     - ``full_pass.rst``
