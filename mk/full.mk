# FULL-LENGTH RUNS
# Each case in tests/cases/full/ runs 20 ms of traffic, outside CI. The wall time and the machine
# load at start and end are written beside each log.
TB_FULL_DIR := tests/cases/full
TB_FULL_JOBS ?= 3

.PHONY: tb-full

tb-full: tb-build
	@mkdir -p $(TB_DIR)/full
	@ls $(TB_FULL_DIR)/*.case | xargs -n 1 basename | sed 's/\.case$$//' | \
	  xargs -P $(TB_FULL_JOBS) -I{} sh -c 'start=$$(date +%s); load=$$(cut -d" " -f1 /proc/loadavg); \
	    $(TB_SIM) --case $(TB_FULL_DIR)/{}.case > $(TB_DIR)/full/{}.log 2>&1; status=$$?; \
	    echo "{}: $$(tail -n 1 $(TB_DIR)/full/{}.log), exit $$status, $$(( $$(date +%s) - start )) s, load $$load to $$(cut -d" " -f1 /proc/loadavg)"' | \
	  sort | tee $(TB_DIR)/full/all.txt
	@test $$(grep -c . $(TB_DIR)/full/all.txt) -eq $$(ls $(TB_FULL_DIR)/*.case | wc -l)
	@! grep -v ' 0 failed, exit 0,' $(TB_DIR)/full/all.txt > /dev/null
