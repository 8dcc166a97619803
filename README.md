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

![Routed final revision](runs/route_final_l8_recovery/layout.png)

**Release 1.1, signed off by `signoff` on both revisions' runs of record.**
Release 1.1 is the commit that carries this README. The base revision is
unchanged from release 1.0: its run of record is `route_base_l8_recheck`
(`build/flow/run12`, flow of 2d4b44b with the repair stage of d55011e). The
final revision's patch was cut from +12.2% to +8.1% of the base's
synthesized area (specification 12.7 and 12.12, commit 9cb58aa), and its
run of record is `route_final_l8_recovery` (`build/flow/final_b`, the same
flow scripts, 7 threads from an empty folder). Its full sign-off run with
`--record` (`signoff/alytus_pic_final.toml`, both modes, every corner)
ended in `SIGNOFF PASS` with 30 checks passed, and `runs/signoff.csv`
holds its figures since commit 0e2e7fa. The base's full sign-off run with
`--record` ended in `SIGNOFF PASS` with 29 checks passed (release 1.0),
and `signoff run --release` on its database in `SIGNOFF PASS` with 30
(`release-base`, configuration of 9cb58aa, the base's half of
`make release`). Every own check of both revisions passes on its run of
record. One `make signoff` from a clean checkout with an empty build
folder, a clone of 41450cb brought to 0e2e7fa before its sign-offs (the
later commit adds only the final revision's rows of `runs/signoff.csv`),
ended `make signoff: base PASS, final PASS` after 3 h 20 min: both flows
rebuilt the runs of record's `6_final.odb`, `.def` and `.v` byte for byte,
the base gave `SIGNOFF PASS` with 29 checks passed and the final revision
`SIGNOFF PASS` with 30 (`record` and `frozen` among them), and all 14 own
checks passed. There `lock` had nothing to compare, since the clone has no
lock beside it; `signoff lock` passes in the working tree. The run's shell
was held for 6 minutes after the base's sign-off ended, to keep the final
revision's release run, then in its heaviest part, from meeting a second
sign-off; the two overlapped for 18 minutes after, and the machine never
had more than 33.9 GB in use. The two
halves of `make release` ran as `release-base` (configuration of 9cb58aa,
7 threads) and `release-final` (configuration of 3ec9a2f, 4 threads).

## Targets and results

The table gives each target of the specification against the measured
figure of each revision. Figures are from the full sign-off runs with
`--record` of the runs of record named in the header unless a run is named
in the cell, and sign-off figures are at the slow corner with 5% OCV unless
a corner is named.

| Target | Limit | Base, `route_base_l8_recheck` | Final, `route_final_l8_recovery` |
|---|---|---|---|
| sign-off verdict (`signoff run`, `--record`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| sign-off verdict with the bench's SRAM models (`head_base` of b430fae; the final's own run) | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed (`release-base`) | SIGNOFF PASS, 31 passed, `record` among them (`release-final`) |
| clk 115 MHz setup, slow corner, 5% OCV | WNS >= 0 | +0.569 ns | +0.462 ns |
| hold, slow, typical and fast corners | >= 0 | +0.127, +0.084, +0.024 ns | +0.094, +0.095, +0.041 ns |
| slew and load | Liberty limits | met (worst slew 0.371 ns at an SRAM pin, limit 0.595) | met (worst 0.376 ns at an SRAM pin, limit 0.595) |
| fanout, port buffers | 8, buffered | met | met |
| clock slew, typical corner | <= 150 ps | 84.5 ps | 134.4 ps |
| port skew, slow corner | <= 0.5 ns | 0.152 ns | 0.300 ns |
| clock insertion delay (own check) | <= 3.0 ns | 2.617 ns | 2.642 ns |
| static IR drop | <= 3% per rail | 0.115% VDD, 0.094% VSS | 0.155% VDD, 0.114% VSS |
| DRC | clean | clean | clean |
| LVS, antennas, routing | clean | clean | clean |
| power, workload, typical corner | reported | 110.2 mW | 113.0 mW |
| equivalence, crossings, gate-level bench | pass | pass | pass |
| outline, pins, pin order against the base (`frozen`) | unchanged | - | unchanged |
| SRAM placement, supply grid against the base (own check) | equal | - | equal (`make compare-floorplans`) |
| hand-off LEF abstract | one outline and pin set | built | identical to the base's, byte for byte |
| global-route overflow, detailed-route violations | 0 | 0, 0 | 0, 0 |
| longest sweep (`bench_sweep_cycles`) | <= 1,088 cycles | 1,078 | 1,078 |
| longest window (`bench_window_cycles`) | <= 30,666 cycles | 29,624 | 29,630 |
| die area | 4,650,000 to 4,670,000 um2 | 4,667,200 um2 | 4,667,200 um2 |
| cells (sign-off `size`) | the specification's size section | 83,624 synthesized | 91,122 synthesized |
| starting utilization (own check) | 44% base, about 48% final | 44.1% | 47.7% |
| aspect ratio | about 1.5:1 | 1.505:1 (core 2,640.00 x 1,753.92 um) | same outline |
| region density at placement (own check) | <= 62.5%, or the final revision's stated bounds | 62.1% (top strip west) | 66.9% (top strip west, bound 67.0%; four regions with bounds, `doc/floorplan.rst` section 4) |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; 28 of 30, 18 of 20 with the SRAM models (`head_base`) | 26 of 30, 20 of 20 |
| coverage (lines, branches) | 90%, 90% | 99.4%, 98.7% | 99.0%, 98.5% |
| scan shift, four-state (own checks) | pass | pass | pass |

The runs are described in `runs/README.rst`, each with a record in `runs/`:
`runs/route_base_l8_recheck.rst` for the base's run of record and
`runs/route_final_l8_recovery.rst` for the final revision's (the area
breakdown, the changes, placement, route, sign-off and memory).
`runs/signoff.csv` holds the figures of both recorded runs.

