Second routed design and whole sign-off run
===========================================

The whole flow from synthesis: RTL of 4116d9c (start queue, assertion guards, unreachable arms
removed), the power grid and repair margins of 6858f45, and the clock-tree, routing and
constraint scripts of dbb4ee9 (chains restitched along the tree, scan inputs at a 10 ps margin
with the functional hold repair kept off them, hold repaired in shift, ``scan_en`` free in
shift, the router on 10 threads to at most iteration 20). Placement used 8 threads. Then
``signoff run signoff/che.toml -j 12 --record``, the bump feed points from the new grid
(``scripts/bump_sources.tcl``), the own checks, ``make views`` and ``make power``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis
     - 4 min
     - 0.8 GB
     - 99,448 cells
   * - floorplan and placement
     - 17 min
     - 2.0 GB
     - die 262.116 x 166.320 um, recomputed from the synthesized area (see below)
   * - clock tree
     - 8 min
     - 2.4 GB
     - 104,526 cells; 979 scan-input delay cells, 2,415 hold buffers, 513 more in shift
   * - global route
     - 18 min
     - 4.2 GB
     - 106,356 cells, no overflow; setup -51.2 ps at SS, hold +18.8 / -4.8 ps at SS / FF
   * - detailed route
     - 1 h 45 min
     - 42.0 GB
     - 1 violation after iteration 20, 919,766 um of wire
   * - fill, final report, GDS
     - 6 min
     -
     - setup -77.2 ps at SS (346 endpoints), hold -8.1 ps at FF (4 endpoints, scan inputs)

The router went from 35,444 violations after iteration 0 to 5,627, 4,230, 145, 12, 9, 5, 5 and
then 1 from iteration 8 on, which it kept to the end. The peak of 42.0 GB on 10 threads is close
to the 43.0 GB of the first route on 12, so the thread count sets the time more than the memory;
8 threads is the next step down if the machine has to carry anything beside the router.

Sign-off
--------

.. code-block:: text

    PASS  placement    4 of 4 items passed, 40 s
    OPEN  electrical   9 of 13 items passed, 238 s
    OPEN  slack        30 of 36 items passed, 244 s
            fail setup/func/SS: -0.077224 ns (at least 0), u_core.front_step[0]$_SDFF_PP0_/QN to u_core.g_lane[1].u_lane.op_a_im[10]$_SDFF_PP0_/D; 306 of 30715 endpoints miss, by 5.823 ns in all
            fail hold/func/FF: -0.008077 ns (at least 0), trk_latency_last[2]$_DFF_P_/QN to u_core.ls_write_data[63]$_SDFF_PP0_/SI; 4 of 30172 endpoints miss
            fail setup/shift/SS: -5.0065 ns (at least 0), scan_en to u_regfile.cmd_wdata_apb[156]$_DFF_P_/SE; 664 of 45808 endpoints miss
    FAIL  lvs          7 of 8 items passed, 295 s
    PASS  power        4 of 4 items passed, 510 s
    PASS  gatesim      22 of 22 items passed, 588 s
    FAIL  ir           2 of 3 items passed, 732 s
    FAIL  drc          3 of 4 items passed, 809 s
    OPEN  clocks       13 of 16 items passed, 846 s
            fail port_skew/func/SS/clk: 0.053245 ns (at most 0.050863), prb_z[834]$_DFF_P_/CLK at 0.3994, mean 0.4526; 1 of 351 port registers over
            fail slew/func/TT: 164.81 ps (at most 60), u_ingress.u_start.slot_q[2]$_SDFF_PP0_/CLK; 122 of 14875 pins over
    OPEN  routing
            fail rules/Metal_Spacing/M4: 1 in violations.txt: inst:u_core.u_taps.u_macro and u_core.u_ls1.macro_rdata[0] at 243.228 79.944 um
    OPEN  rtl          4 of 6 items passed, 1242 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 43595 (at most 43560)
    SIGNOFF FAIL che (not signed off): 19 passed; failed: ir, drc, lvs, goals; open: rtl, routing, slack, clocks, electrical

ir, drc and lvs passed on their own items and failed only on their pending rows, under which
nothing failed any more; those rows are gone, and the die-area goal has a row of its own, so
every miss of this run now stands in the pending list.

