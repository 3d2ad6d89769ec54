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

The routed top of run `signoff_run_4` (1,580 x 308 um): two rows of four
hardened banks along the spine, the top's cells and wiring in the spine,
the key pins over the north row at the centre and the result pins on the
south edge. The routed bank (380 x 135 um) is in
[runs/acl_bank_routed.png](runs/acl_bank_routed.png), with its sixteen
chunk SRAMs in eight facing pairs, the logic strip and the entry SRAM to the
north, and the row-bit wiring on M6 over the macros. Both pictures are the
flow's own final routing views, scaled by `make pictures`, and the drop
maps of the flow's own analysis stand beside them.

## Current design

The design is that of commit `7436f58`, whose command unit keeps a `BUSY`
rejection in `STATUS` and whose register port clears its command state
while it sees a core reset. Run `signoff_run_3`
([record](runs/signoff_run_3.rst)) built both levels from the sources to
GDS with the steps of `make signoff`. Run `signoff_run_4`
([record](runs/signoff_run_4.rst)) ran the top's ECO stage again from that
flow result, at commit `14cdf4f`, whose ECO stage swaps threshold flavours
ahead of its other setup repairs, then the top's sign-off and the
project's checks. The commits after `7436f58` change the benches, the Murphi
model, the documents, the count that `make check-targets` prints, the
default of the bank's floorplan check and the top's ECO stage; only the
last changes a layout, and run `signoff_run_4` ran it.

| Level | Sign-off |
|---|---|
| `acl_bank` | SIGNOFF PASS, 28 checks passed, run `signoff_run_3` ([excerpt](runs/bank_signoff_5.txt), the same figures) |
| `acl_top` | SIGNOFF OPEN, 29 checks passed, the drop open under its 'tool:' row, run `signoff_run_4` |

The bank is signed off; its sources and layout are those of release 1.0.
The top passes every check but the drop, so it is not signed off. Setup at
SS passes by 3.3 ps (at the key input `key_data[29]`) and hold by 10.0 ps,
and `make flat-timing`, `make ir-top` (1.06% and 1.02%), `make ir-sum`,
`make check-targets`, `make scan-shift` and `make views` pass. The
command's drop analysis draws each bank's power from one node and reads
4.92% and 5.08% there, which stands open in `signoff/pending` as a fault of
the command's model (the row starting with 'tool:'); `make ir-top`, which
spreads each bank's current over its straps, stands in. The
top's release run (`signoff run --release`, run `top_release_2`,
[excerpt](runs/top_release_2.txt)) passes 30 checks and fails on the drop
alone, since its bars accept no open row.
All runs are recorded in [runs/](runs/runs.rst).

Release 1.0 (commit `86bc0a6`, run `signoff_run_2`,
[record](runs/signoff_run_2.rst)) had the bank signed off and the top signed
off in every check but the drop row. Its command unit read a command
rejected with `BUSY` back as `DONE`, and its core could take a command that
no write had raised when `rst_n` was released before the register port's
reset had acted, so it is superseded by the current design, whose layout
stands in the same state: the bank signed off, the top in every check but
the drop row.

## Targets and results

The following table gives each target against the figures of the current
layout: the bank's from run `signoff_run_3`, the top's and those across the
hierarchy from run `signoff_run_4`.

