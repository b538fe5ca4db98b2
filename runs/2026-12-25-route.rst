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
