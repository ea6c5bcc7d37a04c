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

S2AC is not signed off. The partition is, the top is not.

The partition `s2ac_bank` ends its whole `signoff` run with `--record` in
SIGNOFF PASS, 29 checks passed: setup +17.4 ps at SS, hold +7.3 ps, routed
utilization 46.4% and a die of 10,216 um2 (ECO stage of 97d3470 on its
route stage, `runs/top_relayout.rst`). That stage moved its pin
`scan_in[3]`, which had stood 20 nm from its own VSS strap on M5 (rule
M5.S.1 asks 24 nm), 8 tracks clear; the top's DRC had found the fault, and
the partition's own sample of windows had missed it. Its ECO revision
(ECO A) signs off with 30 checks passed on that partition. The partition
was rebuilt from an empty build folder before the pin move (flow of
58dc4ad, figures and views byte for byte), not since.

The top `s2ac_top` is laid out again from synthesis on those views, with the
RTL of 345c33e (flow of c09ef51 through the first ECO round, 9d13a22 for the
second, `runs/top_relayout.rst`). Synthesis keeps the register slave's state
encoding and gives each constant bit a tie cell, and the tree stage builds
fabric_clk's tree (91 registers within 2.8 ps at SS). It places at +2.4 ps
and the tree stage ends at -61.9 ps. The route stage stops after two
iterations of detailed routing, which serve the extraction. The ECO stage's
first round moves 28 port pins off the supply straps, repairs at margins of
12 ps (setup) and 14 ps (hold) and routes every net again to 0 markers; its
whole sign-off run ended SIGNOFF FAIL, 23 passed, with -50.6 ps of setup on
one input path and 33 pins over the slew limit. The second round repairs
slew, setup and hold on the extracted wires, adds 64 cells, resizes 29 and
routes 211 nets to 0 markers. Its final report reads -28.6 ps of setup at SS
and +6.4 ps of hold at FF. This second round is the top as laid out now.

Its whole sign-off run (`--record`, 12 jobs, 78 minutes) ends SIGNOFF OPEN
(not signed off), 27 passed, with slack and electrical open on their rows
and nothing failing. Setup misses by 27.0 ps on one path (1 of 20,325
endpoints; the first round missed by 50.6 ps on 5), and one pin,
`u_distributor.cell_6828/Y`, stands at 329.6 ps against the 320 ps slew
limit at SS (the first round had 33). Hold passes in every mode and corner
(+6.8 ps at FF). Equivalence, the RTL match (7 of 7 items), DRC on its
sample of 264 of 1,316 windows, LVS, IR, gate-level simulation (24 of 24),
clocks, crossings, routing, macros and the rest pass.

The miss is one input path. `walk_req_ready` enters on the top edge, its
advance logic stands in the miss-merge table's area 177 um south, and a
buffer there drives a 136 um wire back to the register
`u_miss_merge.walk_req_data[36]_reg` by its output port, so about 180 of
the 488 ps from the port to the D pin are wire. Sizing cannot recover that,
and a variant of the round with slew repaired at 15% and setup at 12 ps
routed to -19.6 ps and lost hold (-4.6 ps), so it was not kept. The next
step is placement: the advance logic and the output registers' multiplexers
belong beside the port. An own slew scan of the round finds 15 inputs of
the partition copies `u_bank0` and `u_bank3` (`op_data`) over 320 ps,
worst 398.0 ps, which sign-off does not list. The partition's timing views
carry no transition limit on their pins, so the flow never judges those
wires, and the top's constraints need the limit on every pin.

RTL freeze is declared at commit 1afcbd9. Later RTL changes need a reason
from a report, a review finding or a failing test, and there are six.

