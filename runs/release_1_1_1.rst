Release 1.1.1: sign-off of the 1.1 function
============================================

Release 1.1.1 has the function of release 1.1 (counters that restart on a
read, ``ID`` 0x464C4302) and is built by the same ECO on the 1.0 final
database. The candidate of 1.1, commit 9ad1abd, ended in SIGNOFF OPEN
flc_eco because ``equiv`` left four CRC check registers undecided
(runs/release_1_1.rst). Three things changed: the golden netlist of the
equivalence check, the slew margin of the ECO's repair, and a simulation
of a counter read across 0xFFFFFFFF.

Equivalence
-----------

Each attempt ran on the 1.1 database of the clean run of 9ad1abd.

**The rtl check's points.** In the flc_eco run of 9ad1abd, ``rtl`` passed
but left 45 compare points on random simulation, the four CRC registers
among them::

    undecided registers u_dn_crc_check.crc_ok_q
    undecided registers u_dn_crc_check.decode_early_crc_ok_q
    undecided registers u_up_crc_check.crc_ok_q
    undecided registers u_up_crc_check.decode_early_crc_ok_q
    not a full proof: 45 of 39604 compare points rest on 20000 random cycles

The 1.0 run's ``rtl`` left the same four registers on random runs (41
points). So the RTL's own structure of the CRC is not decidable against the
trees of the 1.0 netlist either, and a synthesis that keeps the CRC cones as
the RTL writes them (the third attempt) was not indicated.

