S2AC implementation plan
========================

S2AC is the stage-2 attribute cache of one root complex of a server IOMMU. It
sits between the four root-port transaction layers and the translation
pipeline, looks up the cached stage-2 attributes of each upstream DMA
request's guest-physical page, and resolves the request's No Snoop hint
against them. The processor has eight root complexes, each with one S2AC.
It is implemented in ASAP7 at 1.06 GHz as one top level, ``s2ac_top``, with
four copies of one hardened bank partition, ``s2ac_bank``. What you see at
the ports is specified in the interface specification. This page gives the
structure, the clocking, the floorplan and the budgets derived from the
specification's targets.

Units and levels
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - SRAMs
   * - Distributor
     - ``s2ac_distributor``
     - top
     - none
   * - Miss queues, one a bank
     - ``s2ac_miss_queue``
     - top
     - none
   * - Miss-merge table
     - ``s2ac_miss_merge``
     - top
     - 2 x 128x64 (parking)
   * - Offer stage, one a bank, inside the miss-merge table
     - ``s2ac_miss_offer``
     - top
     - none
   * - Domain context cache
     - ``s2ac_domain_cache``
     - top
     - 1 x 256x64
   * - Response merge
     - ``s2ac_response_merge``
     - top
     - none
   * - AHB-Lite registers
     - ``s2ac_ahb_regs``
     - top
     - none
   * - Bank partition (``u_bank0`` to ``u_bank3``)
     - ``s2ac_bank``
     - partition
     - 4 x 256x64 tags, 1 x 256x64 attributes

Each bank holds a 4-way, 256-set page cache and a region table of
``REGION_ENTRIES`` entries for 2 MB and 1 GB blocks. The 23 SRAMs are the kit's
``fakeram_256x64`` (16.72 x 42.00 um) and ``fakeram7_128x64``
(16.72 x 21.60 um). SRAMs, clock gates and synchronizers sit behind the
wrappers ``s2ac_sram_256x64``, ``s2ac_sram_128x64``, ``s2ac_clock_gate``,
``s2ac_sync`` and ``s2ac_reset_sync``.

The ECO revision is built from the same checkout. Revision A1 changes the
bank's resolve stage and revision B0 the distributor's bank-slot arbiter, as
the interface specification's section Revisions describes. Under B0 the fill
buffer sits out its slot after three operations in a row even when no lookup
takes it, so that the fill's select is still made from registers and the
slot word's path is no longer than in the base revision. ``make eco-src``
copies the sources to ``build/eco/src`` and applies the patches in ``eco/``
with ``patch -p1`` in the byte order of their names, so every patch of
revision A1 (``a1_``) goes before any patch of B0 (``b0_``), and ``make
eco-synth`` synthesizes both levels of the copy into ``build/eco``.

The ECO layouts are made on the base revision's final databases by the ECO
stage (``flow/eco.tcl``), which the base flow also runs as its timing ECO.
The stage removes the fill, starts incremental global routing, applies the
level's ECO script, repairs setup and hold at both corners with the flow's
margins, and legalizes the new and resized cells while every other cell is
locked. It then takes the wires off each net whose pins changed or moved,
routes those nets alone and fills the rows again. Its parasitics come from an
extraction in a session of its own, because extraction rewrites the wires
that it reads. ``make eco-s2ac_bank`` applies ``eco/s2ac_bank_eco_a.tcl`` to
the partition's final database in ``build/eco/s2ac_bank`` and finishes,
streams and abstracts the result there. The ECO script finds the resolve
logic by name and adds one gate, because the allow bit already reaches the
resolve stage in the lookup word.

``make eco-s2ac_top`` applies ``eco/s2ac_top_eco_b.tcl`` to the top's final
database in the same way. The script adds the eight count flops and gives
the arbitration a view of each fill buffer's head that is cleared while the
count is 3. It then copies from the ECO revision's synthesis the logic that
still differs, the buffer's own valid logic and the count, which it finds by
simulating both netlists with the same random words on every register and
port. Each new flop hangs on the clock leaf of the nearest distributor
register and goes into the shortest of the chains that hold distributor
registers.

Hit pipeline
------------

