# ============================================================================
# settings.tcl   Layout settings of catfish_ixm by stage
# ============================================================================

set design_name   catfish_ixm
set netlist_file  [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/synth/catfish_ixm.v"}]
set sdc_file      [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/catfish_ixm.sdc"}]
set out_dir       [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Views by corner, every threshold voltage, macros last: the slow corner for
# setup, and from the clock tree on the fast corner for hold
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner tag} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $lib_dates {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
      lappend ${corner}_libs [expr {[file exists $file.gz] ? "$file.gz" : $file}]
    }
  }
  lappend ${corner}_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
}

set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* CKINVDC*}

# The platform leaves M8 and M9 without resistance, which stops the
# power grid analysis. Values from the kit's extraction rules.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization   0.52
# Bounds of the core's aspect ratio, width over height, that the floorplan
# check takes
set core_aspect        {3.5 4.5}
set core_height        116.0
set core_margin        1.08

set ram_master         fakeram_256x128
set filter_master      fakeregfile_128x64
set ram_west_banks     {0 1}
set ram_region_order   {C B A}
set macro_halo_x       0.8
set macro_halo_y       1.08
set filter_pin_keepout 3.0

set tap_distance       25.0

set pins_west          {row_*}
set pins_east          {pri_* idx_* wm_*}
set pins_south_west    {ahb_* hclk}
set pins_south_east    {rst_n test_mode scan_*}
set pin_layers_side    {M4 M6}
set pin_layers_south   {M5 M7}
set pin_clock          clk
set pin_clock_layer    M7
set pin_depth          0.2

