Clock tree and global route with scan-input delay cells
=======================================================

The placement of cc61119 (the same as the CI placement of 8e0063b: 97,109 cells, -17.9 ps at SS
in the flow constraints) was taken through the clock tree on 8 threads for placement and 12 for
the later stages. New in this run: after the tree's setup repair, every scan input under the
20 ps hold margin gets HB4 delay cells in proportion to its slack (flow/scan_hold.tcl) before
the stock hold repair, which then stops after 1,500 iterations. The clock tree took 17 minutes,
global route with its repair 25.

Flow figures, flow constraints (``scan_en`` and ``test_mode`` free), at each stage's own parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - tree, before repair
     - tree, after repair
     - global route, after repair
   * - setup WNS / TNS, slow
     - -448.0 ps / -2,073 ns
     - -126.6 ps / -447 ns
     - -191.5 ps / -996 ns
   * - hold WNS, slow / fast
     - -133.3 / -84.3 ps
     - -52.1 / -56.1 ps
     - +30.5 / +17.5 ps
   * - failing endpoints, setup / hold
     - 11,591 / 3,696
     - 7,963 / 177
     - 10,851 / 0
   * - cells (buffers)
     - 100,395 (7,704)
     - 117,281 (24,590)
     - 119,515 (26,824)
   * - utilization
     - 50.3%
     - 54.2%
     - 54.6%

The tool's lines:

.. code-block:: text

    [INFO FLW-0953] cts round 0: 11829 scan inputs under the hold margin, worst -133.3 ps.
    [INFO FLW-0953] cts round 1: 0 scan inputs under the hold margin, worst 0.0 ps.
    [INFO FLW-0954] cts: 13585 scan-input delay cells.
    [INFO RSZ-0046] Found 2168 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3296 hold buffers.
    [INFO FLW-0953] grt round 0: 343 scan inputs under the hold margin, worst -33.3 ps.
    [INFO FLW-0954] grt: 353 scan-input delay cells.
    [INFO RSZ-0046] Found 975 endpoints with hold violations.
    [INFO FLW-0951] grt: slow hold  worst      30.5 ps  TNS          0.0 ps
    [INFO FLW-0951] grt: fast hold  worst      17.5 ps  TNS          0.0 ps

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              677548        324519           47.90%             0 /  0 /  0
    M3             1188852        426586           35.88%             0 /  0 /  0
    M4             1002239        401764           40.09%             0 /  0 /  0
    M5             1126188        163707           14.54%             0 /  0 /  0
    M6              811523        207223           25.54%             0 /  0 /  0
    M7              898943         28607            3.18%             0 /  0 /  0
    Total          5705293       1552406           27.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1095941 um

Hold is met at both corners after global route, where the earlier run stalled in hold repair.
The price is cells: 13,938 scan-input delay cells, about one for each flop, since 11,829 of the
14,180 scan inputs sat within 20 ps of their hold limit after the tree.

The flow's setup figure is not the design's. Most of its failing endpoints are paths from
``rst_n`` through the reset synchronizer's test-mode bypass (``rst = test_mode ? !rst_n :
rst_q``) into every register's synchronous reset: with ``test_mode`` free in the flow they are
timed against the one-period bound on ``rst_n``, which after the tree leaves about 450 ps for a
tree of 14,000 loads. The mode constraints hold ``test_mode`` at 0 in ``func``. The same
databases read with the func-mode constraints (OpenSTA on the flow's estimated parasitics, a
probe of this run, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - func mode
     - after the tree
     - after global route
   * - setup WNS / TNS, slow
     - -159.4 ps / -18.7 ns
     - -151.4 ps / -36.0 ns
   * - hold WNS, slow / fast
     - -53.1 / -57.2 ps
     - +30.5 / +17.5 ps
   * - failing endpoints, setup / hold
     - 378 / 352
     - 672 / 0

Worst func-mode setup endpoints after global route, by register group (start -> end, count):

.. code-block:: text

    243 u_core.front_step -> u_core.g_lane
    112 u_core.u_ls.pair -> u_core.ls_write_data
     64 _180548_ -> u_ingress.u_sums.pair_y_q
     46 u_core.u_tree.g_scaled -> u_core.m
     30 u_ingress.u_port.skid_valid -> u_ingress.token_z
     26 u_core.u_command.state -> u_core.u_basis.u_macro

The worst path after the tree, in full: ``u_core.u_ls.pair[0]`` is clocked at 641 ps, 109 ps
after the mean, and ``u_core.ls_write_data[80]`` at 469 ps (slow corner), so the path loses
172 ps to skew on top of its 879 ps of logic:

.. code-block:: text

    23.59  382.27 ^ delaybuf_47_clk/Y (BUFx12_ASAP7_75t_L)       six delay buffers from the root gate
    23.48  405.75 ^ clkbuf_regs_3_clk/Y (BUFx12_ASAP7_75t_L)
    26.20  431.95 ^ clkbuf_0_clk_dp_regs/Y (BUFx12_ASAP7_75t_L)
    43.06  475.01 ^ clkbuf_1_0_0_clk_dp_regs/Y (BUFx12_ASAP7_75t_L)
    53.73  528.74 ^ clkbuf_2_0_0_clk_dp_regs/Y (BUFx12_ASAP7_75t_L)
   112.45  641.18 ^ clkbuf_leaf_0_clk_dp_regs/Y (BUFx12_ASAP7_75t_L)
     0.15  641.33 ^ u_core.u_ls.pair[0]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    76.42  717.75 v u_core.u_ls.pair[0]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     6.73 1596.12 ^ u_core.ls_write_data[80]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
         -159.40   slack (VIOLATED)

The tree builder clocks the ungated registers of the datapath branch (``clk_dp_regs``) through
a chain of six delay buffers that balances them against the gated branches, and their sparse
leaves then take long wires: the leaf above took 112 ps. A probe that took delay buffers out of
each chain whose registers arrive late on average removed 11 of them and gained 21 ps on the
worst path; it was not taken into the flow, since the late registers are single leaves, not
whole chains. Moving such late launch registers to an earlier tap, as the flow does for the
port registers, is the next step for setup.

Detailed routing
----------------

Detailed routing of this database (12 threads) stopped in its first iteration, after 6.5
minutes and 28.6 GB at its peak:

.. code-block:: text

    Failed to find a path between pin u_core.u_basis.u_macro/rd_out[67] and source aps:
    ( 308 451 5 ) (Idx) / ( 119700 120464 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_core.u_basis.macro_rdata\[67\] in worker of routeBox ( 119700 119700 ) ( 123690 123690 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_core.basis_wdata\[28\] in worker of routeBox ( 119700 135660 ) ( 123690 139650 ).
    Error: detail_route.tcl, 54 DRT-0255

The SRAMs' signal pins lie on one edge at the M4 pitch (48 nm), so each must sit on an M4 track:
a pin off the grid can't reach a track past its neighbours. The M4 tracks lie at 12 nm + 48k nm,
and the pins' centres of the basis memory lay 12 nm off them and those of the covariance memory
24 nm off; the other four SRAMs happened to lie on the grid. The macro placement script now moves
each SRAM down by whole rows until every signal pin is on a track (2 rows for the basis memory,
4 for the covariance memory), and stops the flow if no row step mends it.
