Top long paths, third attempt
=============================

After the restructured RTL placed at -127.3 ps, a third attempt targeted the
match-and-allocate loop itself. Each miss queue built its next valid, flag and
clock-gate load bits for both outcomes, so that the late pop drives only a
final 2:1 select, and the table's 88-bit candidate select got its own inverted
copy of the offer register. All twelve bench runs passed, but the placed top
got worse:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Restructured RTL (ps)
     - Third attempt (ps)
   * - miss queue flags, valid, gate enables
     - -127.3
     - -182.8
   * - ``u_miss_merge`` stored keys
     - -122.6
     - -192.6
   * - ``u_miss_merge.access``
     - -88.5
     - -193.1
   * - distributor
     - -31.8
     - -49.9
   * - WNS / TNS
     - -127.3 / -126,629
     - -193.1 / -202,290

The offer register reached the compare 29 ps sooner, but synthesis rebuilt
the match-and-take logic as a deeper chain (1,468 more cells), and the take
settled at about 850 ps instead of 620 ps. The change was not kept.

Three attempts (the trial RTL at -500.5 ps, the restructured RTL at
-127.3 ps, and this one at -193.1 ps) have missed the placement target of
-47 ps. It stays open with its best figure, -127.3 ps, limited by the
one-cycle match-and-allocate loop of about 1 ns, in which the specification
allows no register. Two ideas were not tried: a two-entry registered output
stage in each miss queue, so that a pop shifts only registered words, and a
copy of the offer register for the control fan-out only.
