Run 40: the two tx failures at other frame phases
=================================================

Run 30 left two testbench cases outside the twelve runs that failed on main's RTL (d54ed12):
``tx_skew`` with framer 0 stopped 150 cycles later, and ``tx_starve`` with starving started
100 cycles later. Both are RTL faults. The first is a gap in the specification, which said what
the top does at a tx restart but not what the slices do. The second is a retry order in the
slice's tx fetch that keeps a lost read away from its own bank. The fixes are in
``rtl/slice/odtu_gmp.sv``, ``rtl/slice/odtu_tx_fetch.sv`` and ``rtl/slice/odtu_slice.sv``
(commits 30e70af and 00ba1ea), with the restart mark in ``rtl/top/odtu_tx_cm.sv``,
``rtl/top/odtu_cm_port.sv`` and ``rtl/top/odtu_top.sv``. The top's tx store and contexts are
unchanged. The slice's RTL changed, so the placed slice of run 23 no longer matches it.

We found both causes with short runs of a wrapper around the testbench that printed the tx
store's row state, the requests of one slice with their grants and answers, the bank owners
and the slices' Cm writes. The wrapper stayed in the build folder.

tx_skew: slots starved across a restart
---------------------------------------

With a delay of 150 cycles, framer 0 returns at cycle 109,500, 534 cycles after a tx window has
opened. Line 0 is therefore qualified only at the next opening, and tributaries 5 and 12, which
span lines 0 and 1, restart one multiframe later than with no delay:

.. code-block:: text

   delay 0:    timing 1111 at 108337, window open 108966 (restart_lines 0001),
               tx multiframe start lines 1-3 at 116320, line 0 at 116359
   delay 150:  window open 108966, timing 1111 at 109500,
               window open 132117 (restart_lines 0001),
               tx multiframe start line 1 at 139564, lines 2-3 at 139572, line 0 at 139624

The store and the Cm engine did their part. Rows 103 to 121 of tributary 5 were cleared at
139,565, the init message and 19 beats followed by 139,614, and slice 1 loaded the restart
position 1 at its multiframe start. The slices did not. Slice 0's fetch side had run through
the whole multiframe from 116,359, in which tributary 5 was frozen, and slice 1's through both.
Their slots of tributaries 5 and 12 entered the restart multiframe with ten refusals (starved)
and rings full of parked words of the old stream. The new words were parked as they were
fetched and consumed when the line reached them:

.. code-block:: text

   slice 0, tributary 5, first new words (R read, C consume; bank/row/lap)
   delay 0:    116391 R 1/103/0  116393 R 3/103/0  116394 R 1/104/0  116395 R 3/104/0 ...
   delay 150:  139757 C 1/103/0  139761 C 1/105/0  139763 C 3/105/0  139764 C 3/104/0 ...

A row of tributary 5 holds two words of each slice, so it empties only when both slices have
taken their halves. With both slices consuming at their own line time, each slice's reads ahead
of the line found the row still holding the lap before and were refused, which kept the slots
starved. Slice 1, whose line never stopped, then spent more request slots on tributary 5 than
it has words, and its one-slot tributaries fell behind:

.. list-table:: Slice 1 requests per 250 cycles, delay 150 (tributaries 5 and 12 against the rest)
   :header-rows: 1

   * - From cycle
     - 5 and 12, reads, before
     - 5 and 12, consumes, before
     - others, before (reads and consumes)
     - 5 and 12, reads, after
     - 5 and 12, consumes, after
     - others, after
   * - 139,250
     - 0
     - 134
     - 108
     - 0
     - 134
     - 108
   * - 139,500
     - 18
     - 122
     - 86
     - 72
     - 88
     - 85
   * - 139,750
     - 78
     - 101
     - 46 and 25
     - 153
     - 0
     - 97
   * - 140,000
     - 34
     - 112
     - 57 and 47
     - 143
     - 0
     - 107

