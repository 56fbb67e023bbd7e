Release 1.2.2: core reset against a transfer, in a run of its own
=================================================================

Release 1.2.2 has the function of release 1.2.1 (``DEBUG.PEEK`` at 0x018,
``ID`` 0x464C4303) and keeps the register file's response through a core
reset. It is laid out by the 1.2 flow from the patched copy of the 1.2
source, not as a change of the 1.2 layout.

Cause and fix
-------------

A transfer to an address with no register could end OKAY when a core reset
met it. With core_clk at 1.0 GHz and hclk at 400 MHz, a read of 0x01C whose
``core_rst_n`` fell 9.7 ns after its address phase ended with ``hreadyout``
high and ``hresp`` OKAY at the seventh hclk edge, where the same read without
the reset ends in ERROR at the eighth.

``flc_regs`` cleared ``error_q`` with the core reset, and the mailbox passes
it to the slave as data that the acknowledge qualifies. The core reset
clears ``ack_q`` and ``error_q`` at the same core_clk edge, but the hclk side
sees the acknowledge fall only through its two-stage synchronizer, and the
core reset only through its own. For up to two hclk edges it completed the
transfer with the acknowledge still high and the flag already 0. In
silicon the flag could also change inside the setup window of the slave's
state, ``hreadyout`` and ``hresp`` registers, which sample it separately.
``rdata_q`` had no reset already.

