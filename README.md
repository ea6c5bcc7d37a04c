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
SIGNOFF PASS, 29 checks passed (flow of 4f37eda, `runs/bank_floorplan.rst`):
setup +17.4 ps at SS, hold +7.3 ps, routed utilization 46.4% and a die of
10,216 um2. Rebuilt from an empty build folder (flow of 58dc4ad), it repeats
those figures and its four views byte for byte. Its ECO revision (ECO A)
signs off with 30 checks passed (ECO stage of e1940a4 on that partition,
`runs/eco_revision.rst`). One fault of its layout was found only at the
top: its pin `scan_in[3]` stands 20 nm from its own VSS strap on M5, which
breaks rule M5.S.1 (24 nm). The partition's sign-off ran the deck on a
sample of windows that missed it.

The top `s2ac_top` is laid out with the RTL of 345c33e on the partition's
views (`runs/top_mended.rst`, `runs/top_eco_signoff.rst`). It places at
+1.4 ps, its clock tree stage ends at -33.8 ps, and the route stage routes
it to 4 markers, which read -73.2 ps of setup and -23.7 ps of hold
extracted. The ECO stage then moves 28 port pins off the supply straps,
repairs setup by sizing and buffering and hold by 1,401 buffers, and routes
every net again from the global routes, to 2 markers (flow of 5ce6f33).
Its sign-off runs (`runs/top_eco_signoff.rst`) show LVS, IR drop, gate-level
simulation (24 of 24), placement, grid, crossings, mutants and the port
registers' clock skew passing; the second whole run had not ended when
this was written. It
misses output setup by 3.6 ps and hold at FF by 3.5 ps, and one tie net of
166 pins breaks the slew limit. A second ECO round that mends those stopped
on a pin without access point before it wrote its database, so the top as
laid out is the first round's.

