ODTU block specification
========================

The ODTU block maps lower-order ODUs between one ODUC4 and the ODU switch fabric of the chip. On
its west side it talks to four OTUC framers, one 128-bit word a cycle each way per framer, and on
its east side to the fabric over one 512-bit valid/ready interface per direction. In the receive
direction (rx) it takes OTUC frames from the framers, finds each tributary's blocks by slot
calendar and GMP, and hands whole tributary rows to the fabric. In the transmit direction (tx) it
does the reverse. The block is built in ASAP7 for 1.0 GHz at the slow corner, with about 118,000
cells and 34 SRAM macros, and the chip carries twelve of them.

The block has two levels. The slice partition ``odtu_slice`` handles one OPUC in both directions
and is placed four times (``u_slice0`` to ``u_slice3``, south to north). The top level
``odtu_top`` joins the slices through one elastic store per direction, keeps the 80 tributary
contexts, and holds the fabric and AXI4-Lite interfaces. Ports, latencies and registers are
specified in *Interface of odtu_top and odtu_slice*, and this document does not repeat them.

Data flow
---------

In rx a slice counts the words of each frame from ``ln_rx_sof``, recovers the OMFI and locks to
the 20-frame multiframe. The slot calendar names the slot and tributary of every payload word, and
the GMP position generator marks the round as data or stuff from the tributary's current Cm.
Each data word gets a stream position, and from it a store row, bank and lap. The word then waits
in the slice's staging buffer, listed by bank, until the top grants its write. The top writes it
into the rx elastic store, and once all four words of a tributary's next row are in, the fabric
reads the row as one 512-bit beat tagged with the tributary number. The slice holding a
tributary's last slot also decodes the JC bytes and sends the next Cm to the top, which passes it
on to every slice that carries the tributary.

In tx the fabric writes whole rows into the tx elastic store against credits. Each slice runs a
fetch side ahead of its framer's requests, reads the words its slots will need from the store and
keeps them in its staging buffer. When the framer asks for a word (``ln_tx_req``), the slice
answers 10 cycles later with a payload word from staging, an all-zero stuff word, or word 0 of a
row carrying columns 15 and 16 of the overhead. The top computes each tributary's Cm from its fill
and writes it into the slices two multiframes ahead of its use.

Line format
-----------

The design uses the following facts of ITU-T Recommendation G.709/Y.1331 (06/2016),
*Interfaces for the optical transport network*. Figures that the design needs are typed in here.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Clause
     - Fact used
   * - 13, Optical payload unit (OPU)
     - An OTUC frame has 4 rows of 3824 columns. Columns 15 and 16 hold OPU overhead and columns
       17 to 3824 the payload. As 16-byte words a frame is 956 words, 239 a row, and word 0 of a
       row holds columns 1 to 16. The other 238 words of a row are payload, 952 a frame.
   * - 20.1, OPUCn tributary slot definition
     - Each OPUC has 20 tributary slots of about 5 Gb/s, 16-byte interleaved in the payload. We
       read the slot of payload word p (0 to 951) of the frame with OMFI f as
       ``((952 f + p) mod 20) + 1``, so the count runs on across rows and frames and a
       multiframe holds 952 rounds of 20 slots. We could not check this against the clause's
       figure, so the testbench's reference model must use the same rule.
   * - 20.1.1 and Table 20-1
     - The slot overhead (TSOH) sits in rows 1 to 3 of columns 15 and 16. In the frame whose OMFI
       is v it belongs to slot A.(v+1).
   * - 20.2, ODTUCn definition
     - An ODTUCn.ts (ts = 1 to 80 here) carries 952 ts blocks of 16 bytes per multiframe. Its six
       JC bytes are in the TSOH of its last slot.
   * - 20.3, Multiplexing ODTUCn signals into the OPUCn
     - A tributary owns any ts slots A.B. They are ordered by ``n(B-1)+A`` with n = 4, so at
       equal B the lower OPUC comes first. The position of a slot in that order is its rank.
   * - 20.4, OPUCn multiplex overhead (Figure 20-7)
     - JC1 bits 3 to 8 carry C1 to C6, JC2 bits 3 to 6 carry C7 to C10, JC2 bits 7 and 8 carry
       II and DI, and JC3 bits 3 to 8 carry a CRC-6 over those 12 bits. JC4, JC5 and bits 1 and
       2 of JC1 and JC2 carry the 18-bit sum of C8D (D1 to D18), JC6 bits 2 to 8 and JC3 bits 1
       and 2 its CRC-9. JC4 bit 1 and JC5 bit 1 are reserved, and JC6 bit 1 (OP) is an odd
       parity over those two bits.
   * - 20.4.4, OPUCn multiframe identifier overhead (OMFI)
     - OMFI is row 4, column 16, and bits 4 to 8 count the frame in the 20-frame multiframe.
   * - Annex D, equations (D-18) and (D-19), Table D.1
     - GMP entity j (1 to 952) of a multiframe is data when ``(j Cm) mod 952 < Cm`` and stuff
       otherwise. For an ODTUCn.ts an entity is one 16-byte block from each of the tributary's
       slots in one round (m = 128 ts). So a round is data, or stuff, in every slice at once.
   * - Annex D, Table D.3
     - The II and DI inversion patterns of a 10-bit Cm, C1 the most significant bit. A step of +1
       inverts C1, C3, C5, C7 and C9 (xor 0x2AA) and +2 inverts C2, C4, C5, C8 and C10 (xor
       0x165), both with II = 1 and DI = 0. A step of -1 inverts C1, C4, C6, C7 and C10 (xor
       0x259) and -2 inverts C2, C3, C6, C8 and C9 (xor 0x196), both with II = 0 and DI = 1. Any
       other change is sent as the new value with II = DI = 1.
   * - D.4.2 and Appendix VI (Table VI.4)
     - CRC-6 uses x^6 + x^3 + x^2 + 1 with crc1 in JC3 bit 3. CRC-9 uses x^9 + x^3 + x^2 + 1
       over D1 to D18.

We take the Cm carried in multiframe k to govern the payload of multiframe k+1. We did not find
the sentence that fixes this offset for the OPUCn, so it is a design convention that the
testbench's reference model must share, and it must be checked against the far-end mapper before
tape-out.

In a word, byte k is ``data[127-8k:120-8k]`` and G.709 bit 1 is the byte's most significant bit.
The overhead the design reads and writes is therefore:

.. list-table::
   :header-rows: 1

   * - Frame word
     - Byte 14 (column 15)
     - Byte 15 (column 16)
   * - 0 (row 1)
     - JC4
     - JC1
   * - 239 (row 2)
     - JC5
     - JC2
   * - 478 (row 3)
     - JC6
     - JC3
   * - 717 (row 4)
     - PSI, sent as zero
     - OMFI, value in ``[4:0]``

In tx the block writes only these bytes. The rest of word 0 of each row is sent as zeros for the
framer to fill. The tx JC bytes carry the announced Cm with the Table D.3 patterns when it differs
from the Cm in use by one or two, a CnD field of zero with its (zero) CRC-9, reserved bits of 0
and an OP bit of 1. Before the slice's first tx multiframe start, and in frames whose slot is not
a tributary's last slot, the JC bytes are sent as zeros. The rx side checks CRC-6 and CRC-9 and
ignores the reserved and OP bits.

Units
-----

.. list-table:: Slice units
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - rx
     - tx
   * - frame pipeline
     - counts words, rows and columns from ``ln_rx_sof``. Frame lock comes after two start flags
       956 words apart and goes after three bad frames in a row or after 384 cycles without a
       word. Multiframe lock comes after two
       consecutive OMFI values and goes after three mismatches.
     - times the framer's requests from ``ln_tx_req`` and ``ln_tx_sof``, with a fetch side that
       walks the same word sequence up to 96 words ahead
   * - slot calendar
     - slot, tributary, ts and rank of every payload word (RX_CAL)
     - the same from its own table (TX_CAL)
   * - GMP position generator
     - data or stuff per round from the current Cm, and the stream position of each data word
     - the same
   * - JC codec
     - decodes and checks the JC bytes of the slice's last slots, sends Cm(k+1) on ``jc_``
     - encodes the announced Cm
   * - staging buffer
     - 128 words in one 128x128 two-port SRAM, four lists of 32, one per store bank
     - 128 entries, a ring of six per slot, fetched ahead of the line
   * - retry FIFO
     - writes that lost arbitration, by staging entry and store address
     - reads that lost arbitration

