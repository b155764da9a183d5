# Atikokan-RDE

Atikokan-RDE is the read-data host transfer engine of an NVMe SSD controller. It takes decoded flash data for up to
256 outstanding read commands as 256-bit beats, maps every byte through the command's PRP or SGL buffer description,
and writes it to host memory as PCIe memory write TLPs of at most 256 bytes, with a completion record for each
command once its last byte has left. It is a flat ASAP7 block at 1.0 GHz with 15 SRAM macros, built from
SystemVerilog with our own OpenROAD stages.

**Neither level is signed off.** The RTL is frozen at commit e17b9d6. On the last layout built to the end, flow
27116ec, `rde` passes the sign-off command (`SIGNOFF PASS rde: 27 passed`) and `rde_eco`, built on that database,
fails it on its own goals on the size of the change; our own clock check fails on both at SS. The figures are under
*Targets* and the misses in signoff/pending. The clock tree stage now balances each leaf buffer of `clk` on its own
and isolates the macros' clock wires from the register tree (*Atikokan-RDE specification*, *Clocks*). A layout with
that stage (flow 73a8e2b) passes our clock check on its extracted detailed route, before the repair rounds, and has
not been built to the end (run record *Leaf balancing and the isolation of the macro clock chains*).

![cells of the final database coloured by unit](runs/rde_units.png)

## Targets

