# Salinas-HJE

Salinas-HJE is a hash-join engine for one build partition of up to 2,048 tuples, built flat in ASAP7 for a 1.0 GHz core
clock. It takes the build side twice and then the probe side on a 256-bit AXI4-Stream, four tuples a beat, and sends one
128-bit beat for each match. Software loads the H3 hash matrix and reads status over APB4. Inside are 12 units in
SystemVerilog, 9 `fakeram_256x64` and 4 `fakeregfile_128x64` macros, and about 56,000 cells. It comes in two revisions
from one frozen netlist: revision A on the base outline, and revision B, 10% lower, for the next stepping.

![Revision A after routing, run R2: count memories (west), directory (centre) and the bank field (east), units in colour](runs/r2-a-final.png)

Release 1.1 is commit `77fa321`. Both revisions end SIGNOFF PASS in its release run R3, one uninterrupted `make
signoff SIGNOFF_ARGS=--release` from a clean checkout with `build/` empty (`runs/release-1.1.rst`), 29 checks passed
each (the record check among them), with nothing in the list of open items (`tb/pending`, once `signoff/pending`). R3 repeated run R2 (`runs/r2-leaf-buffers.rst`), which had taken the placed
databases of release run R1 through the tree, routing, the repairs on the routed database, GDS, views and sign-off
again after one change in the tree stage (leaf buffers moved to their sinks). Release 1.0 (commit `997df4a`, run R1,
`runs/release-1.0.rst`) had one miss listed, the clock-pin slew at TT. The runs and their commits are listed in
`runs/index.rst`. Figures through the macros rest on their typical-only Liberty, derated by 10%, so they are
estimates.

Release 1.2, which takes back power and area from the same netlist and balances the clock tree, is in progress and
not signed off; release 1.1 stays the release. Its first run, R4 (commits `df766e3` to `9c695a3`,
`runs/r4-tree-power.rst`), took revision A to GDS and through sign-off's power, IR, slack, clocks and electrical
checks (all passed), and revision B through the repair on the routed database. Against 1.1, revision A has hold at FF
+6.0 ps in both modes (was +1.9), setup at SS +26.8 ps (was +22.9), 3,948 hold cells (was 4,857), 62,010 cells and
11,427 um2 (was 63,952 and 11,755), SLVT 5.0% (was 9.1%), electrical slew 299.5 ps (was 301.8), a register
insertion spread at SS of 63.2 ps (was 74.0) and logic power of 17.02 mW at the workload (was 17.9), of which clock
5.56 mW (was 6.05). The spread (target 50 ps) and the logic power (target 16.1 mW) are not met yet.

## Targets and results

Sign-off figures are those of run R2's sign-off S3 on the final databases of revisions A and B; the release run R3
repeated them.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Histogram rate | 4 tuples/cycle | 4.00 (RTL and final netlist) | 4.00 (final netlist) |
| Scatter rate, uniform keys | 3 tuples/cycle or more | 3.84 | 3.84 |
| Probe rate | 1 key/cycle | 1.00 | 1.00 |
| Probe latency | 11 cycles at most | 10 (RTL and final netlist) | 10 (final netlist) |
| Cells | about 50,000 | 55,800 synthesized (51,964 without buffers and ties), 63,952 placed at the end | the same netlist, 64,262 at the end |
| Outline | A: 1.6:1 at 45%, at most 38,600 um2; B: at most 34,740 um2, about 55% | 248.400 x 155.250 um, 38,564 um2; core 36,839 um2 | 248.400 x 139.590 um, 34,674 um2; core 33,017 um2 |
| Utilization | 45% (A), about 55% (B) | 45.0% synthesized, 49.2% placed, 52.6% routed | 50.2% synthesized, 54.9% placed, 58.7% routed |
| Pins | B: west, east and south as A; APB in A's order | 629 pins | all 629 in place (pin comparison of the final databases) |
| SLVT share | 32% at most | 9.1% routed | 9.2% routed |
| Scan chains | 500 flops at most | 50 chains, 379 to 380 on `clk`, 87 on `pclk`; all shift in the final database | the same |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Routing | no overflow, no violations | 0 overflow, 0 router violations (8 passes) | 0 overflow, 0 router violations (8 passes) |
| Setup, `func` | 0 ps | +22.9 ps SS, +146.7 TT, +207.2 FF | +25.9 ps SS, +158.6 TT, +213.1 FF |
| Hold, `func` and `shift` | 0 ps | +13.4 ps SS, +7.4 TT, +1.9 FF | +16.5 ps SS, +8.6 TT, +0.6 FF |
| Port registers about the mean, `clk` | 50 ps | 36.6 ps SS, 29.1 TT, 27.3 FF | 26.1 ps SS, 19.5 TT, 18.9 FF |
| Clock insertion, registers | | 316 to 389 ps at SS, mean 357 ps | 311 to 420 ps at SS, mean 366 ps |
| Clock-pin slew at TT | 60 ps | 54.7 ps, 0 of 18,686 pins over | 47.2 ps, 0 over |
| Electrical slew and capacitance | Liberty limits | pass (slew 301.8 of 320 ps) | pass (slew 314.6 of 320 ps) |
| Power at the workload | | 100.4 mW at TT | 100.4 mW at TT |
| Static IR drop | 3% per rail | VDD 1.88%, VSS 2.70% | VDD 1.61%, VSS 2.87% |
| Gate-level simulation, equivalence | pass | 24 of 24, 6 of 6 | 24 of 24, 6 of 6 |
| LVS, DRC, routing check | pass | pass, 0 DRC violations | pass, 0 DRC violations |
| Sign-off verdict, release run R3 | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the port and register description (`doc/interface.rst`), the plan
  review table (`doc/design_review.rst`) and the integration notes for both revisions (`doc/integration.rst`).
