# Libraries, corners and constraints shared by the OpenROAD stages

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file normalize [file dirname [file dirname [info script]]]]
source $flow_dir/$level/settings.tcl

source $platform_dir/liberty_suppressions.tcl

# Threshold flavours by tag (L, SL). The first one is the flow's own choice
# for buffers, ties and taps.
set vt_tags $::env(VT_TAGS)
set primary_vt [lindex $vt_tags 0]

proc corner_libs { corner } {
  global platform_dir vt_tags macro_masters block_views
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vt_tags {
    lappend files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*]]
  }
  # The kit's memories ship one typical view, which serves both corners.
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  foreach {name lef libs} $block_views {
    lappend files [dict get $libs $corner]
  }
  return $files
}

proc read_libraries { corners } {
  global platform_dir vt_tags macro_masters block_views
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach {name lef libs} $block_views {
    read_lef $lef
  }
  read_liberty_corners $corners
}

proc read_liberty_corners { corners } {
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libs $corners] {
      read_liberty $file
    }
  }
}

# Constraints of the functional mode. NPU_SDC_USE (flow, or view for the
# timing views) leaves scan_en and test_mode free, so repair sees the shift
# paths as well.
proc read_constraints { } {
  global platform_dir
  unset -nocomplain ::env(SIGNOFF_MODE)
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
}

# The platform gives M8 and M9 no resistance, which stops power analysis on
# the top's grid (PSM-0021). These are the extraction rules' values.
proc set_upper_layer_rc { } {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage { name corners } {
  global build_dir
  read_db $build_dir/$name.odb
  read_liberty_corners $corners
  read_constraints
}

# Extracted parasitics of both corners, then the constraints again.
# Sign-off reads the SPEF before the SDC, whose port delays are referenced
# to the register nearest the mean clock arrival, picked on the parasitics
# that the timer has when the SDC is read. Read before the SPEF, the first
# 1.1 tile's ECO stage took a reference whose clock read 15.6 ps later at
# SS, saw +8.0 ps of hold on wgt_data[29] where sign-off saw -7.6 ps, and
# left 53 input paths short.
proc read_extracted { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
}

proc save_stage { name } {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# Standard cells from the flavours listed after the first may only be chosen
# by timing repair, so their share stays countable.
proc restrict_to_primary_vt { } {
  global vt_tags
  foreach vt [lrange $vt_tags 1 end] {
    set_dont_use [get_lib_cells */*_ASAP7_75t_$vt]
  }
}

proc release_other_vt { } {
  global vt_tags
  foreach vt [lrange $vt_tags 1 end] {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_$vt]
  }
  apply_platform_dont_use
}

# The platform bars the weak xp cells. Scan flops and clock gates are placed
# on purpose only, and DFFHQx4 has no scan twin.
proc apply_platform_dont_use { } {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    set cells [get_lib_cells -quiet */$pattern]
    if { [llength $cells] > 0 } {
      set_dont_use $cells
    }
  }
}

# Hold repair with the kit's delay cells, which the platform bars with the
# other xp cells. HB4xp67 gives 32.9 ps at FF against 11.5 ps for a BUFx2
# (light load), on 1.4 times the area and a quarter of the leakage, so one
# replaces about three. They are freed for this repair only, so that no
# other repair buffers a wire with them. The repair may not break setup:
# an endpoint that it leaves short is mended at its pin in the next ECO
# round.
proc repair_hold { args } {
  global primary_vt
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_$primary_vt]
  set names [lsort -unique [lmap cell $delay_cells { get_name $cell }]]
  if { [llength $names] != 4 } {
    error "expected four delay cells HB1xp67 to HB4xp67 in flavour $primary_vt"
  }
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}
