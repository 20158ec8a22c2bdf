# GLDPC decoder engine

`gldpc_engine` decodes 8,192-bit GLDPC frames built from extended BCH(128,113)
checks with a soft-decision Chase-Pyndiah decoder. It takes 16 LLRs a cycle
with valid/ready, runs 1 to 4 iterations of two layers, and returns 32
decisions a beat and a status word. It is one flat hard block on ASAP7 at
889 ps (1.125 GHz at SS), with two SISO lanes, four 256x128 single-port SRAMs
and two 128x64 two-port register files.

**Release 1.0 is signed off**, by full run 09 (see Release 1.0). **Release 1.1
is signed off on its own configuration**: it adds functional ECO 1, which holds
the decoded output and the status word at 0 while their valid is 0, built by
script on release 1.0's final database (see Release 1.1). **Release 1.2 is
signed off on run 12's build**: release 1.1's function on a base with 56
groups of spare cells for metal-only ECOs. Full run 12 built the base and
ECO 1 from a clean checkout into an empty build folder, and sign-off of the
release commit on that build gave SIGNOFF PASS for both configurations,
`--release` too; the run itself failed only `rebuilt`, on the views of the
releases before, and full run 13 later built those views again from release
1.3's commit (see Release 1.2).

**Release 1.3 is signed off**, by full run 13: it adds metal-only ECO 2 on
ECO 1's final database, which carries the configuration and iteration flags
of a frame that a new first beat cuts short into the status of the frame
that cuts it. Eight spare gates were reconnected, and no cell was added,
removed, resized or moved. One `make signoff` from a clean checkout of the
release commit fe2964f into an empty build folder gave SIGNOFF PASS for the
base, ECO 1 and ECO 2, every own check passed on the three databases, and
`--release` passed on all three (see Release 1.3). The same run built release
1.2's views again from a commit that holds them, which closes release 1.2's
open item.

**Release 1.4 is signed off**, by full run 14: the same three configurations
with SS Liberty views that now carry the extracted parasitics (those of
releases 1.0 to 1.3 had none), and own checks of the views' input loads
against the SPEF and of the SLVT share (26.3%, bar 35%). One `make signoff`
of the release commit 051c556 on run 14's clean build gave SIGNOFF PASS for
all three configurations, and every own check passed (see Release 1.4).

![routed layout, full run 12 with ECO 1](runs/full_12_eco1_route.png)

Routed layout of release 1.2 (full run 12, ECO 1 on the base with spare
cells), signal metals M2 (blue) to M7 (grey): the four SRAMs in two
pin-facing pairs on the north edge, the lanes over the south strip and the
east region, the lane stores on the south edge, and the 30 x 30 um keep-out at
the northeast corner, where only the M5 to M7 grid crosses. The placed spare
groups are shown in runs/full_12_place.png.

## Targets and results

Release 1.0's figures come from full run 09 (runs/full_09.rst), one
`make signoff` from a clean checkout of commit 1dcc4e9, unless a row says
otherwise; runs 07, 08, 10 and 11 gave the same figures from the same stages.
Release 1.1's figures come from full run 11 (runs/full_11.rst), which built
ECO 1 on run 10's final database, and from sign-off of the release commit on
that build; release 1.2's from full run 12 (runs/full_12.rst) and sign-off of
its release commit on that build; "same" marks a figure that the ECO leaves as it was. Every path
through an SRAM rests on the macros' typical views under a 10% derate, and
power and IR drop on their locked powers, so those figures are estimates.
"function" is `make function` (sign-off's design, bench, coverage and mutant
checks on the RTL), and "eco1-function" the same on the patched RTL.