In eco/rtl.patch ``error_q`` now loads with ``rdata_q`` in one block without
a reset, so both change only at the next response, which cannot come before
the hclk side has seen the acknowledge fall. The other values that cross
with the acknowledge (the mailbox's address, write data and write flag)
had no reset before.

Bench
-----

``reset_mailbox`` (eco/tb.patch) now ends with a sweep. A read and a write
of 0x01C are repeated with ``core_rst_n`` falling at every 0.1 ns step from
the address phase to 22.5 ns after it, past the eight hclk cycles of the
transfer, and held low for 32 core_clk cycles. 0x054, 0x090, 0x124 (word 9
of comparator 0), 0x2FC (word 15 of the last comparator) and 0x300 (the
block above it) get the same at 0.5 ns steps. Every transfer must end in
the two-cycle ERROR response, ``hreadyout`` may stay low for at most four
cycles more than without the reset, an ``ID`` read in the first hclk cycle
after the release must get ERROR, and the core must then serve ``ID`` and
``CTRL`` again. It adds 78,000 cycles and about a second to the run. The
sweep stays inside ``reset_mailbox`` because sign-off's bench takes at most
12 runs.

On the mended RTL (``bash tb/run.sh reset_mailbox`` on the patched copy)::

    reset_mailbox  PASS    92811 cycles    0.82 s

On the same copy with ``error_q``'s reset put back::

    ERROR [reset_mailbox] t=34985.520 ns core cycle 34985: read 01c, core_rst_n falling 9.4 ns after the address phase: ended OKAY with hrdata 00000000 after 6 wait cycles, expected ERROR
    [reset_mailbox] 66461.6 ns, core cycle 66461: 01c: 452 transfers swept in 0.1 ns steps, 80 ended OKAY
    [reset_mailbox] 71731.6 ns, core cycle 71731: 054: 46 transfers swept in 0.5 ns steps, 8 ended OKAY
    reset_mailbox  FAIL

120 of the 682 transfers end OKAY there, those whose reset falls 9.4 to
13.3 ns after the address phase. On the 1.2 RTL the run fails on the same
120 transfers and on every ``ID`` read (0x464C4302).

Checks of the source
--------------------

``signoff run signoff/flc_1_2_2.toml --only design,bench,mutants,coverage``
on the patched copy passed: bench 12 of 12 runs, coverage 98.98% of lines
and 98.22% of branches, mutants 29 of 30 and 19 of 20 caught. The two
survivors are the ``u_trace.new_word`` mutant of 1.0 and a new one in the
mended block::

    survivor 108 (control): flc_regs.sv:276: u_regs.lookup_q stuck at 1 as the condition of 'if (lookup_q) begin', in the logic of u_regs.error_q

With the condition held at 1, ``rdata_q`` and ``error_q`` load in every cycle
from the stage registers, which change only at an access. They differ from
the design's only after an access that no lookup follows, and the slave
reads them only with the acknowledge of a lookup. ``make eco_mutant_proofs``
proves it equivalent at ``hrdata``, ``hresp`` and ``hreadyout`` with
eco/regs_miter.sv (abc pdr for the read tasks, k-induction for the rest)
and refutes its control, which loads both registers one edge early, at the
ports in 104 steps. The 1.2 proof's patches no longer apply to the mended
block, so the current line's mutant, control, miter and SBY file are in
eco/. ``make mutant_proofs`` on rtl/ still passes.

The first run
-------------

``make finish`` ran in the development checkout with an empty ``build/``
and 8 threads, from 19:31 to 00:51 UTC, on the inputs of commit ecb8d14
(the flow stages' inputs are unchanged from there to the commits that
record it). It is not a release run from a fresh clone, and sign-off has
not been run on its final database.

==================  =========  ===========  ==========  ===========  ===========  ==========
stage               WNS SS     TNS SS       hold FF     hold cells   routing      elapsed
==================  =========  ===========  ==========  ===========  ===========  ==========
clock tree          +30.8 ps   0            +10.0 ps    1.97%        -            3,493 s
global route        -0.5 ps    -0.5 ps      +10.0 ps    2.07%        0 overflow   934 s
detailed route      +17.4 ps   0            -4.0 ps     2.07%        0 DRC        3,915 s
first ECO round     +26.2 ps   0            -26.7 ps    2.24%        0 DRC        5,062 s
second ECO round    +26.2 ps   0            +6.9 ps     2.35%        0 DRC        2,136 s
shift hold stage    +709.9 ps  0            +9.9 ps     2.49%        0 DRC        1,854 s
finish              +26.2 ps   0            +9.9 ps     2.49%        0 DRC        322 s
==================  =========  ===========  ==========  ===========  ===========  ==========

The shift hold stage's row gives shift-mode setup and hold. Synthesis gave
52,582 cells (52,679 in 1.2), and the pool took 372 spare cells. The
first ECO round routed the design again from its guides (``eco: wires taken
off 59067 nets, 741 nets keep theirs``), which is the round's main cost.
The finish stage's shift report reads::

    shift: setup WNS 709.9 ps at SS, hold WNS 4.9 ps TNS 0.0 ps at FF

which is 0.1 ps under the 5 ps floor that the shift hold stage works to
(+8.9 ps in 1.2).

The final DEF's sha256 is f3fb5979...4cffb4. The picture is
doc/images/routed_1_2_2.png.

scripts/check_area.tcl on the final database passed::

    pass  floorplan utilization: 53.00% (8332 um2 of cells, 11938 um2 of macros, core 38247 um2), target 53, at most 1 below it
    pass  hold buffers: 2446 cells named hold<N>, 229.5 um2, 2.54% of 9037 um2 of logic cells, under 10% (HB4xp67_ASAP7_75t_L 1755, BUFx2_ASAP7_75t_L 691)
    pass  flit hold buffers: 1929 on the flit inputs and the flit copies behind them, at most 2495
    pass  SLVT share: 2690 of 58806 logic cells, 4.57%, at most 28% (L 56116, SL 2690)

The flit hold buffers fall from 1.2's 2,495 to 1,929 (1,365 on the flit
inputs) and the SLVT share from 11.15% to 4.57%, with the same scripts and
settings. Neither cause was traced.

