# S2AC

S2AC is the stage-2 attribute cache of one root complex of a server IOMMU.
For every upstream DMA request from the four root ports it looks up the cached
stage-2 attributes of the guest-physical page (memory type, snoop override,
cacheability, permissions), resolves the request's PCIe No Snoop hint against
them, and returns a 24-bit attribute word in a fixed slot 8 cycles later.
Misses to one page are merged into one walk, walker results are filled and the
waiting requests replayed, and invalidations are acknowledged once no older
word can reach a port. It is built in ASAP7 at 1.06 GHz as one top level,
`s2ac_top`, around four copies of one hardened bank partition, `s2ac_bank`,
with 23 SRAM macros.

![Routed bank partition, SRAMs in one row](runs/s2ac_bank_route.png)

## Status

S2AC is not signed off. The partition `s2ac_bank` is: its whole `signoff`
run with `--record` ends SIGNOFF PASS with 29 checks passed (flow of commit
4f37eda, `runs/bank_floorplan.rst`), with setup +17.4 ps at SS, hold +7.3 ps,
routed utilization 46.4% and a die of 10,216 um2; rebuilt from a clean
build folder on a new machine (flow of 58dc4ad, the same partition flow),
it repeats those figures and its four views byte for byte, and its whole
sign-off run ends SIGNOFF PASS again (`runs/bank_floorplan.rst`, section
Rebuilt on a new machine). The top is not. With
its outline at a height of 1.7 times the width, the table's region as tall
as its SRAM stack and filled to 50%, it places at +0.9 ps on the closed
partition's views (run of 3356e77, `runs/top_wide.rst`; -36.9 ps at 2.0 on
5a11da1). With the scan chains balanced again (placement of 7cbf457,
+2.1 ps, every floorplan and scan check passing) its tree stage ends at
-32.2 ps of setup and +5.5 ps of hold on placement parasitics, and global
routing, with M4 to M7 left nearly whole, ends without overflow at
-66.4 ps, and at -74.3 ps with -16.8 ps of hold after `repair_design` on
the global routes (run of 989ce39). Timing repair is left to the ECO stage
on the routed database. Detailed routing of the tree of 7cbf457 left
41,358 markers after its first iteration and 21,192 after its second. Its
cause was the placement: the buffers that timing-driven global placement
keeps join no placement region, so they lay piled on the table's own cells,
whose densest 10 um bins held 89% cell area and 3,626 pins (the partition's
at most 54% and 1,789). The flow now has them join their regions and the
placer spread them again, with every region at 40% (commit f94eec4,
`runs/top_density.rst`): no bin is above 51%, and detailed routing of the
variant spread again without timing left 25,219 markers after the first
iteration, 4,825 after the second, 3,853 after the third, 319 after
the fourth, 110 after the eleventh and 67 after the sixteenth, all on M4
and M5; the router had no bound at the top and was stopped there, so no
database was written. The spread costs timing: -29.4 ps
placed, -67.7 ps after the tree and -100.5 ps on a first global-route pass
(f94eec4). Padding now leaves the offer registers early (e4acca1), which
mends the offer side of the table's loop but leaves the tree at -70.3 ps
on the loop's staging side. The route stage, now bounded at sixteen
iterations, routed that tree to 54 markers and wrote the top's first
routed database since the floorplan by data flow (`runs/top_route.rst`):
51 markers are rectangle-only markers on eleven clock nets of the wide
trunk rule, and the extracted database reads -120.8 ps of setup and
-27.5 ps of hold. The ECO stage now routes the marked nets again on the
default rule, which is not yet shown to mend them: the re-route alone, in
a scratch session, rose to 1,370 markers at 80% of its first detailed
iteration and was stopped. Its setup repair on that database took -120.8 to -83.0 ps in
62 minutes over 807 endpoints, went past its bound of 300 iterations and
was stopped before routing; at the top it now works on the worst endpoint
only, the kind of bound that ends the repair after the tree (6febad5), not
yet run on a routed top. Synthesis now maps the table's compare and allocation logic
for delays of their own, which takes the tree to -49.6 ps with half the TNS
(commit 8806e2c), and repair may size the scan flops to drive 2 to 4, which
takes it to -38.0 ps and TNS -3,864 ps (commit 07990a1, both in
`runs/top_loop_mapping.rst`); neither tree is routed. Both units are now mapped after
delay-oriented restructuring (abc's SOP balancing, commit 506e812,
`runs/top_loop_logic.rst`): the top places at -0.1 ps with 1,617 fewer
cells, its tree ends at -31.9 ps with a TNS of -492 ps, and the route
stage's global routing ends without overflow at -31.9 ps, TNS -922 ps and
-7.2 ps of hold, against -35.1 ps after the tree and -42.1 ps on global
routes for the flow before it, rebuilt on the same machine. The worst path
left runs from a staging key register to a state register, whose clock
branches part near the root: their late arrivals differ by 16.5 ps, but the
5% on-chip variation on about 300 ps of unshared branch each puts them
55.6 ps apart in the path's timing. Two changes of the table's logic itself were tried
and not kept: its two takes side by side in the RTL (proved equivalent to
the frozen RTL) placed at -34.4 ps, and the compares mapped with the table
as one unit at -127.3 ps. The route stage on the kept tree left 20,475
markers after its first detailed iteration in 29.5 minutes, 2,389 of the
shorts on M6 and M7; it ran only that far (a first start was ended by the
out-of-memory killer beside CI, since the top's detailed routing needs
32 to 40 GB). Four changes
since, judged at the tree and on global routes (`runs/top_tree_rules.rst`):
the clock trunk's rule doubles only the spacing now, since the kit's deck
bars the double width (rules M4.W.3 to M7.W.3) and every rectangle-only
marker of the routed top lay on it; the global router assigns layers by
resistance, which takes one global-route pass from -85.0 to -58.7 ps with
the same overflow; bulk hold chains stand on the short path instead of the
endpoint's pin, which takes the tree to -35.1 ps (TNS -3,519 ps) and that
pass to TNS -12,619 ps; and routing the clock on M6 and M7 alone was tried
and dropped, because its nets then overflow by 116,728. Two more were tried
and not kept: the distributor mapped for 450 ps, which placed at +1.7 ps,
the first placement on the closed partition's views to meet timing, but
whose tree ended at -82.7 ps; and hanging the partition feeds again on
their measured arrival, which took that tree to -51.5 ps but its global
routes from -83.3 to -89.7 ps (`runs/top_tree_rules.rst`). With the two
bug fixes of 345c33e the top was laid out again from synthesis (flow of
b1ba66c, `runs/top_mended.rst`): it places at +1.4 ps, its tree ends at
-33.8 ps (TNS -704 ps) and the route stage's global routes at -35.6 ps
(TNS -979 ps, hold -9.1 ps) without overflow. The request ports now lead:
their input budget counts from the registers' mean clock arrival, and the
port entry registers sit behind gates hung early. A clock branch of its own
for the loop's registers, in two forms, and the port entry gates hung at
their registers' time were tried at the tree and not kept. The top's route
stage, run alone at 11 threads, routed it to 4 markers in sixteen iterations and 79
minutes of detailed routing (20,571 after the first), and the extracted
database reads -73.2 ps of setup and -23.7 ps of hold before the ECO
stage, whose sizing and 420 hold buffers take it to -11.6 ps and +8.0 ps
before it routes the changed nets; that routing stopped on a pin without
an access point (DRT-1231) and wrote no database. The partition
clock pins end the tree stage 120 to 210 ps after their wanted arrival,
because the hang counts neither the feed wire nor the buffers that the
clock net repair puts on it. The routed top of
e4acca1 passes the floorplan and scan check, the scan shift and the
project's IR check (1.17%, `runs/top_route.rst`); its flat timing with
the closed partition reads -120.8 ps of setup and -26.8 ps of hold at SS,
and 139.2 ps of skew over every level, most of it between the partition
copies, whose clock arrivals lie 69.4 ps apart once routed. Every miss is
listed in `signoff/pending` with its figure.

