# Furka-CHE channel estimator (`che`)

`che` is the DMRS channel estimator for one 100 MHz downlink carrier of a four-antenna handset
modem. It strips the pilots' QPSK sequence, projects every pilot vector off a tracked rank-2
interferer subspace (PAST), keeps a residual covariance for each subband, and interpolates
least-squares estimates of up to four serving ports to every subcarrier with 4-tap MMSE filters.
It is one flat block on the ASAP7 kit at 983.04 MHz with six SRAM macros, an APB register file
on its own 200 MHz clock, and full scan.

![placed che](doc/layout.png)

The block is **not signed off**. The latest full run (placement of 6858f45, clock-tree, routing
and constraint scripts of dbb4ee9) reached a routed GDS, and the whole `signoff run` on it gave
SIGNOFF FAIL: 19 checks passed, the die-area goal failed, and rtl, routing, slack, clocks and
electrical stay open. ir, drc and lvs passed, and failed only on pending rows that had nothing
left under them; those rows are gone. Every remaining miss stands in `signoff/pending` with its
figure and cause. The table gives each target against the latest figure and the run behind it;
runs/ holds the records, and `runs/signoff.csv` the sign-off run's figures.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lanes | 3 to 6 | 3 | bench workload |
| cycles per subband, scaled to 4 lanes | at most 2,400 | 1,539 (2,052 at 3 lanes) | runs: Second routed design and whole sign-off run (dbb4ee9) |
| cycles per 273-PRB symbol, scaled to 4 lanes | at most 84,000 | 54,298 (72,397 at 3 lanes) | same |
| tracker update latency | at most 32 cycles | 28 | same |
| cells | about 100,000 synthesized at 3 lanes (corrected from 48,000 placed, specification, section Size) | 99,448 synthesized, 106,356 routed | same |
| die area | at most 43,560 um² (outline of the RTL freeze) | 43,595 um² (262.116 x 166.320 um); the outline is now fixed in `flow/config.mk` | same, signoff goals |
| setup WNS, func mode, SS | met | -77.2 ps, 306 endpoints, TNS -5.8 ns | same, signoff slack |
| hold WNS, every mode and corner | met | -8.1 ps at FF on 4 scan inputs (5 in shift) | same, signoff slack |
| setup, shift mode | met | -5.0 ns on `scan_en` into the `pclk` flops, which this run left free in shift; shift holds it at 1 again from cf7e868 | same, signoff slack |
| port registers from the mean clock arrival | 5% of the period | 53.2 ps on 1 of 351 against 50.9 ps at SS | same, signoff clocks |
| clock-pin slew at TT | at most 60 ps | 164.8 ps, 122 of 14,875 pins over | same, signoff clocks |
| data slew | Liberty's 320 ps | 364 ps at SS, 27 pins over (scan-enable tree) | same, signoff electrical |
| SRAM clocks ahead of their registers | about 60 ps (own check: 30 to 90 at each corner) | SS 20.5 to 95.8 ps; FF 9.6 to 59.7 ps | same, own clock_skew |
| clock insertion delay, skew at SS | designed (specification, section Clock gating) | 396.7 to 515.6 ps, skew 118.9 ps | same, own clock_skew |
| utilization of the synthesized netlist | 46% | 46.00%; 51.13% placed | same, own utilization |
| SLVT share | at most 35% | 7.95% | same, own slvt_share |
| global route overflow | none | 0 | same |
| detailed routing | clean | 1 violation after iteration 20 (M4 spacing where LS1 meets the taps memory) | same, signoff routing |
| DRC on the GDS | clean | clean | same, signoff drc |
| LVS | clean | clean | same, signoff lvs |
| static IR drop | at most 3% per rail | 2.05% (VSS, 14.3 mV) | same, signoff ir |
| power, workload at TT | recorded | 49.45 mW | same, signoff power |
| idle ratio of standard-cell power | at most 15% | 3.80% at TT (12.66% at SS) | same, own idle_power and `make power` |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | same, signoff mutants |
| coverage, lines and branches | 90% | 100%, 99.71% | same, signoff coverage |
| gate simulation, every run from random starts | pass | 22 of 22 on the synthesized and routed netlists | same, signoff gatesim |
| equivalence, structure, crossings, size, macros, placement, grid, sdc, constrained, exceptions | pass | pass | same |
| netlist against the RTL (rtl check) | pass | fail: 6,438 of 14,773 registers, 129 macro inputs | same, signoff rtl |
| scan shift through every chain | pass | 16 chains, 14,875 flops | same, own scan_shift |
| four-state reset check | no unknown control output | pass | make xcheck |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | same |

