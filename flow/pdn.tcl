# ============================================================================
# pdn.tcl  Power grid from M1 rails to M9 power pins
# ============================================================================

source flow/setup.tcl
read_stage 2_2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.40  -offset 0.513

# M6 and M8 run in parallel, so every M8 strap lies centred over an M6
# strap of its own net. pdngen only joins crossing straps, so it first gets
# M7 straps across both, which are cut back to the via stacks below.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 21.60 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 20.00 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays break the V6 and V8 spacing rules, so the cut
# pitches are set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross the SRAMs' M4 rails and join the core M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# M7 cut back to via stacks
# ----------------------------------------------------------------------------

# Only the M7 pieces under an M8 strap of the same net stay, with the V6
# and V7 cuts inside them, so M7 carries no current along the die
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m8 {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
        lappend m8 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set covered 0
        foreach box $m8 {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set covered 1
          }
        }
        if {!$covered} {
          odb::dbSBox_destroy $sbox
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        set layer [$sbox getTechLayer]
        set shape [$sbox getWireShapeType]
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
        odb::dbSBox_destroy $sbox
        foreach box $m8 {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            odb::dbSBox_create $swire $layer $x0 [expr {max($y0, $by0)}] $x1 [expr {min($y1, $by1)}] $shape
          }
        }
      }
    }
  }
}

write_stage 2_3_pdn
