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

The picture is the final GDS of the ECO run on the second full run's route
(stages to detailed routing from commit b6e3b6a, ECO and finish from commit
6e27ba0, drawn by `flow/scripts/layout_image.py`): the dn macro row along the
north edge, the up row along the south edge, the flit pins on the west edge
and the keep-out in the south-west corner. The macros have no layout in the
kit and are drawn as their outlines.

**Status: not signed off.** The design is routed to GDS with no routing
violation, and the whole sign-off has run in both modes. The latest
recorded run (runs/signoff_second.rst, recorded into runs/signoff.csv at
commit 22c0179) ends in SIGNOFF OPEN, with 25 checks passed and `rtl`,
`slack`, `clocks` and `electrical` open on the rows that signoff/pending
lists. Setup, the static IR drop,
equivalence, gate-level simulation, crossings, power, DRC and LVS pass.
The main open item is the clock tree: on the denser power grid the routed
tree came out 47 ps slower than its estimate, so insertion (395.5 ps),
skew (83.2 ps), the `sram_early` offsets and the port-register skew miss
their limits. One chain link misses hold by 21.2 ps at FF and five pins
miss the slew limit, both after the ECO's full reroute. Figures below come
from that run unless the table says otherwise.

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
review or a failing test. The first candidate is the trace FIFO write path,
which detailed routing leaves about 52 ps short before the ECO, because
`u_regs.trace_enable` launches late from a gated clock branch.

Note that the second full run and its ECO run still carry a die of
173.124 x 225.180 um, which the floorplan stage sized from the smaller
netlist before it was made to keep the frozen outline (commit 0123c6e).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at SS | 0 ps, 5% OCV, 30 ps uncertainty | +10.9 ps (func); shift met | signoff `slack`, runs/signoff_second.rst |
| hold at FF | 0 ps, 10 ps uncertainty | -21.2 ps on 1 of 33,216 endpoints, a chain link (func and shift); -7.7 ps at TT (miss) | signoff `slack` |
| routing | no violation | 0 after detailed route and after the ECO | signoff `routing`, `drc` |
| throughput | 2000 flits per 1000 cycles | 2001 (`FIGURE flits_per_kcycle`) | signoff `bench` |
| flit-to-trigger latency | at most 8 cycles | 6 cycles | bench `workload` |
| size | about 50,000 instances | 52,286 cells at synthesis, `COMPARATORS` = 8 | signoff `size` |
| SLVT share | at most 28% of cells | 4.87% | scripts/check_area.tcl |
| hold buffers | under 10% of cell area | 8.99% | scripts/check_area.tcl |
| utilization at floorplan | 53% | 52.93% (on the 173.124 x 225.180 um die) | scripts/check_area.tcl |
| core width | at least 161 um | 171.07 um | doc/floorplan.rst |
| clock insertion delay | at most 350 ps | 395.5 ps at SS (late, with OCV), 290.9 ps at FF (miss) | scripts/check_clocks.tcl |
| core_clk skew outside the groups | at most 80 ps | 83.2 ps at SS (miss), 77.6 ps at FF | scripts/check_clocks.tcl |
| `sram_early` offset | -120 ps within 20 ps | mean -112.9 ps, members -123.3 to -98.1 ps at SS (miss) | scripts/check_clocks.tcl |
| `decode_early` offset | -50 ps within 20 ps | -50.3 ps at SS, -33.3 ps at FF (target -35.0 ps) | scripts/check_clocks.tcl |
| port registers | within 50 ps of the mean | 52.1 ps at SS (miss) | signoff `clocks` |
| slew | 320 ps at SS | 5 pins up to 368 ps (miss) | signoff `electrical` |
| scan shift | every chain flushes | 16 chains, 10,659 flops | scripts/scan_shift.sh |
| four-state reset | no unknown control output | pass | scripts/four_state.sh |
| coverage | 90% of lines and branches | 99.0% lines, 98.2% branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff `mutants` |
| static IR drop | at most 2% per rail | 1.21% on VDD, 1.10% on VSS at 98.2 mW | signoff `ir`, doc/power_grid.rst |
| power | (no limit) | 98.2 mW at SS on the workload, macros at 35 mW as stated | signoff `power` |

## What is closed and what is open

Closed with the runs in runs/signoff_first.rst and runs/signoff_second.rst:
the specification, interface and review table; the RTL, frozen; the
reference model, generated cases and Murphi models; the testbench with 99.0%
line and 98.2% branch coverage; the constraints of both modes; every flow
stage from synthesis to GDS, with the hand-off views (GDS, abstract LEF,
Liberty for SS, TT and FF, netlist, SPEF and the SDC of both modes) from
`make views`; one uninterrupted `make signoff` from a clean clone of a
single commit (b6e3b6a) to a verdict in both modes; and the sign-off checks
listed as passed in runs/signoff_second.rst, among them setup, the static
IR drop, equivalence, gate-level simulation, crossings, routing, DRC, LVS,
power and the scan shift and four-state scripts.

Open, each with its row in signoff/pending:

- the clock tree: insertion, skew, the `sram_early` offsets and the
  port-register skew, since the routed tree on the denser grid is 47 ps
  slower than its estimate. The tree must be rebuilt for that grid;
- hold at FF and TT on one chain link (-21.2 ps) and five slew misses,
  both left by the ECO's full reroute, which also reroutes the clock nets;
- the register comparison with the RTL (signoff `rtl`) on
  `u_regs.error_stage_q`, whose fan-in holds a register that synthesis left
  without a name;
- a full run on the frozen outline, with the clock tree, ECO and
  floorplan fixes made since commit b6e3b6a. The figures above are not
  from the latest commit.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the stages after placement, each saving its database in `build/flc/` |
| `make signoff_scripts` | the project's own checks on the final database: clocks and schedule, area shares, scan shift, four-state reset simulation |
| `make views` | the hand-off views from the final database into `build/flc/views/` |
| `make power_sources` | regenerates signoff/flc.sources.toml, the supply feed points at the chip's M8 crossings, from the power grid |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models |
| `bash tb/run.sh [RUN...]` | builds the bench with Verilator and runs it outside sign-off |

`build/` holds every result and is rebuilt from the committed files.

## Where things are

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the macro models that write the word as given |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | directed cases generated by model/gen_cases.py |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis settings and the Tcl stages |
| signoff/ | sign-off configuration and the specification's limits |
| scripts/ | CI driver, floorplan check, the own sign-off scripts, view writer and feed-point generator |
| doc/ | specification, interface, review table, floorplan, clock tree and skew schedule, power grid, integration notes |
| runs/ | table of runs and a record of each run that decided something |