The top's netlist is not yet final. Synthesis recoded the register slave's
state machine one-hot, which sign-off's RTL match reads as 78 registers
that differ from the RTL. Synthesis now keeps the RTL encoding (commit
eba8f6d, the partition's netlist unchanged byte for byte), and with the
eight constant port-number registers listed as retimed the RTL match of
the new synthesized netlist passes. That netlist is not laid out yet.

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
revision's synthesis. On the first ECO round's routed top, the edit alone (a scratch session
without the stage's repair and routing) agrees with the ECO revision's
synthesis at all 10,805 points, adds 65 cells and 8 flops, and passes the
target check with core chains of 1,402 to 1,403 flops and the scan shift
simulation (`runs/eco_b.rst`).
Its stage, repair and routing have not run on the current top.

The test command, `make ci`, runs the bench, coverage and mutants of both
revisions at both levels, the partition through placement with its checks,
the early constraint checks and the project's own checks with their bad
inputs. On a clean clone of 96ef9e5 with an empty HOME it ended with 24
passed and 0 failed in 26 minutes held to four cores beside a sign-off run
of the top, which misses its 20-minute aim (`runs/ci_eco.rst`).

The figures below come from the runs in `runs/index.rst`. Bench, coverage
and mutant figures are from the CI of f724904, and for the top with the bug
fixes from the runs of 345c33e. The SRAMs have typical views only, derated
by 10%, so every timing figure that involves them is an estimate. `signoff`
judges both levels, and the project's own checks cover what it does not
trace (scan chains, the IR split between levels, flat timing).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit latency at most 9 core cycles | 8 cycles (`bench_hit_latency_cycles`) | bench, workload run; sign-off runs of both levels | met on RTL |
| Four lookups a cycle on hits spread over the banks | 4.0 (`bench_lookups_per_cycle`) | bench, workload run | met on RTL |
| Gate-level simulation from random start states | partition: 24 of 24 runs pass on both netlists; top: 24 of 24 on its final netlist with the bug fixes | sign-off runs of 4f37eda (partition) and of the top's first ECO round (5ce6f33) | met |
| Line and branch coverage at 90% | bank 100% and 98.75% in both revisions; top 99.61% and 99.48% (base), 99.61% and 99.49% (ECO revision) | coverage, both levels and revisions (CI of f724904) | met |
| Mutants (85% and 70%) | bank 93.3% and 95.0%; top 90.0% and 90.0%, in both revisions | CI of f724904 | met |
| Port budgets (500, 380, 350/380, 1,100 ps) | constraints pass the early check at both levels | CI early checks | met in constraints |
| Partition utilization 46% | 46.4% routed (own check, 45% to 47%) | partition of 4f37eda | met |
| Channels at most 10 um, top ratio 1.5 to 2.5 | 6.02 um, 1.69 (die 274.48 x 463.59 um) | placement of 3356e77 | met |
| SLVT at most 32% of cells | bank 7.60% routed; the routed top with its four partitions 10.09% of 121,714 cells | second pass; own SLVT check on the top's first ECO round (5ce6f33) | met |
| Placed func-mode WNS at SS within -47 ps | bank +19.2 ps (975d7b4); top +1.4 ps on the closed partition's views (b1ba66c, with the bug fixes; -0.1 ps on 506e812) | placements of both levels | met |
| Setup and hold after routing, every mode and corner | partition +17.4 ps setup at SS, +7.3 ps hold (sign-off of 4f37eda); top after the first ECO round: output setup -3.6 ps at SS, hold -3.5 ps at FF (sign-off), -1.4 ps and -2.5 ps in the flow's final report | sign-off runs; first ECO round of 5ce6f33 (`runs/top_eco_signoff.rst`) | open at the top |
| Clock slew and port register skew | partition met (sign-off of 4f37eda); top port register skew met, core_clk slew met, fabric_clk 187.35 ps at TT (limit 60) without a tree | sign-off runs; top's first ECO round (5ce6f33) | open at the top |
| Detailed routing without violations | partition none (4f37eda); top 2 markers, both at the partition pin `scan_in[3]` of `u_bank0`, which crowds the partition's own M5 straps | first ECO round of 5ce6f33 (`runs/top_eco_signoff.rst`) | open at the top |
| DRC and LVS | partition passes sign-off of 4f37eda on its sample of windows, but has an M5.S.1 error at its pin `scan_in[3]`, which the top's run found; top LVS passes, DRC fails M5.S.1 twice at the partition pin `scan_in[3]` of `u_bank1` (264 of 1,316 windows) | sign-off runs; first ECO round of 5ce6f33 | open |
| Static IR drop at most 1.5% per level, 3% in all | partition 0.37% (own check), passes sign-off's IR check; top 1.17% on VSS (own check) and passes sign-off's IR check; 1.53% at the partition pins with the partition's own | own IR check and sign-off runs of the top's first ECO round (5ce6f33) | met |
| Sign-off of both levels | partition SIGNOFF PASS, 29 passed (4f37eda, and again on its rebuild), ECO A SIGNOFF PASS, 30 passed (e1940a4); top not signed off | whole runs with `--record` | open at the top |
| Flat timing in both modes at SS and FF | func -16.1 ps setup at SS (walk_req_data outputs) and -1.4 ps hold at FF; shift -1.4 ps hold at FF; every one of 25,028 registers clocked; skew over every level 199.2 ps at SS | flat timing of the top's first ECO round (5ce6f33) with the closed partition | open |

Closed: the specification and its protocol model check, the full-size RTL of
every unit, the self-checking bench (twelve runs, all passing, with directed
phases for every case of the second plan review), coverage and mutants in
CI, the constraints of both levels and modes, scan stitched by placement with
a buffered scan enable, clock trees at both levels with the partition pins
aligned to the partition's own insertion delay, global routing without
overflow at both levels, GDS and hand-off views (LEF, one Liberty per corner,
each written in a session of its own), the partition's sign-off in both
revisions, and the project's own checks (floorplan and scan targets,
four-state reset on a netlist, power-up, reset retiming, scan shift, SLVT
share, IR split, flat timing), each shown to fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- The top's setup. After the ECO stage's first round the final report reads -1.4 ps of setup at SS and -2.5 ps of hold at FF, and sign-off -3.6 ps (an output) and -3.5 ps; the second round, which repairs them, has not finished. Before the ECO stage, the table's loop and the request ports' input paths limited it. Attempts on the table's loop, each
  with its record: the offer stage, allocation staging, parallel match and
  AND-OR selects in the RTL (above); mapping the table for its own delay
  and after restructuring (`runs/top_loop_mapping.rst`,
  `runs/top_loop_logic.rst`); padding the offer registers early and hold
  chains off the long paths (`runs/top_density.rst`,
  `runs/top_tree_rules.rst`); a clock branch of its own for the loop's
  registers, in two forms, and the port entry gates hung late
  (`runs/top_mended.rst`). None met timing on global routes.
- The top's routing, sign-off and flat timing. The partition pin
  `scan_in[3]` crowds its own M5 straps, which leaves 2 router markers at
  the top and fails M5.S.1. Its mend is the ECO stage's pin move on the
  partition, then its views and the top again. The top is not yet laid out
  from the synthesis that keeps state encodings, so the RTL match fails on
  the register slave. Equivalence and the RTL match compare the partitions'
  scan inputs, which `[[inserted]]` can't name (a `tool:` row, with the
  scan shift simulation in its place). Flat timing reads -16.1 ps of setup
  at SS on the `walk_req_data` outputs and -1.4 ps of hold at FF
  (`runs/top_eco_signoff.rst`). The port registers' clock skew passes, but
  fabric_clk has no tree: the tree stage leaves its net out of the clock
  nets that it names to the tree builder, so 93 register clock pins see
  187.35 ps of slew at TT against 60 ps.
- ECO B's layout on the current base. Its stage has not run on the current base, so the ECO revision of the top has no layout and no sign-off run.
- `make signoff` has not been run from a clean checkout to its end. In a
  fresh clone it repeated the partition's second pass exactly through three
  iterations of detailed routing and was stopped for lack of time; the
  whole target needs about six hours on 8 threads.
- CI on four cores misses its 20-minute aim (above).
- The sizes: the partition is 14,320 placed cells against the estimate of
  25,000 and the top 39,327 synthesized cells (commit aa409c2) against
  15,000, as the plan's section Sizes explains.
- Weaknesses found and not yet mended. Four mutants of the top survive: the
  offer stage's marker key gate clocked inverted, which no rising-edge test
  can tell apart, the never-reset first stage of a reset synchronizer, a
  fill-push term of bank 3's fill buffer, and a constant bit of the bank's
  replacement-update compare. The directed offer-stage tests bring a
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
