# Picture of the nets that the spare ECO rerouted, highlighted over the
# final layout with its routing hidden
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_NETS)]
set nets {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^net (\S+)$} $line -> name]} {
    if {[$block findNet $name] eq "NULL"} {
      puts "FAIL eco_picture: no net $name in $::env(PICTURE_DB)"
      exit 1
    }
    lappend nets $name
  }
}
close $handle
if {[llength $nets] == 0} {
  puts "FAIL eco_picture: no net listed in $::env(PICTURE_NETS)"
  exit 1
}

set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set commands {}
lappend commands {gui::set_display_controls "Instances/Physical/Fill cell" visible false}
lappend commands {gui::set_display_controls "Misc/Instances/Names" visible false}
lappend commands {gui::set_display_controls "Nets/*" visible false}
lappend commands {gui::set_display_controls "Layers/*" visible false}
foreach name $nets {
  lappend commands [list select -type Net -name $name -highlight 0]
}
lappend commands [list save_image -area $area -width 1200 $::env(PICTURE_FILE)]
lappend commands gui::hide
gui::show [join $commands "; "] false
if {![file exists $::env(PICTURE_FILE)]} {
  puts "FAIL eco_picture: no picture written"
  exit 1
}
