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
shift, where ``scan_clk`` drives both, the hclk registers would clock about
130 ps (SS) before the mean of the core_clk registers. Seven BUFx2 cells
ahead of the hclk mux's scan-clock input take up most of that difference, so
the AHB outputs meet hold in shift against the mean arrival. Functional mode
does not pass through them.

The ten macro clock pins are taken off the tree before it is built, and the
``decode_early`` registers are moved off it after, so that the builder
balances only the unscheduled registers. Each scheduled group is then
joined by a buffer of its own, as below. The nets between tree buffers are
routed on M5 to M7 with twice the default spacing. The leaf nets keep the
default rule on the same layers.

Schedule
--------

Offsets are measured from the mean clock arrival of the unscheduled
core_clk registers at the slow corner. The reasons for the two groups are
given in the specification (Gorinchem-FLC specification, section Clock
schedule).

================  =========  ===========================================================
group             offset     how it is built
================  =========  ===========================================================
``sram_early``    -120 ps    one SLVT buffer beside each macro's clock pin, fed by an
                             SLVT BUFx24 on the root net: one for the south row beside
                             the root buffer, one for each half of the north row beside
                             the register tree's first buffer
``decode_early``  -50 ps     one buffer for each direction's 21 registers, at their
                             centre, fed from the tree net whose arrival gives the offset
================  =========  ===========================================================

The macros lie up to 230 um of wire from the root at the south edge, and
their clock pins load 25 fF each, so the wire and the pin, not the buffer
stages, set their delay. Their drivers therefore sit on the root net itself,
where they load the register tree with one input each, and each macro's own
buffer drives only the short wire to its pin. The far macro of the north row
(the CRC and sequence macro of the ``dn`` buffer) is only just early
enough this way, at about -103 ps when the tree is built.

The clock tree stage measures each group once its buffer and wire are in
place, and sizes the buffer, or swaps it for a delay cell, until the group
is within 4 ps of its offset. Once every group is in place and legalized,
each buffer is sized again, because the later groups and the strengthened
tap drivers move the earlier ones. The offset is set at SS only, and the FF
offsets follow from the cells' delays, which shrink to about 0.7 of their
SS values.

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

``scripts/check_clocks.tcl`` on the final database of the third full run
(runs/signoff_third.rst), with OpenRCX parasitics. Offsets are midway
between early and late arrivals, insertion is the late arrival with the 5%
derate, and the FF target is the SS offset scaled by the ratio of the
unscheduled means (0.697).

=========================  ===================================  ===================================
figure                     SS                                   FF
=========================  ===================================  ===================================
unscheduled registers      234.0 to 284.1 ps, mean 256.1 ps     153.8 to 207.1 ps, mean 178.4 ps
core_clk skew              50.1 ps                              53.3 ps
core_clk insertion         307.8 ps                             224.4 ps
``sram_early``             -116.0 ps (-120.7 to -111.6),        -75.9 ps (-80.7 to -71.4),
                           target -120                          target -83.6
``decode_early``           -45.1 ps (-47.7 to -42.7),           -34.1 ps (-36.6 to -31.7),
                           target -50                           target -34.8
hclk insertion             103.7 ps, spread 3.8 ps              69.7 ps, spread 3.8 ps
=========================  ===================================  ===================================

The latest ``sram_early`` members are the two CRC and sequence macros at
the east end of each row. This tree came out earlier once routed than its
estimate at the clock tree stage (mean 278.4 ps, latest 299.0 ps there), so
the routed offsets are close to the estimated ones. The second run's tree
had done the opposite, with its latest register moving from 343.6 ps to
395.5 ps with the derate.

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

