Integration notes
=================

The modem carries two ``che`` blocks, one per 100 MHz downlink carrier. Each is a flat hard block
with its own clocks, resets, APB slave, scan chains and supply pins, and the two instances share
nothing, so every rule here applies to each of them. The figures come from the routed design of
e199684 and the hand-off views that ``make views`` wrote from it (run record *Detailed routing to
GDS and the first whole sign-off run*). That design is not signed off (section Sign-off state), and
the next routed run will replace every figure marked e199684.

Views
-----

``make views`` writes the hand-off set into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``che.gds``
     - the routed block, with the six SRAMs as empty cells under their macro names, because the
       kit's fakeram macros have no layout
   * - abstract
     - ``che.lef``
     - ``CLASS BLOCK``, outline, pins, and obstructions over the whole die on every layer from M1
       to M9
   * - timing models
     - ``che_slow.lib``, ``che_fast.lib``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written from the functional constraints with
       propagated clocks
   * - netlist and parasitics
     - ``che.v``, ``che.spef``
     - the final netlist with its scan chains, and its extracted parasitics
   * - constraints
     - ``che_func.sdc``, ``che_shift.sdc``
     - one file per mode, with the port delays referred to the register nearest the mean clock
       arrival

The views of e199684 were not checked against a top level.

Outline and pins
----------------

The die is 261.90 x 166.32 um (43,559 um²) and the core lies 2.16 um inside every edge (257.58 x
162.00 um). The outline was fixed at RTL freeze and stays the same from run to run. The abstract
obstructs the whole die on every layer up to M9, so the parent routes nothing across the block and
connects only to its pins.

The block has 422 signal pins and no pin on the north edge. Pilots come in from the demapper on
the west edge, estimates leave on the east edge, and the timer, APB, clock, reset and test pins
are on the south edge. Positions are in um from the die's south-west corner, as the LEF of e199684
has them. The flow keeps every group inside its region of the edge (the specification, section
Pins), while the exact places follow the pin placement of each run.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position (e199684)
   * - west
     - ``pilot_valid``, ``pilot_ready``, ``pilot_first``, ``pilot_slot[4:0]``,
       ``pilot_symbol[3:0]``
     - 12
     - M4
     - y 74.4 to 77.4
   * - west
     - ``pilot_data[95:0]``
     - 96
     - 76 on M4, 20 on M6
     - y 46.3 to 77.7
   * - east
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_port[1:0]``, ``est_sc[11:0]``
     - 17
     - M4
     - y 28.0 to 29.6
   * - east
     - ``est_data[127:0]``
     - 128
     - 65 on M4, 63 on M6
     - y 27.8 to 35.7
   * - south
     - ``tmr_*`` (9 ports)
     - 50
     - M5
     - x 66.6 to 71.4
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - M5
     - x 118.1 to 118.3
   * - south
     - ``clk``
     - 1
     - M5
     - x 131.0
   * - south
     - ``presetn``, ``pclk``
     - 2
     - M5
     - x 131.1 to 131.2
   * - south
     - ``apb_*`` (8 ports)
     - 81
     - M5
     - x 143.9 to 151.8
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - M5
     - x 10.7 to 251.2, in pairs at the chain ends (section Scan)
   * - top
     - ``VDD``, ``VSS``
     - 2
     - M9
     - straps across the die (section Supplies)

Supplies
--------

The block has one supply, ``VDD`` with ``VSS``, and its supply pins are its M9 straps, which run
north to south across the die. The grid is built for the bump model of the specification (section
Power grid and routing layers): each rail's bumps on a 50 um grid, the two rails' grids 25 um
apart, as 16 um pads on M9. Fifteen bumps of each rail lie wholly on the die, with their centres
at these points:

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - ``VSS``
     - 13.86, 63.86, 113.86, 163.86, 213.86
     - 13.86, 63.86, 113.86
     - 15
   * - ``VDD``
     - 38.86, 88.86, 138.86, 188.86, 238.86
     - 38.86, 88.86, 138.86
     - 15

Each instance must be placed so that the chip's bumps of each rail fall on these points, because
the IR figures below hold only for them. A mirrored instance takes its points mirrored with it.

