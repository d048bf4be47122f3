..
   ----------------------------------------------------------------------------
   r31_power_baseline.rst   Power breakdown of release 1.0
   ----------------------------------------------------------------------------

======================================
Run r31: Power Baseline of Release 1.0
======================================

Release 1.0 of ``geneve_decap`` draws 98.1 mW at TT on the power-virus
workload, by the sign-off of run r30 (commit 0485a4c). Run r31 makes no
layout and changes nothing in the design. It reads that sign-off build and
splits the figure by kind of cell, threshold voltage, unit and SRAM, and it
counts the 6,607 hold buffers by the kind of path that they sit on. Two
scripts were written for it, ``scripts/power_breakdown.py`` and
``scripts/hold_paths.tcl``.

Every figure below comes from the sign-off build of run r30, that is its
``report.json``, ``power/instances.tsv`` (the power of each instance at TT
under the workload's activity), ``activity/activity.tcl``, the routed
``layout/final.v`` and ``layout/final.odb``, and its extracted parasitics.
The SRAM access power comes from ``signoff/geneve_decap.limits.toml``, which
is the same at 0485a4c as now.

1. Power by group
=================

``python3 scripts/power_breakdown.py build/signoff/geneve_decap`` was run on
the build of run r30 and took under 7 s. Cells are grouped as follows.

* The clock tree is every buffer and inverter whose input lies on a net
  traced from ``core_clk`` or ``cfg_clk`` through buffers, inverters and clock
  gates. All 786 of them are named ``clkbuf_*``, ``sram_clock_tap_*``,
  ``sram_clock_repeater_*`` or ``cfg_clk_delay*``, and no other cell has an
  input on a clock net.
* Registers are the scan flops, the six reset synchronizer flops among them,
  and the five lockup latches ``scan_lockup_*``.
* Hold buffers are the cells named ``holdN``, which the hold repairs add.
* Repair and port buffers are the buffers and inverters that the slew and
  setup repairs add (``rebufferN``, ``load_slewN``) and the port buffers of
  the placement stage (``inputN``, ``output_port_bufferN``). The cells named
  ``remapN`` are logic that setup repair rebuilt, of 36 kinds of gate, and
  count as combinational logic.
* The SRAM access power is 2.5, 1.5 and 1.0 mW for each ``fakeram7_64x256``,
  ``fakeram_256x64`` and ``fakeram7_256x32``, from the limits file.

The script printed the following table and check.

.. code-block:: text

   Power by group at TT, workload activity (mW)

   Group                     Cells  Internal  Switching  Leakage   Total  Share %
   -----------------------  ------  --------  ---------  -------  ------  -------
   clock tree                  786     2.285      3.439    0.004   5.728      5.8
   clock gates                  24     0.033      0.010    0.001   0.044      0.0
   registers                 16047    12.381      1.156    0.053  13.590     13.9
   combinational logic       53424     2.474      4.160    0.172   6.807      6.9
   hold buffers               6607     0.963      0.257    0.001   1.220      1.2
   repair and port buffers   12567     1.033      5.469    0.066   6.568      6.7
   SRAMs (Liberty)              12    38.817      0.736    1.547  41.100     41.9
   fill and tap cells       363688     0.000      0.000    0.000   0.000      0.0
   SRAM access (limits)         12         -          -        -  23.000     23.5
   -----------------------  ------  --------  ---------  -------  ------  -------
   total                    453155    57.986     15.227    1.843  98.056    100.0

   Check against report.json (mW)

   Figure                  This script  report.json
   ----------------------  -----------  -----------
   internal                     57.986       57.986
   switching                    15.227       15.227
   leakage                       1.843        1.843
   total with SRAM access       98.056       98.056

   difference +0.000 mW (+0.00%), limit 2%

The groups add up to the sign-off's own split. The clock tree and the clock
gates make, within rounding, its ``clock_power_mw`` of 5.771, the registers its
``sequential_power_mw`` of 13.590, and combinational logic with the hold and
repair buffers its ``combinational_power_mw`` of 14.595. The SRAMs with their
access power make its ``macro_power_mw`` of 64.100.

2. Leakage by threshold voltage
===============================

The following table gives the standard cells by threshold voltage. The fill
and tap cells draw nothing and are left out.

.. code-block:: text

   Leakage by threshold voltage, standard cells without fill and taps (mW)

   Vt              Cells  Cells %  Leakage  Leakage %   Total
   --------------  -----  -------  -------  ---------  ------
   RVT             54025     60.4    0.008        2.7  16.565
   LVT             15938     17.8    0.021        7.2  10.562
   SLVT            19492     21.8    0.267       90.1   6.830
   --------------  -----  -------  -------  ---------  ------
   standard cells  89455    100.0    0.297      100.0  33.956

   SRAM leakage 1.547 mW in 12 macros, not counted above

3. Registers by unit
====================

The following table gives the registers of each unit, split by the rate at
their clock pin in the activity file. A register is free-running where its
clock pin toggles at the full rate of its clock port, and gated otherwise.
Edges are rising clock edges per ``core_clk`` cycle, and toggles are
transitions of the register's output per ``core_clk`` cycle.

.. code-block:: text

   Register power by unit (clock edges and output toggles per core_clk cycle)

   Unit                   Clock     Class  Count      mW  Edges  Toggles
   ---------------------  --------  -----  -----  ------  -----  -------
   u_stream_output        core_clk  free    1677   2.902  1.000    0.141
   u_option_walker        core_clk  free    1126   2.145  1.000    0.077
   u_option_walker        core_clk  gated   7129   1.875  0.045    0.019
   u_stream_input         core_clk  gated   1156   1.090  0.256    0.117
   u_frame_realign        core_clk  gated   1536   0.894  0.171    0.084
   u_frame_control        core_clk  free     485   0.755  1.000    0.027
   u_header_parser        core_clk  free     273   0.543  1.000    0.111
   u_skid_buffer          core_clk  free     358   0.512  1.000    0.016
   u_table_access         core_clk  free     329   0.467  1.000    0.003
   u_vni_lookup           core_clk  free     270   0.433  1.000    0.067
   u_metadata_extract     core_clk  free     260   0.386  1.000    0.036
   u_stat_counters        core_clk  free     224   0.327  1.000    0.002
   u_control_regs         core_clk  free     219   0.312  1.000    0.002
   g_option_match[1]      core_clk  gated    137   0.241  0.512    0.247
   u_frame_control        core_clk  gated    512   0.238  0.256    0.026
   g_option_match[0]      core_clk  gated    137   0.231  0.512    0.246
   u_axil_slave           cfg_clk   free     151   0.113  0.500    0.010
   u_frame_realign        core_clk  free      32   0.071  1.000    0.070
   u_descriptor_queue     core_clk  free      15   0.024  1.000    0.068
   u_stream_input         core_clk  free       6   0.013  1.000    0.171
   u_core_reset           core_clk  free       3   0.006  1.000    0.000
   g_option_match[1]      core_clk  free       2   0.003  1.000    0.000
   g_option_match[0]      core_clk  free       2   0.003  1.000    0.000
   u_cfg_reset            cfg_clk   free       3   0.002  0.500    0.000
   scan_lockup_*          core_clk  free       1   0.002  1.000    0.256
   scan_lockup_*          core_clk  gated      3   0.001  0.085    0.042
   scan_lockup_*          cfg_clk   free       1   0.000  0.500    0.020
   all free on cfg_clk    cfg_clk   free     155   0.116  0.500    0.010
   all free on core_clk   core_clk  free    5282   8.904  1.000    0.077
   all gated on core_clk  core_clk  gated  10610   4.570  0.108    0.045
   ---------------------  --------  -----  -----  ------  -----  -------
   all registers                           16047  13.590  0.406    0.055

   12278 registers behind a clock gate, 1668 of them clocked in every cycle

4. SRAMs
========

The following table gives each macro's Liberty power, its access power from
the limits, the rising edges at its ``clk`` pin per cycle and the duty of its
``ce_in`` and ``we_in`` pins.

.. code-block:: text

   SRAMs: Liberty power and access power (mW), clock edges per cycle, enable duty

   Instance                                                 Cell             Internal  Switching  Leakage   Total  Access  Edges  ce_in  we_in
   -------------------------------------------------------  ---------------  --------  ---------  -------  ------  ------  -----  -----  -----
   g_option_match[0].u_option_match.u_action_table.u_macro  fakeram7_256x32     3.229      0.020    0.129   3.378     1.0  1.000  0.564  0.052
   g_option_match[0].u_option_match.u_hash_table.u_macro    fakeram_256x64      3.229      0.031    0.129   3.390     1.5  1.000  0.564  0.052
   g_option_match[1].u_option_match.u_action_table.u_macro  fakeram7_256x32     3.229      0.002    0.129   3.360     1.0  1.000  0.564  0.052
   g_option_match[1].u_option_match.u_hash_table.u_macro    fakeram_256x64      3.229      0.004    0.129   3.362     1.5  1.000  0.564  0.052
   u_descriptor_queue.g_bank[0].u_sram.u_macro              fakeram7_64x256     3.245      0.051    0.129   3.425     2.5  1.000  0.256  0.256
   u_descriptor_queue.g_bank[1].u_sram.u_macro              fakeram7_64x256     3.245      0.147    0.129   3.521     2.5  1.000  0.256  0.256
   u_skid_buffer.g_half[0].g_bank[0].u_sram.u_macro         fakeram7_64x256     3.237      0.084    0.129   3.450     2.5  1.000  0.511  0.256
   u_skid_buffer.g_half[0].g_bank[1].u_sram.u_macro         fakeram7_64x256     3.237      0.104    0.129   3.470     2.5  1.000  0.511  0.256
   u_skid_buffer.g_half[1].g_bank[0].u_sram.u_macro         fakeram7_64x256     3.237      0.106    0.129   3.472     2.5  1.000  0.511  0.256
   u_skid_buffer.g_half[1].g_bank[1].u_sram.u_macro         fakeram7_64x256     3.237      0.148    0.129   3.514     2.5  1.000  0.511  0.256
   u_vni_lookup.u_bank0.u_macro                             fakeram_256x64      3.230      0.039    0.129   3.398     1.5  1.000  0.567  0.055
   u_vni_lookup.u_bank1.u_macro                             fakeram_256x64      3.229      0.000    0.129   3.358     1.5  1.000  0.561  0.055
   -------------------------------------------------------  ---------------  --------  ---------  -------  ------  ------  -----  -----  -----
   all SRAMs                                                                   38.817      0.736    1.547  41.100    23.0

   POWER BREAKDOWN PASS

5. Hold buffers by kind of path
===============================

``scripts/hold_paths.tcl`` reads the routed database of run r30 with the FF
Liberty files and the FF parasitics, and the ``func`` constraints after the
sign-off's port-budget procedures (``/opt/signoff/sdc.tcl``), as the sign-off
does. Each hold buffer's
output is followed to its loads. A load on a register, clock gate, latch or
SRAM is an endpoint itself, and any other load, such as a gate or a repair
buffer, is followed along the worst hold path through it. Each endpoint's
worst hold path then gives the figures, and each buffer counts with the
worst path that passes through it. The run was::

   LAYOUT_THREADS=4 SIGNOFF_DIR=<r30 build>/signoff/geneve_decap \
     HOLD_PATHS_REPORT=hold_paths.txt \
     openroad -no_init -no_splash -exit scripts/hold_paths.tcl

It took 3 minutes 22 seconds (126 s to read the design and 76 s for the paths)
at four threads and printed the following tables. The worst hold slack that
it reads matches the sign-off's +10.8 ps.

.. code-block:: text

   Hold buffers of build/signoff/geneve_decap of run r30
   Timed at FF with extracted parasitics and func.sdc

   Kind of path                              Buffers   Chains  Endpoints   Met bare     Mean  Longest
   --------------------------------------------------------------------------------------------------
   SRAM input                                     90       82         82         81     1.10        2
   input port to register                       4034     1403       1097          5     4.04        8
   register to register, one clock net             8        5          4          4     1.75        2
   register to register, two clock nets          598      381        391        377     1.64        3
   scan link, one clock net                      318      318        318        318     1.00        1
   scan link, two clock nets                    1559     1092       1092        850     1.43        5
   --------------------------------------------------------------------------------------------------
   all kinds                                    6607     3281       2984       1635
   hold buffers in the design                   6607
   worst hold slack in the design               10.8 ps
   on no reported path                             0
   also on a path of another kind                 10
   loads on no timed hold path                     0

   Met bare counts the endpoints that meet hold without their chain. Mean and
   Longest count the hold buffers in series on an endpoint's path.

   Cause of each kind, over its endpoints (ps)

   Kind of path                             Figure                            Mean       Min       Max
   ---------------------------------------------------------------------------------------------------
   SRAM input                               skew, capture less launch          7.1       2.8      13.9
                                            pessimism removed                -11.8     -11.8     -11.8
                                            clock uncertainty                 10.0      10.0      10.0
                                            library hold time                 50.0      50.0      50.0
                                            path delay without chain          64.1      54.8      74.5
                                            delay the chain must give         -8.8     -15.7       7.3
                                            chain delay                       16.7      13.3      38.1
                                            slack                             25.6      16.6      38.5
   input port to register                   skew, capture less launch         30.4      18.3      41.9
                                            pessimism removed                  0.0       0.0       0.0
                                            clock uncertainty                 10.0      10.0      10.0
                                            library hold time                  6.4       1.3       8.2
                                            path delay without chain          21.0       9.3      54.3
                                            delay the chain must give         25.9     -12.8      43.6
                                            chain delay                       62.8      15.1     110.8
                                            slack                             36.9      13.2      69.9
   register to register, one clock net      skew, capture less launch         32.8      31.9      33.2
                                            pessimism removed                -32.6     -33.2     -31.3
                                            clock uncertainty                 10.0      10.0      10.0
                                            library hold time                  4.5       3.7       6.7
                                            path delay without chain          47.3      40.9      63.3
                                            delay the chain must give        -32.6     -46.0     -27.1
                                            chain delay                       21.8      11.4      28.7
                                            slack                             54.4      50.8      57.8
   register to register, two clock nets     skew, capture less launch         47.6      21.5      67.6
                                            pessimism removed                -13.2     -23.9       0.0
                                            clock uncertainty                 10.0      10.0      10.0
                                            library hold time                  6.2      -4.2       8.0
                                            path delay without chain          72.1      40.9     167.9
                                            delay the chain must give        -21.5    -102.7      13.2
                                            chain delay                       23.7      11.4      51.6
                                            slack                             45.2      25.8     119.6
   scan link, one clock net                 skew, capture less launch         28.2      21.6      34.9
                                            pessimism removed                -27.7     -33.4     -21.6
                                            clock uncertainty                 10.0      10.0      10.0
                                            library hold time                  7.6       3.8      10.2
                                            path delay without chain          29.2      22.9      63.1
                                            delay the chain must give        -11.1     -42.9      -4.1
                                            chain delay                       15.3      11.5      22.0
                                            slack                             26.4      17.1      63.7
   scan link, two clock nets                skew, capture less launch         29.9       5.4      66.9
                                            pessimism removed                -11.0     -27.1       0.0
                                            clock uncertainty                 10.0      10.0      10.0
                                            library hold time                  8.5       3.4      10.5
                                            path delay without chain          42.4       9.8      72.6
                                            delay the chain must give         -4.9     -28.4      46.4
                                            chain delay                       25.4      12.6      80.0
                                            slack                             30.3      15.6      59.5
   ---------------------------------------------------------------------------------------------------

   loaded in 126 s, paths in 76 s, 4 threads

The same script with ``HOLD_CORNER=SS`` found the same kinds. The
following lines are its counts and the cause of the input-port paths.

.. code-block:: text

   Hold buffers of build/signoff/geneve_decap of run r30
   Timed at SS with extracted parasitics and func.sdc

   Kind of path                              Buffers   Chains  Endpoints   Met bare     Mean  Longest
   --------------------------------------------------------------------------------------------------
   SRAM input                                     89       82         82         82     1.10        2
   input port to register                       4026     1395       1097        239     4.03        8
   register to register, one clock net            31       17         16         16     1.88        2
   register to register, two clock nets          587      379        387        387     1.62        3
   scan link, one clock net                      318      318        318        318     1.00        1
   scan link, two clock nets                    1556     1091       1092       1076     1.43        5
   --------------------------------------------------------------------------------------------------
   all kinds                                    6607     3282       2992       2118
   hold buffers in the design                   6607
   worst hold slack in the design               22.1 ps
   on no reported path                             0
   also on a path of another kind                 11
   loads on no timed hold path                     0

   Met bare counts the endpoints that meet hold without their chain. Mean and
   Longest count the hold buffers in series on an endpoint's path.

   Kind of path                             Figure                            Mean       Min       Max
   ---------------------------------------------------------------------------------------------------
   input port to register                   skew, capture less launch         46.2      33.1      63.0
                                            pessimism removed                  0.0       0.0       0.0
                                            clock uncertainty                 10.0      10.0      10.0
                                            library hold time                 -4.2     -15.4      12.4
                                            path delay without chain          39.3      16.5     108.8
                                            delay the chain must give         12.7     -44.0      44.8
                                            chain delay                      121.3      29.0     207.9
                                            slack                            108.6      51.8     179.8

6. Reading
==========

Two thirds of the power is the SRAMs', 41.1 mW of Liberty power and 23.0 mW
of access power, and none of it depends on the layout or on the traffic. Of
each macro's Liberty power, 3.23 mW is the internal energy of its ``clk`` pin
(1.345 pJ at each rising and each falling edge), which the fakeram views
charge whether ``ce_in`` is high or not. Every macro therefore draws about
the same, whatever its ``ce_in`` duty (0.256 to 0.567). The access power is
the limits' fixed figure. In this model only a gated SRAM clock would lower
the SRAM figure, and whether a real macro behaves so is beyond the
typical-only views.

The registers draw 13.6 mW. The 5,282 registers clocked in every cycle draw
8.90 mW, 1.69 uW each, and the 10,610 gated ones 4.57 mW, 0.43 uW each at
0.108 clock edges per cycle. Of the 12,278 registers behind the 24 clock
gates, 1,668 were clocked in every cycle of the run. The largest
free-running sets are the output stage's 1,677 registers (2.90 mW) and
1,126 of the walker's (2.15 mW), whose outputs change in 14% and 8% of the
cycles. They are the first candidates for clock gating, which is an RTL
change.

The 12,567 repair and port buffers draw almost as much as the 53,424 cells
of logic, 6.57 mW against 6.81 mW, and 5.47 mW of it is the switching of the
nets that they drive. This points at long nets with high activity. Which nets
they are was not looked at. The clock tree draws 5.73 mW and the hold
buffers 1.22 mW. Leakage is 1.84 mW, of which 1.55 mW is the SRAMs'. SLVT
cells are 21.8% of the standard cells and 90.1% of their 0.297 mW of
leakage, so no change of threshold voltage moves the total by more than
0.3 mW.

The activity is the mean over the whole workload run of 4,554 ns. Frames
flow from 2,104.6 ns to 4,437.0 ns, 2,800 cycles or 51% of it, and the rest
loads the tables and resets the block. The skid buffer's macros, which are
accessed in every cycle of traffic, show a ``ce_in`` duty of 0.511. The
groups that switch with the traffic (gated registers, logic, repair buffers,
SRAM data pins) would draw more during traffic alone, while the clock tree,
the free-running registers and both SRAM figures would not.

The hold buffers come mostly from the input ports. The 4,034 buffers on paths
from input ports into registers, 61% of all, serve 1,097 endpoints, and only
5 of those meet hold without their chain. Their launch clock is the port
budget's reference register at the mean arrival, and the timer removes no
pessimism between its tree path and the capture register's, so the 5% early
and late derates stand in full on about 200 ps of insertion at FF. With the
capture registers later than the mean, the skew is 30.4 ps on average (18.3
to 41.9 ps). With 10 ps of uncertainty and 6.4 ps of hold against 21.0 ps of
path, a chain must give 25.9 ps on average and at most 43.6 ps. The chains
give 62.8 ps, and the endpoints keep 36.9 ps of slack on average and 13.2 ps
at least. In the paths looked at, part of a port's chain stands on the
port's own net ahead of its input buffer (``s_axis_tdata[443]`` passes three
hold buffers there and one behind its input buffer), where it serves every
register behind the port, so the worst of them sets it. Input registers on
leaves at or before the mean arrival, within the 30 ps that the port
register target allows, would take most of this skew away.

