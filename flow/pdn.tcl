# ------------------------------------------------------------------
# pdn.tcl   power grid from M1 rails to M9 supply pins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# M5 and M6 straps stand at twice the kit's pitch, which leaves 97% of
# M5 and 93% of M6 to the clock trunks (make supply-tracks). M7 carries
# no strap, only the via stacks from M5 up to the M8 and M9 mesh, whose
# M9 straps are the pins.
#
# M8 carries no signal, so its straps stand at a quarter of the M9
# pitch, with a via stack at every crossing of an M5 strap. The drop
# analysis draws 6.3 mA from each SRAM through one or two M5 straps of
# 0.12 um a rail. With M8 at the M9 pitch that current ran up to 11 um
# along them to the next stack, and the drop reached 3.2% (r23).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 10.8  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 5.4   -offset 2.000 -spacing 1.1
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 21.6  -offset 2.000 -spacing 9.2

# The cut pitches keep the via arrays at the deck's cut spacing, which
# pdngen's default arrays break on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------
# The SRAM supply pins run along M4, under the core grid's M5 straps.
# The grid has no halo, since a halo also removes the core grid's vias
# on the rails of the rows above and below each SRAM, which then drew
# their current along the rails from the nearest strap outside it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
