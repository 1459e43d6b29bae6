Run 01: first synthesis and the tap count
==========================================

Synthesis of the full RTL at the slow corner (1.08 V, 125 C), with every
register kept, for each accepted tap count. Cells are counted without buffers
and ties, as the specification's sizing rule counts them.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Without buffers and ties
     - Registers
     - Area with SRAMs (um2)
     - SRAMs
   * - 2
     - 54,418
     - 52,743
     - 6,067
     - 1,326,377
     - 8
   * - 3
     - 61,901
     - 60,014
     - 7,036
     - 1,486,570
     - 9
   * - 4
     - 69,222
     - 67,009
     - 8,005
     - 1,641,647
     - 10

A synthesis that kept the hierarchy at TAPS = 3 puts the cells here:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - adaptation engine
     - about 25,600
     - 9,000
   * - precorrector
     - about 16,900
     - 13,000
   * - interpolators (two)
     - about 7,500
     - 10,000
   * - NCO mixers (two)
     - about 7,500
     - 7,000

The engine is the outlier. Its six multipliers cost about 1,100 cells each,
and its 3,400 flops mostly carry enables, which cost about two cells a flop in
this kit because the plan allows only three clock gates. The gradient sums
(792 bits), the basis history (384), the power sums (378) and the coefficients
(324) are the largest groups.

Decision
--------

The rule in the specification sets ``TAPS`` to the count nearest 33,000,
which is 2 (52,743 cells, eight SRAMs). Every count is far from 33,000, so the
planned size in the specification is corrected to about 53,000 synthesized
cells. No logic was added or cut. The update count at two taps is 15,240
cycles, measured by the workload run, against 32,000 and 21,333.

Not checked here: the slack figures of synthesis are estimates before any
layout, and were not used for a decision.
