# ==============================================================================
# Makefile : implementation flow of the stage tile and the top
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 4
PYTHON_EXE  ?= python3
FLOW_HOME   ?= /opt/orfs/flow
YOSYS       ?= yosys
OPENROAD    ?= openroad
export NUM_THREADS FLOW_HOME PYTHON_EXE

LEVELS := phv_stage phv_top
STAGES := synth floorplan pdn place cts route eco final gds

.PHONY: all clean abstract check run handoff FORCE $(STAGES)

ifeq ($(LEVEL),)

# ------------------------------------------------------------------------------
# Both levels, tile first
# ------------------------------------------------------------------------------

all: place

$(STAGES) abstract check:
	$(MAKE) LEVEL=phv_stage $@
	$(MAKE) LEVEL=phv_top $@

phv_stage-% phv_top-%:
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $*

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# ------------------------------------------------------------------------------
# Verification and continuous integration
# ------------------------------------------------------------------------------

.PHONY: cases bench bench-profiles ci

cases:
	python3 model/generate.py --out tests/cases

bench:
	sh tb/run.sh --check-cases

bench-profiles:
	sh tb/run.sh --profiles 2
	sh tb/run.sh --profiles 4

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# The project's own checks of the final netlists and layouts
# ------------------------------------------------------------------------------

include flow/checks_sim.mk flow/checks_layout.mk

# ------------------------------------------------------------------------------
# Both levels to GDS, then sign-off and the own checks, tile first
# ------------------------------------------------------------------------------

.PHONY: signoff

# The tile's sign-off runs beside the top's flow: the top's detailed route
# peaked at 13.6 GB at 10 threads in R22, the tile's sign-off takes about
# 10 GB. Thread counts are pinned so that a run repeats. The own simulations
# read the flow's final netlists and run beside the top's sign-off; the own
# layout checks read sign-off's netlists and parasitics, so they follow it.
# Each step's end goes to build/signoff_times.txt. A failed tile flow stops
# the run; any other failure is reported at the end. The tile's flow runs
# alone, so it takes 14 of the 15 cores: its route stage gave a database
# identical byte for byte at 14 threads and at 8, in 25 min 52 s against
# 38 min 9 s (R32, on a 2.0 GHz machine; at 8 threads the load stood near
# 7 of the 15 cores).
TILE_THREADS     ?= 14
TOP_THREADS      ?= 12
TILE_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS  ?= 12
SIM_CHECK_THREADS ?= 3
LAYOUT_CHECK_JOBS ?= 8
TIMES := build/signoff_times.txt
stamp = echo "$$(date -u +%FT%TZ) $(1)" >> $(TIMES)

signoff:
	mkdir -p build && : > $(TIMES)
	$(call stamp,start)
	$(MAKE) LEVEL=phv_stage abstract gds NUM_THREADS=$(TILE_THREADS)
	$(call stamp,phv_stage views and GDS done)
	status=0; \
	{ signoff run signoff/phv_stage.toml --record -j $(TILE_SIGNOFF_JOBS) > build/signoff_phv_stage.log 2>&1; \
	  echo $$? > build/signoff_phv_stage.status; $(call stamp,phv_stage sign-off done); } & \
	tile=$$!; \
	$(MAKE) LEVEL=phv_top gds NUM_THREADS=$(TOP_THREADS) || status=1; \
	$(call stamp,phv_top GDS done); \
	wait $$tile; cat build/signoff_phv_stage.log; \
	[ "$$(cat build/signoff_phv_stage.status)" = 0 ] || status=1; \
	{ signoff run signoff/phv_top.toml --record -j $(TOP_SIGNOFF_JOBS) > build/signoff_phv_top.log 2>&1; \
	  echo $$? > build/signoff_phv_top.status; $(call stamp,phv_top sign-off done); } & \
	top=$$!; \
	$(MAKE) -k scan-shift reset-four-state bist-netlist SIM_THREADS=$(SIM_CHECK_THREADS) || status=1; \
	$(call stamp,own simulations done); \
	wait $$top; cat build/signoff_phv_top.log; \
	[ "$$(cat build/signoff_phv_top.status)" = 0 ] || status=1; \
	$(MAKE) -k layout-checks CHECK_JOBS=$(LAYOUT_CHECK_JOBS) || status=1; \
	$(call stamp,own layout checks done); \
	exit $$status

