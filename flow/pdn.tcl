# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, via stacks and the M8/M9 mesh
# Rails rise to the mesh only through stacks under sparse M7 straps, which leaves M3 to M7
# to signals everywhere else. The M6-M7 and M8-M9 cuts are spread, because the default
# arrays break the V6 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $stack_pitch -offset $stack_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch_m8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch_m9 -offset $stack_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# M5 straps over the macros' M4 supply pins, joined up to the M8 mesh.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

pdngen
