# Atikokan-RDE

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. It takes decoded flash data for up to
256 outstanding read commands as 256-bit beats, maps every byte through the command's PRP or SGL buffer description,
and writes it to host memory as PCIe memory write TLPs of at most 256 bytes, with a completion record for each
command once its last byte has left. It is a flat ASAP7 block at 1.0 GHz with 15 SRAM macros, built from
SystemVerilog with our own OpenROAD stages.

**`rde` is not signed off, `rde_eco` has not been built, and release 1.0 has not been made.** The last sign-off is
that of the present flow's final database (run record *Both repair rounds with the held route, the vt stage, and
sign-off*: flow of commit 2f0d091, RTL frozen at 3e42258): `SIGNOFF FAIL rde (not signed off): 26 passed; failed:
slack, clocks`, with setup -7.7 ps at SS at one of 29,579 endpoints and the `clk` port registers' skew at 58.0 ps
against 50 ps at SS (199 of 2,127 over; TT and FF pass). Both have rows in signoff/pending since that run, so the
next run reports them as open. Hold (+7.5 ps at FF), slew, clock slew, routing, DRC, LVS and IR drop pass. Our own
clock check fails (register skew 129.3 ps at SS against 100 ps, insertion 505.2 ps against 500 ps). Both repair
rounds route only the nets they change, with every other wire held, and the router on the whole database mends what
the held route leaves; they took 5,104 and 4,116 s.

![cells of the final database coloured by unit](runs/rde_units.png)

## Targets

