Phlox-SED specification
=======================

Phlox-SED is the transmit spurious-emission detector of the radio-unit SoC.
It takes an observation spectrum and a reference spectrum from the FFT engine,
averages both in SRAM, compares the averaged observation against the averaged
reference and a per-bin mask table, keeps the largest local peaks above the
mask, tags them as harmonics or images of up to four carriers and sends one
report per peak. There is one instance, shared by the 16 transmit chains
through the observation switch.

The block is one flat ASAP7 level, ``phlox_sed``, closed at 1.0625 GHz
(941 ps) at the slow corner (SS, 0.63 V, 100 C). The behaviour at the ports
is given in the Phlox-SED interface document. This document gives the
pipeline, the memories, clocking and reset, the floorplan, and the
derivation of the main sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Clock
     - ``core_clk`` 941 ps in the functional mode, 10 ns in scan shift
   * - Uncertainty
     - 28 ps setup, 8 ps hold
   * - Corners
     - setup at SS; hold at SS and FF
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAM macros, whose
       timing view is typical only
   * - Insertion delay and skew
     - at most 350 ps and 80 ps, at SS and at FF
   * - Input delay
     - 330 ps on the spectrum ports, 470 ps on ``rpt_tready``
   * - Output delay
     - 380 ps on the spectrum ``tready``, 500 ps on the report outputs
   * - Outline
     - rectangle, 1.5:1, 54% utilization of cells and macros at the
       floorplan
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power; static IR drop at most 3%
       per rail
   * - Vt mix
     - SLVT at most 35% of cells, LVT otherwise
   * - Latency
     - at most 20 cycles from the last beat to the first report valid (18
       as built, counted as in the Latency section)
   * - Throughput
     - one sweep pair per ``2064 + D`` cycles, 2112 at ``D = 48``, measured
       as in the Throughput section
   * - Modes
     - functional (``func``) and scan shift (``shift``), full scan and
       clock gating throughout

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, and every
minimum delay is 0. Inputs are driven as by a ``BUFx2_ASAP7_75t_R``. The
spectrum and report budgets are the requirements'. We chose the others:
``rst_n`` leaves a register of the SoC reset controller and gets the same
budget as ``rpt_tready``, the scan ports keep the report port's budgets in
the functional mode so that the chain ends stay timed, and in scan shift the
tester settles every input within 3 ns and strobes every output 3 ns before
the next edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input (ps)
     - Output (ps)
     - Load (fF)
   * - ``obs_*``, ``ref_*`` data and handshakes in
     - func
     - 330
     -
     -
   * - ``obs_tready``, ``ref_tready``
     - func
     -
     - 380
     - 4
   * - ``rpt_tready``
     - func
     - 470
     -
     -
   * - ``rpt_*`` out
     - func
     -
     - 500
     - 10
   * - ``rst_n``
     - func
     - 470
     -
     -
   * - ``scan_in``, ``scan_out``
     - func
     - 470
     - 500
     - 4
   * - ``rpt_*`` out
     - shift
     - 3000
     - 3000
     - 10
   * - every other port
     - shift
     - 3000
     - 3000
     - 4

Port hold margin
~~~~~~~~~~~~~~~~

The budgets place the neighbour's register exactly at the block's mean
clock arrival and give it no clock-to-output. At integration the FFT
engine's and the fabric bridge's registers are balanced to that mean but
spread about it as the block's own registers do, and their port nets are
extracted with the SoC's wiring. We therefore require every functional port
path to keep 38 ps of hold slack at SS and 32 ps at FF, on top of the 8 ps
hold uncertainty:

- half the block's clock skew, 32 ps at SS and 26 ps at FF (63.4 ps and
  51.8 ps in run r14), for the neighbour's register being clocked early;
- 6 ps for the difference between the block's extraction of a port net and
  the SoC's flat extraction.

The neighbour's own clock-to-output, about 20 ps at FF, stays as further
margin. Hold repair aims at 40 ps on port paths (``PORT_HOLD_MARGIN``), 8 ps
above the FF figure for the difference between the flow's extraction and
the sign-off's, and at 10 ps on every other path. FF binds, because every
delay is longer at SS. The repair moves the ports' minimum delays during the
repair only, so the constraints that the sign-off reads keep the budgets above.

``scan_en`` is held at 0 in the functional mode and at 1 in scan shift by
case analysis.

Data flow
---------

A sweep is 4096 bins, 2048 beats on each spectrum port. The block joins one
beat of each port per cycle, four bins in all, and processes them in four
lanes that run in lockstep: lanes 0 and 1 carry the observation bins ``2j``
and ``2j+1``, lanes 2 and 3 the reference bins.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - IN
     - ``sed_axis_in`` (two)
     - two-entry port register with registered ``tready``
   * - JN
     - ``sed_control``
     - join from the port register heads, per-port framing, beat counter,
       stall
   * - PW1, PW2
     - ``sed_power_log`` (four)
     - partial products of ``I*I + Q*Q``, then the final 32-bit add
   * - LG1, LG2, LG3
     - ``sed_power_log``
     - leading one and normalize; segment lookup with base and slope
       registered; interpolation to unsigned 6.10
   * - AV1, AV2
     - ``sed_averager`` (two)
     - ``d = x - avg``, then ``avg + (d >>> k)``, written back as 128-bit
       words
   * - MC1, MC2
     - ``sed_mask_compare``
     - ``obs + gain`` and ``max(ref + margin, mask)``, then the saturated
       difference
   * - LM
     - ``sed_peak_detect``
     - local-maximum test, at most one candidate per cycle
   * - SI
     - ``sed_sorter``
     - insert into ``D`` entries
   * - AS1, AS2
     - ``sed_associate``
     - 20 target compares per peak
   * - RP, OUT
     - ``sed_report``, ``sed_axis_out``
     - report word, peak-list write, two-entry port register

