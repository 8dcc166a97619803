# Alytus-PIC

Alytus-PIC is the parallel interference-cancellation burst demodulator of one
5 MHz return-link carrier of a mobile-satellite gateway ASIC, in IHP SG13G2 at
115 MHz. It keeps a 4,096-sample window, despreads up to 4 x LANES bursts
(32 at the chosen LANES = 8) and runs up to three cancellation stages, with
14 SRAMs and one flat level, `alytus_pic`. The specification is
`doc/spec.rst`, the ports and packets `doc/interface.rst`, the floorplan
`doc/floorplan.rst`.

![Routed base revision](runs/route_base_l8_leaves/layout.png)

**Status: not signed off.** The base revision runs from RTL to GDS, and
the full `signoff run` of every check, in both modes and at every corner,
has been made on the GDS of two runs. The run of record is
`route_base_l8_leaves` (flow of commit 757994f, RTL of 0436181):
`SIGNOFF FAIL`, with 25 checks passed, `drc`, `slack`, `clocks` and
`electrical` open (listed in `signoff/pending` with figures and causes),
and `record` failed only on a pending row that the run emptied, since
removed. The first full run, on `route_base_l8`, is in
`runs/signoff_base_l8.rst`. The figures below name the run and commit that
made them.

**RTL freeze** was declared at commit 0436181. One change was made since,
under the freeze, at f2b076f: the accumulation network registers its
add-stage selects beside each position, because sign-off's worst setup path
(`runs/route_base_l8_leaves/setup_worst_func_slow.txt`, -1.073 ns) ran from
one sweep register across the die. The bench figures are unchanged, and
proofs in `scripts/equiv_sweep_*` show the ports unchanged.

**In progress:** the closure run `route_base_l8_closure` (flow of 1f7e7cc,
RTL of f2b076f, `runs/route_base_l8_closure.rst`) carries the fixes of
every open class: a well keep-out at all 16 SRAM side edges, shared tie
cells, wire RC fitted to extraction, the registered selects, SRAM output
and scan_out buffers, and a rebalanced clock tree. It has placed (largest
region 62.1%), built its tree and routed globally with no overflow and
+0.33 ns of setup at the global-route estimate. Until its sign-off run is
recorded, the table below keeps the figures of `route_base_l8_leaves`.

**Final revision:** section 12 of the specification, the model's final
switch and vectors, the RTL patch `eco/final/rtl.patch` and its bench
`eco/final/tb.patch` exist; `make final-bench` passes 14 of 14 runs. It
synthesizes to 11.9% more area than the base, against about 8% planned,
and has not been placed and routed.

## Targets and results

