# DESIGN
set design rxd
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rxd"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The first flavour gives the flops and the clock buffers.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

foreach {corner process} {slow SS fast FF} {
  set lib_files($corner) {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach {group date} $lib_groups {
      set name asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib
      if {[file exists $platform_dir/lib/NLDM/$name]} {
        lappend lib_files($corner) $platform_dir/lib/NLDM/$name
      } else {
        lappend lib_files($corner) $build_dir/lib/$name     ;# unzipped by make
      }
    }
  }

  # The SRAMs have a typical view only, so both corners share it.
  foreach master $macro_masters {
    lappend lib_files($corner) $platform_dir/lib/NLDM/$master.lib
  }
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
}
set rc_file $platform_dir/setRC.tcl

# Platform bars plus DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# SYNTHESIS
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script   ;# maps for delay despite its name
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set clock_period 943
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
# Derived from the routed base of the first pass (see the plan)
set die_width 184.95
set die_height 295.92
set core_margin 2.16                            ;# row height and M4 pitch both divide it
set site asap7sc7p5t
set site_width 0.054
set macro_pitch_y 2.16                          ;# keeps macro M4 pins on track and on rows

# Macro field columns, west to east: master, staging half, orientation, pin-edge keep-out.
# R0 puts the SRAM pins on the west edge, MY on the east.
set macro_columns {
  staging_low  fakeram7_64x256 0 R0 3.0
  context      fakeram_256x64  - MY 2.0
  descriptor   fakeram7_128x64 - R0 2.0
  staging_high fakeram7_64x256 1 MY 3.0
}
set side_keepout 0.5
set channel_width 15.0                          ;# between the context and descriptor columns
# The first pass filled a 10 um west band to 83% on average, next to a 40 um
# east band at about 65%, and its global route overflowed.
set west_band 15.0                                ;# the east band takes what is left
set south_strip 28.0

set pin_file flow/rxd.pins
set pin_layer(west) M4
set pin_layer(east) M4
set pin_layer(north) M5
set pin_layer(south) M5

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 16
set scan_reg_chain 15                           ;# reg_clk flops alone
set scan_order tree                             ;# tree: in clock tree order; columns: each chain in columns of its place
set scan_column 10.0                            ;# um, column width in column order
set scan_hop_length 15.0                        ;# um, longer hops get a buffer at their start
set scan_hop_buffer BUFx2_ASAP7_75t_L

# POWER GRID
set power_net VDD
set ground_net VSS

# PLACEMENT
set place_density 0.62

# REPAIR
set max_fanout 24
set setup_margin 20                             ;# ps, held back for the clock tree

# DETAILED PLACEMENT
set max_displacement {80 40}                    ;# um, x and y
set repair_displacement {30 15}                 ;# um, after the tree; up to 21 um was needed at global route

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_input_buffer BUFx6f_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L       ;# same flavour as the clock gates
set clock_cluster_size 16                      ;# registers on one gate copy or leaf buffer
set clock_cluster_span 30.0                    ;# um, width plus height of a cluster's box
set clock_cluster_minimum 6                    ;# flops, below which a box is not cut for its size
# The cluster drivers take the flavour of the tree buffers and the flops, so
# that every stage of the clock path scales alike between the corners. In the
# regular flavour a gate's enable setup was 60 to 70 ps at the slow corner (45
# to 55 ps in this one), and the clock gates' enables were the worst class of
# the base's routed paths.
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set clock_size_passes 10
set clock_tree_buffer BUFx12_ASAP7_75t_L
set clock_tap_buffer BUFx12_ASAP7_75t_L
set clock_tree_depth 7                         ;# 128 taps of about 8 cluster drivers
set clock_trunk_step 60.0                      ;# um between trunk buffers
set clock_tree_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_size_tolerance 4.0                   ;# ps
set clock_balance_corners {slow fast}
set sram_leaf_buffer BUFx4_ASAP7_75t_L
set sram_trim_buffer BUFx2_ASAP7_75t_L
set sram_lead_target 48.0                      ;# ps at the fast corner, 45 needed
set sram_delay_step 8.0                        ;# ps at the fast corner, one delay buffer ahead of the branch root (a first guess)
set sram_tolerance 6.0                         ;# ps, spread of the macro pins, 15 allowed
set sram_trim_passes 4
set sram_tap_distance 60.0                     ;# um from the branch root to its tap net, the last trunk buffer among them
set cts_setup_margin 10                        ;# ps
set hold_margin 5                              ;# ps

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Share of each layer's tracks that global routing keeps back for the detailed
# router. In the first global route of the derived outline, 224 of the 262
# overflowing edges were on M6, in gcells over the west staging SRAMs where
# their pins' nets cross the macros, while M6 was 27% used and M7 20% overall.
# The upper layers carry no pin access, so they keep back less.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.10}
# Even with the fitted layers, a net's extracted capacitance scatters by about
# a third about the estimate (rms over mean on the base's routed database), so
# global route repairs to a margin that its worst paths can lose. With the
# layer resistance of 60be72c the estimate's error on the worst endpoints of the
# routed base was unbiased with a spread of about 26 ps an endpoint
# (runs/wire_correlation.rst); 15 ps left the routed base at -51.4 ps from
# -10.5 ps estimated, so the margin covers a little more than that spread.
set groute_setup_margin 30                     ;# ps
set droute_iterations 64
# The detailed router held about 29 GB whatever its threads, plus about 1.2 GB
# a thread: 38.7 GB at 8 threads and 43.5 GB at 12 on this block.
set droute_threads 8

# FINISHING
set rcx_rules $platform_dir/rcx_patterns.rules

# FLOORPLAN CHECK
# The outline puts the drop at 56% once the tree and hold buffers are in. In the
# first pass the tree and its repair added 23% to the placed cell area, so the
# globally placed base sits near 44% and may not pass 56%.
set utilization_min 0.40
set utilization_max 0.56

# OVERRIDES
# A file named by SETTINGS_OVERRIDE is read last, for trials and for the
# floorplan check's own test cases.
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}
