# Core netlist of one variant
yosys -import
set out $::env(FLOW_OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

set gen $::env(GEN)
read_slang -v $cells -v flow/ecp5_bb.sv -G VARIANT=\"$::env(VARIANT)\" \
  -G DRIFT_TABLE_FILE=\"$gen/drift_table.hex\" --top ocote_core {*}$::env(SOURCES)
synth_ecp5 -nowidelut -top ocote_core
tee -o $out/utilization.txt stat

delete =A:blackbox
write_json $out/core.json
