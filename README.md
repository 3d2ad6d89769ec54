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

The sign-off figures come from runs `bank_signoff_2` (commit `cf54677`)
and `top_signoff_2` (commit `19259be`), and the figures of the project's
own checks from commit `ea162f9` on the same databases. The later runs
`top_final_2`, `top_place_4` and `bank_final_3` tried grid and margin
changes that are not in the flow yet, and are described under Status. All
runs are recorded in [runs/](runs/runs.rst). Neither level is signed off.

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz at SS, bank | setup -12.1 ps at SS on 35 port paths; hold -15.6 ps at FF on 42 macro address inputs | `bank_signoff_2` ([excerpt](runs/bank_signoff_2.txt)) |
| Core clock 1.0 GHz at SS, top | setup -14.1 ps at SS on 68 endpoints; hold -13.4 ps at SS, -10.3 ps at TT, -9.9 ps at FF; flat across the hierarchy, setup -39.5 ps into a bank's key register and hold -26.5 ps at SS from a bank output into the top | `top_signoff_2` ([excerpt](runs/top_signoff_2.txt)), `make flat-timing` (`flat_timing_2`) |
| Register port 100 MHz, scan shift 100 MHz | constrained; the sdc check passes at both levels in both modes | `bank_signoff_2`, `top_signoff_2` |
| Uncertainty 30/8 ps; key 450/400 ps; result 400 ps; register port 5 ns | in the constraints; sdc check passes | `bank_signoff_2`, `top_signoff_2` |
| Key-to-result latency at most 10 cycles | 10 cycles (`bench_latency_cycles`) | top bench, workload run |
| Seven lookups in eight cycles | 875 per 1,000 cycles | top bench, workload run |
| Bank utilization 53% | 53.2% (cells and macros over the core; 53.6% with taps) | `bank_signoff_2`, `make check-targets` |
| Channels between banks at most 12 um | 10 um | `top_final_1`, `make check-targets` |
| Banks M1 to M6, top M1 to M7, M8 and M9 power only | both levels: no signal above their top layer, no router violation, DRC and LVS pass | `bank_signoff_2`, `top_signoff_2` |
| SLVT at most 32% of cells | bank 5.6%, top 4.5% of standard cells | `make check-targets` |
| Static IR drop within 3% at 1.25 times peak (0.8% bank, 1.6% top, at peak) | bank 0.91% on VDD and 0.92% on VSS at 98.7 mW; top 2.18% and 2.27% with each bank's current spread along its straps (the sign-off analysis, which draws a bank at one node, reads 9.94% and 11.43%); sum at 1.25 times peak 3.86% and 3.99% | `bank_signoff_2`, `make ir-top` and `make ir-sum` on `top_final_1`, `top_signoff_2` |
| Cells, bank (estimate 23,500, limit 47,000) | 20,285 at synthesis, 30,950 standard cells routed without taps and fillers | `bank_signoff_2`, `make check-targets` |
| Cells, top (estimate 14,000, limit 28,000) | 18,622 at synthesis (the eight banks not counted) | `top_final_1` |
| SRAM macros | 136 (16 `fakeram_256x128` and 1 `fakeram7_128x64` in each bank) | `bank_final_2` |
| Testbench, coverage, mutants | both levels pass; coverage bank 100%, top 98.8% of lines and 97.9% of branches; mutants bank 30/30 and 20/20, top 30/30 and 19/20 (the survivor changes no port, Caddo-ACL Specification, section 13.3) | CI `function-bank`, `function-top` (clean-clone run at commit `36e7fbb`) |

The SRAMs have a typical view only, so every figure on a path through them,
and the power and drop figures, are estimates.

## Status

Closed: the interface and specification, the Murphi models of the move
ordering, the Python reference model and its cases, the RTL of both levels
(frozen, Caddo-ACL Specification, section 12.8), both testbenches with their
workload, mutant and coverage checks, the constraints of both modes, and the
flow of both levels to GDS, with a complete sign-off run of each level in
both modes (`bank_signoff_2`, 23 checks pass; `top_signoff_2`, 23 checks
pass, DRC and LVS among them). The project's own checks outside sign-off are
written and run: the scan shift simulation through every chain (both levels
pass), the four-state reset check, flat timing across the hierarchy, the
layout and clock targets (utilization, channels and SLVT pass), the top's
drop with the bank currents spread (`make ir-top`) and the summed drop
(`make ir-sum`).

