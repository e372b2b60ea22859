Interface of odtu_top and odtu_slice
=====================================

The block has two levels. ``odtu_top`` is the block seen by the chip, and it holds four copies of
the slice partition ``odtu_slice`` (``u_slice0`` to ``u_slice3``, south to north). Slice n serves
line n (OPUC n+1 of the ODUC4). All ports are synchronous to ``clk`` except the AXI4-Lite port and
``irq``, which are synchronous to ``axi_clk``. A cycle below is a ``clk`` cycle unless it says
otherwise.

Conventions
-----------

Bytes of a 128-bit word are sent most significant first. Byte k (0 to 15) of a word is
``data[127-8k:120-8k]``, so the byte in column 16w+k+1 of a row is byte k of word w of that row.
Bit 1 of a byte in G.709 numbering is its most significant bit, so bits 4 to 8 of a byte are
``byte[4:0]``. Tributaries are numbered 0 to 79 (``trib``). Tributary slot A.B (OPUC A, slot B)
of the architecture is slot B-1 (0 to 19) of slice A-1.

A 128-bit word of tributary payload is a block (16 bytes) of the tributary's ODTU payload. A
fabric beat is one elastic-store row of four consecutive blocks of one tributary, the earliest in
``data[127:0]``.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - 
     - ``clk`` divided by two outside the block, rising with every other rise of ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - AXI domain reset, active low
   * - ``ln{n}_rx_data[127:0]``
     - in
     - clk
     - received OTUC word of line n (n = 0 to 3)
   * - ``ln{n}_rx_valid``
     - in
     - clk
     - ``ln{n}_rx_data`` holds a word; 956 valid words make a frame
   * - ``ln{n}_rx_sof``
     - in
     - clk
     - with ``rx_valid``: this word is word 0 (row 1, columns 1 to 16) of a frame
   * - ``ln{n}_tx_req``
     - in
     - clk
     - the framer asks for one word; 956 requests make a frame
   * - ``ln{n}_tx_sof``
     - in
     - clk
     - with ``tx_req``: the word asked for is word 0 of a frame
   * - ``ln{n}_tx_data[127:0]``
     - out
     - clk
     - the word asked for, exactly 10 cycles after its request
   * - ``ln{n}_tx_valid``
     - out
     - clk
     - ``ln{n}_tx_data`` holds the answer to the request 10 cycles earlier
   * - ``fab_rx_data[511:0]``
     - out
     - clk
     - rx beat: one store row of one tributary
   * - ``fab_rx_trib[6:0]``
     - out
     - clk
     - tributary of the rx beat
   * - ``fab_rx_valid``
     - out
     - clk
     - an rx beat is offered
   * - ``fab_rx_ready``
     - in
     - clk
     - the fabric takes the beat; a beat transfers in each cycle with valid and ready high
   * - ``fab_tx_data[511:0]``
     - in
     - clk
     - tx beat: one row of one tributary
   * - ``fab_tx_trib[6:0]``
     - in
     - clk
     - tributary of the tx beat
   * - ``fab_tx_valid``
     - in
     - clk
     - a tx beat; it is taken in every cycle where ``fab_tx_ready`` is high
   * - ``fab_tx_ready``
     - out
     - clk
     - the tx store accepts beats; low clears all of the fabric's credit counts
   * - ``fab_tx_credit``
     - out
     - clk
     - one credit message for ``fab_tx_credit_trib``
   * - ``fab_tx_credit_init``
     - out
     - clk
     - with ``fab_tx_credit``: the message clears the count instead of adding one
   * - ``fab_tx_credit_trib[6:0]``
     - out
     - clk
     - tributary of the credit message
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - 
     - axi_clk
     - AXI4-Lite write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - 
     - axi_clk
     - AXI4-Lite write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - 
     - axi_clk
     - AXI4-Lite write response
   * - ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - 
     - axi_clk
     - AXI4-Lite read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - 
     - axi_clk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - axi_clk
     - level interrupt: any bit set in both IRQ_STATUS and IRQ_ENABLE
   * - ``scan_en``
     - in
     - clk
     - scan shift enable (1 in ``shift`` mode)
   * - ``scan_mode``
     - in
     - static
     - test mode; holds the synchronized resets released
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - clk
     - scan chains: 0 to 15 in the slices (4 each, slice n has 4n to 4n+3), 16 to 19 top ``clk``, 20 top ``axi_clk``;
       used in ``shift`` only (in ``func``, ``scan_in`` is ignored and ``scan_out`` follows each chain's last
       register and must not be sampled)

