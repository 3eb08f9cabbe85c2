# Stations, repeaters and wires of the long buses in a cluster database

set odb_file $::env(BUS_PLAN_ODB)
set out_dir $::env(BUS_PLAN_OUT)
set with_wires [expr {$::env(BUS_PLAN_WIRES) eq "1"}]
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "PROBLEM: $text"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
if {[$block getName] ne "npu_cluster"} {
  problem "$odb_file holds [$block getName], not npu_cluster"
}
source $::env(BUS_PLAN_STAGES)

# Cell classes
# Registers and repeaters are told by the master name, so no Liberty is needed. Clock gates count as
# registers at a destination (their enable is a data pin) but never launch a bus bit.
set class_of_master {}
proc cell_class {inst} {
  global class_of_master tiles
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[$inst getName] in $tiles} {
      return tile
    }
    return macro
  }
  if {![dict exists $class_of_master $name]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      set class register
    } elseif {[regexp {^ICG} $name]} {
      set class gate
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set class repeater
    } elseif {[$master isCore]} {
      set class logic
    } else {
      set class other
    }
    dict set class_of_master $name $class
  }
  return [dict get $class_of_master $name]
}

proc is_signal {term} {
  return [expr {[$term getSigType] ni {POWER GROUND}}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Instances by hierarchy, for the pattern look-ups
set instances {}
foreach inst [$block getInsts] {
  dict lappend instances [lindex [split [$inst getName] /] 0] $inst
}

proc instances_matching {pattern} {
  global instances
  set top [lindex [split $pattern /] 0]
  set found {}
  if {[string first * $top] >= 0} {
    set tops [dict keys $instances $top]
  } else {
    set tops [expr {[dict exists $instances $top] ? [list $top] : {}}]
  }
  foreach name $tops {
    foreach inst [dict get $instances $name] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Stage sources as pairs of name and driving terminal
proc stage_sources {stage spec} {
  global block
  set kind [lindex $spec 0]
  set sources {}
  switch $kind {
    registers {
      foreach pattern [lindex $spec 1] {
        set count 0
        foreach inst [instances_matching $pattern] {
          if {[cell_class $inst] ne "register"} {
            continue
          }
          incr count
          foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [is_signal $iterm] && [$iterm getNet] ne "NULL"} {
              lappend sources [plain [$inst getName]] $iterm
            }
          }
        }
        if {$count == 0} {
          problem "stage $stage: no registers match $pattern"
        }
      }
    }
    ports {
      foreach pattern [lindex $spec 1] {
        set count 0
        foreach bterm [$block getBTerms] {
          if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
            incr count
            if {[$bterm getNet] ne "NULL"} {
              lappend sources [plain [$bterm getName]] $bterm
            }
          }
        }
        if {$count == 0} {
          problem "stage $stage: no input ports match $pattern"
        }
      }
    }
    pins {
      lassign $spec kind tile patterns
      set inst [$block findInst $tile]
      if {$inst eq "NULL"} {
        problem "stage $stage: no instance $tile"
        return {}
      }
      foreach pattern $patterns {
        set count 0
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm getIoType] eq "OUTPUT" && [string match $pattern $pin]} {
            incr count
            if {[$iterm getNet] ne "NULL"} {
              lappend sources [plain $pin] $iterm
            }
          }
        }
        if {$count == 0} {
          problem "stage $stage: no output pins of $tile match $pattern"
        }
      }
    }
    default {
      problem "stage $stage: unknown source kind $kind"
    }
  }
  return $sources
}

proc check_destination {stage spec} {
  global block
  lassign $spec kind first second
  switch $kind {
    registers {
      foreach pattern $first {
        set count 0
        foreach inst [instances_matching $pattern] {
          if {[cell_class $inst] in {register gate macro}} {
            incr count
          }
        }
        if {$count == 0} {
          problem "stage $stage: no registers or macros match $pattern"
        }
      }
    }
    ports {
      foreach pattern $first {
        set count 0
        foreach bterm [$block getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [string match $pattern [$bterm getName]]} {
            incr count
          }
        }
        if {$count == 0} {
          problem "stage $stage: no output ports match $pattern"
        }
      }
    }
    pins {
      if {[$block findInst $first] eq "NULL"} {
        problem "stage $stage: no instance $first"
      }
    }
    default {
      problem "stage $stage: unknown destination kind $kind"
    }
  }
}

