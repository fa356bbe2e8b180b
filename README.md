# Phlox-SED

Phlox-SED is the transmit spurious-emission detector of a radio-unit SoC.
It takes an observation spectrum and a reference spectrum from the FFT
engine on two AXI4-Stream ports, averages both in SRAM, compares the
averaged observation against the averaged reference and a per-bin mask,
keeps the largest local peaks above the mask, tags them as harmonics or
images of up to four carriers, and sends one report per peak on a third
AXI4-Stream port. It is one flat ASAP7 block, `phlox_sed`, with seven SRAM
macros, for 1.0625 GHz (941 ps) at SS, in a second speed grade,
`phlox_sed_1125`, for 1.125 GHz (888 ps) at SS on the same outline and pins,
and in a compact derivative, `phlox_sed_compact`, at 941 ps in 80% of the
area.

![Final block](runs/r33_eco_units.png)

The picture shows release 1.1's final database (run r33): the seven SRAM macros in
a row along the north edge, each unit's cells in its own colour, the
signal pins on the west, east and south edges, and the M9 supply straps.
The metal picture of each routed run stays with its run record.

**Status: every release has the RTL that mends the framing rules and the
RTL's checks in scan shift (section Sweep pairing and the checks in scan
shift). Run r33 laid it out on the working build at eight threads, and
every release gives SIGNOFF PASS there with every own check passing.
`views/`, `eco/views/`, `grade_1125/views/` and `compact/views/` hold run
r33's views, and `signoff/pending` is empty. The release run r34, `make
signoff` from a clean checkout of commit 093dcdc with an empty build
folder, gave SIGNOFF PASS for all four releases, with the lock compared,
and 23 of 23 steps passing; its databases equal the working build's.**

Release 1.1 adds the sweep summary's `PEAKS_DROPPED` flag as a functional
ECO on release 1.0.1's routed database (section Release 1.1). Release 1.0.1
has release 1.0's outline and targets. It changed how the block is built,
so that a build of the release commit repeats exactly (run r17), and the
hand-off timing models, which are never optimistic against the block at
the SDC's loads.

The RTL was frozen at commit 9e79b06. Synthesis gave 42,691 cells and
5,432 um2 of standard cells, and the seven SRAMs take 9,129 um2. The
outline is fixed at the freeze: a core of 202.23 x 133.92 um and a die of
206.55 x 138.24 um (28,553 um2), which give 54.0% utilization at 1.5:1. A
later RTL change needs a reason from a report, a review or a failing test.
The only ones so far mend the framing rules and the RTL's checks in scan
shift, for every release (section Sweep pairing and the checks in scan
shift), and give 43,193 cells (43,228 with release 1.1's patches) against
42,691 (run r33).

## Targets and results

Each figure names its release and run. Every release comes from run r33,
with the current RTL, whose views are the committed ones.
Release 1.2 is judged against its own limits (888 ps, port budgets of 312,
359, 452 and 479 ps), and release 1.3 against its own (a die of 184.99 to
185.01 um by 123.29 to 123.31 um and at most 22,811 um2, port hold margins
of 40 and 34 ps).

| Target | Limit | Release 1.0.1 | Release 1.1 | Release 1.2 (888 ps) | Release 1.3 (compact) | Source |
|---|---|---|---|---|---|---|
| Clock | 941 ps at SS (888 ps for release 1.2) | setup WNS +40.8 ps at SS | +38.8 ps | +65.7 ps at 888 ps | setup WNS +31.6 ps at SS | r33, r33, r33, r33 |
| Hold | every corner | +29.9 ps at SS, +16.8 ps at TT, +8.7 ps at FF | +30.0, +16.9, +8.7 ps | +25.8, +15.6, +9.8 ps | +29.9, +16.8, +9.4 ps | r33, r33, r33, r33 |
| Port-path hold | 38 ps at SS, 32 ps at FF (specification) | +77.2 ps at SS, +37.2 ps at FF | +77.5 ps at SS, +38.0 ps at FF | +83.6 ps at SS, +37.9 ps at FF (38 and 32 ps) | +79.1 ps at SS, +39.8 ps at FF (40 and 34 ps) | r33, r33, r33, r33 |
| Insertion delay, skew | 350 ps, 80 ps at SS and FF | 231.4 / 53.8 ps at SS, 149.3 / 40.7 ps at FF | 231.3 / 53.8 ps at SS, 149.0 / 40.7 ps at FF | 255.6 / 58.7 ps at SS, 168.3 / 48.4 ps at FF | 276.6 / 59.7 ps at SS, 172.9 / 38.6 ps at FF | r33, r33, r33, r33, `make clock-report` |
| Mean clock arrival at the registers | none | 200.5 ps at SS, 151.6 ps at TT, 125.1 ps at FF | 200.2, 151.3, 124.8 ps | 222.6, 167.9, 138.6 ps | 243.3, 184.1, 151.9 ps | r33, r33, r33, r33 |
| Outline | die at most 28,554 um2, 1.5:1, 54% | die 206.55 x 138.24 um (28,553 um2), core 1.510, 54.0% at the floorplan | unchanged | release 1.0.1's die, held by width and height goals | die 185.00 x 123.30 um (22,810.5 um2, 5,742.5 um2 or 20.1% less than release 1.0.1), 68.5% at the floorplan, 73.4% at the end of the flow | r33, r33, r33, r33, `check_floorplan.tcl` |
| Layers | M1-M7 signal, M8-M9 power | signals M1-M7; rails and macro pins joined to M9 by via stacks, M8 over the macros only | unchanged | unchanged | signals M1-M7; M9 straps every 2.97 um, M8 over the macros only | r33, r33, r33, r33 |
| Static IR drop | 3% per rail | 1.99% VDD, 2.53% VSS | 1.99% VDD, 2.51% VSS | 2.11% VDD, 2.77% VSS | 1.19% VDD, 1.06% VSS | r33, r33, r33, r33 |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 237.7 ps at SS against 320 | no pin over; worst slew 237.7 ps at SS | no pin over | no pin over | r33, r33, r33, r33 |
| DRC | no class beyond a stock block's | none, in the default draw | none, in the default draw | none, in the default draw | none, in the default draw | r33, r33, r33, r33 |
| SLVT share | at most 35% of cells | 21.2% | 21.2% | 21.0% | 21.4% | r33, r33, r33, r33, `check_vt.tcl` |
| Sustained workload | at most 2,064 cycles per sweep pair plus the sorter depth | 2,112 at depth 48 (2,064 plus 48) on all 20 pairs measured (pairs whose sweeps start with eight beats without a gap), with input gaps on 1.5% of beats and `rpt_tready` low in 2% of cycles | 2,112 | 2,112 | 2,112 | r33, r33, r33, r33 |
| Latency | at most 20 cycles | 18 | 18 | 18 | 18 | r33, r33, r33, r33 |
| Cells | about 44,000 placed; synthesized at most 1.5 x 88,000 | 44,828 placed, 6,306 um2, 57.4% of the core; 43,193 synthesized | 44,860 placed, 6,309 um2; 43,228 synthesized | 45,189 placed, 6,329 um2; 43,228 synthesized | 46,774 placed with 455 spare cells, 6,504 um2; 43,228 synthesized | r33, r33, r33, r33 |
| Scan chains | eight, near-equal | 724 or 725 flops; every chain shifts clean at gate level; scan pins at their committed positions | unchanged | 724 or 725 flops, every chain shifts clean; scan pins at release 1.0.1's positions | 732 or 733 flops with the spare flops, every chain shifts clean; pins in release 1.0.1's order | r33, r33, r33, r33, `make scan-sim` |
| Known control outputs after reset | no X from an all-X start | none X from edge 5 | none X from edge 5 | none X from edge 5 | none X from edge 5 | r33, r33, r33, r33, `make xsim` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | 100%, 99.2% | 100%, 99.2% (release 1.1's bench) | 100%, 99.2% (release 1.1's bench) | r33, r33, r33, r33 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (one survivor, see below) | 30 of 30, 19 of 20 (the same survivor) | 30 of 30, 19 of 20 (the same survivor) | 30 of 30, 19 of 20 (the same survivor) | r33, r33, r33, r33 |
| Repeatable build | two builds of one commit equal | the release run r34 equalled run r33's working build at every stage database | equal in r34: ECO and final databases | equal in r34: synthesis to final databases | equal in r34 from the scan database on, but for the global-route database, which differs | r34, `tests/compare_builds.sh` |
| Hand-off views | equal to the ones built | LEF, six Liberty models, six SDC files, the pin order and the port timing table equal to the ones built (run r33) | the same views of the ECO's build equal to `eco/views/`; LEF and pin order equal to release 1.0.1's | views in `grade_1125/views/`; LEF and pin order equal to release 1.0.1's | own views in `compact/views/`; pin order equal to release 1.0.1's (`check_pin_order.py`) | r33, r33, r33, r33 |
| Timing models | never optimistic against the block | 0 of 2,640 port figures optimistic at SS, TT and FF | 0 of 2,640 | 0 of 2,640 | 0 of 2,640 | r33, r33, r33, r33, `make views`, `make eco-views` |
| ECO size | the plan's figures as maxima |  | 40 cells added, 8 removed, 226 nets rerouted (goals 40, 8, 263) | not an ECO | not an ECO | r33 |
| Power | no limit | 54.0 mW on the workload run at TT (SRAMs 37.5 mW) | 53.4 mW on a workload run six sweeps longer | 56.5 mW on release 1.1's workload run | 56.0 mW on release 1.1's workload run | r33, r33, r33, r33 |

The timing, power and drop figures rest on the SRAMs' typical-only views
(timing derated by 10%), and are estimates to that extent. In the workload
run each input beat has a 1.5% chance of a gap of one to three cycles
before it, on each port, and `rpt_tready` drops for one to three cycles
with a 2% chance in each cycle. The pairs next to a configuration, mask or
dump packet, and the first sweep, are not measured, nor is a pair unless
both of its sweeps start with eight beats without a gap on either port. A
gap before beat 0 moves that beat's transfer within the hold and so shifts
cycles between two pairs (Phlox-SED interface, Throughput).

### What release 1.0.1 checked and what it did not

Run r33 judged every group below on the layout of the current RTL, in
one build, and ran the same own checks. The DRC draws, the repeatability and the router
markers below are of the release run r18 of the RTL before the mend. The
release run judged every group of the sign-off command in both modes:
the testbench on the RTL and the gate-level netlist, coverage and mutants,
equivalence of the RTL, the synthesized netlist and the layout netlist,
clock-domain crossings, setup and hold at SS, TT and FF with extracted
parasitics and 5% OCV, port budgets and skew at the port registers, slew,
capacitance and fanout, placement, routing, the power grid and static IR
drop, DRC, LVS, the goals, the record and the rebuilt views. The project's
own checks covered insertion delay and skew at SS and FF, the scan shift
simulation through every chain, the four-state reset simulation, the Vt
mix and the floorplan and scan targets, on both builds. `make views`
checked the timing models against the block at SS, TT and FF, and
`tests/compare_builds.sh` compared the two builds. These were not checked,
or only in part:

- DRC: each run of the deck covers 59 of the die's 294 windows. The
  release run and two more draws (`--seed 2` and `--seed 3`) on the same
  GDS covered 108 different windows, 37% of the die, with no violation;
  the other 186 windows were not checked. The 17 rules that stock blocks
  break are not judged (16,269 markers in the release run's windows, 18
  such rules in the `--seed 3` draw). OpenROAD's own
  DRC markers were classified only on run r13's database.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. The SRAMs are black boxes
  taken as their LEF pins.
- Equivalence: compared with `scan_en` at 0 only and without the
  `scan_out` ports.
- Crossings: the shift mode only shifts the chains and was not searched.
- Power and drop: the activity comes from a simulation without cell
  delays, so glitch power is left out, and the SRAMs' power is the
  configured 2.5 and 1.5 mW. The drop is static, with the supplies ideal at
  the block's M9 pins.
- Timing: one set of RC rules serves the slow and the fast corner, and
  paths through the SRAMs rest on their typical-only views.
- Mutants: two mutants were set aside by the command's rule without proof,
  and one survives (see Open items).
- Flat timing across a hierarchy does not apply to a flat block, and no
  [[fault]] is configured.
- Timing models: judged at the SDC's loads and with the block's port
  timing only; their clock-to-output tables at other loads keep
  `write_timing_model`'s slopes, which leave out the derates. The sign-off
  command compares the committed models with the built ones but does not
  time them.
- Repeatability: shown on two builds at a time, at eight threads, on this
  machine. The route stage's incremental global route was seen to store its
  guides in a varying order and is no longer used there; the ECO stage
  keeps one, which gave equal files in every run seen (run r17).

## Release 1.1

Release 1.1 makes error flag 7 of the sweep summary `PEAKS_DROPPED`: it is
set when the sweep's candidate count is greater than the sorter depth, so
firmware can tell that a sweep lost peaks without knowing the depth
(Phlox-SED interface, Releases). Nothing else at the ports changes.
Firmware that took any non-zero flag byte as an error must now test flags
0 to 6 only.

The change is a functional ECO on the routed final database of release
1.0.1, which the frozen sources and scripts still rebuild exactly:

- `eco/peaks_dropped_rtl.patch` and `eco/peaks_dropped_bench.patch` change
  the RTL, the model and the testbench. `make eco-src` applies them to a
  copy in `build/eco/src`; `rtl/` and `tb/` stay release 1.0.1's.
- `make eco-synth` synthesises the patched RTL with the frozen settings.
- `make eco-layout` runs `flow/scripts/eco_function.tcl`: it traces the
  changed register's fan-in in the patched netlist back to registers
  (`eco/peaks_dropped.tcl` names the register and the count bits that the
  cone must read, and the script stops if either is missing), copies those
  cells into the release database, joins them by register name, removes the
  old cells that then drive nothing, legalizes the new cells with every
  other cell locked, and routes the new and changed nets and the wires near
  them again. It repairs timing only where something is violated, and
  nothing was.
- `make eco-final` and `make eco-views` run the frozen finish stage and the
  views recipe on the ECO's database, and `make eco-checks` the own checks.
- `signoff/phlox_sed_eco1.toml` is the ECO's sign-off configuration. It
  includes the same limits, names the patched netlist and the ECO's layout,
  holds ports, pins, pin order, outline, placement and clock tree to the
  release 1.0.1 database with the eight removed cells excepted, and bounds
  the cells added and removed and the nets rerouted by the plan's figures.

The ECO added 40 cells, removed 8 and routed 262 nets again, and `signoff
run signoff/phlox_sed_eco1.toml` gave SIGNOFF PASS with the layout netlist
proved equivalent to the patched netlist and the patched RTL (run r19).
On run r33's release 1.0.1 the same cone added 40 cells, removed the same
8 and routed 226 nets again (the plan's goal is 263), since the ECO now
routes again only the M1 to M3 wires within one track of a new cell, and
the sign-off gave SIGNOFF PASS with every own check passing. `eco/views/`
holds that run's views.

The release 1.1 ECO plan and the design review's rows E1 to E11 give the
plan, its review and the tests. Release 1.1's views are in `eco/views/`
(Liberty, SDC and port timing); its LEF and pin order are release 1.0.1's
in `views/`, and its sign-off checks that the ECO's build gives them again.

Release 1.1's sign-off judged the same groups as release 1.0.1's, and the
frozen table and the ECO's goals besides. The limits of release 1.0.1's
checks, listed above, hold for it as well. Beyond them:

- DRC: on run r19's GDS the default draw and two more (`--seed 2` and
  `--seed 3`) covered 107 of the 294 windows with no violation, and five
  of the six windows over the new cells; the sixth (x 166.6 to 177.7 um, y
  98.2 to 109.2 um) was not checked by the deck. Run r33's GDS was checked
  in the default draw only.
- The new decode got no mutant in the command's draw. The new runs were
  seen to fail on release 1.0.1's RTL and on eight faulty versions of the
  model.
- The decode was not run at a sorter depth other than 48.
- After a reset that abandons a sweep, `rpt_tdata` shows an unsent word of
  that sweep while `rpt_tvalid` is low, in both releases. The interface now
  says so (design review E11); `dropped_reset` prints the word but does not
  check it.

## Release 1.2: the 1.125 GHz grade

Release 1.2 is a second speed grade of release 1.1, `phlox_sed_1125`, for
sockets that run the FFT engine and the fabric bridge at 1.125 GHz. Its
function, RTL, model and testbench are release 1.1's (the frozen sources
with the `eco/` patches), and it has release 1.0.1's die, pins, pin order
and power pins, so it drops into the same slot. It is laid out again from
synthesis at 888 ps, in its own build folder, with its own constraints,
views and sign-off configuration. The Phlox-SED specification, section
Speed grade 1.125 GHz, gives its targets and port budgets, and the grade's
closure plan the path classes at 888 ps and what was done about them.

- `flow/grade_1125.mk` is the grade's settings file. It reads the release
  settings and sets only what the grade changes: the functional SDC in
  `flow/constraints/grade_1125/` (888 ps, 312 and 359 ps on the spectrum
  ports, 452 and 479 ps on the report port; the shift SDC is release
  1.0.1's), and two scripts of its own that run inside release stages
  through settings that are empty for the releases.
- `flow/scripts/scan_pins_fixed.tcl` runs after scan stitching and puts
  every scan pin back at its position in `views/phlox_sed.pins`, since the
  grade's chains end elsewhere.
- `flow/scripts/clock_buffer_rails.tcl` runs after the tree is built and
  moves tree buffers along their rows toward the rail vias. Without it the
  first run dropped VDD by 3.14% under two tree buffers at the east end of
  the `u_mask` channel (run r21).
- `make grade-final` runs the release stages in `build/g1125/tree`, whose
  `rtl/` is the patched RTL and whose `build/flow` is `build/g1125/flow`.
  `make grade-views` writes the views into `build/g1125/views`, and `make
  grade-checks` runs the own checks there. The release builds are not
  touched, and `make eco-final` stays up to date after every grade change.
- `signoff/phlox_sed_1125.toml` includes the grade's limits, names the
  grade's netlist, layout and design file (`grade_1125/design.json`), and
  holds the LEF and pin order to release 1.0.1's and the Liberty, SDC and
  port timing files to `grade_1125/views/`.

The grade's own tree and port budgets are laid out from synthesis in run
r33: SIGNOFF PASS with every own check passing, setup +65.7 ps at SS at 888
ps, on `ref_tvalid` into the observation port's stall register, hold +9.8
ps at FF, and a drop of 2.11% on VDD and 2.77% on VSS.

Release 1.2's sign-off judged the same groups as release 1.0.1's, with the
grade's own limits, and the goals on die width and height besides. The
limits of release 1.0.1's checks, listed above, hold for it as well.
Beyond them:

- DRC: run r33 ran the default draw of windows, 59 of 294, with no
  violation; the other windows of its GDS were not checked.
- The grade's tree is its own, so the SoC balances its neighbours to the
  grade's own mean clock arrival (integration notes, section Release 1.2).

## Release 1.3: the compact derivative

Release 1.3, `phlox_sed_compact`, is release 1.1's function, clock and port
budgets laid out again in the slot of the next SoC floorplan, a die of
185.00 x 123.30 um (22,810.5 um2), 80% of release 1.0.1's. It gives back
5,742.5 um2 (20.1%). Its RTL, model and testbench are release 1.1's, and it
keeps release 1.0.1's pin order, sides, layers and bus spacing on the new
edges. It is the first release with spare cells for metal-only changes.
The Phlox-SED specification, section Compact derivative, gives its
targets, and the compact derivative floorplan plan compares the macro
arrangements by trial placement (run r24).

- `flow/config_compact.mk` is its settings file. It reads the release
  settings and sets the outline, the arrangement, the grid pitch, the spare
  cells, the tree's delay buffers and its own scripts, each through a
  setting whose release value is the default, so that the releases' stage
  keys do not move (`make eco-final` and `make grade-final` stay up to
  date).
- The six averager and mask SRAMs stand in release 1.0.1's row with 14.06
  um channels, 7.02 um in from the west edge for the top of the spectrum
  pin column, and the peak list at the south-east corner
  (`macros_compact.tcl`). Pins follow the new edges (`pins_compact.tcl`).
- The M9 straps are at 5.94 um, eight half pitches to the 47.52 um period
  of the channels, so every channel gets both nets at the same places
  (`pdn_compact.tcl`). At release 1.0.1's pitch the channels' row ends lay
  up to 9.7 um from a strap of their net, and the drop estimate read 3.30%
  on VSS there (run r25).
- 35 groups of 13 spare cells (455 cells, 1.07% of the synthesized cells)
  are placed and fixed before the taps, every row position within 16.41 um
  of a group (`spare_cells.tcl`). Their flops stay on the root clock net,
  and `make check-spares` checks them on any later database.
- Once the tree is built, each spare group's two flops get a clock buffer
  of their own, and leaf buffers whose sinks arrive early get delay
  buffers (`clock_balance.tcl`), which took the skew at SS from 82.5 to
  about 55 to 60 ps. A net that also feeds tree buffers is not taken for
  a leaf, since a delay there delays every leaf below it (run r32).
- When the ECO stage's router leaves markers, the block is routed again on
  the ECO's placement (`eco_drc.tcl`). After the ECO, LVT cells on paths
  under 25 ps of setup at SS become SLVT, which moves no wire
  (`eco_vt.tcl`, with the parasitics read before the SDC as in the
  sign-off).
- `make compact-final`, `make compact-views` and `make compact-checks` run
  in `build/compact`. `signoff/phlox_sed_compact.toml` includes the
  derivative's locked limits and holds every view to `compact/views/`.

Run r33 laid the derivative out from synthesis with the current RTL:
SIGNOFF PASS in both modes with setup +31.6 ps at SS, hold +9.4 ps at FF,
a drop of 1.19% on VDD and 1.06% on VSS, 260 delay buffers from the clock
balance, 276.6 ps of insertion and 59.7 ps of skew at SS, no router or DRC
marker, LVS clean, and the goals on die width, height and area met. Every
own check passed (`make compact-checks`).

Release 1.3's sign-off judged the same groups as release 1.0.1's, with the
derivative's own limits and the goals on the slot. The limits of release
1.0.1's checks, listed above, hold for it as well. Beyond them:

- DRC: the default draw of windows only.
- The drop estimate at the tree stage (`ir_estimate.tcl`) read 1.19% and
  1.68% against the sign-off's 1.33% and 1.46% (run r27); it gives the
  150 delay buffers, whose cell release 1.1 does not use, no power.
- FF hold has 9.4 ps of margin and the worst FF port path (into
  `scan_out[6]`) 3.4 ps above its 34 ps margin.

To rebuild any release from a clean checkout:

```
make signoff                      # all four releases, each signed off, with the own checks
make final views                  # release 1.0.1 only: build/flow and build/views
make eco-final eco-views          # release 1.1: build/eco/flow and build/eco/views
make grade-final grade-views      # release 1.2: build/g1125/flow and build/g1125/views
make compact-final compact-views  # release 1.3: build/compact/flow and build/compact/views
signoff run signoff/phlox_sed.toml --release          # release 1.0.1
signoff run signoff/phlox_sed_eco1.toml --release     # release 1.1
signoff run signoff/phlox_sed_1125.toml --release     # release 1.2
signoff run signoff/phlox_sed_compact.toml --release  # release 1.3
```

## Sweep pairing and the checks in scan shift

Every release has this RTL for three points of the framing rules and the
checks in scan shift.

- After an early `tlast` on one port, the other port drops the rest of its
  own sweep up to its beat 2047 as part of that sweep. A packet among those
  beats is dropped with them, only the sweep's `tlast` ends the drop, and
  only the beats past its beat 2047 count toward a long drop (Phlox-SED
  interface, Sweep framing and errors). `sed_control` starts the dropping
  port's count at its own next beat and keeps a flag for the beats past
  its beat 2047, and the observation port has a state for a packet among
  the dropped beats.
- A packet inside a sweep that the observation port discards after a long
  drop on the reference port is discarded with it, and only the sweep's
  `tlast` ends the discard. The observation port has a state for it, the
  eighth of its three-bit encoding.
- The RTL's assertions describe the functional mode. Each unit's
  `checks_armed`, which only the assertions read, is cleared while
  `scan_en` is high and set again by the next reset.

`tb/sweep_pairing_bench.patch` takes the model to these rules and adds
these runs:

| Run | Input | Before the mend |
|---|---|---|
| `pairing_late` | an early `tlast` on beat 10 of the observation port and a late one on beat 2067 of the reference port, then four sweeps with equal spectra on both ports | fails |
| `pairing_packet` | an early reference `tlast`, and a one-beat register-write packet after observation beat 500 | fails |
| `seek_packet_long` | as `pairing_packet` with a three-beat packet, which enters the drop's packet state | not run before the drop's mend; passes before the discard's |
| `discard_packet` | a sweep without reference `tlast`, so the reference port drops 2048 beats past its beat 2047, and a one-beat packet after beat 500 of the observation sweep that is then discarded | fails |
| `discard_packet_long` | as `discard_packet` with a three-beat packet, which enters the discard's packet state | fails |
| `shift_reset` | four scan shifts of 1 to 2,000 cycles with every other input random, each followed by a reset of four cycles and checked traffic | fails |

`framing` runs them in turn, each after a reset, and every release's
design file lists it. "Before the mend" is the RTL without the change of
that row's rule. The locked testbench and release 1.1's bench patch stay as
they are. `make bench-src` applies the patch to a copy in `build/bench` for
release 1.0.1, and `make eco-src` applies it after the `eco/` patches for
the other releases.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `phlox_sed` |
| `tb/` | reference model (`sed_model_pkg`), the top-level testbench and the bench patch that every release takes |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | ORFS synthesis settings, constraints by mode, own OpenROAD stages |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | runs table, run records, pictures |
| `tests/` | the CI steps, the sign-off steps, the build comparison and their test benches |
| `views/` | hand-off views: LEF abstract, late and early Liberty models at SS, TT and FF, SDC of each mode at each corner, pin order, port timing of the models |
| `eco/` | release 1.1: the RTL and testbench patches, the patched design for the bench, the ECO's plan of registers, and release 1.1's timing views |
| `grade_1125/` | release 1.2: the design file of the 1.125 GHz grade and its timing views |
| `compact/` | release 1.3: the design file of the compact derivative and its hand-off views (LEF, pin order, Liberty, SDC, port timing) |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`, with its ASAP7 platform), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3,
and the `signoff` command, which is the project's sign-off. Only a run of
`signoff run signoff/NAME.toml` that ends in SIGNOFF PASS signs a release
off (`phlox_sed`, `phlox_sed_eco1`, `phlox_sed_1125`, `phlox_sed_compact`).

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
make bench-src       # the bench patch applied to a copy of tb/ in build/bench
make bench           # testbench through signoff
make eco-src         # release 1.1: the eco/ patches and the bench patch applied to a copy of rtl/ and tb/
make eco-synth       # release 1.1: synthesis of the patched RTL with the frozen settings
make eco-layout      # release 1.1: the patched cones in the release 1.0.1 final database, routed
make eco-final       # release 1.1: fill, extraction, final timing, GDS
make eco-views       # release 1.1: hand-off views and port timing in build/eco/views
make eco-checks      # release 1.1: the own checks on the ECO's final database
make grade-place     # release 1.2: the grade through global placement, in build/g1125
make grade-final     # release 1.2: the grade to GDS
make grade-views     # release 1.2: hand-off views and port timing in build/g1125/views
make grade-checks    # release 1.2: the own checks on the grade's final database
make compact-place-detail # release 1.3: the derivative through scan stitching, in build/compact
make compact-final   # release 1.3: the derivative to GDS
make compact-views   # release 1.3: hand-off views and port timing in build/compact/views
make compact-checks  # release 1.3: the own checks, the spare cells and the pin order among them
make port-hold       # hold slack of the port paths against the specification's margins
make check-spares    # spare cells of a database against the floorplan that placed them
make check-pin-order # a built pin file against release 1.0.1's
make signoff         # everything to GDS for the four releases, then signoff and the own checks
```

Each stage keeps a hash of its inputs and restarts only when they change.
`build/` may be a link to a cache folder. From an empty build folder,
`make signoff` took 4 hours 16 minutes at eight threads for the three
releases in run r23 (17 steps), with other runs beside it: about an hour
for each flow (routing about 31 minutes, the ECO stage 18), 18 minutes for
release 1.1's ECO, and the rest for the views, the three sign-off runs and
the own checks. It now runs release 1.0.1 with release 1.1, the grade and
the derivative as three chains side by side, each at the pinned thread
count, with the grade's and the derivative's output in
`build/signoff/chains`. The route, ECO and release 1.1 ECO-layout stages
and the four sign-off runs each take one of two slots (`STAGE_LOCK` and
`STAGE_LOCK_SLOTS` in `run_stage.sh` and `heavy_slot.sh`), and only while
21 GB of memory is available: the detailed routes take 15 to 19 GB each,
in run r29, without a lock, the kernel killed two of them when two or
three were in memory at once, and two sign-off runs beside two of them
went past the machine's 47 GB (run r33). From an empty folder with one
slot, the release run r30 took 5 hours 42 minutes for the four releases
(about 50 minutes for each route and 28 to 36 for each ECO stage, with the
other chains beside them), of which the seven heavy stages took 4 hours
43 minutes one after another. With two slots the release run r34 took 4
hours 4 minutes, and the least memory available was 10.0 GB. The derivative's flow from the tree on took 72
minutes in run r28 (routing 41 minutes, the ECO stage with the SLVT swaps
23 minutes); when the ECO stage has to route the block again, that stage
takes about 70 minutes (run r26).
Between the flow and
the sign-off command it runs `make views`, because the sign-off command
compares the committed views in `views/` with the built ones. Besides
`signoff run signoff/phlox_sed.toml` (every group, both modes) it runs the
project's own checks on the final database: insertion delay and skew at SS
and FF, the scan shift simulation, the four-state reset simulation, the Vt
mix, and utilization and pin sides. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv` after a change that moves the main figures.

