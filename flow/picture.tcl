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
}
if {$stage eq "place"} {
  append views {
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
  # Show every routing layer of the routed level
  append views {
    gui::set_display_controls "Layers/M2" visible true
    gui::set_display_controls "Layers/M3" visible true
    gui::set_display_controls "Layers/M4" visible true
    save_image -resolution @resolution @picture
  }
  set picture $build/layout.png
}
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set picture_resolution $::env(PICTURE_RESOLUTION)
}
set views [string map [list @build $build @resolution $picture_resolution @picture $picture] $views]
gui::show $views false
