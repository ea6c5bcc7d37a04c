Allocation staging in the miss-merge table
==========================================

Setup repair after the top's tree stopped twice on the enables of the
miss-merge table's entry gates (records Top placement with parallel match
and landed scan inputs, and Top clock gates that drive their registers
directly). The allocation decided the enable late in the cycle, and a
gate's clock pin is reached ahead of its registers by the tree below it, so
the enable lost that delay and the gate's setup (87 ps at a 130 ps slew,
against about 35 ps for a register). On the closed partition's views the
top also placed at -74.2 ps, with the 56-bit key of each half broadcast to
its 8 entries at the loop's end (run of 4082b0c).

Every run below places the top on the closed partition's views (flow of
4f37eda): at 8 threads (``S2AC_THREADS=8``) in build folder ``top-stage``
up to 3524fdd, at 8 threads in ``top-dense`` for 0921738 and at 7 threads
in ``top-take`` for 5a11da1.
Figures are at SS with ideal clocks on placement parasitics.

Change
------

An allocation now writes allocation staging registers: one bit for each
entry and one key for each half of the table, with no enable. The entry's
gate opens at the next edge from its staging bit and takes the staged key.
Until then the entry's readers take the key from the staging register, so
each cycle sees the keys that a direct write would give, and the bench sees
no change at the ports. The loop now ends at the staging registers' data
inputs instead of at 16 gate enables and 8 x 56 key inputs.

Six forms were placed, the last three on top of each other.

1. The staging bit selected each entry's key ahead of the compares
   (cb6b8b5). The bit then drove 56 key selects for each entry, and its
   fan-out buffers stood in the loop: 12 and 11 loads, 448 ps from the
   staging register to the first compare gate. The offer registers in this
   form opened their gates whenever a slot could load and let the take
   select the new or the held miss at the registers' data inputs.
2. Each offer is compared with both staged keys on its own, and the
   staging bit picks between the two results by an AND-OR, like the pair
   select (2b89fad; 21b63be, with the stored keys in one array, failed the
   netlist check, since synthesis read the array as a memory). The worst
   paths then ran from an offer register through the match to the select
   of the 110 register inputs of the same offer: the take fans out to every
   bit of both offer registers of a bank.
3. The offer registers take their gated form again, in which the take
   drives only the gate enables, and the top's tree stage splits each offer
   gate into copies beside its registers (c800ac2). The worst path ran from
   a staging bit through four fan-out buffers (11, 22 and 38 loads) into the
   compares again: synthesis's logic mapping had folded the separate compare
   of the stored key into the key select that the entry's other readers use,
   and so compared the selected key.
4. Each compare of a key with the four offer heads is a module of its own,
   ``s2ac_key_match``, one for each entry and one for each staged key.
   Synthesis keeps every module apart until the end, so the compare of the
   stored key can no longer take the select's output (3524fdd). The worst
   path then starts with each offer bit's fan-out to the 18 compares, four
   buffer levels and 190 ps across the table's box, which placement had
   filled to 30%.
5. The table's region is packed to 70% instead of the other units' 50%
   (0921738).
6. A take register pops the offer head at the next edge (5a11da1, below).
   The placed WNS, -36.9 ps, is within the specification's -47 ps; the
   worst paths run from an offer register through the compares and the
   take to the entries' state and parking counts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement (SS, ideal clocks)
     - 4082b0c
     - cb6b8b5
     - 2b89fad
     - c800ac2
     - 3524fdd
     - 0921738
     - 5a11da1
   * - WNS (ps)
     - -74.2
     - -228.7
     - -134.1
     - -115.7
     - -66.0
     - -55.9
     - -36.9
   * - TNS (ps)
     - -56,813.4
     - -187,720.7
     - -72,656.5
     - -32,429.1
     - -14,715.6
     - -8,648.0
     - -4,854.5
   * - worst path
     - offer register to an entry key
     - staging bit to an entry's state
     - offer register to the same offer's data input
     - staging bit to an entry's state
     - offer register to its own flag
     - staged key to an offer's flag and gate enable
     - offer register to an entry's state
   * - placed cells
     - 50,024
     - 57,695
     - 55,843
     - 54,096
     - 55,252
     - 54,994
     - 54,889

