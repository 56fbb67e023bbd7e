# Gorinchem-FLC flow stages

# Design built
# The current line, release 1.2.2, is the 1.2 sources in rtl/ with the
# patches in eco/, which make applies to a copy in $(BUILD)/eco.
# FLC_VARIANT=flc builds rtl/ as it is (release 1.2).
FLC_VARIANT ?= flc_1_2_2
ifeq ($(FLC_VARIANT),flc)
FLC_RTL_DIR ?= $(abspath .)/rtl
FLC_RTL_READY :=
else
FLC_RTL_DIR ?= $(abspath $(BUILD))/eco/rtl
FLC_RTL_READY := $(abspath $(BUILD))/eco/sources.done
endif
export FLC_RTL_DIR

include flow/config.mk

FLC_BUILD := $(abspath $(BUILD))/$(FLC_VARIANT)
ORFS_WORK := $(abspath $(BUILD))/orfs$(patsubst flc%,%,$(FLC_VARIANT))
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/flc/base
PLATFORM_HOME := $(FLOW_HOME)/platforms/asap7

# Stage settings shared by the Tcl stages
export PLATFORM_HOME FLC_BUILD THREADS COMPARATORS
export FLC_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export FLC_CLOCK_BUFFER FLC_INGRESS_OFFSET FLC_CLOCK_CLUSTER_SIZE FLC_CLOCK_CLUSTER_DIAMETER FLC_CLOCK_LAYER FLC_SETUP_MARGIN FLC_HOLD_MARGIN FLC_FILL_CELLS
export FLC_SS_LIBS := $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(ADDITIONAL_LIBS)
export FLC_FF_LIBS := $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) $(ADDITIONAL_LIBS)
export FLC_LEFS := $(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_HOME)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_HOME)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(ADDITIONAL_LEFS)
export FLC_FUNC_SDC := $(PROJECT_HOME)/constraints/func.sdc
export FLC_SHIFT_SDC := $(PROJECT_HOME)/constraints/shift.sdc

OPENROAD_RUN = openroad -no_init -no_splash -exit
COMMON_SCRIPTS := flow/scripts/common.tcl flow/scripts/check_shift.tcl
REPORT_SCRIPTS := $(COMMON_SCRIPTS) flow/scripts/report.tcl

# Record the content of a stage's inputs and settings. The file is rewritten
# only when that content changes, so make reruns a stage on content, not on
# timestamps.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one Tcl stage with its log and elapsed time, then check that the shift
# constraints still match its database. A failed stage leaves no database.
define run_stage
	@mkdir -p $(FLC_BUILD)/logs
	@start=$$(date +%s); \
	$(OPENROAD_RUN) $(1) > $(FLC_BUILD)/logs/$(2).log 2>&1 \
	    && FLC_STAGE_DATABASE=$@ $(OPENROAD_RUN) flow/scripts/check_shift.tcl >> $(FLC_BUILD)/logs/$(2).log 2>&1; \
	status=$$?; \
	echo "elapsed_seconds $$(( $$(date +%s) - start ))" >> $(FLC_BUILD)/logs/$(2).log; \
	tail -n 25 $(FLC_BUILD)/logs/$(2).log; \
	if [ $$status != 0 ]; then rm -f $@; exit $$status; fi
endef

.PHONY: synth floorplan scan pdn place_global place cts grt route eco finish FORCE
FORCE:

synth: $(FLC_BUILD)/1_synth.v
floorplan: $(FLC_BUILD)/2_floorplan.odb
scan: $(FLC_BUILD)/3_scan.odb
pdn: $(FLC_BUILD)/4_pdn.odb
place_global: $(FLC_BUILD)/5_place_global.odb
place: $(FLC_BUILD)/6_place.odb $(FLC_BUILD)/6_place.png
cts: $(FLC_BUILD)/7_cts.odb
grt: $(FLC_BUILD)/8_grt.odb
route: $(FLC_BUILD)/9_route.odb
eco: $(FLC_BUILD)/10_eco_shift.odb
finish: $(FLC_BUILD)/final.gds $(FLC_BUILD)/final.png

