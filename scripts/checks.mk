# the synthesized netlists where present, and the routed databases, which must exist
SLICE_BUILD ?= build/kdpd_slice
TOP_BUILD ?= build/kdpd_top
CHECK_ENV = SIM_RUN='$(SIM_RUN)' SIM_NETLIST='$(SIM_NETLIST)'

.PHONY: checks check-slvt xcheck-slice xcheck-top scan-shift-slice scan-shift-top lint test-checks

checks: lint check-slvt xcheck-slice xcheck-top scan-shift-slice scan-shift-top

lint:
	scripts/lint.sh

# SLVT share of each level's routed netlist, which must exist; the synthesized and placed
# netlists are shown beside it, since the last timing repair swaps thresholds after placement
check-slvt:
	@for routed in $(SLICE_BUILD)/final.def $(TOP_BUILD)/final.def; do \
	  [ -f $$routed ] || { echo "check-slvt: no $$routed, run make finish-top" >&2; exit 1; }; \
	done
	python3 scripts/check_slvt.py $(addprefix --shown ,$(wildcard $(foreach build,$(SLICE_BUILD) $(TOP_BUILD),\
	  $(build)/synth.v $(build)/6_placed.def))) $(SLICE_BUILD)/final.def $(TOP_BUILD)/final.def

# X-check of the RTL and the synthesized netlist, then of the routed database, which must exist
xcheck-slice:
	$(CHECK_ENV) scripts/run_xcheck.sh slice
	@for netlist in $(wildcard $(SLICE_BUILD)/synth.v); do \
	  $(CHECK_ENV) scripts/run_xcheck.sh slice $$netlist || exit 1; \
	done
	@[ -f $(SLICE_BUILD)/final.def ] || { echo "xcheck-slice: no $(SLICE_BUILD)/final.def, run make finish-slice" >&2; exit 1; }
	$(CHECK_ENV) scripts/run_xcheck.sh slice $(SLICE_BUILD)/final.def

xcheck-top:
	$(CHECK_ENV) scripts/run_xcheck.sh top
	@if [ -f $(TOP_BUILD)/synth.v ] && [ -f $(SLICE_BUILD)/synth.v ]; then \
	  $(CHECK_ENV) scripts/run_xcheck.sh top $(TOP_BUILD)/synth.v $(SLICE_BUILD)/synth.v || exit 1; \
	fi
	@[ -f $(TOP_BUILD)/final.def ] && [ -f $(SLICE_BUILD)/final.def ] || \
	  { echo "xcheck-top: no $(TOP_BUILD)/final.def or $(SLICE_BUILD)/final.def, run make finish-top" >&2; exit 1; }
	$(CHECK_ENV) scripts/run_xcheck.sh top $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.def

# scan shift through the chains of the routed databases
scan-shift-slice:
	@[ -f $(SLICE_BUILD)/final.def ] || { echo "scan-shift-slice: no $(SLICE_BUILD)/final.def, run make finish-slice" >&2; exit 1; }
	$(CHECK_ENV) python3 scripts/scan_shift.py $(SLICE_BUILD)/final.def

scan-shift-top:
	@[ -f $(TOP_BUILD)/final.def ] && [ -f $(SLICE_BUILD)/final.def ] || \
	  { echo "scan-shift-top: no $(TOP_BUILD)/final.def or $(SLICE_BUILD)/final.def, run make finish-top" >&2; exit 1; }
	$(CHECK_ENV) python3 scripts/scan_shift.py $(TOP_BUILD)/final.def --block $(SLICE_BUILD)/final.def

# each check passes its good input and fails a broken copy
test-checks:
	$(CHECK_ENV) bash tests/test_check_slvt.sh
	$(CHECK_ENV) bash tests/test_xcheck.sh
	$(CHECK_ENV) bash tests/test_scan_shift.sh
	bash tests/test_lint.sh
	SLICE_BUILD=$(SLICE_BUILD) bash tests/test_check_utilization.sh
	bash tests/test_merge_gds.sh
	bash tests/test_check_floorplan.sh
	SLICE_BUILD=$(SLICE_BUILD) TIMING_THREADS=$(TIMING_THREADS) bash tests/test_flat_timing.sh

