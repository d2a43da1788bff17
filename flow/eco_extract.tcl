# ==============================================================================
# eco_extract.tcl  Extraction of the routed database for the last ECO round
# ==============================================================================

# One corner a session: DATABASE, RULES (the kit's OpenRCX rules of that
# corner) and SPEF come from the environment. The last round (eco_final.tcl)
# repairs on these parasitics, so they are taken as sign-off takes them: the
# kit's rules of the corner, and the cut resistances of the kit's technology
# LEF, which the flow's technology LEF leaves out. With the flow's single
# rule file and no cut resistance, run 19's final report read the worst
# functional setup path at +0.17 ns where sign-off read -0.171 ns.

foreach name {DATABASE RULES SPEF TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_extract: $name is not set"
  }
}

# Cut layers and their RESISTANCE in the technology LEF
proc cut_resistances {lef} {
  set channel [open $lef]
  set layer ""
  set cut 0
  set cuts {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          dict set cuts $layer [lindex $words 1]
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer ""; set cut 0 } }
    }
  }
  close $channel
  return $cuts
}

read_db $::env(DATABASE)
set tech [ord::get_db_tech]
set cuts [cut_resistances $::env(TECH_LEF)]
if {[dict size $cuts] == 0} {
  error "eco_extract: no cut resistance in $::env(TECH_LEF)"
}
dict for {name ohms} $cuts {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "eco_extract: cut layer $name of $::env(TECH_LEF) is not in the database"
  }
  $layer setResistance $ohms
  puts "eco_extract: $name $ohms ohm"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
