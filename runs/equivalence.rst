Equivalence results
===================

Each level's final netlist is proved equal to the synthesis of its RTL by
the ``equiv`` check of its sign-off configuration: the base revision against
the frozen RTL, the ECO revision against the synthesis of the patched copy
(``files.synth`` of the ECO configuration). The items below are those of the
whole sign-off runs with ``--record``.

Partition, base revision
------------------------

Flow of 4f37eda, sign-off run from commit b582e20, SIGNOFF PASS::

  ports      the same port bits as the synthesised netlist
  outputs    75 of 75 outputs proved equal to the synthesised netlist
  registers  3771 of 3771 registers' next states proved equal to the synthesised netlist
  clocks     3771 of 3771 registers' clocks and edges proved equal to the synthesised netlist
  resets     3771 of 3771 registers' resets and sets proved equal to the synthesised netlist
  macros     375 of 375 macro inputs proved equal to the synthesised netlist

Partition, ECO A
----------------

``eco/s2ac_bank_eco_a.tcl`` on the base database above (flow of b582e20),
sign-off run from commit 0a6823c, SIGNOFF PASS. The proof is against the
synthesis of the RTL with ``eco/a1_resolve.patch`` (13,717 cells)::

  ports      the same port bits as the synthesised netlist
  outputs    75 of 75 outputs proved equal to the synthesised netlist
  registers  3771 of 3771 registers' next states proved equal to the synthesised netlist
  clocks     3771 of 3771 registers' clocks and edges proved equal to the synthesised netlist
  resets     3771 of 3771 registers' resets and sets proved equal to the synthesised netlist
  macros     375 of 375 macro inputs proved equal to the synthesised netlist

Its ``frozen`` check found no change of pins, outline or clock tree, and the
disturbance goal read 4 cells added or moved against at most 150. The
project's floorplan check (``make check-eco-floorplan LEVEL=s2ac_bank``)
found the 5 SRAMs in their base places and the 19,999 supply shapes as in
the base.

Both proofs compare with ``scan_en`` at 0 and leave out the four
``scan_out`` ports, since the chains are stitched after synthesis.

Top
---

Neither revision of the top has a routed database of the current RTL, so
neither has an equivalence result here. ECO B was proved equivalent on the
top's tree database of ea4ae7d's RTL, before routing (``runs/eco_b.rst``).
