# ==============================================================================
# layout_domains.tcl  Cell clock domains and clock drivers for the picture
# ==============================================================================

# Run from the project root as:
#   DATABASE=block.odb CELLS=cells.csv WIRES=wires.csv openroad -exit this file
# Writes every placed cell but fill, decap, tap and antenna cells, and the
# drivers of the planned clock distribution with the drivers they feed.

set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk_core clk_bc clk_tx clk_cfg"}]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set buffer_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_[0-9]+$}
set driver_pattern "^([join $clocks |])_(trunk_pin|spine|passage|branch|rib|node|tap)(_|\$)"
set driver_kinds   {trunk_pin spine passage branch rib node tap gate}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::scale}]]
}

proc csv_field {text} {
  if {[regexp {[",]} $text]} { return "\"[string map {\" \"\"} $text]\"" }
  return $text
}

proc center {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend iterms $iterm }
  }
  return $iterms
}

proc net_driver {net} {
  set id [$net getId]
  if {![info exists ::net_drivers($id)]} {
    set ::net_drivers($id) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set ::net_drivers($id) [$iterm getInst]
        break
      }
    }
  }
  return $::net_drivers($id)
}

# ==============================================================================
# Cell kinds
# ==============================================================================

# The first stage of a driver pair (name ending in _pre) counts as a clock
# buffer, so that each driver is marked once.
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[$master getType] ne "CORE" || [regexp {__(decap|fill|tapvpwrvgnd|diode)} $master_name]} {
    continue
  } elseif {[string match *__sdlclkp_* $master_name]} {
    set kind gate
  } elseif {[llength [clock_iterms $inst]]} {
    set kind register
  } elseif {[regexp $buffer_pattern $master_name]} {
    set kind buffer
    if {[regexp $driver_pattern $name -> clock driver] && ![string match *_pre $name]} {
      set kind $driver
    }
  } else {
    set kind logic
  }
  set kind_of($name) $kind
  lappend kinds $inst $kind
}

# ==============================================================================
# Clock domains
# ==============================================================================

# Domain of a clock net, found by walking up through buffers, inverters and
# clock gates to a clock port
proc net_domain {net} {
  if {$net eq "NULL"} { return "" }
  set id [$net getId]
  if {[info exists ::net_domains($id)]} { return $::net_domains($id) }
  set ::net_domains($id) ""
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $::clocks [$bterm getName]] >= 0} { set domain [$bterm getName] }
  }
  set driver [net_driver $net]
  if {$domain eq "" && $driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp $::buffer_pattern $master]} {
      set domain [net_domain [[$driver findITerm A] getNet]]
    } elseif {[string match *__sdlclkp_* $master]} {
      set domain [net_domain [[$driver findITerm CLK] getNet]]
    }
  }
  set ::net_domains($id) $domain
  return $domain
}

# Registers, gates and macros take the domains of their clock pins. Buffers
# whose input traces to a clock port belong to the clock network.
set seeds {}
foreach {inst kind} $kinds {
  set name [$inst getName]
  set domain_of($name) ""
  switch -- $kind {
    register - macro - gate {
      set domains {}
      foreach iterm [clock_iterms $inst] {
        set domain [net_domain [$iterm getNet]]
        if {$domain ne "" && [lsearch -exact $domains $domain] < 0} { lappend domains $domain }
        regexp {[0-9]*$} [[$iterm getMTerm] getName] port
        set port_domain($name,$port) $domain
      }
      set domain_of($name) [join $domains +]
      if {[llength $domains]} { lappend seeds $inst }
    }
    logic {}
    default {
      set domain [net_domain [[$inst findITerm A] getNet]]
      set domain_of($name) $domain
      if {$domain ne "" && $kind eq "buffer"} { set kind_of($name) clock }
    }
  }
}

# Logic takes the domain of the nearest register or macro port that it
# feeds, found breadth first over the data inputs.
for {set next 0} {$next < [llength $seeds]} {incr next} {
  set inst [lindex $seeds $next]
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set driver_name [$driver getName]
    if {![info exists kind_of($driver_name)] || $domain_of($driver_name) ne ""} continue
    if {$kind_of($driver_name) ni {logic buffer}} continue
    set domain $domain_of($name)

    # An SRAM input takes the clock of its own port, by the digit in the pin
    # name (addr1 with clk1).
    if {$kind_of($name) eq "macro"} {
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
      regexp {[0-9]*$} $pin port
      if {[info exists port_domain($name,$port)]} { set domain $port_domain($name,$port) }
    }
    if {$domain eq ""} continue
    set domain_of($driver_name) $domain
    lappend seeds $driver
  }
}

# ==============================================================================
# Cell table
# ==============================================================================

set cells [open $::env(CELLS) w]
puts $cells "instance,x,y,w,h,kind,domain"
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $cells [join [list [csv_field [$block getName]] [microns [$box xMin]] [microns [$box yMin]] \
                 [microns [$box dx]] [microns [$box dy]] $kind ""] ,]
}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  puts $cells [join [list $clock [microns [$box xMin]] [microns [$box yMin]] \
                 [microns [$box dx]] [microns [$box dy]] port $clock] ,]
}
foreach {inst kind} $kinds {
  set name [$inst getName]
  set box [$inst getBBox]
  set kind $kind_of($name)
  if {$kind eq "buffer"} { set kind logic }
  puts $cells [join [list [csv_field $name] [microns [$box xMin]] [microns [$box yMin]] \
                 [microns [$box getDX]] [microns [$box getDY]] $kind $domain_of($name)] ,]
  set key $kind,$domain_of($name)
  if {![info exists counts($key)]} { set counts($key) 0 }
  incr counts($key)
}
close $cells
foreach key [lsort [array names counts]] {
  lassign [split $key ,] kind domain
  puts [format "layout_domains: %-10s %-18s %7d" $kind [expr {$domain eq "" ? "none" : $domain}] $counts($key)]
}

# ==============================================================================
# Clock driver edges
# ==============================================================================

# Drivers fed from a net, through the first stages of driver pairs, pads,
# leaves and any other buffer between them
proc net_loads {net} {
  set loads {}
  set nets [list $net]
  set seen([$net getId]) 1
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![info exists ::kind_of($name)]} continue
      set kind $::kind_of($name)
      if {$kind in $::driver_kinds} {
        lappend loads $inst
      } elseif {$kind in {buffer clock}} {
        set output [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL" && ![info exists seen([$output getId])]} {
          set seen([$output getId]) 1
          lappend nets $output
        }
      }
    }
  }
  return $loads
}

set wires [open $::env(WIRES) w]
puts $wires "driver,kind,domain,x,y,load,load_kind,load_x,load_y"
set edges 0
set sources {}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} continue
  lappend sources $clock port $clock [center [[lindex [$bterm getBPins] 0] getBBox]] [$bterm getNet]
}
foreach {inst kind} $kinds {
  set name [$inst getName]
  set kind $kind_of($name)
  if {$kind ni $driver_kinds} continue
  set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
  if {[$inst findITerm $output] eq "NULL"} { set output X }
  lappend sources $name $kind $domain_of($name) [center [$inst getBBox]] [[$inst findITerm $output] getNet]
}
foreach {name kind domain location net} $sources {
  if {$net eq "NULL"} continue
  foreach load [net_loads $net] {
    set load_name [$load getName]
    puts $wires [join [list [csv_field $name] $kind $domain {*}$location \
                   [csv_field $load_name] $kind_of($load_name) {*}[center [$load getBBox]]] ,]
    incr edges
  }
}
close $wires
puts "layout_domains: [expr {[llength $sources] / 5}] clock drivers and ports, $edges edges"
