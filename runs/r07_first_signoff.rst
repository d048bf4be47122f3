..
   ----------------------------------------------------------------------------
   r07_first_signoff.rst   First whole sign-off run on the routed block
   ----------------------------------------------------------------------------

======================================
Run r07: First Whole Sign-off Run
======================================

The sign-off command ran every check, in both modes, on the routed database
and GDS of run r06 (``signoff run signoff/geneve_decap.toml -j 6``). A first
attempt on the database of the first clock-tree pass was stopped once its
equivalence check had shown the two SRAM clocks on a gated net (run r06), and
the database was rebuilt.

1. Verdict
==========

The run was stopped after 53 minutes, with its DRC, clock and
constraint-audit checks and its mutant check still at work, to free the
machine for the last CI run. The checks below are those it had judged, so the
run gave no verdict. The following table lists them.

=============== ========= =====================================================
Check           Result    Figure or note
=============== ========= =====================================================
lock            pass
size            pass      64,106 cells against 1.5 times the plan's 94,000
design          pass
structure       pass      lockup latches, constant response bits and ignored
                          address and strobe inputs allowed with reasons
placement       pass
crossings       pass      resets through their synchronizers; the two clocks
                          related and left to timing
grid            pass
lvs             pass      metal and vias traced to the cells' pins (the kit has
                          no device-level deck)
equiv           pass      final netlist against the synthesized one, scan_en 0
bench           pass      eleven runs
rtl             pass      final netlist against the RTL
macros          pass
coverage        pass      99.5% of lines, 99.4% of branches
parasitics      pass
slack           pass      setup, hold and the rest in both modes at SS and FF
corners         pass
electrical      fail      six scan_out ports without a buffer
power           pass      95.6 mW at TT on the workload, SRAMs at their
                          specified access power (estimate)
routing         pass
ir              pass      7.63 mV on VDD (1.09%) and 7.92 mV on VSS (1.13%)
gatesim         pass      every run on the synthesized and final netlists
=============== ========= =====================================================

The electrical failure is listed in ``signoff/pending``. The scan outputs are
driven from the last flop of each chain; the placement stage buffers the input
ports only, and an output buffer on the scan ports is the next flow change.

2. First static IR map
======================

These are the first maps of each rail, before any hot-spot change, drawn from
the sign-off command's pin voltages by ``scripts/ir_map.py`` (blue for no drop,
red for the worst pin). At 1.25 times the workload's power the drops are 1.36%
and 1.41%, against the specification's 3%. The sign-off figure is lower than
the placement estimate of run r05 (12.9 mV), which held the SRAM currents at
their supply pins in a second tool; both are estimates, since the SRAM views
are typical-only.

.. image:: images/r07_ir_vdd.png
   :width: 240
   :alt: First static drop map of VDD

.. image:: images/r07_ir_vss.png
   :width: 240
   :alt: First static drop map of VSS

The drop peaks along the rows beside the table SRAMs in the north-west and in
the east band, not at the realigner's centre, so no hot-spot change has been
made.