# Synthesis
SYNTH_SETTINGS = $(VERILOG_TOP_PARAMS) $(SYNTH_HDL_FRONTEND) $(CORNER) $(ASAP7_USE_VT) $(ADDITIONAL_LEFS) \
    $(ADDITIONAL_LIBS) [$(ADDER_MAP_FILE)] $(SYNTH_ARGS) $(ABC_AREA) $(ABC_CLOCK_PERIOD_IN_PS) $(FLC_DONT_USE)

$(FLC_BUILD)/synth.stamp: $(FLC_RTL_READY) FORCE
	$(call content_stamp,$(RTL_FILES),$(SYNTH_SETTINGS))

$(FLC_BUILD)/1_synth.v: $(FLC_BUILD)/synth.stamp
	@mkdir -p $(FLC_BUILD)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_HOME)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLC_DONT_USE)" \
	    clean_synth synth > $(FLC_BUILD)/logs/synth.log 2>&1; status=$$?; \
	echo "elapsed_seconds $$(( $$(date +%s) - start ))" >> $(FLC_BUILD)/logs/synth.log; \
	tail -n 5 $(FLC_BUILD)/logs/synth.log; test $$status = 0
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/flc/base/synth_stat.txt $(FLC_BUILD)/synth_stat.txt

# Floorplan, pins and taps
$(FLC_BUILD)/floorplan.stamp: $(FLC_BUILD)/1_synth.v FORCE
	$(call content_stamp,$< flow/scripts/floorplan.tcl $(COMMON_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),THREADS=$(THREADS))

$(FLC_BUILD)/2_floorplan.odb: $(FLC_BUILD)/floorplan.stamp
	$(call run_stage,flow/scripts/floorplan.tcl,floorplan)

# Scan flip-flops
$(FLC_BUILD)/scan.stamp: $(FLC_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/scripts/scan.tcl flow/scripts/spare_cells.tcl $(COMMON_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),THREADS=$(THREADS) $(FLC_UNSCANNED) $(FLC_SPARE_REGIONS))

$(FLC_BUILD)/3_scan.odb: $(FLC_BUILD)/scan.stamp
	$(call run_stage,flow/scripts/scan.tcl,scan)

# Power grid
$(FLC_BUILD)/pdn.stamp: $(FLC_BUILD)/3_scan.odb FORCE
	$(call content_stamp,$< flow/scripts/pdn.tcl $(COMMON_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),THREADS=$(THREADS))

$(FLC_BUILD)/4_pdn.odb: $(FLC_BUILD)/pdn.stamp
	$(call run_stage,flow/scripts/pdn.tcl,pdn)

# Global placement and scan chains
$(FLC_BUILD)/place_global.stamp: $(FLC_BUILD)/4_pdn.odb FORCE
	$(call content_stamp,$< flow/scripts/place_global.tcl flow/scripts/spare_place.tcl $(COMMON_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),THREADS=$(THREADS) $(FLC_CRC_REGISTERS) $(FLC_MIRROR_REGISTERS) $(FLC_SPARE_REGIONS))

$(FLC_BUILD)/5_place_global.odb: $(FLC_BUILD)/place_global.stamp
	$(call run_stage,flow/scripts/place_global.tcl,place_global)

# Detailed placement and repair
$(FLC_BUILD)/place.stamp: $(FLC_BUILD)/5_place_global.odb FORCE
	$(call content_stamp,$< flow/scripts/place.tcl $(COMMON_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),THREADS=$(THREADS))

$(FLC_BUILD)/6_place.odb: $(FLC_BUILD)/place.stamp
	$(call run_stage,flow/scripts/place.tcl,place)
	echo 'read_db $@; write_def $(FLC_BUILD)/6_place.def' > $(FLC_BUILD)/write_def.tcl
	$(OPENROAD_RUN) $(FLC_BUILD)/write_def.tcl > $(FLC_BUILD)/logs/write_def.log

