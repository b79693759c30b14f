# Time base alone over real seconds of ref_clk at +50 and -50 ppm, outside CI.
TIME_LONG_BUILD := $(BUILD)/time_base_long
TIME_LONG_HARNESS := tb/unit/capture/time_base_long.cpp
TIME_LONG_RTL := rtl/common/sync_bits.v rtl/time/time_base.v
TIME_LONG_PPM ?= 50 -50

.PHONY: time-base-long time-base-long-plant

$(TIME_LONG_BUILD)/obj/Vtime_base: $(TIME_LONG_HARNESS) $(TIME_LONG_RTL) mk/timebase_long.mk
	@mkdir -p $(TIME_LONG_BUILD)
	verilator --cc --exe --build -j 1 -O3 --x-assign fast --x-initial fast -CFLAGS -O3 --top-module time_base \
		-Mdir $(TIME_LONG_BUILD)/obj $(TIME_LONG_RTL) $(TIME_LONG_HARNESS) \
		> $(TIME_LONG_BUILD)/build.log 2>&1 || (tail -20 $(TIME_LONG_BUILD)/build.log; exit 1)

# The runs go side by side, and each must end with "N passed, 0 failed" and exit 0
time-base-long: $(TIME_LONG_BUILD)/obj/Vtime_base
	@for ppm in $(TIME_LONG_PPM); do \
		(/usr/bin/time -f "wall time %e s" $(TIME_LONG_BUILD)/obj/Vtime_base +ppm=$$ppm \
			> $(TIME_LONG_BUILD)/run_$$ppm.log 2>&1; echo "exit $$?" >> $(TIME_LONG_BUILD)/run_$$ppm.log) & \
	done; wait
	@status=0; for ppm in $(TIME_LONG_PPM); do \
		log=$(TIME_LONG_BUILD)/run_$$ppm.log; echo "== $$log"; tail -15 $$log; \
		grep -Eq '^[0-9]+ passed, 0 failed$$' $$log && grep -qx 'exit 0' $$log || status=1; \
	done; exit $$status

# The loop trim applied with the wrong sign must fail both runs
TIME_LONG_PLANT := $(TIME_LONG_BUILD)/plant
time-base-long-plant:
	@mkdir -p $(TIME_LONG_PLANT)
	sed 's/increment <= NOMINAL_INCREMENT + trim_wide;/increment <= NOMINAL_INCREMENT - trim_wide;/' \
		rtl/time/time_base.v > $(TIME_LONG_PLANT)/time_base.v
	! cmp -s rtl/time/time_base.v $(TIME_LONG_PLANT)/time_base.v
	$(MAKE) --no-print-directory time-base-long TIME_LONG_BUILD=$(TIME_LONG_PLANT) \
		TIME_LONG_RTL="rtl/common/sync_bits.v $(TIME_LONG_PLANT)/time_base.v" > $(TIME_LONG_PLANT)/make.log 2>&1; \
		status=$$?; grep -E '^(FAIL|[0-9]+ passed)|locked at|wall time' $(TIME_LONG_PLANT)/make.log; \
		test $$status -ne 0 && test $$(grep -Ec '^[0-9]+ passed, [1-9][0-9]* failed$$' $(TIME_LONG_PLANT)/make.log) -eq 2