Figures of the final database of flow 2f0d091 (RTL 3e42258): sign-off's from `signoff run signoff/rde.toml --record
-j 8` (runs/signoff.csv), our own checks' from `scripts/check_floorplan.py`, `scripts/scan_shift.sh` and
`scripts/clock_skew.sh` on the same database (run record *Both repair rounds with the held route, the vt stage, and
sign-off*). `rde_eco` has no figures: its stage chain has run only to its proved logic patch, on the closing run's
database. Every figure that involves the macros is an estimate, because their Liberty views are typical only.

| target | specification | `rde`, flow 2f0d091 | `rde_eco` |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup -7.7 ps at SS, 1 of 29,579 endpoints (`u_map_front.reached[1]` to `g_agu[0].u_agu.mapped[111]`); +88.3 ps at TT, +129.1 ps at FF | not built |
| hold | met at SS and FF | +7.5 ps at FF, +11.4 ps at SS, +15.4 ps at TT, both modes | not built |
| throughput | 1000 beats per kcycle on aligned transfers | 1000 (bench) | not built |
| latency | at most 13 cycles | 13; 41 behind two three-pass beats | not built |
| starting utilization | 52% | 52.2% | not built |
| SLVT share | at most 35% of cells | 2.1% (1,307 of 62,623, `scripts/check_floorplan.py`) | not built |
| routing, DRC and LVS | no marker, clean | pass (routing 6 of 6, drc 3 of 3 on 98 sampled windows, lvs 7 of 7) | not built |
| size | about 47,000 cells | 45,328 synthesized cells; 62,437 after both repair rounds, 17,158 of them buffers (the flow's count, taps and fill aside) | not built |
| static IR drop | at most 3% per rail | 0.83% VDD, 0.99% VSS | not built |
| power | | 100.8 mW on the workload run | not built |
| electrical | slew at most 320 ps at SS | pass, worst 312.5 ps (`_48461_/B2`) | not built |
| clock slew and port skew | 60 ps at TT; 50 ps over port registers | 49.7 ps; port skew 58.0 ps at SS at 199 of 2,127 `clk` port registers (48.3 ps at TT, 44.3 ps at FF) | not built |
| clock skew (our check) | 100 ps over the `clk` registers; insertion at most 500 ps | 129.3 ps at SS, 96.9 ps at FF; insertion 505.2 ps at SS | not built |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% of 20; one survivor named | not built |
| coverage | 90% of lines and of branches | 99.4% of lines, 98.9% of branches | not built |

## Release 1.0

Not made. A release needs one `make signoff` from a clean checkout at the release commit that gives these figures,
and SIGNOFF PASS on `rde` and `rde_eco`. `signoff run --release` ran on both at commit 533ca28 (run record *Closing
run*):

- `rde`: `SIGNOFF FAIL rde (not signed off): 26 passed; failed: slack, clocks, electrical` (the release bars fail
  every open item; the record check passed against runs/signoff.csv);
- `rde_eco`: `SIGNOFF FAIL rde_eco (not signed off): 6 passed` (lock, size, design, bench, coverage and mutants on
  the patched RTL and testbench); every check that reads its routed database ends in an error, since
  build/eco/flow/final.odb has not been built, and runs/signoff.csv has no row for it.

Open items are listed under *Status*.

## Status

Closed: the specification and interface description (doc/), the review table, the Python reference model, the
Murphi models of the completion unit, the full RTL, the self-checking testbench, the constraints for both modes, and
the flow from synthesis to GDS on the designed floorplan, with the clock tree, repair at both corners, detailed
routing, two repair rounds after routing with the held route, threshold-voltage swaps, fill and the hand-off views.
On the final database of flow 2f0d091, 26 of sign-off's checks pass, among them bench, coverage, mutants, gatesim,
equiv, rtl, electrical, routing, drc, lvs, power, ir, grid and placement, and our four-state, floorplan and scan
checks pass (scan shift through all 16 chains).

The RTL is frozen as of commit 3e42258, after the passes for beats with more than two pieces (design review, case
S-3; doc/specification.rst, *RTL freeze*). Later RTL changes need a reason from a report, a review finding or a
failing test.

Open (each with its row in signoff/pending):

- setup at SS: -7.7 ps at one endpoint, whose path ends in an AOI21x1 with 16.2 fF of load; the second round's
  repair stopped on it (RSZ-0075) and the vt stage halved it; a larger size needs another repair round;
- port skew at SS: 58.0 ps against 50 ps over 199 of the 2,127 `clk` port registers; the second round moves far
  clock sinks but does not read port skew;
- our clock check: register skew 129.3 ps at SS against 100 ps, insertion 505.2 ps against 500 ps (delay buffers at
  the root of the ungated register tree, and registers far from their leaf), and two macros 12.3 and 2.4 ps after
  their nearest registers at FF. The macro advance compares late arrivals while setup takes the reader's early one
  (about 40 ps of derate);
- the router on the whole database, which each repair round needs after its held route, spends its first three
  passes (about 27 to 36 minutes) without mending a marker; why was not read;
- `rde_eco`: its logic patch on the closing run's final database is proved (47 cells added, 9 removed, equal to the patched
  synthesis at all 30,411 endpoints), but its repair, route, views and `signoff run --record` have not run: its stage routes
  with the held route of the repair rounds, which has now run on both rounds of `rde`;
- the `rde_eco` column of doc/integration.rst's figures table is empty;
- the mutants check of sign-off names a survivor (mutant 19: staging bank 0's macro chip enable
  stuck at 1). No port shows it. A bench check on the macro enable catches it, but only by binding into the design,
  which the design check refuses (run record *Staging chip enable and the bench*);
- the RTL bench, built by Verilator and started with `+verilator+rand+reset+1` or `+2` (registers at ones or at
  random before reset), stops on the assertion at `rtl/rde_ingress.sv` line 396 before reset is applied: the
  assertion is gated by the synchronized core reset, whose register starts at one under those options, while the
  unit's registers hold random values. The bench as sign-off runs it does not use these options;
- the four-state check simulates the synthesized netlist, because Icarus 13 cannot elaborate the RTL's packed
  arrays of structs.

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
| `make cts grt drt route` | clock tree, global routing, a first detailed routing, two repair rounds after routing on their own extractions (`flow/eco.tcl`, then `flow/touchup.tcl`, which also moves registers far from their clock leaf), each routing only the nets it changed with every other wire held (`flow/held_route.py`), and threshold-voltage swaps (`flow/vt_swap.tcl`); the result is the final database |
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