RTL freeze is declared at commit 1afcbd9, which retimes every reset
synchronizer's output through two plain flops (review finding R19). Later RTL
changes need a reason from a report, a review finding or a failing test.
Four have been made since for the top's timing, and two bug fixes. Two offer
registers for each miss queue inside the miss-merge table take the queues'
pops out of the table's one-cycle loop (commits 09001d6 and aa409c2, review
findings R20 and R21, record Offer stage in front of the miss-merge table).
The table selects each pair's match vector by an AND-OR instead of a
multiplexer (commit fac4dab), because synthesis's operator sharing moved the
multiplexer in front of the 16 compares and put the key select back into the
loop (record Top placement with parallel match and landed scan inputs).
An allocation writes allocation staging registers, from which the entry's
clock gate opens one edge later, and each key compare is a module of its
own (commits cb6b8b5 to 3524fdd, record Allocation staging in the
miss-merge table), because setup repair after the top's tree stopped on the
entry gates' enables, which the loop decided late. A take register in each
offer stage pops the taken head at the next edge (commit 5a11da1), because
the offer gates' enables then stood at the loop's end; a bank's misses are
taken at most every other cycle since. The two bug fixes came with tests that fail
before them (commit 345c33e, record Register slave after power-up and
order on walk_req): the register slave's reset kept a deferred access by
its own value, so a power-up state held `ahb_hreadyout` low through both
resets and then performed an access from unreset fields, and the walk
request buffer let a walk request in behind the presented one, ahead of
acknowledgements that became due. A deferral is now bounded to three reset
edges, and a walk request enters only as the presented word. The pipeline model of the protocol
takes a head in one cycle and pops it in the next since commit 8eda9aa, and
all seven model runs pass with it (1,490,664 states for the pipeline model,
8,530,704 with three credits in 108 s, `doc/protocol.rst`). The bench's
power-up resets now fall 50 ps after time zero (commit 1cf83c0), because a
reset low from time zero has no falling edge and the two-state simulator then
applied the synchronizers' asynchronous clears one edge late, which failed
gate-level simulation from random start states. Its directed offer-stage
tests came after the freeze with the offer registers (from commit 5023f6d),
and one more phase (commit a2146ba) puts four replays of one bank into its
replay buffer against fills, so the last slot of the distributor's replay
buffers is loaded again under the take register's spacing. The top's line
coverage is back at 99.61% (1,024 of 1,028 lines, branches 99.49%) in a
design, bench and coverage run of a2146ba, against 99.42% before it, and
reads 99.61% (1,027 of 1,031) and 99.49% with the bug fixes (run of
345c33e at 4 jobs, mutants 27 of 30 and 19 of 20 with the same four
survivors).

