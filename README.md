# Furka-CHE channel estimator (`che`)

`che` is the DMRS channel estimator for one 100 MHz downlink carrier of a four-antenna handset
modem. It strips the pilots' QPSK sequence, projects every pilot vector off a tracked rank-2
interferer subspace (PAST), keeps a residual covariance for each subband, and interpolates
least-squares estimates of up to four serving ports to every subcarrier with 4-tap MMSE filters.
It is one flat block on the ASAP7 kit at 983.04 MHz with six SRAM macros, an APB register file
on its own 200 MHz clock, and full scan.

![che after the ECO, final database with fill](doc/layout.png)

The block is **not signed off**. The hand-off is the frozen layout with the ECO of `eco/` as run
at b37d9d4 (runs: ECO on the final database). Its sign-off run gives **SIGNOFF OPEN** with three
items open in `signoff/pending`: the rtl check, which can't serve this design (a `tool:` row),
one data pin 0.6 ps over Liberty's slew limit at SS, and the shift mode's launches of `scan_en`
against the other clock, which the limits allow no bound that holds the 5 ns input budget. The
patch and stage in the tree today go further than that layout (section ECO) and have not been laid
out.

## Targets and results

The frozen design is what `make final` builds from `rtl/` (run of 29e4dd3, repeated exactly by a
rebuild from a clean clone). The ECO column is the hand-off.

| target | specification | frozen design (29e4dd3) | ECO on the frozen final database (b37d9d4, hand-off) | check |
| --- | --- | --- | --- | --- |
| lanes | 3 to 6 | 3 | 3 | bench workload |
| cycles per subband, scaled to 4 lanes | at most 2,400 | 1,539 (2,052 at 3 lanes) | 1,539 (2,052 at 3 lanes) | signoff goals |
| cycles per 273-PRB symbol, scaled to 4 lanes | at most 84,000 | 54,298 (72,397 at 3 lanes) | 54,298 (72,397 at 3 lanes) | signoff goals |
| tracker update latency | at most 32 cycles | 28 | 28 | signoff goals |
| cells | about 100,000 synthesized at 3 lanes (specification, section Size) | 99,442 synthesized, 107,324 routed | 100,341 synthesized (patched RTL), 107,369 routed | signoff size |
| die area | at most 43,560 um² | 43,559 um² (261.90 x 166.32 um) | 43,559 um² | signoff goals |
| setup WNS, func mode, SS | met | +3.9 ps | +5.6 ps | signoff slack |
| hold WNS, both modes | met | +6.1 ps at FF, +14.2 ps at TT, +24.6 ps at SS | +4.9 ps at FF, +14.1 ps at TT, +24.4 ps at SS | signoff slack |
| `scan_en` in shift mode | timed and met | not timed | hold +100.2 ps at FF, setup +4,138 ps at SS | signoff slack |
| port registers from the mean clock arrival | 5% of the period | within 39.3 ps at SS, 29.4 at TT, 24.1 at FF | within 39.4 ps at SS, 29.4 at TT, 24.1 at FF | signoff clocks |
| clock-pin slew at TT | at most 60 ps | 50.6 ps | 49.8 ps | signoff clocks |
| data slew | Liberty's 320 ps | 299.9 ps at SS | 320.6 ps at SS, 1 pin over (pending) | signoff electrical |
| SRAM clocks ahead of their registers | 30 to 90 ps at each corner | SS 35.0 to 74.0 ps, TT 34.4 to 51.7, FF 32.2 to 39.4 | SS 35.7 to 73.9 ps, TT 35.0 to 51.6, FF 32.6 to 39.6 | own clock_skew |
| clock insertion delay at SS | about 410 ps mean (specification, section Clock tree) | 403.4 to 520.5 ps, mean 448.2 | 404.0 to 522.2 ps, mean 448.9 | own clock_skew |
| utilization | 46% synthesized | 46.04%; 51.41% placed | 46.04%; 51.43% placed | own utilization |
| SLVT share | at most 35% | 10.73% | 10.73% | own slvt_share |
| global route overflow | none | 0 | 0 | flow |
| detailed routing | clean | 0 violations | 0 violations | signoff routing |
| DRC, LVS | clean | clean | clean | signoff drc, lvs |
| static IR drop | at most 3% per rail | VSS 2.04%, VDD 1.34% | VSS 2.04%, VDD 1.34% | signoff ir |
| power, workload at TT | recorded | 49.70 mW | 49.72 mW | signoff power |
| idle share of standard-cell power | at most 15% | 3.38% at TT (11.83% at SS) | 3.46% at TT (11.90% at SS) | own idle_power |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 100%, 99.71% | 100%, 99.71% | signoff coverage |
| gate simulation from random starts | pass | 22 of 22 | 24 of 24 | signoff gatesim |
| netlist against the RTL | pass | 6,445 of 14,772 registers differ (`tool:` row) | 6,447 of 14,786 registers differ (`tool:` row) | signoff rtl |
| equivalence, structure, crossings, size, macros, placement, grid, sdc, constrained, exceptions, corners, parasitics | pass | pass | pass but constrained (pending); frozen passes | signoff |
| scan shift through every chain | pass | 16 chains, 14,875 flops | 16 chains, 14,890 flops | own scan_shift |
| four-state reset check | no unknown control output | pass | pass | `make xcheck`, `make eco-xcheck` |
| hand-off views read back | pass | pass | pass | `make views-check` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (27 passed; open: rtl) | SIGNOFF OPEN (26 passed; open: rtl, electrical, constrained) | signoff |

