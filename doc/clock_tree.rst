Clock tree and skew schedule
============================

Structure
---------

``core_clk`` and ``hclk`` each enter on a south-edge pin and pass their
``flc_clock_mux`` (an SLVT AO21 cell, held at the pin), which selects
``scan_clk`` while ``scan_mode`` is high. An SLVT BUFx16f beside the mux
drives the wire to the tree. The tree builder then makes both trees from
SLVT BUFx12f buffers, with clusters of up to 40 registers within 60 um and
the wires estimated on M5, and balances the branches behind the
configuration clock gates against the free ones. With 40 registers a
cluster the core_clk registers form 212 clusters, which the builder's
H-tree covers in four levels. The mux's select and scan-clock inputs come
from the test pins at the east end of the south edge and are buffered every
100 um, so the scan-clock edge stays sharp in shift.

The hclk tree is two levels deep and the core_clk tree about seven, so in
shift, where ``scan_clk`` drives both, the hclk registers would clock well
before the mean of the core_clk registers, which the AHB port budgets count
from. Four BUFx2 cells ahead of the hclk mux's scan-clock input add about
76 ps at SS and 42 ps at FF. That leaves the AHB inputs and the AHB outputs
about the same hold margin in shift. Each BUFx2 there is worth 19 ps at SS,
13.7 ps at TT and 10.5 ps at FF, so one cell more or less moves the margin
from one side to the other by that much. Functional mode does not pass
through them.

The ten macro clock pins and the 1,106 flit port registers are taken off
the tree before it is built, and the ``decode_early`` registers are moved
off it after, so that the builder balances only the unscheduled registers.
Each scheduled group is then joined by buffers of its own, as below. The nets between tree buffers are
routed on M5 to M7 with twice the default spacing. The leaf nets keep the
default rule on the same layers.

Schedule
--------

Offsets are measured from the mean clock arrival of the unscheduled
core_clk registers at the slow corner. The reasons for the two groups are
given in the specification (Gorinchem-FLC specification, section Clock
schedule).

=================  =========  ===========================================================
group              offset     how it is built
=================  =========  ===========================================================
``sram_early``     -120 ps    one SLVT buffer beside each macro's clock pin, fed from an
                              SLVT BUFx24 on the root net: one for the south row beside
                              the root buffer, whose wire runs into an SLVT BUFx16f
                              repeater among that row's macros, and one for each half
                              of the north row beside the register tree's first buffer
``decode_early``   -50 ps     one buffer for each direction's 21 registers, at their
                              centre, fed from the tree net whose arrival gives the offset
``ingress_early``  -30 ps     for each direction, 14 SLVT leaf buffers of about 40 port
                              registers each, driven by one group buffer at their
                              centre, which an SLVT BUFx24 repeater beside the tapped
                              tree net's driver feeds
=================  =========  ===========================================================

``ingress_early`` holds the flit port registers (``u_dn_ingress`` and
``u_up_ingress``, 553 registers a direction). The flit inputs have a
minimum delay of 0 ps from the mean register arrival, and against that
reference a port register at the mean still needs 38.5 ps more at FF: the
5% derates on the reference and the capture clock paths, the 10 ps
uncertainty and the 7.7 ps hold time of a falling input at the SDFHx1. In
release 1.0 the port registers were also among the tree's latest leaves
(up to 29 ps after the mean at FF), and 2,500 delay cells stood on the
inputs. The offset is taken from the what-if on the 1.0 final database
(runs/release_1_2.rst), which moved the group in steps with the input
buffers taken out and the constraints read again. Every ps of lead costs
the same at the flit copy of the CRC register, which had no room of its
own, so the count of delay cells on the inputs and the copies together is
least where the inputs need one cell each, near -21 ps at FF (-30 ps at
SS). An earlier group adds about one copy cell for each ps, and no offset
inside the 50 ps port window leaves the inputs without a cell. The group
is 7% of the core_clk registers, so it moves the mean that the port
budgets count from by about 2 ps, and ``trace_ready`` keeps about 7 ps of
hold at FF.

