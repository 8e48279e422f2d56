# Ozona-BPS

Ozona-BPS is the beam-pair selector of a 64T64R massive-MIMO radio unit. For
each two-layer uplink user it accumulates the 32 x 32 beam covariance of the
SRS estimates, normalizes it to a block exponent, and returns the beam pair
(i, j) with the largest (n + p_i)(n + p_j) - |c_ij|^2. It is a flat hard
macro on ASAP7 at 1.125 GHz with five SRAMs, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

The block is **not signed off**. The RTL, bench and placed design are in
place, and a first clock tree and global route have been built (run 03).
Detailed routing, GDS and a whole sign-off run are still open.

![placed layout](runs/layout_place.png)

## Targets and results

The table lists each target of the specification against the latest
measured figure and the run that produced it. Run names refer to the
records in `runs/`. Runs 01, 02, 03 and 05 were made on the RTL before the
search re-cut (up to commit e37b3af), run 04 on the re-cut RTL of commit
5f7dd52 and later; the layout picture is from run 02.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 888 ps | placed WNS -29.2 ps, TNS -306.4 ps (estimated parasitics, no clock tree) | run04 |
| Sustained rate | at most 528 cycles a vector | 528 (`bench_vector_cycles`) | bench `test=workload` |
| Search latency, address to best-pair register | at most 11 cycles | 8 cycles (RTL assertion) | bench |
| Port-visible latency | 737 cycles (specification) | 737 | bench `test=latency` |
| Bit-exact selections | every word | 11 of 11 runs pass | bench |
| Cells | about 50,000 (LANES 3 to 6) | 58,859 less buffers at LANES = 3 | run01, run02 |
| Outline | about 1.4:1 at 54% | core 202.1 x 143.9 um (1.40:1), 54.4% | run02 |
| Clock insertion, skew | at most 350 ps, 80 ps | 420.0 ps (miss), 72.7 ps at the slow corner | run05 |
| Mean insertion window | 300 +- 25 ps slow; fast not yet agreed | 349.8 ps slow, 201.9 ps fast (miss) | run05 |
| SLVT share | at most 32% | 6.03% of placed cells | run04 |
| Stage balance | within 133 ps | spread 214.9 ps at placement (miss) | run04 |
| Search-register fanout | at most 24 | 2 registers over, most 26 loads at placement (miss) | run04 |
| Static IR drop | at most 3% per rail | not yet measured | |
| Setup and hold, every mode and corner | no negative slack | not yet measured | |
| DRC, LVS, antennas | clean | not yet measured | |

## Status

Closed:
- Specification, port interface, integration notes and the plan review
  table in `doc/`.
- Reference model and generated test cases; self-checking testbench with
  11 runs, all passing on the RTL; sign-off `lock`, `design` and `bench` pass.
- Full RTL at LANES = 3 with the real SRAM macros, scan ports and clock gates.
- Constraints by mode, floorplan, pin, power-grid, scan and clock-tree hooks;
  the flow through detailed placement; `signoff run --early` passes on the
  placed database.

Open:
- Detailed routing (run 03 stopped with DRT-0206 with the SRAM and clock
  pins off the routing tracks; run 05, with them on the tracks, had not
  finished its first iteration at this commit), GDS and the whole sign-off
  run, and RTL freeze.
- Clock insertion and the agreed mean window (run 05 misses both; skew
  meets the limit).
- Stage balance and search-register fanout (run 04 misses both, by the
  align stage and by two registers).

Own checks written and run: floorplan check (CI), SLVT share, per-stage
slack table, register fanout with the clone list, clock insertion and skew,
scan shift simulation through all eight chains (placed and clock-tree
netlists), four-state reset simulation in Icarus, and the bench at LANES 3
to 6.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, `signoff run` for lock, design, bench and mutants, the flow
through global placement with the floorplan check, and `signoff run --early`
on the placed database.

Other entry points:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into `build/bps` |
| `make resume-cts`, `resume-route`, `resume-finish` | restart from the saved database of the stage before |
| `make early` | sign-off's early checks on the placed database |
| `make check-floorplan` | floorplan, pin, macro, supply and scan-chain check |
| `make signoff` | rebuilds to GDS, runs `signoff run` and every own check |
| `make slvt-share`, `stage-slack`, `register-fanout`, `clock-tree` | own checks on a database (`DB=`) |
| `make reset-xcheck`, `lanes-check`, `mutants`, `coverage` | own simulations and sign-off subsets |

## Required tools

- `signoff` (the sign-off command; its verdict is the project's sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with the
  ASAP7 platform, OpenROAD and Yosys with `read_slang`
- Verilator 5, Icarus Verilog, Python 3.11

`build/` holds every generated file and is never committed.
