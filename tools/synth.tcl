lassign $argv out lanes threads sdc
set rtl [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
# LVT and SLVT at SS. The first file sets the units (ps, fF), so the SRAM's
# view, in ns and pF, comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram7_2048x39.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
flow_source $platform/setRC.tcl

# An SLVT cell is priced at 1.5 times its LVT twin. At the default price
# SLVT takes about a tenth of a block that meets the clock in LVT alone; at
# this one it stays on the paths that need it, which keeps leakage at SS down.
set_layout_estimate -figures {leak_price 0.5}

# CELLS
# Weak cells have poor pin access. Scan flops come in after the floorplan, and
# DFFHQx4 and the flops with asynchronous controls have no scan twin. One clock
# gate size is enough: the tree builder drives the leaves.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASR* DFFL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# REGISTERS
# Registers keep their names and their polarity so that sign-off and the
# equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# DESIGN
read_rtl -top mrc -parameter LANES=$lanes -unit_per_file {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/mrc.v
report_results
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
