# rows of the list-table in a document whose header row starts with the
# given heading, each row a list of its cells with the literal quotes
# taken off
proc doc_table {path heading} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle

    set rows {}
    set row {}
    set cell ""
    set inside 0
    foreach line $lines {
        if {[regexp {^\.\. list-table::} $line]} {
            if {$inside} break
            set rows {}
            set row {}
            set cell ""
            continue
        }
        if {[regexp {^\s*\* - (.*)$} $line -> text]} {
            if {$cell ne ""} { lappend row $cell }
            if {[llength $row]} { lappend rows $row }
            set row {}
            set cell [string trim $text]
        } elseif {[regexp {^\s+- (.*)$} $line -> text]} {
            lappend row $cell
            set cell [string trim $text]
        } elseif {[regexp {^\s+(\S.*)$} $line -> text] && $cell ne ""} {
            append cell " " [string trim $text]
        } elseif {[string trim $line] eq "" && $cell ne ""} {
            lappend row $cell
            lappend rows $row
            set row {}
            set cell ""
        } else {
            continue
        }
        if {!$inside && [llength $rows] && [lindex $rows 0 0] eq $heading} {
            set inside 1
        }
    }
    if {$cell ne ""} { lappend row $cell }
    if {[llength $row]} { lappend rows $row }
    if {![llength $rows] || [lindex $rows 0 0] ne $heading} {
        error "$path has no table with the heading $heading"
    }
    lmap row [lrange $rows 1 end] { lmap cell $row { string map {`` ""} $cell } }
}
