# Furka-CHE channel estimator (`che`)

`che` is the DMRS channel estimator for one 100 MHz downlink carrier of a four-antenna handset
modem. It strips the pilots' QPSK sequence, projects every pilot vector off a tracked rank-2
interferer subspace (PAST), keeps a residual covariance for each subband, and interpolates
least-squares estimates of up to four serving ports to every subcarrier with 4-tap MMSE filters.
It is one flat block on the ASAP7 kit at 983.04 MHz with six SRAM macros, an APB register file
on its own 200 MHz clock, and full scan.

![placed che](doc/layout.png)

The block is **not signed off**. The latest full run of the flow (ca06e6b) reached global route
with no overflow and hold met at both corners, and detailed routing is the open stage: it needs
38 GB and 36 minutes for its first iteration on 8 threads at this size, left 38,041 violations
there, and was stopped in its second. No whole sign-off run has been
made on a routed design, and the cell count is about twice the plan. The table gives each
target against the latest figure and the run behind it; runs/ holds the records.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lanes | 3 to 6 | 3 | bench workload |
| cycles per subband, scaled to 4 lanes | at most 2,400 | 1,539 (2,052 at 3 lanes) | bench workload |
| cycles per 273-PRB symbol, scaled to 4 lanes | at most 84,000 | 54,298 (72,397 at 3 lanes) | bench workload |
| tracker update latency | at most 32 cycles | 28 | bench, every run |
| placed cells | about 48,000 | 96,963 placed, 121,077 after global route (99,176 synthesized) | runs: Placement to detailed routing (ca06e6b) |
| setup WNS at SS after the clock tree, flow constraints | met at sign-off | -9.8 ps | same |
| setup WNS at SS after global route, func mode | met at sign-off | -111.3 ps (TNS -9.3 ns, 447 endpoints), OpenSTA probe | same |
| hold WNS after global route, FF / SS, func mode | met | +2.8 ps / +20.3 ps, OpenSTA probe | same |
| port registers from the mean clock arrival | 5% of the period or 30 ps | -53.8 to +52.9 ps after global route | same |
| SRAM clocks ahead of their registers | about 60 ps | 32.6 to 104.2 ps after global route | same |
| utilization of the synthesized netlist | 46% | 46.00% (core 257.6 x 162.0 um) | same |
| SLVT share | at most 35% | 7.2% after global route | same |
| global route overflow | none | 0, usage 27.5% | same |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | make function |
| coverage, lines and branches | 90% | 99.92%, 99.41% | make function |
| gate simulation, every run from random starts | pass | 16 of 16 on the synthesized and global-route netlists | runs: Placement to detailed routing, checks on the global-route database |
| equivalence, structure, crossings, size, macros, placement | pass | pass on the global-route database | same |
| netlist against the RTL (rtl check) | pass | fail: 6,027 of 14,726 registers on the synthesized netlist, 6,440 on the global-route database; cause not yet shown | same |
| supply pins on the grid | all | 48,254 pins of late cells unconnected on the global-route database; the hooks now connect them (d027ff2, not yet run) | same |
| scan shift through every chain | pass | 16 chains, 14,830 flops, pass on the global-route netlist | same |
| SRAM clock lead, own check | 30 to 90 ps at every corner | SS: 2 of 6 outside; FF, TT: 4 of 6 outside | same |
| detailed routing, GDS | clean | not finished | runs: Placement to detailed routing |
| idle ratio of standard-cell power | at most 15% | not measured | |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run on a routed design | |

Closed: the specification, the bit-exact reference model, the RTL at full size, the testbench
with its figures within the goals, mutants and coverage (in CI), constraints by mode, the flow
through global route with its checks, hold at global route, and the RTL freeze below.

Open: the rtl check, which fails on the synthesized netlist already, the cell count (no lane count within 3 to 6 comes near 48,000: the first RTL gave 114,924
cells at 3 lanes and 129,842 at 4 after synthesis, the restructured one 99,176 at 3), setup after
global route, the port-register and SRAM clock offsets, detailed routing, GDS, the views, the
whole sign-off run, the idle power ratio and IR drop. The open items stand in `signoff/pending`.
The design is flat, so no script joins timing across a hierarchy. The constraints set no limit
on clock-path slew, so no own clock-slew check is needed; Liberty's limits fall to the
sign-off command's electrical check.

## RTL freeze

The RTL is frozen at 7e2d535, the last change to `rtl/`. From here on an RTL change needs a
reason from a report, a review or a failing test. The outline that 46% utilization of the
synthesized netlist fixes, with a 2.16 um margin from core to die:

| | width | height | area |
| --- | --- | --- | --- |
| die | 261.90 um | 166.32 um | 43,559 um² |
| core | 257.58 um | 162.00 um | 41,728 um² |

The IR-drop check is set up, not yet run, with the package's bumps as feed points: each rail's bumps on a 50 um grid,
the two grids 25 um apart, as 16 um pads on M9. `scripts/bump_sources.tcl` writes them from the
database's M9 straps into `signoff/che_bumps.toml`, which `make signoff` renews.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6), OpenROAD with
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
and the own checks.

## Known weaknesses

- Scan-input hold costs about one delay cell a flop: after the clock tree 11,815 of 14,180 scan
  inputs lay within 20 ps of their hold limit, and the flow gave them 13,389 HB4 cells, plus 822
  after global route.
- The tree builder clocks the ungated datapath registers through a chain of delay buffers, and
  some of their sparse leaves take long wires (112 ps on one): the worst func-mode setup paths
  launch from such late registers (runs: Clock tree and global route with scan-input delay cells).
- The reset synchronizers' test-mode bypass puts `rst_n` in front of every synchronous reset.
  The flow holds `test_mode` at 0, so the shift mode's timing of that bypass is not repaired.
- Mutants: 26 of 30 caught, exactly the bar. Survivors 21, 22 and 24 only hold clock gates or a
  read register open, 26 sits in a rounding arm that no schedule step selects, 96 needs a zero
  reciprocal input that the clamps exclude, and 101 restarts the gain on an unchanged input.
- Assertions in the start control, the egress and the corner-turn are guarded by a register that
  is itself random at power-up, so from a random start state they can fire in the first two clock
  edges, before the reset has acted. Functional runs from random states pass with assertions off;
  gate-level runs carry no assertions.
- The tracker model keeps a small part of the serving channel in the basis at 40 dB SNR with a
  300 ns delay spread (the reference model's studies in the model document).
- The interface leaves open whether a second start in the cycle after a first one from idle is
  queued or dropped; the RTL drops it and no test covers it.
- The specification requires `rst_n` to be asserted no later than `presetn` at power-up.
