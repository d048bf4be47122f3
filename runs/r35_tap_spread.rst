..
   ----------------------------------------------------------------------------
   r35_tap_spread.rst   SRAM taps spread over tree nets, tree stage
   ----------------------------------------------------------------------------

=====================================
Run r35: SRAM Taps Spread over Nets
=====================================

Release 1.1 (run r34) has a mean ``core_clk`` insertion delay of 310.8 ps
at SS, against 298.4 ps in release 1.0 and the specification's target of
300 ps. All twelve SRAM taps of run r34 hang on one early tree net,
``clknet_leaf_0_core_clk``, with 28 loads, where release 1.0 spread them
over five nets. Run r35 tested whether that load made the registers late.

1. Change and result
====================

The tap search of the tree stage skipped any net that already carried
three taps of other SRAMs. The stage ran once, on run r34's placement,
from a working copy of commit 6009239 with that limit added, and was
stopped after the taps were placed.

.. code-block:: text

   [INFO CTS-0901]  Latency 293.7 - 326.7 ps, skew 32.9 ps, largest slew at a register 51.8 ps, wire 40852 um
   register leaves, mean                                                 310.3

The following table compares the tree stage with run r34's.

=============================== ============== ==============
Figure, tree stage at SS        Run r34        Run r35
=============================== ============== ==============
Register leaves, mean           310.6 ps       310.3 ps
SRAM leads under 50 ps          6              7
Least SRAM lead                 10.5 ps        -14.6 ps
=============================== ============== ==============

The mean did not move, so the load of the taps is not the cause, and four
SRAM pins came later than the registers, where none did in run r34. The limit was taken back and
is not in the flow. The tree builder's own latency range (293.7 to
326.7 ps here, 296.3 to 331.5 ps in release 1.0) shows no such shift, so
the 10 ps appear between the builder's estimate and the timer's, which was
not traced further. The mean stays above the target in release 1.1.
