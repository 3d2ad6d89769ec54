# Caddo-ACL

Caddo-ACL is the ingress access control list of one switch pipeline: 1,024
ternary rules held in SRAM, matched against one 128-bit key per cycle at
1.0 GHz in ASAP7. The rules sit in eight identical hardened bank partitions
(`acl_bank`, 128 rules and 17 SRAM macros each) along a central spine, and the
top (`acl_top`) broadcasts the key, merges the eight results by first hit, and
runs the move engine that inserts and deletes rules in priority order while
lookups go on. One cycle in eight is the update slot, so the block sustains
seven lookups in eight cycles with a latency of ten cycles.

![Routed top level](runs/acl_top_routed.png)

The routed top (run `top_eco_6`, 1,580 x 308 um): two rows of four
hardened banks along the spine, the top's cells and wiring in the spine,
the key pins over the north row at the centre and the result pins on the
south edge. The routed bank (run `bank_eco_3`, 380 x 135 um) is in
[runs/acl_bank_routed.png](runs/acl_bank_routed.png), with its sixteen
chunk SRAMs in eight facing pairs, the logic strip and the entry SRAM to the
north, and the row-bit wiring on M6 over the macros. Both pictures are the
flow's own final routing views, scaled by `make pictures`, and the drop
maps of the flow's own analysis stand beside them.

## Targets and results

