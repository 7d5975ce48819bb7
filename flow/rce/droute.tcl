# =============================================================================
# droute.tcl               Incremental detailed route of the top's repairs
# =============================================================================

# The detailed route of the top's fixes stopped with DRT-1231 on the scan
# enable pin of a register that no fix had touched or moved (run 023), and
# it went on once that pin's net had lost its old wire. At the top,
# detailed_route therefore routes each net named by DRT-1231 again from its
# guides and starts over, at most ten times.
if {[info commands detailed_route_once] eq ""} {
  rename detailed_route detailed_route_once
}

proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return

    set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $round == 10} {
      error $message
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "droute: no instance for $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "droute: no net on $pin" }
      set net [$iterm getNet]
      puts "droute: round $round, $pin has no access point, [$net getName] routed again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}
