# NAMES FOR THE NETLIST TESTBENCH
# The register bus and the merge's port_off are otherwise absorbed into LUTs, so they are kept
# as nets; the logic they carry is unchanged.
hierarchy -top massicot_top
select -assert-count 7 massicot_top/w:rb_req massicot_top/w:rb_we massicot_top/w:rb_addr massicot_top/w:rb_wdata massicot_top/w:rb_ack massicot_top/w:rb_rdata massicot_top/w:rb_err
select -assert-count 1 merge/w:port_off
select -assert-count 1 *time_base*/w:time_now
setattr -set keep 1 massicot_top/w:rb_* merge/w:port_off *time_base*/w:time_now

# WRITER PROBE AND COUNTER SHADOW
# The histogram model is fed from the writers' words at the cell core and from the event inputs
# and control writes of the cell registers, so those nets are kept under their RTL names too.
select -assert-count 8 cell_core/w:clk cell_core/w:rst cell_core/w:xf_valid cell_core/w:xf_pop cell_core/w:xf_data cell_core/w:xf_in_reset cell_core/w:port_down cell_core/w:flush
select -assert-count 16 *cell_regs*/w:clk *cell_regs*/w:rst *cell_regs*/w:event_valid *cell_regs*/w:event_code *cell_regs*/w:event_length *cell_regs*/w:event_skipped *cell_regs*/w:flush_frame *cell_regs*/w:flush_queued *cell_regs*/w:flush_released *cell_regs*/w:flush_waiting *cell_regs*/w:port_down *cell_regs*/w:lb_req *cell_regs*/w:lb_we *cell_regs*/w:lb_addr *cell_regs*/w:lb_wdata *cell_regs*/w:control_busy
setattr -set keep 1 cell_core/w:clk cell_core/w:rst cell_core/w:xf_valid cell_core/w:xf_pop cell_core/w:xf_data cell_core/w:xf_in_reset cell_core/w:port_down cell_core/w:flush
setattr -set keep 1 *cell_regs*/w:clk *cell_regs*/w:rst *cell_regs*/w:event_valid *cell_regs*/w:event_code *cell_regs*/w:event_length *cell_regs*/w:event_skipped *cell_regs*/w:flush_frame *cell_regs*/w:flush_queued *cell_regs*/w:flush_released *cell_regs*/w:flush_waiting *cell_regs*/w:port_down *cell_regs*/w:lb_req *cell_regs*/w:lb_we *cell_regs*/w:lb_addr *cell_regs*/w:lb_wdata *cell_regs*/w:control_busy