Two adjacent bins are never both local maxima, so a beat gives at most one
candidate and the sorter needs one insert per cycle. Bins arrive in
increasing order, so the tie rule (lower bin first) is met by inserting a
newcomer below every entry whose excess is greater or equal.

After the last beat of a sweep the sorter drains its kept entries, one per
cycle, best first, through the association into the report stage, and an end
marker follows the last entry at once. The report stage turns the end marker
into the sweep summary. A sweep with no peak therefore has the same latency
as one with peaks.

The report stage loads the candidate count from LM at the end of the sweep
and copies it into the summary. In release 1.0.1 bit 7 of the summary's
error flags is zero. Release 1.1 sets it (``PEAKS_DROPPED``) when that count
register exceeds ``D``, decoded in RP from the same register, so the flag
adds no register and no cycle. It was added as an ECO on the routed release
1.0.1 block (Phlox-SED release 1.1 ECO plan).

Latency
~~~~~~~

The last beat is transferred into the port register on edge 0. It is joined
into PW1 on edge 1 and reaches LM on edge 10. The flush of LM decides the
beat's second bin on edge 11, and the end of the sweep is signalled to the
sorter on edge 12, one cycle after its last insert, so that the drain never
meets an insert. The first drain item leaves the sorter on edge 13, enters
AS1 on edge 14, AS2 on 15, RP on 16 and OUT on 17, so ``rpt_tvalid`` is
first sampled high on edge 18. The limit is 20, which leaves two cycles for
stages that timing may still need.

Edge 0 is the transfer of the last beat only when the input is not held at
that edge. A sweep of one or two beats can be transferred during the hold
after the previous sweep, or during a dump, and waits in the two-entry port
registers. Its count then starts when the hold ends, so the first word of a
sweep that ends on beat ``j`` right after a full sweep is valid
``35 + D + j`` cycles after the full sweep's last beat (83 at ``D = 48`` and
``j = 0``), and the first word of a short sweep taken during a dump follows
the dump trailer.

Throughput
~~~~~~~~~~

The input is held after the last beat until the drain has passed the
sorter, ``16 + D`` idle cycles, so beat 0 of the next sweep is joined
``17 + D`` cycles after beat 2047. A sweep pair therefore takes
``2048 + 16 + D = 2064 + D`` cycles, 2112 at ``D = 48``.

A withheld input beat or report word stalls the whole pipeline for one
cycle, so it does not lengthen the pair beyond the cycles withheld. A gap
before beat 0 is not withheld, since no sweep is open. It moves beat 0's
transfer within the hold, so that pair reads longer by the gap and the next
one shorter by as much, and the sum over consecutive pairs stays exact. The
testbench's sustained workload measures this with random input gaps (each
beat, on each port, has a 1.5% chance of one to three idle cycles before
it) and report backpressure (``rpt_tready`` drops for one to three cycles
with a 2% chance in each cycle), bit-exact against the model. A pair is
measured only when neither of its sweeps has a gap before any of its first
eight beats on either port, so no gap falls before beat 0. Of 81,309
cycles, 4,347 were withheld, and each of the 20 sweep pairs measured took
2112 cycles once the withheld cycles are taken off, 2064 plus the depth of
48 (run r14). The first sweep and the pairs next to a configuration, mask
or dump packet are not measured.

Stall
~~~~~

An input gap or a report port that cannot take the next word sets the
stall. It is computed from the next-cycle occupancy of the port registers
and registered, and the registered copy stops every stage, SRAM enable and
clock-gate enable in the cycle that has no joinable beat or no room at the
report port. A withheld cycle at a port therefore costs exactly one cycle.
A missing input beat counts as a gap only while a sweep or a packet is open,
from its first beat to its ``tlast``, so the drain, the association, the
report stage and a dump are stopped only by the report port.

The stall register is replicated, one copy per unit, each placed with the
clock gates that it drives. The two-entry port registers absorb the one
cycle between the event and the registered stall, so there are no other
skid buffers.

Memories
--------

All seven macros are single-port (one read or one write per cycle) with a
registered output and a 218 ps clock-to-output in a typical-only Liberty
view. Timing that rests on that view is an estimate, and the constraints
derate the macros by 10%.

.. list-table::
   :header-rows: 1

   * - Macros
     - Instances
     - Contents
   * - 4 x fakeram_256x128
     - ``u_avg_obs.u_sram_even``, ``u_avg_obs.u_sram_odd``,
       ``u_avg_ref.u_sram_even``, ``u_avg_ref.u_sram_odd``
     - averaged spectra, eight bins a word, even words in one macro and odd
       words in the other
   * - 2 x fakeram_256x128
     - ``u_mask.u_sram_even``, ``u_mask.u_sram_odd``
     - mask table, eight bins a word
   * - 1 x fakeram_256x64
     - ``u_report.u_sram``
     - last 256 peak reports, written as a ring

