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
   * - pass G, before the ECO
     - e0abeb1, clock stages cc87f62
     - GDS, sign-off run, own checks
     - -3.8 (func SS)
     - -3.8
     - -9.6 (FF, both modes)
     - 0
     - 0
     - 13,785
     - ``full_pass.rst``
   * - pass G
     - e0abeb1, clock stages cc87f62, ECO 09c862b (the flow of fbd2d6d)
     - ECO, GDS, sign-off run, own checks
     - +16.7 (func SS)
     - 0.0
     - +0.1 (FF)
     - 0
     - 0
     - 13,800
     - ``full_pass.rst``
   * - pass H
     - clock stages 35c0a97, ECO 09c862b
     - ECO, GDS, sign-off run, own checks
     - +16.7 (func SS)
     - 0.0
     - -2.2 (SS, memory read data)
     - 0
     - 0
     - 13,719
     - ``full_pass.rst``
   * - closure run A
     - 5e0f4cf, ``make signoff`` from a clean clone
     - ECO, GDS, sign-off run
     - +8.0 (func SS)
     - 0.0
     - +8.3 (FF)
     - 0
     - 25,603 enclosure, 22,028 minimum area (ECO round 2)
     - 13,542
     - ``closure.rst``
   * - closure run B
     - 5e0f4cf to detailed routing, 84cdf84 from the ECO, same clone
     - ECO, GDS, views, sign-off run, own checks
     - +4.1 (func SS)
     - 0.0
     - +6.7 (SS), +7.8 (FF)
     - 0
     - 25,565 enclosure (patches lost in the ECO's extraction)
     - 13,542
     - ``closure.rst``
   * - closure run C
     - 99d68fd, ``make signoff`` from a clean clone
     - stopped in detailed routing (superseded by run D)
     - -3.5 (estimated, global route)
     - 
     - +10.1 (FF, estimated)
     - 0
     - not reached
     - 
     - ``closure.rst``
   * - closure run D
     - 08281ae, ``make signoff`` from a clean clone
     - stopped in the ECO's first route: 4 clock-net slew misses (332.4 ps against 320)
     - +20.3 (routed, before the ECO)
     - 0.0
     - -9.4 (FF, routed, before the ECO); +12.0 after its repair
     - 0
     - 0 (detailed route)
     - 
     - ``closure.rst``
   * - closure run E
     - 92c66e2, ``make signoff`` from a clean clone
     - everything; SIGNOFF FAIL on ``clocks`` (2 register clock pins at 120 ps against 60 at
       TT) and ``record`` (figures moved from pass G); own checks as listed in ``closure.rst``
     - +15.2 (func SS)
     - 0.0
     - +8.8 (SS), +10.3 (FF)
     - 0
     - 0 (sign-off drc and lvs pass)
     - 13,378
     - ``closure.rst``
   * - closure run F
     - 99d19c4, ``make signoff`` from a clean clone
     - everything; **SIGNOFF PASS** (29 passed, lock and record applied); own checks as listed
       in ``closure.rst``
     - +12.9 (func SS)
     - 0.0
     - +11.3 (SS), +12.0 (FF)
     - 0
     - 0 (sign-off drc and lvs pass)
     - 13,397
     - ``closure.rst``
   * - release run (release 1.0)
     - 0f7a4d1, ``make release`` from a clean clone
     - everything; **SIGNOFF PASS** with ``--release`` (30 passed, ``rebuilt`` 5 of 5); own
       checks 12 of 12; databases, views and figures equal run F's
     - +12.9 (func SS)
     - 0.0
     - +11.3 (SS), +12.0 (FF)
     - 0
     - 0 (sign-off drc and lvs pass)
     - 13,397
     - ``closure.rst``
   * - memory clock delay trial on run F's ``4_2_macro_clocks.odb``
     - a1520ce, ``make memory-delay-trial-route``
     - global route (not in the flow)
     - +10.3 (func SS, estimated)
     - 0.0
     - +14.3 (FF, estimated)
     - 0
     -
     -
     - ``closure.rst``
   * - synthesis, shared-term distances (three forms), six and nine candidates
     - 8c15571, ``make synth``, ``make distance-forms``
     - synthesis
     -
     -
     -
     -
     -
     - 18,467 to 18,925 at six, 21,764 at nine, macros included (release 1.0: 18,147 and
       21,075)
     - ``synth_candidates.rst``
   * - lane placement regions on release 1.0's ``2_5_scan_flops.odb``
     - c041634, ``make lane-regions-trial``
     - global placement stopped (GPL-0301, lanes at 109%)
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - memory clock delay stage on release 1.0's ``4_2_macro_clocks.odb``
     - e6ae118, stages run in a scratch folder
     - global route
     - +10.3 (func SS, estimated)
     - 0.0
     - +14.3 (FF, estimated)
     - 0
     -
     -
     - ``release_1_1.rst``
   * - ECO with split nets estimated, on run E's ``5_3_detail_route.odb``
     - 315cdf2, the ECO stage in a scratch folder
     - routed ECO
     - +9.9 (SS, ECO's extraction)
     - 0.0
     - +9.9 (SS), +8.7 (FF)
     - 0
     - 0 (router)
     -
     - ``closure.rst``
   * - closure run G (release 1.0's placement, memory clock delay, ECO with split nets)
     - 315cdf2, stages from the stage test, then ``make`` and ``signoff run`` without bench
       and views
     - everything; SIGNOFF FAIL on ``goals`` only (bench not run), 25 passed
     - +12.7 (func SS)
     - 0.0
     - +12.4 (SS), +8.4 (FF)
     - 0
     - 0 (sign-off drc and lvs pass)
     - 13,179
     - ``release_1_1.rst``
   * - lane regions, second try (blockages out, group macros, virtual repair)
     - ce8f6c7, ``make lane-regions-trial`` script in a scratch folder
     - global placement, stopped at overflow 0.250
     - -412.6 (SS, after ``repair_design``, estimated)
     - -50,791
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - lane regions, third try (shared logic and output reorder in regions)
     - 42da77a, ``make lane-regions-trial`` script in a scratch folder
     - global placement, overflow under 0.10
     - -332.6 (SS, after ``repair_design``, estimated)
     - -57,420
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - closure run H (release 1.0's placement, memory clock delay with allowance, ECO with
       port references)
     - b42faf7, ``make`` from the memory clock delay, views, ``signoff run --record``
     - everything; SIGNOFF PASS, 29 passed
     - +17.6 (func SS)
     - 0.0
     - +12.8 (SS), +10.3 (FF)
     - 0
     - 0 (sign-off drc and lvs pass)
     - 13,226
     - ``release_1_1.rst``, ``signoff.csv``
   * - release run, release 1.1 (clean clone, ``make setup && make release``)
     - cb03cd4
     - everything; SIGNOFF PASS under the release bars, 30 passed; own checks
       12 of 12
     - +17.6 (func SS)
     - 0.0
     - +12.8 (SS), +10.3 (FF)
     - 0
     - 0 (sign-off drc and lvs pass)
     - 13,226
     - ``release_1_1.rst``; equal to run H
   * - closure run I (run H's databases to the memory clock delay, ``SCAN_LEAF_ORDER=tree``)
     - cb03cd4 with the ``tree`` order built in (the code of 97a2f39's setting); ``make``
       from the repair after the tree, views, ``signoff run --record`` in its own folder
     - everything; SIGNOFF PASS, 29 passed; not released
     - +18.3 (func SS)
     - 0.0
     - +12.8 (SS), +11.1 (FF)
     - 0
     - 0 (sign-off drc and lvs pass)
     - 13,174
     - ``release_1_1.rst`` (figures not in ``signoff.csv``)
   * - ECO run J, first attempt (LLR_SIGN on release 1.1's final database)
     - 8715aa2; ``make -o build/flow/6_final.odb eco-repair`` on release 1.1's release run's
       build
     - splice placed and repaired (306 cells added, 7 removed); detailed route stopped
       (DRT-1231), then 149 violations left after 64 iterations; no database written
     - +17.6 (SS, estimated, before routing)
     - 0.0
     - +41.1 (SS), +15.8 (FF) on the ECO's 225 endpoints, estimated
     - 0
     - 149 (router)
     -
     - ``release_1_2.rst``
   * - ECO run J, second to fourth attempts
     - 6fb4483 and 564967d (scripts as committed there; the fourth attempt's splice ran before
       the repair stage's changes, which do not touch it); ``make -o build/flow/6_final.odb``
       of the ECO's stages
     - second: incremental route held 147 violations; third: block routed again, 0
       violations, new nets unannotated; fourth: block routed again, 0 violations, repair
       round's route stopped twice (DRT-1231), the second time at 8015ebe with every cell
       locked; no ECO database
     - +19.8 (SS, extracted, fourth)
     - 0.0
     - +3.8 (SS), +3.1 (FF) extracted before the repair round (fourth), flip nets partly
       unannotated
     - 0 (global route)
     - 0 (router, splice)
     -
     - ``release_1_2.rst``
   * - closure run K (release 1.2: the patched sources through the whole flow)
     - 8bb5211 to the detailed route; routed ECO stage and final at ea4acb4 (``make eco-gds``)
     - everything; routed ECO ended 3.8 ps short of setup with 18 slew and capacitance
       violations after three rounds; not signed off
     - -3.8 (func SS, sign-off)
     - -7.3
     - +14.4 (SS), +12.2 (FF)
     - 0 (global route)
     - 0 (router)
     - 13,853
     - ``release_1_2.rst``
   * - closure run L (release 1.2: die capped, placement's trial repairs thrown away, memory
       input pads)
     - be30a81 to the memory clock stage; 65e268f from there (``make eco-gds``)
     - everything; routed ECO met its targets in one round; views built; sign-off failed
       only ``clocks`` (``clk`` port registers 71.5 ps from the mean at SS, 48.8 allowed)
     - +15.7 (func SS, sign-off)
     - 0.0
     - +14.9 (SS), +8.8 (FF)
     - 0 (global route)
     - 0 (router)
     - 13,410
     - ``release_1_2.rst``
   * - closure run M (release 1.2: cut-write mend, release 1.1's outline fixed, far taps for
       late port groups)
     - RTL aac08a2, flow a4afe90 (``make eco-gds``)
     - everything; routed ECO met its targets in one round; views built; recorded sign-off
       SIGNOFF PASS, 29 checks (``clk`` port registers 26.6 ps from the mean at SS)
     - +14.2 (func SS, sign-off)
     - 0.0
     - +17.3 (SS), +12.1 (FF)
     - 0 (global route)
     - 0 (router)
     - 13,140
     - ``release_1_2.rst``
   * - closure run N (release 1.2: table word pairs checked by row, cut writes held two
       edges, small clock gates moved with their port registers)
     - RTL 035cb7c, flow 52e6c59 (``make eco-gds``)
     - everything; routed ECO met its targets in two rounds; views built; sign-off SIGNOFF
       FAIL, 28 passed, only ``clocks`` (two bit-loading port registers 90.2 and 83.1 ps
       from the mean at SS, 48.8 allowed); not recorded
     - +10.0 (func SS, sign-off)
     - 0.0
     - +28.0 (SS), +12.0 (FF)
     - 0 (global route)
     - 0 (router)
     - 13,297
     - ``release_1_2.rst``
   * - closure run O (release 1.2: port registers measured and moved on the routed wires;
       run N's layout up to the detailed route)
     - RTL 035cb7c, flow 4622cde from the routed ECO (``make eco-gds``)
     - routed ECO, final, GDS, views; routed ECO in two rounds; recorded sign-off SIGNOFF
       PASS, 29 checks (``clk`` port registers 46.0 ps from the mean at SS, 48.8 allowed);
       record committed at 051d126
     - +11.0 (func SS, sign-off)
     - 0.0
     - +28.1 (SS), +4.5 (FF)
     - 0 (global route)
     - 0 (router)
     - 13,305
     - ``release_1_2.rst``
