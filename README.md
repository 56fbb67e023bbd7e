# Gorinchem-FLC

Gorinchem-FLC is a passive checker for one CXL x16 link in 68-byte flit mode,
built as one flat ASAP7 block (level `flc`, top `flc_top`) at 1.0 GHz. It
takes one flit per direction per cycle, checks each flit's CRC, follows the
link layer's sequence numbers and retries, keeps a shadow copy of every
cache/mem flit in ten SRAM macros, compares every replayed flit with its copy,
and sends selected 128-bit message records out of a 256-bit trace port with
four trigger pins. Configuration and error counters are reached over an
AHB-Lite slave on a 400 MHz clock.

Release 1.2.2, the current line, has the function of release 1.2.1: a
register `DEBUG` at 0x018 holds `PEEK`, which lets a debugger read the
counters without clearing them, and `ID` reads 0x464C4303. It also keeps
the register file's response through a core reset, so that a transfer to
an address with no register ends in ERROR whenever the core is reset
during it (review entry F29). It is laid out by the 1.2 flow in a run of
its own, from rtl/ with the patches in eco/, and keeps the level, top,
modes, clocks, ports, outline, macro and pin places and power grid of 1.0
(doc/release.rst). Release 1.2.1 made the same function as a metal-only
change of the 1.2 layout, which was never signed off. Its ECO scripts stay
in eco/ outside the build and run at commit 900d11e. Release 1.2 is a
base-layer revision with the function of release 1.1.1 in its source: a
read of a counter returns it and clears it in the same core_clk cycle, and
`ID` reads 0x464C4302. It clocks the flit port registers early as a
scheduled group, `ingress_early`, repairs hold in shift to the same floor
as in functional mode, and carries a pool of spare cells for metal-only
changes. Release 1.1.1 was built as an ECO on the routed 1.0 database and
rebuilds from its own commit.

![Routed layout of release 1.2.2](doc/images/routed_1_2_2.png)

The picture is drawn from the final DEF of the 1.2.2 layout run by
`flow/scripts/layout_image.py`: the dn macro row along the north edge and
the up row along the south edge, the standard cells in grey with the clock
nets over them, the pins as marks on each edge by interface, and the
keep-out in the south-west corner. The macros have no layout in the kit and
are drawn as their outlines. The pictures of earlier releases are in
doc/images/ (routed.png for 1.0, routed_1_1.png, routed_1_2.png,
routed_1_2_1.png).

