Run 35: the slice routed and through sign-off
=============================================

This run finished try 7 of run 34 (RTL of 434b391, flow of 82bd810 and f16f9b1) and put the
routed slice through a full ``signoff run signoff/odtu_slice.toml -j 6``. The detailed route
had been started in the previous session with jemalloc preloaded and ended on its own: 45
minutes at 6 threads, a peak of 10.8 GB, and no violation after 64 iterations at most. Fill,
the final report and the GDS then took ``make slice-finish`` about four minutes, and the views
for the top (``make slice-views``, one corner a session) two.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 45:39.64[h:]min:sec. CPU time: user 10732.11 sys 471.94 (408%). Peak memory: 11066092KB.
   SIGNOFF FAIL odtu_slice (not signed off): 21 passed; failed: gatesim, power, ir, slack, clocks; open: mutants, record

Of the five failed checks, four failed only on pending rows that their items now pass (clock
slew at TT, power, IR drop and gatesim, all written against run 7). Those rows are removed. The
one real miss is ``slack``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (RTL of 64e4b21)
     - Run 35 (RTL of 434b391)
   * - synthesized cells
     - 82,977
     - 63,992
   * - placed instances (with taps and tree)
     - 84,661
     - 67,280
   * - utilization (cells, taps and macros over the core)
     - 60.0%
     - 54.3%
   * - wire length
     -
     - 476,523 um (M2 90,406, M3 169,321, M4 135,873, M5 40,938, M6 39,986)
   * - DRC violations (sign-off deck)
     - 0
     - 0
   * - setup WNS at SS, func
     - -16.1 ps
     - -37.9 ps (152 endpoints, 2.04 ns in all)
   * - output setup at SS, func
     - met
     - -47.0 ps (7 endpoints, ``scan_out[3]``)
   * - hold WNS at FF / SS / TT
     - -5.7 ps / met / met
     - -10.8 ps / -5.8 ps / -6.6 ps
   * - clock slew at TT
     - 60.8 ps (limit 60)
     - met
   * - power at TT, workload
     - not judged
     - 33.9 mW (internal 20.4, switching 7.4, clock 12.4, leakage 0.15)
   * - static IR drop
     - not judged
     - VSS 0.94%, VDD 0.57% (limit 1%)
   * - mean register clock arrival at SS / TT / FF
     -
     - 350.7 / 256.0 / 203.8 ps

Timing misses
-------------

The setup misses are all at the ``txr_rdata`` input registers. Their path is the port, one input
buffer and the flip-flop, but the buffer sits beside the flip-flop, so 27 fF of port wire costs
106 ps, and the register tree leaf that clocks them arrives at 315.6 ps against the reference
register at 378.2 ps, from which the input budget counts:

.. code-block:: text

   0.3782 ^ u_rx_frame.jc_row1[11]$_DFFE_PP_/CLK (reference pin of the budget)
   1.1482 ^ input external delay (770 ps)
   1.2540 ^ txr_rdata[98] (in)
   1.2985 ^ input927/Y (BUFx2_ASAP7_75t_L)
   1.3156 ^ txr_rdata_q[98]$_DFF_P_/CLK (capture)
  -0.0379   slack (VIOLATED)

So the tree's two halves are about 60 ps apart at the routed stage: the clock gates' branches,
which the flow held back to the register tree after the tree was built, end later once the
wires are real. The hold misses are input ports too (``rst_n``, ``cfg_addr``, ``cfg_wdata``),
at all three corners, where the flow repairs at SS and FF only and with a 3 ps margin. The
port budgets are locked (every input's ``-min`` at most 0), so these are closed in the layout,
by an ECO on the routed database. That work is run 36.

Not done here: the ECO, the flat timing with the top, and the sign-off record row (it is written
only by a full run that passes).
