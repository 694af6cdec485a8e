# ============================================================================
# vt_share.tcl  Share of SLVT cells in the placed design
# ============================================================================

source flow/setup.tcl
read_db $flow_out/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_5_place"}].odb

set limit_pct 25.0

# Taps, end caps and fill are physical only and count in no Vt
set cells [dict create LVT 0 SLVT 0 RVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr cells SLVT }
    {_ASAP7_75t_L$}  { dict incr cells LVT }
    {_ASAP7_75t_R$}  { dict incr cells RVT }
  }
}

set total [tcl::mathop::+ {*}[dict values $cells]]
set share [expr {$total ? 100.0 * [dict get $cells SLVT] / $total : 0.0}]
dict for {vt number} $cells {
  puts [format "%-5s %8d  %5.1f%%" $vt $number [expr {$total ? 100.0 * $number / $total : 0.0}]]
}
if {$total == 0} {
  puts "vt_share: no logic cell found"
  exit 1
}
if {$share > $limit_pct} {
  puts [format "vt_share: SLVT at %.1f%% of %d cells, above %.0f%%" $share $total $limit_pct]
  exit 1
}
puts [format "vt_share: SLVT at %.1f%% of %d cells, within %.0f%%" $share $total $limit_pct]
