# timing ECO on the routed slice, ahead of finish

$(SLICE_BUILD)/10_eco.stamp: FORCE $(SLICE_BUILD)/9_route.odb
	$(call stamp,$(SLICE_BUILD)/9_route.odb $(SLICE_BUILD)/9_route.spef flow/eco.tcl flow/summary.tcl tools/pnr_hooks.tcl $(SLICE_FLOW))

$(SLICE_BUILD)/10_eco.odb: $(SLICE_BUILD)/10_eco.stamp
	@mkdir -p $(SLICE_BUILD)/logs
	FLOW_DESIGN=kdpd_slice FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_NETLIST=$(SLICE_BUILD)/synth.v FLOW_HOOKS=tools/pnr_hooks.tcl \
	  $(PNR) flow/eco.tcl > $(SLICE_BUILD)/logs/10_eco.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/10_eco.log; exit 1)

# area recovery on the routed slice, after the timing ECO
$(SLICE_BUILD)/11_area.stamp: FORCE $(SLICE_BUILD)/10_eco.odb
	$(call stamp,$(SLICE_BUILD)/10_eco.odb $(SLICE_BUILD)/10_eco.spef flow/area_eco.tcl flow/summary.tcl $(SLICE_FLOW))

$(SLICE_BUILD)/11_area.odb: $(SLICE_BUILD)/11_area.stamp
	@mkdir -p $(SLICE_BUILD)/logs
	FLOW_DESIGN=kdpd_slice FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_NETLIST=$(SLICE_BUILD)/synth.v \
	  $(PNR) flow/area_eco.tcl > $(SLICE_BUILD)/logs/11_area.log 2>&1 || (tail -30 $(SLICE_BUILD)/logs/11_area.log; exit 1)

.PHONY: eco-slice area-slice
eco-slice: $(SLICE_BUILD)/10_eco.odb
area-slice: $(SLICE_BUILD)/11_area.odb