# flat timing, clock report and routed utilization
TIMING_THREADS := 4
TIMING_MODES := func scan_shift scan_capture
TIMING_CORNERS := SS FF
SLICE_REPORTS ?= $(SLICE_BUILD)/reports
TOP_REPORTS ?= $(TOP_BUILD)/reports
STA = sta -threads $(TIMING_THREADS) -no_splash -exit
TIMING_SCRIPTS := scripts/timing_session.tcl scripts/flat_timing.tcl
CLOCK_SCRIPTS := scripts/timing_session.tcl scripts/clock_report.tcl
SLICE_INPUTS = $(wildcard $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final_rcx.spef)
TOP_INPUTS = $(wildcard $(TOP_BUILD)/final.v $(TOP_BUILD)/final_rcx.spef)

.PHONY: flat-timing flat-timing-slice clock-report clock-report-slice check-utilization

# $(1) run, $(2) mode, $(3) corner, $(4) script
define timing_session
@mkdir -p $(@D)/logs
TIMING_RUN=$(1) SIGNOFF_MODE=$(2) TIMING_CORNER=$(3) TIMING_WORK=$(@D) SLICE_BUILD=$(SLICE_BUILD) TOP_BUILD=$(TOP_BUILD) \
  $(STA) $(4) > $(@D)/logs/$(basename $(@F)).log 2>&1 || (tail -30 $(@D)/logs/$(basename $(@F)).log; exit 1)
endef

word_of = $(word $(1),$(subst -, ,$(2)))
timing_files = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(1)/$(2)-$(mode)-$(corner).tsv))
clock_files = $(foreach corner,$(TIMING_CORNERS),$(1)/$(2)-$(corner).txt)

# one session for each mode and corner, where a missing input stops the session itself; the
# sessions rerun when the content of their inputs changes
SLICE_VIEWS_ALL = $(wildcard $(SLICE_BUILD)/views/kdpd_slice_*.lib)

$(SLICE_REPORTS)/timing/slice.stamp: FORCE
	$(call stamp,$(SLICE_INPUTS) constraints/kdpd_slice.sdc $(TIMING_SCRIPTS))

$(TOP_REPORTS)/timing/top.stamp: FORCE $(TOP_BUILD)/final_rcx.spef
	$(call stamp,$(TOP_INPUTS) $(SLICE_VIEWS_ALL) constraints/kdpd_top.sdc $(TIMING_SCRIPTS))

$(TOP_REPORTS)/timing/flat.stamp: FORCE $(TOP_BUILD)/final_rcx.spef
	$(call stamp,$(TOP_INPUTS) $(SLICE_INPUTS) constraints/kdpd_top.sdc $(TIMING_SCRIPTS))

$(SLICE_REPORTS)/timing/slice-%.tsv: $(SLICE_REPORTS)/timing/slice.stamp
	$(call timing_session,slice,$(call word_of,1,$*),$(call word_of,2,$*),scripts/flat_timing.tcl)

$(TOP_REPORTS)/timing/top-%.tsv: $(TOP_REPORTS)/timing/top.stamp
	$(call timing_session,top,$(call word_of,1,$*),$(call word_of,2,$*),scripts/flat_timing.tcl)

$(TOP_REPORTS)/timing/flat-%.tsv: $(TOP_REPORTS)/timing/flat.stamp
	$(call timing_session,flat,$(call word_of,1,$*),$(call word_of,2,$*),scripts/flat_timing.tcl)

SLICE_TIMING := $(call timing_files,$(SLICE_REPORTS)/timing,slice)
TOP_TIMING := $(call timing_files,$(TOP_REPORTS)/timing,top) $(call timing_files,$(TOP_REPORTS)/timing,flat)

