source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(PICTURE_DEF)

# LAYOUT
set hidden {"Instances/Physical/*" "Layers/li1" "Misc/Instances/Names" "Misc/Instances/Pins"}
if {!$::env(PICTURE_POWER)} {
  lappend hidden "Nets/Power" "Nets/Ground"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
