set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_top [expr {[$core yMax] / $units}]
set core_height [expr {$core_top - $core_bottom}]

proc macros_of {master_name count} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "floorplan: expected $count instances of $master_name, found [llength $names]"
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# Macros are placed on the M4 track grid of their pins. A macro flush with
# the north edge is rounded down onto the grid and one flush with the south
# edge up, so that both stay inside the core.
set pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / $units}]
proc below {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc above {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
}

# Every macro pin face gets a channel for access and hold buffers. A face
# that looks at another macro gets the wider one, since both macros' pins
# are reached through it.
set pin_channel 10.0
set facing_channel 20.0

# the macros' pins sit on their west face in R0; MY turns them east
set vertex_banks [macros_of fakeram_256x128 2]
set queue [lindex [macros_of fakeram7_256x32 1] 0]
set plane_banks [macros_of fakeram7_64x256 3]

# command queue in the south-west corner, pins east
lassign [macro_size $queue] queue_width queue_height
place_macro -macro_name [$queue getName] -orientation MY \
  -location [list $core_left [above $core_bottom $pitch]]

# Vertex banks back to back on the north edge, bank 0 pins west to the input
# registers, bank 1 pins east to the array. The west channel is shared by
# bank 0's pins and the command queue's, so it is the wider one, counted from
# the queue.
lassign [macro_size [lindex $vertex_banks 0]] vertex_width vertex_height
set vertex_left [expr {$core_left + $queue_width + $facing_channel}]
set vertex_bottom [below [expr {$core_top - $vertex_height}] $pitch]
place_macro -macro_name [[lindex $vertex_banks 0] getName] -orientation R0 \
  -location [list $vertex_left $vertex_bottom]
place_macro -macro_name [[lindex $vertex_banks 1] getName] -orientation MY \
  -location [list [expr {$vertex_left + $vertex_width}] $vertex_bottom]

# plane buffer banks 0 and 1 in the north-east and south-east corners, bank 2
# between them to the west, with room for the output stage east of it
lassign [macro_size [lindex $plane_banks 0]] plane_width plane_height
set plane_left [expr {$core_right - $plane_width}]
place_macro -macro_name [[lindex $plane_banks 0] getName] -orientation R0 \
  -location [list $plane_left [below [expr {$core_top - $plane_height}] $pitch]]
place_macro -macro_name [[lindex $plane_banks 1] getName] -orientation R0 \
  -location [list $plane_left [above $core_bottom $pitch]]
set middle_left [expr {$plane_left - $facing_channel - $plane_width}]
set middle_bottom [below [expr {$core_bottom + ($core_height - $plane_height) / 2}] $pitch]
place_macro -macro_name [[lindex $plane_banks 2] getName] -orientation R0 \
  -location [list $middle_left $middle_bottom]

foreach inst [concat $vertex_banks [list $queue] $plane_banks] {
  $inst setPlacementStatus FIRM
}

# The port register, its clock gate and the output FIFO stay between plane
# buffer banks 0 and 1 at the east edge, next to the pln_ pins, because the
# port budget leaves about 300 ps inside the block.
set stage_left [expr {$middle_left + $plane_width + $pin_channel}]
set stage_bottom [expr {$core_bottom + $plane_height + 2.0}]
set stage_top [expr {$core_top - $plane_height - 2.0}]

# the registers that drive a net through up to four levels of logic
proc registers_behind {net} {
  set registers {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set inputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
          lappend registers $driver
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return $registers
}

set output_stage {}
foreach bterm [$block getBTerms] {
  if {[string match pln_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    set registers [registers_behind [$bterm getNet]]
    if {[llength $registers] == 0} {
      error "floorplan: no port register behind [$bterm getName]"
    }
    lappend output_stage {*}$registers
  }
}
set port_list [lsort -unique $output_stage]
set port_registers [llength $port_list]
set port_gates {}
foreach register $port_list {
  foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend output_stage [$iterm getInst]
      lappend port_gates [$iterm getInst]
    }
  }
}
set fifo_registers 0
foreach inst [$block getInsts] {
  if {[string match -nocase *plane_buffer*fifo* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend output_stage $inst
    incr fifo_registers
  }
}
if {$fifo_registers == 0} {
  error "floorplan: no output FIFO registers found in the plane buffer"
}

# The port registers, their clock gates and the copies that choose between
# them launch the pln_ outputs, which have the least time, so they get a
# strip of their own next to the pins, sized for their area. Placement keeps
# other cells out of a region, so a band along the edge is left free for the
# multiplexers and port buffers between the registers and the pins, twice
# the area of the cells that drive the pln_ outputs now. The rest of the
# output stage stays west of the strip.
set port_strip {}
set stage_right $core_right
if {$::env(PORT_REGISTER_DENSITY) > 0} {
  set port_strip [lsort -unique [concat $port_list $port_gates]]
  set strip_area 0.0
  foreach inst $port_strip {
    set master [$inst getMaster]
    set strip_area [expr {$strip_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  set band_area 0.0
  foreach bterm [$block getBTerms] {
    if {[string match pln_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set master [[$iterm getInst] getMaster]
          set band_area [expr {$band_area + 2.0 * [$master getWidth] * [$master getHeight] / $units / $units}]
        }
      }
    }
  }
  set stage_height [expr {$stage_top - $stage_bottom}]
  set strip_right [expr {$core_right - $band_area / $stage_height / $::env(PORT_REGISTER_DENSITY)}]
  set strip_left [expr {$strip_right - $strip_area / $stage_height / $::env(PORT_REGISTER_DENSITY)}]
  set region [odb::dbRegion_create $block port_registers]
  odb::dbBox_create $region [expr {round($strip_left * $units)}] [expr {round($stage_bottom * $units)}] \
    [expr {round($strip_right * $units)}] [expr {round($stage_top * $units)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region port_registers]
  foreach inst $port_strip {
    $group addInst $inst
  }
  puts [format "floorplan: %d port registers and clock gates of %.1f um2 in a strip %.1f um wide, %.1f um from the east edge" \
    [llength $port_strip] $strip_area [expr {$strip_right - $strip_left}] [expr {$core_right - $strip_right}]]
  set stage_right $strip_left
}

set region [odb::dbRegion_create $block output_stage]
odb::dbBox_create $region [expr {round($stage_left * $units)}] [expr {round($stage_bottom * $units)}] \
  [expr {round($stage_right * $units)}] [expr {round($stage_top * $units)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region output_stage]
foreach inst [lsort -unique $output_stage] {
  if {$inst ni $port_strip} {
    $group addInst $inst
  }
}
puts [format "floorplan: output stage of %d port registers, %d FIFO registers, %d cells in %.1f x %.1f um" \
  $port_registers $fifo_registers [llength [lsort -unique $output_stage]] \
  [expr {$stage_right - $stage_left}] [expr {$stage_top - $stage_bottom}]]

# Pins by interface: vertices and commands west above the command queue,
# planes east between the plane buffer corner banks, ring, scan, clocks and
# resets south. Positions along an edge count from the die's corner. The pins
# are placed after a first global placement, in these regions.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $units}]
set ports(vtx_) {}
set ports(cmd_) {}
set ports(pln_) {}
set ports(south) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set prefix [string range $name 0 3]
  if {$prefix in {vtx_ cmd_ pln_}} {
    lappend ports($prefix) $name
  } else {
    lappend ports(south) $name
  }
}

set west_bottom [expr {$core_bottom + $queue_height + $pin_channel}]
set west_top [expr {$core_top - 2.0}]
set west_split [expr {$west_bottom + ($west_top - $west_bottom) * [llength $ports(cmd_)] \
  / ([llength $ports(cmd_)] + [llength $ports(vtx_)])}]
set_io_pin_constraint -pin_names $ports(cmd_) -region left:$west_bottom-$west_split
set_io_pin_constraint -pin_names $ports(vtx_) -region left:$west_split-$west_top
set_io_pin_constraint -pin_names $ports(pln_) -region right:$stage_bottom-$stage_top
set south_left [expr {$core_left + $queue_width + $pin_channel}]
set south_right [expr {$plane_left - $pin_channel}]
set_io_pin_constraint -pin_names $ports(south) -region bottom:$south_left-$south_right

# the core clock enters in the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# The revision bits keep their tie cells and nets as synthesis left them,
# so that a change of metal can move each bit to the other cell of its
# pair. The tie repair that follows would give each load a tie of its own.
set revision_nets 0
foreach inst [$block getInsts] {
  if {![string match {u_ring_node.u_revision.g_bit*} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr revision_nets
    }
  }
}
if {$revision_nets != 32} {
  error "floorplan: $revision_nets revision tie nets found, 32 expected"
}
