ECO of the register file's crossings
====================================

Two faults of the register file's crossings and an untimed ``scan_en`` need changes to the RTL and
the constraints of the laid-out block. The RTL, testbench and constraints of the frozen design stay
as they are, so that ``make`` rebuilds its final database, and the changes form an ECO: a patch
that ``make eco-src`` applies to a copy, and a stage that edits the frozen final database.

The faults
----------

A waiting start was held only while the core side ran a command (``running_q`` of the command
receiver). The APB side launches the second of two posted operations only after the first one's
acknowledge has crossed back, so for several ``clk`` cycles between the two nothing held a start
that waited behind a running symbol. Symbol B could then begin between a basis write and an
initialization posted while A streamed, and either used the state before the second operation
or had its updates overwritten by it. The APB side now keeps a register of its posted and
in-flight operations (``queue_busy``), and the core side holds the start on that level,
synchronized, as well as on ``running_q``.

Each event (start dropped or rejected, pilot or tag error) flipped a toggle on its rising edge,
with no acknowledge. Two flips within about two ``pclk`` periods cancel before the APB side samples
either, so both events were lost from STATUS. Each toggle now stays put until the APB side's last
sample, synchronized back to ``clk``, equals it, and an event that comes meanwhile sets a waiting
bit and is sent next.

``scan_en`` was held at 1 in the shift mode and at 0 in the func mode, so no signed-off mode timed
its transition, although its budget in shift is 0 to 5 ns. The shift mode now times it against
``clk`` at the ``clk`` registers and against ``pclk`` at the ``pclk`` ones; the launch against the
other clock is cut.

Tests
-----

The testbench gains the run ``held_start`` (four cases: a basis write and an initialization posted
50 to 90 cycles into A, in both orders, with B waiting behind A or started after both posts; B's
estimates bit-exact against the model, and B's basis, tracker and covariance words read back) and
an event-pair sweep at the end of the run ``starts`` (rejected starts from idle, dropped starts
behind a waiting one, and two earlier-tag runs, each at spacings of 1 to 6 ``clk`` cycles and 5
phases against ``pclk``). On the frozen RTL both fail::

    ERROR at 17838.8 ns: held_start/01: CTRL 0x00000003 after B's last estimate, the initialization should have run
    ERROR at 18273.8 ns: held_start/01: basis word 4 reads its initialization value, so B's update is lost
    ERROR at 31308.8 ns: two rejected starts 2 clk cycles apart, 2 cycles after a pclk edge: STATUS 0x00000000, bit 11 not set
    ERROR at 46633.8 ns: two dropped starts 2 clk cycles apart, 2 cycles after a pclk edge: STATUS 0x00000001, bit 10 not set

``held_start`` ends in BENCH FAIL with 229 errors (216 estimate mismatches), and ``starts`` with
24 errors: 6 rejected, 4 dropped and 7 tag cases, all at spacings of 2 to 4 cycles. Spacings of 1,
5 and 6 cycles lost no event on these bench clocks, whose phase the sweep moves only in whole
``clk`` cycles. On the patched RTL both pass, and so do seeds 2 to 7 of both runs, which fail on
the frozen RTL every time.

``signoff run signoff/che_eco.toml --only lock,design,bench,mutants,coverage`` on the patched RTL
(commit 5dd8456):

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL (last run)
     - patched RTL
   * - bench runs
     - 11 pass
     - 12 pass (``held_start`` added), 7.4 s of simulation
   * - coverage, lines and branches
     - 100%, 99.71%
     - 100%, 99.71%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same survivors 22 and 100)
   * - figures
     - 2,052 cycles per subband, 72,397 per symbol, tracker latency 28
     - the same

The four-state reset check (``make eco-xcheck``) passes on the patched RTL in all 9 orders and
phases.

Scan enable in shift mode
-------------------------

With the patched shift constraints, OpenSTA on the clock-tree database of the rebuild (placement
parasitics, the clock wires on M5, one session with both corners) times every path from
``scan_en``:

.. list-table::
   :header-rows: 1

   * - paths from ``scan_en``
     - hold at SS
     - hold at FF
     - setup at SS
   * - into ``clk`` registers (worst: ``u_root_gates.hold_fe[0]`` SE)
     - +148.2 ps
     - +80.8 ps
     - +4,482 ps
   * - into ``pclk`` registers and clock gates (worst: ``apb_pready`` SE)
     - +26.5 ps
     - +13.5 ps
     - +4,305 ps

The worst hold of the whole shift mode there, capture paths of test mode included, was +53.2 ps at
SS and +13.5 ps at FF. These are estimates before routing, not sign-off figures. The ECO stage
times the same paths on the final extraction and adds delay cells at the root of the tree until
the worst hold from ``scan_en`` reaches +15 ps at both corners; on these figures that would be one
cell, for the ``pclk`` registers at FF. The first reading forgot ``::clock_tree_built``, so the
port budget counted from the clock's source, not from the mean arrival, and showed -297 ps; the
SDC's helper needs that flag, as the flow's own stages set it.

