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

The picture is the final GDS of the third full run (commit 537732b, drawn
by `flow/scripts/layout_image.py`): the dn macro row along the north edge,
the up row along the south edge, the flit pins on the west edge and the
keep-out in the south-west corner. The macros have no layout in the kit and
are drawn as their outlines.

**Status: not signed off.** The third full run (runs/signoff_third.rst)
went from a clean clone of commit 537732b to GDS and through the whole
sign-off in both modes on the frozen outline. Recorded into
runs/signoff.csv at commit e93b7c6, it ends in SIGNOFF OPEN with 28
checks passed and only `slack` open, on one row, hold in shift mode:
41 endpoints at SS miss by up to 34.7 ps, all of the reported paths from
AHB inputs to hclk registers, because the seven scan-clock delay buffers
ahead of the hclk clock mux were sized for the slower tree of the earlier
runs. The project's own scripts pass: clock insertion, skew and the skew
schedule, the area shares, the scan shift simulation and the four-state
simulation. Figures below come from that run unless the table says
otherwise.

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
| setup at SS | 0 ps, 5% OCV, 30 ps uncertainty | +22.3 ps (func), +569.3 ps (shift) | signoff `slack`, runs/signoff_third.rst |
| hold at FF | 0 ps, 10 ps uncertainty | +3.3 ps (func); shift -11.4 ps at FF, -20.6 ps at TT, -34.7 ps at SS (miss) | signoff `slack` |
| routing | no violation | 0 after detailed route and after each ECO round | signoff `routing`, `drc` |
| throughput | 2000 flits per 1000 cycles | 2001 (`FIGURE flits_per_kcycle`) | signoff `bench` |
| flit-to-trigger latency | at most 8 cycles | 6 cycles | bench `workload` |
| size | about 50,000 instances | 52,286 cells at synthesis, `COMPARATORS` = 8 | signoff `size` |
| SLVT share | at most 28% of cells | 4.75% | scripts/check_area.tcl |
| hold buffers | under 10% of cell area | 8.75% | scripts/check_area.tcl |
| utilization at floorplan | 53% | 52.80% (56.10% in the final layout) | scripts/check_area.tcl |
| core width | at least 161 um | 171.288 um | doc/floorplan.rst |
| clock insertion delay | at most 350 ps | 307.8 ps at SS (late, with OCV), 224.4 ps at FF | scripts/check_clocks.tcl |
| core_clk skew outside the groups | at most 80 ps | 50.1 ps at SS, 53.3 ps at FF | scripts/check_clocks.tcl |
| `sram_early` offset | -120 ps within 20 ps | mean -116.0 ps, members -120.7 to -111.6 ps at SS; -75.9 ps at FF (target -83.6 ps) | scripts/check_clocks.tcl |
| `decode_early` offset | -50 ps within 20 ps | -45.1 ps at SS, -34.1 ps at FF (target -34.8 ps) | scripts/check_clocks.tcl |
| port registers | within 50 ps of the mean | 28.2 ps at SS | signoff `clocks` |
| slew | 320 ps at SS | 0 pins over, worst 297.6 ps | signoff `electrical` |
| scan shift | every chain flushes | 16 chains, 10,659 flops | scripts/scan_shift.sh |
| four-state reset | no unknown control output | pass | scripts/four_state.sh |
| coverage | 90% of lines and branches | 99.0% lines, 98.2% branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff `mutants` |
| static IR drop | at most 2% per rail | 1.37% on VDD, 1.33% on VSS at 97.4 mW | signoff `ir`, doc/power_grid.rst |
| power | (no limit) | 97.4 mW at SS on the workload, macros at 35 mW as stated | signoff `power` |

## What is closed and what is open

Closed with the runs in runs/: the specification, interface and review
table; the RTL, frozen; the reference model, generated cases and Murphi
models; the testbench with 99.0% line and 98.2% branch coverage; the
constraints of both modes; every flow stage from synthesis to GDS, with the
hand-off views (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF
and the SDC of both modes) from `make views`; one uninterrupted
`make signoff` from a clean clone of a single commit (537732b) on the
frozen outline to a verdict in both modes; and every sign-off check but
`slack`, among them setup in both modes, functional hold, the clock tree
and skew schedule, port skew, slew, the static IR drop, equivalence, the
register comparison with the RTL, gate-level simulation, crossings, routing,
DRC, LVS, power and the project's own scripts.

Open, with its row in signoff/pending:

- hold in shift mode on the AHB inputs (-34.7 ps at SS, -20.6 ps at TT,
  -11.4 ps at FF). The seven BUFx2 ahead of the hclk mux's scan-clock input
  delay the hclk registers by about 133 ps at SS in shift, which matched
  the old tree's mean, and the core tree's mean is now earlier. About four
  of them should go, and the AHB outputs' hold in shift then be checked
  again; that needs a run from the clock tree stage on.

Weaknesses seen in the run: global routing took the trunk rule off one
clock net (`clknet_0_core_clock_regs`, GRT-0273) to clear its overflow, so
that net has the default spacing; and the two CRC and sequence macros are
the latest `sram_early` members (-111.6 ps at SS), because the wire from the
root sets their delay.

Since commit 537732b only signoff/pending, the documents and comments in
the clock tree stage and its settings changed.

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