A word covers four beats, so each averager and mask macro sees one read and
at most one write every eight beats. Each macro read has a capture register
that loads in the cycle after the read whatever the stall, because the macro
output is not held while its chip enable is low. The capture register then
holds the word until it is used.

SRAM contents are never reset, so no unwritten word may reach the
arithmetic or a port:

- After reset and after a restart the averagers run in direct mode and
  write the new value, selected by a mux so that the old word never enters
  the arithmetic. Direct mode ends after a sweep without error has written
  every word of both spectra.
- After reset the mask macros are written with -32768 in every bin, both in
  parallel, in 256 cycles, with the spectrum ports closed. Since the mask
  is signed, that value leaves ``ref + margin`` in force.
- A dump replays only the reports written since reset.
- While ``scan_en`` is high the wrappers hold the chip enables low, so scan
  shift never writes the arrays.

Clocking, reset and scan
------------------------

``core_clk`` is the only clock. Every register bank sits behind one clock
gate (``sed_clock_gate``, the kit's ICG with its test enable on
``scan_en``), and no gate has a constant enable. The enables follow three
rules:

- Pipeline data banks are enabled by stage valid and not stall.
- Stage valid flops, the stall copies, the port registers and the SRAM
  capture registers take their enables from their own handshake or change
  (a push, a pop, a change of the stall, a read issued), never from the
  stall alone, because a bank gated by the stall could not see the event
  that clears it.
- Every bank that holds control state has the unit's reset copy in its
  enable, so the synchronous reset reaches it.

``rst_n`` is registered once at the port, and then once more in each unit.
The port-level register clears ``obs_tready``, ``ref_tready`` and
``rpt_tvalid`` directly, one cycle before the units reset, so no transfer
takes place on the edge at which a unit resets. Control state resets
synchronously and datapath registers are not reset. The chain from the pin
is the port register, the unit register and one gated edge, three cycles,
and the minimum reset length is stated as four.

The state bank of a spectrum port register (its two valid flags and the
registered ``tready``) loads on a push, a pop, its reset copy, or when
``port_open & ~valid1`` differs from the registered ``tready``.
``port_open``, which the control unit sets at the end of the mask clear,
falls only at a reset. The control unit and the port register load their
reset copies from the port-level register on the same edge, so
``port_open`` falls on the edge at which the port register's copy clears
the bank. The registered ``tready`` is therefore low whenever
``port_open`` is low, and an enable that opened on ``~valid1`` alone would
only reload the values that the bank already holds. That change alters the
bank's clock activity and nothing at the ports or in any register, so no
test can show it.

Full scan uses the kit's SDFH flops, which have only QN, so the chains
invert. The flops are swapped and stitched by location into eight chains of
near-equal length after placement. The macros are in no chain.

Floorplan
---------

The first floorplan was sized from an estimate of 50,000 cells, about
9,000 um2 of standard cells, and 9,130 um2 of macros (six macros of
16.72 x 84 um and one of 16.72 x 42 um). At 54% utilization that is a core
of about 33,600 um2, about 225 x 150 um at 1.5:1. Until RTL freeze the
floorplan script recomputed the outline from the synthesized netlist. Since
the freeze the die and core are settings (below), so that a netlist change
such as an ECO or a tool update cannot move them, and the script only
reports the utilization that they give. The macro row takes 171 um of the
core's width, and the band south of it is about 50 um high.

- The macros stand in one row along the north edge, flush with it, in
  data-flow order from west to east. Their pins are all on one side edge
  (M4), so each pair faces a channel: ``u_avg_obs`` (even mirrored, odd
  upright), then ``u_avg_ref``, then ``u_mask``. The peak-list macro sits at
  the north-east with its pins facing west toward the report logic.
- Each averager sits in the channel between its two macros, so the 128-bit
  words stay local and only 32 bits per cycle leave it.
- The band south of the macro row carries the lanes from west to east: port
  registers and power/log at the west, mask compare and peak detect under
  the mask pair, then the sorter, association and report at the east.
- Spectrum ports are on the west edge, report ports on the east edge, and
  clock, reset and scan on the south edge, in the order given below.
- Signals route on M1 to M7. The block's power pins are M9 straps, joined
  to the M1 and M2 rails and to the macros' M4 pins by one-cut via stacks,
  so that no strap lies on M3 to M7. M8 straps run over the macros only,
  where no rail lies, because pdngen cannot join M8 to the parallel M2
  rails (run r01). Full-width stacks blocked the M3 tracks under every
  strap (run r08) and left M7 pads wider than the kit's rules allow (run
  r09).
- LVT is the main flavour, for flops. The clock tree's buffers and gates are
  SLVT, because an LVT tree missed 350 ps of insertion delay at SS (run
  r07). SLVT is otherwise used only where timing needs it, below 35% of
  cells.

Pin order
~~~~~~~~~

