# GLDPC decoder engine

`gldpc_engine` decodes 8,192-bit GLDPC frames built from extended BCH(128,113)
checks with a soft-decision Chase-Pyndiah decoder. It takes 16 LLRs a cycle
with valid/ready, runs 1 to 4 iterations of two layers, and returns 32
decisions a beat and a status word. It is one flat hard block on ASAP7 at
889 ps (1.125 GHz at SS), with two SISO lanes, four 256x128 single-port SRAMs
and two 128x64 two-port register files.

**Release 1.0 is signed off.** One `make signoff` from a clean checkout of
commit 1dcc4e9, full run 09, ran to its end, ECO stage included, and
sign-off gave SIGNOFF PASS with no pending item; the block's own checks pass
(see Release 1.0).

![routed layout, full run 09](runs/full_09_route.png)

Routed layout of full run 09, signal metals M2 (blue) to M7 (grey): the four
SRAMs in two pin-facing pairs on the north edge, the lanes over the south strip
and the east region, the lane stores on the south edge, and the 30 x 30 um
keep-out at the northeast corner, where only the M5 to M7 grid crosses.

## Targets and results

Figures come from full run 09 (runs/full_09.rst), one `make signoff` from a
clean checkout of commit 1dcc4e9, unless a row says otherwise; runs 07 and 08
gave the same figures from the same stages. Every path through an SRAM rests
on the macros' typical views under a 10% derate, and power and IR drop on
their locked powers, so those figures are estimates. "function" is
`make function` (sign-off's design, bench, coverage and mutant checks on the
RTL), which run 09's sign-off also ran.

| target | required | measured | run |
|---|---|---|---|
| clock at SS, setup | 889 ps, slack >= 0 | +12.5 ps after route (sign-off, both modes) | full_09 |
| hold at FF | slack >= 0 | +4.8 ps (sign-off, both modes) | full_09 |
| half-iteration | <= 584 cycles | 564 | function |
| SISO latency | <= 56 cycles | 53 | function |
| four-iteration frame | <= 4,672 cycles | 4,512 | function, workload run |
| coded throughput | >= 1.97 Gb/s | 2.04 Gb/s (8,192 / (4,512 x 0.889 ns)) | function, workload run |
| size | about 48,000 cells, ceiling 96,000 | 57,552 at synthesis, 60,755 placed after route | full_09 |
| SLVT share | <= 35% of cells | 27.0% after route | full_03 |
| outline | 1.25:1 at 54%, die at most 25,570 um2 | 178.632 x 143.100 um (25,562 um2), 53.96% at the start, 58.8% after route | full_09 |
| keep-out | no cells, no M1 to M4 in 30 x 30 um NE | none in the final database and the GDS; the LEF leaves it open on M1 to M4 | full_09 |
| scan | 16 balanced chains | 16 chains of 548 and 547, all shifting | full_09 |
| clock gates on the lane pipelines | present | 158 ICGs | full_09 |
| job report 1: SISO stages after route | 70 to 100% of the period at SS | 82.8 to 87.7% in all eight stages, the solve stage of lane 0 at 87.7% | full_09 |
| job report 2: high-fanout cloning | a scripted step on placed timing, slack before and after | 64 registers cloned into 140 copies on global placement, slack recorded before, after and after repair | full_09 |
| coverage | 90% lines and branches | 100% lines, 98.0% branches | function |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function |
| clock tree | 60 ps clock slew at TT, port registers within 44.5 ps of their mean | 26.8 ps; port skew 29.6 ps at SS, none over | full_09 |
| slew, capacitance, fanout | within the limits | met, every port buffered | full_09 |
| static IR drop | <= 3% per rail | VDD 1.60%, VSS 2.71% | full_09 |
| routing, DRC, antennas, LVS | clean | 0 router violations, 0 judged DRC markers, 0 antenna violations, no opens | full_09 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none pending | full_09 |

## What is closed and what is open

Closed: release 1.0, run 09, signed off by one `make signoff` from a clean
checkout (SIGNOFF PASS, 28 checks, none pending) with every own check passing
(floorplan, GDS and LEF keep-out, scan shift through 16 chains, four-state,
stage report, clone record, clock report, shift check); the specification,
interface document, review table and integration notes; the bit-exact model
and its vectors; the RTL, frozen (below); the testbench, with coverage and
mutants in CI; the constraints by mode; the flow from RTL to GDS, resumed by
content, with an ECO stage that keeps the route stage's database when it has
nothing to repair; both job reports; the hand-off LEF and Liberty files,
committed under `views/` and held equal to a fresh build by sign-off.

Open:

- The ECO's edit path has not been through sign-off. An ECO that changes
  cells now extracts in sessions of its own (commit 178a025, after the
  release), because in run 08 a database written after an in-session
  extraction lost the router's patches and 4 M2 end extensions, and sign-off
  failed its routing, drc and lvs checks (runs/full_08.rst). On run 07's
  routed database with a hold margin of 8 ps forced, that path added 37 hold
  buffers, left 198 nets without wires for its detailed route (60,726 before
  pin access moved ahead of the incremental route), and routed them to 0
  markers in 58 min on 6 threads, with setup +12.4 ps and hold +5.0 ps after
  it (runs/full_09.rst); that database has not been through the finish or
  sign-off.
- Setup slack at SS is +12.5 ps and hold slack at FF +4.8 ps: met, with
  little margin, and both rest in part on the SRAMs' typical views.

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
| `signoff/` | sign-off configuration, locked limits and open items |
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
coverage and mutant checks on the RTL, the flow through global placement with
its checks, `signoff run --early` on the placed database, and the floorplan
check.

Other targets:

| target | does |
|---|---|
| `make place`, `make cts`, `make grt`, `make route`, `make eco` | the flow up to that stage, into `build/flow` |
| `make eco-empty` | the ECO session without edits on the routed database, then a comparison of every net's routing |
| `make final`, `make views` | fill, final report and GDS; then the hand-off views (GDS, LEF, Liberty at SS and FF written one corner a session from an SDC without drivers, netlist, SPEF, SDC of each mode) into `build/views` |
| `make signoff` | every stage to GDS, the ECO included, the views, `signoff run` in both modes with `--record`, and the block's own checks |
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
