Runs
====

Every run that decided something, in order. Slack is setup at SS with
ideal clocks before the tree, in ps; TNS in ns. Area is the placed design
area (cells, taps and macros). A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`01_trial_synthesis`
     - 8ce4a62
     - synthesis
     - estimate met
     - --
     - --
     - --
     - --
     - 10,355.5 cells
   * - :doc:`02_first_placement`
     - df517d3
     - placement
     - -136.5
     - -7.33
     - not run
     - not run
     - not run
     - 25,186
   * - :doc:`03_timing_fixes`
     - dc2ca39
     - placement
     - +7.0
     - 0
     - not run
     - not run
     - not run
     - 25,431
   * - :doc:`04_first_route`
     - d8297b7
     - sign-off
     - +15.1 (SS, extracted)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 26,524
   * - :doc:`05_entries_and_reroute`
     - eda53b4
     - sign-off
     - +12.5 (SS, extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 27,247
   * - :doc:`06_views_and_record` (finish rerun without the ECO)
     - e55f9db
     - sign-off, failed electrical
     - +12.5 (SS, extracted)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 27,236
   * - :doc:`06_views_and_record`
     - 22b4e2b
     - sign-off, SIGNOFF PASS
     - +12.5 (SS, extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 27,247
   * - :doc:`06_views_and_record` (clean clone, make signoff)
     - ee87184
     - sign-off, SIGNOFF PASS
     - +12.5 (SS, extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 27,247

   * - :doc:`08_functional_eco` (release 1.0 rebuilt, new machine)
     - b8de465
     - sign-off, SIGNOFF PASS
     - +12.5 (SS, extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 27,247
   * - :doc:`08_functional_eco` (functional ECO, release 1.1)
     - 8fde498
     - sign-off, SIGNOFF PASS
     - +4.7 (SS, extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 27,259
   * - :doc:`09_grade_floorplan_trials` (1.6 GHz grade, best trial with a fence)
     - 4255870
     - placement
     - -30.8
     - -0.42
     - not run
     - not run
     - not run
     - --
   * - :doc:`09_grade_floorplan_trials` (1.6 GHz grade, release 1.0 floorplan)
     - 4255870
     - placement
     - +8.5
     - 0
     - not run
     - not run
     - not run
     - 26,239
   * - :doc:`10_grade_layout` (run 1, pins by the pin placer)
     - e9c7114
     - sign-off slack and electrical
     - +4.5 (SS, sign-off)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 27,369
   * - :doc:`10_grade_layout` (run 2, pins of 1.1, no wire bound)
     - 4cdf6c5 less the wire bound
     - ECO
     - -9.0 (SS, extracted)
     - -0.01
     - +10.2 (FF)
     - 0
     - 0
     - 27,457
   * - :doc:`10_grade_layout` (run 3, release 1.2)
     - 4cdf6c5
     - sign-off, SIGNOFF PASS
     - +6.9 (SS, sign-off)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 27,485
   * - :doc:`11_lp_layout` (layout 1, release 1.3)
     - 2b17f3b
     - power check
     - -40.8
     - -0.18
     - +11.3 (FF, extracted)
     - 0
     - 0
     - 26,430
   * - :doc:`11_lp_layout` (signed off, release 1.3)
     - 9617024
     - sign-off
     - -77.4
     - -0.42
     - +12.9 (FF, extracted)
     - 0
     - 0
     - 26,625
   * - :doc:`12_lp_grid` (grids 1 and 2, release 1.3)
     - 55c236d, 2802f6a
     - sign-off
     - --
     - --
     - --
     - 0
     - M7.W.2, M5.W.3
     - --
   * - :doc:`12_lp_grid` (grid 3, signed off, release 1.3)
     - d7230d6
     - sign-off
     - --
     - --
     - +13.6 (FF, extracted)
     - 0
     - 0
     - 26,593
   * - :doc:`13_spares_refused` (spare-cell base, signed off)
     - fb576fc
     - sign-off
     - --
     - --
     - +13.6 (FF, extracted)
     - 0
     - 0
     - 26,698
   * - :doc:`13_spares_refused` (release 1.4, metal only)
     - efa18ec
     - sign-off
     - --
     - --
     - +9.0 (FF, extracted)
     - 0
     - 0
     - 26,698
   * - :doc:`14_crossings` (release 1.5)
     - d1c59a5
     - sign-off
     - -177.7
     - -0.59
     - +13.4 (FF, extracted)
     - 0
     - 0
     - 26,676
   * - :doc:`15_resets` (release 1.6)
     - feea493
     - sign-off
     - -36.3
     - -0.36
     - +9.9 (FF, extracted)
     - 0
     - 0
     - 26,699

An analysis that reads a finished layout and builds nothing has no row in
the table. :doc:`07_release_paths` reads the release 1.0 layout and the
release run's timing reports: the worst setup, hold and ``running_best``
paths, where the array stands and how the window rows reach it.