Under each bump column the flow's grid puts a group of M9 straps of that rail, 13.4 um across and
centred on the column, with M8 straps of both rails every 10 um below them. One more ``VSS`` strap
lies near the east edge, left from a group whose column falls off the die. The views of e199684
were made with the earlier grid, which has a single 1.6 um M9 strap on each column (``VSS`` from
x = 13.06 to 14.66 um and every 50 um from there, ``VDD`` 25 um east of each) and M8 straps every
50 um. The LEF of the next routed run will list the groups.

The sign-off's IR check feeds each rail at points every 2 um along its own M9 straps under each
pad, taken as ideal supplies. It therefore gives the drop inside the block alone, and the drop in
the package and bumps comes on top of it. The check is static, at the typical corner (0.7 V), on
the power of the testbench's workload in ``func`` (49.72 mW at TT in e199684), with 2.5 mW added
for each 256x128 SRAM and 1.5 mW for each other one.

The share of the 3% per rail that the block uses is pending the next routed run's figure. In
e199684, with the earlier grid, the block alone dropped 5.69% (39.8 mV) on ``VSS`` and 3.63%
(25.4 mV) on ``VDD``, both at the taps memory on the east edge, which is more than the whole
limit.

Clocks
------

``clk`` runs the core and ``pclk`` the APB side of the register file, and the two are asynchronous
to each other. The constraints use 30 ps setup and 8 ps hold uncertainty with 5% on-chip
variation (the specification, section Clocks and modes).

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - pin load, SS
     - insertion at SS
     - mean at SS
     - insertion at FF
     - mean at FF
   * - ``clk``
     - 983.04 MHz
     - 100 MHz
     - 15.2 fF
     - 339.4 to 614.3 ps
     - 487.9 ps
     - 211.3 to 407.9 ps
     - 287.8 ps
   * - ``pclk``
     - 200 MHz
     - 100 MHz
     - 16.4 fF
     - 219.5 to 328.6 ps
     - 324.0 ps
     - 138.2 to 220.1 ps
     - 193.4 ps

The insertion delays are the rising-edge clock-tree paths of the Liberty models of e199684
(``min_clock_tree_path`` and ``max_clock_tree_path``). The mean is the mean arrival over the flops
(14,180 on ``clk``, 650 on ``pclk``) from our clock-skew check on the same database, which takes
each flop midway between early and late. By that check the ``clk`` flops alone span 423.4 to
651.3 ps at SS and 246.0 to 419.0 ps at FF. No model is written for TT, where the mean on ``clk``
is 359.7 ps.

The port budgets count from that mean, so the parent's tree should balance each instance's
``clk`` pin as a sink at the mean insertion delay rather than at its minimum or maximum. A timing
run at the top level with the Liberty models gets this by itself, since their port arcs include
the block's tree. For example, clock to ``est_data[0]`` at the smallest load is 548.6 ps in the
slow model and 324.6 ps in the fast one (e199684).

Port budgets
~~~~~~~~~~~~

The neighbours abut, so every port with a budget is registered next to its pin. A budget is the
neighbour's part of the cycle, counted from the mean clock arrival at the block's registers: an
input must arrive at the pin within it, and an output leaves that much of the cycle to the parent.
The minimum is zero in both directions. The constraints drive every input with a
BUFx2_ASAP7_75t_L and load every output with 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
     - port registers from the mean, SS (e199684)
     - same at FF
   * - ``pilot_*``
     - ``clk``
     - 410 ps, both directions
     - -38.0 to -15.1 ps
     - -24.7 to -13.0 ps
   * - ``est_*``
     - ``clk``
     - 460 ps, both directions
     - -52.4 to +17.5 ps
     - -29.9 to +10.1 ps
   * - ``tmr_*``
     - ``clk``
     - 510 ps, inputs only
     - -19.5 to +40.9 ps
     - -10.6 to +32.3 ps
   * - ``apb_*``
     - ``pclk``
     - 2.5 ns, both directions
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, and ``pclk`` for chain 15
     - half the period
     -
     -
   * - ``rst_n``, ``presetn``
     - own clock
     - one core period to the first synchronizer stage, no hold check
     -
     -

