Run 02: first placement and clock tree at three taps
=====================================================

The first full netlist (TAPS = 3, 61,934 cells, 7,029 flops) was placed on
the planning outline (die 2,330 x 1,165 um) and taken through the clock tree
and a trial global route.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Utilization
   * - placed
     - +0.590
     - not timed
     - 63.8%
   * - after the tree and repair
     - +0.577
     - +0.199 / +0.100
     - 65%
   * - global route, before repair
     - +0.606
     - +0.174 / +0.050
     - 65%

Timing met with margin, but global routing overflowed on 23 gcell edges by 97
tracks. Almost all of it lay in the 20 um strip between the core's east edge
and the die edge, beside gain table ``g_tap[0]``:

::

   global routing left overflow on 23 gcell edges
   (placement's own trial: 85 tracks on 22 edges, 29% usage overall, Metal2 34%)

Cause. The 64x64 tables are 784 um wide and stood flush with the east edge of
the core. Nets between the last tap's pin registers in the channel and the
precorrector south of tap 0's table could only pass through the ring margin,
or go 785 um round the west end. Lower Metal2 adjustments and region
adjustments in the ring left 19 to 126 edges over, so none was kept.

Fix. The tables stand 20 um back from the core's east edge, with a placement
blockage over the strip so that it carries wires only. The utilization (63.8%
against 52%) followed from the cell count and led to run 01's tap decision and
a new outline.