The design is flat, so no script joins timing across a hierarchy. The constraints set no limit on
clock-path slew, so the kit's clock-pin slew falls to the sign-off command's clocks check and
Liberty's limits to its electrical check.

## Building

`make` builds the frozen design through the final stages into `build/`, then the ECO and the
hand-off views of both. `make signoff` runs the whole sign-off of both, the own checks, the views
with the power report and their read-back. Detailed routing runs on 10 threads and peaks at about
41 GB, so the machine wants about 45 GB free. The rebuild from a clean clone took about 6 h 40 min
to the frozen GDS (table below), and the ECO with its sign-off about 2 h 40 min more
(runs: ECO on the final database). Both times depend on the machine.

| stage | main scripts | settings | saved database | time |
| --- | --- | --- | --- | --- |
| synthesis, floorplan, scan stitching, placement | `flow/synth.tcl`, `flow/floorplan.tcl`, `flow/macro_place.tcl`, `flow/pdn.tcl`, `flow/pins.tcl`, `flow/scan_stitch.tcl` | `flow/config.mk`, `flow/floorplan.toml` | `3_place.odb` | 34 min |
| clock tree, global route with its repair | `flow/cts_prepare.tcl`, `flow/cts_finish.tcl`, `flow/route_layers.tcl`, `flow/route_repair.tcl` | `flow/config_route.mk` | `4_cts.odb`, `5_1_grt.odb` | 26 min |
| first detailed route | stock | `flow/config_drt.mk` | `5_2_route_drt.odb` | 1 h 34 min |
| repair on the extracted route, second route | `flow/route_repair_post.tcl`, `flow/route_drt.tcl` | `flow/config_repair.mk` | `5_2_route_repaired.odb`, `5_2_route_second.odb` | 1 h 51 min |
| threshold-voltage swaps | `flow/route_vt_eco.tcl`, `flow/vt_eco.tcl` | `flow/config_vt.mk` | `5_2_route_vt.odb` | 6 min |
| last repair, third route | `flow/route_fix.tcl`, `flow/route_fix_edits.tcl`, `flow/route_drt.tcl` | `flow/config_fix.mk` | `5_2_route_fix.odb`, `5_2_route_fixed.odb` | 1 h 55 min |
| threshold-voltage swaps, fill, final report, GDS | `flow/route_vt_eco.tcl`, `flow/final_timing.tcl` | `flow/config_vt.mk` | `5_route.odb`, `6_final.odb` | 15 min |

Each stage runs again when its input database or the content of the files that it reads changes.
The times are those of the rebuild from a clean clone (runs: Rebuild from a clean clone). Every
repair routes the whole design again from its guides, since the detailed router can't route a few
changed nets around the wires that it keeps. The threshold swaps keep every cell's outline and pin
shapes, so they keep every wire. `make views` writes the hand-off views into `build/views/`: GDS,
the netlist with and without supply pins, SPEF, abstract LEF, the SDC of each mode and a Liberty
model for the slow and the fast corner. `make power` writes the power report at idle and at full
load, at TT and SS, and `make views-check` reads the views back as integration would.
`make unit-cells` prints the cells of each unit from a synthesis that keeps the hierarchy.

## ECO

The frozen RTL, testbench and constraints stay as they are, so that `make` rebuilds the frozen
final database. `eco/che.patch` holds the changes, and `make eco-src` applies it to a copy in
`build/eco/src`:

| change | files |
| --- | --- |
| a waiting start is also held while a command or initialization is posted or on its way on the APB side (`queue_busy`, synchronized to `clk`) | `rtl/che_regfile_apb.sv`, `rtl/che_regfile_clk.sv`, `rtl/che_regfile.sv`, `rtl/che.sv` |
| each cycle with an event line high is one event; each event toggle stays put until the APB side has seen it, and an event that comes meanwhile waits and is sent next | `rtl/che_regfile_apb.sv`, `rtl/che_regfile_clk.sv`, `rtl/che_regfile.sv` |
| shift mode times `scan_en` against `clk` and `pclk`, each at its own registers, within the 0 to 5 ns budget | `constraints/che_shift.sdc`, `constraints/che_timing.tcl` |
| the run `held_start`, the event-pair sweep and the runs of events across a STATUS clear in the run `starts` | `tb/che_tb.sv`, `design.json`; their cases from `tests/gen_cases.py` |

