# ==========================================================================
# scan_chains.tcl
# Scan chains stitched by location
# ==========================================================================

set block [ord::get_db_block]
set stripe [ord::microns_to_dbu $scan_stripe]

# Serpentine order over horizontal stripes
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# Equal chains in order, each between its own scan ports
set chain_count [llength $scan_ports]
set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $scan_ports $chain] in_port out_port
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage, because its
    # output would then reach a port outside the synchronizer
    set last [lindex $members end 2]
    if {[string match *.stage1_reg [$last getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [[$block findBTerm $in_port] getNet]
    foreach member $members {
        set flop [lindex $member 2]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $previous
        }
    }

    # The RTL ties the scan outputs low, so the port leaves its tie net, and
    # the cells that drove only that net go with it. Left in place, the
    # written netlist gives their net the port's name and two drivers.
    set port [$block findBTerm $out_port]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    $input disconnect
                }
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $tie_net
    }
    puts "Chain $chain: $in_port to $out_port, [llength $members] flops, last [[lindex $members end 2] getName]"
}
