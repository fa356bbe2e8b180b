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
