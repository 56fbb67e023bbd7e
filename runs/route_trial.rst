Trial route and the fixes it called for
=======================================

The clock tree, global route and detailed route ran on the placement of the
RTL of commit d4f2348 (``build/pnr``, 8 threads), with the clock tree stage
of commit 826441f. It was the first database to reach detailed routing, and
the later stages were tried on it before the full run.

Detailed route
--------------

The router finished clean in 1,944 s::

    figures: grt setup_wns_ss -32.5 setup_tns_ss -1940.1 hold_wns_ff 10.0 hold_tns_ff 0.0 cell_area_um2 9124 hold_buffer_pct 3.95 overflow 0
    figures: route setup_wns_ss -21.4 setup_tns_ss -570.4 hold_wns_ff 3.6 hold_tns_ff 0.0 cell_area_um2 9124 hold_buffer_pct 3.95 drc_count 0

Setup improved by 11 ps from global to detailed route. Every path under
zero began at ``scan_en`` and ended at a scan enable, the worst (-21.4 ps)
on chain 15 in the hclk domain::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_ahb_slave.hrdata[31]$_SDFFE_PP0P_
                          200.0  554.2 v input external delay
                                 941.3   data arrival time
                         1000.0 1000.0   max_delay
                                 920.0   data required time

The input delay counts the mean core_clk latency (354 ps), while the
crossing bound, which ignores clock latency, gave the hclk register none.
scan_en is no crossing, so the functional constraints now bound it to the
hclk registers at 1 ns with the latency counted (commit 7bdc9f7).

The routed database also had 255 pins over the kit's 320 ps slew limit, up
to 404 ps, on nets that detailed routing made longer than their global
routes. Global-route repair now keeps 20% of slew and capacitance in hand
(commit 24bd8a3).

ECO stage
---------

The ECO stage failed three times on this database, each time for a reason
of the tool:

==================================================  ==============================================
failure                                             fix
==================================================  ==============================================
crash in ``CheckFanouts::check`` when the fanout    fanout is not counted. The kit sets no fanout
violations were counted on extracted parasitics     limit, and sign-off checks fanout itself
detailed route crashed on 7,595 nets with           the stage reads the route stage's SPEF. The
``checkConnectivity break``: extraction in the      extraction had dropped the router's patches
same session had dropped the router's patches       from the database in memory
``DRT-1231`` (no access point) on                   wires are taken off the nets of every cell
``u_up_shadow_buffer.entry_valid_q[212]/SE``,       within 2 um of a new or changed cell, and
a pin of an unchanged cell beside a new one         all signal wires if the router still stops
==================================================  ==============================================

Global route of the current placement
-------------------------------------

On the placement of the current RTL, global routing had not converged after
two rounds of 50 extra iterations. A congestion report after three
iterations showed single global-routing cells with up to 200 routes on 24
tracks, each beside a comparator's clock gates, where the clock trunk rule
(double spacing) had been given to the gated branches::

    srcs: net:g_comparator\[4\].g_up.u_comparator.g_word\[0\].u_gate.gated_clk
    comment: capacity:17 usage:200 overflow:183

===========================================  ===================
trunk rule on                                overflow after three
                                             iterations
===========================================  ===================
every non-leaf clock net (225 nets)          one cell at 183
every net but the gate outputs (149)         one cell at 186
nets above the clock gates only (73)         123 cells at 1
no net                                       157 cells at 1
===========================================  ===================

The rule is now given only to the nets from each root down to the clock
gates and the leaf buffers (commit a2e5e92).