The FFT engine abuts the west edge and the fabric bridge the east edge, so
the pins stand in a designed order that both can be laid out against. Every
signal pin is 0.024 um wide and 0.084 um deep, centred on a track of M4 on
the west and east edges and of M5 on the south edge. Bus bits and their
controls stand 0.288 um apart, six M4 tracks, so that a neighbour can reach
them straight on M4. The pin order file of the hand-off views gives every
pin's position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order (south to north, or west to east)
     - Span
   * - west
     - ``ref_tready``, ``ref_tvalid``, ``ref_tlast``, ``ref_tdata[0]`` to
       ``[63]``, a gap of 2.88 um, then ``obs_tready``, ``obs_tvalid``,
       ``obs_tlast``, ``obs_tuser``, ``obs_tdata[0]`` to ``[63]``
     - y 6.54 to 47.72 um
   * - east
     - ``rpt_tready``, ``rpt_tvalid``, ``rpt_tlast``, ``rpt_tuser``,
       ``rpt_tdata[0]`` to ``[63]``
     - y 72.64 to 91.93 um
   * - south
     - ``scan_in[0]``, ``scan_out[0]`` and so on to chain 7, with
       ``rst_n``, ``core_clk`` and ``scan_en`` in the middle
     - x 103.26 um for ``core_clk``

The order follows the data flow:

- The spectrum pins are centred on the band under the macro row, where the
  port registers and the power/log lanes are placed. The ref lanes were
  placed south of the obs lanes (run r13), so the ref group is the southern
  one. Each group starts with its controls and runs north through its data,
  so lane 0's bins (``[31:0]``) lie south of lane 1's.
- The report pins end 2.16 um below the peak-list macro, beside the output
  register and the report stage, with the controls at the south end.
- ``core_clk`` is on the M5 track nearest the middle of the south edge, as
  the clock tree starts there, with ``rst_n`` 0.96 um to its west and
  ``scan_en`` 0.96 um to its east.
- The scan chains are stitched in eight strips of equal flop count from
  west to east. Each chain starts and ends at the south edge, so each
  ``scan_in`` pin is moved under its chain's first flop and each
  ``scan_out`` under its last once the flops are placed, at least 0.48 um
  from any other pin. The place-detail stage then puts every scan pin back
  at its position in the pin order file (``views/phlox_sed.pins``), with
  its port buffer beside it (``flow/scripts/scan_pins_fixed.tcl``). Those
  are the positions of the release's first layout, so a new placement of
  the chains does not move the pins (run r32).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9e79b06. Any later change to it needs a reason
from a report, a review or a failing test, and is recorded in a run record.
The freeze rests on the synthesis of that commit (run r10):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 42,691
   * - Synthesized standard-cell area
     - 5,432 um2 (Liberty), 5,500 um2 (LEF outlines, used for the floorplan)
   * - Macro area, seven SRAMs
     - 9,129 um2
   * - Utilization and aspect ratio
     - 54%, 1.5:1
   * - Core
     - 202.23 x 133.92 um (54.0%)
   * - Die, with a 2.16 um margin
     - 206.55 x 138.24 um

Clock tree
~~~~~~~~~~

One tree is built from ``core_clk`` at the south edge, with insertion delay
at most 350 ps and skew at most 80 ps at SS and FF, because the FFT engine
and the fabric bridge are balanced to it. The macro clock pins join the
register tree.

Sizes and margins
-----------------

Stage budget
~~~~~~~~~~~~

The period is 941 ps. Taking 28 ps of setup uncertainty leaves 913 ps, and
the 5% late derate on cells and nets leaves about 870 ps of nominal delay.
A register's clock-to-output and the next register's setup take about 90 ps
at SS in LVT, so a stage holds about 780 ps of logic and wire. The macro's
clock-to-output is 218 ps, 240 ps with its derate, so every macro output is
captured in a register before any logic.

The log stage was split in three for this budget: a table lookup, a 9 by 5
bit multiply and a 16-bit add in one stage take about 800 ps at SS.

Sorter depth
~~~~~~~~~~~~

The sorter depth ``D`` is 48. It was set after the first synthesis, within
the accepted range of 16 to 48, to come nearest 50,000 placed cells: at a
depth of 32 the block placed 37,096 cells (run r04), each sorter entry costs
about 290 cells, and the hold buffers (about 5,700) and the clock tree
(about 1,500) are still to come, so even the largest depth stays below
50,000. Any depth in the range serves the function. The report rank field
has six bits, enough for 48.

Size estimate
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
   * - power/log, four lanes
     - 14,000
   * - averagers, two
     - 5,000
   * - mask compare and peak detect
     - 3,000
   * - sorter, ``D = 32`` (about 140 per entry)
     - 5,000
   * - association
     - 4,000
   * - control, configuration, ports, report
     - 6,000
   * - hold buffers (about 4,500 at macro inputs, 1,200 at flops)
     - 5,700
   * - clock tree and setup repair
     - 4,000

The total is about 47,000. The count at the first synthesis replaces this
estimate in the run records.

The planned size is about 44,000 placed cells at ``D = 48``, the top of the
depth range, because the first estimate of 50,000 was only an estimate: run
r13 placed 43,922 cells. The design is neither padded nor cut to reach the
plan. The size setting of the sign-off is a ceiling of 88,000 cells, twice
the plan, because synthesis settings alone move the count by half, and the
sign-off allows half as much again above that setting for the synthesized
count. The outline is fixed at RTL freeze, and the die may not exceed
28,554 um2 (206.55 x 138.24 um).

Power
~~~~~