The group's path leaves the tree near its root and runs about 200 um to
the west strip, where the tree's own branches arrive only after six
stages. The repeater at the tap keeps that wire off the tree net: with
the group buffer's wire on the tree's trunk, every register came about
13 ps later at SS and the skew rose to 72 ps. Hung instead on tree nets
near the west strip, one leaf buffer each, the leaves came up to 52 ps
late, since the nets with early enough arrivals lie far from the strip.
The path is mostly wire, so it speeds up less at FF than the tree does,
and at -40 ps the group reached only -8 ps at FF against a target of
-28 ps.

The macros lie up to 230 um of wire from the root at the south edge, and
their clock pins load 25 fF each, so the wire and the pin, not the buffer
stages, set much of their delay. Their drivers therefore sit on the root
net itself, where they load the register tree with one input each, and each
macro's own buffer drives only the short wire to its pin. Wire delay does
not scale with the corner as cell delay does: the register tree's mean is
0.70 as long at FF as at SS, and a macro path that is mostly wire keeps
more of its SS delay. Driven straight from the root, the south row's net
spread over 200 um, and its macros came 10 to 16 ps late of the scaled
offset at FF in the fifth full run. Its driver's wire now runs point to
point into a repeater among the macros, so that the long wire carries one
load and the branches to the macro buffers are short. The north rows take
no repeater. Their drivers stand within 110 um of their macros, and a
repeater's stage made their far macros 25 ps late when the tree was built.

The clock tree stage measures each group once its buffer and wire are in
place, at SS and at FF, where the target is the SS offset scaled by the
ratio of the unscheduled means. It chooses the tap and sizes the buffer,
or swaps it for a delay cell, until the mean of the two errors is within
4 ps, so that the two corners are left equally far from the schedule. Once
every group is in place and legalized, each buffer is sized again, because
the later groups and the strengthened tap drivers move the earlier ones.

Routing moves the members by up to 10 ps against the mean, and the stage
sets them on estimated wires. The ECO stage therefore measures every
``sram_early`` member on the extracted wires at both corners. While the
members' errors lie more than 2 ps late of centre, the buffers at the head
of the register tree are swapped from SLVT to LVT, one at a time from the
root. Each swap makes every register behind it about 4 ps later at SS and
1.5 ps at FF, and keeps the routed wires, since the footprint is the same.
Each member still more than 5 ps from its offset at either corner then
has its buffer sized a step at a time, while that brings the worse of its
two errors down, and its nets are routed again. The ``ingress_early``
groups are sized the same way: first each direction's group buffer, delay
cells included, from the mean arrival of all its registers, since the
extracted wires move the whole group (17 ps early at SS after routing in
the first 1.2 clean run), then each leaf buffer from the mean arrival of
its own registers, among BUFx6f and stronger, so that their 40 clock pins
keep a sharp edge. A leaf is found from its registers, because the slew
repair below can move them to a copy of it.

The same stage holds the clock pins to sign-off's slew limit of 60 ps at TT.
Any register whose clock pin sees more than 60 ps at SS is moved, with the
others over that figure on its leaf net, to a copy of the leaf driver, and
the leaf net, the new net and the driver's input net are routed again. The
copy stands beside the pin of the driver's input net nearest to the moved
registers. Placed among them, as up to the first 1.2 clean run, copies 23
and 42 um from that net took a fourth-level tree net from 19.9 fF to
33.5 fF of wire and made the eight leaves below it 33 ps later after the
first round, 50 ps after the second (runs/release_1_2.rst). Where half
the leaf's pins or more are slow, the driver sets the edge, and the copy
takes the half of the leaf's pins farthest from it.

