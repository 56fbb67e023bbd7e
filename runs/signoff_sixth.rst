Sixth full run: the macro schedule and the hold buffers at their causes
=======================================================================

The fifth full run signed off at commit 502d15d (runs/signoff_fifth.rst),
but some of its margins rested on things that no script planned: the
latest ``sram_early`` member was 16.2 ps late of its scaled offset at FF,
with the register tree's head buffers swapped to LVT to get there, and
hold buffers took 8.86% of the cell area, nearly one for each scan flop.
This run fixes both at their causes, makes the ECO's incremental global
route judge congestion as the global-route stage does, and adds the
worst-path table, the mutant proofs, the layout pictures and the shift
timing models. The flow changes were first tried from the fifth run's
placement (commit 434e63e), which found a fault in the new chain order,
and the fixed flow (commit b00e2b6) was then run from a clean clone.

Macro clock schedule
--------------------

On the fifth run's final database the clock path to each macro, early
arrivals from signoff's extraction, split as below (ps). The common part is
the clock mux and the root buffer, 47.3 ps at SS and 28.7 ps at FF.

==========================  ===============================  ===============================
stage                       north row (dn slot 0), SS / FF    south row (up slot 0), SS / FF
==========================  ===============================  ===============================
row driver (BUFx24)         72.4 / 61.9                      26.6 / 17.9
macro buffer (BUFx12f)      40.7 / 29.3                      95.3 / 82.5
wire to the clock pin       3.8 / 3.7                        3.7 / 3.6
==========================  ===============================  ===============================

The stage that drives the long wire keeps 0.82 to 0.86 of its SS delay at
FF, where the register tree's mean keeps 0.70: the kit's extraction rules
have one corner, so the wire's RC is the same at FF, and only the cells
speed up. In the south row, the driver beside the root buffer fed the five
macro buffers over about 200 um of branching wire, so each macro buffer's
input wire set most of its delay. That row's members were the latest at FF.

Tried at the clock tree stage, on estimated wires, from the fifth run's
placement (errors against the offset at SS and at the scaled offset at FF,
after the stage's own sizing):

==============================================  =============================================
structure                                       result when the tree was built
==============================================  =============================================
repeater among the macros of every row          north-east macros 25 ps late at both corners,
                                                one stage too many
repeater in the south row only                  north-east +13 / +19 ps, north-west up to
                                                +10 ps at FF, south +7 ps at SS to -9 ps at FF
north-east driver among its macros, on a        north-east within 14 ps, but the registers
branch of the root net, south repeater          later and the south row 11 to 20 ps early;
                                                slowed by a BUFx2, +7 ps at SS and -13 at FF
north-east branch, no south repeater            south row 24 to 37 ps early
==============================================  =============================================

The second structure was kept. Each group's tap and cell are now chosen
on the mean of its SS and FF errors, so that the corners are left equally
far from the schedule. The stage's estimates did not predict the routed
members well (the fifth run's members moved by up to 10 ps from the tree
to the route), so the ECO stage now finishes the schedule on the extracted
wires: it swaps the head buffers of the register tree while the members'
errors lie more than 2 ps late of centre, then sizes each member's buffer
that is more than 5 ps off at either corner. On the trial route::

    eco: sram_early members centred +5.7 ps from their offsets
    eco: clkbuf_regs_0_core_clk from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
    eco: sram_early members centred +2.9 ps from their offsets
    eco: clkbuf_0_core_clock_regs from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
    eco: worst sram_early member 10.8 ps from its offset
    eco: u_dn_shadow_buffer_u_crc_seq_sram_early_buffer BUFx12f_ASAP7_75t_SL, SS +1.6 ps, FF +10.8 ps from the offset
    eco: u_dn_shadow_buffer_u_crc_seq_sram_early_buffer as BUFx16f_ASAP7_75t_SL, SS +3.1 ps, FF +12.5 ps
    eco: u_up_shadow_buffer_u_crc_seq_sram_early_buffer BUFx12f_ASAP7_75t_SL, SS -5.8 ps, FF -4.8 ps from the offset
    eco: u_up_shadow_buffer_u_crc_seq_sram_early_buffer as BUFx10_ASAP7_75t_SL, SS +0.1 ps, FF -2.2 ps

The head-of-tree swap is therefore still needed, now to centre the members
rather than to pull the late ones in. The far north-east macro (the dn CRC
and sequence macro) stays the latest at FF, because no buffer size brings
its wire-heavy path earlier at FF without making it later at SS.

Hold buffers
------------

``scripts/check_area.tcl`` now reports the hold buffers of the final
database by the class of path that they serve. On the fifth run:

===============================  ======  =========
class                            cells   share (%)
===============================  ======  =========
chain link within one leaf       3,632   2.79
chain link between leaves        3,092   2.78
input port, flit                 2,544   2.67
functional, shadow_buffer        568     0.49
other                            145     0.13
total                            9,981   8.86
===============================  ======  =========

With every hold buffer taken out of that database and the wires estimated,
the links within one leaf had 10 to 60 ps of hold at FF with the 10 ps
uncertainty, so none needed a buffer. They got one because the first ECO
round repaired hold with 10 ps more than the stages' 10 ps margin (5,636
buffers in that round alone). The links between leaves had launch and
capture clocks up to 55 ps apart, and 329 of them were negative, because
the chains were stitched after global placement, before the tree, and half
their 10,643 links joined flops on different leaf nets. The clock tree
stage now orders each chain by leaf after the schedule, and both ECO
rounds repair hold at the stages' margin.

