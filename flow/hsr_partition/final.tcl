source [file dirname [info script]]/setup.tcl

read_db $build/hold.odb

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose
flow_check_supply $reports/final_supply.rpt
flow_check_port_buffers $reports/final_ports.rpt

# OUTPUTS
# The GDS is merged from the DEF afterwards, with the kit's cell layouts.
set base $build/final
write_db $base.odb.tmp
write_def $base.def.tmp
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $base.v.tmp
foreach kind {odb def v} {
  file rename -force $base.$kind.tmp $base.$kind
}
flow_report_cells $reports/final_cells.rpt
