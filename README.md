# Ozona-BPS

Ozona-BPS is the beam-pair selector of a 64T64R massive-MIMO radio unit. For
each two-layer uplink user it accumulates the 32 x 32 beam covariance of the
SRS estimates, normalizes it to a block exponent, and returns the beam pair
(i, j) with the largest (n + p_i)(n + p_j) - |c_ij|^2. It is a flat hard
macro on ASAP7 at 1.125 GHz with five SRAMs, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

Release 1.0 (commit bef6e41) is **signed off**. Run 14, a `make signoff` from a
clean checkout of commit a72abe2, gives SIGNOFF PASS with
`signoff/pending` empty and every own check passing, and
`signoff run signoff/bps.toml --release` on its database gives SIGNOFF PASS
at commit bd0e13a. The figures below come from run 14 (records in
`runs/`, release notes in `doc/release_notes.rst`).

![routed layout, cells coloured by unit](runs/layout_final.png)

The picture shows run 14's routed database after the ECO stage. Each
standard cell takes the colour of its unit: a cell that synthesis left
without a unit name takes the unit of the registers that it drives, so the
accumulator's complex multiplier (south-west) and the lanes' multiplier
trees (south-east) show in their units' colours. Clock-tree buffers and
repair and hold buffers have colours of their own (2,078 and 6,605 cells),
and the legend gives every colour.

## Targets and results

The table lists each target of the specification against the measured
figure and the run that produced it. Sign-off figures use the parasitics
that sign-off extracts, and the own checks read the same files.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, every mode and corner | 888 ps, no negative slack | worst +17.2 ps (func, SS) | run14 |
| Hold, every mode and corner | no negative slack | worst +4.2 ps (FF, func and shift) | run14 |
| Slew and capacitance | Liberty limits | 0 pins over; worst slew 292.1 ps of 320 ps, worst load 13.7 fF of 23.0 fF | run14 |
| Clock slew | at most 60 ps | 32.4 ps at TT | run14 |
| Sustained rate | at most 528 cycles a vector | 528 (`bench_vector_cycles`) | run14, bench `test=workload` |
| Search latency, address to best-pair register | at most 11 cycles | 8 cycles (RTL assertion `search_latency`, every run) | bench |
| Port-visible latency | 737 cycles (specification) | 737 | bench `test=latency` |
| Bit-exact selections | every word | 12 of 12 runs pass on RTL, synthesized and final netlists | run14 |
| RTL against final netlist | every register | 7 of 7 items pass (`rtl`) | run14 |
| Cells | about 50,000 (LANES 3 to 6) | 64,443 synthesized at LANES = 3, 68,750 after routing (specification section 11) | run14 |
| Outline | about 1.4:1 at 54% | die 208.01 x 149.80 um (31,160 um^2, 1.389:1), 56.5% after routing | run14 |
| Clock insertion, skew (SRAMs counted) | at most 350 ps, 80 ps | 329.5 ps, 62.6 ps slow; 225.8 ps, 53.5 ps fast | run14 |
| Mean insertion window | 300 +- 25 ps slow, 180 +- 25 ps fast | 277.6 ps slow, 182.2 ps fast | run14 |
| SLVT share | at most 32% | 8.74% of 68,750 cells | run14 |
| Stage balance | within 133 ps | spread 82.1 ps (`doc/stage_slack.rst`) | run14 |
| Search-register fanout | at most 24 | 24 at most, 0 over (`doc/clone_list.rst`) | run14 |
| Static IR drop | at most 3% per rail | 2.35% (VSS), 1.44% (VDD) | run14 |
| DRC, LVS | clean | 0 judged DRC violations, LVS pass | run14 |
| Antennas | clean | not judged: the kit has no antenna rules | run14 |
| Power | reported | 53.0 mW in the workload | run14 |

## Status

Closed:
- Sign-off: run 14 (`make signoff` from a clean checkout) gives SIGNOFF
  PASS, `signoff/pending` is empty, every own check passes, and the
  `--release` run passes. `runs/signoff.csv` is recorded from run 14.
- Release 1.0: views from `make handoff` on run 14's database, the stage
  slack table and clone list regenerated from it, release notes. The
  release is commit bef6e41; the MD5 sums of its final DEF and netlist are
  in `runs/run14_release.rst`, and a plain `make signoff` (eight threads,
  the count at which the flow repeats exactly) rebuilds it.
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
  the RTL (run 10), and `rtl` passes on the final netlist.
- Clock insertion 329.5 ps against the 335 ps aim, through a larger root
  buffer (run 13), with skew and both means inside their limits.
- Hold buffers from 6,091 (run 09) to 991 (run 14), by chain order per leaf
  net and SRAM clocks fed earlier, with the hold classes in the flow log.
- Clock pin wholly inside the outline, with the floorplan check failing on
  any pin shape outside the die (it failed on run 09's database).
- The ECO stage (`make eco`, part of `make signoff`) repairs with
  sign-off's parasitics at the slow, typical and fast corners and routes
  incrementally; in run 14 it added one hold buffer, resized one cell and
  moved one clock leaf buffer.

Open: nothing of the specification's targets.

Weak points, not misses:
- IR drop is 2.35% against the 3% limit. Between the SRAM rows the M5
  straps stop short of the outermost rail at each SRAM halo, so four 43 um
  rail stretches are fed only from their ends, and the worst point of each
  rail is a clock leaf buffer on one of them. The grid was not changed.
- The slow-corner mean clock insertion (277.6 ps) lies 2.6 ps inside the
  lower edge of its window.
- Sign-off's DRC deck judges a sample of the die's windows in each run
  (63 of 315). The default draw and the draws of seeds 2 and 3 all pass
  on the release database; their overlap was not counted.
- The RTL assertion `credit_bound` of the egress can fire before the first
  reset in a simulation that starts from random state, since its disable
  term is the registered reset; the bench starts the RTL from reset.
- The timing models keep only the latest clock-to-output delay, so an
  output hold check at the top from them is optimistic (integration notes,
  section 1.3).
- Two mutants survive in sign-off's draw: bit 3 of the accumulator's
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
