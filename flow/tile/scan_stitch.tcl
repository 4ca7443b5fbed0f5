# Scan chain stitching

# Order the scan flops by clock branch, and each branch along a serpentine
# of 10 um bands from the south edge upwards, then cut the order into 16
# chains whose lengths differ by one flop at most. A shift path between two
# gated branches sees their whole skew, which left 11,869 hold misses of up
# to 78 ps after the tree that hold repair could not clear, so a chain
# changes branch only where a branch ends. Branches follow each other in the
# serpentine order of their centres. SDFH has only QN, so every chain
# inverts at each flop.
set block [ord::get_db_block]
set chain_count 16
set band_height [ord::microns_to_dbu 10.0]

proc serpentine_key {x y} {
    set band [expr {int($y / $::band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

set branches {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set branch [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend branches $branch [list {*}[serpentine_key $x $y] [$inst getName] $inst $x $y]
}

set branch_order {}
dict for {branch members} $branches {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 4]}]
        set sum_y [expr {$sum_y + [lindex $member 5]}]
    }
    set count [llength $members]
    lappend branch_order [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $branch]
}
set branch_order [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $branch_order]]]

set flops {}
foreach entry $branch_order {
    set members [dict get $branches [lindex $entry 2]]
    lappend flops {*}[lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]]
}
puts "scan: [llength $branch_order] clock branches"
set total [llength $flops]
if {$total < $chain_count} {
    error "scan: only $total scan flops for $chain_count chains"
}

# Stitch each chain from its scan_in port to its scan_out port. The outputs
# leave the tie cell that the RTL gave them.
set start 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $net
}

# Remove tie cells that no longer drive anything.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $total flops in $chain_count chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], $removed idle tie cells removed"