The ECO revision (revision A1 in the partition, B0 at the top) is kept as
patches in `eco/` and built from a copy by `make eco-src`. Its bench patches
pass all twelve runs with coverage and mutants at both levels. ECO A, one
script run on the closed partition, signs off: SIGNOFF PASS with 30 checks
passed, equivalent to the synthesis of the patched RTL, 4 cells disturbed
against 150 (flow of b582e20, `runs/eco_revision.rst`,
`runs/equivalence.rst`). ECO B has its script; its edit alone has run on a
routed top, not yet its stage's routing and repair.

The test command, `make ci`, runs the bench, coverage and mutants of both
revisions at both levels. It ends with 20 passed and 0 failed on a clean
clone of commit f724904 with an empty HOME, in 47 minutes at 4 jobs held
to four cores (48 minutes on 28aab7f beside an 8-thread route run). On a clean clone of be29df4, the
restructured synthesis of the table, it again ended with 20 passed and 0
failed, in 47 minutes held to four cores while a route run and a sign-off
run used the rest of the machine. Without
a core limit it took 21 minutes on 13666ce (`runs/ci_eco.rst`). Later
commits change the top's placement and padding settings, the target
check's landing-flop walk (now in `scripts/scan_nets.tcl`) and add the
target check's top fault test (`make check-landing-fault`, which the
sign-off target runs and CI does not). CI also runs the power-up check in
both revisions with its fault test, the reset check on a netlist, and the
placement check on a placement whose registers behind clock gates get no
clock edge (`make check-unclocked-fault`): on a clean clone of cd41b99 with
an empty HOME it ended with 24 passed and 0 failed in 37 minutes held to
four cores, the last eleven minutes beside a route run.
The project's CI service ran `.ci/run` on commit c9fd854 and passed in 1,051 s; its log is not kept in
the repository, so its counts are not given here.