| Commit | Change | Reason |
|---|---|---|
| 09001d6, aa409c2 | two offer registers for each miss queue in the miss-merge table | the queues' pops left the table's one-cycle loop (review findings R20 and R21) |
| fac4dab | each pair's match vector selected by AND-OR | operator sharing had put the key select back into the loop |
| cb6b8b5 to 3524fdd | allocation staging registers, one module per key compare | setup repair stopped on the entry gates' enables |
| 5a11da1 | a take register in each offer stage | the offer gates' enables stood at the loop's end |
| 345c33e | the register slave's deferral bounded to three reset edges, and a walk request enters the walk request buffer only as the presented word | a power-up bug and an ordering bug, each with a test that fails before the change (`runs/power_up_order.rst`) |

The ECO revision (revision A1 in the partition, B0 at the top) is kept as
patches in `eco/` and built from a copy by `make eco-src`. Its bench patches
pass all twelve runs with coverage and mutants at both levels. ECO A is one
script on the closed partition (above). ECO B (`eco/s2ac_top_eco_b.tcl`)
adds the eight count flops and a view of each fill buffer's head for the
arbitration and copies the logic that then still differs from the ECO
revision's synthesis. On the earlier top's routed database (first ECO round
of 5ce6f33), the edit alone (a scratch session without the stage's repair
and routing) agrees with the ECO revision's synthesis at all 10,805 points,
adds 65 cells and 8 flops, and passes the target check with core chains of
1,402 to 1,403 flops and the scan shift simulation (`runs/eco_b.rst`). On
the top's second ECO round the edit again agrees at all 10,803 points (67
cells and 8 flops added), but the stage routed it to 762 markers, most of
them M1 and M2 spacing between clock nets and the rails, and to -62.0 ps of
setup through the edit's own new gates: its repair had timed the script's
new nets without wire. ECO B therefore has no usable layout and no sign-off
run.

The test command, `make ci`, runs the bench, coverage and mutants of both
revisions at both levels, the partition through placement with its checks,
the early constraint checks and the project's own checks with their bad
inputs. On a clean clone of 519fc92 with an empty HOME it ended with 25
passed and 0 failed in 24 minutes (1,413 s) held to eight cores, alone on
the machine; on four cores (clone of c09ef51) it took 26 minutes, which misses
its 20-minute aim (`runs/ci_eco.rst`).

