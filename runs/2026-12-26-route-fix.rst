Last repair on the swapped route
================================

This run adds a last repair after the threshold swaps of the second route (a4ffed3,
``flow/route_fix.tcl``): it splits the builder clock nets that still see high slew, repairs slew,
setup and hold on the swapped route's parasitics, gives new guides to the changed nets alone, routes
the design in detail once more from the guides, and swaps thresholds again on the new route. It ran
in a clone of the folder of the run *Second route and threshold swaps* (2a9037e), pulled to
a4ffed3, which kept that run's results up to its swapped second route. The files that the stamps
of the tree, global-route, route and route-repair stages read had changed since (the tree step of
d682d94, which is off, comments of ``flow/config_route.mk``, and a4ffed3's split suffix and shared
scripts, which leave what those stages do as it was), so their stamps were renewed by hand and
their results kept. ``make signoff SIGNOFF_FLAGS=--record`` then ran everything from the new
route's extraction on. The router ran on 10 threads, every other stage on 8.

Since its hold result, the stage is off by default (``CHE_ROUTE_FIX``); without it the flow ends
on the swapped second route of 2a9037e.

A first trial: routing the changed nets alone
---------------------------------------------

The first trial (with 3 ps of setup margin) removed only the wires of the 96 routed nets whose pins had changed and ran the
router on the database. It went over the whole die again, with the kept wires in place: 2,550
violations at 60% of its first iteration, at 38.7 GB, and 16 minutes in it stopped with::

    [ERROR DRT-1231] Pin cmd_rdata\[13\]$_SDFF_PP0_/SE does not have access point

The pin's net (``net17175``, a scan-enable branch) and every cell beside that register were
untouched, and none of the cells that the stage added stood within 3 um of that register along
its row or 1 um across. The stage therefore keeps the guides and removes
every signal wire, so that the router works as in the second route, from guides that differ only
for the changed nets.

The edits
---------

On the swapped second route's extraction (``func`` constraints) the stage read setup -11.8 ps on
17 endpoints, hold -2.8 ps at FF on 5 and 52 data pins over Liberty's slew limit, as sign-off did
for 2a9037e.

- 20 builder clock nets over 50 ps (registers) or 120 ps (buffers only) at SS were split, among
  them ``clknet_1_0_0_clk_dp_regs`` (the branch behind the worst setup paths, one of three sinks
  to a copy 84.3 um from the driver), ten leaf nets of the ``ls_write_data`` tree (``_096379_``)
  and ``clknet_3_7_0_clk_aon_regs`` (five of eight sinks to a copy 55.3 um away).
- Slew: 26 buffers on 33 nets, 1 cell resized. Setup (5 ps margin): 8 endpoints, 1 cell resized,
  1 cloned, one pin swap. Hold (8 ps): 36 buffers in ``func``, none needed in ``shift``.
- 85 new or resized cells were legalised with the other 107,244 locked; 187 nets had changed pins.

With the extracted parasitics of every untouched net, and none for the changed ones, the stage
then read setup +5.1 ps, hold at FF +8.2 ps and 21 slew pins.

The route
---------

The router ended clean after iteration 5: 37,222, 5,636, 4,037, 236, 34 and 0 violations, in
1 h 47 min of routing (1 h 51 min with pin access), at a peak of 40.3 GB.

.. list-table:: The new route, OpenROAD extraction, ``func`` constraints
   :header-rows: 1

   * - figure
     - before the swaps
     - after the swaps (``flow/route_vt_check.tcl``)
   * - setup, SS
     - -16.0 ps, 10 endpoints, TNS -97.4 ps
     - +0.5 ps
   * - hold, SS
     - -44.6 ps
     - -44.6 ps
   * - hold, FF
     - -61.5 ps, 267 endpoints, TNS -6.79 ns
     - -61.5 ps, 267 endpoints, TNS -6.71 ns
   * - data pins over Liberty's slew limit, SS
     - 17
     - 17
   * - clk registers' arrival, SS
     - 435.9 to 611.7 ps, mean 485.7
     - same

The swaps moved 38 cells one threshold faster, which met setup, and 31 slower; the hold paths had
no other cell with 40 ps of setup to spare.

Why hold failed
---------------

