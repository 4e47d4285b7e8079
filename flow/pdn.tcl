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
# M6 straps stand at twice the kit's pitch and M5 straps at 7.296 um, which
# leaves most of both layers to the clock trunks. M7 carries no strap,
# only the via stacks from M5 up to the M8 and M9 mesh, whose M9 straps
# are the pins.
#
# The M5 pitch sets the rails' share of the drop: each rail feeds its
# cells through single cuts from M2 up to every M5 strap it crosses. At
# 10.752 um that path held 11 of the 16.1 mV at the worst cell of r26,
# beside the lane loaders' clock gates. At 7.296 um the same layout drops
# 9.4 mV (1.34%).
#
# M8 carries no signal, so its straps stand at a quarter of the M9
# pitch, with a via stack at every crossing of an M5 strap. The drop
# analysis draws 6.3 mA from each SRAM through one or two M5 straps of
# 0.12 um a rail. With M8 at the M9 pitch that current ran up to 11 um
# along them to the next stack, and the drop reached 3.2% (r23).
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M5 straps between reserved M7 tracks
# Each via stack lands on M7 under the middle of its M5 strap. The
# straps stand at a multiple of the reserved pitch, with their middles
# on the M5 track nearest halfway between two reserved tracks, so that
# no stack lands on one and each strap holds three M5 tracks. At 10.8 um,
# 50 of the 66 straps had their stacks on reserved tracks. The offset
# takes pdngen to set a strap's middle at the offset from the core's
# edge, as it did here, and the floorplan check's reserved track
# cover fails if it does not.
set block          [ord::get_db_block]
set tech           [ord::get_db_tech]
set dbu            [$block getDbUnitsPerMicron]
set reserved_grid  [$block findTrackGrid [$tech findLayer $reserved_layer]]
set m5_grid        [$block findTrackGrid [$tech findLayer M5]]
lassign [$reserved_grid getGridPatternX 0] reserved_origin - reserved_step
lassign [$m5_grid getGridPatternX 0] m5_origin - m5_step
set reserved_pitch [expr {$reserved_step * $reserved_every}]
set halfway        [expr {$reserved_origin + $reserved_pitch / 2}]
set strap_middle   [expr {$m5_origin + round(double($halfway - $m5_origin) / $m5_step) * $m5_step}]
set core_x0        [[$block getCoreArea] xMin]
set m5_pitch       [expr {round(7.2 * $dbu / $reserved_pitch) * $reserved_pitch / double($dbu)}]
set m5_offset      [expr {($strap_middle - $core_x0) % $reserved_pitch / double($dbu)}]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54      -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54      -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch $m5_pitch -offset $m5_offset -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8      -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 5.4       -offset 2.000 -spacing 1.1
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 21.6      -offset 2.000 -spacing 9.2

# The cut pitches keep the via arrays at the deck's cut spacing, which
# pdngen's default arrays break on V6 and V8.
#
# The stack from M5 to M8 takes eight rows of cuts. Its landing on M6 is
# as tall as its cut array, and across the 1.6 um M8 strap that was
# 1.54 um, where the deck allows an M6 shape 0.64 um across its
# direction (M6.W.2, 124 markers in r25). Eight rows give 0.60 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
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