.. list-table:: Before and after, sign-off figures unless marked
   :header-rows: 1

   * - figure
     - e199684
     - this run (dbb4ee9)
   * - routed cells
     - 121,077
     - 106,356
   * - scan-input delay cells (flow)
     - 14,211
     - 1,084
   * - setup, func, SS
     - -149.0 ps, 705 endpoints, TNS -21.9 ns
     - -77.2 ps, 306 endpoints, TNS -5.8 ns
   * - hold, worst mode and corner
     - -52.5 ps (shift, SS, reset bypass)
     - -8.1 ps (FF, 4 scan inputs)
   * - clk insertion delay at SS (own clock_skew)
     - 423.4 to 651.3 ps, skew 227.9 ps
     - 396.7 to 515.6 ps, skew 118.9 ps
   * - port registers from the mean, worst
     - 52.4 ps, 2 over
     - 53.2 ps, 1 over
   * - clock-pin slew at TT
     - 135.0 ps, 117 pins over
     - 164.8 ps, 122 pins over
   * - data slew at SS
     - 491 ps, 311 pins over
     - 364 ps, 27 pins over
   * - router violations / DRC / LVS
     - 7 / 2 markers / 1 short
     - 1 / clean / clean
   * - static IR drop, worst rail
     - 5.69% (VSS)
     - 2.05% (VSS, 14.3 mV)
   * - power, workload at TT
     - 49.72 mW
     - 49.45 mW
   * - idle ratio (own check, TT)
     - 4.04% (first measurement)
     - 3.80%
   * - rtl check
     - 6,440 of 14,725 registers
     - 6,438 of 14,773 registers

Clock tree by branch
--------------------

Both routed designs were measured in one OpenSTA session per corner and design, with that
corner's Liberty only, ``6_final.odb``, ``6_final.spef`` and ``constraints/che_func.sdc``, and
propagated clocks. An arrival is the midpoint of early and late at the pin's active edge, as in
``scripts/clock_skew.tcl``, and the totals match that script's figures above. Registers are
assigned by walking the tree from the ``clk`` port, to the root gate above them and then either
to the fine gates that synthesis inferred or to the ungated tree that the builder roots at a
``clkbuf_regs_*`` buffer. The 12 trunk flops have no gate (reset synchronizer, root-gate enables
with their hold counters, ``core_ready``).

Buffer levels count buffers and inverters from the port, without the gates. The delay chain is
the number of ``delaybuf_*`` buffers on the way to an ungated tree, with the unbranched part in
front of ``clkbuf_regs_*`` in parentheses where it is shorter, since only that part is trimmed by
``flow/clock_chains.tcl``. Where the designs differ in pins, levels or chain, e199684 comes first.
The tree is the same at both corners.

