# Ozona-BPS

Ozona-BPS is the beam-pair selector of a 64T64R massive-MIMO radio unit. For
each two-layer uplink user it accumulates the 32 x 32 beam covariance of the
SRS estimates, normalizes it to a block exponent, and returns the beam pair
(i, j) with the largest (n + p_i)(n + p_j) - |c_ij|^2. It is a flat hard
macro on ASAP7 at 1.125 GHz, and at 1.2 GHz in release 2.0, with five
SRAMs, built from hand-written SystemVerilog with OpenROAD-flow-scripts and
the project's own Tcl hooks.

Three releases stand in this repository. Release 1.0 is commit bef6e41,
signed off at 1.125 GHz (run 14, repeated to the last digit by runs 16,
18 and 22). Release 1.1 adds a saturation flag to the first selection word (bit
34, port interface sections 4.1 and 5.1), made as an all-layer functional
ECO on release 1.0's database (specification, section 17). It is commit
76be49b, signed off in run 18, one `make signoff` of a clean clone, and
repeated by run 22. Release
2.0 is the 1.2 GHz grade of release 1.1 (specification, section 18): the
same function, cycle for cycle, built from RTL at 833 ps in the same
outline and pins, with three small RTL patches, its own threshold-voltage
plan and a changed power grid. `make` still rebuilds releases 1.0 and 1.1.

Release 2.0 is commit 19366bd, signed off in run 22, one `make signoff`
of a clean clone that rebuilt all three releases
(`runs/run22_release_2_0.rst`): SIGNOFF PASS on `signoff/bps_1200.toml`
with 29 checks passed and `signoff/pending` empty, every own check and
hand-off check passing, the proofs and the LEF comparison passing, and
releases 1.0 and 1.1 rebuilt in the same run to their recorded MD5 sums
with SIGNOFF PASS each. Run 20 had built the grade stage by stage in a
development build folder (`runs/run20_grade_route.rst`); run 22's grade
databases, the routed, the ECO and the final one, equal run 20's, so the
grade's figures below are run 20's and run 22's alike. Release notes are
in `doc/release_notes.rst` (1.0), `doc/release_notes_1_1.rst` and
`doc/release_notes_2_0.rst`.

![routed layout of release 2.0, cells coloured by unit](runs/layout_grade.png)

The picture shows release 2.0's routed database (run 20, the same
database as run 22's). Each standard
cell takes the colour of its unit: a cell that synthesis left without a
unit name takes the unit of the registers that it drives. Clock-tree
buffers and repair and hold buffers have colours of their own, and the
legend gives every colour. Release 1.1's picture is `runs/layout_final.png`.

## Targets and results

The table lists each target of the specification against the measured
figure of each release. Where the grade's limit differs, both are given.
Sign-off figures use the parasitics that sign-off extracts, and the own
checks read the same files. Release 1.0's figures come from run 14,
release 1.1's from run 18 and release 2.0's from run 20; run 22 repeated
all three to the last digit.

