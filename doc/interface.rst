Phlox-SED interface
===================

Phlox-SED takes an observation spectrum and a reference spectrum from the
FFT engine on two AXI4-Stream ports, averages both, compares the averaged
observation against the averaged reference and a per-bin mask, keeps the
largest local peaks above the mask and reports them on a third AXI4-Stream
port. Configuration arrives in-band on the observation port. This document
gives everything that is visible at the ports, fully enough to verify the
block from. The pipeline and the physical plan are in the Phlox-SED
specification.

All ports are synchronous to ``core_clk``. Every AXI4-Stream port follows the
usual rules: a transfer takes place on a rising edge at which ``tvalid`` and
``tready`` are both high, and a source never withdraws ``tvalid`` or changes
the data before the transfer, except through ``rst_n``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     - south
     - Clock, 1.0625 GHz in the functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low
   * - ``obs_tdata``
     - in
     - 64
     - west
     - Two observation bins, or one configuration beat
   * - ``obs_tvalid``
     - in
     - 1
     - west
     -
   * - ``obs_tlast``
     - in
     - 1
     - west
     - Last beat of a sweep (beat 2047) or of a packet
   * - ``obs_tuser``
     - in
     - 1
     - west
     - High on every beat of a configuration packet
   * - ``obs_tready``
     - out
     - 1
     - west
     - Registered
   * - ``ref_tdata``
     - in
     - 64
     - west
     - Two reference bins
   * - ``ref_tvalid``
     - in
     - 1
     - west
     -
   * - ``ref_tlast``
     - in
     - 1
     - west
     - Last beat of a sweep (beat 2047)
   * - ``ref_tready``
     - out
     - 1
     - west
     - Registered
   * - ``rpt_tdata``
     - out
     - 64
     - east
     - Peak report, sweep summary, stored report or dump trailer
   * - ``rpt_tvalid``
     - out
     - 1
     - east
     - Registered
   * - ``rpt_tlast``
     - out
     - 1
     - east
     - High on a sweep summary and on a dump trailer
   * - ``rpt_tuser``
     - out
     - 1
     - east
     - High on stored reports and the dump trailer
   * - ``rpt_tready``
     - in
     - 1
     - east
     -
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable and clock-gate test enable, low in the functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs, tied low in the RTL and driven after scan stitching

``scan_en`` must be held low in the functional mode. While it is high the
SRAM wrappers hold their chip enables low, so scan shift never writes the
arrays.

Spectrum beats
--------------

A sweep is 4096 bins, carried as 2048 beats on each spectrum port. Beat
``j`` carries bins ``2j`` and ``2j+1``, each as a 16-bit signed I and Q pair.

.. list-table::
   :header-rows: 1

   * - Bits of ``obs_tdata`` and ``ref_tdata``
     - Field
   * - 15:0
     - I of bin 2j
   * - 31:16
     - Q of bin 2j
   * - 47:32
     - I of bin 2j+1
   * - 63:48
     - Q of bin 2j+1

``tlast`` is high on beat 2047. ``obs_tuser`` is low on every beat of a
sweep. The reference port has no ``tuser``, and every reference beat belongs
to a sweep.

Signal processing
-----------------

Every bin of both spectra goes through the same steps. Arithmetic is exact
integer arithmetic with the widths given.

Power and logarithm
~~~~~~~~~~~~~~~~~~~

The power is ``p = I*I + Q*Q``, an exact 32-bit unsigned value. Its
logarithm ``L`` is unsigned 6.10 fixed point (16 bits, 1024 units per
octave):

- If ``p = 0``, ``L = 0``.
- Otherwise let ``n`` be the position of the leading one of ``p`` (0 to 31)
  and ``f`` the 31-bit fraction below it, ``f = (p << (31 - n)) mod 2^31``.
- The segment is ``s = f[30:25]`` and the remainder ``r = f[24:16]`` (9
  bits). The bits ``f[15:0]`` are not used.
- ``frac = B[s] + ((S[s] * r) >> 9)``, where ``S[s] = B[s+1] - B[s]``, and
  ``L = n * 1024 + frac``.

The table ``B`` holds ``round(1024 * log2(1 + s/64))`` for ``s`` from 0 to
64, rounded half up. ``frac`` never exceeds 1023, so ``L`` is at most 32767.

