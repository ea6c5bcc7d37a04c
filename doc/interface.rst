S2AC interface
=============

S2AC answers every upstream DMA request from the four root-port transaction
layers with one 24-bit attribute word on the port that the request came in on.
The word gives the guest-physical page's memory type, permissions and the final
snoop and cacheability decision. This page specifies what you see at the ports
and registers, in enough detail to build a checker from it. The field positions
are also kept in ``rtl/s2ac_pkg.sv``.

Ports
-----

Every port except the AHB-Lite group and ``fabric_clk``/``fabric_rst_n`` is
sampled on the rising edge of ``core_clk``.

=====================  =====  =========  ==============================================
Port                   Dir    Width      Function
=====================  =====  =========  ==============================================
``core_clk``           in     1          core clock, 1.06 GHz
``core_rst_n``         in     1          core-domain reset, active low, asynchronous
``fabric_clk``         in     1          AHB-Lite clock, 400 MHz, asynchronous to core
``fabric_rst_n``       in     1          fabric-domain reset, active low, asynchronous
``reqN_valid``         in     1          request N (N = 0 to 3) is offered
``reqN_ready``         out    1          request N can be accepted
``reqN_data``          in     96         request word
``attrN_valid``        out    1          attribute word N is valid this cycle
``attrN_data``         out    24         attribute word
``walk_req_valid``     out    1          walk request or invalidation acknowledgement
``walk_req_ready``     in     1          the walker takes it
``walk_req_data``      out    72         walk request word
``walk_rsp_valid``     in     1          walk result or invalidation
``walk_rsp_ready``     out    1          S2AC takes it
``walk_rsp_data``      in     96         walk response word
``ahb_hsel``           in     1          AHB-Lite select
``ahb_haddr``          in     12         byte address within the register window
``ahb_htrans``         in     2          transfer type
``ahb_hwrite``         in     1          write
``ahb_hsize``          in     3          transfer size
``ahb_hwdata``         in     32         write data
``ahb_hready``         in     1          previous transfer has ended
``ahb_hreadyout``      out    1          this slave's transfer has ended
``ahb_hrdata``         out    32         read data
``ahb_hresp``          out    1          error response
``scan_en``            in     1          scan shift enable, 0 in functional mode
``scan_in``            in     24         scan chain inputs
``scan_out``           out    24         scan chain outputs
=====================  =====  =========  ==============================================

A transfer on a valid/ready link takes place on a rising edge at which both
valid and ready are high. The sender must hold valid and the word until then.
``attrN_valid`` has no ready, and the translation pipeline must take every word.

Request word
~~~~~~~~~~~~

=========  ===========  ==========================================================
Bits       Field        Meaning
=========  ===========  ==========================================================
9:0        tag          returned unchanged in the attribute word
49:10      page         guest-physical address bits 51 to 12
65:50      domain       stage-2 domain
66         no_snoop     PCIe No Snoop attribute of the request
67         allow        the domain allows No Snoop to be honored (used by revision A1)
69:68      access       0 read, 1 write, 2 atomic (read and write), 3 treated as atomic
85:70      requester    PCIe requester ID, not used by S2AC
95:86      reserved     ignored
=========  ===========  ==========================================================

Attribute word
~~~~~~~~~~~~~~

=========  ============  =========================================================
Bits       Field         Meaning
=========  ============  =========================================================
9:0        tag           the request's tag
11:10      type          memory type: 0 UC, 1 WC, 2 WT, 3 WB
12         snoop         1 when the access must be snooped
13         cacheable     1 when the access may be cached
14         read          read permission of the entry
15         write         write permission of the entry
16         perm_fault    the access type is not permitted
17         xlate_fault   the walker reported a translation fault for the page
19:18      size          0 4 KB page, 1 2 MB block, 2 1 GB block
23:20      reserved      always 0
=========  ============  =========================================================

Resolution
~~~~~~~~~~

The entry that answers a lookup holds the type, a snoop override bit, a
cacheable bit, the read and write permissions and a translation fault bit.
The attribute word is resolved from the entry and the request as follows
(base revision).

