Bank clock tree and routing
===========================

The bank was taken through the clock tree and global routing. Detailed routing
was started but had not converged when this record was written.

Global routing first overflowed::

  overflow 12181 (M2 7897, M3 699, M4 3493, M5 92)

9,601 of that lay in global-routing cells with no horizontal capacity over the
tag SRAMs. ``fakeram_256x64`` blocks M1 to M4 over its whole area and M5 runs
vertically, and the two SRAM rows, flush with both edges of an 88.02 um core,
left a 3.96 um gap as the only way through for every west-to-east wire. The
core was raised to 96.12 um, which opens a 12 um channel between the rows, and
the layer adjustment lowered from 0.25 to 0.10. Global routing then ended with
no overflow, M2 at 45% and M3 at 46%. A trial with per-layer adjustments
(M2 0.35, M3 0.30, M4 and M5 0.05) left an overflow of 47 and was not kept.
The top's east strip was widened from 45 to 54 um to keep the top's ratio near
2.44.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Violations
   * - placement
     - +4.1
     - 0
     - 
     - 
     - 
   * - clock tree and repair
     - +4.4
     - 0
     - +5.0
     - 
     - 
   * - global route, before repair
     - -198.3
     - -4,543
     - -66.1
     - 0
     - 
   * - global route, after repair
     - -29.6
     - -105.3
     - -20.7
     - 0
     - 
   * - detailed route, iterations 0 to 4
     - 
     - 
     - 
     - 
     - 9,711, 2,233, 1,799, 614, 493

The clock tree has 3,771 registers with latencies of 245.3 to 321.5 ps at SS
(spread 76.2 ps) and 130.0 to 173.3 ps at FF (spread 43.3 ps), and 454 hold
buffers. The SRAM clock pins hang on the nearest register leaf of the tree.

Not done: zero detailed-route violations, fill, final timing in both modes,
the GDS, the hand-off views, the top on routed views, flat timing and the
whole sign-off runs. The routed hold margin against the 8 ps repair margin is
unchecked.
