Last repair timed on estimates
==============================

The last repair on the swapped route (``flow/route_fix.tcl``) failed hold on a4ffed3 because it
timed each net whose pins it changed on that net's old wire. Its clock splits had lengthened
their drivers' input nets, and nothing in the repair saw it. From febf74c the stage gives the
changed nets guides from the global router after each round of repair, estimates their
parasitics from those guides and merges them into the route's extraction in place of the old
ones (``che_merge_spef`` in ``flow/route_edits.tcl``), so that the next round and the stage's
report are timed on the new wires. It runs two rounds and splits no clock net.

The run used the folder of the run *Last repair on the swapped route*, pulled to febf74c, which
kept the results of 2a9037e up to its swapped second route. The stamps of the route-repair stage
(``flow/route_edits.tcl`` gained the merge, and ``flow/clock_split.tcl`` lost a4ffed3's name
suffix, which leaves that stage's work as it was) and of the new stage were renewed by hand. The
stage's database came from its trial in a folder of its own, from the same inputs and the same
script but for a split step whose bounds lay above every net, so that it split nothing; the
committed stage has no split step. ``make signoff SIGNOFF_FLAGS=--record CHE_ROUTE_FIX=1`` then
ran everything from the route on. The router ran on 10 threads, every other stage on 8.

Are the estimates right?
------------------------

The same merge, on the swapped second route with a4ffed3's 20 splits and before any repair, read
hold at FF -58.0 ps on 309 endpoints and the latest ``clk`` register at 599.2 ps. Sign-off of
a4ffed3's route, after its repair, read -61.5 ps on 267 endpoints and 611.7 ps. A repair timed
this way would have seen the late clocks.

Splits, timed on the estimates
------------------------------

A split hangs a copy of a tree buffer on the buffer's own input net and moves the far group of
sinks to it. We tried the copy at three places between the driver and those sinks, each on the
swapped second route with the 20 nets that a4ffed3 split. The trials stopped after the first
round of repair, or earlier where the global router failed during the repair.

.. list-table:: Split trials, merged estimates, ``func`` constraints
   :header-rows: 1

   * - copy placed
     - before repair: setup at SS
     - before repair: hold at FF
     - after one round: setup at SS
     - after one round: hold at FF
   * - among the far sinks (as a4ffed3)
     - -32.4 ps, 97 endpoints
     - -58.0 ps, 309 endpoints
     - not run
     - not run
   * - half way to them
     - -28.5 ps, 69 endpoints
     - -28.4 ps, 10 endpoints
     - -35.2 ps, 26 endpoints
     - -44.0 ps, 264 endpoints
   * - beside the driver
     - -14.3 ps, 10 endpoints
     - -15.1 ps, 11 endpoints
     - -23.6 ps, 47 endpoints
     - -28.0 ps, 22 endpoints
   * - no split
     - -11.8 ps, 17 endpoints
     - -2.8 ps, 5 endpoints
     - +0.3 ps
     - +2.9 ps

Every split made timing worse than no split, and its second round would have had to mend what the
first had broken. The trial beside the driver stopped in its second round with
``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``. The
stage therefore splits nothing, and the clock pins' slew stays as the second route left it.

The edits
---------

- Round 1, on the route's own extraction: 26 slew buffers on 33 nets and 1 resize (31 slew and 2
  capacitance misses); setup (5 ps margin) on 31 endpoints with 9 resizes (3 of them to a faster
  threshold), 13 pin swaps and 2 clones; hold (8 ps) with 40 buffers on 25 endpoints, none needed
  in ``shift``.
- Estimate after round 1: setup +0.3 ps, hold at FF +2.9 ps, 13 data pins over Liberty's slew.
- Round 2: setup on 10 endpoints with 4 buffers, 1 resize and 2 pin swaps; hold with 2 buffers.
- Estimate after round 2: setup +4.9 ps, hold at FF +8.3 ps, nothing failing, 13 slew pins.
- 83 new or resized cells were legalised with the other 107,237 locked. 208 nets had changed
  pins; 65 of them (resized or swapped drivers, swapped pins) got no new route from the global
  router, so they kept their extracted wire in the estimate.

The route
---------

The router ended clean. Its violation counts were 36,782, 5,638, 4,070, 185, 10, 3, 3 and 0 in
turn, in 1 h 59 min of routing (2 h 5 min with pin access), at a peak of 41.0 GB. The wire
is 928,665 um long, against 929,724 um on the second route.

