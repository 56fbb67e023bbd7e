Integration notes
=================

The block is a hard macro of 173.340 x 225.450 um (fixed at RTL freeze) with its
signal and supply pins on M4 to M7. M8 and M9 are left free for the chip's
grid, and nothing of the block is routed above M7. You place two copies on
the analyzer chip, one for each probed link.

Pins
----

=============================  ========  ====================================================
pins                           edge      notes
=============================  ========  ====================================================
``dn_*``, ``up_*``             west      above the 28 um keep-out, dn in the upper half and
                                         up in the lower half, M4 and M6 alternating
``trace_*``                    east      centred, M4 and M6 at 0.36 um pitch
AHB-Lite, ``trig_out``         north     east end, M5 and M7
``core_clk``, ``core_rst_n``   south     at x 71.5 to 83.5 um, in the up row's middle channel
scan and test pins             south     east end, M5 and M7
VDD, VSS                       top       M7 straps across the full height
=============================  ========  ====================================================

The doc/floorplan.rst pin table gives the order within each group. The
south-west corner (28 x 28 um) is kept free of cells and of M1 to M3 for the
chip's process and thermal monitor; you may route over it on M4 and above.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other
and enter on their own pins. Each feeds a clock mux at the root of its tree,
which selects ``scan_clk`` while ``scan_mode`` is high. Port budgets count
from the mean clock arrival at the block's registers, so the chip's tree
should deliver ``core_clk`` to the pin with the latency that the Liberty view
gives for the block's internal tree.

=========================  =========================================================
port group                 budget at the block's pins (func)
=========================  =========================================================
flit inputs                arrive at most 400 ps after the core_clk edge
``trace_*`` outputs        valid at most 500 ps after the edge; ``trace_ready``
                           arrives at most 500 ps after it
``trig_out``               valid at most 550 ps after the edge
AHB-Lite                   1.1 ns in and out on hclk
=========================  =========================================================

Every port has a minimum delay of 0 ps. ``core_rst_n`` and ``hresetn`` assert
asynchronously and are released through the block's own synchronizers. Hold
``core_rst_n`` low for at least 32 core_clk cycles and ``hresetn`` for at least
8 hclk cycles (Gorinchem-FLC specification, section Clocks, resets and
crossings). ``scan_mode`` and ``scan_en`` are static in each mode and must be
low in functional operation.

Power
-----

VDD and VSS are M7 straps 0.544 um wide, one pair every 10.8 um across the
block. The chip's M8 straps must cross them at most every 10.8 um for each
net. Each VDD strap then carries about 10 mA (100 mW at 0.63 V spread over
sixteen straps), and the drop along 10.8 um of M7 between two M8 crossings
is about 1.2 mV where the logic draws most. The block's grid was sized for
about 7 mV of the 2% (12.6 mV) budget at the slow corner, with the M7 straps
fed at every M8 crossing, and the chip's grid above M7 must stay within the
remainder. The Power grid document gives the drop that sign-off measured
with the grid fed at those crossings.

Views
-----

``make views`` writes the hand-off views from the final routed database
into build/flc/views/: the GDS, an abstract LEF, Liberty for SS, TT and FF,
the netlist, one SPEF and the SDC of both modes. The kit's extraction rules
have a single corner, so the one SPEF serves SS, TT and FF. Each Liberty
view is written in an OpenROAD session with only its own corner loaded, from
an SDC without driving cells, so the clock-to-output times of one corner do
not leak into another. The Liberty views cover the functional mode only;
scan shift is the block's own sign-off. The macros' timing rests on the
fakeram views, which exist only at the typical corner, so figures that depend
on them are estimates.