A request accepted at edge *n* has its word on its attribute port at edge
*n* + 8. Each register stage ends at one of the edges below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Work ahead of the register
   * - 1
     - port register and skid buffer
     - distributor, west strip
     - input buffer, bank hash
   * - 2
     - bank-slot register
     - distributor, west strip
     - arbitration of four ports, replay and fill, crossbar
   * - 3
     - bank input register
     - partition, west edge
     - wire from the distributor
   * - 4
     - SRAM address capture, region match lines
     - partition
     - set index to five SRAMs, address broadcast to every region entry
   * - 5
     - way hits, region hit, attribute word
     - partition
     - SRAM read, 4-way tag compare, region gather
   * - 6
     - bank output register
     - partition, east edge
     - way select, region priority, No Snoop resolve
   * - 7
     - merge input register
     - response merge, east strip
     - wire from the bank
   * - 8
     - attribute port register
     - response merge, east strip
     - bank-to-port steering

Miss path
---------

The miss path is timed around the miss-merge table's one-cycle loop, which
the specification's merge rule fixes. The misses offered in a cycle are
compared with all 16 walk entries, and a miss that matches nothing allocates
an entry that the next cycle's compare already sees. Everything that the take
decision drives in its own cycle belongs to the loop, so the loop is kept
inside the ``s2ac_miss_merge`` hierarchy, where one placement region can hold
it.

Each bank's miss queue is a shift register of 6 entries on the east strip.
Its two offer registers sit in the table as ``s2ac_miss_offer``, one instance
a bank. The take sets a take register beside the offers, which keeps the
taken head from being offered again and, at the next edge, pops the offer
head, moves the second offer register forward and sets a pull register,
which pops the queue in the cycle after. The queue's
shift, head select and clock-gate enables are driven from that register, and
the queue head reaches the offer registers with a whole cycle for the wire.
The table below follows a miss whose lookup took its bank slot at edge *s*.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Work ahead of the register
   * - *s* + 4
     - merge input register (miss or marker)
     - response merge, east strip
     - wire from the bank
   * - *s* + 5
     - miss queue entry and flag
     - miss queue, east strip
     - push, marker compare with every queue entry
   * - *s* + 6
     - offer register
     - miss-merge table
     - pull from the queue head, wire to the table
   * - *s* + 7
     - allocation staging, walk state, parking SRAM input, take register
     - miss-merge table
     - pair select, 16-entry compare, take, allocation
   * - *s* + 8
     - offer registers, pull register
     - miss-merge table
     - offer pop from the take register

The loop ends at registers, not at clock-gate enables. A gate's clock pin is
reached ahead of its registers by the tree below it, so an enable decided
late in the cycle loses that much, and the gate's own setup is three times a
register's. An allocation therefore writes the entry's number and the key
into allocation staging registers, one key for each half of the table, and
the entry's gate opens at the next edge from that staging register. Until
the entry holds the key, every reader of the entry (the compares, the walk
request and the read-out) takes it from the staging register, so each cycle
sees the keys that a direct write would give. The offer registers' gates
open from the take register, one edge after the take: a take that opened
them in its own cycle lost the gate's delay and setup after the tree, and
one that selected at their data inputs drove each offer's 110 register
inputs. A bank's misses are therefore taken at most every other cycle; the
pair select alternates between the two banks of a pair, so a pair still
takes one miss a cycle while both of its banks have one.

The queue flags its entries in the cycle in which the marker is in the merge
input register. The offer stage keeps the marker's domain and page for one
cycle and compares them with both offer registers in the next, which is the
cycle in which the table takes no miss from that bank. A miss that left the
queue in the marker's own cycle has landed in an offer register by then and is
flagged there. Without that compare such a miss would allocate a second walk
for the page that was just filled.

A flagged miss replays from the offer head, so the offer stage also holds the
bank's replay send register and its 4 replay credits. The read-out start is
decided in the table and charges its credit in its own cycle. A read-out is
given room when two credits remain after the cycle before, one for the
read-out and one for a flagged head that replays in the same cycle. The start
is not registered. With the count beside it, the start's path stays inside
the table's hierarchy and no longer crosses the east strip to the queues,
where it placed 111 ps short (record Top long paths). A registered start
would charge its credit a cycle late, and room would then need three credits,
or the 3-bit count would wrap and a replay would be lost.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup and hold uncertainty
     - Registers
   * - ``core_clk``
     - 943 ps
     - 5 ns
     - 30 ps and 8 ps
     - everything but the AHB-Lite slave
   * - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - 5 ns
     - 75 ps and 8 ps
     - AHB-Lite slave and its end of the handshake

