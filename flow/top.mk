# top: its own logic, with the slices placed from their abstract
SLICE_BUILD ?= build/kdpd_slice
SLICE_DB ?= $(SLICE_BUILD)/final.odb
SLICE_VIEWS = $(foreach corner,SS FF,$(SLICE_BUILD)/views/kdpd_slice_$(corner).lib)
TOP_BUILD ?= build/kdpd_top
TOP_RTL = $(call json_files,design.json)
TOP_SDC := constraints/kdpd_top.sdc
TOP_FLOW = flow/setup.tcl flow/kdpd_top.cfg.tcl $(TOP_SDC) tools/tools.mk $(SLICE_VIEWS)
TOP_PNR = FLOW_DESIGN=kdpd_top FLOW_BUILD=$(TOP_BUILD) FLOW_SLICE_BUILD=$(SLICE_BUILD) FLOW_HOOKS=tools/pnr_hooks.tcl FLOW_SDC=$(TOP_SDC) \
  FLOW_NETLIST=$(TOP_BUILD)/synth.v $(PNR)

.PHONY: abstract-top synth-top floorplan-top scan-top power-top global-place-top stitch-top place-top \
  cts-top global-route-top route-top eco-top finish-top picture-top picture-placed-top early-top validate-top check-floorplan

$(TOP_BUILD)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl tools/tools.mk)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(@D)/logs
	$(SYNTH_TOP) kdpd_top $(TOP_SDC) $(@D) $(TOP_RTL) > $(@D)/logs/synth.log 2>&1 || (tail -30 $(@D)/logs/synth.log; exit 1)
	@cat $(@D)/synth_vt.txt

# the slice abstract follows the routed slice, so its pins and obstructions are the final ones
$(TOP_BUILD)/abstract.stamp: FORCE $(SLICE_DB)
	$(call stamp,$(SLICE_DB) flow/top_abstract.tcl tools/tools.mk)

$(TOP_BUILD)/kdpd_slice.lef: $(TOP_BUILD)/abstract.stamp
	@mkdir -p $(@D)/logs
	SLICE_DB=$(SLICE_DB) SLICE_LEF=$@ $(PNR) flow/top_abstract.tcl > $(@D)/logs/abstract.log 2>&1 || (tail -30 $(@D)/logs/abstract.log; exit 1)

# $(1) stage, $(2) script, $(3) inputs of the stage, $(4) further files it reads
define top_stage
$(TOP_BUILD)/$(1).stamp: FORCE $(addprefix $(TOP_BUILD)/,$(3)) $(SLICE_VIEWS)
	$$(call stamp,$(addprefix $(TOP_BUILD)/,$(3)) flow/$(2).tcl $(TOP_FLOW) $(4))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	@mkdir -p $(TOP_BUILD)/logs
	$$(TOP_PNR) flow/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || (tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1)
endef

$(eval $(call top_stage,1_floorplan,top_floorplan,synth.v kdpd_slice.lef))
$(eval $(call top_stage,2_scan,scan_swap,1_floorplan.odb))
$(eval $(call top_stage,3_power,top_power,2_scan.odb))
$(eval $(call top_stage,4_global,global_place,3_power.odb))
$(eval $(call top_stage,5_stitch,top_scan_stitch,4_global.odb))
$(eval $(call top_stage,6_placed,place,5_stitch.odb))
$(eval $(call top_stage,7_cts,top_cts,6_placed.odb,flow/summary.tcl flow/top_reports.tcl))
$(eval $(call top_stage,8_grt,top_global_route,7_cts.odb,flow/summary.tcl flow/top_reports.tcl))
$(eval $(call top_stage,9_route,top_route,8_grt.odb,flow/summary.tcl))
$(eval $(call top_stage,10_mend,top_mend,9_route.odb,flow/summary.tcl tools/pnr_hooks.tcl))
$(eval $(call top_stage,11_swap,top_swap,10_mend.odb 10_mend_rcx.spef,flow/summary.tcl flow/hold_swap.tcl))
$(eval $(call top_stage,12_eco,top_eco,11_swap.odb,flow/summary.tcl tools/pnr_hooks.tcl flow/top_extract.tcl flow/extract.tcl))
$(eval $(call top_stage,13_setup,top_setup_eco,12_eco.odb 12_eco_rcx.spef,flow/summary.tcl flow/late_leaves.tcl tools/pnr_hooks.tcl))
$(eval $(call top_stage,14_swap,top_swap_again,13_setup.odb 13_setup_rcx.spef,flow/summary.tcl flow/hold_swap.tcl flow/top_extract.tcl tools/pnr_hooks.tcl))
$(eval $(call top_stage,final,top_finish,14_swap.odb,flow/summary.tcl flow/top_reports.tcl))

