# diagnostics of the layout tool's timer on a routed level, not judged
.PHONY: joint-inputs-slice joint-inputs-top

# $(1) build folder, $(2) variable of the layout command
define joint_inputs
	@mkdir -p $(1)/reports
	SIGNOFF_MODE=func JOINT_REPORT=$(1)/reports/joint_inputs_func.txt $($(2)) tools/joint_inputs.tcl > $(1)/logs/joint_inputs.log 2>&1 || (tail -30 $(1)/logs/joint_inputs.log; exit 1)
	@cat $(1)/reports/joint_inputs_func.txt
endef

joint-inputs-slice: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final_rcx.spef
	$(call joint_inputs,$(SLICE_BUILD),SLICE_PNR)

joint-inputs-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final_rcx.spef
	$(call joint_inputs,$(TOP_BUILD),TOP_PNR)
