Fifth full run: clean runs to sign-off
======================================

The fourth full run was signed off after it had been resumed three times
(runs/signoff_fourth.rst). This run made the whole build once more, in one
uninterrupted ``make signoff`` from a clean clone, tried a last hold repair
in the ECO stage, and made the build again from a clean clone with it.

Clean run of commit 5eb4f07
---------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit 5eb4f07 with an
empty ``build/`` and an empty ``HOME``. It took 2 h 13 min of wall time and
16.0 GB of memory at its peak, and ended with::

    SIGNOFF PASS flc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    === check_clocks: pass
    === check_area: pass
    === scan_shift: pass
    === four_state: pass
    signoff scripts passed

``record`` was checked against runs/signoff.csv this time and passed.
Every stage gave the fourth run's figures, and every figure in
runs/signoff.csv came out equal to its recorded value (hold +2.115 ps,
setup +31.437 ps, 698,292 um of wire, 97.203 mW). The flow therefore
repeats from a clean checkout at 8 threads.

=============  =========  ========  ==========  ===========  ========  =====  ==========
stage          time (s)   WNS SS    TNS SS      hold WNS FF  overflow  DRC    cell area
                          (ps)      (ps)        (ps)                          (um2)
=============  =========  ========  ==========  ===========  ========  =====  ==========
synthesis      77         -         -           -            -         -      -
placement      344        -         -           -            -         -      -
clock tree     1,324      +33.5     0           +9.8         -         -      9,206
global route   473        +6.4      0           +9.9         0         -      9,266
route          1,681      -0.0      0           +3.5         -         0      9,266
ECO round 1    1,795      +30.5     0           +2.1         -         0      9,686
ECO round 2    135        +31.9     0           +2.1         -         0      9,686
finish         218        +20.7     0           +2.1         -         0      9,686
sign-off       964        +31.4     0           +2.1         -         0      9,506
=============  =========  ========  ==========  ===========  ========  =====  ==========

Placement is global placement (281 s) and detailed placement (63 s). The
stage figures are the flow's own reports. The sign-off row is signoff's
``slack`` at SS and FF, and its cell area counts logic cells without fill
and taps.

Hold floor in the ECO's second round
------------------------------------

The second ECO round repaired only when it found a negative slack, so the
scan chain link that the first round left at +2.1 ps at FF stayed there::

    eco round 2: setup WNS 31.9 ps at SS, hold WNS 2.1 ps at FF, 0 slew or capacitance violations

A margin that thin is lost at the top when the block is timed flat with
the chip's clock wires and port loads. Commit 502d15d makes the second round
repair whenever hold at FF is under 5 ps, with its usual 10 ps hold margin.
Resumed from the fourth run's first ECO round in the same clone, the round
found 5 endpoints, inserted 5 buffers and routed their nets::

    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 0 routing violations

Sign-off of that resumed build passed (29 checks, and the project's
scripts). The clock figures did not change, since the round touched data
nets only.

==============================  ==================  ==================
figure                          fourth run          hold floor trial
==============================  ==================  ==================
setup at SS, func               +31.4 ps            +31.4 ps
hold at SS / TT / FF, func      +26.5 / +11.4 /     +32.4 / +22.0 /
                                +2.1 ps             +10.7 ps
hold at SS / TT / FF, shift     +20.4 / +11.4 /     +20.3 / +18.8 /
                                +2.1 ps             +10.1 ps
hold buffers                    8.85%               8.86%
latest ``sram_early`` at FF     16.2 ps late        16.2 ps late
==============================  ==================  ==================

Clean run of commit 502d15d
---------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran in a fresh clone
of commit 502d15d with an empty ``build/`` and an empty ``HOME``. It shared
the machine with the end of the run above for its first 53 minutes, and with
a CI run for its last 12, and took 2 h 26 min. It ended with::

    SIGNOFF PASS flc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    === check_clocks: pass
    === check_area: pass
    === scan_shift: pass
    === four_state: pass
    signoff scripts passed

``record`` is not applicable in a recording run. The run wrote
runs/signoff.csv. Every sign-off figure equals that of the resumed trial
above except the RTL simulation's time, so the hold floor repeats from a
clean checkout too.

=============  =========  ========  ==========  ===========  ========  =====  ==========
stage          time (s)   WNS SS    TNS SS      hold WNS FF  overflow  DRC    cell area
                          (ps)      (ps)        (ps)                          (um2)
=============  =========  ========  ==========  ===========  ========  =====  ==========
synthesis      82         -         -           -            -         -      -
placement      381        -         -           -            -         -      -
clock tree     1,303      +33.5     0           +9.8         -         -      9,206
global route   443        +6.4      0           +9.9         0         -      9,266
route          1,643      -0.0      0           +3.5         -         0      9,266
ECO round 1    1,869      +30.5     0           +2.1         -         0      9,686
ECO round 2    814        +31.9     0           +10.7        -         0      9,687
finish         217        +20.7     0           +10.7        -         0      9,687
sign-off       985        +31.4     0           +10.1        -         0      9,507
=============  =========  ========  ==========  ===========  ========  =====  ==========

Placement is global placement (322 s) and detailed placement (59 s). The
second ECO round's time is mostly its detailed route of the five buffers'
nets. The sign-off hold is the worst of both modes, on a scan input
(``scan_in[2]`` to the SI pin of ``u_up_shadow_buffer.operand_slots_q[457]``
in shift). In func the worst is +10.7 ps, from
``u_up_shadow_buffer.operand_slots_q[441]`` to the SI pin of
``u_trace.fifo_q[29]``.

==============================  ==================  ==================  ===============
figure                          clean run 5eb4f07   clean run 502d15d   limit
==============================  ==================  ==================  ===============
setup at SS, func / shift       +31.4 / +585.1 ps   +31.4 / +585.1 ps   0
hold at FF, func / shift        +2.1 / +2.1 ps      +10.7 / +10.1 ps    0
hold at TT, func / shift        +11.4 / +11.4 ps    +22.0 / +18.8 ps    0
clock-pin slew at TT            50.3 ps             50.3 ps             60 ps
port registers from the mean    32.0 ps (SS)        32.0 ps (SS)        50 ps
core_clk insertion at SS        320.1 ps            320.1 ps            350 ps
core_clk skew at SS / FF        52.7 / 56.5 ps      52.7 / 56.5 ps      80 ps
latest ``sram_early`` at FF     16.2 ps late        16.2 ps late        20 ps
hold buffers                    8.85% (9,976)       8.86% (9,981)       10%
SLVT share                      4.69%               4.69%               28%
static drop VDD / VSS           1.37 / 1.41%        1.37 / 1.41%        2%
wire length                     698,292 um          698,299 um          -
==============================  ==================  ==================  ===============

The Murphi models run outside both CI and ``make signoff``. ``make model``
at commit 9b41242 found no error in either::

    model: checking flc_link
            No error found.
            15495873 states, 34919532 rules fired in 174s.
    model: checking flc_pipeline
            No error found.
            864132 states, 52712052 rules fired in 51s.

The two surviving mutants of the earlier runs survive
again (29 of 30 and 19 of 20 caught).
