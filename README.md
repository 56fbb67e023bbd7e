# Gorinchem-FLC

Gorinchem-FLC is a passive checker for one CXL x16 link in 68-byte flit mode,
built as one flat ASAP7 block (level `flc`, top `flc_top`) at 1.0 GHz. It
takes one flit per direction per cycle, checks each flit's CRC, follows the
link layer's sequence numbers and retries, keeps a shadow copy of every
cache/mem flit in ten SRAM macros, compares every replayed flit with its copy,
and sends selected 128-bit message records out of a 256-bit trace port with
four trigger pins. Configuration and error counters are reached over an
AHB-Lite slave on a 400 MHz clock.

![Routed layout](doc/images/routed.png)

The picture is drawn from the final DEF of the clean run of commit b00e2b6
by `flow/scripts/layout_image.py`: the dn macro row along the north edge and
the up row along the south edge, the standard cells in grey with the clock
nets over them, the pins as marks on each edge by interface, and the
keep-out in the south-west corner. The macros have no layout in the kit and
are drawn as their outlines.

**Status: signed off, release 1.0 (commit b00e2b6, tag `v1.0`, doc/release.rst).**
`make signoff THREADS=8 SIGNOFF_ARGS=--record`, run without a break in a
fresh clone of commit b00e2b6 with an empty
`build/` and `HOME`, ended in SIGNOFF PASS flc, with every check passed
in both modes at SS, TT and FF, and the project's own scripts and the view
check passed. Figures below come from that run (runs/signoff_sixth.rst).
Against the fifth full run, the hold buffers went from 8.86% to 3.41% of the
cell area, and the `sram_early` members lie -124.4 to -103.7 ps from the
mean at SS and -88.2 to -70.1 ps at FF against -83.8 ps. The commits after
b00e2b6 change only records, documents and pictures.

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
review or a failing test. None has been made.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at SS | 0 ps, 5% OCV, 30 ps uncertainty | +23.4 ps (func), +577.8 ps (shift) | signoff `slack`, runs/signoff_sixth.rst |
| hold | 0 ps, 10 ps uncertainty, SS, TT and FF | func +28.2 / +17.3 / +9.9 ps; shift +24.5 / +14.9 / +2.9 ps | signoff `slack` |
| routing | no violation | 0 after detailed route and after each ECO round | signoff `routing`, `drc` |
| throughput | 2000 flits per 1000 cycles | 2001 (`FIGURE flits_per_kcycle`) | signoff `bench` |
| flit-to-trigger latency | at most 8 cycles | 6 cycles | bench `workload` |
| size | about 50,000 instances | 52,276 cells at synthesis, `COMPARATORS` = 8 | signoff `size` |
| outline | at most 39,080 um2, fixed at RTL freeze | 39,079.5 um2 (173.340 x 225.450 um) | signoff `goals` |
| SLVT share | at most 28% of cells | 5.30% | scripts/check_area.tcl |
| hold buffers | under 10% of cell area | 3.41% (3,082 cells) | scripts/check_area.tcl |
| utilization at floorplan | 53% | 52.80% (54.69% in the final layout) | scripts/check_area.tcl |
| core width | at least 161 um | 171.288 um | doc/floorplan.rst |
| clock insertion delay | at most 350 ps | 321.1 ps at SS (late, with OCV), 238.6 ps at FF | scripts/check_clocks.tcl |
| core_clk skew outside the groups | at most 80 ps | 55.8 ps at SS, 58.4 ps at FF | scripts/check_clocks.tcl |
| `sram_early` offset | -120 ps within 20 ps | mean -117.2 ps, members -124.4 to -103.7 ps at SS; -80.3 ps, members -88.2 to -70.1 ps at FF (target -83.8 ps) | scripts/check_clocks.tcl |
| `decode_early` offset | -50 ps within 20 ps | -45.2 ps (-49.5 to -40.9) at SS, -33.7 ps at FF (target -34.9 ps) | scripts/check_clocks.tcl |
| port registers | within 50 ps of the mean | 33.9 ps at SS, 29.3 ps at FF (core_clk) | signoff `clocks` |
| clock-pin slew | 60 ps at TT | 50.7 ps | signoff `clocks` |
| slew | 320 ps | 0 pins over, worst 284 ps at SS | signoff `electrical` |
| scan shift | every chain flushes | 16 chains, 10,659 flops | scripts/scan_shift.sh |
| four-state reset | no unknown control output | pass | scripts/four_state.sh |
| coverage | 90% of lines and branches | 99.0% lines, 98.2% branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; both survivors proved equivalent | signoff `mutants`, `make mutant_proofs` |
| static IR drop | at most 2% per rail | 1.36% on VDD, 1.37% on VSS at 96.4 mW | signoff `ir`, doc/power_grid.rst |
| power | (no limit) | 96.4 mW at SS on the workload, macros at 35 mW as stated | signoff `power` |