In ``shift`` every port has 5 ns, half the 10 ns period, against ``clk``, or against ``pclk`` for
the APB ports, ``presetn`` and chain 15. Sign-off allows a port register 5% of the ``clk`` period
(50.9 ps) from the mean. In e199684 two of the 354 port registers lie further out at SS, the worst
(``est_data[53]``) 52.4 ps early, and this is one of the open items.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side of the register file. Both are active low,
asserted asynchronously and released inside the block through a two-stage synchronizer and a
distribution register in their own clock, and every register resets synchronously. Either reset
can be asserted alone at any time while the other domain keeps working (*Furka-CHE interface*,
section Resets). The minimum lengths are derived in the specification, section Resets,
and hold in both modes.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - in ``func``
     - in ``shift``
     - at the ports
   * - ``rst_n``
     - the core
     - 32 ``clk`` plus 4 ``pclk`` cycles
     - 52.6 ns
     - 360 ns
     - ``pilot_ready`` and ``est_valid`` low at the latest from the sixth ``clk`` edge after the
       fall
   * - ``presetn``
     - the APB side
     - 8 ``pclk`` plus 8 ``clk`` cycles
     - 48.1 ns
     - 160 ns
     - ``apb_pready`` low at the latest from the fourth ``pclk`` edge after the fall

After ``rst_n`` rises, the block takes a symbol start from the fifth ``clk`` edge on.

At power-up ``rst_n`` must be asserted no later than ``presetn``. Asserting both together, or
``rst_n`` first, is correct, and so is releasing ``presetn`` first. The reason is the always-on
branch of the ``clk`` tree. The core side of the crossings runs on it, and its gate enable is first
set by the core reset. With ``presetn`` asserted first and ``rst_n`` only later, the core is
unreset and random until ``rst_n`` arrives. It then can't return its toggles to zero for the APB
reset, and it can raise events that set sticky bits on the APB side.

The testbench shows this on the RTL of 5bb7fd8. The run ``+test=power_up +presetn_first`` from a
random start state (``+verilator+rand+reset+2 +verilator+seed+4``) reads STATUS as 0x7000 just
after the APB reset, with ``pilot_error`` and ``tag_error`` set. The third bit set there,
``core_reset``, is expected, since the core is still in reset. Seed 4 was the only one of seeds 1 to 20 to fail
with ``+presetn_first``. Without it, the run asserts both resets together at power-up and
``rst_n`` first after random traffic, releases ``presetn`` first both times, and passed on all 20
seeds. So the rule stays. A reset controller that asserts both from one power-on reset meets it.

In test mode (``test_mode`` = 1) each reset goes from its port straight to the registers. In
e199684 hold in ``shift`` misses by 52.5 ps at SS from ``rst_n`` into the core reset
synchronizer's first stage, because the flow does not yet repair that path.

Registers and bring-up
----------------------

The APB slave has a 12-bit address and 32-bit data on ``pclk``, with no wait states, and answers
an unmapped address with ``apb_pslverr``. Its register map is in *Furka-CHE interface*, section
Registers, and the posted SRAM commands and the CONFIG handshake in its sections Indirect memory
access and Configuration. ID reads 0x43484503, since the block is built with three lanes. Software
brings an instance up as follows:

1. Release both resets and clear ``STATUS.core_reset``.
2. Write ``CTRL.init`` and wait until it reads 0. This sets the tracker, basis and covariance
   state of all 35 subbands.
3. Load the 256 interpolation filters into the taps memory. For each filter write MEM_ADDR
   (memory 3), MEM_WDATA0 and MEM_WDATA1, then MEM_CMD = 2, and wait until ``STATUS.cmd_busy``
   is 0.
4. Write CONFIG (``cov_k``, ``track_kt``, ``tap_set``) and wait until ``STATUS.cfg_busy`` is 0.
5. Set ``CTRL.enable``. The block now takes starts from the modem timer.

After a core reset alone, a command that was still pending ends with ``cmd_done`` and
``cmd_failed`` both set, and software must post it again.

Power
-----

``make power`` writes the power report of the routed block, at idle and at full load from the
testbench's workload, into ``build/views/`` beside the other views. Its figures are given with the
release run.

