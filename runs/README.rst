Runs
====

One row for each run that decided something. Timing is at SS in ``func``. Records of each run
are in the files named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01_first_synthesis (4 banks)
     - synthesis
     - 0 (estimate)
     - --
     - --
     - --
     - --
     - 35,832 (cells and macros)
   * - r01_first_synthesis (2 banks)
     - synthesis
     - 0 (estimate)
     - --
     - --
     - --
     - --
     - 31,210 (cells and macros)
   * - r02_first_placement
     - detailed placement
     - +56.3 (ideal clock)
     - 0
     - -3.6 (unrepaired)
     - not routed
     - not routed
     - 6,674 (cells), 62,243 (core)
   * - r03_clock_tree_and_route
     - final (extracted)
     - +66.0
     - 0
     - +8.6 (FF)
     - 0
     - 5
     - 7,302 (cells)
   * - r04_first_signoff (full2)
     - sign-off
     - +73.1
     - 0
     - +5.3 (FF)
     - 0
     - 2 (sign-off routing)
     - 7,432 (cells), 61,213 (core)
   * - r05_release_signoff
     - sign-off, SIGNOFF PASS
     - +59.5
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 7,473 (cells), 61,213 (core)
   * - r06_hold_by_cause, run D (fcd7c38)
     - sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,163 (cells), 61,213 (core), 63,721 (die)
   * - r06_hold_by_cause, run E (322e977)
     - sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 7,192 (cells), 61,213 (core), 63,721 (die)
   * - r07_release (322e977, release 1.0)
     - sign-off --release
     - +51.1
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 7,192 (cells), 61,213 (core), 63,721 (die)
   * - r08_spare_cells, base with spares, hold margin 10 (8b60ddf)
     - sign-off, 27 passed, record not renewed
     - +86.2
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,216 (cells), 61,213 (core), 63,721 (die)
   * - r08_spare_cells, base with spares, hold margin 13 (7d4763e)
     - sign-off, SIGNOFF PASS
     - +86.2
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 7,262 (cells), 61,213 (core), 63,721 (die)
   * - r09_stall_count_eco (7d4763e, release 1.1)
     - ECO sign-off and --release (43827ba), SIGNOFF PASS
     - +86.2
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 7,262 (cells), 61,213 (core), 63,721 (die)
   * - r10_power_recovery, first build with the gates, Release 1.1's flow
     - sign-off, 28 passed, record not renewed
     - +66.2
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 6,580 (cells), 61,213 (core), 63,721 (die)
   * - r12_flow_timing_and_hold, margin 11, misses only, RVT gate copies
     - final (flow's timing as sign-off's)
     - +65.4
     - 0
     - +10.8 (FF)
     - 1 gcell edge at the hold ECO
     - 0
     - 832 hold delay cells
   * - r11_clock_tree, SLVT gate copies (ec39bfd, release 1.2)
     - sign-off, SIGNOFF PASS
     - +58.9
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 6,339 (cells), 61,213 (core), 63,721 (die)
   * - r14_bench_survivors (8d6dd51, release 1.2.1, bench only)
     - sign-off, SIGNOFF PASS, final database equal to r11's
     - +58.9
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 6,339 (cells), 61,213 (core), 63,721 (die)
   * - r15_grade_feasibility, Release 1.2.1's database timed at 833 ps
     - sign-off timing only (``--only timing``), setup fails
     - -51.1
     - -1,986
     - +11.0 (FF)
     - 0
     - not run
     - 6,339 (cells), 61,213 (core), 63,721 (die)
   * - r15_grade_feasibility, Release 1.2.1's netlist placed at 833 ps
     - sign-off timing and layout, all passing
     - +40.7
     - 0
     - +10.6 (FF)
     - 0
     - not run
     - 6,368 (cells), 61,213 (core), 63,721 (die)
   * - r16_grade_rtl, each change alone
     - detailed placement, ideal clocks
     - +44.3 (export), +57.7 (counters)
     - 0
     - --
     - not routed
     - not routed
     - 6,170.5 (export), 6,226.2 with both
   * - r17_grade_closure, first route of the new RTL
     - routed and hold-repaired
     - +0.8 (flow, after hold repair)
     - 0
     - +11.1 (FF, flow)
     - 0
     - 0
     - 6,578.6 (cells)
   * - r17_grade_closure (ee571a6), at 833 ps
     - sign-off, all passing but record
     - +62.3
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 6,655 (cells), 61,213 (core), 63,721 (die)
   * - r17_grade_closure (a4597ac, release 1.3), both configurations
     - sign-off SIGNOFF PASS at 833 and 943 ps; --release PASS for both
     - +62.3 (833 ps), +172.3 (943 ps)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 6,655 (cells), 61,213 (core), 63,721 (die)
   * - r18_compact_feasibility, sketch 1 (APB gap 20 um), at 833 ps
     - global route; routed for the drop run
     - +51.1 (global route), +61.2 (routed, flow)
     - 0
     - +10.9 (FF, flow)
     - 0
     - 0
     - 6,672 (cells at global route), 52,667 (core), 54,996 (die)
   * - r18_compact_feasibility, sketch 2 (stack raised), at 833 ps
     - global route; routed for the drop run
     - +49.3 (global route), +47.6 (routed, flow)
     - 0
     - +10.7 (FF, flow)
     - 0
     - 0
     - 6,589 (cells at global route), 52,667 (core), 54,996 (die)
   * - r19_compact_closure (6db2a80, release 1.4), compact layout, both configurations
     - sign-off SIGNOFF PASS at 833 and 943 ps; --release PASS for all four configurations
     - +42.2 (833 ps), +152.2 (943 ps)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 6,713 (cells), 52,667 (core), 54,996 (die)
   * - r20_compact_room, north band's lower group 19.6 um west, at 833 ps, tree step as Release 1.4
     - routed, flow timing
     - +34.1 (flow)
     - 0
     - +9.8 (FF, flow)
     - 0
     - 0
     - 6,697 (cells), 52,667 (core), 54,996 (die)
   * - r21_compact_tree, runs 1 to 9 on Release 1.4's placement, at 833 ps
     - routed, flow timing (run 3 to the tree step only)
     - +23.4 to +54.4 (flow)
     - 0
     - +1.9 to +11.1 (FF, flow)
     - 0
     - 0
     - 6,683 to 6,726 (cells)
   * - r22_compact_closure (468d6bf, release 1.5), compact layout, both configurations
     - sign-off SIGNOFF PASS at 833 and 943 ps (working build, --record)
     - +52.0 (833 ps), +162.0 (943 ps)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 6,684 (cells), 52,667 (core), 54,996 (die)
   * - r23_compact_eco_rehearsal, metal-only change on the compact layout of 468d6bf's build
     - sign-off SIGNOFF PASS (ffe_compact_eco, 29 passed)
     - +50.4
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 6,684 (cells), 54,996 (die)
   * - r24_dead_clock_cells (ef4ce18), both layouts, clock cells without a load removed, at 833 ps
     - routed, flow timing; sign-off --only power,ir
     - +57.2 (base), +43.6 (compact) (flow)
     - 0
     - +10.6 (base), +11.0 (compact) (FF, flow)
     - 0
     - 0
     - 6,631 (base), 6,677 (compact) (cells)
   * - r25_compact_drop, attempts 1 (1cdc42e) and 2 on Release 1.5's placement, at 833 ps
     - routed, flow timing; sign-off --only power,ir (attempt 1)
     - +47.4 (attempt 1), +55.1 (attempt 2) (flow)
     - 0
     - +11.0 (attempt 1), +11.1 (attempt 2) (FF, flow)
     - 0
     - 0
     - 6,679 (attempt 1), 6,696 (attempt 2) (cells)
   * - r26_closure (129da71, release 1.6), both layouts, all four configurations
     - sign-off SIGNOFF PASS at 833 and 943 ps (working build, --record)
     - +57.0 / +167.0 (base), +47.8 / +157.8 (compact)
     - 0
     - +10.4 (base), +10.5 (compact) (FF)
     - 0
     - 0
     - 6,631 / 6,679 (cells), 63,722 / 54,996 (die)
   * - r27_reset_fix, first netlist (76a01e7), both layouts, at 833 ps
     - routed, flow timing; sign-off --only timing,layout,logic (base)
     - +42.9 (base), +68.7 (compact) (flow)
     - 0
     - +11.1 (base), +11.0 (compact) (FF, flow)
     - 0
     - 0
     - 6,699.8 (compact) (cells)
   * - r27_reset_fix, second netlist (dbf5b36), compact insertion 306.9 ps; base pins moved
     - routed, flow timing
     - +68.4 (base), +39.8 (compact) (flow)
     - 0
     - +11.1 (FF, flow)
     - 0
     - 0
     - 6,596.7 (base) (cells)
   * - r27_reset_fix (6eb1997 compact, a4be8e2 base), all four configurations
     - sign-off SIGNOFF PASS at 833 and 943 ps (working build, --record)
     - +66.5 / +176.5 ps (base), +62.6 / +172.6 (compact)
     - 0
     - +10.4 (base), +10.6 (compact) (FF)
     - 0
     - 0
     - 6,592.2 / 6,660.5 (cells), 63,722 / 54,996 (die)
   * - r28_apb_cut_setup, new netlist, both layouts, at 833 ps
     - routed, flow timing; compact spread 40.0 ps and 762 hold cells
     - +64.6 (base), +43.5 (compact) (flow)
     - 0
     - +11.1 (base), +11.0 (compact) (FF, flow)
     - 0
     - 0
     - 6,598.7 / 6,648.2 (cells)
   * - r28_apb_cut_setup, compact early leaves on smaller buffers (eaff5e0), not taken
     - routed, flow timing; spread 37.0 ps, 850 hold cells
     - +33.3 (flow)
     - 0
     - +11.1 (FF, flow)
     - 0
     - 0
     - --
   * - r28_apb_cut_setup (522197a), all four configurations
     - sign-off SIGNOFF PASS at 833 and 943 ps (working build, --record)
     - +64.4 / +174.4 ps (base), +43.3 / +153.4 (compact)
     - 0
     - +10.7 (base), +10.4 (compact) (FF)
     - 0
     - 0
     - 6,598.7 / 6,648.2 (cells), 63,722 / 54,996 (die)