The other kinds mostly meet hold at FF without their buffers. Of their 1,887
endpoints, 1,630 do, among them all 318 scan links between flops on one
clock net, each with a single buffer, and 81 of the 82 SRAM inputs. The
repairs at the tree and routing stages aim at 12 ps of slack on top of the
10 ps uncertainty (``hold_margin`` and ``route_hold_margin``), on estimated
wires. The one-net links have 11.1 ps of slack on average without their
buffer, just short of that aim. A lower margin at those stages, or removing
the buffers whose endpoints keep the margin without them on extracted wires,
would take out much of this. The sign-off's worst hold slack is +10.8 ps, so
such a change needs a new hold check at both corners.

The SRAM-input buffers sit in front of the descriptor queue's first bank,
whose clock pin leads the registers by 36.9 ps at SS against the plan's
50 ps. A trace of the routed netlist from every hold buffer through buffers
and inverters reaches that bank from 90 of them. Its inputs meet the 50 ps
hold with their own 64.1 ps of path.

Scan links between two clock nets hold 1,559 buffers on 1,092 links, and 850
of these meet hold without them. There the two leaves share less of the tree,
so less pessimism is removed (11.0 ps on average, none between the farthest
leaves). The links that need a chain, up to 46.4 ps, are expected among
those between far leaves, which this run did not split by distance. Fewer
changes of leaf along each chain, as in run r13, are the lever there.