==============  ====================================================================
Field           Rule
==============  ====================================================================
honored         ``no_snoop and not snoop_override``
snoop           ``not honored``
cacheable       ``entry.cacheable and snoop and type is WT or WB``
perm_fault      ``not xlate_fault and ((access reads and not read) or (access writes and not write))``
xlate_fault     ``entry.fault``
==============  ====================================================================

A read access reads, a write access writes and an atomic access does both.
Revision A1 changes the first row, as section Revisions describes.

Walk request word
~~~~~~~~~~~~~~~~~

=========  ============  =========================================================
Bits       Field         Meaning
=========  ============  =========================================================
0          kind          0 walk request, 1 invalidation acknowledgement
1          context       walk only: the domain context is not cached, return it
5:2        walk_id       walk only: the number of the walk entry, returned with
                         the result
21:6       domain        walk only
61:22      page          walk only: guest-physical address bits 51 to 12
63:62      access        walk only: access type of the miss that started the walk,
                         as in the request, so 3 stays 3
71:64      sequence      acknowledgement only: the invalidation's sequence number
=========  ============  =========================================================

Fields that the kind does not use are 0.

Walk response word
~~~~~~~~~~~~~~~~~~

=========  ============  =========================================================
Bits       Field         Meaning
=========  ============  =========================================================
1:0        kind          0 walk result, 1 invalidate page, 2 invalidate domain,
                         3 invalidate all
5:2        walk_id       result only
21:6       domain        result, page and domain invalidation
61:22      page          result and page invalidation
63:62      size          result only: 0 4 KB, 1 2 MB, 2 1 GB, 3 treated as 4 KB
65:64      type          result only: memory type
66         use_default   result only: take the type from the domain context
67         snoop_ovr     result only: snoop override
68         cacheable     result only
69         read          result only
70         write         result only
71         fault         result only: translation fault, cached like any entry
72         ctx_present   result only: bits 75 to 73 hold the domain context
74:73      ctx_type      domain's default memory type
75         ctx_snoop     domain forces snooping
83:76      sequence      invalidation only: returned in its acknowledgement
95:84      reserved      ignored
=========  ============  =========================================================

S2AC ignores the fields that the kind does not use.

The entry written by a result takes its type from the domain context when
``use_default`` is set, and its snoop override is ``snoop_ovr or ctx_snoop``.
The context is the one that the walk entry read from the domain context cache
when the walk was issued, or, when the walk asked for it, the one that the
result returns. A result to a walk that asked for the context and has
``ctx_present`` clear takes the context as type UC with snooping forced, and
writes nothing into the domain context cache. A context returned to a walk
that did not ask for it is ignored.

Hit path
--------

A request accepted at rising edge *n* without contention has its attribute
word on the same port with ``attrN_valid`` high at edge *n* + 8. This is the
fixed slot in which the translation pipeline merges it. The latency is 8 core
cycles against the 9 that the requirements allow.

Each request maps to bank ``page[1:0] ^ page[3:2] ^ ... ^ page[15:14]`` and
to set ``page[9:2]`` in that bank. Each bank takes one operation a cycle, so
hits spread over the banks sustain four lookups a cycle. ``reqN_ready`` depends
only on registered state: each port buffers two requests. Responses carry the
tag, and the words of one port may return in another order than the requests.

Bank slots
~~~~~~~~~~

Each cycle each bank's input slot goes to the first of:

1. the head of the bank's fill buffer (a fill or an invalidation),
2. the head of the bank's replay buffer,
3. the ports whose oldest request maps to the bank, in round-robin order.

Two ports that pick one bank in the same cycle are served in round-robin order
and the loser waits in its buffer. Each bank keeps its own pointer, which is
port 0 after reset and moves to the port after each port that it grants. A
port's oldest request blocks the port's younger one. A fill takes two
consecutive slots of its bank, because the bank reads the set before it writes
the merged attribute word, so the distributor issues nothing to the bank in the
slot after a fill. An invalidation takes one.

In any one cycle at most one operation (a request or a replay) is issued for
each port across all banks, so that no two words meet on one attribute port.
A replay for port *N* therefore takes the cycle's slot away from port *N*'s own
request. When two banks hold replays for one port, the lower-numbered bank
goes first.

