`verilator_config

// The merge's per-port off input is read by the lost-clock measurement.
public_flat_rd -module "merge" -var "port_off"

// The bus monitor reads the register bus at the top level, whichever master drives it.
public_flat_rd -module "massicot_top" -var "rb_*"

// The time base is sampled to map stamps back to testbench time in the PPS cases.
public_flat_rd -module "time_base" -var "time_now"

// The shadow count reads the counter store's inputs at the cell registers every cell cycle.
public_flat_rd -module "cell_regs" -var "clk"
public_flat_rd -module "cell_regs" -var "rst"
public_flat_rd -module "cell_regs" -var "event_*"
public_flat_rd -module "cell_regs" -var "flush_*"
public_flat_rd -module "cell_regs" -var "port_down"
public_flat_rd -module "cell_regs" -var "lb_*"

// The writer probe reads the crossing-FIFO words that the ingress writers take, and their controls.
public_flat_rd -module "cell_core" -var "clk"
public_flat_rd -module "cell_core" -var "rst"
public_flat_rd -module "cell_core" -var "xf_*"
public_flat_rd -module "cell_core" -var "port_down"
public_flat_rd -module "cell_core" -var "flush"
public_flat_rd -module "cell_regs" -var "counter_busy"
public_flat_rd -module "cell_regs" -var "control_busy"

// time_start writes the first value of the time base.
public_flat_rw -module "time_base" -var "seconds"
public_flat_rw -module "time_base" -var "nanoseconds"
