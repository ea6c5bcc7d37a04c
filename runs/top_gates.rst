Top clock gates that drive their registers directly
===================================================

The top of 95ba7fc places at -0.3 ps, and its tree stage was stopped in
setup repair at -173.5 ps (record Top placement with parallel match and
landed scan inputs). This record follows the worst paths of that tree into
the clock gates of the miss-merge table and tries gates that drive their
registers with no buffer below them. Every run below starts from the same
placed database of 95ba7fc, on the second pass's partition views, and runs
the top's tree stage with make at 3 threads (``S2AC_THREADS=3``) in the
build folder ``top-gates``. The run of 95ba7fc ran at 6 threads in the
build folder ``loop-select``. Figures are at SS on placement parasitics.

Cause
-----

The worst path of the tree of 95ba7fc, before repair, runs from an offer
register through the match and allocate logic to the enable of an entry
gate of the table::

  405.1 ^ clkgate_tap_1622374/Y (BUFx4_ASAP7_75t_L)
  443.9 ^ u_miss_merge.g_offer[1].u_offer.g_entry[0].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
  479.7 ^ clkbuf_0_u_miss_merge.g_offer[1].u_offer.g_entry[0].gated_clk/Y (BUFx12_ASAP7_75t_L)
  513.3 ^ clkbuf_3_2__f_u_miss_merge.g_offer[1].u_offer.g_entry[0].gated_clk/Y (BUFx12_ASAP7_75t_L)
  514.1 ^ u_miss_merge.g_offer[1].u_offer.offer_data[35]_reg/CLK (SDFHx1_ASAP7_75t_R)
  ...
  1403.1 ^ u_miss_merge.cell_9336/Y (INVx1_ASAP7_75t_SL)   11.9 fF, slew 130.1
  1416.7 ^ u_miss_merge.g_entry[14].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
  1256.1 ^ u_miss_merge.g_entry[14].u_gate.u_cell/CLK (capture edge)
   -87.4   library setup time
  -253.7   slack (VIOLATED)

The launching register is clocked 201 ps after the capturing gate. Both
sit in the table's loop, and each gate's registers lie two or three tree
levels below it (76 to 134 ps from the gate's clock pin to the mean of its
registers). The register side is behind a gate too, and the gates' own
clock pins are hung early so that their registers line up with the rest.
The entry keys feed the same compares as the offer registers, so a path
from a key register to an entry gate loses the delay below the gate in any
hanging. The entry gate also takes its enable from an INVx1 over a long
wire, which costs 87 ps of setup at 135 ps of slew.

Fix
---

The tree stage now splits each gate that the top's settings list
(``direct_gate_patterns``: the table's 16 entry gates and its 8 offer entry
gates) into one ``ICGx4_ASAP7_75t_L`` for each cluster of registers. Each
copy shares the enable and test inputs, sits at the centre of its cluster
and drives it with no buffer below it, and the tree builder builds nothing
below these gates. Their clock pins, not their registers, are aligned with
the other registers when the gates are hung and the tree is padded, so
that their registers come late by the gate's own delay. The ICG cells stay
barred for the resizer, so repair never changes a gate. The partition's
settings list no gates, so its tree is built as before, but its tree stage
reads the changed scripts, so its stamp changes and make runs that stage
again.

Three settings were run. The first (b0d1e02) still aligned the registers
behind these gates, as for the other gates, and split by count alone (16
registers). It left the entry keys, which lie along their compares, in
clusters up to 62 um across with 115 ps of clock slew at SS, and the gates
of the widest clusters were hung earliest. Clusters within 16 um kept the slew
at 48 ps, but took 293 gates, and each entry's enable then drove up to 18
of them over the keys' whole spread: the INVx1 on it reached 42.8 fF and
543 ps of slew, and setup before repair fell to -343.6 ps. On that run the
gates' clock pins lay within 457 to 486 ps, and the skew left on the worst
path is the gate's own delay and the derates below the tree's common
branch. Clusters within 24 um are the setting that is kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree stage (SS, placement parasitics)
     - 95ba7fc
     - b0d1e02, 16 registers
     - 014a32c, 16 um
     - 39b8940, 24 um
   * - gates driving registers directly (copies)
     - none
     - 104 (80)
     - 293 (269)
     - 251 (227)
   * - gate clock pin to its registers (ps)
     - 76.0 to 133.9 (to the mean)
     - 31.8 to 76.3 (to the last)
     - 20.1 to 44.2
     - 20.0 to 47.3
   * - clock slew at those registers (ps)
     - not measured
     - 114.8
     - 48.1
     - 54.4
   * - register latency, spread (ps)
     - 418.9 to 504.7, 85.8
     - 418.9 to 499.5, 80.7
     - 418.8 to 523.1, 104.3
     - 418.3 to 523.6, 105.3
   * - register latency at FF, spread (ps)
     - 258.1 to 327.3, 69.3
     - 258.1 to 324.4, 66.3
     - 256.9 to 330.7, 73.9
     - 254.9 to 328.3, 73.4
   * - setup before repair, WNS and endpoint TNS (ps)
     - -253.7, -62,996.6
     - -234.7, -67,170.5
     - -343.6, -135,823.9
     - -326.8, -130,460.0
   * - endpoints missing setup
     - 1,818
     - 1,904
     - 2,162
     - 2,117
   * - launch and capture clock on the worst path (ps)
     - 514.1 and 313.1
     - 511.2 and 368.3
     - 554.3 and 429.5
     - 543.3 and 439.7
   * - driver of the worst enable
     - INVx1, 1 gate, 11.9 fF
     - INVx1, 4 gates, 18.3 fF
     - INVx1, 18 gates, 42.8 fF
     - INVx1, 13 gates, 40.0 fF
   * - setup repair, stopped
     - -173.5 at iteration 90
     - -143.5 at iteration 40
     - -146.3 at iteration 120
     - -129.7 at iteration 160

Repair after the tree of 39b8940 reached -129.7 ps in 160 iterations and
was still gaining about 2 ps every 10 iterations when it was stopped, at an
entry gate's enable::

       0* | ... | -326.775 |  -460000.2 |  -130460.0 |   2117 | u_miss_merge.g_entry\[12\].u_gate.u_cell_5/ENA
     160* | ... | -129.707 |  -210913.9 |   -92280.4 |   2117 | u_miss_merge.g_entry\[14\].u_gate.u_cell_15/ENA

The gates' clock pins are no longer early, and the clock slew at their
registers stays within 54.4 ps at SS. The loss has moved into the enables:
one INVx1 drives the enable of every copy of an entry gate, across the 40
to 60 um over which the entry's key registers lie beside their compares,
and repair spends most of its iterations sizing these drivers. The
direct gates lower the repaired figure from -173.5 to -129.7 ps, but they
do not close the loop, and the tree stage is still far from the 50 ps
within which routing starts. An enable taken from a register, which is an
RTL change to the table, is still the other remedy.

What failed or was not run
--------------------------

- Setup repair ended in none of these runs. Each was stopped, and hold
  repair after the tree did not run.
- The clock slew limit of sign-off is at TT on extracted parasitics. The
  flow loads only SS and FF, so the slews above are at SS on placement
  parasitics and no TT figure was taken.
- No sign-off run judged ``ICGx4_ASAP7_75t_L`` or the copied gates. The
  cell is in the kit's LVT Liberty views and LEF, and equivalence proves
  clock gates as enables, but neither equivalence nor the scan shift
  check has run on a netlist with the copies.
- The gates of the miss queues, the distributor's ports and the walker
  link were left on the tree.
- Routing, the final reports and flat timing did not run on these trees.