Revision B0 lets a lookup take a slot ahead of the fill buffer after three of
its operations in a row, as section Revisions describes.

Credits
~~~~~~~

The distributor holds 8 credits for each bank and issues a request to a bank
only while it holds one of that bank's credits. A request keeps its credit
until the lookup that answers it hits: a miss carries the credit through the
miss queue, the miss-merge table and its replay, and a replay needs no new
credit. So at most 8 requests of one bank are outstanding anywhere in S2AC,
and the bank's miss queue can never overflow. The credit returns when the
hit leaves the bank.

Misses, walks and replays
-------------------------

A lookup that hits neither the page cache nor the region table leaves the bank
as a miss record and waits in the bank's miss queue.

Each miss queue has 6 entries and two offer registers in front of them, from
which the miss-merge table takes its misses. The oldest offer register is the
head of the queue, and every rule below that names the queue or its head
covers the offer registers too. A miss moves from the oldest queue entry to
the offer registers when they held at most one miss at the last edge, one miss
a cycle, and it can be taken from them in the cycle after it moved. A miss
whose lookup took the bank slot at edge *s* (``op_valid`` sampled at *s*) is
in the queue from edge *s* + 5, in the offer registers from edge *s* + 6, and
taken at edge *s* + 7 at the earliest. A miss taken at edge *t* leaves the
offer registers at edge *t* + 1, so the bank's next miss is taken at edge
*t* + 2 at the earliest. The queue and its offer registers hold
at most 8 misses between them, because each miss holds one of its bank's
credits. The queue grows only in a cycle that begins with both offer
registers full, so its 6 entries never overflow.

The miss-merge table holds 16 walk entries. Each cycle it takes at most two
misses from the heads of the four queues. Each miss is compared with every
entry of the same domain and page that is waiting for its walk or its fill and
is not stale. A miss that matches is parked in the entry's segment. A miss that
matches nothing allocates the lowest free entry whose parking SRAM is not
being read in that cycle, is parked there, and the entry issues one walk. An entry allocated in one cycle is matched by a miss in the next, so
back-to-back misses to one page issue a single walk. A miss that finds no free
entry stays at the head of its queue.

Parked misses are held in two single-port 128x64 SRAMs, 16 slots for each walk
entry. Entries 0 to 7 park in the first SRAM and entries 8 to 15 in the second.
Each SRAM takes one access a cycle, and a read-out takes its SRAM first. The
first miss of a cycle is taken only when its SRAM is not being read, and the
second only when its slot lies in the other SRAM and that SRAM is not being
read.

When an entry issues its walk, it reads the domain context cache once and
keeps the context bits. On a context miss the walk request sets ``context``.
The context cache has 256 lines indexed by domain bits 7:0, so domains that
share those bits displace each other, and a domain invalidation clears the
line of its index. The order in which walk requests go out is free.

A walk result is combined with the entry's context into an entry attribute and
sent as a fill through the bank's fill buffer. A 4 KB result fills the page
cache, and a 2 MB or 1 GB result fills the bank's region table. The fill
carries a marker through the bank, which arrives at the table after the fill
has been written. A marker of a fill whose first slot is at edge *f* arrives
at edge *f* + 5. On its arrival every miss with the marker's domain and page
that bank *B*'s queue or its offer registers hold just after that edge is
flagged, and the walk entry's parked misses are read out one a cycle. This
includes a miss that moved into the offer registers at that edge. In the cycle
that follows the arrival the table takes no miss from bank *B*, and from edge
*f* + 6 the walk entry no longer matches. A miss that the table takes at edge
*f* + 5 or earlier is parked in the filling entry and read out with the
others.

Each read-out miss and each flagged miss that reaches the head of its queue is
replayed through its bank as a lookup. Both go through the bank's replay
buffer, and the flagged head goes first when both are ready. At most one miss
leaves a queue in a cycle, to the table or to the replay buffer. A flagged miss
needs no walk entry, and an unflagged miss at the head holds the flagged misses
behind it until the table takes it. The walk entry becomes free once its last
parked miss has been read out.

