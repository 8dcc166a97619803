# Alytus-PIC

Alytus-PIC is the parallel interference-cancellation burst demodulator of one
5 MHz return-link carrier of a mobile-satellite gateway ASIC, in IHP SG13G2 at
115 MHz. It keeps a 4,096-sample window, despreads up to 4 x LANES bursts
(32 at the chosen LANES = 8) and runs up to three cancellation stages, with
14 SRAMs, as one flat hard block, `alytus_pic`. It ships in two revisions in
one outline and pin set: the base, and the final revision, which adds per-slot
channel re-estimation as a patch on the frozen base (`eco/final/`). The
specification is `doc/spec.rst`, the ports and packets `doc/interface.rst`,
the floorplan `doc/floorplan.rst`, the notes for chip integration
`doc/integration.rst`.

![Routed base revision](runs/route_base_l8_recheck/layout.png)

**Release 1.0, signed off by `signoff` on both revisions' runs of record.**
Release 1.0 is the commit that carries this README. Its flow scripts are
those of commit 2d4b44b, which built both runs of record:
`route_base_l8_recheck` for the base (`build/flow/run12`) and
`route_final_l8_recheck` for the final revision (`build/flow/final3`). Each
was routed from its clock tree, whose placement and tree come from
`route_base_l8_release` (built from an empty build folder) and
`route_final_l8` (built from synthesis); the synthesis, floorplan,
placement and tree scripts and settings are unchanged since (commit
d01bdec), and only the route stage's changed. Their full sign-off runs on
GDS with `--record` (`signoff/alytus_pic.toml`,
`signoff/alytus_pic_final.toml`, both modes, every corner) both ended in
`SIGNOFF PASS`: 29 checks passed for the base and 30 for the final
revision, none failed and none is pending. `signoff run --release` (the
commands of `make release`) on the same databases also ended in
`SIGNOFF PASS`: 30 checks passed for the base and 31 for the final
revision, `record` among them. Since commit d55011e the routed-database
repair is a stage of `make final`; on both runs of record it finds nothing
to repair, and `make final` with it rebuilds their `6_final.odb`, `.def`
and `.v` byte for byte (`runs/route_eco_stage.rst`), so the figures stand
for the flow of that commit. The bench gained its single-port SRAM models
at commit b33f5d4, after those sign-off runs, and full sign-off runs with
them on the same databases (`head_base`, `head_final`, configuration of
b430fae, checked against the locked limits and `runs/signoff.csv`) ended
in `SIGNOFF PASS`: 30 checks passed for the base and 31 for the final
revision, `lock` and `record` among them, with every figure as before and
the mutant scores of Known weaknesses.
Not closed: the final revision's own floorplan check (utilization 49.5%
against 47 to 49%, `region_budget_final`), so `make signoff` from a clean
checkout passes for the base and, for the final revision, everything but
that check (clean clone of d55011e, see Open).

## Targets and results

The table gives each target of the specification against the measured
figure of each revision. Figures are from the runs of record named above
(full sign-off runs with `--record` on the databases that the flow of
2d4b44b built) unless a run is named in the cell, and sign-off figures are
at the slow corner with 5% OCV unless a corner is named.

