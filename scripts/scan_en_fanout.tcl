set netlist $::env(SCAN_EN_NETLIST)
set engine_lef $::env(SCAN_EN_ENGINE_VIEWS)/kv_engine.lef
set engine_lib $::env(SCAN_EN_ENGINE_VIEWS)/kv_engine_ss.lib
set out_dir $::env(SCAN_EN_OUT)
foreach file [list $netlist $engine_lef $engine_lib] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

source flow/lib/kit.tcl
read_kit slow
read_lef $engine_lef
read_liberty -corner slow $engine_lib
read_verilog $netlist
link_design kv_array

# every endpoint that the pin reaches through logic, with no constants applied
set ports [get_ports -quiet scan_en]
if {[llength $ports] != 1} {
  error "no scan_en port in $netlist"
}
set registers {}
set outputs {}
set others {}
foreach endpoint [get_fanout -from $ports -flat -endpoints_only] {
  set name [get_full_name $endpoint]
  if {[llength [get_ports -quiet $name]] == 1} {
    if {[string match scan_out* $name]} {
      lappend outputs $name
    } else {
      lappend others $name
    }
  } else {
    lappend registers $name
  }
}

# the pin may reach only the first stage of the clock unit's synchronizer, and the scan outputs that it gates
set file [open $out_dir/summary.tsv w]
puts $file "register_endpoints\t[llength $registers]"
puts $file "scan_out_endpoints\t[llength $outputs]"
puts $file "other_endpoints\t[llength $others]"
foreach name $registers {
  puts $file "register\t$name"
}
foreach name $others {
  puts $file "other\t$name"
}
close $file
puts "scan_en reaches [llength $registers] register pins, [llength $outputs] scan outputs and [llength $others] other ports"
foreach name [concat $registers $others] {
  puts "  $name"
}
if {[llength $others] != 0 || [llength $registers] != 1
    || ![string match {u_clock_unit*u_scan_en_sync*stage1*} [lindex $registers 0]]} {
  error "scan_en reaches more than the clock unit's synchronizer"
}
puts "scan_en reaches one register, the synchronizer's first stage"