Scan
----

Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted with ``scan_en`` = 1
and ``test_mode`` = 1 and both clocks at 100 MHz. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``pclk`` flops. The kit's scan flops have only an inverted output, so a chain that holds an odd
number of inversions delivers its bits inverted. The lengths and the polarity are those of the
routed netlist of e199684, which our scan-shift check traced and shifted (16 chains, 14,830 flops).
Both ends of each chain are on the south edge on M5.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out``
     - ``scan_in`` and ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 946
     - as shifted in
     - 10.67, 10.86
   * - 1
     - ``clk``
     - 945
     - inverted
     - 27.80, 28.00
   * - 2
     - ``clk``
     - 945
     - inverted
     - 44.99, 45.18
   * - 3
     - ``clk``
     - 946
     - as shifted in
     - 62.17, 62.36
   * - 4
     - ``clk``
     - 945
     - inverted
     - 79.36, 79.55
   * - 5
     - ``clk``
     - 945
     - inverted
     - 96.49, 96.68
   * - 6
     - ``clk``
     - 946
     - as shifted in
     - 113.68, 113.87
   * - 7
     - ``clk``
     - 945
     - inverted
     - 130.86, 131.05
   * - 8
     - ``clk``
     - 945
     - inverted
     - 148.04, 148.24
   * - 9
     - ``clk``
     - 946
     - as shifted in
     - 165.18, 165.37
   * - 10
     - ``clk``
     - 945
     - inverted
     - 182.36, 182.56
   * - 11
     - ``clk``
     - 945
     - inverted
     - 199.55, 199.74
   * - 12
     - ``clk``
     - 946
     - as shifted in
     - 216.73, 216.92
   * - 13
     - ``clk``
     - 945
     - inverted
     - 233.87, 234.06
   * - 14
     - ``clk``
     - 945
     - inverted
     - 251.05, 251.24
   * - 15
     - ``pclk``
     - 650
     - as shifted in
     - 213.28, 213.47

What is estimated
-----------------

The kit's SRAM macros come with typical-only timing views and abstract views, so three kinds of
figure are estimates:

- Timing on every path through an SRAM, the port arcs of the Liberty models included. The
  constraints give the SRAMs a 10% derate against 5% for the cells.
- Power and IR drop. The SRAMs draw only what their Liberty states plus the 2.5 mW or 1.5 mW added
  for each, and the workload's activity comes from a simulation without cell delays, which leaves
  glitches out.
- DRC and LVS inside the SRAMs' outlines. The macros have no layout, and the checks take them as
  their LEF pins.

Sign-off state
--------------

The last whole sign-off run, on the routed design of e199684, ended SIGNOFF FAIL: 20 checks passed,
seven failed and the rtl check was open. With every miss on the pending list of the sign-off
configuration (``signoff/pending``) the same run ends SIGNOFF OPEN. The open classes, all from
e199684:

.. list-table::
   :header-rows: 1

   * - class
     - open item
   * - routing, drc, lvs
     - the router's last violations, among them a clock root net shorted to ``VSS``, which is also
       the LVS short and the two M4 markers of the DRC
   * - slack
     - setup in ``func`` at SS, -149.0 ps on 705 endpoints, and hold in ``shift`` at SS, -52.5 ps
       on ``rst_n`` through the test-mode bypass
   * - clocks
     - 117 of 14,830 clock pins over the 60 ps slew at TT, and two port registers more than
       50.9 ps from the mean at SS (worst 52.4 ps)
   * - electrical
     - 311 pins over the Liberty's 320 ps data slew at SS
   * - ir
     - 5.69% on ``VSS`` and 3.63% on ``VDD`` against 3%
   * - rtl
     - 6,440 of 14,725 registers and 129 SRAM inputs of the routed netlist whose next states
       differ from the RTL in the check, while the testbench passes on the synthesized and the
       routed netlists
   * - our own checks
     - the idle power ratio, not measured, and two of the six SRAM clocks outside their 30 to 90 ps
       lead at SS

So the timing models of e199684 describe a block that does not yet close 983.04 MHz at SS, and
its GDS is not clean.
