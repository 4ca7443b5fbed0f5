# Register regions padded again on extracted arrivals

# The clock tree stage pads each register region to the tiles' mean
# insertion on estimated wires. On the extraction of the route with the
# scan nets along the channels, the regions' mean late arrivals at SS were
# 855.9, 823.1, 808.0 and 790.8 ps from west to east, against 805.6, 806.4,
# 796.7 and 805.2 ps estimated: the estimate takes the trunk slower and the
# large western region's tree faster than they route. Sign-off holds every
# register on a port path within 5% of the period (53.3 ps) of the mean
# arrival of all the top's registers, and the eastern region's port
# registers came 60.3 ps early (runs/signoff-8.rst).
#
# Each register region whose mean arrival lies more than band and tolerance
# below the mean of every register on clk gets pad buffers in front of its
# tap, until it lies within band. Delay can only be added, so the late western region
# sets the level, and the spine stage groups only count towards the mean.
# A pad's own new net has no extracted wire; the pads stand beside their
# tap, so that wire is short.

proc region_sinks {tap} {
    set sinks {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $sinks
}

proc region_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# one pad in front of the tap's input, beside the tap
proc add_region_pad {tap name pad_buffer} {
    set location [lmap value [$tap getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell $pad_buffer -buffer_name ${name}_ \
        -net_name ${name}_net -location $location
}

proc pad_register_regions {stage_name pad_buffer band tolerance} {
    set block [ord::get_db_block]
    set regions [dict create]
    set all {}
    foreach prefix {clk_top clk_stage} {
        for {set column 0} {$column < 4} {incr column} {
            set tap [$block findInst ${prefix}_tap_$column]
            if {$tap eq "NULL"} {
                if {$prefix eq "clk_top"} {
                    error "$stage_name: no tap clk_top_tap_$column"
                }
                continue
            }
            set sinks [region_sinks $tap]
            if {[llength $sinks] == 0} {
                error "$stage_name: ${prefix}_tap_$column reaches no register"
            }
            lappend all {*}$sinks
            if {$prefix eq "clk_top"} {
                dict set regions $column [list $tap $sinks]
            }
        }
    }
    set registers [llength [sta::all_registers -clock_pins]]
    puts "$stage_name: [llength $all] registers under the taps, $registers register clock pins in the design"
    set added 0
    # padding raises the mean a little, so measure again once
    for {set pass 0} {$pass < 2} {incr pass} {
        set level [expr {[region_mean $all] - $band}]
        dict for {column entry} $regions {
            lassign $entry tap sinks
            set before [region_mean $sinks]
            set now $before
            set pads 0
            set target $level
            if {$now >= $level - $tolerance} {
                set target $now
            }
            while {$now < $target} {
                add_region_pad $tap clk_top_repad_${column}_${pass}_$pads $pad_buffer
                incr pads
                set last $now
                set now [region_mean $sinks]
                if {$now <= $last} {
                    error "$stage_name: a pad at clk_top_tap_$column added no delay"
                }
                # the first pad measures a pad's delay, which sizes the rest,
                # stopping short rather than over
                if {$pads == 1} {
                    set more [expr {int(($target - $now) / ($now - $last))}]
                    for {set extra 0} {$extra < $more} {incr extra} {
                        add_region_pad $tap clk_top_repad_${column}_${pass}_$pads $pad_buffer
                        incr pads
                    }
                    set now [region_mean $sinks]
                }
            }
            incr added $pads
            puts [format "%s: pass %d, region %d, %d registers, %d pads, mean %.1f to %.1f ps against %.1f ps" \
                $stage_name $pass $column [llength $sinks] $pads $before $now $level]
        }
    }
    puts [format "%s: %d region pads, mean arrival of every register under the taps %.1f ps" $stage_name $added \
        [region_mean $all]]
    return $added
}
