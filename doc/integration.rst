Phlox-SED integration notes
===========================

Phlox-SED is delivered as one flat hard block, ``phlox_sed``, with its GDS,
LEF abstract, Liberty models, netlist, SPEF, SDC and pin order. These notes
list what the SoC must provide around it. Every figure comes from run
r33, the layout of release 1.0.1 from the RTL with the sweep pairing and
discard mends (commit 46ef2e3), unless another run is named. The differences of release
1.1, of the 1.125 GHz grade (release 1.2) and of the compact derivative
(release 1.3) are in the last three sections. Run r18, the release run of
release 1.0.1 before the mend, built the block twice from fresh clones of
the release commit and signed off one of the two builds, which are equal.

Pins
----

The FFT engine abuts the west edge and the fabric bridge the east edge.
Every signal pin is 0.024 um wide and 0.084 um deep, on M4 on the west and
east edges and on M5 on the south edge, and bus pins stand 0.288 um apart.
``views/phlox_sed.pins`` gives each pin's edge, layer, centre, size and
index along its edge (south to north on the west and east edges, west to
east on the south edge). The order is derived in the Phlox-SED
specification, section Pin order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span
   * - west
     - ``ref_tready``, ``ref_tvalid``, ``ref_tlast``, ``ref_tdata[0:63]``,
       then ``obs_tready``, ``obs_tvalid``, ``obs_tlast``, ``obs_tuser``,
       ``obs_tdata[0:63]``
     - y 6.54 to 47.72 um
   * - east
     - ``rpt_tready``, ``rpt_tvalid``, ``rpt_tlast``, ``rpt_tuser``,
       ``rpt_tdata[0:63]``
     - y 72.64 to 91.93 um
   * - south
     - the scan pairs of chains 0 to 7 from west to east, with ``rst_n``,
       ``core_clk`` and ``scan_en`` at x 102.30, 103.26 and 104.22 um
     - x 9.90 to 187.98 um

The scan pins stand at the positions of the pin order file
(``views/phlox_sed.pins``), which every layout of the block keeps. Their
order is that of the chains.

Clock
-----

``core_clk`` enters at the centre of the south edge. The FFT engine and the
fabric bridge share the clock and must be balanced to the block's mean
clock arrival at its registers, since every port budget counts from it. In
scan shift the clock runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay, latest sink (limit 350 ps)
     - 231.4 ps
     - not reported
     - 149.3 ps
   * - Skew over all sinks (limit 80 ps)
     - 53.8 ps
     - not reported
     - 40.7 ps
   * - Mean arrival at the registers
     - 200.5 ps
     - 151.6 ps
     - 125.1 ps
   * - Spread of the 374 port registers about the mean (limit 47.1 ps)
     - 15.2 ps
     - 12.2 ps
     - 10.7 ps

Insertion delay and skew are the project's clock report (``make
clock-report``) over flops, clock gates and SRAMs. The arrivals and the
port registers' spread are the sign-off's.

Reset
-----

- ``rst_n`` is synchronous to ``core_clk`` and active low. Hold it low for
  at least four cycles.
- Reset clears every control register and leaves the datapath registers
  and the SRAM contents as they are. The port-level register closes
  ``obs_tready``, ``ref_tready`` and ``rpt_tvalid`` one cycle before the
  units reset.
- After reset the mask macros are cleared, and both spectrum ports stay
  closed until that ends (Phlox-SED interface, Reset, gives the cycle). In
  the four-state reset simulation of run r33 both ``tready`` outputs first
  rose on edge 264.
- The FFT engine must restart both spectrum streams at beat 0 of a sweep
  when ``rst_n`` is asserted. The block realigns the two ports on their own
  ``tlast`` and recovers from a port that misses a whole ``tlast``, but it
  cannot tell which sweep a port is in after a reset that only it received.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers. Inputs
are driven as by a ``BUFx2_ASAP7_75t_R`` and every minimum delay is 0.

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
   * - ``rpt_tready``, ``rst_n``
     - func
     - 470
     -
     -
   * - ``rpt_*`` out
     - func
     -
     - 500
     - 10
   * - ``scan_in``, ``scan_out``
     - func
     - 470
     - 500
     - 4
   * - every port
     - shift
     - 3000
     - 3000
     - 4, 10 on ``rpt_*``

- Configuration packets share the observation port, between sweeps. A
  packet sent inside a sweep is discarded and flagged.
- The host must take the report words. A report port held low stops the
  drain and any dump, and with them the next sweep.

Hold margin at the ports
------------------------

The specification (section Port hold margin) asks every functional port
path to keep 38 ps of hold slack at SS and 32 ps at FF, for the
neighbours' clock spread about the mean arrival and for flat extraction.
The SoC may use what is left beyond that for its own clock offsets.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS (ps)
     - FF (ps)
   * - ``obs_tdata``, ``ref_tdata``
     - +91.6
     - +37.2
   * - ``obs``/``ref`` ``tvalid``, ``tlast``, ``tuser``
     - +82.6
     - +38.8
   * - ``rpt_tready``
     - +77.2
     - +37.4
   * - ``rst_n``
     - +80.7
     - +37.6
   * - ``scan_in``
     - +88.7
     - +39.5
   * - ``obs_tready``, ``ref_tready``
     - +149.5
     - +74.7
   * - ``rpt_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - +100.1
     - +50.8
   * - ``scan_out``
     - +103.3
     - +49.1

Scan
----

- ``scan_en`` is the shift enable and the clock-gate test enable. Hold it
  low in the functional mode.
- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
  have 724 flops and chain 7 has 725. The flops have only an inverted
  output, so chain 7 inverts a pattern and the others do not. Every chain
  shifted clean in the gate-level shift simulation of run r33.
- The SRAMs are in no chain and are not written during shift.

Power
-----

- The supplies ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide
  and running the full height of the die. ``VSS`` straps are centred at
  x = 4.66 um + n x 10.8 um (n = 0 to 18) and ``VDD`` straps at
  x = 10.06 um + n x 10.8 um (n = 0 to 17). The SoC's M9 grid should land
  on them at that pitch.
- On the workload run at TT the block draws 54.0 mW, of which 37.5 mW is
  the SRAMs'.
- With the straps fed at the block's pins, the static drop inside the block
  was 1.99% on ``VDD`` and 2.53% on ``VSS``, within the 3% budget per rail,
  which the SoC's own drop adds to.

Layers
------

- Signals use M1 to M7. M8 carries the via stacks under every strap and
  the straps over the macro row, so the abstract blocks M1 to M8 over the
  whole block.
- On M9 the abstract holds only the supply straps. The SoC may route on M9
  over the block between the straps, 3.8 um gaps at a 5.4 um pitch,
  keeping the kit's M9 spacing. No layer above M9 is used.

SRAM models
-----------

The seven SRAMs have a typical-only Liberty view. The block's timing
derates them by 10% both ways, and their power is set by the sign-off
configuration (2.5 mW and 1.5 mW a macro). Every timing, power and drop
figure that involves an SRAM is therefore an estimate.

Views
-----

The views that the SoC reads against the layout are kept in ``views/``.
``make views`` writes them from the final database into ``build/views``,
together with the GDS, the netlist and the SPEF, and the sign-off command
checks that each committed copy equals the one just built (Liberty figures
within 1%). Two builds of one commit from empty build folders give the
same layout and the same views (run record r18), so a fresh ``make
signoff`` passes that check. The views must be committed again after every
change to the layout. The copies now in ``views/`` come from run r33's
build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``phlox_sed.lef``
     - LEF abstract, with M1 to M8 blocked over the whole block and the
       supply straps as M9 pins
   * - ``phlox_sed_SS_late.lib``, ``phlox_sed_SS_early.lib``, and the
       same for ``TT`` and ``FF``
     - timing models: at each corner a late model, read as the max
       library, and an early model, read as the min library (section
       Reading the models)
   * - ``phlox_sed_func_SS.sdc``, ``phlox_sed_func_TT.sdc``,
       ``phlox_sed_func_FF.sdc``, and the same for ``shift``
     - constraints of each mode at each corner, with the port budgets as
       plain numbers
   * - ``phlox_sed.pins``
     - pin order
   * - ``port_timing.txt``
     - the models' port timing against the block's (section Port timing
       of the models)

Reading the models
~~~~~~~~~~~~~~~~~~

Each corner has two models of the one cell ``phlox_sed``. The SoC's timer
reads the late model as the corner's max library and the early model as
its min library, so that setup and late paths take the late one and hold
and early paths the early one. In OpenSTA, for the two sign-off corners:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max views/phlox_sed_SS_late.lib
   read_liberty -corner ss -min views/phlox_sed_SS_early.lib
   read_liberty -corner ff -max views/phlox_sed_FF_late.lib
   read_liberty -corner ff -min views/phlox_sed_FF_early.lib

Read so, with the block in a wrapper, a propagated clock and 4 fF on
``ref_tready``, OpenSTA gave 341.1 ps (SS) and 203.1 ps (FF) of early and
614.2 ps (SS) of late clock-to-output there, against the block's 341.1,
203.1 and 614.2 ps (run r17's views, in a scratch session).

The two models carry the same setup and hold constraints and differ in
their clock-to-output arcs. The clock that reaches ``core_clk`` must be
propagated: with an ideal clock, OpenSTA takes the model's clock-tree
arcs off the constraints and the clock-to-output, and the figures below no
longer hold. Each arc already holds the block's insertion delay and its
derates (5% on cells and wires, 10% on the SRAMs). A derate that the
SoC's timer puts on the block's arcs again only makes them more
pessimistic; a top-level derate does not act on a setup or hold
constraint.

Each model starts from OpenSTA's ``write_timing_model`` at its corner, in
a session of its own with the functional SDC and no port drivers. That
output leaves out the derates and has one clock-to-output arc, the late
one. ``flow/scripts/model_bounds.py`` raises every setup and hold
constraint that lies below the block's to the block's, and moves each
clock-to-output table as a whole until, at the SDC's load plus the pin's
own capacitance (where a timer looks it up), it lies at or above the
block's late figure in the late model and at or below the block's early
figure in the early model. The slope of each table is write_timing_model's.
At loads far from the SDC's the moved tables are estimates.

Hand-off SDC
~~~~~~~~~~~~

The block's own SDC counts each port budget from a register near the mean
clock arrival, which the SoC cannot name. The hand-off SDC gives the same
budgets against ``core_clk`` at the block's pin, with the mean arrival
added to the input budgets and subtracted from the output budgets. The
mean arrival differs by about 75 ps between SS and FF, and a single number
would show hold misses at the other corner, so each mode has one SDC for
each corner: SS and FF for sign-off, and TT for the SoC's typical
analysis. Each number has its derivation in a comment.

``make views`` reads each SDC back with the block's netlist and SPEF at its
corner. It loads without a warning, and every port group's worst slack
moves against the block's own SDC by the same amount, +15.0 ps on inputs
and -15.0 ps on outputs at SS, 11.2 ps at TT and 9.3 ps at FF (each
within 0.1 ps). That amount is
the distance between the mean arrival and the arrival at the reference
register of the block's SDC. The report is ``build/flow/reports/views_sdc.txt``.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` reads the models back in OpenSTA as a timer would (late as
the max library, early as the min library, propagated clock, the SDC's
loads, no port drivers) and sets the result against the block's own port
timing, in ``build/views/port_timing.txt``, which is also committed as
``views/port_timing.txt``. For an input, the figures are the setup and
hold that data needs at the pin. For an output, they are the late and
early clock-to-output into the SDC's load. All count from ``core_clk`` at
the block's pin. The block is timed on its netlist and SPEF with the SDC's
derates and without port drivers. ``make views`` fails if any of the 2,640
figures (220 ports at three corners) is optimistic: a setup or hold below
the block's, a late clock-to-output below the block's late one or an early
clock-to-output above the block's early one. Each row gives the group's
worst port, in ps, from run r33. The TT rows are in the committed file.

======================  ================  ========  ========  ========  ========
Port group              Figure            SS model  SS block  FF model  FF block
======================  ================  ========  ========  ========  ========
obs_tdata               setup                 72.6      72.6      31.4      31.4
obs_tdata               hold                  48.0      48.0      59.8      59.8
obs_tvalid/tlast/tuser  setup                312.7     312.7     188.2     188.2
obs_tvalid/tlast/tuser  hold                  64.2      64.2      59.2      59.2
obs_tready              clk-to-out late      463.5     463.5     262.9     262.9
obs_tready              clk-to-out early     308.5     308.5     183.3     183.3
ref_tdata               setup                 66.0      66.0      16.7      16.7
ref_tdata               hold                  47.3      47.3      47.2      47.2
ref_tvalid/tlast        setup                331.5     331.5      10.5      10.5
ref_tvalid/tlast        hold                  71.5      71.5      54.9      54.9
ref_tready              clk-to-out late      539.5     539.5     318.6     318.6
ref_tready              clk-to-out early     322.2     322.2     188.1     188.1
rpt_tready              setup                173.9     173.9     100.1     100.1
rpt_tready              hold                  80.6      80.6      62.7      62.7
rpt_tdata               clk-to-out late      327.9     327.9     195.7     195.7
rpt_tdata               clk-to-out early     279.1     279.1     170.8     170.8
rpt_tvalid/tlast/tuser  clk-to-out late      327.1     327.1     192.3     192.3
rpt_tvalid/tlast/tuser  clk-to-out early     275.3     275.3     167.9     167.9
rst_n                   setup                 -1.0      -1.0     -15.7     -15.8
rst_n                   hold                  87.4      87.4      55.8      55.8
scan_in                 setup                 25.4      25.4     -15.2     -15.2
scan_in                 hold                  64.3      64.3      57.7      57.7
scan_out                clk-to-out late      321.2     321.2     195.2     195.2
scan_out                clk-to-out early     282.1     282.1     169.8     169.8
======================  ================  ========  ========  ========  ========

Every figure of the models lies within 0.1 ps of the block's, on the safe
side. Read the same way, the raw output of ``write_timing_model`` was
optimistic in all 2,640 figures on run r17's build: it asked up to 29 ps
less setup and 18 ps less hold than the block at SS (18 and 11 ps at FF),
gave up to 29 ps less late clock-to-output (``ref_tready`` at SS), and,
having the late arc only, an early clock-to-output 244 ps above the
block's on ``ref_tready`` and 226 ps on ``obs_tready`` at SS (141 and
129 ps at FF).

At loads other than the SDC's the clock-to-output tables keep
``write_timing_model``'s slopes, which leave out the derates: they are
estimates there, within a few percent of the arc.

Release 1.1
-----------

Release 1.1 is the release 1.0.1 layout with one functional ECO, error flag
7 of the sweep summary (``PEAKS_DROPPED``, Phlox-SED interface, Releases).
Firmware that took any non-zero flag byte as an error must mask flag 7,
which is set on most sweeps of a noisy spectrum.

The outline, the pins, the pin order, the placement of every release 1.0.1
cell and the clock tree are unchanged, so ``views/phlox_sed.lef`` and
``views/phlox_sed.pins`` serve both releases, and the ECO's sign-off
configuration checks that the ECO's build gives them again. The ECO routes
the clock-tree nets that have a non-default rule again, and the nets near its
new cells, so the clock arrivals and the port timing move by a few ps. The
timing views of release 1.1 are therefore its own, in ``eco/views/``: the six
Liberty models, the six SDC files and the port timing table, written by
``make eco-views`` into ``build/eco/views`` in the same way as release
1.0.1's. In run r33 release 1.1's mean clock arrival is 200.2, 151.3 and
124.8 ps at SS, TT and FF (200.5, 151.6 and 125.1 ps in release 1.0.1), and
the hand-off SDC files differ from release 1.0.1's only in the budgets
that count from it. In release 1.1's port timing table every model figure
also lies on the safe side of the block's (0 of 2,640 optimistic).

Release 1.2: the 1.125 GHz grade
--------------------------------

Release 1.2 is release 1.1's function laid out again for 1.125 GHz
(888 ps), as a second speed grade, ``phlox_sed_1125`` (Phlox-SED
specification, section Speed grade 1.125 GHz). It has release 1.0.1's die,
pins, pin order and power pins, so it fits the same slot: the grade's LEF
and pin order, as ``make grade-views`` builds them, are equal to
``views/phlox_sed.lef`` and ``views/phlox_sed.pins``, and its sign-off
checks that. The netlist, GDS, SPEF and timing views are the grade's own.
Its Liberty, SDC and port timing files are in ``grade_1125/views/``, written
by ``make grade-views`` in the same way as release 1.0.1's.

The port budgets of the grade count from the mean clock arrival as before,
with 312 ps on the spectrum inputs, 359 ps on the spectrum ``tready``
outputs, 452 ps on ``rpt_tready``, ``rst_n`` and ``scan_in``, and 479 ps on
the report outputs and ``scan_out``. The hold margins at the ports are the
941 ps grade's, 38 ps at SS and 32 ps at FF.

The grade's clock tree is not release 1.1's, so the SoC must balance the
FFT engine and the fabric bridge to the grade's own arrival when it uses
the grade (run r33):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay, latest sink (limit 350 ps)
     - 255.6 ps
     - not reported
     - 168.3 ps
   * - Skew over all sinks (limit 80 ps)
     - 58.7 ps
     - not reported
     - 48.4 ps
   * - Mean arrival at the registers
     - 222.6 ps
     - 167.9 ps
     - 138.6 ps

The hand-off SDC files of the grade count from this mean arrival. The port
registers lie within 19.7 ps of it (the sign-off's figure, against its
limit of 44.4 ps, 5% of the period). In the grade's port timing table
every model figure lies on the safe side of the block's (0 of 2,640
optimistic). The ports with the least room at SS are ``ref_tvalid`` and
``ref_tlast``, whose data must arrive 270.2 ps before the clock at the pin,
and ``obs_tvalid``, ``obs_tlast`` and ``obs_tuser``, 250.2 ps.

Release 1.3: the compact derivative
-----------------------------------

Release 1.3 is release 1.1's function, clock and port budgets in a die of
185.00 x 123.30 um, ``phlox_sed_compact``, for the slot of the next SoC
floorplan (Phlox-SED specification, section Compact derivative). Its
outline differs from release 1.0.1's, so every view is the derivative's
own.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The ports, their order, sides and layers and the bus spacing of 0.288 um
are release 1.0.1's, on the new edges. The positions below are pin centres
as the pin script placed them (run r24), and
``compact/views/phlox_sed.pins`` gives every pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - west
     - the ref group, then the obs group, in release 1.0.1's order
     - y 2.41 to 43.60 um
   * - east
     - the report group, controls at the south end
     - y 46.33 to 65.63 um
   * - south
     - the scan pairs of chains 0 to 7 from west to east, with ``rst_n``,
       ``core_clk`` and ``scan_en`` at x 91.55, 92.51 and 93.47 um
     - x 8.84 to 168.35 um

The scan pins stand at release 1.0.1's positions scaled to the narrower
edge and do not move with the chains. ``make compact-checks`` runs
``flow/scripts/check_pin_order.py``, which fails if the derivative's pin
file differs from ``views/phlox_sed.pins`` in ports, directions, edges,
layers or order, or in the spacing on the west and east edges.

The supplies are M9 straps 1.6 um wide, as in release 1.0.1, but every
2.97 um, ``VSS`` and ``VDD`` alternating: ``VSS`` centred at x = 4.22 um +
n x 5.94 um and ``VDD`` at x = 7.19 um + n x 5.94 um. The layers are used
as in section Layers.

Clock of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own tree, with delay buffers ahead of its early
leaves, so the SoC must balance the FFT engine and the fabric bridge to the
derivative's own arrival (run r33):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay, latest sink (limit 350 ps)
     - 276.6 ps
     - not reported
     - 172.9 ps
   * - Skew over all sinks (limit 80 ps)
     - 59.7 ps
     - not reported
     - 38.6 ps
   * - Mean arrival at the registers
     - 243.3 ps
     - 184.1 ps
     - 151.9 ps

The spare flops hang on the root net with a tree and a clock buffer per
group of their own.

The port budgets are release 1.1's and count from this mean arrival. The
hold margins at the ports are given in the Phlox-SED specification, section
Port hold margin of the derivative.

Spare cells
~~~~~~~~~~~

The derivative carries 35 groups of 13 spare cells for metal-only ECOs
(run r26, floorplan stage). An ECO may use:

- The gates ``NAND2x1``, ``NOR2x1``, ``INVx1`` (two of each), ``BUFx2``,
  ``AOI21x1``, ``OAI21x1`` and ``AO22x1`` (as a two-input mux), whose
  inputs are tied low to the group's ``TIELOx1`` and whose outputs are
  open.
- The two ``SDFHx1`` flops of each group, which are clocked from the root
  clock net through the tree and stitched into the scan chains, with D
  tied low. They have no reset, so a reset is gated into D from spare
  gates. A flop that an ECO uses stays in its chain. To hold with the stage
  it joins, its clock pin moves in metal to that stage's gated clock, or
  the stage's enable selects D through a hold mux of spare gates.

The cells are named ``spare_gNN_`` with their tag (``spare_g07_nand2_1``,
``spare_g07_sdfh_2``). The floorplan stage lists each group's position and
rows in ``build/compact/flow/reports/spare_cells.txt``. The gates and tie
cells are dont_touch in the database, so an ECO lifts that on the cells it
uses.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make compact-views`` writes the derivative's views into
``build/compact/views`` in the same way as release 1.0.1's, and they are
kept in ``compact/views/``: the LEF abstract, the pin order, a late and an
early Liberty model at SS, TT and FF, the SDC of each mode at each corner
and the port timing table. The derivative's sign-off checks that each
committed copy equals the one just built. None of release 1.0.1's views
serves the derivative, and the models are read as in section Reading the
models.
