Run r25: first full build of the compact derivative
===================================================

Run r25 built the chosen floorplan of run r24 (the peak list at the
south-east corner) at the pinned eight threads, with the spare cells in
the floorplan stage and the leaf delay buffers after the tree, on commit
fa7a20b. It reached detailed routing with no violation, and was stopped in
the ECO stage, because the drop estimate on its tree stage was over the
limit. Two changes followed, each tried on the way to run r26.

Spare flops on the root net
---------------------------

The 70 spare flops hung on ``core_clk``'s root net, beside the 644 clock
gate pins. With real flops on the root, the tree builder split the sinks
into two trees:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 644 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 70 sinks.

The delay buffers then had 176 leaf nets to balance and needed 150 buffers
in four rounds. The skew was met (56.6 ps at SS, 46.4 ps at FF, insertion
302.3 and 194.1 ps), but the drop estimate read 2.59% on VDD and 3.50% on
VSS. The worst VSS points were the buffers of both trees, standing together
at the east row end of the mask channel:

::

   VSS: 3.50% (24.5 mV) at clkbuf_3_7_0_core_clk_regs (133.3800, 78.8400)
   clkbuf_3_6_0_core_clk_regs 132.7320 78.8400 0.023952
   clkbuf_3_6_0_core_clk_regs_delay1 132.4890 78.8400 0.023553
   clkbuf_3_7_0_core_clk 133.3800 78.3000 0.023195

Every other register of the block sits behind a clock gate, so the spare
flops were moved, after stitching, to the gated clock of the nearest clock
gate (``flow/scripts/spare_clocks.tcl``). A build from the same placement
with that change gave one tree of 74 leaf nets again, 74 delay buffers,
54.1 ps of skew at SS and 44.5 ps at FF (insertion 286.4 and 182.2 ps). Its
drop estimate read 2.00% on VDD and 3.30% on VSS, now at the west row end
of the obs channel, under the two SRAM clock buffers:

::

   VSS: 3.30% (23.1 mV) at u_power_obs1/lg1_remainder\[5\]$_DFF_P_ (27.7830, 113.9400)
   clkbuf_sram_0 28.8900 113.9400 0.023047
   clkbuf_sram_1 28.8900 113.9400 0.023047

That build was stopped in detailed routing.

Straps against the channels
---------------------------

All worst points of runs r24 and r25 lay at row ends of the macro channels.
The channels are 11.9 um of rows between halos, and at release 1.0.1's
pitch of 10.8 um per net they fall at different places against the straps
(their west row ends at 26.98, 74.50 and 122.02 um). The west row ends of
the obs channel were 9.28 um from the nearest VSS strap, and the east row
ends of the mask channel 9.66 um, so those rails were fed from one side
over most of the channel.

We first tried extra M9 straps in the channels as a second M9 definition
of the core grid. pdngen accepted the definition (``pdngen -report_only``
lists it) but drew no strap for it, with three forms of the call, so that
way was dropped. The channels repeat every 47.52 um, eight half pitches of
5.94 um, so M9 at a pitch of 5.94 um puts both nets at the same places in
every channel, with no rail further than 4.2 um from a strap of its net.
With the macro grid's M8 at the same pitch, three SRAMs lost their VDD
stacks (``PSM-0069``, unconnected ``VDD`` of ``u_mask/u_sram_even``,
``u_mask/u_sram_odd`` and ``u_report/u_sram``), so the macro grid keeps the
release pitch of 10.8 um, in a grid script of the derivative's own
(``flow/scripts/pdn_compact.tcl``). Run r26 is that build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25, spare flops on the root
     - spare flops on gated clocks
     - r26 (estimate only)
   * - Placed setup WNS at SS (ideal clocks)
     - +91.2 ps
     - +91.2 ps
     - +91.2 ps
   * - Leaf nets, delay buffers
     - 176, 150
     - 74, 74
     - 74, 74
   * - Skew at SS / FF (tree stage)
     - 56.6 / 46.4 ps
     - 54.1 / 44.5 ps
     - 54.1 / 44.5 ps
   * - Insertion at SS / FF
     - 302.3 / 194.1 ps
     - 286.4 / 182.2 ps
     - 286.4 / 182.2 ps
   * - Drop estimate VDD / VSS
     - 2.59% / 3.50%
     - 2.00% / 3.30%
     - 1.38% / 1.18%
   * - Global route after repair
     - setup +1.2 ps (SS), hold +8.0 ps (FF), no overflow, 16.49% used
     - not reached
     - in run r26
   * - Detailed route
     - 0 violations after five passes, 2,602 s
     - stopped
     - in run r26

What was not checked
--------------------

- Run r25 was not signed off, so its figures above are the flow's and the
  estimate's, not the sign-off's.
- The estimate gives the derivative's tree buffers the power of release
  1.1's buffers of the same name. Its error on the derivative is known only
  once run r26 is signed off.
- The build with spare flops on gated clocks ran from the same placement in
  a scratch folder and was not routed.
