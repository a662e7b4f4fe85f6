# Tile abstract for the top's floorplan in CI, from the globally placed tile

read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
