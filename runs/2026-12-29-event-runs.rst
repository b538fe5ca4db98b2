Events in runs across a STATUS clear
====================================

The core raises an event line (``ev_start_rejected``, ``ev_start_dropped``, ``ev_pilot_error``,
``ev_tag_error``) for one cycle per event, so events in consecutive cycles hold the line high. The
register file of the patch of b37d9d4, like the frozen one, took only the rising edge of the line
as an event. A run of events then counted as one, sent at its start, and once software had cleared
the STATUS bit in the middle of the run, no later event of the run set it again. The patch now
registers the event lines and takes each cycle with a line high as one event. Such an event waits
for the acknowledge of the last toggle of its kind and merges with later ones, as before.

The ECO stage also sizes up, before its route, the driver of every signal net with a pin over
290 ps at the slow corner on the final extraction (``eco/slew.tcl``, ``CHE_ECO_SLEW_BOUND``), for
the pin that the ECO's route of b37d9d4 left at 320.6 ps (runs: ECO on the final database).

Neither change has been laid out. This machine came without the build cache, so the frozen
final database is being rebuilt (``make final``, started at 19:48 on 8 threads, the router on 10),
and the ECO can only start from it.

The test
--------

The run ``starts`` now ends with runs of events across a clear, after the event-pair sweep.
Each run clears STATUS first and keeps ``CTRL.enable`` at 1.

.. list-table::
   :header-rows: 1

   * - kind
     - runs
     - events in a run
     - clear
   * - rejected starts (``tmr_n_prb`` = 0) from idle, one a cycle
     - 5, starting 0 to 4 ``clk`` cycles after a ``pclk`` edge
     - 200, then 120 to 320
     - about a quarter of the way in
   * - dropped starts behind a waiting symbol, one a cycle
     - 6, the first beginning with the waiting symbol's own start
     - 120 to 320
     - about half way
   * - pilots with ``pilot_first`` = 0 while a symbol waits for its first pilot
     - 5 segments of ``tests/cases/event_runs``
     - 120 to 320
     - when about half have been taken
   * - pilots with ``pilot_first`` = 1 and an earlier tag
     - 5 segments
     - 120 to 320
     - when about half have been taken

200 ``clk`` cycles after each run, STATUS must show the run's bit and no other sticky bit. A run
with fewer than 30 events after the clear counts as an error. The symbols behind the pilot runs
are then estimated and compared with the model.

Results
-------

``signoff run signoff/che_eco.toml --only lock,design,bench`` on the patch of b37d9d4 with the new
testbench::

    FAIL  bench        15 of 16 items passed, 37 s
            fail run/test=starts: BENCH FAIL: 21 errors, 0 estimate mismatches, after: ERROR at
            64978.8 ns: 200 rejected starts from 0 clk cycles after a pclk edge: STATUS 0x00000000,
            bit 11 not set by the 126 events after its clear

Every run of the four kinds failed: bit 10 (``start_dropped``) 6 times, bit 11
(``start_rejected``), bit 12 (``pilot_error``) and bit 13 (``tag_error``) 5 times each. On the
present patch, ``signoff run signoff/che_eco.toml --only lock,design,bench,mutants,coverage -j 4``::

    PASS  design       14 of 14 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 559 s
            note: survivor 22 (all): build/eco/src/rtl/che_sram_cov.sv:26: '!we' stuck at 1 ...
            note: survivor 100 (control): build/eco/src/rtl/che_sequencer.sv:432: ... inverted ...

The survivors are the two of every earlier run. ``make eco-xcheck`` passed in all its orders and
phases. The lock check had nothing to compare in the clone that ran these.

.. list-table::
   :header-rows: 1

   * - figure
     - patch of b37d9d4
     - present patch
   * - runs of events across a clear
     - 21 of 21 fail
     - 21 of 21 pass
   * - bench runs passed
     - 11 of 12
     - 12 of 12
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - registers and gates that the transplant builds
     - 19, 46
     - 19, 44
   * - ``starts`` run, simulated time
     - 65 us
     - 89 us

The stage's new step was tried only for its reading and sizing, on the rebuild's placed database
with placement estimates and a bound of 170 ps, where it sized up 267 drivers (for example
``place17004`` from BUFx3 to BUFx4 and ``_179085_`` from NOR2x1 to NOR2x2) and left registers and
the largest sizes as they were, with a warning for each. That says nothing of the margin, which
only the ECO's route on the final database can show.

The rtl check again
-------------------

The rtl check ran again with signoff 1.6d, on the rebuild's global-route database, since the
final one did not exist (``signoff run signoff/che.toml --only lock,design,rtl -D final=5_1_grt
-j 4``, 2,502 s)::

    OPEN  rtl          4 of 6 items passed, 2502 s
            fail registers: 5886 of 14784 registers' next states differ from the RTL: ...
            fail macros: 117 of 767 macro inputs differ from the RTL: ...

``u_ingress.u_sums.pair_y_q[0]`` is again among the unmatched registers in ``points.txt``, so the
fault of the ``tool:`` row stands. Its figures are added to that row.

The rebuild
-----------

The rebuild's placed, clock-tree and global-route databases hold 101,499, 109,975 and 111,318
instances, the counts of the earlier rebuild (runs: Rebuild from a clean clone). Its first
detailed route ran beside CI and the rtl check, and was still in its first iteration 1 h 25 min
after it started.

Not run
-------

The ECO's stage, route, final stage, views and sign-off with the present patch, and the frozen
design's own sign-off on the rebuilt database. The gate-level runs and the equivalence of the
present patch wait for that layout.
