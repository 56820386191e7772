# Synthesis, layout and equivalence rules

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
DESIGN := bpc_channel
comma := ,
RTL := $(filter-out %_model.v,$(sort $(wildcard rtl/*.v)))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME FLOW_BUILD

# the grade's core period in ns, for simulator runs at that period
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')

# Every tool run is pinned to 8 threads.
GATESYN := gatesyn
LAYPNR := laypnr -threads 8 -no_splash -exit
EQCHECK := eqcheck

SDC_FILES := constraints/func.sdc
GRADE_SETTINGS := flow/settings.tcl flow/settings_1200.tcl flow/settings_compact.tcl
FLOW_COMMON := $(GRADE_SETTINGS) flow/load.tcl $(SDC_FILES)

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a file of input hashes that is rewritten only when a
# hash differs. The first argument prints the tool's version into it.
define hash_inputs
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Run a layout stage script, logging into the stage folder, with its run time.
# A failed stage loses its database, so that make runs it again.
define layout_stage
	@echo "flow: $(1) started"
	@mkdir -p $(FLOW_BUILD)/$(2)
	@start=$$(date +%s); \
	$(LAYPNR) -log $(FLOW_BUILD)/$(2)/log.txt flow/$(1).tcl > /dev/null; \
	status=$$?; \
	echo "flow: $(1) ended with $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || rm -f $@; \
	exit $$status
endef

.PHONY: FORCE
FORCE:

# synthesis
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(GATESYN) --version; echo LANES=$(LANES) GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS) SRAM_MASTERS=$(SRAM_MASTERS) RTL_DEFINES=$(RTL_DEFINES),$(RTL) tools/synth.tcl $(SDC_FILES) $(GRADE_SETTINGS))

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth/inputs.sha
	@echo "flow: synthesis started"
	@start=$$(date +%s); \
	$(GATESYN) tools/synth.tcl $(FLOW_BUILD)/synth $(LANES) > $(FLOW_BUILD)/synth/log.txt 2>&1; \
	status=$$?; \
	tail -n 3 $(FLOW_BUILD)/synth/log.txt; \
	echo "flow: synthesis ended with $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || rm -f $@; \
	exit $$status

# floorplan, scan swap included
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/$(DESIGN).v FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl views/bpc_channel.lef $(wildcard views/compact/bpc_channel_compact.lef))

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call layout_stage,floorplan,floorplan)

# power grid
$(FLOW_BUILD)/pdn/inputs.sha: $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/pdn.tcl)

$(FLOW_BUILD)/pdn/$(DESIGN).odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call layout_stage,pdn,pdn)

# placement, scan stitch included
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/pdn/$(DESIGN).odb FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl)

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.sha
	$(call layout_stage,place,place)

# clock tree
$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/$(DESIGN).odb FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/cts.tcl flow/sram_lead_plan.txt)

$(FLOW_BUILD)/cts/$(DESIGN).odb: $(FLOW_BUILD)/cts/inputs.sha
	$(call layout_stage,cts,cts)

# routing
$(FLOW_BUILD)/route/inputs.sha: $(FLOW_BUILD)/cts/$(DESIGN).odb FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/route.tcl)

$(FLOW_BUILD)/route/$(DESIGN).odb: $(FLOW_BUILD)/route/inputs.sha
	$(call layout_stage,route,route)

# routed ECO
$(FLOW_BUILD)/eco/inputs.sha: $(FLOW_BUILD)/route/$(DESIGN).odb FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/eco.tcl flow/spares.tcl $(SPARE_PLAN))

$(FLOW_BUILD)/eco/$(DESIGN).odb: $(FLOW_BUILD)/eco/inputs.sha
	$(call layout_stage,eco,eco)

# leakage recovery on the routed database, in grades whose final stage
# reads it (FINAL_SOURCE)
$(FLOW_BUILD)/recover/inputs.sha: $(FLOW_BUILD)/eco/$(DESIGN).odb FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/recover.tcl)

$(FLOW_BUILD)/recover/$(DESIGN).odb: $(FLOW_BUILD)/recover/inputs.sha
	$(call layout_stage,recover,recover)

# final reports, netlist and DEF
$(FLOW_BUILD)/final/inputs.sha: $(FLOW_BUILD)/$(FINAL_SOURCE)/$(DESIGN).odb FORCE
	$(call hash_inputs,laypnr --version,$< $(FLOW_COMMON) flow/report.tcl)

$(FLOW_BUILD)/final/$(DESIGN).def: $(FLOW_BUILD)/final/inputs.sha
	$(call layout_stage,report,final)

# GDS: merge the cell layouts into the DEF in folder $(1). The SRAMs have no
# layout, so their cells stay empty. The KLayout technology's LEF paths count
# from that folder, so each folder gets its own.
define klayout_tech
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(1)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt \
		--lef-files $(1)/klayout_tech.lef $(KLAYOUT_LEFS) \
		--reference-dir $(1)
endef

define gds_merge
	cd $(1) && GDS_ALLOW_EMPTY='^($(subst $(eval) ,|,$(SRAM_MASTERS)))$$' klayout -zz \
		-rd design_name=$(DESIGN) \
		-rd in_def=$(DESIGN).def \
		-rd in_files="$(GDS_FILES)" \
		-rd seal_file="" \
		-rd out_file=$(DESIGN).gds \
		-rd tech_file=klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 || { tail -n 20 merge.log; exit 1; }
	@echo "flow: GDS written to $(1)/$(DESIGN).gds"
endef

VT_SUFFIXES := $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(VT_FLAVORS))))
GDS_FILES := $(foreach vt,$(VT_SUFFIXES),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_LEFS := $(foreach vt,$(VT_SUFFIXES),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

$(FLOW_BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	$(call klayout_tech,$(FLOW_BUILD)/final)

$(FLOW_BUILD)/final/$(DESIGN).gds: $(FLOW_BUILD)/final/$(DESIGN).def $(FLOW_BUILD)/final/klayout.lyt
	$(call gds_merge,$(FLOW_BUILD)/final)

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-cts flow-route flow-eco flow-recover flow-final flow-gds
flow-synth: $(FLOW_BUILD)/synth/$(DESIGN).v
flow-floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb
flow-pdn: $(FLOW_BUILD)/pdn/$(DESIGN).odb
flow-place: $(FLOW_BUILD)/place/$(DESIGN).odb
flow-cts: $(FLOW_BUILD)/cts/$(DESIGN).odb
flow-route: $(FLOW_BUILD)/route/$(DESIGN).odb
flow-eco: $(FLOW_BUILD)/eco/$(DESIGN).odb
flow-recover: $(FLOW_BUILD)/recover/$(DESIGN).odb
flow-final: $(FLOW_BUILD)/final/$(DESIGN).def
flow-gds: $(FLOW_BUILD)/final/$(DESIGN).gds

# Equivalence of a stage's netlist with the RTL. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below. Scan is held off, and the
# scan outputs are taken off both sides.
EQ_STAGE ?= place
EQ_DIR = $(realpath $(FLOW_BUILD))/eqcheck
EQ_LIBS := $(foreach vt,$(VT_FLAVORS),$(foreach lib,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib))) $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

.PHONY: flow-equivalence
flow-equivalence: $(FLOW_BUILD)/$(EQ_STAGE)/$(DESIGN).odb $(FLOW_BUILD)/synth/$(DESIGN).v
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	perl -0pe 's/(module $(DESIGN) \([^;]*?),\s*scan_out\b/$$1/; s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out;/wire $$1scan_out;/' \
		$(FLOW_BUILD)/$(EQ_STAGE)/$(DESIGN).v > $(EQ_DIR)/in/netlist.v
	cp -r $(FLOW_BUILD)/synth/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'rclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: 1800"; \
	   echo "threads: 8"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	@echo "flow: equivalence of the $(EQ_STAGE) netlist started"
	@cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h "Verdict" run.log || tail -n 5 run.log; \
	echo "flow: equivalence ended with $$status"; \
	exit $$status

# Global route trial of the clock tree stage, to judge a floorplan before
# detailed routing: overflow, congestion report and timing on the estimate.
.PHONY: flow-route-trial
flow-route-trial: $(FLOW_BUILD)/cts/$(DESIGN).odb
	$(call layout_stage,route_trial,route_trial)
	@grep -h "^flow: route_trial\|^route_trial:\|GRT-9038\|GRT-9011" $(FLOW_BUILD)/route_trial/log.txt