| target | required | release 1.0 | run | release 1.1 | run | release 1.2 | run | release 1.3 (ECO 2, trial) | run | release 1.4 (base, ECO 1, ECO 2) | run |
|---|---|---|---|---|---|---|---|---|---|---|---|
| clock at SS, setup | 889 ps, slack >= 0 | +12.5 ps after route (sign-off, both modes) | full_09 | +12.5 ps (sign-off, both modes); output ports +25.7 ps, was +173.4 | full_11 | +8.8 ps (sign-off, func; shift +2,184.5 ps), 3.7 ps less than 1.0 (runs/full_12.rst); with ECO 1 +8.8 ps, output ports +54.5 ps | full_12 | +8.8 ps (sign-off, func; shift +2,053.1 ps); changed pins at least +439.3 ps (were +488.8 ps) | eco2_01 | +8.8 ps in all three (sign-off, func; shift +2,184.5 ps on the base, +2,053.1 ps with the ECOs) | full_14 |
| hold at FF | slack >= 0 | +4.8 ps (sign-off, both modes) | full_09 | +4.8 ps (sign-off, both modes); output ports +48.9 ps | full_11 | +4.0 ps (sign-off, both modes); with ECO 1 +4.0 ps, output ports +49.8 ps | full_12 | +4.0 ps (sign-off, both modes); changed pins at least +36.9 ps (were +16.4 ps) | eco2_01 | +4.0 ps in all three (sign-off, both modes) | full_14 |
| half-iteration | <= 584 cycles | 564 | function | same | eco1-function | same | full_12 (bench in sign-off) | same | eco2-function | same (no RTL change) | -  |
| SISO latency | <= 56 cycles | 53 | function | same | eco1-function | same | full_12 (bench in sign-off) | same | eco2-function | same (no RTL change) | - |
| four-iteration frame | <= 4,672 cycles | 4,512 | function, workload run | same | eco1-function | same | full_12 (bench in sign-off) | same | eco2-function | same (no RTL change) | - |
| coded throughput | >= 1.97 Gb/s | 2.04 Gb/s (8,192 / (4,512 x 0.889 ns)) | function, workload run | same | eco1-function | same | full_12 (bench in sign-off) | same | eco2-function | same (no RTL change) | - |
| size | about 48,000 cells, ceiling 96,000 | 57,552 at synthesis, 60,755 placed after route | full_09 | 57,706 at synthesis, 60,825 placed (70 added) | full_11 | 57,552 at synthesis, 61,449 placed after route (728 spares among them); with ECO 1 61,519 (70 added) | full_12 | 57,555 at synthesis of the patched RTL; 0 cells added, removed, resized or moved, 8 spares connected | eco2_01 | 61,449, 61,519 and 61,519 cells in the final databases (`make vt-check`; taps, fill and decap apart) | full_14 |
| SLVT share | <= 35% of cells | not measured on run 09's database (27.0% after run 03's route) | full_03 | not measured (70 LVT cells added) | - | not measured | - | not measured | - | 26.29%, 26.26% and 26.26% (`make vt-check` on each final database) | full_14 |
| outline | 1.25:1 at 54%, die at most 25,570 um2 | 178.632 x 143.100 um (25,562 um2), 53.96% at the start, 58.8% after route | full_09 | same outline, 58.8% after the ECO | full_11 | same outline, 59.1% after route | full_12 | same (`frozen` keeps outline and base layers) | eco2_01 | same | full_14 |
| keep-out | no cells, no M1 to M4 in 30 x 30 um NE | none in the final database and the GDS; the LEF leaves it open on M1 to M4 | full_09 | same: none in the database, the GDS or the LEF | full_11 | same: none in the database, the GDS or the LEF, no spare in it | full_12 | same: none in the database, the GDS or the LEF | eco2_01 | same (own checks on the three databases) | full_14 |
| scan | 16 balanced chains | 16 chains of 548 and 547, all shifting | full_09 | same chains, all shifting | full_11 | same 16 chains of 548 and 547, all shifting; 112 spare flops off the chains | full_12 | same 16 chains, all shifting | eco2_01 | same 16 chains, all shifting | full_14 |
| clock gates on the lane pipelines | present | 158 ICGs | full_09 | same | full_11 | same | full_12 | same | eco2_01 | same | full_14 |
| job report 1: SISO stages after route | 70 to 100% of the period at SS | 82.8 to 87.7% in all eight stages, the solve stage of lane 0 at 87.7% | full_09 | 82.8 to 87.7%, same | full_11 | all eight within 70 to 100% | full_12 | all eight within 70 to 100% | eco2_01 | all eight within 70 to 100% | full_14 |
| job report 2: high-fanout cloning | a scripted step on placed timing, slack before and after | 64 registers cloned into 140 copies on global placement, slack recorded before, after and after repair | full_09 | same record | full_11 | same 64 registers, 140 copies | full_12 | same record | eco2_01 | same record | full_14 |
| coverage | 90% lines and branches | 100% lines, 98.0% branches | function | 100% lines, 98.0% branches | eco1-function | same (eco1-function) | full_12 (bench in sign-off) | 100% lines, 98.0% branches | eco2-function | same (no RTL change) | - |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function | 27 of 30, 19 of 20 | eco1-function | same (eco1-function) | full_12 (bench in sign-off) | 27 of 30, 19 of 20 | eco2-function | same (no RTL change) | - |
| clock tree | 60 ps clock slew at TT, port registers within 44.5 ps of their mean | 26.8 ps; port skew 29.6 ps at SS, none over | full_09 | 26.8 ps; port skew 31.2 ps at SS, none over | full_11 | 34.7 ps; port skew 34.8 ps at SS, none over | full_12 | 34.7 ps; port skew 35.5 ps at SS (ECO 1 on the same build 35.5 ps), none over | eco2_01 | 34.7 ps; port skew 35.5 ps at SS in all three, none over | full_14 |
| slew, capacitance, fanout | within the limits | met, every port buffered | full_09 | met, every port net with its single buffer | full_11 | met | full_12 | met | eco2_01 | met | full_14 |
| static IR drop | <= 3% per rail | VDD 1.60%, VSS 2.71% | full_09 | 2.71% on the worst rail | full_11 | 2.70% on the worst rail | full_12 | 2.70% on the worst rail | eco2_01 | 2.70% on the worst rail | full_14 |
| routing, DRC, antennas, LVS | clean | 0 router violations, 0 judged DRC markers, 0 antenna violations, no opens | full_09 | 0 router violations, 0 judged DRC markers, 0 antenna violations, no opens | full_11 | 0 router violations, 0 judged DRC markers, 0 antenna violations, no opens; the same with ECO 1 | full_12 | 0 router violations, 0 judged DRC markers, 0 antenna violations, no opens; 19 nets rerouted (bound 25) | eco2_01 | 0 judged DRC markers and the routing check passed in all three; 139 nets rerouted by ECO 1 (bound 1,500) and 19 by ECO 2 (bound 25) | full_14 |
| spare cells (release 1.2) | groups within 25 um of every cell, inputs tied, dont_touch, off the chains | - | - | - | - | 56 groups, 728 cells, 99.6 um2; largest distance 20.95 um; `make spare-check` passes on both final databases and GDS | full_12 | 8 of 728 used (g51, g46), every other spare tied; `make spare-check` with the used list passes | eco2_01 | same; `make spare-check` passes on the three databases | full_14 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none pending | full_09 | SIGNOFF PASS, 30 checks passed (`frozen` and `goals` among them), none pending; `--release` PASS | full_11, sign-off of f6be83c | base: SIGNOFF PASS, 29 passed, `--release` PASS; with ECO 1: SIGNOFF PASS, 30 passed (`frozen` and `goals` among them), `--release` PASS, from full run 12's build (its own run failed only `rebuilt`, on the old views) | full_12, sign-off of 9d4e923 and abd8e29 | one clean `make signoff`: SIGNOFF PASS for the base (28), ECO 1 (29) and ECO 2 (29, `frozen`, `equiv` and `goals` among them), with the figures recorded; `--release` PASS on all three (29, 30, 30) | full_13 | one `make signoff` of 051c556 on run 14's build: SIGNOFF PASS for the base (28), ECO 1 (29) and ECO 2 (29), `rebuilt` 3 of 3 in each with the new SS views; every own check passed, `vt-check` and `lib-spef-check` included; `--release` PASS on all three (29, 30, 30) | full_14 |

