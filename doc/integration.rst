Phlox-SED integration notes
===========================

Phlox-SED is delivered as one flat hard block, ``phlox_sed``, with its GDS,
LEF abstract, Liberty views, netlist and SDC. These notes list what the SoC
must provide around it.

Clock
-----

- ``core_clk`` enters at the centre of the south edge. The block's tree has
  an insertion delay of at most 350 ps and a skew of at most 80 ps at SS and
  FF. The FFT engine and the fabric bridge share the clock and must be
  balanced to the block's mean clock arrival, since every port budget counts
  from it. In run r13 the mean arrival at the port registers was 220 ps at
  SS, 167 ps at TT and 138 ps at FF.
- In scan shift the clock runs at 100 MHz.

Reset
-----

- ``rst_n`` is synchronous to ``core_clk`` and active low. Hold it low for
  at least four cycles.
- The FFT engine must restart both spectrum streams at beat 0 of a sweep
  when ``rst_n`` is asserted. The block realigns the two ports on their own
  ``tlast`` and recovers from a port that misses a whole ``tlast``, but it
  cannot tell which sweep a port is in after a reset that only it received.
- After reset the ports stay closed while the mask is cleared, about 260
  cycles.

Spectrum ports
--------------

- Both ports are on the west edge, next to the FFT engine. Inputs are
  budgeted at 330 ps after the mean clock arrival, driven as by a
  ``BUFx2_ASAP7_75t_R``, and ``tready`` leaves by 380 ps into 4 fF.
- Configuration packets share the observation port, between sweeps. A
  packet sent inside a sweep is discarded and flagged.

Report port
-----------

- The report port is on the east edge. The fabric bridge is far, so the
  outputs are budgeted at 500 ps into 10 fF and ``rpt_tready`` arrives by
  470 ps.
- The host must take the report words. A report port held low stops the
  drain and any dump, and with them the next sweep.

Scan
----

- ``scan_en`` is the shift enable and the clock-gate test enable. Hold it
  low in the functional mode.
- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The flops have
  only an inverted output, so a chain inverts a pattern on odd flop counts.
  The chain lengths and inversions are listed in the scan report of the
  final run.
- The SRAMs are in no chain and are not written during shift.

Power
-----

- The block's supplies ``VDD`` and ``VSS`` are M9 straps at a 20 um pitch,
  with M8 straps over the macro row only. Signals use M1 to M7 only, so the
  SoC may route over the block on M8 away from the macro row and on M9
  between the straps.
- The static drop inside the block was 1.99% on VDD and 2.05% on VSS on
  the workload's power, with the straps fed at the block's pins (run r13).
- The static drop inside the block is part of the 3% budget per rail.

Views
-----

The views that the SoC reads against the layout are kept in ``views/``.
``make views`` writes them from the final database into ``build/views``,
together with the GDS, the netlist and the SPEF, and the sign-off command
checks that each committed copy equals the one just built (Liberty figures
within 1%). They must therefore be committed again after every change to
the layout. The copies now in ``views/`` come from run r13.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``phlox_sed.lef``
     - LEF abstract, with M1 to M9 obstructed over the whole block
   * - ``phlox_sed_SS.lib``, ``phlox_sed_TT.lib``, ``phlox_sed_FF.lib``
     - timing models, each written in a session of its own from the
       functional SDC without its port drivers
   * - ``phlox_sed_func.sdc``, ``phlox_sed_shift.sdc``
     - constraints of each mode, with the port budgets as numbers
   * - ``phlox_sed.pins``
     - pin order: name, direction, edge, layer, centre and size in um, and
       the index along the edge

Pins on the south and north edges are counted west to east, and pins on the
west and east edges south to north. Note that the abstract obstructs M8 and
M9 as well, so routing over the block (see Power) needs an abstract that
leaves those layers open between the straps.

Hand-off SDC
~~~~~~~~~~~~

The block's own SDC counts each port budget from a register near the mean
clock arrival, which the SoC cannot name. The hand-off SDC gives the same
budgets against ``core_clk`` at the block's pin, with the mean arrival of
run r13 (220.6 ps at SS, 138.1 ps at FF) added to the input budgets and
subtracted from the output budgets. Setup takes the SS arrival. Hold takes
the FF arrival on inputs and the SS arrival on outputs, which is the
pessimistic choice at the other corner. Each number has its derivation in a
comment.

We read the hand-off SDC back with the block's netlist and SPEF, in both
modes at SS and FF. It loads without a warning, and the worst port slacks
move against the block's own SDC by the same amount on every port group
(in ps):

