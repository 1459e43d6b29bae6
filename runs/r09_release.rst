Run 09: release 1.0, make signoff from a clean checkout
=======================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 8930482, with an
empty build folder, in 83 minutes 44 seconds. It built the base revision from
synthesis to the GDS, the ECO revision from the base revision's final
database, and the hand-off views of both. It then ran the sign-off command
and our own checks on the base revision, the same on the ECO revision, the
equivalence proof of the ECO netlist, the read-back of both revisions' views
and each own check's failing case. The clone sat beside the locked limits,
so the lock comparison ran. The make run ended with exit 0.

Both final DEFs equal those of the development build byte for byte (base
``7f397649acbfa869``, ECO ``5958463ec856ba0f``, first 16 digits of SHA-256),
so the base layout is still that of run 06 and the ECO layout that of run 08.

Verdicts::

   PASS  lock         2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS helenium_dpd: 32 passed; not applicable: frozen, levels

   PASS  lock         1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS helenium_dpd-eco: 33 passed; not applicable: levels

Our own checks, each on both revisions unless noted:

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECO revision
   * - four-state reset check, RTL and final netlist
     - XCHECK PASS (RTL and netlist)
     - XCHECK PASS (netlist)
   * - scan-shift simulation, eight chains
     - SCAN PASS
     - SCAN PASS
   * - clock-tree slew, every corner and mode
     - CLOCK SLEW PASS, 0.231 ns worst (slow)
     - CLOCK SLEW PASS, 0.231 ns worst (slow)
   * - TopMetal2 shapes and TM2.bR
     - TM2 PASS (no shape)
     - TM2 PASS (no shape)
   * - utilization
     - 52.86%
     - 52.88%
   * - hold buffers
     - 0.75% of cell area
     - 0.75% of cell area
   * - ECO frozen items and 3% bound
     - 
     - ECO FROZEN PASS, 69 added and 17 moved (0.14%)
   * - ECO hold uncertainty and transition limit
     - 
     - ECO LIMITS PASS (60 ps, 0.6 ns)
   * - equivalence of the ECO netlist to the RTL
     - 
     - EQUIVALENT (exit 0)
   * - read-back of LEF and Liberty, handed-off SDC
     - VIEWS CHECK PASS
     - VIEWS CHECK PASS
   * - the two revisions' LEF abstracts
     - LEF FROZEN PASS
     - LEF FROZEN PASS

Each failing case failed as it should: the ECO check on a moved Metal5 strap,
a moved SRAM, two swapped chain elements and one cell in twenty moved; the
limits check on the base revision's constraints; the read-back on a Liberty
arc made 0.5 ns longer and a LEF pin moved by 10 um; the LEF comparison on a
moved pin shape; and the worst-path tables on a missing parasitics file.

Main figures of the two configurations (sign-off report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - setup WNS (ns)
     - +0.755
     - +0.761
   * - hold WNS (ns)
     - +0.093 (40 ps)
     - +0.073 (60 ps)
   * - utilization
     - 52.86%
     - 52.88%
   * - power, workload (mW)
     - 63.26
     - 63.28
   * - IR drop, worst rail
     - 0.079%
     - 0.079%
   * - coverage, lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - mutants caught
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Release bars
------------

``signoff run --release`` then ran on each configuration in the same clone
(``--out build/signoff_release/NAME``). A release run leaves out the kit's
extra DRC rules on a design of over 10,000 cells, which the make run above
had checked, and fails on any open item::

   SIGNOFF PASS helenium_dpd: 32 passed; not applicable: frozen, levels      (13 min 17 s)
   SIGNOFF PASS helenium_dpd-eco: 33 passed; not applicable: levels          (11 min 0 s)

The two rows of our own in ``signoff/pending`` (the planned size against the
requirements, and the ECO limits that the configuration can't tighten) are
not items of the command, so they don't bar the release. They stay open as
the README says.

Not checked: the DRC deck's density rules (no fill is drawn), and the inside
of the kit's SRAMs.
