Run 84: the tx request port counted and bounded, not mended
=============================================================

This round counted what the slice's one tx request a cycle carries in the four failing fetch
cases (``fetch_full_line``, ``fetch_back_to_back``, ``fetch_framer_away`` and ``bench-slice``), and
tried ten changes to the tx fetch. None passes the four cases without breaking cases that pass on
38249ae, so main's RTL is unchanged. Two of the cases cannot pass with the slice's present lead,
by the models below. The three trials worth going on from are kept as
``runs/patches/084_tx_fetch_row_order_trial.patch``,
``runs/patches/084_tx_fetch_fill_report_trial.patch`` and
``runs/patches/084_tx_fetch_fill_lap_trial.patch``, all against 38249ae.

The counts come from a scratch copy of 38249ae's RTL with counters added in ``odtu_tx_fetch`` and
``odtu_tx_store`` and no other change, built like the bench (``tb/bench.mk``).

Port budget on 38249ae
----------------------

A spreading line takes 0.82 data words a cycle and a back-to-back line 1.0 during its 956-cycle
burst, so a slice has 18% of its request slots for refusals and lost arbitrations with spreading
idle cycles and none during a burst, where only the lead of up to 96 words absorbs them.
Slice 0 of ``fetch_full_line`` per 1,000 cycles:

.. list-table::
   :header-rows: 1

   * - Cycles to
     - Requests
     - Consumes (of passed words)
     - Refused
     - Lost
     - Hits
     - Zeros
   * - 70,031
     - 249
     - 1 (1)
     - 57
     - 30
     - 157
     - 4
   * - 71,031
     - 999
     - 679 (537)
     - 194
     - 11
     - 128
     - 670
   * - 72,031
     - 999
     - 570 (409)
     - 181
     - 5
     - 245
     - 537

The store's check of the same reads found the row still holding the previous lap for 49 of the
59 refusals of the first window and 97 of 192 in the second, where 36 more were one lap behind
and 34 two laps ahead. In ``fetch_back_to_back`` slice 0 had 388 zeros, 94 refusals and 35 lost
requests in its second 1,000 cycles, while slices 1 to 3 sent 954 to 982 requests in 1,000
cycles with 132 to 159 of them lost and no zero. ``bench-slice`` sent 71,584 zero words of about
76,400, 64,587 with its framer spreading, and none with every request granted
(``+grant_percent=100``). In ``fetch_framer_away`` tributary 8 underruns from cycle 98,684, in
frame 84 of line 2.

Cause
-----

Reads overtake the earlier lap of their own row. The four words of a row go to four bank lists,
which drain at different rates, so a word of the next lap in a short list is asked before the
earlier lap's words in longer lists are gone, and it is refused. Of the first 62 refusals in
``bench-slice`` all 62 had an earlier-lap word of the same row still waiting in the slice, and
7,781 of the run's 11,382 did. Each refusal takes a request slot and parks the word until the
scanner's next visit, 20 cycles later.

The port then falls into a state that holds itself. Once words reach the line unread, they are
consumed at line time, so their rows turn only after the line has passed them, and the next lap
of each row can be written only about one region length of line time later. Reads asked before
that are refused, the refusals eat the slack, and more words reach the line unread. In
``fetch_full_line`` the region of tributary 3 is 28 words, 34 cycles of line, so a row must be
read, emptied, credited and written again within 34 cycles. In the fill-report trial below a
word asked again waited 54 cycles at the front of its bank list. Note that the front of a list
takes the words asked again last in, first out.

Limits of the two back-to-back cases
------------------------------------

``fetch_back_to_back``. Line 0 ends its burst 203 words (10 rounds) ahead of line 2, which starts
40 cycles later. A row of a spanning tributary turns only when the lagging slices have read their
words, and those slices read at most 96 words ahead of their own lines. A model of line 0's
spanning tributaries with every read made as early as the rows allow, rows written in stream
order 10 cycles after they empty, and a read answered 4 cycles after it is asked, gives:

.. list-table::
   :header-rows: 1

   * - Tributary
     - Rows
     - Line 0 words short
     - Rows for none short
   * - 1 (5 slots)
     - 5
     - 106 of 566
     - 8
   * - 28 (11 slots)
     - 9
     - 195 of 566
     - 18
   * - 70 (15 slots)
     - 14
     - 244 of 849
     - 24

With all four framers spreading the same model has none short (112.7 cycles of slack). So the
case asks for more than the region rule and the 96-word lead can give, whatever order the slice
asks in.

``bench-slice``. Its model of the top grants the slice's own bank always and another bank 74% of
the time, with the owner drawn at random every 1 to 12 cycles. A queue model of four bank lists
with one word a cycle arriving in the burst and 207 idle cycles, own bank first and else the
oldest other head, and a word lost when it is not read by its deadline, misses this many words
of 19,120 (ranges over three seeds, with the banks of the words drawn at random or in turn):

