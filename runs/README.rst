====
Runs
====

One row for each flow run that decided something. Timing is at SS in the
400g mode, with ideal clocks and placement parasitics, scan flops, clock gates,
5% derates and uncertainty in; the clock tree run is timed with propagated
clocks, and its hold column gives SS and, in parentheses, FF. Routing columns
stay empty until the flow routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Slots
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed cells
     - Cell and macro area (um2)
   * - `place-16-1 <place-16.rst>`_
     - before 757462a
     - 16
     - detailed placement
     - -649
     - -50.7
     - not read
     -
     -
     - not read
     - 39,009
   * - `place-16-2 <place-16.rst>`_
     - before 757462a
     - 16
     - detailed placement
     - -261
     - -60.8
     - +10.8
     -
     -
     - 57,652
     - 39,078
   * - `place-16-3 <place-16.rst>`_
     - 757462a
     - 16
     - detailed placement
     - +26.8
     - 0
     - +10.8
     -
     -
     - 57,733
     - 39,091
   * - `place-12-1 <place-12.rst>`_
     - 3effb3e, SLOTS=12
     - 12
     - detailed placement
     - -335
     - -38.5
     - +10.8
     -
     -
     - 51,804
     - 32,741
   * - `place-12-2 <place-12.rst>`_
     - before 0d2d5a0
     - 12
     - detailed placement
     - -17.2
     - -0.48
     - +10.9
     -
     -
     - 51,836
     - 32,781
   * - `place-12-3 <place-12.rst>`_
     - e9fa9f9
     - 12
     - detailed placement
     - -22.3
     - -0.54
     - +10.8
     -
     -
     - 51,652
     - 32,774
   * - `cts-16-1 <cts-16.rst>`_
     - 757462a, trees by flow/cts.tcl
     - 16
     - clock trees, repair
     - -16.5 (FF: 0)
     - -0.12
     - -31 (FF: -80)
     -
     -
     - 71,568
     - not read
   * - `cts-12-9 <cts-12.rst>`_
     - 40e1f5d
     - 12
     - clock trees, repair
     - -35.2
     - -1.89
     - 0 (FF: 0)
     -
     -
     - 63,708
     - 33,968 (design area)
   * - `route-12-1 <route-12.rst>`_
     - 74e57c3, trees of cts-12-6
     - 12
     - detailed route
     - -45.3
     - -1.40
     - -2.8 (FF: -18.8)
     - 0
     - 2
     - 62,222
     - 33,832 (design area)
   * - `route-12-2 <route-12.rst>`_
     - 40e1f5d
     - 12
     - detailed route, signoff-12-1
     - -79.9
     - -3.43
     - -22.4 (FF: -30.3)
     - 0
     - 2
     - 63,708
     - 33,968 (design area)
   * - `route-12-2 ECO <route-12.rst>`_
     - 7c63e96
     - 12
     - ECO, final, GDS, signoff-12-2
     - -2.8 (signoff)
     - -0.004
     - +1.9 (FF, signoff)
     - 0
     - 2
     - 68,173
     - 34,302 (design area)
   * - `cts-12-11 <cts-12.rst>`_
     - placement of cts-12-9
     - 12
     - clock trees (wide leaves split)
     -
     -
     -
     -
     -
     -
     -
   * - `cts-12-11 hold cells <cts-12.rst>`_
     - placement of cts-12-9, HB cells freed, not kept
     - 12
     - clock trees, repair
     - -47.8 (both corners)
     - -5.72
     - +6.9 (both corners; 4,356 hold buffers)
     -
     -
     - 58,954
     - 33,761 (design area)
   * - `grid trial <route-12-full.rst>`_
     - route-12-2 with the grid of 4b8eb32
     - 12
     - ir check only, drop 2.03% VDD, 1.57% VSS
     -
     -
     -
     -
     -
     -
     -
   * - `cts-12-12 <cts-12.rst>`_
     - 3675b33, placement of cts-12-9
     - 12
     - clock trees (leaf buffers moved and split)
     -
     -
     -
     -
     -
     -
     -
   * - `route-12-3 <route-12-full.rst>`_
     - 4b8eb32, make signoff
     - 12
     - ECO round 1, final, GDS, views, signoff
     - +18.8 (signoff)
     - 0
     - -0.7 (FF, signoff)
     - 0
     - 0
     - 68,545
     - 34,337 (design area)
   * - `route-12-3 round 2 <route-12-full.rst>`_
     - 4366555 scripts on route-12-3
     - 12
     - ECO round 2, final
     - +6.9 (flow)
     - 0
     - +6.5 (FF, flow)
     - 0
     - 0
     - not read
     - 34,340 (design area)
   * - `route-12-4 <route-12-full.rst>`_
     - 3675b33, make signoff
     - 12
     - ECO round 1, final, GDS, views, signoff-12-4
     - +9.0 (signoff)
     - 0
     - +3.2 (FF, signoff)
     - 0
     - 0
     - 65,803
     - 34,149 (design area)
   * - `route-12-5t <cts-12.rst>`_
     - 503d9be trees on route-12-4's placement, trial
     - 12
     - detailed route (clock nets at double spacing)
     - -25.3
     - not read
     - -16.1 (FF, flow)
     - 0
     - not read
     - not read
     - not read
   * - `cts-12-14 <cts-12.rst>`_
     - 0a95fce, placement of route-12-4, trial
     - 12
     - clock trees and repair (scan chains stitched again)
     - +1.9 (flow)
     - 0
     - +7.0 (FF, flow; 5,341 hold buffers)
     -
     -
     - 59,679
     - not read
   * - `cts-12-15 b1 to b3 <cts-12.rst>`_
     - placement of route-12-6, tree scripts changed in a scratch checkout, not kept
     - 12
     - clock trees only (attempt b, one buffered level fewer): clk_core 408 ps, 55 ps skew at best
     -
     -
     -
     -
     -
     -
     -
   * - `cts-12-16 t1 to t9 <cts-12.rst>`_
     - placement of route-12-8, trial
     - 12
     - clock trees only (balance from the trunk, load limits): clk_core 432 ps, 48 ps skew (t8b)
     -
     -
     -
     -
     -
     -
     -
   * - `cts-12-17 <cts-12.rst>`_
     - scratch copy of 6783383 on the placement of route-12-8, gate taps out of the tree builder (kept as 2a4a508)
     - 12
     - clock trees only, clock wires at M6 and M7: clk_core 362 ps, 62 ps skew
     -
     -
     -
     -
     -
     -
     -
   * - `cts-12-18 <cts-12.rst>`_
     - scratch copy of 2a4a508 with a landscape outline (attempt c), not kept
     - 12
     - floorplan, placement, clock trees: clk_core 347 ps, 71 ps skew with the gate taps one level up
     - -83.1
     - -3.651
     -
     -
     -
     - not read
     - not read
   * - `cts-12-19 e1 to e4 <cts-12.rst>`_
     - placement of route-12-13, tree scripts of attempt e in the working tree (e4 kept as 3cda84e)
     - 12
     - clock trees only (attempt e, nodes at the centre of their sinks): clk_core 338 ps, 45 ps skew (e4); 373, 355 and 341 ps on the way
     -
     -
     -
     -
     -
     -
     -
   * - `route-12-6 <route-12-full.rst>`_
     - b35004c, make final gds
     - 12
     - ECO rounds 1 and 2, final, GDS (signoff not run)
     - +5.1 (flow)
     - 0
     - +7.0 (FF, flow)
     - 0
     - 0
     - not read
     - 33,737 (design area)
   * - `route-12-7 <route-12-full.rst>`_
     - 0f8f015, make signoff
     - 12
     - ECO rounds 1 and 2, final, GDS, views, signoff (SIGNOFF FAIL, slack)
     - -3.5 (signoff)
     - -0.028
     - +4.8 (FF, signoff)
     - 0
     - 0
     - 60,577
     - 33,768 (design area)
   * - `route-12-8 <route-12-full.rst>`_
     - 1667c3a, make signoff (release 1.0)
     - 12
     - ECO rounds 1 to 3, final, GDS, views, signoff (SIGNOFF PASS)
     - +23.2 (signoff)
     - 0
     - +4.6 (FF, signoff)
     - 0
     - 0
     - 60,581
     - 33,769 (design area)
   * - `route-12-9t <route-12-full.rst>`_
     - tree of 1667c3a routed with clock nets on M6 and M7, trial
     - 12
     - route stage only: clk_core 390 ps, 136 ps skew
     - -23.1 (route stage)
     -
     - -2.4 (FF, route stage)
     - 0
     - 0
     - not read
     - not read
   * - `route-12-9 <route-12-full.rst>`_
     - c0f4017, make signoff, stopped
     - 12
     - clock trees (372 ps, 113 ps estimated), stopped in routing
     -
     -
     -
     -
     -
     -
     -
   * - `route-12-10 <route-12-full.rst>`_
     - 6783383, make signoff, stopped
     - 12
     - timing repair after the trees, stopped in routing
     - -13.1 (flow)
     - -0.549
     - 0 (FF, flow; 5,314 hold buffers)
     -
     -
     -
     - 33,665 (design area)
   * - `route-12-11 <route-12-full.rst>`_
     - 2a4a508, make signoff
     - 12
     - ECO rounds 1 to 3, final, GDS, views, signoff (SIGNOFF FAIL, one clock pin at 60.4 ps at TT)
     - +9.6 (signoff)
     - 0
     - +6.0 (FF, signoff)
     - 0
     - 0
     - 60,300
     - 33,740 (design area)
   * - `eco-12-11s <cts-12.rst>`_
     - scratch branch on route-12-11's route database, skew repair in ECO round 1, not kept
     - 12
     - ECO round 1 only: clk_core skew 73 ps at SS (96 without the step)
     - +9.9 (flow)
     -
     - -7.4 (FF, flow; TNS -0.026 ns)
     -
     - 0
     - not read
     - not read
   * - `route-12-12 <route-12-full.rst>`_
     - 1b2c7a6, make signoff (release 1.1)
     - 12
     - clock slew ECO, final, GDS, views, signoff (SIGNOFF PASS)
     - +9.6 (signoff)
     - 0
     - +6.0 (FF, signoff)
     - 0
     - 0
     - 60,300
     - 33,740 (design area)
   * - `eco-12-13t <cts-12.rst>`_
     - working tree after eb51ff6, clock trim in ECO round 1 on route-12-11's route database, not kept
     - 12
     - ECO round 1 and its route: clk_core 393 ps and 111 ps at SS (an H-tree net routed again into the finished route)
     - +2.6 (flow, estimated)
     -
     - +10.0 (FF, flow, estimated)
     -
     - not read
     - not read
     - not read
   * - `route-12-13 <route-12-full.rst>`_
     - ac97bf2, make signoff (release 1.2)
     - 12
     - first route, clock trim, final route, ECO rounds, clock slew ECO, final, GDS, views, signoff (SIGNOFF PASS)
     - +20.0 (signoff)
     - 0
     - +6.1 (FF, signoff)
     - 0
     - 0
     - 61,190
     - 33,808 (design area)
   * - `route-12-14a <cts-12.rst>`_
     - d63b051, make signoff from an empty build folder, stopped
     - 12
     - first route: 100 extra global route iterations, spacing rule dropped from two taps, detours; clock trim (stopped in the final route)
     - -602.7 (flow, extracted)
     - -11.120
     - +23.9 (SS, flow)
     - 0
     - 0
     - not read
     - not read
   * - `gr-12-14t <cts-12.rst>`_
     - tree database of route-12-14a with the spacing rule taken off the 26 register taps, global route only
     - 12
     - global route: 8 extra iterations, 231 s
     - -69.3 (global route estimate)
     - -12.233
     - -6.1 (SS, estimate)
     - 0
     -
     - not read
     - not read
   * - `route-12-14 <route-12-full.rst>`_
     - 51dc68b, make signoff from an empty build folder
     - 12
     - first route, clock trim, final route, ECO rounds, clock slew ECO, final, GDS, views, signoff (SIGNOFF FAIL: one clock pin at 71.4 ps at TT); clk_core 337 ps, 60 ps at SS
     - +14.6 (signoff)
     - 0
     - +8.8 (FF, signoff)
     - 0
     - 0
     - 60,517
     - 33,748 (design area)
   * - `route-12-15 <route-12-full.rst>`_
     - b46389b, clock slew ECO and final files on route-12-14's ECO database, signoff clocks, slack, electrical and routing only
     - 12
     - clock slew ECO (two far clock pins given a buffer each), final; signoff's clocks check passes, 0 clock pins over 60 ps at TT
     - +14.5 (signoff)
     - 0
     - +8.8 (FF, signoff)
     - 0
     - 0
     - not read
     - not read
   * - `route-12-19 <route-12-full.rst>`_
     - 9d029ac, make signoff from an empty build folder, uninterrupted until it stopped
     - 12
     - first route, clock trim, final route, ECO rounds 1 and 2; stopped in round 3 on RSZ-0074 (no final files, no signoff). Final route before the ECO: clk_core 346 ps (400g), 348 ps (shift), 75 ps skew at SS, every mode and corner passing the own report
     - +5.2 (round 3 before, flow)
     - 0
     - +21.8 (SS, round 3 before, flow)
     - 0
     - 0
     - not read
     - 33,653 (design area, final route)
   * - `trim-12-19t <route-12-full.rst>`_
     - route-12-19's first route, clock trim of 6fcf5c5 (ceiling 328 ps), outside make
     - 12
     - clock trim only: 16 delay buffers taken out instead of 12, predicted clk_core 261.7 to 327.2 ps at SS instead of 264.3 to 330.6 ps
     -
     -
     -
     -
     -
     -
     -
   * - `eco-12-19h <route-12-full.rst>`_
     - route-12-19's final route, ECO of bf4067a by hand, outside make
     - 12
     - ECO rounds 1 to 3 (the same route attempts as the run), round 3 reports RSZ-0074 and routes; stopped during round 4, and nothing after it was run
     - +3.0 (round 4 before, flow)
     - 0
     - +21.8 (SS, flow)
     - 0
     - 0
     - not read
     - not read
   * - `cts-12-20t <route-12-full.rst>`_
     - placement of route-12-18, tree scripts in the working tree, outside make (the last kept as 9d029ac)
     - 12
     - clock trees only: gates moved to their registers first, gate H-tree buffers at the nearest point of their gates' box, nodes within 15 um of their parent left out; clk_core 365 -> 355 ps at SS, latest sink without a delay buffer 358.7 -> 337.4 ps; eight other changes tried and not kept
     -
     -
     -
     -
     -
     -
     -
   * - `route-12-18 <route-12-full.rst>`_
     - 29d892b, make signoff from an empty build folder, uninterrupted
     - 12
     - first route, clock trim, final route, five ECO rounds, clock slew ECO, final, GDS, views, signoff (SIGNOFF PASS); own clock tree report fails, clk_core 358 ps, 80 ps at SS
     - +17.5 (signoff)
     - 0
     - +7.4 (FF, signoff)
     - 0
     - 0
     - 59,985
     - 33,695 (design area)
   * - `route-12-17 <route-12-full.rst>`_
     - db63971 to 08d01d2, make signoff from an empty build folder; ECO stage and later run again at 08d01d2 after RSZ-0074 in round 3
     - 12
     - first route, clock trim, final route, five ECO rounds, clock slew ECO, final, GDS, views, signoff (SIGNOFF PASS); clk_core 342 ps, 64 ps at SS
     - +0.2 (signoff)
     - 0
     - +4.7 (FF, signoff)
     - 0
     - 0
     - 58,933
     - 33,628 (design area)
   * - `eco-12-16t <route-12-full.rst>`_
     - db63971 and 5072f9e, ECO rounds 4 and 5 run by hand on route-12-16's third-round database, outside make
     - 12
     - round 4 (24 cells moved), round 5, round 5 again with the routed slew step; not a release run
     - +2.9 (flow's timing, extracted)
     - 0
     - +4.4 (FF, flow)
     - 0
     - 0
     - not read
     - not read
   * - `route-12-16 <route-12-full.rst>`_
     - ff7ebcb, make signoff from an empty build folder
     - 12
     - first route, clock trim, final route, three ECO rounds, clock slew ECO, final, GDS, views, signoff (SIGNOFF FAIL: setup and one slew pin); clk_core 341 ps, 65 ps at SS
     - -19.0 (signoff)
     - -0.586
     - +4.4 (FF, signoff)
     - 0
     - 0
     - not read
     - 33,630 (design area)
   * - `route-12-15a <route-12-full.rst>`_
     - 1137cd5, clock slew ECO and final files on route-12-14's ECO database, not kept
     - 12
     - clock slew ECO (two far clock pins moved onto the net above their leaf buffer), final; the flow's report read a hold miss at FF
     - +13.9 (flow)
     - 0
     - -4.3 (FF, flow)
     - 0
     - 0
     - not read
     - not read