**Status of release 1.2.2 (current line): SIGNOFF PASS flc_1_2_2, with
the project's 5 ps hold floor missed by 1.7 ps.** `make signoff THREADS=8
SIGNOFF_ARGS=--record` at commit 75ff25a in the development checkout
(16:19 UTC, runs/release_1_2_2.rst, section Sign-off) ended in SIGNOFF
PASS flc_1_2_2 (29 passed) on the final database of the layout run, with
check_clocks, check_area, scan_shift, four_state, worst_paths, the view
check and `make eco_proofs` passed. The layout is the
1.2 flow's run of the patched source with two stages after the ECO rounds
that mend its clock misses: a tree net that the ECO had routed the long
way and the north macro rows' wires (section Cause of the clock misses).
Setup +26.2 ps at SS, hold +3.3 ps at FF in both modes, core_clk
insertion 344.3 ps, skew 67.0 ps, every scheduled member within 20 ps of
its offset, port registers within 46.3 ps of their mean. The hold floor
of 5 ps at FF, which the flow's hold repair works to as margin for flat
timing at the top, is missed on four CRC flit copies (3.3 to 5.0 ps).
No release run from a fresh clone has been made. The Targets table gives
1.2.2 in its own column.

**Status: release 1.0 signed off (commit b00e2b6, tag `v1.0`); release
1.1.1 signed off (commit fb94625, tag `v1.1.1`); release 1.2 (commit
d18efa7, tag `v1.2`) is not signed off: its clean run gave SIGNOFF PASS
flc with every project script passed but check_area, which failed on the
flit hold-buffer goal of 500 that five attempts missed (2,495). Release
1.2.1 is not signed off: its clean run has not been made, and the ECO run
on the 1.2 clean run's database fails signoff's `routing` and `drc` on 12
corner-to-corner spacings of the patch wires (listed in signoff/pending).**
From 1.2.1 on, check_area holds the flit hold buffers to 1.2's 2,495 as a
bar against regression, and the 1.2 goal stays missed in its record.

The 1.0 and 1.1.1 figures below come from the clean run of
fb94625 (03:00 to 07:11 UTC, runs/release_1_1_1.rst), which rebuilt 1.0 to
the same final DEF as the clean run of b00e2b6 and ended in SIGNOFF PASS
flc and SIGNOFF PASS flc_eco with the project's own scripts passed.

The 1.2 figures come from the clean run of d18efa7 (runs/release_1_2.rst,
section Clean run of d18efa7): `make signoff THREADS=8
SIGNOFF_ARGS=--record` in a fresh clone with an empty `build/` and `HOME`,
from 18:57 to 00:32 UTC. It ended in SIGNOFF PASS flc (28 passed), with
check_clocks, scan_shift, four_state, worst_paths, the view check and the
formal targets passed, and check_area failed on the flit hold target
(2,495 against 500, then listed in signoff/pending). Every figure equals
that of the earlier sign-off run of 22f4371, which had continued a clone
of 2e6acf3. The commits from 22f4371 to d18efa7 change documents, the
pending list and the recorded figures only. Later commits add release
1.2.1 and leave every input of the base's flow stages as it was.

The 1.2.1 figures come from the ECO run on the final database of the 1.2
clean run of d18efa7 (runs/release_1_2_1.rst), with the patch and route
stages of commit 84cd493 and the flow's later commits. Before routing,
`equiv` against the golden netlist and `rtl` against the patched RTL passed
on the patch netlist. `signoff run signoff/flc_metal.toml` on the routed
result gave SIGNOFF FAIL flc_metal with 28 checks passed, `routing` and
`drc` open on the corner spacings listed under Open, and `record` failed
because runs/signoff.csv has no `flc_metal` rows before a run with
`--record`. Every figure of 1.2 held: setup, hold, the port window, the clock tree (within 0.1 ps over 16 figures), slew, IR drop
and power. The project's scripts, the view check, `make eco_proofs` and
`make eco_controls` passed. The release run of 1.2.1 (`make signoff` from an
empty `build/`) has not been made: its clone rebuilt the 1.2 base during
this work, and the next session continues it.

Commit 9ad1abd (tag `v1.1`) is the 1.1 candidate, with the same function.
It is not signed off: its clean run ended in SIGNOFF OPEN flc_eco, because
`equiv` left four CRC check registers undecided against a flat synthesis
of the patched RTL (runs/release_1_1.rst).

The 1.2.1 picture marks the 20 spare cells that its patch uses, inside
their groups over `flc_regs`. In the 1.1.1 picture the 470 patch cells lie
within 1.2 um of the counters and the mailbox registers (about x = 118 to
144 um, y = 82 to 161 um). doc/images/spares.png shows the placed 1.2
design with its spare groups marked (doc/floorplan.rst, section Spare
cells).

## RTL freeze

The RTL is frozen at commit d7f230b, the last change to `rtl/`. At freeze
`COMPARATORS` is 8, synthesis gave 52,591 standard cells and the ten
macros, and the scan netlist at 53% utilization with a height 1.3 times the
width gave a die of 173.340 x 225.450 um (core 171.288 x 223.290 um). The
outline is fixed from here on, and the floorplan stage sets it as a fixed
size. Since commit 8e69050 synthesis keeps the state machines' written
encoding, because sign-off's RTL comparison could not match the AHB slave's
one-hot recoding. That gives 52,286 cells and 52.8% utilization at the
fixed outline. An RTL change after freeze needs a reason from a report, a
review or a failing test. Release 1.2 makes the first one: `flc_regs`
takes the release 1.1.1 counter rule (a read returns a counter and clears it
in the same core_clk cycle, `ID` 0x464C4302), which review entry F28 asked
for because counts were lost between a read and the clear that followed it.
It is the 1.1.1 ECO's RTL patch applied as it was, with its model, bench,
four-state bench and case changes, and the bench reads its cases from
tests/cases/ again.

## Targets

Release 1.0 figures come from the clean run of b00e2b6 (runs/signoff_sixth.rst),
release 1.1.1 figures from the clean run of fb94625 (runs/release_1_1_1.rst),
whose 1.0 part repeated the 1.0 figures, and release 1.2 figures from the
clean run of d18efa7 (runs/release_1_2.rst, section Clean run of d18efa7).
Release 1.2.1 figures come from the ECO run on the final database of that
clean run (runs/release_1_2_1.rst), not from a clean run of its own.
Release 1.2.2 figures come from the sign-off at commit 75ff25a of the
1.2.2 layout run (runs/release_1_2_2.rst, sections The second run and
Sign-off), made in the development checkout, not from a fresh clone.

| target | limit | 1.0 (b00e2b6) | 1.1.1 (fb94625) | 1.2 (d18efa7) | 1.2.1 (ECO run, not signed off) | 1.2.2 (layout run, SIGNOFF PASS) | run |
|---|---|---|---|---|---|---|---|
| setup at SS | 0 ps, 5% OCV, 30 ps uncertainty | +23.4 ps (func), +577.8 ps (shift) | +23.9 ps (func), +611.3 ps (shift) | +11.1 ps (func), +638.3 ps (shift) | +11.0 ps (func), +637.9 ps (shift) | +26.2 ps (func), +709.9 ps (shift) | signoff `slack` |
| hold | 0 ps, 10 ps uncertainty, SS, TT and FF | func +28.2 / +17.3 / +9.9 ps; shift +24.5 / +14.9 / +2.9 ps | func +28.5 / +17.3 / +10.1 ps; shift +28.5 / +17.3 / +7.8 ps | func +27.4 / +16.7 / +10.0 ps; shift +27.4 / +16.7 / +8.9 ps | func +27.4 / +16.7 / +10.0 ps; shift +27.4 / +16.7 / +9.3 ps | func +24.7 / +16.6 / +3.3 ps; shift +22.5 / +15.5 / +3.3 ps | signoff `slack` |
| routing | no violation | 0 after detailed route and after each ECO round | 0 after each ECO route | 0 after detailed route, each ECO round and the shift hold stage | 0 from the router; 12 corner spacings between patch and held wires (M2 5, M3 7), FAIL, listed | 0 after detailed route, each ECO round, eco_tree and the shift hold stage | signoff `routing`, `drc` |
| throughput | 2000 flits per 1000 cycles | 2000, to one cycle in 1000 (the bench's `FIGURE flits_per_kcycle` prints 2001, because it rounds twice) | 2000 (bench 2001) | 2000 (bench 2001) | 2000 (bench 2001) | 2000 (bench 2001) | signoff `bench` |
| flit-to-trigger latency | at most 8 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench `workload` |
| size | about 50,000 instances | 52,276 cells at synthesis, `COMPARATORS` = 8 | 52,552 cells in the golden netlist (1.0 synthesis with the 418 changed registers' cones from the patched RTL) | 52,679 cells at synthesis | 53,100 cells in the golden netlist (1.2 synthesis with the changed registers' cones from the patched RTL) | 52,572 cells at synthesis | signoff `size` |
| ECO size | (own goals, derived in runs/release_1_1_1.rst) | - | 515 cells added (at most 536), 1,001 nets rerouted (at most 1,154), none moved, removed or resized | - (no ECO) | 0 cells added, moved, removed or resized; 46 nets rerouted (at most 46); 20 spare cells used | - (no ECO) | signoff `frozen`, `goals` |
| equivalence | every register proved against the synthesis | 10,671 of 10,671 | 10,671 of 10,671 against the golden netlist | 10,671 of 10,671 | 10,672 of 10,672 against the golden netlist, before and after routing | 10,672 of 10,672 | signoff `equiv` |
| ECO keeps 1.0 | placement, clock tree, pins, pin order, outline, logic outside the change | - | kept; logic differs only at the 416 counter bits and `local_data_q` bits 0 and 1 | - | 1.2 kept: base layers with fill, clock tree, pins, pin order, outline, V5 and M6 to M9 unchanged | - | signoff `frozen` |
| outline | at most 39,080 um2, fixed at RTL freeze | 39,079.5 um2 (173.340 x 225.450 um) | the same | the same | the same | the same | signoff `goals` |
| SLVT share | at most 28% of cells | 5.30% | 5.29% | 11.15% | 11.15% | 4.57% | scripts/check_area.tcl |
| hold buffers | under 10% of cell area | 3.41% (3,082 cells) | 3.40% (3,090 cells) | 3.00% (2,974 cells) | 3.00% (2,974 cells) | 2.58% (2,499 cells) | scripts/check_area.tcl |
| utilization at floorplan | 53% | 52.80% (54.69% in the final layout) | 52.80% (54.81% in the final layout) | 53.00% with the spare pool (54.89% in the final layout) | 53.00% (54.89% in the final layout) | 53.00% with the spare pool (54.85% in the final layout) | scripts/check_area.tcl |
| core width | at least 161 um | 171.288 um | the same | the same | the same | the same | doc/floorplan.rst |
| clock insertion delay | at most 350 ps | 321.1 ps at SS (late, with OCV), 238.6 ps at FF | 321.0 ps at SS, 238.6 ps at FF | 330.6 ps at SS, 251.0 ps at FF | 330.6 ps at SS, 251.0 ps at FF | 344.3 ps at SS, 258.4 ps at FF | scripts/check_clocks.tcl |
| core_clk skew outside the groups | at most 80 ps | 55.8 ps at SS, 58.4 ps at FF | 55.8 ps at SS, 58.4 ps at FF | 61.9 ps at SS, 64.8 ps at FF | 61.9 ps at SS, 64.8 ps at FF | 66.3 ps at SS, 67.0 ps at FF | scripts/check_clocks.tcl |
| `sram_early` offset | -120 ps within 20 ps | mean -117.2 ps, members -124.4 to -103.7 ps at SS; -80.3 ps, members -88.2 to -70.1 ps at FF (target -83.8 ps) | mean -117.2 ps, members -124.4 to -103.6 ps at SS; -80.3 ps, members -88.2 to -70.1 ps at FF | mean -113.1 ps, members -116.3 to -108.6 ps at SS; -75.9 ps, members -86.6 to -67.4 ps at FF (target -83.8 ps) | as 1.2 within 0.1 ps | mean -116.2 ps, members -122.2 to -109.9 ps at SS; -80.3 ps, members -88.4 to -68.0 ps at FF (target -84.7 ps) | scripts/check_clocks.tcl |
| `decode_early` offset | -50 ps within 20 ps | -45.2 ps (-49.5 to -40.9) at SS, -33.7 ps at FF (target -34.9 ps) | -45.2 ps (-49.5 to -40.9) at SS, -33.7 ps at FF | -50.1 ps (-52.6 to -47.6) at SS, -34.1 ps at FF (target -34.9 ps) | as 1.2 within 0.1 ps | -49.4 ps (-51.6 to -47.0) at SS, -34.9 ps at FF (target -35.3 ps) | scripts/check_clocks.tcl |
| clock figures against 1.0 | within 1 ps | - | largest difference 0.1 ps over 14 figures | - | against 1.2: largest difference 0.1 ps over 16 figures | - | scripts/compare_clocks.py at fb94625 |
| port registers | within 50 ps of the mean | 33.9 ps at SS, 29.3 ps at FF (core_clk) | 33.9 ps at SS, 29.3 ps at FF | 39.9 ps at SS, 43.6 ps at TT, 47.3 ps at FF (core_clk) | 39.9 ps at SS, 43.6 ps at TT, 47.3 ps at FF (core_clk) | 44.5 ps at SS, 44.7 ps at TT, 46.3 ps at FF (core_clk) | signoff `clocks` |
| clock-pin slew | 60 ps at TT | 50.7 ps | 50.8 ps | 53.3 ps | 53.3 ps | 51.9 ps | signoff `clocks` |
| slew | 320 ps | 0 pins over, worst 284.4 ps at SS | 0 pins over, worst 284.4 ps at SS (the same 1.0 pin) | 0 pins over, worst 280.7 ps at SS | 0 pins over, worst 280.7 ps at SS | 0 pins over, worst 284.0 ps at SS | signoff `electrical` |
| scan shift | every chain flushes | 16 chains, 10,659 flops | 16 chains flush | 16 chains flush, 10,659 flops (the 24 spare flops on no chain) | 16 chains flush, 10,660 flops (`PEEK` chained, 23 spare flops free) | 16 chains flush, 10,660 flops | scripts/scan_shift.sh |
| four-state reset | no unknown control output | pass | pass with the 1.1.1 bench | pass | pass with the 1.2.1 bench | pass with the 1.2.2 bench | scripts/four_state.sh |
| coverage | 90% of lines and branches | 99.0% lines, 98.2% branches | 99.0% lines, 98.2% branches | 99.0% lines, 98.2% branches | 99.0% lines, 98.3% branches on the patched RTL | 99.0% lines, 98.2% branches on the patched RTL | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; both survivors proved equivalent | 29 of 30, 19 of 20; the regs survivor proved again | 29 of 30, 19 of 20; the regs survivor proved again | 29 of 30, 19 of 20 (the same two survivors, both proved again on the patched RTL) | 29 of 30, 19 of 20 (`make eco_mutant_proofs` proves the new survivor) | signoff `mutants`, `make mutant_proofs` |
| counter reads | reads add up to the events, also from 0xFFFFFFFF | - | proved (abc pdr), the 1.0 control refuted | proved (abc pdr), the 1.0 control refuted | proved with `PEEK` at 0 and a read with `PEEK` at 1 leaving the counter counting (abc pdr), controls refuted | proved on the patched RTL with `PEEK` at 0 and at 1, controls refuted (`make eco_proofs`) | `make counter_proof` |
| counter wrap | preloaded reads across 0xFFFFFFFF match the model | - | pass for `FLITS_DN` and `CRC_ERR_DN` | pass for `FLITS_DN` and `CRC_ERR_DN` | pass on the patched RTL | pass on the patched RTL | `make counter_wrap` |
| static IR drop | at most 2% per rail | 1.36% on VDD, 1.37% on VSS at 96.4 mW | 1.36% on VDD, 1.37% on VSS at 96.4 mW | 1.28% on VDD, 1.28% on VSS at 97.3 mW | 1.28% on VDD, 1.28% on VSS at 97.3 mW | 1.42% on VDD, 1.52% on VSS at 97.3 mW | signoff `ir`, doc/power_grid.rst |
| power | (no limit) | 96.4 mW at SS on the workload, macros at 35 mW as stated | 96.4 mW at SS on the workload | 97.3 mW at SS on the workload | 97.3 mW at SS on the workload | 97.3 mW at SS on the workload | signoff `power` |
| `ingress_early` offset | -30 ps within 20 ps (10 ps allowance) | - | - | mean -29.3 ps, members -39.5 to -19.4 ps at SS (-9.5 to +10.6 ps from the target); -18.5 ps, members -27.8 to -11.2 ps at FF (target -20.9 ps) | as 1.2 within 0.1 ps (members -39.4 to -19.4 ps at SS) | mean -29.7 ps, members -41.1 to -16.9 ps at SS (-11.1 to +13.1 ps from the target); -18.4 ps, members -26.2 to -10.6 ps at FF (target -21.2 ps, -5.0 to +10.6 ps from it) | scripts/check_clocks.tcl |
| hold buffers on the flit inputs and the copies behind them | 1.2: at most 500 (missed); from 1.2.1: at most 1.2's 2,495 | 2,789 (2,500 on the inputs) | - | 2,495 (1,631 on the inputs, 864 on the copies); 1,638 at the clock tree stage | 2,495 (at most 2,495 from 1.2.1 on) | 1,986 (at most 2,495) | scripts/check_area.tcl |
| spare cells | a pool of about 1% of the cells | none | none | 288 cells in 24 groups (8 over `flc_regs`, the mailbox and the AHB slave) | 268 free, 20 used by the patch | 372 cells in 31 groups, all free | flow/scripts/spare_cells.tcl, views |
| shift hold floor | 5 ps at FF | +2.9 ps | +7.8 ps | +8.9 ps (the shift stage took the flow figure from +2.7 to +9.4 ps) | +9.3 ps | +3.3 ps, missed (also +3.3 ps in func) | signoff `slack`, flow/scripts/eco_shift.tcl |

## What is closed and what is open

Closed with the runs in runs/: the specification, interface and review
table; the RTL, frozen and changed once since for review entry F28; the reference model, generated cases and Murphi
models; the testbench with 99.0% line and 98.2% branch coverage; the
constraints of both modes; every flow stage from synthesis to GDS, with the
hand-off views (GDS, abstract LEF, Liberty, netlist, SPEF and the SDC of
both modes) from `make views`; and sign-off of release 1.0, with every
check of `signoff run signoff/flc.toml` passed in both modes and the
project's own scripts passed.

For release 1.1.1, at its commit fb94625: the patches in eco/, the ECO
stages from the 1.0 final database to GDS with 515 cells added and the 1.0
placement, clock tree, pins, pin order and outline kept, the golden
netlist of its equivalence check, its views, and sign-off with every check
of `signoff run signoff/flc_eco.toml` and the project's own scripts
passed.

For release 1.2: the 1.1.1 function in the source, with the bench, macro
models, four-state bench and cases equal to the locked 1.1.1 bench, and
CI's `signoff run --only lock,design,bench,mutants,coverage` passing on
it; the counter proof, the `counter_wrap` run and the mutant proofs in
formal/, on the folded RTL, each with its control refuted; the flit input
hold what-if; the `ingress_early` group in the clock tree stage; the
shift hold stage; the spare pool with its list in the views; review
entries D1 to D5 (doc/design_review.rst); and the clean run of d18efa7, with
every check of `signoff run signoff/flc.toml` passed in both modes and the
project's own scripts passed but for check_area's flit hold target.

For release 1.2.1: the function in the specification and the interface;
the patches in eco/ with the bench passing on the patched RTL (17 of 17
runs) and failing on the 1.2 RTL (all 12 runs); the patch on 20 spare cells
from a table, with `equiv` and `rtl` passed on the patch netlist before
routing; the metal-only route with every other net held, the base layers,
clock tree, pins, outline and M6 to M9 unchanged (signoff `frozen`); every
timing, electrical, power and IR check of `signoff/flc_metal.toml` passed;
the spare-aware scan chain script, floorplan check, view writer and view
check, each refuted on a bad database; the proofs on the patched RTL; and
review entries E1 to E8 (doc/design_review.rst).

For release 1.2.2: the mend of review entry F29 and its bench sweep in
eco/, with the source checks, `make eco_mutant_proofs` and gatesim passed;
the layout run to GDS from the patched copy with the `eco_tree` and
`eco_clock` stages; and sign-off at commit 75ff25a, SIGNOFF PASS
flc_1_2_2 with every check passed in both modes, check_clocks and
check_area, scan_shift, four_state, worst_paths, the view check and `make
eco_proofs` passed.

Open:

- Release 1.2.2 misses the project's 5 ps hold floor at FF by 1.7 ps in
  both modes, on four up-direction CRC flit copies
  (`u_up_crc_check.flit_q[541]` and three more, 3.3 to 5.0 ps). The shift
  hold stage buffered the output net of `u_up_ingress.flit_q[541]`, which
  also feeds the copy; its repair read the path 10.0 ps clear on estimated
  wires, and routed and extracted it came 3.3 ps, against 5.0 ps before
  the stage in functional mode too. The stage repairs shift mode alone and
  does not time again after routing. A trial functional hold stage after
  it, with `repair_timing -hold` once the incremental global route was
  open, left 2.6 ps (runs/release_1_2_2.rst): the repair there probably
  times on the global router's wires, not the extracted ones, so the fix
  has to time on the extracted wires. Sign-off's hold limit is met.
- No release run of 1.2.2 from a fresh clone has been made; its layout
  run and sign-off ran in the development checkout (runs/release_1_2_2.rst).
- The routing and repair tails of flow/scripts/eco_clock.tcl and
  eco_tree.tcl repeat those of eco.tcl and eco_shift.tcl. A shared
  procedure belongs in routing.tcl, which every stage from global routing
  reads, so the change waits for the next full run. `eco_clock` moved no
  level of the tree on the 1.2.2 layout.
- Release 1.2.1 is not signed off, and it is superseded by 1.2.2. Its ECO
  run on the 1.2 database failed signoff's `routing` and `drc` on 12
  convex corners of patch wires 18 to 20 nm from corners of held wires on
  M2 and M3, against the 20 nm rule, after four attempts
  (runs/release_1_2_1.rst); the items stay in signoff/pending. Its release
  run was never made.
- The CRC's polynomial, initial value and bit order are the block's own
  (specification, section CRC). They have not been checked against the
  flit CRC of the Compute Express Link Specification, Revision 2.0.
- The bench's `FIGURE flits_per_kcycle` adds one half before a conversion
  that already rounds, so it prints 2001 for a measured 2,000 flits per
  1,000 cycles (4,080 flits in 2,040.0 cycles in the 1.2.2 bench). The
  bench is locked, so the figure is read from its log.
- The goal of 500 hold buffers on the flit inputs and the copies behind
  them was release 1.2's and was missed there: 2,495 on the final database
  (1,631 on the inputs, 864 on the copies, against 2,789 in 1.0), 1,638 at
  the clock tree stage. From 1.2.1 on check_area holds the count to 2,495,
  and the 1.2 goal stays missed in its record (runs/release_1_2.rst). A port register at
  the mean still misses hold by 38.5 ps at FF against the 0 ps minimum
  input delay, no offset inside the 50 ps port window leaves an input
  without a delay cell, and each ps of lead then falls on the flit copy of
  the CRC register.
- The `ingress_early` members stand outside the 10 ps allowance that the
  offset was derived for, inside the 20 ps limit: in 1.2.2 -11.1 to
  +13.1 ps from the target at SS and -5.0 to +10.6 ps at FF (1.2: -9.5
  to +10.6 ps at SS). The port window at FF is 46.3 ps of 50 in 1.2.2
  (47.3 ps in 1.2), set by the latest unscheduled register.
- The ECO's router fallback, taken should detailed routing stop on a pin
  without an access point (DRT-1231), routes every signal net again, clock
  nets included, which rebuilds the tree's wires. A trial's second round
  took it and ended with 269 routing violations (runs/release_1_2.rst);
  the sign-off run did not take it.
- repair_design in the ECO rounds sees no parasitics for the nets it
  changes (EST-0027). The second round now splits any data net whose
  extracted wire leaves it over 288 ps; the first round's own repairs are
  still judged against wire load models.
- The SLVT share of 1.2 is 11.15% (5.29% in 1.1.1), within the 28% limit.
  It comes from synthesis: check_area reads 15.65% (8,290 of 52,967 cells)
  in the 1.2 scan netlist and 8.83% (4,618 of 52,276) in the 1.0 scan
  netlist rebuilt from b00e2b6, and 10.41% after placement and 11.30% after
  the clock tree in 1.2. ABC mapped 1,204 OA21x2 and 1,196 XNOR2x2 cells as
  SLVT in 1.2, against 3 and 61 in 1.0, although only `flc_regs` changed;
  why its mapping moved that far was not traced.
- The shift hold stage puts 377 hold buffers on the flit inputs, whose D
  pins sign-off times in shift mode although the scan enable selects SI
  there; an exception for them needs its own proof and is not made.
- The bench cannot bring a counter to 0xFFFFFFFF (2^32 events would take
  over an hour of simulation). The `counter_wrap` run (`make
  counter_wrap`) simulates the read there with `FLITS_DN` and
  `CRC_ERR_DN` preloaded by a back-door write, outside the sign-off bench
  and gate simulation, and `make counter_proof` proves every counter's
  reads from any start state on rtl/flc_regs.sv.
- `rtl` leaves the four CRC check registers on 64 random runs of 20,000
  cycles, as it does for 1.0 and 1.1.1.
- No second clean run of fb94625.
- Review draws of the mutant check (seeds 2 and 3, outside sign-off) left
  survivors in 1.2 code: the reset synchronizers' stage flops, a bit of
  `u_dn_shadow_buffer.port_slots_q`, the up shadow compare bit 511, an
  `entry_valid_q` bit and `u_ahb_slave.write_q` in the `hrdata_q` logic.
  Sign-off's own draw leaves only the two survivors that `make
  mutant_proofs` proves equivalent. No test was added for them yet.
- The north `sram_early` rows have no repeater, so their far macros'
  delay is their wire's. In 1.0 and 1.2 the ECO's trunk swaps centred
  them, and the north members stood 10 to 18 ps late. In 1.2.2 their long
  M5 runs go up to M7 after the ECO rounds, and the latest member stands
  16.7 ps late of its target at FF (20 allowed).
- The timing models carry no OCV derates, so through them the block looks
  better on setup and hold than in its own sign-off (doc/integration.rst).

The two mutants that survive the bench (29 of 30 and 19 of 20 caught,
against 26 and 14 required) are proved equivalent to the design at the
ports by `make mutant_proofs` (2 min 11 s at 4 threads, both proofs passed
and every control refuted), in functional mode with 2 to 3 core_clk cycles
per hclk cycle, from the first release of both resets. Sign-off's mutant
check still counts them as survivors. The 1.1 bench leaves the same two.
`make mutant_proofs` runs on the folded flc_regs of release 1.2 (1 min
52 s at 4 threads, both proofs passed and every control refuted), and
passed again in the first 1.2 clean run, the 1.2 sign-off run of
22f4371 and the clean run of d18efa7.

The Murphi models of the retry rules are run by `make model` outside CI.

## Limits of release 1.0

Release 1.0 carries no spare cells, so any change of its logic needs new
cells in the base layers, as release 1.1 did. Release 1.2 carries the pool
(doc/floorplan.rst, section Spare cells).

## Using it

You need the tools installed on this machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Yosys, Verilator, KLayout and Python 3.11.
`make model` also needs Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated cases up to date, `signoff run signoff/flc.toml --only lock,design,bench,mutants,coverage` on the 1.2 source with the locked bench, the current line's patched copy with its model tests and `signoff run signoff/flc_1_2_2.toml --only design,bench`, the current line's flow through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | the current line's flow to GDS from the patched copy, the hand-off views, `signoff run signoff/flc_1_2_2.toml` (every check, both modes, SS, TT and FF), the project's own scripts and `make eco_proofs`, each reported as pass or FAIL; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make place` | the patched copy, synthesis and the flow stages through detailed placement into `build/flc_1_2_2/`; with `FLC_VARIANT=flc` every flow target builds rtl/ (release 1.2) into `build/flc/` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the stages after placement, each saving its database in `build/flc_1_2_2/`; `eco` runs both functional ECO rounds and the shift hold stage |
| `make signoff_scripts` | the project's own checks on the final database: clocks and schedule, area shares and hold buffers by class, scan shift, four-state reset simulation, worst paths by class |
| `make views` | the hand-off views from the final database into `build/flc_1_2_2/views/` (GDS, abstract LEF, Liberty for func at SS, TT and FF and for shift at SS and FF, netlist, SPEF, SDC of both modes), then the view check |
| `make power_sources` | regenerates signoff/flc.sources.toml, the supply feed points at the chip's M8 crossings, from the power grid |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models |
| `make counter_proof` | on rtl/ (release 1.2): proves with sby that the reads of every counter add up to its events, also from 0xFFFFFFFF, and refutes a copy of flc_regs in which a read leaves the counter |
| `make counter_wrap` | on rtl/: builds the bench with `FLC_BACKDOOR` and runs `counter_wrap`, which reads `FLITS_DN` and `CRC_ERR_DN` across 0xFFFFFFFF from a back-door preload, then shows that the run fails on a copy whose counters stop at 0xFFFFFFFF |
| `make mutant_proofs` | on rtl/: proves the two surviving mutants equivalent to the design at the ports, with sby, and refutes their controls |
| `make eco_sources` | the current line's patched copy of rtl/, tb/, model/ and tests/ in `build/eco/` |
| `make eco_proofs` | the counter proofs (with `PEEK` at 0 and at 1), the `counter_wrap` run and the mutant proofs on the current line's RTL, each with its control refuted |
| `bash tb/run.sh [RUN...]` | builds the bench with Verilator and runs it outside sign-off |

`build/` holds every result and is rebuilt from the committed files.

## Where things are

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the macro models that write the word as given |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | directed cases generated by model/gen_cases.py |
| formal/ | counter read proof and mutant equivalence proofs (sby), the counter wrap run, and the patches of their mutants and controls |
| eco/ | the current line's patches of the RTL, model, bench, cases and four-state bench, and the proofs on the patched RTL; the 1.2.1 metal-only ECO (eco/metal.mk and its scripts), kept outside the build, which runs at commit 900d11e |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis settings and the Tcl stages |
| signoff/ | sign-off configuration and the specification's limits |
| scripts/ | CI driver, floorplan check, the own sign-off scripts, view writer and feed-point generator |
| doc/ | specification, interface, review table, floorplan, clock tree and skew schedule, power grid, integration notes |
| runs/ | table of runs and a record of each run that decided something |
