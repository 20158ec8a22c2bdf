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
script on release 1.0's final database by full run 11, and sign-off of the
release commit on that build gave SIGNOFF PASS, `--release` too (see Release
1.1 for the runs, and what is open).

![routed layout, full run 11 with ECO 1](runs/full_11_eco1_route.png)

Routed layout of release 1.1 (full run 11, ECO 1 on release 1.0's database),
signal metals M2 (blue) to M7 (grey): the four
SRAMs in two pin-facing pairs on the north edge, the lanes over the south strip
and the east region, the lane stores on the south edge, and the 30 x 30 um
keep-out at the northeast corner, where only the M5 to M7 grid crosses.

## Targets and results

Release 1.0's figures come from full run 09 (runs/full_09.rst), one
`make signoff` from a clean checkout of commit 1dcc4e9, unless a row says
otherwise; runs 07, 08, 10 and 11 gave the same figures from the same stages.
Release 1.1's figures come from full run 11 (runs/full_11.rst), which built
ECO 1 on run 10's final database, and from sign-off of the release commit on
that build; "same" marks a figure that the ECO leaves as it was. Every path
through an SRAM rests on the macros' typical views under a 10% derate, and
power and IR drop on their locked powers, so those figures are estimates.
"function" is `make function` (sign-off's design, bench, coverage and mutant
checks on the RTL), and "eco1-function" the same on the patched RTL.

| target | required | release 1.0 | run | release 1.1 | run |
|---|---|---|---|---|---|
| clock at SS, setup | 889 ps, slack >= 0 | +12.5 ps after route (sign-off, both modes) | full_09 | +12.5 ps (sign-off, both modes); output ports +25.7 ps, was +173.4 | full_11 |
| hold at FF | slack >= 0 | +4.8 ps (sign-off, both modes) | full_09 | +4.8 ps (sign-off, both modes); output ports +48.9 ps | full_11 |
| half-iteration | <= 584 cycles | 564 | function | same | eco1-function |
| SISO latency | <= 56 cycles | 53 | function | same | eco1-function |
| four-iteration frame | <= 4,672 cycles | 4,512 | function, workload run | same | eco1-function |
| coded throughput | >= 1.97 Gb/s | 2.04 Gb/s (8,192 / (4,512 x 0.889 ns)) | function, workload run | same | eco1-function |
| size | about 48,000 cells, ceiling 96,000 | 57,552 at synthesis, 60,755 placed after route | full_09 | 57,706 at synthesis, 60,825 placed (70 added) | full_11 |
| SLVT share | <= 35% of cells | 27.0% after route | full_03 | same, 70 LVT cells added | full_11 |
| outline | 1.25:1 at 54%, die at most 25,570 um2 | 178.632 x 143.100 um (25,562 um2), 53.96% at the start, 58.8% after route | full_09 | same outline, 58.8% after the ECO | full_11 |
| keep-out | no cells, no M1 to M4 in 30 x 30 um NE | none in the final database and the GDS; the LEF leaves it open on M1 to M4 | full_09 | same: none in the database, the GDS or the LEF | full_11 |
| scan | 16 balanced chains | 16 chains of 548 and 547, all shifting | full_09 | same chains, all shifting | full_11 |
| clock gates on the lane pipelines | present | 158 ICGs | full_09 | same | full_11 |
| job report 1: SISO stages after route | 70 to 100% of the period at SS | 82.8 to 87.7% in all eight stages, the solve stage of lane 0 at 87.7% | full_09 | 82.8 to 87.7%, same | full_11 |
| job report 2: high-fanout cloning | a scripted step on placed timing, slack before and after | 64 registers cloned into 140 copies on global placement, slack recorded before, after and after repair | full_09 | same record | full_11 |
| coverage | 90% lines and branches | 100% lines, 98.0% branches | function | 100% lines, 98.0% branches | eco1-function |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function | 27 of 30, 19 of 20 | eco1-function |
| clock tree | 60 ps clock slew at TT, port registers within 44.5 ps of their mean | 26.8 ps; port skew 29.6 ps at SS, none over | full_09 | 26.8 ps; port skew 31.2 ps at SS, none over | full_11 |
| slew, capacitance, fanout | within the limits | met, every port buffered | full_09 | met, every port net with its single buffer | full_11 |
| static IR drop | <= 3% per rail | VDD 1.60%, VSS 2.71% | full_09 | 2.71% on the worst rail | full_11 |
| routing, DRC, antennas, LVS | clean | 0 router violations, 0 judged DRC markers, 0 antenna violations, no opens | full_09 | 0 router violations, 0 judged DRC markers, 0 antenna violations, no opens | full_11 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none pending | full_09 | SIGNOFF PASS, 30 checks passed (`frozen` and `goals` among them), none pending; `--release` PASS | full_11, sign-off of f6be83c |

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
in CI, its own checks on the ECO's database, review cases E1 to E4, and
release 1.1's views under `views/eco1/` (see Release 1.1).

Open:

- The ECO's detailed route covers the whole die and takes 51 min on 8
  threads at 27 GB. Holding the other nets as special wires routed the patch
  in 5 to 19 min, but the router does not check corner spacing or end-of-line
  keep-out against special wires, and sign-off's routing check failed both
  trials (runs/eco1_01.rst, runs/eco1_02.rst).
- ECO 1's build from the release commit itself was not repeated: run 11 built
  it from commit 0af58b3, whose flow and ECO inputs equal the release
  commit's, and its sign-off failed only `rebuilt`, on a committed FF view from
  the earlier trial; the release commit carries run 11's view, and sign-off of
  the release commit ran on run 11's build (see Release 1.1).
- The release 1.0 ECO stage's own edit path (hold and setup repair) has still
  not been through sign-off (runs/full_09.rst).
- Setup slack at SS is +12.5 ps and hold slack at FF +4.8 ps, and ECO 1's
  output ports have +25.7 ps at SS: met, with little margin, and resting in
  part on the SRAMs' typical views.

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
are under `views/eco1/`; the integration notes give the rule and the new
clock-to-output arcs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file (`rtl/files.txt` gives the order) |
| `tb/` | top-level testbench, four-state check bench, macro and clock-gate models |
| `model/` | bit-exact reference model, encoder and vector generator |
| `tests/` | generated vectors (`tests/cases/`), lane unit test (`tests/unit/`) |
| `constraints/` | SDC by mode: `func`, `shift` and the flow's own |
| `flow/` | ORFS configuration and the Tcl of each stage |
| `scripts/` | the block's own checks and reports |
| `signoff/` | sign-off configurations of release 1.0 and of ECO 1, locked limits and open items |
| `eco/eco1/` | ECO 1: RTL and bench patches, design file, script and make targets |
| `views/` | release 1.0's LEF and Liberty views; release 1.1's under `views/eco1/` |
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
coverage and mutant checks on the RTL and on the RTL with ECO 1's patches
applied, the flow through global placement with its checks, `signoff run
--early` on the placed database, and the floorplan check.

Other targets:

| target | does |
|---|---|
| `make place`, `make cts`, `make grt`, `make route`, `make eco` | the flow up to that stage, into `build/flow` |
| `make eco-empty` | the ECO session without edits on the routed database, then a comparison of every net's routing |
| `make final`, `make views` | fill, final report and GDS; then the hand-off views (GDS, LEF, Liberty at SS and FF written one corner a session from an SDC without drivers, netlist, SPEF, SDC of each mode) into `build/views` |
| `make signoff` | every stage to GDS, the ECO stage included, the views, `signoff run` with `--record`, and the block's own checks; beside them, ECO 1's build, views, sign-off and own checks |
| `make eco1`, `make eco1-signoff` | ECO 1 on the final database (patched synthesis, the ECO's route, fill, GDS); then its views into `build/eco1/views`, its sign-off and own checks |
| `make eco1-function`, `make eco1-bench-release`, `make eco1-xcheck` | sign-off's function checks on the patched RTL; the patched bench on release 1.0's RTL, which must fail on the rule; the patched four-state bench on a netlist |
| `signoff run signoff/gldpc_engine.toml --release -D work=build/flow` | after `make signoff`: the release bars on the same build, nothing open |
| `make resume-plan` | which stages the next run keeps and which it reruns |
| `make image-final` | the routed layout picture from the final GDS |
| `make cases` | regenerates `tests/cases/` from the model |
| `make check-floorplan`, `make keepout-gds`, `make lef-check`, `make xcheck`, `make scan-check`, `make stage-report`, `make clone-record`, `make clock-report`, `make shift-check` | the block's own checks |

Each flow stage is stamped with the hashes of the committed files that it
reads (`flow/stages.txt`). A run keeps the results of every stage whose inputs
are unchanged, even in a new checkout whose files are all newer, and starts at
the first stage whose inputs changed. To reuse an earlier run, link `build`
to the folder that holds it before you run `make`.
