# expect: scan/chains
# expect: scan/coverage
# expect: scan/balance
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow lefs.tcl]
read_db $::env(DB)
set block [ord::get_db_block]

# chain 3 cut at its tenth flop, which leaves it far shorter than the others
set handle [open $build_dir/scan_chains.txt]
set victim [lindex [lsearch -all -inline -index 0 [split [string trim [read $handle]] "\n"] 3] 9 2]
close $handle
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $victim} {
        [$inst findITerm SI] disconnect
    }
}

file mkdir [file dirname $::env(FAULTY_DB)]
write_db $::env(FAULTY_DB)
