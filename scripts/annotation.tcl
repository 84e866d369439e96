# Fails the session where a driven net has no parasitics, as after a SPEF
# that ends early or names another design
proc require_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend missing [get_full_name $net] }
  }
  if {[llength $missing]} {
    error "[llength $missing] driven nets have no parasitics, among them [join [lrange $missing 0 4] {, }]"
  }
}
