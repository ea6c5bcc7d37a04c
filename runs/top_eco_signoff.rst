Top ECO stage and sign-off with the bug fixes
=============================================

The routed top of the RTL of 345c33e (route stage of 9b67dc9,
``runs/top_mended.rst``) was closed by the ECO stage and signed off again.
The stage's changes are in commits e1940a4 to b90ae10.

First ECO stage: the changed nets' routing stopped
-------------------------------------------------

The ECO stage first sized cells and inserted 420 hold buffers on the
extracted database (-73.2 ps to -11.6 ps of setup, hold to +8.0 ps) and
then routed the 3,772 nets that it had changed. The router's first two
iterations took 23 and 22 minutes, as long as those of a full routing of
the top (25 and 31), and the third stopped on a pin without an access
point::

  [ERROR DRT-1231] Pin u_distributor.fill_head_data\[213\]_reg/SI does not have access point

Three changes followed (commits e1940a4 to 5ce6f33):

- The base's timing ECO takes every signal wire off and routes from the
  global routes, with the route stage's limit of sixteen iterations. With
  no wire kept, setup repair may also buffer and clone after sizing, at a
  margin of 5 ps for the new wires. A functional ECO (an edit script) still
  keeps the wires of the nets that it does not touch.
- The router runs under a retry: on DRT-1231 the named pin's net loses its
  wires and the router starts again, at most three times.
- The floorplan places the top's ports before the grid exists, and the M5
  straps reach the die edge. On the routed database 15 M5 pins overlapped a
  strap (a short to VDD or VSS) and 13 more stood closer than the 72 nm
  wide-metal spacing, two of them among the route stage's four markers. The
  ECO stage now moves each such pin along its edge by whole tracks to the
  nearest place clear of every strap and other pin, which moved the 28 pins
  by one to eight tracks (48 to 384 nm).

First round
-----------

The first round then ran on the route stage's database (flow of 5ce6f33,
make at 11 threads, alone on the machine)::

  eco: start setup wns_ps -73.2 tns_ps -10878.3
  eco: start hold wns_ps -23.7 tns_ps -1369.2
  eco: 28 port pins moved off the supply straps
  eco: sized setup wns_ps 3.0 tns_ps 0.0
  eco: repaired setup wns_ps 6.6 tns_ps 0.0
  eco: repaired hold wns_ps 8.0 tns_ps 0.0
  eco: every signal net to route again, 56748 wires taken off
  eco: 1401 cells added, 0 removed, 573 resized, 4143 nets to route again
  eco: detailed route violations 2

