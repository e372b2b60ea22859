Run 57: run 56's RTL placed in the row layout
=============================================

Run 56 reworked the rx and tx stores' worst paths of run 55 and judged each step on the
synthesized netlist before placement. This run synthesized the top from that RTL (the merge of
the branch at 4dcae5a) and placed it in the row layout of run 55 (flow variant ``r56``, rows at
38% and 62%, 3 threads), with the same flow settings, to see whether the gains hold once wire is in.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - Run 55 (main's RTL, 6b3bb51)
     - Run 57 (RTL of run 56)
   * - synthesized cells
     - 136,506
     - 141,770
   * - WNS / TNS on ``clk``
     - -185.6 ps / -134.6 ns
     - -391.6 ps / -202.1 ns
   * - worst endpoint
     - ``u_rx_store.cleared_q[1]``
     - ``u_rx_store.u_queue.head_onehot[76]``
   * - design area
     - 116,461 um2 (64%)
     - 117,717 um2 (64%)

.. code-block:: text

   u_rx_store.u_queue.head_onehot[76]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  922.14 1313.68 -391.55 (VIOLATED)
   u_rx_store.u_queue.head_onehot[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  932.49 1276.25 -343.76 (VIOLATED)
   u_rx_store.u_queue.head_onehot[72]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  931.87 1273.76 -341.89 (VIOLATED)

The old worst ends are gone, but the queue's new one-hot head (commit 6ac504f of run 56) is now
the worst path by 206 ps, and the TNS grew by half. Its 128 head flops are loaded from the
queue's whole state and then fan out to every row's readiness, so the wire that run 56's
unplaced timing could not see lands on it. The RTL on main therefore goes back to that of
6b3bb51, which run 55 laid out, and the six steps stay on their branch. The steps that did not
touch the queue head (the enable after the lookups, the per-slice refusals, the flags over the
one-hot row and the tx scanner's held row) were not placed one by one, so their own effect after
placement is not known.

Not done: the paths into ``head_onehot`` were not read in full, and no step was placed alone.
