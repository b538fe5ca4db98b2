Release 1.0
===========

The release run started from a fresh clone of b4cb828 with an empty ``build/`` and ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, floorplan, placement, clock tree, global and
detailed routing, fill, final report and GDS, the bump feed points, the four-state reset check,
the whole ``signoff run signoff/che.toml -j 8 --record``, the own checks, the hand-off views with
the power report, and the views read-back. Placement and the tree stage used 8 threads and the
router 10. Synthesis to GDS took 3 h 4 min, the sign-off run 34 min on 8 cores, and the whole
target 3 h 54 min. The hand-off views were built by ``make views`` in the same clone while the
sign-off run went on, so that ``make signoff`` found them current when it reached them. The power
report and the read-back ran inside ``make signoff``.

Against the routed design of dbb4ee9 it adds the frozen outline, the trimmed balancing chains in
front of the ungated register trees, the taps memory one halo below LS buffer 1, BUFx4f delay
buffers in front of early port registers, scan-input hold margins of 10 ps within a leaf net and
20 ps across, a second slew repair after the global-route timing passes, and the views read-back.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis
     - 6 min
     - 0.7 GB
     - 99,448 cells
   * - floorplan and placement, with their checks and reports
     - 27 min
     - 2.0 GB
     - die 261.900 x 166.320 um (43,559 um²), 97,147 placed cells, utilization 48.8%, floorplan
       check 133 of 133
   * - clock tree
     - 9 min
     - 2.5 GB
     - 105,623 cells; 1,874 scan-input delay cells (12,421 of 14,875 scan inputs launched from
       their own leaf net)
   * - global route
     - 20 min
     - 4.2 GB
     - 106,966 cells, no overflow; setup -47.1 ps at SS (488 endpoints), hold +12.0 / +8.7 ps at
       SS / FF, 8 pins over Liberty's slew limit
   * - detailed route
     - 1 h 51 min
     - 41.7 GB
     - 0 violations after iteration 4 (35,626, 5,702, 4,061, 157, 0), 925,266 um of wire
   * - fill, final report, GDS
     - 10 min
     - 5.0 GB
     - setup -101.9 ps at SS (418 endpoints); hold at FF misses on 4 endpoints, worst -5.2 ps
       from ``scan_en``, which the flow's constraints leave free, and -3.4 ps on one scan input

Sign-off
--------