The flit inputs keep their buffers. Their minimum input delay is 0 ps from
the mean register arrival, and the flit port registers are the latest clock
pins of the tree (up to 20 ps after the mean at SS and 28 ps at FF in the
fifth run), so each flit input needs 30 to 40 ps of delay at FF. Moving
those registers' leaves earlier would take the same time from the paths
behind them, and was not tried.

Trial on the fifth run's placement
----------------------------------

The flow of commit 434e63e ran from the fifth run's placement in that run's
clone (``make eco`` and then ``make views``, ``signoff run`` and the
project's scripts), with 8 threads:

=============  =========  ========  ==========  ===========  ========  =====  ==========
stage          time (s)   WNS SS    TNS SS      hold WNS FF  overflow  DRC    cell area
                          (ps)      (ps)        (ps)                          (um2)
=============  =========  ========  ==========  ===========  ========  =====  ==========
clock tree     1,101      +17.6     0           +9.8         -         -      9,082
global route   1,197      +3.6      0           +2.8         0         -      9,184
route          2,002      -49.6     -49.6       -7.0         -         0      9,184
ECO round 1    2,005      -9.0      -59.3       +9.4         -         0      9,209
ECO round 2    926        +17.6     0           +10.1        -         0      9,209
=============  =========  ========  ==========  ===========  ========  =====  ==========

Hold buffers came to 3,018 cells, 3.31% of the cell area (2,517 of them on
flit inputs, 109 on chain links), and the ``sram_early`` members lay
-5.7 to +9.1 ps from their offset at SS and -7.8 to +11.7 ps at FF. The
view check passed. Sign-off failed::

    SIGNOFF FAIL flc (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, electrical, record

    equiv  registers: 31 of 10671 registers' next states differ from the synthesised netlist: u_dn_shadow_buffer.mismatch_q, ...
    equiv  macros: 1 of 1198 macro inputs differ from the synthesised netlist: u_dn_shadow_buffer.u_slot3.u_macro/wd_in[32]
    electrical  slew/func/SS: 13 pins over; worst wire12526/A 0.4107 ns (at most 0.32)

The chain order had moved the input of the buffer on each chain's last
output net that leads to scan_out. Where that buffer also fed logic, the
logic took the new last flop's value instead of its own register's, which
the gate-level bench saw as wrong trace words and trigger pins. ``power``
and ``ir`` failed with it, since the workload did not run. Taking the
leaves strictly by arrival had also sent links across each chain's region:
the route had 725,830 um of wire against 696,710 um in the fifth run, the
long links cost setup at route (-49.6 ps on a mailbox register whose output
net now also ran to a far scan input), and 13 pins were over the slew
limit after the ECO.

Commit b00e2b6 keeps each chain's last flop last, takes as the next leaf
the nearest of those within 5 ps of the latest arrival left, so a link
between leaves is captured at most 5 ps after it launches, and stops the
stage if any pin other than a scan input has moved. A test of that guard
on the placed database, with one pin moved by hand, stopped with::

    Error: ordering the chains changed the pins of net _00301_

Clean run
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit b00e2b6 with an empty ``build/`` and ``HOME``, and ended with::

    SIGNOFF PASS flc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The project's scripts (clocks and schedule, area and hold buffers, scan
shift, four-state, worst paths) and the view check ran in the same
``make signoff``; their results are in the README's targets table.

=============  =========  ========  ==========  ===========  ========  =====  ==========
stage          time (s)   WNS SS    TNS SS      hold WNS FF  overflow  DRC    cell area
                          (ps)      (ps)        (ps)                          (um2)
=============  =========  ========  ==========  ===========  ========  =====  ==========
clock tree         1,080     +33.4         0.0         +9.8         -      -       9,091
global route         411      +4.8         0.0         +9.8         0      -       9,146
route              1,722      -9.9        -9.9         -0.3         -      0       9,146
ECO round 1        1,804     +21.2         0.0         +9.6         -      0       9,161
ECO round 2          773     +24.0         0.0        +10.1         -      0       9,161
finish               214     +11.1         0.0         +8.9         -      0       9,161
=============  =========  ========  ==========  ===========  ========  =====  ==========

Before and after, from sign-off and the project's scripts:

======================================  ===================  ==================
figure                                  fifth run (502d15d)  this run (b00e2b6)
======================================  ===================  ==================
setup, func at SS                       +31.4 ps             +23.4 ps
hold at FF, func and shift              +10.7 / +10.1 ps     +9.9 / +2.9 ps
hold buffers                            9,981, 8.86%         3,082, 3.41%
hold buffers on chain links             6,724                241
hold buffers on flit inputs             2,544                2,500
``sram_early`` members from offset, SS  -5.3 to +7.0 ps      -4.4 to +16.3 ps
``sram_early`` members from offset, FF  +3.7 to +16.2 ps     -4.4 to +13.7 ps
head buffers swapped to LVT             2                    2
core_clk insertion at SS                320.1 ps             321.1 ps
core_clk skew at SS                     52.7 ps              55.8 ps
cell area (sign-off)                    9,506 um2            8,981 um2
wire                                    698,299 um           694,843 um
======================================  ===================  ==================

The ECO's schedule lines::

    eco: sram_early members centred +10.6 ps from their offsets
    eco: clkbuf_regs_0_core_clk from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
    eco: sram_early members centred +6.7 ps from their offsets
    eco: clkbuf_0_core_clock_regs from BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
    eco: worst sram_early member 13.5 ps from its offset
    eco round 1: setup WNS -10.0 ps at SS, hold WNS -0.3 ps at FF, 5 slew or capacitance violations
    eco: sram_early members centred +6.1 ps from their offsets
    eco: sram_early members centred +6.1 ps from their offsets
    eco: worst sram_early member 16.7 ps from its offset
    eco round 2: setup WNS 24.0 ps at SS, hold WNS 9.6 ps at FF, 0 slew or capacitance violations

Hold buffers of the final database by class (scripts/check_area.tcl)::

    chain link between leaves                   225     21.0 um2   0.23%
    chain link within one leaf                   16      1.2 um2   0.01%
    functional, crc_check                        14      1.4 um2   0.02%
    functional, regs                              4      0.4 um2   0.00%
    functional, retry_mirror                     13      1.3 um2   0.01%
    functional, shadow_buffer                   276     27.0 um2   0.30%
    functional, top                               3      0.3 um2   0.00%
    functional, trace                             7      0.7 um2   0.01%
    functional, trigger                          16      1.6 um2   0.02%
    functional, unpack                            2      0.2 um2   0.00%
    input port, flit                           2500    250.9 um2   2.79%
    input port, scan                              6      0.4 um2   0.00%

The ECO's centring ran out of single-load head buffers with the members
still 6.1 ps late of centre, and its size trim left the up row's slot 0
macro 16.7 ps late at SS: it steps one way along a list that is not in
order of delay (BUFx5 came later than BUFx4f there) and stops at the
first size that does not help. The macro schedule is therefore not fixed
at its cause, and stays open in the README.

The wire came to 694,843 um, against 698,299 um in the fifth run and
729,617 um in the trial.

Worst paths of the final database by class (scripts/worst_paths.tcl),
setup at SS and hold at FF, in functional mode and for the chain links also
in shift:

=============================  ============  ==========  =======================================================================  =======================================================================
class                          check         slack (ps)  startpoint                                                               endpoint
=============================  ============  ==========  =======================================================================  =======================================================================
flit ports to port registers   SS setup      214.9       ``up_flit[421]``                                                         ``u_up_ingress.flit_q[421]$_DFF_P_/D``
flit ports to port registers   FF hold       12.1        ``up_flit[47]``                                                          ``u_up_ingress.flit_q[47]$_DFF_P_/D``
CRC registers to retry mirror  SS setup      217.8       ``u_up_crc_check.decode_early_request_q[1]$_DFFE_PP_/QN``                ``u_retry_mirror.requested_q[0]$_SDFFE_PP0P_/D``
CRC registers to retry mirror  FF hold       11.4        ``u_up_crc_check.decode_early_subtype_q[0]$_DFFE_PP_/QN``                ``u_retry_mirror.up_retry_error_q$_SDFF_PP0_/D``
SRAM read to compare capture   SS setup      172.7       ``u_up_shadow_buffer.u_slot0.u_macro/rd_out[16]``                        ``u_up_shadow_buffer.mismatch_q$_SDFF_PP0_/D``
SRAM read to compare capture   FF hold       174.7       ``u_dn_shadow_buffer.u_slot1.u_macro/rd_out[75]``                        ``u_dn_shadow_buffer.mismatch_q$_SDFF_PP0_/D``
write buses to macros          SS setup      353.8       ``u_up_shadow_buffer.port_slots_q[404]$_DFF_P_/QN``                      ``u_up_shadow_buffer.u_slot3.u_macro/wd_in[20]``
write buses to macros          FF hold       47.4        ``u_dn_shadow_buffer.port_slots_q[31]$_DFF_P_/QN``                       ``u_dn_shadow_buffer.u_slot0.u_macro/wd_in[31]``
trace and trigger outputs      SS setup      220.7       ``u_trigger.trig_out_q[0]$_SDFF_PP0_/QN``                                ``trig_out[0]``
trace and trigger outputs      FF hold       37.3        ``u_trace.trace_data[155]$_DFFE_PP_/QN``                                 ``trace_data[155]``
trace_ready input              SS setup      23.4        ``trace_ready``                                                          ``u_trace.trace_data[37]$_DFFE_PP_/D``
trace_ready input              FF hold       9.9         ``trace_ready``                                                          ``u_trace.trace_tag[0]$_DFFE_PP_/D``
AHB-Lite                       SS setup      1014.7      ``hsize[1]``                                                             ``u_ahb_slave.hresp$_DFF_P_/D``
AHB-Lite                       FF hold       10.4        ``u_core_reset_state_sync.stage1_q$_DFF_P_/QN``                          ``u_core_reset_state_sync.q$_DFF_P_/D``
mailbox crossings              SS max delay  680.4       ``u_regs.error_q$_SDFFE_PP0P_/QN``                                       ``u_ahb_slave.hresp$_DFF_P_/D``
mailbox crossings              FF hold       cut         no hold check                                                            82 endpoints
chain links                    SS setup      588.7       ``g_comparator[5].g_up.u_comparator.g_value[2].match_q[9]$_DFF_P_/QN``   ``u_up_shadow_buffer.port_slots_q[129]$_DFF_P_/SI``
chain links                    FF hold       10.1        ``g_comparator[6].g_up.u_comparator.g_value[1].match_q[25]$_DFF_P_/QN``  ``g_comparator[6].g_up.u_comparator.g_value[0].match_q[25]$_DFF_P_/SI``
chain links (shift)            FF hold       10.1        ``u_up_shadow_buffer.entry_valid_q[69]$_SDFFE_PP0P_/QN``                 ``u_up_shadow_buffer.entry_valid_q[71]$_SDFFE_PP0P_/SI``
=============================  ============  ==========  =======================================================================  =======================================================================


What was not checked
--------------------

The two mutant proofs cover functional mode with 2 to 3 core_clk cycles
per hclk cycle, from the first release of both resets (formal/formal.mk).
The worst-path classes do not cover the reset synchronizer crossing, the
``scan_en`` paths to the hclk registers or the scan ports in functional
mode. The timing models carry no OCV, as the integration notes say.
