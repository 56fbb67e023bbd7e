Integration notes
=================

The block is a hard macro of 173.340 x 225.450 um (fixed at RTL freeze) with its
signal and supply pins on M4 to M7. M8 and M9 are left free for the chip's
grid, and nothing of the block is drawn above M7. You place two copies on
the analyzer chip, one for each probed link. The abstract LEF blocks M1 to
M7 over the whole outline, so the chip routes across the block on M8 and
M9 only.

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
chip's process and thermal monitor, and the abstract carries that blockage.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other
and enter on their own pins. Each feeds a clock mux at the root of its tree,
which selects ``scan_clk`` while ``scan_mode`` is high. The port budgets
count from the mean clock arrival at the block's registers. The SDC takes
the register nearest that mean as its reference pin, so you time the
budgets from that register's arrival. The chip's tree should deliver
``core_clk`` to the pin early enough that the block's registers, which sit
this much after the pin, line up with the chip's own. The figures below
are from the signed-off database of commit b00e2b6.

==========  ======  ==========================  ==============================
clock       corner  mean register arrival (ps)  reference register, early to
                                                late (ps)
==========  ======  ==========================  ==============================
core_clk    SS      272.4                       262.0 to 282.8
core_clk    FF      190.3                       183.9 to 196.7
hclk        SS      93.0                        89.3 to 96.8
hclk        FF      62.4                        60.5 to 64.4
scan_clk    SS      364.6                       352.6 to 376.6
scan_clk    FF      250.4                       243.8 to 256.9
==========  ======  ==========================  ==============================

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
``core_rst_n`` low for at least 32 core_clk cycles and 8 hclk cycles, and
``hresetn`` for at least 8 hclk cycles (Gorinchem-FLC specification, section Clocks, resets and
crossings). ``scan_mode`` and ``scan_en`` are static in each mode and must be
low in functional operation.

Scan chains
-----------

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14
hold the core_clk registers, 704 or 705 flops each, and chain 15 holds the
94 hclk registers, so that no chain crosses between the trees. The two
stages of each synchronizer are left out of the chains. Every scan flop is
an SDFHx1, which has only an inverted output, so each flop inverts the bit
that it passes on. The netlist of ``make views`` gives the order and the
inversions.

To shift, set ``scan_mode`` to 1, which puts ``scan_clk`` on both trees,
hold ``scan_en`` at 1 and both resets high, and clock ``scan_clk`` at up to
100 MHz. The tester drives ``scan_in`` and strobes ``scan_out`` with 4 ns of
the 10 ns period on each side, counted from the ``scan_clk`` arrivals above.
Only shift is timed. No capture mode is signed off, and no test patterns
are delivered. scripts/scan_shift.sh flushes a pattern through every chain
of the final netlist.

Power
-----

VDD and VSS are M7 straps 0.544 um wide, one pair every 10.8 um across the
block. The block expects the chip's M8 straps to cross them every 10.8 um
for each net, at the feed points that signoff/flc.sources.toml lists (one
at each crossing of an M8 strap and an M7 strap of the same net). Each VDD
strap then carries about 10 mA (100 mW at 0.63 V spread over sixteen
straps).

The hand-off sheet's limit of 2% of the supply for each rail is shared
between the levels, since their drops add. The block's own grid, fed at
those crossings, drops 1.36% on VDD and 1.37% on VSS at the slow corner,
which leaves the chip's grid above M7 the rest of the chip's budget at
each crossing. Sign-off solves that drop from the power of the bench's
sustained workload (the ``workload`` run, both directions at one flit a
cycle) on the final netlist with extracted parasitics, 96.4 mW at SS, of
which the ten macros take 35 mW as the hand-off sheet states (4 mW for
each 256x128 macro and 1.5 mW for each 256x32 macro). The Power grid
document gives the derivation.

Views
-----

``make views`` writes the hand-off views from the final routed database
into build/flc_1_2_2/views/ (build/flc/views/ for release 1.2): the GDS, an abstract LEF, the timing models below,
the netlist, one SPEF and the SDC of both modes. The kit's extraction rules
have a single corner, so the one SPEF serves SS, TT and FF.

==================================================  ==========  ==========  ===============
files                                               mode        corners     clocks
==================================================  ==========  ==========  ===============
``flc_top_ss.lib``, ``flc_top_tt.lib``,             functional  SS, TT, FF  core_clk, hclk
``flc_top_ff.lib``
``flc_top_shift_ss.lib``, ``flc_top_shift_ff.lib``  scan shift  SS, FF      scan_clk
==================================================  ==========  ==========  ===============

Each model is written in an OpenROAD session with only its own corner
loaded, from the mode's SDC without driving cells and output loads. Every
input has setup and hold arcs to the clock that captures it, and every
output has a clock-to-output arc whose table spans the load on the pin.
The arcs contain the block's clock tree, so you time the block with
propagated clocks. The functional models are written with ``scan_mode`` at
0, and ``scan_en`` is timed as a core_clk input. The shift models are
written with ``scan_mode`` and ``scan_en`` at 1 and have no arcs from
either pin, nor any on ``core_clk`` and ``hclk``, whose muxes select
``scan_clk``.

