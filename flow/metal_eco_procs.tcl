# routed wires of a net as atoms, each one segment, via or patch:
# {kind layer type rule x1 y1 ext1 x2 y2 ext2 via rect}, with ext -1 where
# the path gives none
proc wire_atoms {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set atoms {}
    set layer NULL
    set type ROUTED
    set rule NULL
    set point {}
    while 1 {
        set opcode [$decoder next]
        switch -- $opcode {
            0 {
                set layer [$decoder getLayer]
                set type [$decoder getWireType]
                set rule NULL
                set point {}
            }
            4 - 5 {
                if {$opcode == 5} {
                    set next [$decoder getPoint_ext]
                } else {
                    set next [concat [$decoder getPoint] -1]
                }
                if {[llength $point]} {
                    lappend atoms [list segment $layer $type $rule {*}$point {*}$next]
                }
                set point $next
            }
            6 - 7 {
                set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign $point x y
                lappend atoms [list [expr {$opcode == 7 ? "techvia" : "via"}] $layer $type $rule $x $y -1 {} {} {} $via {}]
                set layer [$decoder getLayer]
                set point [list $x $y -1]
            }
            8 {
                lassign $point x y
                lappend atoms [list rect $layer $type $rule $x $y -1 {} {} {} {} [$decoder getRect]]
            }
            9 - 10 {}
            11 {
                set rule [$decoder getRule]
            }
            12 break
            default {
                odb::delete_dbWireDecoder $decoder
                error "[[$wire getNet] getName]: wire opcode $opcode (a junction, short or virtual wire) is not handled"
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $atoms
}

# each atom is written as a path of its own, which gives the same shapes
proc encode_atoms {net atoms} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $atoms] == 0} return
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach atom $atoms {
        lassign $atom kind layer type rule x1 y1 ext1 x2 y2 ext2 via rect
        if {$rule ne "NULL"} {
            $encoder newPath $layer $type $rule
        } else {
            $encoder newPath $layer $type
        }
        if {$ext1 >= 0} {
            $encoder addPoint $x1 $y1 $ext1
        } else {
            $encoder addPoint $x1 $y1
        }
        switch $kind {
            segment {
                if {$ext2 >= 0} {
                    $encoder addPoint $x2 $y2 $ext2
                } else {
                    $encoder addPoint $x2 $y2
                }
            }
            techvia { $encoder addTechVia $via }
            via { $encoder addVia $via }
            rect { $encoder addRect {*}$rect }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

proc net_terminal_rects {net} {
    set rects {}
    foreach iterm [$net getITerms] {
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

proc iterm_rects {iterm} {
    lmap pair [$iterm getGeometries] {
        lassign $pair layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

proc point_in {layer x y rect} {
    lassign $rect rect_layer x1 y1 x2 y2
    expr {$layer eq $rect_layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2}
}

proc node_on {bins node} {
    lassign [split $node ,] layer x y
    set key "$layer,[expr {$x / 1000}],[expr {$y / 1000}]"
    if {[dict exists $bins $key]} {
        foreach rect [dict get $bins $key] {
            if {[point_in $layer $x $y $rect]} {
                return 1
            }
        }
    }
    return 0
}

# rectangles are filed in bins of a micron, so that a point meets only its
# neighbours
proc file_rects {rects} {
    set bins {}
    foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        for {set i [expr {$x1 / 1000}]} {$i <= $x2 / 1000} {incr i} {
            for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
                dict lappend bins "$layer,$i,$j" $rect
            }
        }
    }
    return $bins
}

# the wire is taken as a graph whose nodes are the points of its paths on
# each layer and whose edges are its segments and vias. a segment is split
# where another path starts on it. nodes on a pin that has left the net go
# first, then every node that ends a branch and lies on no pin of the net,
# until none is left. returns the number of shapes removed or cut.
proc prune_wire {net {foreign {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set atoms [wire_atoms $wire]
    set count [llength $atoms]
    set terminals [file_rects [net_terminal_rects $net]]
    set others [file_rects $foreign]

    # nodes of every atom, indexed by layer and column and by layer and row
    set ends {}
    set columns {}
    set rows {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $atoms $i] kind layer type rule x1 y1 ext1 x2 y2 ext2 via
        set name [$layer getName]
        switch $kind {
            segment {
                set pair [list "$name,$x1,$y1" "$name,$x2,$y2"]
            }
            techvia - via {
                set pair [list "[[$via getBottomLayer] getName],$x1,$y1" "[[$via getTopLayer] getName],$x1,$y1"]
            }
            rect {
                set pair [list "$name,$x1,$y1"]
            }
        }
        lappend ends $pair
        foreach node $pair {
            lassign [split $node ,] node_layer x y
            dict set columns "$node_layer,$x" $y 1
            dict set rows "$node_layer,$y" $x 1
        }
    }

    # edges: segments split at the nodes that lie inside them, and vias
    set edges {}
    set incident {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $atoms $i] kind layer type rule x1 y1 ext1 x2 y2 ext2
        if {$kind eq "rect"} continue
        set stops [lindex $ends $i]
        if {$kind eq "segment"} {
            set name [$layer getName]
            if {$x1 == $x2} {
                set inner [lmap y [dict keys [dict get $columns "$name,$x1"]] {
                    expr {$y > min($y1, $y2) && $y < max($y1, $y2) ? $y : [continue]}
                }]
                set inner [lsort -integer [expr {$y1 > $y2 ? "-decreasing" : "-increasing"}] $inner]
                set inner [lmap y $inner { string cat $name , $x1 , $y }]
            } else {
                set inner [lmap x [dict keys [dict get $rows "$name,$y1"]] {
                    expr {$x > min($x1, $x2) && $x < max($x1, $x2) ? $x : [continue]}
                }]
                set inner [lsort -integer [expr {$x1 > $x2 ? "-decreasing" : "-increasing"}] $inner]
                set inner [lmap x $inner { string cat $name , $x , $y1 }]
            }
            set stops [concat [lindex $stops 0] $inner [lindex $stops 1]]
        }
        for {set k 0} {$k < [llength $stops] - 1} {incr k} {
            set edge [llength $edges]
            lappend edges [list $i [lindex $stops $k] [lindex $stops [expr {$k + 1}]]]
            dict lappend incident [lindex $stops $k] $edge
            dict lappend incident [lindex $stops [expr {$k + 1}]] $edge
        }
    }

    # removal
    set alive_edge [lrepeat [llength $edges] 1]
    set removed_node {}
    set queue {}
    dict for {node edge_list} $incident {
        if {[node_on $others $node]} {
            lappend queue $node
            dict set removed_node $node 1
        }
    }
    dict for {node edge_list} $incident {
        if {![dict exists $removed_node $node] && [llength $edge_list] <= 1 && ![node_on $terminals $node]} {
            lappend queue $node
            dict set removed_node $node 1
        }
    }
    while {[llength $queue]} {
        set node [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach edge [dict get $incident $node] {
            if {![lindex $alive_edge $edge]} continue
            lset alive_edge $edge 0
            foreach other [lrange [lindex $edges $edge] 1 2] {
                if {$other eq $node || [dict exists $removed_node $other]} continue
                set degree 0
                foreach other_edge [dict get $incident $other] {
                    incr degree [lindex $alive_edge $other_edge]
                }
                if {$degree <= 1 && ![node_on $terminals $other]} {
                    lappend queue $other
                    dict set removed_node $other 1
                }
            }
        }
    }

    # kept atoms, with a split segment written again as its kept pieces
    set kept {}
    set changed 0
    set pieces {}
    for {set edge 0} {$edge < [llength $edges]} {incr edge} {
        dict lappend pieces [lindex $edges $edge 0] $edge
    }
    for {set i 0} {$i < $count} {incr i} {
        set atom [lindex $atoms $i]
        if {[lindex $atom 0] eq "rect"} {
            set node [lindex $ends $i 0]
            set live [expr {![dict exists $removed_node $node] && [dict exists $incident $node]}]
            if {$live} {
                set live 0
                foreach edge [dict get $incident $node] {
                    incr live [lindex $alive_edge $edge]
                }
            }
            if {$live} {
                lappend kept $atom
            } else {
                incr changed
            }
            continue
        }
        set alive [lmap edge [dict get $pieces $i] { lindex $alive_edge $edge }]
        if {[lsearch -exact $alive 0] < 0} {
            lappend kept $atom
            continue
        }
        incr changed
        lassign $atom kind layer type rule x1 y1 ext1 x2 y2 ext2
        foreach edge [dict get $pieces $i] {
            if {![lindex $alive_edge $edge]} continue
            lassign [lindex $edges $edge] atom_index from to
            lassign [split $from ,] - ax ay
            lassign [split $to ,] - bx by
            set first_ext [expr {$from eq [lindex $ends $i 0] ? $ext1 : -1}]
            set last_ext [expr {$to eq [lindex $ends $i 1] ? $ext2 : -1}]
            lappend kept [list segment $layer $type $rule $ax $ay $first_ext $bx $by $last_ext {} {}]
        }
    }
    if {$changed} {
        encode_atoms $net $kept
    }
    return $changed
}

# the router keeps clear of special wiring, so every net that must keep its
# wires is made special for the route, its shapes copied as special wires,
# and given its own wire back afterwards
proc hold_nets {block routed} {
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire $swire
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return $held
}

proc release_nets {held} {
    foreach {net wire swire} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# metal on each layer of a net, in database units: wire length for
# segments and a count for vias, by cut layer
proc wire_by_layer {net} {
    set totals {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $totals
    }
    foreach atom [wire_atoms $wire] {
        lassign $atom kind layer type rule x1 y1 ext1 x2 y2 ext2 via
        switch $kind {
            segment { dict incr totals [$layer getName] [expr {abs($x2 - $x1) + abs($y2 - $y1)}] }
            techvia - via {
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "CUT"} {
                        dict incr totals [[$box getTechLayer] getName]
                        break
                    }
                }
            }
        }
    }
    return $totals
}

# the shapes of a wire that lie on, or reach, one of the given layers
proc wire_atoms_on {net layers} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    foreach atom [wire_atoms $wire] {
        lassign $atom kind layer type rule x1 y1 ext1 x2 y2 ext2 via rect
        if {$kind in {techvia via}} {
            set names [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
            set shape [list $kind [$via getName] $x1 $y1]
        } else {
            set names [list [$layer getName]]
            set shape [list $kind [$layer getName] $x1 $y1 $x2 $y2 $rect]
        }
        foreach name $names {
            if {$name in $layers} {
                lappend found $shape
                break
            }
        }
    }
    lsort $found
}
