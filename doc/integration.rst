Integration notes
=================

The modem carries two ``che`` blocks, one per 100 MHz downlink carrier. Each is a flat hard block
with its own clocks, resets, APB slave, scan chains and supply pins, and the two instances share
nothing, so every rule here applies to each of them. The figures come from release 1.0, the
routed design that ``make signoff`` built from a fresh clone of b4cb828, and from the hand-off
views and the power report of that run. That design is not signed off (section Sign-off state).

Views
-----

``make views`` writes the hand-off set into ``build/views/``, and ``make power`` adds the power
report.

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
     - ``CLASS BLOCK``, outline, pins, and obstructions over the die on every layer from M1 to M9
   * - timing models
     - ``che_slow.lib``, ``che_fast.lib``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written from the functional constraints with
       propagated clocks
   * - netlist and parasitics
     - ``che.v``, ``che.spef``
     - the final netlist with its scan chains, and its extracted parasitics
   * - netlist with supplies
     - ``che_pg.v``
     - the same netlist with the ``VDD`` and ``VSS`` pins of the block and of every cell, for
       power-aware simulation and a top-level LVS
   * - constraints
     - ``che_func.sdc``, ``che_shift.sdc``
     - one file per mode, with the port delays referred to the register nearest the mean clock
       arrival
   * - power
     - ``power/che_power.rpt``, ``power/che_power.json``
     - power at idle and at full load, at TT and SS, by group (section Power)

The supply pins of both timing models are ``pg_pin`` groups of the library's voltages, as the LEF
has them. ``make views-check`` reads the views back as a parent would, and ``make signoff`` runs
it. It compares the LEF with the GDS (outline and every pin's label on its layer and within its
shape), reads the netlist, SPEF and each mode's SDC in OpenSTA with the kit's and the SRAMs'
Liberty at SS and fails on any warning, unmatched object or unconstrained endpoint, checks both
timing models against the LEF's pins, requires the fast model's clock-to-output to lie below the
slow one's, and requires the power report. In the ``shift`` mode OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so the scan inputs behind a gate are left
untimed there. The check counts them and fails only on a scan input that no clock reaches.
Sign-off times these paths. A parent that times shift in OpenSTA should know this.

Outline and pins
----------------

The die is 261.90 x 166.32 um (43,559 um²) and the core lies 2.16 um inside every edge (257.58 x
162.00 um). The outline was fixed at RTL freeze, and the flow's configuration sets it in
``DIE_AREA`` and ``CORE_AREA``, so it stays the same from run to run. The release run (b4cb828)
has this outline, and its views give it.

The abstract obstructs every layer up to M9, so the parent routes nothing across the block and
connects only to its pins. Note that in the LEF the obstructions end at y = 165.569 um, which
leaves a 0.75 um strip open along the north edge.

The block has 422 signal pins and no pin on the north edge. Pilots come in from the demapper on
the west edge, estimates leave on the east edge, and the timer, APB, clock, reset and test pins
are on the south edge. Positions are pin centres in um from the die's south-west corner, as the
LEF of the release run has them. The flow keeps every group inside its region of the edge (the
specification, section Pins), while the exact places follow the pin placement of each run.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position (b4cb828)
   * - west
     - ``pilot_valid``, ``pilot_ready``, ``pilot_first``, ``pilot_slot[4:0]``,
       ``pilot_symbol[3:0]``
     - 12
     - M4
     - y 76.6 to 77.7
   * - west
     - ``pilot_data[95:0]``
     - 96
     - 63 on M4, 33 on M6
     - y 30.3 to 59.9
   * - east
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_port[1:0]``, ``est_sc[11:0]``
     - 17
     - M4
     - y 24.2 to 25.7
   * - east
     - ``est_data[127:0]``
     - 128
     - 82 on M4, 46 on M6
     - y 24.1 to 33.6
   * - south
     - ``tmr_*`` (9 ports)
     - 50
     - M5
     - x 66.6 to 71.3
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - M5
     - x 118.1 to 118.2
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
     - x 143.9 to 159.0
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

Under each bump column the flow's grid puts a group of three M9 straps of that rail, each 1.8 um
wide on a 5.8 um pitch, so the group is 13.4 um across and centred on the column. M8 straps of
both rails run every 10 um below them. In the LEF of release 1.0 the ``VSS`` groups span x = 7.16 to
20.56 um and every 50 um from there, and the ``VDD`` groups lie 25 um east of each. One more
``VSS`` strap (x = 257.16 to 258.96 um) lies near the east edge, left from a group whose column
falls off the die.

The sign-off's IR check feeds each rail at points every 2 um along its own M9 straps under each
pad (405 points per rail), taken as ideal supplies. It therefore gives the drop inside the block
alone, and the drop in the package and bumps comes on top of it. The check is static, at the
typical corner (0.7 V), on the power of the testbench's workload in ``func`` (49.50 mW at TT in
release 1.0), with 2.5 mW added for each 256x128 SRAM and 1.5 mW for each other one.

