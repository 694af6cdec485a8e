# ============================================================================
# views_wrapper.tcl  Abstract and timing model read back in a wrapper
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set views_out $::env(VIEWS_OUT)
set check_out $::env(VIEWS_CHECK_OUT)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set name      hrpd_${mode}_$corner
set liberty   [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views_out/$name.lib"}]
set early     [expr {[info exists ::env(VIEW_LIBERTY_MIN)] ? $::env(VIEW_LIBERTY_MIN) : "$views_out/${name}_min.lib"}]
file mkdir $check_out

source scripts/port_slack.tcl

proc fail {message} {
  puts "views_wrapper: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Abstract and model
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_out/hrpd.lef
set tag [string toupper $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz

# The late model times setup and the early one hold. Without an early
# model, as for the tool's own, the one model times both.
set models [list $liberty]
if {$early eq ""} {
  read_liberty $liberty
} else {
  read_liberty -max $liberty
  read_liberty -min $early
  lappend models $early
}

set master [[ord::get_db] findMaster hrpd]
if {$master eq "NULL"} {
  fail "hrpd.lef holds no macro hrpd"
}
set cells [get_lib_cells */hrpd]
if {[llength $cells] != [llength $models]} {
  fail "[llength $cells] cells hrpd in [llength $models] models"
}

# Pins of the abstract against the ports of the model, supplies included
set lef_pins {}
set signal_pins {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$mterm getName]
  }
}
foreach cell $cells {
  set library [get_name [$cell liberty_library]]
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend lib_pins [$port name]
    }
  }
  $ports finish
  set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
  set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
  if {[llength $only_lef] || [llength $only_lib]} {
    fail "pins only in the abstract: $only_lef; only in $library: $only_lib"
  }
  puts "views_wrapper: [llength $lef_pins] pins agree between hrpd.lef and $library"
}

# ----------------------------------------------------------------------------
# Pin map by edge and layer
# ----------------------------------------------------------------------------

# West and east pins are on M4, north and south pins on M5
set edge_layers {west M4 east M4 north M5 south M5}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
set edges  {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {$pin ni $signal_pins} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == $width} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMin] == 0} {
    set edge south
    set along [$box xMin]
  } elseif {[$box yMax] == $height} {
    set edge north
    set along [$box xMin]
  } else {
    fail "$pin lies inside the outline"
  }
  if {$layer ne [dict get $edge_layers $edge]} {
    fail "$pin on the $edge edge is on $layer"
  }
  regsub {\[\d+\]$} $pin {} group
  dict lappend edges "$edge $layer $group" [expr {$along / double($dbu)}]
}
set map [open $check_out/pin_map.txt w]
foreach key [lsort [dict keys $edges]] {
  set places [dict get $edges $key]
  puts $map [format "%-6s %-3s %-16s %4d %9.3f %9.3f" {*}$key [llength $places] \
    [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}
close $map

# ----------------------------------------------------------------------------
# Wrapper with one instance
# ----------------------------------------------------------------------------

set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {$pin ni $signal_pins} {
    continue
  }
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
  dict set widths $pin [expr {max($bit + 1, [dict exists $widths $pin] ? [dict get $widths $pin] : 0)}]
  dict set directions $pin [string tolower [$mterm getIoType]]
}
set wrapper $check_out/hrpd_wrapper.v
set output [open $wrapper w]
puts $output "module hrpd_wrapper ([join [dict keys $widths] {, }]);"
dict for {pin bits} $widths {
  set range [expr {$bits > 0 ? "\[[expr {$bits - 1}]:0\] " : ""}]
  puts $output "  [dict get $directions $pin] $range$pin;"
}
set connections [lmap pin [dict keys $widths] { string cat . $pin ( $pin ) }]
puts $output "  hrpd u_hrpd ([join $connections {, }]);"
puts $output "endmodule"
close $output

read_verilog $wrapper
link_design hrpd_wrapper

# ----------------------------------------------------------------------------
# Port budgets at the wrapper
# ----------------------------------------------------------------------------

# Sign-off counts a -max port delay from the late arrival at the reference
# register and a -min delay from its early arrival. The model measures both
# from an ideal edge at its clock pin, so the clock ports lose their driving
# cell and each delay moves by that arrival, later for an input and earlier
# for an output. The model's arcs already carry the block's derates, which
# are therefore not applied again.
set clock_ports {clk ring_clk}
set references {}
set input [open $views_out/$name.clocks]
while {[gets $input line] >= 0} {
  if {[regexp {^mean\s} $line]} {
    continue
  }
  if {![regexp {^reference\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)$} $line -> early late pin]} {
    fail "unparsed line in $name.clocks: $line"
  }
  dict set references $pin [list -min $early -max $late]
}
close $input

set delay_pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set input [open $views_out/hrpd_$mode.sdc]
set wrapper_sdc $check_out/$name.wrapper.sdc
set output [open $wrapper_sdc w]
set moved 0
while {[gets $input line] >= 0} {
  if {[string match set_timing_derate* $line]} {
    continue
  }
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    continue
  }
  if {[string match {set_*_delay *-reference_pin*} $line]} {
    if {![regexp $delay_pattern $line -> command kind delay clock side pin ports]} {
      fail "unparsed line in hrpd_$mode.sdc: $line"
    }
    if {![dict exists $references $pin]} {
      fail "$name.clocks gives no arrival at $pin"
    }
    set arrival [dict get $references $pin $side]
    set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\] %s -add_delay %s" $command $delay $clock $side $ports]
    incr moved
  }
  puts $output $line
}
close $input
close $output
if {$moved == 0} {
  fail "hrpd_$mode.sdc has no port delay with a reference pin"
}
read_sdc $wrapper_sdc

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# By arc and transition for the model correction, by port for the check
if {[info exists ::env(VIEW_ARCS)]} {
  set result $check_out/$name.wrapper_arcs.tsv
  set count [write_arc_slacks $result $clock_ports u_hrpd]
  set unit arcs
} else {
  set result $check_out/$name.wrapper.tsv
  set count [write_port_slacks $result $clock_ports]
  set unit ports
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "views_wrapper: $count $unit of $name timed at the wrapper, $result"
