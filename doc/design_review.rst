Design review
=============

The plan was checked against the requirements by working concrete cases through it: area and
pins against the floorplan, budgets across the boundary and the corners, the clock and power
plans, and the design's own hazards. Each row below is one fault that could be shown with a
failing case, and the plan in *ODTU block specification* carries its fix. Rows R1 to R11 come
from the review of the architecture and rows S1 to S6 from the second review of the plan. Rows
S7 to S10 are faults of later changes to the plan, shown on the testbench. The
last column names the testbench run (``+test=NAME``) or sign-off run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 80 one-slot tributaries set up together share one D, so a whole round goes to one bank.
       The store then writes one word a cycle while 3.28 arrive, and staging fills within about
       210 cycles. With unrelated D, first-in first-out retries still reach only about 2.62 words
       a cycle.
     - high
     - Staged words are listed by bank, a phase counter gives each slice its own bank every
       cycle, the slice offers that bank first, and the owner wins.
     - ``aligned`` and ``workload``, each at least 400 Gb/s
   * - R2
     - At a multiframe boundary the tx slot needs Cm(k-1), Cm(k) and, in JC, Cm(k+1). With two
       registers a top write in frame 19 races the JC bytes of slot 20, so C1 to C10 of one value
       can go out with the CRC-6 of another.
     - high
     - Next, announced and current registers, moved at the slice's own multiframe start, and a
       write window that opens after the latest slice has started.
     - ``cm_change``: Cm changing every multiframe on tributaries whose last slot is 1 and 20,
       every JC field checked
   * - R3
     - Store rows had no lap. A three-slot tributary on 1.1, 2.1 and 3.1 with one row and slice 1
       30 cycles ahead of slice 0 sends words 4, 1, 2, 7 to the fabric, and a tx read one lap
       ahead returns the old word.
     - high
     - Every request carries its lap, the row keeps a lap per word, and a tributary that spans
       slices gets at least ``ceil(0.72 ts) + 1`` rows.
     - protocol message model, ``skew`` with 60 cycles of line skew
   * - R4
     - A core reset with three rows written leaves the fabric one credit short for good, or with
       a full set handed out, one too many, so a beat overwrites an unread row.
     - high
     - ``fab_tx_credit_init`` clears the fabric's count for a tributary after reset release and
       on enable, followed by one credit per row.
     - ``core_reset``: reset in mid-traffic, credits equal rows, a tributary re-enabled with a
       new region
   * - R5
     - A refused write at the head of the retry FIFO blocked its slice, staging filled, the slice
       dropped words, and a row that had lost a word never completed.
     - high
     - The retry FIFO holds only arbitration losses. The top drops only whole rows after the
       stall limit, and completes a row with marked fill after the fill limit.
     - ``rx_stall``: ``fab_rx_ready`` low for 2,000 cycles, every tributary resumes in order with
       the loss counted
   * - R6
     - A tx read of an unwritten word, retried from the retry FIFO, blocked the slice's other 19
       slots, so one starved tributary made the whole line underrun.
     - high
     - Such a read is asked again later from its slot. At the word's line position a missing word
       goes out as zeros with a consume request, so the row still empties.
     - ``tx_starve``: one tributary starved for two multiframes, the others at full rate
   * - R7
     - After line 2 loses lock for two multiframes, slice 2's D for a tributary on 1.7 and 3.7
       lags slice 0's by 1,400 entities, and stale words reach the fabric without an error.
     - high
     - The top keeps D (as position P) for every tributary and sends it with each Cm, and every
       slice loads it at its multiframe start.
     - ``line_loss``: loss of lock on one line with a tributary spanning it, order checked after
       relock
   * - R8
     - With ``ln1_tx_sof`` 10 cycles after ``ln0_tx_sof`` and ``ln2_tx_sof`` 10 cycles before it,
       OPUC 2 carries an OMFI one higher than OPUCs 1 and 3. If framer 0 stops, lines 1 to 3
       repeat an OMFI.
     - high
     - The tx index moves half a frame after the reference frame start, and the reference is the
       lowest-numbered framer with valid timing.
     - ``tx_skew``: skews of -60, -10, +10 and +60 cycles, and framer 0 stopped
   * - R9
     - Registering the request at the top as well as arbitrating it from the pins makes the loop
       three cycles, and the protocol model no longer matches.
     - medium
     - The request fields of ``rxw_`` and ``txr_`` go straight from the pins to the arbiter, the
       only top-side ports not registered.
     - ``make flat-timing`` names the worst request path of each of the four copies in each
       direction, and its slack goes into the budget table
   * - R10
     - Timed from the clock pin, 150 ps for the request cannot hold the slice's insertion delay
       and clock to output at SS.
     - medium
     - Budgets count from the mean clock arrival at the port registers, the top's tree reaches
       each slice's clock pin early by its insertion delay, and the request keeps 200 ps in the
       slice.
     - ``make flat-timing`` at SS and FF across all four copies, and ``make clock-report`` for
       the offset of each copy's registers from the top's
   * - R11
     - The kit's SRAM view adds 1.345 pJ an edge (about 5.5 mW per two-port at 1 GHz) to the
       specified 1.5 mW, and its single typical view is about 1.5 times too fast at SS and too
       slow at FF for hold.
     - medium
     - Run-time copies of the SRAM views scaled to each corner by the kit's cell ratios, without
       the placeholder energy, with ``power.macro_mw`` carrying the specified power. The write
       mask is tied high.
     - sign-off power and IR at both levels, SRAM paths in the timing reports at SS and FF
   * - S1
     - An 8-slot tributary with line 1 64 cycles late: rows filled by slices 0 and 2 complete
       before the row waiting for line 1, and reading complete rows in any order sends them to
       the fabric out of stream order.
     - high
     - A next-row pointer per tributary. Only that row is read or discarded once complete, and
       the oldest such row across tributaries goes first.
     - ``skew``: 8-slot tributary, line 1 64 cycles late, rows in order
   * - S2
     - A tx row emptied by consume requests after an underrun, with no fabric write, returns a
       credit, so the fabric holds more credits than rows and a beat lands in a row still being
       read.
     - high
     - A row that empties without a fabric write returns no credit, and the tributary's fabric
       write pointer moves past it.
     - ``tx_starve``: credits never exceed rows, and equal them at the end of starving
   * - S3
     - When a lost line returns in mid-multiframe, its slice resumes a tributary at a different
       position from the other slices of that tributary, so rows mix words of two laps.
     - high
     - The tributary restarts at one multiframe start in all its slices. Rows and staged words
       are cleared, expected laps and row pointers are loaded from that position, and tx credits
       are sent again from an init message.
     - ``line_loss``: relock restart
   * - S4
     - With a three-row region (M = 48), an 11-bit position counter wraps at 2048, which 48 does
       not divide, so row and lap jump at the wrap and the tributary's next words are refused or
       misplaced.
     - high
     - The position is kept modulo 16 rows_t everywhere, ``cm_pos`` included.
     - ``wrap``: positions continuous across wraps with small regions
   * - S5
     - While a line is down, a tributary that spans it never completes a row. Its other slices'
       writes are refused and hold their bank lists, so healthy tributaries in those slices lose
       words.
     - high
     - Each tributary has a mask of its lines (RX_TRIB_LINES, TX_TRIB_LINES). While any of them
       is down, the top grants, discards and counts the tributary's writes. A line that stops
       inside a frame counts as down after 64 cycles, long before its lock goes at 384.
     - ``line_loss``: healthy tributaries lose nothing; ``rx_line_silent``: the same while a line
       sends nothing for 40,000 cycles
   * - S6
     - With only the release synchronized, ``axi_rst_n`` falling just before an ``axi_clk`` edge
       clears the synchronizer output at once, mid-cycle, and the bridge's synchronous-reset
       flip-flops capture it on different edges or go metastable. A register request can stay
       valid with its address cleared, and the core writes the wrong register. The core reset has
       the same fault.
     - medium
     - Each reset passes as data through a two-stage synchronizer without asynchronous clear, so
       both edges are synchronous, and ``scan_mode`` holds it released. The extra latency is
       counted in the minimum reset lengths.
     - ``resets``: assertion at random phases in mid-traffic and in each cycle of a transfer
   * - S7
     - A tributary restarted at position 0 after a relock takes a new word phase. With one slot,
       Cm = 931 and the restart three multiframes after the enable, block 5586 arrives in word 0
       of its row where the stream had put block 3489, so the fabric sees the blocks move inside
       their rows.
     - high
     - The restart keeps the running position modulo 4, and the store starts at position 4 with
       the first row on lap 1, so the words before it are discarded as one lap behind.
     - ``line_loss``: gap of whole rows after the relock, every block in its word
   * - S8
     - A staging list that overflows drops a run of its bank's words. For a four-row region
       the next staged word of the tributary is 64 positions on, has the missing word's lap
       modulo 4, and is written in its place (block 5892 read with 5829).
     - high
     - An overflow takes the slice's line down in the top until the next window opening, and
       its tributaries restart as after a relock.
     - ``workload`` and ``rx_stall`` while slices 0 and 1 overflow: gaps, no misplaced block
   * - S9
     - A framer that returns just after a tx window opening waits a whole multiframe for its
       restart. The slices' slots of its spanning tributaries start the restart multiframe
       starved, with rings full of old parked words, and both slices consume at line time, so
       each one's reads are refused until the other has emptied the row. Tributary 5 then takes
       about 1.3 requests a word from slice 1, whose one-slot tributaries underrun.
     - high
     - The restart's tx position write carries ``cm_restart``. Each slot that loads it clears
       its refusal count, and the words it still holds are never read again.
     - ``make -f tb/bench.mk bench-known``: ``tx_skew`` with framer 0 stopped 150 cycles later
   * - S10
     - A tx read that lost arbitration is offered again at once, loses to the busy owner of its
       bank, and is on its way in every turn that its slice owns that bank. One read of a
       one-slot tributary lost eight times in a row and its word went out as zeros.
     - medium
     - A lost tx read waits in the retry FIFO for its slice's own turn on its bank while other
       banks' lists have work.
     - ``make -f tb/bench.mk bench-known``: ``tx_starve`` with starving started 100 cycles later

