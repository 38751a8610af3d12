# ==============================================================================
# phv_stage.mk : flow settings of the stage tile
# ==============================================================================

DESIGN         = phv_stage
SDC            = constraints/phv_stage/flow.sdc
SDC_FILES      = $(wildcard constraints/phv_stage/*)

# Scan chains, stitched by location after global placement (flow/scan_stitch.tcl)
SCAN_STITCHED     = 0
PLACE_SCAN_CHAINS = 4
PLACE_SCAN_FIRST  = 0
PLACE_SCAN_BAND   = 10.0

# Signal routing, M1 for cell pins only
ROUTING_LAYERS = M2-M6

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_RTL          = rtl/phv_stage.v $(sort $(wildcard rtl/phv_stage_*.v)) rtl/phv_sync.v
SYNTH_BLACKBOX_RTL =
SYNTH_PERIOD_PS    = 943

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPT         = flow/floorplan_tile.tcl
FLOORPLAN_SCAN_EXCLUDE   =
# The L's rows at 52%: R12's cells grew 7.9% from the scan netlist to the
# routed database (3,762 to 4,059 um2), and its taps take 1.7% more
FLOORPLAN_GROWTH         = 0.096
FLOORPLAN_UTILIZATION    = 0.52
FLOORPLAN_ASPECT         = 1.40
FLOORPLAN_CORE_MARGIN    = 1.08
FLOORPLAN_SRAMS          = 4
FLOORPLAN_SRAM_GAP       = 5.0
FLOORPLAN_NOTCH_MARGIN   = 2.0
FLOORPLAN_NOTCH_PIN_INSET = 0.5
FLOORPLAN_PIN_LAYER_SIDE = M4
FLOORPLAN_PIN_LAYER_EDGE = M5
FLOORPLAN_MACRO_FILES    =

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

PDN_SCRIPT         = flow/pdn_tile.tcl
PDN_M5_PITCH       = 5.4
PDN_M6_PITCH       = 5.4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_DENSITY        = 0.60
PLACE_TIMING_DRIVEN  = 1
PLACE_ROUTABILITY    = 1
PLACE_PADDING        = 1
PLACE_SLEW_MARGIN    = 20

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

CTS_CLOCK_LAYERS        = M4-M6
CTS_WIRE_LAYER          = M5
CTS_ROOT_BUFFER         = BUFx12_ASAP7_75t_L
CTS_BUFFERS             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_SETUP_MARGIN        = 10
CTS_HOLD_MARGIN         = 5
CTS_HOLD_BUFFER_PERCENT = 30

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_ADJUSTMENTS  = M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.20
ROUTE_SETUP_MARGIN = 20
ROUTE_HOLD_MARGIN  = 5
ROUTE_SLEW_MARGIN  = 20
ROUTE_ITERATIONS   = 64

# ------------------------------------------------------------------------------
# Timing repair on the routed database
# ------------------------------------------------------------------------------

ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN  = 5
ECO_SLEW_MARGIN  = 20
ECO_HOLD_CORNER  = fast

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

FINAL_SOURCE     = eco
FINAL_FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
FINAL_RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
GDS_MACRO_LEFS   =
GDS_MACRO_FILES  =
GDS_ALLOW_EMPTY  =

# ------------------------------------------------------------------------------
# Abstract views
# ------------------------------------------------------------------------------

ABSTRACT_SOURCE  = final
ABSTRACT_CORNERS = slow fast typ
ABSTRACT_SDC     = constraints/phv_stage/views.sdc
# Transition at the clock pin, in ps, that the top's pair trunks give at each
# corner (see flow/abstract.tcl)
ABSTRACT_CLOCK_TRANSITION = slow 30 typ 25 fast 22
