# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins. The SoC grid on M8 and M9 lands on
# them, and the block itself draws nothing above M7.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of the default via array stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# BANK GRID
# The M5 and M6 straps run on over the banks. M5 lands on each bank's M4
# supply stripes, and M6 carries its current across the row to M7, so no
# bank depends on M5 alone over its 167 um height.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo $bank_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
