# Furka-CHE channel estimator (`che`)

`che` is the DMRS channel estimator for one 100 MHz downlink carrier of a four-antenna handset
modem. It strips the pilots' QPSK sequence, projects every pilot vector off a tracked rank-2
interferer subspace (PAST), keeps a residual covariance for each subband, and interpolates
least-squares estimates of up to four serving ports to every subcarrier with 4-tap MMSE filters.
It is one flat block on the ASAP7 kit at 983.04 MHz with six SRAM macros, an APB register file
on its own 200 MHz clock, and full scan.

![placed che](doc/layout.png)

The block is **not signed off**. The latest full run (e199684, from the placement of ca06e6b)
reached a routed GDS, and the first whole `signoff run` on it gave SIGNOFF FAIL: 20 checks
passed, 7 failed (routing, drc, lvs, slack, clocks, electrical, ir) and rtl stays open. Every
miss stands in `signoff/pending` with its figure, and with that list the same run ends SIGNOFF
OPEN. The cell count is about twice the plan. The
table gives each target against the latest figure and the run behind it; runs/ holds the
records, and `runs/signoff.csv` the sign-off run's figures.

| target | specification | measured | run |
| --- | --- | --- | --- |
| lanes | 3 to 6 | 3 | bench workload |
| cycles per subband, scaled to 4 lanes | at most 2,400 | 1,539 (2,052 at 3 lanes) | sign-off run of e199684 |
| cycles per 273-PRB symbol, scaled to 4 lanes | at most 84,000 | 54,298 (72,397 at 3 lanes) | same |
| tracker update latency | at most 32 cycles | 28 | same |
| placed cells | about 48,000 | 96,963 placed, 121,077 routed (99,170 synthesized) | runs: Detailed routing to GDS and the first whole sign-off run (e199684) |
| setup WNS, func mode, SS | met | -149.0 ps, 705 endpoints, TNS -21.9 ns | same, signoff slack |
| hold WNS, every mode and corner | met | func met; shift -52.5 ps at SS on 2 endpoints (reset bypass) | same, signoff slack |
| port registers from the mean clock arrival | 5% of the period | 52.4 ps on 2 of 354 against 50.9 ps at SS | same, signoff clocks |
| clock-pin slew at TT | at most 60 ps | 135.0 ps, 117 of 14,830 pins over | same, signoff clocks |
| data slew | Liberty's 320 ps | 491 ps at SS, 311 pins over | same, signoff electrical |
| SRAM clocks ahead of their registers | about 60 ps (own check: 30 to 90 at each corner) | SS 15.6 to 95.0 ps; the taps memory 13.0 and 3.0 ps behind the mean at FF and TT | same, own clock_skew |
| utilization of the synthesized netlist | 46% | 46.00% (core 257.6 x 162.0 um); 54.61% routed | same, own utilization |
| SLVT share | at most 35% | 7.20% | same, own slvt_share |
| global route overflow | none | 0 | same |
| detailed routing | clean | 7 violations after iteration 5 of the router; signoff routing: 4 rules and 1 short | same |
| DRC on the GDS | clean | 2 markers of M4.AUX.3, at the router's short | same, signoff drc |
| LVS | clean | 1 short, a clock root net to VSS | same, signoff lvs |
| static IR drop | at most 3% per rail | VSS 5.69%, VDD 3.63%, at the taps memory | same, signoff ir |
| power, workload at TT | recorded | 49.72 mW | same, signoff power |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | same, signoff mutants |
| coverage, lines and branches | 90% | 99.92%, 99.41% | same, signoff coverage |
| gate simulation, every run from random starts | pass | 16 of 16 on the synthesized and routed netlists | same, signoff gatesim |
| equivalence, structure, crossings, size, macros, placement, grid, sdc | pass | pass | same |
| netlist against the RTL (rtl check) | pass | fail: 6,440 of 14,725 registers; the synthesized netlist fails the same way | same, signoff rtl |
| scan shift through every chain | pass | 16 chains, 14,830 flops | same, own scan_shift |
| four-state reset check | no unknown control output | pass | same, make xcheck |
| idle ratio of standard-cell power | at most 15% | not measured | |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | same |

Closed: the specification, the bit-exact reference model, the RTL at full size, the testbench
with its figures within the goals, mutants and coverage (in CI), constraints by mode, the flow to
GDS with its checks, the whole sign-off run on the routed design, and the RTL freeze below.

Open: the rtl check, which fails on the synthesized netlist already; the cell count (no lane
count within 3 to 6 comes near 48,000: the first RTL gave 114,924 cells at 3 lanes and 129,842 at
4 after synthesis, the restructured one 99,176 at 3); setup in func mode; the shift-mode hold of
the reset bypass; clock and data slew; the port-register and SRAM clock offsets; the router's
last violations with the short they leave; IR drop at the taps memory; and the idle power ratio.
The design is flat, so no script joins timing across a hierarchy. The constraints set no limit
on clock-path slew, so no own clock-slew check is needed; the kit's clock-pin slew falls to the
sign-off command's clocks check, and Liberty's limits to its electrical check.

## RTL freeze

The RTL is frozen at 7e2d535, the last change to `rtl/`. From here on an RTL change needs a
reason from a report, a review or a failing test. The outline that 46% utilization of the
synthesized netlist fixes, with a 2.16 um margin from core to die:

| | width | height | area |
| --- | --- | --- | --- |
| die | 261.90 um | 166.32 um | 43,559 um² |
| core | 257.58 um | 162.00 um | 41,728 um² |

The IR-drop check runs with the package's bumps as feed points: each rail's bumps on a 50 um grid,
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
and the own checks. Detailed routing stops after iteration 5 of the router (1 h 46 min and
43 GB on 12 threads for this design; `flow/config_drt.mk`). `make route-eco` removes and routes
again the nets that the router's last violations name; its first trial ran the router over the
whole die again and was stopped, so it is not yet shown to clear them. The machine wants about
45 GB free for the route. `make views` writes the hand-off views into `build/views/`: GDS, netlist, SPEF,
abstract LEF, the SDC of each mode and a Liberty model for the slow and the fast corner.

## Known weaknesses

- Scan-input hold costs about one delay cell a flop: after the clock tree 11,815 of 14,180 scan
  inputs lay within 20 ps of their hold limit, and the flow gave them 13,389 HB4 cells, plus 822
  after global route.
- The tree builder clocks the ungated datapath registers through a chain of delay buffers, and
  some of their sparse leaves take long wires (112 ps on one): the worst func-mode setup paths
  launch from such late registers (runs: Clock tree and global route with scan-input delay cells).
- The reset synchronizers' test-mode bypass puts `rst_n` in front of every synchronous reset.
  The flow holds `test_mode` at 0, so the shift mode's timing of that bypass is not repaired. Sign-off
  finds it: hold in shift mode misses by 52.5 ps at SS on the core reset synchronizer's first
  stage (runs: Detailed routing to GDS and the first whole sign-off run).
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