Closed: the specification with its corrected size, the bit-exact reference model, the RTL at full
size, the testbench with its figures within the goals, mutants and coverage (in CI), constraints
by mode, the flow to GDS with its checks, the power grid within its IR limit, DRC and LVS, the
idle power ratio, the whole sign-off run on the routed design, and the hand-off views with the
power report.

Open: the rtl check, which fails on the synthesized netlist already; setup in func mode; hold on
four scan inputs; the clock-pin slew behind the port registers' delay buffers and one port
register's offset; data slew on the scan-enable tree; the SRAM clock offsets; the router's last
violation; and the die-area goal, whose fix is committed but not yet run. The design is flat, so
no script joins timing across a hierarchy. The constraints set no limit on clock-path slew, so no
own clock-slew check is needed; the kit's clock-pin slew falls to the sign-off command's clocks
check, and Liberty's limits to its electrical check.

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

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA and Python 3.11 with pytest and NumPy. Only `signoff` decides sign-off.

## Tests

The test command is `.ci/run`, which installs the Python packages and runs `make ci`: the
model's tests, the testbench with mutants and coverage through `signoff`, the four-state reset
check, the flow through placement with its checks, `signoff run --early` on the placed
database, and the floorplan check together with its run on a wrong target.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface, reference model, design review, integration notes |
| `model/` | bit-exact reference model |
| `rtl/` | SystemVerilog of the block |
| `tb/` | testbench, four-state reset bench, SRAM and clock-gate models |
| `tests/` | the model's tests, the case generator and the generated cases |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and records |

`make` builds through the final stages into `build/`; `make signoff` runs the whole sign-off
and the own checks. Detailed routing runs on 10 threads to at most iteration 20 of the router
(`flow/config_drt.mk`); on the design of dbb4ee9 it took 1 h 45 min and peaked at 42 GB, so the
machine wants about 45 GB free for it. `make route-eco` removes and routes again the nets that the
router's last violations name; its first trial ran the router over the whole die again and was
stopped, so it is not part of the route stage. `make views` writes the hand-off views into
`build/views/`: GDS, netlist, SPEF, abstract LEF, the SDC of each mode and a Liberty model for the
slow and the fast corner. `make power` writes the power report at idle and at full load, at TT
and SS, into `build/views/power/`. `make unit-cells` prints the cells of each unit from a
synthesis that keeps the hierarchy.

## Known weaknesses

- The tree builder clocks the ungated register trees through chains of delay buffers that came
  out one buffer too long, and the worst func-mode setup paths launch from those registers
  (runs: Second routed design and whole sign-off run). `flow/clock_chains.tcl` trims the chains at
  the tree stage from 33f1536; it has been measured on the built tree only, not yet routed.
- Moving late leaves up the tree on the global route made them later (runs: Leaf balance on the
  global route, not kept). The late leaves are late because of their wires.
- The tree stage puts BUFx2 delay buffers in front of early port registers, and the clock-pin
  slew behind some of them reaches 164.8 ps at TT.
- The scan-enable tree's extracted wires are slower than the global route's estimate, and no
  repair runs on extracted parasitics, so 27 pins there miss Liberty's slew limit at SS.
- The 10 ps scan-input hold margin left 4 scan inputs 8 ps short at FF after extraction.
- Mutants: 26 of 30 caught and 19 of 20 in control. Survivors 21, 22 and 24 only hold clock gates
  or a read register open, which the ports do not show; the RTL has assertions that catch each of
  them, but the sign-off command's mutant runs carry no assertions. Survivor 100 (gain start at a
  subband's close) is equivalent by reading: the gain unit's inputs do not change while its result
  is used.
- The rtl check reports about 6,400 registers that differ, on the synthesized netlist already,
  while the bench passes on both netlists and a lockstep simulation of RTL and synthesized netlist
  agreed at every output for 3,000 random cycles. Part of it is synthesis renaming or recoding
  registers (FSM recoding, ROM and memory inference); the rest is not explained.
- The tracker model keeps a small part of the serving channel in the basis at 40 dB SNR with a
  300 ns delay spread (the reference model's studies in the model document).
- The specification requires `rst_n` to be asserted no later than `presetn` at power-up. With
  `presetn` asserted first the core is unreset until `rst_n` comes and can raise events that the
  APB side then sees; the integration notes give the reason and the bench run that shows it.
- The abstract LEF leaves a 0.75 um strip along the north edge without obstructions.
