# The top uses this estimate of the engine's abstract until the engine's
# flow has written its own: a 168 um square bounding box with its notch, the
# ports on their edges, and M6 supply straps.
lassign $argv lef_file def_file

set site_width 0.054
set row_pair 0.54
set width [expr {round(168.0 / $site_width) * $site_width}]
set height [expr {round(168.0 / $row_pair) * $row_pair}]
set notch_width [expr {round(0.35 * $width / $site_width) * $site_width}]
set notch_height [expr {round(0.40 * $height / $row_pair) * $row_pair}]
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]

proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

set direction {}
foreach name [concat clk_core clk_ring core_reset ring_reset [bits engine_id 3] \
                desc0_valid [bits desc0_data 256] desc1_valid [bits desc1_data 256] \
                cmd_credit evt_credit ring_in_valid ring_in_first ring_in_last [bits ring_in_data 32] \
                scan_en [bits scan_in 5]] {
  dict set direction $name INPUT
}
foreach name [concat desc0_credit desc1_credit cmd_valid [bits cmd_data 160] evt_valid [bits evt_data 64] \
                ring_out_valid ring_out_first ring_out_last [bits ring_out_data 32] [bits scan_out 5]] {
  dict set direction $name OUTPUT
}

# Pins two M4 or M5 tracks apart, centred on their span, 0.192 um long and
# standing 0.096 um inside the edge, as the engine's pin script puts them.
set pins {}
proc pin_row {names layer across first last inward} {
  set pitch 0.048
  set count [llength $names]
  set step [expr {max(2, int(abs($last - $first) / $count / $pitch)) * $pitch}]
  set sign [expr {$last >= $first ? 1 : -1}]
  set start [expr {($first + $last) / 2.0 - $sign * $step * ($count - 1) / 2.0}]
  set start [expr {0.012 + round(($start - 0.012) / $pitch) * $pitch}]
  set near [expr {$across + $inward * 0.096}]
  set far [expr {$across + $inward * 0.288}]
  foreach name $names {
    if {$layer eq "M4"} {
      set box [list [expr {min($near, $far)}] [expr {$start - 0.012}] [expr {max($near, $far)}] [expr {$start + 0.012}]]
    } else {
      set box [list [expr {$start - 0.012}] [expr {min($near, $far)}] [expr {$start + 0.012}] [expr {max($near, $far)}]]
    }
    lappend ::pins $name $layer $box
    set start [expr {$start + $sign * $step}]
  }
}

set margin 2.0
pin_row [concat desc0_valid [bits desc0_data 256] desc0_credit desc1_valid [bits desc1_data 256] desc1_credit] M4 \
  $notch_x [expr {$height - $margin}] [expr {$notch_y + $margin}] -1
pin_row [concat clk_core core_reset [bits engine_id 3] cmd_valid [bits cmd_data 160] cmd_credit \
           evt_valid [bits evt_data 64] evt_credit] M5 \
  $notch_y [expr {$notch_x + $margin}] [expr {$width - $margin}] -1
for {set chain 0} {$chain < 4} {incr chain} {
  set y [expr {($chain + 0.5) * $height / 4.0}]
  pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M4 0.0 $y $y 1
}
set y [expr {($notch_y + $height) / 2.0}]
pin_row [concat clk_ring ring_reset ring_in_valid ring_in_first ring_in_last [bits ring_in_data 32] \
           ring_out_valid ring_out_first ring_out_last [bits ring_out_data 32] scan_en {scan_in[4]} {scan_out[4]}] M4 \
  0.0 $y $y 1

# supply straps on M6 every 5.4 um, stopping short of the notch
set straps {VDD {} VSS {}}
for {set y 0.513} {$y + 0.672 < $height} {set y [expr {$y + 5.4}]} {
  foreach net {VDD VSS} bottom [list $y [expr {$y + 0.384}]] {
    set top [expr {$bottom + 0.288}]
    set right [expr {$top <= $notch_y ? $width : $notch_x - 0.5}]
    dict lappend straps $net [list 0.5 $bottom $right $top]
  }
}

set out [open $lef_file w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO rxe_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rxe_engine 0 0 ;"
puts $out [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach {name layer box} $pins {
  puts $out "  PIN $name\n    DIRECTION [dict get $direction $name] ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
  puts $out "    END\n  END $name"
}
foreach net {VDD VSS} use {POWER GROUND} {
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  foreach box [dict get $straps $net] { puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box] }
  puts $out "    END\n  END $net"
}
puts $out "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $out "    LAYER $layer ;"
  puts $out [format "      RECT 0 0 %.3f %.3f ;" $width $notch_y]
  puts $out [format "      RECT 0 0 %.3f %.3f ;" $notch_x $height]
}
puts $out "  END\nEND rxe_engine\n\nEND LIBRARY"
close $out

set out [open $def_file w]
set nm {apply {{value} {expr {round($value * 1000)}}}}
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN rxe_engine ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $out [format "DIEAREA ( 0 0 ) ( %d 0 ) ( %d %d ) ( %d %d ) ( %d %d ) ( 0 %d ) ;" \
  [{*}$nm $width] [{*}$nm $width] [{*}$nm $notch_y] [{*}$nm $notch_x] [{*}$nm $notch_y] \
  [{*}$nm $notch_x] [{*}$nm $height] [{*}$nm $height]]
puts $out "END DESIGN"
close $out
puts [format "estimated engine %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_width $notch_height]