The ECO's edits, tried before the final database
------------------------------------------------

The frozen final database did not exist on this machine during the session: the rebuild that
makes it had to start from synthesis and was still routing. So the edits were tried on the
rebuild's earlier databases, whose register and gate names are those of the final one.

Synthesis of the patched RTL names 15 new registers and renames the four APB samples of the event
toggles. ``eco/transplant.py`` builds the next state of the 15 new registers and of the four
changed toggles, 46 gates, and the start hold adds one more::

    transplant: 19 registers, 46 gates
    [INFO FLW-1040] eco: 18 cells without loads removed: _158621_ _158739_ _162712_ _162838_ _158617_
    _158619_ _158736_ _158738_ _162709_ _162711_ _162835_ _162837_ _158618_ _158737_ _162710_ hold20838
    _162836_ hold20660
    [INFO FLW-1041] eco: 62 cells added, 91 nets to route again.

On the placed database (``3_4_place_resized.odb``), edited with the same procedures and written
out, sign-off's checks against the synthesized patched RTL gave, with ``-D results`` pointing at
the trial:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv
     - pass, 6 of 6 items, 163 s (scan_en = 0, scan outputs not compared)
   * - crossings
     - pass, 10 of 10 items, with the two new synchronizer entries
   * - structure
     - pass, 6 of 6 items
   * - gatesim
     - pass, 24 of 24 items: the 12 runs on the synthesized patched RTL and on the edited netlist

The whole stage then ran in the flow on the global-route database (``5_1_grt.odb``), with a
placement estimate standing for the final extraction. It showed three faults of the scripts,
mended before the commit that follows: a chain link through a hold buffer was not found, the
worst ``scan_en`` slack was taken from the first path group instead of both groups and both
corners, and ``insert_buffer`` leaves the loads on the net that it is given. After them the worst
``scan_en`` hold there was 13.6 ps, below the 15 ps margin, so the stage asks for one delay
cell; with a forced 60 ps margin it added two HB4 cells and reached 80.6 ps, with setup still at
4,251.6 ps.

Constraint checks of the patched shift mode
--------------------------------------------

``signoff run signoff/che_eco.toml --early`` on the trial's edited global-route database
(``5_2_eco.odb`` of the flow variant ``ecotrial``) passed lock, placement, sdc and exceptions, and
failed constrained on one item::

    FAIL  constrained  18 of 19 items passed, 140 s
            fail crossings/shift: clk to pclk: no bound on the paths to _180885_/SE, _180890_/SE and 663 more;
            pclk to clk: no bound on the paths to _180821_/SE, _180822_/SE and 14443 more
            note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups
            without -allow_paths override it

These are the launches of ``scan_en`` against the other clock, which the shift constraints cut.
With a ``set_max_delay 10000 -ignore_clock_latency`` on them instead, constrained passed and sdc
failed (``fail limits/shift: set_max_delay: 10 (at most 1.01725)``). A bound of one core period
can't hold a 5 ns input delay, so no constraint meets both the port budget and the crossing bound
that the limits give. The false paths stay, each register being timed against its own clock, and
the item stands in ``signoff/pending`` with these figures.

The rebuild on this machine
---------------------------

The machine had no build folder, so ``make final`` started from synthesis at 18:31 on 73a16c2, on
8 threads with the detailed router on 10. Every stage up to the route repair repeated the run of
29e4dd3 and the earlier rebuild: the first detailed route went 35,626, 5,702, 4,061 and on to 0
violations with 1,208,783 vias, and the repair on its extraction began from the same figures::

    [INFO FLW-0951] route_extracted: slow setup worst    -101.9 ps  TNS      -9153.4 ps
    [INFO FLW-0951] route_extracted: fast hold  worst      -3.4 ps  TNS         -3.4 ps
    [INFO FLW-0951] route_extracted: cells 106966 (buffers 14218, clock buffers 2054, SLVT 8.5%), utilization 51.6%

The first route took about 2 h 40 min against 1 h 34 min before, since the trials and two CI runs
above shared the machine with it, under ``choom -n 1000`` so that the kernel would end them first.
The second detailed route was still running at the end of this session.

Not run
-------

The ECO did not run on the frozen final database in this session. It ran there next (runs: ECO
on the final database).

CI and make
-----------

CI on a clean clone with an empty HOME passed on 0d70f74 in 33 min 40 s and on 5b9bd8c in 36 min
50 s. The detailed router of the
rebuild ran on 10 threads beside it, so the time is no measure of CI alone; the frozen bench, the
ECO's function checks and its four-state check passed, as did the flow through placement and its
checks. ``make eco-synth`` then wrote a netlist equal to that of the trial synthesis but for the
source paths in its attributes, and ``eco/transplant.py`` the same edits from it.
