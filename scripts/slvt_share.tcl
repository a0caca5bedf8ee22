set level $::env(SLVT_LEVEL)
set database $::env(SLVT_DB)
set out_dir $::env(SLVT_OUT)
if {![file readable $database]} {
  error "$database is missing"
}
read_db $database

# logic cells only: taps, fill and decaps have no threshold to choose, and macros are not cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
    error "$name has no threshold suffix"
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}

file mkdir $out_dir
set file [open $out_dir/summary.tsv.new w]
puts $file "level\t$level\ndata\t$::env(SLVT_DATA)\ncells\t$cells\nslvt_cells\t$slvt"
close $file
file rename -force $out_dir/summary.tsv.new $out_dir/summary.tsv