=====  ======  ======  =======
Check  Corner  Inputs  Outputs
=====  ======  ======  =======
setup  SS       +16.5    -16.5
hold   SS       -66.0    -16.5
setup  FF       -72.4    +72.4
hold   FF       +10.1    -92.7
=====  ======  ======  =======

The 16.5 ps at SS is the distance from the mean arrival to the late arrival
at the block's reference register, from which its own SDC counts. The
larger steps are the 82.5 ps between the SS and FF mean arrivals. Note that
the hand-off SDC therefore shows hold misses at the other corner: down to
-54.7 ps on ``scan_in`` at SS and -41.0 ps on ``rpt_tvalid``, ``rpt_tlast``
and ``rpt_tuser`` at FF. The block meets its own budgets, which follow the
tree at each corner, with at least 11.3 ps at SS and 6.5 ps at FF.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` sets the Liberty models against the block's own port timing
in ``build/views/port_timing.txt``. For an input, the figures are the setup
and hold that data needs at the pin. For an output, they are the late (max)
and early (min) clock-to-output into the SDC's load. All count from
``core_clk`` at the block's pin. The block is timed on its netlist and SPEF
with the SDC's derates and without port drivers, as the models are. The
figures are from run r13, in ps, and the difference is the model less the
block.

======================  ======  ========  ========  =======  ========  ========  =======
Port group              Figure  SS model  SS block  SS diff  FF model  FF block  FF diff
======================  ======  ========  ========  =======  ========  ========  =======
obs_tdata               setup       -0.3      15.1    -15.4     -25.6     -16.3     -9.3
obs_tdata               hold       160.0     171.8    -11.8     105.5     113.5     -8.0
obs_tvalid/tlast/tuser  setup      241.3     268.2    -26.9     126.4     142.8    -16.4
obs_tvalid/tlast/tuser  hold       150.3     161.2    -10.9      99.1     106.5     -7.3
obs_tready              max        539.1     565.9    -26.8     320.0     335.9    -15.9
obs_tready              min        511.8     333.9    177.9     307.8     197.6    110.2
ref_tdata               setup       11.6      27.5    -15.9     -21.5     -11.9     -9.6
ref_tdata               hold       125.7     138.2    -12.4      94.0     101.8     -7.8
ref_tvalid/tlast        setup      193.7     218.3    -24.6     102.5     117.7    -15.2
ref_tvalid/tlast        hold       111.4     124.5    -13.1      86.7      94.8     -8.1
ref_tready              max        510.4     541.1    -30.7     301.6     319.4    -17.8
ref_tready              min        496.9     316.2    180.6     297.7     190.6    107.1
rpt_tready              setup       90.2     109.6    -19.4      48.0      60.5    -12.5
rpt_tready              hold       130.1     142.4    -12.3      98.1     106.2     -8.1
rpt_tdata               max        354.0     371.6    -17.7     212.3     222.9    -10.6
rpt_tdata               min        311.6     280.4     31.2     193.9     175.6     18.3
rpt_tvalid/tlast/tuser  max        408.3     428.7    -20.4     244.8     257.1    -12.2
rpt_tvalid/tlast/tuser  min        301.3     272.6     28.7     187.9     170.6     17.3
rst_n                   setup      -37.5     -26.3    -11.2     -36.4     -28.9     -7.5
rst_n                   hold       118.6     130.6    -12.0      87.0      94.8     -7.8
scan_in                 setup      -40.1     -25.3    -14.8     -35.1     -25.3     -9.8
scan_in                 hold       139.4     151.1    -11.7      94.1     101.8     -7.7
scan_out                max        414.2     434.9    -20.7     247.9     260.3    -12.4
scan_out                min        319.8     290.3     29.5     192.4     175.4     17.0
======================  ======  ========  ========  =======  ========  ========  =======

- ``write_timing_model`` leaves the SDC's derates out of the models.
  Without them the block's input figures equal the SS model's within
  0.1 ps. With them, the models ask 7 to 27 ps less setup and 7 to 13 ps
  less hold than the block. The SoC must keep that margin at the block's
  inputs, because a top-level derate does not act on a setup or hold
  constraint.
- The models' late clock-to-output is 11 to 31 ps shorter than the
  block's. The SoC's own late derate on the arc covers most of it.
- The models have one clock-to-output arc, the late one, which the SoC's
  timer also takes for hold. The block's early clock-to-output is 17 to
  31 ps shorter on the report and scan outputs, and 107 to 181 ps shorter
  on ``obs_tready`` and ``ref_tready``, whose earliest paths start at
  other registers. Hold at the receivers of these outputs must be checked
  against the block's early figures above (at FF, 197.6 ps on
  ``obs_tready`` and 190.6 ps on ``ref_tready``), not against the models.
