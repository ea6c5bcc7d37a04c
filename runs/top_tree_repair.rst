Top tree: gate enables, repair limits and hold in bulk
=======================================================

The top's tree on the placement of 5a11da1 read -153.0 ps of setup before
repair, and repair ran past its iteration limit (record Allocation staging
in the miss-merge table). This record reads that tree gate by gate, mends
what the reading pointed at, and takes the tree stage through setup and hold
repair to its end for the first time on the data-flow floorplan. Every run
starts from the placement of 5a11da1 (placed WNS -36.9 ps), at 8 threads in
build folder ``top-cts2``, with the closed partition's views (flow of
4f37eda). Figures are at SS on placement parasitics unless a corner is
named.

Reading the tree of 5a11da1
---------------------------

For each of the 120 clock gates a scratch session took the worst setup
slack at the gate's enable and the worst slacks of the paths that start and
end at its registers. The worst enables and the registers that launch into
them:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable (ps)
     - From its registers (ps)
     - Into its registers (ps)
   * - distributor port 0, entry 1
     - -153.0
     - +692.5
     - +53.7
   * - response tail gate
     - -145.1
     - +484.0
     - +3.6
   * - distributor port 0, entry 0
     - -94.7
     - +37.9
     - -56.5
   * - table entry 14, context gate
     - -83.9
     - +325.8
     - +291.0
   * - request head gate
     - -51.4
     - +48.8
     - -43.9

The port entry gates' worst enables start at the fill arbitration's
second-slot registers (``fill_second_slot``). Those were clocked at about
548 ps, at the late end that padding lifts every branch to, while the gate,
hung early by its subtree, was clocked at 388 ps. The registers' own inputs
had 184 to 278 ps to spare. Every gate was an RVT ICGx1 with 70 to 85 ps of
enable setup at SS, where the LVT cell needs about 15 ps less.

Global routing of the same database spent its extra iterations lifting the
wide clock rule from one net at a time (GRT-0273, 30 nets in 20 minutes).
The rule had fallen on every net that drives only tree cells, 374 of them,
most of them the short top nets of gated subtrees in the table's region,
which is packed to 70%.

Changes
-------

- The clock gates take the tree's LVT flavor before the tree is built
  (``gate_flavor``). Subtrees measured 68.6 to 115.7 ps, against 76.0 to
  125.0 ps with RVT gates.
- The four second-slot registers are clocked 100 ps early, each on a tap of
  its own hung after padding (``early_register_patterns``). A scratch run of
  the step on the tree of 5a11da1 moved them from about 548 ps to 457 to
  469 ps, and the worst port entry enable from -153.0 to -69.3 ps.
- Only clock nets that span more than 60 um keep the wide rule: 13 trunk
  nets, with 320 short ones on the default rule.
- Setup repair follows only the worst path (``-repair_tns 0``), because in
  this OpenROAD the iteration limit ends only the passes on one endpoint
  and repair then goes on to the next endpoint in its scope. The limit is
  150 iterations.

Tree and setup repair
---------------------

Three runs of the tree stage went into this. The first (9c475cf) stopped
with EST-0104 in the new early-register step, which moved a clock pin and
inserted its tap before parasitics were estimated again; the step now
moves every register first. The second (fddfb8a) was stopped in hold
repair, as described below. The third started on 1cf9f13 and took the hold
step as committed in 0746309, which it sources only after setup repair, so
its database is the flow of 0746309. All three built the same tree:

::

  cts: 120 clock gates moved to flavor L
  cts: 4 registers hung 100.0 ps early, largest estimated error 7.0 ps
  cts: 13 trunk nets on the wide rule, 320 shorter than 60.0 um left on the default rule
  cts: core_clk ss latency 406.3 to 515.7 ps, mean 500.9, spread 109.4, 9828 registers
  cts: core_clk ff latency 249.3 to 313.2 ps, mean 301.6, spread 63.9, 9828 registers
  cts: core_clk tree 10 to 14 levels to the registers

Setup before repair read -101.8 ps on 540 endpoints (was -153.0 ps on
992), the worst at the response tail gate. Repair ended at its limit for
the first time at the top, in about 33 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - before repair
     - -101.8
     - -154,394.6
     - 540
   * - iteration 60
     - -70.6
     - -150,566.9
     - 540
   * - iteration 150 and the closing Vt swaps
     - -63.2
     - -142,519.3
     - 435

The paths left are the table's loop (``state`` and ``parked`` registers,
the parking SRAMs' address) and the response tail gate.

Hold repair
-----------

After setup repair 1,682 endpoints missed hold, by up to 62.4 ps at FF. The
tool's hold repair had not finished its first pass over them after 50
minutes, when the run was stopped. Stack samples showed it in a full
arrival update for the design's worst setup slack, which it takes before
and after every buffer that it inserts. The largest groups of hold misses on
the tree before repair were the request ports' data into the distributor's
port entries (562 endpoints, up to -44.5 ps), the walker responses into the
response tail (84) and scan inputs between neighbouring registers.