| Target (the specification's limit) | Measured |
|---|---|
| Core clock 1.0 GHz at SS, bank | setup +24.8 ps at SS; hold +6.4 ps at FF, +22.3 ps at TT, +38.1 ps at SS, both modes ([excerpt](runs/bank_signoff_5.txt)) |
| Core clock 1.0 GHz at SS, top | setup +3.3 ps at SS (the key input `key_data[29]`); hold +10.0 ps at FF, +12.2 ps at TT, +18.6 ps at SS, both modes |
| Core clock across the hierarchy (flat) | passes at SS and FF in both modes: setup +3.3 ps (the top's key input), +14.0 ps from the banks, +107.3 ps into them; hold +6.5 ps at FF (inside `u_bank0`), +14.2 ps at SS (`make flat-timing`) |
| Slew at the bank inputs at most 80 ps (the bank's port budget) | worst 63.4 ps at SS at `u_bank5/lk_key[12]` |
| Port-register skew at most 50 ps | bank 38.3 ps at SS, 35.4 ps at TT, 35.0 ps at FF; top 37.2 ps at SS, 24.2 ps at TT, 21.4 ps at FF |
| Register port 100 MHz, scan shift 100 MHz | constrained; the sdc check passes at both levels in both modes |
| Uncertainty 30/8 ps; key 450/400 ps; result 400 ps; register port 5 ns | in the constraints; sdc check passes |
| Key-to-result latency at most 10 cycles | 10 cycles (`bench_latency_cycles`, top bench workload run) |
| Seven lookups in eight cycles | 875 per 1,000 cycles (top bench workload run) |
| Bank utilization 53% | 54.3% (cells and macros over the core, `make check-targets`) |
| Outlines at RTL freeze (the specification's goals) | bank 51,300 um2 (380 x 135 um), top 486,640 um2 (1,580 x 308 um) |
| Channels between banks at most 12 um | 10 um (`make check-targets`) |
| Banks M1 to M6, top M1 to M7, M8 and M9 power only | both levels: no signal above their top layer, no router violation, DRC and LVS pass |
| SLVT at most 32% of cells | bank 6.95%, top 6.06% of standard cells (`make check-targets`) |
| Static IR drop within 3% at 1.25 times peak (0.8% bank, 1.6% top, at peak) | bank 0.58% on VDD and 0.79% on VSS at 68.9 mW; top 1.06% on VDD and 1.02% on VSS at 566 mW (`make ir-top`); sum at 1.25 times peak 2.05% on VDD and 2.26% on VSS (`make ir-sum`). The sign-off command's own top figure (4.92% and 5.08%) draws each bank at one node |
| Placed cells, bank (estimate 23,500, Caddo-ACL Specification, section 3.6) | 37,753 standard cells, 14,090 of them hold buffers (20,285 at synthesis) |
| Placed cells, top (estimate 14,000 without the banks) | 28,231 standard cells, 3,496 of them hold buffers (17,526 at synthesis), so about 330,300 for the block against the specification's estimate of 202,000 |
| SRAM macros | 136 (16 `fakeram_256x128` and 1 `fakeram7_128x64` in each bank) |
| Testbench, coverage, mutants | bank: bench, coverage (100% of lines and branches), mutants (all killed), gate-level simulation and equivalence pass; top: bench 16/16, coverage, gate-level simulation and equivalence pass, mutants 30 of 30 and 19 of 20 caught (survivor 99, argued equivalent in the Caddo-ACL Specification, section 13.3) |

The SRAMs have a typical view only, so every figure on a path through them,
and the power and drop figures, are estimates.

## Status

Closed: the interface and specification, the Murphi models of the move
ordering, the Python reference model and its cases, the RTL of both levels
(frozen, Caddo-ACL Specification, section 12.8, whose table lists every
later change with its reason), both testbenches with their workload, mutant
and coverage checks, the four-state reset check, the constraints of both
modes, the flow of both levels to GDS with an ECO stage each, and the bank's
sign-off (SIGNOFF PASS in runs `signoff_run_2` and `signoff_run_3`, and with
`signoff run --release` on the same layout in run `bank_release_1`), the
top's setup at SS (+3.3 ps in run `signoff_run_4`) and its flat timing, and
the hand-off views, whose checks in `make views` pass on the current
databases (run `signoff_run_4`).

Open, and not signed off:

- Drop at the top: the sign-off analysis of signoff 1.6d draws each bank's
  power from one node at the bank's centre, and reads 4.92% and 5.08% there
  (pending row starting with 'tool:'; tried again on runs `top_eco_4`,
  `top_eco_6`, `top_eco_7`, `signoff_run_1`, `top_eco_9`, and in
  `signoff_run_2`, `signoff_run_3` and `signoff_run_4`). `make ir-top`,
  which spreads each bank's current over its straps as the bank's own
  analysis draws it, stands in and passes. The top
  is therefore not signed off, and its release run does not pass.
- The flow times the key inputs from the register nearest the mean clock
  arrival, as sign-off does, but the two pick different registers. The
  flow's register hangs behind the command unit's clock gate, whose tree
  shares only the clock input with the register tree, so the flow sees about
  113 ps of clock OCV without reconvergence credit and loads the key inputs
  with hold buffers. Those now set the top's worst setup path: sign-off
  reads +3.3 ps at `key_data[29]`, behind nine hold buffers, where the
  flow's ECO stage ends at +18.3 ps on its own worst path. The clock gates' tree itself still branches off at the
  root (about 100 ps of OCV to the registers that it clocks); it has not
  been changed.
- The bank's drop on VSS rose from 0.52% to 0.79% against its 0.8% after
  the ECO stage, at a hold buffer of the logic strip that was there before
  it. The cause of the rise was not found.
- The sign-off bench holds at most twelve runs in 40 s, so two top bench
  runs stand outside it: the full-table run (`make sim-full`, about 4.5
  million cycles) and the core resets whose first cycle falls on each frame
  phase around an update slot (`make sim-slot-reset`, also a CI step). The
  second fails on an RTL copy whose frame counter and update slot mark run
  on through the core reset, a fault that all twelve sign-off runs pass, so
  the sign-off mutant check, which repeats only those twelve runs, does not
  see that class of fault.
- CI aims at 20 minutes, and the CI run on the landing of commit `526183b`
  took 1,366 seconds. In the last timed run (commit `2fa9048`, 19 minutes
  32 seconds) the top's mutant check set the total, and the top bench's
  busy test has been lengthened since. The time of each step in the later
  run was not read, and nothing has been shortened.
## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, case check, four-state check, the top bench's update slot reset run, bench, mutant and coverage checks of both levels, the bank flow through placement with its checks, early sign-off of both levels |
| `make signoff` | rebuilds both levels to GDS with their ECO stages and the bank's views, runs `signoff` on each level and the checks below; 4 hours 40 minutes on run `signoff_run_2`, with the top's flow beside the bank's ECO stage and sign-off |
| `make model` | the Murphi models of the move ordering (needs the `rumur` package) |
| `make sim-full`, `make sim-slot-reset` | the top bench's full-table run and its core resets around an update slot, outside the sign-off bench |
| `make acl_bank-final`, `make acl_top-final` | the flow of a level to GDS (other stages: `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`) |
| `make acl_bank-views VIEW_SOURCE=6_final` | the bank's LEF and its Liberty view at each corner, each corner in a session of its own |
| `make acl_bank-eco`, `make acl_top-eco` | the ECO stage on the routed level in the variant `eco`: the bank's port register clocks centred on the mean (bank only), slew repair, threshold swaps alone to 30 ps of setup (top only), setup and hold repair, the touched nets routed again in rounds, then fill, reports and GDS; a pass that leaves a miss hands its result to a second one at the top (one pass at the bank), and the stage stops when the result is worse than its input |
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