The top holds the AXI4-Lite slave and the register bridge on ``axi_clk``, the rx and tx tributary
contexts (one 128x64 single-port SRAM each, 80 entries used), the Cm engines, the rx and tx
elastic stores with one arbiter per bank, the fabric interfaces, the skew monitors, the tx
multiframe index and the reset synchronizers. SRAMs, clock gates and synchronizers are used only
through wrappers (``odtu_sram_1p``, ``odtu_sram_2p``, ``odtu_sync``, ``odtu_reset_sync``). Each
128-bit store bank is two ``fakeregfile_128x64`` macros side by side.

Stream position, rows and laps
------------------------------

A tributary t of ts slots has a region of ``rows_t`` rows at ``base_t`` in each store. Its stream
position s counts the tributary's words and is kept modulo M = 16 rows_t everywhere, in the top,
in the slices and on ``cm_pos``. Word s goes to:

* bank ``s mod 4``,
* row ``base_t + (s div 4) mod rows_t``,
* lap ``(s div 4 rows_t) mod 4``.

A region holds 4 rows_t words, so M covers exactly four laps and row, bank and lap all stay
continuous when s wraps. A counter of any other width would jump at its wrap whenever 4 rows_t
does not divide it. The largest M is 16 x 128 = 2048, which fits the 11-bit ``cm_pos``.

In the i-th data round of multiframe k, the slot of rank r carries ``s = (P_k + (i-1) ts + r) mod
M``, where P_k is the position of rank 0 at the start of the multiframe. At the end of the
multiframe ``P_{k+1} = (P_k + Cm_k ts) mod M``. The top keeps P for every tributary and sends it
with each Cm, so every slice starts each multiframe from the same position.

For example, take a three-slot tributary on slots 1.1, 2.1 and 3.1 (ranks 0, 1 and 2) with
rows_t = 4 at base 40, so M = 64. With P_k = 60, the second data round gives:

.. list-table::
   :header-rows: 1

   * - Slot
     - Rank
     - s
     - Bank
     - Row
     - Lap
   * - 1.1
     - 0
     - 63
     - 3
     - 43
     - 3
   * - 2.1
     - 1
     - 0
     - 0
     - 40
     - 0
   * - 3.1
     - 2
     - 1
     - 1
     - 40
     - 0

Lap 3 is followed by lap 0 at the wrap, as it is at every other lap boundary. With Cm = 952 the
next multiframe starts at ``P = (60 + 952 x 3) mod 64 = 36``.

Cm and position timing
----------------------

Each slice moves its Cm and position registers at its own multiframe start. The top writes new
values only in a window that opens 128 cycles after the latest slice has started multiframe k
and closes 256 cycles before the earliest slice is due to start k+1. Every enabled tributary gets
exactly one write per direction per multiframe.

In rx each slot has two registers, current and next. The slice holding the tributary's last slot
decodes its JC bytes during multiframe k and sends Cm(k+1) on ``jc_``. The top writes it, with
P(k+1), into next in every slice that holds a slot of the tributary, and at the start of k+1 each
slice moves next to current. If no result has arrived when the window closes, the top writes the
Cm in use. With a good CRC-6, II = DI gives the C bits as the value, and II or DI alone gives a
step of two when the C bits carry exactly that step's pattern and a step of one otherwise. If
CRC-6 fails, JC1 (C1 to C6) and JC2 (C7 to C10 with II and DI) are compared with the four
patterns separately. A step is applied when one byte carries its pattern and the other carries no
other step's pattern. In every other case the old Cm is kept, also when JC2 reads as no change
(C7 to C10 as in use, II = DI = 0), and the failure is counted either way. For example, with 950
in use, the exact +1 pattern with a bad CRC-6 gives 951, and JC1 of +1 with JC2 of -1 keeps 950.

In tx each slot has three registers: next, announced and current. At the slice's multiframe start
announced moves to current and next to announced. The GMP generator maps with current, and the JC
encoder sends announced, which does not change during the multiframe. During multiframe k the top
computes Cm(k+2) from the tributary's fill and arrivals, within CM_MIN and CM_MAX, and writes it
with P(k+1) into next.

For a running tributary the engine takes A, the words the fabric delivered since the last sweep
(late ones included), F, the words its region holds, and U = Cm(k+1) ts, the words that the Cm
it computed last time will take. It aims at a fill equal to the region's room, its words less a
row being read, a row on its way and the line's words of one credit round trip (8 + ts), so
4 rows_t - 8 - ts. A region with room for a beat and a round (4 + ts words) shows its fill, and
for it

.. code-block:: text

   Cm(k+2) = floor((A + (F - room) / 4 + c) / ts)