| Target | Limit | Base, `route_base_l8_recheck` | Final, `route_final_l8_recheck` |
|---|---|---|---|
| sign-off verdict (`signoff run`, `--record`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| sign-off verdict with the bench of b33f5d4 (`head_base`, `head_final`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |
| clk 115 MHz setup, slow corner, 5% OCV | WNS >= 0 | +0.569 ns | +0.445 ns |
| hold, slow, typical and fast corners | >= 0 | +0.127, +0.084, +0.024 ns | +0.137, +0.094, +0.032 ns |
| slew and load | Liberty limits | met (worst slew 0.371 ns at an SRAM pin, limit 0.595) | met (worst 0.501 ns at an SRAM pin, limit 0.595) |
| fanout, port buffers | 8, buffered | met | met |
| clock slew, typical corner | <= 150 ps | 84.5 ps | 112.7 ps |
| port skew, slow corner | <= 0.5 ns | 0.152 ns | 0.270 ns |
| clock insertion delay (own check) | <= 3.0 ns | 2.617 ns | 2.599 ns |
| static IR drop | <= 3% per rail | 0.115% VDD, 0.094% VSS | 0.266% VDD, 0.222% VSS |
| DRC | clean | clean | clean |
| LVS, antennas, routing | clean | clean | clean |
| power, workload, typical corner | reported | 110.2 mW | 116.8 mW |
| equivalence, crossings, gate-level bench | pass | pass | pass |
| outline, pins, pin order against the base (`frozen`) | unchanged | - | unchanged |
| SRAM placement, supply grid against the base (own check) | equal | - | equal (`make compare-floorplans`) |
| hand-off LEF abstract | one outline and pin set | built | identical to the base's, byte for byte |
| global-route overflow, detailed-route violations | 0 | 0, 0 | 0, 0 |
| longest sweep (`bench_sweep_cycles`) | <= 1,088 cycles | 1,078 | 1,078 |
| longest window (`bench_window_cycles`) | <= 30,666 cycles | 29,624 | 29,639 |
| die area | 4,650,000 to 4,670,000 um2 | 4,667,200 um2 | 4,667,200 um2 |
| cells (sign-off `size`) | the specification's size section | 83,624 synthesized | 93,347 synthesized |
| starting utilization | 44% base, about 48% final | 44.1% | open: 49.5% |
| aspect ratio | about 1.5:1 | 1.505:1 (core 2,640.00 x 1,753.92 um) | same outline |
| region density at placement | <= 62.5% | 62.1% (top strip west) | open: 70.1% (top strip east) |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; 28 of 30, 18 of 20 with the SRAM models (`head_base`) | 26 of 30, 19 of 20; 27 of 30, 19 of 20 with them (`head_final`) |
| coverage (lines, branches) | 90%, 90% | 99.4%, 98.7% | 98.9%, 98.3% |
| scan shift, four-state (own checks) | pass | pass | pass |

The runs are described in `runs/README.rst`, each with a record in `runs/`:
`runs/route_base_l8_recheck.rst` for the runs above, and
`runs/route_base_l8_release.rst`, `runs/route_final_l8.rst` and
`runs/route_base_l8_hold.rst` for the runs whose placement and tree they
reuse. `runs/signoff.csv` holds the figures of both recorded runs.

## Signed off and open

Signed off by `signoff` (SIGNOFF PASS on the runs of record): both
revisions. Closed with them: the specification with its review tables
(`doc/design_review.rst`, including the final revision's review), the
reference model and its vectors, the RTL at LANES = 8 and the final
revision's patch, the testbenches (nine base runs; fourteen final runs in
`make final-bench`, twelve of them in sign-off), mutants and coverage,
constraints for both modes, floorplan, scan, clock tree, repair at global
route on wire RC fitted to extraction and again on the final global routes,
routing, fill, the repair stage on the routed database (section 3 of
`runs/route_eco_stage.rst`: nothing to repair on the runs of record; a
forced round on the base added 40 cells and routed clean) and GDS, the
project's own checks (`check-floorplan`, `check-placed`, `check-routed`,
`clock-insertion`, `scan-shift`, `four-state`, `compare-floorplans`), each
seen to fail on a bad input, and
the hand-off views of both revisions (`make handoff`, 13 views each, built
from the runs of record). The final revision keeps the base's outline, pins
and pin order (sign-off `frozen`) and its SRAM placement and supply grid
(`make compare-floorplans`).

Open:
- The final revision's utilization (49.5% against about 48%) and four
  regions above 62.5% (`region_budget_final` in `signoff/pending`, the
  final revision's `check-floorplan` fails on it): its patch adds 11.9% of
  synthesized area against about 8% planned, +139,000 um2 of which the
  eight lanes' respread of the change of estimate (finding S1) takes 76,100
  and the symbol processor's correlation and blend 56,600
  (`make VARIANT=final unit-report` against the base's). It routes with no
  overflow and no violation, and signs off. No attempt has been
  made to cut the patch's area: that is an RTL change to the patch, which
  the final bench, mutants and both the final flow and sign-off would
  follow, and it did not fit beside the runs of this release.
- The final revision's correlation rule (finding F1), which awaits the
  operator's approval (Known weaknesses).
- The base's second mutant draw (`--seed 2`) catches 24 of 30 against its
  85% bar. None of its six survivors in that draw can be told apart at the
  ports (Known weaknesses), so better tests cannot reach the bar. One
  control-draw survivor could be, once the specification fixes when a
  window starts after an abort: sections 4.2 and 4.4 place it at either
  end of a gap of up to 15 cycles (finding P12).
- `make signoff` from a clean checkout does not end in a pass for both
  revisions, because the final revision's own `check-floorplan` fails on
  `region_budget_final` (above); everything else in it passes. Run once in
  a clean clone of d55011e with no build folder, both flows (base 1 h
  22 min, final 1 h 47 min, side by side on 7 threads each, the repair
  stage finding nothing to repair) rebuilt `6_final.odb`, `6_final.def`
  and `6_final.v` of both runs of record byte for byte. The base then gave
  `SIGNOFF PASS` (29 passed) with all six own checks passing. The final
  revision's sign-off run was ended by the kernel's out-of-memory killer
  when another job started on the machine; `make signoff-final`, run again
  in the same clone, gave `SIGNOFF PASS` (30 passed, `frozen` among them)
  with seven of its eight own checks passing and `check-floorplan`
  failing. Every figure equalled the runs of record's
  (`runs/route_eco_stage.rst` section 5). An earlier clean clone of
  5b8d209, before the repair stage, gave the same results
  (`runs/route_base_l8_recheck.rst` section 6).

## Size

The first synthesis gave about 112,600 logic cells at the planned LANES = 12
and 76,994 at LANES = 8, the lowest allowed, which is therefore the chosen
value (capacity 32 bursts a window). The specification's section 9.5 states
this measured size as the planned size. The plan's unit estimates are about
three times below what this library needs: it has no full-adder cell, and
every flip-flop has a reset and no enable. `runs/synth_lanes.rst` gives the
figures. No function was cut and no logic was added to reach a size. Tie
cells are shared by up to eight loads, because two thirds of the tied pins
are the reset pins of registers that have none in the RTL. The final
revision's patch adds 11.9% of synthesized area (93,347 cells against
83,624 in sign-off's count), against about 8% planned.

## Known weaknesses

- The final revision's correlation counts the data amplitude twice at the
  sample scale of section 3.9 of the specification (finding F1 of
  `doc/design_review.rst`): there g saturates and the replica of a later
  stage exceeds the burst. The rule awaits the operator's approval and the
  weight resets to 0, at which no estimate changes, so the silicon holds
  the base's function until a weight is written.
- Surviving mutants. The bench's models of the single-port SRAMs now fail
  any write with the read enable high (`tb/sram_1p_*_model.sv`), which
  kills the symbol bank's `A_REN` mutant in both revisions. With them,
  the full sign-off runs `head_base` and `head_final` catch 28 of 30 and
  18 of 20 on the base and 27 of 30 and 19 of 20 on the final revision; the base's second draw
  (`--seed 2`, `mutants_seed2_sram`) still catches 24 of 30, below the 85%
  bar of that draw, and 16 of 20. The base's default-draw survivors cannot
  be told apart at the ports by any stimulus that the specification
  allows, for these reasons, each measured by a probe over all nine base
  runs: `tail_ready_next` (`lane.sv`, two mutants) acts only while a lane
  holds a second result, which never happens at LANES = 8 (results come 16
  cycles apart and the head leaves within 9, over 63,963 results); the
  loader's `list_slot` follows `slot` one cycle late under the `start`
  mutant, but `slot` never changed during a load; and the write pointer
  synchronizer's first stage is loaded with 0, its reset value, on every
  `clk` edge of the read side's reset, since both sides reset together and
  the write side releases later. The final revision's slot sum is loaded
  by every slot before it adds. None of the second draw's ten survivors
  can be told apart at the ports either. Each was applied by hand to a copy
  of the RTL, and all nine base runs gave the same port signals cycle for
  cycle, while a probe showed each mutant exercised and measured the
  reason. `lane_feed` `access_valid` loses only its reset, so it takes
  `address_valid`, itself held at 0, on the first `clk` edge of any legal
  reset (one reset of `reset_clk` falls on a feed read). The loader's
  `entry` is read only while a load runs, and every load sets it first.
  The result arbiter's `last` sets only the order in which lanes are
  served, which moves no word (18 resets leave it non-zero). The packer's
  `word_address` branch differs only after five FIFO reads in consecutive
  cycles, but the synchronized write pointer advances at most once a
  `smp_clk` period, so reads come at most two in a row, also in `overrun`
  at one sample a cycle. The symbol output's `read_valid` term adds reads
  of symbol bank 0 in cycles in which it is idle, and every reader of a
  bank samples its data two cycles after its own read, so the added data
  is never used (1,768 added reads). A lane's `need_prior_start` mutant
  delays its first prior request of a sweep until its gated clock next
  runs, inside the 40-cycle prefetch, and in stage 0 adds one request whose
  data is never used. `tail_ready` inverted acts only on a second result,
  which never occurs at LANES = 8, and `waiting_fill` stuck at 1 only keeps
  a lane's clock running. `duplicate` without the active slot differs only
  for an end-of-list taken while an aborted window still holds its slot
  after `smp_rst_n`. That slot is freed at most 24 cycles after the reset
  falls, and the sender's grid restart, which ends the discard period,
  comes at least 45 cycles after it (section 6.2), so both close such a
  list alike. `offer_config` loaded in every cycle but the start differs only
  for a configuration write taken between the start decision and the
  sequencer's start after an abort, a gap of up to 15 cycles in `overrun`.
  Sections 4.2 and 4.4 of the specification place the window start at
  either end of that gap, so no test can expect one outcome until the
  specification fixes the instant.
- Fanout: `scan_mode_buffered` drives 10 logic loads against Liberty's
  fanout of 8 in both revisions. The net is a constant in both modes (case
  analysis on `scan_mode`), so neither the flow's timer nor sign-off's
  `electrical` judges it and no repair buffers it. OpenSTA also counts the
  route stage's antenna diodes as loads and reports 5 nets (base) and 4
  (final) over 8, each with 8 logic loads or fewer; sign-off passes them
  (`runs/route_eco_stage.rst` section 2). Found by a count over the routed
  databases, not by a check.
- The timing words are checked against bounds, not bit-exactly, and the
  losses of a slow decoder are checked for consistency, because both depend
  on cycle timing.
- The crossing entries check structure only; Gray coding and data stability
  are left to the bench.
- The four-state run covers idle after both resets only.
- The scan capture run assumed chains of equal length until the final
  revision's chains (1,719 and 1,720 flops) made it fail; it now pads the
  shorter chains (`runs/route_base_l8_release.rst` section 5).
- No SDC mode times the scan capture cycle (scan_en low, scan_mode high);
  its paths are the functional ones at 25 MHz.
- The hand-off Liberty views carry the port budgets' reference pin inside
  the block, which a chip top that reads only the abstract cannot resolve.
- The bench's runs take 33 to 56 s together on a loaded machine, against
  sign-off's 40 s budget; sign-off passed them.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog (version 13 for the
scan shift and four-state simulations) and Python 3.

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
| `make final` | the flow to GDS in `build/flow/base`, with the repair stage on the routed database between route and finish (`make eco` runs up to it); `VARIANT=final` builds the final revision in `build/flow/final` |
| `make signoff` | both revisions to GDS side by side (`PAIR_CORES` = 7 threads each), then each one's own checks and full `signoff run`, side by side; logs in `build/signoff/` |
| `make release` | `signoff run --release` on both revisions, side by side |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode in `build/handoff/VARIANT` |
| `make compare-floorplans` | SRAM placement and supply grid of the final revision against the base |
| `make pin-table` | the pin groups of the routed database, for `doc/integration.rst` |
| `make record-excerpts RUN=name` | the flow's pictures and sign-off's worst paths into `runs/name/` |
| `make scan-mode-bad` | the scan check seen to fail on netlists with the test inputs swapped |
| `make final-rtl`, `final-lint` | the final revision's RTL patched into `build/final/rtl`, and its lint |
| `make final-base-bench`, `final-bench` | the base bench, and the final revision's bench, on the patched RTL |
| `make final-design` | the final revision's design file for sign-off, `build/final/design.json` |

The test command is `make ci`.
