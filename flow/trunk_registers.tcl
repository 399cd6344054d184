# Registers on trunk nets
#
# The tree builder leaves a few registers on nets that also feed leaf
# buffers. In the eighth full pass three registers sat on such nets, and one
# of them, u_refetch.u_merge.out_data[111], the far sink of a BUFx24 net
# with 15 leaf buffers 24 um away, reached 71.5 ps of clock-pin slew at TT
# on the flow's extracted parasitics, against 60 ps; every leaf pin was
# under 55 ps. Each such register moves to the nearest leaf net that a
# buffer on the same net drives, so that it keeps its clock and its gate,
# and arrives with the other registers of that net's subtree. Only leaves
# that drive registers alone take it, never a clock gate's output.
proc registers_off_trunks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} $master]} {
        lappend registers $iterm
      } elseif {[string match BUF* $master]} {
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set leaf 1
        foreach sink [[$output getNet] getITerms] {
          if {[$sink isInputSignal] && [[output_iterm [$sink getInst]] getNet] ne "NULL"
              && ([[$sink getMTerm] getName] ne "CLK" || ![string match {*DF*} [[[$sink getInst] getMaster] getName]])} {
            set leaf 0
            break
          }
        }
        if {$leaf} {
          lassign [$output getAvgXY] found x y
          lappend leaves [list [$output getNet] $x $y]
        }
      }
    }
    if {![llength $registers] || ![llength $leaves]} {
      continue
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      utl::info FLW 99 [format "%s/CLK moved from trunk net %s to leaf net %s, %.1f um from its buffer" \
        [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}

