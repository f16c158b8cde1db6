include tools/equiv.mk

.PHONY: equiv-slice equiv-top test-equiv check-routed-slice check-routed-top test-check-routed \
  signoff signoff-build

# equivalence
# The last netlist of each level is proved against its RTL with scan held off. The scan outputs
# are left out of both sides, and fill and tap cells carry no logic.
LIB_DIR = $(ASAP7_DIR)/lib/NLDM
EQUIV_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
    OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
SLICE_MACRO_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
EQUIV_SCAN = --held scan_en=0 --held test_mode=0 --drop-output scan_out
EQUIV_NO_LOGIC = --no-logic 'FILLER*' --no-logic 'TAPCELL*' --no-logic 'DECAP*'

SLICE_EQUIV_NETLIST ?= $(SLICE_BUILD)/final.v
SLICE_STAGES ?= $(SLICE_BUILD)/stages
SLICE_EQUIV_DIR ?= $(SLICE_BUILD)/equiv
TOP_EQUIV_NETLIST ?= $(TOP_BUILD)/final.v
TOP_STAGES ?= $(TOP_BUILD)/stages
TOP_EQUIV_DIR ?= $(TOP_BUILD)/equiv

equiv-slice:
	$(EQUIV_RUN) --work $(SLICE_EQUIV_DIR) --top kdpd_slice --netlist $(SLICE_EQUIV_NETLIST) --stages $(SLICE_STAGES) \
	  $(addprefix --library ,$(EQUIV_LIBS) $(SLICE_MACRO_LIBS)) --clock-port clk $(EQUIV_SCAN) $(EQUIV_NO_LOGIC) $(SLICE_RTL)

# the slices stay boxes, compared at their pins
equiv-top:
	$(EQUIV_RUN) --work $(TOP_EQUIV_DIR) --top kdpd_top --netlist $(TOP_EQUIV_NETLIST) --stages $(TOP_STAGES) \
	  $(addprefix --library ,$(EQUIV_LIBS)) --box kdpd_slice --clock-port clk --clock-port pclk \
	  $(EQUIV_SCAN) $(EQUIV_NO_LOGIC) $(TOP_RTL)

test-equiv:
	bash tests/test_equiv.sh

# routed checks
# The report stage reads each level's final database, after the last detailed route and fill,
# once for each sign-off mode. The slice's timing ECO routes again, so its router report is the ECO's; the
# top's last stage before fill (14_swap) checks its database after any route of its own.
ROUTED_MODES := func scan_shift scan_capture
SLICE_ROUTE_DRC = $(SLICE_BUILD)/reports/11_area_drc.rpt
TOP_ROUTE_DRC = $(TOP_BUILD)/reports/14_swap_drc.rpt

# $(1) build folder, $(2) variable of the layout command, $(3) flow files of the level, $(4) the
# parasitics read, at both levels the sign-off extraction; on the routed top the layout's own
# read the capture inputs' hold at SS some 15 ps worse and setup 8 ps worse than sign-off's
# (run 14), and on the slice setup 6 ps worse (run 13)
define routed_report
$(1)/routed_report.stamp: FORCE $(1)/final.odb $(1)/$(4)
	$$(call stamp,$(1)/final.odb $(1)/$(4) flow/report_routed.tcl $(3))

$(1)/reports/routed_%.txt: $(1)/routed_report.stamp
	@mkdir -p $(1)/logs
	FLOW_SPEF=$(4) SIGNOFF_MODE=$$* FLOW_CORNER=SS $$($(2)) flow/report_routed.tcl > $(1)/logs/report_routed_$$*.log 2>&1 || (tail -30 $(1)/logs/report_routed_$$*.log; exit 1)
	FLOW_SPEF=$(4) SIGNOFF_MODE=$$* FLOW_CORNER=FF $$($(2)) flow/report_routed.tcl > $(1)/logs/report_routed_$$*_FF.log 2>&1 || (tail -30 $(1)/logs/report_routed_$$*_FF.log; exit 1)
endef

$(eval $(call routed_report,$(SLICE_BUILD),SLICE_PNR,$(SLICE_FLOW),final_rcx.spef))
$(eval $(call routed_report,$(TOP_BUILD),TOP_PNR,$(TOP_FLOW),final_rcx.spef))

check-routed-slice: $(foreach mode,$(ROUTED_MODES),$(SLICE_BUILD)/reports/routed_$(mode).txt)
	python3 scripts/check_routed.py --level kdpd_slice --reports $(SLICE_BUILD)/reports --drc $(SLICE_ROUTE_DRC) \
	  --modes $(ROUTED_MODES) --pending signoff/pending

check-routed-top: $(foreach mode,$(ROUTED_MODES),$(TOP_BUILD)/reports/routed_$(mode).txt)
	python3 scripts/check_routed.py --level kdpd_top --reports $(TOP_BUILD)/reports --drc $(TOP_ROUTE_DRC) \
	  --modes $(ROUTED_MODES) --pending signoff/pending

test-check-routed:
	bash tests/test_check_routed.sh

# whole sign-off
# Both levels are built to GDS, then each is judged whole, the slice first because the top's run
# reads the slice's verdict. Every step after the build runs, and the last line fails if any did.
# The own checks are called through MAKE_OWN, so that make -n lists them without running them.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := build/make_signoff

# $(1) step, $(2) command
signoff_step = if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
  echo "$(1) $$result: $$(tail -1 $(SIGNOFF_OUT)/$(1).log)" | tee -a $(SIGNOFF_OUT)/summary.txt
own_step = $(call signoff_step,$(1),$(MAKE_OWN) $(1))
MAKE_OWN = $(MAKE) --no-print-directory

signoff-build: finish-slice finish-top

signoff: signoff-build
	@rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	@$(call signoff_step,signoff-kdpd_slice,signoff run signoff/kdpd_slice.toml -j $(SIGNOFF_JOBS))
	@$(call signoff_step,signoff-kdpd_top,signoff run signoff/kdpd_top.toml -j $(SIGNOFF_JOBS))
	@$(call own_step,checks)
	@$(call own_step,test-checks)
	@$(call own_step,check-routed-slice)
	@$(call own_step,check-routed-top)
	@$(call own_step,test-check-routed)
	@$(call own_step,equiv-slice)
	@$(call own_step,equiv-top)
	@$(call own_step,test-equiv)
	@$(call own_step,flat-timing)
	@$(call own_step,clock-report)
	@$(call own_step,check-utilization)
	@echo "verdicts in $(SIGNOFF_OUT)/summary.txt"; ! grep -q "^[^ ]* FAIL:" $(SIGNOFF_OUT)/summary.txt