with F - room counted up to 4 + ts, so that a backlog that the fabric holds drains by at most a
quarter of that a multiframe. The remainder c goes to the next sweep in eighths of a word. A Cm
reaches the line two multiframes after it is computed, and with a quarter of the fill error the
error shrinks to about three quarters each multiframe (the loop's poles lie at 0.77). Half the
error would ring for tens of multiframes (0.94).

A region with less room (one to three rows for tributaries of up to four slots) holds a beat or
nothing from one moment to the next, and a lead in front of it waits mostly in the fabric, where
the top cannot see it. For such a region

.. code-block:: text

   Cm(k+2) = floor(((A + 3 U) / 4 + s / 8 + c) / ts)

where s is -1 while the region is empty, 0 while it holds one word and +1 otherwise. A counts
whole beats, four Cm steps of a one-slot tributary, and alone it made the Cm jump by four from
one multiframe to the next. While the fabric holds words for the region, A is what the line takes
and the Cm moves by s alone, by an eighth of a word a multiframe at most. Every result is kept
within CM_MIN and CM_MAX, and c is dropped when a limit applies. A tributary with a line down or
restarting keeps its Cm.

A newly enabled or restarted tributary starts from CM_MAX. Its first two sweeps keep the Cm,
because their arrivals reach back to before it ran at its Cm, and the third takes Cm(k+2) = A. If
A fell short of what the line took by more than a beat and a round, the line has run ahead of the
client and no word waits for it, so the engine builds a lead L once. The fourth sweep takes L
words off the mean of A and U, and the fifth sets the mean of the three measured multiframes,
(A + 2 (U + L)) / 3. The sixth and seventh keep the Cm, because their arrivals cover the
multiframe of the lead, in which a fabric that holds words back delivers only what the line
takes. The law runs from the eighth sweep on, and from the fourth when A did not fall short. L
is 8 + 2 ts words, plus the room of a region that shows its fill. The 8 + 2 ts words are a beat
that the client must hold when a credit returns, a beat for the credit round trip and the row
being read, and two rounds of the tributary's words for the slices' reads ahead.

For example, with clients at 93% of Cm 952 (885.4 words a multiframe a slot), a one-slot tributary
in one row announces 952 and 952, then 884 or 888 and 874 to 876 while it builds its lead, and
884 to 887 from then on. Its client holds up to about 20 words, and no word goes out as zeros
from the multiframe after the lead. A 20-slot tributary with a client at 93.4% (17,783 words a
multiframe, 889.15 a slot) comes out of its start at 888, and with its fill above the room the
Cm then rises by about a quarter of a step a multiframe (888 and 889 in the fifth to ninth
multiframes after its client starts). The first three payload multiframes
still run at CM_MAX, before a whole multiframe of arrivals has been measured, so the first words
of a slower client go out as zeros.

The top keeps one tx multiframe index for all four slices. It moves to the number of the frame
about to start half a frame (about 580 cycles) after the frame start of the reference framer, and
each slice takes it at its own ``ln_tx_sof``. The reference is the lowest-numbered framer with
valid timing. Because the framers are aligned within 64 cycles, every frame start lies at least
about 517 cycles from an index change. For example, with ``ln1_tx_sof`` 10 cycles after
``ln0_tx_sof`` and ``ln2_tx_sof`` 10 cycles before it, all three take the same index, and when
framer 0 stops, framer 1 becomes the reference without any slice repeating an OMFI.

A framer that stops asking for words loses its timing after a silence of 384 cycles (see
*Interface of odtu_top and odtu_slice*, Slice ports). Its last request comes at most about 1,163
cycles after its last frame start, so the timing is gone about 1,550 cycles after that start,
which is at most about 450 cycles after the next framer's frame start. The top keeps a half-frame
count for every line from that line's own frame start, and the index steps when the reference's
count runs out. A framer that takes over as reference therefore still steps the index 580 cycles
after the frame start it has already made. With one count shared by all lines, that frame start
would have gone by before the switch, and the next frame of every line would repeat the index.
The silence limit lies well above the longest gap of a working framer, the idle part of a frame
sent back to back (about 207 cycles).

tx start-up. A slice starts its first tx multiframe at the first frame start with index 0 after its
framer's timing is valid. The tx window does not wait for a measured multiframe period. Until two
multiframe starts have been measured, it closes as if the period were the nominal 23,251 cycles, so
the first tx window opens 7,456 cycles before m+1 is due, in the first multiframe m. In that
window the lines are qualified and every enabled tributary gets its first Cm, with the restart
position of its lines (see Elastic stores). The tributaries restart at the start of m+1, the JC
bytes of m+1 announce the Cm, and payload flows from the start of m+2. This is the earliest the Cm
pipeline allows, because a Cm written in multiframe k is announced in k+1 and used in k+2. A
tributary enabled later gets its first Cm in the next window and carries payload two multiframes
after that window. For example, with the framers started together at cycle 0, m begins at about
cycle 23,300 and payload at about cycle 69,800.

Elastic stores
--------------

Each store has 128 rows of four words, word w of a row in bank w. Software gives each tributary
its region, and the 80 regions of a direction must not overlap.

rx store. A write is accepted when its word in the row is free and the row expects its lap.
Otherwise it is refused and the slice puts the word back at the head of its bank list. Each
tributary has a next-row pointer, and only that row is read, once its four words are written.
Among all tributaries' complete next rows the oldest goes first. This keeps every tributary's
beats in stream order when slices run skewed. For example, with an 8-slot tributary and line 1
64 cycles late, rows filled by slices 0 and 2 can complete before the row waiting for line 1, and
they stay behind it. The top drops rx data only in whole rows, in three cases:

* while ``fab_rx_ready`` has been low for more than RX_STALL_LIMIT cycles, it discards next rows,
  oldest first, instead of reading them,
* a next row partly written for more than RX_FILL_LIMIT cycles is completed with fill (each
  missing block all ones) and sent,
* while any line in a tributary's LINES mask is out of multiframe lock, or since the last window
  opening its slice's staging has overflowed or its framer has stopped inside a frame, the top
  grants the tributary's writes, discards them and counts them, so that they never hold a bank
  list.

Each case is counted per tributary. A newly enabled tributary t starts at position t mod 4,
and for t mod 4 of 1 to 3 the store gives up its first row as described below for a relock,
without counting the words it drops there. With every tributary starting at 0, the first data
round of all one-slot tributaries goes to bank 0, the next to bank 1, and so on, and in the core
reset run with the smallest regions slices 2 and 3 had over 100 writes refused in their first
1,000 cycles and overflowed about 400 cycles into traffic. With the spread start that bring-up
runs clean.

When the line relocks, the tributary restarts at the next rx multiframe start of that line in
all of its slices: its rows and staged words are cleared, and its row pointer and expected laps are loaded from that multiframe's position. The position is
kept modulo 4, so each block stays in the word of the row it had before the loss, and the store
gives up the rest of the first row and starts at position 4. Starting at the full position would
leave the words before it in the first row missing, and that row would hold its bank lists until
RX_FILL_LIMIT completed it.

tx store. After core reset release and whenever a tributary is enabled, the top sends one credit
message with ``fab_tx_credit_init``, which clears the fabric's count for the tributary, and then
one credit per row of its region. These first credits go out only in cycles that no emptied row
needs. Sent in one burst, the 57 rows of tributary 33 re-enabled in ``core_reset`` held the
credits of the running tributaries for 57 cycles, and their one-row regions underran. The fabric
writes each beat to the tributary's next fabric
row. A row returns a credit when its four words have all been read or consumed. A row that
empties without a fabric write returns no credit, and the top moves the tributary's fabric row
pointer past it, so the fabric never holds more credits than there are rows. A slice read of a
word not yet written gets ``txr_rhit`` = 0 and is parked in the slice, never put in the retry
FIFO. Each slot asks again only for its oldest parked word, because its later words cannot be in
the store before that one, and it puts the request at the front of its bank list. A slot is
visited once every 20 cycles for this. When the line reaches a word that is still missing, the
slice sends zeros, counts an underrun and sends a consume request at once, so the row still
empties. A fabric write into a word already consumed is discarded and counted as late, and the
top counts every consume in TX_TRIB_UNDERRUNS. A read chosen fewer than six payload words
before the line reaches its word cannot return in time, so the slice sends a consume instead, at
the same cost of one request. A read therefore never comes back after the line has passed its
word.

Every bank can take a consume in the same cycle, so up to four underruns reach the top at once,
one per bank, and they may belong to one tributary or to four. The tx store passes each bank's
event to the tx context on its own, and each tributary's pending counter in the context adds the
number of banks that name it in that cycle. In the slice, a word missed at the line and a word
that found its ring full can come in the same cycle, and TX_UNDERRUN_COUNT then adds two. We
first held one event per bank and sent one a cycle to the context, and we fed both slice events
into one increment. With tributaries 33 and 27 starved together, the store then dropped 30 of
9,420 events whose bank still held an earlier one, and slices 0 and 3 merged 2 and 7 coinciding
pairs.

The context's single port takes a counter flush (a read and a write of one counter row, two
tributaries) at most every third cycle, and only while no register or engine access waits, so
the pending counters must hold what arrives meanwhile. A row whose counter is three quarters
full goes first, then one half full. With 4 bits that left three events of room above the
first mark, and under a full fabric stall of 1,500 cycles tributary 5 (20 slots, about 0.8
underruns a cycle) saturated its counter and lost 17 of its 1,477 underruns. The tx counters
now have 6 bits, and the same stall took tributary 5 to 38 of 63. A row turns urgent at 32, and
the flushes then come fast enough that the counters settle just above that mark (7 bits gave
70 of 127 and 8 bits 96 of 255 in the same stall). One tributary of all 80 slots is the only
busy row, so it is flushed every third cycle and stayed at 12 or less. The rx context gets one
event a cycle at most, and its 5 bits leave a critical row (24 and more) 7 cycles to reach the
port. At synthesis these widths cost the top 5,959 cells over 4 bits (148,386 against 142,427),
and 8 tx and 6 rx bits would have cost 9,012, so the widths stop there.

A slot whose reads are refused three times in a row parks its new words as they are fetched,
without asking for them. From the sixth refusal in a row the slot is starved and asks for
nothing. Each of its words is consumed when the line passes it, and the first read or consume
that finds its word ends the starving. A starved or frozen tributary costs its slice one request
per word. The fetch side is held only while some slot has fewer than two free ring entries or
more than four spare entries are busy, and never below a lead of 12 words. A word whose bank
list is nearly full is parked. A spare entry stays busy until its consume is granted, and a
consume that loses while the retry FIFO is full goes back to the front of its bank list. An
underflow of the lead costs the words that the line reaches too early, never a restart of the
slice's tx side. A consume that is on its way frees its
ring entry for the fetch side's hold, since a starved slot's ring is always full and would
otherwise hold the fetch side of the whole slice. When a line of the tributary's LINES mask is
restored, the tributary restarts at the next tx multiframe start with its rows cleared and its
credits sent again from an init message. Tributary t restarts at position t mod 4, and the words
of its first row before that position are marked consumed. Were every tributary to restart at
0, all one-slot tributaries restarted together would read bank 0 in their first round, bank 1
in the next, and so on. Together with a 20-slot tributary over two lines, whose ranks of one
parity fall on two banks in every round, that burst held slices 0 and 1 below their line rate
in the workload run, while with the spread start both keep up.

