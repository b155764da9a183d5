# Flow settings, by stage

# Run
export FLOW_THREADS = 8

# Libraries
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR = $(PLATFORM_DIR)/lef
export VT_FLAVORS = L R SL
export MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64

# Synthesis
export SYNTH_TOP = rde_top
export SYNTH_DELAY_PS = 900
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_R L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_R A Y

# Floorplan
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MIN_WIDTH = 257.2
export FLOORPLAN_MARGIN = 2.16
export FLOORPLAN_SITE = asap7sc7p5t
# Outline held since the first synthesis with three AGUs (45,186 cells, 52.0% starting utilization)
export FLOORPLAN_CORE_SIZE ?= 263.304 175.5

# Scan
export SCAN_CHAINS = 16
export SCAN_RESET_PORTS = rst_n presetn
export SCAN_ENABLE_PORT = scan_enable

# Macros
export MACRO_CHANNEL = 15.0
export MACRO_BAND_GAP = 10.0
# One step of both the row and the M4 pin grids
export MACRO_STACK_GAP = 2.16
export MACRO_HALO = 0.5
export MACRO_ROW_HALO_Y = 1.08

# Pins
export PINS_EAST_WEST_LAYERS = M4 M6
export PINS_NORTH_SOUTH_LAYERS = M5 M7

# Power grid and taps. The macro grid's M6 straps end at the macro, so M7 crosses even the
# 8.36 um completion macros with a strap of each net.
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_M7_PITCH = 5.4
export PDN_TOP_PITCH = 10.8
export PDN_MACRO_M5_PITCH = 2.16
export PDN_MACRO_M6_PITCH = 5.4

# Placement
export ROUTING_LAYERS = M2 M7
# Clock nets stay on M4 and up, where the M5 resistance that the tree builder and the placement
# estimates assume holds. Routed freely, 53% of the clock wire went onto M2 and M3, and the arrivals
# after routing differed from the estimates by -47 to +34 ps.
export ROUTING_LAYERS_CLOCK = M4 M7
export CLOCK_WIRE_LAYER = M5
export PLACE_DENSITY = 0.62
export PLACE_TIMING_DRIVEN = 1

# Repair
export REPAIR_MAX_UTILIZATION = 75
export REPAIR_BUFFER_GAIN = 0
export REPAIR_SLEW_MARGIN = 10
export REPAIR_CAP_MARGIN = 10
export REPAIR_TIE_SEPARATION = 0.5
export REPAIR_SETUP_MARGIN = 0
# Repair may size the scan flops, which synthesis never maps: an SDFHx1 drove 100 um nets
# out of the run registers at 445 ps of slew after routing
export REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
export SLVT_MAX_SHARE = 0.35

# Clock tree
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 50
export CTS_SETUP_MARGIN = 0
export CTS_HOLD_MARGIN = 10
export CTS_HOLD_BUFFER_PERCENT = 30
export CTS_MAX_DISPLACEMENT = 100 20
# A clock gate whose registers come more than 15 ps before or after the mean gets up to
# four steps: a delay buffer in front of its clock pin, or its clock from one level higher
export CTS_GATE_DELAY_CELL = BUFx4_ASAP7_75t_L
export CTS_GATE_OFFSET_PS = 15
export CTS_GATE_STEPS = 4
# 20 ps under the insertion limit of the specification
export CTS_INSERTION_MAX_PS = 480
# Each leaf buffer whose registers come more than 25 ps before the mean of all `clk` registers gets
# a delay buffer in front of it, one a round for up to five rounds (the specification holds the
# registers to 100 ps of skew)
export CTS_LEAF_OFFSET_PS = 25
export CTS_LEAF_ROUNDS = 5
# Gates and macro twins move up the tree only onto a buffer under the fanout limit of the constraints
export CTS_MAX_FANOUT = 16
# Each macro clock pin comes at least this far ahead of the mean of its readers and of its
# 16 nearest registers, whichever is earlier (specification, clocks)
export CTS_MACRO_ADVANCE_PS = 20
# The first cell of a macro's clock chain that lies further than this from the driver of its tree net
# gets a buffer beside that driver, so that its wire does not load the tree net
export CTS_MACRO_ISOLATE_UM = 30
export CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Global routing
# M2 carries the cell pins and crowded detailed routing with 26,006 markers after its first pass
# at 0.25 on every layer (M5 held 7.8% and M7 0.8% of their tracks): wires go up a layer or two
export GRT_LAYER_ADJUSTMENT = M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15
export GRT_SETUP_MARGIN = 0
export GRT_HOLD_MARGIN = 10
export GRT_ANTENNA_ITERATIONS = 3