Protocol model counterexamples
------------------------------

Each counterexample found by the protocol models (see *Protocol models*) is listed with the
rule that removed it. Each was seen again when its rule alone was taken back out of the model.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - After a row is completed with fill, the missing word arrives a lap behind. It is refused,
       stays at the head of its bank list, and the slice stops.
     - high
     - A write one lap behind, or into a word completed with fill, is taken, discarded and
       counted. Only writes one or two laps ahead are refused.
     - ``skew`` and ``line_loss``, ``make model``
   * - M2
     - At a tx restart the init message waits behind a busy credit port, and a beat sent against
       an old credit lands in the cleared rows. A credit is returned twice.
     - high
     - The tributary's beats are discarded from the restart up to the cycle that sends its init
       message.
     - ``line_loss``, ``make model``
   * - M3
     - A tx restart position that is not a row start leaves the words before it unread, so the
       row never empties or returns its credit.
     - high
     - At a restart, the words of the first row that lie before the position are marked
       consumed.
     - ``line_loss``, ``make model``
   * - M4
     - With the fabric starved, slices empty one row twice before the first beat. Moving the
       fabric pointer one lap per skipped row puts the beat at the wrong lap.
     - high
     - Whenever a row empties without a fabric write, the pointer moves past every row that is
       then a lap ahead, across several laps if needed.
     - ``tx_starve``, ``make model``
   * - M5
     - With one tx line down, the other slice goes on consuming and reaches a row still on the
       previous lap, because the dead line's words in it are never taken.
     - high
     - While a line of the tributary has no tx timing, its reads and consumes get
       ``txr_rhit`` = 0 and change no row until the restart.
     - ``line_loss`` and ``tx_skew``, ``make model``

