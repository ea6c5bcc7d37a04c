Register slave after power-up and order on walk_req
====================================================

Two defects of the top's RTL and a reset check that could not see the
first of them. Both defects are mended in commit 345c33e, each with a test
that fails before the mend (commit f03a6dd) and passes after it in both
revisions.

Deferred state through both resets
----------------------------------

The fabric state register of ``s2ac_ahb_regs`` went to DEFERRED in its
reset branch on ``(address_phase && reset_quiet) || state == DEFERRED``,
so a DEFERRED state kept itself for as long as the reset lasted, whatever
had put it there. A power-up in DEFERRED held ``ahb_hreadyout`` low through
the whole reset and then started an access from the held address phase,
none of whose fields is reset. With the slave never selected, the power-up
check (``scripts/power_up``, 16 trials with drawn held fields, both resets
held for the minimum length of the specification) failed every trial::

  ERROR at 11.836 ns (fabric edge 4): unselected slave shows hreadyout 0 hresp 0 during the reset
  ERROR at 21.836 ns (fabric edge 8): unselected slave shows hreadyout 0 hresp 0 after the release
  ERROR at 90.686 ns (fabric edge 36): read of CONTROL gave 00000000, expected its reset value 00000001

A first mend kept DEFERRED in the reset only while ``ahb_hready`` was low.
It passed with a bus whose default slave drives ``ahb_hready``, but with the
slave's own ready wired back as the only slave on a bus, a power-up with
``ahb_hreadyout`` low held itself: 8 of 16 trials passed
(``scripts/power_up --hready-loop``). It was not kept.

The kept mend bounds a deferral to three reset edges by a window that an
address phase in the reset fills and every other reset edge shifts empty.
An access in the first cycle after the pin's release meets the synchronized
release within three edges, counting one for a metastable first stage, so
it is still served, and no power-up value of the slave outlasts a reset of
the minimum length. The synchronizer stages themselves stay reserved for the
two retiming flops, which the retiming check requires. The power-up bench
deposits a full window, the longest-lived power-up value of the new
register.

Walk requests ahead of due acknowledgements
-------------------------------------------

The walk request buffer of ``s2ac_miss_merge`` admitted a walk request into
its second word behind the presented one (``hold_taken`` needed only the
second word free). Acknowledgements that became due while ``walk_req_ready``
was low then queued behind it, against the rule that acknowledgements take
``walk_req`` before walk requests. A walk request now enters only as the next
presented word. The bench's ``ack_order`` test (run ``walker_stalls,ack_order``)
stalls five walk requests, makes one, two and three acknowledgements due,
and checks that only the presented walk request goes out ahead of them::

  BENCH ERROR t=4181000 edge=4429: ack_order: walk request 009de32131b08a8dc4 went out ahead of acknowledgement 1 of 1
  BENCH FAIL: 3 errors in test walker_stalls,ack_order

The four-state reset check
--------------------------

The check compiled the RTL, in which an ``if`` on an unknown state takes its
``else`` branch and goes to IDLE at the first reset edge, so it passed the
deferred defect. It now synthesizes a generic-gate netlist with Yosys, with
enables and synchronous resets unmapped into multiplexers, and simulates
that. On the unmended RTL it fails with ``ahb_hreadyout`` unknown from the
release (20.000 ns) and ``ahb_hresp`` from 32.5 ns. Without the unmapping,
the same fault showed 78 unknown samples instead of 147. The RTL-only check
passed both the deferred fault and the mended RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (RTL of c5151e2)
     - After (345c33e)
   * - ``make check-power-up``, bus default slave
     - 0 of 16 trials pass
     - 16 of 16
   * - ``make check-power-up``, the slave's own ready looped back
     - not run before; 8 of 16 with the first mend
     - 16 of 16
   * - ``make check-power-up-eco`` (ECO revision's sources)
     - 0 of 16
     - 16 of 16
   * - ``make check-reset`` (netlist)
     - ``XCHECK FAIL: 147 unknown samples``
     - ``XCHECK PASS``
   * - ``make check-reset-fault``
     - 
     - rejects the deferred fault (147 samples) and the port buffers fault
       (1,714 samples)
   * - bench of ``s2ac_top`` (``--only design,bench``)
     - 15 of 16 items, ``walker_stalls,ack_order`` fails
     - 16 of 16 in 83 s
   * - bench of ``s2ac_top_eco``
     - 15 of 16 items
     - 16 of 16 in 97 s
   * - coverage and mutants of ``s2ac_top`` (``-j 4``)
     - 
     - lines 99.61% (1,027 of 1,031), branches 99.49%; mutants 27 of 30
       and 19 of 20, the same four survivors as before

The signoff command's gate-level simulation (``--only gatesim -j 2``) of
the synthesized netlist of this RTL passes all 12 runs from three random
start states and from all ones; its final netlist does not exist yet, so
that item of the check ends in an error.

Times on this machine: the netlist reset check takes about 29 s of
synthesis, 11 s of compiling and 5 s of simulation; the power-up check
about 12 s for 16 trials.

Not checked
-----------

- The power-up bench writes internal names, so it runs on RTL only.
- It starts the slave's reset pipeline asserted. A pipeline that powers up
  released lets the slave act on its power-up state for up to two edges
  before the reset reaches it, which the reset then clears.
- ``ack_order`` judges the order about 300 cycles after the invalidations
  were taken, because the specification gives no acknowledgement latency.
- The netlist reset check uses a generic netlist without abc, scan or cell
  mapping, and one scenario: both resets released together with idle inputs.
- A leftover write that only clears a counter cannot be told from the
  counter's reset value with no traffic; the check of ``ahb_hreadyout``
  catches that case.