A replay normally hits. It misses when its page was evicted or invalidated
after the fill, and it is then an ordinary miss that keeps its credit.

Every response, first-time hit or replay, is resolved in the bank.

Invalidations
~~~~~~~~~~~~~

``walk_rsp_ready`` is low while 4 invalidations have been taken and not yet
acknowledged, and while the link's two-entry input buffer is full. An
acknowledgement counts once ``walk_req`` has transferred it.

Each bank's fill buffer has 4 entries, and the top counts their room. A word
leaves the head of the input buffer at the first edge at which its fill buffers
have room, which for a result is the fill buffer of its walk's bank and for an
invalidation all four. A result that is dropped needs no room. A word
transferred at edge *r* leaves at edge *r* + 1 at the earliest. An invalidation
enters all four fill buffers in the same cycle, behind the fills already there.
A fill or invalidation transferred at edge *r* takes its bank slot
(``op_valid`` sampled) at edge *r* + 5 at the earliest. An operation whose slot
is at edge *s* frees its room for a word that leaves the input buffer at edge
*s* + 2. Because the room returns this late, a fill buffer never holds more
than 2 operations at once.

============  ===========================================  ====================================
Kind          Bank                                          Walk entries and context cache
============  ===========================================  ====================================
page          clears the page-cache way with the domain     entries of the domain whose page
              and page, and region entries of the domain    lies in the same 1 GB block become
              that contain the page                         stale, the context cache is
                                                            unchanged
domain        clears every page-cache entry and the         entries of the domain become stale,
              region entries of the domain                  the context line of the domain's
                                                            index is cleared
all           clears every page-cache and region entry      every entry becomes stale, every
                                                            context line is cleared
============  ===========================================  ====================================

Only entries whose result has not yet arrived become stale. A walk is
repeated while invalidations that make its entry stale, page invalidations of
its domain and 1 GB block among them, arrive before its result, so its
requests wait until such invalidations stop. An entry whose fill has been sent
completes normally, because its fill reaches the bank ahead of the
invalidation. Clearing more than was asked is always safe. A stale entry is
not matched by later misses, which allocate a new entry. A stale entry's
parked misses are read out at once. A walk that was queued before its entry
became stale still goes out, and the entry stays allocated until its result
arrives, which is dropped without a fill or a context write. A stale entry
whose walk was not queued is freed once its parked misses have been read out.
The parked misses are replayed, miss again and start a new walk.

The acknowledgement, with the invalidation's sequence number, is sent on
``walk_req`` once the invalidation has left every bank and passed the response
merge. From then on no attribute word that was read before the invalidation
can reach a port. Acknowledgements take ``walk_req`` before walk requests, in
the order of the invalidations.

Page cache and region table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a 4-way, 256-set page cache and a 28-entry region table. A page
fill writes the way that already holds the domain and page, else the lowest
invalid way, else the pseudo-LRU way. A region fill writes the entry that
already holds the same block, else the lowest invalid entry, else the entry
that a round-robin pointer names. A 2 MB entry matches pages with the same
page bits 39 to 9, and a 1 GB entry pages with the same bits 39 to 18, in its
domain. When several entries match, the page cache goes before the region
table and the lower region entry before a higher one.

The pseudo-LRU state of a set is three bits, all 0 after reset. Bit 0 names
the half of the set to evict next (0 for ways 0 and 1, 1 for ways 2 and 3),
bit 1 the way within the lower half (0 for way 0) and bit 2 the way within the
upper half (0 for way 2). A lookup that hits the page cache, and every page
fill, touches its way: touching way 0 or 1 sets bit 0 to 1 and bit 1 to 1 for
way 0 or 0 for way 1, and touching way 2 or 3 sets bit 0 to 0 and bit 2 to 1
for way 2 or 0 for way 3. Invalidations do not change it. The region table's
round-robin pointer is 0 after reset and advances by one, wrapping after the
last entry, after each region fill that used it.

Every operation in a bank sees the effect of every operation that took an
earlier slot of that bank.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
two ports on one bank in one cycle           round-robin between the ports; the loser waits,
                                             and its word is late by the wait
