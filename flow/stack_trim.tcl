# narrower supply stacks on the rails: every via of VDD and VSS from M2 to M4
# keeps only the middle columns of its cuts.
# The stacks of flow/pdn.tcl have four cuts side by side on every level, so
# that the stacks under one M9 strap leave M3 pads about 0.37 um wide on every
# rail of its net (10 M3 tracks), one above the other every 0.54 um over the
# whole core height. Every router fault of runs/r08, r09 and r10 that the
# router left was an M3 short or spacing fault against such a pad. With two
# cuts the pad is 0.14 um wide (4 tracks). V4 to V8 keep four cuts, and the
# M4 pad of the V4 via still covers the V3 cuts.
# The V2 and V3 cuts of one stack carry one rail's current from one strap;
# each level of a stack loses half its cuts (17.2 ohm a cut in the platform's
# RC rules), which adds about 0.2% to the static drop on an estimate of
# 60 uA a stack (runs/r11 reads the drop that sign-off computes).
# The V1 cuts that join the M1 and M2 rails (one row along the whole rail)
# are left alone.
# Returns the number of vias that it narrowed; a second call finds none.
proc trim_stacks {columns} {
  set block [ord::get_db_block]
  set trimmed 0
  set narrow_vias {}
  foreach net {VDD VSS} {
    set net_obj [$block findNet $net]
    set replace {}
    foreach swire [$net_obj getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} continue
        if {[[$via getBottomLayer] getName] ni {M2 M3}} continue
        set params [$via getViaParams]
        if {[$params getNumCutCols] <= $columns} continue
        if {[$params getNumCutRows] != 1} {
          error "stack_trim: via [$via getName] of $net has [$params getNumCutRows] rows of cuts"
        }
        set old_name [$via getName]
        if {![dict exists $narrow_vias $old_name]} {
          set new_name "${old_name}_trim$columns"
          set narrow [$block findVia $new_name]
          if {$narrow eq "NULL"} {
            set narrow [odb::dbVia_create $block $new_name]
            $params setNumCutCols $columns
            $narrow setViaParams $params
          }
          dict set narrow_vias $old_name $narrow
        }
        lassign [$wire getViaXY] x y
        lappend replace [list $swire $wire [dict get $narrow_vias $old_name] $x $y [$wire getWireShapeType]]
      }
    }
    foreach item $replace {
      lassign $item swire wire narrow x y type
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $narrow $x $y $type
      incr trimmed
    }
    puts "stack_trim: $net, [llength $replace] vias narrowed to $columns cuts"
  }
  return $trimmed
}