## What is closed and what is open

Closed with the runs in runs/: the specification, interface and review
table; the RTL, frozen; the reference model, generated cases and Murphi
models; the testbench with 99.0% line and 98.2% branch coverage; the
constraints of both modes; every flow stage from synthesis to GDS, with the
hand-off views (GDS, abstract LEF, Liberty, netlist, SPEF and the SDC of
both modes) from `make views`; and sign-off of commit b00e2b6, with every
check of `signoff run signoff/flc.toml` passed in both modes and the
project's own scripts passed. signoff/pending has no row.

Open:

- The flit inputs keep 2,500 of the 3,082 hold buffers. Their minimum
  input delay is 0 ps from the mean register arrival, and the flit port
  registers are among the tree's latest clock pins, so each needs 30 to
  40 ps of delay at FF. Moving their leaves earlier was not tried.
- The macro clock schedule is not fixed at its cause. The `sram_early`
  members lie -4.4 to +16.3 ps from their offset at SS and -4.4 to
  +13.7 ps at FF, against about 10 ps aimed at and 20 allowed. The fifth run
  had -5.3 to +7.0 ps and +3.7 to +16.2 ps, so FF improved and SS did not,
  and the worst member is as far off as before. The latest at SS is the up
  row's slot 0 macro, behind the new repeater, and at FF the dn CRC and
  sequence macro, whose path is mostly wire.
  The ECO centres the members by swapping the register tree's head
  buffers to LVT, and both of its single-load head buffers were swapped
  with the members still off centre. Its size trim stops at the first
  size that does not help, and the buffer list is not in order of delay
  (on the up row's slot 0 macro BUFx5 came later than BUFx4f), so it left
  members that a wider search could have moved.
- Hold in shift at FF is +2.9 ps, which flat timing at the chip can use
  up. The ECO's 5 ps hold floor is judged in functional mode only.
- The timing models carry no OCV derates, so through them the block looks
  better on setup and hold than in its own sign-off (doc/integration.rst).
- No second clean run of commit b00e2b6 was made to show its offsets again.

The two mutants that survive the bench (29 of 30 and 19 of 20 caught,
against 26 and 14 required) are proved equivalent to the design at the
ports by `make mutant_proofs` (2 min 11 s at 4 threads, both proofs passed
and every control refuted), in functional mode with 2 to 3 core_clk cycles
per hclk cycle, from the first release of both resets. Sign-off's mutant
check still counts them as survivors.

The Murphi models of the retry rules are run by `make model` outside CI.

## Using it

You need the tools installed on this machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Yosys, Verilator, KLayout and Python 3.11.
`make model` also needs Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated cases up to date, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` | the whole flow to GDS, the hand-off views, `signoff run signoff/flc.toml` (every check, both modes, SS, TT and FF) and the project's own scripts; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make place` | synthesis and the flow stages through detailed placement into `build/flc/` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the stages after placement, each saving its database in `build/flc/`; `eco` runs both ECO rounds |
| `make signoff_scripts` | the project's own checks on the final database: clocks and schedule, area shares and hold buffers by class, scan shift, four-state reset simulation, worst paths by class |
| `make views` | the hand-off views from the final database into `build/flc/views/` (GDS, abstract LEF, Liberty for func at SS, TT and FF and for shift at SS and FF, netlist, SPEF, SDC of both modes), then the view check |
| `make power_sources` | regenerates signoff/flc.sources.toml, the supply feed points at the chip's M8 crossings, from the power grid |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models |
| `make mutant_proofs` | proves the two surviving mutants equivalent to the design at the ports, with sby |
| `bash tb/run.sh [RUN...]` | builds the bench with Verilator and runs it outside sign-off |

`build/` holds every result and is rebuilt from the committed files.

## Where things are

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the macro models that write the word as given |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | directed cases generated by model/gen_cases.py |
| formal/ | mutant equivalence proofs (sby) and their patches |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis settings and the Tcl stages |
| signoff/ | sign-off configuration and the specification's limits |
| scripts/ | CI driver, floorplan check, the own sign-off scripts, view writer and feed-point generator |
| doc/ | specification, interface, review table, floorplan, clock tree and skew schedule, power grid, integration notes |
| runs/ | table of runs and a record of each run that decided something |
