Releases
========

Release 1.2.2 is the current line. It has the function of release 1.2.1
and keeps the register file's response through a core reset, so that a
transfer to an address with no register always ends in ERROR. It is laid
out in a run of its own with the 1.2 flow, from the 1.2 source and the
patches in eco/. Release 1.2.1 added the register ``DEBUG`` at 0x018, whose
bit ``PEEK`` lets a debugger read the counters without clearing them, and
``ID`` 0x464C4303, as a metal-only change of the 1.2 layout that was never
signed off. Release 1.2 is the base-layer revision that carries the 1.1
function in its source, with the flit port registers clocked early, a shift
hold floor and a spare-cell pool. Release 1.1.1 is the signed-off form of
the 1.1 function as an ECO: a read of a counter clears it in the same
cycle, and ``ID`` reads 0x464C4302. It is built on the routed 1.0 database,
so its placement, clock tree, pins and outline are 1.0's. Commit 9ad1abd
(tag ``v1.1``) was the candidate of 1.1 and is not signed off.

================  ========  ========  ==========================================================
release           commit    tag       sign-off
================  ========  ========  ==========================================================
1.2.2             75ff25a   v1.2.2    SIGNOFF PASS flc_1_2_2 in the development checkout (no
                                      fresh-clone run); the 5 ps hold floor missed (+3.3 ps,
                                      listed)
1.2.1             900d11e   -         not signed off: no release run, and the ECO run on the
                                      1.2 database fails ``routing`` and ``drc`` on 12 corner
                                      spacings (listed)
1.2               d18efa7   v1.2      not signed off: SIGNOFF PASS flc, and check_area fails
                                      on the flit hold target (missed, listed)
1.1.1             fb94625   v1.1.1    SIGNOFF PASS flc and SIGNOFF PASS flc_eco
1.1 (candidate)   9ad1abd   v1.1      not signed off: SIGNOFF OPEN flc_eco, with ``equiv``
                                      leaving four CRC registers undecided
1.0               b00e2b6   v1.0      SIGNOFF PASS flc
================  ========  ========  ==========================================================

Rebuilding a release
--------------------

You rebuild a release from its own commit. Clone the repository into a
fresh folder, check out the commit, and run ``make signoff THREADS=8`` there
with an empty ``build/``. Commit b00e2b6 builds and signs off 1.0. Commit
fb94625 builds 1.0 and then 1.1.1 on the 1.0 final database, and it holds
the ECO of 1.1.1 in eco/ (the patches, the ECO stages and the golden netlist
script) with its configuration ``signoff/flc_eco.toml``.

From release 1.2 the 1.1.1 function is part of the source. Its counter
proof, its ``counter_wrap`` run and the proof of the surviving ``flc_regs``
mutant run on the source as ``make counter_proof``, ``make counter_wrap``
and ``make mutant_proofs``. Commit d18efa7 builds and signs off 1.2 alone.
Commit 900d11e builds 1.2 and then 1.2.1 on the 1.2 final database, with
the metal-only ECO in eco/ and its configuration
``signoff/flc_metal.toml``.

From release 1.2.2, ``make signoff`` builds the current line: it applies
the patches in eco/ to a copy of rtl/, tb/, model/ and tests/cases/ in
``build/eco/``, runs the flow on that copy into ``build/flc_1_2_2/`` and
signs it off with ``signoff/flc_1_2_2.toml``. rtl/, tb/, model/ and
tests/cases/ stay those of 1.2, so ``make FLC_VARIANT=flc`` still builds
1.2 into ``build/flc/``. The 1.2.1 ECO's scripts (eco/metal.mk, patch.tcl,
patch_table.csv, route.tcl, splice_def.py, finish.tcl, controls.tcl and
golden.py) stay in eco/ for reference, outside the build and CI, and run
at commit 900d11e.

Release 1.2.2
-------------

The function is that of 1.2.1. The register file's read word and error
flag have no reset and change only at the next response, so a core reset
that meets a transfer cannot change them before the hclk side has seen the
acknowledge fall, and a transfer to an address with no register ends in
ERROR in every case (review entry F29; the Gorinchem-FLC interface,
section Requests that meet). ``reset_mailbox`` sweeps the reset across such
transfers.

