# Ozona-BPS

Ozona-BPS is the beam-pair selector of a 64T64R massive-MIMO radio unit. For
each two-layer uplink user it accumulates the 32 x 32 beam covariance of the
SRS estimates, normalizes it to a block exponent, and returns the beam pair
(i, j) with the largest (n + p_i)(n + p_j) - |c_ij|^2. It is a flat hard
macro on ASAP7 at 1.125 GHz with five SRAMs, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

The database of run 13's third ECO attempt gives **SIGNOFF PASS** (setup
+17.2 ps, hold +4.2 ps, clock slew 32.4 ps, insertion 330.2 ps at the slow
corner; record in `runs/`), and `runs/signoff.csv` is recorded from it.
Run 13's flow and its ECO ran at different commits (the flow at 463e76d,
the ECO at 9859049, the sign-off at a72abe2, each later commit changing only
the ECO or documents), so a single `make signoff` from a clean checkout
that passes is still to be shown, and release 1.0 has not been made. The
README's table below still gives run 12's figures except where run 13 is
named.

![routed layout, cells coloured by unit](runs/layout_final.png)

The picture shows run 12's routed database, with the standard cells coloured
by unit (grey for tree, repair and hold buffers) and the five SRAMs in dark
grey.

## Targets and results

The table lists each target of the specification against the latest
measured figure and the run that produced it. Run names refer to the
records in `runs/`. Sign-off figures use the parasitics that sign-off
extracts, and the own checks read the same files. Figures of run 12 come
from its routed database before the ECO, built from commit 62362b9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 888 ps, no negative slack | worst +12.9 ps (func, SS) | run12 |
| Hold, every mode and corner | no negative slack | **-1.0 ps** (FF, scan_in[0] to the first flop of chain 0, 1 of 21,015 endpoints, miss) | run12 |
| Slew and capacitance | Liberty limits | **39 to 46 pins over 320 ps** on one 140-load net (miss) | run12 |
| Clock slew | at most 60 ps | **62.4 ps** at TT on 7 pins of one ingress leaf net (miss) | run12 |
| Sustained rate | at most 528 cycles a vector | 528 (`bench_vector_cycles`) | run12, bench `test=workload` |
| Search latency, address to best-pair register | at most 11 cycles | 8 cycles (RTL assertion `search_latency`, every run) | bench |
| Port-visible latency | 737 cycles (specification) | 737 | bench `test=latency` |
| Bit-exact selections | every word | 12 of 12 runs pass on RTL, synthesized and final netlists | run12 |
| RTL against final netlist | every register | 7 of 7 items pass (`rtl`) | run12 |
| Cells | about 50,000 (LANES 3 to 6) | 64,448 synthesized at LANES = 3, 68,778 after routing (specification section 11) | run12 |
| Outline | about 1.4:1 at 54% | die 208.01 x 149.80 um (31,160 um^2, 1.389:1), 54.2% at placement | run12 |
| Clock insertion, skew (SRAMs counted) | at most 350 ps, 80 ps | 330.2 ps, 62.7 ps slow; 225.6 ps, 53.2 ps fast | run13, second ECO database |
| Mean insertion window | 300 +- 25 ps slow, 180 +- 25 ps fast | 278.8 ps slow, 183.3 ps fast | run13, second ECO database |
| SLVT share | at most 32% | 8.77% of 68,778 cells | run12 |
| Stage balance | within 133 ps | spread 85.7 ps (`doc/stage_slack.rst`) | run12 |
| Search-register fanout | at most 24 | 24 at most, 0 over (`doc/clone_list.rst`) | run12 |
| Static IR drop | at most 3% per rail | 2.36% | run12 |
| DRC, LVS | clean | 0 judged DRC violations, LVS pass | run12 |
| Antennas | clean | not judged: the kit has no antenna rules | run12 |
| Power | reported | 53.0 mW in the workload | run12 |

## Status

