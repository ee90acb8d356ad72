# DESIGN
set block mrc
set platform $::env(PLATFORM_DIR)
set netlist $::env(FLOW_NETLIST)
set sdc $::env(FLOW_SDC)

# LIBRARIES
# Synthesis maps to LVT. Repair may also reach for RVT and SLVT, so every
# flavor is loaded at both corners.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_2048x39.lef]

set corners {slow fast}
foreach {corner tag} {slow SS fast FF} {
  set libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The SRAM has a typical view only.
  lappend libs($corner) $platform/lib/NLDM/fakeram7_2048x39.lib
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASR*}

# FLOORPLAN
set site asap7sc7p5t
set aspect_ratio 1.3                 ;# die width over height
set core_margin 2.16                 ;# eight rows, a whole number of sites
set bank_master fakeram7_2048x39
set bank_channel 6.0                 ;# pin channel between the banks of a pair
set bank_halo 2.0                    ;# rows keep this far from a bank
set utilization_target 53.0          ;# percent of the area left by banks, channels and halos

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set port_buffer_master BUFx4_ASAP7_75t_L

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M7

# SCAN
set scan_chains 8
set scan_balance 4                   ;# most flops by which two chains may differ
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx12f_ASAP7_75t_L
set scan_enable_fanout 16
set scan_async_inputs {rst_n}        ;# a flop fed straight from these is a synchronizer's first stage
set scan_sync_first {*meta*}         ;# first stage of mrc_sync and mrc_reset_sync

# PLACEMENT
set place_density 0.65
set place_padding 1                  ;# sites left free on each side of a cell at legalization

# SPARE CELLS
# One set of each type at every node of a grid over the registers, in the
# slow flavor. The reach of a metal-only fix and the pitch are derived in the
# specification (Spare cells). ASAP7 has no 2:1 mux: AO22 with the spare
# inverter on the select serves.
set spare_prefix spare_
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_types {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}

# Each grade's reach is the length at which make spare-reach finds a leg's
# delay risen by a twentieth of the period on that grade's routed layout.
set spare_reach [dict get {mrc 31.9 mrc_fast 30.2} $::env(MRC_GRADE)]   ;# um, register to spare as the wire runs
set spare_pitch [expr {floor($spare_reach - 4.6 - 0.4)}]                ;# um, less a set's width and the legalizer's moves
