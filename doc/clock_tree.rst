Clock tree and skew schedule
============================

Structure
---------

``core_clk`` and ``hclk`` each enter on a south-edge pin and pass their
``flc_clock_mux`` (an SLVT AO21 cell, held at the pin), which selects
``scan_clk`` while ``scan_mode`` is high. An SLVT BUFx16f beside the mux
drives the wire to the tree. The tree builder then makes both trees from SLVT BUFx12
buffers, with clusters of up to 30 registers within 60 um, the wires
estimated on M5,
and the branches behind the configuration clock gates balanced against the
free ones. The mux's select and scan-clock inputs come from the test pins at
the east end of the south edge and are buffered every 100 um, so the
scan-clock edge stays sharp in shift.

The hclk tree is two levels deep and the core_clk tree about eight, so in
shift, where ``scan_clk`` drives both, the hclk registers would clock about
130 ps (SS) before the mean of the core_clk registers. Seven BUFx2 cells
ahead of the hclk mux's scan-clock input take up most of that difference, so
the AHB outputs meet hold in shift against the mean arrival. Functional mode
does not pass through them.

The ten macro clock pins are taken off the tree before it is built, and the
``decode_early`` registers are moved off it after, so that the builder
balances only the unscheduled registers. Each scheduled group is then joined
to the tree by a buffer of its own, as below. The group wires start at taps
near the root, and each tree buffer that drives such a tap is then replaced
by a BUFx24, which takes about 2 ps off every register's arrival. The nets between tree buffers
are routed on M5 to M7 with twice the default spacing. The leaf nets keep
the default rule on the same layers.

Schedule
--------

Offsets are measured from the mean clock arrival of the unscheduled
core_clk registers at the slow corner. The reasons for the two groups are
given in the specification (Gorinchem-FLC specification, section Clock
schedule).

================  =========  ===========================================================
group             offset     how it is built
================  =========  ===========================================================
``sram_early``    -120 ps    one buffer beside each macro's clock pin, fed from the tree
                             net whose arrival gives the offset
``decode_early``  -50 ps     one buffer for each direction's 21 registers, at their
                             centre, fed the same way
================  =========  ===========================================================

The clock tree stage chooses each group's tap from the arrivals at SS,
measures the group once the buffer and its wire are in place, and then
sizes the buffer, or swaps it for a delay cell, until the group is within
4 ps of its offset. The offset is set at SS only, and the FF offsets follow
from the cells' delays, which shrink to about 0.6 of their SS values.

Limits
------

Every register and macro must see the clock at most 350 ps after the edge
at the pin, at every corner. The unscheduled core_clk registers must lie
within 80 ps of each other, and each group must lie within 20 ps of its
offset. The stage writes its own figures from estimated wires to
``7_cts_schedule.rpt``. The ECO stage sizes up the leaf buffers of every
register that arrives later than 340 ps at SS on the routed database, which
keeps the longest branches under the limit. The figures that count are those of
``scripts/check_clocks.tcl`` on the final routed database, with parasitics
extracted from the routing, which ``make signoff_scripts`` runs.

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

