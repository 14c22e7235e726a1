# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M9 straps as the block's supply pins
# Offsets are to the centre of the first (VSS) strap. M6 to M8 start at the core's lower or left edge and their
# pitches end the last pair at the opposite edge. M9 stays on the bump columns of the sign-off's sources.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.576 -offset 0.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default arrays, which break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Keep the macro grids' halo inside the row halo. With the full row halo the core M5 straps stopped short of the
# rails of the row beside each macro, and those rails were fed only from the macro's far ends.
set macro_halo {0.5 0.5 0.5 0.5}

# Register files: the densest load, carried up to M8 over the macro
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo $macro_halo
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.192 -pitch 2.7 -offset 1.0
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M7 M8}

# Delay buffers
define_pdn_grid -name delay_ram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo $macro_halo
add_pdn_stripe -grid delay_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid delay_ram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid delay_ram -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_connect -grid delay_ram -layers {M4 M5}
add_pdn_connect -grid delay_ram -layers {M5 M6}
add_pdn_connect -grid delay_ram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid delay_ram -layers {M7 M8}

# Line buffers: M5 only, under the core grid's M6 and M7
define_pdn_grid -name line_ram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo $macro_halo
add_pdn_stripe -grid line_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.4
add_pdn_connect -grid line_ram -layers {M4 M5}
add_pdn_connect -grid line_ram -layers {M5 M6}