The figures in the table come from the databases that the flow and ECO
stages built stage by stage in build folders that persist between
sessions: the bank of run `bank_eco_3` (commit `cb07bcd`) and the top of
run `top_eco_6` (commit `717f3b0`), and from the sign-off runs and the
project's own checks on them. The bank gives SIGNOFF PASS. The top gives
SIGNOFF OPEN (run `top_signoff_5`): it passes every check of the sign-off
command but the drop, which stands open as a fault of the command's model
(see Status). Flat timing across the hierarchy fails on setup into the
banks by 7.6 ps on it. The top's flow and RTL have changed since (the
broadcast registers at the middle of their halves, far clock sinks on near
leaves, more hold uncertainty at the half merge registers, the entry
word register's load enable from a flop beside it, and the leaf balance of
the clock tree with its ECO clock step), so the top rows of this table
describe a top that the current sources no longer build.
`make signoff` from a clean checkout at commit `74e82d8` (run
`signoff_run_1`, under Status) rebuilt the bank to the same figures and
signed it off, and rebuilt the top to the end of its ECO stage; its
sign-off did not run to the end. All runs are recorded in
[runs/](runs/runs.rst).

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz at SS, bank | setup +24.8 ps at SS; hold +6.4 ps at FF, +22.3 ps at TT, +38.1 ps at SS, both modes | `bank_eco_3` ([excerpt](runs/bank_signoff_4.txt)) |
| Core clock 1.0 GHz at SS, top | setup +9.6 ps at SS; hold +9.3 ps at FF, +14.8 ps at TT, +13.6 ps at SS, both modes | `top_eco_6` ([excerpt](runs/top_signoff_5.txt)) |
| Core clock across the hierarchy (flat) | hold passes (+1.0 ps at SS, +7.6 ps at FF); setup -7.6 ps at SS into the key register of `u_bank0`, whose broadcast register stands at the spine centre and shares only the tree's root with it. On the rebuilt top with the broadcast registers at the middle of their halves (`top_eco_7`, `flat_timing_6`), setup into every bank passes with +89.8 ps or more, and hold from the banks misses by 2.8 ps at SS | `make flat-timing` (`flat_timing_5`) |
| Slew at the bank inputs at most 80 ps (the bank's port budget) | worst 63.5 ps at SS at `u_bank5/lk_key[74]`; 608 pins were over on run `top_eco_4`, before the limit stood in the bank's views | `top_eco_6` |
| Port-register skew at most 50 ps | bank 38.3 ps at SS, 35.4 ps at TT, 35.0 ps at FF; top 38.0 ps at SS, 27.2 ps at TT, 21.0 ps at FF | `bank_eco_3`, `top_eco_6` |
| Register port 100 MHz, scan shift 100 MHz | constrained; the sdc check passes at both levels in both modes | `bank_eco_3`, `top_eco_6` |
| Uncertainty 30/8 ps; key 450/400 ps; result 400 ps; register port 5 ns | in the constraints; sdc check passes | `bank_eco_3`, `top_eco_6` |
| Key-to-result latency at most 10 cycles | 10 cycles (`bench_latency_cycles`) | top bench, workload run |
| Seven lookups in eight cycles | 875 per 1,000 cycles | top bench, workload run |
| Bank utilization 53% | 54.3% (cells and macros over the core) | `make check-targets` on `bank_eco_3` |
| Outlines at RTL freeze (the specification's goals) | bank 51,300 um2 (380 x 135 um), top 486,640 um2 (1,580 x 308 um) | `bank_eco_3`, `top_eco_6` |
| Channels between banks at most 12 um | 10 um | `make check-targets` on `top_eco_6` |
| Banks M1 to M6, top M1 to M7, M8 and M9 power only | both levels: no signal above their top layer, no router violation, DRC and LVS pass | `bank_eco_3`, `top_eco_6` |
| SLVT at most 32% of cells | bank 6.95%, top 8.63% of standard cells | `make check-targets` on `bank_eco_3` and `top_eco_6` |
| Static IR drop within 3% at 1.25 times peak (0.8% bank, 1.6% top, at peak) | bank 0.58% on VDD and 0.79% on VSS at 68.9 mW; top 1.06% on VDD and 1.02% on VSS at 566 mW (`make ir-top`); sum at 1.25 times peak 2.05% on VDD and 2.27% on VSS (`make ir-sum`). The sign-off command's own top figure (4.92% and 5.08%) draws each bank at one node | `bank_eco_3`, `top_eco_6` |
| Cells, bank (estimate 23,500) | 20,285 at synthesis | `bank_eco_3` |
| Cells, top (estimate 14,000) | 18,659 at synthesis (the eight banks not counted) | `top_eco_6` |
| SRAM macros | 136 (16 `fakeram_256x128` and 1 `fakeram7_128x64` in each bank) | `bank_eco_3` |
| Testbench, coverage, mutants | bank: bench, coverage (100% of lines and branches), mutants (all killed), gate-level simulation and equivalence pass; top: bench 16/16, coverage, gate-level simulation and equivalence pass, mutants 30 of 30 and 19 of 20 caught (survivor 99, argued equivalent in the Caddo-ACL Specification, section 13.3) | `bank_eco_3`, `top_eco_6` (`top_signoff_5`) |

The SRAMs have a typical view only, so every figure on a path through them,
and the power and drop figures, are estimates.

## Status

Closed: the interface and specification, the Murphi models of the move
ordering, the Python reference model and its cases, the RTL of both levels
(frozen, Caddo-ACL Specification, section 12.8, with the fixes of review
findings R15 and R16 as its last changes), both testbenches with their
workload, mutant and coverage checks, the constraints of both modes, the
flow of both levels to GDS with an ECO stage each, and the hand-off views
(`make views` on the final databases passes its read-back checks; the top's
again on run `top_eco_6`). The bank is signed off (SIGNOFF PASS, run
`bank_eco_3`). The bank's timing views now give its data and scan inputs an
80 ps slew limit (review finding R17), which the top's repair and sign-off
hold the wires to. The top passes every check of the sign-off command apart
from the drop (run `top_eco_6`), and the project's own checks pass apart
from flat timing: `make scan-shift`, `make check-targets`, `make ir-top`
and `make ir-sum` pass on the final databases.

Open, and not signed off (each miss stands in `signoff/pending` with its
figure):

- Drop at the top: the sign-off analysis of signoff 1.6d still draws each
  bank's power from one node at the bank's centre, and reads 4.92% and
  5.08% there (pending row starting with 'tool:'; tried again
  on runs `top_eco_4`, `top_eco_6` and `top_eco_7`). `make ir-top`, which spreads each
  bank's current over its straps as the bank's own analysis draws it,
  stands in and passes. The top is therefore not signed off.
- Flat timing across the hierarchy (`flat_timing_5`): setup into the key
  register of `u_bank0` misses by 7.6 ps at SS (-89.3 ps before the slew
  limit at the bank pins, run `flat_timing_4`). Both copies of the
  broadcast registers stand at the spine centre, so the west key runs to
  the far west banks and the west copy hangs on the east hub of the tree,
  sharing only its root with the west banks (19.3 ps of CRPR against
  97.4 ps of clock OCV).
- The top built by the current sources. The flow now places the
  broadcast registers at the middle of their halves (commit `7b2faa7`),
  moves every register more than 45 um from its clock driver onto a near
  leaf of its clock domain (commit `8831110`), and gives the half merge
  registers 20 ps more hold uncertainty (commit `704a953`); the entry word
  register's load enable comes from a flop beside it (commit `f0db398`,
  for the -28.1 ps setup miss of run `top_signoff_6`). The last whole
  sign-off of such a top (`top_signoff_6`, on `top_eco_7`, before the
  last two changes) passed 27 checks and failed only that setup item.
- `make signoff` from a clean checkout (run `signoff_run_1`, commit
  `74e82d8`, [record](runs/signoff_run_1.rst)) did not finish within the
  session. The bank came out with the same figures as `bank_eco_3` and
  SIGNOFF PASS. The top's first ECO pass took setup from -84.7 ps to
  -17.6 ps at SS by its own extraction, so a second pass ran, which left
  -13.4 ps. The run was stopped when the top's sign-off began, and the
  sign-off command's timing group alone was run on the result: setup
  misses by 13.4 ps at SS on 26 endpoints, from the reset synchronizer's
  output register (`u_reset.u_sync_reset.q`, on a late leaf of the tree)
  into its fan-out, and the port-register skew by 7.8 ps at SS
  (`u_key_pipe.input_key[18]`, 4 of 175 port registers over 50 ps; 3.4 ps
  over at TT, 0.4 ps at FF). Hold (+8.6 ps), slew, capacitance and the
  other timing items pass, and the entry word path of `top_signoff_6` no
  longer misses. `make scan-shift` and `make check-targets` pass on it.
  Flat timing, run by hand on it, passes hold from the banks with
  +16.7 ps at SS (the half merge registers' extra hold uncertainty closed
  the -2.8 ps of `top_eco_7`) and setup into the banks with +94.4 ps, and
  fails on the reset fan-out (-13.4 ps) and on setup from `hit_match` of
  `u_bank0` into the west half merge register (-1.6 ps, 90.6 ps of clock
  OCV). Its DRC, LVS, the rest of the sign-off and the drop checks have
  not run.
  It takes longer than one session can hold: 55 minutes for the bank's
  flow, 2 hours 18 minutes for the top's flow beside the bank's ECO stage
  and sign-off, and about 50 minutes for each ECO pass of the top, whose
  routing rounds run over the whole die (about 10 minutes a round), before
  the top's sign-off (about 65 minutes). Release 1.0 has not been made.
- Clock tree balance of the top (commits `2c6eb0c` and `3067eb8`, runs
  [`top_cts_3`](runs/top_cts_3.rst), [`top_final_6`](runs/top_final_6.rst)
  and [`top_eco_8`](runs/top_eco_8.rst)). The tree step moves leaf buffers
  far from their branch onto a near one, hangs each half's broadcast and
  merge registers on their own half's tree, pads the clock gates' tree on
  its own mean and delays early leaves, so the top's register arrivals
  after global routing spread from 911 to 955 ps at SS (5% to 95%), against
  871 to 953 ps in `signoff_run_1`. The ECO stage sets the clocks of the
  port registers and of the core reset register on the extracted arrivals.
  That top is not closed: after the first ECO pass, setup misses by
  29.2 ps on the reset fan-out and hold by 12.5 ps at FF at the result
  registers, by the ECO's own extraction, which is worse than the first
  pass of `signoff_run_1`. Its second pass stopped on a name clash of the
  clock step's delay buffers (fixed since); run again, its repair ended at
  -43.4 ps on its own estimate and it was stopped as not converging.
  Neither sign-off nor flat timing has run on it. The
  reset miss has two causes that the tree cannot reach and that have not
  been changed: the free table's gated registers hang on the clock gates'
  tree, which shares only the root with the register tree (about 100 ps of
  clock OCV on that path), and the reset synchronizer output enters the
  update slot decode of the key pipe (`update_slot = core_rst_n &
  !lookup_slot`) ahead of about 900 ps of control logic.
- The specification's clock OCV figures of each pipeline edge (section
  12.4) come from run `flat_timing_6`; the bank port budgets (section
  12.4.1) still carry the figures of run `flat_timing_3`.
  `scripts/port_budget_tables.py` prints those tables from a flat timing
  run. On the flat timing of run `signoff_run_1` the key inputs arrive
  533.7 ps after the bank's reference clock at SS (675.9 ps in the
  specification's table); the specification has not been restated from
  it, since that top is not closed.
