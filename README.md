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

![Routed base revision](runs/route_base_l8_lists/layout.png)

**Release 1.3: both revisions give SIGNOFF PASS on their runs of record,
with every own check passing.** `make signoff` from a clean checkout was
not run on this release. Release 1.3 mends one defect of release 1.2
(`doc/design_review.rst` section 10, D4): lists closed for windows below the
first half-window flag after a reset held both list slots, so the next
window could start without its list. The mend was reviewed before its
layout was accepted (findings N1 and N2). Both revisions were laid out
again from empty folders. The base's run of record is `route_base_l8_lists`
(`build/flow/base`, RTL and flow of 9086fb5, 7 threads), and its full
sign-off run with `--record` ended in `SIGNOFF PASS` with 29 checks passed
and every own check passing (`runs/route_base_l8_lists.rst`). The final
revision's run of record is `route_final_l8_caps` (`build/flow/final`, RTL
of 9086fb5 and flow of a1c2775, 12 threads), whose global placement runs
under density caps over nine regions, and its full sign-off run with
`--record` ended in `SIGNOFF PASS` with 30 checks passed, the frozen
outline, pins and pin order included, and all nine own checks passing
(`runs/route_final_l8_caps.rst`). The release bars (`signoff run
--release`, the command lines of `make release` with their own thread
counts, run by hand) passed on both: base `SIGNOFF PASS`, 30 passed, and
final `SIGNOFF PASS`, 31 passed, with its record of 17 figures equal.
Release 1.2 (commit 60957a3, runs `route_base_l8_mends` and
`route_final_l8_mends`) was signed off on both revisions and holds the
defect above.

## Targets and results

The table gives each target of the specification against the measured
figure of each revision. Base figures are from the full sign-off run with
`--record` of `route_base_l8_lists` unless a run is named in the cell, and
sign-off figures are at the slow corner with 5% OCV unless a corner is
named. Final figures are from the full sign-off run with `--record` of
`route_final_l8_caps` in the same way.

