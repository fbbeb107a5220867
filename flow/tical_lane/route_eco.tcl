# Routing ECO stage on the detailed-routed lane (5_2_route.odb).
#
# The router stops at DETAILED_ROUTE_END_ITERATION with a few violations left in two hot spots. This
# stage reads the router's report, removes the wires of every signal net that the report names, and
# routes those nets again from their global-route guides. Each session runs one round, ROUTE_ECO_ROUND
# (1 unless set), and make runs rounds 1 to ROUTE_ECO_ROUNDS one after another while violations remain
# (mk/lane.mk). The first round reads the router's report and keeps the database from before the stage
# as 5_2_route_pre_eco.odb; a later one reads the report of the round before. Each writes its result
# back as 5_2_route.odb. With no violation in the report a round changes nothing. A report that it
# cannot read, or a net that it cannot find, stops the stage with an error.
#
# A second round in the session of the first kept lane run 22's last short where it was (2 violations
# after its first pass, 1 at its end), while the same round in a session of its own, on the first
# round's database as written, went 24, 5, 1 and 0 (runs/lane_route.rst); hence a session a round.
#
# On lane run 16 one round on the 23 nets of the router's last 28 violations went from 582 violations
# after its first pass to 192 after its third iteration, at 2.5 minutes an iteration, and was stopped.
# Ripping up whole nets undoes more than it mends here, so the stage runs no round by default
# (ROUTE_ECO_ROUNDS = 0) and the router's last violations stand as reported.
#
# ROUTE_ECO_MODE = supply rips up no net. Most of the router's last violations are M3 wires against
# the supply's via stacks (V2, V3 and V4 with their M3 pad) under the M5 stripes, in bands where the
# cells are packed. Each round removes the stack of the supply net that a violation names within
# ROUTE_ECO_STACK_DX um across and ROUTE_ECO_STACK_DY um along the stripes of the violation, and runs
# the router again on the routed database, which keeps every wire and repairs around the violations.
# The M2 rail there is fed by the stacks of the neighbouring stripes; the sign-off IR check judges the
# drop. Removing every stack within 1.6 um across and 0.6 um along, of both nets and at every
# violation, cleared the router's violations but raised the drop over its limit (runs/lane_route.rst).
#
# From round ROUTE_ECO_WIDE_ROUND on (2 unless set), a supply round works on what the narrow round
# left: a short between two signal nets, which names no supply net. There it removes the stacks of both
# supply nets within ROUTE_ECO_WIDE_DX um across and ROUTE_ECO_WIDE_DY um along the stripes (1.6 and
# 0.6 unless set), the setting that cleared every violation of lane run 20, but only at those few
# violations, so that the rest of the grid keeps its stacks.
source $::env(SCRIPTS_DIR)/load.tcl

# the router's own report, and the one that each round writes
set round [expr {[info exists ::env(ROUTE_ECO_ROUND)] ? $::env(ROUTE_ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(ROUTE_ECO_ROUNDS)] ? $::env(ROUTE_ECO_ROUNDS) : 0}]
set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set report [expr {$round == 1 ? "$::env(REPORTS_DIR)/5_route_drc.rpt" : $eco_report}]
if {$round == 1} {
  file delete -force $eco_report
}
set mode [expr {[info exists ::env(ROUTE_ECO_MODE)] ? $::env(ROUTE_ECO_MODE) : "nets"}]
if {$mode ni {nets supply}} {
  error "route_eco: ROUTE_ECO_MODE is $mode, not nets or supply"
}
set stack_dx [expr {[info exists ::env(ROUTE_ECO_STACK_DX)] ? $::env(ROUTE_ECO_STACK_DX) : 0.15}]
set stack_dy [expr {[info exists ::env(ROUTE_ECO_STACK_DY)] ? $::env(ROUTE_ECO_STACK_DY) : 0.3}]
set wide_round [expr {[info exists ::env(ROUTE_ECO_WIDE_ROUND)] ? $::env(ROUTE_ECO_WIDE_ROUND) : 2}]
set wide_dx [expr {[info exists ::env(ROUTE_ECO_WIDE_DX)] ? $::env(ROUTE_ECO_WIDE_DX) : 1.6}]
set wide_dy [expr {[info exists ::env(ROUTE_ECO_WIDE_DY)] ? $::env(ROUTE_ECO_WIDE_DY) : 0.6}]