a replay and a new request of one port       the replay goes first, the request waits a cycle
back-to-back misses to one page              one walk; the second miss is parked with the first
a fill against lookups to its page           lookups that took an earlier slot miss and are
                                             replayed; lookups in later slots hit
a miss in the offer registers or moving      the miss is flagged and replayed, and its page
into them when its page's marker arrives     gets no second walk
an invalidation against an outstanding walk  the walk entry becomes stale and its result is
                                             dropped; its parked misses walk again
an invalidation against a fill in flight     the fill is written first, then cleared; the
                                             acknowledgement follows both
an invalidation against a replay drain       replays that took a slot before the invalidation
                                             hit the old entry and leave before the
                                             acknowledgement; later ones miss and walk again
two misses on one parking SRAM               the second waits in its queue for a later cycle
a read-out against a miss on one SRAM        the read-out goes first
a walk result and an invalidation            in the order in which ``walk_rsp`` delivers them
a fill buffer without room                   the word waits at the head of the input buffer,
                                             and ``walk_rsp_ready`` falls once that buffer is
                                             full
===========================================  ==================================================

The order in which replays of one walk entry reach their port is free.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to word addresses listed here complete with OKAY. Any other
access gets the two-cycle ERROR response. An access starts in an address
phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high: NONSEQ and
SEQ are served alike and IDLE and BUSY are ignored, so ``ahb_htrans[0]`` is
not read. Registers marked core are held in
the core domain and reached through a toggle handshake, so their accesses take
several wait states. ID and STATUS answer with no wait state, except an access
that is held over the release of the fabric reset.

=======  ============  ======  ======  ===========  ==================================================
Offset   Name          Domain  Access  Reset        Function
=======  ============  ======  ======  ===========  ==================================================
0x000    ID            fabric  RO      0x5332_4143  identifies the block; writes are ignored
0x004    STATUS        fabric  RO      0            bit 0 CORE_READY: the core domain is out of reset
0x010    CONTROL       core    RW      0x1          bit 0 COUNT_EN: the counters count. Bits 31:1
                                                    read as 0 and ignore writes.
0x014    SCRATCH       core    RW      0            free for software
0x018    WALKS         core    RO      0            bits 4:0 walk entries in use
0x020    HIT_COUNT     core    RW      0            hits, replays included; a write clears it
0x024    MISS_COUNT    core    RW      0            misses; a write clears it
0x028    WALK_COUNT    core    RW      0            walk requests transferred on ``walk_req``; a
                                                    write clears it
0x02C    INVAL_COUNT   core    RW      0            invalidations taken; a write clears it
=======  ============  ======  ======  ===========  ==================================================

Counters wrap at 2\ :sup:`32`. An access to a core register while CORE_READY
reads 0 gets the ERROR response.

Resets
------

Each domain has its own reset, asserted asynchronously and released on its own
clock through a two-stage synchronizer. Two plain flops then retime the
synchronizer's output, and only their output resets the domain's logic
synchronously. An assertion can reach the synchronizer at any point of a
cycle, and without the retiming two flops of one live handshake could see it
in different cycles. Both clocks must run during a reset.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 20 ns, which is 8 ``fabric_clk``
cycles and 22 ``core_clk`` cycles. This covers the release synchronizers of
both domains with their retiming flops, the copy of each reset that is
synchronized into the other domain, and the reset pipeline of the banks. The
banks' logic is reset 5 core cycles after ``core_rst_n`` falls at the latest.
An address phase at or after the 5th rising edge of ``fabric_clk`` after
``core_rst_n`` falls finds the reset seen (STATUS.CORE_READY reads 0).

Core reset alone
~~~~~~~~~~~~~~~~