The first failure is line 1's tributary 50 at cycle 139,880, a one-slot tributary whose read of
row 39 left slice 1 at 139,878 for a word written at 139,616. The state lasted until about
cycle 145,000 in a run continued past its failures. With no delay, slice 0's fetch side had
restarted when framer 0 returned and began fresh at the restart multiframe, so its reads emptied
the rows early and slice 1 recovered at once.

The fix marks the restart's tx position write with ``cm_restart``, which the slice already
registers for rx. The generator carries the mark to the slot's first word of the restart
multiframe, and the fetch side then clears the slot's refusal count and marks the words the
slot still holds as stale. A stale word is never read or asked for, and it is consumed by the
time the line reaches it, as before. We kept the consumes at line time because asking for the
stale words at once would have sent about one consume every two cycles for about a hundred
cycles in slice 1. The interface (Slice ports and Store and fabric rules) and the plan (Elastic
stores) now say this.

tx_starve: a lost read away from its own bank
---------------------------------------------

With a delay of 100 cycles, one read of tributary 68 (one slot, two rows) lost arbitration eight
times in a row in slice 0, and its word went out as zeros although it was in the store:

.. code-block:: text

   request  tributary  bank/row/lap  grant  hit
   106530   68         2/17/3        0      0
   106537   68         2/17/3        0      0
   106544   68         2/17/3        0      0
   106551   68         2/17/3        0      0
   106565   68         2/17/3        0      0
   106577   68         2/17/3        0      0
   106598   68         2/17/3        0      0
   106605   68         2/17/3        0      0
   106619   68         2/17/3 (consume)  1  1

A lost read goes back into the retry FIFO four cycles after its request and reaches the pins
again two cycles after it is chosen. Slice 0 offered it again at the first turn in which its own
bank's list was empty, so it went out in turns owned by another slice with bank-2 work and lost
each time. In every turn from 106,531 to 106,607 in which slice 0 owned bank 2, the read was on
its way, and in six of them other bank-2 requests of tributaries 37, 27, 12, 31 and 74 took the
turn.
Starving plays no direct part. Slice 0 sends about 1,940 requests every 2,000 cycles and loses
about 16% of them, before starving starts and with either delay, and reads that lose five or six
times in a row come with no delay as well. The delay only moved one of them onto a read that was already
late.

The fix changes the request choice of the tx fetch. A lost read now waits in the retry FIFO for
a turn in which the slice owns its bank, as long as the list of some bank without a waiting read
has work, and is offered at once only when nothing else can go. The rx side, which shares the
retry FIFO module, is unchanged. The plan (Bank arbitration) now says this. The share of lost
requests stays the same, but they are spread over more reads:

.. list-table:: Slice 0 in tx_starve with a delay of 100, cycles 70,000 to 106,600
   :header-rows: 1

   * - RTL
     - Requests
     - Lost
     - Reads lost 3 times in a row
     - 4 times
     - 5 to 8 times
   * - before (d54ed12)
     - 35,693
     - 5,981 (16.8%)
     - 266
     - 65
     - 19
   * - after (00ba1ea)
     - 35,748
     - 6,036 (16.9%)
     - 36
     - 3
     - 0

Tributary 68's read of bank 2, row 17, lap 3 now wins at its first request (cycle 106,523).

Results
-------

Every sweep run is ``build/bench/obj/Vodtu_tb +test=TEST +phase_delay=DELAY +period_ns=1``, the
command of ``make -f tb/bench.mk bench-known``, two at a time. A failing run stops 1,000 cycles
after its first failure, so its underrun count is not comparable.

.. list-table:: Phase sweep, verdict and underrun words (before d54ed12, after 00ba1ea)
   :header-rows: 1

   * - Delay
     - tx_skew before
     - tx_skew after
     - tx_starve before
     - tx_starve after
   * - 0
     - PASS, 16,964
     - PASS, 16,948
     - PASS, 9,412
     - PASS, 9,411
   * - 50
     - PASS, 16,964
     - PASS, 16,948
     - PASS, 9,417
     - PASS, 9,420
   * - 100
     - FAIL (line 1 trib 56 at 139,877)
     - PASS, 42,641
     - FAIL (line 0 trib 68 at 106,616)
     - PASS, 9,414
   * - 150
     - FAIL (line 1 trib 50 at 139,880)
     - PASS, 42,117
     - PASS, 9,409
     - PASS, 9,408
   * - 200
     - FAIL (line 1 trib 50 at 139,880)
     - PASS, 42,117
     - PASS, 9,411
     - PASS, 9,407
   * - 300
     - FAIL (line 1 trib 50 at 139,880)
     - PASS, 42,117
     - PASS, 9,404
     - PASS, 9,406
   * - 600
     - FAIL (line 1 trib 50 at 139,880)
     - PASS, 42,117
     - PASS, 9,414
     - PASS, 9,420

