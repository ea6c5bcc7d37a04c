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

![Routed bank partition](runs/s2ac_bank_route.png)

## Status

S2AC is not signed off. This is the first full pass: both levels have been
taken through scan, clock trees and routing towards GDS, with routing stopped
early, and every miss is listed in `signoff/pending` with its figure.

RTL freeze is declared at commit 1afcbd9, which retimes every reset
synchronizer's output through two plain flops (review finding R19). Later RTL
changes need a reason from a report, a review finding or a failing test.

The figures below come from the runs in `runs/index.rst`. RTL, bench,
coverage and mutant figures are from commit dd195f4 or later; flow figures
name their run. Placement figures rest on estimated parasitics and ideal
clocks, and the SRAMs have typical views only, derated by 10%.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit latency at most 9 core cycles | 8 cycles (`bench_hit_latency_cycles`) | bench, workload run | met on RTL |
| Four lookups a cycle on hits spread over the banks | 4.0 (`bench_lookups_per_cycle`) | bench, workload run | met on RTL |
| Line and branch coverage at 90% | bank 100% and 98.75%, top 99.39% and 99.46% | coverage, both levels | met |
| Mutants (85% and 70%) | bank 93.3% and 95.0%, top 90.0% and 90.0% | mutants with the bench of dd195f4 | met |
| Port budgets (500, 380, 350/380, 1,100 ps) | constraints pass the early check at both levels | CI early checks | met in constraints |
| Partition utilization 46% | 46.0% predicted at floorplan, 42.1% placed | trial placement | open: not measured on the routed partition |
| Channels at most 10 um, top ratio 1.5 to 2.5 | 6.01 um, 2.27 | target check of the placed top | met at placement |
| SLVT at most 32% of cells | bank 8.5% synthesized, top 6.7% placed | synthesis and placement logs | met |
| Placed func-mode WNS at SS within -47 ps | bank +4.1 ps, top -127.3 ps (best of three attempts) | trial placement, top long paths | open at the top |
| Setup and hold after routing | bank -29.6 ps setup, -20.7 ps hold on global routes; top -569.6 ps and -273.6 ps | first full pass | open |
| Detailed routing without violations | bank 9,711 after one iteration (614 after four in a lost run), top not converged | first full pass | open |
| Static IR drop at most 1.5% per level, 3% in all | bank 0.48% on VDD and VSS, routed; sign-off's IR check passed on the bank; top not run | first full pass | open at the top |
| Sign-off of both levels | partition: SIGNOFF FAIL, 20 checks passed, 8 failed; top: not run | first full pass | open |
| Flat timing in both modes at SS and FF | func -541.5 ps setup at SS, -215.8 ps hold; skew over every level 259.1 ps | first full pass | open |

Closed: the specification and its protocol model check, the full-size RTL of
every unit, the self-checking bench (twelve runs, all passing, with directed
phases for every case of the second plan review), coverage and mutants in
CI, the constraints of both levels and modes, scan stitched by placement with
chains ending near their ports at the top, clock trees at both levels with
the partition pins aligned to the partition's own insertion delay, global
routing without overflow at both levels, and the project's own checks
(floorplan and scan targets, four-state reset, reset retiming, scan shift,
SLVT share, IR split), each shown to fail on a bad input. Flat timing has run
on the first pass (it fails, see the record); its own bad input, a 600 ps
period, has not been run.

Open, each listed in `signoff/pending`:

- The top's timing. Placement stays at -127.3 ps after three attempts,
  limited by the one-cycle match-and-allocate loop. The top's clock tree
  spreads 244 ps at SS with a mean insertion of 728 ps, and the tree
  builder's latency balancing adds about 280 ps of delay buffers to every
  path. Setup and hold repair after the tree did not end in the time given,
  so this pass of the top has no hold repair.
- Detailed routing. The partition took 20 to 25 minutes an iteration and was
  at 614 violations after four iterations; that database was lost when its
  run's script was edited under it, and the pass was finished on a partition
  routed for one iteration. The top stops after one iteration.
- The top was placed and routed on views written from the partition's
  clock-tree database, not on the routed partition's views.
- No ECO stage has run on a routed database yet.
- The sizes: the partition is 14,195 placed cells against the estimate of
  25,000 and the top 38,767 synthesized cells against 15,000, as the plan's
  section Sizes explains.
- The `duplicates` tool lists repeated structure (the distributor's fill and
  replay buffers, the two SRAM models, port lists); not refactored.

## Documents

- `doc/interface.rst`: the specification of ports, words, protocol, registers
  and resets, from which the testbench is written.
- `doc/plan.rst`: units, hit pipeline, clocking, sizes, floorplan, port budgets
  and power grid.
- `doc/protocol.rst`: the Murphi models of the miss, fill, replay and
  invalidation protocol and what they found.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `runs/index.rst`: the runs table and a record of each run that decided
  something.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model`
needs Rumur (Debian package `rumur`) and a C compiler. Layout pictures are
reduced with `pngquant` (Debian package `pngquant`).

## Use

Make `build/` a link to a scratch folder first, for example
`ln -s /var/cache/s2ac-build build`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the bank through placement with its checks, early constraint checks at both levels, and the own checks with their bad inputs; ends with `N passed, N failed` |
| `make flow` | both levels to GDS, the bank first, then the top on the bank's views |
| `make model` | the protocol models (outside CI) |
| `make check-floorplan LEVEL=s2ac_bank` | floorplan and scan targets of a placed level |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks (outside CI; takes hours, not yet run to the end) |