`make eco-final` synthesizes the copy as the flow does, builds the new registers' logic in the
frozen final database gate for gate as that synthesis made it (`eco/transplant.py`), adds the start
hold, removes the gates that the new logic replaces, links the new scan flops into their chains,
places the new cells, puts delay cells at the root of the scan-enable tree until its hold in shift
mode meets a 15 ps margin, and sizes up in place the driver of every signal net with a pin over
290 ps at SS on the final extraction (`eco/stage.tcl`, `eco/slew.tcl`). The stage's database is
kept, and the design is then routed again from its guides and streamed out in the flow variant
`eco`. `make eco-views` writes its hand-off views and power report into `build/eco/views`.
`make eco-signoff` runs `signoff/che_eco.toml`, which holds the result to the frozen final
database in its `[frozen]` table, the own checks on it and the views' read-back.

The layout of the hand-off was made at b37d9d4. Its patch took each event only on the rising
edge of the core's event line, so a run of events in consecutive cycles can be lost from STATUS
when software clears the bit during the run, and its stage had no slew step. The patch in the
tree passes the function checks (the 12 bench runs, coverage, mutants with 29 of 30 and 19 of 20
caught) and the four-state reset check (runs: Events in runs across a STATUS clear).

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA, KLayout's Python module (through `$PYTHON_EXE`) and Python 3.11 with pytest and NumPy.
Only `signoff` decides sign-off, and only SIGNOFF PASS is signed off. Its rtl check cannot
serve this design (the `tool:` rows of `signoff/pending`, and Known weaknesses below); in its
place stands the testbench on the synthesized and routed netlists.

## Tests

The test command is `.ci/run`, which installs the Python packages and runs `make ci`:

- the model's tests;
- the testbench on the frozen RTL, and with mutants and coverage on the ECO's patched RTL, both
  through `signoff`;
- the four-state reset check on both RTLs;
- each own check on its bad case in `tests/cases`;
- the flow through placement with its checks, `signoff run --early` on the placed database, and
  the floorplan check with its run on a wrong target.

On a clean clone with an empty HOME it passed in 19 min 24 s at 8fe70b6 on an otherwise idle
machine, in 57 min 3 s at 8b30aa3 beside the detailed router of a rebuild, and in 23 min 18 s at
44cb672 beside the placement and clock tree of a rebuild on another machine.

## Repository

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

The RTL was frozen at 7e2d535 and changed once after that, at 4116d9c. The outline is the one
that 46% utilization of the frozen RTL's synthesized netlist gave, with a 2.16 um margin from
core to die (`flow/config.mk`). The IR-drop check feeds each rail from the package's bumps on a
50 um grid, the two grids 25 um apart, as 16 um pads on M9; `make bumps` writes them from the
database's M9 straps into `signoff/che_bumps.toml`.

## Known weaknesses

- The hand-off layout (b37d9d4) has one data pin over Liberty's slew limit at SS: `_149023_/A3`
  at 320.6 ps, at the end of a 120 um wire from a BUFx3 already at SLVT. The route from the guides
  laid that wire with 5.61 kOhm, where the frozen route has 5.28 kOhm and 298.4 ps. The slew step
  of the present stage sizes up such drivers before the route.
- The patch of b37d9d4, to whose synthesis the equiv check holds the hand-off layout, loses from
  STATUS the events of a run in consecutive cycles (rejected or dropped starts, pilots discarded
  with `pilot_error` or `tag_error`) when software clears the bit during the run. The bench shows
  it on that patch's RTL, and the present patch mends it.
- The frozen design, the layout that `make final` builds, can begin a waiting symbol between a
  posted command and initialization, can lose two events of one kind from STATUS, and is not timed
  on `scan_en` in any signed-off mode. The ECO mends all three.
- The runs of events across a STATUS clear have limits of their own. The two start kinds come
  strictly one per cycle, but the port takes 8 to 12% fewer pilots than cycles, so a design that
  missed events only in strictly consecutive cycles could pass the two pilot kinds. The clear in
  the middle of a run is not read back during the run, since that read would race the events, so a
  design that ignored the clear during a run would pass. The run `starts` has a fixed seed, so CI
  always tries the same lengths and clear points, and the `pclk` phase moves only over 0 to 4 `clk`
  cycles. Later tags, which abort a symbol, are not part of these runs.
