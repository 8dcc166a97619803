# Alytus-PIC

Alytus-PIC is the parallel interference-cancellation burst demodulator of one
5 MHz return-link carrier of a mobile-satellite gateway ASIC, in IHP SG13G2 at
115 MHz. It keeps a 4,096-sample window, despreads up to 4 x LANES bursts
(32 at the chosen LANES = 8) and runs up to three cancellation stages, with
14 SRAMs and one flat level, `alytus_pic`. The specification is
`doc/spec.rst`, the ports and packets `doc/interface.rst`, the floorplan
`doc/floorplan.rst`.

![Placed base revision](runs/place_base_l8/layout.png)

**Status: not signed off.** The base revision is placed and has a first clock
tree, but global routing overflows in the west column, so it is not routed,
and no whole `signoff run` has been made. The figures below come from
`make function`, `make place` and the checks on commit 0436181.

## Targets and results

The table gives each target of the specification against its latest measured
figure, with the run that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk 115 MHz, slow corner, 5% OCV, 0.26 ns uncertainty | WNS >= 0 | +1.14 ns at placement, ideal clocks | `place_base_l8_select`, 0436181 |
| placed slack, trial-netlist bar | >= -0.43 ns | +1.14 ns | `place_base_l8_select`, 0436181 |
| longest sweep (`bench_sweep_cycles`) | <= 1,088 cycles | 1,078 | `make function`, 0436181 |
| longest window (`bench_window_cycles`) | <= 30,666 cycles | 29,624 | `make function`, 0436181 |
| cells | about 32,000 | 76,994 logic cells at LANES = 8 | `place_base_l8`, 4f57b4e |
| starting utilization | 44% | 44.2% | `place_base_l8_select`, 0436181 |
| aspect ratio | about 1.5:1 | 1.505:1 (core 2,640.00 x 1,753.92 um) | `place_base_l8_select`, 0436181 |
| region density at placement | <= about 62% | 60.8% (west top strip) | `place_base_l8_select`, 0436181 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make function`, 0436181 |
| coverage (lines, branches) | 90%, 90% | 99.4%, 98.7% | `signoff run --only coverage`, 0436181 |
| fast-corner hold | >= 0 | +0.028 ns after the tree and hold repair, placement parasitics | `cts_base_l8`, RTL 4f57b4e |
| clock insertion delay | <= 3.0 ns | 3.073 ns (missed), placement parasitics | `cts_base_l8`, RTL 4f57b4e |
| global route overflow | 0 | 4,131, west column (missed) | `cts_base_l8`, RTL 4f57b4e |
| static IR drop | <= 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

The runs are described in `runs/README.rst`. The picture above is from
`place_base_l8` (commit 4f57b4e), whose floorplan and placement pattern the
later run keeps.

## Closed and open

Closed: the specification with its review table, the reference model and its
vectors, the full RTL at LANES = 8, the testbench (eight runs, all passing),
mutants and coverage, constraints for both modes, and the flow through
placement on the designed floorplan.

Open:
- The design is 76,994 logic cells against the planned 32,000 (section
  "Size" below), so the outline is 2,640 x 1,754 um instead of the planned
  2,400 x 1,600 um.
- Clock tree: the worst insertion delay is 3.073 ns against 3.0 ns
  (`runs/cts_base_l8/summary.txt`).
- Routing: global route overflows (4,131) over the west column, where routes
  between the sample channel, the west pins and the west top strip must
  cross the sample SRAMs on Metal5 alone. The floorplan of that column needs
  a passage or another arrangement.
- GDS, hand-off views and the full sign-off run.
- Hand-off views, the final revision, and the four-state and scan shift
  simulations.

## Size

The first synthesis gave about 112,600 logic cells at the planned LANES = 12
and 76,994 at LANES = 8, the lowest allowed, which is therefore the chosen
value (capacity 32 bursts a window). The logic outside the lanes alone is
about 32,700 cells. The plan's unit estimates are about three times below
what this library needs: it has no full-adder cell, and every flip-flop has a
reset and no enable. `runs/synth_lanes.rst` gives the figures. No function
was cut and no logic was added to reach a size.

## Known weaknesses

- Six mutants survive the default draw, which still meets both bars: a
  synchronizer's first stage without reset, the symbol bank's read enable
  during writes, the FIFO pointers not reset by `smp_rst_n`, two in a lane's
  result buffer branch that LANES = 8 never reaches, and a redundant reload
  in the lane loader. No port-level test was found that reaches them. A
  second draw (`--seed 2`) catches only 24 of 30.
- The timing words are checked against bounds, not bit-exactly, and the
  losses of a slow decoder are checked for consistency, because both depend
  on cycle timing.
- The crossing entries in `signoff/alytus_pic.toml` have not been run against
  a final netlist yet.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run` |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | self-test of the reference model |
| `make check-vectors` | regenerates the testbench vectors and compares them |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants,goals` |
| `make place` | synthesis, floorplan and placement in `build/flow/base` |
| `make check-placed` | the placed design against the floorplan, scan and constraint targets |
| `make early` | `signoff run --early` on the placed database |

The test command is `make ci`.