The bench passes all 16 items on each form. Coverage and mutants of the
top pass on cb6b8b5 (line 99.61%, branch 99.49%, mutants 86.7% of the
whole draw and 90% of the control draw), 2b89fad and c800ac2 (line 99.61%,
branch 99.49% and 99.48%, mutants 90% and 90% on both). No survivor lies in the changed logic:
they are the offer stage's marker gate clock, the AHB reset synchronizer's
first stage, the distributor's fill landing and the partition's least
recently used table.

Clock tree on the placement of c800ac2
--------------------------------------

The tree stage ran once on the placement of c800ac2 (-115.7 ps), at 6
threads in build folder ``top-hang``, with the entry gates listed to hang
early by their whole subtree (``gate_full_hang_patterns``, since their
enables now come from the staging registers) and the offer gates split into
58 copies that drive their registers directly::

  cts: 16 clock gates hung early by their whole subtree
  cts: 178 clock gates, subtrees 23.7 to 128.5 ps, registers without a gate at 387.1 ps, 178 gates on taps
  cts: core_clk ss latency 449.7 to 538.9 ps, mean 490.6, spread 89.2, 9824 registers
  cts: core_clk ff latency 270.7 to 320.2 ps, mean 294.7, spread 49.5, 9824 registers
  cts: core_clk tree 11 to 15 levels to the registers

Setup before repair read -268.5 ps at SS, and repair reached -203.2 ps in
100 iterations (17 minutes), always on the enables of the offer gates'
copies, and was stopped. The worst path on the tree's database, before
repair (placement parasitics)::

  633.6 ^ clkgate_tap_5622819/Y (BUFx4_ASAP7_75t_L)
  705.3 ^ u_miss_merge.g_offer[1].u_offer.g_entry[0].u_gate.u_cell_3/GCLK (ICGx4_ASAP7_75t_L)
  706.2 ^ u_miss_merge.g_offer[1].u_offer.offer_data[54]_reg/CLK (SDFHx1_ASAP7_75t_R)
  ...     compare, match, take, offer pop
  1726.2 ^ u_miss_merge.g_offer[3].u_offer.cell_576/Y (NAND2x1_ASAP7_75t_SL)  10 loads, slew 168.1
  1737.0 ^ u_miss_merge.g_offer[3].u_offer.g_entry[0].u_gate.u_cell_3/ENA (ICGx4_ASAP7_75t_L)
  1527.6 ^ u_miss_merge.g_offer[3].u_offer.g_entry[0].u_gate.u_cell_3/CLK (capture edge, slew 157.1)
   -81.9   library setup time
  -275.3   slack (VIOLATED)

The loop now starts and ends at the offer registers' gates. A gate copy's
registers are clocked by the copy's own delay (71.7 ps for an ICGx4 with
9 loads) after its clock pin, and the same loop ends at a copy's clock pin:
launch at 706.2 ps and capture at 584.6 ps, 121.6 ps apart. The copies of
one gate share one tap buffer, whose wire to the copy gives a clock slew of
157.1 ps at the gate and 81.9 ps of setup, and each offer's enable drives
up to 10 copies from an INVx1-sized gate. Placement, with ideal clocks,
sees the setup of the gate but neither its delay nor the tap's slew.

Take register
-------------

Gating the offer registers costs the loop the gate's delay and setup
(about 150 ps) after the tree when the take opens the gates in its own
cycle, and selecting at their data inputs costs it the take's fan-out to
110 register inputs (placement -134.1 ps). The take now sets a take
register in each offer stage (5a11da1). In the cycle after a take the
taken head stays in place but is not offered, and the take register pops it
at the next edge, so every offer gate opens from registers and the loop
ends at the take register, the staging registers and the entries' state.
A bank's misses are then taken at most every other cycle. The pair select
already alternates between the two banks of a pair while both have a head,
so a pair still takes a miss a cycle while both its banks have one. The
interface specification states the new spacing; the bench passes all 16
items on it. The protocol model takes and pops a head in one step, and was
not changed or run again for the extra cycle.

