Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Figures are at the SS corner in functional mode with 5% on-chip
variation and the SRAMs derated by 10%. Placement figures use estimated
parasitics and ideal clocks. Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - first synthesis
     - d364cd1
     - s2ac_bank
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,115 (24 region entries)
     - :doc:`first_synthesis`
   * - trial placement
     - 99701bf
     - s2ac_bank
     - detailed placement
     - +9.7
     - 0
     - not run
     - not routed
     - not routed
     - 14,195
     - :doc:`trial_placement`
   * - trial placement
     - 99701bf
     - s2ac_top
     - detailed placement
     - -500.5
     - -1,758,289
     - not run
     - not routed
     - not routed
     - 51,657
     - :doc:`trial_placement`
   * - bank mutants
     - 983af4e
     - s2ac_bank
     - sign-off, mutants only
     - 
     - 
     - 
     - 
     - 
     - 15 of 30 and 10 of 20 caught
     - :doc:`bank_mutants`
   * - top long paths
     - 6e45ba8
     - s2ac_top
     - detailed placement
     - -127.3
     - -126,629
     - not run
     - not routed
     - not routed
     - 46,763
     - :doc:`top_paths`
   * - top paths, third attempt
     - 6e45ba8, not kept
     - s2ac_top
     - detailed placement
     - -193.1
     - -202,290
     - not run
     - not routed
     - not routed
     - 39,838 synthesized
     - :doc:`top_paths_third`
   * - bank route
     - fb03c2b
     - s2ac_bank
     - detailed routing, not converged
     - -29.6 (global route)
     - -105.3
     - -20.7
     - 0
     - 493 (iteration 4)
     - 14,255 placed
     - :doc:`bank_route`
   * - bank mutants, extended bench
     - 0fb156c
     - s2ac_bank
     - sign-off, mutants only
     - 
     - 
     - 
     - 
     - 
     - 28 of 30 and 19 of 20 caught
     - :doc:`bank_mutants`
   * - top mutants, extended bench
     - 0fb156c
     - s2ac_top
     - sign-off, mutants only
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 and 18 of 20 caught
     - :doc:`bank_mutants`
   * - coverage and mutants, second review bench
     - dd195f4
     - both
     - sign-off, lock to mutants
     - 
     - 
     - 
     - 
     - 
     - bank 100% lines, 98.75% branches, 93.3% and 95.0%; top 99.39%, 99.46%, 90.0% and 90.0%
     - :doc:`first_pass`
   * - first full pass, partition
     - 928ad5b
     - s2ac_bank
     - detailed routing, one iteration
     - -29.6 (global route)
     - -105.3
     - -20.7
     - 0
     - 9,711 (iteration 0)
     - 14,195 placed
     - :doc:`first_pass`
   * - first full pass, top
     - 928ad5b
     - s2ac_top
     - detailed routing, one iteration, on the partition's clock-tree views
     - -569.6 (global route)
     - -619,937
     - -273.6
     - 0
     - see the record
     - 45,736 placed
     - :doc:`first_pass`
   * - gate-level simulation, power-up reset with a falling edge
     - 1cf83c0
     - s2ac_bank
     - sign-off, gatesim only
     - 
     - 
     - 
     - 
     - 
     - 24 of 24 items passed
     - :doc:`routed_views`
   * - top on the routed partition's views
     - d277ce7
     - s2ac_top
     - final, one iteration of detailed routing
     - -625.7 (extracted)
     - -677,374
     - -217.4
     - 0
     - 21,652 (iteration 0)
     - 45,724 placed
     - :doc:`routed_views`
   * - top sign-off, whole run
     - 1cf83c0
     - s2ac_top
     - sign-off, every check
     - -625.7
     - 
     - -292.2 (SS)
     - 
     - 15 of 18 rules fail
     - SIGNOFF FAIL, 19 passed
     - :doc:`routed_views`
   * - flat timing on routed views
     - 6bf0397
     - both
     - flat timing, both modes
     - -625.4
     - 
     - -291.9 (SS)
     - 
     - 
     - no loaded net without parasitics
     - :doc:`routed_views`
   * - partition, second pass
     - a4be8b7
     - s2ac_bank
     - final, six iterations of detailed routing
     - -22.8 (extracted)
     - -52.0
     - -25.5
     - 0
     - 240 (iteration 5)
     - 14,320 placed
     - :doc:`routed_views`
   * - partition sign-off, second pass
     - a4be8b7
     - s2ac_bank
     - sign-off, every check
     - -22.8
     - 
     - -25.5
     - 
     - 21 errors in 36 of 121 windows
     - SIGNOFF FAIL, 21 passed, six open
     - :doc:`routed_views`
   * - top, LVT clock tree
     - 722e564
     - s2ac_top
     - global routing (detailed routing left running)
     - -548.7 (global route)
     - -588,896
     - -230.9
     - 0
     - 
     - 45,724 placed
     - :doc:`routed_views`
   * - top, channels blocked
     - 6db42c3 with a blockage
     - s2ac_top
     - failed in detailed placement (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 21 cells without a legal site
     - :doc:`routed_views`
   * - top, M6 pair in each channel
     - 0c9bd4f with the grid of 79b3d6a
     - s2ac_top
     - detailed placement, own IR check
     - -213.3
     - -236,300
     - 
     - 
     - 
     - VSS 372 mV worst, partition pins 2.42%
     - :doc:`routed_views`
   * - clean-checkout rebuild
     - 1d29888
     - s2ac_bank
     - third iteration of detailed routing (stopped)
     - 
     - 
     - 
     - 
     - 7,434, 1,703, 1,324 markers, equal to the second pass
     - 
     - :doc:`clock_padding`
   * - top on second-pass views, padded tree
     - cfead5d
     - s2ac_top
     - one iteration of detailed routing, final reports, GDS
     - -443.8 (final; -174.8 placed)
     - -412,649
     - -87.2 (FF)
     - 0
     - 20,919 markers
     - 45,840 placed
     - :doc:`clock_padding`
   * - partition, channel kept free
     - cfead5d with a blockage
     - s2ac_bank
     - failed in global routing
     - +2.6 (placed)
     - 0
     - 
     - 2,568 markers
     - 
     - 14,310 placed
     - :doc:`clock_padding`
   * - ECO revision, synthesis
     - 5b0e763 and 84ae6e5 on e1c61e1
     - s2ac_bank
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,717 (base 13,724), flops unchanged
     - :doc:`eco_revision`
   * - ECO revision, synthesis
     - 5b0e763 and 84ae6e5 on e1c61e1
     - s2ac_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 38,232 (base 38,767), 8 more flops
     - :doc:`eco_revision`
   * - ECO revision, base bench on the patched RTL
     - 5b0e763 and 84ae6e5 on e1c61e1
     - s2ac_top
     - sign-off, design and bench only
     - 
     - 
     - 
     - 
     - 
     - A1: 0 of 12 runs, every error A1's rule; B0 alone: 12 of 12
     - :doc:`eco_revision`
   * - ECO revision, A1 and B0 bench patches
     - 9e4bf00
     - s2ac_top
     - sign-off, design, bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs; lines 99.61%, branches 99.48%; mutants 86.7% and 95.0%
     - :doc:`eco_revision`
   * - ECO revision, A1 and B0 bench patches
     - 9e4bf00
     - s2ac_bank
     - sign-off, design, bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs; lines 100%, branches 98.75%; mutants 93.3% and 95.0%
     - :doc:`eco_revision`
   * - B0 bench on the base slot rule
     - 9e4bf00
     - s2ac_top
     - sign-off, design and bench only
     - 
     - 
     - 
     - 
     - 
     - contention fails as it must (10 and 4 slots waited); 11 other runs pass
     - :doc:`eco_revision`
   * - offer stage in the miss-merge table
     - aa409c2
     - s2ac_top
     - synthesis, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 39,327 synthesized; mutants 83.3% and 90.0%
     - :doc:`offer_stage`
   * - top floorplan by data flow, a region for every unit
     - 8b371f9
     - s2ac_top
     - detailed placement
     - -85.6
     - -21,454
     - not run
     - not routed
     - not routed
     - 46,475 placed
     - :doc:`top_floorplan`
   * - top clock gates on the register tree, grid at half pitch
     - 44c2dd6 on the placement of 8b371f9
     - s2ac_top
     - clock tree, setup repair stopped at iteration 385
     - -244.9 before repair, -180.1 at iteration 300
     - -268,728
     - not run
     - not routed
     - not routed
     - latency 447.8 to 495.4 ps at SS
     - :doc:`top_floorplan`
   * - global route of that tree, before repair
     - 44c2dd6
     - s2ac_top
     - global routing, 5 extra iterations
     - -348.6 (global route)
     - -273,374
     - -82.7 (FF)
     - 758 markers, ten replay wires
     - 
     - 
     - :doc:`top_floorplan`
   * - timing ECO stage on the second pass, stopped in iteration 4
     - b6c1f86
     - s2ac_bank
     - ECO stage, four iterations of detailed routing
     - +0.2 (before routing)
     - 0
     - +8.0 (before routing)
     - 
     - 1,156, 532, 514, 217 (240 before)
     - 120 hold buffers, 14 resized
     - :doc:`eco_stage`
   * - ECO A netlist edit, logic sign-off
     - ecfd940
     - s2ac_bank
     - ECO script on the final database, not routed; sign-off, frozen and equivalence
     - 
     - 
     - 
     - 
     - 
     - 1 cell added; frozen and equivalence pass
     - :doc:`eco_stage`
   * - ECO A, routed
     - 4b7d0f2
     - s2ac_bank
     - ECO stage (three iterations), finish, final reports; sign-off, equivalence, frozen and goals
     - -4.0 (extracted)
     - -7.7
     - -10.1
     - 
     - 534 (310 at the channel mouth)
     - 130 added, 4 moved, 13 resized; equivalence and frozen pass
     - :doc:`eco_stage`
   * - bank, SRAMs in one row, leaves shared with the SRAMs
     - a7f8e8f
     - s2ac_bank
     - final reports, GDS (no sign-off run)
     - +3.7 (extracted)
     - 0
     - -21.8 (FF)
     - 0
     - 0 (iteration 6)
     - 14,162 placed
     - :doc:`bank_floorplan`
   * - bank, SRAMs in one row, own SRAM clock buffers
     - 79e9e07
     - s2ac_bank
     - final reports, GDS, views
     - -4.7 (extracted)
     - -24.9
     - +4.9 (FF)
     - 0
     - 0 (iteration 6)
     - 14,162 placed, 15,062 routed
     - :doc:`bank_floorplan`
   * - bank sign-off, SRAMs in one row
     - 79e9e07
     - s2ac_bank
     - sign-off, every check
     - -4.7
     - -24.9
     - +4.9 (FF)
     - 
     - 0 router markers, DRC and LVS clean
     - SIGNOFF FAIL, 20 passed; slack open; the rest on stale pending rows and the record
     - :doc:`bank_floorplan`
   * - bank sign-off with ``--record``, pending rows removed
     - 79e9e07
     - s2ac_bank
     - sign-off, every check
     - -4.7
     - -24.9
     - +4.9 (FF)
     - 
     - 0 router markers, DRC and LVS clean
     - SIGNOFF OPEN, 26 passed, slack open
     - :doc:`bank_floorplan`
   * - top with the offer stage, floorplan of cfead5d
     - c40b61b
     - s2ac_top
     - placement
     - -130.8
     - -121,869
     - 
     - 
     - 
     - 47,010 placed
     - :doc:`offer_stage`
   * - top with the offer stage and a region a unit
     - 812543e
     - s2ac_top
     - placement
     - -124.4
     - -104,933
     - 
     - 
     - 
     - 47,502 placed
     - :doc:`offer_stage`
   * - partition, 348 rows, SRAM input branches
     - 975d7b4
     - s2ac_bank
     - global route (detailed routing unfinished)
     - -19.7 (GR)
     - -29.8 (GR)
     - +7.2 (GR)
     - 0
     - 
     - 14,173 placed
     - :doc:`bank_floorplan`
   * - top mutants on the offer-stage bench
     - 812543e
     - s2ac_top
     - sign-off, design to mutants
     - 
     - 
     - 
     - 
     - 
     - all draw 86.7%, control 95.0%, coverage 99.60% and 99.47%
     - :doc:`offer_stage`
   * - ECO B on the top's clock tree stage, edit and legalization
     - 9d24dcd
     - s2ac_top
     - ECO edit and legalization; equivalence and frozen
     - 
     - 
     - 
     - 
     - 
     - 75 added, 24 removed, 0 moved; equivalence and frozen pass
     - :doc:`eco_b`
   * - ECO B on the routed top of cfead5d
     - 4118101
     - s2ac_top
     - ECO stage to incremental global routing, without repair
     - -443.8 (start)
     - -412,670 (start)
     - -126.0 (start)
     - 
     - 
     - 75 added, 26 removed, 180 nets to route again
     - :doc:`eco_b`
   * - top placement, parallel match
     - fac4dab
     - s2ac_top
     - detailed placement
     - -85.6
     - -240.3
     - 
     - 
     - 
     - 50,335
     - :doc:`top_loop`
   * - top placement, landed scan inputs
     - 95ba7fc
     - s2ac_top
     - detailed placement
     - -0.3
     - -0.6
     - 
     - 
     - 
     - 50,316
     - :doc:`top_loop`
   * - partition, third run routed and timing ECO
     - 4f37eda
     - s2ac_bank
     - sign-off
     - +17.4
     - 0
     - +7.3
     - 0
     - 0
     - 13,724 synthesized, 2,669.4 um2 placed
     - :doc:`bank_floorplan`
   * - ECO A on the closed partition
     - b582e20
     - s2ac_bank (ECO revision)
     - sign-off
     - +17.6
     - 0
     - +7.9
     - 0
     - 0
     - 4 added or moved
     - :doc:`equivalence`
   * - top clock gates driving their registers directly
     - 39b8940 on the placement of 95ba7fc (also b0d1e02 and 014a32c)
     - s2ac_top
     - clock tree, setup repair stopped at iteration 160
     - -326.8 before repair, -129.7 at iteration 160
     - -130,460 before repair, -92,280 at iteration 160
     - not run
     - not routed
     - not routed
     - 251 directly driven gates, register latency 418.3 to 523.6 ps at SS
     - :doc:`top_gates`
   * - top placement on the closed partition's views
     - 4082b0c
     - s2ac_top
     - detailed placement
     - -74.2
     - -56,813.4
     - 
     - 
     - 
     - 50,024
     - :doc:`top_loop`
   * - top placement with allocation staging registers
     - cb6b8b5, 2b89fad, c800ac2, 3524fdd
     - s2ac_top
     - detailed placement
     - -228.7, -134.1, -115.7, -66.0
     - -187,720.7, -72,656.5, -32,429.1, -14,715.6
     - 
     - 
     - 
     - 57,695, 55,843, 54,096, 55,252
     - :doc:`top_staging`
   * - top tree with staged entry gates
     - c800ac2 with the entry-gate hanging of 17763ce, on its own placement
     - s2ac_top
     - clock tree, setup repair stopped at iteration 100
     - -268.5 before repair, -203.2 at iteration 100
     - -321,931.6 before repair, -255,708.1 at iteration 100
     - not run
     - not routed
     - not routed
     - register latency 449.7 to 538.9 ps at SS
     - :doc:`top_staging`
   * - top placement, table packed to 70%
     - 0921738
     - s2ac_top
     - detailed placement
     - -55.9
     - -8,648.0
     - 
     - 
     - 
     - 54,994
     - :doc:`top_staging`
   * - top placement with the take register
     - 5a11da1
     - s2ac_top
     - detailed placement
     - -36.9
     - -4,854.5
     - 
     - 
     - 
     - 54,889
     - :doc:`top_staging`
   * - top tree on the take register's placement
     - 5a11da1
     - s2ac_top
     - clock tree, setup repair stopped at iteration 314
     - -153.0 before repair, -71.6 at iteration 260
     - -177,536.1 before repair, -160,920.8 at iteration 260
     - not run
     - not routed
     - not routed
     - register latency 434.0 to 532.8 ps at SS
     - :doc:`top_staging`
   * - CI after the merge, no core limit
     - 13666ce
     - both
     - CI, the partition through placement
     - 
     - 
     - 
     - 
     - 
     - 20 passed, 0 failed in 21 min; top 99.61% and 99.48% (base), 99.61% and 99.49% (ECO); mutants unchanged
     - :doc:`ci_eco`
   * - top tree with LVT gates, early second-slot registers and hold in bulk
     - 0746309
     - s2ac_top
     - clock tree, setup and hold repair ended
     - -101.8 before repair, -61.4 after
     - -154,394.6 before repair, -13,564.7 after
     - +6.0 at FF
     - 
     - not routed
     - 71,162 instances; registers 406.3 to 515.7 ps at SS
     - :doc:`top_tree_repair`
   * - first global-route pass of that tree
     - 0746309
     - s2ac_top
     - global route, first pass, no extra iterations (``make report-global-route``)
     - -146.4
     - -44,004.2
     - -9.2
     - 29,884 (M3 17,335, M5 7,906)
     - not routed
     - 
     - :doc:`top_tree_repair`
   * - base CI on four cores
     - fc1db8c
     - both
     - CI, the partition through placement
     - 
     - 
     - 
     - 
     - 
     - 17 passed, 0 failed in 32.4 min
     - :doc:`ci_eco`
   * - CI with the ECO revision
     - 7deba0b
     - both
     - CI, the partition through placement
     - 
     - 
     - 
     - 
     - 
     - 20 passed, 0 failed in 46.7 min on four cores; ECO revision: bank 100%, 98.75%, 93.3% and 95.0%; top 99.42%, 99.49%, 90.0% and 90.0%
     - :doc:`ci_eco`
   * - table's region at 50%
     - f0f3e3d
     - s2ac_top
     - placement, tree, global route first pass (``make report-global-route``)
     - -66.9 placed, -91.2 after the tree, -156.4 on global routes
     - -14,538.4 placed, -31,132.3 after the tree
     - +5.2 after the tree
     - 27,871 (M3 15,263, M5 6,543)
     - not routed
     - 55,212 placed cells
     - :doc:`top_tree_repair`
   * - height 1.7, table's region at 60%
     - c0e37aa
     - s2ac_top
     - placement, global route first pass on it
     - -22.9 placed
     - -22.9 placed
     - 
     - 2,550 at placement
     - not routed
     - 54,660 placed cells
     - :doc:`top_wide`
   * - height 1.7, table's region at 50%
     - 3356e77
     - s2ac_top
     - placement, tree, global routing without overflow (route stage)
     - +0.9 placed, -43.9 after the tree, -157.7 on global routes, -209.5 after ``repair_design`` on them
     - 0 placed, -5,696.5 after the tree, -105,666.7 on global routes after ``repair_design``
     - +6.0 after the tree, -57.9 on global routes
     - 2,244 at placement, 3,007 after the tree without extra iterations, 0 in the route stage
     - detailed routing running
     - 55,182 placed cells, 72,928 instances after the tree
     - :doc:`top_wide`
   * - landing flops chosen before the stitch
     - 7cbf457
     - s2ac_top
     - placement (from the global placement of 3356e77), floorplan and scan check, scan shift simulation
     - +2.1 placed
     - 0 placed
     - 
     - 
     - not routed
     - 55,169 placed cells; 26 of 26 checks pass, core chains of 1,401 and 1,402 flops, all 24 chains shift
     - :doc:`top_wide`
   * - height 1.7, route stage with adjustments of 0.25
     - 2085bf3
     - s2ac_top
     - detailed routing, stopped in its second iteration
     - -209.5 on global routes after ``repair_design``
     - -105,666.7 on global routes
     - -57.9 on global routes
     - 0
     - 37,835 after the first iteration (70 minutes)
     - 72,928 instances after the tree
     - :doc:`top_wide`
   * - balanced stitch, tree and route stage with the layer split
     - 989ce39
     - s2ac_top
     - tree, global routing, first iteration of detailed routing (a first attempt was killed for memory at 30%)
     - -32.2 after the tree, -66.4 on global routes, -74.3 after ``repair_design``
     - -5,130.2 after the tree, -23,992.9 after ``repair_design``
     - +5.5 after the tree, -2.4 on global routes, -16.8 after ``repair_design``
     - 704 in a first pass, 0 in the route stage
     - 41,358 after the first iteration (77 minutes)
     - 72,899 instances after the tree
     - :doc:`top_wide`
   * - route stage of 989ce39 again at 11 threads
     - 989ce39
     - s2ac_top
     - two iterations of detailed routing, then stopped
     - -74.3 after ``repair_design`` on global routes
     - -23,992.9 on global routes
     - -16.8 on global routes
     - 0
     - 41,358 after the first iteration (46 minutes), 21,192 after the second (71 minutes, 36.4 GB)
     - 72,899 instances after the tree
     - :doc:`top_density`
   * - regions at 40%, timing-driven buffers spread again with their regions
     - f94eec4
     - s2ac_top
     - placement, tree, one pass of global routing
     - -29.4 placed, -67.7 after the tree, -100.5 on global routes
     - -4,102.0 placed, -16,588.2 after the tree, -32,871.4 on global routes
     - +6.1 after the tree, -5.1 on global routes
     - 1,672 in one pass
     - not routed
     - densest 10 um bin 50.4% and 2,071 pins (was 88.9% and 3,626); 73,615 instances after the tree
     - :doc:`top_density`
   * - the same, spread again without timing
     - f94eec4 with ``place_respread_timing_driven`` 0
     - s2ac_top
     - placement, tree, route stage, detailed routing
     - -37.7 placed, -78.7 after the tree, -117.6 on global routes, -117.0 after ``repair_design``
     - -3,337.0 placed, -23,280.3 after the tree, -58,312.8 after ``repair_design``
     - +6.3 after the tree, -29.0 on global routes, -10.6 after ``repair_design``
     - 0 in the route stage
     - 25,219 after the first iteration (48 minutes, 34.0 GB), 4,825 after the second (62 minutes, 39.3 GB), 3,853 after the third (34 minutes), 319 after the fourth (20 minutes), 110 after the eleventh, 67 after the sixteenth, all on M4 and M5; stopped without a database (the router's own limit is 64 iterations)
     - densest bin 49.5%; 75,806 instances after the tree
     - :doc:`top_density`
   * - padding leaves the offer registers 70 ps early
     - e4acca1
     - s2ac_top
     - tree (on the placement of f94eec4)
     - -70.3 after the tree; worst path out of the offer registers -41.3 (was -67.7)
     - -12,440.6 after the tree (was -16,588.2)
     - +5.5 after the tree
     - 
     - not routed
     - 74,648 instances after the tree, 3,971 hold buffers in bulk
     - :doc:`top_density`
   * - route stage bounded at sixteen iterations
     - c766efd (settings of c9fd854), tree of e4acca1
     - s2ac_top
     - route stage, 11 threads; ECO stage started
     - -105.0 on global routes, -106.2 after ``repair_design``, -120.8 extracted
     - -37,234.0 after ``repair_design``, -39,469.3 extracted
     - +0.6 after ``repair_design``, -27.5 extracted
     - 0
     - 19,793 after the first iteration (51 minutes, 31.9 GB), 4,268 after the second (71 minutes), 417 after the fourth, 54 after the sixteenth: 51 rectangle-only on eleven wide-rule clock nets, 3 spacing on M5
     - database and marker report written
     - :doc:`top_route`
   * - table's compare and allocation logic mapped for 100 and 450 ps
     - 8806e2c
     - s2ac_top
     - synthesis to the tree, 4 threads
     - -21.6 placed, -49.6 after the tree
     - -540.5 placed, -6,694.9 after the tree
     - +5.9 after the tree
     - 
     - not routed
     - 53,067 placed cells (was 55,767), SLVT 13.3% of them; 72,518 instances after the tree
     - :doc:`top_loop_mapping`
   * - scan flops of drive 2 to 4 allowed, legalizer reach 80 um
     - 07990a1
     - s2ac_top
     - placement, tree and one pass of global routing on the synthesis of 8806e2c, 4 threads
     - -8.7 placed, -38.0 after the tree, -74.1 on global routes
     - -11.5 placed, -3,864.0 after the tree, -19,457.4 on global routes
     - +5.4 after the tree, -13.1 on global routes
     - 1,369 in one pass
     - not routed
     - 620 scan flops sized up in placement; 72,963 instances after the tree
     - :doc:`top_loop_mapping`
   * - trunk rule of double spacing at the default width
     - the commit after 283a539, placement of 07990a1
     - s2ac_top
     - tree, 8 threads
     - -38.0 after the tree
     - -3,873.5 after the tree
     - +5.4 after the tree
     - 1,369 in one pass (the same with the old rule)
     - not routed
     - 72,959 instances after the tree, 40 trunk nets on the rule
     - :doc:`top_tree_rules`
   * - clock nets routed on M6 and M7 alone (scratch, global routes)
     - tree of the row above
     - s2ac_top
     - one pass of global routing, 4 threads
     - -85.0 with the clock on M4 to M7, -78.0 on M6 and M7 (read in another order than the stage)
     - -25,246.6 and -19,018.3
     - -16.5 and -0.1
     - 1,369 and 120,058 (116,728 on clock nets)
     - not routed
     - clock stays on M4 to M7
     - :doc:`top_tree_rules`
   * - global routes with layers chosen by resistance (scratch)
     - 218eb4e, tree of the trunk-rule row
     - s2ac_top
     - one pass of global routing, 4 threads
     - -58.7 on global routes (-85.0 without)
     - -16,111.2 (-25,246.6 without)
     - -19.7 (-16.5 without)
     - 1,369 in one pass (the same without)
     - not routed
     - three times the wire on M7
     - :doc:`top_tree_rules`
   * - bulk hold chains on the short path
     - the commit after 218eb4e, placement of 07990a1
     - s2ac_top
     - tree, 4 threads; one pass of global routing with layers by resistance
     - -35.1 after the tree, -59.2 on global routes
     - -3,518.9 after the tree, -12,618.6 on global routes
     - +5.4 after the tree, -19.7 on global routes
     - 1,369 in one pass
     - not routed
     - 73,050 instances after the tree, 6,354 bulk hold buffers
     - :doc:`top_tree_rules`
   * - distributor mapped for 450 ps (not kept)
     - 801056b with the distributor's delay target
     - s2ac_top
     - synthesis to the tree, 4 threads; one pass of global routing with layers by resistance
     - +1.7 placed, -82.7 after the tree, -83.3 on global routes
     - 0.0 placed, -8,583.7 after the tree, -13,493.8 on global routes
     - +4.5 after the tree, -17.1 on global routes
     - 2,311 in one pass
     - not routed
     - 51,898 placed cells, 73,493 instances after the tree; partition clock pins 149 to 208 ps after their wanted arrival
     - :doc:`top_tree_rules`
   * - partition feeds hung again after the clock net repair (not turned on)
     - 71c0a2d with three hang passes, placement of the row above
     - s2ac_top
     - tree, 4 threads; one pass of global routing with layers by resistance (8 threads)
     - -51.5 after the tree, -89.7 on global routes
     - -6,025.7 after the tree, -14,790.8 on global routes
     - +5.3 after the tree, -17.1 on global routes
     - 2,341 in one pass
     - not routed
     - 72,566 instances after the tree; partition pins 400.0 to 431.2 ps after the tree
     - :doc:`top_tree_rules`
   * - route stage on the hold-chain tree (stopped by the machine's stop)
     - 17d6c6b, tree of 801056b
     - s2ac_top
     - global routing with 50 congestion iterations and its repair, first iteration of detailed routing; 11 threads
     - -41.0 on global routes, -42.8 after ``repair_design``
     - -7,089.9 on global routes, -7,493.1 after ``repair_design``
     - -20.3 on global routes, -16.8 after ``repair_design``
     - 0
     - 21,805 after the first iteration (45 minutes); stopped in the second, no database
     - 
     - :doc:`top_route`
   * - flow of 58dc4ad rebuilt on a new machine (baseline)
     - 58dc4ad
     - s2ac_top
     - synthesis to placement, 4 threads, on the rebuilt partition's views
     - -8.7 placed
     - -11.5 placed
     - 
     - 
     - not routed
     - 52,145 placed cells, the figures of the placement of 07990a1
     - :doc:`top_loop_logic`
   * - the two takes side by side (RTL, not kept)
     - 58dc4ad with the changed ``s2ac_miss_merge``
     - s2ac_top
     - synthesis to placement, 4 threads
     - -34.4 placed
     - -3,510.5 placed
     - 
     - 
     - not routed
     - 52,991 placed cells; abc's estimate for the table 536.9 ps (485.3 ps frozen)
     - :doc:`top_loop_logic`
   * - compare and table mapped as one unit (not kept)
     - 58dc4ad with the first attempt's RTL and the compares flattened into the table
     - s2ac_top
     - synthesis to placement, 4 threads
     - -127.3 placed
     - -25,415.5 placed
     - 
     - 
     - not routed
     - 53,696 placed cells, SLVT 8.3%
     - :doc:`top_loop_logic`
   * - table and compare restructured before mapping, table at 450 ps (kept)
     - 506e812
     - s2ac_top
     - synthesis to the tree, 4 threads; the route stage's global routing (scratch, 3 threads)
     - -0.1 placed, -31.9 after the tree, -31.9 on global routes
     - -0.1 placed, -492.1 after the tree, -921.9 on global routes
     - +3.8 after the tree, -7.2 on global routes
     - 0
     - not routed
     - 50,528 placed cells, SLVT 12.9%; 70,011 instances after the tree; partition pins 289.7 to 330.7 ps on global routes
     - :doc:`top_loop_logic`
   * - table and compare restructured before mapping, table at 300 ps (not kept)
     - 506e812 with the table's target at 300 ps
     - s2ac_top
     - synthesis to the tree, 4 threads; the route stage's global routing (scratch, 4 threads)
     - +0.5 placed, -35.7 after the tree, -56.2 on global routes
     - 0.0 placed, -608.2 after the tree, -1,461.9 on global routes
     - +5.0 after the tree, -9.6 on global routes
     - 0
     - not routed
     - 50,181 placed cells, SLVT 13.6%; 71,348 instances after the tree
     - :doc:`top_loop_logic`
   * - flow of 58dc4ad rebuilt, tree and global routes (baseline)
     - 58dc4ad
     - s2ac_top
     - tree, 4 threads; the route stage's global routing (scratch, 3 threads)
     - -35.1 after the tree, -42.1 on global routes
     - -3,504.7 after the tree, -7,163.4 on global routes
     - +5.4 after the tree, -20.4 on global routes
     - 0
     - not routed
     - 73,049 instances after the tree
     - :doc:`top_loop_logic`
   * - route stage on the kept tree (killed for memory)
     - 506e812
     - s2ac_top
     - global routing and its repair; 20% of the first detailed iteration; 10 threads
     - -31.9 on global routes, -35.9 after ``repair_design``
     - -921.9 on global routes, -1,002.3 after ``repair_design``
     - -7.2 on global routes, -8.2 after ``repair_design``
     - 0
     - 1,730 at 20% of the first iteration; ended by the out-of-memory killer, no database
     - 
     - :doc:`top_loop_logic`
   * - route stage on the kept tree, alone
     - 506e812
     - s2ac_top
     - global routing and its repair, first detailed iteration; 11 threads; still routing when the session ended
     - -31.9 on global routes, -35.9 after ``repair_design``
     - -921.9 on global routes, -1,002.3 after ``repair_design``
     - -7.2 on global routes, -8.2 after ``repair_design``
     - 0
     - 20,475 after the first iteration (29.5 minutes, 33.9 GB peak), 2,389 shorts on M6 and M7
     - 
     - :doc:`top_loop_logic`
   * - power-up and walk request order mends
     - 345c33e
     - s2ac_top
     - RTL: bench, power-up check, four-state reset check on a netlist
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16 in both revisions; power-up 16 of 16 trials (0 before)
     - :doc:`power_up_order`
   * - top with the bug fixes
     - b1ba66c
     - s2ac_top
     - tree stage (8 threads); the route stage's global routing and repair (scratch, 4 threads)
     - +1.4 placed, -33.8 after the tree, -35.6 on global routes, -31.5 after ``repair_design``
     - -704 after the tree, -979 on global routes
     - +5.5 after the tree, -9.1 on global routes
     - 0
     - not routed
     - 50,549 placed, 71,097 instances after the tree
     - :doc:`top_mended`
   * - loop branch, first form
     - b1ba66c
     - s2ac_top
     - tree stage (4 threads)
     - -53.7
     - -825
     - +3.1
     - 
     - not routed
     - 
     - :doc:`top_mended`
   * - loop branch with its gates
     - b1ba66c
     - s2ac_top
     - tree stage (6 threads)
     - -41.8
     - -1,138
     - +5.6
     - 
     - not routed
     - 
     - :doc:`top_mended`
   * - port entry gates hung late
     - b1ba66c
     - s2ac_top
     - tree stage (5 threads)
     - -59.6
     - -4,307
     - +6.5
     - 
     - not routed
     - 
     - :doc:`top_mended`
   * - route stage of the top with the bug fixes
     - 9b67dc9
     - s2ac_top
     - detailed routing, 16 iterations (11 threads, alone)
     - -35.6 on global routes, -73.2 extracted
     - -979 on global routes, -10,878 extracted
     - -9.1 on global routes, -23.7 extracted
     - 0
     - 4 (M5 spacing to the straps); 20,571 after the first iteration
     - 
     - :doc:`top_mended`
   * - ECO stage of the routed top with the bug fixes
     - 9b67dc9
     - s2ac_top
     - extraction, sizing and hold repair, detailed routing of 3,772 nets stopped by DRT-1231 at its third iteration; no database
     - -73.2 extracted, -11.6 after repair (estimated)
     - -10,878 extracted, -29.4 after repair
     - -23.7 extracted, +8.0 after repair
     - 
     - 1,147 after the second iteration
     - 1,293 cells added, 505 resized
     - :doc:`top_mended`
   * - flat timing of the routed top with the bug fixes
     - 9b67dc9
     - s2ac_top with four partitions
     - route stage's database, extracted, before the ECO stage
     - -73.2 func SS
     - 
     - -28.6 func and shift SS, -24.0 FF
     - 
     - 4 (route stage)
     - 25,028 registers, all clocked in both modes
     - :doc:`top_mended`
   * - ECO stage of the top, first round (full routing)
     - 5ce6f33
     - s2ac_top
     - 28 pins moved, sizing, buffering, 1,401 hold buffers, every net routed again, 16 iterations (11 threads, alone)
     - -73.2 extracted at the start; -1.4 in the final report
     - -1.4 in the final report
     - -2.5 at FF in the final report
     - 
     - 2 (M5 spacing at the partition pin scan_in[3]); 20,494 after the first iteration
     - 1,401 cells added, 573 resized
     - :doc:`top_eco_signoff`
   * - sign-off of the top's first ECO round
     - 5ce6f33
     - s2ac_top
     - whole run, ended by the out-of-memory killer after 62 minutes
     - -3.6 (output setup)
     - 
     - -3.5 at FF
     - 
     - M5.S.1: 2
     - 22 checks passed before the stop
     - :doc:`top_eco_signoff`
   * - sign-off of the partition, rebuilt
     - 58dc4ad
     - s2ac_bank
     - whole run with --record
     - +17.4
     - 0
     - +7.3
     - 
     - 0 on the sample of windows
     - SIGNOFF PASS, 29 passed
     - :doc:`bank_floorplan`
   * - sign-off of ECO A, rebuilt
     - e1940a4
     - s2ac_bank_eco
     - whole run with --record
     - +17.6
     - 0
     - +7.9
     - 
     - 0 on the sample of windows
     - SIGNOFF PASS, 30 passed
     - :doc:`eco_revision`
   * - sign-off of the top's first ECO round, whole run again
     - 3456bf7
     - s2ac_top
     - whole run with --record, 12 jobs; IR, macros and routing still running when recorded
     - -3.6 (output setup)
     - 
     - -3.5 at FF
     - 
     - M5.S.1: 2
     - clocks: fabric_clk without a tree, 187.35 ps clock slew at TT
     - :doc:`top_eco_signoff`
   * - partition pin moved off its strap, sign-off
     - 97d3470
     - s2ac_bank
     - whole run with --record
     - +17.4
     - 0
     - +7.3
     - 
     - 0 on the sample of windows
     - SIGNOFF PASS, 29 passed
     - :doc:`top_relayout`
   * - ECO A on the moved pin, sign-off
     - 97d3470
     - s2ac_bank_eco
     - whole run with --record
     - +17.5
     - 0
     - +7.9
     - 
     - 0 on the sample of windows
     - SIGNOFF PASS, 30 passed
     - :doc:`top_relayout`
   * - top from synthesis, first ECO round at margins of 12 and 14 ps
     - c09ef51
     - s2ac_top
     - final report
     - -51.6
     - -65.0
     - +8.5 at FF
     - none
     - 0 markers
     - 61,544 (123,168 with the partitions)
     - :doc:`top_relayout`
   * - sign-off of that top
     - c09ef51
     - s2ac_top
     - whole run with --record, 12 jobs
     - -50.6
     - -62.9
     - +8.6
     - 
     - 0 on 264 of 1,316 windows
     - SIGNOFF FAIL, 23 passed; slack and electrical open, four checks failing only on old pending rows
     - :doc:`top_relayout`
   * - top's second ECO round (slew at 10%, setup 5 ps, hold 6 ps), kept
     - 9d13a22
     - s2ac_top
     - final report
     - -28.6
     - -28.6
     - +6.4 at FF
     - none
     - 0 markers
     - 61,608
     - :doc:`top_relayout`
   * - the same round with the slew limit on every pin, slew at 15%, setup 12 ps
     - 230bc86
     - s2ac_top
     - ECO stage, routed
     - -19.6
     - -19.6
     - -4.6 at FF
     - none
     - 0 markers
     - 61,715
     - :doc:`top_relayout`
   * - ECO B on the second round
     - 9d13a22
     - s2ac_top_eco
     - ECO stage, routed
     - -62.0
     - -9,625.1
     - +6.4 at FF
     - none
     - 762 markers
     - 61,673
     - :doc:`eco_b`
   * - sign-off of the second round
     - 9d13a22
     - s2ac_top
     - whole run with --record, 12 jobs
     - -27.0
     - -27.0
     - +6.8
     - 
     - 0 on 264 of 1,316 windows
     - SIGNOFF OPEN, 27 passed; slack and electrical (one pin at 329.6 ps) open
     - :doc:`top_relayout`
   * - bench fault run: owed-walk flag kept at allocation
     - 519fc92
     - s2ac_top
     - bench, ``core_reset`` run on a patched copy
     - 
     - 
     - 
     - 
     - 
     - caught (WALKS read 6, expected 0); unpatched run passes
     - :doc:`bench_faults`
