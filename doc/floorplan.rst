Floorplan
=========

The block is a rectangle whose height is 1.3 times its width. Its core is
inset about 1 um on each side and holds the cells of the scan netlist and the
ten macros at 53% utilization. The flit buses enter on the west edge, the two
shadow buffers form macro rows along the north and south edges, and the shared
logic fills the band between them and the strip east of them.

Outline
-------

The outline was sized at RTL freeze from the area of the synthesized netlist,
with every DFFHQN flip-flop counted as the SDFH flip-flop that replaces it,
and the macros: the die grew in site steps until the core held that area at
53%. The core must also be at least 161 um wide, because the macro rows end
at 137.3 um and the east strip needs room for its share of the logic. Since
freeze the floorplan stage sets that outline as a fixed size, and the
floorplan check fails on any other die.

================================  ===================
item                              value
================================  ===================
cells of the scan netlist         8,315 um2
macros (8 x 256x128, 2 x 256x32)  11,938 um2
die                               173.340 x 225.450 um
core                              171.288 x 223.290 um
utilization at the floorplan      53.0% (52.95% placed)
================================  ===================

These figures are for ``COMPARATORS`` = 8 on the frozen RTL, from the run of
``make signoff`` at commit 6a61e04 (8 threads). Synthesis has kept the state
machines' encoding since commit 8e69050, which takes the cells of the scan
netlist to 8,255 um2 and the utilization at the fixed outline to 52.8%.

Regions
-------

=============  ==============================  ===========  =================================================
region         position (um)                   area (um2)   contents
=============  ==============================  ===========  =================================================
keep-out       x 0 to 28, y 0 to 28            784          nothing; placement blockage, M1 to M3 blocked
west strip     x 0 to 28 above the keep-out    5,297        both port registers and CRC checks, dn above the
                                                            middle and up below it
dn row         x 28 to 137.3, y 140.4 to top   3,526 free   dn macros, with their shadow-port, operand and
                                                            compare logic in the channels
middle band    x 28 to 137.3, y 85.1 to 140.4  6,243        retry mirror at the west end, unpackers, record
                                                            registers and copies, trace selection, dn and up
                                                            comparators
up row         x 28 to 137.3, y 0 to 85.1      3,525 free   up macros and their logic, as the dn row
east strip     x 137.3 to the east edge        6,992        trace FIFO and output register at the trace pins,
                                                            counters and registers, AHB slave and mailbox at
                                                            the north end
=============  ==============================  ===========  =================================================

The placer decides where each unit's cells go. After detailed placement the
cell density of each region is below the 60% that the plan allows before the
clock tree.

.. image:: images/placed.png
   :width: 50%

The picture shows the detailed placement of the clean run of commit b00e2b6,
drawn by flow/scripts/layout_image.py: macros with their names, standard
cells in grey, the keep-out, and the pins by interface on each edge.

=============  ========  =====================
region         density   cell area (um2)
=============  ========  =====================
west strip     39.2%     2,076
dn row         22.0%     776
middle band    48.7%     3,040
up row         29.3%     1,033
east strip     24.7%     1,727
=============  ========  =====================

Macro rows
----------

The fakeram views have every signal pin on M4 along the west edge, with the
address and control pins in the top 6 um. Each row holds, from west to east, a
10 um channel, macro 0 with its pins west, macro 1 with its pins east, a 12 um
channel, macro 2 with its pins west, macro 3 with its pins east, a 12 um
channel and the 256x32 macro with its pins west. The dn row stands at the
north core edge in MX and R180, and the up row at the south core edge in R0
and MY, so every macro's address pins face the middle band and its data
pins face a channel. Each x position is rounded up to the site grid, which
leaves gaps of 8 to 20 nm between neighbours. Each row is then moved into
the core by less than one M4 track pitch (42 nm for the dn row, 24 nm for
the up row), so that the macros' M4 pins lie on the M4 tracks, where the
detailed router can reach them.

Pins
----

===============================  =============  ==================================================
pins                             edge           placement
===============================  =============  ==================================================
``dn_*``                         west           upper half above the keep-out, from the middle up
``up_*``                         west           lower half above the keep-out, from the middle down
``trace_*``                      east           centred, 0.36 um pitch, M4 and M6
AHB-Lite and ``trig_out``        north          east end, M5 and M7
``core_clk``, ``core_rst_n``     south          in the up row's 12 um channel at x 71.5 to 83.5
scan and test pins               south          east end, M5 and M7
===============================  =============  ==================================================

Each direction's 553 flit, valid and link-state pins alternate between M4 and
M6 in bit order, so each slot's 128 pins lie together and the two headers
arrive next to each other near the retry mirror. The pitch is 0.18 um where
the edge allows it. At this outline the half-edge above the keep-out holds
553 pins only at 0.176 um, which the floorplan stage then uses (the tracks
move each pin by a few nanometres, to a mean pitch of 0.177 um).

Power grid
----------

VDD and VSS run as M1 and M2 rails along the rows, M5 and M6 straps every
5.4 um and M7 straps every 10.8 um, which are the block's supply pins. The
macros' M4 rails meet the M5 straps above them. The Power grid document gives
the derivation of the pitches and the measured drop.