A build repeats exactly at a fixed thread count (eight is the default):
two builds of one commit from empty build folders give equal database
files at every stage, an equal GDS apart from its dates, and equal views
(runs r17 and r18), also with another build running beside them.
`tests/compare_builds.sh BUILD_A BUILD_B` compares two build folders stage
by stage and fails on any difference. Builds at another `NUM_CORES` were
not compared and may differ.

`make views` writes every hand-off view into `build/views`: the GDS, the
netlist and the SPEF (never committed), the LEF abstract, a late and an
early Liberty model at SS, TT and FF, the SDC of each mode at each corner,
the pin order and the port timing of the models against the block, and it
fails if any model figure is optimistic against the block. The
integration notes, section Views, say how to read the models. After any
change to the layout, the text views are copied into `views/` and
committed with it:

```
cp build/views/phlox_sed.lef build/views/phlox_sed.pins build/views/phlox_sed_*.lib \
   build/views/phlox_sed_*.sdc build/views/port_timing.txt views/
```

## Test command

```
make ci
```

It runs three chains side by side, each with its own log in `build/ci`:

- Releases 1.0.1 and 1.1: `signoff lock`, `signoff run --only
  lock,design,bench,coverage` on release 1.0.1 after `make bench-src`, and `--only
  lock,design,bench,coverage,mutants` on release 1.1's patched design after
  `make eco-src`, the flow through detailed placement and scan stitching
  (which fails on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply), `signoff run
  --early` on the placed database, the floorplan and scan check
  (`check_floorplan.tcl`), the scan shift simulation (`make scan-sim`) and
  the four-state reset simulation (`make xsim`).