For the static IR analysis the macros draw 2.5 mW (256x128) and 1.5 mW
(256x64), 16.5 mW for the seven. The logic's power comes from the sustained
workload run of the testbench on the final netlist.

Speed grade 1.125 GHz
---------------------

Release 1.2 adds a second speed grade, ``phlox_sed_1125``, for sockets that
run the FFT engine and the fabric bridge at 1.125 GHz. It is release 1.1's
function (the frozen RTL with the ``PEAKS_DROPPED`` change) implemented
again at 888 ps. Nothing in the RTL, the model or the testbench changes, so
latency and throughput in cycles are release 1.1's. The grade keeps release
1.0.1's die, pins, pin order and port sides, so that it drops into the same
slot, and it has its own constraints, build and hand-off views. Releases
1.0.1 and 1.1 are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz grade
   * - Clock
     - ``core_clk`` 888 ps in the functional mode, 10 ns in scan shift
   * - Uncertainty and derates
     - 28 ps setup and 8 ps hold, 5% on cells and nets, 10% on the SRAM
       macros, as for the 941 ps grade
   * - Insertion delay and skew
     - at most 350 ps and 80 ps, at SS and at FF
   * - Outline and pins
     - die 206.55 x 138.24 um, pin positions and order of release 1.0.1
   * - Layers, IR drop
     - M1 to M7 for signals, M8 and M9 for power; static IR drop at most 3%
       per rail
   * - Vt mix
     - SLVT at most 35% of cells, LVT otherwise

Port budgets at 888 ps
~~~~~~~~~~~~~~~~~~~~~~

The FFT engine abuts the west edge, so its share of the period scales with
the clock. At 941 ps it has 330 ps to drive the spectrum inputs and 380 ps
to sample ``tready``. Scaled by 888/941 these are 311.4 and 358.6 ps, and we
take 312 and 359 ps, the tighter side for the block.

The fabric bridge is far. Its budgets at 941 ps exceed the FFT engine's by
140 ps in and 120 ps out, and that difference is the wire across the SoC,
which is as long at 888 ps. Only the engine-like part scales, so the report
port gets 312 + 140 = 452 ps on ``rpt_tready`` and 359 + 120 = 479 ps on the
report outputs. Scaling the whole budget would give 444 and 472 ps, which
would leave the bridge 8 ps less to drive ``rpt_tready`` and 7 ps less to
sample the report outputs than its logic and wire need. ``rst_n`` and
the scan ports follow the report port as in the 941 ps grade.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input (ps)
     - Output (ps)
     - Load (fF)
   * - ``obs_*``, ``ref_*`` data and handshakes in
     - func
     - 312
     -
     -
   * - ``obs_tready``, ``ref_tready``
     - func
     -
     - 359
     - 4
   * - ``rpt_tready``
     - func
     - 452
     -
     -
   * - ``rpt_*`` out
     - func
     -
     - 479
     - 10
   * - ``rst_n``
     - func
     - 452
     -
     -
   * - ``scan_in``, ``scan_out``
     - func
     - 452
     - 479
     - 4
   * - every port
     - shift
     - 3000
     - 3000
     - 4 (10 on ``rpt_*``)

The stage budget shrinks with the period: 888 ps less 28 ps of uncertainty
and the 5% late derate leave about 820 ps of nominal delay, so a stage
holds about 730 ps of logic and wire at SS in LVT, 50 ps less than at
941 ps. A port path loses 53 ps of period but gains the 18 ps cut from the
input budget, so the paths from ``rpt_tready`` and the spectrum handshakes
into the stall registers lose 35 ps.

Port hold margin of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule of the 941 ps grade holds: every functional port path keeps a hold
slack of half the block's clock skew plus 6 ps, on top of the 8 ps hold
uncertainty. The grade may spend skew on timing up to the 80 ps cap, which
would raise the margin to 46 ps, so the grade derives its own figures from
its own tree. In run r33 the grade's tree has 58.7 ps of skew at SS and
48.4 ps at FF, which give 35.3 and 30.2 ps. The grade keeps the 941 ps
grade's figures, 38 ps at SS and 32 ps at FF, which lie above them, so that
both grades promise the SoC the same margins. ``make port-hold`` fails if a
figure lies below half the measured skew plus 6 ps, and the flow's hold
repair aims at 40 ps on port paths as in the 941 ps grade.

Power for the IR analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' power scales with the clock: 2.65 mW (256x128) and 1.59 mW
(256x64) at 888 ps, against 2.5 and 1.5 mW at 941 ps. The logic's power
comes from the sustained workload run on the grade's final netlist.

Compact derivative
------------------

