# Hand-off views in one folder, each read back by a second tool, with the integration figures and a manifest

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks
CLOCK_PORT := $(call design,design["clocks"][0]["port"])
# The functional mode holds scan_en low, so the timing models have no arcs on it
UNTIMED_PORTS := scan_en

# Every file of the folder and the make target and step that wrote it
handoff_made_by := \
  $(TOP).gds=final:gds_merge \
  $(TOP).v=final:netlist \
  $(TOP).lef=views:abstract \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib=views:timing_model $(TOP)_$(corner).spef=views:parasitics) \
  alf_func.sdc=views:constraints \
  alf_shift.sdc=views:constraints \
  scan_chains.txt=place:scan_stitch \
  summary.txt=handoff:summary
handoff_files := $(foreach entry,$(handoff_made_by),$(firstword $(subst =, ,$(entry))))
handoff_views := $(filter-out scan_chains.txt summary.txt,$(handoff_files))
handoff_passes := $(HANDOFF_CHECKS)/link.pass $(HANDOFF_CHECKS)/gds.pass \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/timing_$(corner).pass)

# Runs a check into its log and shows its verdict lines, or the log's tail when it stops without one
handoff_check = { $(1) > $(2) 2>&1 && grep -E '^(PASS|FAIL)' $(2); } || { grep -E '^(PASS|FAIL)' $(2) || tail -n 20 $(2); exit 1; }

.PHONY: handoff

handoff: $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/summary.txt

# Copies of the views, so that the folder holds exactly what was read back
$(addprefix $(HANDOFF)/,$(handoff_views)): $(HANDOFF)/%: $(VIEWS)/%
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/manifest.txt
	cp $< $@

$(HANDOFF)/scan_chains.txt: $(BUILD)/final.odb
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/manifest.txt
	cp $(BUILD)/scan_chains.txt $@

# Abstract and netlist linked together
$(HANDOFF_CHECKS)/link.pass: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v scripts/handoff_link.tcl
	mkdir -p $(HANDOFF_CHECKS)
	@$(call handoff_check,HANDOFF=$(HANDOFF) $(run_handoff_link),$(HANDOFF_CHECKS)/link.log)
	touch $@

# Each corner's Liberty and SPEF against the netlist
$(HANDOFF_CHECKS)/timing_%.pass: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP).v scripts/handoff_timing.tcl
	mkdir -p $(HANDOFF_CHECKS)
	@$(call handoff_check,CORNER=$* CLOCK_PORT=$(CLOCK_PORT) UNTIMED_PORTS="$(UNTIMED_PORTS)" HANDOFF=$(HANDOFF) $(run_handoff_timing),$(HANDOFF_CHECKS)/timing_$*.log)
	touch $@

# GDS against the abstract, with the kit's layer map
$(HANDOFF_CHECKS)/gds.pass: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef scripts/handoff_gds.py scripts/handoff_lef.py
	mkdir -p $(HANDOFF_CHECKS)
	@$(call handoff_check,$(run_handoff_gds) --gds $(HANDOFF)/$(TOP).gds --lef $(HANDOFF)/$(TOP).lef --top $(TOP) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt,$(HANDOFF_CHECKS)/gds.log)
	touch $@

# Figures for the integration notes
$(HANDOFF)/summary.txt: $(handoff_passes) $(HANDOFF)/scan_chains.txt scripts/handoff_summary.py scripts/handoff_lef.py
	python3 scripts/handoff_summary.py --lef $(HANDOFF)/$(TOP).lef --top $(TOP) --build $(BUILD) \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(HANDOFF)/$(TOP)_$(corner).lib) \
	  --chains $(HANDOFF)/scan_chains.txt > $(HANDOFF_CHECKS)/summary.txt
	rm -f $(HANDOFF)/manifest.txt
	mv $(HANDOFF_CHECKS)/summary.txt $@

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(handoff_files)) $(handoff_passes) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) $(handoff_made_by) --source $(BUILD) > $(HANDOFF_CHECKS)/manifest.txt
	mv $(HANDOFF_CHECKS)/manifest.txt $@