- The event-pair sweep of the run `starts` lost events on the frozen RTL only at spacings of 2 to
  4 cycles. At 1, 5 and 6 cycles no event was lost on the bench's clocks, whose phase it moves only
  in whole `clk` cycles, so those spacings stand untested against that fault.
- The patched shift constraints cut the launch of `scan_en` against the other clock, since each
  register takes it against its own clock. Sign-off's constrained check reads those launches (665
  `pclk` and 14,445 `clk` endpoints) as crossings without a bound, and the limits allow no bound
  above one core period, which a 5 ns input budget can't meet (pending row; runs: ECO of the
  register file's crossings).
- The ECO's own checks take the utilization figure from the frozen design's synthesized database,
  and they trace the scan chains without the stitcher's list, whose lengths the ECO changes.
- Setup at SS is met by 3.9 ps on the frozen design, on a path between two registers of the tree
  unit. The launching register (`front_step`) fans out to about 130 loads, and the clock tree of
  the ungated datapath registers is the builder's, whose routed leaf wires clock some registers
  late against the registers they feed.
- The tree stage hangs the SRAM clock buffers on taps up to 163 um away, so their lead over the
  registers moves with the corner. At FF the smallest lead is 32.2 ps, near the window's 30 ps.
- The tree builder places its leaf and branch buffers at the branch points of its geometric tree,
  30 to 100 um from most of their sinks on some nets, and the global router keeps only non-leaf
  clock nets on M4 and above. The repair stage splits such nets after the first route, and the
  last repair moves the leaf buffers whose registers see more than 60 ps at SS among those
  registers. It splits no clock net, because a split hangs the copy on the buffer's input net,
  which then reaches further, and on estimates every placement of the copy cost 15 to 58 ps of
  hold (runs: Tree buffers among their sinks, and Last repair with clock and far-load edits).
- A repair on one route's parasitics does not carry over to the next route, and the last repair is
  judged only by the route that follows it. On 29e4dd3 its estimates read setup +5.1 ps and hold
  at FF +8.3 ps, and the route gave +3.9 and +6.1 ps.
- The detailed router can't route a few changed nets around the wires that it keeps: it goes over
  the whole die and stops on a pin of an untouched register with no access point (DRT-1231). Every
  repair after a route, and the ECO, therefore routes the whole design again, about 2 h each.
  `make route-eco`, which routes again only the nets that the router's last violations name, is
  kept in the tree but is not part of the flow.
- The resizer's own threshold swap crashes on a routed database, in the global router's callback,
  so the swap stage makes its swaps itself, and reads its figures in a session of their own, since
  the timer's per-corner worst slack was stale after the swaps.
- Mutants 22 and 100 survive. Mutant 22 lets the covariance memory's read register load on writes
  too, and both readers of that register sample it two cycles after their own read, so the extra
  loads never reach a port. The assertion in the memory wrapper catches it, but the sign-off
  command's mutant runs carry no assertions. Mutant 100 restarts the gain unit in every cycle but
  the first of a close, and its result comes from inputs that don't change before the unit's
  answer is used. Both read as equivalent at the ports, and every bench run gave cycle-identical
  outputs with each of them, which supports that reading but proves nothing.
- The rtl check fails on thousands of registers, on the synthesized netlist already. Synthesis
  moves registers there: memory inference merges and renames the words of small unpacked arrays,
  and memory_dff merges registers into read ports and leaves unnamed copies. Listing them under
  `[[retimed]]`, as the check asks, clears the small cases and every cut of the core that was
  tried, but no list made the core or `che` pass. On `che` the check leaves
  `u_ingress.u_sums.pair_y_q` unproved although it pairs every register that its next state reads,
  and the same structure passes in the ingress alone, so the item is a `tool:` row (runs: The rtl
  check on small cases). No own equivalence check of the whole netlist stands in, since an own
  sequential proof with Yosys and ABC did not finish on the core. What stands in is the testbench
  on the synthesized and the routed netlist from random start states (sign-off's gatesim).
- The flow's shift-mode figures (the threshold-swap stage's FLW-0986 lines) come from the shift
  constraints read over the func ones in one session, and they are not sign-off's (on 29e4dd3
  setup +912.5 ps at SS against sign-off's +754.1 ps). The final report gives the func mode alone.
- The tracker model keeps a small part of the serving channel in the basis at 40 dB SNR with a
  300 ns delay spread (the model document's studies).
- The specification requires `rst_n` to be asserted no later than `presetn` at power-up. With
  `presetn` asserted first the core is unreset until `rst_n` comes and can raise events that the
  APB side then sees (integration notes).
- The abstract LEF leaves a 0.75 um strip along the north edge without obstructions.
- In the `shift` mode OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so a parent that times shift in OpenSTA sees the chains behind gates untimed; sign-off
  times them.
