Power grid
==========

Structure
---------

=======  ==================  ==========  ============  ===========================================
layer    shape               width (um)  pitch (um)    connects
=======  ==================  ==========  ============  ===========================================
M1, M2   rails on every row  0.018       0.54 (rows)   cell supply pins
M5       vertical straps     0.12        5.4           M2 rails below, macro M4 rails below
M6       horizontal straps   0.288       5.4           M5
M7       vertical straps     0.544       10.8          M6, and the chip's M8 grid above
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

The grid is sized for 100 mW at the slow corner (0.63 V): the ten macros'
35 mW (four 256x128 macros at 4 mW and one 256x32 macro at 1.5 mW for each
direction) and the logic. The logic does not draw evenly. The first full
run's workload put about 3.5 uA/um2 on the core on average and three times
that in the west strip, where the CRC checks and the shadow-port registers
switch every cycle, so each layer is sized for 10 uA/um2. The limit is 2% of
0.63 V, which is 12.6 mV for each rail. With the M7 straps held at the
supply at every crossing of the chip's M8 grid, the worst drop adds up to
about 7 mV:

=============================================  ==========
part of the path                               drop (mV)
=============================================  ==========
M1 and M2 rails between M5 straps (5.4 um)     0.6
rail ends in the macro channels (up to 4 um)   1.3
M5 straps between M6 straps (5.4 um)           0.8
M6 straps between M7 straps (10.8 um)          1.1
M7 straps between M8 crossings (10.8 um)       1.2
vias from M2 to M7                             1.9
total                                          6.9
=============================================  ==========

The rows stop at the halo of each macro, and a rail end that lies far from
an M5 strap is fed from one side only. The M5 offset therefore puts a strap
pair about 1.6 um inside the east end of the west strip's rows, which carry
the most current, and one or two pairs fall inside each channel between the
macros.

The rest of the limit is left to the chip's grid above M7, since the drops
of the two levels add. These figures are estimates. They rest on the
typical-only macro model and the workload's power.

Measured drop
-------------

Sign-off (the ``power`` and ``ir`` checks of ``signoff run signoff/flc.toml``)
takes the power of the bench's sustained workload on the final netlist with
extracted parasitics, adds 4 mW for each 256x128 macro and 1.5 mW for each
256x32 macro, and solves the static drop of each net at the slow corner. The
grid is fed at the points where the chip's M8 straps cross the M7 straps,
every 10.8 um along each strap, as signoff/flc.sources.toml lists them
(``make power_sources`` writes that file from the power grid's database).

In the first full run, on the earlier grid (M5 and M6 straps every 10.8 um,
M7 straps every 21.6 um), sign-off read 97.7 mW for the workload and solved
a drop of 4.48% (28.2 mV) on VDD and 4.30% (27.1 mV) on VSS, worst at
(35.8, 171.5) um. That point is the east end of a row of the west strip,
where the rows stop at the first dn macro's halo 10.4 um past the last M5
strap that reaches them. The voltage map showed 15.7 mV of drop already at
that strap, from M5 and M6 straps that each fed 10.8 um of logic drawing
about three times the average, and 12.5 mV more along the rail's dead end.

The grid was then rebuilt on that run's final layout in a scratch OpenROAD
session (analyze_power_grid, the same instance powers and feed points) to
size the change. Halving the M5 pitch alone gave 2.74% on VDD, M5 at 5.4 um
with M7 at 10.8 um gave 2.14%, and the same with the M5 offset moved into
the rows' ends gave 1.90%. The grid above, with M6 at 5.4 um as well, gave
1.27% on VDD and 1.35% on VSS. These trial figures are not sign-off's.

Sign-off read the grid above on the ECO run on the second full run's route
(runs/signoff_second.rst): 98.2 mW for the workload and a drop of 1.21%
(7.6 mV) on VDD and 1.10% (6.9 mV) on VSS, within the 2% limit. On the third
full run (runs/signoff_third.rst) it read 97.4 mW and a drop of 1.37%
(8.64 mV) on VDD, worst at a clock leaf buffer, and 1.33% (8.35 mV) on VSS,
worst at a macro's clock buffer beside the south row. On the fourth full
run (runs/signoff_fourth.rst) it read 97.2 mW and 1.37% (8.6 mV) on VDD,
worst at a clock buffer, and 1.41% (8.89 mV) on VSS, worst at a macro's
clock buffer. The clean run of commit 502d15d (runs/signoff_fifth.rst) read
the same. The grid doubled the
straps on M5 to M7, which the clock tree also uses, and the tree was
rebuilt for it (review table, F14).
