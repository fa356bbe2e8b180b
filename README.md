# Phlox-SED

Phlox-SED is the transmit spurious-emission detector of a radio-unit SoC.
It takes an observation spectrum and a reference spectrum from the FFT
engine on two AXI4-Stream ports, averages both in SRAM, compares the
averaged observation against the averaged reference and a per-bin mask,
keeps the largest local peaks above the mask, tags them as harmonics or
images of up to four carriers, and sends one report per peak on a third
AXI4-Stream port. It is one flat ASAP7 block, `phlox_sed`, with seven SRAM
macros, for 1.0625 GHz (941 ps) at SS.

![Routed block](runs/r13_routed.png)

The picture shows the metals of the routed block of run r13: the macro row
along the north edge with the averagers in the channels of their macro
pairs, the logic band below it, and the M9 supply straps.

**Status: signed off.** Run r13, a `make signoff` from a clean checkout of
commit 5c5efb6, ended in SIGNOFF PASS for both modes (28 checks passed,
six not applicable, the record check among them because the run wrote
the record), and every one of the project's own checks passed.
Run r12 had signed off the flow without the post-route ECO stage.

The RTL is frozen at commit 9e79b06. Synthesis gives 42,691 cells and
5,432 um2 of standard cells, the seven SRAMs take 9,129 um2, and 54%
utilization at 1.5:1 gives a core of 202.23 x 133.92 um and a die of
206.55 x 138.24 um. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures are from the sign-off command on the GDS of run r13 (a clean
`make signoff` of commit 5c5efb6, RTL 9e79b06) unless the last column says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 941 ps at SS | setup WNS +49.7 ps at SS | r13 |
| Hold | every corner | +11.3 ps at SS, +10.2 ps at TT, +6.5 ps at FF | r13 |
| Insertion delay, skew | 350 ps, 80 ps at SS and FF | 257.6 / 60.6 ps at SS, 168.6 / 48.4 ps at FF | r13, `make clock-report` |
| Outline | 1.5:1, 54% | core 202.23 x 133.92 um (1.510), 54.0% at the floorplan | r13, `check_floorplan.tcl` |
| Layers | M1-M7 signal, M8-M9 power | signals M1-M7; rails and macro pins joined to M9 by via stacks, M8 over the macros only | r13 |
| Static IR drop | 3% per rail | 1.99% VDD, 2.05% VSS | r13 |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 243.3 ps at FF against 320 | r13 |
| DRC | no class beyond a stock block's | none | r13 |
| SLVT share | at most 35% of cells | 21.0% | r13, `check_vt.tcl` |
| Cycles per sweep pair less sorter depth | at most 2064 | 2064 (2112 at depth 48) | r13 |
| Latency | at most 20 cycles | 18 | r13 |
| Cells | about 50,000 placed | 43,922 placed, 6,223 um2, 57.1% of the core | r13 |
| Scan chains | eight, near-equal | 723 or 724 flops; every chain shifts clean at gate level | r13, `make scan-sim` |
| Known control outputs after reset | no X from an all-X start | none X from edge 5 | r13, `make xsim` |
| Coverage | 90% of lines and branches | passed | r13 |
| Mutants | 85% of 30, 70% of 20 in control | passed (one survivor, see below) | r13 |
| Power | no limit | 53.7 mW on the workload run at TT (SRAMs 37.5 mW) | r13 |

The timing, power and drop figures rest on the SRAMs' typical-only views
(timing derated by 10%), and are estimates to that extent.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `phlox_sed` |
| `tb/` | reference model (`sed_model_pkg`) and the top-level testbench |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | ORFS synthesis settings, constraints by mode, own OpenROAD stages |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | runs table, run records, pictures |
| `tests/` | the CI steps |
| `views/` | hand-off views: LEF abstract, Liberty at SS, TT and FF, SDC of each mode, pin order |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`, with its ASAP7 platform), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3,
and the `signoff` command, which is the project's sign-off. Only a run of
`signoff run signoff/phlox_sed.toml` that ends in SIGNOFF PASS signs the
block off.

## Building

```
make synth           # ORFS synthesis
make floorplan       # outline, macro row, pins, power grid
make place           # taps, scan flops, global placement, CI checks
make place-detail    # repair, detailed placement, scan chains, timing report
make check-floorplan # floorplan and scan targets
make cts             # clock tree and repair at SS and FF
make clock-report    # insertion delay and skew at SS and FF
make route           # global and detailed routing on M1 to M7
make eco             # slew and hold repair on the routed block, rerouted
make final           # fill, extraction, final timing, GDS
make picture         # metals of the final GDS, and the units of the final database
make views           # hand-off views and port timing in build/views
make bench           # testbench through signoff
make signoff         # everything to GDS, then signoff and the own checks
```

Each stage keeps a hash of its inputs and restarts only when they change.
`build/` may be a link to a cache folder. From an empty build folder,
`make signoff` took 74 minutes at eight threads in run r13, with other
runs on the machine: 56 for the flow (31 in routing, 16 in the ECO stage)
and 18 for the sign-off command and the own checks. Between the flow and
the sign-off command it runs `make views`, because the sign-off command
compares the committed views in `views/` with the built ones. On r13's
database `make views` took 10 minutes at four threads. Besides
`signoff run signoff/phlox_sed.toml` (every group, both modes) it runs the
project's own checks on the final database: insertion delay and skew at SS
and FF, the scan shift simulation, the four-state reset simulation, the Vt
mix, and utilization and pin sides. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv` after a change that moves the main figures.

## Test command

```
make ci
```

It runs `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants,goals`,
the flow through detailed placement and scan stitching (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database,
the floorplan and scan check (`flow/scripts/check_floorplan.tcl`), the scan
shift simulation (`make scan-sim`) and the four-state reset simulation
(`make xsim`). It
ends with a line `N passed, N failed`. `.ci/run` calls it. From a fresh
clone of commit 5c5efb6 with an empty HOME it took 14 minutes at three
threads.

## Open items

- The locked planned size (100,000 cells) is twice the plan's 50,000, so
  the size check's bar is looser than the plan's. It stands in
  `signoff/pending` as `lock:cells`.
- Hold at FF has 6.5 ps of margin, on the spectrum data inputs.
- The ECO stage takes about 16 minutes, most of it in router passes
  over the whole die, and it routes the clock root nets again (run r13).
- The power grid has M8 straps over the macros only, not the plan's full
  M8 mesh, because pdngen cannot join the parallel M2 rails and M8 (run r01).
- One mutant survives: an inverted gate-enable term in the reference port
  register (`sed_axis_in`, `tready_steady`) that only opens a clock gate in
  more cycles, which no port shows. It is not proved equivalent.
- The views in `views/` were built from run r13's database and have not
  yet been through a whole `make signoff`. The Liberty models leave out
  the block's derates (up to 27 ps of input setup) and carry only the late
  clock-to-output, which overstates the early one by up to 181 ps on
  `obs_tready` and `ref_tready`. The hand-off SDC's hold budgets are
  pessimistic at the other corner and show misses of up to 55 ps there.
  The figures are in the Phlox-SED integration notes, section Views.
- The block is one flat level, so flat timing across a hierarchy does not
  apply.
