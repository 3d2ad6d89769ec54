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

The routed top (run `top_final_1`, 1,580 x 308 um): two rows of four
hardened banks along the spine, the top's cells and wiring in the spine,
the key pins over the north row at the centre and the result pins on the
south edge. The routed bank (run `bank_final_2`, 380 x 135 um) is in
[runs/acl_bank_routed.png](runs/acl_bank_routed.png), with its sixteen
chunk SRAMs in eight facing pairs, the logic strip and the entry SRAM to the
north, and the row-bit wiring on M6 over the macros. Both pictures are the
flow's own final routing views, scaled by `make pictures`, and the drop
maps of the flow's own analysis stand beside them.

## Targets and results

The bank's figures come from its full sign-off run on run `bank_final_5`
(the bank flow of commit `58081a1`, record `c9e24e3`). The top's come from
run `top_signoff_2` (commit `19259be`), the last full sign-off of the top,
on the layout from before the changes of this round (the clock from hubs,
the wider grid, the reordered scan chains and the RTL fixes of review
findings R15 and R16). The rebuild of the top on the new bank with them
(run `top_final_3`) passed global routing and was stopped in detailed
routing, so it has no sign-off figures yet. All runs are recorded in
[runs/](runs/runs.rst). Neither level is signed off.

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz at SS, bank | setup +19.0 ps at SS; hold +1.7 ps at FF, +19.5 ps at TT, +38.2 ps at SS, both modes | `bank_final_5` ([excerpt](runs/bank_signoff_3.txt)) |
| Core clock 1.0 GHz at SS, top | setup -14.1 ps at SS on 68 endpoints; hold -13.4 ps at SS, -10.3 ps at TT, -9.9 ps at FF; flat across the hierarchy, setup -39.5 ps into a far bank's key register and hold -26.5 ps at SS from a bank output into the top, with the far banks sharing only the clock port with the top's registers (101 to 108 ps of clock OCV) | `top_signoff_2` ([excerpt](runs/top_signoff_2.txt)), `make flat-timing` (`flat_timing_3`) |
| Port-register skew at most 50 ps (the bank's limit) | 56.5 ps at SS on the 9 `col_out` registers, 49.9 ps at TT, 45.2 ps at FF | `bank_final_5` |
| Register port 100 MHz, scan shift 100 MHz | constrained; the sdc check passes at both levels in both modes | `bank_final_5`, `top_signoff_2` |
| Uncertainty 30/8 ps; key 450/400 ps; result 400 ps; register port 5 ns | in the constraints; sdc check passes | `bank_final_5`, `top_signoff_2` |
| Key-to-result latency at most 10 cycles | 10 cycles (`bench_latency_cycles`) | top bench, workload run |
| Seven lookups in eight cycles | 875 per 1,000 cycles | top bench, workload run |
| Bank utilization 53% | 54.6% (cells and macros over the core) | `bank_final_5` |
| Outlines at RTL freeze (the specification's goals) | bank 51,300 um2 (380 x 135 um), top 486,640 um2 (1,580 x 308 um) | `bank_final_5`, `top_signoff_2` |
| Channels between banks at most 12 um | 10 um | `top_final_1`, `make check-targets` |
| Banks M1 to M6, top M1 to M7, M8 and M9 power only | both levels: no signal above their top layer, no router violation, DRC and LVS pass | `bank_final_5`, `top_signoff_2` |
| SLVT at most 32% of cells | bank 5.6%, top 4.5% of standard cells | `make check-targets` on `bank_final_2` and `top_final_1` |
| Static IR drop within 3% at 1.25 times peak (0.8% bank, 1.6% top, at peak) | bank 0.52% on VDD and 0.52% on VSS at 66.2 mW (each SRAM at its Liberty power, 2.82 mW); top on the old grid 2.18% and 2.27% at the old count of 98.7 mW a bank, which scales to about 1.5% at the new power (an estimate, not a run) | `bank_final_5`, `make ir-top` on `top_final_1` |
| Cells, bank (estimate 23,500) | 20,285 at synthesis | `bank_final_5` |
| Cells, top (estimate 14,000) | 18,622 at synthesis (the eight banks not counted) | `top_final_1` |
| SRAM macros | 136 (16 `fakeram_256x128` and 1 `fakeram7_128x64` in each bank) | `bank_final_5` |
| Testbench, coverage, mutants | bank: bench, coverage (100% of lines and branches), mutants (all killed), gate-level simulation and equivalence pass; top, on the RTL of this round: bench 16/16, coverage 98.8% of lines and 97.9% of branches, mutants 29 of 30 and 19 of 20 caught (survivors 23 and 99, Caddo-ACL Specification, section 13.3) | `bank_final_5`; top: clean-clone CI run at commit `602884c` |

The SRAMs have a typical view only, so every figure on a path through them,
and the power and drop figures, are estimates.

## Status

Closed: the interface and specification, the Murphi models of the move
ordering, the Python reference model and its cases, the RTL of both levels
(frozen, Caddo-ACL Specification, section 12.8, with the fixes of review
findings R15 and R16 as its last changes), both testbenches with their
workload, mutant and coverage checks, the constraints of both modes, the
flow of both levels to GDS, and the hand-off views (`make views`, checked on
copies of runs `bank_final_2` and `top_final_1`, and `make acl_bank-handoff`
on `bank_final_5`, whose read-back timing gives the sign-off run's +19.0 ps
of setup and +38.2 ps of hold at SS). The bank's full sign-off
run passes 24 checks, DRC, LVS, equivalence, mutants, coverage and the drop
among them. The project's own checks outside sign-off are written and run.

Open, and not signed off (each miss stands in `signoff/pending` with its
figure):

- Bank (`bank_final_5`): the skew of the nine `col_out` port registers is
  56.5 ps at SS against 50 ps. The split that gives a stray clock sink a
  buffer of its own, which cured the clock-pin slew of chunk 13 (128 ps at
  TT before, 44 ps now), moved them. Three forms that kept them off the
  split stalled the clock tree's hold repair (RSZ-0060), whose cause was not
  found.
- Top: its figures are those of `top_signoff_2` on the old layout, and the
  layout no longer matches the RTL. The rebuild `top_final_3` carries the
  clock from hubs (each half's banks on the end of the tree's trunk, with the
  top's registers padded to them, review finding R13), the wider M8 and three
  2.0 um M9 straps under each bump column, the scan chains reordered by clock
  leaf, the entry word register at the spine centre, the slew repair after
  global routing's timing repair, and a flow-only hold margin of 30 ps on the
  key inputs. Its clock tree step left -33.6 ps of setup on the column bus
  and +14.9 ps of hold on placement estimates (`top_cts_2` for the method),
  and global routing ended at +0.27 ps of setup and -12.7 ps of hold on its
  own parasitics; the run was stopped in detailed routing. The next build
  routes it, runs `make signoff` on both levels and restates the top's
  figures and pending rows.
- Drop at the top: the sign-off analysis draws each bank's power from one
  node at the bank's centre (pending row starting with 'tool:'), and
  `make ir-top` stands in.
- Flat timing across the hierarchy (`flat_timing_3`, on the old layout) finds
  -39.5 ps of setup into the key register of `u_bank7` and -26.5 ps of hold
  into the west merge register, which the clock from hubs addresses; the
  check has not been run on the rebuilt top.
- ECO: the stage of each level (`make acl_bank-eco`, `make acl_top-eco`)
  now routes in rounds, each in a session of its own, and routes again the
  nets that the router's markers name. On a copy of `top_final_1` three
  rounds reached zero router violations (`top_eco_2`); the finishing steps,
  sign-off on the result and the bank's stage have not been run, and
  `make signoff` runs no ECO.
- The full-table run of the top bench (about 4.5 million cycles) is outside
  the sign-off run list because of its length and passes through
  `make sim-full`.
- CI gives the top's mutant check 13 threads and every other step 2. A
  clean-clone run at commit `602884c` passed all 12 steps in about 28
  minutes while a top build ran beside it (the mutant check 1,546 s); the
  estimate for an idle machine is about 20 minutes. The top bench's runs
  take 44 to 53 s, over the 40 s that the sign-off command asks for.
- Survivor 23 of the top's mutant draw inverts one stage of the control
  reset's delay line and is not equivalent; the test that would catch it is
  described in the Caddo-ACL Specification, section 13.3, and not yet
  written.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, case check, four-state check, bench, mutant and coverage checks of both levels, the bank flow through placement with its checks, early sign-off of both levels |
| `make signoff` | rebuilds both levels to GDS with the bank's views, runs `signoff` on each level and the checks below; takes hours |
| `make model` | the Murphi models of the move ordering (needs the `rumur` package) |
| `make sim-full` | the full-table run of the top testbench, outside the sign-off list |
| `make acl_bank-final`, `make acl_top-final` | the flow of a level to GDS (other stages: `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`) |
| `make acl_bank-views VIEW_SOURCE=6_final` | the bank's LEF and its Liberty view at each corner, each corner in a session of its own |
| `make acl_bank-eco`, `make acl_top-eco` | slew, setup and hold repair on the routed level, routed again, then fill, reports and GDS in the variant `eco` (not yet usable, see Status) |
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
