# Flat cluster session

proc flat_fail {message} {
    puts "$::flat_name: FAIL $message"
    exit 1
}

proc flat_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [flat_setting FLAT_CORNER SS]
set mode [flat_setting FLAT_MODE func]
if {$corner ni {SS FF}} {
    flat_fail "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
    flat_fail "mode $mode is neither func nor shift"
}
set tile_netlist [flat_setting TILE_NETLIST build/signoff/tile/layout/final.v]
set cluster_netlist [flat_setting CLUSTER_NETLIST build/signoff/cluster/layout/final.v]
set tile_spef [flat_setting TILE_SPEF build/signoff/tile/parasitics/$corner.spef]
set cluster_spef [flat_setting CLUSTER_SPEF build/signoff/cluster/parasitics/$corner.spef]
set sdc [flat_setting FLAT_SDC flow/constraints/cluster.sdc]

# Placed databases have neither a clock tree nor parasitics. FLAT_STAGE=placed
# times them with ideal clocks and no wires, and every line then says so.
set stage [flat_setting FLAT_STAGE final]
if {$stage ni {final placed}} {
    flat_fail "stage $stage is neither final nor placed"
}
set inputs [list $tile_netlist $cluster_netlist $sdc]
if {$stage eq "final"} {
    lappend inputs $tile_spef $cluster_spef
}
if {![info exists ::env(FLOW_HOME)]} {
    flat_fail "FLOW_HOME is not set, so the ASAP7 Liberty cannot be found"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file $inputs {
    if {![file isfile $file]} {
        flat_fail "missing $file"
    }
}
puts "$flat_name: $mode at $corner, $stage, tile $tile_netlist, cluster $cluster_netlist"

# libraries of the corner, standard cells first for the kit's units
if {[info commands suppress_message] ne ""} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
set sram_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
# The kit has a second, later FF issue of the RVT SIMPLE cells. The flow
# reads the issue that matches the SS view, and so does this session.
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        set library $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue
        if {![file isfile $library]} {
            flat_fail "missing $library"
        }
        lappend libraries $library
    }
}
foreach name $sram_names {
    lappend libraries $lib_dir/$name.lib
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        flat_fail "cannot read $library: $message"
    }
}
puts "$flat_name: read [llength $libraries] Liberty files"

