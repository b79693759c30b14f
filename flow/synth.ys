# The synthesis target puts the chparam of flow/identity.py after the read_verilog line
read_verilog -D SYNTHESIS rtl/*/*.v

# The &mfs step of this ABC build stops on an assertion on the full netlist, after the mapping
# before it has been written, so the mapping is taken without &mfs on purpose.
scratchpad -set abc9.nomfs 1
synth_ecp5 -nowidelut -top massicot_top
