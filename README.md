# Atikokan-RDE

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. It takes decoded flash data for up to
256 outstanding read commands as 256-bit beats, maps every byte through the command's PRP or SGL buffer description,
and writes it to host memory as PCIe memory write TLPs of at most 256 bytes, with a completion record for each
command once its last byte has left. It is a flat ASAP7 block at 1.0 GHz with 15 SRAM macros, built from
SystemVerilog with our own OpenROAD stages.

**The design is not signed off, and release 1.0 has not been made.** No `signoff run` has judged the closing run's
database: the closing run (run record *Closing run*, RTL frozen at 3e42258, flow of commit 367b402, built from an
empty build folder) reached the second round of its repair after routing, whose detailed route was stopped
unfinished, since it could not end within the session, so its views, our own checks on it, the sign-off of `rde`, the ECO `rde_eco` built from it
and `signoff run --release` are all still to run. The last complete sign-off is that of the second routed run (RTL
of a1006e5, before the passes of review case S-3): SIGNOFF FAIL, 20 checks passed.

![routed layout of the second routed run](runs/rde_final.png)

## Targets

Two columns of figures: the closing run's, from the flow's own reports on its stage databases (not sign-off), and
the last sign-off's, on the second routed run (flow of 25c6f10, RTL of a1006e5; run record *Second routed run*).
`rde_eco` has no figures yet: its stage chain starts from the closing run's final database. Every figure that involves
the macros is an estimate, because their Liberty views are typical only.

| target | specification | closing run, flow reports (367b402) | last sign-off (second routed run) |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | -37.9 ps routed before repair; after the first repair round and its full reroute -9.8 ps at 1 endpoint; second round estimated +2.5 ps, its route unfinished | setup WNS -0.24 ps, 1 endpoint |
| hold | met at SS and FF | -32.0 ps at 1 scan input after the first round; second round estimated +3.7 ps | -8.1 ps at FF, 3 scan inputs |
| throughput | 1000 beats per kcycle on aligned transfers | 1000 (`signoff run --only lock,design,bench,mutants,coverage` in CI on 3be0ba3) | 1000 |
| latency | at most 13 cycles | 13; 41 behind two three-pass beats (same run) | 13 |
| starting utilization | 52% | our floorplan check not run; 51,144 cells and 56% of the core after placement repair | 51.9% (`scripts/check_floorplan.py`) |
| SLVT share | at most 35% of cells | 1.3% after placement | 2.0% of 59,734 |
| routing, DRC and LVS | no marker, clean | first detailed route 0 markers; first repair round's route 0 markers, and sign-off's routing, drc and lvs pass on it (trial) | thousands in sign-off after the repair stage's route (cause found: extraction in the same session) |
| size | about 47,000 cells | 62,368 cells after the first repair round, 17,089 of them buffers (taps and fill aside) | 44,447 logic cells, 61,127 placed |
| static IR drop | at most 3% per rail | not run | 0.94% VDD, 1.27% VSS |
| power | | not run | 99.8 mW on the workload run |
| clock skew | 100 ps over the `clk` registers; insertion at most 500 ps (our targets) | insertion 338.9 to 545.8 ps at SS after the clock tree | 112.2 ps at SS, 101.6 ps at FF; insertion 507.5 ps |
| mutants | 85% of 30, 70% of 20 in control | pass (CI on 3be0ba3) | 96.7% and 100% at 553f567 |
| coverage | 90% of lines and of branches | pass (CI on 3be0ba3) | 99.4% and 98.9% |

## Release 1.0

Not made. A release needs one `make signoff` from a clean checkout at the release commit that gives these figures,
and `signoff run --release` on `rde` and `rde_eco`. Neither has run: the closing run did not reach sign-off in the
session that built it. Open items are listed under *Status*.

## Status

Closed: the specification and interface description (doc/), the review table, the Python reference model, the
Murphi models of the completion unit, the full RTL, the self-checking testbench (twelve runs, all passing), the
constraints for both modes, and the flow from synthesis to GDS on the designed floorplan, with the clock tree,
repair at both corners, detailed routing, fill and the hand-off views. Our own checks (four-state simulation, floorplan
and scan targets, scan shift through all 16 chains, clock skew and insertion delay) are written and each has been
seen to fail on a bad input.

