Clock tree and ECO trials after the second full run
===================================================

The second full run missed the insertion delay, the skew and the
``sram_early`` members, and left one hold miss and five slew misses after
its ECO (runs/signoff_second.rst). These trials looked for the causes. None
of them is a full run: each ran one or two stages from a saved database,
with the scripts of commit b4247cc changed as described, and their figures
are estimates of the stage that ran.

ECO on the second run's route
-----------------------------

The ECO stage was run again on the second run's ``9_route.odb``, with every
unchanged cell locked during legalization and the wires of the unchanged
clock nets kept. Its first round inserted 6,178 hold buffers (hold margin
20 ps), routed the data nets again without a violation, and then read::

    figures: eco setup_wns_ss 16.4 setup_tns_ss 0.0 hold_wns_ff -24.1 hold_tns_ff -24.1 ... drc_count 0

The five slew misses were gone: the nets that had broken the limit
(``net6688`` from 22.5 to 34.9 fF of wire) kept routes of their first
length once no unchanged cell moved. The hold miss was the same chain link
as before, ``u_dn_unpack.records_q[28]`` to ``records_q[25]/SI``, and its
capture clock had not moved (283.2 ps at FF after the route stage, 283.9 ps
after the ECO). The launch side had: a slew repair had put the flop's other
loads behind a new buffer, so its output net fell from 20.4 to 1.5 fF, and
the first round had timed that changed net on an estimate. A second round,
reading the first round's extracted wires, repaired the link with four
buffers and routed only the nets it touched (9 min 52 s of detailed
routing, no DRT-1231)::

    eco round 2: setup WNS 16.4 ps at SS, hold WNS -24.1 ps at FF, 0 slew or capacitance violations
    figures: eco_2 setup_wns_ss 16.4 setup_tns_ss 0.0 hold_wns_ff 13.3 hold_tns_ff 0.0 ... drc_count 0

Both rounds and the locking went into the ECO stage.

Clock tree
----------

The trials ran the clock tree stage, and two of them global routing, on
one placement of the frozen outline (commit b4247cc through ``place``).
The second run's tree, on its own placement, had its unscheduled registers
at SS from 258.8 to 323.3 ps (mean 293.0 ps) as built, and its critical
paths showed seven BUFx12 stages of about 30 ps each below the tree's first
buffer.

=============================================  ======================  ==========================================
trial                                          registers at SS as      result
                                               built (ps)
=============================================  ======================  ==========================================
BUFx12f, 40 registers a cluster, M5 to M7      237.4 to 289.1,         four H-tree levels instead of five; the
                                               mean 266.8              macros' old taps near the root could no
                                                                       longer reach -120 ps (far north macro
                                                                       -90 ps at best)
the same with the clock on M6 and M7 only      226.6 to 266.7,         global routing had not cleared its
                                               mean 249.5 (wires       overflow after 50 extra iterations (30 on
                                               estimated on M6)        M5 to M7) and began 50 more with a clock
                                                                       net's rule dropped (GRT-0273); stopped
leaf buffers made smaller where early          237.4 to 289.1,         eight rounds moved the mean by 0.5 ps;
                                               mean 267.3              dropped
all macro buffers on one BUFx24 at the root    as built                each group's wire loaded the shared net,
                                                                       so the later groups were up to 50 ps late
a BUFx24 for each macro at the tree's first    mean 311.5 after the    macros within -121.5 to -104.5 ps, but
buffer, on the root net                        schedule                every register 45 ps later (latest
                                                                       332.1 ps)
one BUFx24 for the north row at the tree's     as built                north macros 9 to 17 ps late
first buffer
=============================================  ======================  ==========================================

The first trial also ran global routing (2,063 s for the stage, with its
repair). Its macros hung on one shared BUFx24 at the root and came out
-22.0 to +53.5 ps from the register mean, so its setup figure at global
route (-68.9 ps) says nothing about the tree. The unscheduled registers moved from a mean of 269.5 ps and a
latest of 290.1 ps after the clock tree stage's repair to 278.4 and 310.7 ps
with global-route parasitics, so the routed tree again comes out later than
its estimate, by 9 ps on the mean and 21 ps on the latest register.

The macros are the binding case. Their clock pins load 25 fF each and lie
up to 230 um of wire from the root at the south edge, so the wire and the
pin set their delay, and the faster register tree leaves them less time to
be 120 ps ahead. The tree went into the flow with BUFx12f and 40 registers a
cluster, and the macro buffers on three BUFx24 drivers on the root net, one
for the south row beside the root buffer and one for each half of the north
row at the tree's first buffer.
