# Tile power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the tile's
# supply pins, which the cluster lands its M7 straps on.
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps cross the macros' M4 supply stripes and take them by vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Find the rail ends that lie more than half a strap pitch beyond the last
# M5 strap, beside the macros and at the east edge. Such an end is fed from
# one side only, and the lane logic beside the banks drew the tile's worst
# drop there, so each gets a strap pair halfway between.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]
set reach [expr {round($strap_pitch / 2 * $dbu)}]
set pair [expr {round(0.312 * $dbu)}]
set extra {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside [lmap x $straps {expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}}]
    if {[llength $inside] == 0} {
        error "pdn: row [$row getName] crosses no M5 strap"
    }
    if {[lindex $inside 0] - [$box xMin] > $reach} {
        lappend extra [expr {([$box xMin] + [lindex $inside 0]) / 2 - $pair / 2}]
    }
    if {[$box xMax] - [lindex $inside end] > $reach} {
        lappend extra [expr {([$box xMax] + [lindex $inside end]) / 2 - $pair / 2}]
    }
}
set extra [lsort -integer -unique $extra]
puts "pdn: [llength $extra] strap pairs added at rail ends: [lmap x $extra {format %.2f [expr {$x / double($dbu)}]}] um"

# build the grid again with the added pairs
if {[llength $extra] > 0} {
    set core_x [[$block getCoreArea] xMin]
    foreach x $extra {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
            -offset [expr {($x - $core_x) / double($dbu)}] -number_of_straps 1
    }
    pdngen -ripup
    pdngen
}