Release 1.3 is a compact derivative, ``phlox_sed_compact``, for the slot
that the next SoC floorplan leaves for the detector. It is release 1.1's
function (the frozen RTL with the ``PEAKS_DROPPED`` change) with release
1.1's clock of 941 ps and port budgets, laid out again in a die of
185.00 x 123.30 um. That is 22,810.5 um2, 80% of release 1.0.1's die of
206.55 x 138.24 um, and gives back 28,553 - 22,810.5 = 5,742.5 um2 (20.1%).
Nothing in the RTL, the model or the testbench changes, so latency and
throughput in cycles are release 1.1's. The pins keep release 1.0.1's
order, sides and layers on the new edges, and the block carries spare cells
for later metal-only changes. The derivative has its own settings
(``flow/config_compact.mk``), build and hand-off views. Releases 1.0.1 to
1.2 are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
   * - Clock, uncertainty and derates
     - as for release 1.0.1 (section Targets), ``core_clk`` 941 ps in the
       functional mode
   * - Port budgets
     - as for release 1.0.1 (section Port budgets)
   * - Insertion delay and skew
     - at most 350 ps and 80 ps, at SS and at FF
   * - Outline
     - die width 184.99 to 185.01 um, height 123.29 to 123.31 um, area at
       most 22,811 um2 (design review C5)
   * - Pins
     - release 1.0.1's order, sides, layers and bus spacing, on the new
       edges
   * - Layers, IR drop
     - M1 to M7 for signals, M8 and M9 for power; static IR drop at most 3%
       per rail, with the SRAMs at 2.5 mW (256x128) and 1.5 mW (256x64)
   * - Vt mix
     - SLVT at most 35% of cells, LVT otherwise
   * - Spare cells
     - at least 1% of the synthesized cells, every row position within
       20 um of a group

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The core keeps release 1.0.1's margin of 2.16 um on the west and south
edges. Its north edge lies at 120.96 um, a multiple of 2.16 um, so that the
M4 pins of macros flush with it land on M4 tracks, and its width is a whole
number of sites (3,345). The core is therefore 180.63 x 118.80 um
(21,458.8 um2, aspect 1.5205), and the die margins are 2.21 um on the east
and 2.34 um on the north.

At the floorplan the synthesized cells take 5,507.6 um2 (LEF outlines) and
the seven macros 9,129.1 um2, 68.21% of the core against 54% in release
1.0.1 (run r24). The floorplan check holds the derivative to 68 +- 1% and
an aspect of 1.52 +- 0.02. After placement and scan stitching, with the
spare cells, the cells and macros took 72.8% of the core in run r26; at
the end of the flow they take 73.2% (run r28).

Macro arrangement
~~~~~~~~~~~~~~~~~

The averager and mask macros are 84 um tall and the peak list 42 um, all
16.72 um wide. In a core 118.8 um tall the row leaves a band of 34.8 um
under it, and no macro can stand above another (84 + 42 > 118.8). Every
arrangement therefore spends 117.04 um of the core's width on macros and
shares the remaining 63.6 um between the west margin and the channels.

- The six averager and mask macros stand in release 1.0.1's row, flush with
  the north edge, in the same order and orientations, each pair facing its
  pin channel. The row starts 7.02 um east of the core's west edge for the
  top of the spectrum pin column (design review C3), and the three pin
  channels are 14.06 um wide (18 um in release 1.0.1).
- The peak-list macro stands at the south-east corner of the core, flush
  with its east and south edges, with its pins facing west into the band.
  The rows north of it, about 31 x 77 um beside the mask pair, take the
  association and report logic.
- Rows are cut 1.08 um around each macro, and a blockage covers each of
  the two seams where macros stand back to back, as in release 1.0.1.

Trial placements chose this arrangement over release 1.0.1's, which keeps
the peak list at the north-east corner in the row. There the placer put
``u_control`` at the top of the strip west of the row, setup missed by
2.4 ps after the tree, and the VSS drop estimate read 4.73% (run r24). The
trials and their figures are in the Phlox-SED compact derivative floorplan.

Pin positions
~~~~~~~~~~~~~

The order is release 1.0.1's (section Pin order), with the same pin sizes,
layers and bus spacing of 0.288 um. The spans below are pin centres, as the
pin script placed them in run r24.

.. list-table::
   :header-rows: 1

   * - Edge
     - Rule on the new edge
     - Span
   * - west
     - the ref group, then the obs group, from one row above the core's
       south edge
     - y 2.41 to 43.60 um
   * - east
     - the report group from 2.16 um above the peak-list macro, controls at
       the south end
     - y 46.33 to 65.63 um
   * - south
     - ``core_clk`` on the M5 track nearest the middle of the edge,
       ``rst_n`` and ``scan_en`` 0.96 um to either side
     - x 92.51 um for ``core_clk``
   * - south
     - scan pins at release 1.0.1's positions scaled by 185/206.55, each on
       the nearest M5 track and at least 0.48 um from any other pin
     - x 8.84 (``scan_in[0]``) to 168.35 um (``scan_out[7]``)

- The west column is 41.2 um tall, taller than the 34.8 um band under the
  row, so it cannot be centred on the band as in release 1.0.1. It starts
  one row above the core's south edge, and its top, 6.6 um above the
  bottom of the macro row, faces the free rows of the 7.02 um west margin
  and not the back of a macro (design review C3). The floorplan check
  requires at least 7 um there.
- The report group lies on the free side of the peak-list macro, beside the
  output register and the report stage.
- Stitching moves the scan pins under the ends of the chains. The
  place-detail stage puts every scan pin back at its scaled position
  (``flow/scripts/scan_pins_fixed.tcl``), with its port buffer beside it,
  so the scan pins do not move with the placement.
- ``flow/scripts/check_pin_order.py`` holds the derivative's pin file to
  release 1.0.1's: the same ports, directions, edges, layers and order on
  every edge, and exactly release 1.0.1's gaps on the west and east edges
  (0.288 um and the 2.88 um group gap). The south edge keeps the order but
  not the spacing.

Power grid
~~~~~~~~~~

The grid keeps release 1.0.1's structure: M1 and M2 rails, M9 straps
1.6 um wide that are also the supply pins, one-cut via stacks from the
rails to M9, stacks of up to four cuts from the macros' M4 pins, and M8
straps over the macros only. The M9 pitch is set from the macro row. The
channels between facing pin edges repeat every 47.52 um (two macros and a
channel), which is eight half pitches of 5.94 um, so with M9 straps every
2.97 um, VDD and VSS alternating, every channel gets both nets at the same
places:

- VSS 0.2 um and VDD 3.17 um in from the west row end of each channel, then
  alternating every 2.97 um;
- no rail runs more than 4.2 um to a strap of its net, in a channel or in
  the 7.02 um west margin (VSS at 4.22 um, VDD at 7.19 um);
- the macro grid's M8 keeps release 1.0.1's pitch of 10.8 um, because M8
  straps at 2.97 um stood in the way of the SRAMs' M4-to-M9 stacks and left
  three SRAMs without VDD.

At release 1.0.1's pitch of 10.8 um the three channels fell at different
places against the straps. The west row ends of the obs channel lay 9.3 um
from the nearest VSS strap and the east row ends of the mask channel
9.7 um, and the worst drop of every trial sat at one of those row ends
(runs r24 and r25).

The static drop is limited to 3% per rail, with the SRAMs at 2.5 mW
(256x128) and 1.5 mW (256x64) and the logic's power from the sustained
workload run on the derivative's final netlist. Before routing the drop is
estimated on a tree-stage database by ``flow/scripts/ir_estimate.tcl``.
Each instance takes the power of the instance of the same name in release
1.1's sign-off workload, or the mean of its cell type there for new
buffers, the SRAMs get their specified power on top, and every M9 strap is
a source. On release 1.1's final database the estimate reads 2.33% on VDD
and 2.72% on VSS, equal to that release's sign-off. Note that the
derivative's tree buffers take the power of release 1.1's buffers of the
same name, which drive other loads, so the estimate is a guide for
comparing grids and trees, not a figure of record.

.. list-table:: Drop estimates at the tree stage
   :header-rows: 1

   * - Build
     - Grid
     - VDD
     - VSS
     - Worst place
   * - trial B (run r24)
     - 10.8 um
     - 1.99%
     - 2.25%
     - VSS: a tree buffer at the east row end of the mask channel
   * - first full build, spare flops on the root net (run r25)
     - 10.8 um
     - 2.59%
     - 3.50%
     - VSS: the second tree's buffers at the east row end of the mask
       channel
   * - spare flops on gated clocks (run r25)
     - 10.8 um
     - 2.00%
     - 3.30%
     - VSS: two SRAM clock buffers at the west row end of the obs channel
   * - channel grid, spare flops on gated clocks (run r26)
     - 5.94 um
     - 1.38%
     - 1.18%
     - VDD: the west row end of the obs channel
   * - channel grid, spare flops on the root net (run r27)
     - 5.94 um
     - 1.19%
     - 1.68%
     - VSS: the west row end at the top of the obs channel

The sign-off measures the drop: 1.40% on VDD and 1.10% on VSS in run r26,
and 1.33% on VDD and 1.46% on VSS in run r28, the build of record.

Spare cells
~~~~~~~~~~~

Each group holds 13 LVT cells on two neighbouring rows, the flops and the
tie cell on one and the gates on the other:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - gates
   * - ``BUFx2``, ``AOI21x1``, ``OAI21x1``
     - 1 each
     - buffer and complex gates
   * - ``AO22x1``
     - 1
     - two-input mux, since the kit has no mux cell
   * - ``SDFHx1``
     - 2
     - spare flops
   * - ``TIELOx1``
     - 1
     - ties every spare input

The groups stand on a lattice of 7 x 5 cells of 25.80 x 23.76 um over the
core, one group at the centroid of each cell's rows, spread evenly over the
rows. There are 35 groups, 455 cells, 1.07% of the 42,719 synthesized
cells, and the largest distance from any row position to a group is
16.41 um against the target of 20 um (run r26, floorplan stage).

The floorplan stage places the groups and fixes them after the grid and
before the taps. Tapcell does not work around fixed cells, so the stage
first inserts the taps and endcaps in a trial run with the place stage's
settings, keeps the groups off those sites and off the macro halos and
blockages, and removes the trial cells again. The stage writes each
group's position and rows to ``spare_cells.txt`` among its reports.

- The combinational spares and the tie cells are dont_touch, so that repair
  and buffering leave them alone. Every input of a spare gate is tied low,
  and its output has no net.
- The spare flops are clocked from ``core_clk``'s root net, where the
  floorplan stage connects them, and are sinks of the tree like the clock
  gates. The tree builder then builds one tree for the 644 clock gate and
  macro pins and a second one for the 70 spare flops, from the same root
  (run r25). In run r26 the spare flops took the gated clock of the nearest
  clock gate instead, so that the tree had one set of leaves; there the
  equivalence check left 23 of them undecided, and on the root net it
  proves them (run r27). On the spare tree each leaf took up to ten flops
  over 40 um, and the flops' clock pins saw up to 82.6 ps of slew at TT
  against the limit of 60 ps (run r27). Once the tree is built,
  ``flow/scripts/clock_balance.tcl`` therefore gives each group's two
  flops a clock buffer of their own beside them (``clkbuf_spare_gNN``, a
  ``BUFx4_ASAP7_75t_SL``). The spare flops are not dont_touch, because the
  tree builder stops on a dont_touch sink. D and SI are tied low at
  insertion and SE is on ``scan_en``. SDFH has no reset, so an ECO that
  needs one gates it into D from spare gates.
