# Gorinchem-FLC

Gorinchem-FLC is a passive checker for one CXL x16 link in 68-byte flit mode,
built as one flat ASAP7 block (level `flc`, top `flc_top`) at 1.0 GHz. It
takes one flit per direction per cycle, checks each flit's CRC, follows the
link layer's sequence numbers and retries, keeps a shadow copy of every
cache/mem flit in ten SRAM macros, compares every replayed flit with its copy,
and sends selected 128-bit message records out of a 256-bit trace port with
four trigger pins. Configuration and error counters are reached over an
AHB-Lite slave on a 400 MHz clock.

![Placed layout](doc/images/placed.png)

The picture is the placed design at commit 6ae807c (`make place`, drawn by
`flow/scripts/image.py`): the dn macro row along the north edge, the up row
along the south edge, the flit pins on the west edge and the keep-out in the
south-west corner.

**Status: not signed off.** The design is placed at 1.0 GHz, and a first
clock tree and global route (on the RTL of commit d4f2348) leave 19.6 ps of
setup to find at SS on global-route parasitics. Detailed routing, GDS and the
full sign-off run have not been done yet.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup WNS +66.6 ps, TNS 0 after placement (ideal clocks), commit 6ae807c | runs/place_rtl_fixes.rst |
| hold at FF | 0 ps, 10 ps uncertainty | +7.4 ps after the clock tree and global route, commit d4f2348 | runs/cts_grt_first.rst |
| setup after global route | 0 ps at SS | -19.6 ps, TNS -1,076.5 ps, no overflow (open), commit d4f2348 | runs/cts_grt_first.rst |
| throughput | 2000 flits per 1000 cycles | 2001 (`FIGURE flits_per_kcycle`) | bench `workload`, commit 271966c |
| flit-to-trigger latency | at most 8 cycles | 6 cycles | bench `workload`, commit 271966c |
| size | about 50,000 instances | 52,426 cells at synthesis, `COMPARATORS` = 8 (49,489 at the sizing run) | runs/comparators.rst, runs/place_rtl_fixes.rst |
| SLVT share | at most 28% of cells | 4.6% after the clock tree (scripts/check_area.tcl), commit d4f2348 | runs/cts_grt_first.rst |
| utilization at floorplan | 53% | 53.00%, commit 6ae807c | doc/floorplan.rst |
| core width | at least 161 um | 171.07 um, commit 6ae807c | doc/floorplan.rst |
| region density before the tree | at most 60% | 48.5% (middle band), commit 6ae807c | doc/floorplan.rst |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants`, commit 6ae807c |
| clock insertion delay | at most 350 ps | 343.7 ps at SS from the tree stage; 437.8 ps from scripts/check_clocks.tcl with the default wire estimate and OCV (open until extracted) | runs/cts_grt_first.rst |
| core_clk skew outside the groups | at most 80 ps | 48.3 ps at SS from the tree stage; 83.1 ps at FF from scripts/check_clocks.tcl (open until extracted) | runs/cts_grt_first.rst |
| scheduled latencies | within 20 ps | sram_early -124.4 ps, decode_early -54.7 ps at SS after the tree, not yet after routing | runs/cts_grt_first.rst |
| hold buffers | under 10% of cell area | 3.81% after the clock tree, 3.95% after global route | runs/cts_grt_first.rst |
| static IR drop | at most 2% per rail | 1.4% estimated, not measured | flow/README.rst |

## What is closed and what is open

Closed at commit d7f230b: the specification (doc/specification.rst,
doc/interface.rst), the review table (doc/design_review.rst), the full RTL at
`COMPARATORS` = 8, the Python reference model with its generated cases, the
testbench (twelve runs, all passing under `signoff run --only
lock,design,bench`), the mutant check, the constraints for `func` and `shift`,
the flow through detailed placement with its floorplan check, and the
four-state reset simulation of the synthesized netlist (scripts/four_state.sh).

Open: setup after global route (-19.6 ps), detailed routing, the ECO stage,
fill, GDS and the hand-off views from a routed database, the full sign-off run
in both modes (`signoff run signoff/flc.toml` has only been run with `--only
lock,design,bench,mutants` and `--early`), coverage and gate-level simulation
in sign-off, and the project's clock, area and scan scripts on a routed
database (they have run on the clock-tree database: scan shift passes through
all sixteen chains, the clock script fails insertion and skew on estimated
parasitics). The clock tree and global route have not yet been rerun on the
RTL of commits 6ae807c and d7f230b. The Murphi models of the retry rules are
run by `make model` outside CI. RTL freeze is not declared.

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