A restart also starts the tributary's slots afresh in every slice. The top marks the restart's
position write with ``cm_restart``, and from then on each word of the old stream that a slot
fetches is listed at once as a consume with ``txr_stale``. At the slice's tx multiframe start
the slot also marks the words it still holds as stale, and so it does with each word it fetches
until the first word of the new stream, which clears its refusal count. The top restarts the
rows in the same multiframe start, so a stale word is never read, because it could find a row of
the new stream. Every stale word goes out as zeros, and the top counts its consume without
marking a row. Marking at the start, rather than with the first new word, keeps a slot that
waits behind the fetch hold from reading an old word from a restarted row. Without
stale words, a slice whose fetch side had run through the frozen multiframes started the restart
multiframe with its slots starved and their rings full of old parked words. Its new words were
parked and consumed at line time. When both slices of a spanning tributary were in that state,
each emptied its half of a row only at its own line time, so the other slice's reads ahead of
the line were refused and the state held itself. In ``tx_skew`` with framer 0 stopped 150 cycles
later, framer 0 became valid 534 cycles after a tx window had opened, so line 0 waited a whole
multiframe to be qualified. Tributary 5 then cost slice 1 about 1.3 requests a word for about
5,400 cycles after the restart, and line 1's one-slot tributaries underran (run 40). With
framer 0 back before the window, slice 0's fetch side started fresh at the restart multiframe
and the failure did not show.

Between the write and the restart the old stream is refused in every kind of restart (its rows
are frozen for a returning line, held for an enable, or TX_EN is clear), so we lose nothing by
consuming its words as they are fetched. Left until the line reaches them, their consumes fall
in the first 90 or so cycles of the restart multiframe, just when the first new words must be
read within the fetch side's lead. With 80 one-slot tributaries restarted together at TX_EN,
each slice then had a stale consume and a new read to send for nearly every word, its bank lists
grew to about 70 requests, and the first new words of 25 tributaries went out as 32 zeros
(``tx_enable_running``). The words that a slot already holds when the write arrives are still
consumed at line time, because a ten-slot tributary holds up to about 50 of them in a slice and
asking for them all at once would take about one request slot in two for a hundred cycles. Their
consumes overlap those of the newly fetched words only in the multiframe before the restart,
where the tributary has nothing to read.

The slots of a restored line keep their Cm registers through the loss, so payload resumes in the
restart multiframe with the Cm that the slice announced in the multiframe before. The JC bytes
therefore go out in every frame that the framer asks for, also while the line waits for the
restart multiframe. When they were held at zero until the line ran again, the far end read Cm 0
for the restart multiframe of every tributary whose JC frame came after the framer returned,
while the slice mapped that multiframe with the Cm it had kept. In ``tx_skew`` tributary 31 of
line 0 then resumed 109 blocks away from where its announced Cm put it.

A one-slot tributary in a one-row region has the least slack. Its row is refilled only after all
four words have been read, and the next lap must be in staging within about four rounds. Two rules
keep it on time. The credit scanner serves the rows in turn, starting after the row it served
last, because with the lowest row first a high row waited up to 76 cycles for its credit at full
load, when the scanner is busy about nine cycles in ten. When a word is found, the slot's next
word is asked at once if it is parked in the same row, since the fabric writes a whole row in one
beat. Asked at one per scanner visit, the words of a late refill emptied the row about 60 cycles
late, and in ``core_reset`` tributary 1 fell further behind with each lap until it underran.

Store timing. Each store takes its RX_EN or TX_EN bit of CONTROL from a register of its own, one
cycle after the register bridge, because the bridge is placed by the AXI4-Lite pins and the
bit gates every row. The rx store's copy and the rx Cm engine's rise only at the next rx window
opening, so that every tributary restarts from the t mod 4 position written in that window. Of the stages that the placement work added, this is the only one that
shows at a port. It delays the effect of a CONTROL write by one cycle (``fab_tx_ready`` rises a
cycle later, for example), and the interface fixes no latency from a register write to a port.
The request row of each slice is also held one-hot beside its binary register, so that the row
lookups are AND-OR trees, and the lookups apply the enable and the line status after the row is
selected.

In the tx store a granted read or consume sets its word's done flag one cycle after the check,
from a register of the row per bank, so that the check's decision does not reach all 128 rows in
its own cycle. Until the flag is set, the lookups compare each slice's request row with the
four marked rows, and the fabric write check and the row retire see the mark as well, so a
second access to the word in the next cycle finds it marked and the row empties in the same
cycle as before. A mark on a row that the check cycle assigned, released or restarted is
dropped, as the rx store drops its written flags. No mark can fall on a row that retires in the
check cycle, since such a row has all four words marked. The credit scanner keeps the rows after
its last pick in a register of their own, loaded from the pickers, instead of decoding
``scan_row_q`` at the start of its loop, and a row's release on a configuration write compares
the row's tributary with ``cfg_trib`` a cycle ahead, so the wrap's comparators stay off it.

A register stage in front of each context's access port was tried as well. It made every
context access one cycle longer, and ``tx_skew`` then underran on line 1, so it was left out.
Each context instead takes the bridge's access fields into its own flops when ``reg_valid``
arrives. It reads them only from the next cycle on, and the bridge holds them until the access
ends, so no access takes longer. The counts of a counter flush are likewise taken from the
pending counters in every cycle and kept only when the flush reaches the port, rather than
loaded by the issue decision that waits on the same counts.

None of these changes a cycle at any port, and the 12 bench runs and both throughput figures
are unchanged (rx 414.59 and tx 418.70 Gb/s).

Bank arbitration
----------------

Each direction has one arbiter per bank, and a slice sends at most one request a cycle. In every
cycle each bank has exactly one owner, so the ownership is a permutation of the four slices over
the four banks. The slice learns its bank on ``rxw_owner`` and ``txr_owner``. It offers its own
bank when it holds a word for it, and otherwise any bank it holds a word for. The owner always
wins, and other requests for a bank are served round-robin. A request that loses goes to the
retry FIFO and is offered again ahead of new work for the same bank.

In tx a lost read waits in the retry FIFO for a turn in which the slice owns its bank, as long
as the list of some bank without a waiting read has work. The loss is seen four cycles after
the request and the retried request reaches the pins two cycles after it is chosen, so a read
offered again at once is away for seven cycles. It then lost to the busy owner of its bank each
time and was away in nearly every turn that the slice owned that bank, while newer reads of the
same bank took those turns. In ``tx_starve`` with starving started 100 cycles later, one read of
a one-slot tributary lost eight times in a row over 75 cycles and its word went out as zeros
(run 40).

The ownership follows the slices' demand. Each slice reports a class for each of its four bank
lists, on ``rxw_backlog`` for the rx words that hold a staging entry and on ``txr_backlog`` for
the tx reads listed or waiting in the retry FIFO: 0 when the list is empty, 1 for 1 to 3, 2 for
4 to 15 and 3 for 16 or more. A scheduler per direction in the top starts each cycle from the
rotation, in which a phase counter gives slice i bank ``(phase + i) mod 4``. It scores the six
exchanges of two slices' banks and the three pairs of disjoint exchanges by how much each raises
the sum of the owners' classes. When the best of them raises it by 2 or more, it replaces the
rotation, and ties among exchanges are broken round-robin.

The rotation alone gives every slice a quarter of each bank. A slice can use more only where the
owner has no word, and the owner is always the same other slice at a given phase, so that share
can fall short. For example, tributary 5 of the throughput run has 20 slots, ten in slice 0 and
ten in slice 1, interleaved in rank order. With ts = 20 the bank of a word is ``(P + rank) mod 4``
in every round, so slice 0's words of it go only to banks P and P+2 and slice 1's only to P+1
and P+3, about 0.31 words a cycle on each. In the two phases that give slice 0 one of slice 1's
banks and slice 1 one of slice 0's (phase P+1 or P+3), both hold class 2 on the banks they want
and class 1 on the banks they have, so exchanging their banks gains 2 and is taken. The same
holds for the tx reads of such a tributary.

The rotation stays the default because an in-slice tributary with few rows needs the slice's
four bank lists to drain evenly. A scheduler that took the best of all 24 permutations in every
cycle carried slices 0 and 1, but it moved slices 2 and 3 between banks unevenly, and the rows of
their 8-slot and 10-slot tributaries were refused until staging overflowed. The scheduler is
about 820 cells, 126 of them flip-flops, in a trial synthesis of the module alone, so both
directions cost about 1,640 cells.

The choice takes three registered stages in the top: the backlog port register, the gain of each
exchange, and the best exchange. It then goes onto ``rxw_owner`` four cycles and onto
``txr_owner`` three cycles before it is in force at the arbiter, which in each direction is the
cycle in which a request that the slice chooses with it reaches the pins. A backlog class
therefore steers the ownership about nine cycles after the slice's list changed. The scheduler
decides only who wins a conflict, so the loop latencies below do not change.

