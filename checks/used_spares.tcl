# The list that USED_SPARES names holds one used spare a line: its instance
# name, then its use. A # starts a comment. Returns the names with their uses
# as a dict, and every fault of the list.
proc read_used_spares {block} {
  if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
    return [list {} [list "USED_SPARES names no list of used spares"]]
  }
  set path $::env(USED_SPARES)
  if {[file isdirectory $path] || [catch {open $path} file]} {
    return [list {} [list "$path cannot be read"]]
  }
  set used {}
  set faults {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set text [string trim [regsub {#.*$} $line {}]]
    if {$text eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $text -> name use]} {
      lappend faults "$path line $number: '$text' gives no use after the name"
      continue
    }
    if {[dict exists $used $name]} {
      lappend faults "$path line $number: $name is listed twice"
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      lappend faults "$path line $number: $name is no spare cell of the layout"
      continue
    }
    dict set used $name $use
  }
  close $file
  return [list $used $faults]
}