| Target | Limit (1.0, 1.1 / 2.0) | Release 1.0 (run14) | Release 1.1 (run18) | Release 2.0 (run20, run22) |
|---|---|---|---|---|
| Core clock, setup, every mode and corner | 888 / 833 ps, no negative slack | +17.2 ps (func, SS) | +17.2 ps (func, SS) | +6.2 ps (func, SS) |
| Hold, every mode and corner | no negative slack | +4.2 ps (FF) | +4.2 ps (FF) | +2.7 ps (FF) |
| Slew and capacitance | Liberty limits | 0 over; 292.1 ps of 320, 13.7 fF of 23.0 | 0 over; 292.1 ps of 320, 13.7 fF of 23.0 | 0 over; 277.9 ps of 320, 15.7 fF of 23.0 |
| Clock slew | at most 60 ps | 32.4 ps at TT | 35.6 ps at TT | 39.1 ps at TT |
| Sustained rate | at most 528 cycles a vector | 528 | 528 | 528 |
| Search latency, address to best-pair register | at most 11 cycles | 8 (assertion `search_latency`) | 8 (same assertion) | 8 (same assertion) |
| Port-visible latency | 737 cycles | 737 (`test=latency`) | 737 (`test=latency`) | 737 (`test=latency`) |
| Bit-exact selections | every word | 12 of 12 runs on RTL and both netlists | 12 of 12 runs on RTL and both netlists, with the flag cases | 12 of 12 runs on RTL and both netlists, release 1.1's locked bench |
| RTL against final netlist | every register | 7 of 7 (`rtl`) | 7 of 7 (`rtl`) | 7 of 7 (`rtl`) |
| Final netlist against synthesis | proved | 6 of 6 (`equiv`) | 6 of 6 (`equiv`, against the patched synthesis) | 6 of 6 (`equiv`) |
| Cells | about 50,000 (LANES 3 to 6) | 64,443 synthesized, 68,750 after routing | 64,758 in the patched synthesis (never placed); 68,776 after the ECO | 64,709 synthesized, 67,330 after routing |
| Outline | about 1.4:1 at 54% / release 1.1's | 208.01 x 149.80 um, 56.5% after routing | unchanged | unchanged, 56.1% after routing |
| Clock insertion, skew (SRAMs counted) | at most 350 ps, 80 ps | 329.5, 62.6 ps slow; 225.8, 53.5 ps fast | 329.6, 62.6 ps slow; 225.8, 53.5 ps fast | 325.3, 70.8 ps slow; 227.6, 61.7 ps fast |
| Mean insertion window | 300 +- 25 ps slow, 180 +- 25 ps fast | 277.6, 182.2 ps | 277.8, 182.4 ps | 281.8, 186.7 ps |
| SLVT share | at most 32% | 8.74% | 8.74% | 20.79% |
| Stage balance | within 133 / 124 ps | spread 82.1 ps | spread 81.9 ps (`doc/stage_slack.rst`) | spread 88.6 ps (`doc/stage_slack_1200.rst`) |
| Search-register fanout | at most 24 | 24 at most | 24 at most (`doc/clone_list.rst`) | 24 at most (`doc/clone_list_1200.rst`) |
| Static IR drop | at most 3% / sign-off's figure 2.5% per rail | 2.35% (VSS), 1.44% (VDD) | 2.39% (VSS), 1.44% (VDD) | 0.65% (VSS), 0.65% (VDD) |
| DRC, LVS | clean | 0 judged, LVS pass | 0 judged, LVS pass | 0 judged, LVS pass |
| Antennas | clean | not judged: the kit has no antenna rules | not judged | not judged |
| Power | reported | 53.0 mW in the workload | 53.0 mW in the workload | 56.9 mW in the workload |

Release 1.1's own goals, from specification section 17.3:

| Goal | Bound | Release 1.1 (run18) |
|---|---|---|
| Cells added, hold and repair buffers counted | at most 52 (twice the 26 planned) | 26 (4 registers, 22 gates, no buffer) |
| Start cells moved, removed | 0 | 0, 0 (none resized either) |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the 4 new registers | unchanged; the clock tree gains only the 4 listed registers |

Release 2.0's own goals, from specification section 18:

| Goal | Bound | Release 2.0 (run20, run22) |
|---|---|---|
| Ports, pins, pin order, outline | release 1.1's | unchanged (sign-off `frozen` against release 1.1's database) |
| LEF outline, pins, pin order, supply pins | release 1.1's | equal (`scripts/compare_lef.py`, seen to fail on a moved pin) |
| RTL changes | every port cycle of release 1.1 | both changed modules proved by k-induction (`make grade-proof`), the accumulator with the power-up exception of section 18.2 |

## Status

