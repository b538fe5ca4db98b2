Placement to detailed routing with SRAM pins on the tracks
==========================================================

The flow of ca06e6b from synthesis: SRAM pins moved onto the M4 tracks (basis memory 2 rows down,
covariance memory 4), and ``test_mode`` held at 0 in the flow constraints. Placement ran on 8
threads (35 minutes), the clock tree and global route on 12 (15 and 25 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree, after repair
     - global route, after repair
   * - setup WNS / TNS, slow, flow constraints
     - -27.3 ps / -0.19 ns
     - -9.8 ps / -0.03 ns
     - -111.3 ps / -13.1 ns
   * - setup WNS / TNS, slow, func mode (probe)
     - not run
     - not run
     - -111.3 ps / -9.3 ns
   * - hold WNS, slow / fast, flow constraints
     - 0 / -14.7 ps
     - -48.0 / -51.1 ps
     - +20.3 / +13.7 ps
   * - hold WNS, slow / fast, func mode (probe)
     - not run
     - not run
     - +20.3 / +2.8 ps
   * - failing endpoints, setup / hold
     - not counted
     - 11 / 63
     - 680 / 0 (func mode 447 / 0)
   * - cells (buffers)
     - 96,963 (5,395)
     - 118,057 (25,401)
     - 121,077 (28,418)
   * - utilization
     - 48.8%
     - 54.3%
     - 54.9%
   * - SLVT share
     - 7.2%
     - 6.7%
     - 7.2%

Holding ``test_mode`` in the flow took the clock tree's setup from -126.6 ps to -9.8 ps after
the same 300 iterations of repair: the repair now works on operating paths. The tool's lines at
global route:

.. code-block:: text

    [INFO FLW-0953] cts round 0: 11815 scan inputs under the hold margin, worst -129.0 ps.
    [INFO FLW-0954] cts: 13389 scan-input delay cells.
    [INFO RSZ-0032] Inserted 3406 hold buffers.
    [INFO FLW-0953] grt round 0: 613 scan inputs under the hold margin, worst -61.7 ps.
    [INFO FLW-0954] grt: 822 scan-input delay cells.
    [INFO RSZ-0046] Found 965 endpoints with hold violations.
    Total          5705542       1568476           27.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1104722 um
    [INFO FLW-0951] grt: clk registers 14180, arrival mean 579.4 ps, from 520.5 to 726.7 ps (slow, late)
    [INFO FLW-0951] grt: port registers of pilot_*   120, from the mean -40.3 to -11.9 ps
    [INFO FLW-0951] grt: port registers of est_*     156, from the mean -53.8 to +30.2 ps
    [INFO FLW-0951] grt: port registers of tmr_*      50, from the mean -23.1 to +52.9 ps
    [INFO FLW-0951] grt: SRAM u_core.u_basis.u_macro                   clock -87.6 ps from the mean
    [INFO FLW-0951] grt: SRAM u_core.u_cov.u_macro                     clock -101.4 ps from the mean
    [INFO FLW-0951] grt: SRAM u_core.u_ls0.u_macro                     clock -104.2 ps from the mean
    [INFO FLW-0951] grt: SRAM u_core.u_ls1.u_macro                     clock -56.7 ps from the mean
    [INFO FLW-0951] grt: SRAM u_core.u_taps.u_macro                    clock -32.6 ps from the mean
    [INFO FLW-0951] grt: SRAM u_core.u_tracker.u_macro                 clock -58.8 ps from the mean

Global route's parasitics cost about 100 ps of setup against the tree's estimate, and spread the
clock arrivals: port registers lie up to 53.8 ps from the mean, over the 30 ps that the
specification allows, and two SRAM clocks lead by more than 90 ps. Worst func-mode setup
endpoints at global route, by register group (start -> end, count):

.. code-block:: text

    104 u_core.front_kind -> u_core.g_lane
    103 u_core.u_ls.pair -> u_core.ls_write_data
     60 u_core.u_command.state -> u_core.u_basis.u_macro
     36 u_ingress.u_port.skid_valid -> u_ingress.token_z
     29 _180548_ -> u_ingress.u_sums.pair_y_q

The global-route database, without the power grid and wires (flow/image.tcl):

.. image:: 2026-12-25-route-grt.png

The placer packed the cells toward the middle at its target density of 0.55 and left a band along
the south edge and the corners nearly empty, so the middle is denser than the 54.6% average.
Spreading the cells over the whole core (a lower target density) is one lever on the detailed
router's violations; it was not tried.

Detailed routing
----------------

The first attempt, on 12 threads with the idle-power check's netlist compile beside it, was
killed by the kernel for want of memory at 70% of its first iteration (35.5 GB for the router).
The second, on 8 threads and alone, needed 38.2 GB at its peak and 36 minutes for the first
iteration:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 27191 violations.
        elapsed time = 00:36:00, memory = 36627.33 (MB).
    [INFO DRT-0199]   Number of violations = 38041.
    [INFO DRT-0267] cpu time = 04:33:50, elapsed time = 00:36:06, memory = 36342.26 (MB), peak = 38236.40 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 28668 violations.
        elapsed time = 00:20:38, memory = 39573.42 (MB).

The second iteration was running at half the first's pace, with 7 GB of the machine's memory
left, when it was stopped: at that rate the router would not have ended in time for a sign-off
run in the same session. Detailed routing of this design wants the machine to itself, on all
its cores (the memory does not grow with the threads: 38 GB on 8 against 35.5 GB at 70% on
12), and about three hours; or fewer cells and pins, since the scan-input delay cells alone add
14,211 cells.

Checks on the global-route database
-----------------------------------

``signoff run --only size,equiv,rtl,structure,crossings,gatesim,placement,macros,grid
-D final=5_1_grt`` on this database (rtl's figures below):

.. code-block:: text

    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  crossings    8 of 8 items passed, 78 s
    FAIL  grid         6 of 7 items passed, 82 s
            fail pins: 48254 supply pins are on no net of their kind (global_connect ties cells that were added late): clkload478/VDD, clkload478/VSS, clkbuf_0__096189_/VDD, clkbuf_0__096189_/VSS, clkload480/VDD and 48249 more
    PASS  macros       19 of 19 items passed, 105 s
    PASS  gatesim      16 of 16 items passed, 264 s

The rtl check's figures on this database:

.. code-block:: text

    FAIL  rtl          4 of 6 items passed, 816 s
            fail registers: 6440 of 14725 registers' next states differ from the RTL: u_core.g_lane[2].u_lane.out_sum_im[0], u_core.u_gain.constant_row[31], u_core.u_gain.constant_row[32], u_core.u_gain.constant_row[33], u_core.u_gain.constant_row[34] and 6435 more
            fail macros: 129 of 767 macro inputs differ from the RTL: u_core.u_ls1.u_macro/addr_in[3], u_core.u_ls1.u_macro/addr_in[4], u_core.u_ls1.u_macro/addr_in[5], u_core.u_ls1.u_macro/addr_in[6], u_core.u_ls0.u_macro/addr_in[3] and 124 more
            note: 223 registers of the RTL have no partner: u_core.u_interp.slot_tag[0][2], u_core.u_interp.slot_last[1][2], u_core.u_interp.slot_last[0][2], u_core.u_tree.shift[1][4], u_core.u_tree.wide[2] and 218 more
            note: 152 registers of the final netlist have no partner: scan_hold_cts_9369, scan_hold_cts_9370, _180544_, scan_hold_cts_2728, _180546_ and 147 more

The same check on earlier databases of this run (``-D final=1_synth`` and ``-D final=2_1_floorplan``)
fails alike: 6,027 of 14,726 registers on the synthesized netlist, with 238 RTL registers without
a partner, and 6,315 on the floorplan's scan-swapped netlist, with 129 macro inputs in both. The
difference therefore lies between the RTL and synthesis, not in the back end, while the bench
passes on the synthesized and global-route netlists. Not yet shown: that it comes from the
registers that synthesis removed or merged, whose RTL partners take start states that the reset
never gives. The ``points.txt`` of each run lists 69 registers that the proof found different and
6,371 that the random runs did not match.

The clock-tree and global-route hooks now run ``global_connect`` after their last legalization
(d027ff2); on this database it leaves no supply pin unconnected, but the fixed hooks have not
run yet.

The project's own checks on the same database (placement parasitics where they need any):

.. code-block:: text

    PASS scan_shift: 16 chains, 14830 flops, lengths 650 to 946, every pattern out after the chain length
    PASS slvt_share: 7.20% SLVT (8723 of 121077 cells), limit 35%
    PASS utilization: 54.61% placed, start 46.00% of this core (planned 46% within 1)
    FAIL clock_skew SS: 2 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 522.6 ps
    FAIL clock_skew FF: 4 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 325.1 ps
    FAIL clock_skew TT: 4 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 396.1 ps

    clock_skew at SS, parasitics estimated from placement
      clk    14180 flops: insertion delay 481.8 to 619.1 ps, mean 522.6, skew 137.4 ps
      pilot_*    120 port registers: 506.2 to 527.4 ps, -16.5 to 4.8 ps from the mean of clk
      est_*    156 port registers: 494.0 to 579.8 ps, -28.6 to 57.2 ps from the mean of clk
      tmr_*     50 port registers: 522.1 to 574.6 ps, -0.5 to 52.0 ps from the mean of clk

The SRAM clocks were set 60 ps ahead on the tree's placement estimate at the slow corner; at the
fast and typical corners the same taps put four of them within 30 ps of the mean. The clock-lead
step would have to judge each corner, or the SRAM clocks take their own buffered branch.