.. list-table:: Segment base values B[s]
   :header-rows: 1

   * - s
     - B[s] ... B[s+7]
   * - 0
     - 0, 23, 45, 68, 90, 111, 132, 153
   * - 8
     - 174, 194, 214, 234, 254, 273, 292, 311
   * - 16
     - 330, 348, 366, 384, 402, 419, 436, 454
   * - 24
     - 470, 487, 504, 520, 536, 552, 568, 584
   * - 32
     - 599, 614, 629, 644, 659, 674, 689, 703
   * - 40
     - 717, 731, 745, 759, 773, 787, 800, 813
   * - 48
     - 827, 840, 853, 866, 879, 891, 904, 916
   * - 56
     - 929, 941, 953, 965, 977, 989, 1001, 1012
   * - 64
     - 1024

Averaging
~~~~~~~~~

Each spectrum keeps an average ``A[b]`` (16-bit unsigned, 6.10) for every bin
``b``. When bin ``b`` of a sweep arrives with logarithm ``L``:

- in direct mode, ``A[b] = L``;
- otherwise ``A[b] = A[b] + ((L - A[b]) >>> k)``, where the difference is a
  17-bit signed value, ``>>>`` is an arithmetic shift (floor rounding) and
  ``k`` is the register ``AVG_SHIFT``.

The result always lies between the old average and ``L``, so it fits 16
bits. Both spectra use the same ``k``.

Direct mode is entered at reset and on a write of ``CONTROL.RESTART``. It
ends after a sweep whose summary carries none of the error flags 0 to 6, so
that every bin of both spectra has been written by a complete sweep.
``PEAKS_DROPPED`` does not hold direct mode. That sweep still writes
directly, and the sweep after it is the first to average. A sweep that ends
early writes only the bins that it delivered.

Mask compare
~~~~~~~~~~~~

For each bin, with ``Ao`` and ``Ar`` the new observation and reference
averages of that bin:

``excess = Ao + GAIN - max(Ar + MARGIN, M[b])``

computed without overflow and then saturated to signed 17 bits (-65536 to
65535). ``M[b]`` is the mask value of the bin, signed 16-bit. While
``CONTROL.MASK_ENABLE`` is clear, ``M[b]`` is taken as -32768 for every bin.

Peak detection
~~~~~~~~~~~~~~

Bin ``b`` is a candidate when its excess is greater than zero, greater than
the excess of bin ``b-1``, and greater than or equal to the excess of bin
``b+1``. A neighbour that the sweep did not deliver (left of bin 0, right of
bin 4095, or right of the last bin of a sweep that ended early) counts as
lower. Two adjacent bins are never both candidates.

Sorting
~~~~~~~

The sorter keeps the ``D`` candidates of largest excess, where ``D`` is the
sorter depth, 48. Between two candidates of equal excess the lower bin ranks first. A
candidate that ranks below all ``D`` kept entries of a full sorter is
dropped. After the sweep the kept entries are reported best first, rank 0
first.

Association
~~~~~~~~~~~

Each of the four carriers ``c`` has a bin ``f`` and an enable. Its five
targets are ``2f``, ``3f``, ``4f``, ``5f`` and the image ``-f``, each modulo
4096. A peak at bin ``b`` matches target ``t`` when
``min((b - t) mod 4096, (t - b) mod 4096) <= TOLERANCE``. A disabled carrier
matches nothing. The report carries all 20 match bits, so several may be set.

.. list-table:: Match vector bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 5c + 0
     - second harmonic of carrier c
   * - 5c + 1
     - third harmonic of carrier c
   * - 5c + 2
     - fourth harmonic of carrier c
   * - 5c + 3
     - fifth harmonic of carrier c
   * - 5c + 4
     - image of carrier c

Report words
------------

Every word on the report port is 64 bits. Bits 63:62 give the kind.

.. list-table:: Peak report (``rpt_tuser`` = 0, ``rpt_tlast`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``2'b01``
   * - 61:56
     - Rank, 0 for the largest excess
   * - 55:52
     - Sweep number, bits 3:0
   * - 51:40
     - Bin
   * - 39:20
     - Match vector
   * - 19:17
     - Zero
   * - 16:0
     - Excess, signed

.. list-table:: Sweep summary (``rpt_tuser`` = 0, ``rpt_tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``2'b10``
   * - 61:56
     - Peaks reported in this sweep
   * - 55:40
     - Sweep number
   * - 39:28
     - Candidate count: every candidate of the sweep, kept or dropped
   * - 27:8
     - Zero
   * - 7:0
     - Error flags

The sweep number counts summaries since reset, from 0, and wraps at 65536.

Flags 0 to 6 describe the ports and the configuration packets. Flag 7 is
decoded from the candidate count of the same summary, so firmware can tell
that a sweep lost peaks without knowing ``D``. It is set exactly when bits
39:28 exceed ``D``, on a sweep that ended early too, and it is never carried
into the next summary. A sweep holds at most 2048 candidates (every other
bin), so the count never wraps.

Flag 7 reports a loss of peaks, not a fault, and is set on most sweeps of a
noisy spectrum. Firmware that took any non-zero flag byte as an error in
release 1.0.1 must test flags 0 to 6 only in release 1.1. The flag changes
neither the throughput nor the latency.

.. list-table:: Error flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``OBS_EARLY``
     - the beat that ended the sweep came before beat 2047 with ``obs_tlast``
   * - 1
     - ``OBS_LATE``
     - the sweep ended on beat 2047 with ``obs_tlast`` low
   * - 2
     - ``REF_EARLY``
     - the beat that ended the sweep came before beat 2047 with ``ref_tlast``
   * - 3
     - ``REF_LATE``
     - the sweep ended on beat 2047 with ``ref_tlast`` low
   * - 4
     - ``PKT_IN_SWEEP``
     - a configuration packet started inside this sweep and was discarded
   * - 5
     - ``PKT_ERROR``
     - a configuration packet since the previous summary was malformed
   * - 6
     - ``SWEEP_DISCARDED``
     - one sweep was discarded on a port since the previous summary
   * - 7
     - ``PEAKS_DROPPED``
     - the sweep's candidate count is greater than the sorter depth ``D``, so
       at least one candidate was dropped (release 1.1; zero in release 1.0.1)

.. list-table:: Stored report (``rpt_tuser`` = 1, ``rpt_tlast`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - The peak report word exactly as it was sent

.. list-table:: Dump trailer (``rpt_tuser`` = 1, ``rpt_tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``2'b11``
   * - 61:9
     - Zero
   * - 8:0
     - Number of stored reports in this dump, 0 to 256

Report order
~~~~~~~~~~~~

After the last beat of a sweep the block sends that sweep's peak reports,
rank 0 first, then its summary. A sweep with no candidate sends the summary
alone. Every sweep therefore ends with exactly one word with ``rpt_tlast``
high. Peak reports of the sweep are also written into the peak list.

Configuration packets
---------------------

A configuration packet is a run of observation beats with ``obs_tuser``
high, ending with ``obs_tlast``. Its kind comes from bits 63:60 of its first
beat.

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Packet
     - Beats
   * - 1
     - Register write
     - One write on every beat
   * - 2
     - Mask write
     - A header, then two beats for each 128-bit mask word
   * - 3
     - Peak-list dump
     - One beat
   * - 0, 4 to 15
     - Reserved
     - The packet is discarded and ``PKT_ERROR`` is set

Register write
~~~~~~~~~~~~~~

Every beat of the packet writes one register. Bits 63:60 of later beats are
not read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - Opcode 1 (first beat)
   * - 59:40
     - Not read
   * - 39:32
     - Register address
   * - 31:0
     - Data

A write to an address that is not in the register table is ignored and sets
``PKT_ERROR``.

Mask write
~~~~~~~~~~

The first beat gives the opcode and, in bits 8:0, the first mask word
``w`` (0 to 511). The other bits are not read. Each following pair of beats
writes one mask word, and the word address advances by one after each pair.
Mask word ``w`` holds bins ``8w`` to ``8w+7``. The first beat of a pair
carries bins ``8w`` to ``8w+3`` and the second bins ``8w+4`` to ``8w+7``,
each as a signed 16-bit value, the lowest bin in bits 15:0.

A pair is written when its second beat arrives. A packet that ends after the
first beat of a pair drops that half word, and a pair that would fall past
word 511 is dropped. Both set ``PKT_ERROR``. Words that the packet does not
reach keep their values.

Peak-list dump
~~~~~~~~~~~~~~

The block replays the peak list on the report port: every stored report
that is still held, oldest first, as stored-report words, and then one dump
trailer. The peak list holds the last 256 peak reports sent since reset,
so a dump sends at most 256 stored reports, and a dump after reset or after
sweeps without peaks sends the trailer alone. A dump does not empty the peak
list. Bits 59:0 of the dump beat are not read. A dump packet of more than
one beat is still executed, at its ``tlast``, and sets ``PKT_ERROR``.

Registers
---------

All registers reset to zero. Bits that the table does not name are not
stored. A write takes effect for the next sweep that starts after the
packet.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x00
     - ``GAIN``
     - 15:0
     - Signed gain added to the observation, 6.10 units
   * - 0x01
     - ``MARGIN``
     - 15:0
     - Signed margin added to the reference, 6.10 units
   * - 0x02
     - ``AVG_SHIFT``
     - 2:0
     - Averaging shift ``k``
   * - 0x03
     - ``TOLERANCE``
     - 7:0
     - Association tolerance in bins
   * - 0x04
     - ``CONTROL``
     - 0
     - ``MASK_ENABLE``
   * -
     -
     - 1
     - ``RESTART``: writing 1 enters direct mode. It is not stored.
   * - 0x10 + c
     - ``CARRIER0`` to ``CARRIER3``
     - 11:0
     - Carrier bin
   * -
     -
     - 16
     - Carrier enable

Sweep framing and errors
------------------------

The block joins one beat of each spectrum port per cycle into the pair of
lanes. A sweep starts when both ports stand at a packet boundary and present
a sweep beat (for the observation port, a beat with ``obs_tuser`` low).
Each port counts its own beats and finds its own ``tlast``.

Normal sweep
    Both ports give ``tlast`` on beat 2047. The sweep ends there.

Early ``tlast``
    The sweep ends at the first beat that carries ``tlast`` on either port
    and holds the bins up to and including that beat. The other port drops
    its remaining beats up to and including its own ``tlast``. Up to its own
    beat 2047 that port is still in its own sweep, so a packet among those
    beats is dropped with them, and only the sweep's ``tlast`` ends the drop.
    Past its beat 2047 the port drops as after a late ``tlast``. The flags
    are those of the beat that ends the sweep, ``OBS_EARLY`` or
    ``REF_EARLY`` for each port whose ``tlast`` is on it. The port that then
    drops sets none, wherever its own ``tlast`` comes.

Late ``tlast``
    The sweep ends after beat 2047. A port without ``tlast`` on beat 2047
    drops the following beats up to and including its ``tlast``, whatever
    their ``obs_tuser``, and the flag ``OBS_LATE`` or ``REF_LATE`` is set.

Long drop
    When a port has dropped 2048 beats past its own beat 2047 while seeking
    ``tlast`` (the beat with ``tlast`` counted), the other port discards its
    next sweep, up to and including its ``tlast``. A packet inside that
    sweep is discarded with it, and only the sweep's ``tlast`` ends the
    discard. A port that missed a
    whole ``tlast`` is so paired again with the sweep that the FFT engine
    sent with it. ``SWEEP_DISCARDED`` is set in the next summary. One sweep
    is discarded for every 2048 beats dropped past beat 2047.

Packet inside a sweep
    An observation beat with ``obs_tuser`` high while the observation port's
    sweep is open starts a packet that is consumed up to its ``tlast`` and
    discarded. Its beats do not count as sweep beats, its ``tlast`` does not
    end the sweep, and ``PKT_IN_SWEEP`` is set for the sweep. Such a packet
    is not decoded, so it never sets ``PKT_ERROR``.

A beat that a port drops or discards is transferred (``tready`` high) and
has no other effect. An ended sweep is processed like a normal one over the
bins that it holds: its peaks are reported and its summary is sent with its
flags.

Ordering and flow control
-------------------------

The block stops taking input at these points, so that two requests never
meet on one resource.

.. list-table::
   :header-rows: 1

   * - After
     - Held until
     - Reason
   * - The last beat of a sweep
     - ``16 + D`` cycles have passed and the sorter has drained
     - The sorter serves one sweep at a time
   * - The last beat of a sweep, for a packet
     - The sweep summary has left the report stage
     - A dump never meets a peak-list write, and register writes never
       change a sweep in progress
   * - A dump packet
     - The dump trailer has left the report stage
     - A sweep never meets a dump read, and a second dump never overlaps
       the first
   * - Reset
     - The mask has been cleared (section Reset gives the cycle)
     - The mask is written with -32768 in every bin

While held, ``obs_tready`` and ``ref_tready`` may still be high for a few
beats, which wait in the two-entry port registers. A dump packet that
arrives during a sweep's drain waits the same way.

Throughput
~~~~~~~~~~

With both ports always valid and ``rpt_tready`` always high, the block takes
one sweep pair every ``2064 + D`` cycles (2112 at ``D = 48``). The figure
``cycles_per_pair`` is measured from the transfer of beat 0 of one sweep to
that of the next, less the withheld cycles. A cycle is withheld when a
spectrum port with an open sweep has ``tready`` high and ``tvalid`` low, or
when ``rpt_tvalid`` is high and ``rpt_tready`` low. A withheld cycle stops the
block for exactly one cycle. A gap before beat 0 is not withheld. It moves
beat 0's transfer within the hold, so that pair reads longer by the gap and
the next one shorter by as much. The figure is exact for every pair when
gaps fall only inside sweeps, and for the sum of consecutive pairs under any
pattern.

Latency
~~~~~~~

With ``rpt_tready`` high, the first report word of a sweep (a peak report,
or the summary of a sweep with no candidate) is valid 18 cycles after the
last beat of the sweep was transferred, counted from the edge of that
transfer (on the later of the two ports) to the first edge at which
``rpt_tvalid`` is high. The limit is 20 cycles. If the input is still held
when the last beat is transferred, which can happen only to a sweep of one
or two beats, the count starts when the hold ends. After a sweep, for
example, the first word of a sweep that ends on beat ``j`` is valid
``35 + D + j`` cycles after that sweep's last beat.

Backpressure
~~~~~~~~~~~~

``rpt_tready`` may fall in any cycle. No report word is lost, repeated or
reordered. While ``rpt_tvalid`` is low, ``rpt_tdata``, ``rpt_tlast`` and
``rpt_tuser`` keep the last word sent. A reset is the exception. Its first
four cycles clear ``rpt_tlast`` and ``rpt_tuser``, and ``rpt_tdata`` can then
show a word of the abandoned sweep that was never valid, which it keeps
until the next word. A word that is valid with ``rpt_tready`` high on the
first edge at which ``rst_n`` is sampled low is transferred on that edge. The drain, the report stage and a dump are stopped only by
``rpt_tready``. Missing input beats stop the block only while a sweep or a
packet is open, from its first beat to its ``tlast``.

Reset
-----

``rst_n`` is sampled on the rising edge of ``core_clk``. It must be held low
for at least four cycles. From the first edge at which it is sampled low:

- ``obs_tready``, ``ref_tready`` and ``rpt_tvalid`` are low from that edge
  until after the mask clear, so no transfer takes place on any port while
  the logic behind it is in reset.
- All registers return to zero, the sweep number to 0, the peak list to
  empty, and the block to direct mode.
- Beats held in the port registers and every sweep, packet, drain or dump in
  progress are abandoned. A report word that was valid is withdrawn.
- After ``rst_n`` rises the mask is cleared in 256 cycles, and the ports
  then open. ``obs_tready`` and ``ref_tready`` rise 258 edges after the
  first edge at which ``rst_n`` is sampled high, so the first beat can be
  transferred on the edge after that.

The FFT engine must restart both spectrum streams at beat 0 of a sweep
when ``rst_n`` is asserted, so that the first beats after reset on both
ports belong to the same sweep.

SRAM contents are not reset. No value read from an SRAM that has not been
written since reset reaches a port: the averages are written in direct mode
first, the mask is cleared, and the peak list replays only reports written
since reset.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Change at the ports
   * - 1.0.1
     - The first release. Error flag 7 of the sweep summary is zero.
   * - 1.1
     - Error flag 7 is ``PEAKS_DROPPED``. No other port, register, packet or
       report field changes, and the port budgets are those of 1.0.1.
