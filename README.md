# Ozona-BPS

Ozona-BPS is the beam-pair selector of a 64T64R massive-MIMO radio unit. For
each two-layer uplink user it accumulates the 32 x 32 beam covariance of the
SRS estimates, normalizes it to a block exponent, and returns the beam pair
(i, j) with the largest (n + p_i)(n + p_j) - |c_ij|^2. It is a flat hard
macro on ASAP7 at 1.125 GHz with five SRAMs, built from hand-written
SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks.

Two releases stand in this repository. Release 1.1 adds a saturation flag
to the first selection word (bit 34, port interface sections 4.1 and 5.1),
made as an all-layer functional ECO on release 1.0's signed-off database
(specification, section 17). Release 1.0 is commit bef6e41; its RTL,
scripts and database are unchanged, and `make signoff` still rebuilds its
database to the MD5 sums in `runs/run14_release.rst`.

Release 1.1 is **signed off**. Run 18 is one `make signoff` of commit
76be49b in a clean clone with an empty build folder, at eight threads. It
rebuilt release 1.0 to those MD5 sums with SIGNOFF PASS, then made the ECO
and gave SIGNOFF PASS on release 1.1's own configuration
(`signoff/bps_flag.toml`), with `signoff/pending` empty and every own check
passing on both databases (`runs/run18_release_1_1.rst`). Release 1.1's
sources (RTL patch, ECO script, configuration) are those of commit
76be49b; later commits add records, documents and the analysis script
`eco/tap_slack.tcl` only. The figures below come from run 18.
Release notes are in `doc/release_notes_1_1.rst` and, for release 1.0, in
`doc/release_notes.rst`. `signoff run signoff/bps_flag.toml --release`
on run 18's release 1.1 database, with the recorded `runs/signoff.csv`,
gives SIGNOFF PASS with 30 checks passed.

![routed layout, cells coloured by unit](runs/layout_final.png)

The picture shows release 1.1's routed database. Each standard cell takes
the colour of its unit: a cell that synthesis left without a unit name
takes the unit of the registers that it drives, so the accumulator's
complex multiplier (south-west) and the lanes' multiplier trees
(south-east) show in their units' colours. Clock-tree buffers and repair
and hold buffers have colours of their own, and the legend gives every
colour. The ECO's 26 cells are too few to see at this scale.

## Targets and results

The table lists each target of the specification against the measured
figure of each release. Sign-off figures use the parasitics that sign-off
extracts, and the own checks read the same files. Release 1.0's figures
come from run 14 (runs 16 and 18 repeated them to the last digit), release
1.1's from run 18.

| Target | Limit | Release 1.0 (run14) | Release 1.1 (run18) |
|---|---|---|---|
| Core clock, setup, every mode and corner | 888 ps, no negative slack | +17.2 ps (func, SS) | +17.2 ps (func, SS) |
| Hold, every mode and corner | no negative slack | +4.2 ps (FF) | +4.2 ps (FF) |
| Slew and capacitance | Liberty limits | 0 over; 292.1 ps of 320, 13.7 fF of 23.0 | 0 over; 292.1 ps of 320, 13.7 fF of 23.0 |
| Clock slew | at most 60 ps | 32.4 ps at TT | 35.6 ps at TT |
| Sustained rate | at most 528 cycles a vector | 528 | 528 |
| Search latency, address to best-pair register | at most 11 cycles | 8 (assertion `search_latency`) | 8 (same assertion) |
| Port-visible latency | 737 cycles | 737 (`test=latency`) | 737 (`test=latency`) |
| Bit-exact selections | every word | 12 of 12 runs on RTL and both netlists | 12 of 12 runs on RTL and both netlists, with the flag cases |
| RTL against final netlist | every register | 7 of 7 (`rtl`) | 7 of 7 (`rtl`) |
| Final netlist against synthesis | proved | 6 of 6 (`equiv`) | 6 of 6 (`equiv`, against the patched synthesis) |
| Cells | about 50,000 (LANES 3 to 6) | 64,443 synthesized, 68,750 after routing | 64,758 in the patched synthesis (never placed); 68,776 after the ECO |
| Outline | about 1.4:1 at 54% | 208.01 x 149.80 um, 56.5% after routing | unchanged |
| Clock insertion, skew (SRAMs counted) | at most 350 ps, 80 ps | 329.5, 62.6 ps slow; 225.8, 53.5 ps fast | 329.6, 62.6 ps slow; 225.8, 53.5 ps fast |
| Mean insertion window | 300 +- 25 ps slow, 180 +- 25 ps fast | 277.6, 182.2 ps | 277.8, 182.4 ps |
| SLVT share | at most 32% | 8.74% | 8.74% |
| Stage balance | within 133 ps | spread 82.1 ps | spread 81.9 ps (`doc/stage_slack.rst`) |
| Search-register fanout | at most 24 | 24 at most | 24 at most (`doc/clone_list.rst`) |
| Static IR drop | at most 3% per rail | 2.35% (VSS), 1.44% (VDD) | 2.39% (VSS), 1.44% (VDD) |
| DRC, LVS | clean | 0 judged, LVS pass | 0 judged, LVS pass |
| Antennas | clean | not judged: the kit has no antenna rules | not judged |
| Power | reported | 53.0 mW in the workload | 53.0 mW in the workload |