**An incremental golden.** ``eco/golden.py`` builds ``1_golden.v`` from the
1.0 synthesis and the synthesis of the patched RTL. For each of the 418
changed registers (the 416 counter bits and ``local_data_q`` bits 0 and 1)
it takes the next-state cone from the patched synthesis, back to registers,
macros and input ports, maps the 464 cone inputs to the same registers and
ports in the 1.0 netlist, and connects the register's D pin to the copy.
The 1.0 cells that then drive nothing are dropped (lines of the clean run,
with the clone's folder left out of the path, and the same as in the trial)::

    golden: 418 changed registers
    golden: 1586 cells in the patched cones, 464 nets at their inputs
    golden: 1310 base cells drive nothing after the change and are dropped
    golden: 52562 cells written to build/flc_eco/1_golden.v.new (52286 base, 1310 dropped, 1586 copied)

With ``files.synth`` set to that netlist, on the 9ad1abd database::

    PASS  size         2 of 2 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 33 s
    registers pass 10671 of 10671 registers' next states proved equal to the synthesised netlist
    figures: synth_cells=52552

against, with the flat synthesis of the patched RTL as golden::

    OPEN  equiv        5 of 6 items passed, 187 s
    registers error 4 of 10671 registers' next states are undecided: u_dn_crc_check.crc_ok_q, ...

The check now proves the ECO's hand-placed gates against cones that
synthesis mapped from the patched RTL, and every other register against
1.0's mapping. ``rtl`` still compares the ECO netlist with the patched RTL.
The tool row in signoff/pending is removed, and the ``size`` figure is the
golden's 52,552 cells (52,679 with the flat synthesis).

**A synthesis that keeps the RTL's CRC structure.** Not run, since the
first attempt shows that structure undecided against the 1.0 trees and the
second closed the check.

Slew margin
-----------

``eco/repair.tcl`` repaired slew at the limit, so the read-select nets
came out at 316.7 ps at SS against 320. It now repairs at a fifth under the
limit and capacitance the same, as the global route stage does, on the 917
nets of the patch alone. Every other net is held dont_touch, so the 1.0 nets
keep what they were signed off with. A first try stopped on RSZ-3006
(``Failed to insert buffer before loads for net _10420_``): repair puts a
buffer ahead of a subset of the loads, and refuses a dont_touch load. The
1.0 cells that only load the patch's nets are now freed for the repair,
while the 1.0 drivers of those nets stay dont_touch, and the stage still
stops if any 1.0 cell changes master.

On the patched database 14 patch nets were over 256 ps: the 13 read-select
nets, each a NAND2x1 driving the 32 or 33 gates of one counter, at 311 to
389 ps, and the core reset register's output, which gained a load, at 275
ps. Repair put 37 buffers on them (24 on 11 nets before)::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 37 buffers in 14 nets.

The goals in signoff/flc_eco.toml are derived again from these rules:
three buffers at most on each of the 14 nets over the target, and three
hold buffers at each of 8 shift endpoints, give at most 470 + 42 + 24 = 536
cells added, and 1.1 x (917 + 2 x 66) = 1,154 nets rerouted.

Counter read across the wrap
----------------------------

The ``counter_wrap`` run of the 1.1 bench (``make eco_counter_wrap``)
preloads ``FLITS_DN`` and ``CRC_ERR_DN`` a few counts below 0xFFFFFFFF by a
back-door write to the RTL register, streams events across the wrap and
reads, checked against the bench's counter model. The write is compiled
only with ``FLC_BACKDOOR``, because the sign-off bench may not reach inside
the design, and the run is not one of the twelve sign-off runs. Five rounds
a counter place the first read at 1, 0, 0xFFFFFFFF, 0xFFFFFFFE and
0xFFFFFFFD, and one more lets the counter wrap unread::

    [counter_wrap] 601.6 ns, core cycle 601: FLITS_DN preloaded with ffffffe6: first read ffffffff, reads add up to 00000036, expected 00000036
    [counter_wrap] 861.6 ns, core cycle 861: FLITS_DN: reads of 0xFFFFFFFF in a cycle with an event: 1
    [counter_wrap] 2161.6 ns, core cycle 2161: finished with 0 errors and 0 notes
    BENCH PASS

With a counter that stops at 0xFFFFFFFF, and with the 1.0 ``flc_regs``, the
run fails::

    ERROR [counter_wrap] t=971.620 ns core cycle 971: FLITS_DN preloaded with fffffffb read ffffffff, which has not wrapped
    ERROR [counter_wrap] t=341.620 ns core cycle 341: FLITS_DN preloaded with ffffffe8: the reads add up to 00000062, expected 00000038

``make eco_counter_proof`` stays, and covers every counter from any state.

Trial on the 9ad1abd databases
------------------------------

The repair and finishing stages ran again on the patched database of the
9ad1abd clone (commit ae7d0b8's ``eco/repair.tcl``), and sign-off's
``size``, ``frozen``, ``equiv``, ``electrical``, ``slack`` and ``clocks``
passed on the result with the golden netlist::

    cells_added pass 515 (at most 536)
    nets_rerouted pass 1001 (at most 1154)
    hold/func/FF pass 0.010078 ns (at least 0), u_trace.trace_tag[5]$_DFFE_PP_/QN to u_regs.g_counter[4].counter_q[9]$_SDFF_PP0_/SI
    hold/shift/FF pass 0.007782 ns (at least 0), up_flit[256] to u_up_ingress.flit_q[256]$_DFF_P_/D
    _65455_/B                               0.320000    0.284443    0.035557 (MET)

The worst slew at SS is 284.4 ps, at a 1.0 pin and 1.0's own worst, so
every ECO net is below it. Setup at SS stayed at +23.9 ps.

Clean run
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran without a break in a
fresh clone of commit fb94625 with an empty ``build/`` and ``HOME``, from
03:00 to 07:11 UTC. It rebuilt 1.0 to the same final DEF, byte for byte, as
the clean run of 9ad1abd (and so of b00e2b6), and then built 1.1.1 on it::

    SIGNOFF PASS flc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  frozen       7 of 7 items passed, 265 s
    PASS  goals        6 of 6 items passed, 0 s
    slew/func/SS 0 pins over; worst _65455_/B 0.2844 ns (at most 0.32)
    SIGNOFF PASS flc_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a clone outside the project's home, as
in the earlier clean runs. The project's scripts passed on both final
databases: check_clocks, check_area, scan_shift, four_state (the 1.1.1
database with the patched four-state bench), worst_paths, and for 1.1.1
also the counter proof, the ``counter_wrap`` run and the clock comparison
with 1.0::

    view check passed                (flc, then flc_eco)
    === check_clocks: pass           (both)
    === check_area: pass             (both)
    === scan_shift: pass             (both)
    === four_state: pass             (both)
    === worst_paths: pass            (both)
    === counter_proof: pass
    === counter_wrap: pass
    pass: 14 clock figures compared, within 1.0 ps required
    === compare_clocks: pass

==============================  ======================  ======================
figure (flc_eco)                9ad1abd (candidate)     fb94625 (1.1.1)
==============================  ======================  ======================
verdict                         SIGNOFF OPEN            SIGNOFF PASS
``equiv`` registers             10,667 of 10,671        10,671 of 10,671
``size`` cells of the golden    52,679                  52,552
setup at SS, func               +23.9 ps                +23.9 ps
setup at SS, shift              +537.1 ps               +611.3 ps
hold at FF, func and shift      +10.1 ps, +7.8 ps       +10.1 ps, +7.8 ps
worst slew at SS                316.7 ps (ECO net)      284.4 ps (1.0 pin)
cells added                     502 (at most 520)       515 (at most 536)
nets rerouted                   983 (at most 1,120)     1,001 (at most 1,154)
cell area                       9,026.0 um2             9,026.7 um2
hold buffers                    3.40%                   3.40%
SLVT share                      5.27%                   5.29%
clock insertion at SS           321.0 ps                321.0 ps
four-state check                failed (1.0 bench)      pass
==============================  ======================  ======================

Not checked
-----------

- The ``counter_wrap`` run is not a sign-off run and does not run on the
  netlists, since its preload reaches inside the RTL.
- The ``TRACE_DROP`` counter, which can step by up to 8, is not in the
  ``counter_wrap`` run. ``make eco_counter_proof`` covers it.
- No second clean run of fb94625.
