# ============================================================================
# ci_checks.tcl  Constraint, macro and supply checks on the placed design
# ============================================================================

source flow/setup.tcl
read_db $flow_out/3_3_scan_stitch.odb
source $platform/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the constraints name must exist, so warnings from
# reading them count as failures
sta::redirect_string_begin
set read_error [catch {read_sdc constraints/flow.sdc} message]
set sdc_log [sta::redirect_string_end]
if {$read_error} {
  lappend failures "constraints: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matched nothing|no matches} $line]} {
    lappend failures "constraints: $line"
  }
}

# The synchronizer inputs from the reset ports are timed by set_max_delay
# alone, which check_setup still lists, so an endpoint counts as
# unconstrained only when no path to it is timed at all
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
foreach line [split [string trim $unconstrained] "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match "Warning: There*" $endpoint]} {
    continue
  }
  if {![llength [find_timing_paths -to [get_pins $endpoint] -path_delay max]]} {
    lappend failures "unconstrained: $endpoint"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 8} {
  lappend failures "macros: found [llength $boxes], expected 8"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
# Cells are not yet legal after global placement, so only the grid and the
# fixed instances are traced here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci_checks: [llength $failures] failures"
  exit 1
}
puts "ci_checks: constraints, macros and supplies clean"
