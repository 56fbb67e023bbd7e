Third full run to GDS and sign-off
==================================

``make signoff THREADS=8`` ran from a clean clone of commit 537732b, with an
empty ``build/``, in one invocation and without any change to the clone.
It is the first full run on the frozen outline (173.340 x 225.450 um), and
the first with the faster clock tree, the macro clock drivers on the root
net and the two-round ECO of runs/clock_rework.rst.

Stages
------

=============  =========  ========  ==========  ===========  ========  =====  ==========
stage          time (s)   WNS SS    TNS SS      hold WNS FF  overflow  DRC    cell area
                          (ps)      (ps)        (ps)                          (um2)
=============  =========  ========  ==========  ===========  ========  =====  ==========
synthesis      73         -         -           -            -         -      -
placement      311        +101.6    0           -13.3        -         -      -
clock tree     1,200      +33.5     0           +9.8         -         -      9,206
global route   2,065      +0.6      0           +4.5         0         -      9,281
route          1,684      -10.6     -11.9       -3.4         -         0      9,281
ECO round 1    1,675      +23.2     0           +3.3         -         0      9,699
ECO round 2    126        +22.8     0           +3.3         -         0      9,699
finish         186        +27.7     0           +3.3         -         0      9,699
=============  =========  ========  ==========  ===========  ========  =====  ==========

Placement is the sum of global placement (255 s) and detailed placement
(56 s). Global routing needed 56 extra iterations to clear its overflow, and
on the 50th it took the trunk rule off one clock net, the first net of the
register tree::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clock_regs

The first ECO round inserted 111 buffers for slew, resized 4 cells for
setup and inserted 5,570 hold buffers, kept the wires of 754 clock nets and
routed the rest without a violation. The second round found nothing to
repair on the first round's extracted wires::

    eco round 1: setup WNS -10.6 ps at SS, hold WNS 3.2 ps at FF, 22 slew or capacitance violations
    eco: 59407 cells held in place, 5688 new, resized or moved
    eco round 2: setup WNS 22.8 ps at SS, hold WNS 3.3 ps at FF, 0 slew or capacitance violations
    eco: nothing to repair

Clock tree
----------

The measured schedule at each stage (``*_schedule.rpt``), at SS, midway
between early and late arrivals and without the late derate, from
estimated wires up to global routing and from extracted wires after:

=============  ==============  ============  ==================  ==================
stage          register mean   latest        ``sram_early``      ``decode_early``
               (ps)            register      (ps)                (ps)
                               (ps)
=============  ==============  ============  ==================  ==================
clock tree     278.4           299.0         -113.6 (-121.7 to   -50.3
                                             -103.0)
global route   269.5           291.0         -118.1 (-125.3 to   -50.3
                                             -108.4)
route          255.6           282.6         -115.8 (-120.6 to   -45.2
                                             -111.2)
ECO            256.1           284.1         -116.0 (-120.7 to   -45.1
                                             -111.6)
=============  ==============  ============  ==================  ==================

Unlike the second run's tree, this one came out earlier once routed than
its estimate at the clock tree stage. The ECO kept the clock wires, and the
schedule moved by less than 2 ps through it.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/flc.toml`` (signoff 1.6d, 8
threads) with the pending list of the second run, and ended with::

    SIGNOFF FAIL flc (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, levels, faults

Every failure but one is a pending row that no longer fails: functional
hold, slew in both modes and port skew now pass, and the register
comparison with the RTL passes with ``u_regs.error_stage_q`` listed as
retimed. ``record`` failed only because the wire length (710,977 um) is
not the recorded one (734,581 um). The one real miss is hold in shift::

    fail hold/shift/SS: -0.034729 ns (at least 0), hwdata[4] to u_mailbox.wdata_q[4]$_DFFE_PP_/D; 41 of 22574 endpoints miss, by 0.6873 ns in all
    fail hold/shift/TT: -0.020608 ns (at least 0), hwdata[4] to u_mailbox.wdata_q[4]$_DFFE_PP_/D; 39 of 22574 endpoints miss, by 0.292 ns in all
    fail hold/shift/FF: -0.011383 ns (at least 0), hwdata[4] to u_mailbox.wdata_q[4]$_DFFE_PP_/D; 15 of 22574 endpoints miss, by 0.06372 ns in all

In shift the AHB inputs count from the mean ``scan_clk`` arrival at the
core registers (316 ps at SS on this path), and the capturing hclk
register's clock passes the seven BUFx2 ahead of the hclk mux, which add
about 133 ps at SS::

    0.3161 ^ u_up_shadow_buffer.entry_valid_q[229]$_SDFFE_PP0P_/CLK   (reference register)
    0.1954 ^ hclk_mux_B_delay8818/Y (BUFx2_ASAP7_75t_L)
    0.3104 ^ hclk_mux_B_delay8824/Y (BUFx2_ASAP7_75t_L)

The chain was sized for the second run's tree, whose mean was about 57 ps
later. It should lose about four buffers, and the AHB outputs' hold in
shift then be checked again. That needs a run from the clock tree stage
on, which did not fit into this run.

Other figures: setup +22.3 ps at SS (func) and +569.3 ps (shift); hold
+3.3 ps at FF and +12.6 ps at TT (func); port registers within 28.2 ps of
the mean at SS; worst slew 297.6 ps; static drop 1.37% on VDD and 1.33% on
VSS at 97.4 mW; no routing or DRC violation.

The project's scripts all passed:

==============================  ===============================================================
script                          result
==============================  ===============================================================
scripts/check_clocks.tcl        pass: insertion 307.8 ps at SS (late, with OCV), 224.4 ps at
                                FF; skew 50.1 ps at SS, 53.3 ps at FF; sram_early -116.0 ps
                                (-120.7 to -111.6) at SS, -75.9 ps at FF against -83.6;
                                decode_early -45.1 ps at SS, -34.1 ps at FF against -34.8
scripts/check_area.tcl          pass: hold buffers 8.75% of cell area, SLVT 4.75% of cells,
                                utilization 52.80% at the floorplan, 56.10% in the layout
scripts/scan_shift.sh           pass: 16 chains, 10,659 flops
scripts/four_state.sh           pass
==============================  ===============================================================

With the pending list reduced to the shift hold row (commit e93b7c6),
``signoff run signoff/flc.toml --record`` (8 threads, from the project's
checkout on the same build) wrote runs/signoff.csv and ended with::

    SIGNOFF OPEN flc (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

The lock check compared the locked limits and passed there. The whole
``make signoff`` took about 2 h 33 min. Weaknesses seen: global routing
took the trunk rule off ``clknet_0_core_clock_regs`` (GRT-0273), and the
two CRC and sequence macros are the latest ``sram_early`` members.