In release 1.0 the block alone drops 2.04% (14.3 mV) on ``VSS``, worst at the tracker memory, and
1.34% (9.4 mV) on ``VDD``, worst at the first LS memory on the west edge. The block therefore
uses about 2.04% of the 3% per rail and leaves the rest, about 0.96% (6.7 mV), to the parent's
grid, bumps and package.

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
     - 14.2 fF
     - 329.4 to 510.2 ps
     - 458.9 ps
     - 204.7 to 334.9 ps
     - 271.2 ps
   * - ``pclk``
     - 200 MHz
     - 100 MHz
     - 16.3 fF
     - 238.9 to 316.9 ps
     - 322.0 ps
     - 148.7 to 209.1 ps
     - 191.8 ps

The insertion delays are the rising-edge clock-tree paths of the Liberty models of release 1.0
(``min_clock_tree_path`` and ``max_clock_tree_path``). The mean is the mean arrival over the flops
(14,225 on ``clk``, 650 on ``pclk``) from our clock-skew check on the same database, which takes
each flop midway between early and late. By that check the ``clk`` flops alone span 405.5 to
549.7 ps at SS and 233.3 to 348.0 ps at FF. No model is written for TT, where the mean on ``clk``
is 338.7 ps.

The port budgets count from that mean, so the parent's tree should balance each instance's
``clk`` pin as a sink at the mean insertion delay rather than at its minimum or maximum. A timing
run at the top level with the Liberty models gets this by itself, since their port arcs include
the block's tree. For example, clock to a rising ``est_data[0]`` at the smallest load (1.44 fF)
is 543.9 ps in the slow model and 321.3 ps in the fast one (release 1.0).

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
     - port registers from the mean, SS (release 1.0)
     - same at FF
   * - ``pilot_*``
     - ``clk``
     - 410 ps, both directions
     - -32.2 to -19.9 ps
     - -22.2 to -12.0 ps
   * - ``est_*``
     - ``clk``
     - 460 ps, both directions
     - -6.2 to +7.5 ps
     - -1.6 to +5.4 ps
   * - ``tmr_*``
     - ``clk``
     - 510 ps, inputs only
     - -22.9 to -9.5 ps
     - -18.5 to -5.5 ps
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
the APB ports, ``presetn`` and chain 15. ``scan_en`` has that budget against ``clk`` at the
``clk`` registers and clock gates and against ``pclk`` at the ``pclk`` ones, so a tester may switch
it anywhere from the shift clock's edge to 5 ns after it. Sign-off allows a port register 5% of the ``clk`` period
(50.9 ps) from the mean. In release 1.0 our clock-skew check finds the 326 registers of the table
within 32.2 ps of the mean at every corner, and the sign-off finds all of its 351 port registers
on ``clk`` within the limit.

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

In test mode (``test_mode`` = 1) each reset goes from its port straight to the registers. The flow
repairs hold on that path in ``shift``, and in release 1.0 no hold path in ``shift`` at SS has
less than 25.1 ps of slack, that one included.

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

``make power`` writes the power report of the routed block into ``build/views/power/``. It takes
the activity of the testbench's workload in ``func`` over a full-load window of sustained traffic
(108,285 to 174,045 ns of the run) and an idle window after it (174,437 to 180,540 ns), with the
extracted parasitics. For release 1.0 it gives, in mW:

.. list-table::
   :header-rows: 1

   * - corner
     - window
     - clock tree
     - registers
     - logic
     - standard cells
     - macros
     - total
   * - TT
     - idle
     - 0.602
     - 0.201
     - 0.254
     - 1.057
     - 0.773
     - 1.830
   * - TT
     - full load
     - 5.249
     - 4.672
     - 18.296
     - 28.217
     - 16.644
     - 44.861
   * - SS
     - idle
     - 0.690
     - 0.527
     - 1.964
     - 3.180
     - 0.773
     - 3.954
   * - SS
     - full load
     - 4.434
     - 4.160
     - 16.305
     - 24.898
     - 16.644
     - 41.542

The standard cells draw 3.74% of their full-load power at idle at TT and 12.77% at SS, against the
limit of 15%. At idle the clock runs only on the always-on branch (99 registers, 316 uW of tree
and 126 uW of registers at TT), the ungated root of ``clk`` (12 registers), the ungated root of
``pclk`` (48 registers) and one small branch (4 registers), while the 222 gated branches with the
other 14,712 registers are stopped and draw 29.9 uW in their tree and 42.6 uW in their registers.
The registers that keep a clock hold the start parameters, the command control and the
crossings, and none of them toggles in the idle window. The macro figures are estimates from the
kit's SRAM Liberty, which has a typical corner only, so the SS rows repeat the TT macro power. The
sign-off's 49.50 mW (section Supplies) is a different figure, the mean over the whole workload
with the fixed SRAM power added.