# South pin span from and to x, given at a core width of 463 um; it scales
# with the outline
set pin_south_span     {200.0 265.0 463.0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_rail_width     0.018
set pdn_core_straps {
  M5 {-width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300}
  M6 {-width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513}
  M7 {-width 0.544 -spacing 0.128 -pitch 10.80 -offset 1.000}
  M8 {-width 1.600 -spacing 1.000 -pitch 21.60 -offset 2.000}
  M9 {-width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.000}
}
set pdn_macro_straps {
  M5 {-width 0.120 -spacing 0.072 -pitch  2.70 -offset 0.600}
  M6 {-width 0.288 -spacing 0.096 -pitch  5.40 -offset 1.000}
}

# Each filter macro draws about 10 mA on either rail, so it gets six pairs of
# M8 straps of its own that join the core's M9 straps over it directly.
set pdn_filter_straps {
  M7 {-width 0.544 -spacing 0.128 -pitch  2.70 -offset 0.600}
  M8 {-width 1.600 -spacing 1.000 -pitch  5.40 -offset 1.000}
}

# The default via arrays break the deck's cut spacing on V6 and V8
set pdn_cut_pitch      {M6 0.078 M8 0.114}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        16
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_lockup_cell   DLLx1
# Any drive of the lockup latch, since repair may resize it
set scan_lockup_masters DLLx*
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_late_clock    clk
set scan_early_clock   hclk
set sync_first_stage   *sync*stage1*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set port_buffer        BUFx2_ASAP7_75t_L

# Port registers stand in strips along their pins' edge, as wide as their
# cells need at this density. A register whose output reaches more than
# this share of all registers serves the whole block and is placed freely.
set port_density       0.40
set port_shared_share  0.10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Eleven islands of 77 cells each, about 1% of the standard-cell area. The
# mix is sized for gate, decode, register-bit and buffer changes; every
# input is tied low, and the flops run on clk outside the scan chains.
set spare_prefix         spare_
set spare_tie_cell       TIELOx1_ASAP7_75t_R
set spare_clock_port     clk
set spare_islands        {row_input column0 column1 column2 merge registers column3 column4 column5 filter ports}
set spare_mix {
  DFFHQNx1_ASAP7_75t_R 8
  NAND3x1_ASAP7_75t_R  4
  NOR3x1_ASAP7_75t_R   4
  AOI22x1_ASAP7_75t_R  4
  OAI22x1_ASAP7_75t_R  4
  XOR2x1_ASAP7_75t_R   3
  AO22x1_ASAP7_75t_R   2
  BUFx4f_ASAP7_75t_R   4
  OA21x2_ASAP7_75t_R   4
  NAND2x1_ASAP7_75t_R  8
  NOR2x1_ASAP7_75t_R   8
  AO21x1_ASAP7_75t_R   4
  AND2x2_ASAP7_75t_R   3
  OR2x2_ASAP7_75t_R    3
  INVx4_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    4
  INVx2_ASAP7_75t_R    8
}

# Island width (um), and the distances of the targets: the columns below the
# macro halo, which keeps them clear of the clock trunk, the register block
# above the south edge, and the filter island west of the pin keep-out
set spare_island_width   7.02
set spare_column_rise    6.0
set spare_south_rise     8.0
set spare_filter_setback 4.0
set spare_search_rings   40

# Each of these outputs is a register and a reset copy ANDed, and the cells
# that make it are moved to its pin after the timing-driven placement
set pinned_outputs     {row_ready pri_valid idx_valid}

# M1 holds the cells' own pins. The clock layers hold the trunk and the
# upper levels of the trees; the nets at the registers route as signals.
set signal_layers      M2-M7
set clock_layers       M6-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Schedule at the slow corner with the late derate, from the clock port (ps),
# from the four-tap tree as built with the wider trunk and the spare flops
# hung beside it (run 48), whose clk flops have a mean of 280.9 ps, the macro
# pins 50 ps ahead of the flops. The hclk flops take the mean of their tree
# as built, because no path times them against clk and their port budgets
# count from that mean.
set clock_targets      {clk 281 macro 231 hclk built}
set clock_window       80
set clock_insertion    350

# Four columns, because with eight every gate whose registers spread over a
# column edge was copied, and the copies and their trees took 0.9 mW
# (1.1 mW on the compact outline) of the workload's power (run 37)
set clock_taps         4
set clock_trunk_y      16.0
set clock_trunk_layers M6:M7

# M6 and M7 take only the widths of their width table (0.032, 0.160 um and
# up), so a double width was routed at the least width as taper. At the
# least width the two levels' edges of up to 122 um drove 81 and 66 ps of
# slew, over the 55 ps target, so the trunk takes the next width, 0.160 um.
set clock_trunk_wire_width   *5
set clock_trunk_wire_spacing *2

# The tree is built of SLVT cells. In LVT the local trees came out 20 to 40 ps
# deeper or shallower as placement moved (run 11), which took the insertion
# over its cap; SLVT takes about 30 ps off every sink for 1,748 cells.

# Trunk cells, smallest first. The root is an inverter where the levels
# below it hold an odd count of inverters, and a buffer otherwise.
set clock_trunk_inverters {CKINVDCx8_ASAP7_75t_SL CKINVDCx10_ASAP7_75t_SL CKINVDCx12_ASAP7_75t_SL
                           CKINVDCx14_ASAP7_75t_SL CKINVDCx16_ASAP7_75t_SL CKINVDCx20_ASAP7_75t_SL}
set clock_trunk_buffers   {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Repeaters come in pairs to keep the clock's sense, and a pair costs two
# stages of about 20 ps. On the 104 um edge to the east columns a pair came
# out later than the bare wire, so only an edge over 150 um gets one.
set clock_trunk_repeat_distance 150.0

# Slew at every input that a trunk stage drives, slow corner (ps)
set clock_trunk_slew   55.0

set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_hook_buffer  BUFx12f_ASAP7_75t_SL
set clock_hook_delay   35.0
set clock_macro_gate   ICGx4_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step   25.0
set clock_wire_layer   M5
set macro_clock_pins   {clk wclk rclk}

# Leaf clusters of the local trees; larger or wider clusters came out deeper
set clock_cluster_size     30
set clock_cluster_diameter 50.0

# Repair margins after the tree (ps)
set setup_margin       0
set hold_margin        15
set eco_hold_margin    5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks kept from the global router. The horizontal
# M4 and M6 carry the macro pins and the buses across the macro groups, and
# keep less in reserve.
set route_adjustment   {M2 0.20 M3 0.20 M4 0.10 M5 0.20 M6 0.10 M7 0.20}
set route_iterations   64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Every threshold voltage, since a gap takes fill of its neighbours' implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline's own figures: its width, the widths of the logic regions and
# of the macro channels, and any value above that follows from them. OUTLINE
# names a file of flow/outlines; release 1.1's outline, full, is the default.
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "full"}]
set outline_file [file join [file dirname [info script]] outlines $outline.tcl]
if {![file readable $outline_file]} {
  error "no outline $outline: $outline_file cannot be read"
}
source $outline_file