# a table with negative slack or a missing figure is shown but not kept, so the next make
# judges the sessions again instead of taking the table as up to date
$(SLICE_REPORTS)/slice_timing.txt: $(SLICE_TIMING) scripts/timing_table.py
	python3 scripts/timing_table.py $(SLICE_REPORTS)/timing --runs slice \
	  --slice-summary $(SLICE_BUILD)/reports/runs.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(TOP_REPORTS)/flat_timing.txt: $(SLICE_TIMING) $(TOP_TIMING) scripts/timing_table.py
	python3 scripts/timing_table.py $(SLICE_REPORTS)/timing $(TOP_REPORTS)/timing --runs slice,top,flat \
	  --slice-summary $(SLICE_BUILD)/reports/runs.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

flat-timing-slice: $(SLICE_REPORTS)/slice_timing.txt
	@cat $<

flat-timing: $(TOP_REPORTS)/flat_timing.txt
	@cat $<

# clock arrivals in mission mode, one session a corner
$(SLICE_REPORTS)/clocks/slice.stamp: FORCE
	$(call stamp,$(SLICE_INPUTS) constraints/kdpd_slice.sdc $(CLOCK_SCRIPTS))

$(TOP_REPORTS)/clocks/top.stamp: FORCE $(TOP_BUILD)/final_rcx.spef
	$(call stamp,$(TOP_INPUTS) $(SLICE_VIEWS_ALL) constraints/kdpd_top.sdc $(CLOCK_SCRIPTS))

$(TOP_REPORTS)/clocks/flat.stamp: FORCE $(TOP_BUILD)/final_rcx.spef
	$(call stamp,$(TOP_INPUTS) $(SLICE_INPUTS) constraints/kdpd_top.sdc $(CLOCK_SCRIPTS))

$(SLICE_REPORTS)/clocks/slice-%.txt: $(SLICE_REPORTS)/clocks/slice.stamp
	$(call timing_session,slice,func,$*,scripts/clock_report.tcl)

$(TOP_REPORTS)/clocks/top-%.txt: $(TOP_REPORTS)/clocks/top.stamp
	$(call timing_session,top,func,$*,scripts/clock_report.tcl)

$(TOP_REPORTS)/clocks/flat-%.txt: $(TOP_REPORTS)/clocks/flat.stamp
	$(call timing_session,flat,func,$*,scripts/clock_report.tcl)

SLICE_CLOCKS := $(call clock_files,$(SLICE_REPORTS)/clocks,slice)
TOP_CLOCKS := $(call clock_files,$(TOP_REPORTS)/clocks,top) $(call clock_files,$(TOP_REPORTS)/clocks,flat)

$(SLICE_REPORTS)/clock_report.txt: $(SLICE_CLOCKS)
	for file in $^; do cat $$file; echo; done > $@

$(TOP_REPORTS)/clock_report.txt: $(SLICE_CLOCKS) $(TOP_CLOCKS)
	for file in $^; do cat $$file; echo; done > $@

clock-report-slice: $(SLICE_REPORTS)/clock_report.txt
	@cat $<

clock-report: $(TOP_REPORTS)/clock_report.txt
	@cat $<

# a flat session takes about 18 GB, so the sessions run one at a time
.NOTPARALLEL: $(SLICE_REPORTS)/slice_timing.txt $(TOP_REPORTS)/flat_timing.txt \
  $(SLICE_REPORTS)/clock_report.txt $(TOP_REPORTS)/clock_report.txt

# routed slice against the plan's utilization bars
check-utilization:
	@mkdir -p $(SLICE_REPORTS)
	@python3 scripts/check_utilization.py $(SLICE_BUILD)/final.def $(addprefix --lef ,$(SLICE_LEFS)) \
	  > $(SLICE_REPORTS)/utilization.txt; status=$$?; cat $(SLICE_REPORTS)/utilization.txt; exit $$status
