proc fail {message} {
  puts "FAIL: launch_separation: $message"
  exit 1
}

if {![info exists ::env(TPE_ARRIVALS)] || [llength $::env(TPE_ARRIVALS)] == 0} {
  fail "TPE_ARRIVALS names no arrival table"
}

# The tester's shift period and the requirement's least distance between two domains' launches
set period 40.0
set limit 6.0
set domains {scan_clk_top scan_clk_part0 scan_clk_part1 scan_clk_part2 scan_clk_part3}

set worst ""
foreach path $::env(TPE_ARRIVALS) {
  if {![file readable $path]} {
    fail "cannot read $path"
  }

  # WINDOWS
  # Each domain launches between its earliest early arrival and its latest late arrival at a register.
  set early {}
  set late {}
  set registers {}
  set source [open $path r]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock pin first last]} {
      close $source
      fail "$path:$number: unparsed line: $line"
    }
    if {$clock ni $domains} {
      continue
    }
    if {![dict exists $early $clock] || $first < [dict get $early $clock]} {
      dict set early $clock $first
    }
    if {![dict exists $late $clock] || $last > [dict get $late $clock]} {
      dict set late $clock $last
    }
    dict incr registers $clock
  }
  close $source

  puts "$path"
  puts [format "  %-16s %10s %10s %8s %10s" domain earliest latest spread registers]
  foreach clock $domains {
    if {![dict exists $registers $clock]} {
      fail "$path has no register on $clock"
    }
    set first [dict get $early $clock]
    set last [dict get $late $clock]
    puts [format "  %-16s %10.3f %10.3f %8.3f %10d" $clock $first $last [expr {$last - $first}] [dict get $registers $clock]]
  }

  # SEPARATION
  # Every pair is measured both ways round the period, so part3 is also held against the top's next edge.
  set least ""
  foreach first_clock $domains {
    foreach second_clock [lrange $domains [expr {[lsearch $domains $first_clock] + 1}] end] {
      set forward [expr {[dict get $early $second_clock] - [dict get $late $first_clock]}]
      set around [expr {[dict get $early $first_clock] + $period - [dict get $late $second_clock]}]
      foreach gap [list $forward $around] pair [list "$first_clock to $second_clock" "$second_clock to the next $first_clock"] {
        if {$least eq "" || $gap < [lindex $least 0]} {
          set least [list $gap $pair]
        }
      }
    }
  }
  lassign $least gap pair
  puts [format "  least separation %.3f ns, %s" $gap $pair]
  if {$worst eq "" || $gap < [lindex $worst 0]} {
    set worst [list $gap $pair $path]
  }
}

lassign $worst gap pair path
if {$gap < $limit} {
  fail [format "%.3f ns from %s in %s, under %.1f ns" $gap $pair $path $limit]
}
puts [format "launch_separation: PASS, least separation %.3f ns (%s in %s)" $gap $pair $path]
