# every data input keeps the buffer that it has after placement repair, since later repairs would otherwise remove
# some, and sign-off wants a buffer at each port. Clock ports are left to the tree
proc keep_input_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port [get_ports -filter "direction == input"] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend buffers $cell
      }
    }
  }
  set_dont_touch $buffers
  puts "input buffers kept: [llength $buffers]"
}