.. code-block:: text

    PASS  placement    4 of 4 items passed, 43 s
    OPEN  electrical   11 of 13 items passed, 362 s
            fail slew/func/SS: 3 pins over; worst u_regfile.cmd_address_apb[8]$_DFF_P_/SI 0.3358 ns (at most 0.32), _161235_/C1 0.3358 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 364 s
            fail setup/func/SS: -0.10193 ns (at least 0), u_core.front_step[1]$_SDFF_PP0_/QN to u_core.g_lane[0].u_lane.op_a_re[13]$_SDFF_PP0_/D; 418 of 30715 endpoints miss, by 9.153 ns in all
            fail hold/func/FF: -0.003439 ns (at least 0), u_ingress.u_turn.fill_z[1151]$_DFF_P_/QN to u_core.front_round[0]$_SDFF_PP0_/SI; 1 of 30172 endpoints miss
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  gatesim      22 of 22 items passed, 835 s
    PASS  power        4 of 4 items passed, 914 s
    OPEN  clocks       14 of 16 items passed, 1104 s
            fail slew/func/TT: 93.59 ps (at most 60), u_core.ls_write_data[70]$_SDFF_PP0_/CLK; 91 of 14875 pins over
    FAIL  routing      6 of 7 items passed, 1110 s
            fail pending/*: nothing fails under the pending row che:routing: remove the row
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1433 s
    OPEN  rtl          4 of 6 items passed, 2044 s
            fail registers: 5886 of 14784 registers' next states differ from the RTL
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row che:goals:die_area_um2: remove the row
    SIGNOFF FAIL che (not signed off): 21 passed; failed: routing, goals; open: rtl, slack, clocks, electrical

routing and goals failed only on their pending rows. The router ended clean, so the spacing
violation between LS buffer 1 and the taps memory is gone with the halo between them, and the die
is 43,559 um² against at most 43,560. Both rows are now removed, so the same layout would leave
only open items.

The setup miss grew, from -77.2 to -101.9 ps. The worst paths still start at ``front_step`` and
the other registers of the builder's ungated datapath tree. The balancing chain in front of that
tree lost one buffer at the tree stage (+28.2 to +5.2 ps from the mean on the placement
estimate), but in the routed tree the branch buffer ``clkbuf_2_0__f_clk_dp_regs`` drives eight
leaves over long wires, and one of them is reached over 65 ps of wire at 202 ps of slew. The
launching register clocks at 575.4 ps and the capturing one at 450.6 ps (final report, SS), and
``front_step`` then fans out through four placement buffers to about 130 loads in all three
lanes. The fix belongs in the tree of the ungated registers (or in a fine gate for them) and in
per-lane copies of the operand-select registers, and neither is made yet.

.. code-block:: text

    clkbuf_2_0__f_clk_dp_regs/Y (BUFx12_ASAP7_75t_L)   8  60.27 fF  slew  68.79  42.39  450.64 ^
    clkbuf_leaf_0_clk_dp_regs/A (BUFx12_ASAP7_75t_L)              slew 201.97  65.24  515.88 ^
    clkbuf_leaf_0_clk_dp_regs/Y (BUFx12_ASAP7_75t_L)   8   7.83 fF  slew  25.72  58.63  574.51 ^
    u_core.front_step[1]$_SDFF_PP0_/CLK                                             575.43 ^

.. list-table:: Before and after, sign-off figures unless marked
   :header-rows: 1

   * - figure
     - dbb4ee9
     - release 1.0 (b4cb828)
   * - die area
     - 43,595 um²
     - 43,559 um²
   * - routed cells
     - 106,356
     - 106,966
   * - scan-input delay cells (flow, tree and global route)
     - 979 and 105
     - 1,874 and 116
   * - router violations after its last iteration
     - 1 (iteration 20)
     - 0 (iteration 4)
   * - setup, func, SS
     - -77.2 ps, 306 endpoints, TNS -5.8 ns
     - -101.9 ps, 418 endpoints, TNS -9.2 ns
   * - hold, worst mode and corner
     - -8.1 ps (FF, 4 scan inputs)
     - -3.4 ps (FF, 1 scan input)
   * - port registers from the mean, worst at SS
     - 53.2 ps, 1 over 50.9 ps
     - none over
   * - clock-pin slew at TT
     - 164.8 ps, 122 pins over
     - 93.6 ps, 91 pins over
   * - data slew at SS
     - 364 ps, 27 pins over
     - 335.8 ps, 3 pins over
   * - static IR drop, worst rail
     - 2.05% (VSS, 14.3 mV)
     - 2.04% (VSS, 14.3 mV)
   * - power, workload at TT
     - 49.45 mW
     - 49.50 mW
   * - rtl check
     - 6,438 of 14,773 registers, 129 macro inputs
     - 5,886 of 14,784 registers, 117 macro inputs
   * - sign-off verdict
     - FAIL (open: rtl, routing, slack, clocks, electrical)
     - FAIL (open: rtl, slack, clocks, electrical; the rest on removed rows)

Own checks, views and power
---------------------------

.. code-block:: text

    PASS scan_shift: 16 chains, 14875 flops, lengths 650 to 949, every pattern out after the chain length
    PASS slvt_share: 8.46% SLVT (9049 of 106966 cells), limit 35%
    PASS utilization: 51.33% placed, start 46.04% of this core (planned 46% within 1)
    PASS clock_skew SS: 0 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 458.9 ps
    PASS clock_skew FF: 0 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 271.2 ps
    PASS clock_skew TT: 0 of 6 SRAM clocks outside 30 to 90 ps ahead of the mean arrival 338.7 ps
    PASS idle_power: idle standard-cell power 3.74% of full load (1.057 of 28.217 mW at TT), limit 15%

The SRAM clock leads, which failed at every corner in dbb4ee9, now lie within the window: 34.9 to
76.6 ps at SS, 33.0 to 54.3 ps at TT and 30.5 to 45.6 ps at FF, where LS buffer 1 is at the edge.
The ``clk`` flops span 405.5 to 549.7 ps at SS (mean 458.9 ps), wider than the 396.7 to 515.6 ps
of dbb4ee9.

The views read-back passed. The power report was written from the checkout marked dirty, because
``--record`` had just rewritten ``runs/signoff.csv`` in it.

.. code-block:: text

    ok   die boundary (0,0;261.9,166.32) equals the LEF SIZE 261.9 BY 166.32
    ok   424 of 424 LEF pins (2 supply: VDD, VSS) have a label on the pin's layer within its shape
    ok   fast clock-to-output below slow on 144 of 144 est_* outputs   (worst 832.9 slow, 456.5 fast ps)
    ok   func: no warning or error from libraries, netlist, SPEF or SDC
         func endpoints: 0 unconstrained
         shift endpoints: 18684 unconstrained, 14799 of them scan inputs, 0 of those with no clock
    ok   che_pg.v: module che has the supply ports VDD and VSS
    PASS views_check: every view agrees

    corner window clock tree  registers      logic  std cells     macros      total  (mW)
    TT     idle        0.602      0.201      0.254      1.057      0.773      1.830
    TT     load        5.249      4.672     18.296     28.217     16.644     44.861
    SS     idle        0.690      0.527      1.964      3.180      0.773      3.954
    SS     load        4.434      4.160     16.305     24.898     16.644     41.542

``make views-check-selftest`` then renamed one LEF pin (``est_valid``) and one constrained port
(``pilot_valid``) in copies of these views, and the check failed on both, as it must:

.. code-block:: text

    FAIL 423 of 424 LEF pins (2 supply: VDD, VSS) have a label on the pin's layer within its shape: est_valid_renamed (LEF ['M4'], GDS none)
    FAIL func: no warning or error from libraries, netlist, SPEF or SDC: Warning 366: che_func.sdc line 324, port 'pilot_valid_missing' not found. ...
    FAIL views_check: 5 failed

In ``shift`` OpenSTA leaves the scan inputs behind clock gates untimed, since the gates' test
enable is held at 1; the check counts them and fails only where no clock reaches a scan input.

Not run or left open
--------------------

- No repair runs on the extracted parasitics, so the last slew and hold misses stay.
- The setup miss is not mended: the ungated register tree and the fan-out of ``front_step`` are
  named above as its cause, and no change to either has been made or run.
- The rtl check is open as before (``signoff/pending``).
- CI ran on 670cc27 (40 min, passed). b4cb828 changes the tree-stage scripts and adds one setting
  that CI's flow through placement does not use, and later commits change documents and records.
- ``make signoff`` ended with status 2, because the sign-off run failed; the own checks, the views,
  the power report and the read-back all passed.

Attempts before this run
------------------------

Two earlier starts of the same release build stopped before routing. The first, of 78da6be, was
stopped after the floorplan to add the views read-back to ``make signoff``. The second, of
670cc27, stopped at the end of the clock-tree stage with ``domain error: argument not in valid
range`` in the stage summary. The shift constraints hold ``scan_en`` at 1 since cf7e868, and the
flow's constraints, read again after the shift hold repair, leave ``scan_en`` free, so its case
value stayed. OpenSTA then passed no clock edge through the fine gates, and a register's infinite
arrival met the mean. The hold repair in shift now clears both case values before the flow's
constraints come back (b4cb828).

That stage had already shown the first figures of the chain trim, the port-register buffers and
the scan-input margin:

.. code-block:: text

    [INFO FLW-0985] Register tree clkbuf_regs_3_clk: 257 registers +28.2 ps from the mean, 1 delay buffers removed, 0 added, now +5.2 ps.
    [INFO FLW-0985] Register tree clkbuf_regs_2_clk: 19 registers +17.7 ps from the mean, 1 delay buffers removed, 0 added, now -5.5 ps.
    [INFO FLW-0985] Register tree clkbuf_regs_0_clk: 12 registers +19.0 ps from the mean, 1 delay buffers removed, 0 added, now -4.3 ps.
    [INFO FLW-0944] Port registers: 326, 17 delay buffers, 1 moved up, from the mean -11.6 to +10.1 ps, 0 outside 15 ps.
    [INFO FLW-0951] cts_before_repair: clk registers 14225, arrival mean 506.1 ps, from 463.0 to 554.7 ps (slow, late)
    [INFO FLW-0953] cts round 0: 9381 scan inputs under the hold margin, worst -90.3 ps.
    [INFO FLW-0954] cts: 9633 scan-input delay cells.

A 20 ps margin on every scan input took 9,633 delay cells, against 979 at 10 ps in dbb4ee9. The
four scan inputs that missed hold at sign-off of dbb4ee9 each stepped between leaf groups of
different gates, and on that tree 12,000 of the 14,875 scan inputs are launched from their own
leaf net, where the skew is nearly zero. b4cb828 therefore keeps 10 ps on those and gives 20 ps
to the rest.
