Run 56: the top's long paths in the RTL after the store rows
============================================================

Run 55 placed the top of 66c5b1c with each store's SRAMs in one row (flow variant ``rowsB``,
``ODTU_STORE_LAYOUT=rows``, ``ODTU_STORE_ROWS="0.38 0.62"``) at a WNS of -185.6 ps and a TNS of
-134.6 ns on ``clk`` at SS. We timed that placed database again, read-only, sorted its 200 worst
register-group paths by their cause in the RTL, and reworked the worst causes in the rx store and
the tx credit scanner as run 44 did. No cycle moves at any port, and a trace of every output
confirmed that in the 12 bench runs. Each step was judged on the synthesized netlist
(``make top-netlist top-logic-timing``, 200 groups) and passed the 12 bench runs. The new RTL was
not placed.

Placed paths of run 55
----------------------

The database's netlist is the same as our synthesis of 66c5b1c but for source paths. The database
was loaded through the ORFS ``run RUN_SCRIPT=...`` target with the flow's SS libraries, the SRAM
and slice views of main's build and placement parasitics, in a scratch OpenSTA session that wrote
nothing under the main build. It was timed in sign-off's ``func`` mode. The WNS is the same as in
the flow's own mode, and the TNS is -107.6 ns against -134.6 ns there, the difference being
``scan_mode`` into the synchronous resets, as in run 44. The columns split each path after its
launch (clock to output, or the input delay) into logic cells, buffers and wire.

.. code-block:: text

   slack   arrival launch logic bufs cell_ps buf_ps wire_ps start                       end
   -185.6  1132    133    10    8    358    485    155    u_rx_store.enable_q         u_rx_store.cleared_q[*]
   -183.1  653     92     0     14   0      452    109    u_tx_store.fill_member_q[*] scan_out[*]
   -182.4  1121    133    13    8    486    297    205    u_rx_store.enable_q         u_rx_store.push_row_q[*]
   -156.7  1093    500    5     4    256    227    110    fab_tx_trib[*]              u_tx_store.beat_same[*]
   -142.3  1078    66     15    7    635    250    126    u_rx_store.req_onehot_q[*]  u_rx_store.awaited_q[*]
   -139.1  1080    75     14    9    531    349    126    u_rx_store.full_q[*]        u_rx_store.lap_q[*]

.. list-table:: The 200 worst groups of run 55 by cause, ``func`` at SS
   :header-rows: 1

   * - Cause
     - Groups
     - Failing
     - Worst slack (ps)
     - Worst path
     - Cells, buffers, wire (ps)
   * - rx enable fanout
     - 6
     - 3
     - -185.6
     - ``enable_q`` to ``cleared_q``
     - 358, 485, 155
   * - scan outputs
     - 6
     - 4
     - -183.1
     - ``u_tx_store.fill_member_q[8]`` to ``scan_out[19]``
     - 0, 452, 109
   * - fabric inputs
     - 6
     - 4
     - -156.7
     - ``fab_tx_trib`` to ``beat_same``
     - 256, 227, 110
   * - rx write check
     - 5
     - 4
     - -142.3
     - ``req_onehot_q`` to ``awaited_q``
     - 635, 250, 126
   * - rx read decision
     - 26
     - 19
     - -139.1
     - ``full_q`` to ``lap_q``
     - 531, 349, 126
   * - tx credit scanner and pointers
     - 20
     - 11
     - -91.0
     - ``first_q`` to ``scan_row_q``
     - 694, 140, 125
   * - tx marks, configuration and line starts
     - 19
     - 6
     - -60.6
     - ``cfg_enable_q`` to ``mark_cleared_q``
     - 465, 354, 78
   * - core reset
     - 103
     - 22
     - -32.7
     - ``core_rst_q`` to tx ``credit_q``
     - 339, 372, 192
   * - contexts and register bridge
     - 8
     - 0
     - +17.4
     - ``ev_discard_trib`` to rx ``pending_a``
     - 593, 137, 91
   * - slice request into the rx arbiter
     - 1
     - 0
     - +65.3
     - ``u_slice3/rxw_bank`` to ``grant``
     - 488, 179, 104

Cause and fix
-------------

rx enable. ``enable_q`` gated every row before the per-slice cleared lookup and before the
ready-row picker, so its buffer tree (four buffers, 580 ps after the clock edge in the placement)
stood in front of both. The cleared lookup now gathers the row's own flags (assigned, armed,
region, tributary match and lines) and applies the enable, the configuration write and the line
starts after the gather, and the picker works on the rows' own readiness with the enable applied to
its ``any`` output only. On the unplaced netlist ``enable_q`` to ``cleared_q`` went from 597 to 338
ps (19 to 11 cells), and ``enable_q`` no longer reaches ``push_row_q``.

