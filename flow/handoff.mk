HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS := mrm_lane mrm_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_OPENROAD := openroad -threads 4 -no_init -no_splash -exit
HANDOFF_STA := sta -threads 4 -no_init -no_splash -exit
HANDOFF_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef

.PHONY: handoff handoff-check

# views of one level, named after it
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v _bist_inserted.v _scan_inserted.v _scan_chains.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner)_latency.txt) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_REPORTS := $(HANDOFF)/reports/ir_report.txt $(HANDOFF)/reports/em_report.txt

handoff: $(HANDOFF)/manifest.txt

# the hand-off reads the build as it stands and never remakes a stage, so the stamps hold only what it reads
$(HANDOFF)/stamps/%: FORCE
	@flow/stamp.sh $@ $(addprefix $(BUILD)/$*/,final.odb final.def final.spef final.gds gpl.odb synth.v reports/gpl.rpt) \
	  $(COMMON) $(wildcard constraints/$*_*.sdc) $(SDC_PARTS) $(if $(filter mrm_top,$*),$(LANE_VIEWS))

define handoff_session
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	@echo "$(1) handoff $(2)"
	@$(TIME) -o $(HANDOFF)/logs/$(1)_$(2).time env LEVEL=$(1) OUT=$(BUILD)/$(1) HANDOFF=$(HANDOFF)/$(1) $(3) \
	  > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }
endef

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/stamps/$(1)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1)_bist_inserted.v: $(HANDOFF)/stamps/$(1)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/synth.v $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v $(HANDOFF)/$(1)/$(1).lef &: $(HANDOFF)/stamps/$(1) flow/handoff_layout.tcl
	$$(call handoff_session,$(1),layout,$(HANDOFF_OPENROAD) flow/handoff_layout.tcl)

$(HANDOFF)/$(1)/$(1)_scan_inserted.v: $(HANDOFF)/stamps/$(1) flow/handoff_layout.tcl
	$$(call handoff_session,$(1),scan,SCAN_INSERTED=1 $(HANDOFF_OPENROAD) flow/handoff_layout.tcl)

# the top's chains pass through the lanes, so the table reads the lane's netlist as well
$(HANDOFF)/$(1)/$(1)_scan_chains.csv: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_bist_inserted.v \
  $(if $(filter mrm_top,$(1)),$(HANDOFF)/mrm_lane/mrm_lane.v) scripts/scan_chain_table.py
	scripts/scan_chain_table.py --netlist $(HANDOFF)/$(1)/$(1).v \
	  $(if $(filter mrm_top,$(1)),--netlist $(HANDOFF)/mrm_lane/mrm_lane.v) $(addprefix --lef ,$(HANDOFF_LEF)) \
	  --synthesized $(HANDOFF)/$(1)/$(1)_bist_inserted.v --chain-report $(BUILD)/$(1)/reports/gpl.rpt --out $$@
endef

# one session a corner, so each model has that corner's delays alone
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF)/$(1)/$(1)_$(2)_latency.txt &: $(HANDOFF)/stamps/$(1) flow/handoff.tcl
	$$(call handoff_session,$(1),$(2),SDC=constraints/$(1)_func.sdc CORNER=$(2) TIMING_VIEWS=1 $(HANDOFF_OPENROAD) flow/handoff.tcl)
endef

define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/stamps/$(1) flow/handoff_sdc.tcl
	$$(call handoff_session,$(1),sdc_$(2),MODE=$(2) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# supply reports from sign-off's static IR runs of both levels, which the hand-off reads as they stand
$(HANDOFF)/reports/ir_report.txt: scripts/ir_report.py FORCE
	@mkdir -p $(@D)
	scripts/ir_report.py --level mrm_lane $(BUILD)/signoff/mrm_lane --level mrm_top $(BUILD)/signoff/mrm_top --out $@

$(HANDOFF)/reports/em_report.txt: scripts/em_check.py FORCE
	@mkdir -p $(@D)
	scripts/em_check.py --grid $(BUILD)/mrm_lane/final.odb $(BUILD)/signoff/mrm_lane/ir/VDD.current.csv \
	  $(BUILD)/signoff/mrm_lane/ir/VSS.current.csv --grid $(BUILD)/mrm_top/final.odb \
	  $(BUILD)/signoff/mrm_top/ir/VDD.current.csv $(BUILD)/signoff/mrm_top/ir/VSS.current.csv > $@.part \
	  || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@
	cat $@

# rewritten on every call, since the run's name is given to make
$(HANDOFF)/manifest.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_REPORTS) \
  scripts/handoff_manifest.py FORCE
	scripts/handoff_manifest.py --root $(HANDOFF) --out $@ \
	  $(patsubst $(HANDOFF)/%,%,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_REPORTS))

# the hand-off as an integrator reads it: OpenROAD reads the abstracts and every model, and OpenSTA times each
# level's netlist with its parasitics and constraints against the final report. every step runs, and the
# target fails at the end if any failed
handoff-check:
	@mkdir -p $(HANDOFF)/logs
	@steps=0; failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  for step in views timing; do \
	    steps=$$((steps + 1)); \
	    if [ $$step = views ]; then tool="$(HANDOFF_OPENROAD)"; else tool="$(HANDOFF_STA)"; fi; \
	    env LEVEL=$$level STEP=$$step OUT=$(BUILD)/$$level HANDOFF=$(HANDOFF)/$$level \
	      $$tool scripts/handoff_readback.tcl > $(HANDOFF)/logs/check_$${level}_$$step.log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(PASS|FAIL|note) ' $(HANDOFF)/logs/check_$${level}_$$step.log; \
	    tail -n 1 $(HANDOFF)/logs/check_$${level}_$$step.log; \
	  done; \
	done; \
	steps=$$((steps + 1)); \
	scripts/handoff_manifest.py --root $(HANDOFF) --check $(HANDOFF)/manifest.txt || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "handoff-check: $$failed of $$steps steps failed"; exit 1; fi; \
	echo "handoff-check: all $$steps steps passed"
