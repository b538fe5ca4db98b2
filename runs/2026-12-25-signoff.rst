Detailed routing to GDS and the first whole sign-off run
========================================================

The flow of e199684 from the placement of ca06e6b (placement's inputs are unchanged since): the
clock tree and global route again, since their hooks now connect the supplies of the cells that
they add (d027ff2), then detailed routing stopped after iteration 5 (``flow/config_drt.mk``),
fill, the final report and the GDS. The run was made with those settings before they were
committed; e199684 is the first commit that holds them without the route repair that 2647d15
had put into the route stage. Every stage ran on 12 threads with the machine to itself.
Then ``signoff run signoff/che.toml -j 12 --record`` on the GDS and database, and the own checks.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - clock tree
     - 8.5 min
     - 2.4 GB
     - 118,057 cells; setup -9.8 ps at SS, hold -48.0 / -51.1 ps at SS / FF before global route
   * - global route
     - 30 min
     - 4.0 GB
     - 121,077 cells, no overflow; setup -111.3 ps at SS, hold +20.3 / +13.7 ps
   * - detailed route
     - 1 h 46 min
     - 43.0 GB
     - 7 violations after iteration 5, no antenna violation, 909,719 um of wire
   * - fill, final report, GDS
     - 9 min
     -
     - setup -149.0 ps at SS (704 endpoints), hold -11.6 ps at FF (16 endpoints, all from
       ``scan_en``, which the flow constraints leave free) and +0.1 ps at SS

The clock tree and global route repeated the figures of the ca06e6b run to the picosecond. The
router, on 12 threads against the 8 of the earlier attempt, took 23 minutes for its first
iteration and converged within six:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 38332.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 6227.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 4642.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 179.
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0198] Complete detail routing.
    Elapsed time: 1:46:24[h:]min:sec. CPU time: user 65694.97 sys 1205.38 (1047%). Peak memory: 44056508KB.

The seven left lie in three places: a clock root net (``clknet_0__096106_``) on VSS with a
neighbouring signal net at (115.9, 98.3) um; another root net against two read-data pins of the
basis memory at (121.1, 118.2) um; and a read-data net of an LS memory against the taps memory's
edge at (243.0, 79.9) um. The root nets carry the tree's double-spacing rule.