.. list-table::
   :header-rows: 1

   * - Lead (cycles)
     - Grant 100%
     - Grant 90%
     - Grant 74%
   * - 80
     - 0
     - 60
     - 403 to 461
   * - 96
     - 0
     - 21
     - 200 to 292
   * - 150
     - 
     - 
     - 11 to 37
   * - 200
     - 
     - 
     - 0

The lead would have to be about twice what the 128-word staging pair allows.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Window of one region length (``odtu_gmp``)
     - ``fetch_full_line`` 17 hits in 1,000 cycles, ``bench-slice`` 73,447 zeros and words out of
       order
   * - Row order: a word whose row still has an earlier-lap word waiting in the slice is held back
       until a word of that row settles, and the scanner goes first to slots with a word to ask
       (``084_tx_fetch_row_order_trial``)
     - ``fetch_framer_away`` passes. ``bench-slice`` 3 zeros with a spreading framer, 72,201 back
       to back. ``fetch_full_line`` fails (3,550 zeros at the stop, 2,876 on 38249ae).
       ``fetch_back_to_back`` sends words out of order (trib 28, block 270 after 282).
       ``fetch_long_stall``, ``fetch_stall_order``, ``tx_starve:50`` and
       ``tx_starve:0:stall_exact`` fail, which pass on 38249ae. ``tx_skew:150``,
       ``fetch_restart:108``, ``credit_drain``, ``enable_running``, ``region_move``,
       ``cm_full_fabric``, ``late_return`` and ``tx_enable_late`` pass, and ``cm_client`` fails as
       on 38249ae
   * - Row order with the scanner in turn
     - ``fetch_framer_away`` fails (123 errors), ``fetch_stall_order`` fails on its counts
       (TX_TRIB_UNDERRUNS[5] 3,896 for 3,899 zeros), ``fetch_long_stall`` and ``tx_starve:50``
       pass
   * - Row order, the scanner going first only to released words
     - ``fetch_framer_away`` fails (35 errors), ``fetch_stall_order`` fails on its counts
       (TX_TRIB_UNDERRUNS[50] 1,232 for 1,233 zeros)
   * - Row order, the scanner going first only to slots without refusals
     - ``fetch_framer_away`` passes, ``fetch_stall_order`` fails (331 errors, tributary 71
       underruns after the first stall)
   * - The scanner going first to slots with a parked word, and no other change
     - ``fetch_framer_away`` passes, ``fetch_stall_order`` fails (529 errors, tributary 50
       underruns from cycle 84,938, after the first stall)
   * - Lap order: no word of a later lap asked while any word of the tributary's earlier lap waits
     - ``bench-slice`` 52,212 zeros with a spreading framer
   * - Row order with a 12-cycle wait after a refusal
     - ``bench-slice`` 671 zeros with a spreading framer, ``fetch_full_line`` fails
   * - Row order with the top reporting each row that a fabric beat writes (new slice inputs
       ``txr_fill`` and ``txr_fill_row``), a refused word waiting for its row's report
       (``084_tx_fetch_fill_report_trial``)
     - ``fetch_framer_away`` passes, ``fetch_full_line`` fails (3,595 zeros at the stop). The
       slice testbench and the reset check do not drive the new inputs

So the scanner's 20-cycle round is what fails ``fetch_framer_away``, and a scanner that comes
back sooner breaks the recovery after a stall, most likely because a starving slot then counts
its refusals faster than its words can return.

The row-order trial adds about 180 flip-flops and 2,800 cells a slice, most of them in two
128-entry row compares. The fill report adds 24 flip-flops and about 1,100 cells a slice and 32
flip-flops in the top.

A word out of order
-------------------

The store keeps a two-bit lap, so a read exactly four laps ahead of its row matches and returns
the word that the row still holds from four laps before. The line sends it, because the read hit,
instead of sending zeros. 38249ae does this in ``bench-slice``: slot 14 of tributary 0 (four rows,
so four laps are 64 words) sent block 303 where 367 was due, 64 blocks back. A consume three laps
ahead changes no row, so a row whose word was consumed that far ahead can stop turning, and its
slot runs on until a read lands four laps ahead. We expect run 83's read window to have let this
happen because it counted from each slot's oldest unread word, which moves with the line as
missed words are consumed, so nothing kept a read of the back-to-back slice within four laps of
the lagging slices' rows. Run 83's trial itself was not rerun, as no patch of it was kept.

Row reports with the lap
------------------------

