# Partition power grid: M1 and M2 rails, M5 straps over the whole partition,
# M6 straps as the supply pins
source flow/common.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 centre lines: VDD at p/2 + kp and VSS at kp, never on the die edge, so
# each set is the same after a mirror about either axis, and the top's M8
# repeats them. pdngen takes a strap's offset to its centre from the core edge.
set core_y0 [um [[[ord::get_db_block] getCoreArea] yMin]]
set m6_width 0.288
set m5_pitch 5.4
source_level_settings pdn
set vdd_offset [expr {$strap_pitch / 2 - $core_y0}]
set vss_offset [expr {$strap_pitch - $core_y0}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -nets VDD -width $m6_width -pitch $strap_pitch -offset $vdd_offset
add_pdn_stripe -grid core -layer M6 -nets VSS -width $m6_width -pitch $strap_pitch -offset $vss_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply stripes on M4 join the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [dict get $macro_masters $level] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_supply_straps $reports_dir/pdn_straps.txt
save_stage pdn
