# Turinia-DPTRG: lane partition and top, Yosys and OpenROAD

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 8
export PLATFORM_DIR SRAM_DIR THREADS FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) -exit
# Sign-off uses as many cores as the flow, so that its runs repeat and leave room beside it.
SIGNOFF := signoff run -j $(THREADS)

LANE_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/lane/*.v))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.v))
FLOW_COMMON := flow/load.tcl flow/scan.tcl flow/domains.tcl

# Lane partition
build/lane/%: export LEVEL := lane
build/lane/%: export DESIGN := dptrg_lane
build/lane/%: export BUILD := build/lane
build/lane/%: export RTL := $(LANE_RTL)
build/lane/%: export SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist
build/lane/%: export BLOCKS :=
build/lane/%: export BLOCK_GDS :=
build/lane/%: export BLOCK_MODULES :=
build/lane/%: export TOP_ROUTING_LAYER := Metal5
build/lane/%: export PLACE_DENSITY := 0.60
build/lane/%: export SCAN_CHAINS := clk_lane {0 1} clk_core {2 3 4 5}
build/lane/%: export ABSTRACT_SOURCE := place
build/lane/%: export ROUTE_ITERATIONS := 64
build/lane/%: export ANTENNA_ROUNDS := 3
build/lane/%: export ROUTE_REPAIR := global_routing
# Repair on extracted parasitics in full: with the scaled estimates below, a hold-only repair left -0.764 ns of
# setup on clk_core and -0.056 ns of hold (run lane-routed-fifth), which the full repair closed
build/lane/%: export FINISH_REPAIR := extracted
# A resizing round on the finished database, which adds no net (flow/eco.tcl): on the database of run
# lane-routed-seventh it met setup and the antenna rule, which the finish stage's repair had missed (run
# lane-trial-eco)
build/lane/%: export FINISH_ECO := sizing
# The nets that these repairs touch are routed again after a fresh global route of the whole lane
# (flow/eco_route.tcl).
build/lane/%: export FINISH_REROUTE := full
# Clock tree: a buffer every so many um along long clock wires (flow/cts.tcl)
build/lane/%: export CTS_BUFFER_DISTANCE := 100
# The top's partition clock delay does not apply here. It is set empty, because make gives a prerequisite the
# target-specific settings of the target that needs it: without this, the lane's clock-tree stamp took the top's
# value whenever the top's stages asked for the lane, and the whole lane was built again.
build/lane/%: export LANE_CORE_CLOCK_DELAY :=
# Slow-corner wire capacitance estimates against sign-off's extraction (flow/load.tcl): the nets that cross the
# macro band extract 1.37 to 1.44 times their estimate (run lane-full-first)
build/lane/%: export ESTIMATE_CAP_SCALE := 1.40
build/lane/%: export PLACE_MAX_DENSITY :=
build/lane/%: export CTS_TREE_BUFFER :=
build/lane/%: export CTS_LEAF_BUFFER :=
build/lane/%: export ROUTE_START := scan_hold
# The lane's estimates keep ESTIMATE_CAP_SCALE at its routing stage. Left unset here, the top's value reached the
# lane's routing-stage stamp whenever the top's own checks asked for the lane (run top-full-fourth).
build/lane/%: export ROUTE_CAP_SCALE :=
# One resizing ECO round; the top's second round does not apply.
build/lane/%: export ECO_ROUNDS :=

# Top
# The deskew macro's view is read too, because elaboration checks the partition's RTL behind its black box.
build/top/%: export LEVEL := top
build/top/%: export DESIGN := dptrg_top
build/top/%: export BUILD := build/top
build/top/%: export RTL := $(TOP_RTL)
build/top/%: export SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
build/top/%: export BLOCKS := build/views/lane/dptrg_lane
build/top/%: export BLOCK_GDS := build/views/lane/dptrg_lane.gds
build/top/%: export BLOCK_MODULES := dptrg_lane
build/top/%: export TOP_ROUTING_LAYER := TopMetal1
# Global placement's target density and its cap (flow/place.tcl). Timing-driven placement raises its own target
# by about 0.05 before the routability passes, and each pass inflates cells in congested bins up to the cap. With
# 0.62 and 0.66 the repaired RTL's top began its routability passes at 0.667, above the cap, so the first pass was
# reverted and none inflated a cell; the global route gave 2,838 overflows, and 5,817 after the trees, in the
# centre region (run rtl-repairs-first). At 0.55 with a cap of 0.72 the passes ran and the same netlist gave 786
# overflows at the global route (+0.097 ns after repair, against -0.080 ns) and 2,420 after the trees (run
# rtl-repairs-layout, placement trials).
build/top/%: export PLACE_DENSITY := 0.55
build/top/%: export SCAN_CHAINS := clk_core {24 25 26 27 28 29 30 31 32 33}
# With the floorplan, density cap and repair on the global route after the trees, the top's detailed routing
# converges: 38,491 violations after the first round, 429 after the fourth and none after the 22nd, in 50 minutes
# at eight threads, and the first antenna round took the antenna nets from 318 to 15 (run top-trial-route). The
# top routes to the router's end and has the lane's antenna rounds.
build/top/%: export ROUTE_ITERATIONS := 64
build/top/%: export ANTENNA_ROUNDS := 3
# Full repair on the routing stage's own global route, which detours again some of the nets that the tree_groute
# stage repaired (flow/route.tcl)
build/top/%: export ROUTE_REPAIR := full
# No repair in the finish stage: on extracted parasitics the repair has none for the nets it creates and sizes their
# buffers for no wire, which took the routed top from -1.916 ns to -2.648 ns with a fresh global reroute (run
# top-trial-route-repair) and to -4.781 ns with an incremental one (run top-trial-finish-incremental). The resizing
# ECO round adds no net: with the global router started incrementally before it (its session had stopped in
# GlobalRouter::addDirtyNet without), it took the same top from -1.916 to -0.740 ns (run top-trial-eco).
build/top/%: export FINISH_REPAIR := none
build/top/%: export FINISH_ECO := sizing
# The nets that the ECO round touches are routed incrementally, every other net keeping its route
# (flow/eco_route.tcl).
build/top/%: export FINISH_REROUTE := incremental
# The top's first ECO round adds buffers (flow/top_eco.tcl), whose nets it can only size as bare pins; later rounds
# repair and resize on the previous round's extraction (flow/eco.tcl). On run top-full-fifth's database a third
# round took setup from -0.184 to -0.126 ns and met slew (run top-trial-eco-round-three).
build/top/%: export ECO_ROUNDS := 3
build/top/%: export ESTIMATE_CAP_SCALE := 1.00
# The routing stage's repair, the last before detailed routing, scales the top's slow-corner estimates as the
# lane's are scaled (flow/route.tcl): on the final database of run top-full-third, nets of 0.05 to 0.2 pF by
# placement estimate had a median of 1.37 to 1.40 times that capacitance once extracted, and the repair on unscaled
# estimates left that stage at -0.438 ns before detailed routing and -1.606 ns after it.
build/top/%: export ROUTE_CAP_SCALE := 1.40
# Extra clock delay at the partitions' clk_core pins, in ns at the slow corner (flow/top_cts.tcl)
build/top/%: export LANE_CORE_CLOCK_DELAY := 0.45
build/top/%: export CTS_BUFFER_DISTANCE := 100
# Cap on global placement's own density target (flow/place.tcl), with PLACE_DENSITY above
build/top/%: export PLACE_MAX_DENSITY := 0.72
# Clock tree buffers of branches and leaves (flow/cts.tcl)
build/top/%: export CTS_TREE_BUFFER := sg13g2_buf_8
build/top/%: export CTS_LEAF_BUFFER := sg13g2_buf_4
# The top is globally routed and repaired once more on its built trees before routing (flow/groute.tcl).
build/top/%: export ROUTE_START := tree_groute

# Stage runner: log, run time, and the log's tail on a failure
define run_stage
@mkdir -p $(@D)
@echo "$(DESIGN): $(1)"
@start=$$(date +%s); \
if $(2) > $(@D)/$(1).log 2>&1; then \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(@D)/times.txt; \
else \
  tail -n 30 $(@D)/$(1).log; exit 1; \
fi
endef

# Stage inputs and settings
# A stage is redone when the content of its inputs changes, not their dates, because a fresh checkout gets new
# dates while a cached build/ may be reused. Each stage depends on a stamp that holds the sha256 of its sources,
# scripts and settings, and the stamp is rewritten only when that changes. Stages still follow the dates of the
# stages before them, which are all made here.
inputs_synth = $(RTL) flow/synth.tcl
settings_synth = DESIGN SRAMS BLOCK_MODULES
inputs_floorplan = flow/floorplan.tcl flow/$(LEVEL)_floorplan.tcl $(wildcard flow/$(LEVEL)_partition_pins.tcl) constraints/$(DESIGN).func.sdc $(FLOW_COMMON)
settings_floorplan = LEVEL DESIGN SRAMS BLOCKS
inputs_pdn = flow/pdn.tcl flow/$(LEVEL)_pdn.tcl $(wildcard flow/$(LEVEL)_partition_pins.tcl) flow/load.tcl constraints/$(DESIGN).func.sdc
settings_pdn = LEVEL SRAMS BLOCKS
inputs_place = flow/place.tcl flow/$(LEVEL)_place.tcl $(wildcard flow/$(LEVEL)_band.tcl) constraints/$(DESIGN).func.sdc $(FLOW_COMMON)
settings_place = TOP_ROUTING_LAYER PLACE_DENSITY PLACE_MAX_DENSITY SCAN_CHAINS ESTIMATE_CAP_SCALE
inputs_groute = flow/groute.tcl $(wildcard flow/$(LEVEL)_groute.tcl) flow/routing.tcl flow/load.tcl constraints/$(DESIGN).func.sdc
settings_groute = LEVEL TOP_ROUTING_LAYER ESTIMATE_CAP_SCALE
inputs_tree_groute = $(inputs_groute) $(wildcard flow/$(LEVEL)_tree_groute.tcl flow/$(LEVEL)_guides.tcl flow/$(LEVEL)_repair.tcl)
settings_tree_groute = $(settings_groute)
inputs_image = flow/image.tcl flow/load.tcl flow/layout_image.py flow/drop_map.py
settings_image = SRAMS BLOCKS BLOCK_MODULES
inputs_check = flow/check_floorplan.tcl $(wildcard flow/$(LEVEL)_partition_pins.tcl) flow/load.tcl flow/domains.tcl signoff/$(DESIGN).limits.toml
settings_check = LEVEL TOP_ROUTING_LAYER SCAN_CHAINS
inputs_abstract = flow/abstract.tcl flow/partition_lef.tcl flow/load.tcl constraints/$(DESIGN).func.sdc
settings_abstract = ABSTRACT_SOURCE
inputs_cts = flow/cts.tcl $(wildcard flow/$(LEVEL)_cts.tcl flow/$(LEVEL)_band.tcl flow/$(LEVEL)_clock_gates.tcl) flow/scan_reorder.tcl $(FLOW_COMMON) constraints/$(DESIGN).func.sdc
settings_cts = TOP_ROUTING_LAYER ESTIMATE_CAP_SCALE LANE_CORE_CLOCK_DELAY CTS_BUFFER_DISTANCE CTS_TREE_BUFFER CTS_LEAF_BUFFER SCAN_CHAINS
inputs_scan_hold = flow/scan_hold.tcl flow/load.tcl constraints/$(DESIGN).shift.sdc
settings_scan_hold = ESTIMATE_CAP_SCALE
inputs_route = flow/route.tcl $(wildcard flow/$(LEVEL)_route.tcl flow/$(LEVEL)_guides.tcl flow/$(LEVEL)_repair.tcl flow/$(LEVEL)_detailed.tcl) flow/routing.tcl flow/routed.tcl flow/load.tcl constraints/$(DESIGN).func.sdc
settings_route = TOP_ROUTING_LAYER ROUTE_ITERATIONS ROUTE_REPAIR ANTENNA_ROUNDS ESTIMATE_CAP_SCALE ROUTE_START ROUTE_CAP_SCALE
inputs_finish = flow/finish.tcl flow/eco.tcl $(wildcard flow/$(LEVEL)_eco.tcl flow/$(LEVEL)_clock_gates.tcl flow/$(LEVEL)_detailed.tcl flow/$(LEVEL)_final_eco.tcl) flow/eco_place.tcl flow/eco_route.tcl flow/routing.tcl flow/routed.tcl flow/load.tcl constraints/$(DESIGN).func.sdc
settings_finish = SRAMS FINISH_REPAIR FINISH_ECO FINISH_REROUTE ROUTE_ITERATIONS ANTENNA_ROUNDS ESTIMATE_CAP_SCALE ECO_ROUNDS
inputs_finish_abstract = flow/finish_abstract.tcl flow/partition_lef.tcl flow/load.tcl constraints/$(DESIGN).func.sdc
settings_finish_abstract =

build/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_$(notdir $*)); $(foreach name,$(settings_$(notdir $*)),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Stages
build/%/synth.v: build/%/synth.stamp
	$(call run_stage,synth,$(YOSYS) -l $(@D)/synth.yosys.log -c flow/synth.tcl)

build/top/floorplan.odb: build/views/lane/dptrg_lane.lef build/views/lane/dptrg_lane.slow.lib \
  build/views/lane/dptrg_lane.typ.lib build/views/lane/dptrg_lane.fast.lib
build/%/floorplan.odb: build/%/synth.v build/%/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

build/%/pdn.odb: build/%/floorplan.odb build/%/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

build/%/place.odb: build/%/pdn.odb build/%/place.stamp
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# The congestion map is taken from the router's session, so global routing runs in the GUI, off screen.
build/%/groute.odb: build/%/place.odb build/%/groute.stamp
	$(call run_stage,groute,$(OPENROAD_GUI) $(or $(wildcard flow/$*_groute.tcl),flow/groute.tcl))

# Pictures: cells by unit at placement, the router's congestion at global route, and wires by layer when routed
build/%/place.png: build/%/place.odb build/%/image.stamp
	$(call run_stage,image,IMAGE_STAGE=place $(OPENROAD) flow/image.tcl)

build/%/groute.png: build/%/groute.odb build/%/image.stamp
	$(call run_stage,image_groute,IMAGE_STAGE=groute $(OPENROAD) flow/image.tcl)

build/%/final.png: build/%/final.odb build/%/final.def build/%/image.stamp
	$(call run_stage,image_final,IMAGE_STAGE=final $(OPENROAD) flow/image.tcl)

build/%/floorplan_check.txt: build/%/place.odb build/%/check.stamp
	$(call run_stage,floorplan_check,CHECK_STAGE=place $(OPENROAD) flow/check_floorplan.tcl)
	@cp $(@D)/floorplan_check.log $@

build/%/cts.odb: build/%/groute.odb build/%/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

build/%/scan_hold.odb: build/%/cts.odb build/%/scan_hold.stamp
	$(call run_stage,scan_hold,$(OPENROAD) flow/scan_hold.tcl)

# Global routing again on the built trees, with repair: the top only
build/%/tree_groute.odb: build/%/scan_hold.odb build/%/tree_groute.stamp
	$(call run_stage,tree_groute,GROUTE_STAGE=tree_groute $(OPENROAD_GUI) $(firstword $(wildcard flow/$*_tree_groute.tcl flow/$*_groute.tcl) flow/groute.tcl))

build/top/route.odb: build/top/tree_groute.odb
build/%/route.odb: build/%/scan_hold.odb build/%/route.stamp
	$(call run_stage,route,$(OPENROAD) $(firstword $(wildcard flow/$*_route.tcl) flow/route.tcl))

build/%/final.odb: build/%/route.odb build/%/finish.stamp
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)
	$(if $(wildcard flow/$*_final_eco.tcl),$(call run_stage,final_eco,$(OPENROAD) flow/$*_final_eco.tcl))
build/%/final.def build/%/final.v build/%/final.slow.spef build/%/final.typ.spef build/%/final.fast.spef: build/%/final.odb ;

# Layout
# KLayout reads the DEF with the LEFs named in its technology file, relative to the DEF's folder, and takes the
# cells', macros' and partitions' layouts from the kit and the partition's own GDS. The SRAM layouts hold a few
# empty bit-cell views, which are allowed.
build/%/final.lyt: build/%/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef) $(foreach block,$(BLOCKS),$(block).lef) \
	  --reference-dir $(@D) --map-files $(PLATFORM_DIR)/sg13g2.map

build/top/final.gds: build/views/lane/dptrg_lane.gds
build/%/final.gds: build/%/final.def build/%/final.lyt
	$(call run_stage,gds,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds) $(BLOCK_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/final.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py)

# Abstract of a routed level, one corner per session, with the LEF, both netlists and the pin order
build/lane/routed/dptrg_lane.%.lib: build/lane/final.odb build/lane/finish_abstract.stamp
	$(call run_stage,abstract_$*,CORNER=$* $(OPENROAD) flow/finish_abstract.tcl)
build/lane/routed/dptrg_lane.lef build/lane/routed/dptrg_lane.pins.csv build/lane/routed/dptrg_lane.v \
  build/lane/routed/dptrg_lane.pg.v: build/lane/routed/dptrg_lane.slow.lib ;

build/top/routed/dptrg_top.%.lib: build/top/final.odb build/top/finish_abstract.stamp
	$(call run_stage,abstract_$*,CORNER=$* $(OPENROAD) flow/finish_abstract.tcl)
build/top/routed/dptrg_top.lef build/top/routed/dptrg_top.pins.csv build/top/routed/dptrg_top.v \
  build/top/routed/dptrg_top.pg.v: build/top/routed/dptrg_top.slow.lib ;

# Constraints of a routed level for each mode and corner (MODE.CORNER), with sign-off's port budgets written out
# as figures. Each file is checked in plain OpenSTA on the netlist and parasitics views against the source
# constraints, read on the routed database as sign-off reads them, and a file that fails the check is deleted.
inputs_view_sdc = flow/view_sdc.tcl flow/check_view_sdc.tcl flow/sta_read.tcl flow/port_timing.tcl flow/load.tcl \
  constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc /opt/signoff/sdc.tcl
settings_view_sdc = BLOCKS
VIEW_STA := sta -no_init -no_splash -threads $(THREADS) -exit
view_sdc_settings = VIEW_MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*))

build/lane/routed/dptrg_lane.%.sdc: build/lane/final.odb build/lane/routed/dptrg_lane.v build/lane/view_sdc.stamp
	$(call run_stage,sdc_$*,$(view_sdc_settings) $(OPENROAD) flow/view_sdc.tcl)
	$(call run_stage,sdc_check_$*,$(view_sdc_settings) $(VIEW_STA) flow/check_view_sdc.tcl)

build/top/routed/dptrg_top.%.sdc: build/top/final.odb build/top/routed/dptrg_top.v build/top/view_sdc.stamp
	$(call run_stage,sdc_$*,$(view_sdc_settings) $(OPENROAD) flow/view_sdc.tcl)
	$(call run_stage,sdc_check_$*,$(view_sdc_settings) $(VIEW_STA) flow/check_view_sdc.tcl)

# Supply taps of the top, for its sign-off configuration's [power] sources
build/top/power_taps.toml: build/top/pdn.odb flow/power_taps.tcl
	$(call run_stage,power_taps,$(OPENROAD) flow/power_taps.tcl)

top-power-taps: build/top/power_taps.toml
	@cat $<

# Hand-off views of a level
# GDS, LEF, Liberty and parasitics for each corner, the netlists without and with supply pins, constraints for
# each mode and corner and the pin order, under build/views/LEVEL with the design's name.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# Each view as NAME:SOURCE
view_sources = $(2).gds:build/$(1)/final.gds \
  $(foreach name,lef pins.csv v pg.v,$(2).$(name):build/$(1)/routed/$(2).$(name)) \
  $(foreach corner,$(VIEW_CORNERS),$(2).$(corner).lib:build/$(1)/routed/$(2).$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(2).$(corner).spef:build/$(1)/final.$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(2).$(mode).$(corner).sdc:build/$(1)/routed/$(2).$(mode).$(corner).sdc))
view_name = $(firstword $(subst :, ,$(1)))
view_source = $(lastword $(subst :, ,$(1)))

# One view: level, name and source
# The top is built from the partition's views and follows their dates, so a view is rewritten only when its
# content changes. A marker under build/LEVEL/views records each comparison, so that a second make runs nothing.
# A missing view is copied again.
define view
build/views/$(1)/$(2): build/$(1)/views/$(2).checked ;
build/$(1)/views/$(2).checked: $(3) $(if $(wildcard build/views/$(1)/$(2)),,FORCE)
	@mkdir -p $$(@D) build/views/$(1)
	@cmp -s $$< build/views/$(1)/$(2) || { cp $$< build/views/$(1)/$(2) && echo "build/views/$(1)/$(2) written"; }
	@touch $$@
endef

define level_views
$(1)-views: $(foreach entry,$(call view_sources,$(1),$(2)),build/views/$(1)/$(call view_name,$(entry)))
$(foreach entry,$(call view_sources,$(1),$(2)),\
  $(eval $(call view,$(1),$(call view_name,$(entry)),$(call view_source,$(entry)))))
endef
$(eval $(call level_views,lane,dptrg_lane))
$(eval $(call level_views,top,dptrg_top))

# Abstract of the placed partition, one corner per session
build/lane/dptrg_lane.%.lib: build/lane/place.odb build/lane/abstract.stamp
	$(call run_stage,abstract_$*,CORNER=$* $(OPENROAD) flow/abstract.tcl)
build/lane/dptrg_lane.lef: build/lane/dptrg_lane.slow.lib

# Targets per level and stage
lane-synth: build/lane/synth.v
lane-floorplan: build/lane/floorplan.odb
lane-pdn: build/lane/pdn.odb
lane-place: build/lane/place.odb
lane-groute: build/lane/groute.odb
top-synth: build/top/synth.v
top-floorplan: build/top/floorplan.odb
top-pdn: build/top/pdn.odb
top-place: build/top/place.odb
top-groute: build/top/groute.odb
lane-abstract: build/lane/dptrg_lane.lef build/lane/dptrg_lane.typ.lib build/lane/dptrg_lane.fast.lib
lane-image: build/lane/place.png build/lane/groute.png
top-image: build/top/place.png build/top/groute.png
lane-check: build/lane/floorplan_check.txt
top-check: build/top/floorplan_check.txt
lane-cts: build/lane/cts.odb
lane-route: build/lane/route.odb
top-cts: build/top/cts.odb
top-tree-groute: build/top/tree_groute.odb
top-route: build/top/route.odb
top-finish: build/top/final.odb build/top/final.v build/top/final.gds build/top/routed/dptrg_top.lef \
  build/top/routed/dptrg_top.typ.lib build/top/routed/dptrg_top.fast.lib
lane-finish: build/lane/final.odb build/lane/final.v build/lane/final.gds build/lane/routed/dptrg_lane.lef build/lane/routed/dptrg_lane.typ.lib \
  build/lane/routed/dptrg_lane.fast.lib

# Continuous integration
# The lane runs through placement, then its floorplan and scan checks and the early sign-off checks of both levels.
ci-lane: lane-check

ci: ci-lane lane-abstract top-synth check-latency check-xstate
	$(SIGNOFF) signoff/dptrg_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/lane
	$(SIGNOFF) signoff/dptrg_top.toml --only lock,design,bench,coverage,mutants -D lane_views=build/lane --out build/ci/top
	$(SIGNOFF) signoff/dptrg_lane.toml --early build/lane/place.odb --out build/ci/lane_early
	$(SIGNOFF) signoff/dptrg_top.toml --early build/top/synth.v -D lane_views=build/lane --out build/ci/top_early

# Run records: placed and routed layouts, the congestion at global route and after the trees, the drop maps and the
# reports' excerpts (flow/excerpt.sh), each picture under about 300 kB. Every file is named after the run, so make
# records RUN=release-1.2 writes runs/release_1_2_final.png, runs/lane_release_1_2_units.png,
# runs/ir_release_1_2_VDD.png and so on, and runs/excerpts/release-1.2/.
# The layout pictures keep 256 colours without dithering, so that every unit and layer keeps its own colour.
RECORD_NAME = $(subst .,_,$(subst -,_,$(RUN)))

records:
	$(if $(RUN),,$(error make records needs the run's name, as in make records RUN=release-1.2))
	@for level in lane top; do \
	  pictures="place:units groute:congestion final:final"; \
	  name=lane_$(RECORD_NAME); \
	  if [ $$level = top ]; then pictures="$$pictures tree_groute_congestion:tree_congestion"; name=$(RECORD_NAME); fi; \
	  for picture in $$pictures; do \
	    source=build/$$level/$${picture%%:*}.png; \
	    if [ -f $$source ]; then \
	      convert $$source -resize 900x +dither -colors 256 runs/$${name}_$${picture#*:}.png || exit 1; \
	    else \
	      echo "records: no $$source, so no picture of it"; \
	    fi; \
	  done; \
	  for map in build/ir/$${level}_VDD.png build/ir/$${level}_VSS.png; do \
	    if [ -f $$map ]; then \
	      convert $$map -resize 900x -colors 64 runs/ir_$${name}_$${map##*_} || exit 1; \
	    else \
	      echo "records: no $$map, so no drop map (make ir-maps-$$level)"; \
	    fi; \
	  done; \
	done
	sh flow/excerpt.sh build $(RUN)

# Full build and sign-off
# Outside CI, since it takes hours: both levels to GDS with their hand-off views, the project's own checks, each
# listed with its result in build/own_checks.txt, and sign-off in full on the lane, then on the top, each recorded
# in runs/signoff.csv. Every step runs even after a failure, and the target fails if any did.
OWN_CHECKS := check-latency check-xstate lane-check top-check check-scan-lane check-scan-top flat-timing \
  check-clock-skew

# RELEASE=1 signs each level off once more with sign-off's release bars (signoff run --release), after the run that
# writes the record, since the release bars compare the figures with it and may not write it themselves.

signoff: lane-views top-views
	@status=0; : > build/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/own_$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$check $$result (build/own_$$check.log)" | tee -a build/own_checks.txt; \
	done; \
	$(SIGNOFF) signoff/dptrg_lane.toml --record || status=1; \
	$(SIGNOFF) signoff/dptrg_top.toml --record || status=1; \
	if [ -n "$(RELEASE)" ]; then \
	  $(SIGNOFF) signoff/dptrg_lane.toml --release --out build/signoff/release/dptrg_lane || status=1; \
	  $(SIGNOFF) signoff/dptrg_top.toml --release --out build/signoff/release/dptrg_top || status=1; \
	fi; \
	exit $$status

clean-lane:
	rm -rf build/lane

clean-top:
	rm -rf build/top

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-groute lane-abstract
.PHONY: top-synth top-floorplan top-pdn top-place top-groute lane-image top-image lane-check top-check
.PHONY: ci-lane ci records signoff clean-lane clean-top FORCE
.PHONY: lane-cts lane-route lane-finish top-cts top-tree-groute top-route top-finish lane-views top-views top-power-taps
.PRECIOUS: build/%.stamp
# Checkpoints between named stages are kept, so that a later run restarts from the stage that changed.
.SECONDARY:
.DELETE_ON_ERROR:

# Own checks of targets that sign-off does not measure
include mk/checks.mk
include mk/scan.mk
include mk/flat.mk
include mk/ir.mk