Testbench findings
------------------

These faults were found by testbench runs after the tx store and fetch side were built, and the
fixes changed the plan in the same way as the rows above.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Framer 0 stops with the framers skewed by up to 60 cycles. A silent framer kept its
       timing, so the top kept it as reference, the index stopped, and lines 2 and 3 repeated one
       OMFI, sending each slot's words 12 slots late.
     - high
     - A framer silent for 384 cycles loses its timing, and each line keeps its own half-frame
       count, so the new reference steps the index for the frame it has already started.
     - ``tx_skew``
   * - B2
     - A tributary of 8 slots in one slice with 2 rows, its minimum region, and a fetch lead of
       96 words. Its reads run about 38 of its words ahead, more than four laps of 8, so the
       two-bit lap matches a row four laps behind and the line sends a word 32 blocks early.
       Refused reads went back to the tail of their bank list, about 100 cycles, so the region
       underran.
     - high
     - Each slot asks only for words within its window of two region lengths and parks the
       rest. It asks again only for its oldest parked word, at the front of its bank list.
     - ``core_reset`` and ``tx_starve`` (tributary 48)

Changes after the plan
----------------------

Changes of the architecture made after the plan was fixed get the same review. Each row gives
the failing case that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Tributary 5 of the throughput run has 10 slots in slice 0 and 10 in slice 1, interleaved in
       rank order. With ts = 20, slice 0's words of it go only to banks P and P+2 and slice 1's
       only to P+1 and P+3, about 0.615 words a cycle on two banks, while the fixed rotation
       guarantees a slice 0.5 of them and a non-owner loses whenever the owner has a word. In the
       first 1,000 cycles of traffic slice 1 wrote 0.805 words a cycle against 0.818 arriving, its
       staging overflowed about 1,400 cycles after traffic started, and a stale word of tributary
       5 reached the fabric at cycle 67,717. The tx reads of such a tributary meet the same
       limit.
     - high
     - Each slice reports a backlog class per bank on ``rxw_backlog`` and ``txr_backlog``. The top
       keeps the rotation as the default and takes the exchange of two slices' banks, or a pair of
       disjoint exchanges, that raises the sum of the owners' classes by 2 or more.
       ``rxw_owner`` and ``txr_owner`` name the bank owned when the slice's next request reaches
       the pins. A choice over all 24 permutations was rejected, because it drained the bank lists
       of slices 2 and 3 unevenly and their in-slice tributaries were refused until staging
       overflowed.
     - ``workload`` and ``aligned``, ``make model`` with any permutation in each cycle