From a delay of 100 in ``tx_skew`` line 0 restarts a multiframe later, so these runs end at cycle
170,500 and carry more zeros on line 0, whose tributaries may underrun until their restart.

``make -f tb/bench.mk bench`` passes all 12 runs after each commit, and ``bench-known`` passes
both cases. The workload's ``tx_gbps`` is 418.84 (418.70 before) and ``rx_gbps`` 414.59
(unchanged). Run side by side on the shared machine, the bench binaries of d54ed12 and 00ba1ea
took 9.4 s and 10.0 s for ``workload`` and 13.1 s and 12.8 s for ``tx_starve``, so the new logic
costs no measurable simulation time.

Sign-off, on the tree of 00ba1ea with this record's documents:

.. code-block:: text

   signoff run signoff/odtu_slice.toml --only lock,design,bench -j 2 --out build/signoff/bench_slice
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 113 s
           note: the runs took 138 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_rx_gbps=414.59 bench_tx_gbps=418.84
   SIGNOFF PARTIAL odtu_slice (not signed off): 2 passed; not applicable: lock; not run: ...

   signoff run signoff/odtu_top.toml --only lock,design,bench -j 2 --out build/signoff/bench_top
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 117 s
           note: the runs took 145 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_rx_gbps=414.59 bench_tx_gbps=418.84
   SIGNOFF PARTIAL odtu_top (not signed off): 2 passed; not applicable: lock; not run: ...

``lock`` was not applicable because the worktree has no ``../shared/lock``. The run times are not
comparable with run 30's 111 s and 119 s, which ran at ``-j 3`` on a differently loaded machine.

Since both cases pass, the ``bench-known`` row is gone from ``signoff/pending``. We kept them out
of the twelve runs. With framer 0 stopped later, ``tx_skew`` runs about 23,000 cycles longer,
and the twelve runs are already over their time goal. ``bench-known`` stays as a make target, and
``BENCH_KNOWN`` can be set on the command line to sweep other phases.

Not run and open
----------------

* Sign-off's coverage check ran at the slice only (``--only coverage -j 2``, PASS): lines 99.7%
  (1,570 of 1,574) and branches 99.4% (527 of 530). Every new line and branch is covered, and
  the misses lie in ``odtu_rx_stage.sv``, ``odtu_tx_frame.sv`` and ``odtu_slice_regs.sv``, outside
  the changed code. Coverage at the top, mutants and gatesim were
  not run. The mutant survivors of run 30 in ``odtu_tx_fetch.sv`` were named by line, and those
  lines have moved.
* The slice's RTL changed, so the slice needs a new layout. Its placement in run 23 and every
  slice figure after it rest on the old RTL. The restart mark adds 26 flops to the tx generator
  (a flag per slot and one per stage) and 120 stale flags with their lookups to the tx fetch. No
  synthesis was run. ``make xcheck`` passes on the new RTL (15 control outputs known for 400
  cycles after reset at each level).
* A stale word that the line reaches after its slice has started the restart multiframe is still
  consumed, as before the fix. If its row, bank and lap match a word of the new stream that has
  not been read, that word is marked read and goes out as zeros. No run checks for it.
* The arbitration still has no bound on how long one request can wait. A slice owns a bank only
  when the rotation or the scheduler gives it that bank, and the scheduler can keep a lightly
  loaded list from its bank while other slices hold more work for it. The fix removes the
  seven-cycle loop, not this.