| Target | Limit | Base, `route_base_l8_lists` | Final, `route_final_l8_caps` |
|---|---|---|---|
| sign-off verdict (`signoff run`, `--record`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| clk 115 MHz setup, slow corner, 5% OCV | WNS >= 0 | +0.381 ns | +0.207 ns |
| hold, slow, typical and fast corners | >= 0 | +0.002, +0.071, +0.057 ns | +0.145, +0.093, +0.049 ns |
| slew and load | Liberty limits | met (worst slew 0.382 ns at an SRAM pin, limit 0.595) | met (worst slew 0.397 ns at an SRAM pin, limit 0.595) |
| fanout, port buffers | 8, buffered | met | met |
| clock slew, typical corner | <= 150 ps | 139.7 ps | 97.0 ps |
| port skew, slow corner | <= 0.5 ns | 0.188 ns | 0.284 ns |
| clock insertion delay (own check) | <= 3.0 ns | 2.646 ns | 2.703 ns |
| static IR drop | <= 3% per rail | 0.118% VDD, 0.118% VSS | 0.140% VDD, 0.116% VSS |
| DRC | clean | clean | clean |
| LVS, antennas, routing | clean | clean | clean |
| power, workload, typical corner | reported | 109.9 mW | 113.8 mW |
| equivalence, crossings, gate-level bench | pass | pass | pass |
| global-route overflow, detailed-route violations | 0 | 0, 0 | 0, 0 |
| longest sweep (`bench_sweep_cycles`) | <= 1,088 cycles | 1,078 | 1,078 |
| longest window (`bench_window_cycles`) | <= 30,666 cycles | 29,624 | 29,675 |
| die area | 4,650,000 to 4,670,000 um2 | 4,667,217 um2 | 4,667,217 um2 (frozen to the base) |
| cells (sign-off `size`) | the specification's size section | 83,795 synthesized | 93,517 synthesized |
| starting utilization (own check) | 44% base, about 48% final | 44.3% | 48.9% (1,262,225 um2) |
| aspect ratio | about 1.5:1 | 1.505:1 (core 2,640.00 x 1,753.92 um) | same outline |
| region density at placement (own check) | <= 62.5%, or the final revision's stated bounds | 61.6% (top strip east) | within every bound: top strips 66.8% and 66.4% (67.0%, 67.5%), field 65.6% (66.5%), strip rs7/rs3 59.4% (64.5%), every other region at most 62.1% (62.5%) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 26 of 30, 19 of 20 |
| coverage (lines, branches) | 90%, 90% | 99.3%, 98.4% | 99.0%, 98.2% |
| scan shift, four-state (own checks) | pass | pass | pass |
| reset paths between the domains (own check) | none | none | none |

The runs are described in `runs/README.rst`, each with a record in `runs/`.
`runs/signoff.csv` holds the figures of both runs of record,
`route_base_l8_lists` and `route_final_l8_caps`.

## Signed off and open

SIGNOFF PASS on its run of record, with every own check passing: the base
and the final revision, the final revision in the base's
outline and pin set (its `frozen` check and `make compare-floorplans`: 14
SRAMs and the supply grid equal). Closed with them: the specification with
its review tables (`doc/design_review.rst`), the reference model and its
vectors, the RTL at LANES = 8 and the final revision's patch, the testbench
(twelve base runs, among them `far_lists`, `reset_smp_phases` and
`abort_config`, and twenty runs of `make final-bench`, among them
`final_amplitude`, `final_company` and `final_divider`), mutants and
coverage, constraints for both modes, floorplan, scan, clock tree, repair
at global route and on the routed database, routing, fill and GDS, and the
project's own checks, each seen to fail on a bad input. `make handoff`
was rebuilt from both runs of record (13 views each, the two LEF abstracts
identical byte for byte). Both layouts come from the flow with its repair
stage on the routed database; no separate ECO script or metal patch is
used or kept. `signoff/pending` is empty.

Open:
- In company, re-estimation of exact estimates can make a few more decisions
  wrong than weight 0 (Known weaknesses). The model's self-test asserts the
  bound and is kept as a listed expected failure.
- The base's second mutant draw (`signoff run --only mutants --seed 2`,
  rerun on the RTL of release 1.3, 3 threads) catches 24 of 30 against its
  85% bar, and 16 of 20 control mutants, with the survivors of release 1.2.
  For those ten, an argument from the RTL and the specification, not a
  proof, finds no allowed input that changes a word at the ports, and
  sign-off's proof did not set them aside. `runs/route_base_l8_mends.rst`
  section 4 gives each.
- No directed test starts a window in the cycle in which the `clk` domain
  first sees a grid restart (finding M2); both outcomes are allowed by the
  specification (6.2).
- No directed test aborts a sweep while its start loads run (finding G1),
  and the load timeline at LANES = 16 (spec 12.7) rests on argument, since
  the vectors and the build are at LANES = 8.
- No `make signoff` from a clean checkout was run on release 1.3. Both
  runs of record were made from empty folders of the working tree.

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
revision's patch adds 10.3% of synthesized area, +117,802 um2 against about
8% planned: the measured estimate needs a shared pipeline of a scaling, four
small products and a divider (specification 12.3, 12.12).

## Known weaknesses

- The final revision corrects only the phase of an estimate. The magnitude
  of a channel cannot be told from the data amplitude, so an estimate off in
  magnitude stays off, and one off in phase by an angle a grows to |e|/cos a
  while it turns (3 + 7j against a channel of 8j settles at 1 + 9j at weight
  128, and at 8j at weight 255).