Registers behind three split nets clock up to 60 ps later than before (611.7 ps latest, against
554.5 ps on the second route): the ``clk_aon_regs`` leaves of ``u_command`` and ``u_regfile``
behind ``clkbuf_3_7_0_clk_aon_regs``, the ``_096353_`` branch (``h[*]``) and the ``_096407_``
leaves of ``cmd_rdata``. The worst path at FF, from sign-off::

     Fanout    Cap    Slew   Delay    Time   Description
          3  56.01  0.0139  0.0271  0.2434 ^ clkbuf_2_3_0_clk_aon_regs/Y (BUFx12_ASAP7_75t_L)
          3  22.41  0.0183  0.1112  0.3546 ^ clkbuf_3_7_0_clk_aon_regs/Y (BUFx12_ASAP7_75t_L)
                  0.1111  0.0365  0.3912 ^ u_core.u_command.cycle[1]$_SDFF_PP0_/CLK
                                  0.4043   data required time
                                 -0.3475   data arrival time
                                 -0.0568   slack (VIOLATED)

A split puts the copy of a buffer among the far group of its sinks and hangs it on the buffer's
own input net, so that net now reaches the copy, here 55 um beyond the original buffer, and
carries 56 fF; its wire adds about 84 ps in front of ``clkbuf_3_7_0_clk_aon_regs`` at FF. The
repair timed that input net on the second route's parasitics, without the new wire, so it saw
neither the late clock nor the hold misses that follow from it. After the first route the same
splits were followed by a repair with 10 ps of hold margin on every path; here the route came
after the repair.

Sign-off
--------

``signoff run signoff/che.toml`` (version 1.6d, through ``make signoff``) on the GDS of this run
gave **SIGNOFF OPEN**: 23 checks passed, and rtl, slack, clocks and electrical failed only on rows
of ``signoff/pending``. lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge; lock because the clone's folder has no locked files beside it. LVS, DRC, routing, IR,
gatesim, equiv, mutants and coverage passed.

.. list-table:: Sign-off figures against the run of 2a9037e
   :header-rows: 1

   * - check
     - second route with swaps (2a9037e)
     - this run (a4ffed3)
   * - slack: setup, func, SS
     - -11.8 ps, 17 endpoints
     - +0.47 ps (met)
   * - slack: hold, func and shift
     - -2.8 ps at FF, 5 endpoints
     - -61.5 ps at FF on 267 endpoints, -48.0 ps at TT on 226, -44.6 ps at SS on 60
   * - clocks: slew at TT
     - 23 of 14,875 pins over, worst 107.6 ps
     - 3 pins over, worst 113.6 ps (``u_command.cycle[1]``)
   * - electrical: data slew
     - 52 pins over at SS, worst 541 ps
     - 17 pins over at SS (7 at TT and FF), worst 472 ps at ``_149100_/A``
   * - rtl
     - 6,445 of 14,772 registers, 129 macro inputs
     - the same
   * - IR drop, power
     - VSS 2.04%, VDD 1.34%; 49.7 mW
     - VSS 2.04%, VDD 1.34%; 49.75 mW
   * - cells, utilization
     - 107,246 placed; 51.70%
     - 107,329 placed; 51.72%
   * - mutants, coverage
     - 29 of 30, 19 of 20; 100%, 99.71%
     - the same

The own checks of ``make signoff`` passed: every scan chain shifts (16 chains, 14,875 flops),
SLVT is 10.74% of the cells, utilization 51.42% placed (46.04% at the start), the SRAM clocks lead
their registers by 37.1 to 74.9 ps at SS, 36.1 to 52.3 at TT and 33.4 to 40.8 at FF, and idle
standard-cell power is 3.48% of full load at TT (11.88% at SS). The clock-skew check reads the
``clk`` flops at 405.9 to 575.6 ps at SS (mean 452.6, skew 169.8 ps, against 114.6 ps for
2a9037e). The hand-off views were written and read back (``make views-check``: every view agrees).
``runs/signoff.csv`` holds this run's figures.

.. image:: 2026-12-26-route-fix.png

What follows
------------

Setup, clock slew and data slew all gained; hold lost more than they did. After this run the
stage's own database before the route (``5_2_route_fix.odb``, every net with its guides) was timed
once more, on the global router's estimate of every net (``estimate_parasitics -global_routing``,
clock wires at M5's resistance and capacitance, ``func`` constraints) in place of the second
route's extraction. That estimate shows the late registers: ``u_command.cycle[1]`` clocks at
679.5 ps, the latest of all (611.7 ps after the route), and hold reads -86.4 ps at FF on 293
endpoints (-61.5 ps on 267 after the route); its mean arrival, 535.1 ps against 485.7, is
pessimistic everywhere. A repair timed on that estimate after its splits would therefore have
seen the misses that the route brought. A hold repair on this route would need one more route.