A request for a bank that the slice does not own still wins only in a turn that the owner leaves
unused. In rx each slice keeps a loss score per pair of its own and the other bank, and in tx a
small score per other bank, taken as an offset from its own, raised when a request there wins
and lowered when it loses. Each slice offers such requests first where they have won best.

The request fields go from the slice's output registers straight into the arbiter, and the top
registers the grant. The loop latencies, counted from the cycle t in which the request is on the
slice's pins, are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - request on the slice pins, arbitrated at the top
   * - t+1
     - grant on the slice pins, and the top writes a granted rx word into its bank
   * - t+2
     - the slice's grant register holds the result, and ``rxw_refuse`` is on the pins
   * - t+3
     - ``txr_rvalid``, ``txr_rhit`` and ``txr_rdata`` on the pins

The slice therefore sees its grant two cycles after its request, inside the four cycles that the
system allows, and this path cannot be pipelined. The request, grant and retry protocol and the
store's row and lap state are model-checked as described in *Protocol models*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func)
     - Period (shift)
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - 10 ns
   * - ``axi_clk``
     - port ``axi_clk``, divided by two from ``clk`` outside the block, rising with every other
       rise of ``clk`` at the pins
     - 2.0 ns
     - 10 ns

Paths between ``clk`` and ``axi_clk`` are synchronous and timed. The SDC declares ``axi_clk`` as a
clock of ``clk`` divided by two, so no path between them is cut. Only the top sees ``axi_clk``,
and configuration crosses into ``clk`` through the register bridge. The configuration registers
themselves are in the ``clk`` domain.

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the AXI domain. Each is sampled as data by a
two-stage synchronizer without asynchronous clear, so it takes effect on the third rising edge of
its own clock after the port changes. The synchronized core reset is registered once more in the
top and reaches each slice's ``rst_n`` pin, where the slice registers it again. No flip-flop has
an asynchronous reset, since ASAP7's scan flip-flop has none.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk`` cycles for
``axi_rst_n``. For the core, 3 cycles go to the synchronizer, 2 to the registered path into the
slices and up to 8 to a register access in flight to a slice, which the bridge must see end.
For the AXI domain, 3 cycles go to the synchronizer and the rest cover a transfer in flight.

* While the core is in reset, its ports accept nothing. The line inputs are ignored,
  ``ln{n}_tx_valid``, ``fab_rx_valid``, ``fab_tx_ready`` and ``fab_tx_credit`` are low, and an
  AXI access answers SLVERR without touching the core. The AXI domain keeps its state. All
  configuration is cleared, so software programs it again after the reset.
* While the AXI domain is in reset, its ready and valid outputs and ``irq`` are low. The core
  keeps running with its configuration, and an access already handed to the core completes there
  with its response discarded.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are 1, both
clocks run at 10 ns, and the chains shift. ``scan_mode`` holds the synchronized resets released,
so that reset logic does not break the chains. Each slice has 4 chains and the top 4 on ``clk``
and 1 on ``axi_clk``, 21 at the block's pins. No chain mixes clocks or ends on a synchronizer's
first stage.

Floorplan
---------

The slices stack along the west edge, slice 0 in the south, all in R0, with 8 um channels between
them. A 6 um strip along the west edge holds the buffers of the line ports, which the top passes
through without registers. East of the slices, across one 8 um channel, the top region spans the
full height::

       west                                                            east
       +----+------------+---+-------------------------------------------+
       |    | u_slice3   |   |                                           |
       |    |            |   |     []    []    []    []   tx banks 2, 3  |
       | l  +------------+   |     []    []    []    []   tx banks 0, 1 f|
       | i  | u_slice2   |   |              tx context                 a|
       | n  +------------+   |              rx context                 b|
       | e  | u_slice1   |   |     []    []    []    []   rx banks 2, 3  |
       |    +------------+   |     []    []    []    []   rx banks 0, 1  |
       |    | u_slice0   |   |                                           |
       +----+------------+---+-------------------------------------------+
                                        south edge: AXI4-Lite

A slice is about 95 x 80 um, 1.2:1, wider than tall. Its rx path runs along the south half and its
tx path along the north half, each from its line pins on the west edge through its two staging
macros to its store pins on the east edge, so no path turns back. The two macros of a direction
stand side by side halfway across the core, the rx pair on the south edge in R0 with pins west and
the tx pair on the north edge in MY with pins east. Standing on the edges, they leave the middle
of the core to the east-west wires. With each pair in the middle of its half, the strips between
the pairs and the core's edges filled with cells and overflowed in global routing.

The slice outline comes from its cell estimate. At an average of about 0.13 um\ :sup:`2` a cell,
25,000 cells are 3,200 um\ :sup:`2`. The four staging macros with 2 um halos take about
1,860 um\ :sup:`2`, so 56% utilization of the rest gives about 7,600 um\ :sup:`2`, or 95 x 80 um.
The block is then four slices and three channels high, 344 um, and about 200 um wide, of which
the top region is about 90 um. The top region's width is set by the two store columns and the
vertical buses rather than by its cells (1,174 wires on M5 and M7 at half their tracks need about
65 um), so its cell density is low. These outline figures are estimates until the first
synthesis replaces the cell area.

Utilization is counted as cells, taps and macros over the core. The slice is held to 56% within
2 points (54% to 58%) once its clock tree is in, and a placed slice before the tree must lie
between 48% and 56%. The outline is fixed in whole rows and sites before the tree and timing
repair are known, and together they add about 8% of the cell area, or about 4 points. Two points
is about half of that (450 um\ :sup:`2` of the slice) and changes the block's area by about 2.3%,
because the four slices take about 63% of it.

Each store keeps its row state in flip-flops and looks a row up and updates all 128 rows in
one cycle, so its cells must stay within a short distance of each other and of its banks. The
16 store macros therefore stand in two bands across the region, each of two rows of four
macros with 24.3 um between the macros of a row and 8.1 um between the rows. Banks 0 and 1 form
the lower row, bank b's halves side by side. The rx band's centre lies at 38% of the core height
and the tx band's at 62%, and the two contexts sit between them, 6 um either side of the middle.
The rx macros face west and the tx macros face east, and 10 um in front of each pin side are kept
free of cells for the 210 pin wires of the macro. A macro blocks M1 to M4, so a band stands in the
way of north-south wires mainly, which still have M5 and M7 over it, while the traffic from the
slices to the fabric passes above and below it on every layer and through the gap between its
rows. The fabric data pins
of bank b lie on the east edge in a 28 um window about its store's band, bank 0 lowest, and
each direction's fabric controls at the band's centre. AXI4-Lite is on the south edge. The channel
rows between the slices are cut back to the slices' east edge, so that the top's cells stay in
its region.

Two earlier arrangements failed in global routing. In bands of four rows, each holding the two
halves of a bank side by side, and in one column of eight a store, the macros formed walls up to
325 um high across the slices' east-west traffic, with only M6 crossing them. The bands' route
kept 1,683 overflowed edges after 15 extra iterations (run 45) and the column's trial route
1,493 after 10 (run 47). One row of eight a store ended its trial route with none, and the placed WNS at SS went
from -382 ps (column) to -186 ps, since a row spans 124 um where the column spanned 325 um
(run 55). Its pin sides, though, faced the back of the next macro across 5.9 um of free gap, and
its detailed route ran out of memory twice. Two rows of four also route globally with no
overflow, place at -199 ps with half the TNS, and leave each pin side 24.3 um (run 59).

The region is 140 um wide, which makes the die 320.76 x 577.8 um. At 98 um, both trial global
routes of the banded floorplan overflowed, by 3,309 edges with the cells spread at a density of
0.45 (run 21) and by 54,000 or more with them gathered round the bands at 0.60 (run 26), and the
router then took the top's wires over the slices, where only M7 is free to it. The top's own
cells are about 130,000 small ones (about 0.13 um\ :sup:`2` each), so their pins, more than
their area, set the region's size. The 42 um more give the region three sevenths more tracks,
and the placement density is 0.48 there.

With the banks at the heights of the slices instead (the first floorplan), each store's cells
spread over 300 um or more of the region's height, and a row lookup and update crossed that
span twice. The worst store path then lost about 900 ps to buffers and wire (run 24). With the
rows the farthest slice is about 250 um from its store's row, which the slice-to-top port budget
absorbs, since every slice port is registered on both sides except the arbiter's requests.
The request from slice 0 or 3 to the arbiter is then the longest wire of the loop. The vertical buses (4 x 128 bits each way) run on M5 and M7 over the region and the
rows, since the macros block only M1 to M4.