The modes are ``func`` and ``shift``. In ``shift`` the constraints hold
``scan_en`` at 1 by case analysis, and in ``func`` at 0. OpenSTA passes no
rising clock edge through a clock gate whose SE pin is held at 1, so the
project's own timing scripts put that value on the SE pins of the scan flops
instead and leave the gates' SE pins free. Timing is signed off
at SS (0.63 V, 100 C) with maximum RC for setup and at FF with minimum RC for
hold, with 5% on-chip variation on cells and nets. The SRAMs have a typical
view only, so they are derated by 10% and their figures are estimates.

Each partition has its own clock tree, which the partition's timing views
carry in every arc. The top's tree therefore drives each partition's
``core_clk`` pin early by the partition's mean insertion delay at SS, so that
the partition's registers are clocked with the top's. Until the top's tree is
built, placement models this with a negative clock latency of the same value
on the partition pins. The SRAM clock pins hang on the nearest leaf of the
register tree. In the partition each SRAM clock pin gets a buffer of its
own, a copy of that leaf's buffer on the leaf's parent net, because the
pin's 25 fF on a shared leaf slowed the leaf's registers and the SRAM's
clock. The partition's tree is built of SLVT buffers, with leaf clusters of
at most 16 registers within 20 um.

The only crossings are the AHB-Lite register handshake (a request toggle and
an acknowledge toggle, each through ``s2ac_sync``, with held address, data and
read data) and the reset state of each domain synchronized into the other.
Each is bounded by ``set_max_delay -ignore_clock_latency`` of one period of
the receiving clock and has ``set_false_path -hold``.

Clock gates are instances of ``s2ac_clock_gate`` on register groups with a
common enable, with ``scan_en`` on their test input. At the top, the gates of
the miss-merge table's entries and offer registers drive their registers with
no buffer below them. The clock tree stage splits each into one ICGx4 gate
for each cluster of at most 16 registers within 24 um, and aligns the gates'
clock pins with the other registers. The table's match-and-allocate loop
starts at these registers and ends at the gates' enables, so a tree below the
gates would cost its delay twice in one cycle.

Sizes
-----

The first synthesis of the bank, with 24 region entries, gave about 13,100
cells against the requirements' estimate of 25,000. Each region entry costs
about 154 cells, so ``REGION_ENTRIES`` is set to 28, the most that the
requirements accept and the count nearest the estimate. The bank then
synthesizes to 13,724 cells and places at 14,195 cells (taps excluded). It
stays at about 55% of the estimate, because the ASAP7 library's complex
gates and the flop arrays of the valid and replacement state take fewer cells
than the estimate assumed. The top synthesizes to 39,327 cells of its own
against the estimate of 15,000 and the plan's 19,800. The excess is storage:
the fill and replay buffers of the distributor, six 72-bit records in each
miss queue and two more in its offer registers, the replay send registers,
the landing registers on the long wires, and the 32 comparators of 56 bits in
the miss-merge table. No function was padded or cut to move either figure.
The top's figure lies below the ceiling of 45,000 cells that the sign-off
command derives from the specification's planned 30,000. The top's figures
below are from the synthesis of commit aa409c2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized cells
     - Plan
   * - Bank partition, each
     - 13,724
     - 25,000
   * - Miss-merge table, offer stages included
     - 16,046
     - 6,000
   * - Distributor
     - 11,298
     - 4,500
   * - Miss queues, four
     - 7,152
     - 4,500
   * - Domain context cache
     - 2,041
     - 1,800
   * - Response merge
     - 1,306
     - 1,500
   * - AHB-Lite registers
     - 1,267
     - 1,500

Floorplan
---------

The partition's outline follows from its SRAMs and its routed cell area. The
second pass routed 2,757 um2 of cells and 45 um2 of taps, which at the
specification's utilization of 46% need 6,091 um2 of core beside the
3,511 um2 of the five SRAMs. The core is 99.63 x 96.12 um (356 rows of
0.27 um), which leaves 6,065 um2 beside the SRAMs, and with the 2.16 um
margin the die is 103.95 x 100.44 um, or 10,441 um2.