- In company the measured estimates of some slots land one step from the
  channel, so re-estimation of exact estimates can add sign errors: 16
  bursts of +-3 +-3j with exact estimates gave 2, 3, 4, 4 / 7, 6, 6, 8 /
  3, 4, 3, 3 wrong components of 1,024 at weights 0, 64, 128 and 255 in
  three draws (model self-test, listed expected failure; `final_company`
  reports the first draw's counts), against 2, 11, 93, 238 with release
  1.1's rule.
- The saturation of u is never reached by data, because each decision lies
  within 45 degrees of its z (|u| at most 68), and a slot with R <= 0 has
  symbols of 0 whatever its estimate, so neither is visible at the ports;
  both were checked only at unit level on the RTL.
- A second end-of-list for a window that already has a closed list is
  counted as a duplicate before the first half-window flag after a reset
  and as late or early after it (finding N1); the list is lost either way.
- After a half-window that is not whole without a reset (a sample overrun),
  a closed list for the window it cuts is freed only as stale when the next
  window starts, so a list sent one window early can wait up to a
  half-window with no window active. This rests on argument from the RTL,
  and no bench run sends a list early after an overrun.
- Hold is +2 ps at the slow corner in the base, on the write data of
  replica bank rs5, and +49 ps at the fast corner in the final revision, in
  the accumulation network, since the repair stage on the routed database
  acts only below zero (`runs/route_base_l8_lists.rst` section 3,
  `runs/route_final_l8_caps.rst` section 4).
- The final revision's density caps were set from placement trials of its
  present netlist, in which a change of one cap by a point moved other
  regions by up to two points, and its regions are filled to within about
  1% of the sum of their bounds. A change of the netlist is likely to need
  the caps set again (`doc/floorplan.rst` section 4).
- The sample FIFO's entries take no reset, so that an entry is never cleared
  while the `clk` side reads it; the reset-path check carries a written
  waiver for them (`Makefile`, `RESET_PATHS_WAIVERS`).
- Surviving mutants of the base (default draw 28 of 30, 18 of 20): the
  write pointer synchronizer's first stage without its reset takes 0, its
  reset value, on every edge of the read side's reset; `tail_ready_next`
  (`lane.sv`) acts only on a second result, which never occurs at
  LANES = 8 (results come 16 cycles apart); the loader's `list_slot`
  follows `slot` one cycle late under the `start` mutant, but `slot` never
  changes during a load.
- Surviving mutants of the final revision (26 of 30, 19 of 20, in its
  sign-off run and again with window 13 of `final_blend`, added after the
  run of record), besides the base's synchronizer and `tail_ready_next`:
  bit 8 of the blend's doubled weight stuck at 0, `prepare_start` without
  `~despread & active`, and the write-back's `enable` stuck at 1. None fails
  any of the twenty `final-bench` runs, and an argument from the RTL and
  the specification, not a proof, finds no allowed input that shows the
  first two at the ports (`runs/route_final_l8_mends.rst` section 4). The
  third makes the last stage write estimates that no stage reads and ends
  its despread sweeps up to 6 cycles later (29,692 against 29,675 cycles on
  the longest window of `workload`), which the timing words show but the
  bench, which holds them to bounds, does not judge.
- Sign-off holds register and SRAM clock pins to the clock-slew limit, not
  the inputs of clock buffers. On the accumulation network's long branch
  nets in the final revision, leaf-buffer inputs are not held to 150 ps.
- Fanout: `scan_mode_buffered` drives 10 logic loads against Liberty's
  fanout of 8. The net is a constant in both modes (case analysis on
  `scan_mode`), so neither the flow's timer nor sign-off's `electrical`
  judges it.
- After `rst_n`, a lane's stage registers, which have no reset, drive one
  cycle of replica samples while no sweep runs. The accumulation network
  takes replicas only with a sweep's address tag, so none reaches a bank.
- The timing words are checked against bounds, not bit-exactly, and the
  losses of a slow decoder are checked for consistency, because both depend
  on cycle timing.
- The crossing entries check structure only; Gray coding and data stability
  are left to the bench.
- The four-state run covers idle after both resets only.
- No SDC mode times the scan capture cycle (scan_en low, scan_mode high);
  its paths are the functional ones at 25 MHz.
- The hand-off Liberty views carry the port budgets' reference pin inside
  the block, which a chip top that reads only the abstract cannot resolve.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog (version 13 for the
scan shift and four-state simulations) and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run` |
| `make lint` | Verilator lint of the whole RTL |
| `make check-reset-paths` | registers of one clock domain fed from registers that the other domain's reset clears asynchronously (`VARIANT=final` for the final revision); `check-reset-paths-bad` shows it failing |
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
