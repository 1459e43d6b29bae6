Run 03: two taps on the planning outline, and the outline recomputed
====================================================================

With TAPS = 2 (54,418 cells, eight SRAMs) the flow ran through the clock tree
on the planning outline.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Cells (um2)
     - Utilization
   * - placed
     - not timed
     - not timed
     - 865,968
     - 57.1%
   * - after the tree, before repair
     - +0.406
     - -0.159 / -0.073
     -
     -
   * - after repair
     - +0.408
     - +0.163 / +0.100
     - 894,145
     - 57.9%

Hold buffers: 361 cells, 4,964 um2, 0.56% of the cell area. Every SRAM clock
pin was 0.58 to 0.69 ns ahead of the mean register arrival at the slow corner.

The outline was then recomputed from this pass: 894,100 um2 of cells and
579,300 um2 of SRAM at 52% need 2.833 mm2 of core. With the 20 um margin, a
2:1 die of 2,440 x 1,220 um gives a core of 2,400 x 1,180 um. Its first
placement read 51.6% (875,580 um2 of cells) in the floorplan check.