Figures of the final database of flow 27116ec (RTL e17b9d6): sign-off's from `signoff run signoff/rde.toml --record
-j 6` (runs/signoff.csv), our own checks' from `scripts/check_floorplan.py`, `scripts/scan_shift.sh` and
`scripts/clock_skew.sh` on the same database (run record *The shift enable's bound, port paths against the new mean
clock arrival, and sign-off of rde*). The `rde_eco` column is from the ECO's final database built on that database of `rde`, from `signoff run
signoff/rde_eco.toml --record -j 8` and our clock check on it (same run record), and from our four-state check on
its synthesized netlist, which does not depend on the layout (run record *Leaf balancing and the isolation of the
macro clock chains*); our floorplan and scan shift checks were not run on it. Every figure that involves the macros
is an estimate, because their Liberty views are typical only.

| target | specification | `rde`, flow 27116ec | `rde_eco`, flow 27116ec |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +3.5 ps at SS (`u_map_front.s4_page[4]` to `g_agu[0].u_agu.mapped[210]`); +88.2 ps at TT, +122.8 ps at FF; shift mode +63.7 ps at SS | setup +2.0 ps at SS; +89.2 ps at TT, +122.7 ps at FF; shift mode +63.7 ps at SS |
| hold | met at SS and FF | +3.2 ps at FF, +7.0 ps at SS, +3.7 ps at TT, both modes, every register clocked in both | +3.2 ps at FF, +6.9 ps at SS, +3.7 ps at TT, both modes |
| throughput | 1000 beats per kcycle on aligned transfers | 1000 (bench) | 1000 (bench of the patched testbench) |
| latency | at most 13 cycles | 13; 41 behind two three-pass beats | 13; 41 behind two three-pass beats |
| starting utilization | 52% | 52.2% | 52.2% (the frozen floorplan) |
| SLVT share | at most 35% of cells | 2.0% (1,278 of 62,663, `scripts/check_floorplan.py`) | not read on this database |
| four-state and scan shift (our checks) | every control output known after reset; every chain shifts | pass; pass, 16 chains (`pclk` 82 registers, `clk` 912 each), 0 bits wrong | pass; not run |
| routing, DRC and LVS | no marker, clean | pass (routing 6 of 6, drc 3 of 3 on 98 sampled windows, lvs 7 of 7) | pass (routing 6 of 6, drc 3 of 3, lvs 7 of 7) |
| size | about 47,000 cells | 45,274 synthesized cells; 62,477 after both repair rounds and the vt stage, 17,252 of them buffers (the flow's count, taps and fill aside) | 45,679 synthesized cells; 62,532 after its stages, 17,262 of them buffers |
| static IR drop | at most 3% per rail | 0.84% VDD, 0.99% VSS | 0.84% VDD, 0.99% VSS |
| power | | 100.9 mW on the workload run | 101.0 mW on the workload run |
| electrical | slew at most 320 ps at SS | pass, worst 287 ps (`_49656_/A1`) | pass, worst 287 ps (`_49656_/A1`) |
| clock slew and port skew | 60 ps at TT; 50 ps over port registers | 47.9 ps; port skew 47.5 ps at SS, 43.3 ps at TT, 42.1 ps at FF over the 2,127 `clk` port registers | 47.9 ps; port skew 47.5 ps at SS, 43.3 ps at TT, 42.0 ps at FF |
| clock skew (our check) | 100 ps over the `clk` registers; insertion at most 500 ps | **fails at SS**: 118.9 ps (370.0 to 488.9 ps); 87.4 ps at FF; insertion 488.9 ps at SS; every macro 0 to 100 ps ahead of its registers (`g_list[6]` 8.4 ps at FF, the least) | **fails at SS**: 115.0 ps; 86.1 ps at FF |
| size of the ECO (its own goals) | cells added at most 60, nets rerouted at most 200 | (not a goal of `rde`) | **missed**: 68 cells added, 209 nets rerouted (signoff/pending) |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% of 20; one survivor named | 96.7% (29 of 30), 100% of 20; the same survivor |
| coverage | 90% of lines and of branches | 99.8% of lines, 99.2% of branches | 99.8% of lines, 99.2% of branches |

## Release 1.0

Not made. A release needs one `make signoff` from a clean checkout at the release commit, with `build/` empty, that
gives SIGNOFF PASS on `rde` and `rde_eco` and passes our four checks on both, and then `signoff run --release` on
both. `make signoff` (`scripts/signoff.sh`) counts a failing own check as open only where signoff/pending has a row
for it (`LEVEL.CHECK`), and fails otherwise; a check whose input is missing fails whatever the list says.

## Status

Built: the specification and interface description (doc/), the review table, the Python reference model, the
Murphi models of the completion unit, the full RTL, the self-checking testbench, the constraints for both modes, and
the flow from synthesis to GDS on the designed floorplan, with the clock tree, repair at both corners, detailed
routing, two repair rounds after routing with the held route, threshold-voltage swaps of clock and data-path cells,
fill and the hand-off views. The bit-bucket ECO `rde_eco` is built on the frozen database by its own stage chain,
with its held route, the wire restore after the router on the whole database and the vt stage. Neither level is
signed off (see the top of this page).

The RTL is frozen as of commit e17b9d6, which clears the run flag of a resend that is mapped with a list written
after the slot ahead of it (*Atikokan-RDE specification*, *Passes*, *Cancel and resend*), for a failing testbench
case (the passes run). Later RTL changes need a reason from a report, a review finding or a failing test.

Open (signoff/pending has a row for each miss of the last layout):

- our clock check, on both levels at SS (figures under *Targets*): the clock tree stage of flow 27116ec left the
  `u_map_front` copy gate's 1,381 registers earliest and spread over 85 leaves from x = 33 to 220 um, so that the
  gate itself could take no delay, and the vt stage's clock swaps move a branch by a few picoseconds only. The clock
  tree stage now delays each early leaf of `clk` on its own and isolates the macros' clock wires; on the layout of
  flow 73a8e2b the check passes on the extracted detailed route (76.7 ps at SS, 62.6 ps at FF), and the repair
  rounds, the vt stage, the ECO and sign-off have not run on it;
- the goals of `rde_eco` on the size of the change (figures under *Targets*): on the database of flow 27116ec its
  repair changed 184 nets and added, resized or moved 73 cells to close setup;
- our floorplan and scan shift checks have not run on an ECO database (four-state passes on the ECO's synthesized
  netlist); `make signoff` runs all four on both levels;
- the router on the whole database after a repair round's held route stops in pin access (`DRT-1231`) on scan-flop
  inputs, one pin a round, and the stage allows four rounds (`ECO_ROUTE_ROUNDS`). Each stopped pin is one whose kept
  wire reaches it only through an M2 wire on the pin's M2 shape, a class of 7,719 of 41,286 such pins on flow
  27116ec; why the router stops there was not read, and a round that meets more such pins than the stage allows
  rounds fails;
- the router on the whole database, which each repair round needs after its held route, spends its first three
  passes without mending a marker (about 27 to 36 minutes on the repair rounds of `rde`, 45 of 54 minutes on the
  ECO's stage); why was not read, since the router's source is not on this machine;
- the mutants check of sign-off names a survivor (mutant 19: staging bank 0's macro chip enable
  stuck at 1). No port shows it. A bench check on the macro enable catches it, but only by binding into the design,
  which the design check refuses (run record *Staging chip enable and the bench*);
- the bench times `lf_ready` after every list write and word C against the interface's bounds (25 and 26 cycles,
  *Interface*, *Requests that meet*), but no run reaches the list-write bound (19 cycles at most) and the word C
  case reaches 23 cycles, with entries that end one TLP each; `races` checks the count's hold behind a backlog of
  one-beat TLPs, its start after 16 cycles of waiting and its length, through the ports (run record *The count's
  hold behind a backlog, and the word C bound*);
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
| `make cts grt drt route` | clock tree, global routing, a first detailed routing, two repair rounds after routing on their own extractions (`flow/eco.tcl`, then `flow/touchup.tcl`, which also moves registers far from their clock leaf), each routing only the nets it changed with every other wire held (`flow/held_route.py`), and threshold-voltage swaps (`flow/vt_swap.tcl`: clock cells first, for the clock arrivals, then data-path cells); the result is the final database |
| `make rde-views`, `make eco-views`, `make views` | the hand-off views of `rde`, of `rde_eco` or of both (GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode) in build/flow/views and build/eco/flow/views; the *Integration notes* list them |
| `make final-report` | the routed timing report |
| `make eco-bench`, `make eco-patch`, `make eco-flow` | the ECO `rde_eco`: the bench of the patched RTL and testbench, the proved logic patch on the frozen database, and the ECO stage chain (patch, repair and held route in `variant-route`, the wire restore in `variant-eco`, then the vt stage) to its routed database in build/eco/flow |
| `bash scripts/check_views.sh [VIEWS [DATABASE]]` | our check of a view set against its routed database, run by hand |
| `bash tests/wire_restore/bad_inputs.sh [ROUTED_ODB]` | the ECO's wire restore on five bad inputs made from a small routed design (tests/wire_restore/README.md), run by hand; each of its three checks must stop the stage where it should |
| `bash tests/whole_route/run.sh [ROUTED_ODB]` | the repair rounds' router on the whole database in a session of its own, on a small routed design (tests/whole_route/README.md), run by hand: a route whose replayed result has the start's markers, and a router session that fails without naming a pin, which must stop the stage |
| `openroad -python -exit scripts/scan_pin_reach.py ROUTED_ODB [INST/PIN ...]` | a diagnostic, run by hand: how the wire of each scan flop's SI, SE and D net reaches its pin, by class, for the router's stops in pin access (`DRT-1231`); it changes nothing |
| `make scan-shift clock-skew` | our scan shift simulation and clock skew check on the routed design |
| `make signoff` | the flow to GDS with the views of both levels, then `scripts/signoff.sh`: `signoff run --record` and our four own checks on `rde` and on `rde_eco` (`scripts/signoff.sh --own-checks` runs the checks alone); it takes hours, and the ECO's `variant-route` needs about 35 GB of memory, so nothing heavy should run beside it |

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
| model/, tests/ | the Python reference model and its tests; tests/four_state and tests/scan_shift hold the testbenches of our own checks, tests/wire_restore the bad inputs of the ECO's wire restore, tests/whole_route the trial of the router on the whole database |
| scripts/ | CI driver, sign-off driver, our own checks and a diagnostic of the router's stops in pin access |
| murphi/ | the completion models |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | the flow's stages, settings and make rules |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
