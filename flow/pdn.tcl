# Power grid: M1 and M2 rails, an M8 and M9 mesh, and a macro grid on M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rails and mesh
# Rails can't reach M9 under an M8 strap of the other net, so thin M7 straps at the mesh pitch carry
# them up. They take about 6% of the M7 tracks.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20 -offset 2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20 -offset 4
add_pdn_connect -grid core -layers {M1 M2}
# The deck wants V6 cuts 45 nm apart; pdngen's default arrays in the M2 to M7 stacks gave 10,920
# V6.S.1-2-3 markers (route-2), so the cuts stand 78 nm apart. Stacks as wide as the M7 strap
# left 0.49 um pads on M3 under every strap, and the router's only two markers of route-3 were M3
# wires against them. Three columns of cuts keep the pads to 0.18 um (IR drop 2.84% on VDD and
# 2.70% on VSS on route-3's power, against 2.72% and 2.48% before).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# The SRAM supply pins are M4 bars across the macro. M5 straps at 2.16 um take them up to the M8 mesh.
define_pdn_grid -macro -name sram -cells {fakeram7_64x256 fakeram_256x128} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
# A stack under a 1.6 um M8 strap left M6 pads 1.5 um tall, over the deck's 0.64 um (M6.W.2,
# signoff-2). Seven rows of cuts keep them to 0.52 um, with no change in IR drop.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen
