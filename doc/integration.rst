Phlox-SED integration notes
===========================

Phlox-SED is delivered as one flat hard block, ``phlox_sed``, with its GDS,
LEF abstract, Liberty models, netlist, SPEF, SDC and pin order. These notes
list what the SoC must provide around it. Every figure comes from the
sign-off of run r16, the release run, unless another run is named. Run
r16 signed off the layout that run r15 built from a clean checkout.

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

The scan pins lie under the ends of their chains, so their positions move
with the placement. Their order does not.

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
     - 245.9 ps
     - not reported
     - 164.3 ps
   * - Skew over all sinks (limit 80 ps)
     - 62.9 ps
     - not reported
     - 51.6 ps
   * - Mean arrival at the registers
     - 205.6 ps
     - 156.2 ps
     - 129.6 ps
   * - Mean arrival at the port registers (409 flops)
     - 206.0 ps
     - 156.8 ps
     - 130.3 ps

Insertion delay and skew are the project's clock report (``make
clock-report``) over flops, clock gates and SRAMs. The arrivals are the
sign-off's per-register clock arrivals.

Reset
-----

- ``rst_n`` is synchronous to ``core_clk`` and active low. Hold it low for
  at least four cycles.
- Reset clears every control register and leaves the datapath registers
  and the SRAM contents as they are. The port-level register closes
  ``obs_tready``, ``ref_tready`` and ``rpt_tvalid`` one cycle before the
  units reset.
- After reset the mask macros are cleared, and both spectrum ports stay
  closed until that ends, about 260 cycles. In the four-state reset
  simulation of run r16 both ``tready`` outputs first rose on edge 264.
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
     - +105.9
     - +45.6
   * - ``obs``/``ref`` ``tvalid``, ``tlast``, ``tuser``
     - +117.8
     - +52.2
   * - ``rpt_tready``
     - +148.6
     - +57.9
   * - ``rst_n``
     - +106.4
     - +53.0
   * - ``scan_in``
     - +101.1
     - +46.5
   * - ``obs_tready``, ``ref_tready``
     - +146.4
     - +75.7
   * - ``rpt_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - +105.4
     - +52.5
   * - ``scan_out``
     - +86.9
     - +40.6

Scan
----

- ``scan_en`` is the shift enable and the clock-gate test enable. Hold it
  low in the functional mode.
- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 has 723
  flops and chains 1 to 7 have 724. The flops have only an inverted output,
  so chain 0 inverts a pattern and the others do not. Every chain shifted
  clean in the gate-level shift simulation of run r16.
- The SRAMs are in no chain and are not written during shift.

Power
-----

- The supplies ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide
  and running the full height of the die. ``VSS`` straps are centred at
  x = 4.66 um + n x 10.8 um (n = 0 to 18) and ``VDD`` straps at
  x = 10.06 um + n x 10.8 um (n = 0 to 17). The SoC's M9 grid should land
  on them at that pitch.
- On the workload run at TT the block draws 53.9 mW, of which 37.5 mW is
  the SRAMs'.
- With the straps fed at the block's pins, the static drop inside the block
  was 2.42% on ``VDD`` and 2.70% on ``VSS``, within the 3% budget per rail,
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
within 1%). They must therefore be committed again after every change to
the layout. The copies now in ``views/`` come from run r15's database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``phlox_sed.lef``
     - LEF abstract, with M1 to M8 blocked over the whole block and the
       supply straps as M9 pins
   * - ``phlox_sed_SS.lib``, ``phlox_sed_TT.lib``, ``phlox_sed_FF.lib``
     - timing models, each written in a session of its own from the
       functional SDC without its port drivers
   * - ``phlox_sed_func_SS.sdc``, ``phlox_sed_func_FF.sdc``,
       ``phlox_sed_shift_SS.sdc``, ``phlox_sed_shift_FF.sdc``
     - constraints of each mode at each sign-off corner, with the port
       budgets as plain numbers
   * - ``phlox_sed.pins``
     - pin order

Hand-off SDC
~~~~~~~~~~~~

The block's own SDC counts each port budget from a register near the mean
clock arrival, which the SoC cannot name. The hand-off SDC gives the same
budgets against ``core_clk`` at the block's pin, with the mean arrival
added to the input budgets and subtracted from the output budgets. The
mean arrival differs by 76 ps between SS and FF, and a single number would
show hold misses at the other corner, so each mode has one SDC for SS and
one for FF. Each number has its derivation in a comment.