scripts/check_clocks.tcl on the final database FAILED in functional mode
at SS and FF (the other groups and checks passed)::

    FAIL  ss core_clk insertion: 164.2 to 358.7 ps late arrival over 10611 clock pins, at most 350
    pass  ss core_clk skew: 79.5 ps over 9453 unscheduled registers (250.5 to 330.0 ps, mean 276.4), at most 80
    FAIL  ff core_clk skew: 81.6 ps over 9453 unscheduled registers (171.8 to 253.4 ps, mean 195.3), at most 80
    FAIL  ff sram_early offset: mean -79.5 ps, members -89.2 to -64.2 ps over 10 pins, target -84.8 ps (SS offset scaled by 0.707 (195.3 / 276.4 ps)) within 20

These were misses of the specification's insertion (350 ps), skew (80 ps)
and schedule (20 ps) limits on that layout, against 330.6 ps, 61.9 ps and
members within 20 ps in 1.2. No sign-off was recorded on it.

Cause of the clock misses
-------------------------

The misses were traced on the run's own databases.

- Insertion and skew. The first ECO round split the slow leaf
  ``clkbuf_leaf_174`` and put the copy on its input net,
  ``clknet_4_1__leaf_core_clock_regs``. Its incremental global route
  then routed that tree net again, with every data net, and took it from
  141.7 um (route stage) to 242.1 um: from its driver at (61.6, 87.2) um it
  ran 58 um down the west side on M7 and back up to its leaves in the
  12 um channel between the up row's second and third macros. The 12
  leaves' inputs saw 193 to 208 ps of slew at SS (84 to 98 ps before),
  and their 458 registers came 40 to 55 ps later. With that net's
  route-stage wires read in its place, the same database read 326.5 ps of
  insertion and 51.2 ps of skew.
- ``sram_early`` at FF. The north rows' drivers stand at the register
  tree's first buffer with no repeater, so the delay from driver to each
  macro's buffer is the wire's. On the first run's final database the
  north-east row's 104 um net (64 um on M5, 38 um on M6) took 21.6 ps at
  FF from the driver's output to the input of
  ``u_dn_shadow_buffer.u_crc_seq``'s buffer, and 16.7 ps to its neighbour
  ``u_slot3``'s. The south row's longest branch takes 20.1 ps as well, but
  its repeater drives it 24.5 ps earlier than the north drivers drive
  theirs. That macro
  stood 21.3 ps late of its target at FF once the detour above was
  mended. A larger buffer loads the same wire, and sizing it did not
  help in a what-if.

Sign-off's ``clocks`` on that database (probe run, ``signoff run
signoff/flc_1_2_2.toml``) also failed on the port registers, 57.0, 57.8
and 60.3 ps from their mean at SS, TT and FF against 50, set by the late
registers behind the detour (``operand_slots_q[330]``). Every other check
of that probe passed but ``rebuilt``, which compared the feed points with
the 1.0 line's build folder (now each configuration names its own), and
``record``.

Fix: two stages after the ECO rounds
------------------------------------