No hold buffer stands before or after a lockup latch, and none before an
output port.

At SS every kind needs less on average than at FF. The input-port paths need
12.7 ps on average there, against 121.3 ps of chain, so FF sets the chains
in ``func``.

7. Failure on bad input
=======================

The power script stops with exit status 1 and a message on a missing file,
an unparsed line, an instance of the netlist missing from the power table or
the reverse, a register or SRAM without activity, or a total more than 2%
from ``report.json``. It was run on a copy of the build whose
``power/instances.tsv`` was cut short, once in the middle of a line and once
at a line's end. The other files were those of run r30.

.. code-block:: text

   $ head -c 20000000 power/instances.tsv > bad/power/instances.tsv
   $ python3 scripts/power_breakdown.py bad; echo "exit $?"
   POWER BREAKDOWN FAIL: bad/power/instances.tsv:378071: 1 fields, expected 6
   exit 1
   $ head -n 400000 power/instances.tsv > bad/power/instances.tsv
   $ python3 scripts/power_breakdown.py bad; echo "exit $?"
   POWER BREAKDOWN FAIL: 53156 instances of final.v not in instances.tsv, first _108228_
   exit 1

With ``activity/activity.tcl`` removed it printed ``POWER BREAKDOWN FAIL:
missing file bad/activity/activity.tcl`` and exited 1, and with the whole
table back it passed.

8. What was not checked
=======================

* Power was read at TT only, as the sign-off computes it, and over the whole
  workload run. The power during traffic alone was not computed.
* The sign-off leaves glitch power out. The SRAM views are typical only, so
  the SRAM power, its share and the timing into the SRAMs are estimates.
* The nets behind the repair buffers' switching power were not listed.
* Hold was timed in ``func`` at FF and SS. A trial with the ``shift``
  constraints at FF reached only 417 endpoints and left 5,978 buffers on no
  reported path. The scan select holds the functional logic there, which
  explains 442 loads on no timed path, but not why most scan links dropped
  out, so hold in ``shift`` is not analysed here. TT was not timed.
* The hold script reads the platform's sequential Liberty, where the
  sign-off reads its own copy without the clock gates' power conditions.
  Only the worst hold slack was compared (+10.8 ps in both).
* No buffer was removed and no layout was made here. The SRAM clock gates
  of run r32 and the delay cells of run r33 act on sections 4 and 5. The
  two scripts run as ``make power-breakdown`` and ``make hold-paths`` on the
  build folder's sign-off, outside CI.
