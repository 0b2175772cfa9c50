# TIMING
set CORNERS {ss ff}
set FLOW_MODE func

# FLOORPLAN
set DIE_WIDTH 650.0
set DIE_HEIGHT 408.0
set CORE_MARGIN 1.0
set SPINE_BOTTOM 154.0
set SPINE_TOP 254.0
set CHANNEL_WIDTH 10.0
set PARTITION_HALO 1.0
set KEEPOUT {470.0 189.0 500.0 219.0}
set KEEPOUT_LAYERS {M1 M2 M3 M4 M5 M6}
set TAP_DISTANCE 25

# PINS
set MESH_PIN_LAYERS {M4 M6}
set MEMORY_PIN_LAYERS {M4 M6}
set SOUTH_PIN_LAYER M7
set SOUTH_PIN_TRACKS 2

# POWER GRID
set BUMP_PITCH 50.0
set BUMP_FIRST 25.0
set M9_STRAP_OFFSET 4.0
set M7_PITCH 20.0
set PARTITION_PIN_CENTRE 404.979

# PLACEMENT
set PLACE_DENSITY 0.45
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set SETUP_MARGIN 0
set PORT_BUFFER BUFx4_ASAP7_75t_R

# CLOCK TREE
set CLOCK_ROOT_BUFFER BUFx12f_ASAP7_75t_R
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set CLOCK_DELAY_BUFFER BUFx4_ASAP7_75t_R
set CLOCK_MUX_MASTER AO21x2_ASAP7_75t_R
set CLOCK_MUX_LOCATION [list [expr {$DIE_WIDTH / 2}] [expr {($SPINE_BOTTOM + $SPINE_TOP) / 2}]]
set CLOCK_REPEATER_PITCH 115.0
set CLOCK_STEP_PS 30.0
set CLOCK_TOLERANCE_PS 15.0

# Group trunks
# Each trunk drops from the cluster to the trunk line, runs out to a branch point on either side and on to two
# taps, back at the cluster's height. Each tap clocks the band of the spine around it.
set CLOCK_TRUNK_DROP 24.0
set CLOCK_BRANCH_X {165.0 485.0}
set CLOCK_TAP_X {85.0 245.0 405.0 565.0}

# Gate level and leaves
set CLOCK_GATE_MASTER ICGx4_ASAP7_75t_R
set CLOCK_STAND_IN BUFx4_ASAP7_75t_R
set CLOCK_GATE_FLOPS 64
set CLOCK_GATE_CLUSTER_SIZE 4
set CLOCK_GATE_CLUSTER_DIAMETER 30.0
set CLOCK_LEAF_BUFFER BUFx12f_ASAP7_75t_R
set CLOCK_LEAF_FLOPS 20
set CLOCK_LEAF_DIAMETER 20.0

set HOLD_MARGIN 10

# REPAIR AT GLOBAL ROUTE
# Setup keeps a margin there, since the partition pins still land up to 50 ps off their routed arrival. Hold
# keeps 20 ps, for the 7 ps that it lost from the global route's parasitics to extraction and the changes of
# the legalization after repair.
set ROUTE_SETUP_MARGIN 20
set ROUTE_HOLD_MARGIN 20

# ROUTING
set MIN_CLOCK_LAYER M4
# M2 and M3 hold back more than the spine's layers, which eases the detailed router on the crowded M2.
set ROUTING_ADJUSTMENTS {M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
