Release 1.1: counters that clear on a read
==========================================

Release 1.0 (commit b00e2b6) clears a counter only on a write, so firmware
reads a counter and then clears it, and every event that the core counts
between its sample of the read and the clearing write is lost. The map
also called these counters RC, which a register-model generator takes as
read to clear. Release 1.1 makes a read return the counter and restart it
at that cycle's step in the same core_clk edge, and ``ID`` reads
0x464C4302. It is a functional ECO on the 1.0 final routed database
(review entry F28), built by ``make signoff`` after 1.0 and signed off by
``signoff/flc_eco.toml``.

The window
----------

The patched bench's ``read_window`` run, which is not one of the sign-off
runs, sends a cache/mem flit on the dn link in every cycle, reads
``FLITS_DN`` and clears it with a write straight after from the AHB
master, and compares the flits sent with what the reads returned:

==========================================  ==========  ==========
figure (core_clk cycles, one flit a cycle)  1.0 RTL     1.1 RTL
==========================================  ==========  ==========
``read_clear_window``: read, then a write   21          21
``read_only_window``: two reads             -130        0
==========================================  ==========  ==========

On 1.0 a read followed by its clearing write loses the 21 flits between
the core's sample of the read and the write. 1.1 still drops those if
software writes, because a write clears. Read alone, 1.1 loses nothing,
where on 1.0 two reads return the same flits twice (the negative figure).

The ``counter_wrap`` run, also outside sign-off, preloads a counter a few
counts below 0xFFFFFFFF and reads it across the wrap (Not checked, below).

The ECO
-------

``eco/patch.tcl`` reads ``build/flc/final.odb`` with its extracted wires,
finds the mailbox's access, write and address registers, the core reset
register, the 416 counter bits, ``u_trace.dropped_q`` and
``local_data_q`` bits 0 and 1 by their RTL names, and adds 470 cells:

================================================  =====
cells                                             count
================================================  =====
read decode (inverters, AND4, AND3, NAND2)        32
bit 0 of the 12 one-bit counters (NOR2, XOR2)     24
``TRACE_DROP`` bits 0 to 3 (INV, AO22)            8
the other counter bits (AND2)                     400
``ID`` bits 0 and 1 (decode, AND2, OR2)           6
total                                             470
================================================  =====

The legalizer moved each new cell at most 1.2 um from its register, with
every other cell locked, and 917 nets were routed again: the 470 new nets,
the 418 D nets that lost their register and 29 register outputs that
gained a load. Repair added 24 slew buffers on the 13 read-select nets in
functional mode and hold buffers in shift mode, with every 1.0 cell
dont_touch during slew and setup repair.

The change needs new cells in the base layers, so it is not a metal-only
change, and 1.0 has no spare cells to take it. Even with a spare pool it
would have needed about 420 two-input gates beside the counters, since it
puts one gate in front of each changed register. A patch that found each
counter's shared clear net and added the read to it (one OR a counter, the
decode and two ID gates, about 50 cells) would have fitted a spare pool.

Trials before the clean run
---------------------------

These ran on a copy of the clean 1.0 run's final database, at 8 threads
unless said, and decided the scripts of the clean run:

- The first patch disconnected D pins of cells that were already
  dont_touch (ODB-0370). The patch now sets the 1.0 cells dont_touch only
  after its edits.
- Hold repair in shift mode stopped with RSZ-3009 (``insert_buffer failed
  on drvr_pin 'trace_ready'``), because every load of the port was
  dont_touch. Hold repair adds delay buffers and resizes nothing, so the
  1.0 cells are released before it, and the stage stops if any changed
  master.
- Finishing the shift round stopped on 136 unconstrained endpoints: the
  SI pins behind the clock gates. With ``scan_en`` held at 1, OpenSTA
  passes no clock through a gate. The shift session now holds it at 1 on
  the registers' SE pins only, and then finds no unconstrained endpoint.
