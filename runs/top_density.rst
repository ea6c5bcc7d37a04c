Top placement: the table's local density
========================================

Detailed routing of the top's balanced placement (record Top outline at 1.7
and the table's region as tall as its SRAMs) left 41,358 markers after its
first iteration, most of them on M2 and M3, although global routing had
ended without overflow. This record finds the cause in the placement and
mends it there.

Detailed routing of the route stage of 989ce39
----------------------------------------------

The route stage of 989ce39 ran again on the tree of 7cbf457, alone on the
machine at 11 threads. Global routing and ``repair_design`` gave the same
figures as at 8 threads (no overflow, -66.4 ps, then -74.3 ps and -16.8 ps
of hold). Detailed routing:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Time
     - Peak memory
   * - 0
     - 41,358
     - 46 minutes
     - 32.2 GB
   * - 1
     - 21,192
     - 71 minutes
     - 36.4 GB

::

  [INFO DRT-0199]   Number of violations = 21192.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    611      0    567      0     79      0     47      0
  EOL                  0    734      0    641      0    499      0    179      0     53      0     13
  Metal Spacing       67    488      0   1600      0    579      0    251      0     80      0     16
  NS Metal             0      0      0      0      0      1      0      0      0      0      0      0
  Recheck              3    273      0    200      0     28      0      0      0      0      0      0
  Rect Only            0      0      0      0      0    114      0     71      0     12      0      0
  Short                0   1568    125   1333     21   1046     47    430      7    133      9     20
  eolKeepOut           0   3123      0   2027      0   2802      0    992      0    264      0     39

The second iteration took longer than the first and halved the count, so
at this pace the router would need many more hours than the session had.
The run was stopped after it, to free the machine for the placement below.

Cause: the placer's own buffers
-------------------------------

Cell area and pins were counted in bins of 10 x 10 um on the placed
databases (a scratch session; cells without taps or fill). The densest
bins of the top lie in the middle of the table's box, and they are far
denser than anything in the partition, which routes to zero markers:

.. list-table::
   :header-rows: 1

   * - Database
     - Densest bin, cell area
     - Most pins in a bin
     - Bins above 60%
   * - partition, placement of the closed flow (4f37eda)
     - 54.0%
     - 1,789
     - 0
   * - top, placement of 7cbf457
     - 88.9%
     - 3,626
     - 12
   * - top, tree of 7cbf457
     - 92.3%
     - 3,630
     - 19

In a 10 x 40 um strip there, 1,527 of the cells are ``place`` buffers,
148 um2 of the 400: the buffers that timing-driven global placement adds in
its virtual repair and keeps. OpenROAD's placer adds them to no placement
region, so it never counts them against the table's density, and they lie
on top of the table's own cells until legalization packs them in. The
table's box was also full by the placer's own measure: at 50% it needed a
density of 56% against the target of 55%, and placement ended with 10% of
the cells still overlapping there.

Placements
----------

Every placement below starts from the synthesis and floorplan inputs of
7cbf457, on the closed partition's views, and runs the flow of f94eec4 or
the variant named (worktrees at 2 to 4 threads). The bins are counted as
above.

.. list-table::
   :header-rows: 1

   * - Variant
     - Densest bin after global placement
     - Densest bin placed
     - Most pins in a bin placed
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - regions at 50% (placement of 7cbf457)
     - 84.5%
     - 88.9%
     - 3,626
     - +2.1
     - 0
   * - regions at 40%
     - 86.7%
     - 88.0%
     - 4,212
     - -7.2
     - -8.7
   * - regions at 40%, routability-driven placement
     - 
     - 78.4%
     - 4,030
     - -65.9
     - -13,103.1
   * - regions at 40%, timing-driven buffers not kept
     - 49.7%
     - 63.2%
     - 2,330
     - -101.7
     - -39,462.5
   * - regions at 40%, buffers join their regions, spread again without timing
     - 49.7%
     - 49.5%
     - 2,132
     - -37.7
     - -3,337.0
   * - regions at 40%, buffers join their regions, spread again timing-driven (f94eec4)
     - 50.5%
     - 50.4%
     - 2,071
     - -29.4
     - -4,102.0