A tenth trial takes the fill report further (``runs/patches/084_tx_fetch_fill_lap_trial.patch``,
against 38249ae). The top reports every fabric beat to all four slices with the row and the lap
written (``txr_fill``, ``txr_fill_row`` and the new ``txr_fill_lap``, registered in the store and
at the slice's pins), and each slice keeps the last lap reported for each of the 128 rows. A word
whose row does not hold its lap is parked when fetched and waits without asking. The report of
its row releases it into a list of four places per bank, served ahead of the bank list in the
order of release. A refused read waits for its report as well, and the reports of the two
cycles before its settling are checked so that none is missed. Unlike the fill-report trial the
reports are used straight from the port register, which takes two cycles off the loop from a
row's last read to its next lap's read, and the scanner order is left as it was. A blocked word
that the line reaches counts as a refusal, and a slot with three refusals parks its new words
for the scanner as before.

In ``fetch_full_line`` slice 0 then runs without refusals. Per 1,000 cycles from 70,031 to
129,031 (the trial before the starving rule, which changes nothing in this case before the first
zero):

.. list-table::
   :header-rows: 1

   * - RTL
     - Requests
     - Consumes
     - Refused
     - Lost
     - Hits
   * - 38249ae (71,031 and 72,031)
     - 999
     - 679, 570
     - 194, 181
     - 11, 5
     - 128, 245
   * - Trial
     - 874 to 926
     - 0
     - 0
     - 61 to 103
     - 805 to 845

The loop is now a median of 8 cycles (90% within 18) from the last read of a row's lap settling
to the report of its next lap, and 7 (90% within 12) from the report to the first read.

.. list-table::
   :header-rows: 1

   * - Case
     - 38249ae
     - Trial
   * - ``fetch_full_line:0``
     - 561 errors, 2,876 zero words when stopped
     - 1 error: one zero of tributary 3 in frame 72 (cycle 84,091)
   * - ``fetch_framer_away:0``
     - fails
     - passes
   * - ``fetch_back_to_back:0``, zeros in the strict part to the end (``+fail_grace``)
     - 12: 5,637, 44: 1,888, 58: 1,674, 68: 14,989 (1: 4,334, 28: 7,235, 70: 8,192)
     - 12: 14,470, 44: 4,830, 58: 4,810, 68: 38,560 (1: 9,680, 28: 9,640, 70: 14,450)
   * - ``fetch_stall_order:0``
     - passes
     - 16 errors: tributary 24 underruns in frame 96
   * - ``fetch_restart:108``
     - passes
     - 765 errors: the tributaries of line 2 underrun in frame 140, after line 1's restart
   * - ``tx_starve:50``
     - passes
     - TX_TRIB_UNDERRUNS add up to 22,011 for 22,010 zero words
   * - ``cm_client:0``
     - fails
     - passes
   * - bench-known
     - 34 of 42 pass
     - 33 of 42 pass
   * - bench-slice, back to back / spreading
     - 71,584 / 64,587 zero words
     - 67,354 / 4 zero words

The other 35 known cases give the same verdict on both. The zero of ``fetch_full_line`` is a
word fetched in the cycle of its row's report but outside its slot's window (three words held),
so it was parked for the scanner. It was asked 67 cycles later, lost arbitration three times and
went out as a consume. Listing such words at once, and forgetting a row's lap on every granted
consume so that a lap four laps old cannot match, moved the zero to frame 73 and broke
``fetch_long_stall`` again (43 errors), so neither is in the patch.

Without the starving rule, no slot counted refusals through a fabric stall, since its words
waited instead of being refused. ``fetch_long_stall`` then sent words out of order and
``fetch_stall_order`` failed as the scanner trial did (tributary 50 underruns from cycle
84,938). In the 3,000 cycles after the first stall slice 3 asked other banks in about 225 of
every 1,000 requests and lost about 180 of them, because its own bank lists were often empty,
while 38249ae, its lists full of blind asks, asked its own bank in 997 of 999 requests in the
first 1,000 cycles and had no zero from about 3,000 cycles after the stall. With the starving rule ``fetch_stall_order`` still fails later (the
table above), and neither that failure, nor ``fetch_restart``, ``tx_starve:50`` or the worse
back-to-back line of ``fetch_back_to_back`` was traced.

The trial costs the tx fetch 689 flip-flops and 8,365 cells (4,995 and 32,489 against 4,306 and
24,124, by Yosys with ABC on the module alone, ASAP7 RVT at TT), most of them in the row table
(256 flip-flops) and the 120-entry compares and picks of the releases. The top gains 40
flip-flops for the reports. Neither was timed.

Open
----

All four cases still fail on 38249ae's RTL. A mend needs the reads of a slot to wait for their
row in the store without waiting for a scanner visit, and a list order that keeps the oldest word
first. Neither ``fetch_back_to_back`` nor ``bench-slice`` can pass with the present staging
lead. The row-order trials lose the count of one to three zero words after a stall in
``fetch_stall_order``, which has to be traced before they are taken further.

The lap trial shows that waiting for the row's report removes the refusals of a full line and of
a framer away, but it leaves two things to find. A word whose row is reported while the word is
outside its slot's window still waits for the scanner. After a fabric stall a slice whose words
wait instead of being asked has short bank lists and spends its request slots on other banks'
arbitrations that it loses. The trial's breaks of ``fetch_stall_order``, ``fetch_restart`` and
``tx_starve:50``, its worse ``fetch_back_to_back`` and its area are to be traced and cut before
it is taken further.

The 12 runs pass with the lap trial (``workload`` gives tx 418.84 Gb/s and rx 414.59 Gb/s).
Not run: the 12 runs on the other trials, the known cases not named above on them, the reset
check (``tb/reset_x_tb.sv``) on the lap trial, whose wiring only ties the new inputs low, and
synthesis and timing of any trial beyond the module count above.
