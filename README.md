# Salinas-HJE

Salinas-HJE is a hash-join engine for one build partition of up to 2,048 tuples, built flat in ASAP7 for a 1.0 GHz core
clock. It takes the build side twice and then the probe side on a 256-bit AXI4-Stream, four tuples a beat, and sends one
128-bit beat for each match. Software loads the H3 hash matrix and reads status over APB4. Inside are 12 units in
SystemVerilog, 9 `fakeram_256x64` and 4 `fakeregfile_128x64` macros, and about 56,000 cells. It comes in two revisions
from one frozen netlist: revision A on the base outline, and revision B, 10% lower, for the next stepping.

![Revision A after routing, run R5: count memories (west), directory (centre) and the bank field (east), units in colour](runs/r5-a-final.png)

The RTL changed after release 1.1 to repair the APB handshake around a core reset (commit `a2969bd`, design review
DR-15): in release 1.1 a write next to a short core reset can end with `PSLVERR` and still take effect. Run R5
(`runs/r5-apb-handshake.rst`), one `make signoff SIGNOFF_ARGS=--record` from a clean clone of that commit, laid out
both revisions again from the new netlist with the flow of commit `a2969bd` and ends SIGNOFF PASS on both (27
checks each), with every project check passing. Its clone was moved to commit `a6a8724` (bench and documents only)
before the views and sign-off. The figures below are R5's. R5 is not a release run, so no release holds the repair
yet. Release 1.1 is commit `77fa321` (release run R3, `runs/release-1.1.rst`), and release 1.0 is commit `997df4a`
(`runs/release-1.0.rst`). The runs and their commits are listed in `runs/index.rst`. Figures through the macros rest
on their typical-only Liberty, derated by 10%, so they are estimates.

Release 1.2, which was to take back power and area and balance the clock tree, is deferred. Its first run R4
(`runs/r4-tree-power.rst`) changed the tree and the routed repair, and R5 uses those changes as they stand. Its
targets are not pursued while it is deferred.

## Targets and results

Sign-off figures are those of run R5's sign-off S5 on the final databases of revisions A and B.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Histogram rate | 4 tuples/cycle | 4.00 (RTL and final netlist) | 4.00 (final netlist) |
| Scatter rate, uniform keys | 3 tuples/cycle or more | 3.84 | 3.84 |
| Probe rate | 1 key/cycle | 1.00 | 1.00 |
| Probe latency | 11 cycles at most | 10 (RTL and final netlist) | 10 (final netlist) |
| Cells | about 50,000 | 55,629 synthesized (51,809 without buffers and ties), 62,814 at the end | the same netlist, 62,638 at the end |
| Outline | A: 1.6:1 at 45%, at most 38,600 um2; B: at most 34,740 um2, about 55% | 248.400 x 155.250 um, 38,564 um2; core 36,839 um2 | 248.400 x 139.590 um, 34,674 um2; core 33,017 um2 |
| Utilization | 45% (A), about 55% (B) | 44.9% synthesized, 51.8% routed | 50.1% synthesized, 57.7% routed |
| Pins | B: west, east and south as A; APB in A's order | 629 pins | all 629 in place (pin comparison of the final databases) |
| SLVT share | 32% at most | 5.7% routed | 5.2% routed |
| Scan chains | 500 flops at most | 50 chains, 379 to 380 on `clk`, 87 on `pclk`; all shift in the final database | the same |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Routing | no overflow, no violations | 0 overflow, 0 router violations (9 passes) | 0 overflow, 0 router violations (8 passes) |
| Setup, `func` | 0 ps | +2.7 ps SS, +145.2 TT, +193.6 FF | +22.3 ps SS, +138.1 TT, +188.6 FF |
| Hold, `func` and `shift` | 0 ps | +21.4 ps SS, +11.7 TT, +6.0 FF | +21.3 ps SS, +13.2 TT, +6.0 FF |
| Port registers about the mean, `clk` | 50 ps | 22.4 ps SS, 16.7 TT, 13.7 FF | 27.6 ps SS, 21.0 TT, 16.4 FF |
| Clock insertion, registers | | 355 to 400 ps at SS, mean 375 ps | 348 to 421 ps at SS, mean 384 ps |
| Clock-pin slew at TT | 60 ps | 40.5 ps, 0 of 18,687 pins over | 53.6 ps, 0 over |
| Electrical slew and capacitance | Liberty limits | pass (slew 294.3 of 320 ps) | pass (slew 295.8 of 320 ps) |
| Power at the workload | | 99.7 mW at TT | 99.6 mW at TT |
| Static IR drop | 3% per rail | VDD 1.74%, VSS 2.68% | VDD 1.79%, VSS 2.84% |
| Gate-level simulation, equivalence | pass | 24 of 24, 6 of 6 | 24 of 24, 6 of 6 |
| LVS, DRC, routing check | pass | pass, 0 DRC violations | pass, 0 DRC violations |
| Sign-off verdict, run R5 | SIGNOFF PASS | SIGNOFF PASS (27 checks) | SIGNOFF PASS (27 checks) |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register description (`doc/interface.rst`), the plan
  review table (`doc/design_review.rst`) and the integration notes for both revisions (`doc/integration.rst`).