All core-domain state is cleared: the page caches, region tables, miss queues,
walk entries, domain context lines, pending acknowledgements, counters,
CONTROL and SCRATCH. Requests and walk results in flight are lost, so the
walker and the translation pipeline must be reset with the core domain. The
walker then drops every walk that it holds and every acknowledgement that it
owes, because S2AC reuses walk identifiers after the reset and keeps no stale
marks across it. A result of an earlier walk delivered after the reset would
be filled as the answer to a new walk with the same identifier. From at
most 3 core cycles after ``core_rst_n`` falls until its release, ``reqN_ready``, ``attrN_valid``,
``walk_req_valid`` and ``walk_rsp_ready`` are low. ``reqN_ready`` is sampled
high at the 8th rising edge of ``core_clk`` after the release of
``core_rst_n`` at the latest, and a request in the first cycle in which it is
high is accepted and served. An AHB-Lite access to a core register that is in
flight when the core reset is seen ends with ERROR, and core registers answer
with ERROR until STATUS.CORE_READY reads 1. An address phase at or after the
5th rising edge of ``fabric_clk`` after the release of ``core_rst_n`` reads
STATUS.CORE_READY as 1. ID and STATUS stay readable.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The AHB-Lite slave and both ends of the handshake are reset. An access in
flight is abandoned. Core registers keep their values and lookups go on
undisturbed. An access in the first ``fabric_clk`` cycle after the release is
served, to a core register with wait states. Because the slave's own
synchronized reset is still releasing then, such an access is held with
``ahb_hreadyout`` low until that reset has released, and is then performed.

Both together
~~~~~~~~~~~~~

Everything is cleared. After both releases the block behaves as after power-up.

Scan
----

``scan_en`` high shifts every scan chain by one bit a cycle of its domain's
clock. Chains 0 to 15 run through the banks (bank *B* holds chains 4 *B* to
4 *B* + 3), chains 16 to 22 through the top's core-domain registers and chain
23 through its fabric-domain registers. The reset synchronizers are not on a
chain. In functional mode ``scan_en`` must be 0.

Bank partition ports
--------------------

``s2ac_bank`` is hardened once and placed four times. Its ports are listed
here for integration.

====================  =====  ======  ================================================
Port                  Dir    Width   Function
====================  =====  ======  ================================================
``core_clk``          in     1       core clock
``core_rst_n``        in     1       synchronized core reset, active low, synchronous
``op_valid``          in     1       an operation takes this cycle's slot
``op_kind``           in     3       lookup, fill page, fill region, invalidate page,
                                     domain or all
``op_data``           in     72      operation word
``res_valid``         out    1       a result leaves the bank this cycle
``res_kind``          out    2       hit, miss, marker or invalidation done
``res_data``          out    72      result word
``scan_en``           in     1       scan shift enable
``scan_in``           in     4       scan chain inputs
``scan_out``          out    4       scan chain outputs
====================  =====  ======  ================================================

The operation word holds the page in bits 39:0, the domain in bits 55:40 and a
16-bit field in bits 71:56. For a lookup the field holds the tag (9:0), the
port (11:10), ``no_snoop`` (12), ``allow`` (13) and the access type (15:14). For
a fill it holds the entry attribute (6:0: type, snoop override, cacheable,
read, write, fault), the block size (7: 0 for 2 MB, 1 for 1 GB) and the walk
identifier (11:8). A result leaves exactly 4 cycles after its operation was
presented (``op_valid`` sampled at edge *n*, ``res_valid`` sampled at edge
*n* + 4). A hit carries the attribute word in bits 23:0 and the lookup's
operation word above it, so the port is in bits 67:66. A miss carries the
lookup's operation word unchanged. A marker carries the fill's operation word,
so its page, domain and walk identifier (bits 67:64) are where the fill had
them. An invalidation done carries the invalidation's word, which the top
does not read. ``op_kind`` values 6 and 7 are reserved and must not be sent. A fill's second slot is the slot after its own, which the
distributor leaves empty. The marker leaves 4 cycles after the fill's first
slot.

Revisions
---------

S2AC is delivered in two revisions. The base revision follows every rule
above. The ECO revision adds revision A1 in the bank partition and revision B0
at the top, and changes nothing else: ports, words, registers, resets, the
8-cycle hit latency and every other rule stay as they are.

Revision A1
~~~~~~~~~~~

Revision A1 honors a request's No Snoop hint only when the domain allows it
and the entry's memory type is UC or WC. The first row of the resolution
table becomes