else

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

SETTINGS := flow/platform.mk flow/$(LEVEL).mk
include $(SETTINGS)
FLOW_VARIABLES := $(sort $(shell sed -n 's/^\([A-Za-z][A-Za-z0-9_]*\) *[:?+]*=.*/\1/p' $(SETTINGS)))

STAGE_PREFIXES   := SYNTH FLOORPLAN PDN PLACE ABSTRACT CTS ROUTE ECO FINAL GDS
COMMON_VARIABLES := $(filter-out $(addsuffix _%,$(STAGE_PREFIXES)) SDC SDC_FILES,$(FLOW_VARIABLES))

BUILD_DIR := build/$(LEVEL)
KIT_DIR   := $(BUILD_DIR)/kit
LOG_DIR   := $(BUILD_DIR)/logs

# ------------------------------------------------------------------------------
# Run-time copies of the kit
# ------------------------------------------------------------------------------

VT_TAGS  := $(patsubst %VT,%,$(VT_LIST))
SC_LEFS  := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
kit_libs  = $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),$(KIT_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(CORNER_$(1)),$(group)).lib))
DFF_LIB  := $(KIT_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_$(CORNER_slow)_nldm_220123.lib

LIBS_slow := $(call kit_libs,slow)
LIBS_fast := $(call kit_libs,fast)
LIBS_typ  := $(call kit_libs,typ)

SRAM_LIB_slow := $(KIT_DIR)/$(SRAM_CELL)_slow.lib
SRAM_LIB_fast := $(KIT_DIR)/$(SRAM_CELL)_fast.lib
SRAM_LIB_typ  := $(KIT_DIR)/$(SRAM_CELL)_typ.lib

KIT_FILES := $(foreach corner,$(CORNERS),$(LIBS_$(corner)) $(SRAM_LIB_$(corner)))

$(KIT_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# One timing view serves every corner, so each corner reads a renamed copy
$(KIT_DIR)/$(SRAM_CELL)_%.lib: $(SRAM_LIB)
	@mkdir -p $(@D)
	sed '1s/library *( *$(SRAM_CELL) *)/library($(SRAM_CELL)_$*)/' $< > $@

export LEVEL BUILD_DIR SC_LEFS LIBS_slow LIBS_fast LIBS_typ DFF_LIB
export SRAM_LIB_slow SRAM_LIB_fast SRAM_LIB_typ
export $(FLOW_VARIABLES)
export QT_QPA_PLATFORM = offscreen

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage's manifest holds its settings and the hash of every input file, and
# it is rewritten only when that content changes. Its date then tells make
# whether the stage must run again, and a file touched but unchanged costs
# nothing.
define manifest
	@mkdir -p $(@D)
	@{ $(foreach variable,$(sort $(COMMON_VARIABLES) $(filter $(1)_%,$(FLOW_VARIABLES))),printf '%s=%s\n' '$(variable)' '$($(variable))';) \
	   sha256sum $(sort $(2)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(LEVEL) $(1): inputs changed"; fi
endef

openroad_run = mkdir -p $(LOG_DIR) && \
	$(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(1) 2>&1 | tee $(LOG_DIR)/$(2).log

# Every OpenROAD stage reads the macros' views, so their content is an input of
# each: a tile view written again must place, route and repair the top again,
# even where the floorplan it gives is the same as before
OPENROAD_COMMON := flow/common.tcl $(FLOORPLAN_TILE_LEF) $(FLOORPLAN_TILE_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_INPUTS := $(SYNTH_RTL) $(SYNTH_BLACKBOX_RTL) flow/synth.tcl flow/clock_gate.v flow/clock_mux.v

$(BUILD_DIR)/synth.manifest: FORCE | $(SYNTH_INPUTS)
	$(call manifest,SYNTH,$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.manifest | $(KIT_FILES)
	mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	TMPDIR=/tmp $(YOSYS) -q -c flow/synth.tcl -l $(LOG_DIR)/synth.log > /dev/null

synth: $(BUILD_DIR)/synth.v

# ------------------------------------------------------------------------------
# Floorplan, scan flops and pins
# ------------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v $(OPENROAD_COMMON) flow/scan_swap.tcl $(FLOORPLAN_SCRIPT) $(FLOORPLAN_MACRO_FILES)

$(BUILD_DIR)/floorplan.manifest: FORCE $(BUILD_DIR)/synth.v $(FLOORPLAN_MACRO_FILES)
	$(call manifest,FLOORPLAN,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.manifest | $(KIT_FILES)
	$(call openroad_run,$(FLOORPLAN_SCRIPT),floorplan)

floorplan: $(BUILD_DIR)/floorplan.odb

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

PDN_INPUTS := $(BUILD_DIR)/floorplan.odb $(OPENROAD_COMMON) $(PDN_SCRIPT)

$(BUILD_DIR)/pdn.manifest: FORCE $(BUILD_DIR)/floorplan.odb
	$(call manifest,PDN,$(PDN_INPUTS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.manifest | $(KIT_FILES)
	$(call openroad_run,$(PDN_SCRIPT),pdn)

pdn: $(BUILD_DIR)/pdn.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_INPUTS := $(BUILD_DIR)/pdn.odb $(OPENROAD_COMMON) flow/place.tcl flow/place_repair.tcl flow/scan_stitch.tcl \
	$(PLACE_REGIONS) $(PLACE_HOOKS) $(SDC) $(SDC_FILES)

$(BUILD_DIR)/place.manifest: FORCE $(BUILD_DIR)/pdn.odb | $(SDC)
	$(call manifest,PLACE,$(PLACE_INPUTS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.manifest | $(KIT_FILES)
	$(call openroad_run,flow/place.tcl,place)
	$(call openroad_run,flow/place_repair.tcl,place_repair)

place: $(BUILD_DIR)/place.odb

# ------------------------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------------------------

# The domain balance serves the top only
CTS_INPUTS := $(BUILD_DIR)/place.odb $(OPENROAD_COMMON) flow/cts.tcl $(if $(filter 1,$(CTS_BALANCE_DOMAINS)),flow/cts_balance.tcl) \
	$(if $(CTS_HOLD_MODES),flow/hold_mode.tcl flow/eco_procs.tcl) $(CTS_HOOKS) $(SDC) $(SDC_FILES)

# Hold repair under sign-off modes' constraints, a session for each mode with
# one corner loaded (flow/hold_mode.tcl)
hold_modes = rm -f $(BUILD_DIR)/reports/$(1)_hold_modes.txt && \
	$(foreach mode,$(2),export HOLD_MODE=$(mode) HOLD_MODE_STAGE=$(1) HOLD_MODE_CORNER=$(3) HOLD_MODE_MARGIN=$(4) && \
	$(call openroad_run,flow/hold_mode.tcl,$(1)_hold_$(mode)) && ) true

$(BUILD_DIR)/cts.manifest: FORCE $(BUILD_DIR)/place.odb
	$(call manifest,CTS,$(CTS_INPUTS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.manifest | $(KIT_FILES)
	$(call openroad_run,flow/cts.tcl,cts)
	$(call hold_modes,cts,$(CTS_HOLD_MODES),$(CTS_HOLD_MODES_CORNER),$(CTS_HOLD_MODES_MARGIN))

cts: $(BUILD_DIR)/cts.odb

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_INPUTS := $(BUILD_DIR)/cts.odb $(OPENROAD_COMMON) flow/route.tcl $(ROUTE_HOOKS) $(SDC) $(SDC_FILES)

$(BUILD_DIR)/route.manifest: FORCE $(BUILD_DIR)/cts.odb
	$(call manifest,ROUTE,$(ROUTE_INPUTS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.manifest | $(KIT_FILES)
	$(call openroad_run,flow/route.tcl,route)

route: $(BUILD_DIR)/route.odb

# ------------------------------------------------------------------------------
# Timing repair on the routed database
# ------------------------------------------------------------------------------

# Sessions: repair at every corner; with ECO_CLOCKS = 1, the clocks on the
# extracted wires (flow/eco_clocks.tcl); hold under each mode of ECO_HOLD_MODES at
# ECO_HOLD_CORNER alone (flow/hold_mode.tcl); hold under the flow's
# constraints at that corner, and the detailed route

ECO_INPUTS := $(BUILD_DIR)/route.odb $(OPENROAD_COMMON) flow/eco.tcl flow/eco_procs.tcl flow/eco_hold.tcl \
	$(if $(ECO_HOLD_MODES),flow/hold_mode.tcl) $(if $(filter 1,$(ECO_CLOCKS)),flow/eco_clocks.tcl flow/cts_balance.tcl) \
	$(SDC) $(SDC_FILES)

$(BUILD_DIR)/eco.manifest: FORCE $(BUILD_DIR)/route.odb
	$(call manifest,ECO,$(ECO_INPUTS))

# ECO_HOLD_BUFFER_PERCENT, where a level sets it, replaces the tree stage's
# limit on hold buffers in the ECO's sessions
ECO_BUFFER_LIMIT = export CTS_HOLD_BUFFER_PERCENT=$(or $(ECO_HOLD_BUFFER_PERCENT),$(CTS_HOLD_BUFFER_PERCENT)) &&

# ECO_HOLD_DONT_USE, where a level sets it, replaces DONT_USE in the ECO's
# hold sessions after its first, so that a level can leave its hold buffers
# to the kit's delay cells there
ECO_HOLD_CELLS = $(if $(ECO_HOLD_DONT_USE),export DONT_USE='$(ECO_HOLD_DONT_USE)' &&)

# ECO_ROUTE_ITERATIONS, where a level sets it, replaces ROUTE_ITERATIONS in
# the ECO's detailed route
ECO_ROUTE_LIMIT = $(if $(ECO_ROUTE_ITERATIONS),export ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) &&)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.manifest | $(KIT_FILES)
	$(ECO_BUFFER_LIMIT) $(call openroad_run,flow/eco.tcl,eco)
	$(if $(filter 1,$(ECO_CLOCKS)),$(call openroad_run,flow/eco_clocks.tcl,eco_clocks))
	$(ECO_BUFFER_LIMIT) $(ECO_HOLD_CELLS) $(call hold_modes,eco_repair,$(ECO_HOLD_MODES),$(ECO_HOLD_CORNER),$(ECO_HOLD_MARGIN))
	$(ECO_BUFFER_LIMIT) $(ECO_HOLD_CELLS) $(ECO_ROUTE_LIMIT) $(call openroad_run,flow/eco_hold.tcl,eco_hold)

eco: $(BUILD_DIR)/eco.odb

# ------------------------------------------------------------------------------
# Fill, final database, netlist and DEF
# ------------------------------------------------------------------------------

# With FINAL_SRAM_TRIM = 1, the SRAM clock leaves first take the threshold
# flavour that centres their lead on the routed database
# (flow/sram_trim.tcl, which saves eco_trim); with FINAL_HOLD_TRIM = 1, the
# paths still under the hold margin there take slower flavours
# (flow/hold_trim.tcl, which saves eco_hold_trim). The final stage reads the
# last database saved.
FINAL_TRIM_SOURCE = $(if $(filter 1,$(FINAL_SRAM_TRIM)),eco_trim,$(FINAL_SOURCE))
FINAL_LAST_SOURCE = $(if $(filter 1,$(FINAL_HOLD_TRIM)),eco_hold_trim,$(FINAL_TRIM_SOURCE))
FINAL_INPUTS := $(BUILD_DIR)/$(FINAL_SOURCE).odb $(OPENROAD_COMMON) flow/final.tcl \
	$(if $(filter 1,$(FINAL_SRAM_TRIM)),flow/sram_trim.tcl flow/cts_balance.tcl) \
	$(if $(filter 1,$(FINAL_SRAM_TRIM) $(FINAL_HOLD_TRIM)),flow/trim_procs.tcl) \
	$(if $(filter 1,$(FINAL_HOLD_TRIM)),flow/hold_trim.tcl) $(SDC) $(SDC_FILES)

$(BUILD_DIR)/final.manifest: FORCE $(BUILD_DIR)/$(FINAL_SOURCE).odb
	$(call manifest,FINAL,$(FINAL_INPUTS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.manifest | $(KIT_FILES)
	$(if $(filter 1,$(FINAL_SRAM_TRIM)),$(call openroad_run,flow/sram_trim.tcl,sram_trim))
	$(if $(filter 1,$(FINAL_HOLD_TRIM)),export FINAL_SOURCE=$(FINAL_TRIM_SOURCE) && $(call openroad_run,flow/hold_trim.tcl,hold_trim))
	export FINAL_SOURCE=$(FINAL_LAST_SOURCE) && $(call openroad_run,flow/final.tcl,final)

final: $(BUILD_DIR)/final.odb

# ------------------------------------------------------------------------------
# GDS: the DEF streamed with the cells' layouts by the flow's KLayout script
# ------------------------------------------------------------------------------

GDS_CELLS  := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_INPUTS := $(BUILD_DIR)/final.odb $(GDS_CELLS) $(GDS_MACRO_FILES)

# A level with hardened blocks is merged by flow/gds_merge.py, which keeps
# each block drawn as in its own GDS; the flow's def2stream merges cells of
# one name, and drew the tile's vias and cells over the top's
ifneq ($(GDS_MACRO_FILES),)
GDS_INPUTS += flow/gds_merge.py
GDS_MERGE   = -rd cell_files="$(GDS_CELLS)" -rd macro_files="$(GDS_MACRO_FILES)" -r flow/gds_merge.py
else
GDS_MERGE   = -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
endif

$(BUILD_DIR)/gds.manifest: FORCE $(BUILD_DIR)/final.odb $(GDS_MACRO_FILES)
	$(call manifest,GDS,$(GDS_INPUTS))

# KLayout also reads every LEF beside the DEF, so the DEF is streamed from a
# folder of its own
GDS_DIR := $(BUILD_DIR)/gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.manifest
	mkdir -p $(GDS_DIR)
	cp $(BUILD_DIR)/final.def $(GDS_DIR)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(GDS_DIR)/klayout.lyt \
	    --lef-files $(TECH_LEF) $(SC_LEFS) $(GDS_MACRO_LEFS) --reference-dir $(GDS_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(GDS_DIR)/final.def -rd out_file=$@ -rd tech_file=$(GDS_DIR)/klayout.lyt \
	    $(GDS_MERGE) 2>&1 | tee $(LOG_DIR)/gds.log
	! grep -q '^\[ERROR\]' $(LOG_DIR)/gds.log

gds: $(BUILD_DIR)/final.gds

# ------------------------------------------------------------------------------
# Abstract views of the tile for the top
# ------------------------------------------------------------------------------

ABSTRACT_INPUTS := $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb $(OPENROAD_COMMON) flow/abstract.tcl $(ABSTRACT_SDC) $(SDC_FILES) $(ABSTRACT_TRANSITIONS)

$(BUILD_DIR)/abstract.manifest: FORCE $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb | $(ABSTRACT_SDC)
	$(call manifest,ABSTRACT,$(ABSTRACT_INPUTS))

# One session a corner, the first also writes the LEF
ABSTRACT_KIT_FILES = $(foreach corner,$(ABSTRACT_CORNERS),$(LIBS_$(corner)) $(SRAM_LIB_$(corner)))

$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/abstract.manifest | $(KIT_FILES) $(ABSTRACT_KIT_FILES)
	$(foreach corner,$(ABSTRACT_CORNERS),export ABSTRACT_CORNER=$(corner) && $(call openroad_run,flow/abstract.tcl,abstract_$(corner)) && ) true

abstract: $(BUILD_DIR)/$(LEVEL).lef

# The top reads the tile's views, which a make of the tile level keeps current.
# That make must not see this level's settings in its environment.
ifneq ($(FLOORPLAN_TILE_LEF),)
$(FLOORPLAN_TILE_LEF) $(FLOORPLAN_TILE_LIBS) $(FLOORPLAN_TILE_NOTCH) $(FLOORPLAN_TILE_GDS) &: FORCE
	env $(addprefix -u ,$(FLOW_VARIABLES)) $(MAKE) LEVEL=phv_stage abstract gds
endif

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

CHECK_STAGE ?= place

check: $(BUILD_DIR)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Any script in the level's settings, for views and checks
# ------------------------------------------------------------------------------

run:
	$(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(SCRIPT)

endif

include flow/handoff.mk

FORCE:
