# Join the shell and core netlists without further optimization
yosys -import
set out $::env(FLOW_OUT)

read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
blackbox =A:whitebox
read_json $::env(SHELL_JSON)
read_json $::env(CORE_JSON)
hierarchy -check -top ocote_top
flatten
tee -o $out/utilization.txt stat
write_json $out/design.json