$(FLC_BUILD)/6_place.png: $(FLC_BUILD)/6_place.odb flow/scripts/layout_image.py
	$(PYTHON_EXE) flow/scripts/layout_image.py --spares $(FLC_BUILD)/6_place.def $@ $(FLC_LEFS)

# Clock tree, skew schedule and repair
CTS_SETTINGS = THREADS=$(THREADS) $(FLC_CLOCK_BUFFER) $(FLC_INGRESS_OFFSET) $(FLC_CLOCK_CLUSTER_SIZE) $(FLC_CLOCK_CLUSTER_DIAMETER) $(FLC_CLOCK_LAYER) $(FLC_SETUP_MARGIN) $(FLC_HOLD_MARGIN)

$(FLC_BUILD)/cts.stamp: $(FLC_BUILD)/6_place.odb FORCE
	$(call content_stamp,$< flow/scripts/cts.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),$(CTS_SETTINGS))

$(FLC_BUILD)/7_cts.odb: $(FLC_BUILD)/cts.stamp
	$(call run_stage,flow/scripts/cts.tcl,cts)

# Global route
$(FLC_BUILD)/grt.stamp: $(FLC_BUILD)/7_cts.odb FORCE
	$(call content_stamp,$< flow/scripts/grt.tcl flow/scripts/routing.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),$(CTS_SETTINGS))

$(FLC_BUILD)/8_grt.odb: $(FLC_BUILD)/grt.stamp
	$(call run_stage,flow/scripts/grt.tcl,grt)

# Detailed route
$(FLC_BUILD)/route.stamp: $(FLC_BUILD)/8_grt.odb FORCE
	$(call content_stamp,$< flow/scripts/route.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),THREADS=$(THREADS))

$(FLC_BUILD)/9_route.odb: $(FLC_BUILD)/route.stamp
	$(call run_stage,flow/scripts/route.tcl,route)

# Repair on the routed database
$(FLC_BUILD)/eco.stamp: $(FLC_BUILD)/9_route.odb FORCE
	$(call content_stamp,$< flow/scripts/eco.tcl flow/scripts/routing.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),$(CTS_SETTINGS))

$(FLC_BUILD)/10_eco_1.odb: export FLC_ECO_ROUND = 1
$(FLC_BUILD)/10_eco_1.odb: $(FLC_BUILD)/eco.stamp
	$(call run_stage,flow/scripts/eco.tcl,eco_1)

$(FLC_BUILD)/10_eco.odb: export FLC_ECO_ROUND = 2
$(FLC_BUILD)/10_eco.odb: $(FLC_BUILD)/10_eco_1.odb
	$(call run_stage,flow/scripts/eco.tcl,eco)

# Clock tree nets that the ECO's routing took the long way, routed again
$(FLC_BUILD)/eco_tree.stamp: $(FLC_BUILD)/10_eco.odb FORCE
	$(call content_stamp,$< $(FLC_BUILD)/10_eco.spef $(FLC_BUILD)/10_eco_drc_count.txt $(FLC_BUILD)/9_route.odb flow/scripts/eco_tree.tcl flow/scripts/routing.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),$(CTS_SETTINGS))

$(FLC_BUILD)/10_eco_tree.odb: $(FLC_BUILD)/eco_tree.stamp
	$(call run_stage,flow/scripts/eco_tree.tcl,eco_tree)

# The skew schedule centred on the final clock wires, and timing repaired
$(FLC_BUILD)/eco_clock.stamp: $(FLC_BUILD)/10_eco_tree.odb FORCE
	$(call content_stamp,$< $(FLC_BUILD)/10_eco_tree.spef $(FLC_BUILD)/10_eco_tree_drc_count.txt flow/scripts/eco_clock.tcl flow/scripts/routing.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),$(CTS_SETTINGS))

