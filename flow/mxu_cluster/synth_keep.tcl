# Register copies stay apart
# The activation broadcast and the weight router keep one register copy per
# tile column, equal in logic but placed a column apart, and synthesis would
# otherwise merge them into one flop that drives the whole spine.
setattr -set keep 1 mxu_act_broadcast/t:$*dff* mxu_weight_router/t:$*dff*

# Tile instances without parameters
# Read from its RTL as a black box, the tile gets its generate indices
# (bank, lane) copied onto its instances as parameters, which the netlist
# reader then rejects.
set tile_parameters {}
foreach line [split [tee -q -s result.string dump t:mxu_tile] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name] && $name ni $tile_parameters} {
        lappend tile_parameters $name
    }
}
foreach name $tile_parameters {
    setparam -unset $name t:mxu_tile
}
