====
Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01 lane count
     - synthesis
     -
     -
     -
     -
     -
     - 27,108 (LANES 3), 32,151 (LANES 6)
   * - 02 first placement
     - detailed placement
     - -786
     - -943,208
     - -10.5 (before the tree)
     - not routed
     - not run
     - 14,549 at synthesis
   * - 03 hierarchical, pipelined
     - detailed placement
     - -847
     - -139,753
     - -9.8 (before the tree)
     - not routed
     - not run
     - 16,683 at synthesis
   * - 04 density 0.65
     - detailed placement
     - +1.1
     - 0
     - -9.8 (before the tree)
     - not routed
     - not run
     - 16,683 at synthesis
   * - 05 first full pass
     - sign-off (FAIL: routing, ir, slack, electrical)
     - -2.7 (SS, func)
     - -5.8
     - +4.5 (FF)
     - 0
     - 1 router marker, 0 beyond stock rules
     - 18,067 final
   * - 06 second full pass and ECO
     - sign-off (routing open: one router marker)
     - +18.7 (SS, func)
     - 0
     - +5.5 (FF)
     - 0
     - 1 router marker, 0 beyond stock rules
     - 18,059 final
   * - 07 content keys, CI at global placement
     - detailed placement (6 threads)
     -
     -
     -
     - not routed
     - not run
     - 28,693 with macros at synthesis
   * - 08 marker and feed points
     - sign-off (FAIL: hold at FF, clock slew at TT)
     - +15.7 (SS, func)
     - 0
     - -0.3 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 18,091 final
   * - 09 release 1.0
     - sign-off (PASS)
     - +12.9 (SS, func)
     - 0
     - +0.5 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 18,092 final
   * - 10 area recovery
     - detailed placement (5 threads)
     - +1.4 (SS, func, ideal clocks)
     - 0
     -
     - not routed
     - not run
     - 16,013 at synthesis (1.0 RTL: 13,252 area-mapped, -698 ps)
   * - 11 first 1.1 pass
     - sign-off (FAIL: hold and a port buffer at the scan inputs)
     - +16.9 (SS, func)
     - 0
     - -5.6 (SS)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 17,744 final
   * - 12 release 1.1
     - sign-off (PASS)
     - +13.7 (SS, func)
     - 0
     - +2.4 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 17,744 final
   * - 13 ECO hold per corner
     - ECO on the run 12 build (3 threads), sign-off not run
     - +6.9 (SS, func, ECO session)
     - 0
     - +3.2 (FF, ECO session)
     - no routing change
     - not run
     - 17,744 (swaps only)
   * - 14 power recovery
     - clock-tree stage (4 threads), estimates only
     - +9.6 (both corners, flow session)
     - 0
     - +15.0 (flow session, 15 ps margin)
     - not routed
     - not run
     - 27,098 at synthesis, macros included
   * - 15 sign-off and 1.2
     - sign-off (10 threads)
     - +11.6 (SS, func)
     - 0
     - +8.9 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,564 final
   * - 16 ECO of release 1.3
     - sign-off of the ECO (10 threads)
     - +12.3 (SS, func)
     - 0
     - +8.7 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,568 final
   * - 17 ECO scan joins to the short chains
     - detailed route of the ECO (10 threads)
     - not timed
     -
     -
     - 0
     - 83 router violations, stopped
     - not finished
   * - 18 ECO of release 1.3, hold judged on the edit
     - sign-off of the ECO (10 threads)
     - +12.3 (SS, func)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,568 final
   * - 19 ECO scan chains rebalanced
     - sign-off of the ECO (10 threads)
     - +12.4 (SS, func)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,568 final
   * - 20 clean rebuild of releases 1.2 and 1.3
     - sign-off of release 1.2 (fails on slew), ECO route (stopped)
     - +11.9 (SS, func, release 1.2)
     - 0
     - +9.0 (FF, release 1.2)
     - 0
     - release 1.2: 0 router markers, 0 beyond stock rules; ECO: 277 router violations
     - 16,564 final (release 1.2)
   * - 21 release run of release 1.3
     - ``signoff run --release`` on runs 15 and 19
     - +12.4 (SS, func)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,568 final
   * - 22 release run after the fresh-process route
     - ``signoff run --release`` on runs 15 and 22 (database as run 19)
     - +12.4 (SS, func)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,568 final
   * - 23 ECO on the rebuilt release 1.2
     - sign-off of the ECO on run 20's build (fails on slew)
     - +12.2 (SS, func)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,568 final
   * - 24 release 1.4 from a clean clone
     - sign-off, FAIL on clocks only (slew 104.6 ps at TT, one port register 50.5 ps)
     - +14.6 (SS, func)
     - 0
     - +9.9 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,711.8 final
   * - 25 second clean build of release 1.4
     - detailed routing, stopped (databases equal to run 24's up to the clock tree)
     -
     -
     -
     - 0
     - not run
     - as run 24 up to the clock tree
   * - 26 release run of release 1.4
     - ``signoff run --release`` on run 24 after the clock-fix stage: SIGNOFF PASS, 29 checks
     - +14.7 (SS, func)
     - 0
     - +6.8 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,711.9 final
   * - 27 record of release 1.4
     - ``make signoff RECORD=1`` on run 24's build (every stage unchanged): SIGNOFF PASS, 28 checks, figures written to ``runs/signoff.csv``
     - +14.7 (SS, func)
     - 0
     - +6.8 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,711.9 final
   * - 28 second clean build of release 1.4
     - ``make signoff`` from a clean clone at eight threads: every stage key and the final design as run 24's, SIGNOFF PASS, 29 checks
     - +14.7 (SS, func)
     - 0
     - +6.8 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,711.9 final
   * - 29 release run at 6041140
     - ``signoff run --release`` on run 24's build with the bench's test-mode pulses: SIGNOFF PASS, 29 checks
     - +14.7 (SS, func)
     - 0
     - +6.8 (FF)
     - 0
     - 0 router markers, 0 beyond stock rules
     - 16,711.9 final