Slices route M1 to M6 and the top to M7, and M8 and M9 carry only power. The top's grid is fed at
bump sites on M9 (VDD and VSS alternating on a 40 um pitch) and steps down through M7 to the
slices' M6 supply pins and to the macros' M4 supply straps. Each bump column stands on a pair of
2 um M9 straps (the kit's widest), and M8 has a 2 um strap of each rail every 8 um. With single
1.6 um straps, M8 every 40 um and M9 every 80 um a rail, run 62 dropped 9.3% on VSS, most of it
along M8. The static IR-drop limit of 3% per
rail is split into 1% in the slice and 2% in the top, because the slice's drop adds to the top's.

Clock plan
----------

Port budgets count from the mean clock arrival at the port registers. The top's ``clk`` tree
therefore reaches each slice's clock pin early by the slice's own insertion delay, the mean clock
arrival at the routed slice's registers at SS measured from its pin (254.2 ps for the eco3
slice), so that slice and top registers are clocked together. The slices' pins are
not sinks of the tree builder's tree. On its macro tree, with the clock gates, they were reached
late, and the register tree was padded to about 900 ps to wait for them (run 21). Each slice pin
has a trunk of its own instead, a BUFx12 about every 60 um from the ``clk`` port, padded with
BUFx12 buffers at the port end until the pin leads the top's mean register arrival by that
insertion delay. Where the longest trunk (to slice 3, about 500 um)
cannot arrive that early, buffers before the tree builder's roots hold the top's own tree back.
The tree stage aims on placement parasitics, and the aim is taken again after the global route on
the router's parasitics, corrected by the difference between those and extraction that the last
extracted layout showed: an offset for the top's register mean, one for each trunk buffer and
one for every slice pin. Run 73's extraction put the slice pins 11 to 61 ps later than that aim
expected, more on the longer trunks, and the top's registers 34 ps later, so its slices ran
from 35 ps before to 19 ps after the top's registers. Run 62 aimed by the midpoint of the view's tree paths (34 ps above the mean), with BUFx2
pads, and on placement parasitics alone, and its slice registers ran 69 to 108 ps behind the
top's at SS. The slice's clock pin
sits on its east edge near mid-height, close to the top's slice-side logic. SRAM clock pins are
sinks of the register tree like flip-flops, so macro paths see ordinary skew and no macro has an
early or late branch. The ``axi_clk`` tree exists only in the top and is built to the same
insertion delay as the ``clk`` tree at the top's registers, because paths between the two clocks
are timed.

Sign-off's skew and latency figures count the registers of one level only, so the clock report
(``make clock-report``) reads the block flat and checks how the trees meet. At each corner, a
slice copy's mean register arrival must lie within 30 ps of the top's mean register arrival on
``clk``, and the top's ``axi_clk`` registers within 30 ps of its ``clk`` registers. Each copy's
own tree, measured from the arrival at its clock pin, must also lie within the range of the
slice view's clock tree paths widened by 30 ps, because the top's tree was balanced against that
view. The window equals the setup uncertainty of 30 ps, so an offset within it costs a port
budget no more than the margin that is already held for the clock.

Sizes and margins
-----------------

Line rate. An OTUC runs at 239/226 x 99.5328 Gb/s, about 105.26 Gb/s, so a frame of 122,368 bits
lasts 1162.55 ns. At 1.0 GHz a line carries 956 words in about 1162.6 cycles (0.822 words a
cycle) and a multiframe lasts 23,251 cycles. A framer may deliver the 956 words back to back and
then stay idle for about 207 cycles, or spread its idle cycles through the frame. The design
works with both, and the margins below take the worse of the two where it matters.

Silence limit. A working framer is never silent for longer than the idle part of a back-to-back
frame, about 207 cycles, so an rx line that sends no word for 384 cycles, the tx side's limit
for a silent framer, is taken as lost. Inside a frame a framer pauses for a few cycles at most,
so the top handles a line that stops there as out of lock after 64 cycles (``st_alarm[4]``),
while the line's own lock goes at 384 cycles. The other slices' words for its spanning
tributaries are then taken and discarded before the first of them is refused, which for a
20-slot tributary with five slots on each line happens about 100 cycles into the silence. A line
that stops right after the last word of a frame cannot be told from a back-to-back framer in its
idle part, so it is handled only when its lock goes. Until then the refused words of such a
tributary hold a list of each of the other slices, and those lists can overflow after about 180
cycles and take their lines down as well.

Payload rate. Each line carries 952 payload words a frame, 0.819 words a cycle, so the four lines
bring 3.28 words a cycle into the rx store and take as many from the tx store. At Cm = 952 every
round is data and the payload is 4 x 952 x 128 bits per 1162.55 ns, 419.3 Gb/s. The 400 Gb/s
goal needs a slot-weighted mean Cm of at least 909.

Bank load. 3.28 words a cycle into four banks is 82% of their capacity on average. While the
lines are inside a frame they bring nearly one word a cycle each, so for those 956 cycles the
load is close to 100%, and the idle part of the frame is where the banks catch up. When all
tributaries share one D, a whole round goes to one bank. With aligned lines, 80 words then queue
for one bank that writes one a cycle, and the rounds that follow move to the next banks. In
steady state the four banks hold about 60, 40, 20 and 0 words, 120 in all, which is about 30
words a slice and 15 for one bank in each slice.

Staging depth. The rx staging buffer holds 128 words as four bank lists of 32. The aligned burst
needs 15 of a list's 32 entries, and the line skew spreads the slices' bursts in time, which
only lowers the peak. A refused write holds the head of its list, and the list keeps taking its
bank's words until its free entries are used. When the slice's words spread over the banks, that
takes about 100 cycles (about 27 free entries at a quarter of a word a cycle). When an aligned
burst is heading for the same bank, it can take as little as 20 cycles.

In tx each slot keeps a ring of six entries, 120 in all. A read takes 4 cycles from request to
registered data, and the same aligned burst delays the last read of a round by about 60 cycles,
so the fetch side runs up to 96 words (about five rounds) ahead of the line.

A small region cannot hold that lead. A tributary of 8 slots in one slice may have 2 rows, one
round of its words, while the fetch side is about 38 of its words ahead. Such reads are refused
until the rows turn over, and a read more than four laps ahead would match a row's two-bit lap
and return a word from four laps before. Each slot therefore asks for a word only while the words
it holds ahead of it, counted from its oldest word not yet sent or consumed, number fewer than
its window ``w = 1 + #{d in 1..5 : d ts < 8 rows_t}``. A word outside the window is parked when
it is fetched and asked for once it is inside. Every read then lies less than two region lengths
ahead of the slot's oldest word, which leaves two laps for the other slots and slices of the
tributary to lag before the lap could repeat. For example, the 8-slot tributary in 2 rows gets
w = 2, a 10-slot one in 5 rows w = 4, and a one-slot tributary in 1 row w = 6, which is the whole
ring.

Region sizes. A one-slot tributary needs 1 row. A tributary whose slots are all in one slice needs
``ceil(ts/4) + 2`` rows. With one row fewer, the next round's words often find their rows still
holding the round before, and in the core reset run the refusals of an 8-slot and a 10-slot
tributary took about 90 of every 500 request slots of their slice, which then overflowed
(run 4). A tributary that spans slices needs room for the words the leading slice
writes while the lagging slice is behind. With the framer's idle cycles spread, 64 cycles of skew
are 64 x 0.819 = 52.4 payload words, 2.62 rounds, so the leading slice is about 2.62 ts words ahead. A
quarter of a round more for the offset of the slots inside the round gives 2.88 ts words, which
is 0.72 ts rows, and one row more for the row being filled gives ``ceil(0.72 ts) + 1``. The top
checks a region against these rules whenever its configuration is written, and flags one that is
too small in RX_TRIB_REGION or TX_TRIB_REGION and in IRQ_STATUS (*Interface of odtu_top and
odtu_slice*, Region check).