Open, and not signed off (each miss stands in `signoff/pending` with its
figure):

- Bank (`bank_signoff_2`): setup -12.1 ps on port paths whose budgets count
  from a mean clock arrival that moved after the clock tree; hold -15.6 ps
  at FF on 42 macro address inputs, where the SRAM clock wires came out
  slower after routing than estimated; 12 pins over the slew limit at SS and
  46 at FF; port-register skew of 58.5 ps against 50 ps and clock pin slew of
  119 ps at TT against 60 ps on four pins; and the drop of 0.91%/0.92%
  against 0.8%, at the north edge of the logic strip beyond the last M6
  pair. A run with a margin for each of these and an M6 pair at the north
  edge (`bank_final_3`) routed clean and passes setup (+26.3 ps), slew, port
  skew, the drop (0.63% and 0.64%), DRC and LVS, and leaves a hold miss of
  2.0 ps at FF on five scan hops and the clock slew at chunk 13. Its
  settings are not in the flow yet, because the top must be built again on
  the new bank and both levels signed off together.
- Top (`top_signoff_2` on `top_final_1`): setup -14.1 ps at SS on 68
  endpoints and hold -13.4 ps at SS and -9.9 ps at FF after extraction; 19
  pins over the slew limit; clock-pin slew of 85.5 ps at TT on two pins. The
  levels check cannot pass while the bank does not.
- Drop at the top: the sign-off analysis draws each bank's power from one
  node at the bank's centre, which reads 9.94% and 11.43%. This is a fault of
  the command's model for a block with long strap pins, and the pending row
  starts with 'tool:'. `make ir-top` stands in and reads 2.18% and 2.27%
  against 1.6% on `top_final_1`, most of it in M8 (`top_ir_1`), and the sum
  of both levels at 1.25 times peak is 3.86% and 3.99% against 3%. A build
  with wider M8 and 8 um M9 straps (`top_final_2`, commit `2b5bac8`) read
  1.40% and 1.19% and a sum of 2.89% and 2.64%, but the deck limits M9 to
  2.0 um (rule M9.W.5, `top_signoff_3`), so it was dropped. With the wider
  M8 and three 2.0 um M9 straps under each pad, the placed top reads 1.39%
  and 1.35% (`top_place_4`). That grid is not yet in the flow, because it has
  not been routed or checked by the deck.
- The locked sign-off limits add the specification's 2.0 and 0.8 mW to each
  SRAM's own Liberty power (2.8 mW in the workload), so a bank counts
  98.7 mW in the power and drop checks where the specification's SRAM
  figures give about 51 mW. The figures above are at the higher power.
- Flat timing across the hierarchy (`make flat-timing`, `flat_timing_2`)
  finds -39.5 ps of setup at SS into the key register of `u_bank7`, where
  the bank part of the key net has 44 ps of wire, -26.5 ps of hold at SS from
  `hit_index` of `u_bank5` into the merge register, and the bank's own FF
  hold miss at its SRAM address inputs. Its earlier hold figure of -79.2 ps
  came from the nets across the bank edges, which carried no parasitics.
- The ECO stage of the bank (`bank_eco_1`) failed, because the extraction in
  its session rewrote every routed wire and the router then took every net.
  The top's ECO stage (`flow/acl_top/eco.tcl`, `make acl_top-eco`) extracts
  in a session of its own, clears the guides of nets that keep their wires,
  and routes only the 721 touched nets. Its last round on `top_final_1` was
  stopped at 27 M2 shorts between new and kept wires (`top_eco_1`), so
  `make signoff` runs no ECO.
- The full-table run of the top bench (about 4.5 million cycles) is outside
  the sign-off run list because of its length and passes through
  `make sim-full`, so the sign-off runs do not cover the FULL rejection.
- A clean-clone run of `.ci/run` took about 25 minutes on a loaded machine
  (all 12 steps passed at commit `36e7fbb`), against an aim of 20. The top's
  mutant check takes all of it (1,491 s) and now runs beside the other
  steps. The top bench's runs take about 51 s under load, over the 40 s that
  the sign-off command asks for.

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