A larger box alone leaves the buffers piled up (88.0%), and so does
routability-driven placement, which inflated the cells by 62% and lost
68 ps. Without the buffers the placement is even, but ``repair_design``
then adds 4,895 buffers after the fact and setup repair ends at -101.7 ps.
Joining the buffers to the region they stand in and letting the placer
start again from the placed cells (``-skip_initial_place``) spreads them:
no bin is above 51%, and no bin has more pins than 2,132, close to the
partition's. Run timing-driven, without keeping new buffers, the second
pass gives back 8 ps of the 40 ps that the spreading costs. The flow takes
that variant (``place_respread`` in ``flow/place.tcl``) with every region
at 40%. Its placement passes the project's floorplan and scan check (26 of
26, chains of 1,401 and 1,402 flops) and the scan shift through all 24
chains (``scripts/scan_shift`` on the placed netlist with the closed
partition's, 703 s).

.. image:: s2ac_top_spread_place.png

The spread placement of f94eec4: the table's box east of its three SRAMs is
filled evenly, and the miss queues' boxes lie above and below it.

One pass of global routing at placement (``scripts/global_route_report.tcl``
on the placed database, 1 thread) does not tell the two apart: 829 edges
over on the placement of 7cbf457 and 1,312 on the spread one, both mostly
rows of zero-capacity cells over the partitions, which the route stage's
extra iterations remove. The measure that counts is detailed routing's,
below.

Tree and routing of the spread placements
-----------------------------------------

Both spread placements went through the tree stage (flow of f94eec4; the
plain variant with ``place_respread_timing_driven`` set to 0, 10 threads,
44 minutes; the timing-driven one at 4 threads, 81 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement of 7cbf457
     - Spread again without timing
     - Spread again timing-driven (f94eec4)
   * - Registers' clock arrival at SS (ps)
     - 405.1 to 522.3, mean 501.4
     - 491.2 to 602.1, mean 575.1
     - 408.0 to 524.6, mean 502.4
   * - Tree levels to the registers
     - 10 to 15
     - 11 to 17
     - 10 to 15
   * - Hold buffers in bulk
     - 3,108
     - 4,470
     - 2,994
   * - Setup WNS after the tree (ps)
     - -32.2
     - -78.7
     - -67.7
   * - Hold WNS after the tree (ps)
     - +5.5
     - +6.3
     - +6.1
   * - Instances
     - 72,899
     - 75,806
     - 73,615
   * - One pass of global routing (``scripts/global_route_report.tcl``)
     - 704 edges over, -79.3 ps
     - 
     - 1,672 edges over, -100.5 ps

The worst paths are still the table's loop, from an offer register to the
table's state, staging and parked-entry registers. On them the launching
offer register, behind its gate, arrives 80 to 90 ps after the capturing
register: on the tree of the plain variant the offer register of
``offer_data[45]`` is clocked at 613.3 ps and ``state[10]`` at 525.2 ps.
Of the register groups that end failing paths, the SRAM input
registers of the parking buffers, ``owed``, the walker response tail and
the distributor's port entries launch with 30 to 540 ps to spare, so they
could be clocked later; the table's state, pending and staging registers
launch into failing paths themselves, so skew alone cannot mend the loop
(scratch session on the plain variant's tree).

The plain variant's tree then went through the route stage of f94eec4
alone at 10 threads: global routing without overflow at -117.6 ps and
-29.0 ps of hold, -117.0 ps and -10.6 ps after ``repair_design`` (60
buffers on 39 nets). The first iteration of detailed routing took 48
minutes and 34.0 GB at its peak:

::

  [INFO DRT-0199]   Number of violations = 25219.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    312      0    463      0     53      0      4      0
  EOL                  0   1397      0    357      0    144      0     25      0      7      0      4
  Metal Spacing       86    584      0   1506      0    783      0    496      0     75      0     17
  NS Metal             0      0      0      0      0      2      0      0      0      2      0      0
  Recheck              6   2617      0   1789      0    635      0    193      0      8      0      1
  Rect Only            0      0      0      0      0    315      0    251      0     13      0      0
  Short                0   2060     92    685     13    568     58    371      4      7      0      0
  eolKeepOut           0   7176      0   1109      0    763      0    135      0     21      0     12

That is 39% fewer markers than the 41,358 of the dense placement, on
795,175 um of wire against 823,134 um; shorts on M4 to M7 fell from 2,426
to 946. The first iteration's rate, about 32 markers per mm of wire, is
below the closed partition's 51 (6,281 on 122,070 um).

The second iteration then cut the markers fivefold, where the dense
placement's had only halved them (the partition's cut them ninefold). It
took 62 minutes and 39.3 GB at its peak:

::

  [INFO DRT-0199]   Number of violations = 4825.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0     99      0     59      0     12      0     10      0
  EOL                  0    329      0     88      0     37      0      5      0      4      0      0
  Metal Spacing       72     93      0    616      0    157      0     63      0     12      0      4
  NS Metal             0      0      0      0      0      1      0      1      0      0      0      0
  Recheck              3    234      0    212      0     28      0      0      0      0      0      0
  Rect Only            0      0      0      0      0    161      0    106      0      6      0      0
  Short                0    214      3    188      1     62      1      7      0      1      0      0
  eolKeepOut           0   1434      0    267      0    204      0     18      0     12      0      0

.. list-table::
   :header-rows: 1

   * - Iteration
     - Dense placement (989ce39, 11 threads)
     - Spread placement (f94eec4 plain variant, 10 threads)
   * - 0
     - 41,358 (46 minutes)
     - 25,219 (48 minutes)
   * - 1
     - 21,192 (71 minutes)
     - 4,825 (62 minutes)
   * - 2
     - stopped
     - 3,853 (34 minutes; M2 1,955, M3 1,150)
   * - 3
     - 
     - 319 (20 minutes)
   * - 4 to 10
     - 
     - 179, 158, 142, 123, 123, 113, 110 (3 to 5 minutes each)
   * - 11 to 15
     - 
     - 70, then 67 (M4 22, M5 45)

The local density of the table's logic was the cause of the top's slow
convergence. The third iteration cut only a fifth of what was left, most
of it end-of-line keep-outs and spacing on M2 and M3, and the fourth took
the count to 319, of which 142 are rectangle-only rules on M4 and M5:

::

  [INFO DRT-0199]   Number of violations = 319.
  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
  CutSpcTbl            0      0      0      4      0      1      0      0
  EOL                  7      0      1      0      1      0      0      0
  Metal Spacing        4      0     12      0     23      0     22      0
  Recheck              3      0      6      0      1      0      0      0
  Rect Only            0      0      0      0     97      0     45      3
  Short               17      2     15      0      2      0      0      0
  eolKeepOut          42      0      7      0      4      0      0      0

Iterations 4 to 10 took the count to 110, all on M4 and M5 (54 and 33
rectangle-only, 2 and 21 spacing), at 3 to 5 minutes each. The stage's
router had no bound of its own at the top (``droute_end_iter`` -1), so it
would go on to its 64th iteration, beyond the session; the run therefore
wrote no database and no report of the markers' places, and the markers
that are left have no cause found yet. The top's route stage now ends after
its sixteenth iteration (``droute_end_iter`` 15), so that it writes both
and the ECO stage can route on from there. The run itself went on to
67 markers after its sixteenth iteration (M4: 21 rectangle-only, 1
spacing; M5: 24 rectangle-only, 21 spacing), unchanged for three
iterations, and was then stopped, still without a database. Its
timing is the open part: the spread costs 20 to 35 ps through the tree
and global routing, on top of the loop's own miss.

Offer registers left early by padding
-------------------------------------

On the tree of f94eec4 the offer register of the worst path was clocked at
545.5 ps and the state register it ends at at 474.1 ps: two pads above the
offer gate (59 ps) had lifted the offer registers' branch towards the
padding target. A scratch session on that tree found at least 387 ps to
spare on every path into the 288 offer registers, and -67.7 ps on the worst
path out of them. Padding now counts the offer registers 70 ps late
(``clock_pad_lead_patterns`` in the top's settings, commit e4acca1), so
that it leaves their branches early. The tree stage of e4acca1 on the
placement of f94eec4 (4 threads, 57 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of f94eec4
     - Tree of e4acca1
   * - Registers' clock arrival at SS (ps)
     - 408.0 to 524.6, mean 502.4
     - 410.9 to 539.8, mean 509.0
   * - Worst path out of the offer registers (ps)
     - -67.7
     - -41.3
   * - Least slack into the offer registers (ps)
     - 387.0
     - 337.0
   * - Setup WNS / TNS after the tree (ps)
     - -67.7 / -16,588.2
     - -70.3 / -12,440.6
   * - Hold WNS after the tree (ps)
     - +6.1
     - +5.5
   * - Hold buffers in bulk
     - 2,994
     - 3,971

The offer side of the loop gained 26 ps and the total negative slack fell
by a quarter, but the worst path moved to the loop's other half: from the
allocation staging registers (``staged_key``), which the loop writes and
whose keys the next cycle's compare reads, to the table's state register
(-70.3 ps). Those registers end the loop too, so no skew between them and
the state registers mends it: the loop itself, one allocation a cycle as
the specification's one-cycle rule asks, is longer than the period on this
placement. The scan output ``scan_out[14]``, fed from ``u_bank3`` across
the die, misses its output budget by 63.4 ps in the functional mode.
