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

The picture is the final GDS of the first full run (`make signoff` from a
clean clone of commit 6a61e04, drawn by `flow/scripts/layout_image.py`): the
dn macro row along the north edge, the up row along the south edge, the flit
pins on the west edge and the keep-out in the south-west corner. The
macros have no layout in the kit and are drawn as their outlines.

**Status: not signed off.** The design is routed to GDS with no routing
violation, and the whole sign-off has run in both modes. With the misses
listed in signoff/pending it ends in SIGNOFF OPEN, with 25 checks passed
and `rtl`, `ir` and `slack` open (commit c954c79, recorded in
runs/signoff.csv). It misses setup by 2.3 ps at SS on three trace FIFO
endpoints, hold by 3.1 ps at FF on four chain heads, hold in scan shift on
six mailbox paths and 34 hclk-side outputs, the static IR drop limit (4.5%
against 2%), register matching against the RTL in the AHB slave, and the
clock insertion limit by 0.8 ps. Each miss stands in
signoff/pending with its figure and cause. Figures below come from the run
recorded in runs/signoff_first.rst unless the table says otherwise.

## RTL freeze

The RTL is frozen at commit d7f230b, the last change to `rtl/`. At freeze
`COMPARATORS` is 8, synthesis gives 52,591 standard cells and the ten
macros, and the scan netlist at 53% utilization with a height 1.3 times the
width gives a die of 173.340 x 225.450 um (core 171.288 x 223.290 um). The
outline is fixed from here on. An RTL change after freeze needs a reason from
a report, a review or a failing test, and the first candidate is the trace
FIFO write path, which detailed routing left 74.7 ps short before the ECO.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at SS | 0 ps, 5% OCV, 30 ps uncertainty | -2.3 ps on 3 of 33,319 endpoints (func); shift met | signoff `slack`, runs/signoff_first.rst |
| hold at FF | 0 ps, 10 ps uncertainty | -3.1 ps on 4 endpoints (func); -59.4 ps on 6 endpoints and -48.2 ps on 34 outputs (shift) | signoff `slack` |
| routing | no violation | 0 after detailed route and after the ECO | signoff `routing`, runs/signoff_first.rst |
| throughput | 2000 flits per 1000 cycles | 2001 (`FIGURE flits_per_kcycle`) | signoff `bench` |
| flit-to-trigger latency | at most 8 cycles | 6 cycles | bench `workload` |
| size | about 50,000 instances | 52,591 cells at synthesis, `COMPARATORS` = 8 | signoff `size` |
| SLVT share | at most 28% of cells | 4.76% | scripts/check_area.tcl |
| hold buffers | under 10% of cell area | 8.40% | scripts/check_area.tcl |
| utilization at floorplan | 53% | 52.95% placed | scripts/check_area.tcl, doc/floorplan.rst |
| core width | at least 161 um | 171.29 um | doc/floorplan.rst |
| region density before the tree | at most 60% | 48.7% (middle band) | doc/floorplan.rst |
| clock insertion delay | at most 350 ps | 350.8 ps at SS (late, with OCV), 248.8 ps at FF (miss) | scripts/check_clocks.tcl |
| core_clk skew outside the groups | at most 80 ps | 55.3 ps at SS, 53.1 ps at FF | scripts/check_clocks.tcl |
| `sram_early` offset | -120 ps within 20 ps | -121.0 ps at SS, -82.0 ps at FF (target -81.8 ps) | scripts/check_clocks.tcl |
| `decode_early` offset | -50 ps within 20 ps | -47.2 ps at SS, -32.2 ps at FF (target -34.1 ps) | scripts/check_clocks.tcl |
| scan shift | every chain flushes | 16 chains, 10,661 flops | scripts/scan_shift.sh |
| four-state reset | no unknown control output | pass | scripts/four_state.sh |
| coverage | 90% of lines and branches | 99.0% lines, 98.2% branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff `mutants` |
| static IR drop | at most 2% per rail | 4.48% on VDD, 4.30% on VSS at 97.7 mW (miss) | signoff `ir`, doc/power_grid.rst |
| power | (no limit) | 97.7 mW at SS on the workload, macros at 35 mW as stated | signoff `power` |

## What is closed and what is open

Closed with the run in runs/signoff_first.rst (commits 6a61e04 to c954c79,
and the record says which stage read which): the specification, interface and
review table; the RTL, frozen; the reference model, generated cases and
Murphi models; the testbench with 99.0% line and 98.2% branch coverage; the
constraints of both modes; every flow stage from synthesis to GDS, with the
hand-off views (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF
and the SDC of both modes) from `make views`; and the sign-off checks listed
as passed in runs/signoff_first.rst, among them equivalence, gate-level
simulation, crossings, routing, DRC, LVS, power and the scan shift and
four-state scripts.

Open, each with its row in signoff/pending:

- setup at SS (-2.3 ps) on the trace FIFO write path, and hold at FF
  (-3.1 ps) on four chain heads, both left by the ECO's full reroute, which
  the ECO stage does not follow with a second repair;
- hold in scan shift: the shift constraints name the mailbox crossing by
  register, and miss a core register whose name synthesis dropped (-59.4 ps
  at FF), and the hclk-side outputs are held against the mean scan_clk
  arrival, which the core tree sets (-48.2 ps). The flow repairs no hold in
  shift;
- the static IR drop, 4.48% on VDD and 4.30% on VSS at 97.7 mW, against
  the 1.4% that the grid derivation estimated, worst in the dn row's west
  channel;
- the register-by-register comparison with the RTL (signoff `rtl`), which
  cannot match the AHB slave's state machine that synthesis re-encodes
  one-hot, nor the mailbox registers loaded from its states;
- clock insertion at SS, 0.8 ps over the limit on the trace FIFO registers;
- one uninterrupted `make signoff` from a clean checkout of a single commit.
  The recorded run was invoked twice, and commits were pulled into its
  clone before the ECO and finish stages read them (runs/signoff_first.rst).

The trace FIFO path and the shift hold are the next work. The Murphi models
of the retry rules are run by `make model` outside CI.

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
