# Atikokan-RDE

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. It takes decoded flash data for up to
256 outstanding read commands as 256-bit beats, maps every byte through the command's PRP or SGL buffer description,
and writes it to host memory as PCIe memory write TLPs of at most 256 bytes, with a completion record for each
command once its last byte has left. It is a flat ASAP7 block at 1.0 GHz with 15 SRAM macros, built from
SystemVerilog with our own OpenROAD stages. The design is **not signed off**. It has been routed to GDS with its
hand-off views, and the full `signoff run` ends SIGNOFF OPEN: 22 checks pass and 6 are open, each listed in
signoff/pending (setup by 17 ps and hold by 10 ps, port-register skew, slew, one router marker, static IR drop and the
RTL comparison).

![routed layout](runs/rde_final.png)

## Targets

Measured by `make signoff` on the design of commit 546a6ea with the flow of commit a7ff0b3 (run record *First routed
run and the first full sign-off* in runs/) unless the row says otherwise. Every figure that involves the macros is an
estimate, because their Liberty views are typical only and their power is the specification's 2 mW budget.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -17.0 ps, 12 endpoints (-60.4 ps in all) | `signoff run`, slack |
| hold | met at SS and FF | -9.8 ps at FF, 6 macro inputs | same |
| throughput | 1000 beats per kcycle on aligned transfers | 1000 | `signoff run`, bench, workload run |
| latency | at most 13 cycles | 13 | `signoff run`, bench, workload and phases runs |
| starting utilization | 52% | 51.9% (outline held since 52.0%) | `scripts/check_floorplan.py` |
| outline | about 3:2 | 263.3 x 175.5 um core (1.50) | same |
| SLVT share | at most 35% of cells | 2.1% of 61,127 | same, on the routed database |
| static IR drop | at most 3% per rail | 12.4% VDD, 10.6% VSS | `signoff run`, ir |
| size | about 47,000 cells | 44,447 logic cells, 61,127 placed with buffers and taps | `signoff run`, size and placement |
| power | | 99.9 mW on the workload run | `signoff run`, power |
| DRC and LVS | clean | 0 markers beyond the stock block's; LVS 7 of 7 | `signoff run`, drc and lvs |
| clock skew | 100 ps over all `clk` sinks (our target) | 128.5 ps at SS, 118.1 ps at FF | `scripts/clock_skew.sh` |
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

Open, each with its row in signoff/pending:

- setup misses by 17 ps on the stage-5 entry select ahead of the first AGU, and hold by 10 ps at six list macro
  inputs; no repair round has run on the routed, extracted design yet;
- 191 pins are over the 320 ps slew limit at SS;
- the egress entry registers are clocked 60 ps ahead of the mean arrival, against 50 ps for port registers;
- one M4 spacing marker is left by the router beside a context macro;
- the static IR drop is 12.4% on VDD and 10.6% on VSS, worst at the completion macros, against 3%;
- clock skew over all `clk` sinks is 128.5 ps against our 100 ps target;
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
| `make cts grt drt route` | clock tree, global routing, a first detailed routing, and the repair after routing on the extracted design with the second, final detailed routing (`flow/eco.tcl`) |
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
