Top: the table's allocation logic, restructured and remapped
============================================================

Cause
-----

On the route stage's global routes of the best tree (record Top routing to
a database, section on the hold-chain tree) the table's loop misses by
41.0 ps. Its worst paths run from an offer or staging register through a
key compare (``s2ac_key_match``, about 160 ps with the offer key's
fan-out buffers) and then through 14 gates of the table's allocation logic
(about 430 ps) to a state, staging or parked register. The allocation
logic decides the first candidate's take, then the second's on the SRAM
that the first left free, then the entry written, so the second decision
waits for the first. Synthesis maps the table's logic on its own for
450 ps with its inputs at time zero (record Top: the table's loop mapped
for its own delay); abc's own estimate of the unit's longest path is
485.3 ps, so it could not meet that target.

Three changes to this logic were tried, each from synthesis to placement
at 4 threads on the closed partition's views (its rebuilt final report,
mean register latency 194.5 ps at SS), against the flow of 58dc4ad rebuilt
on the same machine.

Baseline
--------

The flow of 58dc4ad placed the top at -8.7 ps of setup and a TNS of
-11.5 ps with 52,145 placed cells (SLVT 13.4%), the figures of the
placement of 07990a1 exactly. Read on placement parasitics, the loop's
register groups meet timing: ``state`` +1.3 ps, ``staged_key`` +0.8 ps,
``parked`` +3.2 ps.

First attempt: the two takes side by side (RTL, not kept)
---------------------------------------------------------

The second candidate's take and SRAM were formed for each way the first
can end (no take, a take on SRAM 0, a take on SRAM 1) beside the first
one's, and the first's outcome selected among the three, so that the two
decisions stand side by side. The change keeps the function: a scratch
yosys equivalence run of ``s2ac_miss_merge`` against the frozen RTL (both
flattened, clock gate cells and SRAMs cut out, ``equiv_make``,
``equiv_simple``, ``equiv_induct``) proved all 15,551 paired signals, and
the same run on a copy with the second take's two ways swapped left
``take[1]`` and ``sram[1]`` unproven, so the proof tells the two apart.

abc mapped the changed logic worse: 536.9 ps for the unit instead of
485.3 ps, 45,255 synthesized cells instead of 45,183. Placed, the top read
-34.4 ps and a TNS of -3,510.5 ps (52,991 cells), with ``state`` at
-34.4 ps (37 of 48 failing), ``staged_key`` at -27.0 ps (92 of 112) and
``parked`` at -26.4 ps (60 of 64). The worst path, from
``g_offer[0].u_offer.offer_data[47]`` through entry 6's compare (at
388.7 ps) to ``state[43]``, has 17 gates of allocation logic after the
compare where the baseline has 14. The RTL stays as frozen.

Second attempt: compare and table mapped as one unit (not kept)
---------------------------------------------------------------

With ``s2ac_key_match`` flattened into the table before mapping, abc sees
each loop path whole, from a register to a register, and the unit was
mapped for 450 ps: abc's estimate was 637.2 ps with the frozen RTL and
619.2 ps with the first attempt's RTL, against 158.0 ps plus 485.3 ps for
the two units apart. The flow ran with the first attempt's RTL. It placed
at -127.3 ps and a TNS of -25,415.5 ps (53,696 cells, SLVT 8.3%): ``state``
-73.1 ps, ``parked`` -79.3 ps, and the worst path, from
``g_offer[0].u_offer.offer_data[14]`` through a compare and the allocation
logic to a staging key register, ends through a ``BUFx16f`` of 37 loads
and 133.7 ps of wire, the staging key select's fan-out. Its compare is an
AO221, OR4, OR5 and OR4 chain of 207 ps, where a compare mapped for 100 ps
on its own (as in the baseline) took 161 ps on the first attempt's worst
path.

Third attempt: restructuring before the mapping (synthesis script)
------------------------------------------------------------------

abc's default script for a delay target (``strash``, ``&fraig``,
``scorr``, ``dc2``, ``&dch``, ``&nf``, then buffering and sizing) keeps
the structure of the logic it is given, so the table's allocation chain
stays as long as the RTL writes it. Three scripts with delay-oriented
restructuring before the mapping were compared on the frozen RTL by abc's
own estimate of the two mapped units (scratch syntheses):

.. list-table::
   :header-rows: 1

   * - Script before ``&dch`` and ``&nf``
     - Compare, target 100 ps
     - Table, target 450 ps
     - Table, target 300 ps
   * - default
     - 158.0
     - 485.3
     - 485.3
   * - ``&st; &syn2; &if -g -K 6; &synch2`` after ``dc2``
     - 160.0
     - 449.2
     - 436.5
   * - ``balance``, ``resub``, ``rewrite``, ``refactor`` (``resyn2`` with
       level keeping), no ``&fraig``
     - 183.3
     - 498.6
     - not run
   * - ``&if -g -K 6 -C 8`` twice, no ``&fraig``
     - 150.7
     - 451.1
     - 451.1

The second script (SOP balancing with ``&if -g`` and ``&synch2``) was
taken into the flow as ``synth_delay_script`` for the units that
``synth_delay_targets`` names, and the top ran from synthesis to placement
at 4 threads with the table's target at 450 ps and at 300 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (default script)
     - Restructured, table at 450 ps
     - Restructured, table at 300 ps
   * - synthesized cells, SLVT share of them
     - 45,183, 16.6%
     - 44,631, 16.6%
     - 44,631, 17.4%
   * - placed cells, SLVT share
     - 52,145, 13.4%
     - 50,528, 12.9%
     - 50,181, 13.6%
   * - placed setup WNS / TNS (ps)
     - -8.7 / -11.5
     - -0.1 / -0.1
     - +0.5 / 0.0
   * - worst slack of ``state``, ``staged_key``, ``parked`` (ps)
     - +1.3, +0.8, +3.2
     - +2.3, -0.1, +4.4
     - +2.6, +10.2, +3.6