.. list-table:: The new route, OpenROAD extraction, ``func`` constraints
   :header-rows: 1

   * - figure
     - before the swaps
     - after the swaps (``flow/route_vt_check.tcl``)
   * - setup, SS
     - -14.8 ps, 24 endpoints, TNS -153.2 ps
     - -9.3 ps, 20 endpoints, TNS -106.8 ps
   * - hold, FF
     - +8.0 ps
     - +8.0 ps
   * - hold, shift mode, FF
     - +13.2 ps
     - +13.2 ps
   * - data pins over Liberty's slew limit, SS
     - 13
     - 13
   * - clk registers' arrival, SS
     - 433.8 to 552.9 ps, mean 481.5
     - same

The swaps moved 12 cells one threshold faster, and then found no data cell left to swap on the
20 failing paths.

Sign-off
--------

``signoff run signoff/che.toml`` (version 1.6d, through ``make signoff``) on the GDS of this run
gave **SIGNOFF OPEN**: 23 checks passed, and rtl, slack, clocks and electrical failed only on rows
of ``signoff/pending``. lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge; lock because the clone's folder has no locked files beside it. LVS, DRC, routing, IR,
gatesim, equiv, mutants and coverage passed.

.. list-table:: Sign-off figures against the runs of 2a9037e and a4ffed3
   :header-rows: 1

   * - check
     - second route with swaps (2a9037e)
     - last repair with splits (a4ffed3)
     - this run (febf74c)
   * - slack: setup, func, SS
     - -11.8 ps, 17 endpoints
     - +0.47 ps (met)
     - -9.3 ps, 20 endpoints, TNS -0.11 ns
   * - slack: hold, func and shift
     - -2.8 ps at FF, 5 endpoints
     - -61.5 ps at FF on 267 endpoints
     - met: +8.0 ps at FF, +14.0 at TT, +24.3 at SS
   * - clocks: slew at TT
     - 23 of 14,875 pins over, worst 107.6 ps
     - 3 pins over, worst 113.6 ps
     - 24 pins over, worst 109.5 ps (``ls_write_data[40]``)
   * - clocks: port registers from the mean, ``clk``
     - within 39.5 ps at SS
     - within 40.8 ps at SS
     - within 39.0 ps at SS, 29.1 at TT, 23.7 at FF
   * - electrical: data slew
     - 52 pins over at SS, worst 541 ps
     - 17 pins over at SS, worst 472 ps
     - 13 pins over at SS (5 at TT and FF), worst 374.8 ps at ``u_core.r[8]/D``
   * - rtl
     - 6,445 of 14,772 registers, 129 macro inputs
     - the same
     - 6,442 of 14,772 registers, 129 macro inputs
   * - IR drop, power at TT
     - VSS 2.04%, VDD 1.34%; 49.7 mW
     - VSS 2.04%, VDD 1.34%; 49.75 mW
     - VSS 2.04%, VDD 1.34%; 49.71 mW
   * - cells, utilization
     - 107,246 placed; 51.70%
     - 107,329 placed; 51.72%
     - 107,320 placed; 51.72%
   * - mutants, coverage
     - 29 of 30, 19 of 20; 100%, 99.71%
     - the same
     - the same

The worst setup path is the one of 2a9037e. It launches from ``u_core.u_ls.pair[1]``, which
clocks at 542.3 ps behind ``clkbuf_2_0__f_clk_dp_regs_split`` (107 ps, behind 41 fF of input
wire), and every data cell on it is SLVT::

     4   14.3814    0.0305    0.1074    0.5036 ^ clkbuf_2_0__f_clk_dp_regs_split/Y (BUFx12_ASAP7_75t_L)
     8    9.9703    0.0203    0.0368    0.5404 ^ clkbuf_leaf_1_clk_dp_regs/Y (BUFx12_ASAP7_75t_L)
                    0.0209    0.0019    0.5423 ^ u_core.u_ls.pair[1]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
    ...
                                        1.4265   data arrival time
                                       -0.0093   slack (VIOLATED)

The own checks of ``make signoff`` passed: every scan chain shifts (16 chains, 14,875 flops),
SLVT is 10.74% of the cells, utilization 51.41% placed (46.04% at the start), the SRAM clocks lead
their registers by 35.1 to 74.8 ps at SS, 34.6 to 52.4 at TT and 31.9 to 40.1 at FF, and idle
standard-cell power is 3.39% of full load at TT (11.84% at SS, from ``make power``).
The clock-skew check reads the ``clk`` flops at 403.9 to 516.4 ps at SS (mean 448.7, skew
112.5 ps, against 114.6 ps for 2a9037e). The hand-off views were written and read back
(``make views-check``: every view agrees). ``runs/signoff.csv`` holds this run's figures.

.. image:: 2026-12-27-route-fix-estimates.png

What follows
------------

Hold and data slew are better than on any earlier route, and setup is within 10 ps, on paths
whose cells are all SLVT already and whose launch is late behind the first repair's split. The
clock-pin slew misses stay, since no split is left in the last repair. The stage is therefore on
by default from this run, and ``make`` ends on its route.
