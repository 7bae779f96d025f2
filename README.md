# Salinas-HJE

Salinas-HJE is a hash-join engine for one build partition of up to 2,048 tuples, built flat in ASAP7 for a 1.0 GHz core
clock. It takes the build side twice and then the probe side on a 256-bit AXI4-Stream, four tuples a beat, and sends one
128-bit beat for each match. Software loads the H3 hash matrix and reads status over APB4. Inside are 12 units in
SystemVerilog, 9 `fakeram_256x64` and 4 `fakeregfile_128x64` macros, and about 56,000 cells. It comes in two revisions
from one frozen netlist: revision A on the base outline, and revision B, 10% lower, for the next stepping.

![Revision A after routing, release run R1: count memories (west), directory (centre) and the bank field (east), units in colour](runs/r1-a-final.png)

Release 1.0 is commit `997df4a`, released with one miss listed. Its figures come from the release run R1 (a clean
clone taken to that commit before the stages that changed, see `runs/release-1.0.rst`), in which both revisions were
built from one netlist, routed and judged by `signoff run --release`. Both end SIGNOFF FAIL on one item only, the
clock-pin slew at TT on one clock leaf each, listed in `signoff/pending`; the other 28 checks pass in both. The runs and their commits are listed in
`runs/index.rst`. Figures through the macros rest on their typical-only Liberty, derated by 10%, so they are
estimates.

## Targets and results

Sign-off figures are those of the release run's sign-off on the final databases of revisions A and B.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Histogram rate | 4 tuples/cycle | 4.00 (RTL and final netlist) | 4.00 (final netlist) |
| Scatter rate, uniform keys | 3 tuples/cycle or more | 3.84 | 3.84 |
| Probe rate | 1 key/cycle | 1.00 | 1.00 |
| Probe latency | 11 cycles at most | 10 (RTL and final netlist) | 10 (final netlist) |
| Cells | about 50,000 | 55,800 synthesized (51,964 without buffers and ties), 64,000 placed at the end | the same netlist, 64,688 at the end |
| Outline | A: 1.6:1 at 45%, at most 38,600 um2; B: at most 34,740 um2, about 55% | 248.400 x 155.250 um, 38,564 um2; core 36,839 um2 | 248.400 x 139.590 um, 34,674 um2; core 33,017 um2 |
| Utilization | 45% (A), about 55% (B) | 45.0% synthesized, 49.2% placed, 52.6% routed | 50.2% synthesized, 54.9% placed, 58.8% routed |
| Pins | B: west, east and south as A; APB in A's order | 629 pins | all 629 in place (pin comparison of the final databases) |
| SLVT share | 32% at most | 9.1% routed | 9.2% routed |
| Scan chains | 500 flops at most | 50 chains, 379 to 380 on `clk`, 87 on `pclk`; all shift in the final database | the same |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Routing | no overflow, no violations | 0 overflow, 0 router violations (9 passes) | 0 overflow, 0 router violations (6 passes) |
| Setup, `func` | 0 ps | +3.8 ps SS, +142.6 TT, +201.5 FF | +4.0 ps SS, +155.9 TT, +210.9 FF |
| Hold, `func` and `shift` | 0 ps | +16.1 ps SS, +7.4 TT, +1.4 FF | +15.8 ps SS, +8.1 TT, +1.2 FF |
| Port registers about the mean, `clk` | 50 ps | 37.3 ps SS, 30.2 TT, 28.5 FF | 37.3 ps SS, 27.6 TT, 22.1 FF |
| Clock insertion, registers | | 303 to 393 ps at SS, mean 358 ps | 311 to 419 ps at SS, mean 368 ps |
| Clock-pin slew at TT | 60 ps | **67.6 ps on 8 of 18,686 pins (pending)** | **64.1 ps on 9 of 18,686 pins (pending)** |
| Electrical slew and capacitance | Liberty limits | pass | pass |
| Power at the workload | | 100.4 mW at TT | 100.4 mW at TT |
| Static IR drop | 3% per rail | VDD 1.88%, VSS 2.70% | VDD 1.61%, VSS 2.87% |
| Gate-level simulation, equivalence | pass | 24 of 24, 6 of 6 | 24 of 24, 6 of 6 |
| LVS, DRC, routing check | pass | pass, 0 DRC violations | pass, 0 DRC violations |
| Sign-off verdict, release run | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `clocks` fails on the pending clock-pin slew | SIGNOFF FAIL: 28 checks pass, `clocks` fails on the pending clock-pin slew |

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
  clock routing, repair and routed-database repair scripts (`make finals`). Run A5's misses are closed at their
  cause: the clock trunk rule (double spacing between clock buffers, on M4 to M7) keeps the routed tree the built
  one, the port registers are balanced against the mean arrival (within 37.3 ps at SS against A5's 61.2), the
  APB reset synchronizer sits among the APB registers, `scan_en` runs behind bounded leaves and region buffers (no
  slew miss), and hold at FF is met in both modes with no delay cell on the routed database.
- The hand-off views of both revisions (`make views-both`): GDS, database and DEF, LEF, netlist, Liberty at SS and
  FF, SPEF, SDC per mode and corner that reads without any project script, and a `MANIFEST`; every view read back
  (`make views-check`). The release record lists each with its size and SHA-256.
- The project's own checks on both final databases: the floorplan and scan check, the four-state reset check, the
  scan shift simulation (all 50 chains), the pin comparison of the two final databases, and the bench figures of the
  RTL against both final netlists (same rates, probe latency 10). Each is seen to fail on a bad input in
  `tests/checks/` (`make check-bad-inputs`, `make scan-sim-bad-input`, `make compare-pins-bad-input`,
  `make views-bad-input`, `make bench-figures-bad-input`).
- CI (`.ci/run`, which calls `make ci`) passed all six steps on a clean clone of commit cb9fcb6 with an empty HOME
  in 10 minutes (603 s), after the release run.

Open:

- Clock-pin slew at TT: one leaf of a bump unit's write gate in each revision (A: 67.6 ps on 8 pins, B: 64.1 ps on 9
  pins, against 60). The tree splits slow clock pins at 60 ps on placement estimates, and the routed wire of these
  leaves ended slower. A copy of the leaf buffer on the routed database was tried and its incremental route stopped
  with DRT-1231, and an SLVT driver gains only about 1 ps, since the slew is the wire's (see the release record). The next change is the tree's split at 50 ps, which needs the tree and
  routing again. Listed in `signoff/pending`, so neither revision is signed off.
- Hold at FF is met by 1.4 ps (A) and 1.2 ps (B), and setup at SS by 3.8 and 4.0 ps: met, with little margin.
- Sign-off counts each memory's Liberty power and adds the 3.0 and 2.0 mW of the limits on top, so the workload
  power is 100.4 mW against the 50 to 55 mW planned, and the IR drop is checked at that power. The requirement reads
  as 3.0 and 2.0 mW for each memory, so the locked `power.macro_mw` may overstate it.
- The release run took commits while it ran and was restarted once after a machine stop, each time before the stages
  that the change reads (listed in the release record); one uninterrupted `make signoff` from an empty `build/` at
  997df4a has not been run. It takes about six hours on this machine (detailed route about 80 minutes per revision
  side by side).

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
| `make check-bad-inputs`, `make views-bad-input`, `make compare-pins-bad-input`, `make scan-sim-bad-input`, `make bench-figures-bad-input` | Show each project check failing on its bad input |

Runs and their records are in `runs/`.
