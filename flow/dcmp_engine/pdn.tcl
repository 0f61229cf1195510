# Engine power grid: the top's own rails and straps in its regions, an M8 and
# M9 mesh over the die, and M7 only inside via stacks
source flow/common.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 centre lines repeat the partitions' M6 pins: VDD at p/2 + kp, VSS at kp.
# Each partition sits at a multiple of p in y, so an M8 strap lies directly over
# every partition M6 pin in every orientation. pdngen cannot join parallel M6
# and M8, so the joins are via stacks where M9 crosses (partition M6 pins) and
# where M8 crosses the top's M5 straps. The top has no M6 straps, because
# their pieces in the narrow channels reached no M9 strap of both nets.
set core_y0 [um [[[ord::get_db_block] getCoreArea] yMin]]
set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
set vdd_offset [expr {$strap_pitch / 2 - $core_y0}]
set vss_offset [expr {$strap_pitch - $core_y0}]

# The via stacks are at most four cuts across the pads they leave on M6 and
# M7, which may be no wider than 640 nm across their routing direction: with
# the full M8 and M9 strap width under them, run 20 left 266 M6 and 43 M7
# pads over that width. M5 straps every 2.7 um (5.4 in run 20) feed the west
# strip, which has no M8 or M9 strap of its own: run 20 dropped 17 mV there.
# The mesh straps are 0.8 um, 13% of each layer a net at the 6 um pitch (11%
# in run 26 with 1.6 um at 15 um). At 1.6 um the 1.4 um between the nets left
# pdngen unable to repair the M5 channels beside the decoder (PDN-0179).
set mesh_width 0.8
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -nets VDD -width $mesh_width -pitch $strap_pitch -offset $vdd_offset
add_pdn_stripe -grid core -layer M8 -nets VSS -width $mesh_width -pitch $strap_pitch -offset $vss_offset
add_pdn_stripe -grid core -layer M9 -nets VDD -width $mesh_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2 - $core_x0}]
add_pdn_stripe -grid core -layer M9 -nets VSS -width $mesh_width -pitch $strap_pitch -offset [expr {$strap_pitch - $core_x0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# partition supply pins on M6 up to the mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $stack_cut_pitch -max_columns 4

pdngen

# pdngen leaves the core grid's M8 out over the blocks and lands only via-stack
# pads there, so the straps over the partitions are drawn here, centred on
# their M6 pins. Each one meets the stacks that join those pins to M9.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [ord::microns_to_dbu [expr {$mesh_width / 2}]]
foreach inst [$block getInsts] {
  if {[lsearch $partitions [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set count [expr {int(round([um [expr {[$box yMax] - [$box yMin]}]] / ($strap_pitch / 2)))}]
  for {set k 1} {$k < $count} {incr k} {
    set net [$block findNet [expr {$k % 2 ? "VDD" : "VSS"}]]
    set centre [expr {[$box yMin] + [ord::microns_to_dbu [expr {$k * $strap_pitch / 2}]]}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m8 [$box xMin] [expr {$centre - $half_width}] \
      [$box xMax] [expr {$centre + $half_width}] STRIPE
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_supply_straps $reports_dir/pdn_straps.txt M8
save_stage pdn