The rule does not cover every case. A framer that sends a frame back to back gains 0.178 words a
cycle on a spreading one, so at the end of its frame the leading slice is about 170 words
(8.5 rounds) ahead, and a placement where the leading slice holds the tributary's first slot
early in the round while the lagging slice holds the second slot at least 8 slots later puts it
up to ``3 ts - 1`` words ahead (4 ts - 1 with back-to-back delivery). The leading slice's writes
are then refused and offered again until the lagging slice fills the row. The lap check keeps
every accepted word in its place, but the refused word holds its bank list, and with back-to-back
delivery the refusals can outlast a list of 32 entries, which then overflows and takes the line
down as any staging overflow does. A spanning region of ``ts + 1`` rows avoids refusals when
the idle cycles are spread, and we recommend it wherever the rows allow.

Both rules fit the worst allowed mix in 120 of the 128 rows. A spanning tributary costs at most
1.5 rows a slot (ts = 2, 3 rows under either rule, and 3 rows in one slice) and every other
tributary at most one, so the
worst mix is 40 two-slot tributaries that span slices, 40 x 3 = 120 rows. The staging delay
difference between slices (up to about 60 cycles in the aligned burst) adds to the skew in the
same way and can also cause short spells of refusals.

Retry depth. A slice learns at t+2 that its request of cycle t lost, so two requests are always
in flight, and ``RETRY_DEPTH`` must be at least 2. The plan is 4, one parked loss per bank, and 2
to 8 is accepted after trial synthesis. We expected depth not to change throughput, because the
owner always wins and a slice with a full FIFO offers only its own bank. The bench shows
otherwise: with depth 2 or 3 the aligned run fails, because a slice with a full FIFO offers too
few requests for other banks during the aligned bursts and a row waits past RX_FILL_LIMIT (see
run 5). Depth 4 is the smallest that passes, so we keep it.

An rx retry entry holds the word's staging entry and store address (7 entry, 7 tributary, 7 row,
2 lap bits), not its data. The word keeps its staging entry until its write is accepted, so a
retried word is read from staging again, on the read port that new words use, and reaches the
pins with the same latency. The four entries cost about 100 flip-flops. Holding the 128 data bits
in the FIFO and in the three stages that wait for the outcome cost about 1,100 flip-flops and
3,500 cells a slice.

Stall limit. During a fabric stall each region fills and the first refused write holds a bank
list. Discards go one row a cycle, oldest first, and the first rows to block are among the
oldest. With traffic spread over the banks, RX_STALL_LIMIT must be at most 64 for the top to free
a blocked list before the slice's list overflows, which is what keeps rx drops in the top. When
an aligned burst meets a stall, no limit avoids a slice overflow. A slice that overflows drops
the word, counts it in RX_STATUS_COUNT and pulses ``st_alarm[3]``. The top then handles the line
as if it had lost lock, and its tributaries restart at the multiframe after the next window.
Completing the rows that lost a word with fill is not enough, because the full list goes on
dropping its bank's words, so a tributary's next staged word can be four laps past the missing
one and take its place with a lap that looks current. The register resets to 64 for this reason.
A larger value leaves slice drops possible in any stall longer than about 100 cycles.

Fill limit. RX_FILL_LIMIT must exceed the longest time a row stays partly written in normal
operation: the rounds the row spans, plus one idle part of the frame with back-to-back delivery
(207 cycles), the skew for a spanning tributary (64 cycles) and the staging delay difference
(60 cycles). A one-slot tributary's row spans ``ceil(3 x 952 / Cm)`` rounds of 20.1 to 24.4
cycles. The limit is kept on a free-running timer, so a row can wait up to twice the limit
before it is filled.

.. list-table::
   :header-rows: 1

   * - Tributary
     - Cm
     - Rounds spanned
     - Spread idle (cycles)
     - Back-to-back (cycles)
   * - ODU4 in 20 slots, spanning slices
     - 952
     - 1
     - 148
     - 351
   * - ODU2 in 2 slots, spanning slices
     - 912
     - 2
     - 173
     - 371
   * - one-slot, full rate
     - 952
     - 3
     - 133
     - 327
   * - ODU1 in 1 slot
     - 454
     - 7
     - 231
     - 408
   * - ODU0 in 1 slot
     - 226
     - 13
     - 378
     - 528

The reset value of 1024 covers every row of the table. Software may lower it, but 256 suits
only spread idle cycles without ODU0 tributaries, spread framers with ODU0 need at least 512, and
back-to-back framers at least 640.
Note that a row held up to the fill limit can block a bank list for longer than the staging rides
out, so the fill path is a last resort for a word lost in a line transition and not a normal
event. Words lost to a staging overflow do not take this path, since the overflow takes the
whole line down until its restart.

Cm window. The JC bytes of slot 20 arrive in frame 19, and JC3 is word 478, about 581 cycles
before the multiframe ends. The lagging slice may end its multiframe 64 cycles after the earliest,
so the top receives the last Cm(k+1) about 517 cycles before the earliest slice's next start.
Closing the window 256 cycles before that start leaves about 260 cycles for decode, ``jc_`` and
``cm_`` transfers of a few cycles each. A window closing at 4096 cycles would miss the JC of slots
17 to 20. The window must not close later either, because at the close the top may owe one
default rx write for each of the 80 tributaries on one slice's ``cm_`` port, one a cycle. The
window opens 128 cycles after the latest start, after every slice has moved next to current. The
position travels in the same write as the Cm, so the same window holds for D, and the tx writes
(Cm(k+2) with P(k+1)) can go anywhere in it because nothing in the slice reads next during the
multiframe.

The tx window opens only 7,168 cycles before its close, 7,456 cycles before the earliest slice's
next start. A framer that comes back is qualified at a window opening, and its tributaries restart
at the next multiframe start because their restart position t mod 4 must go out in the sweep
before it. With the window opened right after the starts, a framer restored during the multiframe
waited for the next opening, and its tributaries stayed frozen up to a whole multiframe longer
than the restart rule allows (in ``tx_skew`` framer 0 came back at cycle 108,338, and its
tributaries restarted at 139,569 instead of 116,321). The engine's sweep takes 40 cycles per
enabled tributary when ``cm_`` is free and 73 with all 80 enabled one-slot tributaries (5,841
cycles in ``aligned``, where the rx JC writes fall in the same cycles). The lead of 7,168 keeps
about 1,300 cycles over that, and the Cm is now computed from a fresher fill.

Throughput. With all 80 slots allocated at Cm = 952, all four lines at the OTUC rate and the
fabric always ready, we expect ``FIGURE rx_gbps`` and ``FIGURE tx_gbps`` of about 419 Gb/s. Each
figure counts the tributary payload bits that cross the fabric interface over whole multiframes
at the testbench's 1.0 ns clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - slice rx and tx staging
     - ``fakeregfile_128x64`` (two-port, 8.36 x 33.6 um)
     - 4 a slice, 16
     - 128 words of 128 bits per direction
   * - top rx and tx elastic store
     - ``fakeregfile_128x64``
     - 16
     - 4 banks x 2 per direction
   * - top rx and tx contexts
     - ``fakeram7_128x64`` (single-port, 16.72 x 21.6 um)
     - 2
     - tributary configuration, Cm state, counters

Both macros have only a typical view (218 ps clock to output, 50 ps setup and hold, at 0.7 V and
25 C). The flow and sign-off use run-time copies of it scaled to the slow and fast corners by the
kit's own cell ratios (about 1.5 and 0.73), made by a committed script, and every SRAM output goes
straight into a flip-flop. At the slow corner that is an estimated 327 ps clock to output and
75 ps setup, and at the fast corner 37 ps hold. **Every SRAM timing figure in this project is an
estimate that rests on these scaled typical views.** The copies also leave out the kit's
placeholder clock energy of 1.345 pJ an edge, and power counts each two-port at 1.5 mW and each
single-port at 1.0 mW (50 mW in all). Per-cycle tributary state, such as stream counters and
row flags, is kept in flip-flops, since a single-port SRAM gives one access a cycle. The write
mask is tied high.

Port budgets
------------

