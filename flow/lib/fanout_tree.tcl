# ==========================================================================
# fanout_tree.tcl
# Buffer trees for the test control inputs
# ==========================================================================

# Placement repair buffers a net along its Steiner tree, which gave scan_en's
# 6,241 loads chains of up to about 60 buffers (run r14). The test controls
# therefore get a tree of their own before repair: every block pin its own
# branch, the other loads in leaf groups cut by alternate bisection of their
# placed area, and the groups' buffers grouped again the same way up to one
# root beside the port's buffer.

# Net that carries a port's loads: the port's net, or the output of its
# port buffer
proc port_load_net {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 1} {
        set inst [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [list [[$inst findITerm Y] getNet] $inst]
        }
    }
    return [list $net ""]
}

# Centre of an instance's pin, or of the instance
proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most limit items {x y iterm}, halved across the longer side
# of their bounding box
proc bisect_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bisect_groups [lrange $sorted $half end] $limit]]
}

# One buffer placed at the centroid of its loads, which it then drives.
# Returns the buffer's input as an item of the next level.
proc drive_group {group master name} {
    set block [ord::get_db_block]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]

    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Nets take another name than their buffers, since a netlist may not
    # give a wire and an instance the same name
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    return [list $x $y [$buffer findITerm A]]
}

# Loads of a net behind any buffers that synthesis or an earlier repair put
# on it. Those buffers are removed, since the tree replaces them.
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"
            || [llength [[$output getNet] getBTerms]] > 0} {
            lappend loads $iterm
            continue
        }
        set inner [$output getNet]
        set loads [concat $loads [buffered_loads $inner]]
        foreach pin [$inst getITerms] {
            $pin disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inner
    }
    return $loads
}

proc build_fanout_tree {port_name leaf_fanout branch_fanout leaf_cell branch_cell} {
    set db [ord::get_db]
    set leaf_master   [$db findMaster $leaf_cell]
    set branch_master [$db findMaster $branch_cell]
    lassign [port_load_net $port_name] load_net port_buffer

    set blocks {}
    set cells {}
    foreach iterm [buffered_loads $load_net] {
        set item [concat [iterm_location $iterm] [list $iterm]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend blocks $item
        } else {
            lappend cells $item
        }
    }
    set load_count [expr {[llength $blocks] + [llength $cells]}]
    if {[llength $blocks] == 0 && [llength $cells] <= $leaf_fanout} {
        foreach item $cells {
            [lindex $item 2] connect $load_net
        }
        puts "Tree $port_name: $load_count loads, left to repair"
        return
    }

    # Leaves
    set base [string map {\[ _ \] _} $port_name]_tree
    set level {}
    set index 0
    foreach item $blocks {
        lappend level [drive_group [list $item] $branch_master ${base}_pin_$index]
        incr index
    }
    foreach group [bisect_groups $cells $leaf_fanout] {
        lappend level [drive_group $group $leaf_master ${base}_leaf_$index]
        incr index
    }
    set buffers [llength $level]
    set depth 1

    # Branches
    while {[llength $level] > $branch_fanout} {
        set upper {}
        foreach group [bisect_groups $level $branch_fanout] {
            lappend upper [drive_group $group $branch_master ${base}_${depth}_[llength $upper]]
        }
        set level $upper
        incr buffers [llength $level]
        incr depth
    }

    # Root beside the port's buffer, or at the pin
    if {$port_buffer ne ""} {
        lassign [$port_buffer getLocation] x y
    } else {
        set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set root [drive_group $level $branch_master ${base}_root]
    [lindex $root 2] connect $load_net
    [[lindex $root 2] getInst] setLocation $x $y
    incr buffers
    incr depth
    puts "Tree $port_name: $load_count loads, [llength $blocks] block pins, $buffers buffers, $depth levels"
}

# --------------------------------------------------------------------------
# Station loads of a block pin
# --------------------------------------------------------------------------

# The loads of a block's output pin are grouped by the unit they sit in
# (the first part of a hierarchical instance name, or the top). Each unit's own loads get one
# buffer, and the loads of its grant copies (g_copy) leaf buffers cut by
# bisection. All buffers hang on the pin's net, which repair then buffers
# as one wire.
proc split_unit_loads {pin_name own_cell leaf_cell leaf_fanout} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set own_master  [$db findMaster $own_cell]
    set leaf_master [$db findMaster $leaf_cell]
    lassign [split $pin_name /] inst_name mterm_name
    set net [[[$block findInst $inst_name] findITerm $mterm_name] getNet]

    set own    [dict create]
    set copies [dict create]
    foreach iterm [buffered_loads $net] {
        set name [[$iterm getInst] getName]
        set unit top
        if {[string first / $name] > 0} {
            set unit [lindex [split $name /] 0]
        }
        set item [concat [iterm_location $iterm] [list $iterm]]
        if {[string match *g_copy* $name]} {
            dict lappend copies $unit $item
        } else {
            dict lappend own $unit $item
        }
    }

    set base [string map {/ _ \[ _ \] _} $pin_name]
    set buffers 0
    set loads 0
    foreach unit [lsort -unique [concat [dict keys $own] [dict keys $copies]]] {
        if {[dict exists $own $unit]} {
            set group [dict get $own $unit]
            set input [drive_group $group $own_master ${base}_${unit}_own]
            [lindex $input 2] connect $net
            incr buffers
            incr loads [llength $group]
        }
        if {[dict exists $copies $unit]} {
            set index 0
            foreach group [bisect_groups [dict get $copies $unit] $leaf_fanout] {
                set input [drive_group $group $leaf_master ${base}_${unit}_copy_$index]
                [lindex $input 2] connect $net
                incr index
                incr buffers
                incr loads [llength $group]
            }
        }
    }
    puts "Station loads of $pin_name: $loads loads, $buffers buffers"
}