The tree stage now saves its database after setup repair and first puts a
chain of BUFx2 cells at each failing endpoint, every chain of a round
inserted before timing is updated, and each as long as the endpoint's
setup slack allows (``flow/hold.tcl``). The tool's repair then takes the
rest. On the tree of this run before setup repair, a scratch run of the
step inserted 2,803 buffers in 131 s and left 284 endpoints (hold -33.9 ps),
all of them request port entries whose setup slack bounds the chain, and
setup stayed at -101.8 ps.

The tree stage then ended on its own for the first time at the top, with
3,263 bulk buffers and 167 from the tool's repair (198 endpoints left by the
bulk step, about 5 minutes):

::

  cts: setup wns_ps -61.4 tns_ps -13564.7
  cts: hold wns_ps 6.0 tns_ps 0.0
  cts: 71162 instances

The worst path runs from a staged key to an entry's state register, inside
the table's loop. The staged key is clocked at 539.8 ps behind three pad
buffers and the state register at 465.8 ps, so 74 ps of the loop's cycle
goes to skew between two ungated registers of one loop that padding lifted
by different amounts. The next paths start at the offer registers and end
at a parking SRAM's address registers (-57.4 ps).

Global routing
--------------

A first pass of global routing on the tree stage's database, with no
extra iterations, at 3 threads, first in a scratch session and again with
``make report-global-route LEVEL=s2ac_top``, which gave the same figures:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 13.3%
     - 611
   * - M3
     - 23.7%
     - 17,335
   * - M4
     - 9.5%
     - 870
   * - M5
     - 14.1%
     - 7,906
   * - M6
     - 8.9%
     - 230
   * - M7
     - 5.6%
     - 2,932
   * - total
     - 13.2%
     - 29,884

.. image:: s2ac_top_congestion_table70.png

The map above (drawn by that report, scaled to 360 pixels wide) puts
nearly all of it in the table's region (the three
SRAMs' region east of ``u_bank1`` and ``u_bank2``, packed to 70%) and the
middle of the distributor's region on the west edge, while the east strip
above and below the table stays nearly empty. Setup on these global routes
read -146.4 ps, at the parking SRAM's address and the entry states, with
the detours of an overflowing route in it. The region's density, raised
from 50% to 70% to shorten the table's loop (record Allocation staging in
the miss-merge table), is more than its vertical tracks on M3 and M5 carry.

The route stage of the same flow ran its global route with 50 extra
iterations to remove overflow, at 8 threads. It was stopped at the 15th,
about 40 minutes in, once the first pass had shown where the overflow lies,
to free the cores for a placement with the table's region at 50%. No
overflow figure after the extra iterations was written.

Lining up the loop's registers
------------------------------

A scratch trial on the tree before repair moved the loop's 101 ungated
registers that stood more than 10 ps ahead of the latest of them (entry
states, parking vectors, staging registers, parking SRAM address) to taps
at that latest arrival. Setup before repair fell from -101.8 to -119.0 ps:
those registers also launch into the response tail gate, the entries'
context gates and the read slots, which lost what the loop gained. The
trial was not taken into the flow.

Table region at 50%
-------------------

The table's region was set back to the 50% of the other regions (flow of
f0f3e3d, placed from floorplan on in build folder ``top-place3`` at 8
threads). Its box grew from 63.8 x 122.9 um to 63.8 x 172.0 um, and the
region's cells now fill 30.0% of it instead of 42.0%.

.. list-table::
   :header-rows: 1

   * - Step
     - Table at 70% (5a11da1, 0746309)
     - Table at 50% (f0f3e3d)
   * - placement WNS (ps)
     - -36.9
     - -66.9
   * - placement TNS (ps)
     - -4,854.5
     - -14,538.4
   * - tree, registers at SS (ps)
     - 406.3 to 515.7
     - 404.5 to 523.1
   * - setup before repair (ps)
     - -101.8 on 540 endpoints
     - -120.1 on 826 endpoints
   * - setup repair, iteration 130 (ps)
     - -64.9
     - -100.6
   * - setup after repair and hold (ps)
     - -61.4, hold +6.0
     - -91.2, hold +5.2
   * - first global-route pass, overflow
     - 29,884 (M3 17,335, M5 7,906)
     - 27,871 (M3 15,263, M5 6,543)
   * - setup on the global routes (ps)
     - -146.4
     - -156.4

.. image:: s2ac_top_congestion_table50.png

Spreading the table over 40% more area cut the overflow by 7% and cost
30 ps at placement and 30 ps after the tree. The map keeps its hot spot in
the table's region, about as large as before, so the overflow follows the
table's own wiring (the keys and compares of 16 entries against 8 offers,
and the three SRAMs' pins on their west edges) rather than its density.
The region is a column 63.8 um wide beside the SRAMs, and its overflow is
on the vertical layers M3 and M5 while M4 and M6 stay below 10% of their
tracks, so a wider, squarer region that gives the table horizontal tracks
is the next change to try; it was not tried in this session. The flow
keeps the table at 70%, whose timing is better.
