# The routed-database ECOs' shared route steps (slice_eco.tcl, top_eco_hold.tcl).
namespace eval eco_route {
  proc destroy_wire { net } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }

  # The detailed route with the given arguments. Should the router find a pin without an access point
  # (DRT-1231), that pin's net loses its wire and the route runs again, up to attempts runs in all.
  # A route that ends with violations is an error.
  proc detailed_route_retry { block tag attempts args } {
    for { set attempt 1 } { 1 } { incr attempt } {
      utl::teeStringBegin
      set failed [catch { detailed_route {*}$args } message]
      set output [utl::teeStringEnd]
      if { !$failed } {
        # The router returns normally with violations left after its last round, so its own count
        # decides: a route that ends above 0 stops the session before anything is written.
        set counts [regexp -all -inline {Number of violations = (\d+)} $output]
        if { [llength $counts] == 0 } {
          error "$tag: the detailed route printed no violation count"
        }
        set left [lindex $counts end]
        if { $left > 0 } {
          error "$tag: the detailed route ended with $left violations"
        }
        return $attempt
      }
      if { $attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin_name] } {
        error $message
      }
      set iterm [$block findITerm $pin_name]
      if { $iterm eq "NULL" } {
        error "$tag: $message on $pin_name, which is not found"
      }
      puts "$tag: route again without the wire of [[$iterm getNet] getName]"
      destroy_wire [$iterm getNet]
    }
  }
}
