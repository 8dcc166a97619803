# Alytus-PIC

Alytus-PIC is the parallel interference-cancellation burst demodulator of one
5 MHz return-link carrier of a mobile-satellite gateway ASIC, in IHP SG13G2 at
115 MHz. It keeps a 4,096-sample window, despreads up to 4 x LANES bursts
(32 at the chosen LANES = 8) and runs up to three cancellation stages, with
14 SRAMs and one flat level, `alytus_pic`. The specification is
`doc/spec.rst`, the ports and packets `doc/interface.rst`, the floorplan
`doc/floorplan.rst`.

![Placed base revision](runs/place_base_l8/layout.png)

**Status: not signed off.** The base revision is routed (`route_base_l8`,
commit 55bf50a flow, RTL of 0436181) with no overflow and no violation left
by the detailed router. Hold after routing is not repaired yet, because the
stage that repairs the routed database failed (see below), and the full
`signoff run` on the GDS has not been made yet. The figures below name the
run and commit that made them.

## Targets and results

The table gives each target of the specification against its latest measured
figure, with the run that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk 115 MHz setup, slow corner, 5% OCV | WNS >= 0 | +0.21 ns, extracted parasitics of the routed database | `route_base_l8`, 55bf50a |
| hold, fast corner | >= 0 | -1.06 ns, 984 endpoints (missed, not repaired after routing) | `route_base_l8`, 55bf50a |
| clock insertion delay | <= 3.0 ns | 2.873 ns, global-route parasitics (was 3.519 with clock nets on Metal2 to Metal5) | `route_base_l8`, 55bf50a |
| global route overflow | 0 | 0 | `route_base_l8`, 55bf50a |
| detailed-route violations | 0 | 0 | `route_base_l8`, 55bf50a |
| longest sweep (`bench_sweep_cycles`) | <= 1,088 cycles | 1,078 | `make function`, 0436181 |
| longest window (`bench_window_cycles`) | <= 30,666 cycles | 29,624 | `make function`, 0436181 |
| cells | about 32,000 | 76,994 logic cells at LANES = 8 | `place_base_l8`, 4f57b4e |
| starting utilization | 44% | 44.2% | `route_base_l8`, 55bf50a |
| aspect ratio | about 1.5:1 | 1.505:1 (core 2,640.00 x 1,753.92 um) | `route_base_l8`, 55bf50a |
| region density at placement | <= about 62% | 61.9% (top strip east) | `route_base_l8`, 55bf50a |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make function`, 0436181 |
| coverage (lines, branches) | 90%, 90% | 99.4%, 98.7% | `make function`, in CI |
| equivalence, crossings, gate-level bench | pass | pass on the synthesized and the clock-tree netlist | `signoff run --only gatesim,crossings,equiv`, 918af6a flow |
| static IR drop | <= 3% per rail | not measured | |
| DRC, LVS, antennas, power | clean | not run | |

The runs are described in `runs/README.rst` and `runs/route_base_l8.rst`.
The picture above is from `place_base_l8` (commit 4f57b4e); the floorplan
has since gained the west passage.

## Closed and open

Closed: the specification with its review table, the reference model and its
vectors, the full RTL at LANES = 8, the testbench (eight runs, all passing),
mutants and coverage in CI, constraints for both modes, the floorplan with
the west passage, scan insertion, the clock tree, global and detailed
routing without violations, and the project's own checks (`check-floorplan`,
`check-placed`, `check-routed`, `clock-insertion`, `scan-shift`,
`four-state`), each seen to fail on a bad input.

Open:
- Hold repair on the routed database: `flow/scripts/eco_repair.tcl` stopped
  on diagonal pin-access wires that the router cannot read back (DRT-1010),
  and with those nets rerouted its detailed route diverged (878,103
  violations after the first iteration). `make final` therefore starts from
  the routed database, and 984 hold endpoints (-1.06 ns) remain.
- Fill, GDS, the full `signoff run` in both modes, `make signoff` and the
  hand-off views (`make handoff`) have not been run to the end.
- The design is 76,994 logic cells against the planned 32,000 (section
  "Size" below), so the outline is 2,640 x 1,754 um instead of the planned
  2,400 x 1,600 um.
- The final revision's region budget: the estimate puts the field and both
  top strips at 68% against about 62% (signoff/pending).
- RTL freeze is not declared yet.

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
- The crossing entries pass on the clock-tree netlist, not yet on a final one.
- The four-state run covers idle after both resets only, and the scan shift
  run holds scan_en and scan_mode both high, so a test enable wired to the
  wrong one would pass.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog (version 13 for
the scan shift and four-state simulations) and Python 3.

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
| `make final` | the flow to GDS in `build/flow/base` |
| `make signoff` | the flow to GDS, the project's own checks and the full `signoff run` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |

The test command is `make ci`.
