# Routing ECO stage on the detailed-routed lane (5_2_route.odb).
#
# The router stops at DETAILED_ROUTE_END_ITERATION with a few violations left in two hot spots. This
# stage reads the router's report, removes the wires of every signal net that the report names, and
# routes those nets again from their global-route guides. It repeats that up to ROUTE_ECO_ROUNDS
# times while violations remain, keeps the database from before the stage as 5_2_route_pre_eco.odb,
# and writes the result back as 5_2_route.odb. With no violation in the report it changes nothing.
# A report that it cannot read, or a net that it cannot find, stops the stage with an error.
#
# On lane run 16 one round on the 23 nets of the router's last 28 violations went from 582 violations
# after its first pass to 192 after its third iteration, at 2.5 minutes an iteration, and was stopped.
# Ripping up whole nets undoes more than it mends here, so the stage runs no round by default
# (ROUTE_ECO_ROUNDS = 0) and the router's last violations stand as reported.
source $::env(SCRIPTS_DIR)/load.tcl

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds [expr {[info exists ::env(ROUTE_ECO_ROUNDS)] ? $::env(ROUTE_ECO_ROUNDS) : 0}]

# violations and the signal nets among their sources, from one router report
proc read_drc_report {path} {
  if {![file exists $path]} {
    error "route_eco: no router report $path"
  }
  set f [open $path]
  set count 0
  set nets {}
  set parsed 0
  while {[gets $f line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
      foreach src [split [string trim $srcs] " "] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend nets $name
        }
      }
      incr parsed
    } elseif {[regexp {^\s*(bbox|comment)} $line] || [string trim $line] eq ""} {
      continue
    } else {
      close $f
      error "route_eco: unparsed line in $path: $line"
    }
  }
  close $f
  if {$parsed != $count} {
    error "route_eco: $count violations but $parsed source lines in $path"
  }
  return [list $count [lsort -unique $nets]]
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  if {$net eq "NULL"} {
    error "route_eco: net $name of the router report is not in the database"
  }
  return $net
}

lassign [read_drc_report $report] count nets
puts "route_eco: $count violations in $report"
if {$count == 0} {
  puts "route_eco: nothing to repair"
  exit 0
}
if {$rounds == 0} {
  puts "route_eco: no round asked for, so the $count violations stand"
  exit 0
}

load_design 5_2_route.odb 5_1_grt.sdc
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set block [ord::get_db_block]

set args [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
  set ripped 0
  foreach name $nets {
    set net [find_net $block $name]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "route_eco: round $round removes the wires of $ripped signal nets"
  if {$ripped == 0} {
    puts "route_eco: the remaining violations name no signal net with wires"
    break
  }
  detailed_route {*}$args
  lassign [read_drc_report $report] count nets
  puts "route_eco: round $round leaves $count violations"
}

if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "route_eco: wrote 5_2_route.odb with $count violations"