Both place the top without a failing endpoint of note; the baseline's
worst path is the fill credit count
(``response_head_walk[7]`` to ``fill_credits[2][3]``), and the target of
300 ps leaves the staging keys 10 ps to spare. Placement repair closes
what it can at ideal clocks, so the trees decide.

Trees and global routes
~~~~~~~~~~~~~~~~~~~~~~~

The tree stage ran on each placement at 4 threads, and a scratch session
then ran the route stage's global routing (50 congestion iterations,
layers by resistance, 3 or 4 threads) and read timing on its routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Restructured, table at 450 ps
     - Restructured, table at 300 ps
   * - instances after the tree
     - 73,049
     - 70,011
     - 71,348
   * - levels of the core_clk tree
     - 11 to 17
     - 10 to 15
     - 12 to 17
   * - core_clk latency at SS after the tree (ps)
     - 452.2 to 589.8, mean 549.9
     - 418.1 to 527.6, mean 508.6
     - 456.3 to 570.0, mean 551.2
   * - setup WNS / TNS after the tree (ps)
     - -35.1 / -3,504.7
     - -31.9 / -492.1
     - -35.7 / -608.2
   * - hold WNS after the tree (ps)
     - +5.4
     - +3.8
     - +5.0
   * - global routes: overflow
     - none
     - none
     - none
   * - global routes: setup WNS / TNS (ps)
     - -42.1 / -7,163.4
     - -31.9 / -921.9
     - -56.2 / -1,461.9
   * - global routes: hold WNS (ps)
     - -20.4
     - -7.2
     - -9.6
   * - global routes: partition clock pins at SS (ps)
     - 316.6 to 397.2
     - 289.7 to 330.7
     - 318.0 to 391.7

The baseline's tree repeats the tree of 801056b (latency, levels, -35.1 ps;
its TNS read -3,518.9 ps there) and its global routes the route stage's of
that tree (-41.0 ps, TNS -7,089.9 ps, record Top routing to a database).
The table at 450 ps is kept (commit 506e812): on the global routes it
misses by 31.9 ps where the baseline misses by 42.1 ps, with an eighth of
the TNS and a third of the hold miss. The target of 300 ps placed as well
but its tree was deeper and its global routes worse.

Its worst path on the global routes runs from ``staged_key[64]`` through
the staged key's compare (``g_staged_match[1]``, XOR2, OR4, OR5, OR4 and
NOR3, 290 ps from the clock with the register's output) and 15 gates of
allocation logic to ``state[17]``. The ten worst endpoints are nine
``state`` registers (-21.1 to -31.9 ps) and one port entry gate of the
distributor (-30.2 ps). The path's report clocks the staging register at
534.3 ps (late) and the state register at 453.5 ps (early), 80.8 ps apart,
of which clock reconvergence gives back 25.2 ps. A scratch session read
both branches on the same global routes: their late arrivals differ by
only 16.5 ps (534.3 and 517.8 ps), and the two branches part at
``clkbuf_1_1_1_core_clk`` (226.4 ps), so 291 and 308 ps of each branch lie
outside the shared part, where the constraints' 5% on-chip variation
(late 1.05, early 0.95) counts against the path. Most of the 55.6 ps that
the clock takes from this path is thus the variation on two long unshared
branches, not an imbalance of the tree; registers of one loop under one
deeper branch would share more of it.

Route stage on the kept tree (killed)
-------------------------------------

The route stage of 506e812 started at 10 threads on the tree of the table
at 450 ps. Its own global routing and repair read::

  route: global route overflow markers 0
  route: global setup wns_ps -31.9 tns_ps -921.9
  route: global hold wns_ps -7.2
  route: repaired setup wns_ps -35.9 tns_ps -1002.3
  route: repaired hold wns_ps -8.2

At 20% of the first detailed-routing iteration (1,730 markers, 19.2 GB)
the kernel's out-of-memory killer ended it, with the CI's Verilator
compiles, a partition sign-off run and a scratch global route beside it on
the machine's 47 GB. No database was written. The top's detailed routing
needs 32 to 40 GB and must run without memory-heavy neighbours.

The route stage ran again alone at 11 threads on the same tree, with the
same global routing and repair figures. Its first detailed-routing
iteration left 20,475 markers after 29.5 minutes (peak 33.9 GB), against
21,805 after 45 minutes on the tree of 801056b:

.. list-table::
   :header-rows: 1

   * - Marker type
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Vias V2 to V6
   * - short
     - 398
     - 72
     - 130
     - 236
     - 1,427
     - 962
     - 277
   * - end-of-line keep-out
     - 4,116
     - 149
     - 577
     - 735
     - 534
     - 54
     - 
   * - metal spacing
     - 168
     - 501
     - 162
     - 293
     - 819
     - 484
     - 
   * - cut spacing
     - 
     - 
     - 
     - 
     - 
     - 
     - 1,865 (947 on V6, 604 on V5)
   * - recheck
     - 944
     - 1,109
     - 1,231
     - 1,249
     - 816
     - 155
     - 

(plus 481, 43, 129, 161, 112 and 13 end-of-line markers on M2 to M7, 69
metal spacing markers on M1, one corner spacing marker on M6). Global
routing by resistance puts 148,872 um of the 746,528 um on M6, and M6 and
M7 hold 2,389 of the shorts. The run was in its second iteration when this
record was written and cannot end before the machine's session stops, so
no database will come of it.