.. list-table:: ``clk`` insertion delay by branch at SS
   :header-rows: 1

   * - branch
     - pins
     - e199684 min / mean / max (ps)
     - skew (ps)
     - dbb4ee9 min / mean / max (ps)
     - skew (ps)
     - buffer levels
     - delay chain
   * - every ``clk`` flop
     - 14,180 / 14,225
     - 423.4 / 487.9 / 651.3
     - 227.9
     - 396.7 / 452.6 / 515.6
     - 118.9
     - 9 to 19 / 7 to 18
     -
   * - trunk, no gate
     - 12
     - 492.2 / 493.5 / 494.9
     - 2.7
     - 470.9 / 472.2 / 473.1
     - 2.2
     - 19 / 18
     - 16 / 15
   * - front end, fine gates
     - 3,678
     - 423.4 / 439.8 / 479.2
     - 55.8
     - 396.7 / 414.7 / 439.2
     - 42.5
     - 10 to 13 / 9 to 11
     -
   * - front end, ungated tree
     - 19
     - 455.1 / 456.7 / 459.1
     - 3.9
     - 432.4 / 434.3 / 436.7
     - 4.3
     - 14 / 13
     - 9 (8) / 8
   * - datapath, fine gates
     - 8,524 / 8,508
     - 433.3 / 502.9 / 591.7
     - 158.4
     - 428.0 / 468.1 / 515.6
     - 87.6
     - 9 to 12
     -
   * - datapath, ungated tree
     - 257
     - 470.0 / 505.8 / 626.3
     - 156.3
     - 442.2 / 480.1 / 513.7
     - 71.5
     - 12 to 13
     - 6
   * - memory, fine gates
     - 704
     - 438.1 / 521.7 / 597.5
     - 159.4
     - 430.9 / 450.6 / 496.3
     - 65.4
     - 10 to 11 / 7 to 9
     -
   * - memory, ungated tree
     - 6
     - 506.9 / 508.7 / 510.2
     - 3.3
     - 461.4 / 463.4 / 466.1
     - 4.6
     - 14 / 11
     - 9 (3) / 6 (1)
   * - always-on, fine gates
     - 882 / 942
     - 469.8 / 509.6 / 651.3
     - 181.5
     - 424.8 / 453.5 / 498.9
     - 74.1
     - 9 to 12 / 8 to 11
     -
   * - always-on, ungated tree
     - 98 / 99
     - 468.4 / 501.2 / 528.8
     - 60.4
     - 445.0 / 467.7 / 501.8
     - 56.9
     - 12 to 13 / 11 to 12
     - 7 (5) / 6 (5)
   * - ``pilot_*`` port registers
     - 120
     - 449.8 / 454.0 / 472.8
     - 23.0
     - 421.2 / 424.0 / 434.0
     - 12.8
     - 11 to 14 / 10 to 13
     -
   * - ``est_*`` port registers
     - 156
     - 435.4 / 473.2 / 505.3
     - 69.9
     - 433.6 / 461.9 / 473.0
     - 39.5
     - 9 to 12
     -
   * - ``tmr_*`` port registers
     - 50
     - 468.4 / 489.0 / 528.8
     - 60.4
     - 445.0 / 458.4 / 470.3
     - 25.3
     - 12 to 13 / 11
     - 7 (5) / 6 (5)
   * - SRAM clock pins
     - 6
     - 392.8 / 423.2 / 472.3
     - 79.5
     - 356.9 / 404.9 / 432.1
     - 75.3
     - 8 to 10 / 5 to 8
     -

.. list-table:: ``clk`` insertion delay by branch at FF
   :header-rows: 1

   * - branch
     - pins
     - e199684 min / mean / max (ps)
     - skew (ps)
     - dbb4ee9 min / mean / max (ps)
     - skew (ps)
   * - every ``clk`` flop
     - 14,180 / 14,225
     - 246.0 / 287.8 / 419.0
     - 173.0
     - 229.5 / 266.2 / 312.8
     - 83.3
   * - trunk, no gate
     - 12
     - 285.8 / 287.6 / 288.4
     - 2.6
     - 274.9 / 275.9 / 276.6
     - 1.7
   * - front end, fine gates
     - 3,678
     - 246.0 / 256.8 / 283.3
     - 37.4
     - 229.5 / 241.8 / 257.4
     - 27.9
   * - front end, ungated tree
     - 19
     - 267.7 / 268.8 / 270.4
     - 2.7
     - 254.0 / 255.4 / 256.9
     - 2.9
   * - datapath, fine gates
     - 8,524 / 8,508
     - 257.0 / 296.7 / 375.2
     - 118.2
     - 251.6 / 276.6 / 300.8
     - 49.2
   * - datapath, ungated tree
     - 257
     - 280.1 / 303.9 / 407.5
     - 127.4
     - 265.3 / 285.4 / 312.8
     - 47.4
   * - memory, fine gates
     - 704
     - 258.1 / 321.1 / 378.8
     - 120.7
     - 249.7 / 264.0 / 309.0
     - 59.3
   * - memory, ungated tree
     - 6
     - 294.7 / 296.0 / 297.1
     - 2.4
     - 263.1 / 264.8 / 267.1
     - 4.0
   * - always-on, fine gates
     - 882 / 942
     - 270.5 / 297.9 / 419.0
     - 148.5
     - 241.5 / 263.2 / 294.5
     - 53.0
   * - always-on, ungated tree
     - 98 / 99
     - 277.2 / 300.2 / 320.1
     - 42.9
     - 264.6 / 280.1 / 304.0
     - 39.4
   * - ``pilot_*`` port registers
     - 120
     - 263.1 / 265.9 / 274.8
     - 11.7
     - 245.0 / 247.4 / 254.9
     - 9.9
   * - ``est_*`` port registers
     - 156
     - 257.9 / 281.4 / 297.9
     - 40.0
     - 259.0 / 274.0 / 280.4
     - 21.4
   * - ``tmr_*`` port registers
     - 50
     - 277.2 / 296.2 / 320.1
     - 42.9
     - 264.6 / 279.2 / 291.9
     - 27.3
   * - SRAM clock pins
     - 6
     - 232.4 / 252.0 / 300.8
     - 68.4
     - 206.6 / 237.3 / 256.6
     - 50.0