Sizing alone (622 cells, 504 of them Vt swaps) took setup to +3.0 ps, and
the buffering pass to +6.6 ps with three more cells resized. Hold repair
inserted 1,401 buffers, against 420 in the changed-net form of the stage
from the same -23.7 ps. The cause of the difference was not looked into.
Detailed routing took 88 minutes (peak 37.9 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 5
     - 6 to 15
   * - Markers
     - 20,494
     - 1,763
     - 949
     - 20
     - 3
     - 2

The two markers left are M5 spacing at one pin of the partition copy
``u_bank0`` (``scan_in[3]``, net ``_06943_``). The partition's own layout
puts that pin 20 nm from its VSS strap and 28 nm from its VDD strap
(its abstract: pin at x 51.840 to 51.864, straps end at 51.820 and start at
51.892), so no top-level wire can reach it cleanly. It is the partition's
only pin that crowds its straps. The ECO stage's pin move would mend it on
the partition, which then needs its layout, views and the top again; that
is not done, and the partition's settings leave the move off, so that the
committed flow rebuilds the closed partition as it stands.

The finish stage's report of that database, on its own extraction::

  final: func ss setup wns_ps -1.4 tns_ps -1.4
  final: func ff hold wns_ps -2.5 tns_ps -27.2
  final: func unclocked registers 0 of 9928
  final: shift ff hold wns_ps -2.5 tns_ps -27.2
  final: shift unclocked registers 0 of 9928

The stage's own figures after routing (+1.2 ps and +2.4 ps) came from
extraction in the routing session. The second round starts from a session
of its own, as the first does.

Sign-off of the first round
---------------------------

The whole sign-off run (``--record``, 8 jobs) on the first round's finished
database was ended by the out-of-memory killer after 62 minutes, beside the
second round's detailed routing, before its routing, clocks and later checks
had reported, so it recorded nothing. What it reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, gatesim (24 of 24), crossings, mutants, placement, grid, power, parasitics, corners, macros
     - pass
   * - lvs, ir
     - pass (the old pending rows had to go)
   * - equiv
     - 16 of 563 macro inputs differ: the partition copies' ``scan_in[0]`` to ``[3]``
   * - rtl
     - 78 of 10,329 registers differ or have no partner, and the same 16 macro inputs
   * - drc
     - M5.S.1 twice at (93.96, 134.49), on 264 of 1,316 windows
   * - electrical
     - 96 pins over the slew limit at SS on one tie net (1.83 ns at ``u_distributor.g_channel[3].fill_landing[69]_reg/D``); ``fabric_clk`` without a port buffer
   * - slack
     - output setup -3.6 ps at SS (``walk_req_data[4]``); hold -3.5 ps at FF in func and shift mode, 26 endpoints from ``scan_in[0]``

The RTL match found the synthesis at fault. It had recoded the register
slave's state machine one-hot (three state bits to five), and had replaced
the eight port-number registers of the port buffers that are always 1 by
that constant. A scratch probe of the recoded machine, synthesized alone
and simulated in Icarus, left reset in IDLE from each of the five power-up
codes that were tried (00000, 00001, 00010, 00011, 10000), so the recoding
is not shown to be a fault of function, only of the register match.
Synthesis now keeps state encodings (commit eba8f6d), which leaves the
partition's netlist unchanged byte for byte and takes 17 cells off the
top's, and the eight registers are listed as retimed (3456bf7). On the new
synthesized netlist, unplaced, the RTL match passes 7 of 7 items (scratch
run with ``-D build``). The top has not been laid out from it.

The 16 partition scan inputs can't be listed: ``[[inserted]]`` takes only
the top's own ports, while the top's chains feed the partitions' inputs.
They stand as a ``tool:`` row, with the scan shift simulation through
every chain in their place.

The M5.S.1 errors are the partition pin described above. The deck's
sample of windows found the copy in ``u_bank1``, and the partition's own
sign-off sample had missed it.

Second round
------------

A second round (``5_4_eco.odb``, commit b90ae10) starts from the first
round's database in a session of its own, keeps the wires, and mends what
sign-off found: a tie cell beside each load of a shared tie net (27 tie
cells), a BUFx12 at the ``fabric_clk`` port, and repair at margins of 5 ps
for setup and 6 ps for hold, which the flow's own extraction reads 2 to
5 ps more kindly than sign-off's::

  eco: start setup wns_ps 1.2 tns_ps 0.0
  eco: start hold wns_ps 2.4 tns_ps 0.0
  eco: 27 tie cells placed beside the loads of shared tie nets
  eco: fabric_clk buffered by BUFx12_ASAP7_75t_L
  eco: repaired setup wns_ps 6.6 tns_ps 0.0
  eco: repaired hold wns_ps 6.2 tns_ps 0.0
  eco: 31 cells added, 2 removed, 13 resized, 71 nets to route again

A first start of it at 6 threads was ended by the out-of-memory killer
beside the sign-off run. The second start, at 8 threads, routed for
45 minutes (1,093 markers after its first iteration, 982 after its second)
and then stopped on a pin without access point::

  [ERROR DRT-1231] Pin u_distributor.g_channel\[0\].fill_entry\[199\]_reg/D does not have access point
  Error: eco.tcl, 497 eco: DRT-1231 pin u_distributor.g_channel[0].fill_entry[199]_reg/D is not in the database

The retry had stripped the escapes from the printed name, and the
database keeps them, so it found no such pin and ended the round. Its test
had used a name without brackets. The lookup now takes the printed name as
it stands, tested on an escaped one (commit fc62e58). The round has not run
again, so no ``5_4_eco.odb`` exists, and the finished top below is the
first round's.

.. image:: s2ac_top_eco_route.png

Own checks of the first round's top
-----------------------------------

Flat timing (``make check-flat``) with the closed partition's final
netlist and SPEF in its four copies:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Unclocked registers
     - Skew over every level (ps)
   * - func SS
     - -16.1
     - +4.5
     - 0 of 25,028
     - 199.2
   * - func FF
     - +196.8
     - -1.4
     - 0 of 25,028
     - 104.2
   * - shift SS
     - +1,860.8
     - +4.5
     - 0 of 25,028
     - 199.2
   * - shift FF
     - +2,103.8
     - -1.4
     - 0 of 25,028
     - 104.2

The worst setup paths are the ``walk_req_data`` outputs (-16.1 ps at bit
4, -8.8 and -7.8 ps at bits 15, 59 and 34). Sign-off of the top alone
reads -3.6 ps at bit 4; the cause of the difference was not looked into. The SLVT share of the top with its partitions is 10.09% of 121,714
cells (``make check-slvt-final``). The project's IR split check passes: the
top drops 7.48 mV on VDD (1.07%) and 8.16 mV on VSS (1.17%) against its
1.5% share, and 1.53% at the partition pins with the partition's own drop,
against 3.0%. The scan shift simulation of the final netlists passes on the
partition (4 chains) and on the top with the partition netlist in its
copies (24 chains, each after exactly its length).

Whole sign-off run of the first round
-------------------------------------

The sign-off run was started again on the same database, alone but for CI
on four cores, with 12 jobs, the pending rows above and the retimed
registers in the configuration. Equivalence, RTL match and DRC now end
OPEN on their rows, LVS passes, and the clock check shows the rest of the
top's clock faults::

  OPEN  clocks       12 of 16 items passed, 3670 s
        fail tree/func: fabric_clk: drives 93 registers with no tree between
        fail slew/func/TT: 187.35 ps (at most 60), u_ahb_regs.held_wdata[15]_reg/CLK; 94 of 9921 pins over

The port registers' skew and core_clk's clock slew pass. The tree stage
names its clock nets to the tree builder, core_clk's and the clock gates',
and leaves fabric_clk's out, so that clock has no tree. Electrical and slack
fail as in the first run, with no pending rows when the run started.
When this record was written the run had reported its other checks as
above and was still running IR, macros and routing, so it gives no
verdict here and recorded no figures. It cannot pass: electrical and slack
fail.