# the sign-off extraction of a routed stage, from its DEF, for the stages that follow it
TOP_EXTRACT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_BUILD)/kdpd_slice.lef
$(TOP_BUILD)/%_rcx.spef: $(TOP_BUILD)/%.odb flow/extract.tcl
	EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" EXTRACT_DEF=$(TOP_BUILD)/$*.def EXTRACT_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(PNR_THREADS) -exit flow/extract.tcl > $(TOP_BUILD)/logs/$*_rcx.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/$*_rcx.log; exit 1)

# GDS from the kit's cell layouts, with the slice's own layout as a child cell
TOP_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_BUILD)/kdpd_slice.lef

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.gds flow/top_merge_gds.py
	klayout -zz -r flow/top_merge_gds.py -rd def=$(TOP_BUILD)/final.def -rd out=$@ -rd platform=$(ASAP7_DIR) \
	  -rd lefs="$(TOP_LEFS)" -rd block=$(SLICE_BUILD)/final.gds > $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/gds.log; exit 1)

$(TOP_BUILD)/placed_report.stamp: FORCE $(TOP_BUILD)/6_placed.odb
	$(call stamp,$(TOP_BUILD)/6_placed.odb flow/report_placed.tcl $(TOP_FLOW))

$(TOP_BUILD)/reports/placed_summary.txt: $(TOP_BUILD)/placed_report.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_PNR) flow/report_placed.tcl > $(TOP_BUILD)/logs/report_placed.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/report_placed.log; exit 1)
	@cat $@

abstract-top: $(TOP_BUILD)/kdpd_slice.lef
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
scan-top: $(TOP_BUILD)/2_scan.odb
power-top: $(TOP_BUILD)/3_power.odb
global-place-top: $(TOP_BUILD)/4_global.odb
stitch-top: $(TOP_BUILD)/5_stitch.odb
place-top: $(TOP_BUILD)/reports/placed_summary.txt

validate-top:
	signoff validate signoff/kdpd_top.toml

early-top: place-top
	signoff run signoff/kdpd_top.toml --early $(TOP_BUILD)/6_placed.def

check-floorplan:
	python3 scripts/check_floorplan.py

# pictures of the placed and the routed top
define top_picture
$(TOP_BUILD)/reports/kdpd_top_$(1).png: $(TOP_BUILD)/$(2).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_BUILD)/$(2).def FLOW_BLOCK_LEF=$(TOP_BUILD)/kdpd_slice.lef FLOW_IMAGE=$$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(TOP_BUILD)/logs/picture_$(1).log 2>&1 || (tail -30 $(TOP_BUILD)/logs/picture_$(1).log; exit 1)
endef

$(eval $(call top_picture,placed,6_placed))
$(eval $(call top_picture,routed,14_swap))

cts-top: $(TOP_BUILD)/7_cts.odb
global-route-top: $(TOP_BUILD)/8_grt.odb
route-top: $(TOP_BUILD)/9_route.odb
eco-top: $(TOP_BUILD)/14_swap.odb
finish-top: $(TOP_BUILD)/final.gds
picture-top: $(TOP_BUILD)/reports/kdpd_top_routed.png
picture-placed-top: $(TOP_BUILD)/reports/kdpd_top_placed.png