The arcs do not contain the 5% OCV derates, the clock uncertainty, the
input drivers or the earliest clock-to-output time: each output arc is the
latest one. On the database of commit b00e2b6 the block therefore looked
up to 46 ps better on setup at SS and 23 ps better on hold at FF through
the models than in its own sign-off in functional mode, and 54 ps and 29 ps
better in shift. Budget that margin at the boundary, or time the block flat
from the delivered netlist and SPEF, as sign-off does.

To time scan shift at the chip, read ``flc_top_shift_ss.lib`` for setup and
``flc_top_shift_ff.lib`` for hold, bring the chip's scan clock to
``scan_clk`` and propagate it, and set ``scan_mode`` and ``scan_en`` to 1 at
the block by case analysis. Chain hold at FF is the tight case.

``make views`` then checks the views (scripts/check_views.tcl). A wrapper
that holds the block as its Liberty model and abstract is timed at the
block's port budgets, counted from the reference register's arrivals, and
compared, port group by port group, with the flat database timed with its
SPEF without derates: setup at SS and hold at FF, in both modes. Each
group must agree within 5 ps. Three things are left between the two. The
model's clock port is characterized with a step input, which makes the
clock mux about 2.3 ps faster at SS than behind the BUFx4 driver, the port
wire is lumped into the pin capacitance, and the check arcs are scalar in
the input slew. The largest difference on the signed-off models is 4.2 ps.
On the database of commit 502d15d, a model of the wrong corner was 66 to
173 ps off and a model with the output load counted twice about 10 ps off,
so 5 ps catches both and stays above the residue. The same script reads the abstract LEF back and fails on
a pin off its edge or layer, anything on M8 or M9, or a missing M1 to M3
blockage over the keep-out. The macros' timing rests on the fakeram views,
which exist only at the typical corner, so figures that depend on them are
estimates.

Worst paths
-----------

scripts/worst_paths.tcl gives the worst path of each class on the final
routed database, with the routing extracted, setup at SS and hold at FF, in
functional mode and for the chain links also in shift. The table is from
the signed-off database of commit b00e2b6. The SRAM compare and the mirror
loop are the hand-off sheet's named risks. The mailbox crossings are
bounded by set_max_delay, so their slack is against that bound, and the
constraints cut their hold check.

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

Release 1.1.1
-------------

Release 1.1.1 keeps the 1.0 outline, pins, pin order, clock tree and power
grid, so you place and connect it as 1.0. At its commit (fb94625), its
views are in ``build/flc_eco/views/`` after ``make eco_views``, which runs
the same view check on them. The mean register arrivals of the clean run of commit
fb94625 match 1.0's within 0.1 ps, so the reference arrivals above hold.
Only the counters change for software: a read clears, and ``ID`` reads
0x464C4302 (the Gorinchem-FLC interface, section Register map). The 1.1
candidate (commit 9ad1abd) has the same function and views of the same
form, but is not signed off.

Release 1.2
-----------

Release 1.2 keeps the 1.0 outline, pins, pin order, macro places and power
grid, so you place and connect it as 1.0. Its function is that of 1.1.1.

The flit port registers are clocked about 30 ps before the mean register
arrival at SS and about 21 ps before it at FF (the ``ingress_early`` group
in doc/clock_tree.rst). The flit inputs' budgets still count from the mean
arrival, through the same reference register, and the group moves that
mean by about 2 ps. At the pins you see the group in the timing models:
each flit input's setup arc is longer and its hold arc shorter than in 1.0
by about the group's offset, because the models are written from the
routed database with its clock tree. Nothing changes for the chip's tree,
which delivers ``core_clk`` to the pin as before.

The views carry two additions. The spare-cell list ``flc_top.spares.csv``
names each spare cell with its master and place, for a metal-only change,
and the abstract and the GDS hold the spare cells as placed cells.

Release 1.2.2
-------------

Release 1.2.2 keeps the 1.0 outline, pins, pin order, macro places and
power grid, and the clock schedule of 1.2, so you place and connect it as
1.2. It is a layout of its own, so its timing models and reference
arrivals are those of its views in ``build/flc_1_2_2/views/``, which
``make signoff`` writes and checks. In the sign-off at commit 75ff25a the
view check passed, with the core_clk mean register arrival at 271.8 ps at
SS (reference register ``u_trace.trace_data[97]``) and the hclk mean at
90.8 ps.

For software, ``DEBUG`` at 0x018 holds ``PEEK``, and ``ID`` reads
0x464C4303 (the Gorinchem-FLC interface, section Register map). A debugger
that sets ``PEEK`` can show the counters without clearing them, and must
clear it before the firmware collects counts again. A transfer to an
address with no register ends in ERROR also when a core reset meets it.
Hold ``core_rst_n`` low for 8 hclk cycles as well as 32 core_clk cycles if
``hclk`` runs below 400 MHz (section Clocks and resets above).

Release 1.2.1, the metal-only change of 1.2 with the same function but for
the core reset, was not signed off and has no views of its own.