The figures below come from the runs in `runs/index.rst`. Bench, coverage
and mutant figures are from the CI of 519fc92, and the layout figures from
the runs of the flow of 97d3470 (partition) and 9d13a22 (top, second ECO
round; c09ef51 up to the first). The SRAMs have typical views only, derated
by 10%, so every timing figure that involves them is an estimate. `signoff`
judges both levels, and the project's own checks cover what it does not
trace (scan chains, the IR split between levels, flat timing).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit latency at most 9 core cycles | 8 cycles (`bench_hit_latency_cycles`) | bench, workload run; sign-off runs of both levels | met on RTL |
| Four lookups a cycle on hits spread over the banks | 4.0 (`bench_lookups_per_cycle`) | bench, workload run | met on RTL |
| Gate-level simulation from random start states | partition: 24 of 24 runs pass on both netlists; top: 24 of 24 on its final netlist; both with the bench before its `core_reset` phase of a full walk table across a reset (`runs/bench_faults.rst`), which has run on RTL only | sign-off runs of the partition (97d3470) and of the top's second ECO round (9d13a22) | met with the earlier bench |
| Line and branch coverage at 90% | bank 100% and 98.75% in both revisions; top 99.61% and 99.48% (base), 99.61% and 99.49% (ECO revision) | coverage, both levels and revisions (CI of 519fc92) | met |
| Mutants (85% and 70%) | bank 93.3% and 95.0%; top 90.0% and 95.0%, in both revisions | CI of 519fc92 | met |
| Port budgets (500, 380, 350/380, 1,100 ps) | constraints pass the early check at both levels | CI early checks | met in constraints |
| Partition utilization 46% | 46.4% routed (own check, 45% to 47%) | partition of 4f37eda | met |
| Channels at most 10 um, top ratio 1.5 to 2.5 | 6.02 um, 1.69 (die 274.48 x 463.59 um) | placement of 3356e77 | met |
| SLVT at most 32% of cells | bank 7.61% routed; the routed top with its four partitions 10.00% of 123,232 cells | own SLVT check on the top's second ECO round (9d13a22) | met |
| Placed func-mode WNS at SS within -47 ps | bank +19.2 ps (975d7b4); top +2.4 ps on the partition's views (c09ef51) | placements of both levels | met |
| Setup and hold after routing, every mode and corner | partition +17.4 ps setup at SS, +7.3 ps hold (sign-off of 97d3470); top setup -27.0 ps at SS on one input path (1 endpoint), hold +6.8 ps at FF and met in every mode and corner (sign-off); -28.6 ps and +6.4 ps in the flow's final report | sign-off runs; second ECO round of 9d13a22 (`runs/top_relayout.rst`) | open at the top |
| Clock slew and port register skew | partition met (sign-off of 97d3470); top met: fabric_clk has a tree (91 registers), and clock slew and the port registers' skew pass every item | sign-off runs; top's second ECO round (9d13a22) | met |
| Detailed routing without violations | partition none (97d3470); top 0 markers | second ECO round of 9d13a22 (`runs/top_relayout.rst`) | met |
| DRC and LVS | partition passes sign-off (97d3470) on 36 of its 110 windows, its pin `scan_in[3]` moved off its VSS strap; top passes DRC on 264 of 1,316 windows and LVS | sign-off runs; second ECO round of 9d13a22 | met on the deck's samples |
| Static IR drop at most 1.5% per level, 3% in all | partition 0.37% (own check), passes sign-off's IR check; top 1.33% on VDD (own check) and passes sign-off's IR check; 1.53% at the partition pins with the partition's own | own IR check and sign-off run of the top's second ECO round (9d13a22) | met |
| Sign-off of both levels | partition SIGNOFF PASS, 29 passed, ECO A SIGNOFF PASS, 30 passed (both 97d3470); top SIGNOFF OPEN (not signed off), 27 passed: slack (-27.0 ps on one path) and electrical (one pin at 329.6 ps) open (second ECO round of 9d13a22) | whole runs with `--record` | open at the top |
| Flat timing in both modes at SS and FF | func -21.7 ps setup at SS (the `walk_req_ready` path) and +2.6 ps hold at FF; shift passes at SS and FF; every one of 25,026 registers clocked; skew over every level 116.4 ps at SS | flat timing of the top's second ECO round (9d13a22) | open |

