Run 72: where the bench's time goes
===================================

The bench's twelve runs take about 160 to 190 s of simulation in sign-off, against the 40 s that
the plan allows. This run measured where that time goes, on main's RTL and bench of c61d403, to
see whether the bench itself could be made faster. Nothing was changed, because the bench is not
where the time goes.

How it was measured
-------------------

The bench was built in a study folder with sign-off's own Verilator 5.046 command (from its
``bench/build.log.cmd``, ``--timing`` and the same flags), on two cores beside the top's detailed
route. All twelve runs printed exactly the log text of sign-off's own runs, walltime lines aside.
The ``workload`` run (102,176 cycles) took 10.0 to 10.7 s, about 10,000 cycles a second.

* ``perf record`` on the standard build of ``workload``.
* A build with ``--prof-cfuncs``, which maps time to source lines (its own overhead is about 45%).
* A throwaway copy of the bench, not committed, with the tx line checker, the rx block checks
  and the progress tracking cut down to counters.
* A throwaway copy with the bench's waits on multiframe starts taken out.
* A build with ``--unroll-count 512``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - ``perf``, standard build
     - 95% of samples in the design's evaluation (``act`` and ``nba`` functions of the top and the
       slices), about 3% in the scheduler and coroutines, 1.7% in functions of the bench alone
   * - ``--prof-cfuncs``, by module
     - ``odtu_gmp`` 14.7%, ``odtu_tx_fetch`` 13.9%, ``odtu_tx_store`` 13.7%, ``odtu_rx_store``
       13.6%, ``odtu_rx_stage`` 8.6%, the bench's three modules 1.8% together
   * - ``--prof-cfuncs``, worst lines
     - ``odtu_rx_store.sv`` 283 (4.5%, the AND-OR over four slices and 128 rows),
       ``odtu_tx_fetch.sv`` 969 (3.6%), ``odtu_tx_store.sv`` 286 and 470 (2.9% and 2.8%)
   * - bench with its checks cut down
     - 10.10 s against 10.03 s, no difference
   * - bench without the multiframe waits
     - no change in speed
   * - ``--unroll-count 512``
     - 27.8 s against 10.1 s, 23 minutes to compile

Over the twelve runs, 663,877 of the 1,627,885 cycles (41%) come before traffic is up: reset,
configuration over AXI and about three multiframes to lock. They cost as much a cycle as the
traffic does.

.. list-table:: Simulation walltime, seconds
   :header-rows: 1

   * - Run
     - Cycles
     - Study build, two at a time
     - Sign-off, top, two cores
     - Sign-off, slice, two cores
   * - ``workload``
     - 102,176
     - 10.1
     - 10.3
     - 13.2
   * - ``aligned``
     - 106,196
     - 10.3
     - 10.8
     - 10.5
   * - ``cm_change``
     - 152,022
     - 15.2
     - 16.3
     - 15.9
   * - ``skew``
     - 85,198
     - 8.9
     - 8.6
     - 9.5
   * - ``core_reset``
     - 180,522
     - 17.0
     - 18.1
     - 18.3
   * - ``rx_stall``
     - 168,487
     - 16.2
     - 18.8
     - 17.1
   * - ``tx_starve``
     - 141,596
     - 13.2
     - 15.8
     - 13.8
   * - ``line_loss``
     - 162,050
     - 15.3
     - 16.7
     - 15.7
   * - ``tx_skew``
     - 147,248
     - 14.4
     - 15.5
     - 14.3
   * - ``resets``
     - 164,202
     - 15.6
     - 17.2
     - 15.0
   * - ``jc_errors``
     - 108,652
     - 10.2
     - 10.3
     - 10.5
   * - ``wrap``
     - 109,536
     - 10.4
     - 10.6
     - 10.2
   * - total
     - 1,627,885
     - 156.7
     - 168.7
     - 164.0

Sign-off's bench check itself (``--only lock,design,bench``, own output folders, two cores) passed
at both levels, 16 of 16 items at the top in 138.1 s and 15 of 15 at the slice in 131.1 s. The
slice's bench is the same binary with its probes on the slices, so the 216 s of run 69 against
188 s at the top was load on the machine, not the bench. Walltimes move by about 10% with the
load.

What it means
-------------

The bench costs about a fiftieth of the time, so no change to it can reach 40 s. At a fixed
1.63 M cycles the design would have to simulate about 4.2 times faster, which only RTL written
for simulation speed (the stores' and the GMP's AND-OR reads over 128 rows and entries) or a
shorter bring-up could give. The RTL is frozen and every run needs its multiframes after lock,
so the miss stays open in the README's table. The mutants check was not run on this study.
Machine counters are not available on this machine, so there are no cache or instruction
figures. The savings named above for the RTL and the bring-up are estimates from the profile's
shares. Everything else was measured.
