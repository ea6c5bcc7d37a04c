Top with the bug fixes, and two tree variants
=============================================

The top was laid out again from synthesis with the RTL of commit 345c33e
(the register slave's bounded deferral and the walk request buffer's
admission), on the partition rebuilt from a clean build folder, whose
figures and four views came out byte for byte as before. Flow of b1ba66c,
8 threads, through the tree stage; the route stage's global routing and
its repair ran as a scratch session of the same commands at 4 threads.
Detailed routing was not started, because the global routes miss setup.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Kept flow on 506e812 (record Top: the table's allocation logic, restructured and remapped)
     - Flow of b1ba66c with the bug fixes
   * - placement
     - -0.1 ps, 50,528 cells
     - +1.4 ps, 50,549 cells (SLVT 12.8%)
   * - tree stage
     - -31.9 ps, TNS -492 ps, hold +3.8 ps
     - -33.8 ps, TNS -704 ps, hold +5.5 ps; 71,097 instances, registers
       at 432.1 to 567.5 ps at SS, 11 to 17 levels
   * - route stage's global routes
     - -31.9 ps, TNS -922 ps, hold -7.2 ps, no overflow
     - -35.6 ps, TNS -979 ps, hold -9.1 ps, no overflow (835,760 um)
   * - after ``repair_design`` on them
     - -35.9 ps, TNS -1,002 ps, hold -8.2 ps
     - -31.5 ps, TNS -1,000 ps, hold -10.3 ps

The placement passes the target check (``scripts/check_targets.tcl``, 26
of 26: SRAM places, every flop a scan flop, chains of 1,401 to 1,402 flops)
and the SLVT share check (8.91% of the 107,241 cells of the top with its
four partitions placed, against 32%). The route stage itself, run by make
at 11 threads, repeated the scratch session's global-route figures exactly.

Worst endpoints on the global routes::

  -35.6 req2_data[24]                 u_distributor.g_port[2].entry[72]_reg
  -28.8 req2_data[25]                 u_distributor.g_port[2].entry[73]_reg
  -25.7 u_ahb_regs.hit_landed[0]_reg  u_ahb_regs.counter[29]_reg
  -25.2 u_miss_merge.staged_key[7]_reg u_miss_merge.state[9]_reg

The request ports now lead. Their 500 ps input budget counts from the
registers' mean clock arrival (the reference register at 600.0 ps late at
SS), while the port entry registers sit behind entry gates hung early by
half their subtree and are clocked at 504.1 ps early, so the path loses
96 ps to the tree before its four XNOR gates. The table's loop is at
-25.2 ps. Worst slack by register group after the tree (placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - b1ba66c
     - loop branch, first
     - loop branch with its gates
     - port gates hung late
   * - ``state``
     - -21.5
     - -32.1
     - -24.7
     - not read
   * - ``staged_*``
     - -16.0
     - +1.2
     - -14.3
     - not read
   * - ``parked``
     - -0.5
     - -10.1
     - -21.6
     - not read
   * - offer registers
     - -31.5
     - -35.2
     - +8.9
     - not read
   * - ``walk_req_data``
     - -13.1
     - -65.7
     - -23.1
     - -70.3
   * - port entries
     - -10.0
     - -59.1
     - -16.2
     - not read
   * - tree stage WNS, TNS
     - -33.8, -704
     - -53.7, -825
     - -41.8, -1,138
     - -59.6, -4,307

Loop branch, not kept
---------------------

The loop's paths start and end at registers whose clock branches part near
the root, and on-chip variation on the unshared branches cost the worst
loop path 55.6 ps on the tree of 506e812. The variant gave the loop's
ungated registers (``staged_*``, ``state``, ``parked``, ``pending``,
``known``, ``half_in_use``, ``owed``, ``marker``; 136 of them were on the
root net) a BUFx12 root of their own at their centre, let the tree builder
build its subtree, and hung it on the register tree like a clock gate,
early by its whole subtree. The staging registers gained, but the state
registers lost, because their worst paths come from the offer registers,
which sit behind gates hung elsewhere. A second form hung the table's 24
entry and offer gates inside the loop's branch too: the branch is too
shallow to give them their early arrival (largest error 46.4 ps against a
tolerance of 10 ps), the offer registers gained 40 ps, and the moved mean
arrival cost the ports and the AHB-Lite counters more. Neither form is in
the flow.

Port entry gates hung late, not kept
------------------------------------

Hanging the distributor's port entry gates at their registers' time instead
of early by half their subtree should give the request ports the time that
the entry registers' own paths (+71.1 ps from them) can spare. It moved the
mean arrival that every input budget counts from, so the walk request and
response ports lost instead (``walk_req_ready`` to ``walk_req_data``
-70.3 ps, ``walk_rsp_data[0]`` to ``walk_rsp_ready`` -65.7 ps). Not in the
flow.

Route stage
-----------

The route stage then ran by make, alone on the machine at 11 threads
(flow of 9b67dc9, the same route settings as b1ba66c), and wrote the routed
database: global routes as above, then sixteen iterations of detailed
routing in 79 minutes, peak 37.0 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 15
   * - Markers
     - 20,571
     - 1,930
     - 1,061
     - 45
     - 25
     - 25
     - 4

The first iteration took 25 minutes, the second 31, the third 12, and the
thirteen others 11 together. The four markers left are M5 spacing between
signal wires and the supply straps, two of them at pins on the die edge
(``scan_out[4]``, ``walk_req_data[17]``). Extracted, the routed database
reads -73.2 ps of setup (TNS -10,878 ps) and -23.7 ps of hold at the start
of the ECO stage, against -35.6 ps on the global routes.

.. image:: s2ac_top_mended_route.png

ECO stage
---------

The ECO stage (``flow/eco.tcl``, make at 11 threads) extracted the routed
database in a session of its own, then sized cells for setup (300
iterations of sizing, swapping and Vt swaps, no new buffers) and inserted
hold buffers at a margin of 8 ps::

  eco: start setup wns_ps -73.2 tns_ps -10878.3
  eco: start hold wns_ps -23.7 tns_ps -1369.2
  [INFO RSZ-0046] Found 1185 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 420 hold buffers.
  eco: repaired setup wns_ps -11.6 tns_ps -29.4
  eco: repaired hold wns_ps 8.0 tns_ps 0.0
  eco: 1293 cells added, 0 removed, 505 resized, 3772 nets to route again

Setup repair took the worst path from -73.2 ps (a parking SRAM's address
pin, then the table's state registers) to -27.6 ps in 290 iterations and
ended on a port entry register of the distributor.

The ECO stage's detailed routing then stopped at its third iteration
(5,657 markers after the first, 1,147 after the second) on a pin without an
access point, the scan input of a distributor register, and wrote no
database::

  [ERROR DRT-1231] Pin u_distributor.fill_head_data\[213\]_reg/SI does not have access point
  Error: eco.tcl, 237 DRT-1231

The known remedy, not yet in ``flow/eco.tcl``, is to destroy the named
net's wires too and route again.

Flat timing of the routed database
----------------------------------

``scripts/flat_timing.tcl`` ran on the route stage's database before its
ECO stage: its netlist written from ``5_2_route.odb`` and the ECO stage's
extraction of it, with the closed partition's final netlist and SPEF, in a
scratch build folder (``S2AC_FLAT_BUILD``). It is the first run of the
check with the shift-mode case on the scan flops, and every register is
clocked in both modes:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Unclocked registers
   * - func SS
     - -73.2
     - -28.6
     - 0 of 25,028
   * - func FF
     - +193.0
     - -24.0
     - 0 of 25,028
   * - shift SS
     - +1,858.4
     - -28.6
     - 0 of 25,028
   * - shift FF
     - +2,101.5
     - -24.0
     - 0 of 25,028
   * - shift SS, case left on the ``scan_en`` port (fault test)
     - +1,885.3
     - -5.1
     - 14,460 of 25,028, check fails

In shift mode the case went to 24,997 scan enable pins and left the 252
clock gates' SE pins free. With the case on the port, shift hold read
-5.1 ps on the 10,568 registers that it still timed, against -28.6 ps on all
of them. The skew over every level is 200.9 ps at SS and 102.9 ps at FF;
the four partition copies' mean arrivals lie 80.8 ps apart at SS
(449.7 to 530.5 ps). No net with a load lacks parasitics.

Not run
-------

The ECO stage's routed result, the final report and the sign-off run of
the top. The ECO B script needs a routed base and has not been applied to
the mended base. The ECO B script needs
a routed base and has not been applied to the mended base.
