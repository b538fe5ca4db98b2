Last repair with clock and far-load edits
=========================================

The run of febf74c left three classes open, each with one cause that its reports named.

- Setup (-9.3 ps) launched from ``u_core.u_ls.pair[1]`` behind ``clkbuf_2_0__f_clk_dp_regs_split``,
  the split copy that the first route repair had placed 84 um from its driver. Its input pin saw
  153 ps of slew and 49.4 ps of wire delay at SS.
- The 24 clock pins over 60 ps at TT hung on leaf nets whose buffer stood at a branch point of the
  builder's tree, 40 to 60 um from its registers (``clkbuf_4_9__f__096379_`` at x = 123 um, its
  five ``ls_write_data`` registers at x = 75 to 83 um). The global router keeps only non-leaf
  clock nets on M4 and above, and that leaf net ran 47 um on M2 and 62 um on M3 for a 55 um span.
- The 13 data pins over 320 ps lay on three nets whose routed wire the resizer had not seen: a
  BUFx5 driving four ``r`` registers 86 um away over 196 um of wire, a BUFx2 driving four AO21
  cells 79 um away, and a scan flop's QN with three loads.

The last repair (``flow/route_fix.tcl``) now makes three edits of its own
(``flow/route_fix_edits.tcl``, settings in ``flow/config_fix.mk``) and runs three rounds. The
first round puts a repeater of the driver's size half way along each clock wire of more than
30 ps on the launch clocks of the setup paths within the 5 ps margin, and moves each builder's
leaf buffer whose registers see more than 60 ps at SS, with its dummy loads, to the centroid of
those registers. The second round buffers the far loads of every net that the estimates still
show over the slew limit. The third repairs setup and hold again.

How it ran
----------

The run used the folder of the run *Last repair timed on estimates*, pulled to 29e4dd3. It holds
the results of 2a9037e up to the swapped second route. The stamps of the stages before the last
repair were renewed by hand (``flow/route_summary.tcl`` and ``flow/cts_finish.tcl`` changed only by
moving one procedure between them), and ``make signoff SIGNOFF_FLAGS=--record CHE_ROUTE_FIX=1``
then ran the last repair, its route from the guides, the swaps and everything after. The repair
ran on 8 threads and the router on 10. Three trials of the stage on 4 threads, each in a folder of
its own, chose the edits first: far-load buffers alone, with the launch repeaters, and with the
leaf moves too. The run's stage is the third. After the run, the edits' message numbers moved
from FLW-0976 to 0987 (which other scripts use) to FLW-1000 to 1011, and nothing else changed.

The edits
---------

.. code-block:: text

    [INFO FLW-0982] Clock net clknet_1_0_0_clk_dp_regs: 49.5 ps of wire to clkbuf_2_0__f_clk_dp_regs_split, repeater che_clock_repeater22402 at (110.1, 111.9).
    [INFO FLW-0984] Clock net clknet_4_9__leaf__096379_: clkbuf_4_9__f__096379_ and 1 dummy loads moved 42.9 um to the centroid of 5 registers (worst slew 111.8 ps).
    [INFO FLW-0985] Leaf buffers moved: 9.
    [INFO FLW-0980] Net net12870: 5 of 7 loads to che_far_load22471 at (52.6, 116.9), 85.9 um from the driver.
    [INFO FLW-0981] Far-load buffers: 3 on 3 nets over the slew limit.

.. list-table:: The stage's rounds, merged estimates
   :header-rows: 1

   * - after
     - setup, SS
     - hold, FF
     - data pins over the slew limit
     - register clock pins over 60 ps at SS
   * - nothing (the swapped second route)
     - -11.8 ps, 17 endpoints
     - -2.8 ps, 5 endpoints
     - 52
     - 50
   * - round 1: one repeater, 9 leaf moves, 26 slew buffers, 3 setup edits, 40 hold buffers
     - +0.4 ps
     - -1.9 ps, 1 endpoint
     - 13
     - 5, all clock gates
   * - round 2: 3 far-load buffers, 2 setup buffers, 5 hold buffers
     - +5.1 ps
     - +8.3 ps
     - 0
     - 5
   * - round 3: nothing left to repair
     - +5.1 ps
     - +8.3 ps
     - 0
     - 5

In the trials, the far-load buffers alone and the launch repeater without the leaf moves gave the
same last round (+4.9 and +5.1 ps, +8.3 ps, no slew pin) with the 50 clock pins left. Of the 9
leaf moves, 7 went 26 to 64 um; the two on ``clknet_leaf_13_clk_dp`` and ``clknet_leaf_3_pclk``
went 9 and 0.7 um, and the five pins left over 60 ps at SS are all clock gates, which the
sign-off's count of 14,875 register pins leaves out.

The route
---------

The router ended clean after its 7th iteration, with 37,448, 5,684, 4,079, 190, 39, 3, 3 and 0
violations in turn, in 2 h 43 min of routing at a peak of 40.2 GB. The wire is 927,836 um long.
On the route's own extraction (``flow/route_vt_check.tcl``), func setup at SS stood at +3.9 ps
and hold at FF at +6.1 ps, shift hold at FF at +11.9 ps, with no data pin over the slew limit, so
the threshold swaps found nothing to do.

