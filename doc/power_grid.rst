Power grid
==========

Structure
---------

=======  ==================  ==========  ============  ===========================================
layer    shape               width (um)  pitch (um)    connects
=======  ==================  ==========  ============  ===========================================
M1, M2   rails on every row  0.018       0.54 (rows)   cell supply pins
M5       vertical straps     0.12        10.8          M2 rails below, macro M4 rails below
M6       horizontal straps   0.288       10.8          M5
M7       vertical straps     0.544       21.6          M6, and the chip's M8 grid above
=======  ==================  ==========  ============  ===========================================

VDD and VSS straps run in pairs on each layer. The M7 straps are the
block's supply pins and span the core from south to north. The fakeram
macros carry their supplies as M4 rails across the macro, and the M5 straps
that cross each macro join them by vias. The vias between the M6 and M7
straps are spaced 78 nm apart, because the default via arrays break the
kit's 45 nm cut spacing on V6. Nothing of the grid is drawn on M8 or M9,
which belong to the chip.

Derivation
----------

The grid was sized for 100 mW at the slow corner (0.63 V): the ten macros'
35 mW (four 256x128 macros at 4 mW and one 256x32 macro at 1.5 mW for each
direction) and an allowance of about 4 uA/um2 for the logic over the core.
The supply current is then about 160 mA for each net. The limit is 2% of
0.63 V, which is 12.6 mV for each rail. The strap pitches were chosen so
that, with the M7 straps held at the supply at every crossing of the chip's
M8 grid, the worst drop adds up to about two thirds of the limit:

=============================================  ==========
part of the path                               drop (mV)
=============================================  ==========
M1 and M2 rails between M5 straps              0.9
M5 straps between M6 straps                    2.4
M6 straps between M7 straps                    3.3
vias from M2 to M7                             1.9
M7 straps between M8 crossings (10.8 um)       1.0
total                                          9.5
=============================================  ==========

The rest of the limit is left to the chip's grid above M7, since the drops
of the two levels add. These figures are estimates. They rest on the
typical-only macro model and an assumed logic power.

Measured drop
-------------

Sign-off (the ``power`` and ``ir`` checks of ``signoff run signoff/flc.toml``)
takes the power of the bench's sustained workload on the final netlist with
extracted parasitics, adds 4 mW for each 256x128 macro and 1.5 mW for each
256x32 macro, and solves the static drop of each net at the slow corner. The
grid is fed at the points where the chip's M8 straps cross the M7 straps,
every 10.8 um along each strap, as signoff/flc.sources.toml lists them
(``make power_sources`` writes that file from the power grid's database).

In the first full run sign-off read 97.7 mW for the workload and solved
a drop of 4.48% (28.2 mV) on VDD and 4.30% (27.1 mV) on VSS, worst at
(35.8, 171.5) um, in the dn row's channel west of the first macro. That is
three times the derivation's estimate and over the 2% limit, so the grid
does not meet its target yet. The derivation treats each layer's straps as
evenly loaded, and the channels beside the macros, where the M5 and M6
straps that cross the macros carry the channel's cells, are the first place
to look.

