export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# the detailed router's result depends on the thread count, so it is fixed
THREADS := 8
BUILD := build
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_CORNERS := slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C

OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys -q
TIME := /usr/bin/time -f "%e s elapsed, %U s user, %M kB peak"

WRAPPERS := rtl/mrm_pkg.sv rtl/mrm_sram.sv rtl/mrm_clock_gate.sv rtl/mrm_sync.sv rtl/mrm_reset_sync.sv
mrm_lane_RTL := $(WRAPPERS) $(wildcard rtl/lane_*.sv) rtl/mrm_lane.sv
mrm_top_RTL := $(WRAPPERS) $(filter-out $(WRAPPERS),$(wildcard rtl/*.sv))
mrm_lane_SDC := constraints/mrm_lane_func.sdc
mrm_top_SDC := constraints/mrm_top_func.sdc
SDC_PARTS := $(wildcard constraints/*.tcl)
# the top's clock offset to the lanes and its clock regions, read by its tree and global routing stages
mrm_top_CLOCK := flow/clock_balance.tcl flow/clock_regions.tcl

SRAM_VIEWS := $(foreach corner,$(SRAM_CORNERS),$(BUILD)/flow_scratch/lib/$(SRAM)_$(corner).lib)
LANE_VIEWS := $(BUILD)/mrm_lane/views/mrm_lane.lef $(foreach corner,slow fast typ,$(BUILD)/mrm_lane/views/mrm_lane_$(corner).lib)
COMMON = flow/load.tcl flow/settings/$*.tcl $(SRAM_VIEWS)

.PHONY: all place ci-flow FORCE
.SECONDARY:
.PHONY: lane-synth lane-floorplan lane-pdn lane-gpl lane-place lane-views
.PHONY: top-synth top-floorplan top-pdn top-gpl top-place
.PHONY: lane-cts lane-grt top-cts top-grt lane-route top-route lane-eco top-eco lane-final top-final lane-gds top-gds

all: top-gds
place: lane-place top-place
ci-flow: lane-gpl

lane-synth: $(BUILD)/mrm_lane/synth.v
lane-floorplan: $(BUILD)/mrm_lane/floorplan.odb
lane-pdn: $(BUILD)/mrm_lane/pdn.odb
lane-gpl: $(BUILD)/mrm_lane/gpl.odb
lane-place: $(BUILD)/mrm_lane/place.odb
lane-views: $(LANE_VIEWS)
top-synth: $(BUILD)/mrm_top/synth.v
top-floorplan: $(BUILD)/mrm_top/floorplan.odb
top-pdn: $(BUILD)/mrm_top/pdn.odb
top-gpl: $(BUILD)/mrm_top/gpl.odb
top-place: $(BUILD)/mrm_top/place.odb
lane-cts: $(BUILD)/mrm_lane/cts.odb
lane-grt: $(BUILD)/mrm_lane/grt.odb
top-cts: $(BUILD)/mrm_top/cts.odb
top-grt: $(BUILD)/mrm_top/grt.odb
lane-route: $(BUILD)/mrm_lane/route.odb
top-route: $(BUILD)/mrm_top/route.odb
lane-eco: $(BUILD)/mrm_lane/eco.odb
top-eco: $(BUILD)/mrm_top/eco.odb
lane-final: $(BUILD)/mrm_lane/final.odb
top-final: $(BUILD)/mrm_top/final.odb
lane-gds: $(BUILD)/mrm_lane/final.gds
top-gds: $(BUILD)/mrm_top/final.gds

# the kit's SRAM views give max_capacitance in farads in a pF library
$(BUILD)/flow_scratch/lib/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	sed -E 's/(max_capacitance *: *)"6\.4e-14"/\10.064/' $< > $@

# content stamps, rewritten only when an input changes
.SECONDEXPANSION:
$(BUILD)/%/stamps/synth: FORCE
	@flow/stamp.sh $@ $($*_RTL) flow/synth.tcl flow/settings/$*.tcl
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/synth.v $(SRAM_VIEWS) $$(if $$(filter mrm_top,$$*),$(LANE_VIEWS)) FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/floorplan.tcl flow/floorplan_$*.tcl $($*_SDC) $(SDC_PARTS) \
	  $(if $(filter mrm_top,$*),$(LANE_VIEWS))
$(BUILD)/%/stamps/pdn: $(BUILD)/%/floorplan.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/pdn.tcl flow/pdn_$*.tcl
$(BUILD)/%/stamps/gpl: $(BUILD)/%/pdn.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/gpl.tcl flow/scan.tcl $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/place: $(BUILD)/%/gpl.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/place.tcl $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/views: $(BUILD)/%/final.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/views.tcl $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/cts: $(BUILD)/%/place.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/cts.tcl $($*_CLOCK) $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/grt: $(BUILD)/%/cts.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/grt.tcl $($*_CLOCK) $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/route: $(BUILD)/%/grt.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/route.tcl $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/eco: $(BUILD)/%/route.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/extract.tcl flow/eco.tcl flow/eco_trunk.tcl flow/eco_finish.tcl flow/trunk_width.tcl $($*_CLOCK) $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/final: $(BUILD)/%/eco.odb FORCE
	@flow/stamp.sh $@ $< $(COMMON) flow/final.tcl flow/trunk_width.tcl $($*_SDC) $(SDC_PARTS)
$(BUILD)/%/stamps/gds: $(BUILD)/%/final.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/final.def scripts/stream_gds.py $($*_GDS)
$(BUILD)/mrm_top/stamps/gds: $(BUILD)/mrm_lane/final.gds

FORCE:

# stages
define run
	@mkdir -p $(BUILD)/$*/reports
	@echo "$* $(1)"
	@$(TIME) -o $(BUILD)/$*/reports/$(1).time env LEVEL=$* OUT=$(BUILD)/$* SDC=$($*_SDC) $(2) \
	  > $(BUILD)/$*/reports/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$*/reports/$(1).log; exit 1; }
endef

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth
	$(call run,synth,RTL_FILES="$($*_RTL)" $(YOSYS) -c flow/synth.tcl)
$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)
$(BUILD)/%/pdn.odb: $(BUILD)/%/stamps/pdn
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)
$(BUILD)/%/gpl.odb: $(BUILD)/%/stamps/gpl
	$(call run,gpl,$(OPENROAD) flow/gpl.tcl)
