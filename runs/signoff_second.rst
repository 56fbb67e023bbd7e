Second full run to GDS and sign-off
===================================

``make signoff THREADS=8`` ran from a clean clone of commit b6e3b6a, with an
empty ``build/``, in one invocation and without any change to the clone. It
took 8,085 s to the verdict. Against the first full run it carries a denser
power grid (M5 and M6 straps every 5.4 um, M7 every 10.8 um), shift
constraints that bound every path between the two trees, seven buffers
ahead of the hclk mux's scan-clock input, an ECO stage that reads its
parasitics before its constraints and keeps 10 ps of setup in hand, and
synthesis that keeps the state machines' encoding (Yosys ``-nofsm``).

Stages
------

=============  =========  ========  ==========  ===========  ========  =====  ==========
stage          time (s)   WNS SS    TNS SS      hold WNS FF  overflow  DRC    cell area
                          (ps)      (ps)        (ps)                          (um2)
=============  =========  ========  ==========  ===========  ========  =====  ==========
synthesis      78         -         -           -            -         -      -
placement      258        +106.7    0           -13.8        -         -      -
clock tree     612        +35.3     0           +8.7         -         -      9,184
global route   1,444      -24.7     -283.5      +8.7         0         -      9,306
route          1,731      -52.4     -1,086.9    -4.4         -         0      9,306
ECO            1,945      -3.0      -3.0        +12.1        -         0      9,759
=============  =========  ========  ==========  ===========  ========  =====  ==========

Synthesis gave 52,286 cells (sign-off counts 52,276 without buffers and
ties). Global routing needed 29 extra iterations to clear the overflow.
The ECO found the trace FIFO writes 52.4 ps short again and repaired them
with 10 ps in hand, but the full reroute left one of them at -3.0 ps::

    Startpoint: u_regs.trace_enable$_SDFF_PP0_
    Endpoint: u_trace.fifo_q[2214]$_DFFE_PP_
                          331.6  331.6   clock network delay (propagated)
                          280.7 1280.7   clock network delay (propagated)
                                  -3.0   slack (VIOLATED)

``u_regs.trace_enable`` sits behind a configuration clock gate whose branch
the tree builder padded with five delay buffers, and it launches 51 ps
after the FIFO register that captures.

Sign-off
--------

