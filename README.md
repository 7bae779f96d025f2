# Salinas-HJE

Salinas-HJE is a hash-join engine for one build partition of up to 2,048 tuples, built flat in ASAP7 for a 1.0 GHz core
clock. It takes the build side twice and then the probe side on a 256-bit AXI4-Stream, four tuples a beat, and sends one
128-bit beat for each match. Software loads the H3 hash matrix and reads status over APB4. Inside are 12 units in
SystemVerilog, 9 `fakeram_256x64` and 4 `fakeregfile_128x64` macros, and about 56,000 cells.

![Revision A after detailed placement, run A2: count memories (west), directory (centre) and the bank field (east), units in colour](runs/a2-placed.png)

## Targets and results

Figures come from commit `df04835` (run A2 and the bench at that commit) unless the source names another run; the
runs and their commits are listed in `runs/index.rst`. Setup figures are at placement with ideal clocks. Figures
through the macros rest on their typical-only Liberty, derated by 10%, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Histogram rate | 4 tuples/cycle | 4.00 | bench workload run |
| Scatter rate, uniform keys | 3 tuples/cycle or more | 3.84 | bench workload run |
| Probe rate | 1 key/cycle | 1.00 | bench workload run |
| Probe latency | 11 cycles at most | 10 | bench workload and latency runs |
| Core clock at SS, placed | 1.0 GHz, WNS from -50 ps | +68.4 ps WNS, 0 TNS | run A2 |
| Cells | about 50,000 | 55,676 at `WQ_DEPTH` 3 | run A2 synthesis |
| SLVT share | 32% at most | 12.4% synthesized, 10.7% placed | run A2 |
| Outline | 1.6:1 at 45% | 248.400 x 155.250 um (1.600:1), 45.0% synthesized, 49.2% placed | run A2 |
| Scan chains | 500 flops at most | 50 chains, 379 to 380 flops on `clk`, 87 on `pclk` | run A2 |
| Signal layers | M1 to M7 | M2 to M7 by setting | run A2 |
| Clock tree, hold at FF | | tree built; hold met after repair with 8,644 buffers, before routing | run A3 |
| Routing | M1 to M7 | no global-route overflow (18% of resources), no router violations | run A2R |
| Routed setup, sign-off | 1.0 GHz at SS | +25.7 ps at SS, +136 ps at TT, +196 ps at FF | run A2R, signoff |
| Routed hold, sign-off | SS and FF | -0.8 ps at SS, -9.7 ps at FF on 734 endpoints (pending) | run A2R, signoff |
| LVS, gate-level simulation | pass | pass, 24 of 24 gatesim items | run A2R, signoff |
| DRC | no class beyond a stock block's | not finished | run A2R, signoff |
| Static IR drop | 3% per rail | 7.1% VDD, 4.8% VSS at 100.5 mW (pending) | run A2R, signoff |
| Revision B | 0.9 of the height, same pins | 248.400 x 139.590 um, 54.9% placed, +29.4 ps; all 629 pins match A | run B1 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register description (`doc/interface.rst`), the plan
  review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The reference model (`model/`), which writes the bench cases into `tests/cases/`.
- The RTL of all twelve units, with the macros, clock gates and synchronizers behind wrappers, at `WQ_DEPTH` 3.
- The self-checking testbench: 12 runs, all passing in Verilator in about 5 s. `signoff run signoff/hje.toml --only
  lock,design,bench,mutants,coverage` passes all five checks, in CI too: 30 of 30 drawn mutants are caught, 19 of 20 in
  control logic, and the runs cover 100% of lines and branches.
- Constraints for the `func` and `shift` modes, and the flow through detailed placement with the project's own
  floorplan, macro, pin, power grid, scan swap and scan stitch scripts. `signoff run --early` on the placed database
  passes its five checks.
- The project's own checks: the placed-design check (`scripts/check_placed.tcl`), the floorplan and scan check
  (`scripts/check_floorplan.py`), the four-state reset check (`tests/xprop/`), the scan shift simulation through all
  50 chains (`tests/scan/`, passing on run A2's placed database) and the pin comparison of the two revisions
  (`scripts/compare_pins.py`). Each is seen to fail on a bad input in `tests/checks/` (`make check-bad-inputs`,
  `make scan-sim-bad-input`, `make compare-pins-bad-input`).
- CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit 78548d7 in 33 minutes.

Open:

- Revision A reached a GDS once (run A2R in `runs/a2r-layout.rst`). The sign-off command, run on it group by group
  and not whole, passes gate-level simulation of all 12 runs on both netlists, LVS, routing, placement, grid, power,
  structure and crossings, and setup (+25.7 ps at SS). Hold misses by up to 9.7 ps at FF on 734 endpoints, mostly
  scan inputs, up to 23 pins exceed the 0.32 ns slew limit, and the `scan_out` ports have no port buffer; these stand
  in `signoff/pending`. DRC and the clock, SDC and exception checks had not finished when this was written.
  The hand-off views are not built, and `make signoff` has not yet run whole.
- The first trees had a clock-pin slew of up to 98.2 ps at SS on 24 registers of one bank tile. The tree script now
  buffers such pins apart (58.7 ps on A3's placement), which is not yet routed or signed off.
- Hold repair after the tree inserts 8,644 buffers (A3), mostly on scan shift paths, after the chains were stitched
  branch by branch to bring it down from 13,357.
- The output stage's port registers are clocked about 46 ps before the mean register arrival, which costs the
  `m_axis_tready` paths that much of their budget.
- Revision B is placed (run B1) but has no clock tree or routing, and its sign-off configuration has not run.
- The IR drop misses: 7.1% on VDD and 4.8% on VSS against 3% (run A2R), with 100.5 mW at the workload, about twice
  the estimate that sized the grid.
- One control mutant survives: the hold term of the closing-beat request in `hje_egress` can never act, because the
  closing beat always enters the output stage in the cycle after its request.
- CI takes about 33 minutes, over its 20-minute aim. The flow through global placement takes 20 of them, and the
  mutants 8.
- The RTL is not frozen.

The design is not signed off.

## Using the repository

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: cases, sign-off's lock, design, bench and mutants checks, the four-state reset check, the flow through global placement with its checks, `signoff run --early` and the floorplan check |
| `sh tb/run.sh [test=NAME ...]` | Builds the bench and runs all or some runs |
| `python3 model/hje_cases.py` | Writes the bench cases from the reference model |
| `make place`, `make place-b` | Synthesis, floorplan and placement of revision A, and revision B from A's netlist, in `build/orfs` |
| `make final` | Clock tree, routing, GDS and timing reports of revision A, in `build/full/orfs` |
| `make signoff` | Everything from a clean checkout: both revisions, the sign-off command and the project's own checks |
| `make scan-sim`, `make compare-pins`, `make power-sources` | Scan shift simulation, pin comparison of the revisions, IR-drop feed points |
| `make check-bad-inputs` | Shows each project check failing on its bad input |

Runs and their records are in `runs/`.
