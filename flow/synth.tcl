# ============================================================================
# synth.tcl  Yosys synthesis of hrpd onto ASAP7 cells
# ============================================================================

yosys -import

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set out_dir    $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set seq_lib    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set ram_lib    $lib_dir/fakeram_256x64.lib
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  lappend logic_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend logic_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend logic_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend logic_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

read_liberty -lib $seq_lib
read_liberty -lib $ram_lib
foreach lib $logic_libs {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# The clock gate stays a black box here and becomes the kit ICG below
read_slang --keep-hierarchy --top hrpd -G N_LAG=$::env(N_LAG) \
  --blackboxed-module hrpd_clock_gate \
  --blackboxed-module fakeram_256x64 \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top hrpd
techmap -map flow/hrpd_clock_gate_map.v
yosys proc

# Register arrays become one register per element here, before synth's
# memory passes can merge the write ports of an array into wider words. A
# merged array names its bits by the wide word (trim_new[0][10] for element
# 1, bit 0), so sign-off paired 118 registers with the wrong element in run
# 04b. Unwidened, every flop keeps the name of its element and bit.
memory -nowiden

# Register variables must win the naming of their nets over module ports,
# because the stage, scan and crossing scripts find flops by these names
setattr -set register_output 1 t:\$*dff* %co:+\[Q\] w:* %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Units above the size threshold keep their boundary until mapping, so their
# cells carry the unit's instance path for the floorplan queries
synth -top hrpd -booth -nofsm -run begin:fine
rtlil::set_attr -mod -uint ICGx2_ASAP7_75t_L gate_cost_equivalent 3
rtlil::set_attr -mod -uint fakeram_256x64 gate_cost_equivalent 8000
keep_hierarchy -min_cost $::env(SYNTH_KEEP_COST)
synth -top hrpd -flatten -booth -nofsm -run coarse:fine
synth -top hrpd -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Flops are named after the register bit that they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Tiny drives crowd the pins, and DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$abc_libs {*}$dont_use_args

# Mapped cells get plain names inside their unit, so that the flattened
# name still carries the unit's instance path
set index 0
foreach module [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy]] "\n"] {
  yosys cd $module
  foreach cell [split [string trim [tee -q -s result.string select -list c:\$*]] "\n"] {
    yosys rename [lindex [split $cell /] end] g[incr index]
  }
  yosys cd ..
}
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# ----------------------------------------------------------------------------
# Checks, counts and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.rpt check
check -assert -mapped

set stat_libs {}
foreach lib [concat [list $seq_lib $ram_lib] $logic_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.rpt stat {*}$stat_libs

# Cells by unit, from the instance path that each cell name carries
set units [dict create]
foreach cell [split [string trim [tee -q -s result.string select -list hrpd/t:*]] "\n"] {
  set name [string range $cell [string length "hrpd/"] end]
  regsub {^\$flatten\\} $name {} name
  if {[string index $name 0] eq "\$"} {
    set unit "(top)"
  } elseif {![regexp {^(.*?)\.\$} $name -> unit] && ![regexp {^(.*)\.[^.]*$} $name -> unit]} {
    set unit "(top)"
  }
  dict incr units $unit
}
set report [open $out_dir/synth_units.rpt w]
puts $report [format "%-56s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-56s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-56s %8d" total [tcl::mathop::+ {*}[dict values $units]]]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