``signoff run signoff/flc.toml`` (signoff 1.6d) ended with::

    SIGNOFF FAIL flc (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, levels, faults

The three hold rows of signoff/pending no longer fail: hold in functional
mode, hold in shift and output hold in shift all pass at every corner.
Most of the other failures have one cause. The clock tree stage named the
nets of the hclk scan-clock delay chain exactly like the chain's buffers
(``-buffer_name hclk_mux_B_delay -net_name hclk_mux_B_delay``). Yosys then
refused the final netlist::

    ERROR: Cannot add cell `\hclk_mux_B_delay8793' because a signal with the same name was already created

so gatesim, equiv, rtl, structure, crossings, power and ir could not run,
and the SPEF reader took the nets' nodes for pins of the buffers::

    fail SS: 6 of 67875 loaded nets have no or partial parasitics (unrouted or open?): hclk_mux_B_delay8797, ...

The scan shift script failed to build its bench for the same reason. The
remaining failures are real:

==============================  ===============================================================
item                            figure and cause
==============================  ===============================================================
slack setup/func/SS             -3.0 ps, trace FIFO write, as above
electrical slew/func/SS         18 pins over the 320 ps limit, worst 365 ps, after the ECO's
                                reroute with 10% of slew margin
clocks port_skew/func           8 port registers 53 to 55 ps from the mean against 50, worst
                                ``u_dn_crc_check.link_state_q[0]``
check_clocks                    insertion 397.6 ps at SS against 350, skew 83.5 ps against
                                80, ``sram_early`` members up to 21 ps from -120 ps
==============================  ===============================================================

The clock tree is the larger problem. Its estimate at the clock tree stage
was the same as in the first run (latest register 343.6 ps at SS in both),
but after routing the latest register arrived 47 ps later than in the first
run. The trunk from the root buffer to the tree's first buffer is 147 um
long, against 132 um before, and its wire alone takes 42.9 ps with 130 ps
of slew at the far end::

    core_clk_root_buffer8783/Y (BUFx16f_ASAP7_75t_SL)   20.6    45.5
    clkbuf_regs_0_core_clk/A (BUFx24_ASAP7_75t_SL)      42.9    88.4   (slew 129.6)

The tree nets run on M5 to M7, which now carry twice as many straps, and
they came out longer and more on M5. The tree must be rebuilt for the new
grid before the insertion, skew and offset limits can be met.

The floorplan stage also sized the outline afresh from the smaller scan
netlist, to 173.124 x 225.180 um, although the outline was fixed at RTL
freeze (173.340 x 225.450 um). Both this run and the ECO run below carry
that smaller die. The floorplan stage now keeps the frozen outline, and
the floorplan check fails on a die that differs from it.

The project's scripts: check_area passed (hold buffers 9.00% of the cell
area, SLVT 4.78%, utilization 52.93%), four_state passed, scan_shift could
not build its bench, and check_clocks failed as above.

ECO runs on the second run's route
----------------------------------

A third clone of commit 7162fb2 ran ``make signoff THREADS=6`` beside the
second run. Its stages up to detailed routing gave the same databases and
figures as the second run. Its ECO stage was stopped twice. The first time,
26 minutes in, so that the stage could pick up the fixes above (commit
2616ef4: slew and setup margins of 20% and 20 ps, nets renamed apart from
instances). The second time, after 65 minutes, because the incremental
global route after the repair had not ended. That ECO also sized up the
clock leaves of every register later than 340 ps at SS, which were 250
on this tree against 40 on the first run's, and the incremental global
route of their clock nets on the strap-laden M5 to M7 did not converge::

    eco: 250 clock leaves drive registers later than 340 ps at SS
    eco: 61675 nets to route again
    (no further output for 40 minutes, FastRouteCore::mazeRouteMSMD)

The step was taken out (commit 6e27ba0), and the ECO stage of that commit
then ran on the second run's clone, where every stage up to detailed
routing is the second run's, with ``make signoff THREADS=8``. The same
incremental global route took under a minute without the leaf sizing.

That ECO (1,952 s) inserted 99 buffers for slew with 20% of margin, resized
70 cells for setup with 20 ps in hand and inserted 6,178 hold buffers. It
renamed the six delay-chain nets, and the reroute was clean::

    eco: setup WNS -52.4 ps at SS, hold WNS 0.2 ps at FF, 25 slew or capacitance violations
    eco: 0 routing violations
    eco: 6 nets renamed apart from instances
    figures: eco setup_wns_ss 10.9 setup_tns_ss 0.0 hold_wns_ff -21.2 hold_tns_ff -21.2 cell_area_um2 9768 hold_buffer_pct 8.82 drc_count 0

Setup now holds 10.9 ps, but one chain link misses hold by 21.2 ps at FF.
Its capturing register's clock arrives 76 ps after the launching one's,
although both sit in ``u_dn_unpack``::

    206.8  clock network delay (propagated)   u_dn_unpack.records_q[28]$_SDFF_PN0_/CLK
    282.9  clock network delay (propagated)   u_dn_unpack.records_q[25]$_SDFF_PN0_/CLK
    -21.2  slack (VIOLATED)

The repair had left every hold path at least 20 ps in hand, so this link
lost 41 ps through the reroute. Its data path is two hold buffers beside
the registers, and the ECO stage takes the wires off every signal net,
clock nets included, so the likely cause is a clock net routed anew. The
run does not show the clock arrivals before the reroute. The ECO should
keep the clock nets' wires.

Sign-off of the ECO run
~~~~~~~~~~~~~~~~~~~~~~~

The views and ``signoff run signoff/flc.toml`` (8 threads) then read that
ECO's final database and ended with::

    SIGNOFF FAIL flc (not signed off): 23 passed; failed: ir, slack, clocks, electrical, record; open: rtl; not applicable: lock, frozen, antenna, levels, faults
    figures: ... power_mw=98.213 period_ns=1 setup_slack_ns=0.010913 hold_slack_ns=-0.021188 ...

The ``ir`` failure is two pending rows that no longer fail: the static drop
is 1.21% (7.6 mV) on VDD and 1.10% (6.9 mV) on VSS at 98.2 mW, against 4.48%
and 4.30% in the first run. Setup, the shift hold and the shift output
hold rows no longer fail either. Structure, equivalence, crossings,
parasitics, power and gate-level simulation pass now that the netlist
reads again.

==============================  ===============================================================
item                            figure and cause
==============================  ===============================================================
slack hold/func, hold/shift     -21.2 ps at FF and -7.7 ps at TT, the chain link above
electrical slew                 5 pins up to 368 ps against 320, after the reroute with 20% of
                                slew margin
clocks port_skew/func           ``u_dn_crc_check.link_state_q[0]`` 52.1 ps from the mean at SS
                                and 50.3 ps at TT, against 50
rtl registers                   ``u_regs.error_stage_q`` differs, because a register in its
                                fan-in (``_90081_``) has no name and no partner in the RTL.
                                The state machines match now
==============================  ===============================================================

The project's scripts on the same database:

==============================  ===============================================================
script                          result
==============================  ===============================================================
scripts/check_clocks.tcl        FAIL: insertion 395.5 ps at SS (late, with OCV), 290.9 ps at
                                FF; skew 83.2 ps at SS, 77.6 ps at FF; sram_early mean
                                -112.9 ps with members -123.3 to -98.1 ps at SS; decode_early
                                -50.3 ps at SS, -33.3 ps at FF
scripts/check_area.tcl          pass: hold buffers 8.99% of cell area, SLVT 4.87% of cells,
                                utilization 52.93%
scripts/scan_shift.sh           pass: 16 chains, 10,659 flops, 769 shift cycles
scripts/four_state.sh           pass
==============================  ===============================================================

signoff/pending lists each miss above with its figure. With that list,
``signoff run signoff/flc.toml --record`` (8 threads, from the project's
checkout at commit 22c0179 on the same build) wrote runs/signoff.csv and
ended with::

    SIGNOFF OPEN flc (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The lock check compared the locked limits and passed there. Not done in this
record: a full run of the latest commit, on the frozen outline, and a clock
tree built for the denser grid.