$(FLC_BUILD)/10_eco_clock.odb: $(FLC_BUILD)/eco_clock.stamp
	$(call run_stage,flow/scripts/eco_clock.tcl,eco_clock)

# Hold repair in shift mode, to the same floor as in functional mode
$(FLC_BUILD)/eco_shift.stamp: $(FLC_BUILD)/10_eco_clock.odb FORCE
	$(call content_stamp,$< $(FLC_BUILD)/10_eco_clock.spef $(FLC_BUILD)/10_eco_clock_setup.txt $(FLC_BUILD)/10_eco_clock_drc_count.txt flow/scripts/eco_shift.tcl flow/scripts/routing.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),$(CTS_SETTINGS))

$(FLC_BUILD)/10_eco_shift.odb: $(FLC_BUILD)/eco_shift.stamp
	$(call run_stage,flow/scripts/eco_shift.tcl,eco_shift)

# Fill, supply check, DEF and GDS
# KLayout reads the LEF files named in its technology file relative to the
# DEF's folder, so the technology file is written into that folder. From
# anywhere else the GDS loses its vias, with warnings only.
FLC_GDS_FILES := $(PLATFORM_HOME)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_HOME)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLC_BUILD)/finish.stamp: $(FLC_BUILD)/10_eco_shift.odb FORCE
	$(call content_stamp,$< flow/scripts/finish.tcl flow/scripts/report_shift.tcl $(REPORT_SCRIPTS) $(FLC_FUNC_SDC) $(FLC_SHIFT_SDC),THREADS=$(THREADS) $(FLC_FILL_CELLS) $(FLC_GDS_FILES))

$(FLC_BUILD)/final.odb: $(FLC_BUILD)/finish.stamp
	$(call run_stage,flow/scripts/finish.tcl,finish)
	$(OPENROAD_RUN) flow/scripts/report_shift.tcl > $(FLC_BUILD)/logs/finish_shift.log 2>&1 \
	    || { tail -n 20 $(FLC_BUILD)/logs/finish_shift.log; rm -f $@; exit 1; }
	grep '^shift:' $(FLC_BUILD)/logs/finish_shift.log

$(FLC_BUILD)/final.gds: $(FLC_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_HOME)/KLayout/asap7.lyt \
	    --output $(FLC_BUILD)/klayout.lyt --reference-dir $(FLC_BUILD) --lef-files $(FLC_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=flc_top -rd in_def=$(FLC_BUILD)/final.def \
	    -rd in_files="$(FLC_GDS_FILES)" -rd seal_file="" -rd out_file=$(FLC_BUILD)/final.new.gds \
	    -rd tech_file=$(FLC_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLC_BUILD)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(FLC_BUILD)/logs/gds.log; exit 1; }
	tail -n 5 $(FLC_BUILD)/logs/gds.log
	! grep -m 5 'Macro not found in LEF\|Cannot determine routing layers' $(FLC_BUILD)/logs/gds.log
	mv $(FLC_BUILD)/final.new.gds $@

$(FLC_BUILD)/final.png: $(FLC_BUILD)/final.odb flow/scripts/layout_image.py
	$(PYTHON_EXE) flow/scripts/layout_image.py --routed $(FLC_BUILD)/final.def $@ $(FLC_LEFS)

# Figures of the stages that have run, with their elapsed time
.PHONY: figures
figures:
	@for stage in cts grt route eco_1 eco eco_tree eco_clock eco_shift finish; do \
	    log=$(FLC_BUILD)/logs/$$stage.log; \
	    test -f $$log || continue; \
	    echo "$$(grep '^figures:' $$log | tail -n 1 | cut -d' ' -f2-) $$(grep '^elapsed_seconds' $$log | tail -n 1)"; \
	done | tee $(FLC_BUILD)/figures.txt

# Floorplan and scan check of the placed design
.PHONY: check_floorplan
check_floorplan: $(FLC_BUILD)/3_scan.odb $(FLC_BUILD)/6_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $^ flow/config.mk
