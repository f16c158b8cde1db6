# sizing parameter; the one-lane design builds in folders of its own
LANES ?= 2
ifeq ($(LANES),1)
export KDPD_LANES := 1
SLICE_BUILD ?= build/lanes1/kdpd_slice
TOP_BUILD ?= build/lanes1/kdpd_top
endif

include tools/tools.mk
include ci.mk
include scripts/checks.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE synth-slice floorplan-slice scan-slice power-slice global-place-slice stitch-slice \
  place-slice cts-slice global-route-slice route-slice finish-slice views-slice picture-slice \
  early-slice validate-slice

# a stage reruns when the hash of its inputs' content changes, not their dates
define stamp
@mkdir -p $(@D)
@cat $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# slice
SLICE_BUILD ?= build/kdpd_slice
SLICE_RTL ?= $(call json_files,designs/kdpd_slice.json)
SLICE_SDC := constraints/kdpd_slice.sdc
SLICE_FLOW := flow/setup.tcl flow/kdpd_slice.cfg.tcl $(SLICE_SDC) tools/tools.mk
SLICE_PNR = FLOW_DESIGN=kdpd_slice FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_NETLIST=$(SLICE_BUILD)/synth.v $(PNR)

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	@mkdir -p $(@D)/logs
	$(SYNTH) kdpd_slice $(SLICE_SDC) $(@D) $(SLICE_RTL) > $(@D)/logs/synth.log 2>&1 || (tail -30 $(@D)/logs/synth.log; exit 1)
	@cat $(@D)/synth_vt.txt

# $(1) stage, $(2) script, $(3) input of the stage, $(4) further files it reads
define slice_stage
$(SLICE_BUILD)/$(1).stamp: FORCE $(SLICE_BUILD)/$(3)
	$$(call stamp,$(SLICE_BUILD)/$(3) flow/$(2).tcl $(SLICE_FLOW) $(4))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).stamp
	@mkdir -p $(SLICE_BUILD)/logs
	$$(SLICE_PNR) flow/$(2).tcl > $(SLICE_BUILD)/logs/$(1).log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/$(1).log; exit 1)
endef

$(eval $(call slice_stage,1_floorplan,floorplan,synth.v))
$(eval $(call slice_stage,2_scan,scan_swap,1_floorplan.odb))
$(eval $(call slice_stage,3_power,power,2_scan.odb))
$(eval $(call slice_stage,4_global,global_place,3_power.odb))
$(eval $(call slice_stage,5_stitch,scan_stitch,4_global.odb))
$(eval $(call slice_stage,6_placed,place,5_stitch.odb))
$(eval $(call slice_stage,7_cts,cts,6_placed.odb,flow/summary.tcl))
$(eval $(call slice_stage,8_grt,global_route,7_cts.odb,flow/summary.tcl))
$(eval $(call slice_stage,9_route,route,8_grt.odb,flow/summary.tcl))
include flow/eco.mk
$(eval $(call slice_stage,final,finish,11_area.odb,flow/summary.tcl))

# GDS from the kit's cell layouts; the fakeram macros have none and keep their LEF shapes
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(macro).lef)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def=$(SLICE_BUILD)/final.def -rd out=$@ \
	  -rd platform=$(ASAP7_DIR) -rd lefs="$(SLICE_LEFS)" > $(SLICE_BUILD)/logs/gds.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/gds.log; exit 1)

# the sign-off extraction of the routed slice, from its DEF, for the routed check and the views
$(SLICE_BUILD)/%_rcx.spef: $(SLICE_BUILD)/%.odb flow/extract.tcl
	EXTRACT_LEFS="$(SLICE_LEFS)" EXTRACT_DEF=$(SLICE_BUILD)/$*.def EXTRACT_SPEF=$@ \
	  openroad -no_splash -no_init -threads $(PNR_THREADS) -exit flow/extract.tcl > $(SLICE_BUILD)/logs/$*_rcx.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/$*_rcx.log; exit 1)

# timing views for the top, one corner a session
SLICE_VIEW_CORNERS := SS FF TT
$(SLICE_BUILD)/views/kdpd_slice_%.lib: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final_rcx.spef flow/views.tcl tools/pnr_hooks.tcl
	@mkdir -p $(@D)
	FLOW_CORNER=$* FLOW_HOOKS=tools/pnr_hooks.tcl $(SLICE_PNR) flow/views.tcl > $(SLICE_BUILD)/logs/views_$*.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/views_$*.log; exit 1)

$(SLICE_BUILD)/reports/kdpd_slice_routed.png: $(SLICE_BUILD)/9_route.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(SLICE_BUILD)/9_route.def FLOW_IMAGE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/picture.log; exit 1)

$(SLICE_BUILD)/placed_report.stamp: FORCE $(SLICE_BUILD)/6_placed.odb
	$(call stamp,$(SLICE_BUILD)/6_placed.odb flow/report_placed.tcl $(SLICE_FLOW))

$(SLICE_BUILD)/reports/placed_summary.txt: $(SLICE_BUILD)/placed_report.stamp
	@mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_PNR) flow/report_placed.tcl > $(SLICE_BUILD)/logs/report_placed.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/report_placed.log; exit 1)
	@cat $@

synth-slice: $(SLICE_BUILD)/synth.v
floorplan-slice: $(SLICE_BUILD)/1_floorplan.odb
scan-slice: $(SLICE_BUILD)/2_scan.odb
power-slice: $(SLICE_BUILD)/3_power.odb
global-place-slice: $(SLICE_BUILD)/4_global.odb
stitch-slice: $(SLICE_BUILD)/5_stitch.odb
place-slice: $(SLICE_BUILD)/reports/placed_summary.txt
cts-slice: $(SLICE_BUILD)/7_cts.odb
global-route-slice: $(SLICE_BUILD)/8_grt.odb
route-slice: $(SLICE_BUILD)/9_route.odb
finish-slice: $(SLICE_BUILD)/final.gds views-slice
views-slice: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_BUILD)/views/kdpd_slice_$(corner).lib)
picture-slice: $(SLICE_BUILD)/reports/kdpd_slice_routed.png

validate-slice:
	signoff validate signoff/kdpd_slice.toml

early-slice: place-slice
	signoff run signoff/kdpd_slice.toml --early $(SLICE_BUILD)/6_placed.def

# top
include flow/top.mk

# equivalence, routed checks and the whole sign-off
include signoff.mk
include tools/probes.mk
