Release 1.0
===========

Release 1.0 is the Gorinchem-FLC block at commit b00e2b6 (tag ``v1.0``),
signed off by one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/`` and ``HOME`` (runs/signoff_sixth.rst).
It holds the frozen RTL of commit d7f230b at ``COMPARATORS`` = 8, the
testbench and reference model, the constraints of both modes, the flow from
synthesis to GDS with its ECO stage, the sign-off configuration and the
project's own checks, and the documents in doc/.

Contents
--------

==========================  ==================================================================
item                        where
==========================  ==================================================================
RTL                         rtl/, frozen at commit d7f230b
testbench and model         tb/, model/, tests/cases/; formal/ for the mutant proofs
constraints                 constraints/func.sdc, constraints/shift.sdc
flow                        flow/ (synthesis settings and the Tcl stages), Makefile
sign-off                    signoff/ (configuration, the specification's limits, feed points)
hand-off views              build/flc/views/ from ``make views`` (below)
documents                   doc/specification.rst, doc/interface.rst, doc/floorplan.rst,
                            doc/clock_tree.rst, doc/power_grid.rst, doc/integration.rst,
                            doc/design_review.rst, doc/models.rst
==========================  ==================================================================

Building the views
------------------

``make signoff`` builds the layout and the views and signs them off.
``make views`` alone rebuilds the views from ``build/flc/final.odb`` and
checks them:

======================================  =======================================================
file                                    content
======================================  =======================================================
``flc_top.gds``                         final layout, macros as empty cells
``flc_top.lef``                         abstract, pins on M4 to M7, M1 to M7 blocked over the
                                        outline
``flc_top.v``                           netlist without physical-only cells
``flc_top.spef``                        parasitics extracted from the routing (one corner)
``flc_top_ss.lib``, ``_tt``, ``_ff``    functional timing models
``flc_top_shift_ss.lib``, ``_ff``       scan shift timing models
``flc_top_func.sdc``, ``_shift.sdc``    constraints of both modes as read on the layout
======================================  =======================================================

Signed-off figures
------------------

From the clean run of commit b00e2b6 (runs/signoff_sixth.rst), which
ended in ``SIGNOFF PASS flc``, with the project's scripts and the view check
passed:

==================================  ==========================================================
figure                              value
==================================  ==========================================================
setup at SS (func, shift)           +23.4 ps, +577.8 ps
hold at FF (func, shift)            +9.9 ps, +2.9 ps
clock insertion at SS, skew         321.1 ps, 55.8 ps
``sram_early`` members at SS, FF    -4.4 to +16.3 ps, -4.4 to +13.7 ps from the offset
hold buffers                        3.41% of the cell area
SLVT share                          5.30% of the cells
static IR drop                      1.36% on VDD, 1.37% on VSS at 96.4 mW
outline                             173.340 x 225.450 um (39,079.5 um2)
throughput                          2001 flits per 1000 cycles
==================================  ==========================================================

``make model`` at this commit found no error in either Murphi model
(flc_link 15,495,873 states in 186 s, flc_pipeline 864,132 states in 54 s),
and ``make mutant_proofs`` proves both surviving mutants equivalent at the
ports.

Open
----

- The flit inputs carry most of the hold buffers, because the flit port
  registers are among the tree's latest clock pins and the minimum input
  delay is 0 ps.
- The latest ``sram_early`` member is more than the 10 ps aimed at from its
  offset at FF, within the 20 ps allowed.
- The timing models carry no OCV derates, and each output arc is the latest
  one (doc/integration.rst, section Views).
- The macros' timing rests on typical-only fakeram views, so the figures
  that depend on them are estimates.
- No capture mode is signed off, and no test patterns are delivered.