``eco_tree`` (flow/scripts/eco_tree.tcl) routes again every tree net whose
routed wire is over 1.3 times the rectilinear spanning tree of its pins
(at most 1.15 on the route stage's database, 1.66 for the detoured net),
along the guides that the global route stage gave it, with its own guides
kept round the pin it gained and the long M5 runs moved to M7. It also
lifts the long M5 runs of both north ``sram_early`` rows' nets to M7,
which has about 0.65 times the resistance and 0.86 times the capacitance
of M5 per um. Trials on the run's database, each a full ``eco_tree``:

=====================================================  ==============  =================================================
trial                                                  detoured net    result
=====================================================  ==============  =================================================
wires removed, guides kept                             237.9 um        the router followed the same detour
route-stage guides                                     157.9 um        39.3 um of M3 and 14.9 um of M4 in the channel;
                                                                       leaves at 190 ps of slew, insertion 358.6 ps
route-stage guides, long M5 runs on M7                 158.8 um        insertion 344.2 ps, skew 66.2 / 66.9 ps;
                                                                       ``sram_early`` +21.3 ps at FF, 0 DRC, 1,686 s
the same, north rows' long M5 runs on M7               158.8 um        ``sram_early`` -3.7 to +16.7 ps at FF,
                                                                       -2.2 to +10.1 ps at SS; 0 DRC, 1,842 s
=====================================================  ==============  =================================================

``eco_clock`` (flow/scripts/eco_clock.tcl) moves levels of the register
tree from SLVT to LVT while each move lowers the worst scheduled error
within margins of the insertion, skew and port limits, then repairs timing
if needed. On both databases above its first level raised the worst
error, so it moved nothing and repaired nothing (359 s).

The second run
--------------

``make finish FLC_VARIANT=flc_1_2_2 THREADS=8`` in the development checkout,
from 14:57 UTC, on the first run's databases: the inputs of every stage up
to the second ECO round are unchanged, so their content stamps held and
only ``eco_tree`` (at commit e1ea750), ``eco_clock``, the shift hold stage
and finish ran. It is not a release run from a fresh clone.

==================  =========  ===========  ==========  ===========  ===========  ==========
stage               WNS SS     TNS SS       hold FF     hold cells   routing      elapsed
==================  =========  ===========  ==========  ===========  ===========  ==========
eco_tree            +26.2 ps   0            +5.0 ps     2.35%        0 DRC        1,842 s
eco_clock           +26.2 ps   0            +5.0 ps     2.35%        0 DRC        359 s
shift hold stage    +709.9 ps  0            +3.3 ps     2.53%        0 DRC        2,135 s
finish              +26.2 ps   0            +3.3 ps     2.53%        0 DRC        417 s
==================  =========  ===========  ==========  ===========  ===========  ==========

The shift hold stage's row gives shift-mode setup and hold; its repair
read 10.0 ps on estimated wires and 3.3 ps after routing and extraction.
The final DEF's sha256 is ccb7c350...b0b8. The picture is
doc/images/routed_1_2_2.png.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the same checkout at
commit 75ff25a, from 16:19 UTC, on the second run's final database (every
flow stamp held)::

    SIGNOFF PASS flc_1_2_2: 29 passed; not applicable: frozen, antenna, levels, faults, record

in 2,173 s, and ``record`` wrote 17 figures to runs/signoff.csv. Figures:

- ``slack``: setup +26.2 / +137.3 / +190.7 ps at SS / TT / FF in func
  and +709.9 ps at SS in shift; hold +24.7 / +16.6 / +3.3 ps in func and
  +22.5 / +15.5 / +3.3 ps in shift. The worst hold in both modes is
  ``u_up_ingress.flit_q[541]`` to ``u_up_crc_check.flit_q[541]`` at FF.
- ``clocks``: port registers within 44.5 / 44.7 / 46.3 ps of the mean at
  SS / TT / FF (50 allowed), clock-pin slew 51.9 ps at TT (60).
- ``electrical``: 0 pins over, worst slew 284.0 ps at SS (320).
- ``ir``: 1.42% on VDD, 1.52% on VSS; ``power``: 97.3 mW at SS on the
  workload.
- ``equiv``: 10,672 of 10,672 registers; ``rtl``: 12,657 of 12,702 next
  states proved, the other 45 (the CRC check registers, ``u_regs.error_q``
  and others) on 64 random runs of 20,000 cycles with 0 differences.
- ``bench`` 12 of 12 runs, ``gatesim`` 24 of 24 (synthesis and final
  netlists), ``coverage`` 98.98% of lines and 98.22% of branches,
  ``mutants`` 29 of 30 and 19 of 20, ``drc`` and ``lvs`` passed,
  ``routing`` 0 violations.