# Detailed routing and fill. The router runs alone, so it takes most of the cores.
export DRT_THREADS = 14
# The repair stage after it keeps these wires on every net it leaves alone, so the first
# route runs to the end as well
export DRT_END_ITERATION = 64
# Each threshold voltage has its own implant layer, so each needs its own fillers
export DRT_FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Repair after routing, on the extracted design. The margins cover the routing of the nets
# that the repair touches, which it judges on their global routes. Hold at FF missed by 8.1 ps
# on scan inputs after a repair with 5 ps (run record *Second routed run*).
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 10
# Rounds of the detailed route among the kept wires (ECO_ROUTE_HELD at 0): each round after the
# first also reroutes the nets of the cells whose pins the router could not reach (DRT-1231)
export ECO_ROUTE_ROUNDS = 4
# Routing every signal net again (ECO_ROUTE_ALL) took 8,690 s in the first round and 8,983 s in the
# second on the closing run, and routing the changed nets among the kept wires on the routed
# database visited the whole die in each pass, moved neighbours and stopped in pin access
# (DRT-1231) on cells that the repair had not touched (run record *Closing run*). Each round
# therefore routes only the nets it changed, in a scratch session in which every other wire is
# held as a special wire, and replays their wires into its database (flow/held_route.py): no
# other wire moves.
export ECO_ROUTE_ALL = 0
export ECO_ROUTE_HELD = 1
# The scratch session's router stops after 20 passes: on the first round of the closing flow it
# was at 11 markers after 20 and still at 17 after 61 (each between a routed net and held wires,
# which it cannot move), and those go to the next try with the held nets in them
export ECO_HELD_END_ITERATION = 20
# Further held tries with the new markers as obstructions, before the router on the whole database:
# none in the frozen design's repair rounds, whose figures were signed off without them; the ECO
# sets its own (eco/eco.mk)
export ECO_HELD_KEEPOUT_TRIES = 0
# The second round (touchup) repairs only what the first round's own extraction shows missing
# outright. Its setup margin stays at the 6 ps that a full route's drift of 12.4 ps at one
# endpoint asked for (run record *Closing run*); with held wires only the changed nets drift, and
# what they leave is for the threshold-voltage stage after it, which needs no routing.
ECO_TOUCHUP_SLEW_MARGIN = 10
ECO_TOUCHUP_CAP_MARGIN = 10
ECO_TOUCHUP_SETUP_MARGIN = 6
ECO_TOUCHUP_HOLD_MARGIN = 10
# A register more than 30 um (Manhattan) from its leaf buffer goes to the nearest leaf of the same
# tree if that is within a third of the distance: 117 registers on the first round's result, up
# to 57 um from their leaf, among them the 7 over the clock slew limit and the port register over
# the skew limit in sign-off (run record *Closing run*)
ECO_TOUCHUP_SINK_REACH = 30
ECO_TOUCHUP_SINK_NEAR = 0.34

# Clock arrivals by flavour in the threshold-voltage stage (flow/vt_swap.tcl). Port registers
# within 42 ps of the mean clock arrival, under the 50 ps of the port budgets, since sign-off's
# extraction put the worst port register 2 ps nearer the mean than the flow's did (58.0 against
# 60.0 ps on the same database); every register within 48 ps, so that the register skew stays
# under the 100 ps of our own clock check. A port register's excess counts four times. Hold may
# fall to 3 ps (the flow's hold at FF and sign-off's were both 7.5 ps on flow 2f0d091's final
# database), setup's total negative slack by 1 ps a swap; clock-pin slew may not pass its
# largest value before the stage (VT_CLOCK_MAX_SLEW at 0; a figure in ps would set the bar). Each move judges the slack of its three best swaps at most (a
# timing update takes about 6 s), the next move on the same sink the next three; the step ends after
# 60 swaps, or when no sink out of band has a swap left that stands.
export VT_CLOCK_PORTS = fd_* tl_* lf_* cr_*
export VT_CLOCK_PORT_BAND = 42
export VT_CLOCK_BAND = 48
export VT_CLOCK_PORT_WEIGHT = 4
export VT_CLOCK_HOLD_FLOOR = 3
export VT_CLOCK_MAX_SLEW = 0
export VT_CLOCK_MOVES = 60
export VT_CLOCK_TRIES = 3
export VT_CLOCK_TNS_STEP = 1
# Setup's worst slack may fall to 3 ps as hold's does, once the data-path setup swaps have run ahead
# of the clock search. Each macro clock pin is held to its designed advance on the mean of its 16
# nearest registers, 0 to 100 ps, with 5 ps kept at each end: our own clock check reads each corner's
# late arrivals alone, this stage the early ones at FF (5% derate on about 200 ps). A macro's excess
# counts eight times, since one pin stands against a leaf of registers.
export VT_CLOCK_SETUP_FLOOR = 3
export VT_CLOCK_MACRO_GROUP = 16
export VT_CLOCK_MACRO_MARGIN = 5
export VT_CLOCK_MACRO_WEIGHT = 8
# The data-path setup swaps repair up to 2 ps: on flow 714a14d's final database sign-off's
# extraction read the worst setup path 0.1 ps worse than the flow's (-3.33 against -3.23 ps)
export VT_SETUP_MARGIN = 2

# Stream and views
export GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
export VIEW_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export VIEW_CORNERS = slow fast