- The reference model (`model/`), which writes the bench cases into `tests/cases/`.
- The RTL of all twelve units, with the macros, clock gates and synchronizers behind wrappers, at `WQ_DEPTH` 3. The
  RTL was frozen at commit `6830a87` and changed once since, at `a2969bd`, for the APB handshake (see the
  specification's section on the freeze).
- The self-checking testbench: 14 runs, two of them (`reset_window`, `reset_pulses`) for core resets around APB
  accesses, which fail on the RTL before `a2969bd`. Sign-off's bench, mutants (30 of 30, control 19 of 20) and
  coverage (100% of lines and branches) pass, in CI too; the two new runs reach sign-off's mutants and coverage as an
  extra bench. The surviving control mutant (the hold term of the closing-beat request in `hje_egress`) is answered
  by a bench assertion that the closing beat always leaves in its first pending cycle; a run that holds it back one
  cycle fails that assertion (`tests/checks/egress_close_stall.sh`).
- Both revisions from one netlist to GDS with the project's own floorplan, macro, pin, power grid, scan, clock tree,
  clock routing, repair and routed-database repair scripts (`make finals`), signed off in run R5. No ECO script or
  patch is needed: the new RTL was laid out from synthesis on.
- The hand-off views of both revisions (`make views-both`): GDS, database and DEF, LEF, netlist, Liberty at SS and
  FF, SPEF, SDC per mode and corner that reads without any project script, and a `MANIFEST`; every view read back
  (`make views-check`), in run R5.
- The project's own checks on both final databases of run R5: the floorplan and scan check, the four-state reset
  check, the scan shift simulation (all 50 chains), the pin comparison of the two final databases, and the bench
  figures of the RTL against both final netlists (same rates, probe latency 10). Each is seen to fail on a bad input
  in `tests/checks/` (`make check-bad-inputs`, `make scan-sim-bad-input`, `make compare-pins-bad-input`,
  `make views-bad-input`, `make bench-figures-bad-input`).
- CI (`.ci/run`, which calls `make ci`) passed all six steps on a clean clone of commit 1d1632d with an empty HOME in
  576 s, alone on this machine.
- The byte differences between the global-route databases of runs R2 and R3 are cosmetic: the stage, run twice from
  one tree database, differs only in the order and numbering of the pin-access data that it stores for the cells
  (`runs/r4-tree-power.rst`).

Open:

- No release holds the APB repair. The release run, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
  the landed commit with `build/` empty, compares against R5's record in `runs/signoff.csv`. Run R5's own sign-off
  did not compare the locked limits, because its clone lay outside the project's folder.
- Revision A's setup margin at SS is +2.7 ps, on a path into a bank memory whose timing is an estimate. The routed
  repair works to a 2 ps margin before it moves cells with 50 ps of slack or more to RVT.
- Sign-off's gate-level simulation takes the twelve runs of `design.json`, so `make signoff` does not run the two
  new bench runs on the netlists. Started by hand on sign-off S5's gate-level benches, they pass on both final
  netlists (`runs/r5-apb-handshake.rst`).
- In functional mode `clk` must run at least four times as fast as `pclk` and keep running while `presetn` is
  asserted (integration notes, Clocks and resets).
- Sign-off counts each memory's Liberty power and adds the 3.0 and 2.0 mW of the limits on top, so the workload
  power is 99.7 mW against the 50 to 55 mW planned, and the IR drop is checked at that power. The requirement reads
  as 3.0 and 2.0 mW for each memory, so the locked `power.macro_mw` may overstate it.
- The registers of revision B spread over 73.3 ps at SS (347.5 to 420.8 ps); the tree builder balances gated
  against free branches only coarsely. No sign-off item limits it.

## Using the repository

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: cases, sign-off's lock, design, bench and mutants checks, the four-state reset check, the flow through global placement with its checks, `signoff run --early` and the floorplan check |
| `sh tb/run.sh [test=NAME ...]` | Builds the bench and runs all or some runs |
| `python3 model/hje_cases.py` | Writes the bench cases from the reference model |
| `make places` | Synthesis, floorplan and placement of revision A in `build/orfs`, and of revision B from A's netlist beside it (`make place`, `make place-b` for one) |
| `make finals` | Clock tree, routing, repairs on the routed database, GDS, timing and tree reports of both revisions side by side, in `build/full/orfs` and `build/full_b/orfs` (`make final-a`, `make final-b` for one) |
| `make views-both` | Hand-off views of both revisions in `build/views` and `build/views_b`, each with a `MANIFEST` (`make views-a`, `make views-b` for one); `make views-check` reads one set back |
| `make signoff` | Everything from a clean checkout: both revisions to GDS, their views, `signoff run` on `signoff/hje.toml` and `signoff/hje_b.toml`, and the project's own checks on both final databases; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` is the release run |
| `make scan-sim`, `make compare-pins`, `make bench-figures`, `make power-sources` | Scan shift simulation, pin comparison of the revisions, bench figures of the RTL and both final netlists, IR-drop feed points |
| `make cts` | The tree stage of one revision with its timing (one corner a session), tree and cell reports (`4_timing_*`, `4_tree_*`, `4_cells.log`); `make final` adds the same at the end |
| `make probe-leaf-geometry` | Per clock net driving registers: worst clock-pin slew, sinks and the driver's distance from their centre (`scripts/probe_leaf_geometry.tcl`); `scripts/probe_net_layers.py` gives a routed net's length per layer from a DEF |
| `make check-bad-inputs`, `make views-bad-input`, `make compare-pins-bad-input`, `make scan-sim-bad-input`, `make bench-figures-bad-input` | Show each project check failing on its bad input |

Runs and their records are in `runs/`.