Two stages follow the ECO rounds. ``eco_tree`` routes again every tree net
(a clock net whose loads are all buffer, inverter or gate inputs) whose
routed wire is over 1.3 times the rectilinear spanning tree of its pins.
The ECO's incremental global route routes a tree net again when a leaf copy
joins it, and it can take the long way: in the 1.2.2 run one fourth-level
net went from 141.7 um to 242.1 um, its leaves saw about 200 ps of input
slew, and 458 registers came 40 to 55 ps later. Such a net gets back the
guides of the global route stage, where all nets were routed together,
keeps its own round any pin gained since, and has its long M5 runs moved
up to M7, since the ECO's reroute has by then filled M5 in the channels
between the macros. The same stage lifts the long M5 runs of the north
``sram_early`` rows' nets to M7. Those rows have no repeater, so their far
macros' delay is the wire's (21.6 ps from driver to the far buffer at FF
in that run), and wire delay does not scale down at FF as the tree's does;
M7 has about 0.65 times the resistance and 0.86 times the capacitance of
M5 per um. ``eco_clock`` then moves whole levels of the register tree from
SLVT to LVT, one at a time from the top, while each lowers the worst error
of any scheduled member and keeps insertion, skew and the port window
within margins, and repairs timing if the move leaves any miss. In the
1.2.2 run its first level raised the worst error (an ``ingress_early`` leaf
at SS), so it moved no level and repaired nothing.

Scan chains
-----------

The chains are stitched after global placement, before the tree exists.
Once the schedule is in place, the clock tree stage orders each chain again
by clock leaf, keeping its flops and its ends. Its flops are taken leaf net
by leaf net, the leaves from the latest arrival at FF to the earliest, and
within a leaf the next flop is the nearest. A link within a leaf sees no
skew, and a link between leaves is captured no later than it launches, so
neither needs a hold buffer for skew. In the fifth full run, stitched by
place alone, half the 10,643 links joined flops on different leaves, up to
50 ps apart at FF, and 6,712 of its 9,981 hold buffers stood on chain
links.

Limits
------

Every register and macro must see the clock at most 350 ps after the edge
at the pin, at every corner. The unscheduled core_clk registers must lie
within 80 ps of each other, and each group must lie within 20 ps of its
offset. The flow writes the measured schedule after the clock tree stage
(``7_cts_schedule.rpt``, from estimated wires), after global routing
(``8_grt_schedule.rpt``), after detailed routing and after each ECO round
(from extracted wires). The figures that count are those of
``scripts/check_clocks.tcl`` on the final routed database, with parasitics
extracted from the routing, which ``make signoff_scripts`` runs.

Measured schedule
-----------------

``scripts/check_clocks.tcl`` on the final database of the clean run of
commit b00e2b6 (runs/signoff_sixth.rst), with OpenRCX parasitics. Offsets are midway
between early and late arrivals, insertion is the late arrival with the 5%
derate, and the FF target is the SS offset scaled by the ratio of the
unscheduled means (0.698).

=========================  ===================================  ===================================
figure                     SS                                   FF
=========================  ===================================  ===================================
unscheduled registers      239.0 to 294.8 ps, mean 273.1 ps     161.5 to 219.9 ps, mean 190.7 ps
core_clk skew              55.8 ps                              58.4 ps
core_clk insertion         321.1 ps                             238.6 ps
``sram_early``             -117.2 ps (-124.4 to -103.7),        -80.3 ps (-88.2 to -70.1),
                           target -120                          target -83.8
``decode_early``           -45.2 ps (-49.5 to -40.9),           -33.7 ps (-36.1 to -31.4),
                           target -50                           target -34.9
hclk insertion             104.6 ps, spread 4.2 ps              70.4 ps, spread 4.1 ps
=========================  ===================================  ===================================

The same script on the final database of the 1.2 clean run of commit
d18efa7 (runs/release_1_2.rst), with the FF targets scaled by 0.698
(186.4 / 266.9 ps):

