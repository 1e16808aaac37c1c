# Shell netlist: every module of the top except ocote_core, which stays a black box
yosys -import
set out $::env(FLOW_OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

set gen $::env(GEN)
read_slang -v $cells -v flow/ecp5_bb.sv -v flow/core_ports.sv -D OCOTE_SHELL_SYNTH \
  -G GEOMETRY_TABLE_FILE=\"$gen/geometry_table.hex\" -G GEOMETRY_BASE_FILE=\"$gen/geometry_base.hex\" \
  --top ocote_top {*}$::env(SOURCES)
synth_ecp5 -nowidelut -top ocote_top
tee -o $out/utilization.txt stat

# Keep only ocote_top, so that the join reads each library cell once
delete =A:blackbox
write_json $out/shell.json
