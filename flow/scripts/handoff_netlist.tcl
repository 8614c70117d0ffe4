# Lestes-WS netlists

source [file dirname [info script]]/common.tcl
stage_begin "handoff netlist" $::env(HANDOFF_ODB)

# write both netlists, every cell included, as the final stage does
set directory $::env(HANDOFF_DIR)
write_verilog $directory/lestes_ws.v.new
write_verilog -include_pwr_gnd $directory/lestes_ws_pg.v.new
file rename -force $directory/lestes_ws.v.new $directory/lestes_ws.v
file rename -force $directory/lestes_ws_pg.v.new $directory/lestes_ws_pg.v
puts "== handoff netlist: wrote lestes_ws.v and lestes_ws_pg.v"
