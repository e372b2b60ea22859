Run 83: tx restarts and a silent rx line mended, the Cm, tx fetch and rx staging still open
==========================================================================================

This round took the five RTL faults that a simulation of 03e455d at its ports found, in the
order that puts the most lost data first. It mended the silent rx line and the tx restarts. The tx Cm, the tx fetch's request port under load and the rx staging beside a
back-to-back framer stay open, each with its known case. New known cases check the counts of a
line restart, the Cm of a 90.5% client, and three rx guards. The slice flow now puts the
store-side port buffers at their pins. No layout of this RTL was built: the slice's last layout
is run 82's, of 03e455d.

Known cases
-----------

Bench builds: -O2 for the design, with the bench's one very large generated file at -O0
(``tb/bench.mk``). Cases run on 03e455d and on main:

.. list-table::
   :header-rows: 1

   * - Case
     - 03e455d
     - main
   * - ``tx_enable_running:3000``, ``:15000``
     - fail, 543 zeros, TX_TRIB_LATE +1 or +2, counts 2 or 3 high
     - pass
   * - ``tx_enable_idle``
     - fail, TX_TRIB_UNDERRUNS[1] reads 2 with no zero
     - pass
   * - ``tx_skew:150``
     - fail, 11 for 10
     - pass
   * - ``fetch_stall_order``
     - fail, 669 for 670
     - pass
   * - ``tx_line_restart`` (new)
     - pass, 3,977 for 3,977; this case's timing does not reach the late consume that gave 3,969 for 3,970
     - pass, 3,969 for 3,969, each slice's count equal to its line's zeros
   * - ``tx_early_start`` (new)
     - pass, 811 for 811
     - pass, 804 for 804
   * - ``rx_line_silent``
     - fail, tributary 21 rows completed with fill
     - pass
   * - ``rx_full_rate:1..3``, ``rx_ready_share:1..3``, ``rx_stall_limit:1..3`` (new guards)
     - pass (419.17 to 419.41 Gb/s)
     - pass
   * - ``cm_client_rate:0:share905`` (new)
     - fail, tributary 42 at 952 for three multiframes, its client 1,752 words against 1,344; 669, 709 and 187 blocks lost on tributaries 0, 1 and 5
     - fail
   * - ``cm_client_rate:0:share93``, ``:share89``
     - fail
     - fail, one-row tributaries settle 880 for 885.4 and 844 for 847.3
   * - ``cm_client``
     - fail
     - fail
   * - ``fetch_full_line``, ``fetch_back_to_back``, ``fetch_framer_away``, ``bench-slice``
     - fail
     - fail
   * - ``rx_back_to_back``
     - fail
     - fail

The 12 runs and the other 17 known cases pass on both (on main 34 of the 42 known cases pass).
``tx_line_restart`` first excused realignments of tributary 15 through its restart multiframe.
With the excuse removed it failed on both RTLs on its own expected block (2939 expected as 9551),
because the fabric sends nothing during the freeze and the restarted stream does not continue the
old count. The case now takes the first block from the first fabric beat after the credit init. Every check of the new cases was seen to
fail once on a bad input in a scratch copy (forced expectations, stalls of the limit + 1, a
fabric ready half the time), except the throughput line of ``rx_full_rate`` and the IRQ and
discard lines behind a stopped run.

tx restarts
-----------

A probe of ``tx_enable_running:3000`` (slice 0, tributary 3) showed every one-slot slot holding
about four old-stream words at the restart multiframe start. Their consumes went to the front of
their bank lists in the same 90 cycles in which the first new words had to be read, so the bank
lists grew to 15 to 19 requests and tributary 3's first new word waited 88 cycles, went out as a
late consume and a zero. Now a slot marks its old words stale at its multiframe start, consumes
each old word that it fetches after the restart write at once, and flags every such consume with
the new slice output ``txr_stale``. The tx store marks no row for a flagged consume, counts it
only where the interface counts it (``opened_q`` per row, ``returned_q`` per line), and opens a
restarted region at the slice's multiframe start instead of after a 48-cycle wait. The 11-cycle
``TAIL_DELAY`` is gone. About 61 flip-flops more in each slice and 50 in the top.

Silent rx line
--------------

``odtu_rx_frame`` pulses ``quiet`` when a running line has sent no word for 64 cycles after any
word but the last of its frame, and the slice reports it on ``st_alarm[4]``. The top takes the
line as out of lock for its stores until the next window opening, so the other slices' words of
its spanning tributaries are discarded instead of holding their staging lists. A line that stops
right after the last word of a frame still waits for the 384-cycle lock loss.

Open
----

tx Cm. Run 80's law (arrivals with late beats, a full region held, a slow creep) replaces the push
to Cm + 1. One-row regions settle 4 to 5 words below the client. Two further laws settled within 1
to 3 words but lost up to 675 blocks: with less than a beat of a one-slot client in the fabric, the
slot's reads are refused, and after six refusals the slot starves and sends zeros for words
already stored. Neither is in main's RTL.

tx fetch. In ``fetch_full_line`` the request port of slice 0 fills every cycle within about 2,000
cycles of traffic starting:

.. code-block:: text

   cycles          requests  consumes  hits  refused  lost  starved slot-cycles
   68,000-70,000      250         1     157      58     30       0
   70,000-72,000    2,000     1,251     373     375     16   3,805
   72,000-74,000    2,000     1,457     207     336     23   9,563

Most refusals are of a slot's oldest unread word, asked before the fabric has written its row
again. A read window counted from each slot's oldest unread word, with a registered slot search,
passed ``fetch_framer_away`` and ``fetch_long_stall`` but gave ``fetch_back_to_back`` a word out
of order; slot visits on settled reads broke ``fetch_long_stall``. Not in main's RTL.

rx staging. In ``rx_back_to_back`` slice 3 asks every cycle; refusals of tributary 61's words a lap
ahead (9% of its requests) and lost arbitrations (5%) leave it short. With lists of 64 words (a
simulation-only experiment) the case passes, holding up to 132 words against the staging pair's
128. Holding a refused row's words until the top reports that the row turned cut the refusals
before the first overflow from 52 to 22 but raised lost arbitrations from 754 to 821, and the
first overflow came at cycle 52,006 against 52,078. Not in main's RTL.

Slice port buffers
------------------

Sign-off's worst setup ends on run 82's slice were the ``txr_rdata`` registers, whose port
buffers stood up to 107 um from their pins, so the SDC's BUFx2 took 130 ps over the wire.
``flow/lib/port_buffers.tcl`` moves each buffer that hangs directly on a store-side pin (456) to
the core edge at its pin's height, after global placement. Trial on run 82's placement, 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - run 82
     - port buffers at pins
     - port registers at pins (1,105 cells)
   * - tree, after repair
     - -41.4 ps, -5.42 ns, 346 ends
     - -32.1 ps, -3.43 ns, 293 ends
     - -43.3 ps, -5.39 ns, 301 ends
   * - global route, before repair
     - -93.3 ps, -23.3 ns, 799 ends
     - -86.9 ps, -19.1 ns, 773 ends
     - -92.7 ps, -27.1 ns, 1,052 ends
   * - global route, after repair
     - -45.4 ps, -7.2 ns
     - -51.4 ps, -10.7 ns (``u_tx_fetch.parked``)
     - -60.0 ps, -12.6 ns

The global route's repair works on 5% of the ends and ended worse on the tx fetch's own paths.
Neither trial was routed in detail or judged by sign-off.

Not run
-------

Layout of this round's RTL at either level, its sign-off, the slice's ECOs and the top's route.
