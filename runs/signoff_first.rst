First full run to GDS and sign-off
==================================

``make signoff THREADS=8`` ran from a clean clone of commit 6a61e04, with an
empty ``build/``, on the frozen RTL. Two later commits were pulled into that
clone while it ran, so the record states which stage read what:

=========================  ==================================================================
stages                     scripts
=========================  ==================================================================
synthesis to route         commit 6a61e04
ECO                        commit ccd8228 (pulled during detailed routing): hold repaired
                           with 20 ps in hand instead of 10
finish, GDS, views,        commit 33c01ee: fillers of both threshold flavours (the first
sign-off                   invocation stopped at the finish stage on DPL-0050), a GDS file
                           name that KLayout can read, the GDS among the views. The clock
                           tree script was kept at its 6a61e04 content, which differs from
                           33c01ee in comments only, so that the second invocation of
                           ``make signoff`` went on from the finish stage
=========================  ==================================================================

The first invocation ran 6,726 s, through the ECO stage, and stopped at
the finish stage. The second ran 2,161 s, from the finish stage through
the views, the sign-off and the project's scripts, and ended with exit
status 2, because both the sign-off and the clock script failed.

Stages
------

=============  =========  ========  ==========  ===========  ========  =====  ==========
stage          time (s)   WNS SS    TNS SS      hold WNS FF  overflow  DRC    cell area
                          (ps)      (ps)        (ps)                          (um2)
=============  =========  ========  ==========  ===========  ========  =====  ==========
synthesis      85         -         -           -            -         -      -
placement      430        +43.8     0           -14.2        -         -      8,314
clock tree     869        +0.6      0           +9.9         -         -      9,206
global route   1,294      -25.2     -100.4      +10.0        0         -      9,301
route          1,879      -74.7     -967.0      +0.9         -         0      9,301
ECO            2,019      -2.3      -3.6        +16.7        -         0      9,741
=============  =========  ========  ==========  ===========  ========  =====  ==========

Synthesis gave 52,591 standard cells and the ten macros. The outline from
the scan netlist at 53% is 173.340 x 225.450 um.

Global routing needed 38 extra iterations before the overflow was gone, and
the repair after it took setup from -196.9 ps to -25.2 ps. Detailed routing
made the trace selection paths longer than their global routes, and setup
fell to -74.7 ps on 38 endpoints, all writes into the trace FIFO::

    Startpoint: u_regs.trace_enable$_SDFF_PP0_
    Endpoint: u_trace.fifo_q[544]$_DFFE_PP_
         9   19.5   30.2  119.1 1211.2 v wire12384/Y (BUFx12f_ASAP7_75t_L)
                               -74.7   slack (VIOLATED)

The ECO stage repaired setup to 0 ps by resizing 20 cells, and inserted
6,015 hold buffers for the 20 ps hold margin before routing every signal
net again. The route came out clean, with setup at -2.3 ps on extracted
parasitics, and hold buffers at 8.25% of the cell area::

    eco: setup WNS -74.7 ps at SS, hold WNS 0.9 ps at FF, 0 slew or capacitance violations
    eco: 61151 nets to route again
    eco: 0 routing violations
    figures: eco setup_wns_ss -2.3 setup_tns_ss -3.6 hold_wns_ff 16.7 hold_tns_ff 0.0 cell_area_um2 9741 hold_buffer_pct 8.25 drc_count 0

Sign-off
--------

``signoff run signoff/flc.toml`` (signoff 1.6d, 8 threads) read the final
database and GDS and ended with::

    SIGNOFF FAIL flc (not signed off): 24 passed; failed: rtl, ir, slack, clocks, record; not applicable: lock, frozen, antenna, levels, faults
    figures: bench_flits_per_kcycle=2001 ... synth_cells=52591 die_area_um2=39080 core_area_um2=38247 cell_area_um2=9560.6 wire_length_um=7.2318e+05 power_mw=97.734 period_ns=1 setup_slack_ns=-0.002286 hold_slack_ns=-0.059396

Equivalence, gate-level simulation on the synthesized and final netlists
(24 runs), crossings, DRC, LVS (the macros as black boxes, and no device
extraction in this kit), routing, grid, power, electrical, constraints and
exceptions passed. The lock check found no locked folder beside the clone
and compared nothing. The failures:

==============================  ===============================================================
item                            figure and cause
==============================  ===============================================================
slack setup/func/SS             -2.3 ps on 3 trace FIFO endpoints, left by the ECO's reroute
slack hold/func/FF              -3.1 ps on 4 chain heads into the trace FIFO, likewise
slack hold/shift                -59.4 ps at FF, mailbox address into ``_90711_``, a core
                                register that the shift constraints' crossing exceptions miss
slack output_hold/shift         -48.2 ps at FF on 34 hclk-side outputs against the mean
                                scan_clk arrival
ir drop/VDD, drop/VSS           4.48% and 4.30% against 2%, at (35.8, 171.5) um
rtl registers                   82 registers of the AHB slave and the mailbox's hclk side not
                                matched, because synthesis re-encodes the slave's state machine
clocks port_skew/func/SS        the ``decode_early`` registers, 52.1 ps early, count as port
                                registers through the scan enable
record                          runs/signoff.csv did not exist yet
==============================  ===============================================================

The project's own scripts read the same final database:

==============================  ===============================================================
script                          result
==============================  ===============================================================
scripts/check_clocks.tcl        FAIL: insertion 350.8 ps at SS (late, with OCV) against 350;
                                skew 55.3 ps at SS and 53.1 ps at FF; sram_early -121.0 ps and
                                decode_early -47.2 ps at SS, -82.0 ps and -32.2 ps at FF
scripts/check_area.tcl          pass: hold buffers 8.40% of cell area, SLVT 4.76% of cells,
                                utilization 52.95%
scripts/scan_shift.sh           pass: 16 chains, 10,661 flops
scripts/four_state.sh           pass
==============================  ===============================================================

The shift SDC sets no ``-clock_path`` slew limit, so no clock slew script
ran.

Recorded rerun
--------------

The sign-off ran again on the same build, with commit c954c79 pulled into
the clone: signoff/pending lists the misses above, and a ``[[timing.offset]]``
entry names the ``decode_early`` registers, which are scheduled early and
count as port registers only through the static scan enable. ``signoff run
signoff/flc.toml --record`` (6 threads) then wrote runs/signoff.csv and
ended with::

    PASS  clocks       13 of 13 items passed, 948 s
    SIGNOFF OPEN flc (not signed off): 25 passed; open: rtl, ir, slack; not applicable: lock, frozen, antenna, levels, faults, record

Not run in this record: a single uninterrupted ``make signoff`` from a clean
checkout of one commit, and a second ECO round for the last setup and hold
misses.