# netlists and link
if {[catch {read_verilog $tile_netlist} message]} {
    flat_fail "cannot read $tile_netlist: $message"
}
if {[catch {read_verilog $cluster_netlist} message]} {
    flat_fail "cannot read $cluster_netlist: $message"
}
if {[catch {link_design abt_cluster} message]} {
    flat_fail "cannot link abt_cluster: $message"
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "abt_tile"} {
        flat_fail "no abt_tile instance $tile in abt_cluster"
    }
    if {[llength [get_cells -quiet $tile/*]] == 0} {
        flat_fail "$tile is linked as a black box"
    }
}
set leaf_count [llength [get_cells -hierarchical -quiet *]]
puts "$flat_name: linked abt_cluster with $tiles, $leaf_count instances"

# parasitics: the top's own, then one copy of the tile's for each instance
if {$stage eq "final"} {
    if {[catch {read_spef $cluster_spef} message]} {
        flat_fail "cannot read $cluster_spef: $message"
    }
    foreach tile $tiles {
        if {[catch {read_spef -path $tile $tile_spef} message]} {
            flat_fail "cannot read $tile_spef for $tile: $message"
        }
    }
    puts "$flat_name: read $cluster_spef and $tile_spef eight times"
}

# The cluster SDC serves flat, with the SRAM derate that only the tile's SDC
# sets, because the macros inside the tiles have a typical view only.
set ::env(SIGNOFF_MODE) $mode
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
# The port budgets count from the mean clock arrival at the cluster level's
# own registers, as the cluster is timed with its tiles as timing views. A
# flat session sees the tiles' registers too, whose mean lies about 100 ps
# earlier, so the constraints' two reference choices are taken over the top's
# registers here.
proc flat_reference {clock} {
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [get_clocks $clock]
    set top {}
    set every {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set name [get_full_name $pin]
        lappend every $arrival
        if {![regexp {^u_tile[0-7]/} $name]} {
            lappend top [list $name $arrival $pin]
        }
    }
    if {[llength $top] == 0} {
        flat_fail "no register of the top has an arrival of $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $top {lindex $entry 1}]] / double([llength $top])}]
    set every_mean [expr {[tcl::mathop::+ {*}$every] / double([llength $every])}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $top {
        list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry
    }]]]
    lassign [lindex $ranked 0] off name arrival pin
    puts [format "%s: %s port reference %s at %.1f ps, nearest the mean %.1f ps of %d top registers (%.1f ps over all %d)" \
        $::flat_name $clock $name $arrival $mean [llength $top] $every_mean [llength $every]]
    return [list -clock $clock -reference_pin $pin]
}
if {[catch {
    set sdc_file [open $sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
} message]} {
    flat_fail "cannot read $sdc: $message"
}
set references [regsub -all {\[at_mean_arrival (\w+)\]} $sdc_text {[flat_reference \1]} sdc_text]
if {$references != 2} {
    flat_fail "expected two at_mean_arrival references in $sdc, found $references"
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {[catch {uplevel #0 $sdc_text} message]} {
    flat_fail "cannot read $sdc: $message"
}
set sram_cells [get_lib_cells -quiet [lmap name $sram_names {string cat */ $name}]]
if {[llength $sram_cells] != 3} {
    flat_fail "found [llength $sram_cells] of the three SRAM views"
}
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
}
# Functional mode holds scan_en at 0, as sign-off's func mode does.
if {$mode eq "func"} {
    set func_sdc [flat_setting FLAT_FUNC_SDC flow/constraints/cluster_func.sdc]
    if {![file isfile $func_sdc] || [catch {source $func_sdc} message]} {
        flat_fail "cannot read $func_sdc"
    }
    puts "$flat_name: read $func_sdc"
}
puts "$flat_name: read $sdc for $mode"

# Every loaded net must carry parasitics once the layout is final. A driver
# with no load (the trees' dummy loads, an unread input) needs none. A net
# that crosses a tile's edge is split between the two levels' SPEF files,
# and the timer keeps only the driver's side of it, so such a net counts as
# annotated in part and is listed; any other partial net fails.
proc flat_loads {name} {
    if {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    } else {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            flat_fail "cannot find the driver $name of the annotation report"
        }
        set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] == 0} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction != output"]
}

proc flat_crosses_tile {name} {
    set inside [regexp {^u_tile[0-7]/} $name]
    foreach pin [flat_loads $name] {
        if {[regexp {^u_tile[0-7]/} [get_full_name $pin]] != $inside} {
            return 1
        }
        if {[regexp {^u_tile[0-7]/[^/]+$} [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}

if {$stage eq "final"} {
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set section ""
    set unannotated {}
    set partial {}
    set counts {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
            dict set counts unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set counts partial $count
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            lappend $section $name
        } elseif {[regexp {^  \S+$} $line] && $section eq "partial" && [llength $partial] > 0} {
            # a load of the partial driver above, which lacks parasitics
        } elseif {[string trim $line] ne ""} {
            flat_fail "cannot read the annotation report line: $line"
        }
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts partial]
        || [dict get $counts unannotated] != [llength $unannotated]
        || [dict get $counts partial] != [llength $partial]} {
        flat_fail "cannot read the parasitic annotation report"
    }
    set missing {}
    set idle 0
    foreach name $unannotated {
        if {[llength [flat_loads $name]] > 0} {
            lappend missing $name
        } else {
            incr idle
        }
    }
    set crossing 0
    foreach name $partial {
        if {[flat_crosses_tile $name]} {
            incr crossing
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        flat_fail "[llength $missing] loaded drivers lack parasitics, such as [lrange $missing 0 4]"
    }
    puts "$flat_name: every loaded net annotated; $idle drivers have no load, and $crossing nets across a tile's edge carry the driver's side only"
}
