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

![Placed bank partition](runs/s2ac_bank_place.png)

## Status

This is a trial implementation and it is not signed off. Both levels are
synthesized at full size and placed on their designed floorplans, and the
bank has been taken through its clock tree and global routing.

The figures below come from the runs named in `runs/index.rst`, at the
commits given there; the RTL and bench figures are from commit 0fb156c or
later of this branch. Placement figures rest on estimated parasitics, ideal
clocks and the typical-only SRAM views derated by 10%, so they are estimates.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Hit latency at most 9 core cycles | 8 cycles (`bench_hit_latency_cycles`) | bench, workload run | met on RTL |
| Four lookups a cycle on hits spread over the banks | 4.0 (`bench_lookups_per_cycle`) | bench, workload run | met on RTL |
| Back-to-back misses to one page issue one walk | checked in every run | bench, misses run | met on RTL |
| Port budgets (500, 380, 350/380, 1,100 ps) | constraints pass the early check at both levels | CI early checks | met in constraints |
| Partition utilization 46% (routed) | 42.1% placed, 46% aimed at for the routed bank | trial placement | open: not routed |
| Channels at most 10 um | 6.01 um | target check of the placed top | met |
| Top height over width 1.5 to 2.5 | 2.27 | target check of the placed top | met |
| Partitions on M1 to M5, top on M1 to M7 | flow settings and pins held to them | target checks | met |
| SLVT at most 32% of cells | bank 5.5%, whole design 5.7% | `scripts/slvt_share` on the placed levels | met at placement |
| Placed func-mode WNS at SS within -47 ps | bank +4.1 ps, top -127.3 ps | trial placement, top long paths | open at the top |
| Setup and hold at every corner after routing | bank -29.6 ps setup, -20.7 ps hold after global-route repair | bank route | open: not routed |
| Static IR drop at most 1.5% per level | not run | | open |
| Sign-off of both levels | not run | | open |
| Mutants (85% and 70%) | bank 93.3% and 95.0%, top 90.0% and 90.0% | bank and top mutant runs with the extended bench | met |

Closed: the specification and its protocol model check, the full-size RTL of
every unit, the self-checking bench (twelve runs, all passing), the
constraints of both levels and modes, the flow through placement of both
levels on designed floorplans, the bank's clock tree and global routing
without overflow, and the project's own checks (floorplan and scan targets,
four-state reset, scan shift, SLVT share), each shown to fail on a bad input.

Open, each listed in `signoff/pending`: the top's placed timing (-127.3 ps
after three attempts, limited by the one-cycle match-and-allocate loop) and
the bank's detailed routing (493 violations when it was stopped). The top's
``scan_out`` paths also miss their functional-mode budget of 380 ps at
placement (-69.6 ps), because the chain-end flops lie far from the ports. No GDS, hand-off view, whole sign-off run, flat timing or IR-drop
analysis exists yet, and the ECO revisions have not been started. The
partition is 14,195 placed cells against the estimate of 25,000 and the top
39,368 synthesized cells against 15,000, as the plan's section Sizes
explains.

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
| `make ci` | the test command: lock, design, bench and mutants at both levels, the bank through placement with its checks, early constraint checks at both levels, and the own checks with their bad inputs; ends with `N passed, N failed` |
| `make flow` | both levels through placement (the bank first, then the top on its abstract) |
| `make model` | the protocol models (outside CI) |
| `make check-floorplan LEVEL=s2ac_bank` | floorplan and scan targets of a placed level |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks (outside CI; not yet run to the end) |