The figures below come from the runs in `runs/index.rst`. Bench, coverage
and mutant figures are from the CI of f724904, which includes the bench's
fill burst phase (commit f63aa3f); flow and
sign-off figures name their run. The SRAMs have typical views only, derated
by 10%. `signoff` judges both levels; the project's own checks cover what it
does not trace (scan chains, the IR split between levels, flat timing).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit latency at most 9 core cycles | 8 cycles (`bench_hit_latency_cycles`) | bench, workload run; sign-off runs of both levels | met on RTL |
| Four lookups a cycle on hits spread over the banks | 4.0 (`bench_lookups_per_cycle`) | bench, workload run | met on RTL |
| Gate-level simulation from random start states | partition: 24 of 24 runs pass on both netlists; top: 24 of 24; top with the bug fixes: 12 of 12 on the synthesized netlist, no final netlist yet | sign-off runs of 4f37eda (partition) and 1cf83c0 (top); `--only gatesim` on the synthesis of 345c33e | met on the synthesized netlist |
| Line and branch coverage at 90% | bank 100% and 98.75% in both revisions; top 99.61% and 99.48% (base), 99.61% and 99.49% (ECO revision) | coverage, both levels and revisions (CI of f724904) | met |
| Mutants (85% and 70%) | bank 93.3% and 95.0%; top 90.0% and 90.0%, in both revisions | CI of f724904 | met |
| Port budgets (500, 380, 350/380, 1,100 ps) | constraints pass the early check at both levels | CI early checks | met in constraints |
| Partition utilization 46% | 46.4% routed (own check, 45% to 47%) | partition of 4f37eda | met |
| Channels at most 10 um, top ratio 1.5 to 2.5 | 6.02 um, 1.69 (die 274.48 x 463.59 um) | placement of 3356e77 | met |
| SLVT at most 32% of cells | bank 7.60% routed, top 6.18% of the routed top with its partitions | second pass; own SLVT check on the routed top | met |
| Placed func-mode WNS at SS within -47 ps | bank +19.2 ps (975d7b4); top +1.4 ps on the closed partition's views (b1ba66c, with the bug fixes; -0.1 ps on 506e812) | placements of both levels | met |
| Setup and hold after routing, every mode and corner | partition +17.4 ps setup at SS, +7.3 ps hold (sign-off of 4f37eda); top -625.7 ps and -292.2 ps (sign-off), -443.8 ps and -87.2 ps at FF in the flow's final report of cfead5d | sign-off runs of both levels; top run of cfead5d | open |
| Clock slew and port register skew | partition met (sign-off of 4f37eda); top skew 147.5 ps (limit 47.15) | sign-off runs of both levels | open |
| Detailed routing without violations | partition none after seven iterations and the timing ECO (4f37eda); top 4 after sixteen iterations (M5 spacing to the supply straps), database written | second pass; route stage of the top with the bug fixes (9b67dc9, `runs/top_mended.rst`) | open at the top |
| DRC and LVS | partition clean in sign-off of 4f37eda (the deck ran on 36 of 110 windows); top 15 of 18 rules failing and 1,331 shorts | sign-off runs of both levels | open |
| Static IR drop at most 1.5% per level, 3% in all | partition passes sign-off's IR check (second pass) and the own check (0.72%); top 9.73% on VSS in sign-off (run of 1cf83c0), 2.09% in the own check of the top of cfead5d, 1.17% (VDD and VSS) in the own check of the routed top of e4acca1, 1.53% at its partition pins with the partition's own | sign-off runs; own IR check | open at the top |
| Sign-off of both levels | partition SIGNOFF PASS, 29 passed (4f37eda), its ECO A revision SIGNOFF PASS, 30 passed (b582e20); top SIGNOFF FAIL, 19 passed (1cf83c0) | whole runs with `--record` | open |
| Flat timing in both modes at SS and FF | func -73.2 ps setup and -28.6 ps hold at SS, -24.0 ps hold at FF; shift -28.6 ps hold at SS and -24.0 ps at FF, every one of 25,028 registers clocked; skew over every level 200.9 ps at SS | flat timing of the routed top with the bug fixes before its ECO stage (route stage of 9b67dc9, `runs/top_mended.rst`) | open |

