# One unit on its own, for out-of-context timing
yosys -import
set out $::env(FLOW_OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

read_slang -v $cells -v flow/ecp5_bb.sv --top $::env(UNIT) {*}$::env(SOURCES)
synth_ecp5 -nowidelut -top $::env(UNIT)
tee -o $out/utilization.txt stat
write_json $out/unit.json