## What is closed and what is open

Closed: release 1.0, run 09, signed off by one `make signoff` from a clean
checkout (SIGNOFF PASS, 28 checks, none pending) with every own check passing
(floorplan, GDS and LEF keep-out, scan shift through 16 chains, four-state,
stage report, clone record, clock report, shift check), and again SIGNOFF PASS
on the release 1.1 commit in run 11; the specification, interface document,
review table and integration notes; the bit-exact model and its vectors; the
RTL, frozen (below); the testbench, with coverage and mutants in CI; the
constraints by mode; the flow from RTL to GDS, resumed by content, with an ECO
stage that keeps the route stage's database when it has nothing to repair;
both job reports; the hand-off LEF and Liberty files, committed under `views/`
and held equal to a fresh build by sign-off.

Closed for release 1.1: ECO 1 under `eco/eco1/` (RTL and bench patches, its
design file, the script on release 1.0's final database and its make
targets), its sign-off configuration with the `[frozen]` table and goals, the
patched benches failing on release 1.0 and passing with coverage and mutants
in CI, its own checks on the ECO's database, and review cases E1 to E4.

Closed for release 1.2: the spare step in the flow (`flow/spares.tcl`), kept
out of the stitch, restitch, cloning and both scan checks by name, with its
gates, buffers, tie cells and tie nets dont_touch through every repair;
`make spare-check` on both final databases and their GDS in `make signoff`
and on the placed database in CI, with its bad-input cases
(`tests/cases/spare_check`); the placement gate and clock report leaving out
the spare flops and still failing on any other unclocked register
(`tests/cases/unclocked`); review cases S1 to S5; the views of both
configurations from full run 12; the ECO and finish stages kept by their
stamps, so that ECO 1's build no longer runs them again beside the base's
sign-off (it did in run 12, with the same database as a result).