- The reference model (`model/`), which writes the bench cases into `tests/cases/`.
- The RTL of all twelve units, with the macros, clock gates and synchronizers behind wrappers, at `WQ_DEPTH` 3. The
  RTL is frozen at commit `6830a87` (see the specification's section on the freeze).
- The self-checking testbench: 12 runs. Sign-off's bench, mutants (30 of 30, control 19 of 20) and coverage (100% of
  lines and branches) pass, in CI too. The surviving control mutant (the hold term of the closing-beat request in
  `hje_egress`) is answered by a bench assertion that the closing beat always leaves in its first pending cycle; a
  run that holds it back one cycle fails that assertion (`tests/checks/egress_close_stall.sh`).
- Both revisions from one netlist to GDS with the project's own floorplan, macro, pin, power grid, scan, clock tree,
  clock routing, repair and routed-database repair scripts (`make finals`), signed off. Run A5's misses are closed at
  their cause: the clock trunk rule (double spacing between clock buffers, on M4 to M7) keeps the routed tree the
  built one, the port registers are balanced against the mean arrival, the APB reset synchronizer sits among the APB
  registers, `scan_en` runs behind bounded leaves and region buffers, and hold at FF is met in both modes with no
  delay cell on the routed database. Run R1's clock-pin slew miss is closed at its cause: leaf buffers that the tree
  builder left up to 53 um from their registers are moved to them (38 in A, 53 in B), so no leaf runs tens of
  microns on M2 and M3 (67.6 to 54.7 ps in A, 64.1 to 47.2 ps in B, at TT).
- The hand-off views of both revisions (`make views-both`): GDS, database and DEF, LEF, netlist, Liberty at SS and
  FF, SPEF, SDC per mode and corner that reads without any project script, and a `MANIFEST`; every view read back
  (`make views-check`). Run R2's record lists each with its size and SHA-256.
- The project's own checks on both final databases: the floorplan and scan check, the four-state reset check, the
  scan shift simulation (all 50 chains), the pin comparison of the two final databases, and the bench figures of the
  RTL against both final netlists (same rates, probe latency 10). Each is seen to fail on a bad input in
  `tests/checks/` (`make check-bad-inputs`, `make scan-sim-bad-input`, `make compare-pins-bad-input`,
  `make views-bad-input`, `make bench-figures-bad-input`).
- CI (`.ci/run`, which calls `make ci`) passed all six steps on a clean clone of commit 2fb40e1 with an empty HOME in
  20 minutes (1,196 s), alone on this machine, which places about twice as slowly as the one of run R2 (603 s alone
  on cb9fcb6 there); on df766e3, beside run R4, it took 2,042 s.
- The byte differences between the global-route databases of runs R2 and R3: the stage, run twice from one tree
  database, differs only in the order and numbering of the pin-access data that it stores for the cells, which
  detailed routing works out again; every route guide, net and instance is equal (`runs/r4-tree-power.rst`).

Open:

- In release 1.1, hold at FF is met by 1.9 ps (A) and 0.6 ps (B), B's on the input port `s_axis_tdata[243]`, and
  electrical slew in B is 314.6 ps against 320. The flow's own report then gave that path -3.1 ps in shift mode,
  because it read the constraints before the parasitics and so chose the port budgets' reference register on a tree
  without wires. The report now times one corner a session with the constraints read last, as sign-off does, and
  the repair sessions measure their reference register within 0.04 ps of each corner's mean; in run R4 the flow and
  sign-off both give A's hold at FF as +6.0 ps.
- Sign-off counts each memory's Liberty power and adds the 3.0 and 2.0 mW of the limits on top, so the workload
  power is 100.4 mW against the 50 to 55 mW planned, and the IR drop is checked at that power. The requirement reads
  as 3.0 and 2.0 mW for each memory, so the locked `power.macro_mw` may overstate it.
- The gated registers of revision B still spread over 108.8 ps at SS (311.0 to 419.8 ps); the tree builder balances
  gated against free branches only coarsely. No sign-off item limits it.
- Release 1.2's targets in revision A: register insertion spread at SS 63.2 ps against 50 ps, logic power 17.02 mW
  against 16.1 mW (`runs/r4-tree-power.rst` gives the causes). Revision B has not been taken past the repair on the
  routed database with the changes of release 1.2, and neither revision has had a whole sign-off with them.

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
