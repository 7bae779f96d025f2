# Salinas-HJE

Salinas-HJE is a hash-join engine for one build partition of up to 2,048 tuples, built flat in ASAP7 for a 1.0 GHz core
clock. It takes the build side twice and then the probe side on a 256-bit AXI4-Stream, four tuples a beat, and sends one
128-bit beat for each match. Software loads the H3 hash matrix and reads status over APB4. Inside are 12 units in
SystemVerilog, 9 `fakeram_256x64` and 4 `fakeregfile_128x64` macros, and about 56,000 cells.

![Revision A after routing, run A4: count memories (west), directory (centre) and the bank field (east), units in colour](runs/a4-final.png)

## Targets and results

Layout figures come from run A4 (flow scripts of commit `c549c9d`, repair fixed in `9fcacdf`), sign-off figures from
the two whole `make signoff` runs on it (verdict SIGNOFF OPEN, with `rtl` and `ir` pending). The bench figures come from that run's sign-off. The runs and
their commits are listed in `runs/index.rst`. Figures through the macros rest on their typical-only Liberty, derated
by 10%, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Histogram rate | 4 tuples/cycle | 4.00 | bench workload run, sign-off |
| Scatter rate, uniform keys | 3 tuples/cycle or more | 3.84 | bench workload run, sign-off |
| Probe rate | 1 key/cycle | 1.00 | bench workload run, sign-off |
| Probe latency | 11 cycles at most | 10 | bench workload and latency runs |
| Cells | about 50,000 | 55,825 synthesized (51,969 without buffers and ties), 63,989 routed | sign-off, run A4 |
| Outline | 1.6:1 at 45% | 248.400 x 155.250 um (1.600:1); core 36,839 um2 | run A4 |
| Utilization | 45% | 45.0% synthesized, 49.3% placed, 52.5% routed (fill excluded) | run A4, `scripts/check_floorplan.py` |
| SLVT share | 32% at most | 10.7% placed, 10.1% routed | run A4 |
| Scan chains | 500 flops at most | 50 chains, 379 to 380 flops on `clk`, 87 on `pclk`; all shift in the final netlist | run A4, `tests/scan` |
| Signal layers | M1 to M7 | M2 to M7; none on M8 or M9 | run A4 |
| Routing | no overflow, no violations | 0 overflow at 20.0% of resources; 0 router violations | run A4 |
| Setup, sign-off | 0 ps | +14.9 ps SS, +151 ps TT, +207 ps FF (`func`) | run A4, signoff |
| Hold, sign-off | 0 ps | +12.1 ps SS, +7.1 ps TT, +1.0 ps FF (`func` and `shift`) | run A4, signoff |
| Port-register skew, `clk` | 50 ps | 38.8 ps at SS | run A4, signoff |
| Clock insertion, register pins | | 400 to 472 ps at SS, mean 441 ps (tree estimate) | run A4, tree script |
| Clock-pin slew | 60 ps | 56.1 ps at TT | run A4, signoff |
| Power at the workload | | 100.5 mW at TT | run A4, signoff |
| Static IR drop | 3% per rail | VDD 2.29%, VSS 3.29% (pending) | run A4, signoff |
| Gate-level simulation, equivalence | pass | gatesim 24 of 24, equiv 6 of 6 | run A4, signoff |
| RTL against final netlist | pass | fails on 15 outputs and 1,359 registers (pending) | run A4, signoff |
| LVS, DRC, routing check | pass | pass on the rebuilt A4 database (the first lost the router's patches) | run A4, signoff |
| Revision B | 0.9 of the height, same pins | 248.400 x 139.590 um, 54.9% placed, +24.9 ps; all 629 pins match A | run B2 |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register description (`doc/interface.rst`), the plan
  review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The reference model (`model/`), which writes the bench cases into `tests/cases/`.
- The RTL of all twelve units, with the macros, clock gates and synchronizers behind wrappers, at `WQ_DEPTH` 3.
- The self-checking testbench: 12 runs. Sign-off's bench, mutants (30 of 30, control 19 of 20) and coverage (100% of
  lines and branches) pass, in CI too.
- Revision A from RTL to GDS with the project's own floorplan, macro, pin, power grid, scan, clock tree, repair and
  routed-database repair scripts (`make final`), and the hand-off views (`make views`: LEF, Liberty at SS and FF,
  netlist, SPEF, SDC).
- `make signoff` ran whole on run A4, verdict SIGNOFF OPEN. Timing closes in both modes at SS, TT and FF, with clocks, constraints,
  exceptions, crossings, structure, equivalence, gate-level simulation, placement, grid, macros, power, routing, DRC
  and LVS passing.
- The project's own checks: the placed-design check, the floorplan and scan check, the four-state reset check, the
  scan shift simulation (all 50 chains of the final netlist) and the pin comparison of the revisions. Each is seen to
  fail on a bad input in `tests/checks/` (`make check-bad-inputs`, `make scan-sim-bad-input`,
  `make compare-pins-bad-input`).
- CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit 8420db6 with an empty HOME in 28 minutes,
  while a layout run held 8 of the 15 cores. The sign-off function checks (7 minutes) now run beside the flow chain
  (23 minutes to global placement and its checks).

Open:

- The sign-off verdict on run A4 is SIGNOFF OPEN: 26 checks pass, and `rtl` and `ir` stand in `signoff/pending`. The
  first whole run failed LVS, DRC and the routing check because the routed-database repair saved the database after
  extraction, which drops the router's patches. After the fix (commit `9fcacdf`) the second whole run passes them.
- The IR drop on VSS is 3.29% against 3% at the north-west count memory (`signoff/pending`).
- The comparison of the final netlist with the RTL fails on registers of bank tiles 4 to 6 that it cannot pair,
  while the bench passes on the same netlist and the netlist is proved equal to the synthesized one. The cause is not
  yet known (`signoff/pending`). The netlist was synthesized before commit df04835, which changed the field-mask
  code of `hje_bump` and `hje_prefix` only.
- The RTL is not frozen, because the comparison above is not explained.
- Sign-off counts each memory's Liberty power and adds the 3.0 and 2.0 mW of the limits on top, so the workload
  power is 100.5 mW against the 50 to 55 mW planned, and the IR drop is checked at that power.
- Revision B is placed (run B2) but has no clock tree or routing.
- The hand-off SDC still sources the sign-off helper for its port budgets, so it does not stand alone.
- One control mutant survives: the hold term of the closing-beat request in `hje_egress` can never act.
- CI takes about 28 minutes, over its 20-minute aim; the flow to global placement is its longest part.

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
| `make final` | Clock tree, routing, repair on the routed database, GDS and timing reports of revision A, in `build/full/orfs` |
| `make views` | Hand-off views of revision A in `build/views` |
| `make signoff` | Everything from a clean checkout: revision A to GDS and its hand-off views, revision B placed, the sign-off command and the project's own checks |
| `make scan-sim`, `make compare-pins`, `make power-sources` | Scan shift simulation, pin comparison of the revisions, IR-drop feed points |
| `make check-bad-inputs` | Shows each project check failing on its bad input |

Runs and their records are in `runs/`.
