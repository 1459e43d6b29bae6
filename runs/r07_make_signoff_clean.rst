Run 07: make signoff from a clean checkout
==========================================

``make signoff THREADS=8`` ran in a fresh clone of commit 6dfbd9f, with an
empty build folder, from synthesis to the GDS, the hand-off views, the
sign-off command and our own checks, in 39 minutes. The clone had no copy of
the locked limits beside it, so the command's lock comparison printed N/A
(the checkout itself passes it). Everything else passed::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS helenium_dpd

   XCHECK PASS 400 core cycles after reset        (RTL and final netlist)
   SCAN PASS                                      (8 chains, 758 to 759 flops)
   CLOCK SLEW PASS                                (worst 0.231 ns, slow)
   TM2 PASS
   UTILIZATION PASS                               (52.86%)
   HOLD BUFFERS PASS                              (0.75% of cell area)

The figures equal those of run 06 within the record check's 2%, and the
final DEF is the same as that of run 06.