The routed database (the flow's final routing picture):

.. image:: 2026-12-25-signoff-routing.png

The cells fill the north and middle of the core and leave the south band and the south-west
corner nearly empty, as the global-route picture of the ca06e6b run showed; the clock trunk runs
north-south in the middle.

Sign-off
--------

The verdict, in the order that the run printed it (notes shortened):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  bench        12 of 12 items passed, 70 s
    PASS  crossings    8 of 8 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  grid         7 of 7 items passed, 288 s
    FAIL  lvs          6 of 7 items passed, 386 s
            fail shorts: 1 shorts: VSS to clknet_0__096106_
    FAIL  electrical   7 of 13 items passed, 426 s
            fail slew/func/SS: 311 pins over; worst _142482_/A 0.4907 ns (at most 0.32), _142472_/B 0.4907 ns (at most 0.32)
            fail slew/func/TT: 67 pins over; worst _142482_/A 0.4372 ns (at most 0.32), _142472_/B 0.4372 ns (at most 0.32)
            fail slew/func/FF: 55 pins over; worst _142482_/A 0.4173 ns (at most 0.32), _142472_/B 0.4173 ns (at most 0.32)
            (the same three in mode shift)
    PASS  parasitics   3 of 3 items passed, 430 s
    FAIL  slack        32 of 36 items passed, 433 s
            fail setup/func/SS: -0.14897 ns (at least 0), u_core.front_step[3]$_SDFF_PP0_/QN to u_core.g_lane[2].u_lane.op_b_re[9]$_SDFF_PP0_/D; 705 of 30625 endpoints miss, by 21.88 ns in all
            fail hold/shift/SS: -0.052481 ns (at least 0), rst_n to u_core_reset_sync.sync_stage0$_DFF_P_/D; 2 of 30084 endpoints miss, by 0.07593 ns in all
            fail hold/shift/TT: -0.041771 ns (at least 0), rst_n to u_core_reset_sync.sync_stage0$_DFF_P_/D; 2 of 30084 endpoints miss, by 0.06691 ns in all
            fail hold/shift/FF: -0.034477 ns (at least 0), rst_n to u_core_reset_sync.sync_stage0$_DFF_P_/D; 2 of 30084 endpoints miss, by 0.05949 ns in all
    PASS  corners      11 of 11 items passed, 433 s
    PASS  macros       19 of 19 items passed, 647 s
    PASS  gatesim      16 of 16 items passed, 654 s
    PASS  power        4 of 4 items passed, 659 s
    FAIL  drc          3 of 4 items passed, 980 s
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (115.81, 98.28) in che, (115.91, 98.28) in che; stock blocks have none
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    FAIL  ir           0 of 2 items passed, 995 s
            fail drop/VSS: 5.6919 % (at most 3), 39.8 mV at u_core.u_taps.u_macro (251.36, 58.704)
            fail drop/VDD: 3.6284 % (at most 3), 25.4 mV at u_core.u_taps.u_macro (251.36, 59.088)
    PASS  exceptions   3 of 3 items passed, 1046 s
    PASS  constrained  19 of 19 items passed, 1047 s
    FAIL  clocks       13 of 16 items passed, 1047 s
            fail port_skew/func/SS/clk: 0.052408 ns (at most 0.050863), est_data[53]$_SDFF_PP0_/CLK at 0.4354, mean 0.4879; 2 of 354 port registers over
            fail slew/func/TT: 135.03 ps (at most 60), u_core.ls_write_data[60]$_SDFF_PP0_/CLK; 117 of 14830 pins over
            fail slew/shift/TT: 135.03 ps (at most 60), u_core.ls_write_data[60]$_SDFF_PP0_/CLK; 117 of 14830 pins over
    PASS  sdc          23 of 23 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 1048 s
    FAIL  routing      4 of 9 items passed, 1358 s
            fail rules/Lef58CutSpacingTable/V4: 1: clknet_0__096209_ and u_core.u_basis.macro_rdata[31] at 121.092 118.164 um
            fail rules/Metal_Spacing/M3: 1: VSS and net15925 at 115.912 98.280 um
            fail rules/Metal_Spacing/M4: 1: inst:u_core.u_taps.u_macro and u_core.u_ls1.macro_rdata[0] at 243.012 79.944 um
            fail rules/Short/M4: 1: VSS and clknet_0__096106_ at 115.860 98.274 um
            fail shorts: 1 shorts: VSS to clknet_0__096106_ on M4 at 115.860 98.274 um
    OPEN  rtl          4 of 6 items passed, 1480 s
            fail registers: 6440 of 14725 registers' next states differ from the RTL
            fail macros: 129 of 767 macro inputs differ from the RTL
    PASS  goals        3 of 3 items passed, 0 s
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL che (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 25 minutes on 12 cores and wrote its figures to ``runs/signoff.csv``, among them
``power_mw=49.716`` (the workload at TT), ``wire_length_um=9.0972e+05``,
``cell_area_um2=16655`` and ``setup_slack_ns=-0.14897``. The mutants drawn gave 26 of 30 caught
(all) and 18 of 20 (control), coverage 99.922% of lines and 99.411% of branches.

With every miss listed in ``signoff/pending`` (eda4277), the same run on the same database and GDS
(``signoff run signoff/che.toml -j 8``, 8 cores, without ``--record``) ends:

.. code-block:: text

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN che (not signed off): 21 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The misses by class, with their causes as far as this run shows them:

- Routing, drc and lvs: the router's last violations above; the short on VSS is both the lvs
  short and the two M4 bends.
- IR drop: the worst point of both rails lies at the taps memory on the east edge (251.4, 58.7
  um), which draws the power that the limits give it. The feed points of ``signoff/che_bumps.toml``
  put the VSS bumps' columns at x = 13.9 to 213.9 um and the VDD bumps' at 38.9 to 238.9 um on
  the 261.9 um wide die, so no VSS feed point lies within 37 um of that memory: the likely
  cause, not yet tried. The check's maps were not read.
- Setup in func mode at SS: -149.0 ps, 705 endpoints. The worst paths start at registers on the
  ungated datapath branch (``clk_dp_regs``), whose clock passes six delay buffers and a 79 ps leaf
  wire and arrives at 615 ps, against 455 ps at the capturing register; the logic from
  ``u_core.front_step`` to the lanes' operand registers takes 972 ps from clock pin to D (the
  flow's final report, which gives the same worst path and slack).
- Hold in shift mode: ``rst_n`` into the core reset synchronizer's first stage, 2 endpoints, -52
  ps at SS. The flow holds ``test_mode`` at 0, so the reset bypass that test mode opens is not
  repaired.
- Clock-pin slew at TT: 117 of 14,830 clock pins over the kit's 60 ps, worst 135 ps, at leaves
  with long wires.
- Port-register skew: two of 354 port registers lie 52.4 ps from the mean arrival, over the
  50.9 ps limit.
- Data slew: 311 pins over Liberty's 320 ps at SS, worst 491 ps behind a BUFx2 with nine loads
  that placement inserted. The global-route hook runs repair_design on global-route
  parasitics; nothing repairs slew on the extracted ones.
- rtl: as on the synthesized netlist; see the README's table.

Own checks on the final database
--------------------------------

``make check-slvt-share check-utilization check-clock-skew check-scan-shift CHECK_THREADS=4``
and ``make xcheck``:

.. code-block:: text

    PASS slvt_share: 7.20% SLVT (8723 of 121077 cells), limit 35%
    PASS utilization: 54.61% placed, start 46.00% of this core (planned 46% within 1)
    FAIL clock_skew SS: 2 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 487.9 ps
    FAIL clock_skew FF: 1 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 287.8 ps
    FAIL clock_skew TT: 1 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 359.7 ps
    PASS scan_shift: 16 chains, 14830 flops, lengths 650 to 946, every pattern out after the chain length
    XCHECK PASS order 2 clk_phase 300.0 pclk_phase 1700.0
    XCHECK PASS order 2 clk_phase 900.0 pclk_phase 4100.0

At SS the LS0 memory's clock leads by 95.0 ps and the taps memory's by 15.6 ps; at FF and TT the
taps memory's clock arrives 13.0 and 3.0 ps after the mean. The idle-power check did not run:
its gate-level workload runs take over two hours at this size.

Route repair
------------

``make route-eco`` (``flow/route_eco.tcl``) then took the seven violations' six signal nets out
and started the router again on the routed database. The router went over the whole die once
more, keeping most of the wires, and after its first iteration (about 20 minutes, 40 GB) it
counted 1,755 violations:

.. code-block:: text

    [INFO FLW-0962] route eco round 1: 7 violations, 6 signal nets to route again.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 1731 violations.
    [INFO DRT-0199]   Number of violations = 1755.
    [INFO DRT-0195] Start 1st optimization iteration.

It was stopped there, since it would not have ended in this session with time left for the
records. A second trial, with one round, repeated the first iteration's count exactly (1,755)
and was 40% into the second iteration after 6 minutes when it too was stopped, for the same
reason. The database and GDS above are the router's, without the repair. The repair is not part
of the route stage until a trial shows it clearing the violations.

Hand-off views
--------------

``make views`` on the final database wrote ``build/views/``: the GDS, the netlist and SPEF, an
abstract LEF (``CLASS BLOCK``, ``SIZE 261.9 BY 166.32``), the func and shift SDC, and a Liberty
model for each corner, each from a session with that corner alone. Clock to ``est_data[0]`` at the
smallest load reads 548.6 ps in the slow model and 324.6 ps in the fast one. The views were not
checked against a top level.