Closed: the specification and its protocol model check, the full-size RTL of
every unit, the self-checking bench (twelve runs, all passing, with directed
phases for every case of the second plan review), coverage and mutants in
CI, the constraints of both levels and modes, scan stitched by placement with
a buffered scan enable, clock trees at both levels with the partition pins
aligned to the partition's own insertion delay, global routing without
overflow at both levels, GDS and hand-off views (LEF, one Liberty per corner,
each written in a session of its own), whole sign-off runs of both levels,
flat timing, and the project's own checks (floorplan and scan targets,
four-state reset, power-up, reset retiming, scan shift, SLVT share, IR
split, flat timing), each shown to fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- The top's clock tree and repair. On the placement of 7cbf457 the tree
  stage ends on its own with registers at 405.1 to 522.3 ps at SS in 10 to
  15 levels, setup -32.2 ps and hold +5.5 ps against an 8 ps margin, with
  LVT clock gates, the fill arbitration's second-slot registers clocked
  100 ps early, setup repair on the worst path (this OpenROAD's iteration
  limit ends only one endpoint's passes), chains of setup repair's buffers
  removed, and hold chains inserted in bulk ahead of the tool's repair
  (`runs/top_tree_repair.rst`, `runs/top_wide.rst`). The paths left are the
  table's loop. The sign-off figures in the table above are from the run of
  1cf83c0.
- The top's routing. At a height of 1.7 a first global-route pass
  overflows 704 edges (29,884 at 2.0 with the table in a column 38 um
  wide), and the route stage's global routing none, at -66.4 ps. One
  adjustment of 0.25 on every layer had removed the overflow by detours on
  M2 and M3 (-157.7 ps) and left 37,835 markers after the first iteration
  of detailed routing; M4 to M7 now keep nearly all their tracks. Repair
  on the global routes made setup and hold worse once the repaired nets
  were routed again, so timing repair is left to the ECO stage. Detailed
  routing of the tree of 7cbf457 (route stage of 989ce39) left 41,358
  markers after its first iteration and 21,192 after its second, because
  the placer's own buffers lay piled on the table's logic. With them spread
  in their regions at 40% (f94eec4, the variant spread without timing)
  the second iteration leaves 4,825 markers, the third 3,853, the
  fourth 319, the eleventh 110 and the sixteenth 67, all on M4 and M5,
  whose cause is not found yet; the router had no bound and wrote no database, so the top's
  markers, extracted timing, IR and sign-off on this floorplan
  are open (`runs/top_density.rst`).
- The top's timing: the table's loop, from the offer registers through the
  16-entry compare to the table's state, staging and parked-entry
  registers, misses by 67.7 ps after the tree of the spread placement.
  Padding lifted the offer registers' branches above their gates, so they
  launched the loop 71 ps after the state register it ends at; padding now
  leaves them 70 ps early (commit e4acca1), since their own inputs have
  387 ps to spare. That took the offer side to -41.3 ps and the total
  negative slack from -16,588 to -12,441 ps, and the worst path moved to
  the allocation staging registers (-70.3 ps), which both start and end
  the loop, so no skew mends it (`runs/top_density.rst`). With the
  table mapped after restructuring (506e812) the loop misses by 31.9 ps
  on the route stage's global routes (TNS -922 ps), from a staging key
  register to a state register whose clock branches part near the root;
  5% on-chip variation on about 300 ps of unshared branch each costs that
  path 55.6 ps, so the next step is to hang the loop's registers under one
  deeper branch of the tree (`runs/top_loop_logic.rst`). Attempts on the
  loop so far: the offer stage, allocation staging, parallel match and
  AND-OR selects in the RTL, mapping for the loop's own delay, padding the
  offer registers early, hold chains off the long paths, and restructuring
  before the mapping; the loop has not met timing on any global route.
  With the bug fixes (flow of b1ba66c) the global routes read -35.6 ps,
  led by the request ports, whose input budget counts from the registers'
  mean clock arrival while the port entry registers sit behind gates hung
  early; the loop reads -25.2 ps there. A clock branch of its own for the
  loop's registers, with and without the loop's gates, and the port entry
  gates hung late were tried at the tree and not kept
  (`runs/top_mended.rst`).
- The top has not been signed off with the bug fixes of 345c33e: its
  route stage wrote a routed database with 4 markers, which reads -73.2 ps
  of setup and -23.7 ps of hold extracted, and its ECO stage repairs that
  to -11.6 ps and +8.0 ps before routing, but its detailed routing stopped
  at its third iteration on a pin without an access point (DRT-1231) and
  wrote no database. Flat timing of the route stage's database clocks all
  25,028 registers in both modes and reads -73.2 ps setup and -28.6 ps hold
  at SS. The ECO stage's routed result,
  its final report,
  flat timing in both modes (with the registers behind clock gates now
  timed in shift mode), its sign-off run and the ECO B script on a routed
  base of that RTL are open.
- The top's IR drop (VSS 9.73% in sign-off, run of 1cf83c0). Its cause was
  found: the partition grid's 1.0 um halo left the channels' top-row rail
  without a via stack to the straps. The grid halo is now 0.5 um, and the
  own check at placement fell from 372 to 25 mV on VSS, but it still fails
  (VDD 4.17%) at BUFx24 repeaters on `scan_en`, which it counts as
  switching. On the routed top of e4acca1, whose M6 and M7 pairs stand at
  half pitch, the own check passes: VDD and VSS 1.17% against the 1.5%
  share, 1.42% and 1.53% at the partition pins against 3.0%
  (`runs/top_route.rst`, section Own checks of the routed database). No
  sign-off run has judged that grid.
- The top does not use the timing ECO stage (`flow/eco.tcl`) yet. On the
  partition it closed the routed database: extraction in a session of its
  own, repair by sizing and hold buffers, buffers on tie nets removed, and
  the 106 changed nets routed to no markers in 30 minutes at 8 threads (run
  of 4f37eda).
- ECO B (`eco/s2ac_top_eco_b.tcl`) adds the eight count flops and a view of
  each fill buffer's head for the arbitration, and copies the logic that
  then still differs from the ECO revision's synthesis. No routed top of the
  current base exists, so it was tried on the newest top with a clock tree,
  edit and legalization only (commit 9d24dcd, `runs/eco_b.rst`): it is
  proved equivalent to the synthesis of that top's RTL with the B0 patch,
  keeps pins, outline and clock tree, and disturbs 75 cells against 300.
  The eight flops lengthened four of the seven core chains, so the chains
  differed by two flops where the target check allows one; the script now
  moves registers between chains, each to a place under 1 um away, until
  they differ by at most one (edit alone on the tree of e4acca1: 1,402 to
  1,403 flops, `runs/eco_b.rst`). The same edit on the routed top of
  e4acca1 passes the target check (26 of 26) and the scan shift simulation
  on its netlist with ECO A's partition netlist (`SCAN SHIFT PASS`;
  `runs/eco_b.rst`, section On the routed top of e4acca1). The stage's
  repair and routing have not run on it.