Closed: the specification and its protocol model check, the full-size RTL of
every unit, the self-checking bench (twelve runs, all passing, with directed
phases for every case of the second plan review), coverage and mutants in
CI, the constraints of both levels and modes, scan stitched by placement with
a buffered scan enable, clock trees at both levels with the partition pins
aligned to the partition's own insertion delay, global routing without
overflow at both levels, detailed routing without markers at both levels,
GDS and hand-off views (LEF, one Liberty per corner, each written in a
session of its own), the partition's sign-off in both revisions, the top's
equivalence, RTL match, DRC on its sample of windows, LVS, IR, clocks and
routing checks, and the project's own checks (floorplan and scan targets,
four-state reset on a netlist, power-up, reset retiming, scan shift, SLVT
share, IR split, flat timing, and the bench's fault run on a miss-merge
table that keeps its owed-walk flag, `runs/bench_faults.rst`), each shown to
fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- The top's setup and slew. Sign-off of the second ECO round reads -27.0
  ps of setup on one input path (`walk_req_ready` to
  `u_miss_merge.walk_req_data[36]_reg`), whose logic stands 177 um from the
  port, and one pin at 329.6 ps against the 320 ps slew limit; an own slew
  scan also finds 15 partition inputs over the limit, which the flow does
  not judge because the partition's views carry none. Three ECO rounds on
  that path (the first round, -50.6 ps at sign-off; the second, -27.0 ps;
  its variant, -19.6 ps and -4.6 ps of hold in the flow's view) could size
  only its cells, so the next attempt is the placement of its logic by the
  port. Before the ECO stage, the table's loop and the request ports' input paths limited setup. Attempts on the
  table's loop, each with its record: the offer stage, allocation staging,
  parallel match and AND-OR selects in the RTL (above); mapping the table
  for its own delay and after restructuring (`runs/top_loop_mapping.rst`,
  `runs/top_loop_logic.rst`); padding the offer registers early and hold
  chains off the long paths (`runs/top_density.rst`,
  `runs/top_tree_rules.rst`); a clock branch of its own for the loop's
  registers, in two forms, and the port entry gates hung late
  (`runs/top_mended.rst`). None met timing on global routes.
- The top's sign-off and flat timing. The whole sign-off run of the second
  round ends SIGNOFF OPEN (not signed off), 27 passed, with slack and electrical open on
  their rows. Flat timing reads -21.7 ps of setup at SS on the same input
  path and +2.6 ps of hold at FF (`runs/top_relayout.rst`); its budgets
  count from a reference register that it picks over every register of the
  flat design, the partitions' too, so its port paths differ from sign-off's
  by the two references' arrival (12.5 ps on an earlier top).
- ECO B's layout on the current base. Its stage ran on the second round
  and left 762 markers and -62.0 ps of setup through the edit's new gates,
  whose nets its repair timed without wire (`runs/eco_b.rst`); the ECO
  revision of the top has no usable layout and no sign-off run.
- `make signoff` has not been run from a clean checkout to its end. In a
  fresh clone it repeated the partition's second pass exactly through three
  iterations of detailed routing and was stopped for lack of time; the
  whole target needs about six hours on 8 threads.
- CI misses its 20-minute aim: 24 minutes on eight cores, 26 on four (above).
- The sizes: the partition is 14,320 placed cells against the estimate of
  25,000 and the top 39,327 synthesized cells (commit aa409c2) against
  15,000, as the plan's section Sizes explains.
- Weaknesses found and not yet mended. Four mutants of the top survive: the
  offer stage's marker key gate clocked inverted, which no rising-edge test
  can tell apart, the never-reset first stage of a reset synchronizer, a
  fill-push term of bank 3's fill buffer, and the replacement-update compare
  of bank 1 inverted (CI of 519fc92). The directed offer-stage tests bring a
  registered read-out start's credit count to wrap but do not lose the
  replay, so only the random `mixed` run catches that variant. Under B0 the
  fill buffer sits out the slot after three fill operations even when no
  lookup waits for it, which costs one slot in seven of a fill stream. The
  frozen base bench keeps an untimed residency check that took a legal walk
  for an eviction in the ECO revision (`runs/eco_revision.rst`).
- Dead slots in the distributor's fill buffers. A fill credit spends five
  cycles outside its bank's fill buffer after its entry issues, so the
  buffer holds at most two of its four entries in either revision. The
  bench's fill burst phase reaches two on every bank. Slots 2 and 3, their
  clock gates and lines 219 and 220 of `rtl/s2ac_distributor.sv` serve no
  function, and the surviving fill-push mutant of bank 3 acts only in those
  unreachable states. The RTL is frozen, so the buffers stay four deep.
- No mutant that the sign-off command draws lies in the ECO revision's new
  logic, so its hand-made forms are listed in `runs/ci_eco.rst`.
- The `duplicates` tool lists repeated structure (the distributor's fill and
  replay buffers, the two SRAM models, port lists, the offer registers'
  shift beside the miss queue's, the two pad loops of `flow/clock_pad.tcl`,
  a clock tree walk that `flow/cts.tcl`, `flow/clock_pad.tcl` and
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
| `make check-bench-fault` | the bench built in Verilator on a copy of the RTL with `tests/cases/miss_merge_owed_kept.patch` (a miss-merge table that keeps an entry's owed-walk flag at allocation), whose `core_reset` run must end in its `WALKS` error (`runs/bench_faults.rst`) |
| `make check-bench-fault-control` | the same build and run without a patch, which must pass (outside CI) |
| `make check-bench-fault-reject` | the same on a patch that rewords a comment, which the check must not take as caught (outside CI) |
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
