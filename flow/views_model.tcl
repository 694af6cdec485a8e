# ============================================================================
# views_model.tcl  Liberty timing model of hrpd for one mode and corner
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set flow_out  $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------

# With a second corner loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top
set tag [string toupper $corner]
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $flow_out/6_final.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc (about 25 ps), so the model is written from the resolved SDC with its
# set_driving_cell lines taken out
set input [open $views_out/hrpd_$mode.sdc]
set model_sdc $views_out/hrpd_${mode}_$corner.model.sdc
set output [open $model_sdc w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped == 0} {
  puts "views_model: FAIL, hrpd_$mode.sdc sets no driving cell to take out"
  exit 1
}

# The SPEF is read after the SDC, so that the port loads reach the reduced
# nets
read_sdc $model_sdc
file delete $model_sdc
read_spef $flow_out/6_final.spef

# ----------------------------------------------------------------------------
# Model and clock insertion
# ----------------------------------------------------------------------------

# The tool's model is nominal. flow/views_model_correct.tcl turns it into
# the hand-off pair once flat timing and the wrapper have measured it.
set name hrpd_${mode}_$corner
set model_out $flow_out/views_model
file mkdir $model_out
write_timing_model -library_name $name -cell_name hrpd $model_out/$name.raw.lib

# Arrivals from an ideal edge at the clock pin: the mean over the
# registers, and the early and late rising arrival at each reference
# register of the port budgets, which a -min and a -max delay count from
source /opt/signoff/sdc.tcl
set output [open $views_out/$name.clocks w]
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  puts $output [format "mean      %-9s %8.1f" $clock $mean]
  puts [format "views_model: %s %s mean arrival %.1f ps" $name $clock $mean]
}
set references {}
set input [open $views_out/hrpd_$mode.sdc]
while {[gets $input line] >= 0} {
  if {[regexp {\[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $pin $clock
  }
}
close $input
dict for {pin clock} $references {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  puts $output [format "reference %-9s %8.1f %8.1f %s" $clock $early $late $pin]
  puts [format "views_model: %s %s reference %s early %.1f late %.1f ps" $name $clock $pin $early $late]
}
close $output

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "views_model: $model_out/$name.raw.lib written"