- The top's whole sign-off run is still on the first pass's partition
  views; the top of cfead5d is built on the second pass's views but has no
  sign-off run.
- CI on four cores misses its 20-minute aim. With the ECO revision's bench,
  coverage and mutants at both levels beside the base revision's, it takes
  47 to 48 minutes held to four cores (7deba0b, 28aab7f, f724904), where the base
  revision's CI alone takes 32.
  Without a core limit at 4 jobs it took 21 minutes on 13666ce, beside an
  8-thread flow run (`runs/ci_eco.rst`).
- `make signoff` has not been run from a clean checkout to its end. In a
  fresh clone it repeated the partition's second pass exactly through three
  iterations of detailed routing and was stopped for lack of time (the
  whole target takes about six hours on 8 threads).
- The sizes: the partition is 14,320 placed cells against the estimate of
  25,000 and the top 39,327 synthesized cells (commit aa409c2) against
  15,000, as the plan's section Sizes explains.
- Weaknesses found and not yet mended: four surviving mutants of the top
  (the offer stage's marker key gate clocked inverted, which no rising-edge
  test can tell apart; the never-reset first stage of a reset synchronizer;
  a fill-push term of bank 3's fill buffer; a constant bit of the bank's
  replacement-update compare); the directed offer-stage tests bring a
  registered read-out start's credit count to wrap but do not lose the
  replay, so only the random `mixed` run catches that variant; under B0 the
  fill buffer sits out the slot after three fill operations even when no
  lookup waits for it, which costs one slot in seven of a fill stream.
