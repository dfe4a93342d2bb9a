# OFFSET TABLE
# Reads the first simple table of the document whose header names an endpoint and an offset, and
# returns one dict per row with the keys endpoint, offset (ps, arrival minus the balanced arrival),
# path, with, without and, where the table has that column, corner. An offset column headed "early" counts the other way. Continuation
# lines, which leave the first column empty, are joined to the row above.
proc read_offset_table {path} {
  if {![file exists $path]} {
    error "no offset table $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set borders {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^=+( +=+)+ *$} [lindex $lines $index]]} {
      lappend borders $index
    }
  }

  foreach {top middle bottom} $borders {
    if {$bottom eq ""} break
    set columns {}
    set border [lindex $lines $top]
    set start 0
    while {[regexp -start $start -indices {=+} $border range]} {
      lappend columns $range
      set start [expr {[lindex $range 1] + 1}]
    }

    set header [lrepeat [llength $columns] ""]
    for {set index [expr {$top + 1}]} {$index < $middle} {incr index} {
      set header [lmap text $header cell [split_row [lindex $lines $index] $columns] { string trim "$text $cell" }]
    }
    set keys {}
    foreach title $header {
      set title [string tolower $title]
      switch -regexp -- $title {
        {without} { lappend keys without }
        {with} { lappend keys with }
        {endpoint|pin} { lappend keys endpoint }
        {offset} { lappend keys offset }
        {path} { lappend keys path }
        {corner} { lappend keys corner }
        default { lappend keys other }
      }
    }
    if {"endpoint" ni $keys || "offset" ni $keys} {
      continue
    }
    foreach needed {path with without} {
      if {$needed ni $keys} {
        error "offset table in $path has no column for $needed (header: $header)"
      }
    }
    set offset_title [string tolower [lindex $header [lsearch $keys offset]]]
    set sign [expr {[string match *early* $offset_title] ? -1.0 : 1.0}]

    set rows {}
    for {set index [expr {$middle + 1}]} {$index < $bottom} {incr index} {
      set line [lindex $lines $index]
      if {[string trim $line] eq ""} continue
      set cells [split_row $line $columns]
      if {[string trim [lindex $cells 0]] eq "" && [llength $rows]} {
        set last [lindex $rows end]
        set rows [lreplace $rows end end [lmap text $last cell $cells { string trim "$text $cell" }]]
      } else {
        lappend rows [lmap cell $cells { string trim $cell }]
      }
    }
    if {![llength $rows]} {
      error "offset table in $path has no rows"
    }

    set entries {}
    foreach row $rows {
      set entry {}
      foreach key $keys text $row {
        if {$key eq "other"} continue
        set text [string map {`` "" "\u2212" -} $text]
        if {$key in {offset with without}} {
          if {![regexp {^([-+]?[0-9]*\.?[0-9]+)\s*(ps|ns)?$} $text -> value unit]} {
            error "offset table in $path: cannot read $key \"$text\" in the row of [lindex $row 0]"
          }
          if {$unit eq "ns"} {
            set value [expr {$value * 1000.0}]
          }
          set text [expr {$key eq "offset" ? $sign * $value : double($value)}]
        }
        dict set entry $key $text
      }
      lappend entries $entry
    }
    return $entries
  }
  error "no table with endpoint and offset columns in $path"
}

# Cells of one row of a simple table, cut at the column starts. The last column runs to the end.
proc split_row {line columns} {
  set cells {}
  set count [llength $columns]
  for {set column 0} {$column < $count} {incr column} {
    set first [lindex $columns $column 0]
    if {$column == $count - 1} {
      set last end
    } else {
      set last [expr {[lindex $columns [expr {$column + 1}] 0] - 1}]
    }
    lappend cells [string range $line $first $last]
  }
  return $cells
}
