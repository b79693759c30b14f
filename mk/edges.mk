# TESTBENCH EDGE CHECK
# Every unit testbench and the top-level SystemVerilog wrapper, checked for assignments to design
# inputs made at a rising clock edge.
EDGE_SOURCES := $(sort $(wildcard tb/unit/*/*.sv tb/unit/*/*.v)) tb/top/tb_top.sv
EDGE_PLANT := $(BUILD)/edges

.PHONY: tb-edge-check tb-edge-check-plant
tb-edge-check:
	@test -n "$(filter tb/unit/%,$(EDGE_SOURCES))" || { echo "tb-edge-check: no unit testbench found"; exit 1; }
	python3 tb/edge_check.py $(EDGE_SOURCES)

# Each plant puts one line back as it was before the mend, in a copy, and the check must name that
# copy: a nonblocking reset release after @(posedge), a blocking assignment in an always block and
# a queue pop in an always block.
EDGE_PLANTS := \
  release_on_edge:tb/unit/capture/tb_regbus.sv:'/repeat (3) @(posedge link_clk);/{n;d}' \
  blocking_in_always:tb/unit/cell/tb_ingress_writer.sv:'s/holding <= \#(DRIVE_DELAY) 1.b1;/holding = 1;/' \
  pop_in_always:tb/unit/cell/tb_writer_rate.sv:'/if (xf_pop) begin/{n;d}'

tb-edge-check-plant:
	@for plant in $(EDGE_PLANTS); do name=$${plant%%:*}; rest=$${plant#*:}; file=$${rest%%:*}; \
	  expr=$${rest#*:}; dir=$(EDGE_PLANT)/$$name; copy=$$dir/$$(basename $$file); \
	  rm -rf $$dir; mkdir -p $$dir; sed "$$expr" $$file > $$copy; \
	  if cmp -s $$file $$copy; then echo "$$name: line gone from $$file"; exit 1; fi; \
	  sources=$$(echo " $(EDGE_SOURCES) " | sed "s| $$file | $$copy |"); \
	  python3 tb/edge_check.py $$sources > $$dir/result.txt; status=$$?; \
	  if test $$status -ne 1 || ! grep -q "^$$copy:" $$dir/result.txt; then \
	    echo "$$name: NOT caught (exit $$status)"; cat $$dir/result.txt; exit 1; fi; \
	  echo "$$name: caught, $$(grep -m1 "^$$copy:" $$dir/result.txt)"; done
	@echo "tb-edge-check-plant: every planted line was caught"