Closed:
- Release 2.0, signed off in run 22 (`runs/run22_release_2_0.rst`): one
  `make signoff` of a clean clone of commit 19366bd, which exited 0 after
  4 h 12 min. It gave SIGNOFF PASS on `bps` (27 passed), `bps_flag` (29)
  and `bps_1200` (29), every own check and hand-off check of the three
  releases, both proofs and the LEF comparison, and `signoff run
  --release` on the grade then gave SIGNOFF PASS with the recorded rows.
  Releases 1.0 and 1.1 rebuilt to their recorded MD5 sums, so the grade's
  guarded changes to shared scripts (`constraints/bps.sdc`,
  `flow/scripts/floorplan.tcl`, `pins.tcl`, `pdn.tcl`) leave them as they
  were. The grade's final database has run 20's MD5 sums.
- G1: no two detailed routes overlapped in run 22; each whole-die route
  took 46 to 48 minutes at about 25.5 GB, each incremental ECO route 13
  minutes at 26.3 to 27.5 GB, and the machine's used memory peaked at
  31.4 GB.
- Release 2.0 design: the three RTL patches (`grade/`), each reviewed once
  (review rows C1 to C3), the locked bench passing on the grade's RTL and,
  through gate simulation, on its synthesis and final netlist, mutants and
  coverage of the grade's RTL, the proofs, the threshold-voltage plan, the
  pin table and outline, the channel straps (G3), its flow configuration,
  sign-off configuration and ECO stage, and `make signoff`'s order (G1).
- Hand-off: each timing model carries its outputs' earliest delays in a
  second library per corner (integration notes, section 1.3); run 22
  regenerated release 1.1's and the grade's views with them.
- Release 1.1's clock-slew rise traced to the leaf net of the new search
  flag (run 18 record).
- Release 1.1 and release 1.0, as in their records.

Open: nothing that the statement of work or the plan asks for. The weak
points below stand.

Weak points, not misses:
- In run 22, release 1.0's sign-off ran before the lock had been placed
  beside the clone, so its `lock` check read not applicable; `signoff run
  signoff/bps.toml --only lock` in the same clone then passed, and the
  other two releases' sign-off ran with the lock.
- Release 1.0's global-route database (`5_1_grt.odb`) is 108 bytes
  shorter in run 22 than in run 18, with equal instances, placement, nets,
  route guides and non-default rules; what differs was not found. The
  routed and final databases are equal.
- The grade's setup margin is +6.2 ps and its hold margin +2.7 ps. The
  routed database read -8.85 ps at `accumulator.s1_operand_i_q[1]` (the
  vector register's operand select), and the ECO stage closed it by
  resizing one buffer.
- The grade's slow-corner skew is 70.8 ps of 80 with the SRAM clock pins
  counted, against 62.6 ps in release 1.1.
- The accumulator's proof compares the word register's lanes and the
  flags only once both releases have written them, because the new select
  registers have no reset (specification, section 18.2).
- A byte flag of a status counter stuck at 0 changes nothing before 256
  increments, so no short bench run catches it; the proof covers it.
- Sign-off's `rtl` check rests 4 of 31,149 compare points of the grade on
  20,000 random cycles.
- CI keeps only the bench runs of releases 1.0 and 1.1, and runs the flow
  through global placement, mutants and coverage on the grade only.
- Release 1.1's worst setup slack is release 1.0's (+17.2 ps, the pair
  aligner). The flag's NAND2x2 on the real adder's in-range XNOR still
  costs the word register's paths through it about 9 ps (run 17 record).
- The flag's first-entry detect compares the word and slot numbers. Loading
  the flag at other entries of a user's first vector (word 64, slot 1, or
  the first power) cannot be told apart at the ports, since a first-vector
  correlation saturates only when both of its powers do later in the same
  vector; mutants there would survive unless proved.
- Real-only and imaginary-only saturation cannot happen at s = 0, because
  |c|^2 <= p_i p_j; those directed cases run at s = 2, with rounding.
- The cases that fill both pending slots rely on the bench's stall windows
  and the block's timing at LANES = 3; a change of timing would leave them
  passing without filling both slots, and only a probe checked it.
- Release 1.0's bench passes its reset at an edge that moves a beat and a
  word only by its seed (4 of 16 seeds miss the edge); release 1.1's bench
  lines the word up with a beat there and passes for all 16.