The RTL is frozen as of commit 3e42258, after the passes for beats with more than two pieces (design review, case
S-3; doc/specification.rst, *RTL freeze*). Later RTL changes need a reason from a report, a review finding or a
failing test.

Open:

- the closing run has no sign-off yet. Its second repair round stopped once in pin access (`DRT-1231` on
  `u_tlp_build.g_entry[30].split_length[7]_reg/SE`, a pin it had not touched), took the wires of that cell's five
  nets as well and was routing again when the session ended (run record *Closing run*);
- its first repair round missed by 9.8 ps of setup at `u_egress.accepted[0]_reg` and 32.0 ps of hold at
  `u_map_front.run[396]_reg/SI` on its own extraction, after the full reroute;
- the clock tree puts four delay buffers (105 ps) at the root of the ungated register tree, and insertion reached
  545.8 ps at SS against our 500 ps; the macro advance compares late arrivals, while setup takes the reader's early
  one (about 40 ps of derate), which left a list-macro read into `run_pair[98]` at -13.2 ps after global route;
- sign-off's routing, drc and lvs checks passed on a copy of the first repair round's database (6 of 6, 3 of 3 and
  7 of 7; a trial with the layout paths changed, run record *Closing run*), so the extraction in a session of its own
  ended the second run's markers and missing wires there; the final database has still to be judged;
- `rde_eco`: the ECO stage chain has never run to its end, and no sign-off of it has run;
- the hand-off figures in doc/integration.rst are not filled in, since no view of the closing run was written;
- the four-state check simulates the synthesized netlist, because Icarus 13 cannot elaborate the RTL's packed
  arrays of structs.

signoff/pending holds only the row of our own clock check: the rows of the second run's misses were removed with
that run's database, and no sign-off of the closing run has shown what fails on it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests (pytest), `signoff run --only lock,design,bench,mutants,coverage`, the flow through global
placement with its checks, the four-state simulation, `signoff run --early` on the placed database and the
floorplan and scan check, and ends with one `ci: N passed, N failed` line. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, macros, pins, power grid, global placement, chain stitching, repair, detailed placement into build/flow |
| `make place-report place-picture` | the SS timing report and the layout picture of the placed design |
| `make model` | the Murphi models of the completion unit (installs rumur if it is missing) |
| `make bench` | `signoff run --only design,bench` |
| `make cts grt drt route` | clock tree, global routing, a first detailed routing, and the repair after routing in two rounds (`flow/eco.tcl`): the first on the extraction of the first route, which routes every signal net again, and a touch-up on the first round's own extraction, which repairs only outright misses and reroutes only the nets it changes |
| `make rde-views`, `make eco-views`, `make views` | the hand-off views of `rde`, of `rde_eco` or of both (GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode) in build/flow/views and build/eco/flow/views; doc/integration.rst lists them |
| `make final-report` | the routed timing report |
| `make eco-bench`, `make eco-patch`, `make eco-flow` | the ECO `rde_eco`: the bench of the patched RTL and testbench, the proved logic patch on the frozen database, and the ECO stage chain to its routed database in build/eco/flow |
| `bash scripts/check_views.sh [VIEWS [DATABASE]]` | our check of a view set against its routed database, run by hand |
| `make scan-shift clock-skew` | our scan shift simulation and clock skew check on the routed design |
| `make signoff` | the flow to GDS with the views, our own checks (`scripts/signoff.sh`) and `signoff run --record`; it takes hours |

Each flow stage writes its database under build/flow with a stamp of its inputs' content, and is skipped when
nothing it reads has changed. `build` is best made a link to a folder outside the checkout.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off; only SIGNOFF PASS signs the design off.
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout as installed, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME` (used in place).
- Python 3 with pytest (installed by `.ci/run`), and rumur from Debian for `make model`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file; `rde_top` is the top |
| models/ | behavioural models of the four SRAM macros |
| tb/ | the testbench |
| model/, tests/ | the Python reference model and its tests; tests/four_state and tests/scan_shift hold the testbenches of our own checks |
| scripts/ | CI driver, sign-off driver and our own checks |
| murphi/ | the completion models |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | the flow's stages, settings and make rules |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