Sign-off
--------

``signoff run signoff/che.toml`` (version 1.6d, through ``make signoff``) gave **SIGNOFF FAIL**:
23 checks passed, rtl stayed open on its ``tool:`` row, and slack, clocks and electrical failed
on one item each, ``nothing fails under the pending row: remove the row``. Every other item of
those checks passed, so their rows are gone from ``signoff/pending``.

.. list-table:: Sign-off figures against the run of febf74c
   :header-rows: 1

   * - check
     - febf74c
     - this run (29e4dd3)
   * - slack: setup, func, SS
     - -9.3 ps, 20 endpoints, TNS -0.11 ns
     - +3.9 ps (met), ``u_core.u_tree.take_front[4]`` to ``partial_re[1][43]``
   * - slack: hold, func and shift
     - +8.0 ps at FF, +14.0 at TT, +24.3 at SS
     - +6.1 ps at FF, +14.2 at TT, +24.6 at SS
   * - clocks: slew at TT
     - 24 of 14,875 pins over, worst 109.5 ps
     - 0 pins over, worst 50.6 ps (``ls_write_data[111]``)
   * - clocks: port registers from the mean, ``clk``
     - within 39.0 ps at SS, 29.1 at TT, 23.7 at FF
     - within 39.3 ps at SS, 29.4 at TT, 24.1 at FF
   * - electrical: data slew
     - 13 pins over at SS, worst 374.8 ps
     - 0 pins over, worst 299.9 ps at SS (274 at TT, 283 at FF)
   * - rtl
     - 6,442 of 14,772 registers, 129 macro inputs
     - 6,445 of 14,772 registers, 129 macro inputs
   * - IR drop, power at TT
     - VSS 2.04%, VDD 1.34%; 49.71 mW
     - VSS 2.04%, VDD 1.34%; 49.70 mW
   * - cells, utilization
     - 107,320 placed; 51.72%
     - 107,324 placed; 51.72%
   * - mutants, coverage
     - 29 of 30, 19 of 20; 100%, 99.71%
     - the same

The worst setup path now runs inside the tree unit, on the ungated datapath registers' tree,
which the repeater did not touch::

                    0.0198    0.0006    0.4788 ^ u_core.u_tree.take_front[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                                        1.3787   data arrival time
                    0.0178    0.0006    1.4192 ^ u_core.u_tree.partial_re[1][43]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0305    1.3826   library setup time
                                        0.0039   slack (MET)

The own checks of ``make signoff`` passed: every scan chain shifts (16 chains, 14,875 flops),
SLVT is 10.73% of the cells, utilization 51.41% placed (46.04% at the start), and the SRAM clocks
lead their registers by 35.0 to 74.0 ps at SS, 34.4 to 51.7 at TT and 32.2 to 39.4 at FF. The
clock-skew check reads the ``clk`` flops at 403.4 to 520.5 ps at SS (mean 448.2, skew 117.1 ps,
against 112.5 ps for febf74c). Idle standard-cell power is 3.38% of full load at TT (11.83% at SS, from ``make
power``). The hand-off views were written and read back (``make views-check``: every view
agrees). ``runs/signoff.csv`` holds this run's figures.

.. image:: 2026-12-27-route-fix-edits.png

Sign-off again
--------------

After the rows were removed, ``signoff run --only slack,clocks,electrical`` on the same results
passed all three (36, 16 and 13 items). Then ``make signoff SIGNOFF_FLAGS=--record
CHE_ROUTE_FIX=1`` ran once more in the same folder, with ``signoff/pending`` holding only the rtl
row. No stage was rebuilt (a guard would have stopped any flow step), and the whole target took
48 min 28 s, 31 min of it in ``signoff run``. The command's own summary::

    PASS  routing      6 of 6 items passed, 1735 s
    OPEN  rtl          4 of 6 items passed, 1803 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN che (not signed off): 26 passed; open: rtl; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

The 23 figures it wrote equal those of the first run in ``runs/signoff.csv``. The own checks
passed with the same figures as above (scan shift, SLVT 10.73%, utilization 51.41%, clock skew
at three corners, idle power 3.38%), and the views were written and read back again (every view
agrees). The lock check is not applicable in the run's folder, which has no lock to compare;
``signoff lock`` passes in the repository.

What was not run
----------------

- The rtl check stays open on its ``tool:`` row, so the block is not signed off.
- No run from scratch has used the stage in this form; like the run before it, this one started
  from the swapped second route of 2a9037e. A later rebuild from a clean clone ran it in this form and gave the same
  final database and sign-off figures (runs: Rebuild from a clean clone).
- CI with the parallel test command of 12ded11 took 53 min 11 s on a5bc93b, beside this run's
  swaps and sign-off, and 48 min 3 s on 66b98bd, beside the views for its first 18 minutes. The
  flow through placement takes nearly all of it, so the 20-minute aim is not met.