All budgets count from the mean clock arrival at the port registers (``at_mean_arrival``). The
first slice budgets split the 1.0 ns cycle, less 30 ps of uncertainty, between the two levels.
A registered slice output keeps 200 ps inside the slice and gives 770 ps to the top, and a
registered input the reverse. The request to the arbiter keeps 200 ps in the slice, allows
150 ps of wire for the outer slices and leaves 620 ps for the arbiter and the grant register.
The line ports keep the 400 ps outside the block plus 50 ps for the top's west strip. Every
``-min`` delay is 0. The flat timing of all four placements sets the final budgets after one
rebudget.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Port group (``constraints/odtu_slice.sdc``)
     - First budget outside the slice
     - Inside the slice
     - Final budget
     - Worst flat setup slack
     - Worst flat hold slack
   * - store inputs: ``rxw_owner``, ``rxw_grant``, ``rxw_refuse``, ``txr_owner``,
       ``txr_grant``, ``txr_rvalid``, ``txr_rhit``, ``txr_rdata``, ``cm_*``,
       ``mf_tx_index``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - input delay 770 ps
     - 200 ps
     - first budget, not yet rebudgeted
     - 251.1 (``cfg_wdata``, u_slice3)
     - -67.2 (``txr_rdata``, u_slice2, SS)
   * - store outputs: ``rxw_trib``, ``rxw_data``, ``rxw_backlog``, ``txr_stale``,
       ``txr_trib``, ``txr_backlog``, ``jc_*``, ``mf_rx_start``, ``mf_rx_lock``, ``mf_tx_start``,
       ``mf_tx_timing``, ``mf_tx_sof``, ``cfg_rvalid``, ``cfg_rdata``, ``st_alarm``
     - output delay 770 ps
     - 200 ps
     - first budget, not yet rebudgeted
     - 275.8 (``st_alarm``, u_slice3)
     - 10.5 (``cfg_rdata``, u_slice0)
   * - requests: ``rxw_valid``, ``rxw_bank``, ``rxw_row``, ``rxw_lap``, ``txr_valid``,
       ``txr_consume``, ``txr_bank``, ``txr_row``, ``txr_lap``
     - output delay 770 ps (150 ps wire, 620 ps arbiter and grant register)
     - 200 ps
     - first budget, not yet rebudgeted
     - -326.0 (``rxw_bank``, u_slice3)
     - 14.3 (``rxw_row``, u_slice0)
   * - line inputs: ``ln_rx_data``, ``ln_rx_valid``, ``ln_rx_sof``, ``ln_tx_req``,
       ``ln_tx_sof``
     - input delay 450 ps (400 ps framer, 50 ps west strip)
     - 520 ps
     - first budget, not yet rebudgeted
     - 270.8 (``ln_rx_data``, u_slice0)
     - -39.0 (``ln_rx_data``, u_slice3, FF)
   * - line outputs: ``ln_tx_data``, ``ln_tx_valid``
     - output delay 450 ps
     - 520 ps
     - first budget, not yet rebudgeted
     - 361.9 (``ln_tx_data``, u_slice3)
     - 24.7 (``ln_tx_data``, u_slice0)
   * - ``rst_n``, ``scan_in``
     - input delay 770 ps
     - 200 ps
     - first budget, not yet rebudgeted
     - -114.4 (``scan_in``, u_slice3)
     - 20.5 (``scan_in``, u_slice0)
   * - ``scan_out``
     - output delay 770 ps
     - 200 ps
     - first budget, not yet rebudgeted
     - -173.1 (u_slice3)
     - 48.1 (u_slice0)
   * - ``scan_en``, ``scan_mode``
     - input delay 0
     - 970 ps
     - first budget, not yet rebudgeted
     - not timed (constant in func)
     - not timed

Sign-off holds the slice's SDC to the same figures through the ``[[timing.port]]`` entries of
``signoff/odtu_slice.toml``. In ``shift`` the delays stay the same against the 10 ns clock.

The slack columns come from the flat run of both levels' final netlists in run 62 (``make
flat-timing`` on the routed top of run 62 and the eco3 slice, each copy with the slice's SPEF).
They take the worst port of the group over the four slice copies and both corners in ``func``.
The budgets have not been revised from them yet. Most of the misses are not the budgets' fault:
the slice copies' registers are clocked 69 to 108 ps after the top's at SS (*Timing across the
levels*), which costs the requests and the scan outputs their setup and the inputs their hold,
and the requests of the far slices have the longest way to the arbiters (u_slice3 worst). The tree's target for the
slices' clock pins has to come down by that offset before the one rebudget means anything.

The top's own ports keep the specification's budgets, and sign-off measures them at the top.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Budget
   * - ``ln{n}_*``
     - 400 ps in and out
   * - ``fab_*``
     - 500 ps in and out
   * - ``s_axi_*``, ``irq``
     - 1.0 ns of the 2.0 ns ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - 500 ps in and out against the 10 ns clock of ``shift``; in ``func`` only their hold is checked
   * - ``scan_en``, ``scan_mode``
     - input delay 0, since they change only between patterns

``scan_mode`` is a static mode pin held by case analysis (0 in ``func``, 1 in ``shift``).

The scan ports belong to ``clk`` in ``shift``, and in ``func`` they carry nothing that is
specified. There ``scan_en`` is 0, so every scan flip-flop loads D (its Liberty next state is
``!D`` in the inverted state bit when SE is 0), and a value on an SI pin reaches no register.
``scan_out`` carries the last register of each chain, which the RTL ties low and which is read
only while shifting. Sign-off's ``func`` mode therefore reads a second file,
``constraints/odtu_top_func.sdc``, which removes the setup check to every SI pin, to the slices'
``scan_in`` pins and to the ``scan_out`` ports, and keeps their hold. The flow's own mode does
not read it, so the layout is built against the tighter budget. ``make scan-func`` proves the two
facts that the exception rests on, on the final netlists of both levels linked flat: every scan
flip-flop's SE pin holds 0 under ``func``'s case analysis, and every ``scan_in`` port reaches only
SI pins, through buffers and inverters and across the slices' pins. Flat timing reads the same
file in ``func``.
``rst_n`` and ``axi_rst_n`` at the top are asynchronous to the clocks and enter only the first
stage of their synchronizers, so each keeps a ``set_max_delay`` bound of one clock period with
``-ignore_clock_latency`` and has its hold check removed by ``set_false_path -hold``.

Timing across the levels
------------------------

Sign-off times each level alone, and the top sees a slice only through its Liberty view, so
neither the paths inside a copy nor the meeting of the two trees are judged there. We therefore
time the block flat as well. ``make flat-timing`` links the top's final netlist with the slice's,
reads the top's SPEF and the slice's SPEF for each of the four copies, and times ``func`` and
``shift`` at SS and FF with the top's SDC, one OpenSTA session for each mode and corner. The
top's SDC then takes its mean clock arrival over the registers of both levels.

The report (``build/flat/flat-timing.txt``) gives the worst setup slack, TNS and worst hold slack
of each session, and the worst setup and hold slack through every slice port over the four
copies. The slack through a port is read at the leaf pins beyond it, which are the top's loads of
a slice output and the slice's own loads of an input, so it counts every path through the port
and no other. It also names two review items by their paths:

* R9: for each copy and direction (``rxw``, ``txr``), the request field with the worst setup and
  hold slack, from the slice's request register into the top's arbiter.
* R10: for each copy, the arrival at its clock pin, its register mean and that mean's offset from
  the top's registers, with its worst boundary path in each direction. The full paths, with both
  clock trees expanded, are in ``build/flat/session_MODE_CORNER.txt.paths``.

The run passes when every session has finished, every net that has a load carries parasitics,
and setup and hold are met in every mode and corner. In ``shift`` the script holds the scan
flip-flops' own enables at 1 instead of the ``scan_en`` port, because OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1. With the port held, 7,034 of a slice's
15,336 registers were left untimed in run 9.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Measured by
   * - core clock
     - 1.0 ns at SS, 0.63 V, 100 C with 5% OCV, 30 ps setup and 8 ps hold uncertainty, and hold also
       at FF
     - sign-off
   * - AXI clock and scan shift
     - 2.0 ns and 10 ns
     - sign-off
   * - port delays
     - line 400 ps, fabric 500 ps, AXI4-Lite 1.0 ns
     - sign-off
   * - size
     - slice 25,000 cells, top 18,000 of its own, 34 SRAMs
     - sign-off (ceiling) and own count
   * - slice utilization
     - 56% within 2 points once the clock tree is in, and top channels at most 8 um
     - own script
   * - SLVT share
     - at most 32% of the block's cells, taps and fill left out
     - own script
   * - static IR drop
     - 3% per rail, 1% in the slice and 2% in the top
     - sign-off at each level, and own script for the sum of both levels per rail
   * - throughput
     - ``FIGURE rx_gbps`` and ``FIGURE tx_gbps`` at least 400 each
     - sign-off goal on the testbench

None of these targets has been measured yet. Every figure in this document is derived by hand
from the requirements, the kit's macro views and the cell estimate.
