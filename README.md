# Atikokan-RDE

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. It takes decoded flash data for up to
256 outstanding read commands as 256-bit beats, maps every byte through the command's PRP or SGL buffer description,
and writes it to host memory as PCIe memory write TLPs of at most 256 bytes, with a completion record for each
command once its last byte has left. It is a flat ASAP7 block at 1.0 GHz with 15 SRAM macros, built from
SystemVerilog with our own OpenROAD stages. The design is **not signed off**. Commit 546a6ea has been taken through
the clock tree and global routing with setup and hold nearly met, and its detailed routing, GDS, hand-off views and
full `signoff run` are the current work (see Status).

![placed layout](runs/rde_place.png)

## Targets

Measured on commit 546a6ea (run record *Clock tree: gated registers, macros and the egress entries* in runs/) unless
the row says otherwise. Timing at global route uses estimated parasitics, and every figure that involves the macros
is an estimate, because their Liberty views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -3.9 ps, TNS -20.5 ps after global route | *Clock tree: gated registers, macros and the egress entries* |
| hold | met at SS and FF | +4.2 ps at FF after global route | same |
| throughput | 1000 beats per kcycle on aligned transfers | 1000 | `signoff run --only bench`, workload run, commit 6be0b50 |
| latency | at most 13 cycles | 13 | `signoff run --only bench`, workload and phases runs, commit 6be0b50 |
| starting utilization | 52% | 51.9% (outline held since 52.0%) | floorplan of commit 546a6ea, *Our own checks* |
| outline | about 3:2 | 263.3 x 175.5 um core (1.50) | same |
| SLVT share | at most 35% of cells | 1.7% after placement | *Our own checks* |
| static IR drop | at most 3% per rail | not measured yet | |
| size | about 47,000 cells | 44,498 cells after synthesis, 60,941 after global route | *Clock tree: gated registers, macros and the egress entries* |
| clock skew | 100 ps over all `clk` sinks (our target) | 110 ps at SS after the tree, placement parasitics | same |
| mutants | 85% of 30, 70% of 20 in control | 2 of 2 items passed | `signoff run --only lock,design,bench,mutants,coverage`, commit 6be0b50 |
| coverage | 90% of lines and of branches | 3 of 3 items passed | same |

## Status

Closed: the specification and interface description (doc/), the review table, the Python reference model, the
Murphi models of the completion unit, the full RTL, the self-checking testbench (twelve runs, all passing), the
constraints for both modes, and the flow from synthesis through global routing on the designed floorplan, with the
clock tree, repair at both corners and the hand-off view stages. Our own checks (four-state simulation, floorplan
and scan targets, scan shift through all 16 chains, clock skew and insertion delay) are written and each has been
seen to fail on a bad input.

The RTL is frozen as of commit a1006e5 (doc/specification.rst, *RTL freeze*). Later RTL changes need a reason from
a report, a review finding or a failing test.

Open:

- detailed routing, GDS, the views and the full `signoff run` of commit 546a6ea's design are in progress; the first
  complete detailed route (one marker left) was lost to a filler error after routing, which commit a7ff0b3 mends;
- signoff's `rtl` check fails because Yosys rebuilds two read pointers without names (run record *RTL comparison
  and the array read ports*); `synth -nordff` passes it and goes in with the next full run;
- the stage-5 entry select ahead of the first AGU is the closest path, -107 ps before repair at global route;
- clock skew over all `clk` sinks is 110 ps against our 100 ps target;
- SGL descriptors shorter than 32 bytes that would give a beat a third piece are refused with status `SGL_SHORT`
  (design review, case S-3);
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
| `make cts grt route` | clock tree, global routing and detailed routing of the placed design |
| `make views final-report` | GDS, LEF, Liberty per corner (one session each), netlist, SPEF and SDC, and the routed timing report |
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