``make views`` reads each SDC back with the block's netlist and SPEF at its
corner. It loads without a warning, and every port group's worst slack
moves against the block's own SDC by the same amount, +15.7 ps on inputs
and -15.4 ps on outputs at SS, +9.5 ps and -9.5 ps at FF (within 0.1 ps). That amount is
the distance between the mean arrival and the arrival at the reference
register of the block's SDC. The report is ``build/flow/reports/views_sdc.txt``.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` sets the Liberty models against the block's own port timing
in ``build/views/port_timing.txt``. For an input, the figures are the setup
and hold that data needs at the pin. For an output, they are the late (max)
and early (min) clock-to-output into the SDC's load. All count from
``core_clk`` at the block's pin. The block is timed on its netlist and SPEF
with the SDC's derates and without port drivers. The figures are from run
r16, in ps, and the difference is the model less the block.

======================  ======  ========  ========  =======  ========  ========  =======
Port group              Figure  SS model  SS block  SS diff  FF model  FF block  FF diff
======================  ======  ========  ========  =======  ========  ========  =======
obs_tdata               setup       78.1      97.5    -19.4      16.9      28.4    -11.5
obs_tdata               hold        39.6      56.2    -16.6      49.1      59.0     -9.9
obs_tvalid/tlast/tuser  setup      273.1     301.2    -28.2     134.1     150.9    -16.8
obs_tvalid/tlast/tuser  hold        25.1      41.7    -16.6      40.7      51.2    -10.5
obs_tready              max        529.3     562.1    -32.8     314.9     334.0    -19.1
obs_tready              min        503.9     308.9    195.1     304.0     187.1    116.9
ref_tdata               setup       65.0      83.5    -18.5      12.2      23.3    -11.0
ref_tdata               hold        36.6      52.7    -16.1      47.2      57.2    -10.1
ref_tvalid/tlast        setup      253.5     281.3    -27.8     142.5     160.2    -17.7
ref_tvalid/tlast        hold        58.7      73.0    -14.3      48.1      58.0     -9.8
ref_tready              max        575.0     603.7    -28.7     341.3     358.4    -17.0
ref_tready              min        562.9     336.4    226.5     337.6     200.2    137.4
rpt_tready              setup      166.3     189.2    -22.8      89.4     105.2    -15.8
rpt_tready              hold        29.5      43.4    -14.0      38.5      49.0    -10.6
rpt_tdata               max        337.4     354.3    -16.8     200.9     210.9    -10.0
rpt_tdata               min        309.0     278.6     30.4     187.1     170.3     16.7
rpt_tvalid/tlast/tuser  max        409.2     429.6    -20.4     245.3     257.5    -12.2
rpt_tvalid/tlast/tuser  min        312.3     284.1     28.2     189.4     172.9     16.5
rst_n                   setup       47.9      62.5    -14.6      11.0      20.0     -9.0
rst_n                   hold        40.1      55.1    -15.0      41.9      51.0     -9.2
scan_in                 setup       18.7      36.1    -17.4     -12.7      -2.6    -10.2
scan_in                 hold        43.7      58.8    -15.1      46.9      57.0    -10.2
scan_out                max        321.6     337.6    -16.1     189.6     199.1     -9.5
scan_out                min        290.2     260.8     29.5     174.7     158.6     16.1
======================  ======  ========  ========  =======  ========  ========  =======

- ``write_timing_model`` leaves the SDC's derates out of the models, so
  they ask 9 to 28 ps less setup and 9 to 17 ps less hold than the block.
  The SoC must keep that margin at the block's inputs, because a top-level
  derate does not act on a setup or hold constraint.
- The models' late clock-to-output is 10 to 33 ps shorter than the
  block's. The SoC's own late derate on the arc covers part of it.
- The models have one clock-to-output arc, the late one, which the SoC's
  timer also takes for hold. The block's early clock-to-output is 16 to
  30 ps shorter on the report and scan outputs, and 117 to 227 ps shorter
  on ``obs_tready`` and ``ref_tready``, whose earliest paths start at other
  registers. Hold at the receivers of these outputs must be checked against
  the block's early figures above (at FF, 187.1 ps on ``obs_tready`` and
  200.2 ps on ``ref_tready``), not against the models.