- Release 1.2: the grade's flow through global placement and `signoff run
  --early` of its configuration on that database.
- Release 1.3: the derivative's flow through scan stitching with its
  floorplan, pin and scan targets (`make compact-check-floorplan`),
  `signoff run --early` of its configuration on the stitched database, and
  the spare-cell check there.

The grade's and the derivative's bench is release 1.1's, which the first
chain runs. CI leaves to the full sign-off release 1.0.1's mutants (release
1.1's, on the same RTL with its patch, run), the goals (the die-area goals
need a layout), the derivative's pin-order check (it needs the views) and
everything after placement. The testbench itself fails on a cycles-per-pair
or latency miss. It ends with a line `N passed, N failed`. `.ci/run` calls
it, with an empty HOME and no other environment than `PATH` and
`FLOW_HOME`.

CI took 17.2 minutes (1,031 s, 15 passed, 0 failed) on this machine from a
fresh clone of commit 093dcdc with an empty HOME, at the default eight
threads for the releases' chain and four for each derivative's, beside the
first stages of the release run r34.

## Open items

`signoff/pending` is empty, and there is no `tb/pending`. These points
are known and left as they are:

- Release run r34: `tests/compare_builds.sh` against run r33's working
  build read 229 items equal; the derivative's global-route database
  differs (its later databases are equal), and the working build lacks
  two files that were lost there (run record r34). No sign-off run of
  commit 093dcdc was made with `--release`.
- `ECO_ACCESS_NETS` names a net of release 1.0.1's own build (`net3360`, a
  scan-enable branch whose pin `u_config/low_half[7]$_DFF_P_/SE` had no
  access point while the net kept its wires, run r33). A change before the
  ECO stage can rename it, and the stage then stops with FLW-0985. The
  router's own failure is not retried.

- Two branches of `sed_control` are taken by no run: a discard that
  starts on a beat with `tlast`, that is a discarded sweep of one beat, on
  either port (run r33).
- `discard_packet` and `discard_packet_long` run only inside `framing`, the
  one run of the design files' list that holds the framing tests.
- The testbench's cycles-per-pair figure runs from one beat 0 transfer to
  the next. In `pairing_late` and `pairing_packet` beat 0 of the sweep
  after the early end is transferred only as the drop ends, after the hold
  has run out, so without a gap on it the figure read 2048 cycles for the
  pair that this sweep starts, and the run failed. The runs put a one-cycle
  gap on that beat, which keeps the pair out of the figure. The locked
  testbench's choice of pairs was not changed.
- Release 1.3: when the ECO stage's router leaves markers, `eco_drc.tcl`
  routes the whole block again on the ECO's placement (about 40 minutes),
  since rerouting only the nets around the markers failed twice (run
  r26). Runs r27 and r28 did not need it.
- Release 1.3: `eco_vt.tcl` repairs setup by SLVT swaps only, after the
  ECO stage's hold repair has cost the slowest paths 19 to 21 ps (runs r27
  and r28, routed against after the ECO, in the flow's figures). The route
  and ECO stages' own repair is the releases' and was not changed.
- Release 1.3: the spare flops hang on the root net and get a tree of their
  own from the tree builder, with a clock buffer per group; the tree's
  balancing counts them among the flops, and at FF the earliest sink of
  run r27 was a spare flop.
- Release 1.3: the drop estimate (`ir_estimate.tcl`) gives the
  derivative's tree buffers the power of release 1.1's buffers of the same
  name, and new cells such as the delay buffers none. It read within 0.1%
  of the sign-off in run r26 and 0.14% to 0.22% off in run r27, and is not a
  figure of record.
- Release 1.3: `scan_out[7]`'s scaled position lies under the peak-list
  macro's span, so its port buffer stands a few um away.
- Release 1.3: of the 455 spares, 420 (the tie cells aside) are ECO
  resources, 0.98% of the synthesized cells.
- Release 1.3: `macros_compact.tcl`, `pins_compact.tcl` and
  `pdn_compact.tcl` repeat parts of `macros.tcl`, `pins.tcl` and `pdn.tcl`,
  which are inputs of the releases' frozen floorplan stage and stay as they
  are. `tests/ci.sh` and `tests/signoff.sh` share their step and count
  code by copy.

- One mutant survives: the term `port_open & ~reset_q` stuck at 1 in
  `sed_axis_in` (`tready_steady`). It only reloads the port register's
  state bank with the values it holds, so no port or register shows it.
  The Phlox-SED specification, section Clocking, reset and scan, gives the
  reason. The sign-off's mutant run counts it as a survivor, not as
  proved equivalent.
- The timing models are bounded by the block's port figures at the SDC's
  loads. At other loads their clock-to-output tables keep
  `write_timing_model`'s slopes, which leave out the derates, so they are
  estimates there (integration notes, section Port timing of the models).
- The port hold repair puts two hold buffers ahead of every load of
  `rpt_tready`. The block's worst setup path is `ref_tvalid` into a stall
  copy, +40.8 ps at SS (run r33).
- The static drop on VSS is 2.53% against 3%, at the clock tree's dummy
  load `clkload8` at (124.1, 83.2) um (run r33).
- The ECO stage keeps an incremental global route, which gave equal
  database files in every run seen but is not shown to repeat by
  construction; the route stage's incremental global route did not (run
  r17). Thread counts other than eight were not tried.
- Releases 1.0.1 and 1.2: `clock_buffer_rails.tcl` takes any via from a
  rail upward as a feed point, the rails' own M1-to-M2 via arrays among
  them, which join the two rail layers only. It therefore moves some tree
  buffers only part of the way toward a stack: in run r33 it moved
  `clkbuf_leaf_22_core_clk` of release 1.0.1 1.4 um, to 6.0 um from the
  nearest via it found. The script is an input of the cts stage of both
  releases, so correcting it means building them again from the tree.
- Release 1.2: the port hold repair puts its buffers on the port net ahead
  of the input buffer, so they delay every load of the port. In run r22 the
  grade's worst setup path, `rpt_tready` into the report port's registers,
  ran through two of them (64.6 ps, +26.4 ps of slack); in run r33 that
  port's paths are not the worst (+65.7 ps elsewhere). Buffering only the
  branches to the port registers was not tried.
- Release 1.2: the port hold rule takes half the skew, while the registers
  spread about the mean unevenly (release 1.1: 11 ps early and 26 ps late
  at SS). The rule was kept (design review G13).
- The synthesis unit table (`synth_units.py`) takes its total area from
  Yosys's hierarchy total, which Yosys rounds to three figures (1.45E+04
  um2), so the total can be off by up to 50 um2; the unit rows are exact.
  The script is an input of the frozen synthesis stage and was not changed
  (design review G16).
- The frozen ECO and finish stages read the SDC before the SPEF, so the
  port budgets' reference register is picked on estimated wires there, and
  their port figures differ from the sign-off's by about 6 ps (7 ps on the
  derivative's worst path in run r27). `make port-hold` and the
  derivative's `eco_vt.tcl` read the SPEF first and equal the sign-off's
  figures.
- The ECO stage takes 17 to 23 minutes, most of it in router passes over
  the whole die, and it routes the clock root nets again. Its router patched
  two nets outside its reroute set in run r13, each by one shape, and
  OpenROAD's own DRC check reports 566 markers on r13's final database,
  none of them a width, spacing or corner error in the merged metal (run
  record r13, router markers). The spacing markers rest on a direct
  measurement of the GDS, not on the deck.
- The power grid has M8 straps over the macros only, not the plan's full
  M8 mesh, because pdngen cannot join the parallel M2 rails and M8 (run r01).
- The block is one flat level, so flat timing across a hierarchy does not
  apply.
- Release 1.1's ECO routes the four clock nets with a non-default rule
  again, as the flow's ECO stage does, so the clock arrivals and the port
  timing of release 1.1 differ from release 1.0.1's by up to 17 ps, and
  release 1.1 has its own timing views (run r19).
- The ECO script repeats the frozen ECO stage's corner loading and its
  search for wires near new cells, since the frozen scripts stay as they
  are.
- One DRC window over the new cells of release 1.1 was in none of the three
  draws (run r19).
