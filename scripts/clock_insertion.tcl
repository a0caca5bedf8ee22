set mode $::env(INSERTION_MODE)
set corner $::env(INSERTION_CORNER)
foreach file [list $::env(INSERTION_DB) $::env(INSERTION_SPEF) constraints/kv_array/$mode.sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

source flow/lib/kit.tcl
read_kit [list $corner]
read_lef $::env(ENGINE_VIEWS)/kv_engine.lef
read_liberty -corner $corner $::env(ENGINE_VIEWS)/kv_engine_[dict get {slow ss fast ff} $corner].lib
read_db $::env(INSERTION_DB)

# the tree is built, so the constraints' port budgets count from the mean arrival that this reports
set ::clock_tree_built 1
read_spef -corner $corner $::env(INSERTION_SPEF)
read_sdc constraints/kv_array/$mode.sdc
set_propagated_clock [all_clocks]
set clock [expr {$mode eq "shift" ? "shift_ph0" : "clk"}]
puts [format "insertion\t%s\t%s\t%s\t%.1f" $mode $corner $clock [mean_clock_arrival $clock $corner]]
