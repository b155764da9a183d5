# Atikokan-RDE

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. It takes decoded flash data for up to
256 outstanding read commands as 256-bit beats, maps every byte through the command's PRP or SGL buffer description,
and writes it to host memory as PCIe memory write TLPs of at most 256 bytes, with a completion record for each
command once its last byte has left. It is a flat ASAP7 block at 1.0 GHz with 15 SRAM macros, built from
SystemVerilog with our own OpenROAD stages. The design is **not signed off**. Its last complete sign-off (run record *Second
routed run*, flow of 25c6f10, RTL of a1006e5) ended SIGNOFF FAIL with 20 checks passed, and the figures below are
still that run's. The closing run of the RTL frozen at 3e42258 (with the passes of review case S-3) is under way on
commit 367b402 from an empty build (run record *Closing run*): placement +0.25 ps, global route -13.2 ps setup and
+9.7 ps hold with no overflow, a first detailed route with 0 markers, -37.9 ps on the routed design before repair
and +3.4 ps estimated after it. Its full route, the touch-up round, the views and the sign-off of `rde` and of the ECO
`rde_eco` had not finished when this was written.

![routed layout](runs/rde_final.png)

## Targets

Measured by `make signoff` on the flow of commit 25c6f10 with the RTL of a1006e5 (run record *Second routed run* in
runs/) unless the row says otherwise. Every figure that involves the macros is an estimate, because their Liberty
views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -0.24 ps, 1 endpoint | `signoff run`, slack |
| hold | met at SS and FF | -8.1 ps at FF, 3 scan inputs; -3.8 ps at TT | same |
| throughput | 1000 beats per kcycle on aligned transfers | 1000 | `signoff run`, bench, workload run |
| latency | at most 13 cycles | 13 | `signoff run`, bench, workload and phases runs |
| starting utilization | 52% | 51.9% (outline held since 52.0%) | `scripts/check_floorplan.py` |
| outline | about 3:2 | 263.3 x 175.5 um core (1.50) | same |
| SLVT share | at most 35% of cells | 2.0% of 59,734 | `scripts/check_floorplan.py`, on the routed database |
| static IR drop | at most 3% per rail | 0.94% VDD, 1.27% VSS | `signoff run`, ir |
| size | about 47,000 cells | 44,447 logic cells, 61,127 placed with buffers and taps | `signoff run`, size and placement |
| power | | 99.8 mW on the workload run | `signoff run`, power |
| DRC and LVS | clean | thousands of markers and 17 wires missing from the GDS after the repair stage's second route | `signoff run`, drc, lvs and routing |
| clock skew | 100 ps over the `clk` registers; macros 0 to 100 ps ahead of their registers (our targets) | 112.2 ps at SS, 101.6 ps at FF; macros 7.7 to 40.6 ps ahead at SS, one 5.4 ps behind at FF | `scripts/clock_skew.sh` |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 100%; the one survivor is equivalent | `signoff run --only design,bench,mutants,coverage` at commit 553f567 (run record *Surviving mutants and the cases the bench avoided*) |
| coverage | 90% of lines and of branches | 99.4% and 98.9% | same |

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

Open, each with its row in signoff/pending (rows of the second routed run until the closing run's sign-off):

- the repair stage's second detailed route of the second run left thousands of markers in the sign-off's routing and
  DRC checks and 17 wires missing from the GDS, though the router counted none. The cause was found: extraction in
  the same session rewrites every net's wire (run record *Extraction and the repair stage's route*), and extraction
  now runs in a session of its own. The closing run has not yet been checked by sign-off;
- setup missed by 0.24 ps and hold by 8.1 ps at three scan inputs at FF after the second run's repair stage; the
  repair after routing now has a second round for what the full reroute leaves;
- register skew 112.2 ps at SS against our 100 ps and insertion delay 507.5 ps against 500 ps on the second run; on
  the closing run the insertion after the clock tree reached 545.8 ps at SS (run record *Closing run*);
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
