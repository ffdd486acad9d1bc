Runs
====

One row per run that decided something. Slack is at SS in mode ``func`` (setup) and at FF
(hold), with 5% OCV, 10% on the macros and the specification's uncertainty, ideal clocks
before the clock tree. Area is standard-cell area without macros. Overflow is the global
placer's routing overflow. DRC is counted only after detailed routing.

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