- In the first complete ECO, a shift hold buffer on ``trace_ready`` left
  the ``trace_data`` registers 7.8 ps short of setup in functional mode
  (``u_trace.trace_data[37]$_DFFE_PP_/D  -7.81 (VIOLATED)`` in the
  finishing stage, whose figures the runs table gives for this trial),
  which the shift session cannot see. The functional
  round now lists the 2,361 nets under 100 ps of setup slack, and the
  shift round holds them: it then put 8 buffers elsewhere, left every
  shift endpoint at 10.1 ps or more in its own view, and functional setup
  stayed at +24.0 ps.
- ``signoff run --only equiv`` on the patched database left four
  registers undecided (below); patience 10 did not change it.

Equivalence of the CRC registers
--------------------------------

``equiv`` proves every register of the ECO's netlist against the patched
RTL's synthesis except four::

    error registers: 4 of 10671 registers' next states are undecided: u_dn_crc_check.crc_ok_q,
        u_dn_crc_check.decode_early_crc_ok_q, u_up_crc_check.crc_ok_q, u_up_crc_check.decode_early_crc_ok_q

Their logic is unchanged. ORFS synthesis of the patched RTL gives 52,689
cells against 1.0's 52,286 (the unpatched RTL, synthesized again, gives
1.0's netlist), so ABC mapped the whole netlist, the CRC trees too,
differently, and the check's ABC run stops at its conflict limit on the
XOR trees. ABC ``iprove`` and ``&sat`` with 20 million conflicts on the
check's remaining miter had not ended after 15 minutes. The item stands in
signoff/pending as a tool row. Sign-off's ``frozen`` check with ``logic``
kept finds only the 418 changed registers' logic different from the 1.0
final netlist, so the four registers keep the 1.0 logic, which the 1.0
equiv proved against the 1.0 synthesis.