## Signed off and open

Signed off by `signoff` (SIGNOFF PASS on the runs of record): both
revisions. Closed with them: the specification with its review tables
(`doc/design_review.rst`, including the reviews of the final revision and
of its area recovery), the reference model and its vectors, the RTL at
LANES = 8 and the final revision's patch, the testbenches (nine base runs;
fourteen final runs in `make final-bench`, twelve of them in sign-off),
mutants and coverage, constraints for both modes, floorplan, scan, clock
tree, repair at global route and on the routed database, routing, fill and
GDS, the project's own checks (`check-floorplan`, `check-placed`,
`check-routed`, `clock-insertion`, `scan-shift`, `four-state`,
`compare-floorplans`), each seen to fail on a bad input, and the hand-off
views of both revisions (`make handoff`, 13 views each). The final
revision keeps the base's outline, pins and pin order (sign-off `frozen`)
and its SRAM placement and supply grid (`make compare-floorplans`), and it
now places at 47.7% against about 48%.

Open:
- The final revision's correlation rule (finding F1), which awaits the
  operator's approval (Known weaknesses).
- The base's second mutant draw (`--seed 2`) catches 24 of 30 against its
  85% bar. None of its six survivors in that draw can be told apart at the
  ports (Known weaknesses), so better tests cannot reach the bar. One
  control-draw survivor (`offer_config`) can be told apart by a
  configuration write between an abort and the next window's first sweep,
  now that the specification fixes the instant (sections 4.2 and 4.4), but
  no test makes that write yet.
- No directed test aborts a sweep while its start loads run (finding G1 of
  the area recovery's review); the locked bench's aborts all fall 205
  cycles or more into a sweep, so the rule of spec 12.7 rests on argument.
- The load timeline at LANES = 16 (spec 12.7) is by argument only, since
  the vectors and the build are at LANES = 8.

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
revision's patch adds 8.1% of synthesized area, +91,767 um2 against about
8% planned (91,122 cells against 83,624 in sign-off's count). Its first
form added 12.2%; the lanes' shadow estimates and one register stage of the
symbol processor were removed, with the breakdown by unit and kind of cell
in section 12.12 of the specification.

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
  the full sign-off run `head_base` catches 28 of 30 and 18 of 20 on the
  base, and the final revision's run of record 26 of 30 and 20 of 20; the base's second draw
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
  the write side releases later. The final revision's survivors are the
  same `tail_ready_next` and synchronizer mutants, the slot sum's reset,
  which is never used because every slot loads the rounding term with its
  first term, and `prepare_start` without `~despread & active`: in a
  despread sweep a lane's respread products are never used, and a lane
  without a burst never has a prior symbol to start one. None of the second draw's ten survivors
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
  The specification takes the configuration at the start decision
  (section 4.2), so such a write tells the mutant apart, and no test makes
  one yet.
- Fanout: `scan_mode_buffered` drives 10 logic loads against Liberty's
  fanout of 8 in both revisions. The net is a constant in both modes (case
  analysis on `scan_mode`), so neither the flow's timer nor sign-off's
  `electrical` judges it and no repair buffers it. OpenSTA also counts the
  route stage's antenna diodes as loads and reports 5 nets (base) and 4
  (final) over 8, each with 8 logic loads or fewer; sign-off passes them
  (`runs/route_eco_stage.rst` section 2). Found by a count over the routed
  databases, not by a check.
- After `rst_n`, a lane's stage registers, which have no reset, drive one
  cycle of replica samples while no sweep runs (27 times over the reset
  runs of both final patches, seen by a scratch probe). The accumulation
  network takes replicas only with a sweep's address tag, so none reaches
  a bank.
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
| `make signoff` | both revisions to GDS side by side (`PAIR_CORES` = 7 threads each); the base's own checks and full `signoff run` as soon as its flow ends, then the final revision's, so that no two sign-offs run at once; logs in `build/signoff/` |
| `make release` | `signoff run --release` on both revisions, one after the other |
| `make unit-report` | cells and area by unit, and area by unit and kind of cell, of the synthesized netlist (`VARIANT=final` for the final revision) |
| `make check-floorplan` | utilization, region densities, pins, macros, layers and scan chains of the placed design; `check-floorplan-bad` and `check-floorplan-bad-region` show it failing on a bad pin order and on a region bound below its density |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode in `build/handoff/VARIANT` |
| `make compare-floorplans` | SRAM placement and supply grid of the final revision against the base |
| `make pin-table` | the pin groups of the routed database, for `doc/integration.rst` |
| `make record-excerpts RUN=name` | the flow's pictures and sign-off's worst paths into `runs/name/` |
| `make scan-mode-bad` | the scan check seen to fail on netlists with the test inputs swapped |
| `make final-rtl`, `final-lint` | the final revision's RTL patched into `build/final/rtl`, and its lint |
| `make final-base-bench`, `final-bench` | the base bench, and the final revision's bench, on the patched RTL |
| `make final-design` | the final revision's design file for sign-off, `build/final/design.json` |

The test command is `make ci`.
