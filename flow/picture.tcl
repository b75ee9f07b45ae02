# Layout picture

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)

# Read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach view $partition_views {
  read_lef $view
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $build/$stage.def

# The views are drawn once the viewer has started, so they go in as one script
set highlights {}
if {$stage eq "place"} {
  set views {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    save_image -resolution @resolution @build/place.png

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution @resolution @build/place_density.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false

    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution @resolution @build/place_congestion.png
  }
  set picture $build/place.png
} else {
  # Draw the cells, the macros and the partitions without any wire. A cell
  # is drawn only where it spans a pixel, so the picture is made at a fine
  # resolution and scaled down afterwards.
  set views {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true
    @highlights
    gui::clear_selections
    save_image -resolution @resolution @picture
  }
  set picture $build/layout.png

  # Fill the macros and the partitions, and name each partition
  foreach master $macro_masters {
    append highlights "select -type Inst -filter Master=$master -highlight 1\n"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partition_cells} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      append highlights "gui::highlight_inst [$inst getName] 0\n"
      append highlights "add_label -position {$x $y} -anchor center -color white -size @label_size [$inst getName]\n"
    }
  }
}
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set picture_resolution $::env(PICTURE_RESOLUTION)
}
set label_size [expr {round(3.0 / $picture_resolution)}]
set views [string map [list @highlights $highlights] $views]
set views [string map [list @label_size $label_size] $views]
set views [string map [list @build $build @resolution $picture_resolution @picture $picture] $views]
gui::show $views false
