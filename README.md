# Atikokan-RDE

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. It takes decoded flash data for up to
256 outstanding read commands as 256-bit beats, maps every byte through the command's PRP or SGL buffer description,
and writes it to host memory as PCIe memory write TLPs of at most 256 bytes, with a completion record for each
command once its last byte has left. It is a flat ASAP7 block at 1.0 GHz with 15 SRAM macros, built from
SystemVerilog with our own OpenROAD stages. The design is **not signed off**: it is placed, the clock tree and
global route have run once on an earlier placement, and detailed routing and the sign-off runs are the next work.

![placed layout](runs/rde_place.png)

## Targets

Measured on commit 5f9284b (run record *Held outline and list-write pin register* in runs/) unless the run says otherwise. Timing before the clock tree uses ideal clocks and
placement parasitics, and every figure that involves the macros is an estimate, because their Liberty views are
typical only.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup WNS -13.7 ps, TNS -93.3 ps after placement | *Held outline and list-write pin register* |
| hold | met at SS and FF | +8.5 ps at FF after global route, on an earlier placement | *Clock tree and global route* |
| throughput | 1000 beats per kcycle on aligned transfers | 1000 | `signoff run --only bench`, workload run |
| latency | at most 13 cycles | 13 | `signoff run --only bench`, workload and phases runs |
| starting utilization | 52% | 51.8% (outline held since 52.0%) | *Held outline and list-write pin register* |
| outline | about 3:2 | 263.3 x 175.5 um core (1.50) | same |
| SLVT share | at most 35% of cells | 1.0% | same |
| static IR drop | at most 3% per rail | not measured | |
| size | about 47,000 cells | 44,486 cells with three AGUs | same; three AGUs were chosen in *First synthesis count and AGU_COUNT* |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 85% (17 of 20) | `signoff run --only lock,design,bench,mutants,coverage` |
| coverage | 90% of lines and of branches | 99.4% and 98.8% | same |

## Status

Closed: the specification and interface description (doc/), the review table, the Python reference model, the
Murphi models of the completion unit, the full RTL, the self-checking testbench (twelve runs, all passing), the
constraints for both modes, and the flow from synthesis through detailed placement on the designed floorplan.

Open:

- setup misses by 13.7 ps at placement, in the entry select ahead of the first AGU;
- the clock tree and global route ran once on an earlier placement (run record *Clock tree and global route*:
  no overflow, hold met at FF, setup -76 ps), but detailed routing did not finish, so there is no GDS, no hand-off
  view and no full `signoff run` yet;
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
| `make signoff` | the flow to GDS with the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), the full `signoff run` and our own checks; it takes hours and has not yet completed |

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
| model/, tests/ | the Python reference model and its tests; tests/four_state is the four-state testbench |
| murphi/ | the completion models |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | the flow's stages, settings and make rules |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