Closed:
- Specification, port interface, integration notes and the plan review
  table in `doc/`, with the cell count and area budget re-derived from
  synthesis (specification section 11) and the copies that synthesis keeps
  (section 7.3).
- Reference model and generated test cases; self-checking testbench with
  12 runs (including `test=lowbits`, near-ties decided in tree 2's low
  adder, and reset at minimum length, in mid-transfer and before the first
  transfer), passing on the RTL and on the synthesized and final netlists;
  coverage 100% of lines and branches with one written exclusion, and
  mutants, both in CI.
- The register comparison: flops that always held a constant are out of
  the RTL (run 10), and `rtl` passes on the final netlist (run 12).
- Clock pin wholly inside the outline, with the floorplan check failing on
  any pin shape outside the die (it failed on run 09's database).
- Hold buffers from 6,091 to 1,004, by chain order per leaf net and SRAM
  clocks fed earlier, with the hold classes in the flow log (run 12).
- `make handoff` writes and checks every view: abstract with pins inside
  the outline, netlist with and without physical cells, SPEF per corner,
  Liberty per corner without the driving cell, standalone SDC per mode;
  `make handoff-tables` writes the stage slack table and clone list.

Open:
- Sign-off from one `make signoff` on a clean checkout (run 14, started
  from commit a72abe2). Run 13's third ECO database passes sign-off, with
  the flow and ECO run at different commits.
- Release 1.0 (`signoff run --release`, release notes, tag) waits for that
  run.

Weak points, not misses:
- IR drop rose from 0.70% (run 09) to 2.36% (run 12), inside the 3% limit.
  Between the SRAM rows the M5 straps stop short of the outermost rail at
  each SRAM halo, so four 43 um rail stretches are fed only from their
  ends, and run 12's tree placed large clock buffers on two of them. The
  grid was not changed.
- Stage spread grew from 53.1 to 85.7 ps, inside the 133 ps limit.
- The RTL assertion `credit_bound` of the egress can fire before the first
  reset in a simulation that starts from random state, since its disable
  term is the registered reset; the bench starts the RTL from reset.
- The timing models keep only the latest clock-to-output delay, so an
  output hold check at the top from them is optimistic (integration notes,
  section 1).
- Two mutants survive in run 12's draw: bit 3 of the accumulator's
  start word number stuck at 0 (`bps_accumulator.sv`, `s0_word_q`), and
  bit 0 of a constant in the search's pending-noise load
  (`bps_search.sv`, `pending_noise`). The run 13 record gives why
  no port input can reach them; the second rests on a two-context limit
  that was not proved on the whole block.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, `signoff run` for lock, design, bench, coverage and mutants,
the flow through global placement with the floorplan check, and
`signoff run --early` on the placed database.

Other entry points:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into `build/bps` |
| `make resume-cts`, `resume-route`, `resume-finish` | restart from the saved database of the stage before |
| `make early` | sign-off's early checks on the placed database |
| `make check-floorplan` | floorplan, pin, macro, supply and scan-chain check |
| `make signoff` | rebuilds to GDS, runs the ECO stage, `signoff run` and every own check |
| `make eco` | sign-off's extraction of the routed database, then the scripted ECO into the variant `eco` |
| `make handoff` | GDS, LEF, netlists, SPEF, Liberty and SDC from the ECO's database (`HANDOFF_RESULTS=` for another) into `build/handoff`, then checked |
| `make handoff-tables RUN=name` | stage slack table and clone list documents from the routed database |
| `make slvt-share`, `stage-slack`, `register-fanout`, `clock-tree` | own checks on a database (`DB=`, optional `SPEF=`) |
| `make scan-shift`, `reset-xcheck`, `lanes-check`, `mutants`, `coverage` | own simulations and sign-off subsets |

## Required tools

- `signoff` (the sign-off command; its verdict is the project's sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with the
  ASAP7 platform, OpenROAD and Yosys with `read_slang`
- Verilator 5, Icarus Verilog, Python 3.11

`build/` holds every generated file and is never committed.
