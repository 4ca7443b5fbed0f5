# Tile final database

source flow/setup.tcl
source flow/checks.tcl
read_db build/tile/5_2_route.odb

# fill the rows
# The kit gives no metal density rules, so only filler cells are placed.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# Rename the scan enable tree's nets, which carry their buffers' names, so
# that the written netlist has no net and instance of one name.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match scan_enable_tree_* $name]} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "final: renamed $renamed scan enable nets"

# write the views of the layout
write_db build/tile/6_final.odb
write_def build/tile/6_final.def
# leave the physical-only cells (taps and fill) out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical build/tile/6_final.v
write_abstract_lef -bloat_occupied_layers build/tile/abt_tile.lef
puts "final: wrote build/tile/6_final.odb, .def, .v and abt_tile.lef"
