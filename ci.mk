# continuous integration: the README's test command is 'make ci'
.PHONY: ci ci-model ci-function ci-lanes1 ci-long ci-flow ci-early ci-floorplan ci-equiv

CI_OUT := build/ci
CI_CHECKS := lock,design,bench,mutants,coverage
# the function checks run beside the slice flow, which takes 8 of the 15 cores
CI_SIGNOFF_JOBS := 6

ci: ci-model ci-function ci-lanes1 ci-long ci-flow ci-early ci-floorplan ci-equiv

ci-model: lint
	python3 model/test_model.py
	bash tests/test_check_delivery.sh

ci-function:
	signoff run signoff/kdpd_slice.toml --only $(CI_CHECKS) --out $(CI_OUT)/kdpd_slice -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/kdpd_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/kdpd_top -j $(CI_SIGNOFF_JOBS)

# the one-lane design is built and run by both benches
LANES1_RUNS := workload random_streams coef_stall core_reset apb_reset both_resets reset_sweep \
  window_change malformed cases registers window_length read_after_reset
LANES1_SLICE_RUNS := slice_s0 slice_s3 slice_s5 tap_hold

ci-lanes1:
	@for run in $(LANES1_RUNS); do \
	  LANES=1 tb/run.sh top $$run || exit 1; \
	  grep -qx "BENCH PASS" build/bench/top_lanes1/$$run.log || { echo "one-lane run $$run did not pass"; exit 1; }; \
	done
	@for run in $(LANES1_SLICE_RUNS); do \
	  LANES=1 tb/run.sh slice $$run || exit 1; \
	  grep -qx "BENCH PASS" build/bench/slice_lanes1/$$run.log || { echo "one-lane slice run $$run did not pass"; exit 1; }; \
	done

# two-lane runs that the sign-off bench leaves out: it takes twelve runs and 40 s for all of them,
# and window_length's four windows take about 130,000 cycles
LONG_RUNS := window_length

ci-long:
	@for run in $(LONG_RUNS); do \
	  tb/run.sh top $$run || exit 1; \
	  grep -qx "BENCH PASS" build/bench/top/$$run.log || { echo "two-lane run $$run did not pass"; exit 1; }; \
	done

# The top's stages wait for the slice's final database and timing views, which they read, so
# one graph orders both levels. A second make here would build the top's placement beside ci-early.
ci-flow: finish-slice check-routed-slice check-routed-top
	bash tests/test_check_routed.sh
	bash tests/test_merge_gds.sh

ci-early: early-slice early-top

ci-floorplan: place-slice place-top
	bash tests/test_check_floorplan.sh

# the equivalence targets build nothing, so they run after the flow
ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-slice equiv-top
	bash tests/test_equiv.sh