CI on the changed table
-----------------------

The test command on a clean clone of c58f856 with an empty HOME ended with
17 passed and 0 failed in 22 minutes at 4 jobs. The top's line coverage
fell from 99.61% to 99.42% (1,022 of 1,028 lines): with a bank's misses
taken at most every other cycle, the bench no longer loads the last slot
of the distributor's replay buffers (``s2ac_distributor.sv``, the replay
tail register), which is listed as a weakness of the bench. Mutants of
the top: 90% of the whole draw and 90% of the control draw.

Clock tree on the placement of 5a11da1
--------------------------------------

The tree stage of 5a11da1 ran on its placement (-36.9 ps) at 8 threads in
build folder ``top-take``. No gate is split, and the table's 16 entry gates
and 8 offer gates are hung early by their whole subtree::

  cts: 24 clock gates hung early by their whole subtree
  cts: 120 clock gates, subtrees 76.0 to 125.0 ps, registers without a gate at 409.6 ps, 120 gates on taps
  cts: core_clk ss latency 434.0 to 532.8 ps, mean 515.2, spread 98.8, 9828 registers
  cts: core_clk ff latency 263.7 to 316.9 ps, mean 307.0, spread 53.2, 9828 registers
  cts: core_clk tree 11 to 15 levels to the registers

Setup before repair reads -153.0 ps at SS (was -268.5 ps on c800ac2). The
offer gates' enables have left the worst paths. What remains, on the tree's
database before repair (placement parasitics):

- A distributor port entry gate, -179.3 ps: its enable comes from the
  fill arbitration (``fill_second_slot`` through the slot decision), and the
  gate, hung early by half its subtree, is clocked 199 ps before the
  launching register, which padding had put at the late end of the spread.
- The loop, -131.7 ps to an entry's state: an entry key clocked at
  725.8 ps through its gate and 135 ps of subtree, captured by the state
  register at 585.4 ps. Of the 140 ps between them, the 5% on-chip
  variation of an insertion near 600 ps takes about 60 ps, less 31.0 ps of
  common-path credit.
- The response tail gate, -126.7 ps, from a staging register at 691.3 ps to
  a gate clocked at 534.8 ps, with 89.9 ps of setup at a clock slew of
  84.5 ps.

Repair went from -153.0 to -78.3 ps in 110 iterations (about 5 a
minute) and to -71.6 ps in 260, always on the same kinds of endpoint. It
passed its limit of 300 iterations without stopping, as on the earlier
trees, and stood at -73.7 ps at iteration 314 on the distributor's port
entry gate when it was stopped, 89 minutes into the stage, to free the
cores before the end of the session. The stage saved no database after
repair; its tree before repair is kept (``5_1_cts_tree.odb``).

The three kinds of path need different mends. The loop's entry keys are
late by their gate and its subtree; the distributor and response gates'
enables are decided mid-cycle and lose half their subtree; and every path
loses about 30 ps to on-chip variation of an insertion near 600 ps, which
a shallower top tree (item 8 of the closure plan) would cut. None was
tried in this session.

Global route of the tree before repair
--------------------------------------

To judge the data-flow floorplan's routing with a tree, the tree's
database before repair (``5_1_cts_tree.odb`` of 5a11da1) was routed
globally at 12 threads with the flow's layer adjustment, in a scratch
session. The first pass left overflow, and the router's extra iterations
to remove it took about a minute each; the session was stopped at the 23rd
of 50, about 35 minutes in, at the end of the working session, with no
overflow figure or congestion picture written. Whether the top routes
without overflow on this floorplan is therefore not known.