- The bank's drop on VSS rose from 0.52% to 0.79% against its 0.8% after
  the ECO stage, at a hold buffer of the logic strip that was there before
  it. The cause of the rise was not found.
- The full-table run of the top bench (about 4.5 million cycles) is outside
  the sign-off run list because of its length and passes through
  `make sim-full`.
- CI time. A clean-clone CI run at commit `704a953` passed all 12 steps
  in 20 minutes 18 seconds on an otherwise idle machine, 18 seconds over
  the aim of 20, set by the top's mutant check (1,218 s on 13 threads), in
  which the two `spread` runs take 130 to 148 s each on the mutant build.
  The spread runs now stage the next rule while the current one lands and
  simulate 5% fewer cycles (commit `70ae4e1`); the top bench's runs then
  took 47 s together under load, still over the 40 s that the sign-off
  command asks for. A clean-clone CI run at commit `70ae4e1` passed all 12
  steps, but niced beside `make signoff` (32 minutes), so its time says
  nothing of the aim. A clean-clone CI run at commit `2c6eb0c` passed all
  12 steps in 25 minutes 2 seconds (the top's mutant check 1,499 s), beside
  the top's detailed routing, which used one to fourteen threads during
  it, and one at commit `0f70e0e` passed all 12 in 27 minutes 15 seconds,
  niced beside an ECO pass of the top, so an idle-machine figure after
  commit `70ae4e1` has still not been taken. Cutting the fills of the spread runs was tried and dropped, since
  two mutants of the row hold registers then survived.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, case check, four-state check, bench, mutant and coverage checks of both levels, the bank flow through placement with its checks, early sign-off of both levels |
| `make signoff` | rebuilds both levels to GDS with their ECO stages and the bank's views, runs `signoff` on each level and the checks below; about six and a half hours on run `signoff_run_1`, with the top's flow beside the bank's ECO stage and sign-off |
| `make model` | the Murphi models of the move ordering (needs the `rumur` package) |
| `make sim-full` | the full-table run of the top testbench, outside the sign-off list |
| `make acl_bank-final`, `make acl_top-final` | the flow of a level to GDS (other stages: `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`) |
| `make acl_bank-views VIEW_SOURCE=6_final` | the bank's LEF and its Liberty view at each corner, each corner in a session of its own |
| `make acl_bank-eco`, `make acl_top-eco` | the ECO stage on the routed level in the variant `eco`: the bank's port register clocks centred on the mean (bank only), slew, setup and hold repair, the touched nets routed again in rounds, then fill, reports and GDS; a pass that leaves a miss hands its result to a second one at the top (one pass at the bank), and the stage stops when the result is worse than its input |
| `make acl_bank-check-floorplan`, `make acl_top-check-floorplan` | the floorplan and scan checks of a placed level |
| `make scan-shift` | a gate-level shift through every chain of both final netlists |
| `make pictures` | the layout pictures in `runs/`, from the flow's final reports |

## Checks outside sign-off

Four make targets cover the targets that `signoff` does not measure. Each
prints the databases its figures come from, and fails on a missed target, a
missing input, a report line it cannot read, a tool that stops, or a
time-out.

| Command | What it checks |
|---|---|
| `make flat-timing` | The top's netlist linked with the routed netlist of each of the eight banks, each copy with its own parasitics, timed in sta with propagated clocks: setup at SS and hold at SS and FF in both modes, one corner a session. It reports the worst path overall and the worst paths from a top register into a bank and back, and fails on any negative slack or unclocked register. |
| `make check-targets` | Bank utilization (standard cells and macros over the core, 53% within 2 points), the channels between neighbouring banks (at most 12 um) and the SLVT share of each level's standard cells (at most 32%, taps, fillers and decaps left out). At every mode and corner it reports the slew at each pin of both levels' clock trees, and the insertion delay and skew of `clk` across the hierarchy. |
| `make ir-top` | The top's static drop per rail from the bumps to the banks' M6 pins, with each bank's current spread along its straps as the bank's own sign-off drop analysis draws it through its M5 to M6 vias, at the power of the top's sign-off run, against 1.6%. It stands in for the sign-off analysis, which draws a bank's power from one node. |
| `make ir-sum` | The bank's drop from its sign-off report and the top's from `make ir-top`, scaled to 1.25 times peak power and added per rail, against 3%. It prints the bump map that it assumed. |

No constraint sets a clock-path slew limit, so `check-targets` reports clock
slew, insertion delay and skew without a verdict; the sign-off command's own
clock check judges clock-pin slew. In shift mode flat timing leaves
`scan_en` free, because OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1.

## Hand-off views

`make views` writes the views of both levels for chip integration into
`build/handoff/acl_top` and `build/handoff/acl_bank`, from each level's
final database, in about 8 minutes (`make acl_top-handoff` or
`make acl_bank-handoff` for one level). The views are not kept in the
repository. Each level gets the files below.

| View | Files |
|---|---|
| Layout | `LEVEL.gds`, the top's with the eight banks merged |
| Abstract | `LEVEL.lef`, with signal and supply pins and obstructions |
| Timing | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` |
| Netlist | `LEVEL.v` without taps, fillers and decaps, `LEVEL.physical.v` with every cell and the supply pins |
| Parasitics | `LEVEL.spef`, the one extraction that sign-off reads at every corner |
| Constraints | `LEVEL.func.CORNER.sdc` and `LEVEL.shift.CORNER.sdc`, each mode resolved at each corner |

The target fails if the LEF, Liberty or GDS disagrees with the database or
the netlist, or if the netlist, read back into sta with its SPEF and timed,
leaves a net with a load unannotated. `HANDOFF_DIR_acl_bank`,
`HANDOFF_DIR_acl_top` and `HANDOFF_OUT` name other databases and another
output folder. The pins, clocks, budgets and supplies that the chip must
meet are in the [Integration Notes](doc/integration.rst).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog 13, ImageMagick (for `make pictures` only),
Python 3 and, for `make model` only, rumur. Only SIGNOFF PASS from
`signoff run signoff/NAME.toml` counts as signed off.

## Documents

- [Specification](doc/specification.rst): pipeline, memories, move engine,
  clocks and resets, floorplan, power grid, the derivation of the main sizes
  and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and behaviour at the ports
  of both levels.
- [Design review](doc/design_review.rst): faults found in the plan, with their
  fixes and the tests that cover them.
- [Grid note](doc/grid_note.rst): strap layers and pitches, bump assignment
  and the drop of each rail at 1.25 times peak.
- [Integration notes](doc/integration.rst): outline, pins, clocks, budgets,
  resets, scan, supplies and views for the chip team.