Clean run
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran without a break in a
fresh clone of commit 9ad1abd with an empty ``build/`` and ``HOME``, from
22:13 to 01:42 UTC. The ECO's stages ran beside the 1.0 sign-off, which
slowed both. The 1.0 part wrote a final DEF equal, byte for byte, to that
of the clean run of b00e2b6, with the same stage figures. The tool's last
lines::

    SIGNOFF PASS flc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF OPEN flc_eco (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, levels, faults, record

and some of the 1.1 items::

    PASS  frozen       7 of 7 items passed, 223 s
    OPEN  equiv        5 of 6 items passed, 187 s
    PASS  slack        42 of 42 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 802 s
    PASS  goals        6 of 6 items passed, 0 s
    slew/func/SS 0 pins over; worst eco_next_8_29/B 0.3167 ns (at most 0.32)
    hold/shift/FF 0.007783 ns (at least 0), up_flit[256] to u_up_ingress.flit_q[256]$_DFF_P_/D

The lock check is not applicable in a clone outside the project's home,
as in the 1.0 runs. ``make eco_counter_proof`` and the clock comparison
passed in the run's scripts. The four-state check of 1.1 failed::

    ERROR ID reads 0x464c4302 with response 0, expected 0x464c4301
    FOUR STATE FAIL: 0 unknown outputs, 1 errors

because it still ran the 1.0 four-state bench, whose ``ID`` is 1.0's. The
1.1 netlist reads the 1.1 value, so the check worked as written and the
bench was wrong. Commit 502ac23 adds ``eco/four_state.patch`` and passes
the patched bench to the check. ``make eco_scripts`` at 502ac23, in the
same clone on the run's databases, then passed every script
(01:42 to 01:58 UTC: check_clocks, check_area, scan_shift, four_state, worst_paths, the counter proof and the clock comparison, ``make exit 0``). The layout and the sign-off figures do not depend on that
bench.

==================  =======  =======  =======  =======  ======
ECO stage           elapsed  setup    hold FF  cells    DRC
                    (s)      SS (ps)  (ps)     added
==================  =======  =======  =======  =======  ======
``eco_synth``       172      -        -        -        -
``eco_patch``       887      +23.9    +10.0    470      0
func repair         836      +24.0    +10.1    24       0
shift repair        831      +537.1   +10.1    8        0
finish              232      +11.1    +10.1    -        0
==================  =======  =======  =======  =======  ======

The stages report in the flow's own OpenSTA view. The finishing stage reads
its constraints before the parasitics, which picks another reference
register, and shows 11.1 ps where sign-off reads 23.9, as it did for 1.0.
The shift round held the 2,355 nets that the functional round listed under
100 ps of setup slack.

Before and after, from the sign-off reports of the same run:

==============================  ====================  ====================
figure                          1.0                   1.1
==============================  ====================  ====================
setup, func SS                  +23.4 ps              +23.9 ps
setup, shift SS                 +577.8 ps             +537.1 ps
hold, func SS / TT / FF         +28.2 / +17.3 / +9.9  +28.5 / +17.3 / +10.1
hold, shift SS / TT / FF        +24.5 / +14.9 / +2.9  +28.5 / +17.3 / +7.8
placed cells                    58,274                58,776
cell area                       8,981 um2             9,026 um2
hold buffers                    3.41%, 3,082          3.40%, 3,090
worst slew at SS                284 ps                316.7 ps
wire length                     694,843 um            696,580 um
power at SS                     96.37 mW              96.39 mW
IR drop VDD / VSS               1.36% / 1.37%         1.36% / 1.37%
core_clk insertion SS / FF      321.1 / 238.6 ps      321.0 / 238.6 ps
core_clk skew SS / FF           55.8 / 58.4 ps        55.8 / 58.4 ps
``sram_early`` mean SS / FF     -117.2 / -80.3 ps     -117.2 / -80.3 ps
``decode_early`` mean SS / FF   -45.2 / -33.7 ps      -45.2 / -33.7 ps
coverage, lines / branches      99.0% / 98.2%         99.0% / 98.2%
mutants                         29 of 30, 19 of 20    29 of 30, 19 of 20
==============================  ====================  ====================

Shift setup lost 40.7 ps because ``rst``, which starts that path, now also
drives the read decode. Hold in shift at FF went from +2.9 to +7.8 ps. The
worst slew is on a read-select net, whose 33 loads repair buffered without
a margin. ``scripts/compare_clocks.py`` found the largest difference from
1.0 at 0.1 ps over the insertion, skew, offsets and hclk figures.

Goals
-----

``signoff/flc_eco.toml`` bounds the frozen figures. The patch adds 470
cells (one gate at each of the 418 changed registers and 52 for the
decode), and repair may add two slew buffers on each of the 13
read-select nets and three hold buffers at each of 8 shift endpoints under
the margin, which gives at most 520. The patch rewires 917 nets and repair
at most two for each of its 50 cells. The router moved 24 neighbours in the
trial, so a tenth more is allowed, which gives at most 1,120. The run added
502 cells, rerouted 983 nets, and moved, removed and resized none.

Not checked
-----------

- ``equiv`` for the four CRC check registers (a tool row in
  signoff/pending). The frozen check stands in, with 1.0's ``equiv``.
- The read of a counter at 0xFFFFFFFF through the ports. The bench cannot
  count 2^32 events in a run, so the ``counter_wrap`` run
  (``make eco_counter_wrap``) preloads ``FLITS_DN`` and ``CRC_ERR_DN`` a few
  counts below it by a back-door write and simulates reads across the wrap,
  one of them at 0xFFFFFFFF in a cycle with an event. That run is not one of
  the sign-off runs, and ``make eco_counter_proof`` still proves the read from
  any state on the patched RTL.
- The survivor proofs of the 1.1 bench were not run on the netlist; the
  regs proof ran on the patched RTL (``make eco_mutant_proof_regs``).
- No second clean run of 9ad1abd or of 502ac23.
