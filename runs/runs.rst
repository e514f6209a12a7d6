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

An analysis that reads a finished layout and builds nothing has no row in
the table. :doc:`07_release_paths` reads the release 1.0 layout and the
release run's timing reports: the worst setup, hold and ``running_best``
paths, where the array stands and how the window rows reach it.