# violations and the signal nets among their sources, from one router report
proc read_drc_report {path} {
  if {![file exists $path]} {
    error "route_eco: no router report $path"
  }
  set f [open $path]
  set count 0
  set nets {}
  set boxes {}
  set parsed 0
  while {[gets $f line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
      set supplies {}
      foreach src [split [string trim $srcs] " "] {
        if {$src in {net:VDD net:VSS}} {
          lappend supplies [string range $src 4 end]
        }
      }
      foreach src [split [string trim $srcs] " "] {
        if {[regexp {^net:(.+)$} $src -> name]} {
          lappend nets $name
        }
      }
      incr parsed
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $x0 $y0 $x1 $y1 $layer $supplies]
    } elseif {[regexp {^\s*comment} $line] || [string trim $line] eq ""} {
      continue
    } else {
      close $f
      error "route_eco: unparsed line in $path: $line"
    }
  }
  close $f
  if {$parsed != $count || [llength $boxes] != $count} {
    error "route_eco: $count violations but $parsed source lines and [llength $boxes] boxes in $path"
  }
  return [list $count [lsort -unique $nets] $boxes]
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

lassign [read_drc_report $report] count nets boxes
puts "route_eco: round $round: $count violations in $report"
if {$count == 0} {
  puts "route_eco: nothing to repair"
  exit 0
}
if {$round > $rounds} {
  puts "route_eco: no round $round asked for, so the $count violations stand"
  exit 0
}

load_design 5_2_route.odb 5_1_grt.sdc
if {$round == 1} {
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
}
set block [ord::get_db_block]

# The router's schedule widens its repair boxes at the 17th, 25th and 33rd iteration, where the count
# of a nearly clean database rises again, so a round stops at ROUTE_ECO_END_ITERATION when it is given.
set args [list -output_drc $eco_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[info exists ::env(ROUTE_ECO_END_ITERATION)]} {
  lappend args -droute_end_iter $::env(ROUTE_ECO_END_ITERATION)
} elseif {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# the shapes of the supply via stacks (cuts V2 to V4 and their M3 pads) of the supply net that a violation
# names, or of both supply nets when both is 1, within dx and dy um of its box
proc remove_supply_stacks {block boxes dx dy both} {
  set dbu [$block getDbUnitsPerMicron]
  set doomed {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ni {M2 M3 M4}} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ne "M3"} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach b $boxes {
          lassign $b x0 y0 x1 y1 layer supplies
          if {!$both && $name ni $supplies} {
            continue
          }
          if {$cx >= $x0 - $dx && $cx <= $x1 + $dx && $cy >= $y0 - $dy && $cy <= $y1 + $dy} {
            lappend doomed $box
            break
          }
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  return [llength $doomed]
}

if {$mode eq "supply"} {
  if {$round >= $wide_round} {
    set removed [remove_supply_stacks $block $boxes $wide_dx $wide_dy 1]
    puts "route_eco: round $round removes $removed supply via and M3 pad shapes of both nets within $wide_dx by $wide_dy um of the $count violations"
  } else {
    set removed [remove_supply_stacks $block $boxes $stack_dx $stack_dy 0]
    puts "route_eco: round $round removes $removed supply via and M3 pad shapes near the $count violations"
  }
  if {$removed == 0} {
    puts "route_eco: no supply via stack lies near the remaining violations, so the $count violations stand"
    exit 0
  }
} else {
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
    puts "route_eco: the remaining violations name no signal net with wires, so the $count violations stand"
    exit 0
  }
}
# The router can stop with DRT-1231 on a pin that has lost its access point, on a net that the round did
# not touch (lane run 24's first round, ten minutes in: corr[13].u_corr/vote_count[5]$_DFF_P_/SE). The
# wires of each such pin's net are removed as well and the round routes again, up to six times; the pins
# are read from this session's log, and a stop that names no new pin is an error. Lane run 27 stopped a
# third time, on a third pin, in a try that had routed in lane run 24 (runs/lane_route.rst).
proc access_point_pins {log} {
  if {![file exists $log]} {
    error "route_eco: the router stopped with DRT-1231 and its log $log is missing"
  }
  set f [open $log]
  set text [read $f]
  close $f
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set log_stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_2_route_eco_$round"}]
set log $::env(LOG_DIR)/$log_stem.log
set cleared {}
for {set try 1} {[catch {detailed_route {*}$args} message]} {incr try} {
  if {![string match *DRT-1231* $message] || $try > 6} {
    error $message
  }
  flush stdout
  after 2000
  set pins {}
  foreach pin [access_point_pins $log] {
    if {[lsearch -exact $cleared $pin] < 0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "route_eco: the router stopped with DRT-1231 and $log names no pin that is not cleared already"
  }
  foreach pin $pins {
    lappend cleared $pin
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route_eco: pin $pin of DRT-1231 is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_eco: round $round: $pin has no access point; the wires of [expr {$net eq "NULL" ? "no net" : [$net getName]}] are removed too"
  }
  puts "route_eco: round $round routes again ([llength $cleared] pins cleared)"
}
lassign [read_drc_report $eco_report] count nets boxes
puts "route_eco: round $round leaves $count violations"

if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "route_eco: wrote 5_2_route.odb with $count violations"