- A spare flop is clocked in every cycle. An ECO flop that must hold with
  a stage moves its clock pin to that stage's gated clock in metal, or
  takes the stage's enable into D through a hold mux built from the group's
  AO22 and an inverter (QN fed back, since SDFH has only QN). The tie cells
  are not ECO resources, so 420 of the 455 spares (0.98% of the synthesized
  cells) can be used.
- Scan stitching, which is frozen, takes the spare flops into the eight
  chains like every other flop. They shift with their chains, so scan
  loads and observes them, and each one's QN drives only the next flop's
  SI.
- ``flow/scripts/check_spares.tcl`` compares the final database with the
  floorplan that placed the spares: their count by cell, position,
  orientation, fixed status, dont_touch and reach, and that their inputs
  see only ties, the clock tree, ``scan_en`` and the scan path and their
  outputs drive nothing but the scan path.

Equivalence proves the final netlist against the synthesized one, with
the scan ports taken as inserted at layout and ``scan_en`` held at 0, as
for the releases. The spares add registers and gates that drive no output.
LVS traces metal to every pin, so the spare pins that have no net are
simply unconnected. In runs r27 and r28 both passed.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One tree is built from ``core_clk`` at the middle of the south edge, with
insertion delay at most 350 ps and skew at most 80 ps at SS and FF, as for
release 1.0.1. The tree builder balances its leaves by wire length. In the
compact core the leaves far from the clock pin, at the tops of the west
channels, arrived up to 50 ps after those near it. The first tree of the
chosen arrangement had 82.5 ps of skew at SS and 66.4 ps at FF after the
tree's repair (run r24).

After the repair, ``flow/scripts/clock_balance.tcl`` puts delay buffers
(``BUFx4_ASAP7_75t_SL``, about 15 ps each) ahead of the leaf buffers whose
sinks arrive early, one a round for up to four rounds, until the skew at SS
is within 55 ps or no leaf can take another buffer without passing the
latest flop. An SRAM clock buffer that stands beside a delayed leaf buffer
and shares its input is delayed with it. On the trial the script added 51
buffers and brought the skew to 55.0 ps at SS and 47.6 ps at FF, with the
latest flop unchanged at 282.2 ps (run r24). In run r26, with the spare
flops behind clock gates, it added 74 buffers in two rounds (54.1 ps at SS
and 44.5 ps at FF at the tree stage).

With the spare flops on the root net (runs r27 and r28) the tree has 203
leaf nets: the script first puts a clock buffer beside each spare group,
and then adds 144 delay buffers in four rounds, which take the skew at SS
from 75.4 ps to 59.4 ps before the last round. Routing moved the final
figures to an insertion delay of 273.7 ps and a skew of 67.2 ps at SS, and
184.5 ps and 55.5 ps at FF, with the mean arrival at the registers
233.2, 175.9 and 145.1 ps at SS, TT and FF (run r28).

Port hold margin of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every functional port path keeps a hold slack of the larger of the figures
of section Port hold margin (38 ps at SS, 32 ps at FF) and half the
derivative's own skew plus 6 ps (design review C1), on top of the 8 ps hold
uncertainty. On the trial the delay buffers left 55.0 ps and 47.6 ps of
skew, which give 33.5 ps and 29.8 ps, so the figures of section Port hold
margin bind (run r24). In run r28 the final tree has 67.2 ps of skew at SS
and 55.5 ps at FF, which give 39.6 ps and 33.7 ps. The derivative's margins
are therefore 40 ps at SS and 34 ps at FF, above the specification's 38
and 32 ps. ``make port-hold`` fails if a port path's hold slack lies below
the margin, or if the margin lies below half the measured skew plus 6 ps.
Run r28 left 82.6 ps at SS and 37.4 ps at FF on the worst port paths,
both into ``scan_out[6]``. (Run r27,
with 68.4 and 56.8 ps of skew, failed the check at the earlier margins of
39 and 32 ps.)

Setup after the ECO
~~~~~~~~~~~~~~~~~~~

The ECO stage repairs hold and slew on the routed block, and its hold
buffers cost the slowest paths some setup: in run r27 the spectrum valid's
path into the stall registers fell to -2.1 ps at the sign-off. After
eco.tcl, ``flow/scripts/eco_vt.tcl`` therefore swaps each LVT cell on a
path under 25 ps of setup at SS for its SLVT twin, where every pin of the
cell keeps at least 45 ps of hold slack at SS and FF (above the port hold
margins). The kit's LVT and SLVT cells differ only in the implant layer,
so no wire moves. The script extracts the ECO's database and reads the
SPEF before the SDC, so that the port budgets stand on the extracted mean
clock arrival, as in the sign-off; its figures then equal the sign-off's.
It fails if setup at SS stays negative. In run r28 it swapped 10 cells and
took setup at SS from +10.3 ps to +41.4 ps, with hold unchanged.
