Run 15: revision 2 of the two-tap part, patch and layout
=========================================================

``make gds CONFIG=helenium_dpd_rev2 THREADS=8`` at commit ba5d5e5 applied
``eco/rev2_patch.tcl`` to the ECO revision's final database (DEF
``5958463ec856ba0f``, first 16 digits of SHA-256), then ran the ECO's repair
round in each mode and the finish stage. The final DEF is
``acf89e010c2bd417``. A fresh clone of the same commit built release 1.0's
base and ECO revisions, this revision and the derivative again with final
DEFs ``7f397649acbfa869``, ``5958463ec856ba0f``, ``acf89e010c2bd417`` and
``ab1fe0c366958270``, so the earlier releases are unchanged by the new
synthesis script and the reorganized ECO rules. The layout stages took
under a minute.

Patch
-----

The patch was written from the RTL difference. We read the ECO revision's
netlist for the two places that revision 2 changes. Both stages of
``u_core_flag_sync`` are ``sg13g2_sdfrbpq_1`` flops that store the complement,
because their reset value of 1 was built from a clear. The first stage took
the core reset through inverter ``_063016_`` (about 430 um away, beside the
reset's buffer), and the second stage's output was the flag "core in reset"
itself (``_000010_``). For the ID register we looked for a net in the fan-in
of the response register's bits 1, 8, 18, 22, 27 and 30 (the ones of
0x4844_0102) that no other bit's fan-in holds, and found one, ``_023602_``.
It is the AND of register index 0 with no capture read, no table read and no
coefficient hit, which is the case arm of the ID register. The proofs below
confirm that reading.

The patch's own report::

   patch added rev2_core_in_reset sg13g2_inv_1 at 1105.92 1134.00
   patch added rev2_id_bit8 sg13g2_and2_1 at 1145.28 1005.48
   patch added rev2_id_bit9 sg13g2_or2_1 at 1218.24 960.12
   patch removed _063016_
   patch reconnected u_cdc_bridge.u_core_flag_sync.first_stage$_DFF_PN1_/D to net7031
   patch reconnected u_cdc_bridge.u_core_flag_sync.second_stage$_DFF_PN1_/Q to rev2_core_running
   patch reconnected u_ahb_slave.address[8]$_DFFE_PP_/SCD to rev2_core_running
   patch reconnected _089791_/A1 to rev2_read_bit8
   patch reconnected _082980_/A1 to rev2_read_bit9
   patch: 3 cells added, 1 removed, 0 moved, 9 nets routed again

Every cell that changed against the ECO revision, with its reason:

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Reason
   * - ``_063016_`` (``sg13g2_inv_2``)
     - removed (listed in ``eco/rev2_removed.txt``)
     - the first stage now stores the core reset uninverted
   * - ``u_cdc_bridge.u_core_flag_sync.first_stage$_DFF_PN1_``
     - D from ``_014684_`` to ``net7031``
     - the same
   * - ``u_cdc_bridge.u_core_flag_sync.second_stage$_DFF_PN1_``
     - Q from ``_000010_`` to the new ``rev2_core_running``
     - it now holds "core running"
   * - ``rev2_core_in_reset`` (``sg13g2_inv_1``)
     - added
     - drives ``_000010_`` ("core in reset") for its three readers
   * - ``u_ahb_slave.address[8]$_DFFE_PP_``
     - SCD from ``_000010_`` to ``rev2_core_running``
     - the chain goes on from the flop, so it keeps its polarity
   * - ``_089791_`` (load gate of response bit 8)
     - A1 from ``_041448_`` to ``rev2_read_bit8``
     - through ``rev2_id_bit8``
   * - ``rev2_id_bit8`` (``sg13g2_and2_1``)
     - added
     - bit 8 AND NOT ID select (``_023603_``)
   * - ``_082980_`` (load gate of response bit 9)
     - A1 from ``_034646_`` to ``rev2_read_bit9``
     - through ``rev2_id_bit9``
   * - ``rev2_id_bit9`` (``sg13g2_or2_1``)
     - added
     - bit 9 OR ID select (``_023602_``)
   * - ``load_slew13349`` (``sg13g2_buf_2``), ``rebuffer7031`` (``sg13g2_buf_4`` to ``sg13g2_buf_2``)
     - added and resized by the functional repair round
     - ``net7031`` now also runs about 430 um north to the first stage
   * - ``hold13350``, ``hold13351`` (``sg13g2_buf_1``)
     - added by the scan-shift repair round
     - shift hold at 60 ps

Against the ECO revision that is 6 cells added, 1 removed, 1 resized and none
moved (0.01% of 63,575). Against the base revision it is 75 added, 17 moved,
52 resized and 1 removed (0.14% of 63,506). ``make eco-frozen
CONFIG=helenium_dpd_rev2`` passed against both, with the grid's 53,856 lines
of special wires, the eight SRAMs and all eight chains unchanged, and its
failing case failed on a layout that also lacks ``_048853_``.

The flow's own timing, on its extraction, did not move at the nanosecond's third
decimal:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ECO revision, the start
     - +0.603
     - +0.140
     - +0.084
   * - after the patch
     - +0.603
     - +0.140
     - +0.084
   * - after both repair rounds and the finish
     - +0.603
     - +0.140
     - +0.084

The patched paths have room. The synchronizer's new data path is 0.89 ns
against its 7.96 ns bound, and response bits 8 and 9 keep 2.73 and 3.09 ns on
the fabric-to-core bound and 2.86 and 3.28 ns on ``core_clk``. The finish
stage found no antenna violation and no router marker.

Reference and proofs
--------------------

Revision 2 was synthesized at two taps with release 1.0's operator choices
(the synthesis now writes them with every build). All 88 operators followed
the file, and the netlist has 54,253 cells against release 1.0's 54,418, with
every gate renamed. This is the sign-off's ``files.synth``. The
equivalence checker proved the final netlist equal to the revision-2 RTL
(``make equiv-final CONFIG=helenium_dpd_rev2``: EQUIVALENT), and the sign-off's
logic checks passed, equiv included.

The first logic run failed before it compared anything. The patch had named
its new gates like their output nets (``rev2_read_bit8``), and the sign-off's
netlist reader refuses a cell and a net of the same name. The gates were
renamed ``rev2_id_bit8`` and ``rev2_id_bit9``, and the layout was built again.

Metal-only fix
--------------

A metal-only change was not possible with the cells in place. The
synchronizer part alone could reuse ``_063016_`` as the output inverter, but
the revision byte needs an AND and an OR, and the layout has no spare gate.
Every logic cell is in use, the fill is plain fill, and the tie cells only
hold scan flops' reset pins. The change is therefore an all-layer ECO
(design review, F2-05).

The gate-level ``reset_fabric`` run with seed 1 passed on this netlist and
failed on the ECO revision's with the erratum's symptom::

   BENCH FAIL at 69967 ns: ID 00000018
   BENCH FAIL at 70034 ns: read 003c: 48440102, expected 00000001 (mask ffffffff)
