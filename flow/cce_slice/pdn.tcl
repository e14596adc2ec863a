# Slice power grid

# Draw the core grid
# M5 straps of 0.216 um every 2.7 um keep the static drop of the six-bank slice near 0.65%.
# At four banks the stock 0.12 um every 5.4 um left 1.6% on the rails between the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_rails core
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs
# Their supply pins are M4 bars across the whole macro, so the core's M5 straps land on them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_name -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Give the SRAM vias a landing of odd height
# The SRAM's supply bars are 96 nm tall and the SRAM has no layout, so each M4 to M5 via's
# own M4 landing is all the M4 that the GDS holds there. The grid fills each bar with two
# cuts and a 96 nm landing, and 96 nm is an even multiple of M4's 24 nm minimum width,
# which the kit's deck forbids (rule M4.W.3). One cut with no enclosure gives a 24 nm
# landing inside the bar, the same via that the core grid uses on its M4.
proc odd_height_via {block via} {
  set params [$via getViaParams]
  set name "[$via getName]_odd"
  set odd [$block findVia $name]
  if {$odd eq "NULL"} {
    $params setNumCutRows 1
    $params setYBottomEnclosure 0
    $params setYTopEnclosure 0
    set odd [odb::dbVia_create $block $name]
    $odd setViaGenerateRule [$via getViaGenerateRule]
    $odd setViaParams $params
  }
  return $odd
}

proc landing_height {via layer} {
  set height 0
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
      set height [expr {max($height, [$box yMax] - [$box yMin])}]
    }
  }
  return $height
}

proc fix_sram_vias {} {
  set block [ord::get_db_block]
  set min_width [[[$block getTech] findLayer M4] getWidth]
  set changed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set moves {}
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] ne "M4" || ![$via hasParams]} {
          continue
        }
        set height [landing_height $via M4]
        if {$height % $min_width == 0 && ($height / $min_width) % 2 == 0} {
          lappend moves $box
        }
      }
      foreach box $moves {
        set odd [odd_height_via $block [$box getBlockVia]]
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $odd $x $y $shape
        incr changed
      }
    }
  }
  if {$changed == 0} {
    error "no SRAM via with an even-height M4 landing: the grid has changed, check this step"
  }
  puts "pdn: $changed M4 to M5 vias on the SRAM bars given a 24 nm landing"
}
fix_sram_vias