scripts/check_clocks.tcl on the final database passed::

    pass  ss core_clk insertion: 164.2 to 344.3 ps late arrival over 10611 clock pins, at most 350
    pass  ss core_clk skew: 66.3 ps over 9453 unscheduled registers (250.5 to 316.8 ps, mean 275.6), at most 80
    pass  ss sram_early offset: mean -116.2 ps, members -122.2 to -109.9 ps over 10 pins, target -120.0 ps (written at SS) within 20
    pass  ss ingress_early offset: mean -29.7 ps, members -41.1 to -16.9 ps over 1106 pins, target -30.0 ps (written at SS) within 20
    pass  ff core_clk skew: 67.0 ps over 9453 unscheduled registers (171.8 to 238.8 ps, mean 194.5), at most 80
    pass  ff sram_early offset: mean -80.3 ps, members -88.4 to -68.0 ps over 10 pins, target -84.7 ps (SS offset scaled by 0.706 (194.5 / 275.6 ps)) within 20

At SS the ``ingress_early`` members stand -11.1 to +13.1 ps from the
target, outside the 10 ps allowance that the offset was derived for
(inside the 20 ps limit), and at FF -5.0 to +10.6 ps, 0.6 ps outside.

scripts/check_area.tcl passed: hold buffers 2.58% of logic cell area
(2,499 cells), 1,986 flit hold buffers (at most 2,495), SLVT 4.57%,
utilization 53.00% at floorplan and 54.85% in the final layout.

The other scripts of ``make signoff`` passed: scan_shift (16 chains,
10,660 flops, 0 wrong bits, 601 s of simulation), four_state (236 core_clk
samples, 0 unknown control outputs), worst_paths (worst hold by class at
FF: flit ports 14.5 ps in func and 9.4 ps in shift, chain links 10.1 ps,
AHB-Lite 10.1 ps; worst setup trace_ready 34.4 ps at SS), the view check
(views written from the final database), and ``make eco_proofs``
(counter proof 125 s, counter_wrap 120 s, mutant proofs 205 s, every
control refuted).

Misses and open items
---------------------

- The 5 ps hold floor at FF, which the ECO rounds and the shift hold stage
  work to, is missed by 1.7 ps in both modes on four up-direction CRC flit
  copies (``u_up_crc_check.flit_q[541]``, 533, 530, 529: 3.3 to 5.0 ps).
  The shift hold stage put a buffer (``hold12489``) on the output net of
  ``u_up_ingress.flit_q[541]``, which also feeds the copy. Its repair
  ended at 10.0 ps on estimated wires, but routed and extracted the
  copy's path came 3.3 ps in both modes, where the functional worst had
  been 5.0 ps before the stage. The stage repairs shift mode alone and does not
  time either mode again after routing. Sign-off's hold limit (0 ps with
  10 ps of uncertainty) is met.
  A trial stage after the shift hold stage (scripts of commit e06274b with
  the stage added, not kept) timed functional mode on the extracted wires
  (hold 3.3 ps at FF, 6 register inputs under 10 ps) and ran
  ``repair_timing -hold`` to the 10 ps margin once the incremental global
  route was open. The repair reported all six at 10.1 ps or more after one
  new cell; routed (0 violations, 2,068 s) and extracted, the worst came
  2.6 ps (``u_up_crc_check.flit_q[533]``, 3.9 ps before). The probable
  cause, not tested, is that with the incremental global route open the
  repair times the nets on the global router's wires, under which these
  paths are clear; the shift hold stage's 10.0 ps reading points the same
  way. A repair of these endpoints has to time on the extracted wires.
  The trial's finish stage was stopped, and finish ran again on the
  unchanged shift hold stage to restore the signed-off database.
- ``eco_clock`` moved no level on this layout; it stays in the flow as a
  guarded step.
- The routing and repair tails of ``eco_clock`` and ``eco_tree`` repeat
  those of flow/scripts/eco.tcl and eco_shift.tcl (the ``duplicates``
  listing). A shared procedure belongs in routing.tcl, which every stage
  from global routing reads, so the change waits for the next full run.
- No release run from a fresh clone of this line has been made.