Scan
----

Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted with ``scan_en`` = 1
and ``test_mode`` = 1 and both clocks at 100 MHz. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``pclk`` flops. The kit's scan flops have only an inverted output, so a chain that holds an odd
number of inversions delivers its bits inverted. The lengths and the polarity are those of the
routed netlist of release 1.0, which our scan-shift check traced and shifted (16 chains, 14,875 flops,
650 to 949 per chain). Both ends of each chain are on the south edge on M5.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out``
     - ``scan_in`` and ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 949
     - inverted
     - 10.67, 10.86
   * - 1
     - ``clk``
     - 948
     - as shifted in
     - 27.80, 28.00
   * - 2
     - ``clk``
     - 948
     - as shifted in
     - 44.99, 45.18
   * - 3
     - ``clk``
     - 949
     - inverted
     - 62.17, 62.36
   * - 4
     - ``clk``
     - 948
     - as shifted in
     - 79.36, 79.55
   * - 5
     - ``clk``
     - 948
     - as shifted in
     - 96.49, 96.68
   * - 6
     - ``clk``
     - 949
     - inverted
     - 113.68, 113.87
   * - 7
     - ``clk``
     - 948
     - as shifted in
     - 130.86, 131.05
   * - 8
     - ``clk``
     - 948
     - as shifted in
     - 148.04, 148.24
   * - 9
     - ``clk``
     - 949
     - inverted
     - 165.18, 165.37
   * - 10
     - ``clk``
     - 948
     - as shifted in
     - 182.36, 182.56
   * - 11
     - ``clk``
     - 948
     - as shifted in
     - 199.55, 199.74
   * - 12
     - ``clk``
     - 949
     - inverted
     - 216.73, 216.92
   * - 13
     - ``clk``
     - 948
     - as shifted in
     - 233.87, 234.06
   * - 14
     - ``clk``
     - 948
     - as shifted in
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

The sign-off run of release 1.0 ended SIGNOFF FAIL: 21 checks passed, two failed and four were
open. routing and goals failed only because the pending list (``signoff/pending``) still held
rows for the router's last violation and the die area, with no miss left under them. The router
ended clean and the die is 43,559 um² against at most 43,560 um², and those rows are gone. IR,
DRC (the deck on 92 of the die's 459 windows) and LVS passed. The open classes are below, and
their figures are on the pending list. Our own checks (scan shift, SLVT share, utilization,
clock skew with the SRAM leads, idle power) and the views read-back passed.

.. list-table::
   :header-rows: 1

   * - class
     - open item
   * - slack
     - setup in ``func`` at SS, -101.9 ps on 418 endpoints, from the ungated datapath registers
       into the lanes; hold at FF, -3.4 ps on one scan input in both modes
   * - clocks
     - 91 clock pins over the 60 ps slew at TT, worst 93.6 ps
   * - electrical
     - 3 pins over the Liberty's 320 ps data slew at SS, worst 335.8 ps
   * - rtl
     - registers and SRAM inputs of the routed netlist that the check can't match to the RTL or
       finds different, while the testbench passes on the synthesized and the routed netlists

The timing models of release 1.0 therefore describe a block that does not yet close 983.04 MHz
at SS.

The latest whole run after the release, on 29e4dd3 (runs: Last repair with clock and far-load
edits), ended SIGNOFF OPEN: 26 checks passed and only rtl is open. Setup is met by 3.9 ps at SS,
hold by 6.1 ps at FF, no clock pin is over 60 ps at TT and no data pin over the Liberty's slew
limit, and the own checks and the views read-back passed. Its views are written by ``make views``
from the committed files; they are not a release, and the rtl check keeps the block from being
signed off. A rebuild of every stage from a clean clone gave the same final database and the same
sign-off figures (runs: Rebuild from a clean clone).

The hand-off after it is the frozen layout with the ECO of the register file's crossings, as run
at b37d9d4 (runs: ECO on the final database). ``make eco-views`` writes its views into ``build/eco/views/`` by the same
rules, with the patched constraints, so its ``che_shift.sdc`` times ``scan_en``. Its sign-off ended
SIGNOFF OPEN with rtl, one data pin at 320.6 ps against the Liberty's 320 ps slew at SS, and the
shift mode's cut launches of ``scan_en`` against the other clock open. Setup is met by 5.6 ps at
SS, hold by 4.9 ps at FF, and ``scan_en`` in shift has at least 100.2 ps of hold at FF and 4.1 ns
of setup at SS against its 0 to 5 ns budget. That layout can still lose from STATUS the events of a
run in consecutive cycles when software clears the bit during the run. The present patch mends it
and the ECO stage now sizes up the drivers of pins close to the slew limit, but the ECO has not yet
been laid out with them, so no views of it exist.
