# ==============================================================================
# phv_top.mk : flow settings of the top
# ==============================================================================

DESIGN         = phv_top
SDC            = constraints/phv_top/flow.sdc
SDC_FILES      = $(wildcard constraints/phv_top/*)

# Scan chains, stitched by location after global placement (flow/scan_stitch.tcl)
SCAN_STITCHED     = 0
PLACE_SCAN_CHAINS = 4
PLACE_SCAN_FIRST  = 32
PLACE_SCAN_BAND   = 20.0
# Each top chain ends far from the others, so its pins follow its ends
PLACE_SCAN_PINS_AT_ENDS = 1

# Signal routing, M1 for cell pins only
ROUTING_LAYERS = M2-M7

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The tile is hardened once, so the top sees its ports only
SYNTH_RTL          = $(filter-out rtl/phv_stage.v rtl/phv_stage_%.v rtl/phv_clock_gate.v rtl/phv_clock_mux.v,$(sort $(wildcard rtl/*.v)))
SYNTH_BLACKBOX_RTL = rtl/phv_stage.v
SYNTH_PERIOD_PS    = 943

# Registers mapped before flattening, so no two units share one
SYNTH_HIERARCHICAL = 1

# Clock multiplexer as an AND-OR cell, select inverted on its second pair
SYNTH_CLOCK_MUX    = AO22x2_ASAP7_75t_$(VT_PRIMARY)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPT         = flow/floorplan_top.tcl
FLOORPLAN_SCAN_EXCLUDE   = u_tap.* u_clocks.u_reset_sync.* u_clocks.phase_q* pair_release_q*
FLOORPLAN_TILE           = phv_stage
FLOORPLAN_TILE_LEF       = build/phv_stage/phv_stage.lef
FLOORPLAN_TILE_LIBS      = build/phv_stage/phv_stage_slow.lib build/phv_stage/phv_stage_fast.lib build/phv_stage/phv_stage_typ.lib
FLOORPLAN_TILE_NOTCH     = build/phv_stage/phv_stage_notch.tcl
FLOORPLAN_TILE_GDS       = build/phv_stage/final.gds
FLOORPLAN_MACRO_FILES    = $(FLOORPLAN_TILE_LEF) $(FLOORPLAN_TILE_LIBS) $(FLOORPLAN_TILE_NOTCH)
FLOORPLAN_CHANNEL        = 8.0
FLOORPLAN_INGRESS_WIDTH  = 30.0
# Strip and egress column as derived in the specification's floorplan section
FLOORPLAN_EGRESS_WIDTH   = 40.0
FLOORPLAN_NORTH_BAND     = 3.0
FLOORPLAN_SOUTH_STRIP    = 26.0
FLOORPLAN_CORE_MARGIN    = 1.08
FLOORPLAN_MACRO_HALO     = 1.0
# Mirrored, each SRAM has its clock pins 2.4 um above its lower edge, next
# to its clock buffer in the strip, instead of 25.6 um up its side: that
# wire carried about 35 ps of the 50 fF pins' RC delay, which is the same
# at SS and FF and so stretched the SRAM lead between the corners (R32)
FLOORPLAN_SRAM_ORIENTATION = MX
FLOORPLAN_PIN_LAYER_SIDE = M4
FLOORPLAN_PIN_LAYER_EDGE = M5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

PDN_SCRIPT         = flow/pdn_top.tcl
# Straps of the top's own rows. At a 5.4 um M5 pitch an SRAM clock buffer
# in a channel sat 3.2 um of rail from its strap and lost 6.6 mV there (R16).
PDN_M5_PITCH       = 2.7
PDN_M6_PITCH       = 5.4
PDN_M7_PITCH       = 5.4
# Over each SRAM
PDN_SRAM_M5_PITCH  = 1.08
PDN_SRAM_M7_PITCH  = 2.7
# Mesh under the bumps: the widest M8 strap, its spacing for wide wires, and
# a quarter of the bump column spacing
PDN_MESH_WIDTH     = 2.0
PDN_MESH_SPACING   = 1.0
PDN_MESH_PITCH     = 6.25

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_DENSITY         = 0.60
PLACE_TIMING_DRIVEN   = 0
PLACE_ROUTABILITY     = 0
PLACE_PADDING         = 1
PLACE_REGIONS         = flow/regions_top.tcl
PLACE_SKIP_CONGESTION = 1
PLACE_HOOKS           = flow/slew_limit_top.tcl flow/place_top.tcl

# ------------------------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------------------------

# Eight trunks of equal length from the multiplexers at the clock pin, four
# to the tile pairs and four to the top's registers near them, taps and trees
# under the taps, and the domains balanced by flow/cts_balance.tcl. The SRAM
# lead is set at the slow corner, so that it is about 45 ps at the fast one.
CTS_BALANCE_DOMAINS     = 1
CTS_EXTRA_ROOTS         = tck
CTS_TRUNK_BUFFER        = BUFx12f_ASAP7_75t_L
CTS_TRUNK_SPACING       = 120
CTS_TAP_REGISTERS       = 600
CTS_BALANCE_BUFFER      = BUFx4_ASAP7_75t_L
# The pair reset registers' delay strings. Each register is the reference of
# its pair's port budgets in shift (at_mean_arrival shift_clkN), so it should
# be clocked with the pair's tile registers at FF as well as at SS. LVT
# BUFx4 stages take 0.51 of their SS delay at FF, the pair trunks and tile
# trees about 0.6: balanced at SS, the registers stood 18 to 46 ps ahead of
# their pairs at FF (R34), and hold repair in shift then delayed every input
# of the pairs. SLVT BUFx4 stages take 0.56, about 30 ps later at FF for a
# string of the same SS delay.
CTS_RESET_BUFFER        = BUFx4_ASAP7_75t_SL
CTS_BALANCE_TOLERANCE   = 10
CTS_SRAM_BUFFER         = BUFx8_ASAP7_75t_L
CTS_SRAM_LEAD_PS        = 80
CTS_SRAM_LEAD_MIDDLE_PS = 60
CTS_SRAM_TRIM_BUFFERS   = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Clock nets are routed on M6 and M7 alone, and estimated on them
CTS_CLOCK_LAYERS        = M6-M7
CTS_WIRE_LAYER          = M6
CTS_ROOT_BUFFER         = BUFx12_ASAP7_75t_L
CTS_BUFFERS             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_HOOKS               = flow/cts_top.tcl flow/slew_limit_top.tcl
CTS_SETUP_MARGIN        = 10
CTS_HOLD_MARGIN         = 5
# Hold repair stops at 8% of the instances, so that a tree that goes wrong
# (over 6,000 misses in R11) cannot fill the strip with buffers; the
# specification's hold-buffer budget is 8% of the cell area
CTS_HOLD_BUFFER_PERCENT = 8
# Hold on the sign-off modes' own budgets, the shift clocks' among them,
# which the flow's constraints do not hold (R21: -24.8 ps at FF over 819
# endpoints in shift mode), each mode at the fast corner alone
# (flow/hold_mode.tcl); bist times as func and capture as shift
CTS_HOLD_MODES          = func shift
CTS_HOLD_MODES_CORNER   = fast
CTS_HOLD_MODES_MARGIN   = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_ADJUSTMENTS  = M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.20 M7 0.20
ROUTE_SETUP_MARGIN = 5
ROUTE_HOLD_MARGIN  = 5
# The ECO routes every wire again, so the routing stage's wires serve only
# its extraction: R32's router was down to one violation after its 16th
# pass and spent 40 of its 95 minutes on the passes after it
ROUTE_ITERATIONS   = 20
ROUTE_MAX_OVERFLOW = 0
ROUTE_SLEW_MARGIN  = 20
ROUTE_CAP_MARGIN   = 20
ROUTE_HOOKS        = flow/cts_balance.tcl flow/slew_limit_top.tcl flow/route_top.tcl

# ------------------------------------------------------------------------------
# Timing repair on the routed database
# ------------------------------------------------------------------------------

# As the tile's, with the ports buffered at placement already, and hold
# under each sign-off mode's budgets at the fast corner alone. The hold
# margin is 8 ps: with 5, the reroute of every wire left 9 endpoints of the
# egress copy at -1.0 ps at FF (R23). The setup margin is 20 ps: the hold
# sessions see the fast corner alone, and with 10 the reroute after them left
# two ingress-to-scheduler endpoints at -1.6 ps at SS (R33)
ECO_SETUP_MARGIN  = 20
ECO_ROUTE_ITERATIONS = 64
ECO_HOLD_MARGIN   = 8
# The slew margin is 30%: the reroute of every wire after the ECO's repairs
# gave the ingress net _02970_ (an SDFHx1 across 77 um) 22.4 fF of wire for
# the 17.2 fF of the route stage, and its far pin 319.9 ps at SS for 247.1
# (R28), which a margin of 20% (256 ps) had let stand; R29's reroute gave
# 320.4 ps against sign-off's 320
ECO_SLEW_MARGIN   = 30
ECO_HOLD_CORNER   = fast
ECO_HOLD_MODES    = func shift
ECO_BUFFER_PORTS  = 0
# The tree stage's limit of 8% of the instances stopped the ECO's hold round
# in func at FF after 3,725 buffers with -14.3 ps left (R25: the tile views
# with the tile's own derates ask about 10 ps more at each port register)
ECO_HOLD_BUFFER_PERCENT = 16
# With ECO_HOLD_DELAY_CELLS = 1, hold buffers in the ECO's hold sessions
# after the first are the kit's HB4xp67 delay cells, which the platform's
# *xp* bars: about 35 ps at FF for 0.102 um2, against 12 ps for BUFx2's
# 0.073 um2 (the kit's fast Liberty at 10 ps input transition and 1.44 fF).
# With BUFx2, R28's ECO took 6,900 buffers for 2,410 endpoints in func at
# FF and func's hold buffers came to 11.0% of cell area against the
# specification's 8%; with the delay cell, 2,411 for the same endpoints
# and 6.87% (R29, on R28's routed top, 8 threads). The other buffers are
# barred there, so that the hold repair takes the delay cell; every other
# *xp* cell stays barred. R29's sign-off passed slack and failed slew by
# 0.4 ps at the ingress pin that the slew margin above now covers.
ECO_HOLD_DELAY_CELLS ?= 1
ECO_HOLD_DONT_USE = $(if $(filter 1,$(ECO_HOLD_DELAY_CELLS)),*x1p*_ASAP7* *xp33* *xp25* *xp5* *xp2_* *xp75* *31xp67* \
	INVxp67* NAND2xp67* NOR2xp67* HB1xp67* HB2xp67* HB3xp67* HB4xp67_ASAP7_75t_SL BUF* SDF* ICG* DFFHQx4* DFFLQx4*)

# Clocks on the extracted wires after the first repair session
# (flow/eco_clocks.tcl): the clk pin's buffer, the pair reset strings spread,
# a buffer at each tile's rst_n pin, and every tap and pair to one mean at
# SS. A pair's tile registers count as its clock pins plus the tile's mean
# insertion in place: R22's flat clock-trees check read the pair means 21.9
# ps (SS) and 7.6 ps (FF) under the tile pins' arrival in this session plus
# the tile's own mean (240.1 and 143.3 ps alone, whose clock pin has a slow
# driving cell), the same for all four pairs within 0.4 ps.
ECO_CLOCKS             = 1
ECO_TILE_RESET_BUFFER  = BUFx6f_ASAP7_75t_L
ECO_RESET_REACH_UM     = 150
ECO_TILE_CLOCK_MEAN_PS = slow 218.2 fast 135.7
ECO_SRAM_BUFFERS       = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

# The final stage reads the ECO's database (R22: the ECO routed the top
# again with 0 violations after its hold rounds)
FINAL_SOURCE     = eco
# Each SRAM clock leaf in the flavour (of FINAL_SRAM_TRIM_FLAVOURS) whose
# leads miss the window's middle least at SS and FF on the routed database,
# keeping FINAL_SRAM_TRIM_HOLD_PS of hold slack at the SRAM's inputs
# (flow/sram_trim.tcl): the reroute of every wire after the ECO's clock
# session moved u_line5's lead from 75.2 to 95.2 ps at SS in R34
FINAL_SRAM_TRIM          = 1
FINAL_SRAM_TRIM_FLAVOURS = L R SL
FINAL_SRAM_TRIM_HOLD_PS  = 10
# Each endpoint under FINAL_HOLD_TRIM_PS of hold slack on the routed,
# extracted database takes slower flavours on its path, keeping the worst
# setup slack at FINAL_HOLD_TRIM_SETUP_PS or where it was (flow/hold_trim.tcl):
# the ECO's reroute took three egress scan links from +8.1 to -5.5 ps at FF
# in R36
FINAL_HOLD_TRIM          = 1
FINAL_HOLD_TRIM_PS       = 4
FINAL_HOLD_TRIM_SETUP_PS = 15
FINAL_FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
FINAL_RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
GDS_MACRO_LEFS   = $(SRAM_LEF) $(FLOORPLAN_TILE_LEF)
GDS_MACRO_FILES  = $(FLOORPLAN_TILE_GDS)
GDS_ALLOW_EMPTY  = fakeregfile.*