The layout is a run of its own with the 1.2 flow and settings and two
stages after the ECO rounds (runs/release_1_2_2.rst): ``eco_tree`` routes
again any clock tree net that the ECO's reroute took the long way, and
lifts the north ``sram_early`` rows' long M5 runs to M7; ``eco_clock``
centres the schedule by tree levels where that helps (it moved none on
this layout). The outline, pins, macro places, power grid and clock
schedule are those of 1.2, and the pool holds 372 spare cells in 31
groups. The 1.2.1 ECO scripts are not used.

``make signoff`` at commit 75ff25a gave SIGNOFF PASS flc_1_2_2 on the
layout run's final database, with check_clocks and check_area passed.
Open in 1.2.2: the 5 ps hold floor at FF is missed on four CRC flit copies
(+3.3 ps in both modes), and no release run from a fresh clone has been
made.

Release 1.2.1
-------------

A new register ``DEBUG`` at 0x018, which gave ERROR in 1.2, holds ``PEEK``
in bit 0. While ``PEEK`` is 1, a counter read returns the counter's value
and leaves the counter counting, and a write still clears it. ``CTRL``
keeps its one bit, so firmware written for 1.2 cannot change ``PEEK``
through it, and 0x01C still gives ERROR. ``ID`` reads 0x464C4303 (the
Gorinchem-FLC interface, section Register map).

The change is a metal-only ECO on the routed 1.2 database. It connects 20
spare cells of the six groups over ``flc_regs`` (6 NOR2, 4 AND2, 3 AO22,
3 inverters, 2 NAND2, 1 OR2 and 1 scan flop) from the table
eco/patch_table.csv, and routes only the 46 nets whose pins change, with
every other net held. No cell is added, removed, moved or resized, and the
fill stays. ``PEEK`` is a spare flop on its own clock leaf, stitched
between two flops of that leaf, so one chain is one flop longer (10,660
flops in 16 chains) and 23 spare flops stay free. The view's spare list
holds the 268 free cells.

The masks that change are M1 to M5 and the vias V1 to V4. V5 and M6 to M9
keep every shape, and so do the base layers, which signoff's ``frozen``
check holds.

``make signoff`` builds 1.2, runs the ECO (eco/eco.mk) beside the base's
sign-off, and signs off ``flc_metal`` (signoff/flc_metal.toml), whose
equivalence check compares the ECO netlist with the 1.2 synthesis carrying
the changed registers' cones from the synthesis of the patched RTL
(eco/golden.py). The RTL, model, bench, four-state bench and case changes
are patches in eco/ that ``make eco_sources`` applies to a copy in
``build/eco/``. runs/release_1_2_1.rst records the patch, its checks and
the before-and-after figures.


Release 1.2
-----------

Release 1.2 is a base-layer revision with the function of 1.1.1. The
counter rule of 1.1.1 is part of the source (rtl/flc_regs.sv), so the
bench reads its cases from tests/cases/ again and ``ID`` still reads
0x464C4302. The level, top, modes, clocks, ports, outline, macro and pin
places and power grid are those of 1.0. Three things change in the base
layers.

The flit port registers form a third scheduled group, ``ingress_early``,
30 ps before the unscheduled mean at SS (doc/clock_tree.rst). The flit
inputs carry 1,631 hold buffers against 2,500 in 1.0, and the flit copies
behind the port registers 864 against 289, 2,495 together against the
target of 500 (runs/release_1_2.rst). Their budgets still count from the
mean register arrival, which the group moves by about 2 ps, so a chip that
meets the 1.0 budgets meets these.

Hold repair works to the same floor in shift as in functional mode. A
third ECO stage repairs shift hold at both corners after the functional
rounds, with the nets that functional setup needs held.

The rows carry a pool of 288 spare cells in 24 groups (doc/floorplan.rst,
section Spare cells), sized to the room left under 53% at the floorplan.
``make views`` lists each spare cell with its master and place in
``flc_top.spares.csv`` for the next metal-only change.

Release 1.1.1
-------------

A read of a counter returns its value and restarts it at the step of that
core_clk cycle, so the reads add up to the events. A write still clears.
``ID`` reads 0x464C4302, as in the 1.1 candidate, since the function is the
same. The specification (section Counters) and the interface (register map
and Requests that meet) give the rules, with what 1.0 does, and review
entry F28 gives the finding. A read now clears, so a debugger's memory view
or a register dump of the counters clears them.