- Dead slots in the distributor's fill buffers. A fill credit spends five
  cycles outside its bank's fill buffer after its entry issues (return
  register, credit landing register, counter, send register, landing
  register), and the head issues in every cycle but a fill's second slot
  (and, under B0, one slot after three fills). Holding three entries would
  need two issues within the five cycles before, which leaves only two of
  the four credits, so the buffer holds at most two entries in either
  revision. A scratch exhaustive search of one bank's credit loop, not kept
  in the repository, found the same (174 states base, 441 under B0), and the bench's fill burst phase (six
  results released back to back on every bank, commit f63aa3f) reaches two
  on every bank. Slots 2 and 3 of each fill buffer, their clock gates and
  lines 219 and 220 of `rtl/s2ac_distributor.sv` therefore serve no
  function, and the surviving fill-push mutant of bank 3 acts only in those
  unreachable states. The RTL is frozen, so the buffers stay four deep.
- The ECO revision's bench: the A1 patch (`eco/a1_bench.patch`, the
  reference model's A1 rule and a directed phase over all 32 combinations of
  No Snoop hint, snoop override, allow bit and type through replays, hits
  and region hits) and the B0 patch (`eco/b0_bench.patch`, fill,
  invalidation and replay rows judged at the ports) apply, and all twelve
  runs pass on the ECO revision. The replay rows (commit 7deba0b) catch a
  hand-made form of B0 whose replays wait for the whole fill buffer, which
  the fill rows passed. No mutant that the sign-off command draws lies in
  the new logic, so its hand-made forms are listed in `runs/ci_eco.rst`. The `mixed` run's walk for a cached page was a bench
  fault: a page of a 1 GB block whose lookup took its slot before the
  block's fill walks again, as the specification requires, and the untimed
  residency check took it for an eviction (`runs/eco_revision.rst`). The
  frozen base bench keeps that check, a listed weakness.
- The `duplicates` tool lists repeated structure (the distributor's fill and
  replay buffers, the two SRAM models, port lists, the offer registers'
  shift beside the miss queue's, the two pad loops of `flow/clock_pad.tcl`,
  and a clock tree walk that `flow/cts.tcl`, `flow/clock_pad.tcl` and
  `flow/clock_gates.tcl` each write, and a scan chain walk in both
  `eco/s2ac_top_eco_b.tcl` and `scripts/check_targets.tcl`); not refactored.

## Documents

- `doc/interface.rst`: the specification of ports, words, protocol, registers
  and resets, from which the testbench is written.
- `doc/plan.rst`: units, hit pipeline, clocking, sizes, floorplan, port budgets
  and power grid.
- `doc/protocol.rst`: the Murphi models of the miss, fill, replay and
  invalidation protocol and what they found.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `doc/handoff.rst`: what is handed to chip integration for each revision,
  how to rebuild it, and where its results are recorded.
