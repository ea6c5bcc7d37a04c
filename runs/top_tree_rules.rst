Top: the trunk rule, the clock's layers and hold buffers off the long paths
==========================================================================

Every run here starts from the placement of the flow of 07990a1 (build of
record Top: the table's loop mapped for its own delay), at 4 to 8 threads,
with the closed partition's views (flow of 4f37eda). Timing is at SS for
setup and FF for hold, on placement parasitics unless named otherwise.

The trunk rule
--------------

The clock tree stage put the trunk of the top's tree (nets that drive only
tree cells and span over 60 um) on a rule of double width and double spacing
on M4 to M7. Two findings against it:

- The kit's deck bars a wire whose width is an even multiple of the layer's
  minimum (rules M4.W.3, M5.W.3, M6.W.3 and M7.W.3), so every wide trunk
  wire would fail the deck at sign-off; the technology LEF's width tables
  (0.024, 0.12, 0.216 um on M4 and M5; 0.032, 0.16 um on M6 and M7) do not
  list the double width either.
- The route stage's 51 rectangle-only markers on the routed tree of
  e4acca1 all lay on nets of that rule (record Top routing to a database).

The rule now doubles the spacing only, at the default width
(``clock_trunk_spacing``; a level may still set ``clock_trunk_width``). The
clock tree stage on the placement of 07990a1 with the new rule (8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Double width and spacing (07990a1)
     - Double spacing only
   * - trunk nets on the rule
     - 40
     - 40
   * - setup WNS / TNS (ps)
     - -38.0 / -3,864.0
     - -38.0 / -3,873.5
   * - hold WNS (ps)
     - +5.4
     - +5.4
   * - instances
     - 72,963
     - 72,959

Placement parasitics take no account of the rule, so the tree and its
timing are the same; what the rule changes is the router's shapes, which
only a route shows. One global-route pass overflows the same 1,369 edges
with either rule. Not run: detailed routing with the new rule.

The clock's routing layers
--------------------------

The tree is built for clock wires on M6 and M7 (``clock_wire_layers``), but
the router may put clock nets on M4 to M7. A scratch session read the tree
of the new rule at placement and after one global-route pass without extra
iterations (4 threads each), once with clock nets on M4 to M7 as the flow
has them and once on M6 and M7 alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement parasitics
     - Global routes, clock on M4 to M7
     - Global routes, clock on M6 and M7
   * - core_clk latency at SS (ps)
     - 449.1 to 589.5, mean 547.1
     - 500.4 to 647.1, mean 601.3
     - 464.6 to 605.0, mean 560.3
   * - setup WNS / TNS (ps)
     - -48.2 / -4,186.9
     - -85.0 / -25,246.6
     - -78.0 / -19,018.3
   * - hold WNS / TNS (ps)
     - +5.3
     - -16.5 / -1,132.6
     - -0.1 / -0.2
   * - overflowed edges, total overflow
     -
     - 1,369, 1,369
     - 2,520, 120,058 (116,728 on clock nets)

(The scratch session reads the constraints after the tree in another order than
the stage does, so its placement figure is -48.2 ps where the stage
reported -38.0 ps; the three columns are read the same way.) On M4 to M7
the global routes put the whole tree about 54 ps later than the estimate,
with the spread nearly unchanged (146.7 against 140.4 ps), and hold
misses by 16.5 ps. On M6 and M7 alone the latency stays within 13 ps of
the estimate and hold is met, but the clock nets cannot reach their sinks:
their overflow is 116,728 against 1,369 for the whole design, in both
directions, around the table and the miss queues' gated subtrees. So the
clock stays on M4 to M7, and the gap between the estimate and the routes
is a shift of the whole tree rather than skew; the setup lost between
placement and global routes (about 37 ps) lies mostly in the data wires.

Layers chosen by resistance
---------------------------

The routed top of e4acca1 carried 152 mm of signal wire on M2, 326 mm on
M3, 142 mm on M4, 104 mm on M5, 53 mm on M6 and 12 mm on M7 (route stage's
log), so long nets ran on the thin lower layers while M6 and M7 stayed
nearly empty. The global router's ``-resistance_aware`` option weighs a
layer's resistance in its layer assignment. The same scratch session on the
same tree, clock on M4 to M7, one pass without extra iterations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Default layer assignment
     - ``-resistance_aware``
   * - setup WNS / TNS (ps)
     - -85.0 / -25,246.6
     - -58.7 / -16,111.2
   * - hold WNS / TNS (ps)
     - -16.5 / -1,132.6
     - -19.7 / -538.0
   * - core_clk latency at SS (ps)
     - 500.4 to 647.1, mean 601.3
     - 440.3 to 604.2, mean 552.0
   * - overflowed edges
     - 1,369
     - 1,369
   * - usage of M6 and M7 (routing units)
     - 83,939 and 17,381
     - 112,081 and 56,150

Adding ``-critical_nets_percentage 30`` changed nothing. The clock nets move
up too, so the tree's latency on global routes comes back to within 5 ps of
the estimate, but its spread widens from 146.7 to 163.9 ps and hold gets
3 ps worse at its worst (better in total). The top's route stage and its
global-route report now pass the option (``global_route_args``); the
partition's routing is unchanged. Not run: the route stage with it.

Hold buffers off the long paths
-------------------------------

After the tree of 07990a1, 35 of the 306 endpoints that missed setup had 65
to 118 ps of the bulk hold buffers on their worst path (scratch count over
every failing endpoint, placement parasitics). They were port entry
registers of the distributor, where a request port's short path and the
long path from the replay and fill heads through the slot arbitration meet
at one register input. The bulk hold repair (``flow/hold.tcl``) put each
chain at the endpoint's own pin, so it delayed the long path with the short
one, and it sized the chain by the setup slack of that moment, which the
later repairs and the routes then spent.

The chain now goes on the first input pin of the short path, walking back
from the endpoint, whose own setup slack (the worst over every path through
the pin) has room for the whole chain; with no such pin it goes, shortened,
where the room is largest. Buffers already put on a pin in the same round
count for every path through it. Read naively, a pin's setup slack after
the hold-path search timed the design again for each pin (over 700 s for
353 pins); with the setup slacks found before the hold paths, the round
takes seconds.

The tree stage on the same placement with the double-spacing trunk rule,
4 threads, against the row of the trunk rule:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains at the endpoint
     - Chains on the short path
   * - bulk hold buffers
     - 6,037 (605 chains shortened by setup slack)
     - 6,354 (241 chains before the endpoint, none shortened)
   * - setup WNS / TNS after the tree (ps)
     - -38.0 / -3,873.5
     - -35.1 / -3,518.9
   * - hold WNS after the tree (ps)
     - +5.4
     - +5.4
   * - instances
     - 72,959
     - 73,050
   * - endpoints missing setup, with hold buffers on the worst path (scratch
       read)
     - 307, 35 (36 in the distributor)
     - 280, 8 (9 in the distributor)
   * - one global-route pass, ``-resistance_aware`` (scratch session of the
       section above): setup WNS / TNS (ps)
     - -58.7 / -16,111.2
     - -59.2 / -12,618.6
   * - the same pass: hold WNS / TNS (ps)
     - -19.7 / -538.0
     - -19.7 / -516.8

The worst endpoints are now all in the table (``state``, ``staged_key``,
``parked`` and a parking write register), at -59.2 ps on the global routes.

The distributor mapped for 450 ps (not kept)
--------------------------------------------

Mapped at the period, the distributor's logic took 659.7 ps in abc's own
estimate, and after the tree of 07990a1 it held 36 of the 306 failing
endpoints. Mapped for 450 ps (``synth_delay_targets``), abc reached
447.8 ps at 4.9 um2 more cell area in all. The whole flow from synthesis
ran at 4 threads with the trunk rule and the hold chains of the sections
above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Distributor at the period (tree of the hold-chain section)
     - Distributor for 450 ps
   * - placed setup WNS / TNS (ps)
     - -8.7 / -11.5 (placement of 07990a1)
     - +1.7 / 0.0
   * - setup WNS / TNS after the tree (ps)
     - -35.1 / -3,518.9
     - -82.7 / -8,583.7
   * - endpoints missing setup after the tree (scratch read): table,
       distributor
     - 268, 9
     - 369, 25
   * - one global-route pass, layers by resistance: setup WNS / TNS (ps)
     - -59.2 / -12,618.6
     - -83.3 / -13,493.8
   * - the same pass: hold WNS (ps), overflowed edges
     - -19.7, 1,369
     - -17.1, 2,311

Placement met timing for the first time on the closed partition's views,
but the tree stage ended worse. Its worst path runs from ``u_bank3``'s
clock pin, hung 208 ps after its wanted arrival at the end of a 282.6 um
feed, through the partition's scan output to ``scan_out[14]``; the four
partition pins arrived at 388.4 to 446.9 ps against 239.1 ps wanted (record
Top routing to a database, on the partition pins). The table's loop too
was worse on this placement (-83.3 ps on the global routes against
-59.2 ps). One placement against another does not separate the mapping's
effect from the placement's own spread, so the change is not kept; the
placement and its tree are the start of the next section.

The partition feeds hung again (not turned on)
----------------------------------------------

The tree stage hangs each partition clock pin on the tree net whose driver
arrives at the wanted time, reading neither the feed wire (100 to 280 um)
nor the buffers that the clock net repair then puts on it. A pass after
that repair (``flow/cts.tcl``, ``partition_hang_passes``) reads each pin's
arrival and moves the head of its feed (the pin, or the input of the
feed's first buffer) to a tree net whose driver arrives earlier or later by
the pin's error, nearest first. On the placement of the section above
(4 threads, three passes allowed, 10 ps tolerance) the first pass moved
three feeds, one of them shared by ``u_bank0`` and ``u_bank2``, and the
second found nothing better: the pins went from 324.4 to 460.4 ps to
172.4 to 306.7 ps against 239.1 ps wanted, ``u_bank1`` still 67.6 ps late,
since its new net's driver stands 175.5 um away and the pass does not count
that wire either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hang as before
     - Feeds hung again
   * - partition pins when the tree stage ends, SS (ps)
     - 388.4 to 446.9
     - 400.0 to 431.2
   * - setup WNS / TNS after the tree (ps)
     - -82.7 / -8,583.7
     - -51.5 / -6,025.7
   * - core_clk spread at SS / FF after the tree (ps)
     - 123.0 / 80.4
     - 111.7 / 70.0
   * - one global-route pass, layers by resistance: setup WNS / TNS (ps)
     - -83.3 / -13,493.8
     - -89.7 / -14,790.8
   * - the same pass: partition pins at SS (ps), hold WNS (ps), overflow
     - 373.6 to 399.8, -17.1, 2,311
     - 413.4 to 442.8, -17.1, 2,341

The tree stage gains 31 ps, because the partition's scan output paths are
no longer the worst, but on the global routes the table's loop reads
6.4 ps worse (``staged_key``, with the padding laid differently), and the
pins are no closer together there. The pass is kept in the flow for a level
to turn on; the top does not, until it also counts the wire from its new
net and shows a gain on global routes.

The partition feeds hung again by a model of wire and tap (stopped)
-------------------------------------------------------------------

A second form of the pass, tried in a scratch copy of the flow, counted what
the first form missed. Each pin's feed head is the first input upstream of
the pin that feeds that pin alone; each candidate tree net is judged by its
driver's arrival, a tap buffer's delay (``BUFx8_ASAP7_75t_L``, 20 ps), the
wire from that driver to the feed at 0.35 ps per um, and the rest of the
feed as measured; the nearest candidate within 10 ps is taken, else the one
of least error, and a feed moves only when the predicted error is below the
present one. Every moved head gets a new tap at its driver, and parasitics
are estimated again before the clock nets are repaired. On the placement of
07990a1 (tree of 801056b, 4 threads) one pass with four taps brought the
pins from 65.9 to 160.1 ps late to 206.8, 270.4, 245.0 and 249.6 ps against
245.0 ps wanted, and at the same step of the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of 801056b
     - Feeds hung by the model
   * - core_clk latency at SS (ps)
     - 452.2 to 589.8, mean 549.9, spread 137.6
     - 419.3 to 541.3, mean 517.5, spread 122.1
   * - core_clk latency at FF (ps)
     - 281.6 to 366.5
     - 261.7 to 338.5
   * - levels of the tree
     - 11 to 17
     - 11 to 15
   * - setup WNS / TNS after the setup repair, before hold repair (ps)
     - -35.1 / -3,632.8
     - -48.9 / -6,256 (``u_miss_merge.state[5]``)

The pins then sat near their wanted arrival and the tree was lower and
narrower, but the table's loop lost 13.8 ps, since the loop's registers
moved against each other. The run was stopped by the machine's stop during
its hold repair, before the tree's final figures and any global route, and
the scratch copy of the flow went with the machine, so this form is not in
the flow. It is the next form to try once the loop has room to spare.
