Run 21: the 1.125 GHz grade, first run at 888 ps
================================================

Stage reached: final database and GDS, then the sign-off command on a copy
of that build, stopped after the IR group.

The run took release 1.1's patched RTL through the release flow and
settings unchanged, with only the grade's functional SDC (888 ps and the
grade's port budgets), in the grade's own build folder, at eight threads:

.. code-block:: text

   make grade-final NUM_CORES=8          # commit 49de83b
   signoff run (copy of signoff/phlox_sed_1125.toml on the run's files) -j 4

Every release stage was up to date before and after (``make eco-final``),
so the grade's folder and settings file leave the releases' stages alone.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Point (SS setup, FF hold)
     - Release 1.0.1 at 941 ps
     - Run r21 at 888 ps
   * - Synthesis
     - 42,726 cells (release 1.1's netlist)
     - the same netlist without source attributes
   * - Placement, ideal clocks
     - +63.3 ps
     - +55.9 ps, none failing
   * - Tree, before repair
     - -159.4 ps, hold -32.1 ps
     - -109.0 ps, hold -49.5 ps
   * - Tree, after repair
     - +11.4 ps, hold +6.3 ps
     - +4.6 ps, hold +9.9 ps
   * - Global route, after repair
     - +13.4 ps, hold +8.3 ps
     - +7.8 ps, hold +7.5 ps
   * - Routed and extracted, before the ECO stage
     - +46.1 ps, hold +5.7 ps
     - +34.3 ps, hold +7.8 ps
   * - Final (flow)
     - +44.6 ps, hold +8.7 ps
     - +22.2 ps, hold +9.9 ps
   * - Final (sign-off)
     - +36.2 ps; hold +24.4, +14.8, +8.7 ps at SS, TT, FF
     - +25.8 ps; hold +29.0, +16.8, +9.9 ps at SS, TT, FF

The router left no DRC violation. The ECO stage added 71 cells and routed
529 nets again. The worst final path is ``rpt_tready`` into
``u_rpt_out/rpt_tdata[17]``, through two hold buffers (64.7 ps) ahead of
the port's input buffer:

.. code-block:: text

   452.0  692.8 ^ input external delay
     4.3  697.1 ^ rpt_tready (in)
    22.2  719.3 ^ hold6590/Y (BUFx2_ASAP7_75t_L)
    42.5  761.8 ^ hold5000/Y (BUFx2_ASAP7_75t_L)
   ...
    71.8  958.8 v u_rpt_out/load_slew6500/Y (BUFx24_ASAP7_75t_L)
                22.2   slack (MET)

The clock report on the final database gave 252.4 ps of insertion and
59.9 ps of skew at SS, 164.6 and 47.5 ps at FF. ``make port-hold`` with the
941 ps grade's figures passed: +87.2 ps in and +92.7 ps out at SS, +40.5
and +42.5 ps at FF, against 38 and 32 ps (derived margins 36.0 and
29.8 ps).

Sign-off on the copy
--------------------

Every group that ran before the IR group passed: lock, size, structure,
design, equivalence, placement, crossings, grid, LVS, parasitics, corners,
slack, exceptions, constraints, clocks, SDC, routing, coverage, macros,
bench, power and the RTL check. The ``rebuilt`` group could not run, since
the grade had no views yet. The IR group failed on VDD:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1745 s
         fail drop/VDD: 3.1353 % (at most 3), 21.9 mV at clkbuf_leaf_26_core_clk (138.348, 115.29)

VSS dropped 2.43%. The worst point is the leaf buffer ``clkbuf_leaf_26``
and, beside it, ``clkbuf_sram_4``, two BUFx12 of about 25 uW each, at the
east end of the rows in the channel between the ``u_mask`` macros. That
channel's rails reach one VDD stack only (x 128.86 um), because the next
VDD strap (x 139.66 um) lies over the macro's halo, so the two buffers sat
9.5 um along a rail fed from one side. The next worst point dropped
14.8 mV. The sign-off's own IR script, run on a copy of the database with
both buffers moved toward the stack, read 2.11% with them 1.1 um from it
and 2.21% with them 6 um from it.

The gate-level simulation, mutants and DRC groups had not finished and
were stopped.

What failed and what changed
----------------------------

- Scan pins. The grade places its own scan chains, so the scan pins moved
  under the new chain ends: 15 of 16 moved, up to 8.4 um (``scan_in[5]``).
  The grade must keep release 1.0.1's pins. The grade's place-detail stage
  now puts every scan pin back at its release position after stitching
  (``flow/scripts/scan_pins_fixed.tcl``), and the port buffer beside it.
- VDD drop. The grade's cts stage now moves every tree buffer whose VDD
  or VSS rail has no stack within 6 um along its row toward that stack
  (``flow/scripts/clock_buffer_rails.tcl``). On a regular rail no point
  lies more than 5.4 um from a stack.

Both are scripts of the grade's own, named in ``flow/grade_1125.mk``. The
release stages' inputs are unchanged. Run r22 has both.

.. image:: r21_routed.png
   :width: 600
