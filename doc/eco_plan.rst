Phlox-SED release 1.1 ECO plan
==============================

Release 1.1 adds one flag to the sweep summary. Error flag 7, zero in
release 1.0.1, becomes ``PEAKS_DROPPED`` and is set when the sweep's
candidate count is greater than the sorter depth ``D`` (48). Firmware can
then tell that a sweep lost peaks without knowing ``D``. The Phlox-SED
interface gives the flag and its rules in the sweep summary and its error
flags, and under Releases.

The change is made as an ECO on the routed database of release 1.0.1. The
release 1.0.1 RTL, testbench, model, constraints and flow scripts stay as
they are, so that the same commands still rebuild and sign off release
1.0.1 exactly, and the ECO starts from that database.

Logic change
------------

The report stage (RP, ``sed_report``) already holds the candidate count of
the sweep in ``sweep_candidates``, loaded at the end of the sweep
(``count_load``), and copies it into bits 39:28 of the summary word when the
sorter's end marker reaches RP. Release 1.1 decodes the flag from that
register:

.. code-block:: systemverilog

   assign peaks_dropped = sweep_candidates > 12'(DEPTH);
   assign summary_word = {KIND_SUMMARY, peaks_reported, sweep_number, sweep_candidates,
                          20'd0, sweep_flags[7] | peaks_dropped, sweep_flags[6:0]};

``DEPTH`` is a new parameter of ``sed_report``, set from ``SORT_DEPTH`` at the
top, so a derivative with another depth gets the right decode.

- The flag is decoded from the same register that supplies the count field
  of the same word, so bit 7 equals (bits 39:28 > ``D``) in every summary,
  whatever the stalls or the timing of the next sweep.
- No register is added. The only register whose next state changes is bit 7
  of the RP word register (``u_report/word_data[7]``), which also carries bit
  7 of peak reports, stored reports and the dump trailer. Those words are
  unchanged.
- ``sweep_flags[7]`` stays in the OR. It is reset with the other summary
  registers and loads bit 7 of the control's flags, a constant zero in both
  releases, so the register and its scan position stay as they are.
- The control's direct-mode exit reads its own flags 0 to 6 and is not
  changed, so ``PEAKS_DROPPED`` does not hold direct mode.
- Summaries are never written to the peak list, so dumps are unchanged.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``D - 1`` or ``D`` candidates
     - Flag clear. The sorter keeps every candidate.
   * - ``D + 1`` candidates or more
     - Flag set. The summary's peaks-reported field is ``D``.
   * - Sweep that ends early
     - The count covers the delivered bins only, and the flag follows the
       count. The port flags of the early end are set as in release 1.0.1.
   * - Reset between a sweep's last bin and its summary
     - The reset abandons the summary and clears ``sweep_candidates``. No
       summary of the abandoned sweep is sent, and the next sweep's flag
       comes from its own count.
   * - Back-to-back sweeps
     - ``sweep_candidates`` is loaded once per sweep, and the flag is never
       held from one summary to the next.
   * - Report port stalled across the end of a sweep
     - The registered stall stops every stage together, and input is held
       after a sweep's last beat until the sorter has drained. The next
       sweep therefore cannot reach its count load before the summary of
       this one has been loaded into the word register.

Timing
------

The new path runs from the twelve ``sweep_candidates`` registers through the
decode and the existing word-select logic into ``word_data[7]``, inside one
clock cycle at SS. ``sweep_candidates`` is loaded at least four cycles before
the summary reaches RP, but no multicycle path is set, so the path is timed
as a single cycle like every other path into the word register.

In the ECO of run r19 the worst new path at SS starts at
``sweep_candidates[0]`` and passes seven cells of the new cone. It arrives
at 537.1 ps against a required time of 1,106.9 ps, so it has 569.8 ps of
slack (flow extraction), while the block's worst setup slack is 43.4 ps on
another path. The worst hold path through the new cells comes from a capture
register of the peak list through three cells.

Implementation
--------------

No tool computes the patch. The steps, all run by make:

1. The patches in eco/ are applied to a copy of the sources in the build
   folder.
2. The patched RTL is synthesised with the frozen synthesis settings. Only
   the ``sed_report`` netlist differs from release 1.0.1's.
3. The ECO script traces the fan-in of ``word_data[7]`` in the patched
   netlist back to registers and macros, and stops with an error if that
   register is not found exactly once in either netlist, or if the cone does
   not read all twelve ``sweep_candidates`` bits.
4. The cone's cells are created in the release 1.0.1 final database, and its
   inputs are joined to the nets of the registers of the same names. The
   register's D pin moves to the new cone, and the old cells that then drive
   nothing are removed. The register is an SDFH scan cell with its own SI
   and SE pins, so its chain is not touched. The trace follows the patched
   netlist across unit boundaries, so a cell of another unit that lies on
   the cone (an inverter of the association stage) is copied as well, and
   the original is removed once it drives nothing.
5. Fill cells are taken out, the new cells are legalized with every other
   cell locked, and the new and changed nets, the wires near the new cells
   and the nets with a non-default rule are routed again.
6. Setup, hold, slew and capacitance are repaired only where they are
   violated, so that the rest of the block is not touched.
7. The frozen flow's finish stage fills, extracts and streams the ECO's
   database, and the views are written as for release 1.0.1.

In run r19 the patched cone of ``word_data[7]`` has 40 cells and reads 33
registers, including the twelve bits of ``sweep_candidates``. Eight cells of
the old cone are removed: seven in RP and one inverter in the association
stage that fed only the old cone. 263 nets are routed again: 80 new or
changed, 179 near a new cell and 4 with a non-default rule. The run record
of release 1.1 gives the sign-off result.

Sign-off
--------

The ECO has its own sign-off configuration with the same limits as release
1.0.1:

- the patched synthesized netlist is the reference for equivalence, and the
  patched RTL, model and testbench are the design for the bench, coverage
  and mutants;
- a frozen table holds ports, pins, pin order, outline, placement and the
  clock tree to the release 1.0.1 final database, and names only the cells
  that the ECO removes, each with a reason;
- goals bound the cells added and removed and the nets routed again.

The testbench of release 1.1 checks the flag, word by word against the
model, on these sweeps:

- ``D - 1``, ``D`` and ``D + 1`` candidates, counts that set one upper
  count bit alone (63 to 1024), 2048 (the most a sweep can hold) and 200;
- sweeps that end early on either port, at beat 0 too;
- back-to-back sweeps whose flag goes from set to clear and back, also with
  ``rpt_tready`` low across both;
- a reset at every cycle from a flagged sweep's last beat to its summary,
  after which the next summary is sweep 0 with the flag clear;
- dumps of 127 and 128 stored reports after flagged sweeps, which show that
  bit 7 of stored reports and of the dump trailer is unchanged;
- the sustained workload, with the flag both set and clear;
- a flagged sweep without port flags in direct mode, which ends direct mode.

Every release 1.0.1 run is run on release 1.1 too, with only the flag added
to the model and to the runs' own checks of their flags.
