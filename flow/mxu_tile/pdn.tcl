# Tile power grid from the M1 rails up to the M7 straps, the tile's supply pins

# Supply nets
# The top joins VDD to VDD_TILE and VSS to its ground.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M6 follows the platform's grid (5.4 um pitch). M5 pairs stand every 2.7 um,
# half the platform's pitch: with 5.4 um the routed tile dropped 0.74% of VDD
# against its 0.6% share (run tile_007), and most of a row's drop is in the
# thin M1 and M2 rails between M5 pairs, which falls with the square of
# their distance. The 1.2 um offset keeps every pair at least 0.15 um off a
# macro's side edge, where a via to the macro's M4 bars has no room, and off
# the core's edges. The M7 straps, 0.544 um
# wide every 10.8 um, carry the current up to the cluster's M8 mesh.
define_pdn_grid -name tile -voltage_domains CORE -pins M7
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# Cuts at the default 34 nm spacing break V6.S (45 nm), which shows only in
# the deck at sign-off.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid
# The macros' supply pins are M4 bars across their full width. The tile's M5
# straps pass over them, and this grid drops vias at every crossing.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 R180 MX MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid bank -layers {M4 M5}
