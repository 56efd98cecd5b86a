# Wire surgery for metal-only changes

# A routed net is read as a list of paths, each {layer points vias rects}:
# the points of its segments, the vias with the point they stand on, and the
# patches. The router writes every piece as a path of its own, so a path can
# move from one net to another unchanged.
proc wire_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                if {$path ne {}} {
                    lappend paths $path
                }
                set path [dict create layer [[$decoder getLayer] getName] type [$decoder getWireType] \
                    points {} vias {} rects {}]
            } \
            $odb::dbWireDecoder_POINT {
                dict lappend path points [$decoder getPoint]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                dict lappend path vias [list [[$decoder getTechVia] getName] [lindex [dict get $path points] end]]
            } \
            $odb::dbWireDecoder_RECT {
                dict lappend path rects [list [lindex [dict get $path points] end] [$decoder getRect]]
            } \
            $odb::dbWireDecoder_ITERM {} \
            $odb::dbWireDecoder_BTERM {} \
            default {
                error "wires: [$net getName] has a wire opcode $opcode that this script does not split"
            }
    }
    if {$path ne {}} {
        lappend paths $path
    }
    return $paths
}

# Write paths as the whole wire of a net
proc write_paths {net paths} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {$paths eq {}} {
        return
    }
    set tech [[ord::get_db] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        $encoder newPath [$tech findLayer [dict get $path layer]] [dict get $path type]
        set vias [dict get $path vias]
        set rects [dict get $path rects]
        foreach point [dict get $path points] {
            $encoder addPoint {*}$point
            foreach via $vias {
                if {[lindex $via 1] eq $point} {
                    $encoder addTechVia [$tech findVia [lindex $via 0]]
                }
            }
            foreach rect $rects {
                if {[lindex $rect 0] eq $point} {
                    $encoder addRect {*}[lindex $rect 1]
                }
            }
        }
    }
    $encoder end
}

# Wire graph of a net: nodes are {layer x y} points, edges are segment
# pieces between nodes on one layer and vias between two layers, and each
# patch hangs on a node. A segment is cut at every node that lies on it.
proc wire_graph {paths} {
    set tech [[ord::get_db] getTech]
    set nodes [dict create]
    foreach path $paths {
        set layer [dict get $path layer]
        foreach point [dict get $path points] {
            dict set nodes [list $layer {*}$point] 1
        }
        foreach via [dict get $path vias] {
            set top [[[$tech findVia [lindex $via 0]] getTopLayer] getName]
            dict set nodes [list $top {*}[lindex $via 1]] 1
        }
    }
    set edges {}
    set rects {}
    foreach path $paths {
        set layer [dict get $path layer]
        set type [dict get $path type]
        set points [dict get $path points]
        foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
            if {$end eq ""} continue
            lassign $start x0 y0
            lassign $end x1 y1
            set on {}
            dict for {node unused} $nodes {
                lassign $node node_layer x y
                if {$node_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) \
                        && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                    lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
                }
            }
            set on [lsort -integer -index 0 -unique $on]
            foreach first [lrange $on 0 end-1] second [lrange $on 1 end] {
                if {$second eq ""} continue
                lappend edges [list segment $type [lindex $first 1] [lindex $second 1] ""]
            }
        }
        foreach via [dict get $path vias] {
            set top [[[$tech findVia [lindex $via 0]] getTopLayer] getName]
            lappend edges [list via $type [list $layer {*}[lindex $via 1]] [list $top {*}[lindex $via 1]] [lindex $via 0]]
        }
        foreach rect [dict get $path rects] {
            lappend rects [list $type [list $layer {*}[lindex $rect 0]] [lindex $rect 1]]
        }
    }
    return [list $nodes $edges $rects]
}

# Nodes of a graph inside a pin's shapes
proc pin_nodes {nodes iterm} {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set box [$iterm getBBox]
    set found {}
    dict for {node unused} $nodes {
        lassign $node layer x y
        if {$layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend found $node
        }
    }
    return $found
}

