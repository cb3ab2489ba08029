# Rule compliance of the routed levels for the hand-off

set report [lindex $argv 0]
set root $::env(HANDOFF_ROOT)
set gates $::env(HANDOFF_GATES)
set failures 0
file delete $report

# Print a problem that stops the report
proc fail {message} {
  puts "FAIL handoff-rules: $message"
  incr ::failures
}

# Give a path from the project's root
proc short {path} {
  return [string map [list $::root/ ""] $path]
}

# Give a file's date
proc stamp {path} {
  return [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S UTC} -gmt 1]
}

# Record the commit and the state of the tree
set commit [string trim [exec git -C $root rev-parse HEAD]]
set changed [lsearch -all -inline -not [split [exec git -C $root status --porcelain] "\n"] ""]
set lines [list "Rule compliance of the routed levels" ""]
lappend lines "Run at commit $commit, [expr {[llength $changed] ? "tree not clean, [llength $changed] paths changed or untracked" : "tree clean"}]"
foreach path $changed {
  lappend lines "  [string trim $path]"
}
lappend lines "Written: [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S UTC} -gmt 1]"
lappend lines "Gates taken from each level's routed checks: [join $gates {, }]"

# Gather each level's gate lines and clock wire
foreach entry $::env(HANDOFF_LEVELS) {
  lassign [split $entry :] level results logs
  set database $results/6_final.odb
  set log $logs/6_checks.log
  lappend lines "" $level
  if {![file isfile $database]} {
    fail "$level has no database $database"
    continue
  }
  lappend lines "  Database: [short $database], dated [stamp $database]"
  if {![file isfile $log]} {
    fail "$level has no checks log $log"
    continue
  }
  lappend lines "  Checks log: [short $log], dated [stamp $log]"
  if {[file mtime $log] < [file mtime $database]} {
    fail "$level: $log is older than $database, so its gates do not judge this database"
  }
  set file [open $log]
  set text [split [read $file] "\n"]
  close $file

  set failed {}
  foreach gate $gates {
    set found [lsearch -all -inline -regexp $text "^(PASS|FAIL) $gate: "]
    if {[llength $found] != 1} {
      fail "$level: [llength $found] lines for the gate $gate in $log, expected 1"
      continue
    }
    regexp "^(PASS|FAIL) $gate: (.*)$" [lindex $found 0] -> verdict detail
    lappend lines [format "  %-4s %-16s %s" $verdict $gate $detail]
    if {$verdict eq "FAIL"} {
      lappend failed $gate
    }
  }
  foreach kind {trunk leaf} {
    set found [lsearch -all -inline -regexp $text "^Clock wire, $kind nets \\(um\\): "]
    if {[llength $found] != 1} {
      fail "$level: [llength $found] lines of $kind clock wire by layer in $log, expected 1"
      continue
    }
    lappend lines "       [lindex $found 0]"
  }
  foreach line $text {
    if {[regexp {^(PASS|FAIL) (\S+): (.*)$} $line -> verdict gate detail] && $gate ni $gates} {
      lappend lines [format "  %-4s %-16s %s (further gate of the log)" $verdict $gate $detail]
    }
  }
  lappend lines [format "  Result: %d of %d rule gates fail%s" [llength $failed] [llength $gates] \
    [expr {[llength $failed] ? " ([join $failed {, }])" : ""}]]
}

if {$failures} {
  puts "FAIL handoff-rules: $failures problems, no report written"
  exit 1
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "handoff: rule compliance in [short $report]"
