# ==============================================================================
# phv_stage.mk : flow settings of the stage tile
# ==============================================================================

DESIGN         = phv_stage
SDC            = constraints/phv_stage/flow.sdc
SDC_FILES      = $(wildcard constraints/phv_stage/*)

# Scan chains are stitched after global placement
SCAN_STITCHED  = 0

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
FLOORPLAN_GROWTH         = 0.15
FLOORPLAN_UTILIZATION    = 0.52
FLOORPLAN_ASPECT         = 1.40
FLOORPLAN_CORE_MARGIN    = 1.08
FLOORPLAN_SRAMS          = 4
FLOORPLAN_SRAM_GAP       = 5.0
FLOORPLAN_NOTCH_MARGIN   = 2.0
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

# ------------------------------------------------------------------------------
# Abstract views
# ------------------------------------------------------------------------------

ABSTRACT_SOURCE  = place
ABSTRACT_CORNERS = slow fast typ
ABSTRACT_SDC     = constraints/phv_stage/views.sdc
