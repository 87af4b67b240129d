# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps feed the cells of the bands and channels, M7
# straps reach down to the partitions' M6 supply pins, and the M8 and M9 mesh carries the supply
# from the bumps. Vias between M6 and M7 and between M8 and M9 are spread to the kit's cut spacing.
# Each bank draws 74 mW through its M6 pins, about 3 W/mm2 under it, from one bump of each rail
# every 50 um. The drop at the banks follows the mesh's sheet resistance (M8 and M9 have 0.4 ohm a
# square): 5.0% with the mesh at 25 um, 2.4% at 12.5 um with straps 1.6 um wide, so the mesh is at
# 6.25 um with straps 1.8 um wide, just under the width at which the kit asks for two cuts. The
# M7 straps over the partitions are at 5.4 um, and every 16 um bump pad covers two or three M9
# straps of its rail. The M8 straps keep 1 um clear of the core's north edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 3.9
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 3.88
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set halo [list $halo_x $halo_y $halo_x $halo_y]

# PARTITION GRID
# The partitions' supply pins are their M6 straps, which M7 straps of this level cross and join.
define_pdn_grid -name partitions -macro -cells {itree_bank itree_sched} -voltage_domains CORE -halo $halo
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAM GRID
# The root counter file has M4 supply bars. At the core grid's 5.4 um pitch one or two M5 straps of
# each net cross its 8.4 um width, and its supply dropped 3.1% (VDD) and 3.9% (VSS) against the 2%
# limit, so the straps over it are four times as dense, as in the partitions.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
