# Netlist linking for the timing checks

# Read and link a netlist, and fail on any cell without a Liberty view
proc link_netlist {netlist top} {
  read_verilog $netlist
  if {[catch {link_design $top} message]} {
    puts "FAIL: link: $message"
    exit 1
  }
  set unlinked 0
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      puts "FAIL: no Liberty cell for [get_full_name $cell] ([get_property $cell ref_name])"
      incr unlinked
    }
  }
  if {$unlinked > 0} {
    exit 1
  }
}