Release 1.1's own goals, from specification section 17.3:

| Goal | Bound | Release 1.1 (run18) |
|---|---|---|
| Cells added, hold and repair buffers counted | at most 52 (twice the 26 planned) | 26 (4 registers, 22 gates, no buffer) |
| Start cells moved, removed | 0 | 0, 0 (none resized either) |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the 4 new registers | unchanged; the clock tree gains only the 4 listed registers |

## Status

Closed:
- Release 1.1: the flag in the RTL patch, model, bench and cases
  (`eco/`), the ECO script on release 1.0's database, its own sign-off
  configuration (`signoff/bps_flag.toml`), sign-off and own checks from a
  clean checkout (one `make signoff`, run 18), hand-off views from its
  database, the stage slack table and clone list regenerated from it, the
  review rows E1 to E4 (`doc/design_review.rst`), and release notes.
- Release 1.0 records: the release is named by its commit, `make signoff`
  defaults to the eight threads at which its database repeats, and the
  MD5 sums of its final DEF and netlist are recorded. The layout picture
  gives every logic cell its unit and has a legend.
- Everything of release 1.0 (its README at bef6e41): sign-off, hand-off,
  reference model, bench with 12 runs, coverage and mutants in CI, the
  register comparison, clock insertion, hold buffers, the clock pin, and
  the ECO stage.

Open: nothing of the specification's targets or of release 1.1's goals.

Weak points, not misses:
- Release 1.1's worst setup slack is release 1.0's (+17.2 ps, the pair
  aligner). The flag's NAND2x2 on the real adder's in-range XNOR still
  costs the word register's paths through it about 9 ps (+22.7 ps at
  `accumulator.imag_lane[1]` against +32.5 ps in release 1.0;
  `eco/tap_slack.tcl`, run 17 record). The first release 1.1 database
  (run 16) had lost 31 ps there, 22 of them to first-entry detect pins on
  the output of three scan flops; the ECO now takes those registers from
  buffers that they already drive.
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
- `ID` reads the same in both releases, so a host cannot tell them apart
  from the block.
- IR drop is 2.39% (VSS) against the 3% limit, from four 43 um rail
  stretches between the SRAM rows that are fed only from their ends; the
  grid was not changed.
- The slow-corner mean clock insertion (277.8 ps) lies 2.8 ps inside the
  lower edge of its window.
- Sign-off's DRC deck judges a sample of the die's windows in each run (63
  of 315).
- The timing models keep only the latest clock-to-output delay (integration
  notes, section 1.3).
- The ECO script `eco/flag.tcl` repeats release 1.0's ECO script in its
  incremental route and its DRT-1231 retry (the duplicates tool lists the
  pair); release 1.0's script was left as it is, so the two were not
  merged.
- Two mutants of sign-off's draw survive in both releases (run 13 record);
  the second rests on a two-context limit that was not proved on the whole
  block.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks and `signoff run` for lock, design, bench, coverage and
mutants, for release 1.0 and for release 1.1's patched copy, then the flow
through global placement with the floorplan check, and `signoff run
--early` on the placed database.

Other entry points:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into `build/bps` |
| `make resume-cts`, `resume-route`, `resume-finish` | restart from the saved database of the stage before |
| `make early` | sign-off's early checks on the placed database |
| `make check-floorplan` | floorplan, pin, macro, supply and scan-chain check |
| `make signoff` | `make signoff-1.0`, then `make signoff-1.1` (eight threads by default) |
| `make signoff-1.0` | release 1.0: rebuilds to GDS, runs the ECO stage, `signoff run` and every own check |
| `make signoff-1.1` | release 1.1: `eco-synth`, `flag-eco`, `flag-signoff`, `flag-checks` on release 1.0's database and sign-off parasitics |
| `make eco-source`, `eco-synth` | the patched copy of the sources in `build/eco/source`, and its synthesis (the equivalence reference) |
| `make flag-eco` | finds the release nets (`eco/find_nets.py`), then the ECO script `eco/flag.tcl` into the variant `flag` |
| `make flag-signoff`, `flag-checks` | `signoff run signoff/bps_flag.toml` and every own check on release 1.1's database |
| `make eco` | sign-off's extraction of the routed database, then the scripted ECO into the variant `eco` |
| `make handoff` | GDS, LEF, netlists, SPEF, Liberty and SDC from the ECO's database (`HANDOFF_RESULTS=build/bps/results/asap7/bps/flag` for release 1.1) into `build/handoff`, then checked |
| `make handoff-tables RUN=name` | stage slack table and clone list documents from the routed database |
| `make slvt-share`, `stage-slack`, `register-fanout`, `clock-tree` | own checks on a database (`DB=`, optional `SPEF=`) |
| `make scan-shift`, `reset-xcheck`, `lanes-check`, `mutants`, `coverage` | own simulations and sign-off subsets |

## Required tools

- `signoff` (the sign-off command; its verdict is the project's sign-off)
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with the
  ASAP7 platform, OpenROAD and Yosys with `read_slang`
- Verilator 5, Icarus Verilog, Python 3.11

`build/` holds every generated file and is never committed.