At commit fb94625, ``make signoff`` builds 1.0, then builds 1.1.1 from the
1.0 final database with ``eco/patch.tcl`` and ``eco/repair.tcl`` and signs
it off with ``signoff/flc_eco.toml``. The RTL, model, bench and cases are
patches in eco/, applied to a copy under ``build/eco/``. The views come
from ``make eco_views`` into ``build/flc_eco/views/``, with the same files
as 1.0's.

1.1.1 differs from the candidate in three ways (runs/release_1_1_1.rst).
The equivalence check compares the ECO netlist with the 1.0 synthesis in
which only the changed registers' cones come from the synthesis of the
patched RTL (``eco/golden.py``), where the candidate's golden was a flat
synthesis of the patched RTL whose CRC trees the check could not match.
The ECO repairs slew and capacitance a fifth under the limits, as the 1.0
stages do, where the candidate repaired at the limits. The ``counter_wrap``
run simulates a read across 0xFFFFFFFF with the counter preloaded by a
back-door write.

From the clean run of commit fb94625 (runs/release_1_1_1.rst):

==================================  ==========================  ==========================
figure                              1.0                         1.1.1
==================================  ==========================  ==========================
setup at SS (func, shift)           +23.4 ps, +577.8 ps           +23.9 ps, +611.3 ps
hold at FF (func, shift)            +9.9 ps, +2.9 ps              +10.1 ps, +7.8 ps
cells added by the ECO              -                             515 (470 by the patch)
nets rerouted by the ECO            -                             1,001
clock insertion at SS, skew         321.1 ps, 55.8 ps             321.0 ps, 55.8 ps
``sram_early`` members at SS        -124.4 to -103.7 ps           -124.4 to -103.6 ps
hold buffers                        3.41% of the cell area        3.40% of the cell area
worst slew at SS                    284.4 ps                      284.4 ps (the same 1.0 pin)
static IR drop (VDD, VSS)           1.36%, 1.37%                  1.36%, 1.37%
power at SS                         96.4 mW                       96.4 mW
throughput                          2000 flits per 1000 cycles    2000 flits per 1000 cycles, both printed as 2001
                                                                  by the bench (README, section Targets)
==================================  ==========================  ==========================

Open in 1.1.1:

- The read of a counter at 0xFFFFFFFF is simulated only with the counter
  preloaded by a back-door write (``make eco_counter_wrap``), outside the
  sign-off bench, and proved on the RTL (``make eco_counter_proof``).
- 1.0 has no spare cells, so 1.1.1 needed new cells in the base layers and
  is not a metal-only change. The README gives the spare cells that the
  next base-layer release should carry.

Release 1.1 candidate
---------------------

Commit 9ad1abd (tag ``v1.1``) holds the 1.1 function and was built and
checked by one clean ``make signoff`` (runs/release_1_1.rst). It ended in
SIGNOFF OPEN flc_eco, because ``equiv`` left the next states of the four
CRC check registers undecided against the flat synthesis of the patched
RTL, and its four-state check still read the 1.0 bench. It is not signed
off, and its read-select nets closed at 316.7 ps of slew against 320 ps.
Use 1.1.1.

Release 1.0
-----------

Release 1.0 is the Gorinchem-FLC block at commit b00e2b6 (tag ``v1.0``),
signed off by one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/`` and ``HOME`` (runs/signoff_sixth.rst).
It holds the frozen RTL of commit d7f230b at ``COMPARATORS`` = 8, the
testbench and reference model, the constraints of both modes, the flow from
synthesis to GDS with its ECO stage, the sign-off configuration and the
project's own checks, and the documents in doc/.

Contents
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
throughput                          2000 flits per 1000 cycles, to within one cycle of the two reads'
                                    crossing (the bench prints 2001, README, section Targets)
==================================  ==========================================================

``make model`` at this commit found no error in either Murphi model
(flc_link 15,495,873 states in 186 s, flc_pipeline 864,132 states in 54 s),
and ``make mutant_proofs`` proves both surviving mutants equivalent at the
ports.

Open
~~~~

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