The table gives each target of the specification against its latest measured
figure, with the run that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk 115 MHz setup, slow corner, 5% OCV | WNS >= 0 | -1.073 ns, 24 endpoints (sign-off) | `route_base_l8_leaves`, 757994f |
| hold, all corners | >= 0 | -0.055 ns slow, -0.053 typical, -0.077 fast; 23, 21, 71 endpoints (sign-off) | `route_base_l8_leaves`, 757994f |
| slew, load, fanout | Liberty limits | 2 slew pins (2.566 ns), 7 load pins (SRAM outputs, 86.7 fF), 0 fanout; 3 scan_out ports unbuffered (sign-off) | `route_base_l8_leaves`, 757994f |
| clock slew, typical corner | <= 150 ps | 372.5 ps, 7 of 10,887 pins over (sign-off) | `route_base_l8_leaves`, 757994f |
| port skew, slow corner | <= 0.5 ns | 0.599 ns, 12 of 174 port registers over (sign-off) | `route_base_l8_leaves`, 757994f |
| clock insertion delay | <= 3.0 ns | 3.041 ns at a `sym_data` register, extracted (own check, missed) | `route_base_l8_leaves`, 757994f |
| static IR drop | <= 3% per rail | 0.115% VDD, 0.087% VSS (sign-off) | `route_base_l8_leaves`, 757994f |
| DRC | clean | 645 well-spacing markers at four SRAM side edges (sign-off) | `route_base_l8_leaves`, 757994f |
| LVS, antennas | clean | clean (sign-off) | `route_base_l8_leaves`, 757994f |
| power, workload, typical | reported | 110.9 mW (sign-off) | `route_base_l8_leaves`, 757994f |
| equivalence, crossings, gate-level bench | pass | pass on the synthesized and the final netlist (sign-off) | `route_base_l8_leaves`, 757994f |
| global route overflow | 0 | 0 | `route_base_l8_leaves`, 757994f |
| detailed-route violations | 0 | 0 | `route_base_l8_leaves`, 757994f |
| longest sweep (`bench_sweep_cycles`) | <= 1,088 cycles | 1,078 | sign-off `bench`, 0436181 |
| longest window (`bench_window_cycles`) | <= 30,666 cycles | 29,624 | sign-off `bench`, 0436181 |
| cells | about 32,000 | 76,994 logic cells at LANES = 8 | `place_base_l8`, 4f57b4e |
| starting utilization | 44% | 44.2% | `route_base_l8_leaves`, 757994f |
| aspect ratio | about 1.5:1 | 1.505:1 (core 2,640.00 x 1,753.92 um) | `route_base_l8_leaves`, 757994f |
| region density at placement | <= about 62% | 62.0% (top strip east) | `route_base_l8_leaves`, 757994f, and CI |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants`, 0436181 |
| coverage (lines, branches) | 90%, 90% | 99.4%, 98.7% | sign-off `coverage`, in CI |
| scan shift, four-state | pass | 8 chains shift 512 bits on the final netlist; no control output unknown | `route_base_l8_leaves`, own checks |

The runs are described in `runs/README.rst`; the sign-off runs in
`runs/signoff_base_l8.rst` and `runs/route_base_l8_leaves.rst`.
`runs/signoff.csv` holds the figures of the recorded run.

## Closed and open

Closed: the specification with its review table, the reference model and its
vectors, the full RTL at LANES = 8 (frozen), the testbench (eight runs, all
passing), mutants and coverage in CI, constraints for both modes, the
floorplan with the west passage, scan insertion, the clock tree, repair at
global route, global and detailed routing, fill and GDS, two full `signoff
run`s on routed GDS, and the project's own checks
(`check-floorplan`, `check-placed`, `check-routed`, `clock-insertion`,
`scan-shift`, `four-state`), each seen to fail on a bad input.

Open:
- The misses of the run of record (signoff/pending): setup (-1.073 ns, the
  accumulation network's write data) and hold (up to -0.077 ns, SRAM and
  scan inputs); two slew pins, the descriptor SRAM's output loads and
  three unbuffered scan_out ports; the `sym_data` registers' late clock
  (port skew 0.599 ns, insertion 3.041 ns) and seven slow clock pins; well
  spacing at four SRAM side edges.
- `make signoff` has not been run end to end from a clean checkout; each of
  its parts has (flow to GDS, the own checks, the full `signoff run`).
- Repair on the routed database (`make eco`, `flow/scripts/eco_repair.tcl`):
  its detailed route stops on the router's own wires into off-grid SRAM
  pins (DRT-1010), and with those nets routed afresh it diverged twice
  (878,103 and 479,857 violations in the first iteration). `make final`
  starts from the route; repair happens at global route instead.
- The design is 76,994 logic cells against the planned 32,000 (section
  "Size" below), so the outline is 2,640 x 1,754 um instead of the planned
  2,400 x 1,600 um, and every region stands at about 62% after placement
  (top strip east 62.0% in the run of record), against a target of about
  62%. Any change to the global placement can move a region across it.
- The final revision's region budget: the estimate puts the field and both
  top strips at 68% against about 62% (signoff/pending).
- The hand-off views (`make handoff`) have not been made from this run.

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
- The crossing entries pass on the final netlists of both routed runs;
  they check structure only, and Gray coding and data stability are left
  to the bench.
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
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` (the goals are judged by the full run: the die-area goal needs a layout) |
| `make place` | synthesis, floorplan and placement in `build/flow/base` |
| `make check-placed` | the placed design against the floorplan, scan and constraint targets |
| `make early` | `signoff run --early` on the placed database |
| `make final` | the flow to GDS in `build/flow/base` |
| `make signoff` | the flow to GDS, the project's own checks and the full `signoff run` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |

The test command is `make ci`.
