Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 35 ps setup uncertainty, ideal clocks until a tree is built. Hold,
overflow and DRC are blank until the stages that measure them exist. Area is the placed
cell and macro area inside the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - slice, top
     - synthesis
     - wrck -2,098 (slice); clk +1 (top)
     -
     -
     -
     -
     - 4,050 (slice cells)
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - slice
     - synthesis (sweep)
     - clk +1 to +61
     -
     -
     -
     -
     -
     - `r01 <r01_first_synthesis.rst>`_
   * - r03
     - slice, top
     - placement
     - +45.7 (slice), -78.6 (top)
     - 0, -1,151
     -
     -
     -
     -
     - `r03 <r03_first_placement.rst>`_
   * - r04
     - slice, top
     - placement
     - +29.9 (slice), -502.0 (top)
     - 0, -570,658
     -
     -
     -
     - 5,257 (slice)
     - `r04 <r04_top_placement.rst>`_
   * - r05
     - top
     - placement
     - -61.8
     - -126.9
     -
     -
     -
     -
     - `r04 <r04_top_placement.rst>`_
   * - r06
     - top
     - placement
     - -56.9
     - -124.8
     -
     -
     -
     -
     - `r04 <r04_top_placement.rst>`_
   * - r07
     - slice, top
     - placement
     - +53.7 (slice), +7.5 (top)
     - 0, 0
     -
     -
     -
     - 5,257 (slice)
     - `r04 <r04_top_placement.rst>`_
   * - r08
     - slice
     - sign-off (whole run)
     - +52
     - 0
     - +9
     - 0
     - 0
     - 3,823 (cells)
     - `r08 <r08_slice_first_signoff.rst>`_
   * - r09
     - slice, top
     - GDS (slice); global route (top)
     - +51.6 (slice); -222.7 (top)
     - 0; -
     - +11.6 (slice)
     - 0
     - 0
     - 3,986 (slice cells)
     - `r09 <r09_first_routing_both_levels.rst>`_
   * - r10
     - slice, top
     - sign-off (slice, whole run); GDS (top)
     - +58.8 (slice); +69.5 (top)
     - 0
     - +11.5 (slice); +9.4 (top)
     - 0
     - 0
     - 3,986 (slice cells)
     - `r10 <r10_slice_signoff_crossings.rst>`_
   * - r11
     - slice, top
     - GDS, own checks
     - +87.8 (slice); +81.5 (top)
     - 0
     - +14.2 (slice); +8.1 (top)
     - 0
     - 0
     - 3,935 (slice); 7,109 (top)
     - `r11 <r11_own_checks_routed.rst>`_
   * - r12
     - slice, top
     - sign-off (whole runs)
     - +83.7 (slice); +64.2 (top, layout report)
     - 0
     - +11.6 (slice); +7.8 (top, layout report)
     - 0
     - 0
     - 3,886 (slice); 7,068 (top)
     - `r12 <r12_signoff_both_levels.rst>`_
   * - r13
     - slice, top
     - sign-off (whole runs), own checks
     - +83.7 (slice); +65.0 (top); +47.7 (flat)
     - 0
     - +11.6 (slice); +8.3 (top); +8.3 (flat)
     - 0
     - 0
     - 3,886 (slice); 7,047 (top)
     - `r13 <r13_dense_mesh_signoff.rst>`_
   * - r14
     - slice, top
     - sign-off (whole runs, fresh clone), own checks
     - +83.7 (slice); +65.0 (top); +47.7 (flat)
     - 0
     - +11.6 (slice); +8.3 (top); +8.3 (flat)
     - 0
     - 0
     - 3,886 (slice); 7,047 (top)
     - `r14 <r14_signoff_clean_clone.rst>`_
   * - r15
     - slice, top
     - sign-off (whole runs, fresh clone, shorter bench), own checks
     - +83.7 (slice); +65.0 (top); +47.7 (flat)
     - 0
     - +11.6 (slice); +8.3 (top); +8.3 (flat)
     - 0
     - 0
     - 3,886 (slice); 7,047 (top)
     - `r15 <r15_signoff_shorter_bench.rst>`_
   * - r16
     - slice, top
     - sign-off (whole runs, fresh clone, request queue as whole vectors), own checks
     - +60.1 (slice); +79.2 (top); +59.9 (flat)
     - 0
     - +13.5 (slice); +8.6 (top); +8.6 (flat)
     - 0
     - 0
     - 3,922 (slice); 7,027 (top)
     - `r16 <r16_signoff_request_queue_vectors.rst>`_
   * - r17
     - slice, top
     - sign-off (whole runs, fresh clone, five ownership slots); top failed electrical
     - +64.4 (slice); top not recorded
     - 0
     - +17.0 (slice)
     - 0
     - 0
     - 3,988 (slice)
     - `r17 <r17_signoff_five_slots.rst>`_
   * - r18
     - slice, top
     - sign-off (grouped gates, port buffers held); slice mutants and top levels failed
     - +80.6 (slice); +97.3 (top)
     - 0
     - +12.4 (slice); +9.7 (top)
     - 0
     - 0
     - 4,204 (slice); 7,093 (top)
     - `r18 <r18_grouped_gates.rst>`_
   * - r19
     - slice, top
     - sign-off (thirty-eight flips in the slice run); slice signed off, top levels failed on run order
     - +80.6 (slice); +97.3 (top); +80.5 (flat)
     - 0
     - +12.4 (slice); +9.7 (top); +9.7 (flat)
     - 0
     - 0
     - 4,204 (slice); 7,093 (top)
     - `r19 <r19_signoff_grouped_gates.rst>`_
   * - r20
     - top
     - sign-off after the slice's passing run (same layouts and commit as r19)
     - +97.3 (top)
     - 0
     - +9.7 (top)
     - 0
     - 0
     - 7,093 (top)
     - `r20 <r20_top_after_slice.rst>`_
   * - r21
     - slice, top
     - synthesis with modules kept; r19 and r20 layouts read; clock tree stage without hold repair
     -
     -
     - -29.0 (slice), -41.1 (top), fast corner before hold repair
     -
     -
     - 4,204 (slice); 7,093 (top)
     - `r21 <r21_growth_and_hold.rst>`_
   * - r22
     - slice, top
     - bench, coverage and mutants (bench time, per-line tables by granule)
     -
     -
     -
     -
     -
     -
     - `r22 <r22_bench_time.rst>`_
   * - r23
     - slice, top
     - release trial from a fresh clone of commit d30d2d0 (old bench): both SIGNOFF PASS under the release bars
     - +80.6 (slice); +97.3 (top); +80.5 (flat)
     - 0
     - +12.4 (slice); +9.7 (top); +9.7 (flat)
     - 0
     - 0
     - 4,204 (slice); 7,093 (top)
     - `r23 <r23_release_trial.rst>`_
   * - r24
     - slice, top
     - release 1.0 at commit 5983459 from a fresh clone: both SIGNOFF PASS under the release bars, own checks, hand-off build
     - +80.6 (slice); +97.3 (top); +80.5 (flat)
     - 0
     - +12.4 (slice); +9.7 (top); +9.7 (flat)
     - 0
     - 0
     - 4,204 (slice); 7,093 (top)
     - `r24 <r24_release_1_0.rst>`_
   * - r25
     - slice, top
     - figures recorded at commit 5983459 from a fresh clone (both SIGNOFF PASS with --record); CI in 657 s
     - +80.6 (slice); +97.3 (top)
     - 0
     - +12.4 (slice); +9.7 (top)
     - 0
     - 0
     - 4,204 (slice); 7,093 (top)
     - `r25 <r25_record_and_ci.rst>`_
   * - r26
     - slice, top
     - scan chains in the tree's order and the top's input-port clocks moved, commit 9d26fbf: slice sign-off fails only its record check; top's run without bench, mutants, drc and levels passes all but goals
     - +135.7 (slice); +114.6 (top)
     - 0
     - +13.6 (slice); +13.4 (top)
     - 0
     - 0
     - 4,007 (slice); 6,697 (top)
     - `r26 <r26_chain_order_and_port_clocks.rst>`_
   * - r27
     - slice, top
     - figures recorded at commit 9d26fbf (both SIGNOFF PASS with --record), every own check passing
     - +135.7 (slice); +114.6 (top); +101.1 (flat)
     - 0
     - +13.6 (slice); +13.4 (top); +13.0 (flat)
     - 0
     - 0
     - 4,007 (slice); 6,697 (top)
     - `r27 <r27_record_chain_order.rst>`_
   * - r28
     - slice, top
     - release 1.1 at commit 3c165b9 from a fresh clone: both SIGNOFF PASS under the release bars, own checks, hand-off build with the chain orders
     - +135.7 (slice); +114.6 (top); +101.1 (flat)
     - 0
     - +13.6 (slice); +13.4 (top); +13.0 (flat)
     - 0
     - 0
     - 4,007 (slice); 6,697 (top)
     - `r28 <r28_release_1_1.rst>`_
   * - r29
     - slice, top
     - the epoch's joint-reset repair, the top laid out again (slice unchanged), four input-port clock trials not taken; both SIGNOFF PASS with --record, every own check passing, the input-port hold target open
     - +135.7 (slice); +62.4 (top); +41.1 (flat)
     - 0
     - +13.6 (slice); +13.2 (top); +13.3 (flat)
     - 0
     - 0
     - 4,007 (slice); 6,773 (top)
     - `r29 <r29_epoch_repair.rst>`_
   * - r30
     - slice, top
     - release 1.2 at commit c5962db from a fresh clone: both SIGNOFF PASS under the release bars, own checks (the input-port hold target OPEN, as pending), hand-off build
     - +135.7 (slice); +62.4 (top); +41.1 (flat)
     - 0
     - +13.6 (slice); +13.2 (top); +13.3 (flat)
     - 0
     - 0
     - 4,007 (slice); 6,773 (top)
     - `r30 <r30_release_1_2.rst>`_