Closed for release 1.3, by full run 13 and trial eco2_01: ECO 2 under `eco/eco2/`
(RTL and model patches, case data of its own in `tests/cases/eco2`, design
file, script with its patch table, used-spare list, stage table and make
targets), its sign-off configuration with `frozen` keeping the base layers and
goals of no cell added, removed, resized or moved; the patched bench failing
on release 1.2's RTL on the carried flags only, and ECO 2's bench, coverage
and mutants, in CI; `make spare-check` with `SPARE_USED`, shown failing on a
connected spare that the list leaves out; ECO 1's and ECO 2's stages stamped
by content, and ECO 2 chained after ECO 1's finish in `make signoff`, with ECO
1's sign-off after ECO 2's route; review cases M1 to M4; ECO 2's views; one
clean `make signoff` of the release commit with SIGNOFF PASS for all three
configurations, which also built the views of release 1.2 that the commit
holds (release 1.2's open item).

Closed for release 1.4, by full run 14: SS Liberty views with the extracted
parasitics in all three configurations (those of releases 1.0 to 1.3 had
none), the clock report with its SPEF read back, `make lib-spef-check` and
`make vt-check` in `make signoff` for all three configurations with their
failing cases in CI, the SLVT share measured on each final database, and the
integration notes' clock insertion and output arcs from the new views;
review cases V1 to V3.

Open:

- The flow has no bound of its own on SLVT; `make vt-check` holds the bar on
  the final databases (26.3%, 8.7 points under it).
- Release 1.2's base has 3.7 ps less setup slack at SS than release 1.0
  (+8.8 ps against +12.5 ps). The cells of the worst path stand where they
  stood, and one net of it lost a long-wire buffer in the repair
  (runs/full_12.rst); the step was not changed for it.
- The routed base missed setup by 5.8 ps and hold by 0.5 ps before the ECO
  stage, whose repair and patch route (30 min) mended both. Its edit path has
  now been through sign-off in run 12.
- The ECOs' detailed routes cover the whole die and take 41 to 51 min on 8
  threads at 27 GB, also for ECO 2's 19 nets. Holding the other nets as special wires routed the patch
  in 5 to 19 min, but the router does not check corner spacing or end-of-line
  keep-out against special wires, and sign-off's routing check failed both
  trials (runs/eco1_01.rst, runs/eco1_02.rst).
- Setup slack at SS (+8.8 ps) and hold slack at FF (+4.0 ps) are met with
  little margin, and rest in part on the SRAMs' typical views.
- ECO 2 used spare gates only. The spare flops, their clock leaf and the scan
  splice of the integration notes' recipe are untried.

RTL freeze: the RTL is frozen at commit a4224cb, the last change under `rtl/`;
every full run since used it unchanged. The stage report's solve-stage miss of
run 04 came from the report timing without wire parasitics, not from the
pipeline, so the solver keeps its six stages (runs/stage_04.rst). The outline
is fixed in `flow/floorplan.mk` at the 178.632 x 143.100 um die that
`flow/outline.tcl` derived from synthesis 01, and the floorplan check reports
the frozen netlist's starting utilization against 54% (53.96%). From here on,
an RTL change needs a reason from a report, a review or a failing test, stated
in its commit.

## Release 1.0

Release 1.0 is commit 1dcc4e9. On it, one `make signoff NUM_CORES=8` from a
clean checkout into an empty build folder, full run 09, ran to its end in
140 min (synthesis to GDS, the ECO stage, the views, `signoff run --record`
and the own checks; exit status 0), and sign-off gave:

    SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

`signoff run signoff/gldpc_engine.toml --release` on that run's build:

    SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It passed every check that the run passed and `record` too (21 of 21 figures
within 2% of `runs/signoff.csv`), with nothing open. Its `lock` check had
nothing to compare, because the clean clone stood outside the project's
folder; `signoff lock` in the project gave LOCK PASS (0 of 1 locked files
missing or changed).

The run, its ECO report, sign-off's checks, the own checks and the release
run are recorded in runs/full_09.rst. Commits after 1dcc4e9 add records and
documents, and the ECO's edit path (above), which run 09 did not use.

## Release 1.1

Release 1.1 is commit f6be83c: release 1.0's RTL, bench and flow, unchanged
and locked, with functional ECO 1 on top. The ECO holds `dec_data`, `dec_sof`,
`dec_eof` and `stat_word` at 0 while their valid is 0, in traffic, in reset
and in test mode, through one AND gate a port bit between the output register
and the port buffer and two BUFx8 tree buffers a valid. `make eco1` builds it
by script on release 1.0's final database, which `make` rebuilds, and writes
its results apart, under the flow's `eco1` variant.

Full run 11 (runs/full_11.rst) is one `make signoff NUM_CORES=8` from a clean
checkout of 0af58b3, with `build` linked to the build folder of full run 10, a
clean rebuild of release 1.0 (e14c02f, empty build folder, SIGNOFF PASS).
Every stage of release 1.0 kept its results by content (`make resume-plan`),
and the run ended at 11:59 UTC after 108 min:

    SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF FAIL gldpc_engine_eco1 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

Both sets of own checks passed. The ECO's failure was the committed FF view,
taken from the trial run eco1_02 before the route moved to the whole die (7
port capacitances differed). Commit f6be83c takes run 11's FF view and record
and changes nothing else, and on a clean checkout of it with run 11's build:

    make eco1-signoff-run SIGNOFF_RECORD=      (the ECO's sign-off, record compared with runs/signoff.csv)
    SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    signoff run signoff/gldpc_engine_eco1.toml --release
    SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    signoff run signoff/gldpc_engine.toml --release
    SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

`lock` had nothing to compare in the clone outside the project's folder;
`signoff lock` in the project gave LOCK PASS.

The ECO added 70 cells and moved none, rerouted 609 nets (bound 1,500) in one
detailed route of 51 min with 0 markers left, and left the design's setup at
+12.5 ps (SS) and hold at +4.8 ps (FF); the output ports have +25.7 ps of setup
at SS and +48.9 ps of hold at FF in the functional mode. Release 1.1's views
are under `views/eco1/` in commit f6be83c; the integration notes give the rule and the new
clock-to-output arcs.

## Release 1.2

Release 1.2 is commit abd8e29: release 1.1's function on a new base that holds
56 groups of spare cells for metal-only ECOs (728 cells, 99.6 um2; the
specification's Spare cells section gives the plan, and the integration
notes how to use them). The RTL, bench, constraints, outline, macros, pins,
grid and clock plan are release 1.1's, and `make eco1` applies ECO 1 to the
new base as before. Releases 1.0 (1dcc4e9) and 1.1 (f6be83c) keep their views
and still build from their commits.

The step was tried at placement and global route on the cached build first
(trial 12, runs/place_12.rst): no slack lost, no overflow. Full run 12
(runs/full_12.rst) is one `make signoff NUM_CORES=8` from a clean checkout
of bd6549c into an empty build folder. It built the base and ECO 1 and ran
both sign-offs and both sets of own checks:

    SIGNOFF FAIL gldpc_engine (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF FAIL gldpc_engine_eco1 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

Each failed only `rebuilt`, on the Liberty views of releases 1.0 and 1.1 that
bd6549c still held, and every own check passed on both databases, `make
spare-check` included. Release 1.2 commits run 12's views and figures, and on
clean checkouts with run 12's build (9d4e923 adds the base's views and
figures, abd8e29 ECO 1's):

    9d4e923, make signoff-run SIGNOFF_RECORD=      (record compared with runs/signoff.csv)
    SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    9d4e923, signoff run signoff/gldpc_engine.toml --release
    SIGNOFF PASS gldpc_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    abd8e29, make eco1-signoff-run SIGNOFF_RECORD=      (record compared with runs/signoff.csv)
    SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    abd8e29, signoff run signoff/gldpc_engine_eco1.toml --release
    SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults

`rebuilt` passed 3 of 3 in each, and abd8e29 changes nothing of the base
from 9d4e923. `lock` had nothing to compare in the clones outside the
project's folder; `signoff lock` in the project gave LOCK PASS.

The base has +8.8 ps of setup at SS and +4.0 ps of hold at FF (release 1.0:
+12.5 and +4.8). The routed base missed setup by 5.8 ps, and the ECO stage's
repair, run for the first time in a full run, mended it. The worst path is the
same lane 0 look-up as in release 1.0, with its cells in the same places; one
of its nets lost a long-wire buffer in the repair, and no spare stands in the
path. ECO 1 added its 70 cells and moved none, rerouted 139 nets (bound
1,500) in a 43 min detailed route, and left the output ports +54.5 ps of
setup at SS and +49.8 ps of hold at FF. Release 1.2's commit itself was not
built by a clean `make signoff`; full run 13 later built its views again, from
release 1.3's commit, which holds them unchanged (see Release 1.3).

## Release 1.3

Release 1.3 is commit fe2964f (local tag `release-1.3`): release 1.2 with ECO
2, built in metal and via layers only on ECO 1's final database. From release
1.3 on, the configuration and iteration flags that a frame has taken go into
the status of the frame that cuts it short, ORed with that frame's own, along
a chain of cuts too (the interface document, section Framing errors). The
RTL change is one term in the configuration parser (`eco/eco2/rtl.patch`).
Each of the four flag flops takes an `AOI22` or `OAI22` and an inverter of
spare groups `g51` and `g46`, with `beat_framing` as the cut and the flop's
existing `Q` net, as the patch table in `eco/eco2/eco2.tcl` gives; sign-off's
`equiv` proves the result against the patched RTL's synthesis. Releases 1.0
(1dcc4e9), 1.1 (f6be83c) and 1.2 (abd8e29) keep their views and still build
from their commits.

Full run 13 (runs/full_13.rst) is one `make signoff NUM_CORES=8` from a clean
checkout of fe2964f into an empty build folder, 259.7 min, exit status 0.
Each configuration was routed once, ECO 2 after ECO 1's finish:

    SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS gldpc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS gldpc_engine_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record

`rebuilt` passed 3 of 3 in each, so the views of all three configurations
that the commit holds were built again, and every own check passed on the
three databases. On the same build:

    signoff run signoff/gldpc_engine.toml --release          SIGNOFF PASS gldpc_engine: 29 passed
    signoff run signoff/gldpc_engine_eco1.toml --release     SIGNOFF PASS gldpc_engine_eco1: 30 passed
    signoff run signoff/gldpc_engine_eco2.toml --release     SIGNOFF PASS gldpc_engine_eco2: 30 passed

(not applicable in each: lock, antenna, levels, faults, and frozen for the
base; `signoff lock` in the project gives LOCK PASS). ECO 2 changed no cell,
rerouted 19 nets (bound 25) in a 42 min whole-die route, and left the
design's slack at +8.8 ps of setup at SS and +4.0 ps of hold at FF; its
changed pins kept at least +439.3 ps of setup and +36.9 ps of hold in both
modes.

Before the release run, trial eco2_01 (runs/eco2_01.rst) ran on full run
12's build, whose base and ECO 1 are current. `make eco2-route` and then `make signoff` with the
committed scripts each routed the patch over the whole die (41 and 42.5 min,
0 markers, no antenna violation) and wrote byte-identical databases. ECO 2
added, removed, resized and moved no cell, rerouted exactly the 19 nets that
it touches, and left the design's slack as it was (+8.8 ps setup at SS, +4.0
ps hold at FF). Its changed pins kept at least +439.3 ps of setup and +36.9
ps of hold in both modes. `make signoff` kept every stage of the base and ECO
1:

    SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS gldpc_engine_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF FAIL gldpc_engine_eco2 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

ECO 2 failed only `rebuilt`, on views that were not yet committed; ECO 1's
sign-off was stopped for memory beside ECO 2's route and run again. Every own
check passed on the three databases, the spare check with the 8 used spares
listed. ECO 2's views were then committed (7e49d84), and on a fresh clone of
that commit with the same build:

    make eco2-signoff-run SIGNOFF_RECORD=      (record compared with runs/signoff.csv)
    SIGNOFF PASS gldpc_engine_eco2: 30 passed; not applicable: lock, antenna, levels, faults
    signoff run signoff/gldpc_engine_eco2.toml --release
    SIGNOFF PASS gldpc_engine_eco2: 30 passed; not applicable: lock, antenna, levels, faults

`signoff lock` in the project gave LOCK PASS with ECO 2's locked limits.

## Release 1.4

Release 1.4 is commit 051c556: release 1.3's three configurations, the same
databases built again, with mended hand-off views and two more own checks. No
RTL, constraint or flow stage changed.

- The SS Liberty views of releases 1.0 to 1.3 held no wire parasitics. The
  views' script extracted in the SS session and wrote the SPEF, but read it
  back only in the FF session, and extraction alone leaves the timer without
  wire parasitics. So each SS input pin gave its bare pin load (`llr_valid`
  0.52 fF against 16.33 fF), and the SS clock tree path and output arcs left
  the block's wire delay out (76 to 194 ps in the output arcs, about 75 ps in
  the clock tree path). `flow/views.tcl` now reads the SPEF back in the
  session that writes it, and the SS views of all three configurations
  changed; the FF views and the LEFs are byte-equal to release 1.3's. The
  clock report (`scripts/clock_report.tcl`) had the same fault on routed
  databases (SS mean insertion 304.0 ps against 410.0 ps) and reads its SPEF
  back too. The integration notes give the new clock insertion and output
  arcs.
- `make lib-spef-check` compares each committed Liberty view's input
  capacitances with the SPEF's wire capacitance plus the load pins' at the
  view's corner, within 0.01 fF or 0.5%. On run 14's databases it failed
  release 1.3's SS views in all three configurations (87 of 87 inputs) and
  passed their FF views and run 14's views; it fails on hand-written bad
  inputs in CI (`tests/lib_spef_cases.sh`).
- `make vt-check` counts the cells of a database by Vt and fails above 35%
  SLVT (a cell is every standard-cell instance but well taps, fill, decap and
  end caps; the unused spares count). The final databases hold 26.29% (base),
  26.26% (ECO 1) and 26.26% (ECO 2) SLVT. Its failing cases run in CI on the
  placed database (27.72% SLVT there). The flow still lets repairs use SLVT
  without a bound of its own; the check holds the bar.

Full run 14 (runs/full_14.rst) ran in two parts, each a `make signoff
NUM_CORES=8` from a clean checkout. The first, of cf3a30c (the mended script,
before the new checks), built all three configurations into an empty build
folder; its base sign-off failed only `rebuilt`, on release 1.3's SS view,
and it was stopped after ECO 2's final database. The second, of the release
commit on that build, kept every stage of all three configurations by its
stamp and wrote the views, the sign-offs and the own checks:

    SIGNOFF PASS gldpc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS gldpc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS gldpc_engine_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record

It ran from 16:39 to 17:16 UTC (36.7 min, exit status 0). `rebuilt` passed 3
of 3 in each, so the committed views, the new SS views among them, were built
again; the recorded figures left `runs/signoff.csv` unchanged. Every own check
passed on the three databases, `vt-check` and `lib-spef-check` included.
Setup and hold stand as in release 1.3 (+8.8 ps at SS, +4.0 ps at FF); the
SS views are estimates in the SRAMs' clock load, as before.

`signoff run --release` on the same build, each configuration in its own
output folder:

    signoff run signoff/gldpc_engine.toml --release          SIGNOFF PASS gldpc_engine: 29 passed
    signoff run signoff/gldpc_engine_eco1.toml --release     SIGNOFF PASS gldpc_engine_eco1: 30 passed
    signoff run signoff/gldpc_engine_eco2.toml --release     SIGNOFF PASS gldpc_engine_eco2: 30 passed

(not applicable in each: lock, antenna, levels, faults, and frozen for the
base; `signoff lock` in the project gives LOCK PASS).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file (`rtl/files.txt` gives the order) |
| `tb/` | top-level testbench, four-state check bench, macro and clock-gate models |
| `model/` | bit-exact reference model, encoder and vector generator |
| `tests/` | generated vectors and bad-input cases of the own checks (`tests/cases/`), lane unit test (`tests/unit/`) |
| `constraints/` | SDC by mode: `func`, `shift` and the flow's own |
| `flow/` | ORFS configuration and the Tcl of each stage |
| `scripts/` | the block's own checks and reports |
| `signoff/` | sign-off configurations of the base, ECO 1 and ECO 2, locked limits and open items |
| `eco/eco1/` | ECO 1: RTL and bench patches, design file, script, stage table and make targets |
| `eco/eco2/` | ECO 2: RTL and model patches, design file, metal-only script with its patch table, used-spare list, stage table and make targets |
| `views/` | release 1.4's LEF and Liberty views of the base; with ECO 1 under `views/eco1/`, with ECO 2 under `views/eco2/` (releases 1.0 to 1.3 keep theirs in their commits; their SS Liberty views lack wire parasitics) |
| `runs/` | the runs table, run records and layout pictures |
| `doc/` | specification, interface, design review and integration notes |

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off. It also uses OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog 13,
Python 3 with NumPy, and the ASAP7 kit of the flow's platform.

The block is one flat level, so sign-off's timing of it is already flat: no
partition's view stands in for any path.

## How to use it

The test command, which CI runs, is

    make ci

It runs the model's self-test, the lane unit test, sign-off's design, bench,
coverage and mutant checks on the RTL, on the RTL with ECO 1's patches
applied and on the RTL with ECO 2's, ECO 2's model test and its bench on
release 1.2's RTL, the flow through global placement with its checks, the spare check on the
placed database, the Vt share of the placed database with the Vt check's
failing cases, the Liberty check's cases on hand-written inputs, `signoff
run --early` on the placed database, and the floorplan check.

Other targets:

| target | does |
|---|---|
| `make place`, `make cts`, `make grt`, `make route`, `make eco` | the flow up to that stage, into `build/flow` |
| `make eco-empty` | the ECO session without edits on the routed database, then a comparison of every net's routing |
| `make final`, `make views` | fill, final report and GDS; then the hand-off views (GDS, LEF, Liberty at SS and FF written one corner a session from an SDC without drivers, netlist, SPEF, SDC of each mode) into `build/views` |
| `make signoff` | every stage to GDS, the ECO stage included, the views, `signoff run` with `--record`, and the block's own checks; beside them one job that builds ECO 1, then ECO 2 on ECO 1's final database, then runs both ECOs' views, sign-offs and own checks side by side |
| `make eco1`, `make eco1-signoff` | ECO 1 on the final database (patched synthesis, the ECO's route, fill, GDS); then its views into `build/eco1/views`, its sign-off and own checks |
| `make eco1-function`, `make eco1-bench-release`, `make eco1-xcheck` | sign-off's function checks on the patched RTL; the patched bench on release 1.0's RTL, which must fail on the rule; the patched four-state bench on a netlist |
| `make eco2`, `make eco2-signoff`, `make eco2-plan` | ECO 2 on ECO 1's final database (patched synthesis, the patch in metal and its route, fill, GDS); then its views into `build/eco2/views`, its sign-off and own checks; which of its stages a run keeps |
| `make eco2-function`, `make eco2-bench-release`, `make eco2-cases`, `make eco2-xcheck`, `make image-eco2` | sign-off's function checks on ECO 2's RTL; ECO 2's framing run on release 1.2's RTL, which must fail on the carried flags only; ECO 2's case data from the patched model; the four-state bench on a netlist; the picture of the ECO's region |
| `make eco1-plan` | which of ECO 1's stages a run keeps |
| `signoff run signoff/gldpc_engine.toml --release -D work=build/flow` | after `make signoff`: the release bars on the same build, nothing open |
| `make resume-plan` | which stages the next run keeps and which it reruns |
| `make image-final` | the routed layout picture from the final GDS |
| `make cases` | regenerates `tests/cases/` from the model |
| `make check-floorplan`, `make keepout-gds`, `make lef-check`, `make xcheck`, `make scan-check`, `make stage-report`, `make clone-record`, `make clock-report`, `make shift-check`, `make spare-check`, `make vt-check`, `make lib-spef-check` | the block's own checks |
| `make image-place` | the placed layout picture, spare groups in black |

Each flow stage is stamped with the hashes of the committed files that it
reads (`flow/stages.txt`, and `eco/eco1/stages.txt` and `eco/eco2/stages.txt`
for the ECOs, whose routes also read the stamps of the configuration they
start from). A run keeps the results of every stage whose inputs
are unchanged, even in a new checkout whose files are all newer, and starts at
the first stage whose inputs changed. To reuse an earlier run, link `build`
to the folder that holds it before you run `make`.