``honored = no_snoop and not snoop_override and allow and type is UC or WC``

and the other rows stay as they are, so ``snoop`` is still ``not honored`` and
``cacheable`` is still ``entry.cacheable and snoop and type is WT or WB``. The
table gives both revisions' decision (``c`` stands for ``entry.cacheable``).

========  ==============  =====  ========  ==============  ==============
No Snoop  snoop override  allow  type      base snoop,     A1 snoop,
                                           cacheable       cacheable
========  ==============  =====  ========  ==============  ==============
0         any             any    UC or WC  1, 0            1, 0
0         any             any    WT or WB  1, c            1, c
1         1               any    UC or WC  1, 0            1, 0
1         1               any    WT or WB  1, c            1, c
1         0               0      UC or WC  0, 0            1, 0
1         0               0      WT or WB  0, 0            1, c
1         0               1      UC or WC  0, 0            0, 0
1         0               1      WT or WB  0, 0            1, c
========  ==============  =====  ========  ==============  ==============

The allow bit is bit 67 of the request word and travels with the lookup, so
it is read from each request and never stored in an entry. Two requests to
one page with different allow bits therefore get different words from the
same entry. The rule applies to every word that a bank resolves, a page-cache
hit, a region-table hit or a replay alike, because every response is resolved
in the bank. The type is the entry's final type, after ``use_default`` has
taken it from the domain context. No other field of the attribute word
changes.

Revision B0
~~~~~~~~~~~

In the base revision the head of a bank's fill buffer always takes the bank's
slot, so a steady stream of fills and invalidations keeps every lookup out of
the bank. Revision B0 counts, for each bank, the operations that the fill
buffer has issued to it in a row. Fills and invalidations count alike. A
fill's second slot neither counts nor ends the row, and any other slot that
the fill buffer does not take ends it.

After three operations in a row, the fill buffer sits out the bank's next slot
that is not a fill's second slot. That slot goes to the replay buffer's head
and then to the ports in round-robin order, as if the fill buffer were empty,
so credits, the rule of one operation a port in a cycle and the lower bank's
replay first all hold unchanged. The slot stays empty when no lookup can take
it. The fill buffer's next operation then starts a new row in the slot after
it. Nothing is ever issued into a fill's second slot.

Three fills therefore take six slots and a waiting lookup the seventh. The
table shows four fills to one bank, the first issued after a slot that the
fill buffer did not take, while a request to the bank waits.

====  =======================  ======
Slot  Operation                Count
====  =======================  ======
1     fill 1                   1
2     second slot of fill 1    1
3     fill 2                   2
4     second slot of fill 2    2
5     fill 3                   3
6     second slot of fill 3    3
7     the waiting request      0
8     fill 4                   1
9     second slot of fill 4    1
====  =======================  ======

The count is the value after the slot. A request that waits *d* slots for its
bank has its word on its port *d* cycles after the edge *n* + 8 of an
uncontended hit, as in the base revision. If the request is to
the page that fill 4 writes, it misses and is replayed after fill 4's marker,
like every lookup that takes a slot ahead of its page's fill. Three
invalidations take three slots and a waiting lookup the fourth, and a fill,
an invalidation and a fill take five slots and a lookup the sixth.

==========================================  ===================================================
Case                                        Outcome in revision B0
==========================================  ===================================================
fills to one bank and a waiting lookup      three fills, then the lookup, then the next fill
fills to one bank and no lookup that can    the seventh slot stays empty, and the fourth fill
take the slot                               takes the eighth
fills to one bank, a replay and requests    the replay takes the seventh slot, and the
                                            requests wait for the next slot that the fill
                                            buffer sits out
fills to one bank and only requests         the seventh slot stays empty
without a credit for the bank
an invalidation behind three fills          it waits one slot, and its acknowledgement can
                                            come one cycle later
==========================================  ===================================================

A fill at the head of the fill buffer therefore waits at most one slot for
lookups, besides the second slot of the fill ahead of it, and a lookup that can
be issued waits at most six slots for fills. Fills never starve. The walker
sees the change only in the timing of ``walk_rsp_ready`` and of the
invalidation acknowledgements.
