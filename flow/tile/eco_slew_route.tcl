# Tile route of the slew ECO's changed nets, every other net's wires held
#
# Only the nets that eco_slew.tcl took the wires off are routed. Every other
# net keeps its wires: for the route it is made a special net, its shapes
# copied to a special wire that the router treats as fixed, its guides
# dropped (the router reads a special net's guides as a net to route, and no
# stage after this one routes it) and its own wire set aside; after the
# route the copies go and the wires come back. A whole reroute on the kept
# guides costs the tile about 90 minutes at 14 threads and moves every
# net's slack, and the router rips up the guideless nets of each clip that
# it routes, so held nets cannot simply be left without guides.

source flow/setup.tcl
set in_db $::env(ECO_SLEW_PLACED)
set out_db $::env(ECO_SLEW_OUT)
set reports build/tile/reports
if {[info exists ::env(ECO_SLEW_REPORTS)]} {
    set reports $::env(ECO_SLEW_REPORTS)
}
file mkdir $reports
read_db $in_db
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# the nets to route: signal nets of two or more pins without a wire
set to_route {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        error "eco_slew: [$net getName] has neither wires nor guides"
    }
    lappend to_route $net
}
puts "eco_slew: [llength $to_route] nets to route"

if {[llength $to_route] > 0} {
    set held {}
    set shapes 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || $net in $to_route} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            set itr [odb::dbWirePathItr]
            $itr begin $wire
            while {[$itr getNextPath $path]} {
                while {[$itr getNextShape $path_shape]} {
                    set shape [odb::dbWirePathShape_shape_get $path_shape]
                    if {[$shape isVia]} {
                        set point [odb::dbWirePathShape_point_get $path_shape]
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                            [$shape xMax] [$shape yMax] NONE
                    }
                    incr shapes
                }
            }
            $wire detach
        } else {
            set swire NULL
        }
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    puts "eco_slew: [llength $held] nets held, $shapes shapes copied"

    # Drop the access points that the earlier routes stored. With them in
    # the database, the router crashed after a clean route while it wrote
    # the new ones back over the held nets' pins (in dbITerm::setAccessPoint).
    set cleared 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    set sets [llength [$mpin getPinAccess]]
                    for {set i 0} {$i < $sets} {incr i} {
                        $mpin clearPinAccess $i
                        incr cleared
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach ap [$bpin getAccessPoints] {
                odb::dbAccessPoint_destroy $ap
            }
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    puts "eco_slew: stored access points cleared ($cleared pin sets)"

    source flow/tile/route_steps.tcl
    set drvs [route_in_steps {} -output_drc $reports/eco_slew_drc.rpt -verbose 1]
    if {$drvs != 0} {
        error "eco_slew: the route left $drvs violations"
    }

    # give the held nets their wires back
    foreach entry $held {
        lassign $entry net wire swire
        if {$swire ne "NULL"} {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
    }
    foreach net $to_route {
        if {[$net getWire] eq "NULL"} {
            error "eco_slew: [$net getName] has no wire after the route"
        }
    }
    check_antennas
    if {![design_is_routed]} {
        error "eco_slew: unrouted nets remain"
    }
}

write_db $out_db
puts "eco_slew: wrote $out_db"
