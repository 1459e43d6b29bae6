Runs
====

Each row is one run of the flow, with figures from the flow's own reports
unless the row names the sign-off command. WNS and TNS are setup at the slow
corner, hold is the worst of the slow and fast corners, overflow is global
routing's, DRC counts the router's markers, and area is standard cells after
the last stage reached. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis, TAPS 2, 3, 4
     - 72c449a
     - synthesis
     - +0.23, +0.21, +0.10 (estimates)
     - not timed
     - not timed
     - not run
     - not run
     - 747,080 at TAPS 2
   * - r02 three taps, planning outline
     - 72c449a
     - clock tree, trial global route
     - +0.606
     - 0
     - +0.050
     - 97 tracks on 23 edges
     - not run
     - about 1,004,700 (placed)
   * - r03 two taps, planning outline
     - 2babdd8
     - clock tree
     - +0.408
     - 0
     - +0.100
     - not run
     - not run
     - 894,145
   * - r04 two taps, new outline, global route trials
     - 2babdd8 to f4e427b
     - global route (four tries)
     - not recorded
     - not recorded
     - not recorded
     - 2, 7, 7 edges, then none
     - not run
     - not recorded
   * - r05 first GDS and whole sign-off run (FAIL)
     - f4e427b
     - sign-off
     - +1.090 (sign-off)
     - 0
     - -0.493 (sign-off, scan shift)
     - none
     - 0
     - 896,422
   * - r06 repaired layout, whole sign-off run (PASS)
     - cf48f8b
     - sign-off
     - +0.755 (sign-off)
     - 0
     - +0.093 (sign-off)
     - none
     - 0
     - 911,772
   * - r06 rebuilt after the scan order change
     - d6832c4
     - GDS, scan-shift simulation
     - as r06 (identical DEF)
     - 0
     - as r06
     - none
     - 0
     - 911,772
   * - r07 make signoff from a clean checkout (PASS)
     - 6dfbd9f
     - sign-off and our checks
     - +0.755 (sign-off)
     - 0
     - +0.093 (sign-off)
     - none
     - 0
     - 911,772

Surviving mutants of the latest mutant run (27 of 30 and 19 of 20 caught),
each with the reason no legal test reaches it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``dpd_sram_512x32.sv:15``, read enable high during writes of ``u_fb0``
     - changes only the SRAM's read data in capture-write cycles, which the
       capture never takes
   * - ``helenium_dpd.sv:170``, ``scan_en`` stuck at 0 in the adaptation gate's
       test enable
     - visible only with ``scan_en`` 1 and ``test_mode`` 0, which is neither
       mode
   * - ``dpd_table_rebuild.sv:103``, case item ``2'd0`` never taken
     - the level it loads is loaded again from the third product before any
       entry uses it
   * - ``dpd_adapt.sv:204``, ``update_count[6]`` stuck at 0
     - needs 64 updates, about 975,000 core cycles, beyond the bench's time
       budget
