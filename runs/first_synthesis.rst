First synthesis
===============

The bank was synthesized with 24 region entries, the planned count, at the
SS corner with RVT, LVT and SLVT cells. The synthesis log gave::

  placed_cells 13115
  vt_R 10979 83.7%
  vt_L 977 7.4%
  vt_SL 1159 8.8%

The requirements estimate 25,000 cells for each partition, and the plan sets
``REGION_ENTRIES`` (16 to 28) so that the bank comes nearest that figure. A
trial synthesis at 16, 24 and 28 entries gave 11,162, 12,372 and 13,007 cells
with the SRAMs as black boxes, about 154 cells an entry. No count in the
allowed range reaches the estimate, so the parameter was set to 28. The bank
then synthesized to 13,724 cells and placed at 14,195.

The top, with the bank as a black box, synthesized to 43,308 cells against
the requirements' 15,000 and the plan's 19,800. The miss-merge table (15,844),
the distributor (11,300) and the four miss queues (11,700 together) hold most
of the excess, as storage that the protocol needs. The figure lies near the
ceiling of 45,000 that the sign-off command takes from the specification's
planned 30,000, which leaves little room for timing repair in synthesis.

Neither level was padded or cut. The plan records the figures in its section
Sizes.