- `ID` reads the same in all three releases, so a host cannot tell them
  apart from the block.
- Release 1.1's IR drop is 2.39% (VSS) against the 3% limit, from four
  43 um rail stretches between the SRAM rows that are fed only from their
  ends; the grade's grid reaches them (0.65%), release 1.1's was not
  changed.
- Sign-off's DRC deck judges a sample of the die's windows in each run (63
  of 315).
- The ECO script `eco/flag.tcl` repeats release 1.0's ECO script in its
  incremental route and its DRT-1231 retry (the duplicates tool lists the
  pair); release 1.0's script was left as it is, so the two were not
  merged.
- Two mutants of sign-off's draw survive in all three releases (run 13
  record); the second rests on a two-context limit that was not proved on
  the whole block.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks and `signoff run` for lock, design and bench on releases 1.0
and 1.1, the same with coverage and mutants on the grade, then the grade's
flow through global placement with the floorplan check, and `signoff run
--early` on its placed database.

Other entry points:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages into `build/bps` |
| `make resume-cts`, `resume-grt`, `resume-route`, `resume-finish` | restart from the saved database of the stage before |
| `make grade-`*target* | the same targets for the grade, in `build/grade` with `grade/config.mk` and `signoff/bps_1200.toml` (for example `grade-place`, `grade-resume-route`, `grade-eco`, `grade-own-checks`) |
| `make early` | sign-off's early checks on the placed database |
| `make check-floorplan` | floorplan, pin, macro, supply and scan-chain check |
| `make signoff` | all three releases: the grade runs beside release 1.0 up to its global route, at 7 threads, and routes after release 1.1's ECO route |
| `make signoff-1.0` | release 1.0: rebuilds to GDS, runs the ECO stage, `signoff run` and every own check |
| `make signoff-1.1` | release 1.1: `eco-synth`, `flag-eco`, `flag-signoff`, `flag-checks` on release 1.0's database and sign-off parasitics |
| `make signoff-2.0` | the grade from its global route: route, ECO stage, `signoff run`, own checks, hand-off views, proofs |
| `make grade-source`, `grade-synth` | the grade's patched sources in `build/grade/source`, and its synthesis with the check that both reset registers remain |
| `make grade-placed-timing` | slack by unit, register group, port and search stage on the grade's placed database |
| `make grade-proof`, `grade-verify`, `grade-lef-check` | the proofs of the grade's RTL changes, its reset and gate-level checks, and its LEF against release 1.1's |
| `make eco-source`, `eco-synth` | the patched copy of the sources in `build/eco/source`, and its synthesis (the equivalence reference) |
| `make flag-eco` | finds the release nets (`eco/find_nets.py`), then the ECO script `eco/flag.tcl` into the variant `flag` |
| `make flag-signoff`, `flag-checks` | `signoff run signoff/bps_flag.toml` and every own check on release 1.1's database |
| `make eco` | sign-off's extraction of the routed database, then the scripted ECO into the variant `eco` |
| `make handoff` | GDS, LEF, netlists, SPEF, Liberty (latest and earliest) and SDC from the ECO's database (`HANDOFF_RESULTS=build/bps/results/asap7/bps/flag` for release 1.1) into `build/handoff`, then checked |
| `make handoff-tables RUN=name` | stage slack table and clone list documents from the routed database |
| `make slvt-share`, `stage-slack`, `register-fanout`, `clock-tree` | own checks on a database (`DB=`, optional `SPEF=`) |
| `make scan-shift`, `reset-xcheck`, `lanes-check`, `mutants`, `coverage` | own simulations and sign-off subsets |

## Required tools

- `signoff` (the sign-off command; its verdict is the project's sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with the
  ASAP7 platform, OpenROAD and Yosys with `read_slang`
- Verilator 5, Icarus Verilog, Python 3.11
- SymbiYosys with Yices, for `make grade-proof`

`build/` holds every generated file and is never committed.