=========================  ===================================  ===================================
figure                     SS                                   FF
=========================  ===================================  ===================================
unscheduled registers      241.7 to 303.5 ps, mean 266.9 ps     166.7 to 231.5 ps, mean 186.4 ps
core_clk skew              61.9 ps                              64.8 ps
core_clk insertion         330.6 ps                             251.0 ps
``sram_early``             -113.1 ps (-116.3 to -108.6),        -75.9 ps (-86.6 to -67.4),
                           target -120                          target -83.8
``decode_early``           -50.1 ps (-52.6 to -47.6),           -34.1 ps (-35.9 to -32.3),
                           target -50                           target -34.9
``ingress_early``          -29.3 ps (-39.5 to -19.4),           -18.5 ps (-27.8 to -11.2),
                           target -30; members -9.5 to +10.6    target -20.9; members -6.9 to +9.7
                           ps from it                           ps from it
hclk insertion             100.7 ps, spread 2.5 ps              67.2 ps, spread 2.7 ps
=========================  ===================================  ===================================

The same script on the final database of the 1.2.2 layout run, in its
sign-off at commit 75ff25a (runs/release_1_2_2.rst), with the FF targets
scaled by 0.706 (194.5 / 275.6 ps):

=========================  ===================================  ===================================
figure                     SS                                   FF
=========================  ===================================  ===================================
unscheduled registers      250.5 to 316.8 ps, mean 275.6 ps     171.8 to 238.8 ps, mean 194.5 ps
core_clk skew              66.3 ps                              67.0 ps
core_clk insertion         344.3 ps                             258.4 ps
``sram_early``             -116.2 ps (-122.2 to -109.9),        -80.3 ps (-88.4 to -68.0),
                           target -120                          target -84.7
``decode_early``           -49.4 ps (-51.6 to -47.0),           -34.9 ps (-36.3 to -33.2),
                           target -50                           target -35.3
``ingress_early``          -29.7 ps (-41.1 to -16.9),           -18.4 ps (-26.2 to -10.6),
                           target -30; members -11.1 to +13.1   target -21.2; members -5.0 to +10.6
                           ps from it                           ps from it
hclk insertion             100.8 ps, spread 2.6 ps              66.9 ps, spread 2.6 ps
=========================  ===================================  ===================================

The ``ingress_early`` members reach beyond the 10 ps allowance that the
offset was derived for, by 0.6 ps at SS in 1.2, and by 1.1 ps at SS and
0.6 ps at FF in 1.2.2; the limit of 20 ps holds. The latest unscheduled
register sets the port window in sign-off's ``clocks`` at FF: 47.3 ps of
50 in 1.2 (``u_dn_shadow_buffer.port_slots_q[18]``) and 46.3 ps in 1.2.2
(``u_up_shadow_buffer.operand_slots_q[21]``).

Shift mode
----------

In shift, ``scan_clk`` drives both trees, so the paths between the hclk and
the core_clk registers are timed within one clock. The shift constraints
bound each of them to 1 ns without latency, as in functional mode, and cut
their hold check (constraints/shift.sdc, section Crossings). The cut is
safe for this reason. ``scan_mode`` and ``scan_en`` are held at 1 for the
whole of shift. Every scanned flip-flop is an SDFH whose SE pin the scan
stage joins to ``scan_en``, and with SE at 1 its next state is its SI pin,
whatever its D pin holds. No chain crosses between the trees (chain 15
holds the hclk registers alone, which the floorplan and scan check holds),
so every path between the trees ends at a D pin, either of a scanned
flip-flop or of a synchronizer's first stage. The first kind changes no
state in shift. A synchronizer's state reaches other flip-flops only
through their D pins, so it cannot change the shifted data either. The
scan shift simulation of the final netlist (scripts/scan_shift.sh) flushes
a pattern through every chain with ``scan_en`` at 1 and fails on any wrong
bit.