The SRAMs block M1 to M4 over their whole area, and M5, the partition's only
layer above them, runs vertically, so no horizontal wire can cross an SRAM.
All five therefore stand in one row along the north edge, and the band of
54.12 um below the row carries every wire between the west and east edges.
The tag SRAMs form two pairs. The west SRAM of each pair is turned to R180
and the east one mirrored to MX, so that the pins of a pair face one 6.2 um
channel, which holds the SRAMs' hold buffers and part of the tag compare.
The attribute SRAM closes the row at the north-east corner, mirrored to MX,
with its pins facing west across a 3.5 um column. In these orientations the
clock, enable and address pins of all five lie at the bottom of the row, a
few um from the register clock leaves in the band. The band holds the region
table in the west, the tag compare under the channels, and the resolve and
output registers in the east. Operations enter on the west edge and results
leave on the east edge, both below the row, and the clock, reset and scan
pins lie on the south edge. Soft blockages of 1.5 um keep global placement
off the rows beside each SRAM pin face, and every macro has a 1 um halo.

The band is sized against the wires that have to cross it. The second pass
stacked the tag SRAMs in a 2 x 2 cluster flush with the north and south core
edges, with a 12 um gap between its rows. In that pass's placement, 330
nets crossed the cluster's west boundary and 371 its east boundary, and all
of them ran through the gap, which the placer also filled with region-table
cells and their clock nets. A horizontal opening gives six M2 tracks in
each row of 0.27 um and one M4 track every 0.048 um.

.. list-table::
   :header-rows: 1

   * - Opening
     - Height (um)
     - M2 tracks
     - M4 tracks
     - Nets crossing
   * - gap between the tag SRAM rows, second pass
     - 12.0
     - 266
     - 250
     - 330 at the cluster's west boundary, 371 at its east boundary
   * - band below the SRAM row
     - 54.12
     - 1,203
     - 1,127
     - at most 593 across any vertical line in its placement

The top stacks the four partitions in one column with 6 um channels. A west
strip of 30 um holds the distributor and the request pins at mid-height, and
an east strip of 45 um holds the response merge, the attribute pins, the miss
queues, the miss-merge table and its three SRAMs (the domain context SRAM
between the two parking SRAMs, all with their pins facing east). A north
strip of 20 um holds the registered walker stage under the walker pins, and a
south strip of 28 um holds the AHB-Lite registers beside the clock, reset and
scan pins. The core is 189.11 x 435.51 um, a height-to-width ratio of 2.30
against the specification's 1.5 to 2.5.

Port budgets
------------

The top's budgets are the specification's, counted from the mean clock
arrival at the registers. Request inputs have 500 ps and the request ready
output 380 ps, like the other core-clock outputs. Attribute outputs have
380 ps, the walker links 350 ps in and 380 ps out, and the AHB-Lite ports
1.1 ns both ways. In shift mode every port has 2.5 ns. Scan ports carry no
traffic in functional mode and are held to the output budget of their chain's
clock, 380 ps for chains 0 to 22 and 1.1 ns for chain 23.

The partition's budgets come from the top's pipeline. The distributor's
bank-slot register launches ``op_*`` with about 60 ps of clock-to-output, and
up to 200 um of repeated wire adds about 130 ps. Allowing twice that for the
difference in clock arrival between the levels gives the top 400 ps of the
943 ps period, so ``op_*``, ``core_rst_n`` and ``scan_in`` have an input delay
of 400 ps and leave the partition 513 ps. The result path back to the merge
input register is the same length, so ``res_*`` and ``scan_out`` have an
output delay of 400 ps. Both ends of each of these paths are registers, so
the partition's share is far more than its own input and output stages need.

Power grid
----------

The specification's static drop of 3% per rail is shared as 1.5% in the
partition, from its M5 pins down to the rails, and 1.5% at the top, from its
M7 pins down to the partition pins and its own cells. At the typical supply of
0.7 V each share is 10.5 mV. Sign-off adds 4 mW for each 256x64 SRAM and
3 mW for each 128x64 SRAM to the power that their views already give, so the
grid is sized for about 7 mW (10 mA) for each SRAM. The rails on M1 and M2
are strapped on M5 every 5.4 um. Each SRAM carries its supply on M4 bars that
the M5 straps cross and reach by V4 cuts, so each SRAM is fed from at least
three straps. At the top, M6 and M7 straps every 10.8 um reach the
partitions' M5 pins and the top's own M5 straps.