- `runs/index.rst`: the runs table and a record of each run that decided
  something.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model`
needs Rumur (Debian package `rumur`) and a C compiler. Layout pictures are
reduced with ImageMagick's `convert` or with `pngquant` (Debian packages
`imagemagick` and `pngquant`).

## Use

Make `build/` a link to a scratch folder first, for example
`ln -s /var/cache/s2ac-build build`. `S2AC_THREADS` pins the thread count of
every OpenROAD session (8 unless set).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both revisions at both levels, the bank through placement with its checks, early constraint checks at both levels, and the own checks with their bad inputs; ends with `N passed, N failed` |
| `make flow` | both levels to GDS, the bank first, then the top on the bank's views |
| `make model` | the protocol models (outside CI) |
| `make eco-src` | the ECO revision's sources: a copy of `rtl/`, `tb/`, `model/` and `tests/` in `build/eco/src` with the patches of `eco/` applied in name order |
| `make eco-model` | the protocol models of the ECO revision (outside CI) |
| `make eco-synth` | synthesis of both levels of the ECO revision into `build/eco/s2ac_bank` and `build/eco/s2ac_top` |
| `make eco-s2ac_bank` | ECO A on the partition's final database, finished to GDS and views in `build/eco/s2ac_bank` |
| `make eco-flow` | both ECO layouts |
| `make check-eco-floorplan LEVEL=s2ac_bank` | SRAM places and supply shapes of an ECO database against its base |
| `make report-global-route LEVEL=s2ac_top` | one global-route pass without extra iterations on a level's tree stage, with its overflow by layer, setup on the global routes and the congestion map in `build/reports_global_route` |
| `make check-floorplan LEVEL=s2ac_bank` | floorplan and scan targets of a placed level; with `STAGE=6_final` also the routed utilization |
| `make handoff` | both revisions' GDS, final netlists, SPEF, SDC by mode and partition abstracts in `build/handoff`, with a manifest of sizes, SHA-256 and the run that built them; `REVISIONS=base` for the base revision alone (the ECO revision waits for the ECO B script) |
| `make handoff-abstracts` | the partition abstracts of both revisions copied into `handoff/`, where sign-off compares them with the rebuilt ones |
| `make check-reset` | the four-state reset check on a gate-level netlist of the top (below) |
| `make check-reset-fault` | the same check on two faulty copies of the RTL, each of which it must fail |
| `make check-power-up` | the register slave powered up in its deferred state with drawn held fields, both resets held for their minimum length, the slave unselected; HREADYOUT, HRESP and every register's reset value checked over 16 trials, with the bus's ready and with the slave's own ready looped back (Icarus, RTL) |
| `make check-power-up-eco` | the same on the ECO revision's sources |
| `make check-power-up-fault` | the same on a slave whose reset keeps the deferred state, which it must fail |
| `make check-unclocked-fault` | the partition's placement check in shift mode with the case analysis left on the `scan_en` port, which must fail on the registers behind clock gates |
| `make signoff` | every level and ECO layout from a clean checkout to GDS, then the sign-off command at each level and ECO level and the own checks (outside CI; takes hours, not yet run to the end) |

### Four-state reset check

The check synthesizes the RTL file list of `s2ac_top` with Yosys into
generic gates and plain flops, and simulates that netlist in Icarus Verilog
with the SRAM models of `tb/models` and the ASAP7 clock gate model. Clock
enables and synchronous resets become multiplexers ahead of the flops. In
RTL simulation an `if` or `case` on an unknown value takes one branch, so a
state register whose reset keeps its own value can look reset there, while
in the netlist it stays unknown.

The bench `tests/reset_xcheck_tb.sv` holds both resets for the minimum
length of the specification with both clocks running and every input
idle, releases them together, and samples every control output for 200
core cycles:

| Clock | Control outputs |
|---|---|
| core | `req0_ready` to `req3_ready`, `attr0_valid` to `attr3_valid`, `walk_req_valid`, `walk_rsp_ready` |
| fabric | `ahb_hreadyout`, `ahb_hresp` |

One unknown sample fails the check (`XCHECK FAIL: N unknown samples`), and
so does a synthesis, compile or simulation that fails, runs past its time
limit or ends without a verdict. The run folder is `build/checks/reset_xcheck`.
`make check-reset-fault` runs the check on two patched copies of the RTL
from `tests/cases/`: a fabric state register whose reset keeps a deferred
access by its own value (`ahb_hreadyout` unknown), and distributor port
buffers whose valid bits have no reset (`req0_ready` unknown). It passes
only if the check fails on each with that output named.
