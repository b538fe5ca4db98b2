# Furka-CHE channel estimator (`che`)

`che` is the DMRS channel estimator for one 100 MHz downlink carrier of a four-antenna handset
modem. It strips the pilots' QPSK sequence, projects every pilot vector off a tracked rank-2
interferer subspace (PAST), keeps a residual covariance for each subband, and interpolates
least-squares estimates of up to four serving ports to every subcarrier with 4-tap MMSE filters.
It is one flat block on the ASAP7 kit at 983.04 MHz with six SRAM macros, an APB register file
on its own 200 MHz clock, and full scan.

![che after the ECO, final database with fill](doc/layout.png)

The block is **not signed off**. The hand-off is the frozen layout with the ECO of `eco/` as run
at b37d9d4 (section ECO), and its whole sign-off run gives **SIGNOFF OPEN** with three items open in
`signoff/pending`: the rtl check (a `tool:` row), one data pin 0.6 ps over the slew limit at SS,
and the shift mode's cut launches of `scan_en` against the other clock, which the limits allow no
bound that would hold the 5 ns input budget. Setup is met (+5.6 ps at SS), hold is met at every
corner (+4.9 ps at FF), `scan_en` is timed in shift (hold +100.2 ps at FF), and no clock pin is
over 60 ps at TT (worst 49.8 ps). The own checks, the hand-off views in `build/eco/views` and
their read-back pass (runs: ECO on the final database).

The ECO mends two crossing faults of the frozen RTL's register file and times `scan_en` in shift
mode. In the frozen design a waiting symbol can begin between a command and an initialization that
were both posted while the running one streamed, and two events of one kind a few cycles apart
can both be lost from STATUS. The frozen RTL of `rtl/` stays as it is, so that `make` rebuilds the
frozen final database, and its own sign-off gives SIGNOFF OPEN with only the rtl check open.
The present patch also keeps the events of a run in consecutive cycles across a STATUS clear, which
the layout of b37d9d4 can lose, and the ECO stage sizes up the drivers of pins close to the slew
limit. The ECO has not yet been laid out with them (section ECO).

