# ==============================================================================
# gate_count.tcl
# Gates an ECO uses, and frozen cells it touched
# ==============================================================================

# tclsh gate_count.tcl A0_DUMP A1_DUMP REPORT LIMIT SPARE_PATTERN

lassign $argv a0_dump a1_dump report_path limit spare_pattern
if {[llength $argv] != 5} {
  puts "usage: gate_count.tcl A0_DUMP A1_DUMP REPORT LIMIT SPARE_PATTERN"
  exit 1
}

# ---- Dumps -------------------------------------------------------------------

proc read_dump {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  set design [dict create kind {} name {} ports {} insts {} pins {}]
  set file [open $path]
  set count 0
  while {[gets $file line] >= 0} {
    incr count
    switch -- [lindex $line 0] {
      KIND { dict set design kind [lindex $line 1]; dict set design name [lindex $line 2] }
      PORT { dict set design ports [lindex $line 1] [lrange $line 2 3] }
      INST { dict set design insts [lindex $line 1] [lrange $line 2 6] }
      PIN  { dict set design pins [lindex $line 1] [lindex $line 2] [lindex $line 3] }
      default { close $file; error "$path line $count is not understood: $line" }
    }
  }
  close $file
  if {[dict get $design kind] eq "" || ![dict size [dict get $design insts]]} {
    error "$path holds no design"
  }
  return $design
}

set lines {}
set failures {}
if {[catch {
  set a0 [read_dump $a0_dump]
  set a1 [read_dump $a1_dump]
} message]} {
  lappend failures $message
  set a0 {}
}

# ---- Comparison --------------------------------------------------------------

set gates {}
if {$a0 ne ""} {
  set kind [dict get $a0 kind]
  if {$kind ne [dict get $a1 kind]} {
    lappend failures "the dumps are of a $kind and a [dict get $a1 kind]; compare like with like"
  }
  if {[dict get $a0 name] ne [dict get $a1 name]} {
    lappend failures "the designs are [dict get $a0 name] and [dict get $a1 name]"
  }
  lappend lines "design     [dict get $a0 name] ($kind)"
  lappend lines "A0         $a0_dump, [dict size [dict get $a0 insts]] cells"
  lappend lines "A1         $a1_dump, [dict size [dict get $a1 insts]] cells"
  if {$kind ne "odb"} {
    lappend lines "placement  not compared: a netlist has none"
  }
  lappend lines ""

  # Ports
  set ports_a0 [dict get $a0 ports]
  set ports_a1 [dict get $a1 ports]
  dict for {port entry} $ports_a0 {
    if {![dict exists $ports_a1 $port]} {
      lappend failures "port $port removed"
    } elseif {[lindex [dict get $ports_a1 $port] 0] ne [lindex $entry 0]} {
      lappend failures "port $port changed direction"
    } elseif {[lindex [dict get $ports_a1 $port] 1] ne [lindex $entry 1]} {
      lappend lines "PORT  $port  [lindex $entry 1] -> [lindex [dict get $ports_a1 $port] 1]"
    }
  }
  dict for {port entry} $ports_a1 {
    if {![dict exists $ports_a0 $port]} {
      lappend failures "port $port added"
    }
  }

  # Cells: masters and placements are frozen.
  set insts_a0 [dict get $a0 insts]
  set insts_a1 [dict get $a1 insts]
  set pins_a0  [dict get $a0 pins]
  set pins_a1  [dict get $a1 pins]
  dict for {inst entry} $insts_a0 {
    if {![dict exists $insts_a1 $inst]} {
      lappend failures "cell $inst ([lindex $entry 0]) removed"
      continue
    }
    set other [dict get $insts_a1 $inst]
    if {[lindex $other 0] ne [lindex $entry 0]} {
      lappend failures "cell $inst changed master from [lindex $entry 0] to [lindex $other 0]"
    }
    if {[lrange $other 1 3] ne [lrange $entry 1 3]} {
      lappend failures "cell $inst moved from [lrange $entry 1 3] to [lrange $other 1 3]"
    }

    set old [expr {[dict exists $pins_a0 $inst] ? [dict get $pins_a0 $inst] : {}}]
    set new [expr {[dict exists $pins_a1 $inst] ? [dict get $pins_a1 $inst] : {}}]
    set changed {}
    foreach pin [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
      set before [expr {[dict exists $old $pin] ? [dict get $old $pin] : "-"}]
      set after  [expr {[dict exists $new $pin] ? [dict get $new $pin] : "-"}]
      if {$before ne $after} {
        lappend changed "$pin:[string map {- (open)} $before]->[string map {- (open)} $after]"
      }
    }
    if {[llength $changed]} {
      set role [expr {[string match $spare_pattern $inst] ? "spare" : "other"}]
      dict set gates $inst [list [lindex $other 0] $role $changed]
    }
  }
  dict for {inst entry} $insts_a1 {
    if {![dict exists $insts_a0 $inst]} {
      lappend failures "cell $inst ([lindex $entry 0]) added"
    }
  }
}

# ---- Report ------------------------------------------------------------------

set spares 0
foreach inst [lsort -dictionary [dict keys $gates]] {
  lassign [dict get $gates $inst] master role changed
  if {$role eq "spare"} {
    incr spares
  }
  lappend lines [format "GATE  %-28s %-22s %-5s %s" $inst $master $role [join $changed " "]]
}
set total [dict size $gates]
lappend lines ""
lappend lines "gates used: $total ($spares spare, [expr {$total - $spares}] other), limit $limit"
if {$total > $limit} {
  lappend failures "$total gates changed, over the limit of $limit"
}

# A bad input can list thousands of frozen cells, so the report keeps the first.
set shown [lrange $failures 0 199]
foreach failure $shown {
  lappend lines "FAIL $failure"
}
if {[llength $failures] > [llength $shown]} {
  lappend lines "FAIL ... [expr {[llength $failures] - [llength $shown]}] more"
}
lappend lines [expr {[llength $failures] ? "GATE COUNT FAIL" : "GATE COUNT PASS"}]

file mkdir [file dirname $report_path]
set file [open $report_path w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
