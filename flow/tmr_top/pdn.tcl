source flow/tmr_top/common.tcl
open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS AND TAPS
# Rows under the macros and in the plain channels go, with a 1 um halo beside the macros. Taps every 25 um keep each cell
# within the kit's 30 um of a tap.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
cut_rows_at_blockages
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0
add_spine_band_rows
global_connect

# TOP GRID
# Rails and M5/M6 straps feed the strips, and M7 straps every 21.6 um reach them from M8.
# M8 and M9 carry no signals, so they are a dense mesh over the whole die, a strap of each
# rail every 5.4 um, 1.6 um wide with the 1.0 um spacing that wide M8 and M9 need. With a
# strap every 21.6 um the mesh alone dropped about 10 mV between bumps over a partition.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.384 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stacked vias at the default cut pitch break the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each copy gets its own M7 straps, a pair every 5.4 um, so that no point of an M6 supply
# pin lies more than 2.7 um from a via stack. An SRAM draws about 3.5 mA, which the M6
# straps carried up to 10 um sideways to the 21.6 um grid, for 6 mV of drop. The pairs block
# 30% of the M7 tracks over a partition, where no top wire is planned.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tmr_part
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.384 -pitch 5.4 -offset 1.4
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAM MACROS
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

close_stage