rx read decision. The selected row's readiness was a lookup over all 128 rows' flags, the read
decision waited on it, and the decision then went back to every row, the queue and the SRAM read
enable in the same cycle. The readiness is now a register, ``sel_ready_q``. Each row's readiness in
the next cycle is made for both outcomes of the read from the same terms as the row update, and the
decision only picks the selected row's result if the row stays or the queue head's if it moves on.
The queue holds its head one-hot for this. Two terms of the row update drop out: a clear always
empties ``queued_q``, and a write refused by an empty row cannot age that row in the next cycle,
because an empty row that was not awaited has its age cleared. The read decision is now a few cells
from flip-flops (7 to the SRAM read enable, clock to output included, against 13). The broadcast of
the decision to the rows is still in the cycle, as it must be, and the longest new path is the
readiness itself (578 to 633 ps unplaced, from ``compare_trib_q`` or ``put_row_q`` through a row's
update terms and the head lookup).

rx output buffer. ``fab_rx_ready`` decided whether the spare entry's 519 flops held or loaded. The
buffer now has two spare entries, and a landed row moves on in the cycle after its read, into the
fab registers when they are free and no spare is older, else into the next spare entry. That entry
is written whatever ``fab_rx_ready`` says, and ``used_q`` still allows three rows, so the entry is
always free. ``fab_rx_ready`` now reaches only the fab registers, the spare count and the spare
pointer. The fab registers must load on a transfer, so ``fab_rx_ready`` to ``fab_data`` stays at
737 ps unplaced (-27.3 ps placed in run 55).

rx refusals. A slice's refusal was taken from the banks' results through their pick of slices. A
slice has one request a cycle, so its refusal is now made from its own registered grant and the
bank it asked for. This shortens ``refuse`` and the mark of a refused empty row. The lookup in
front of the mark is unchanged, so ``awaited_q`` gained little.

rx selected flags. The selected row's written flags came through a 128-way multiplexer on
``sel_row_q``. They are now gathered over ``sel_onehot_q``, as the other lookups are.

tx credit scanner. ``scan_row_q`` took the pickers' encoders and the class choice, and it only fed
the credit's tributary through a multiplexer. The scanned row is now held one-hot in
``scan_held_q``, which ``fab_ready`` low does not clear, as it did not clear ``scan_row_q``, and
the tributary is read over it.

Left as they are:

* ``scan_out[19]`` (-183.1 ps) has no logic cell, only 13 wire buffers and the pin buffer from
  ``u_tx_store.fill_member_q[8]``, the last flop of chain 19, to its pin. Two other ``scan_out``
  paths (-69.1 and -66.6 ps) are alike. These are set by where the chain ends, not by the RTL.
* ``fab_tx_trib`` to ``beat_same`` (-156.7 ps) spends 337 ps of its 593 ps after the 500 ps input
  delay in buffers and wire, taking seven bits to the 128 rows' comparators. The compare has to be
  made in that cycle, so this is placement-bound.
* ``core_rst_q`` (103 groups, worst -32.7 ps) is the reset's buffer tree across the region, with
  three to seven logic cells and about 350 to 470 ps of buffers. A register of its own per store
  would release the stores a cycle later than the rest, which can show at the ports, so it was not
  done.
* The rx write check into ``awaited_q`` (-142.3 ps) keeps its lookup. Taking the mark a cycle later
  would need a one-hot copy of every slice's request row in front of the row readiness, which is
  now the longest rx path.
* The tx marks and line starts (-60.6 ps) and the scanner's own loop (-38.2 ps into
  ``scan_mask_q``) were not changed.

Checks
------

After every commit ``signoff run signoff/odtu_top.toml --only bench -j 1`` passed in its own output
folder (16 of 16 items) with the same figures as on 66c5b1c, which we ran first. The run on
10e5c65:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 238 s
           note: the runs took 151 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_rx_gbps=414.59 bench_tx_gbps=418.84

Besides the bench we ran two kinds of temporary check, which are not committed. Assertions in the
RTL compared each new form with the old one in every cycle of all 12 runs: ``sel_ready_q`` with the
lookup over the selected row, the one-hot head with the decoded head, the cleared lookup and the
refusals with their old forms, the selected flags with the multiplexer, and the credit's tributary
with the old index. None fired, and each run read or discarded from 14,691 to 77,873 rows. A
monitor bound to ``odtu_top`` hashed every output of the top in every cycle (data only when its
valid is set). The 12 hashes were the same as on 66c5b1c for the RTL of c43cc2f, 1f694e5 and
10e5c65, so in these runs no output changed in any cycle, apart from data while its valid is low,
which the hash leaves out. The second spare entry was in use in ``rx_stall`` (3,490 cycles) and in
one other run. ``make xcheck`` passed on 1f694e5 and 10e5c65.

Logic timing before placement
-----------------------------

Arrival in ps and cells of the worst path into each group (``make top-logic-timing``, run at one
thread). ABC maps unchanged logic differently from one netlist to the next, by up to about 70 ps
here: the tx store's ``beat_same`` went from 810 to 851 ps with no tx change, and the rx SRAM write
enable to 568 ps through one undersized gate. The placed fanout that led run 55 hardly shows
without wires, so the first row is a path of its own rather than a group.

.. list-table::
   :header-rows: 1

   * - End
     - 66c5b1c
     - d9d2dd8
     - 6ac504f
     - c5ba9d3
     - c43cc2f
     - 1f694e5
     - 10e5c65
   * - ``enable_q`` to ``cleared_q``
     - 597 / 19
     - 338 / 11
     -
     -
     -
     -
     -
   * - rx SRAM ``ren_in`` (read decision)
     - 593 / 13
     - 600 / 13
     - 422 / 7
     - 322 / 6
     - 418 / 8
     - 421 / 9
     - 321 / 7
   * - worst clock-gate enable
     - 515 / 15
     - 534 / 15
     - 400 / 12
     - 426 / 11
     - 478 / 11
     - 416 / 10
     - 395 / 11
   * - rx ``sel_onehot_q``
     - 577 / 16
     - 568 / 16
     - 460 / 14
     - 482 / 13
     - 457 / 13
     - 471 / 11
     - 454 / 13
   * - rx ``u_queue.read_q``
     - 572 / 16
     - 576 / 18
     - 466 / 14
     - 483 / 14
     - 509 / 15
     - 496 / 13
     - 488 / 14
   * - rx row state (``lap_q``, ``full_q``, ``next_q``, ``given_q``, ``queued_q``)
     - 574 to 590
     - 602 to 609
     - 537 to 581
     - 599 to 680
     - 522 to 583
     - 587 to 604
     - 533 to 572
   * - rx ``sel_ready_q`` (new)
     -
     -
     - 623 / 18
     - 633 / 17
     - 606 / 18
     - 633 / 19
     - 578 / 17
   * - rx ``spare_data_q``
     - 788 / 7
     - 790 / 7
     - 788 / 7
     - 434 / 4
     - 434 / 4
     - 434 / 4
     - 434 / 4
   * - rx ``fab_data``
     - 738 / 5
     - 727 / 5
     - 737 / 5
     - 738 / 6
     - 738 / 6
     - 737 / 6
     - 737 / 6
   * - rx ``refuse``
     - 575 / 15
     - 556 / 17
     - 513 / 15
     - 579 / 16
     - 444 / 13
     - 463 / 14
     - 431 / 13
   * - rx ``awaited_q``
     - 597 / 19
     - 628 / 20
     - 603 / 18
     - 628 / 20
     - 607 / 17
     - 608 / 19
     - 583 / 17
   * - rx ``land_fill_q``
     - 597 / 13
     - 589 / 12
     - 596 / 13
     - 590 / 12
     - 602 / 13
     - 507 / 11
     - 407 / 9
   * - tx ``scan_row_q``, then ``scan_held_q``
     - 596 / 15
     - 620 / 18
     - 604 / 18
     - 621 / 18
     - 609 / 18
     - 636 / 18
     - 564 / 15
   * - tx ``beat_same`` (500 ps input delay, unchanged RTL)
     - 810 / 7
     - 807 / 7
     - 807 / 7
     - 808 / 7
     - 851 / 10
     - 836 / 10
     - 839 / 9

The worst group of every listing is ``fab_tx_trib`` to ``beat_same``. Inside the stores the worst
is now ``sel_ready_q`` (578 ps on 10e5c65), where on 66c5b1c it was ``full_q`` to ``used_q`` (719
ps, 16 cells), which now starts at ``fab_rx_ready`` (700 ps, 5 cells).

.. list-table:: Cells of the top (``make cells``)
   :header-rows: 1

   * - Commit
     - Cells
   * - 66c5b1c
     - 136,506
   * - d9d2dd8 (rx enable after the gathers and the pick)
     - 137,146
   * - 6ac504f (rx readiness a cycle ahead, one-hot head)
     - 141,004
   * - c5ba9d3 (rx second spare entry)
     - 143,540
   * - c43cc2f (rx refusals per slice)
     - 143,734
   * - 1f694e5 (rx selected flags over the one-hot)
     - 142,572
   * - 10e5c65 (tx scanned row one-hot)
     - 141,770

The top grew by 5,264 cells. Most of it is the readiness made for every row for both outcomes
(3,858) and the second spare entry of 519 flops with its multiplexers (2,536). The selected flags
and the tx scanner gave back 1,162 and 802. The netlists of c5ba9d3, c43cc2f and 1f694e5 were made
from their RTL before a correction to one comment line at the head of the rx store.

Not run
-------

The new RTL was not placed, so none of the placed figures above is remeasured, and whether the
reworked paths close after placement is open. Not run either: the clock tree, routing and sign-off
beyond the bench, the top's mutants, coverage, gate simulation and equivalence,
``make -f tb/bench.mk bench-known``, and the slice's bench, since no RTL shared with the slice
changed.

After placement
---------------

Run 57 placed this RTL in the row layout and read -391.6 ps at the queue's new ``head_onehot``, against
-185.6 ps for the RTL before it, so main went back to the RTL of 6b3bb51 and these steps stay on
their branch.