# Paths that draw the given edges and patches
proc graph_paths {edges rects} {
    set paths {}
    foreach edge $edges {
        lassign $edge kind type from to via
        if {$kind eq "segment"} {
            lappend paths [dict create layer [lindex $from 0] type $type \
                points [list [lrange $from 1 2] [lrange $to 1 2]] vias {} rects {}]
        } else {
            lappend paths [dict create layer [lindex $from 0] type $type \
                points [list [lrange $from 1 2]] vias [list [list $via [lrange $from 1 2]]] rects {}]
        }
    }
    foreach rect $rects {
        lassign $rect type node box
        lappend paths [dict create layer [lindex $node 0] type $type \
            points [list [lrange $node 1 2]] vias {} rects [list [list [lrange $node 1 2] $box]]]
    }
    return $paths
}

# Split a net's wire after pins have left it. The pieces that still join the
# net's own pins stay. Of the rest, those on the branch to the pin that
# moved to the net taker go to taker, less the piece that touched what
# stays, so that the old wire serves the new net. All else is removed.
# Returns the counts of edges {kept moved removed}.
proc split_wire {net moved_pin taker} {
    lassign [wire_graph [wire_paths $net]] nodes edges rects

    # Count each node's edges and mark the nodes on the net's own pins
    set anchored [dict create]
    foreach iterm [$net getITerms] {
        foreach node [pin_nodes $nodes $iterm] {
            dict set anchored $node 1
        }
    }
    if {[dict size $anchored] == 0} {
        error "wires: no wire of [$net getName] reaches its pins"
    }

    # Prune loose ends until every end is on a pin
    set alive $nodes
    set changed 1
    while {$changed} {
        set changed 0
        set degree [dict create]
        foreach edge $edges {
            set from [lindex $edge 2]
            set to [lindex $edge 3]
            if {[dict exists $alive $from] && [dict exists $alive $to]} {
                dict incr degree $from
                dict incr degree $to
            }
        }
        dict for {node unused} $alive {
            if {[dict exists $anchored $node]} continue
            if {![dict exists $degree $node] || [dict get $degree $node] <= 1} {
                dict unset alive $node
                set changed 1
            }
        }
    }

    # Walk the moved pin's branch through pruned nodes only
    set branch [dict create]
    if {$moved_pin ne ""} {
        set front [pin_nodes $nodes $moved_pin]
        while {$front ne {}} {
            set node [lindex $front 0]
            set front [lrange $front 1 end]
            if {[dict exists $branch $node] || [dict exists $alive $node]} continue
            dict set branch $node 1
            foreach edge $edges {
                set from [lindex $edge 2]
                set to [lindex $edge 3]
                if {$from eq $node} {
                    lappend front $to
                } elseif {$to eq $node} {
                    lappend front $from
                }
            }
        }
    }

    set kept_edges {}
    set moved_edges {}
    foreach edge $edges {
        set from [lindex $edge 2]
        set to [lindex $edge 3]
        if {[dict exists $alive $from] && [dict exists $alive $to]} {
            lappend kept_edges $edge
        } elseif {[dict exists $branch $from] && [dict exists $branch $to]} {
            lappend moved_edges $edge
        }
    }
    set kept_rects {}
    set moved_rects {}
    foreach rect $rects {
        set node [lindex $rect 1]
        if {[dict exists $alive $node]} {
            lappend kept_rects $rect
        } elseif {[dict exists $branch $node]} {
            lappend moved_rects $rect
        }
    }
    write_paths $net [graph_paths $kept_edges $kept_rects]
    if {$moved_edges ne {}} {
        write_paths $taker [concat [wire_paths $taker] [graph_paths $moved_edges $moved_rects]]
    }
    set total [llength $edges]
    return [list [llength $kept_edges] [llength $moved_edges] \
        [expr {$total - [llength $kept_edges] - [llength $moved_edges]}]]
}
