# the text of a constraints file, with the shared body that a speed grade's
# file reads by a source line relative to itself taken in in its place
proc constraints_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$} $line -> name]} {
            lappend lines [constraints_text [file join [file dirname $path] $name]]
        } else {
            lappend lines $line
        }
    }
    join $lines "\n"
}