$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place
	$(call run,place,$(OPENROAD) flow/place.tcl)
$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
$(BUILD)/%/grt.odb: $(BUILD)/%/stamps/grt
	$(call run,grt,$(OPENROAD) flow/grt.tcl)
$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route
	$(call run,route,$(OPENROAD) flow/route.tcl)
# the ECO reads the route's parasitics from an extraction in a session of its own
$(BUILD)/%/eco.odb: $(BUILD)/%/stamps/eco
	$(call run,extract,STAGE=route $(OPENROAD) flow/extract.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)
	$(call run,eco_trunk,$(OPENROAD) flow/eco_trunk.tcl)
	$(call run,eco_finish,$(OPENROAD) flow/eco_finish.tcl)
$(BUILD)/%/final.odb: $(BUILD)/%/stamps/final
	$(call run,final,$(OPENROAD) flow/final.tcl)

# the libraries' layouts replace the abstracts of the DEF
STDCELL_LAYOUT := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef
mrm_lane_LAYOUT := $(STDCELL_LAYOUT)
mrm_top_LAYOUT := $(STDCELL_LAYOUT) $(BUILD)/mrm_lane/views/mrm_lane.lef
mrm_lane_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(SRAM).gds
mrm_top_GDS := $(mrm_lane_GDS) $(BUILD)/mrm_lane/final.gds
# the SRAM's GDS holds some bit cell kit cells without shapes
EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_.*
$(BUILD)/%/final.gds: $(BUILD)/%/stamps/gds
	$(call run,gds,klayout -zz -r scripts/stream_gds.py -rd design_def=$(BUILD)/$*/final.def \
	  -rd lefs="$($*_LAYOUT)" -rd gds="$($*_GDS)" -rd tech=$(PLATFORM)/sg13g2.lyt -rd out=$@ \
	  -rd allow_empty='$(EMPTY_CELLS)')

# one session a corner, so each view has that corner's delays alone
$(LANE_VIEWS) &: $(BUILD)/mrm_lane/stamps/views
	$(foreach corner,slow fast typ,$(call view,$(corner)))

define view
	@mkdir -p $(BUILD)/mrm_lane/views $(BUILD)/mrm_lane/reports
	@echo "mrm_lane views $(1)"
	@$(TIME) -o $(BUILD)/mrm_lane/reports/views_$(1).time env LEVEL=mrm_lane OUT=$(BUILD)/mrm_lane \
	  SDC=$(mrm_lane_SDC) CORNER=$(1) TIMING_VIEWS=1 $(OPENROAD) flow/views.tcl \
	  > $(BUILD)/mrm_lane/reports/views_$(1).log 2>&1 || { tail -n 30 $(BUILD)/mrm_lane/reports/views_$(1).log; exit 1; }

endef

# layout pictures of the routed levels, for the run records
.PHONY: pictures
pictures: $(BUILD)/mrm_lane/reports/mrm_lane.png $(BUILD)/mrm_top/reports/mrm_top.png

$(BUILD)/mrm_lane/reports/mrm_lane.png: $(BUILD)/mrm_lane/final.odb flow/picture.tcl scripts/layout_picture.py
	$(call picture,mrm_lane)
$(BUILD)/mrm_top/reports/mrm_top.png: $(BUILD)/mrm_top/final.odb flow/picture.tcl scripts/layout_picture.py
	$(call picture,mrm_top)

define picture
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "$(1) picture"
	@env DATABASE=$(BUILD)/$(1)/final.odb BOXES=$(BUILD)/$(1)/reports/picture.boxes \
	  openroad -threads 1 -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/reports/picture.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/picture.log; exit 1; }
	@klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/$(1)/reports/picture.boxes -rd level=$(1) \
	  -rd width=900 -rd png=$@ > $(BUILD)/$(1)/reports/picture_render.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/reports/picture_render.log; exit 1; }
endef

# sign-off of both levels from their layouts, then the project's own checks and the hand-off views. the
# lane's sign-off runs beside the top's flow, every step runs so that one run shows every miss, and the
# target fails at the end if any step failed
.PHONY: signoff signoff-lane signoff-top signoff-lane-step
signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory lane-gds lane-views || echo lane-flow >> $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory -j2 signoff-lane-step top-gds || echo top-flow >> $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory signoff-top || echo top >> $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory project-checks || echo checks >> $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory handoff handoff-check || echo handoff >> $(BUILD)/signoff/failed
	@if [ -s $(BUILD)/signoff/failed ]; then echo "failed: $$(cat $(BUILD)/signoff/failed | tr '\n' ' ')"; exit 1; fi

signoff-lane-step:
	@$(MAKE) --no-print-directory signoff-lane || echo lane >> $(BUILD)/signoff/failed

# the release bars apply: an item left open under signoff/pending fails the run
SIGNOFF_RUN := signoff run --release

signoff-lane: lane-gds $(LANE_VIEWS)
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_RUN) -j 6 signoff/mrm_lane.toml

signoff-top: top-gds
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_RUN) -j 8 signoff/mrm_top.toml

# ci and sign-off targets
-include flow/ci.mk
-include flow/checks.mk
-include flow/handoff.mk