The frozen design's figures come from the run of 29e4dd3 (runs: Last repair with clock and far-load
edits), on which the default flow ends. Its last repair puts a repeater on the long clock wire behind the
worst paths' launch, moves leaf clock buffers among their registers, buffers the far loads of the
nets still over the slew limit, times each round on estimates of the changed nets, and routes the
design again from its guides. That run started from the swapped second route of 2a9037e, so a
rebuild of every stage from a clean clone with an empty `build/` followed (runs: Rebuild from a
clean clone). It wrote the same final database and gave SIGNOFF OPEN with 26 checks passed and only
rtl open (the lock check has nothing to compare in a clone's folder), with the same sign-off
figures but the simulator's wall time. The final stage ran again at 7342af0, whose final report
now times the func mode, and wrote the same final database; `make signoff` in the repository at
a0aa50c then gave SIGNOFF OPEN with 27 checks passed, the lock check among them, and only rtl
open (runs: Final report in the
functional mode, and a shorter CI).

Release 1.0 is b4cb828: from a fresh clone with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record` rebuilt every stage to GDS, ran the whole `signoff run`, the own checks,
the hand-off views with the power report and the views read-back (runs: Release 1.0). Its
sign-off run gave SIGNOFF FAIL, with rtl, slack, clocks and electrical open.
The table gives each target against the release, the frozen design and the ECO.

| target | specification | release 1.0 (b4cb828) | last repair with clock and far-load edits (29e4dd3; default flow; equal in the rebuild from a clean clone and after the final stage of 7342af0) | ECO of the register file's crossings on the rebuilt frozen final database (run of b37d9d4; hand-off) | check |
| --- | --- | --- | --- | --- | --- |
| lanes | 3 to 6 | 3 | 3 | 3 | bench workload |
| cycles per subband, scaled to 4 lanes | at most 2,400 | 1,539 (2,052 at 3 lanes) | 1,539 (2,052 at 3 lanes) | 1,539 (2,052 at 3 lanes) | signoff goals |
| cycles per 273-PRB symbol, scaled to 4 lanes | at most 84,000 | 54,298 (72,397 at 3 lanes) | 54,298 (72,397 at 3 lanes) | 54,298 (72,397 at 3 lanes) | signoff goals |
| tracker update latency | at most 32 cycles | 28 | 28 | 28 | signoff goals |
| cells | about 100,000 synthesized at 3 lanes (corrected from 48,000 placed, specification, section Size) | 99,448 synthesized, 106,966 routed | 99,442 synthesized, 107,324 routed | 100,341 synthesized (patched RTL), 107,369 routed | signoff size |
| die area | at most 43,560 um² (outline of the RTL freeze) | 43,559 um² (261.90 x 166.32 um) | 43,559 um² | 43,559 um² | signoff goals |
| setup WNS, func mode, SS | met | -101.9 ps, 418 endpoints, TNS -9.2 ns | met: +3.9 ps | met: +5.6 ps | signoff slack |
| hold WNS, every mode and corner | met | -3.4 ps at FF on 1 scan input (func and shift) | met: +6.1 ps at FF, +14.2 ps at TT, +24.6 ps at SS (func and shift) | met: +4.9 ps at FF, +14.1 ps at TT, +24.4 ps at SS (func and shift); `scan_en` in shift +100.2 ps at FF, +201.6 ps at SS | signoff slack |
| setup, shift mode | met | met | met | met, `scan_en` timed (+4,138 ps at SS) | signoff slack |
| port registers from the mean clock arrival | 5% of the period | within 50.9 ps at every corner | within 39.3 ps at SS, 29.4 at TT, 24.1 at FF | within 39.4 ps at SS, 29.4 at TT, 24.1 at FF | signoff clocks |
| clock-pin slew at TT | at most 60 ps | 93.6 ps, 91 of 14,875 pins over | met: 50.6 ps, 0 of 14,875 pins over | met: 49.8 ps, 0 of 14,890 pins over | signoff clocks |
| data slew | Liberty's 320 ps | 335.8 ps at SS, 3 pins over | met: 299.9 ps at SS, 0 pins over | 320.6 ps at SS, 1 pin over (pending row); 296.8 ps at TT, 294.1 ps at FF | signoff electrical |
| SRAM clocks ahead of their registers | about 60 ps (own check: 30 to 90 at each corner) | SS 34.9 to 76.6 ps, TT 33.0 to 54.3, FF 30.5 to 45.6 (pass) | SS 35.0 to 74.0 ps, TT 34.4 to 51.7, FF 32.2 to 39.4 (pass) | SS 35.7 to 73.9 ps, TT 35.0 to 51.6, FF 32.6 to 39.6 (pass) | own clock_skew |
| clock insertion delay, skew at SS | about 410 ps mean, 25 ps between registers that exchange data (specification, section Clock tree) | 405.5 to 549.7 ps, mean 458.9, skew 144.2 ps | 403.4 to 520.5 ps, mean 448.2, skew 117.1 ps | 404.0 to 522.2 ps, mean 448.9, skew 118.2 ps | own clock_skew |
| utilization of the synthesized netlist | 46% | 46.04%; 51.33% placed | 46.04%; 51.41% placed | 46.04%; 51.43% placed | own utilization |
| SLVT share | at most 35% | 8.46% | 10.73% | 10.73% | own slvt_share |
| global route overflow | none | 0 | 0 (incremental global route of the changed nets) | 0 (incremental global route of the changed nets) | flow |
| detailed routing | clean | 0 violations after iteration 4 | 0 violations after the route from the guides | 0 violations after iteration 8 of the route from the guides | signoff routing |
| DRC on the GDS | clean | clean | clean | clean | signoff drc |
| LVS | clean | clean | clean | clean | signoff lvs |
| static IR drop | at most 3% per rail | 2.04% (VSS, 14.3 mV at the tracker memory); VDD 1.34% | 2.04% (VSS); VDD 1.34% | 2.04% (VSS); VDD 1.34% | signoff ir |
| power, workload at TT | recorded | 49.5 mW | 49.70 mW | 49.72 mW | signoff power |
| idle ratio of standard-cell power | at most 15% | 3.74% at TT (12.77% at SS) | 3.38% at TT (11.83% at SS) | 3.46% at TT (11.90% at SS) | own idle_power and `make power` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20; 29 of 30 and 19 of 20 with the bench of 7ba1d1a (CI of 4b61f25) | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 (patched RTL) | signoff mutants |
| coverage, lines and branches | 90% | 100%, 99.71% | 100%, 99.71% | 100%, 99.71% | signoff coverage |
| gate simulation, every run from random starts | pass | 22 of 22 on the synthesized and routed netlists | 22 of 22 | 24 of 24 (12 runs on the synthesized patched RTL and the routed netlist) | signoff gatesim |
| equivalence, structure, crossings, size, macros, placement, grid, sdc, constrained, exceptions, corners, parasitics | pass | pass | pass | pass, but constrained: the cut launches of `scan_en` against the other clock in shift (pending row); frozen against the final database of 29e4dd3 passes | signoff |
| netlist against the RTL (rtl check) | pass | fail: 5,886 of 14,784 registers, 117 macro inputs | fail: 6,445 of 14,772 registers, 129 macro inputs (a `tool:` row) | fail: 6,447 of 14,786 registers, 129 macro inputs (a `tool:` row) | signoff rtl |
| scan shift through every chain | pass | 16 chains, 14,875 flops, lengths 650 to 949 | 16 chains, 14,875 flops, lengths 650 to 949 | 16 chains, 14,890 flops, lengths 651 to 962 | own scan_shift |
| four-state reset check | no unknown control output | pass | pass | pass (`make eco-xcheck`) | make xcheck |
| hand-off views read back | pass | pass (LEF and GDS, netlist with SPEF and both modes' SDC in OpenSTA, both Liberty models, power report) | pass (the same read-back) | pass (the same read-back of `build/eco/views`) | make views-check |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (open: rtl, slack, clocks, electrical) | SIGNOFF OPEN (26 passed; open: rtl; lock not applicable in the run's folder; 27 passed with lock in the repository at a0aa50c); the first run, before three stale rows were removed, gave SIGNOFF FAIL on them | SIGNOFF OPEN (26 passed; open: rtl, electrical, constrained); the first run, with two stale exceptions and no recorded figures, gave SIGNOFF FAIL on frozen and record as well | signoff |

Closed: the specification with its corrected size, the bit-exact reference model, the RTL at full
size, the testbench with its figures within the goals, mutants and coverage (in CI), constraints by
mode, the flow to GDS with its checks, the die area, the router's convergence, DRC and LVS, setup
and hold in both modes at every corner, the clock-pin slew and Liberty's slew and capacitance
limits (run of 29e4dd3; the ECO keeps all but one pin's slew), `scan_en` timed in shift (ECO), the
ECO's crossing mends with their tests, the power grid within its IR limit, the port-register window, the SRAM
clock leads, the idle power ratio, the whole sign-off run on the routed design, and the hand-off
views with the power report and their read-back.

Open: the rtl check, which cannot serve this design (a `tool:` row for each configuration). Listing the registers
that synthesis moves under `[[retimed]]`, as the check asks, clears the small cases and every cut
of the core that was tried, but not the core or the whole block (runs: The rtl check on small
cases). On the ECO, one data pin at 320.6 ps against Liberty's 320 ps at SS, on a wire that its
route from the guides laid with 6% more resistance than the frozen route, and the shift mode's
launches of `scan_en` against the other clock, which the limits can't bound (Known weaknesses). The design is flat, so no script joins timing across a hierarchy. The
constraints set no limit on clock-path slew, so no own clock-slew check is needed; the kit's
clock-pin slew falls to the sign-off command's clocks check, and Liberty's limits to its
electrical check.

## RTL freeze

The RTL was frozen at 7e2d535. Since then it has changed once, at 4116d9c, for findings of a
review of what had landed: a start in the cycle after a first one from idle is now queued, the
assertions are held off by the port reset rather than by a register that is random at power-up,
and two arms that no input reaches (a rounder width and the gain unit's zero-mantissa step) are
gone. The outline stays the one that 46% utilization of the frozen RTL's synthesized netlist
gave, with a 2.16 um margin from core to die, and `flow/config.mk` holds it:

| | width | height | area |
| --- | --- | --- | --- |
| die | 261.90 um | 166.32 um | 43,559 um² |
| core | 257.58 um | 162.00 um | 41,728 um² |

The IR-drop check runs with the package's bumps as feed points: each rail's bumps on a 50 um grid,
the two grids 25 um apart, as 16 um pads on M9. `scripts/bump_sources.tcl` writes them from the
database's M9 straps into `signoff/che_bumps.toml`, which `make signoff` renews.

## ECO

The frozen RTL, testbench and constraints stay as they are, so that `make` rebuilds the frozen
final database. `eco/che.patch` holds the changes, and `make eco-src` applies it to a copy in
`build/eco/src`:

| change | files |
| --- | --- |
| a waiting start is also held while a command or initialization is posted or on its way on the APB side (`queue_busy`, synchronized to `clk`) | `rtl/che_regfile_apb.sv`, `rtl/che_regfile_clk.sv`, `rtl/che_regfile.sv`, `rtl/che.sv` |
| each cycle with an event line high is one event; each event toggle stays put until the APB side has seen it, and an event that comes meanwhile waits and is sent next | `rtl/che_regfile_apb.sv`, `rtl/che_regfile_clk.sv`, `rtl/che_regfile.sv` |
| shift mode times `scan_en` against `clk` and `pclk`, each at its own registers, within the 0 to 5 ns budget | `constraints/che_shift.sdc`, `constraints/che_timing.tcl` |
| the run `held_start` and an event-pair sweep in the run `starts`, which fail on the frozen RTL and pass on the patched one; runs of events across a STATUS clear in the run `starts`, which fail on the patch of b37d9d4 and pass on the present one | `tb/che_tb.sv`, `design.json`; their cases from `tests/gen_cases.py` |

`make eco-final` synthesizes the copy as the flow does, builds the new registers' logic in the
frozen final database gate for gate as that synthesis made it (`eco/transplant.py`), adds the start
hold, removes the gates that the new logic replaces, links the 15 new scan flops into their
chains, places the new cells, puts delay cells at the root of the scan-enable tree until its hold
in shift mode meets a 15 ps margin (`eco/stage.tcl`), sizes up in place the driver of every signal
net with a pin over 290 ps at SS on the final extraction (`eco/slew.tcl`), routes the design again from its guides and streams out the
GDS in the flow variant `eco`. `make eco-views` writes its hand-off views and power report into
`build/eco/views`, by the frozen design's rules. `make eco-signoff` runs `signoff/che_eco.toml`,
which holds the result to the frozen final database in its `[frozen]` table, the own checks on it
and the views' read-back.

At b37d9d4, on the frozen final database (runs: ECO on the final database), the stage removed 18 cells, added
62 and one HB4 delay cell at the scan-enable root, which took the worst `scan_en` hold from
14.2 ps to 54.5 ps on its estimate. Routing the 93 changed nets alone stopped on DRT-1231 at an
untouched register, so the route ran again from the guides for the whole design
(`CHE_ECO_ALL_WIRES`, now 1 by default): 2 h 9 min in the router, 0
violations after iteration 8. Sign-off on the result passes 26 checks, frozen among them, and
leaves rtl, electrical (one pin) and constrained open on their pending rows. The function checks
on the patched RTL pass: 12 bench runs, coverage, and mutants with 29 of 30 and 19 of 20 caught,
the same two survivors as before.

The present patch and stage have not been laid out (runs: Events in runs across a STATUS clear).
The patched RTL passes the function checks as above, with the same two survivors, and the
four-state reset check. Its synthesis gives the stage 19 registers and 44 gates, two fewer than
the patch of b37d9d4. The ECO needs the frozen final database, whose rebuild takes about
6 h 40 min to the GDS on this machine, then about 2 h 40 min for the stage, the route from the
guides and the final stage, and the sign-off.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA, KLayout's Python module (through `$PYTHON_EXE`) and Python 3.11 with pytest and NumPy.
Only `signoff` decides sign-off, and only SIGNOFF PASS is signed off. Its rtl check cannot
serve this design (the `tool:` row of `signoff/pending`, and Known weaknesses below); in its
place stands the testbench on the synthesized and routed netlists.

## Tests

The test command is `.ci/run`, which installs the Python packages and runs `make ci`: the
model's tests, the testbench on the frozen RTL, the testbench with mutants and coverage on the
ECO's patched RTL (`signoff/che_eco.toml`), both through `signoff`, the four-state reset check on
both, each own check on its bad case in `tests/cases` (among them the footprint guard of the
threshold-voltage swap stage, which must refuse a swap between drive strengths), the flow through
placement with its checks, `signoff run --early` on the placed database, and the floorplan check
together with its run on a wrong target. The flow's part runs beside the others (`make -j2`). Its
stock stages run one at a time, and the checks of the placed database side by side. On a clean
clone with an empty HOME it took 19 min 36 s on a0aa50c and 20 min 16 s on 802e22d (runs: Final
report in the functional mode, and a shorter CI). With the ECO's checks it passed on 0d70f74 in
33 min 40 s and on 5b9bd8c in 36 min 50 s, on a machine whose other cores ran the detailed router of
a rebuild, so these figures are not the time of CI alone (runs: ECO of the register file's
crossings). On 8fe70b6, with the machine otherwise idle, it passed in 19 min 24 s. On 8b30aa3 it passed in
57 min 3 s, beside the detailed router of a rebuild.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface, reference model, design review, integration notes |
| `model/` | bit-exact reference model |
| `rtl/` | SystemVerilog of the block, as frozen for the layout |
| `eco/` | the ECO: its patch of the RTL, testbench and constraints, and its scripts |
| `tb/` | testbench, four-state reset bench, SRAM and clock-gate models |
| `tests/` | the model's tests, the case generator and the generated cases |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and records |

`make` builds through the final stages into `build/`; `make signoff` runs the whole sign-off
and the own checks. Detailed routing runs on 10 threads to at most iteration 20 of the router
(`flow/config_drt.mk`); in the release run it took 1 h 51 min, peaked at 41.7 GB and ended clean
after iteration 4, so the machine wants about 45 GB free for it. After the route, a repair stage
extracts the routed design, splits clock nets whose sinks see high slew, repairs slew, setup and
hold on the extracted parasitics and routes the design a second time (`flow/route_repair_post.tcl`,
settings in `flow/config_repair.mk`), which adds about 2 h to a run from scratch; the router's
first result stays in `5_2_route_drt.odb`, so the repair can run again alone, and the repaired
design in `5_2_route_repaired.odb`, so a stopped second route starts again from it (the last repair
keeps `5_2_route_fix.odb` the same way). The second route is
kept as `5_2_route_second.odb`; a stage then extracts it and repairs setup, and then hold, by
threshold-voltage swaps alone, which keep every cell's outline and pin shapes and so every wire
(extraction in `flow/route_extract.tcl`, swaps in `flow/route_vt_eco.tcl` with `flow/vt_eco.tcl`,
figures from `flow/route_vt_check.tcl`, settings in `flow/config_vt.mk`), into `5_2_route_vt.odb`.
A last repair (`flow/route_fix.tcl`, settings in `flow/config_fix.mk`) repairs slew, setup and
hold on that route's parasitics in three rounds, each timed on the global router's estimate of the
nets whose pins changed. Its own edits (`flow/route_fix_edits.tcl`) put repeaters on long wires of
the worst paths' launch clocks, move leaf clock buffers among their registers and buffer the far
loads of nets still over the slew limit. It then routes the design in detail once more from the guides
(`flow/route_drt.tcl`, 2 h 49 min in the run of 29e4dd3) and swaps thresholds again; `CHE_ROUTE_FIX=` leaves
it out. `make route-eco` removes and
routes again the nets that the router's last violations name; its first trial ran the router over
the whole die again and was stopped, so it is not part of the route stage. `make views` writes the hand-off views into
`build/views/`: GDS, the netlist with and without supply pins, SPEF, abstract LEF, the SDC of each
mode and a Liberty model for the slow and the fast corner. `make power` writes the power report
at idle and at full load, at TT and SS, into `build/views/power/`. `make views-check` reads the
views back as integration would, and `make views-check-selftest` shows it failing on a broken
LEF pin, a constraint on a missing port and a fast model no faster than the slow one. `make signoff` runs the views, the power report and
the read-back after the sign-off run and the own checks. `make unit-cells` prints the cells of each unit from a
synthesis that keeps the hierarchy.

## Known weaknesses

- The ECO's route from the guides laid `net13584` (about 120 um from `place13585`, a BUFx3 already at
  SLVT, to `_149023_/A3`) with 5.61 kOhm against the frozen route's 5.28 kOhm, and the far pin's
  slew at SS went from 298.4 ps to 320.6 ps, over Liberty's 320 ps. No threshold swap reaches it,
  and a stronger driver has other pin shapes, so mending it means routing the design again (runs:
  ECO on the final database). It stands in `signoff/pending`. The ECO stage now gives that driver
  and any other of a pin over 290 ps at SS a larger size before the route, which has not been run.
- The patch of b37d9d4, whose synthesis the equiv check holds the hand-off layout to, loses from
  STATUS the events of a run in consecutive cycles (rejected or dropped starts, pilots discarded
  with `pilot_error` or `tag_error`) when software clears the bit during the run. The bench shows it
  on that patch's RTL. The present patch mends it and has not been laid out.
- The runs of events across a STATUS clear have limits of their own. The discarded pilots come
  with `pilot_valid` high in every cycle, but the port takes 8 to 12% fewer pilots than cycles, so
  a design that only missed events in strictly consecutive cycles could pass the two pilot kinds;
  the two start kinds are strictly one per cycle. The clear in the middle of a run is not read
  back during the run, since that read would race the events, so a design that ignored the clear
  during a run would pass. The run `starts` has a fixed seed, so CI always tries the same lengths
  and clear points, and the `pclk` phase moves only over 0 to 4 `clk` cycles. Later tags, which
  abort a symbol, are not part of these runs.
- The frozen design, the layout that `make final` builds, can begin a waiting symbol between a
  posted command and initialization, can lose two events of one kind from STATUS, and is not timed
  on `scan_en` in any signed-off mode. The ECO mends all three.
- The patched shift constraints cut the launch of `scan_en` against the other clock, since each
  register takes it against its own clock. Sign-off's constrained check reads those launches (665
  `pclk` and 14,445 `clk` endpoints) as crossings without a bound, and the limits allow no bound
  above one core period, which a 5 ns input budget can't meet; a 10 ns bound failed the sdc check.
  The item stands in `signoff/pending` (runs: ECO of the register file's crossings, section
  Constraint checks of the patched shift mode).
- The event-pair sweep of the `starts` run lost events on the frozen RTL only at spacings of 2 to 4
  cycles. At 1, 5 and 6 cycles no event was lost on the bench's clocks, whose phase it moves only
  in whole `clk` cycles, so those spacings stand untested against the fault.
- The ECO's own checks reuse the frozen design's synthesized database for the utilization figure
  and trace the scan chains without the stitcher's list, whose lengths the ECO changes.
- Setup is met by 3.9 ps at SS (run of 29e4dd3), on a path between two registers of the tree
  unit. The ungated datapath registers' tree is the builder's, and in the release run one of its
  leaf buffers sat behind a 65 ps wire, which clocked those registers about 125 ps after the
  registers they feed. Trimming the balancing chain ahead
  of that tree (`flow/clock_chains.tcl`) measured +5.2 ps on the placement estimate, but the routed
  wire undoes it. The launching register (`front_step`) also fans out to about 130 loads.
- The tree stage hangs the SRAM clock buffers on taps up to 163 um away, so their lead over the
  registers moves with the corner. In the release run every lead lies within 30 to 90 ps, but LS
  buffer 1 leads by 30.5 ps at FF, at the edge of the window.
- The repair on the first route's extracted parasitics does not carry over to the second route:
  trial 2 was repaired to -1.3 ps there and stood at -91.2 ps on its own route, with 52 data pins
  over the slew limit against the release's 3. The threshold swaps on the second route then
  brought setup to -11.8 ps, but they can't change a cell's drive; the last repair and its
  route from the guides brought the slew misses to 13, and its buffers among the far loads of
  three nets to none.
- The tree builder places its leaf and branch buffers at the branch points of its geometric tree,
  30 to 100 um from most of their sinks on 22 nets of the release, and the global router keeps
  only non-leaf clock nets on M4 and above, so the leaf nets run on M2 and M3. The repair stage
  splits such nets after the first route, and the last repair moves the leaf buffers whose
  registers see more than 60 ps at SS among those registers (9 on 29e4dd3). Moving such buffers among their sinks at the tree stage
  (`CHE_CLOCK_BUFFER_FAR_UM`, d682d94) cleared the global route's slew misses but made its setup
  worse, so it is off; it has not been routed in detail (runs: Tree buffers among their sinks).
- A clock split copies a buffer among the far group of its sinks and hangs the copy on the
  buffer's own input net, which then reaches 34 to 84 um further. In the last repair of a4ffed3
  three such nets made their registers clock up to 60 ps late and hold failed. Timed on estimates
  of the new wires, splits with the copy among the far sinks, half way or beside the driver all
  cost 15 to 58 ps of hold, so the last repair splits none. It moves leaf buffers instead, which
  left no clock pin over 60 ps at TT on 29e4dd3.
- The last repair is judged only by the route that follows it. On 29e4dd3 the estimates after
  its last round read setup +5.1 ps and hold at FF +8.3 ps, and the route gave +3.9 and +6.1 ps;
  on febf74c the estimates read +4.9 and +8.3 ps and the route -14.8 ps (before the swaps) and
  +8.0 ps.
- The detailed router can't route a few changed nets around the wires that it keeps: on the
  swapped second route it went over the whole die again, with the kept wires in the way of its pin
  access, and stopped on a pin of an untouched register with no access point (DRT-1231). The
  route of the ECO's 93 changed nets stopped the same way. Every repair after a route therefore
  routes the whole design again, about 2 h each.
- The resizer's own threshold swap crashes on a routed database, in the global router's callback,
  so the swap stage makes its swaps itself; and after them the timer's per-corner worst slack in the
  same session was stale, so the stage's figures come from a session of their own.
- Mutants: survivors 22 and 100 stay. Mutant 22 lets the covariance memory's read register load
  on writes too, and both readers of that register sample it two cycles after their own read, so
  the extra loads never reach a port; the assertion in the memory wrapper catches it, but the
  sign-off command's mutant runs carry no assertions. Mutant 100 restarts the gain unit in every
  cycle but the first of a close, and its result comes from inputs that don't change before the
  unit's answer is used. Both read as equivalent at the ports, and every bench run gave
  cycle-identical outputs with each of them, which supports that reading but proves nothing.
  Mutants 21 and 24 (root gates held open) are caught by the core reset from idle in the resets
  run, and 26 (the rounder's overflow at 32 to 64 times full scale) by segment 07 of the tracker
  case, which writes an indefinite P over APB; pilots alone never drive W' that far.
- The rtl check fails on thousands of registers (6,445 of 14,772 on the routed netlist of
  29e4dd3), on the synthesized netlist already. Synthesis moves registers there: memory inference
  merges and renames the words of small unpacked arrays, and memory_dff merges registers into read
  ports and leaves unnamed copies. Listing such registers under `[[retimed]]`, as the check asks,
  clears the small cases and every cut of the core that was tried, but no list made the core or
  `che` pass. On `che` the check leaves `u_ingress.u_sums.pair_y_q` unproved although it pairs
  every register that its next state reads, and the same structure passes in the ingress alone,
  so we keep the item as a `tool:` row (runs: The rtl check on small cases). A synthesis that maps the
  arrays to flip-flops before synthesis, tried on the core alone, cuts the unpartnered
  registers from 214 to 122 but does not pass, and it would need a new layout. Holding
  `test_mode` at 0 in the check as well gave 6,031 of 14,773 registers, and no pass. No own
  equivalence check of the whole netlist stands in: an own sequential proof with Yosys and ABC
  proved most units alone but did not finish on the core. What stands in is the testbench, which
  passes on the synthesized and the routed netlist from random start states (sign-off's gatesim).
- The flow's shift-mode figures (the threshold-swap stage's FLW-0986 lines) come from the shift
  constraints read over the func ones in one session, and they are not sign-off's: on the final
  database of 29e4dd3 that reading gave setup +912.5 ps at SS against sign-off's +754.1 ps. The
  final report therefore gives the func mode alone, where its figures equal sign-off's.
- The tracker model keeps a small part of the serving channel in the basis at 40 dB SNR with a
  300 ns delay spread (the reference model's studies in the model document).
- The specification requires `rst_n` to be asserted no later than `presetn` at power-up. With
  `presetn` asserted first the core is unreset until `rst_n` comes and can raise events that the
  APB side then sees; the integration notes give the reason and the bench run that shows it.
- The abstract LEF leaves a 0.75 um strip along the north edge without obstructions.
- In the `shift` mode OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so a parent that times shift in OpenSTA sees the chains behind gates untimed; sign-off
  times them.
