# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply straps
# ============================================================================

set stage_input $::env(BUILD_ROOT)/floorplan/2_3_pins.odb
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 carry the block's supply pins. M6 and M8 both run east to west,
# so narrow M7 straps join them, two pairs under each M9 pair, which costs
# M7 about 10% of its signal tracks (3.8% of M7 was used in run R08). The
# cut pitches keep the V6 and V8 arrays at the deck's spacing. M5 is 0.216
# um wide: at 0.12 the two-cut M5 to M6 via over each tag macro carried
# 1.9 mA and the tags saw 3.5% static drop (run R07). The wider strap gives
# that via four cuts. With one M7 pair each 21.6 um, the tag column's
# current still ran up to 10 um along M6 to reach M7, and VSS dropped
# 3.02% there (run R08); at 10.8 um the same layout read 2.25%.
# The rails are joined by one V1 cut every 0.144 um, not at the 36 nm
# minimum. The detailed router holds a quarter of the die's workers at once,
# and the 4.4 M rail cuts took 40 to 45% of each worker's memory: at 0.144
# um a worker held 20 MB instead of 30 MB at iteration 0 on the R09 routing
# probe, and the static drop of the R09 layout moved by 0.1 mV.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.144
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across the macro. The core M5 straps
# pass over them and drop onto every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram7_256x32 fakeram7_64x21} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_ROOT)/floorplan/2_4_pdn.odb
