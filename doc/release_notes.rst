ORXEQ 1.0 release notes
=======================

ORXEQ 1.0 is the first release of the widely linear observation equalizer for the radio-unit SoC's feedback
receivers. For each pair of 1,024-sample captures it finds the delay between reference and observation, the LO
frequency offset and a filter of three direct and three conjugate taps, and then streams aligned reference and
equalized observation pairs at one pair every two cycles. The block is an ASAP7 hard macro at 1.0625 GHz, 293.76 x
146.88 um, with six SRAM macros, built to be stacked four high by abutment.

The release is the layout of run ``route-9``: one ``make signoff`` from a clean checkout of commit da32f4b with an empty
build folder, followed by ``signoff run --release`` on the same build. Both end in SIGNOFF PASS. The records are in
``runs/route-9.rst``.

Figures
-------

=========================================  =====================================  ==========================================
Target                                     Limit                                  route-9
=========================================  =====================================  ==========================================
setup at SS, functional mode               at least 0                             +3.1 ps
hold at FF, functional and shift modes     at least 0                             +2.5 ps
``clk`` insertion at SS, skew              350 +- 25 ps, at most 80 ps            352.3 ps, skew 39.0 ps (34.9 ps at FF)
``lite_clk`` insertion at SS               350 +- 25 ps                           349.2 ps
port registers against the mean            at most 47.1 ps                        18.7 ps
static IR drop                             2% per rail                            0.81% VDD, 0.84% VSS
SLVT share                                 at most 28% of cells                   24.3%
two iterations plus output                 at most 50,000 cycles                  48,575 cycles
Liberty views against the layout           within 10 ps on every port             within 1.5 ps
abutted chain of 2 and 4 instances         no violation at SS and FF              setup +514.6 ps, hold +73.8 ps
=========================================  =====================================  ==========================================

Figures that rest on the SRAMs' typical-only views are estimates.

Hand-off
--------

``make handoff`` builds, from the routed database alone, the files in ``build/handoff``:

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
``orxeq.gds``                  layout
``orxeq.lef``                  abstract with pins, obstructions and M7 supply pins
``orxeq.v``                    netlist
``orxeq.spef``                 extracted parasitics
``orxeq_func.sdc``,            constraints of the functional and scan shift modes
``orxeq_shift.sdc``
``orxeq_ss.lib``, ``_tt``,     Liberty views with insertion arcs, and a minimum-delay
``_ff`` and ``*_min.lib``      companion at each corner
``orxeq_pins.csv``             pin order with layer and centre
=============================  ==========================================================

``doc/integration.rst`` tells the chip team how to place, clock, power and time the column.

Open items
----------

Nothing is open in sign-off, and ``signoff/pending`` is empty. These points remain:

* The design holds about 2.5 times the planned cell count (128,766 cells after synthesis at three lanes).
* ``rtl`` proves 12,037 of 12,149 registers against the RTL. The rest, among them the sequencer's ``pass_freq[23]``
  to ``pass_freq[31]`` behind the sign flop that synthesis merges, rest on 64 random runs of 20,000 cycles with no
  difference.
* Setup at SS and hold at FF are met with +3.1 ps and +2.5 ps.
* The window for ``lite_clk`` against ``clk`` at the pins is 56.2 ps wide, and the chip's tree must meet it at every
  corner.
* The views hold functional mode only. The drop inside the block was measured with every strap as an ideal supply,
  and the column's drop has not been analysed.