In dbb4ee9 every ungated register tree clocks later than the fine-gated registers under its root
gate, by 12.0 to 19.6 ps on the mean at SS (0.7 to 16.9 ps at FF), while in e199684 only the front
end's and the datapath's were later (16.9 and 2.9 ps) and the memory and always-on trees were 13.0
and 8.5 ps earlier. Most of the skew lies inside the fine-gated branches, with the datapath alone
spreading over 87.6 ps at SS in dbb4ee9 (158.4 ps in e199684), and the front end runs about 38 ps
ahead of the mean, which puts the ``pilot_*`` registers 28.6 ps early. The SRAM clock buffers hang
on the memory branch's delay chain, so only its last buffer (three in e199684) is left for
``flow/clock_chains.tcl`` to trim.

Own checks
----------

.. code-block:: text

    PASS scan_shift: 16 chains, 14875 flops, lengths 650 to 949, every pattern out after the chain length
    PASS slvt_share: 7.95% SLVT (8459 of 106356 cells), limit 35%
    PASS utilization: 51.13% placed, start 46.00% of this core (planned 46% within 1)
    FAIL clock_skew SS: 2 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 452.6 ps
    FAIL clock_skew FF: 3 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 266.2 ps
    PASS idle_power: idle standard-cell power 3.80% of full load (1.070 of 28.162 mW at TT), limit 15%

Causes and what follows
-----------------------

The setup misses still launch from the ungated datapath registers, whose tree the builder puts
behind a chain of six delay buffers: the worst path's launch clock arrives at 530.8 ps and its
capture clock at 411.5 ps. At the tree stage those registers sat 25 to 30 ps late on average;
flow/clock_chains.tcl (33f1536) trims such chains to the mean and took setup on the built tree
from -92.3 to -68.8 ps before repair, but was not in this run.

The die came out 0.2 um wider than the frozen outline, because the floorplan still computed the
outline from the synthesized area and the RTL of 4116d9c added 272 cells. ``flow/config.mk`` now
holds the frozen ``DIE_AREA`` and ``CORE_AREA``.

Shift-mode setup failed on ``scan_en`` into the ``pclk`` flops: with ``scan_en`` free in shift and
its 5 ns budget against ``clk``, those paths fell under the crossings' one-period bound. A budget
against ``pclk`` as well, with those paths bounded by the shift period, met setup on this layout
(``signoff run --only sdc,constrained,exceptions,slack``) but failed the sdc check, since the
specification bounds every ``set_max_delay`` by one core period. Shift holds ``scan_en`` at 1 again
from cf7e868, with the reason in the constraints; on this layout that left slack with only the
func-mode setup and the four hold misses, and sdc, constrained and exceptions passed (the same
``--only`` run).

The one router violation sits where LS1 and the taps memory meet in the east column (picture),
at LS1's lowest read-data pin; the first route had one there too. The clock-pin slew misses sit
behind the BUFx2 delay buffers that the tree stage puts in front of early port registers. The
data-slew misses are on the scan-enable tree, whose extracted wires came out slower than the
global route's estimate, and no repair runs on extracted parasitics. The four hold misses are
scan inputs that the 10 ps margin left 8 ps short at FF.

Not run: ``make route-eco``; the post-route repair on extracted parasitics, which does not exist
yet.

.. image:: 2026-12-25-signoff-2.png