# Forward trace
# A bit is followed from its driver through repeaters to the destination's pins. Inside a "registers"
# destination it may also pass the station's own logic (the mouth's reset gating, for example), but
# repeaters and nets there belong to the station and are not counted. Anything else ends the branch.
proc trace {net mode depth} {
  global destination
  lassign $destination kind first second
  set result [dict create ends {} repeaters {} nets {} depth -1 foreign {}]
  if {$depth > 60} {
    error "trace runs deeper than 60 cells at [$net getName]"
  }
  set foreign {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" || ![is_signal $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set class [cell_class $inst]
    set sub ""
    set counted 0
    switch $class {
      tile {
        if {$kind eq "pins" && $name eq $first && [matches $pin $second]} {
          dict lappend result ends "$name/$pin"
        } else {
          lappend foreign "$name/$pin"
        }
      }
      macro - register - gate {
        if {$kind eq "registers" && [matches $name $first]
            && ($class eq "macro" || $pin ni {CLK SI SE})} {
          dict lappend result ends [plain $name]
        }
      }
      repeater {
        set sub [trace_cell $inst $mode $depth]
        set counted [expr {$mode eq "wire"}]
      }
      logic {
        if {$kind eq "registers" && [matches $name $first]} {
          set sub [trace_cell $inst station $depth]
        }
      }
    }
    if {$sub ne "" && [llength [dict get $sub ends]] > 0} {
      dict lappend result ends {*}[dict get $sub ends]
      dict lappend result repeaters {*}[dict get $sub repeaters]
      dict lappend result nets {*}[dict get $sub nets]
      dict lappend result foreign {*}[dict get $sub foreign]
      set below [dict get $sub depth]
      if {$counted} {
        dict lappend result repeaters [plain $name]
        set ::repeater_master([plain $name]) [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
        incr below
      }
      if {$below > [dict get $result depth]} {
        dict set result depth $below
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {$kind eq "ports" && [$bterm getIoType] eq "OUTPUT" && [matches [$bterm getName] $first]} {
      dict lappend result ends [plain [$bterm getName]]
    }
  }
  if {[llength [dict get $result ends]] > 0} {
    if {[dict get $result depth] < 0} {
      dict set result depth 0
    }
    if {$mode eq "wire"} {
      dict lappend result nets $net
      if {[llength $foreign] > 0} {
        dict lappend result foreign [$net getName]
      }
    }
  }
  return $result
}

proc trace_cell {inst mode depth} {
  set merged [dict create ends {} repeaters {} nets {} depth -1 foreign {}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || ![is_signal $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sub [trace [$iterm getNet] $mode [expr {$depth + 1}]]
    foreach key {ends repeaters nets foreign} {
      dict lappend merged $key {*}[dict get $sub $key]
    }
    if {[dict get $sub depth] > [dict get $merged depth]} {
      dict set merged depth [dict get $sub depth]
    }
  }
  return $merged
}

# Tile outlines
set tile_boxes {}
foreach tile $tiles {
  set inst [$block findInst $tile]
  if {$inst eq "NULL"} {
    problem "no tile instance $tile"
    continue
  }
  set box [$inst getBBox]
  dict set tile_boxes $tile [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![matches [$mterm getName] $tile_ports]} {
      problem "$tile has a pin [$mterm getName] that is no tile port"
    }
  }
}
set top_level [[$tech findLayer M7] getRoutingLevel]

# Wires
# Lengths are taken along the wire centre lines between the path points. Below M7 a net may enter a
# tile only at its own pin, so segments inside a pin grown by 0.25 um are allowed.
set pin_margin [expr {round(0.25 * $dbu)}]
set measured {}

proc inside_length {from to box} {
  lassign $from x1 y1
  lassign $to x2 y2
  lassign $box xl yl xh yh
  if {$y1 == $y2} {
    if {$y1 <= $yl || $y1 >= $yh} {
      return 0
    }
    set low [expr {max(min($x1, $x2), $xl)}]
    set high [expr {min(max($x1, $x2), $xh)}]
  } else {
    if {$x1 <= $xl || $x1 >= $xh} {
      return 0
    }
    set low [expr {max(min($y1, $y2), $yl)}]
    set high [expr {min(max($y1, $y2), $yh)}]
  }
  return [expr {max(0, $high - $low)}]
}

proc clip {from to box} {
  lassign $from x1 y1
  lassign $to x2 y2
  lassign $box xl yl xh yh
  if {$y1 == $y2} {
    return [list [list [expr {max(min($x1, $x2), $xl)}] $y1] [list [expr {min(max($x1, $x2), $xh)}] $y1]]
  }
  return [list [list $x1 [expr {max(min($y1, $y2), $yl)}]] [list $x1 [expr {min(max($y1, $y2), $yh)}]]]
}

proc within {point box} {
  lassign $point x y
  lassign $box xl yl xh yh
  return [expr {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh}]
}

proc strictly_within {point box} {
  lassign $point x y
  lassign $box xl yl xh yh
  return [expr {$x > $xl && $x < $xh && $y > $yl && $y < $yh}]
}

proc allowed {tile from to allowances} {
  if {![dict exists $allowances $tile]} {
    return 0
  }
  foreach box [dict get $allowances $tile] {
    if {[within $from $box] && [within $to $box]} {
      return 1
    }
  }
  return 0
}

proc measure_net {net} {
  global measured tile_boxes top_level pin_margin tiles
  set key [$net getName]
  if {[dict exists $measured $key]} {
    return [dict get $measured $key]
  }
  set result [dict create wired 0 layers {} m7_tiles 0 low_tiles 0 low_tiles_vias 0]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set measured $key $result
    return $result
  }
  dict set result wired 1

  set allowances {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name in $tiles} {
      set box [$iterm getBBox]
      dict lappend allowances $name [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                                      [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set layer ""
  set level 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set level [[$decoder getLayer] getRoutingLevel]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lassign $last x1 y1
        lassign $point x2 y2
        if {$x1 != $x2 && $y1 != $y2} {
          error "net $key has a diagonal segment on $layer"
        }
        dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        dict for {tile box} $tile_boxes {
          set over [inside_length $last $point $box]
          if {$over == 0} {
            continue
          }
          if {$level >= $top_level} {
            dict incr result m7_tiles $over
          } else {
            lassign [clip $last $point $box] from to
            if {![allowed $tile $from $to $allowances]} {
              dict incr result low_tiles $over
            }
          }
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$last ne "" && [[$via getBottomLayer] getRoutingLevel] < $top_level} {
        dict for {tile box} $tile_boxes {
          if {[strictly_within $last $box] && ![allowed $tile $last $last $allowances]} {
            dict incr result low_tiles_vias
          }
        }
      }
      set layer [[$decoder getLayer] getName]
      set level [[$decoder getLayer] getRoutingLevel]
    }
  }
  dict set result layers $lengths
  dict set measured $key $result
  return $result
}

# Station names for the table
proc station {spec name} {
  switch [lindex $spec 0] {
    pins {
      return "[lindex $spec 1] pins"
    }
    ports {
      return "[join [lindex $spec 1] { }] ports"
    }
  }
  return [lindex [split $name /] 0]
}

# Stages
set layers {M1 M2 M3 M4 M5 M6 M7}
set rows {}
set bit_lines {}

foreach {stage spec} $stages {
  set bus_rules [dict get $spec bus]
  set destination [dict get $spec to]
  set sources [stage_sources $stage [dict get $spec from]]
  check_destination $stage $destination
  set buses {}
  foreach {pattern bus} $bus_rules {
    if {$bus ni $buses} {
      lappend buses $bus
    }
  }
  foreach bus $buses {
    set row($stage,$bus) [dict create bits 0 counts {} repeaters {} nets {} depth 0 from {} to {} foreign {}]
  }

  foreach {name term} $sources {
    set found [trace [$term getNet] wire 0]
    if {[llength [dict get $found ends]] == 0} {
      continue
    }
    set bus ""
    foreach {pattern candidate} $bus_rules {
      if {[string match $pattern $name]} {
        set bus $candidate
        break
      }
    }
    if {$bus eq ""} {
      problem "stage $stage: $name reaches the destination but matches no bus"
      continue
    }
    set repeaters [lsort -unique [dict get $found repeaters]]
    set ends [lsort -unique [dict get $found ends]]
    dict incr row($stage,$bus) bits
    dict lappend row($stage,$bus) counts [llength $repeaters]
    dict lappend row($stage,$bus) repeaters {*}$repeaters
    dict lappend row($stage,$bus) nets {*}[dict get $found nets]
    dict lappend row($stage,$bus) foreign {*}[dict get $found foreign]
    if {[dict get $found depth] > [dict get $row($stage,$bus) depth]} {
      dict set row($stage,$bus) depth [dict get $found depth]
    }
    dict lappend row($stage,$bus) from [station [dict get $spec from] $name]
    foreach end $ends {
      dict lappend row($stage,$bus) to [station $destination $end]
    }
    set cells {}
    foreach repeater $repeaters {
      lappend cells $::repeater_master($repeater)
    }
    lappend bit_lines [join [list $stage $bus $name [llength $repeaters] [dict get $found depth] \
                               [llength $ends] [llength [lsort -unique [dict get $found nets]]] \
                               [join [lsort $cells] " "]] ,]
  }

  foreach bus $buses {
    set data $row($stage,$bus)
    if {[dict get $data bits] == 0} {
      problem "stage $stage matches no nets of the $bus bus"
      continue
    }
    set counts [lsort -integer [dict get $data counts]]
    set nets [lsort -unique [dict get $data nets]]
    set line [dict create stage $stage bus $bus \
                from [join [lsort -unique [dict get $data from]] " "] \
                to [join [lsort -unique [dict get $data to]] " "] \
                bits [dict get $data bits] repeaters_min [lindex $counts 0] repeaters_max [lindex $counts end] \
                repeaters_total [llength [lsort -unique [dict get $data repeaters]]] \
                depth_max [dict get $data depth] nets [llength $nets] \
                feedthroughs [llength [lsort -unique [dict get $data foreign]]]]
    if {$with_wires} {
      set total [dict create]
      set m7_tiles 0
      set m7_nets 0
      set low 0
      set low_nets 0
      set unwired {}
      foreach net $nets {
        set wire [measure_net $net]
        if {![dict get $wire wired]} {
          lappend unwired [plain [$net getName]]
          continue
        }
        dict for {layer length} [dict get $wire layers] {
          dict incr total $layer $length
        }
        if {[dict get $wire m7_tiles] > 0} {
          incr m7_tiles [dict get $wire m7_tiles]
          incr m7_nets
        }
        if {[dict get $wire low_tiles] > 0 || [dict get $wire low_tiles_vias] > 0} {
          incr low [dict get $wire low_tiles]
          incr low_nets
        }
      }
      if {[llength $unwired] > 0} {
        problem "stage $stage, $bus bus: [llength $unwired] nets without wires, such as [lindex $unwired 0]"
      }
      dict for {layer length} $total {
        if {$layer ni $layers} {
          problem "stage $stage, $bus bus: [format %.1f [expr {double($length) / $dbu}]] um on $layer"
        }
      }
      foreach layer $layers {
        set length [expr {[dict exists $total $layer] ? [dict get $total $layer] : 0}]
        dict set line $layer [format %.1f [expr {double($length) / $dbu}]]
      }
      dict set line m7_over_tiles_um [format %.1f [expr {double($m7_tiles) / $dbu}]]
      dict set line m7_over_tiles_nets $m7_nets
      dict set line low_over_tiles_nets $low_nets
      dict set line low_over_tiles_um [format %.1f [expr {double($low) / $dbu}]]
      dict set line unwired_nets [llength $unwired]
    } else {
      foreach key [list {*}$layers m7_over_tiles_um m7_over_tiles_nets low_over_tiles_nets low_over_tiles_um \
                     unwired_nets] {
        dict set line $key not_measured
      }
    }
    lappend rows $line
  }
}

# Reports
set columns [list stage bus from to bits repeaters_min repeaters_max repeaters_total depth_max nets \
               {*}$layers m7_over_tiles_um m7_over_tiles_nets low_over_tiles_nets low_over_tiles_um \
               unwired_nets feedthroughs]
set csv [open $out_dir/measured.csv w]
puts $csv [join $columns ,]
foreach line $rows {
  set fields {}
  foreach column $columns {
    lappend fields [dict get $line $column]
  }
  puts $csv [join $fields ,]
}
close $csv

set bits_file [open $out_dir/bits.csv w]
puts $bits_file "stage,bus,source,repeaters,depth,endpoints,nets,cells"
puts $bits_file [join $bit_lines \n]
close $bits_file

puts [format "%-18s %-10s %5s %9s %6s %6s" stage bus bits repeaters total nets]
foreach line $rows {
  puts [format "%-18s %-10s %5d %4d-%-4d %6d %6d" [dict get $line stage] [dict get $line bus] [dict get $line bits] \
          [dict get $line repeaters_min] [dict get $line repeaters_max] [dict get $line repeaters_total] \
          [dict get $line nets]]
}

if {[llength $problems] > 0} {
  exit 1
}
puts "MEASURE DONE [llength $rows] rows"