``s_axi_*`` directions follow AXI4-Lite (the block is the slave). ``s_axi_awprot``, ``s_axi_arprot``
and ``s_axi_wstrb`` are accepted and ignored: every write writes the whole register.

Slice ports
-----------

Every slice port is registered inside the slice. Every port is registered in the top as well,
except the request fields ``rxw_valid``, ``rxw_bank``, ``rxw_row``, ``rxw_lap`` and ``txr_valid``,
``txr_bank``, ``txr_row``, ``txr_lap``, ``txr_consume``, which go straight from the pins to the bank
arbiter. In the tables, cycle t is the cycle in which a request is on the slice's output pins.

.. list-table:: Common and line side (line ports and scan chains on the west edge; clk, rst_n, scan_en and scan_mode on the east edge, near the top's slice-side logic)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock; synchronous reset from the top, active low
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - scan, as at the top
   * - ``ln_rx_data[127:0]``, ``ln_rx_valid``, ``ln_rx_sof``
     - in
     - the line's ``ln{n}_rx_*``
   * - ``ln_tx_req``, ``ln_tx_sof``
     - in
     - the line's ``ln{n}_tx_req``, ``ln{n}_tx_sof``
   * - ``ln_tx_data[127:0]``, ``ln_tx_valid``
     - out
     - the line's ``ln{n}_tx_data``, ``ln{n}_tx_valid``; 10 cycles after the request at the
       top's pins, which the top passes through buffers only

.. list-table:: Store side (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``rxw_valid``
     - out
     - write request to the rx store in this cycle
   * - ``rxw_bank[1:0]``, ``rxw_row[6:0]``, ``rxw_lap[1:0]``
     - out
     - store bank (stream position s mod 4), absolute row and lap of the word
   * - ``rxw_trib[6:0]``, ``rxw_data[127:0]``
     - out
     - tributary and the word
   * - ``rxw_backlog[7:0]``
     - out
     - bits ``[2b+1:2b]``: class of the words that hold a staging entry for bank b (listed, in
       flight, in the retry FIFO, or written and waiting for an older entry of the list to be
       released): 0 none, 1 for 1 to 3, 2 for 4 to 15, 3 for 16 or more; registered, one cycle
       after the list changes; reset 0. It only steers the ownership
   * - ``rxw_owner[1:0]``
     - in
     - the bank that this slice owns at the arbiter in cycle c+4 when the value is on the pins in
       cycle c, which is the cycle in which a request chosen with it reaches the pins. The four
       slices' banks in force form a permutation in every cycle. Slice n gets bank n while the
       core is in reset
   * - ``rxw_grant``
     - in
     - in cycle t+1: the request of cycle t won arbitration and the top has taken it
   * - ``rxw_refuse``
     - in
     - in cycle t+2: the taken request of cycle t was refused (its word in the row still holds an
       earlier lap, so the write is one or two laps ahead), so it was not written and the slice
       must offer it again
   * - ``txr_valid``
     - out
     - read or consume request to the tx store
   * - ``txr_consume``
     - out
     - 0: read the word; 1: mark the word read without returning it (underrun)
   * - ``txr_stale``
     - out
     - with a consume: 1 when the slot fetched the word before its latest restart (the slice's
       tx multiframe start that took the ``cm_restart``), so the word belongs to the stream before
       that restart; 0 otherwise. Only counted, see Store and fabric rules
   * - ``txr_bank[1:0]``, ``txr_row[6:0]``, ``txr_lap[1:0]``, ``txr_trib[6:0]``
     - out
     - as for ``rxw_``
   * - ``txr_backlog[7:0]``
     - out
     - bits ``[2b+1:2b]``: class of the tx reads for bank b that are listed or wait in the retry
       FIFO, with the classes of ``rxw_backlog``; reset 0
   * - ``txr_owner[1:0]``
     - in
     - the bank that this slice owns at the tx arbiter in cycle c+3 when the value is on the pins
       in cycle c, which is the cycle in which a request chosen with it reaches the pins. As for
       ``rxw_owner``, a permutation in every cycle, and slice n gets bank n in reset
   * - ``txr_grant``
     - in
     - in cycle t+1: the request of cycle t won arbitration
   * - ``txr_rvalid``, ``txr_rhit``, ``txr_rdata[127:0]``
     - in
     - in cycle t+3 for each granted request: ``txr_rhit`` is 1 when the word was written with
       the requested lap and is returned in ``txr_rdata``; 0 means it is not there yet (a read) or
       was not there (a consume)
   * - ``jc_valid``, ``jc_trib[6:0]``, ``jc_cm[9:0]``, ``jc_crc_error``
     - out
     - once a multiframe for each tributary whose last slot is in the slice: Cm(k+1) decoded
       from the JC bytes of multiframe k; ``jc_crc_error`` marks a CRC-6 failure, after which
       ``jc_cm`` holds the II/DI result or the old Cm
   * - ``cm_valid``, ``cm_tx``, ``cm_trib[6:0]``, ``cm_value[9:0]``, ``cm_pos[10:0]``
     - in
     - writes the next-Cm and next-position registers of every slot of ``cm_trib`` in the rx
       (``cm_tx`` = 0) or tx calendar; see Cm and position updates
   * - ``cm_restart``
     - in
     - with an rx write: the tributary restarts at the slice's next rx multiframe start, and its
       words staged before that start are dropped. With a tx write: the tributary restarts at the
       slice's next tx multiframe start, and the words fetched before that start are never read
       again. See Store and fabric rules
   * - ``mf_rx_start``, ``mf_tx_start``
     - out
     - ``mf_rx_start``: one-cycle pulse at the slice's rx multiframe start. ``mf_tx_start``:
       one-cycle pulse when the slice's fetch side, up to 96 words ahead of the line, reaches a
       frame with index 0, so up to about 300 cycles before that frame's ``ln_tx_sof`` with a
       back-to-back framer
   * - ``mf_rx_lock``, ``mf_tx_timing``
     - out
     - rx multiframe lock, which is also lost when the line sends no word (``ln_rx_valid`` low)
       for 384 cycles and returns as after any other loss of lock; tx framer timing valid.
       Timing becomes valid at a frame start 956
       requests after the previous one. It is lost at a frame start that comes at any other
       request, at a 957th request without a frame start, and when the framer sends no
       ``ln_tx_req`` for 384 cycles, after which it is valid again from the second frame start
   * - ``mf_tx_sof``
     - out
     - one-cycle pulse for each ``ln_tx_sof`` request
   * - ``mf_tx_index[4:0]``
     - in
     - the tx multiframe index; the slice takes it at each ``ln_tx_sof`` as the frame's OMFI
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - one register access (word address)
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - completes every access, 2 to 8 cycles after ``cfg_valid``; ``cfg_rdata`` is 0 for a write
   * - ``st_alarm[4:0]``
     - out
     - 0 to 2 are level alarms: 0 rx loss of frame, 1 rx loss of multiframe, 2 tx framer
       timing lost. 3 is a one-cycle pulse for each rx word dropped because its staging list was
       full. 4 is a one-cycle pulse when the locked line has sent no word for 64 cycles after a
       word other than the last of its frame. The level alarms are 1 in reset, as nothing is
       locked then, so a reset alone raises no lock-lost event in the top

Stream position, row and lap
----------------------------

A tributary t of ts slots has a region of ``rows_t`` rows (1 to 128) from ``base_t`` in each
store. Its stream position s runs modulo M = 16 rows_t. Word s is word s mod 4 of row
``base_t + (s div 4) mod rows_t`` in bank s mod 4, with lap (s div 4 rows_t) mod 4. Because s is
kept modulo M everywhere (top, slices and ``cm_pos``), row and lap stay continuous when any
counter wraps. A one-slot tributary needs 1 row, a tributary whose slots are all in one slice
``ceil(ts/4) + 2`` rows, and a tributary that spans slices ``ceil(0.72 ts) + 1``.

In round j of multiframe k, the slot of rank r gives stream position ``(P_k + (i-1) ts + r) mod M``
when this round is the tributary's i-th data round of the multiframe, where ``P_k`` is the
position of rank 0 at the start of multiframe k. ``P_{k+1} = (P_k + Cm_k ts) mod M``.

Cm and position updates
-----------------------

``cm_pos`` always carries ``P`` for the slice's next multiframe. In rx the top sends
``cm_value`` = Cm(k+1) with ``cm_pos`` = P(k+1) during multiframe k; at its next rx multiframe
start the slice moves next to current for Cm and position. In tx the top sends ``cm_value`` =
Cm(k+2) with ``cm_pos`` = P(k+1) during multiframe k; at its next tx multiframe start the slice
moves announced to current and next to announced, and loads the position. The top writes only in
the window from 128 cycles after the latest slice's multiframe start to 256 cycles before the
earliest slice's next one. The tx window opens later, 7,456 cycles before the earliest slice's
next tx multiframe start. For every enabled tributary the top sends exactly one write a
multiframe in each direction: in rx when the tributary's JC result arrives on ``jc_``, or at the
window's close if none has arrived (then with the Cm in use). A slot that got no write keeps its
Cm and runs its position on.

Store and fabric rules
----------------------

rx store. A write is accepted when its word in the row is free and the row expects its lap.
A write one or two laps ahead of its word is refused. A write one lap behind, or of the expected
lap into a word already completed with fill, is taken, discarded and counted in
RX_TRIB_DISCARDS, so that a late word never blocks its bank list. The top holds one late word
per bank until the counter takes it (one held word a cycle, in any cycle in which no line-down
discard is counted), so a second late word in the same bank that comes before then is discarded
without a count.
Each tributary has a next-row pointer. Only that row is read, once all four words are written,
and among all tributaries' next rows the oldest completed goes first. While ``fab_rx_ready`` has
been low for more than RX_STALL_LIMIT cycles, the top discards next rows instead, oldest first,
and counts them. The beat on offer and up to two rows already taken from the store for the
fabric are kept through the stall and delivered when ``fab_rx_ready`` returns. A next row that
is partly written, or empty after a later write of the tributary was refused, is completed with
fill (each missing block all ones) and counted between RX_FILL_LIMIT + 1 and 2 RX_FILL_LIMIT
cycles later. While a line of a tributary's LINES mask is out of multiframe lock, the top grants, discards and counts its writes. When the
line relocks, the tributary is restarted at the first rx multiframe that no slice has started
yet. Each slice drops the tributary's words until its own start of that multiframe and clears its
staged words there. The top clears the tributary's rows when the first slice starts it.

The restart keeps every word's place in its row, so the fabric sees the stream go on after a gap
and the blocks keep their word positions. The top sends that multiframe's position P modulo 4 as
the restart position. A position of 1 to 3 would leave the words before it in the first row
missing for good, so the top always starts the tributary at position 4. The next-row pointer is
loaded with row ``base_t + 1`` on lap 0, or with ``base_t`` on lap 1 for a one-row region, and
row ``base_t`` expects lap 1. Words at positions below 4 are then one lap behind, so they are
discarded and counted like any late word. For example, with 2 rows at base 10 and P mod 4 = 2,
positions 2 and 3 go to row 10 on lap 0 and are discarded, position 4 is word 0 of row 11, and
row 10 takes positions 8 to 11 on lap 1.

A staging overflow, and a line that stops inside a frame, are handled as a loss of lock of the
slice's line. From the cycle after the ``st_alarm[3]`` or ``st_alarm[4]`` pulse reaches the top,
the line counts as out of lock for the rules above, and at the next window opening it is taken
back, so its tributaries restart as after a relock. For an overflow this is needed because a full
bank list drops every word of its bank until it has room again. The next word that a tributary gets
staged in that list can then be a whole number of laps ahead of its row, or a lap behind once the
row has been completed with fill, and its lap, taken modulo 4, looks current. For example, a
four-row region (M = 64) whose list drops 16 words of bank 2 in a row has the word of position
s + 64 written where position s is missing. The line's tributaries lose their data from the
overflow up to the restart, one or two multiframes. A line that stops inside a frame keeps
``mf_rx_lock`` until its 384-cycle silence limit, but the other slices' writes for its spanning
tributaries are refused long before that (*ODTU block specification*, Sizes and margins), so the
top does not wait for the lock.

The top groups the rx multiframe starts of the locked lines into rounds, each taking the starts
of 4,096 cycles from its first one. A round is begun by a line that started the last one, by any
line within SKEW_LIMIT cycles before the measured multiframe period is up, or by any line when
no locked line started the last round. Any other start is out of phase, for example that of a
line that relocked on wrong OMFI values. Such a line counts as out of multiframe lock for the
rules above and keeps the rx skew alarm raised, and its starts move no rx window and no position
of another line's tributary. It counts as relocked once one of its starts falls inside a round,
and its tributaries then restart as after a relock.

A tributary that is enabled restarts in the same way. Its first write on ``cm_`` comes in the
first window after the enable, and the restart multiframe is the one that this write is for.
In both directions, an enable written while a window is open may be served by that window or by
the next one. The first rx window opens in the second multiframe after the lines lock, once a
multiframe period has been measured, so a tributary enabled before lock restarts at the third
multiframe start.
Until the first slice starts that multiframe, the top discards the tributary's writes without
counting them. The top marks the position write of every restart with ``cm_restart``. A line
counts as started in the top four cycles after its ``mf_rx_start`` reaches the top, so that words
the slice offered just before its start are discarded as well. The position of a newly enabled
tributary t is t mod 4, as in tx. For t mod 4 = 0 its rows start at ``base_t`` with lap 0.
Otherwise the store gives up row ``base_t`` as after a relock, and the words at positions
t mod 4 to 3 are discarded without being counted, since the tributary's stream at the fabric
begins with position 4. For example, tributary 6 with one row gets positions 2 and 3 discarded,
and its first beat carries positions 4 to 7.

tx store. After core reset release and whenever a tributary is enabled, the top sends one
credit message with ``fab_tx_credit_init`` for the tributary, then one credit for each row of
its region. A write of TX_TRIB_CONFIG or TX_TRIB_LINES that leaves ENABLE set assigns the region
at once, and the init message and credits go out, but reads and consumes are refused until the
region opens. The Cm engine's first write for it carries position t mod 4 with ``cm_restart``
and Cm = CM_MAX, and the region opens at the first ``mf_tx_start`` of a LINES line that follows
that write. The words of the first row before t mod 4 are dropped, so fabric word t mod 4 is the
first on the line. Consumes before the region opens are not counted, and a returning line
counts for TX_TRIB_UNDERRUNS from its restart multiframe start. A consume with ``txr_stale``
marks no row. It counts one underrun only if the region was open before the restart and the
slice's line was running then, so the zeros of the old stream count on the other lines of a
spanning tributary restarted for a returning line, and not on a region that opened at that
restart or on the returning line. The fabric sends beats of a tributary only against credits, in stream order. Each
beat is written to the tributary's next fabric row. A row returns a credit when all four words
have been read or consumed, unless the row emptied without a fabric write, in which case the
top advances the tributary's fabric row pointer past it and returns no credit. A fabric write
into a word already consumed is discarded and counted as late. Whenever a row empties without a
fabric write, the fabric row pointer moves past every row that is then a lap ahead of it, which
can cross several laps. A fabric beat is written before the slice accesses of the same cycle.
Every consume counts one underrun for its tributary. A slice never reads a word that its line
can reach before the answer returns (fewer than six payload words ahead), and it consumes that
word instead. A consume of a word that a read has already taken changes no row, and a slice
sends one only for a word fetched before its tributary's restart. A consume for one of a row's
next two laps is kept and marks its word when the row reaches that lap. A read for a later lap
is refused, and a consume three laps ahead, which cannot be told from one a lap behind, changes
no row.

While a line of a tributary's LINES mask has no valid tx timing, all reads and consumes of the
tributary are answered with ``txr_rhit`` = 0 and change no row. A line counts as restored at the
next tx window opening after its timing becomes valid, and the tributary is restarted at the tx
multiframe start that follows that opening: rows cleared, the words of the first row that lie
before the restart position marked consumed, and credits sent afresh with an init message. For
example, a framer whose timing becomes valid 8,000 cycles before the next tx multiframe start has
its tributaries restarted at that start, and one that becomes valid 7,000 cycles before it one
multiframe later. The zeros that the returning line carries for its tributaries between the
return of its timing and their restart are not underruns, and neither its slice's
TX_UNDERRUN_COUNT nor TX_TRIB_UNDERRUNS counts them, because the tributaries are not running on
that line yet. The other lines of a tributary that spans several lines keep running through the
freeze, and the zeros that they carry for it count as underruns. The slots keep their Cm registers through the loss, so the restart multiframe
carries payload with the Cm announced in the multiframe before it. The JC bytes of a frame are
sent whenever the framer asks for the frame, also before the line runs again, so the far end
decodes the Cm that the restart multiframe is mapped with.
The top marks the tx position write of every restart with ``cm_restart``. In each slice the
words of the tributary that were fetched before the slice's restart multiframe start are then no
longer read. A word that a slot fetches after it has taken that write is consumed with
``txr_stale`` as soon as it is fetched. A word held from before the write and not already read
is consumed with ``txr_stale`` at the latest when the line reaches it, as any missing word is.
Either way the word goes out as zeros. A slot whose reads were refused before the restart asks
for its new words at the full rate again.
The restart position of tributary t is t mod 4, and the fabric's first beat after
the init fills its first row as usual (the words before the position are dropped, not counted
late). From the restart up to and including the cycle in which the init message is sent, the
tributary's fabric beats are discarded. The fabric must not use a credit received before an init
message after that message. The credit port sends one message a cycle. Init messages go first,
then the credits of rows that emptied, and the first credits of a region that was just enabled or
restarted go last. Within each kind the rows take turns, starting after the row served last.
While TX_EN is clear, ``fab_tx_ready`` is low and every tx read and consume is answered with
``txr_rhit`` = 0, so TX_TRIB_UNDERRUNS counts nothing. The slots stay enabled in TX_CAL and send
zeros, which TX_UNDERRUN_COUNT counts, as for a disabled tributary. When TX_EN is set,
``fab_tx_ready`` rises and the init message and the credits of every region are sent at once,
and each region opens as after an enable.

Region check
------------

The top checks a tributary's region against the row rule of Stream position, row and lap
whenever the tributary's CONFIG or LINES register is written, in each direction on its own. It
takes TS, ROWS and ENABLE from the configuration as it stands after the write, and the LINES
mask of the same direction. A tributary spans slices when two or more bits of LINES are set.
The rows that the rule asks for (NEED) are:

.. list-table::
   :header-rows: 1

   * - Tributary
     - NEED
   * - TS = 1
     - 1
   * - any other TS, at most one bit of LINES set
     - ``ceil(TS/4) + 2``
   * - any other TS, two or more bits of LINES set
     - ``ceil(0.72 TS) + 1``

The formulas are applied to the 7-bit TS as written, also outside 1 to 80, so TS = 0 in one
slice gives 2 and TS = 127 across slices gives 93. The region is too small (SMALL) when ENABLE
is set and ROWS is below NEED. A write of CONFIG or LINES after which SMALL is 1 sets bit 15
(rx) or bit 16 (tx) of IRQ_STATUS. ``irq`` follows when the same bit of IRQ_ENABLE is set. A
read of IRQ_STATUS or of the tributary's REGION register issued after the write's response sees
the result of its check.

RX_TRIB_REGION[t] and TX_TRIB_REGION[t] show NEED and SMALL for the tributary's configuration as
stored. SMALL clears with the write that gives the tributary enough rows, fewer slots, a single
line or ENABLE = 0. The IRQ_STATUS bit stays set until software writes 1 to it, and every
later write that leaves a region too small sets it again. Nothing else starts a check: Cm and
position updates, restarts and writes of other registers leave both bits as they are.

The check only warns. The top runs the tributary in the region it was given, which may refuse
or lose words as described in Store and fabric rules. Since a tributary is configured while it
is disabled, software that sets ENABLE in its last write raises the flag only for a region that
is really too small.

Two examples in rx:

* Tributary 5 has TS = 8 in slice 2 only (LINES = 0x4). NEED is ``ceil(8/4) + 2`` = 4. A CONFIG
  write with ENABLE and ROWS = 3 sets IRQ_STATUS bit 15, and RX_TRIB_REGION[5] reads 0x104.
  Writing CONFIG again with ROWS = 4 makes it read 0x004, while bit 15 stays set until it is
  cleared.
* Tributary 12 has TS = 10 in slices 0 and 1 (LINES = 0x3). NEED is ``ceil(7.2) + 1`` = 9, so a
  region of 8 rows is flagged and one of 9 is not. With LINES = 0x1 the same tributary would
  need only 5 rows.

Resets
------

Both resets assert and release through two-stage synchronizers without asynchronous clear.
``axi_rst_n`` takes effect in the AXI domain on the third rising edge of ``axi_clk`` after the
port changes. The synchronized core reset is registered once more before it reaches the top's
logic and each slice's ``rst_n`` pin, and the slice registers it again at its pin, so ``rst_n``
takes effect in the top's logic on the fourth rising edge of ``clk`` after the port changes and
in the slices on the fifth. Minimum
lengths: ``rst_n`` low for 16 ``clk`` cycles, ``axi_rst_n`` low for 8 ``axi_clk`` cycles.

While the core is in reset, the line inputs are ignored, ``ln{n}_tx_valid`` is low,
``fab_rx_valid`` and ``fab_tx_ready`` are low, ``fab_tx_credit`` is low, and an AXI access to any
register answers SLVERR without touching the core. The AXI domain keeps its state.

While the AXI domain is in reset, all AXI ready and valid outputs are low and ``irq`` is low.
The core keeps running with its configuration, and an access already handed to the core
completes there with its response discarded. The register bridge serves the next access only
after that one has ended, so the first access after an AXI reset can wait as long as the context
initialization that follows a core reset.

Register map
------------

32-bit registers at byte addresses; an address that names no register reads 0 and answers
OKAY. Counters are 16 bits, saturate at 65,535, and are cleared by any write.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x0D7C_0401
   * - 0x0004
     - CONTROL
     - RW
     - [0] RX_EN, [1] TX_EN; reset 0. Setting RX_EN or TX_EN restarts every tributary already
       enabled in that direction as an enable does, with its restart position written in the
       first window of that direction that opens after the write (see Store and fabric rules)
   * - 0x0008
     - STATUS
     - RO
     - [3:0] rx multiframe lock per line, [7:4] tx timing valid per line, [9:8] tx reference
       framer, [10] rx skew alarm, [11] tx skew alarm
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - [3:0] rx lock lost, [7:4] tx timing lost, [8] rx skew, [9] tx skew, [10] rx rows
       discarded, [11] rx rows filled, [12] tx underrun, [13] tx late write, [14] JC CRC error,
       [15] rx region too small, [16] tx region too small (see Region check)
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - as IRQ_STATUS; reset 0
   * - 0x0014
     - RX_STALL_LIMIT
     - RW
     - [15:0] cycles; reset 64
   * - 0x0018
     - RX_FILL_LIMIT
     - RW
     - [15:0] cycles; reset 1024
   * - 0x001C
     - SKEW_LIMIT
     - RW
     - [7:0] cycles; reset 64
   * - 0x1000 + 0x20 t
     - RX_TRIB_CONFIG[t]
     - RW
     - [0] ENABLE, [14:8] TS, [22:16] BASE, [31:24] ROWS (1 to 128)
   * - 0x1004 + 0x20 t
     - RX_TRIB_LINES[t]
     - RW
     - [3:0] lines (slices) that hold slots of the tributary
   * - 0x1008 + 0x20 t
     - RX_TRIB_CM[t]
     - RO
     - [9:0] Cm last sent to the slices (in use from their next multiframe start)
   * - 0x100C + 0x20 t
     - RX_TRIB_POS[t]
     - RO
     - [10:0] position P last sent to the slices (for their next multiframe)
   * - 0x1010 + 0x20 t
     - RX_TRIB_DISCARDS[t]
     - RO
     - rows discarded (stall limit, staging overflow, and for a line down one for each row whose
       word 3 reaches the top) and late words discarded
   * - 0x1014 + 0x20 t
     - RX_TRIB_FILLS[t]
     - RO
     - rows completed with fill
   * - 0x1018 + 0x20 t
     - RX_TRIB_JC_ERRORS[t]
     - RO
     - CRC-6 failures
   * - 0x101C + 0x20 t
     - RX_TRIB_REGION[t]
     - RO
     - [7:0] NEED, rows that the region rule asks for; [8] SMALL, enabled with ROWS below NEED;
       reset 0x002
   * - 0x2000 + 0x20 t
     - TX_TRIB_CONFIG[t]
     - RW
     - as RX_TRIB_CONFIG
   * - 0x2004 + 0x20 t
     - TX_TRIB_LINES[t]
     - RW
     - as RX_TRIB_LINES
   * - 0x2008 + 0x20 t
     - TX_TRIB_CM_LIMITS[t]
     - RW
     - [9:0] CM_MIN, [25:16] CM_MAX
   * - 0x200C + 0x20 t
     - TX_TRIB_CM[t]
     - RO
     - [9:0] Cm last computed and sent (announced in the slices' next multiframe); a write of
       TX_TRIB_CONFIG leaves it as it is
   * - 0x2010 + 0x20 t
     - TX_TRIB_UNDERRUNS[t]
     - RO
     - words consumed as missing: sent as zeros, or consumed ahead of the line, which a framer
       that stops may never ask for
   * - 0x2014 + 0x20 t
     - TX_TRIB_LATE[t]
     - RO
     - fabric writes discarded as late
   * - 0x201C + 0x20 t
     - TX_TRIB_REGION[t]
     - RO
     - as RX_TRIB_REGION
   * - 0x8000 + 0x1000 n + offset
     - slice n registers
     - 
     - the register at that offset of the slice table below, reached with ``cfg_addr`` =
       offset / 4

.. list-table:: Slice registers (byte offset within the slice window; ``cfg_addr`` is the offset / 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000 + 8 b
     - RX_CAL_A[b]
     - RW
     - slot b (0 to 19): [0] ENABLE, [1] LAST (the tributary's JC is in this slot), [14:8] TRIB,
       [22:16] TS, [30:24] RANK
   * - 0x004 + 8 b
     - RX_CAL_B[b]
     - RW
     - [6:0] BASE, [15:8] ROWS
   * - 0x100 + 8 b
     - TX_CAL_A[b]
     - RW
     - as RX_CAL_A
   * - 0x104 + 8 b
     - TX_CAL_B[b]
     - RW
     - as RX_CAL_B
   * - 0x200
     - SLICE_CONTROL
     - RW
     - [0] RX_EN, [1] TX_EN
   * - 0x204
     - SLICE_STATUS
     - RO
     - [0] rx frame lock, [1] rx multiframe lock, [2] tx timing valid, [7:3] rx OMFI,
       [12:8] tx OMFI
   * - 0x208
     - RX_DROP_COUNT
     - RO
     - rx words dropped (no lock, staging full, or staged before their tributary's restart), at
       most one a cycle
   * - 0x20C
     - RX_CRC6_COUNT
     - RO
     - JC CRC-6 failures in this slice
   * - 0x210
     - RX_CRC9_COUNT
     - RO
     - JC CRC-9 failures in this slice
   * - 0x214
     - RX_STATUS_COUNT
     - RO
     - staging overflows
   * - 0x218
     - TX_UNDERRUN_COUNT
     - RO
     - words of this slice's enabled slots consumed as missing: sent as zeros, or consumed ahead
       of the line, which a framer that stops may never ask for

Calendar entries and tributary configuration are written while the tributary is disabled;
changing them while enabled has no defined result. The slice's calendars take effect at the
slice's next multiframe start after a write. The slots of a disabled tributary that stay enabled
in TX_CAL send zeros, and TX_UNDERRUN_COUNT counts them; clear the slots' ENABLE to stop both.
